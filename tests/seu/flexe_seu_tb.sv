module flexe_seu_tb;

  import flexe_tb_pkg::*;

  localparam int TOP_COPIES = 30;            // handshake 3 x 8 bits, both page selects 3 x 1
  localparam int PHY_COPIES = 54;            // eight 3-copy registers and the 10-stage announced pipe
  localparam int COPIES = TOP_COPIES + 4 * PHY_COPIES;
  localparam int SPACING_CYCLES = 12;        // longer than the announced pipe, so no pair meets two upsets

  // The sign-off bench runs unchanged as a submodule (+test=soak).
  flexe_tb u_tb ();

  int injected_traffic;
  int injected_switch;
  bit double_fault;
  string label;

  // The run's upset choice is read before any process starts.
  function automatic string upset_choice();
    string mode;
    if (!$value$plusargs("upset=%s", mode)) mode = "";
    return mode;
  endfunction

  function automatic int copy_choice();
    int copy;
    if (!$value$plusargs("select_copy=%d", copy)) copy = 0;
    return copy;
  endfunction

  string upset_mode = upset_choice();
  bit stored_mode = upset_choice() == "stored";
  bit select_mode = upset_choice() == "select";
  int select_copy = copy_choice();

  // UPSETS
  // An upset inverts one flop for the rest of the cycle; the flop's own
  // next-state logic then writes the voted value back at the next edge.

  function automatic string flip_top(int item);
    int copy;
    int bit_index;
    if (item < 24) begin
      copy = item / 8;
      bit_index = item % 8;
      case (copy)
        0: u_tb.dut.u_switch.handshake_copy_a[bit_index] = ~u_tb.dut.u_switch.handshake_copy_a[bit_index];
        1: u_tb.dut.u_switch.handshake_copy_b[bit_index] = ~u_tb.dut.u_switch.handshake_copy_b[bit_index];
        default: u_tb.dut.u_switch.handshake_copy_c[bit_index] = ~u_tb.dut.u_switch.handshake_copy_c[bit_index];
      endcase
      return $sformatf("u_switch.handshake_copy_%s[%0d]", copy == 0 ? "a" : copy == 1 ? "b" : "c", bit_index);
    end
    case (item)
      24: u_tb.dut.u_switch.pg_tx_sel_copy_a = ~u_tb.dut.u_switch.pg_tx_sel_copy_a;
      25: u_tb.dut.u_switch.pg_tx_sel_copy_b = ~u_tb.dut.u_switch.pg_tx_sel_copy_b;
      26: u_tb.dut.u_switch.pg_tx_sel_copy_c = ~u_tb.dut.u_switch.pg_tx_sel_copy_c;
      27: u_tb.dut.u_switch.pg_rx_sel_copy_a = ~u_tb.dut.u_switch.pg_rx_sel_copy_a;
      28: u_tb.dut.u_switch.pg_rx_sel_copy_b = ~u_tb.dut.u_switch.pg_rx_sel_copy_b;
      default: u_tb.dut.u_switch.pg_rx_sel_copy_c = ~u_tb.dut.u_switch.pg_rx_sel_copy_c;
    endcase
    return $sformatf("u_switch.pg_%s_sel_copy_%s", item < 27 ? "tx" : "rx", (item % 3) == 0 ? "a" : (item % 3) == 1 ? "b" : "c");
  endfunction

  // Copy item of partition PHY: 0-2 pg_rx_sel_tmr, 3-5 pg_tx_sel_tmr,
  // 6-8 u_rx.u_map.page_copy_a to _c, then the 3-copy registers of
  // u_tx.u_req, then stage (item - 24) / 3 of u_tx.announced_tmr_pipe.
