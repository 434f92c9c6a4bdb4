// Transmit request sequencer that walks the wire positions of one PHY and asks the crossbar for each slot's block.
module slot_map_tx
  import flexe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SPACING_BITS-1:0] oh_spacing,
  input  logic grp_tx_adv,
  input  logic grp_tx_sync,
  input  logic [2:0] pg_tx_sel_q,
  input  logic [8*POSITIONS-1:0] tx_page_a,
  input  logic [8*POSITIONS-1:0] tx_page_b,
  output logic [1:0] xb_tx_req,
  output logic [2*CLIENT_BITS-1:0] xb_tx_req_client,
  output logic pair_valid,            // a wire pair left with xb_tx_req
  output logic [1:0] pair_overhead,   // lanes of that pair holding an overhead block
  output logic [2:0] pair_interval,   // interval of the overhead block within its frame
  output logic pair_omf,
  output logic [2:0] pair_announced,  // page sent as C, three copies
  output logic tx_page_in_use,
  output logic tx_page_announced
);

  // INPUT REGISTERS
  // The spacing is split into the rounds after the first and a flag for a
  // single round, so the sequencer only loads and counts down.
  logic adv_q;
  logic sync_q;
  logic [SPACING_BITS-1:0] input_rounds;
  logic input_single;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adv_q <= 1'b0;
      sync_q <= 1'b0;
      input_rounds <= SPACING_DEFAULT - SPACING_BITS'(1);
      input_single <= 1'b0;
    end else begin
      adv_q <= grp_tx_adv;
      sync_q <= grp_tx_sync;
      input_rounds <= oh_spacing - SPACING_BITS'(1);
      input_single <= oh_spacing <= SPACING_BITS'(1);
    end
  end

  // SPACING OF THE MULTIFRAME
  // A new spacing is taken only at a multiframe start, the pair that comes
  // with grp_tx_sync. The top's multiframe counter samples the same register
  // in the same cycle, so both count the same multiframe.
  logic [SPACING_BITS-1:0] frame_rounds;
  logic frame_single;
  logic [SPACING_BITS-1:0] lead_rounds;
  logic lead_single;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_rounds <= SPACING_DEFAULT - SPACING_BITS'(1);
      frame_single <= 1'b0;
    end else if (adv_q & sync_q) begin
      frame_rounds <= input_rounds;
      frame_single <= input_single;
    end
  end

  assign lead_rounds = sync_q ? input_rounds : frame_rounds;
  assign lead_single = sync_q ? input_single : frame_single;

  // WIRE POSITION STATE
  // The state describes lane 0 of the next pair. Position and the round
  // count are meaningless while at_overhead is set. rounds_left counts the
  // rounds after the current one down to zero, so no value of it can pass
  // the end of an interval.
  logic running;
  logic at_overhead;
  logic [4:0] position;
  logic [SPACING_BITS-1:0] rounds_left;
  logic last_round;
  logic [2:0] interval;
  logic [4:0] frame;

  logic step;
  logic lead_overhead;
  logic [2:0] lead_interval;
  logic [4:0] lead_frame;
  logic [2:0] next_interval;
  logic [4:0] next_frame;
  logic penultimate;
  logic final_position;
  logic flip_boundary;
  logic [1:0] lane_overhead;
  logic [4:0] lane_position [2];

  always_comb begin
    step = adv_q & (running | sync_q);
    lead_overhead = sync_q | at_overhead;
    lead_interval = sync_q ? 3'd0 : interval;
    lead_frame = sync_q ? 5'd0 : frame;
    next_interval = lead_interval + 3'd1;
    next_frame = (lead_interval == 3'd7) ? lead_frame + 5'd1 : lead_frame;
    penultimate = !lead_overhead & (position == 5'd18);
    final_position = !lead_overhead & (position == 5'd19);
    flip_boundary = lead_overhead & (lead_interval == 3'd0) & !lead_frame[0];

    // lane 1 follows lane 0 on the wire, so a pair may start at an odd position
    lane_overhead[0] = lead_overhead;
    lane_overhead[1] = final_position & last_round;
    lane_position[0] = position;
    lane_position[1] = (lead_overhead | final_position) ? 5'd0 : position + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      at_overhead <= 1'b0;
      position <= '0;
      rounds_left <= '0;
      last_round <= 1'b0;
      interval <= '0;
      frame <= '0;
    end else if (step) begin
      running <= 1'b1;
      if (lead_overhead) begin
        at_overhead <= 1'b0;
        position <= 5'd1;
        rounds_left <= lead_rounds;
        last_round <= lead_single;
        interval <= lead_interval;
        frame <= lead_frame;
      end else if (penultimate & last_round) begin
        at_overhead <= 1'b1;
        interval <= next_interval;
        frame <= next_frame;
      end else if (final_position & last_round) begin
        position <= 5'd0;
        rounds_left <= frame_rounds;
        last_round <= frame_single;
        interval <= next_interval;
        frame <= next_frame;
      end else if (penultimate | final_position) begin
        position <= final_position ? 5'd1 : 5'd0;
        rounds_left <= rounds_left - SPACING_BITS'(1);
        last_round <= rounds_left <= SPACING_BITS'(1);
      end else begin
        position <= position + 5'd2;
      end
    end
  end

  // PAGE STATE
  // Announced and in-use pages are triplicated with one next-state logic.
  // At each flip boundary (block 0 of an even frame) the select is announced
  // and the old announcement takes effect, so C is sent in both frames of a
  // flip period before the flip.
  (* keep *) logic [2:0] announced_tmr;
  (* keep *) logic [2:0] in_use_tmr;
  logic select_vote;
  logic announced_vote;
  logic in_use_vote;
  logic page_switch;
  logic announced_next;
  logic in_use_next;

  tmr_vote #(.WIDTH(1)) u_vote_select (
    .copy_a(pg_tx_sel_q[0]),
    .copy_b(pg_tx_sel_q[1]),
    .copy_c(pg_tx_sel_q[2]),
    .voted(select_vote)
  );

  tmr_vote #(.WIDTH(1)) u_vote_announced (
    .copy_a(announced_tmr[0]),
    .copy_b(announced_tmr[1]),
    .copy_c(announced_tmr[2]),
    .voted(announced_vote)
  );

  tmr_vote #(.WIDTH(1)) u_vote_in_use (
    .copy_a(in_use_tmr[0]),
    .copy_b(in_use_tmr[1]),
    .copy_c(in_use_tmr[2]),
    .voted(in_use_vote)
  );

  // Until its first step the sequencer sends nothing, so both pages follow
  // the select: the copies of the other page can be loaded, and the first
  // period is sent on the page selected when it starts.
  always_comb begin
    page_switch = step & flip_boundary;
    announced_next = (page_switch | !running) ? select_vote : announced_vote;
    if (page_switch) begin
      in_use_next = announced_vote;
    end else begin
      in_use_next = running ? in_use_vote : select_vote;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announced_tmr <= '0;
      in_use_tmr <= '0;
    end else begin
      announced_tmr <= {3{announced_next}};
      in_use_tmr <= {3{in_use_next}};
    end
  end

  assign tx_page_in_use = in_use_vote;
  assign tx_page_announced = announced_vote;

  // LOOKUP STAGE REGISTERS
  logic lookup_valid;
  logic [1:0] lookup_overhead;
  logic [POSITIONS-1:0] lookup_select [2];   // one-hot position, zero on overhead
  logic [2:0] lookup_interval;
  logic lookup_omf;
  (* keep *) logic [2:0] lookup_page_tmr;
  (* keep *) logic [2:0] lookup_announced_tmr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_overhead <= '0;
      lookup_select[0] <= '0;
      lookup_select[1] <= '0;
      lookup_interval <= '0;
      lookup_omf <= 1'b0;
      lookup_page_tmr <= '0;
      lookup_announced_tmr <= '0;
    end else begin
      lookup_valid <= step;
      lookup_overhead <= step ? lane_overhead : 2'b00;
      for (int lane = 0; lane < 2; lane++) begin
        for (int p = 0; p < POSITIONS; p++) begin
          lookup_select[lane][p] <= step & !lane_overhead[lane] & (lane_position[lane] == 5'(p));
        end
      end
      lookup_interval <= lane_overhead[0] ? lead_interval : next_interval;
      lookup_omf <= lane_overhead[0] ? lead_frame[4] : next_frame[4];
      lookup_page_tmr <= {3{in_use_next}};
      lookup_announced_tmr <= {3{announced_next}};
    end
  end

  // CALENDAR LOOKUP
  logic page_vote;
  logic [7:0] entry [2];
  logic [1:0] entry_good;

  tmr_vote #(.WIDTH(1)) u_vote_lookup (
    .copy_a(lookup_page_tmr[0]),
    .copy_b(lookup_page_tmr[1]),
    .copy_c(lookup_page_tmr[2]),
    .voted(page_vote)
  );

  // An entry with bad parity is treated as unassigned, so a corrupted copy
  // sends error blocks instead of another client's data.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      entry[lane] = '0;
      for (int p = 0; p < POSITIONS; p++) begin
        entry[lane] = entry[lane] | ({8{lookup_select[lane][p]}} & (page_vote ? tx_page_b[8*p +: 8] : tx_page_a[8*p +: 8]));
      end
      entry_good[lane] = entry[lane][7] & !(^{entry[lane][7:6], entry[lane][3:0]});
    end
  end

  // REQUEST REGISTERS
  (* keep *) logic [2:0] pair_announced_tmr;

  assign pair_announced = pair_announced_tmr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_tx_req <= '0;
      xb_tx_req_client <= '0;
      pair_valid <= 1'b0;
      pair_overhead <= '0;
      pair_interval <= '0;
      pair_omf <= 1'b0;
      pair_announced_tmr <= '0;
    end else begin
      xb_tx_req <= entry_good;
      xb_tx_req_client <= {entry[1][CLIENT_BITS-1:0], entry[0][CLIENT_BITS-1:0]};
      pair_valid <= lookup_valid;
      pair_overhead <= lookup_overhead;
      pair_interval <= lookup_interval;
      pair_omf <= lookup_omf;
      pair_announced_tmr <= lookup_announced_tmr;
    end
  end

endmodule
