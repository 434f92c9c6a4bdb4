// Calendar-switch controller, with the handshake state and page selects in SEU-I TMR.
module cal_switch
  import flexe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // SOFTWARE
  input  logic                   request,
  input  logic                   cancel,

  // PARTITION STATE
  input  logic [PHYS-1:0]        active,
  input  logic [PHYS-1:0]        rx_lock,
  input  logic [PHYS-1:0]        rx_cr,
  input  logic [PHYS-1:0]        rx_ca,

  // RECEIVE FLIP FROM THE ALIGNMENT
  input  logic                   flip,
  input  logic                   flip_page,

  // CALENDAR PAGES
  output logic                   page_req,
  output logic                   page_dir,
  output logic                   page_page,
  output logic [6:0]             page_slot,
  input  logic                   page_grant,
  input  logic                   page_rvalid,
  input  logic [CLIENT_BITS+1:0] page_word,   // {PARITY, VALID, CLIENT}

  // REGISTER BUS
  output logic                   bus_req,
  output logic                   bus_we,
  output logic [1:0]             bus_part,
  output logic [7:0]             bus_addr,
  output logic [31:0]            bus_wdata,
  input  logic                   bus_done,
  input  logic                   bus_error,
  input  logic                   status_mf_lock,  // PHY_STATUS bit 1 of a read
  input  logic                   status_tx_page,  // PHY_STATUS bit 3
  input  logic                   status_rx_page,  // PHY_STATUS bit 5

  // PAGE SELECTS AND OVERHEAD BITS
  output logic [2:0]             pg_rx_sel,   // the three flop copies, bit k from copy k
  output logic [2:0]             pg_tx_sel,
  output logic                   rx_page,     // voted
  output logic                   tx_page,
  output logic                   oh_tx_cr,
  output logic                   oh_tx_ca,

  // STATUS AND EVENTS
  output logic                   busy,
  output logic [2:0]             state,
  output logic [2:0]             cause,
  output logic                   event_done,
  output logic                   event_refused,
  output logic                   event_cancelled,
  output logic                   event_rx_unarmed
);

  // HANDSHAKE STATE
  typedef enum logic [2:0] {
    SW_IDLE    = 3'd0,
    SW_CHECK   = 3'd1,
    SW_LOAD    = 3'd2,
    SW_WAIT_CA = 3'd3,
    SW_POLL    = 3'd4
  } switch_state_t;

  typedef struct packed {
    switch_state_t state;
    logic          new_tx_page;
    logic          new_rx_page;  // receive page checked and loaded
    logic          cr_page;      // CR sent, kept after a cancel
    logic          armed;        // receive copies of armed_page loaded since the last receive flip
    logic          armed_page;
  } handshake_t;

  localparam int HANDSHAKE_BITS = $bits(handshake_t);
  localparam handshake_t HANDSHAKE_RESET = '0;

  // REFUSAL CAUSES
  localparam logic [2:0] CAUSE_BUSY = 3'd1;
  localparam logic [2:0] CAUSE_ISOLATED = 3'd2;
  localparam logic [2:0] CAUSE_UNLOCKED = 3'd3;
  localparam logic [2:0] CAUSE_PARITY = 3'd4;
  localparam logic [2:0] CAUSE_NO_MF_LOCK = 3'd5;
  localparam logic [2:0] CAUSE_TIMEOUT = 3'd6;
  localparam logic [2:0] CAUSE_MODE = 3'd7;

  // WALK STEPS
  typedef enum logic [1:0] {
    STEP_PAGE,     // page read asked, waiting for the grant
    STEP_ENTRY,    // waiting for the page word
    STEP_BUS,      // register bus access, waiting for done
    STEP_GAP       // pause between two polls
  } step_t;

  localparam logic [6:0] SLOT_LAST = 7'(SLOTS - 1);
  localparam logic [2:0] WORD_LAST = 3'(POSITIONS / 4 - 1);
  localparam logic [7:0] PHY_STATUS_ADDR = 8'h18;  // PHY_STATE, free of read side effects

  (* keep *) handshake_t handshake_copy_a;
  (* keep *) handshake_t handshake_copy_b;
  (* keep *) handshake_t handshake_copy_c;
  (* keep *) logic       pg_tx_sel_copy_a;
  (* keep *) logic       pg_tx_sel_copy_b;
  (* keep *) logic       pg_tx_sel_copy_c;
  (* keep *) logic       pg_rx_sel_copy_a;
  (* keep *) logic       pg_rx_sel_copy_b;
  (* keep *) logic       pg_rx_sel_copy_c;
  logic [HANDSHAKE_BITS-1:0] handshake_voted;
  handshake_t                hs;
  handshake_t                hs_next;
  logic                      tx_page_next;
  logic                      rx_page_next;

  step_t       step_q;
  logic        dir_q;
  logic [6:0]  slot_q;
  logic [1:0]  part_q;
  logic [2:0]  word_q;
  logic [1:0]  entry_q;
  logic [31:0] buffer_q;
  logic        match_q;
  logic [5:0]  gap_q;
  logic [2:0]  cause_q;

  logic [1:0]  first_part;
  logic [1:0]  next_part;
  logic        last_part;
  logic        entry_valid;
  logic [1:0]  entry_phy;
  logic        entry_parity_bad;
  logic        entry_isolated;
  logic        entry_unlocked;
  logic        check_fail;
  logic [2:0]  check_cause;
  logic        check_last;
  logic        load_last;
  logic        ca_ok;
  logic        acknowledging;
  logic        lock_finished;
  logic        lock_fail;
  logic        poll_match;
  logic        entry_done;
  logic        bus_finished;

  logic        refuse;
  logic [2:0]  refuse_cause;
  logic        done;
  logic        cancelled;
  logic        unarmed;

  logic [PHYS-1:0] active_q;
  logic            mode_change;

  logic            far_one;
  logic            far_zero;

  // TRIPLICATED FLOPS AND VOTERS
  // One next-state logic feeds three flop copies of each register. The copies
  // are named <register>_copy_a, _b and _c, which is how synthesis and the
  // netlist count find them, and keep stops them from being merged.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_copy_a <= HANDSHAKE_RESET;
      pg_tx_sel_copy_a <= 1'b0;
      pg_rx_sel_copy_a <= 1'b0;
    end else begin
      handshake_copy_a <= hs_next;
      pg_tx_sel_copy_a <= tx_page_next;
      pg_rx_sel_copy_a <= rx_page_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_copy_b <= HANDSHAKE_RESET;
      pg_tx_sel_copy_b <= 1'b0;
      pg_rx_sel_copy_b <= 1'b0;
    end else begin
      handshake_copy_b <= hs_next;
      pg_tx_sel_copy_b <= tx_page_next;
      pg_rx_sel_copy_b <= rx_page_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_copy_c <= HANDSHAKE_RESET;
      pg_tx_sel_copy_c <= 1'b0;
      pg_rx_sel_copy_c <= 1'b0;
    end else begin
      handshake_copy_c <= hs_next;
      pg_tx_sel_copy_c <= tx_page_next;
      pg_rx_sel_copy_c <= rx_page_next;
    end
  end

  tmr_vote #(.WIDTH(HANDSHAKE_BITS)) u_vote_handshake (
    .copy_a (handshake_copy_a),
    .copy_b (handshake_copy_b),
    .copy_c (handshake_copy_c),
    .voted  (handshake_voted)
  );

  tmr_vote #(.WIDTH(1)) u_vote_tx_page (
    .copy_a (pg_tx_sel_copy_a),
    .copy_b (pg_tx_sel_copy_b),
    .copy_c (pg_tx_sel_copy_c),
    .voted  (tx_page)
  );

  tmr_vote #(.WIDTH(1)) u_vote_rx_page (
    .copy_a (pg_rx_sel_copy_a),
    .copy_b (pg_rx_sel_copy_b),
    .copy_c (pg_rx_sel_copy_c),
    .voted  (rx_page)
  );

  assign hs = handshake_voted;

  // PARTITION ORDER
  always_comb begin
    first_part = '0;
    next_part = part_q;
    last_part = 1'b1;
    for (int n = PHYS - 1; n >= 0; n--) begin
      if (active[n]) begin
        first_part = 2'(n);
      end
      if (active[n] && (n > int'(part_q))) begin
        next_part = 2'(n);
        last_part = 1'b0;
      end
    end
  end

  // ENTRY CHECK
  assign entry_valid = page_word[CLIENT_BITS];
  assign entry_phy = slot_q[1:0];
  assign entry_parity_bad = ^page_word;
  assign entry_isolated = entry_valid & ~active[entry_phy];
  assign entry_unlocked = entry_valid & ~rx_lock[entry_phy];
  assign check_fail = entry_parity_bad | entry_isolated | entry_unlocked;
  assign check_cause = entry_parity_bad ? CAUSE_PARITY : (entry_isolated ? CAUSE_ISOLATED : CAUSE_UNLOCKED);
  assign check_last = dir_q & (slot_q == SLOT_LAST);
  assign load_last = dir_q & (word_q == WORD_LAST) & last_part;

  assign entry_done = (step_q == STEP_ENTRY) & page_rvalid;
  assign bus_finished = (step_q == STEP_BUS) & bus_done;

  // MULTIFRAME LOCK OF EVERY ACTIVE PHY
  // A read that times out counts as no multiframe lock.
  assign lock_finished = (hs.state == SW_CHECK) & bus_finished;
  assign lock_fail = bus_error | ~status_mf_lock;

  // CA FROM EVERY ACTIVE PHY, AND THE PAGES IN USE
  assign ca_ok = (|active) & (&(~active | (rx_lock & ~(rx_ca ^ {PHYS{hs.new_tx_page}}))));
  assign poll_match = ~bus_error & (status_tx_page == hs.new_tx_page) & (status_rx_page == rx_page);

  // MODE CHANGE
  // The check and the load cover the partitions that were active when they
  // ran. A PHY that is isolated or joins before pg_tx_sel changes ends the
  // switch, so that our transmitter never takes a page checked in 400G in 200G.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
    end else begin
      active_q <= active;
    end
  end

  assign mode_change = active != active_q;

  // NEXT STATE
  always_comb begin
    hs_next = hs;
    tx_page_next = tx_page;
    rx_page_next = rx_page;
    refuse = 1'b0;
    refuse_cause = cause_q;
    done = 1'b0;
    cancelled = 1'b0;
    unarmed = 1'b0;

    if (request && (hs.state != SW_IDLE)) begin
      refuse = 1'b1;
      refuse_cause = CAUSE_BUSY;
    end

    case (hs.state)
      SW_IDLE: begin
        if (request) begin
          hs_next.state = SW_CHECK;
          hs_next.new_tx_page = ~tx_page;
          hs_next.new_rx_page = ~rx_page;
        end
      end
      SW_CHECK: begin
        if (cancel) begin
          hs_next.state = SW_IDLE;
          cancelled = 1'b1;
        end else if (mode_change) begin
          hs_next.state = SW_IDLE;
          refuse = 1'b1;
          refuse_cause = CAUSE_MODE;
        end else if (lock_finished && lock_fail) begin
          hs_next.state = SW_IDLE;
          refuse = 1'b1;
          refuse_cause = CAUSE_NO_MF_LOCK;
        end else if (entry_done && check_fail) begin
          hs_next.state = SW_IDLE;
          refuse = 1'b1;
          refuse_cause = check_cause;
        end else if (entry_done && check_last) begin
          hs_next.state = SW_LOAD;
          hs_next.armed = 1'b0;
        end
      end
      // A receive flip during the check or the load puts the new receive
      // page in use, and the partitions ignore writes to it, so it is not
      // armed.
      SW_LOAD: begin
        if (cancel) begin
          hs_next.state = SW_IDLE;
          cancelled = 1'b1;
        end else if (mode_change) begin
          hs_next.state = SW_IDLE;
          refuse = 1'b1;
          refuse_cause = CAUSE_MODE;
        end else if (bus_finished && bus_error) begin
          hs_next.state = SW_IDLE;
          refuse = 1'b1;
          refuse_cause = CAUSE_TIMEOUT;
        end else if (bus_finished && load_last) begin
          hs_next.state = SW_WAIT_CA;
          hs_next.cr_page = hs.new_tx_page;
          hs_next.armed = hs.new_rx_page != rx_page;
          hs_next.armed_page = hs.new_rx_page;
        end
      end
      // A cancel leaves CR at the new page, so that a late CA causes no
      // flip and the next request completes the same handshake.
      SW_WAIT_CA: begin
        if (cancel) begin
          hs_next.state = SW_IDLE;
          cancelled = 1'b1;
        end else if (mode_change) begin
          hs_next.state = SW_IDLE;
          refuse = 1'b1;
          refuse_cause = CAUSE_MODE;
        end else if (ca_ok) begin
          hs_next.state = SW_POLL;
          tx_page_next = hs.new_tx_page;
        end
      end
      // The switch ends once no far-end request that CA acknowledges is
      // still waiting for its flip. The arming ends with it, so a later far
      // request is acknowledged only after a new load.
      SW_POLL: begin
        if (bus_finished && last_part && match_q && poll_match && !acknowledging) begin
          hs_next.state = SW_IDLE;
          hs_next.armed = 1'b0;
          done = 1'b1;
        end
      end
      default: begin
        hs_next.state = SW_IDLE;
      end
    endcase

    // The receive page follows the far end at a frame start, in any state.
    if (flip && (flip_page != rx_page)) begin
      rx_page_next = flip_page;
      hs_next.armed = 1'b0;
      unarmed = ~(hs.armed & (hs.armed_page == flip_page));
    end
  end

  // WALK OVER PAGES AND PARTITIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= STEP_PAGE;
      dir_q <= 1'b0;
      slot_q <= '0;
      part_q <= '0;
      word_q <= '0;
      entry_q <= '0;
      match_q <= 1'b0;
      gap_q <= '0;
    end else begin
      case (hs.state)
        SW_IDLE: begin
          step_q <= STEP_BUS;
          dir_q <= 1'b0;
          slot_q <= '0;
          part_q <= first_part;
        end
        // The check reads PHY_STATUS of every active partition, then the
        // entries of both directions.
        SW_CHECK: begin
          if (bus_finished) begin
            part_q <= next_part;
          end
          if (bus_finished && last_part) begin
            step_q <= STEP_PAGE;
          end
          if ((step_q == STEP_PAGE) && page_grant) begin
            step_q <= STEP_ENTRY;
          end
          if (entry_done) begin
            step_q <= STEP_PAGE;
            slot_q <= (slot_q == SLOT_LAST) ? '0 : slot_q + 7'd1;
            dir_q <= dir_q | (slot_q == SLOT_LAST);
          end
          if (entry_done && check_last) begin
            dir_q <= 1'b0;
            part_q <= first_part;
            word_q <= '0;
            entry_q <= '0;
          end
        end
        SW_LOAD: begin
          if ((step_q == STEP_PAGE) && page_grant) begin
            step_q <= STEP_ENTRY;
          end
          if (entry_done) begin
            step_q <= STEP_PAGE;
            entry_q <= entry_q + 2'd1;
          end
          if (entry_done && (entry_q == 2'd3)) begin
            step_q <= STEP_BUS;
          end
          if (bus_finished) begin
            step_q <= STEP_PAGE;
            word_q <= (word_q == WORD_LAST) ? '0 : word_q + 3'd1;
          end
          if (bus_finished && (word_q == WORD_LAST)) begin
            part_q <= last_part ? first_part : next_part;
            dir_q <= dir_q | last_part;
          end
        end
        SW_WAIT_CA: begin
          step_q <= STEP_BUS;
          part_q <= first_part;
          match_q <= 1'b1;
        end
        SW_POLL: begin
          if (bus_finished) begin
            part_q <= last_part ? first_part : next_part;
            match_q <= last_part | (match_q & poll_match);
            step_q <= STEP_BUS;
            gap_q <= '0;
          end
          if (bus_finished && last_part) begin
            step_q <= STEP_GAP;
          end
          if (step_q == STEP_GAP) begin
            gap_q <= gap_q + 6'd1;
          end
          if ((step_q == STEP_GAP) && (gap_q == '1)) begin
            step_q <= STEP_BUS;
          end
        end
        default: begin
          step_q <= STEP_PAGE;
        end
      endcase
    end
  end

  // COPY WORD
  // Byte i of a copy word is position 4w + i: VALID, PARITY, then CLIENT.
  // Each byte has its own enable and a constant part-select. Yosys turns a
  // variable-base part-select write into a signed shift, and the Verilog it
  // writes back selects out of range, which loses bytes 1 to 3 in simulation.
  logic [7:0] entry_byte;

  assign entry_byte = {page_word[CLIENT_BITS], page_word[CLIENT_BITS+1], {(6 - CLIENT_BITS){1'b0}}, page_word[CLIENT_BITS-1:0]};

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if ((hs.state == SW_LOAD) && entry_done && (entry_q == 2'(b))) begin
        buffer_q[8*b +: 8] <= entry_byte;
      end
    end
  end

  // REQUESTS
  assign page_req = ((hs.state == SW_CHECK) || (hs.state == SW_LOAD)) && (step_q == STEP_PAGE);
  assign page_dir = dir_q;
  assign page_page = dir_q ? hs.new_tx_page : hs.new_rx_page;
  assign page_slot = (hs.state == SW_CHECK) ? slot_q : {word_q, entry_q, part_q};

  assign bus_req = ((hs.state == SW_CHECK) || (hs.state == SW_LOAD) || (hs.state == SW_POLL)) && (step_q == STEP_BUS);
  assign bus_we = hs.state == SW_LOAD;
  assign bus_part = part_q;
  assign bus_addr = (hs.state == SW_LOAD) ? {dir_q, ~dir_q, page_page, word_q, 2'b00} : PHY_STATUS_ADDR;
  assign bus_wdata = buffer_q;

  // OVERHEAD BITS
  // CA acknowledges a far-end request for page P, seen on every active PHY,
  // only once the receive copies of P are loaded; otherwise it repeats the
  // receive page in use.
  assign far_one = |(active & rx_cr);
  assign far_zero = |(active & ~rx_cr);
  assign acknowledging = (far_one ^ far_zero) & hs.armed & (hs.armed_page == far_one);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oh_tx_cr <= 1'b0;
      oh_tx_ca <= 1'b0;
    end else begin
      oh_tx_cr <= hs.cr_page;
      if (acknowledging) begin
        oh_tx_ca <= far_one;
      end else begin
        oh_tx_ca <= rx_page;
      end
    end
  end

  // EVENTS AND CAUSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cause_q <= '0;
      event_done <= 1'b0;
      event_refused <= 1'b0;
      event_cancelled <= 1'b0;
      event_rx_unarmed <= 1'b0;
    end else begin
      cause_q <= refuse_cause;
      event_done <= done;
      event_refused <= refuse;
      event_cancelled <= cancelled;
      event_rx_unarmed <= unarmed;
    end
  end

  // OUTPUTS
  assign pg_rx_sel = {pg_rx_sel_copy_c, pg_rx_sel_copy_b, pg_rx_sel_copy_a};
  assign pg_tx_sel = {pg_tx_sel_copy_c, pg_tx_sel_copy_b, pg_tx_sel_copy_a};
  assign busy = hs.state != SW_IDLE;
  assign state = hs.state;
  assign cause = cause_q;

endmodule
