// Group alignment of the deskewed receive reads, and the transmit advance strobe.
module grp_align
  import flexe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [PHYS-1:0]           active,

  // RECEIVE
  input  logic [PHYS-1:0]           rx_avail,
  input  logic [PHYS-1:0]           rx_mark,
  input  logic [PHYS-1:0][1:0]      rx_c,        // {C valid, C or interval parity} with the mark
  input  logic [PHYS-1:0]           rx_lock,
  input  logic [PHYS-1:0]           rx_fault,    // one-cycle alignment fault pulse
  output logic [PHYS-1:0]           rx_go,
  output logic [PHYS-1:0]           rx_rd,
  output logic                      flip,        // registered: pg_rx_sel takes flip_page an edge after grp_rx_rd
  output logic                      flip_page,
  output logic                      aligned,
  output logic                      align_lost,
  output logic                      c_mismatch,  // valid announcements differed, page kept

  // TRANSMIT
  input  logic                      phy0_tx_ready,
  input  logic [SPACING_BITS-1:0]   oh_spacing,
  output logic                      tx_adv,
  output logic                      tx_sync
);

  // RECEIVE STATE
  logic [PHYS-1:0] members_q;     // partitions whose reads run with the group
  logic            read_q;        // a group read was issued in this cycle
  logic [PHYS-1:0] live;
  logic            all_avail;
  logic            marks_all;
  logic            marks_none;
  logic [PHYS-1:0] odd;           // the marked head starts an odd interval
  logic            odd_clash;     // active partitions show both parities
  logic            live_odd;
  logic            live_clash;
  logic            lock_lost;
  logic            fault;
  logic            start;
  logic            can_read;
  logic            lose;
  logic            group_read;
  logic [PHYS-1:0] joiners;
  logic [PHYS-1:0] read_set;
  logic            marked_read;
  logic [PHYS-1:0] announce_valid;
  logic [PHYS-1:0] announce_page;
  logic            announce_one;
  logic            announce_zero;
  logic            announce_clash;

  // JOIN WAIT STATE
  localparam int      WAIT_BUDGET = 322;      // cycles in which a PCS gives 448 blocks
  logic [8:0]         age_q [PHYS];           // cycles a non-member has shown its marked head
  logic signed [10:0] offset_q [PHYS];        // cycles a stream lags the group's reference
  logic signed [10:0] offset_live [PHYS];
  logic signed [10:0] pair_high_q [2];        // later and earlier offset of PHYs 0 and 1, and of 2 and 3
  logic signed [10:0] pair_low_q [2];
  logic signed [10:0] latest_q;               // offset of the latest member
  logic signed [10:0] earliest_q;
  logic signed [10:0] arrival;                // offset of a joiner whose marked head shows now
  logic signed [11:0] spread;
  logic [8:0]         room_q;                 // longest wait the earliest member can absorb
  logic [8:0]         wait_count_q;
  logic               drained_q;              // the latest member ran dry since the last wait
  logic [PHYS-1:0]    refused_q;              // waited for once in vain
  logic [PHYS-1:0]    waiting;
  logic               hold;
  logic               join_open;
  logic [PHYS-1:0]    waiting_q;              // waiting a cycle late, for the hold
  logic [PHYS-1:0]    held_q;                 // joiners of the last held cycle

  // TRANSMIT STATE
  logic            ready_q;
  logic [14:0]     pair_last_q;       // 20 R, the last pair of two intervals
  logic [14:0]     pair_count_q;
  logic [6:0]      interval_pairs_q;
  logic            pair_wrap;

  // A member that stops being active (entering 200G) leaves silently; its
  // clamped outputs are not a loss of alignment.
  assign live = members_q & active;

  assign all_avail = &(rx_avail | ~live);
  assign marks_all = &(rx_mark | ~live);
  assign marks_none = ~|(rx_mark & live);
  assign lock_lost = |(live & ~rx_lock);
  assign fault = |(live & rx_fault);

  // INTERVAL PARITY
  // A marked head without an announcement carries the parity of its
  // interval number, and an announcement comes only with interval 0. Heads
  // of neighbouring intervals therefore differ, and the group never starts,
  // joins or reads across them.
  for (genvar n = 0; n < PHYS; n++) begin : g_parity
    assign odd[n] = ~rx_c[n][1] & rx_c[n][0];
  end

  assign odd_clash = (|(active & odd)) & (|(active & ~odd));
  assign live_odd = |(live & odd);
  assign live_clash = live_odd & (|(live & ~odd));

  // START
  // Every active partition must hold a marked word of the same parity at
  // its head.
  assign start = ~aligned & (|active) & (&((rx_avail & rx_mark & rx_lock) | ~active)) & ~odd_clash;

  // READ PACING
  // avail and rd are each registered once, so avail does not yet show the
  // claim of a read in the cycle after it, and reads never come back to back.
  assign can_read = aligned & ~read_q & all_avail;
  assign lose = aligned & (lock_lost | fault | (can_read & ~marks_all & ~marks_none)
                           | (can_read & marks_all & live_clash));
  assign group_read = can_read & ~lose;

  // JOIN
  // A partition leaving 200G hunts with a marked word at its head and joins
  // when the group reads a marked word, without a restart of the others.
  // Joins are taken only while the group has no backlog, or at the end of a
  // wait, so that the join time gives the joiner's offset.
  assign join_open = drained_q | (wait_count_q != '0);
  assign joiners = active & ~members_q & rx_avail & rx_mark & rx_lock & ~(odd ^ {PHYS{live_odd}})
                 & {PHYS{group_read & marks_all & join_open}};

  // JOIN WAIT
  // The group reads each marked word as soon as its latest member has it, so
  // a joiner whose stream lags would find that word always read. A marked
  // read therefore waits while a locked joiner has no marked head of the
  // group's parity, which is PHY 0's. The wait starts with no backlog and
  // ends after room_q cycles, which keeps the earliest member within
  // WAIT_BUDGET cycles of blocks, the FIFO less its 16-word margin. A joiner
  // that is still missing then is not waited for again until it loses lock
  // or leaves. A held read is dropped only where it is registered and at
  // the flip, which keeps the wait off the page-flip path. The hold reads the
  // joiners' state a cycle late: the clamped status of PHYs 2 and 3 comes
  // from the far end of the band, and through the wait into the flip it
  // missed setup by 161 ps at global route (shim-route-3). A wait therefore
  // ends a cycle after the joiner's marked head shows, which it holds.
  // Only a joiner that the last held cycle waited for is refused. One whose
  // lock rose too late for a held cycle is waited for at a later marked read.
  assign waiting = active & ~members_q & rx_lock & ~refused_q
                 & ~(rx_avail & rx_mark & ~(odd ^ {PHYS{odd[0]}}));
  assign hold = can_read & marks_all & drained_q & (|waiting_q) & (wait_count_q < room_q);

  // MEMBER OFFSETS
  // Each non-member's offset follows what it would be if it started or
  // joined in this cycle, and is kept once it is a member. Its marked head
  // has shown for age_q cycles, and the latest member's for wait_count_q, or
  // for none before the group starts. The latest offset and the room follow
  // a join or a leave three cycles later, which is safe: the next join or
  // wait comes an interval later, and a member that leaves only narrows the
  // spread. PHY 0 is a member whenever the group is aligned.
  function automatic logic signed [10:0] later(logic signed [10:0] a, logic signed [10:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic signed [10:0] earlier(logic signed [10:0] a, logic signed [10:0] b);
    return (a < b) ? a : b;
  endfunction

  for (genvar n = 0; n < PHYS; n++) begin : g_offset
    assign offset_live[n] = live[n] ? offset_q[n] : offset_q[0];
  end

  assign arrival = aligned ? latest_q + $signed({2'b00, wait_count_q}) : '0;
  assign spread = 12'(latest_q) - 12'(earliest_q);

  assign read_set = start ? active : (group_read ? (live | joiners) : '0);
  assign marked_read = start | (group_read & marks_all);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      members_q <= '0;
      aligned <= 1'b0;
      read_q <= 1'b0;
      rx_rd <= '0;
      align_lost <= 1'b0;
      c_mismatch <= 1'b0;
      wait_count_q <= '0;
      drained_q <= 1'b0;
      refused_q <= '0;
      waiting_q <= '0;
      held_q <= '0;
      latest_q <= '0;
      earliest_q <= '0;
      room_q <= '0;
      for (int k = 0; k < 2; k++) begin
        pair_high_q[k] <= '0;
        pair_low_q[k] <= '0;
      end
      for (int n = 0; n < PHYS; n++) begin
        age_q[n] <= '0;
        offset_q[n] <= '0;
      end
    end else begin
      if (lose) begin
        members_q <= '0;
        aligned <= 1'b0;
      end else if (start) begin
        members_q <= active;
        aligned <= 1'b1;
      end else if (hold) begin
        members_q <= live;
      end else begin
        members_q <= live | joiners;
      end
      read_q <= start | (group_read & ~hold);
      rx_rd <= hold ? '0 : read_set;
      align_lost <= lose;
      c_mismatch <= marked_read & announce_clash & ~hold;

      // wait
      waiting_q <= waiting;
      held_q <= hold ? waiting_q : '0;
      if (hold) begin
        wait_count_q <= wait_count_q + 9'd1;
      end else begin
        wait_count_q <= '0;
      end
      // A member that leaves may have been the latest, which leaves a backlog.
      if (!aligned || lose || (members_q & ~active) != '0) begin
        drained_q <= 1'b0;
      end else if (!all_avail) begin
        drained_q <= 1'b1;
      end else if (wait_count_q != '0 && !hold) begin
        drained_q <= 1'b0;
      end
      if (group_read && !hold && marks_all && wait_count_q != '0) begin
        refused_q <= refused_q | (waiting & held_q);
      end else begin
        refused_q <= refused_q & active & rx_lock & ~members_q & {PHYS{aligned}};
      end

      // offsets
      for (int n = 0; n < PHYS; n++) begin
        if (members_q[n] || !(rx_avail[n] && rx_mark[n])) begin
          age_q[n] <= '0;
        end else if (age_q[n] != '1) begin
          age_q[n] <= age_q[n] + 9'd1;
        end
      end
      for (int n = 0; n < PHYS; n++) begin
        if (!members_q[n]) begin
          offset_q[n] <= arrival - $signed({2'b00, age_q[n]});
        end
      end
      for (int k = 0; k < 2; k++) begin
        pair_high_q[k] <= later(offset_live[2 * k], offset_live[2 * k + 1]);
        pair_low_q[k] <= earlier(offset_live[2 * k], offset_live[2 * k + 1]);
      end
      latest_q <= later(pair_high_q[0], pair_high_q[1]);
      earliest_q <= earlier(pair_low_q[0], pair_low_q[1]);
      if (spread >= 12'(WAIT_BUDGET)) begin
        room_q <= '0;
      end else begin
        room_q <= 9'(12'(WAIT_BUDGET) - spread);
      end
    end
  end

  assign rx_go = members_q;

  // RECEIVE PAGE
  // Every valid announcement of the words read must agree. Without one the
  // page stays, and when two differ it stays and C_MISMATCH is raised.
  for (genvar n = 0; n < PHYS; n++) begin : g_announce
    assign announce_valid[n] = rx_c[n][1] & read_set[n];
    assign announce_page[n] = rx_c[n][0];
  end

  assign announce_one = |(announce_valid & announce_page);
  assign announce_zero = |(announce_valid & ~announce_page);
  assign announce_clash = announce_one & announce_zero;

  // The flip is registered here, at the end of the heads' path from the far
  // end of the band, so the switch's next state starts from a register. With
  // the switch's logic behind it the path missed setup by 74.6 ps at SS at
  // global route. A partition adopts pg_rx_sel only when the word's first
  // block reaches its lookup, four cycles after grp_rx_rd.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip <= 1'b0;
      flip_page <= 1'b0;
    end else begin
      flip <= marked_read & ~hold & (announce_one ^ announce_zero);
      flip_page <= announce_one;
    end
  end

  // TRANSMIT ADVANCE
  // Two intervals are 20 R + 1 pairs, so a multiframe is 128 of them. The
  // limit is taken from OH_SPACING only in the cycle that grp_tx_sync is
  // out, the same cycle whose value the partitions take with that pair.
  // The count is then at most 2 and the limit at least 20, and the
  // comparison is not an equality, so no count can run past its wrap.
  assign pair_wrap = pair_count_q >= pair_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pair_last_q <= 15'(20 * SPACING_DEFAULT);
      pair_count_q <= '0;
      interval_pairs_q <= '0;
      tx_adv <= 1'b0;
      tx_sync <= 1'b0;
    end else begin
      ready_q <= phy0_tx_ready;
      if (tx_sync) begin
        pair_last_q <= (15'(oh_spacing) << 4) + (15'(oh_spacing) << 2);
      end
      tx_adv <= ready_q;
      tx_sync <= ready_q & (pair_count_q == '0) & (interval_pairs_q == '0);
      if (ready_q) begin
        if (pair_wrap) begin
          pair_count_q <= '0;
          interval_pairs_q <= interval_pairs_q + 7'd1;
        end else begin
          pair_count_q <= pair_count_q + 15'd1;
        end
      end
    end
  end

endmodule