`define FLIP_PHY(PHY) \
  begin \
    int copy; \
    int stage; \
    copy = item % 3; \
    case (item / 3) \
      0: u_tb.dut.u_phy``PHY.pg_rx_sel_tmr[copy] = ~u_tb.dut.u_phy``PHY.pg_rx_sel_tmr[copy]; \
      1: u_tb.dut.u_phy``PHY.pg_tx_sel_tmr[copy] = ~u_tb.dut.u_phy``PHY.pg_tx_sel_tmr[copy]; \
      2: begin \
        if (copy == 0) u_tb.dut.u_phy``PHY.u_rx.u_map.page_copy_a = ~u_tb.dut.u_phy``PHY.u_rx.u_map.page_copy_a; \
        else if (copy == 1) u_tb.dut.u_phy``PHY.u_rx.u_map.page_copy_b = ~u_tb.dut.u_phy``PHY.u_rx.u_map.page_copy_b; \
        else u_tb.dut.u_phy``PHY.u_rx.u_map.page_copy_c = ~u_tb.dut.u_phy``PHY.u_rx.u_map.page_copy_c; \
      end \
      3: u_tb.dut.u_phy``PHY.u_tx.u_req.announced_tmr[copy] = ~u_tb.dut.u_phy``PHY.u_tx.u_req.announced_tmr[copy]; \
      4: u_tb.dut.u_phy``PHY.u_tx.u_req.in_use_tmr[copy] = ~u_tb.dut.u_phy``PHY.u_tx.u_req.in_use_tmr[copy]; \
      5: u_tb.dut.u_phy``PHY.u_tx.u_req.lookup_page_tmr[copy] = ~u_tb.dut.u_phy``PHY.u_tx.u_req.lookup_page_tmr[copy]; \
      6: u_tb.dut.u_phy``PHY.u_tx.u_req.lookup_announced_tmr[copy] = ~u_tb.dut.u_phy``PHY.u_tx.u_req.lookup_announced_tmr[copy]; \
      7: u_tb.dut.u_phy``PHY.u_tx.u_req.pair_announced_tmr[copy] = ~u_tb.dut.u_phy``PHY.u_tx.u_req.pair_announced_tmr[copy]; \
      default: begin \
        stage = item / 3 - 8; \
        u_tb.dut.u_phy``PHY.u_tx.announced_tmr_pipe[stage][copy] = ~u_tb.dut.u_phy``PHY.u_tx.announced_tmr_pipe[stage][copy]; \
      end \
    endcase \
  end

  function automatic string flip_phy(int phy, int item);
    string names[8] = '{"pg_rx_sel_tmr", "pg_tx_sel_tmr", "u_rx.u_map.page_copy_", "u_tx.u_req.announced_tmr",
                        "u_tx.u_req.in_use_tmr", "u_tx.u_req.lookup_page_tmr", "u_tx.u_req.lookup_announced_tmr",
                        "u_tx.u_req.pair_announced_tmr"};
    case (phy)
      0: `FLIP_PHY(0)
      1: `FLIP_PHY(1)
      2: `FLIP_PHY(2)
      default: `FLIP_PHY(3)
    endcase
    if (item / 3 == 2) return $sformatf("u_phy%0d.u_rx.u_map.page_copy_%s", phy, (item % 3) == 0 ? "a" : (item % 3) == 1 ? "b" : "c");
    if (item / 3 < 8) return $sformatf("u_phy%0d.%s[%0d]", phy, names[item / 3], item % 3);
    return $sformatf("u_phy%0d.u_tx.announced_tmr_pipe[%0d][%0d]", phy, item / 3 - 8, item % 3);
  endfunction

  function automatic string flip(int item);
    if (item < TOP_COPIES) return flip_top(item);
    return flip_phy((item - TOP_COPIES) / PHY_COPIES, (item - TOP_COPIES) % PHY_COPIES);
  endfunction

  // WINDOWS
  function automatic bit in_traffic();
    return latency_on && !loss_ok && u_tb.dut.switch_state == 3'd0;
  endfunction

  function automatic bit in_switch();
    return latency_on && u_tb.dut.switch_state != 3'd0;
  endfunction

  // INJECTION
  // Every copy is upset once in steady traffic and once while a switch is
  // between its request and its end. With +seu_double two copies of the
  // receive lookup page of PHY 1 are upset together, which the voter cannot
  // mask, and the bench must fail.
  initial begin
    injected_traffic = 0;
    injected_switch = 0;
    double_fault = $test$plusargs("seu_double");
    wait (latency_on);
    if (upset_mode == "" && double_fault) begin
      do @(posedge u_tb.clk); while (!in_traffic());
      repeat (200) @(posedge u_tb.clk);
      #0.1;
      u_tb.dut.u_phy1.u_rx.u_map.page_copy_a = ~u_tb.dut.u_phy1.u_rx.u_map.page_copy_a;
      u_tb.dut.u_phy1.u_rx.u_map.page_copy_b = ~u_tb.dut.u_phy1.u_rx.u_map.page_copy_b;
      $display("SEU cycle %0d: u_phy1.u_rx.u_map.page_copy_a and _b upset together", cycle);
    end else if (upset_mode == "") begin
      for (int item = 0; item < COPIES; item++) begin
        do @(posedge u_tb.clk); while (!in_traffic());
        #0.1;
        label = flip(item);
        injected_traffic++;
        if (item % 27 == 0) $display("SEU cycle %0d: in traffic, %s", cycle, label);
        repeat (SPACING_CYCLES - 1) @(posedge u_tb.clk);
      end
      for (int item = 0; item < COPIES; item++) begin
        do @(posedge u_tb.clk); while (!in_switch());
        #0.1;
        label = flip(item);
        injected_switch++;
        if (item % 27 == 0) $display("SEU cycle %0d: switch state %0d, %s", cycle, u_tb.dut.switch_state, label);
        repeat (SPACING_CYCLES - 1) @(posedge u_tb.clk);
      end
    end
  end

  final begin
    if (upset_mode == "") begin
      if (double_fault) $display("SEU double upset of one register injected");
      else if (injected_traffic == COPIES && injected_switch == COPIES)
        $display("SEU COMPLETE: %0d copies upset in traffic and %0d during switches", injected_traffic, injected_switch);
      else
        $display("SEU INCOMPLETE: %0d of %0d copies upset in traffic and %0d during switches; lengthen the run",
                 injected_traffic, COPIES, injected_switch);
    end
  end

  // STORED PATHS
  // +upset=stored: once the second calendar (c16mix_b) is in use, one bit of
  // a stored deskew word of PHY 0 is inverted, in slice 2 inside block 1,
  // and blocks 1 and 2 of that word must reach the client bus as error
  // blocks. Then the count of one client in each receive queue bank of PHY 0
  // is upset from 0 to 1 (client 5 at position 8 in bank 0, with client bit
  // 1 clear, and client 4 at position 17 in bank 1). Each has one slot in
  // its bank, so none of its blocks finds both entries taken. Every later
  // block of these clients in that bank is written to the bank and read
  // back, and each block that meets one of those reads is queued too. A
  // queued block leaves three cycles late, behind blocks of its client on
  // other lanes, so from then on only the order within a lane holds: the
  // bench checks that every block arrives intact and once, not the order.
  localparam int QUEUE_CLIENT[2] = '{5, 4};
  localparam int SLICE_BIT = 8;              // word bit 120, block 1

  int stored_reads[2];
  int error_blocks_before;
  int stored_count;
  logic [6:0] slice_address;

  always @(negedge u_tb.clk) begin
    if (u_tb.dut.u_phy0.u_rx.u_rxq.g_bank[0].read_ready) stored_reads[0]++;
    if (u_tb.dut.u_phy0.u_rx.u_rxq.g_bank[1].read_ready) stored_reads[1]++;
  end

  initial begin
    int steady_rises;
    stored_reads = '{0, 0};
    steady_rises = 0;
    if (stored_mode) begin
      while (steady_rises < 2) begin
        @(posedge steady);
        steady_rises++;
      end
      repeat (50) @(posedge u_tb.clk);

      // deskew word
      do @(negedge u_tb.clk);
      while (!(u_tb.dut.u_phy0.u_rx.u_deskew.g_slice[2].u_ram.u_macro.ce_in &&
               u_tb.dut.u_phy0.u_rx.u_deskew.g_slice[2].u_ram.u_macro.we_in));
      slice_address = u_tb.dut.u_phy0.u_rx.u_deskew.g_slice[2].u_ram.u_macro.addr_in;
      @(posedge u_tb.clk);
      #0.1;
      u_tb.dut.u_phy0.u_rx.u_deskew.g_slice[2].u_ram.u_macro.mem[slice_address][SLICE_BIT] =
        ~u_tb.dut.u_phy0.u_rx.u_deskew.g_slice[2].u_ram.u_macro.mem[slice_address][SLICE_BIT];
      error_blocks_before = int'(rx_error_blocks);
      rx_error_blocks_allowed += 2;
      $display("UPSET cycle %0d: u_phy0 deskew word %0d, slice 2 bit %0d inverted", cycle, slice_address, SLICE_BIT);
      repeat (400) @(posedge u_tb.clk);
      if (int'(rx_error_blocks) - error_blocks_before != 2)
        fail($sformatf("the upset deskew word gives %0d error blocks on cl_rx, 2 expected",
                       int'(rx_error_blocks) - error_blocks_before));

      // queue counts
      #0.1;
      if (u_tb.dut.u_phy0.u_rx.u_rxq.g_bank[0].count[QUEUE_CLIENT[0]] != 2'd0 ||
          u_tb.dut.u_phy0.u_rx.u_rxq.g_bank[1].count[QUEUE_CLIENT[1]] != 2'd0)
        fail("a receive queue count of PHY 0 is not 0 before its upset");
      u_tb.dut.u_phy0.u_rx.u_rxq.g_bank[0].count[QUEUE_CLIENT[0]] = 2'd1;
      u_tb.dut.u_phy0.u_rx.u_rxq.g_bank[1].count[QUEUE_CLIENT[1]] = 2'd1;
      rx_order.reacquire = 1;
      rx_reorder_ok = 1;
      stored_reads = '{0, 0};
      $display("UPSET cycle %0d: u_phy0 receive queue count of client %0d in bank 0 and of client %0d in bank 1 set to 1",
               cycle, QUEUE_CLIENT[0], QUEUE_CLIENT[1]);
      repeat (900) @(posedge u_tb.clk);
      stored_count = int'(u_tb.dut.u_phy0.u_rx.u_rxq.g_bank[0].count[QUEUE_CLIENT[0]]);
      $display("UPSET cycle %0d: %0d blocks read from bank 0 and %0d from bank 1; count of client %0d in bank 0 is %0d",
               cycle, stored_reads[0], stored_reads[1], QUEUE_CLIENT[0], stored_count);
      if (stored_reads[0] < 20 || stored_reads[1] < 20)
        fail($sformatf("the stored path of PHY 0 was taken by %0d and %0d blocks, at least 20 in each bank expected",
                       stored_reads[0], stored_reads[1]));
      $display("UPSET COMPLETE: stored paths of the receive queue and the deskew FIFO");
    end
  end

  // HELD COPY
  // +upset=select +select_copy=K: copy K of PHY 0's receive page select is
  // held at page B from reset until the first switch has loaded and adopted
  // page B. Both voters must still give page A before the flip, so the load
  // of the page B copies is taken and traffic runs on them.
  initial begin
    if (select_mode) begin
      case (select_copy)
        0: force u_tb.dut.u_phy0.pg_rx_sel_tmr[0] = 1'b1;
        1: force u_tb.dut.u_phy0.pg_rx_sel_tmr[1] = 1'b1;
        default: force u_tb.dut.u_phy0.pg_rx_sel_tmr[2] = 1'b1;
      endcase
      wait (latency_on);
      case (select_copy)
        0: release u_tb.dut.u_phy0.pg_rx_sel_tmr[0];
        1: release u_tb.dut.u_phy0.pg_rx_sel_tmr[1];
        default: release u_tb.dut.u_phy0.pg_rx_sel_tmr[2];
      endcase
      $display("UPSET cycle %0d: u_phy0.pg_rx_sel_tmr[%0d] released after being held at page B", cycle, select_copy);
      $display("UPSET COMPLETE: receive page select copy %0d held", select_copy);
    end
  end

endmodule
