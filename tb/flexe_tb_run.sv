package flexe_tb_run_pkg;

  import flexe_tb_pkg::*;

  // TEST PROGRAM
  // Every test is a method of this class; it drives resets through the interface
  // and the links, client bus and APB through the bench package.

  class bench_run;
    localparam int FINE_OFFSETS = 5;         // switch offsets tried each side of the flip point
    localparam int WIDE_SPACING = 45;        // smallest OH_SPACING whose half interval exceeds 447 blocks
    localparam int LOAD_DELAY = 200;         // from the load state seen on STATUS to the copies of PHY 2
    virtual flexe_tb_if vif;
    int cur_page;
    logic [8:0] mem_model[2][2][SLOTS];      // [direction: 0 receive, 1 transmit][page][slot]
    bit mem_known[2][2][SLOTS];
    string page_name[2][2];
    bit mode_200g;
    int latency_phy;

    function new(virtual flexe_tb_if vif);
      this.vif = vif;
      cur_page = 0;
      mode_200g = 1;
      latency_phy = 0;
      for (int dir = 0; dir < 2; dir++) begin
        for (int page = 0; page < 2; page++) begin
          page_name[dir][page] = "";
          for (int s = 0; s < SLOTS; s++) begin
            mem_model[dir][page][s] = '0;
            mem_known[dir][page][s] = 0;
          end
        end
      end
    endfunction

    task main();
      $display("run %s, clk period %0.3f ns", test_name, period_ns);
      check_vectors();
      case (test_name)
        "workload": test_workload();
        "switch_offsets": test_switch_offsets();
        "deskew": test_deskew();
        "oh_errors": test_oh_errors();
        "mode200g": test_mode200g();
        "reset_alone": test_reset_alone();
        "reset_min": test_reset_min();
        "apb_core_reset": test_apb_core_reset();
        "ready_phase": test_ready_phase();
        "pages": test_pages();
        "lanes": test_lanes();
        "lock_counters": test_lock_counters();
        "join_lag": test_join_lag();
        "join_switch": test_join_switch(0);
        "join_switch_b": test_join_switch(1);
        "join_pair": test_join_pair();
        "mode_down": test_mode_down();
        "mode_up": test_mode_up();
        "cal_unpowered": test_cal_unpowered();
        "cal_unpowered_late": test_cal_unpowered_late();
        "soak": test_soak();
        "switch_split": test_switch_split();
        "reset_one_end": test_reset_one_end();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      end_test();
    endtask

    task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                      output logic [31:0] rdata, output bit error, output bit done,
                      input bit start_now = 0, input bit aligned = 0, input realtime at = 0);
      apb_write_request = write;
      apb_address = address;
      apb_wdata = wdata;
      apb_now = start_now;
      apb_aligned = aligned;
      apb_at = at;
      apb_pending = 1;
      wait (!apb_pending);
      rdata = apb_rdata;
      error = apb_error;
      done = apb_done;
    endtask

    task apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
      logic [31:0] rdata;
      bit error;
      bit done;
      apb_transfer(1, address, data, rdata, error, done);
      if (done && error != expect_error)
        fail($sformatf("APB write of %h to %h %s", data, address, error ? "refused" : "accepted, a refusal expected"));
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
      bit error;
      bit done;
      apb_transfer(0, address, 32'h0, data, error, done);
      if (done && error != expect_error)
        fail($sformatf("APB read of %h %s", address, error ? "refused" : "accepted, a refusal expected"));
    endtask

    task expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
      logic [31:0] data;
      apb_read(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("APB read of %h gives %h, expected %h under mask %h", address, data, expected, mask));
    endtask

    function logic [31:0] cal_word(logic [8:0] entry);
      return {22'h0, entry[8] ^ (^entry[3:0]), entry[8], 4'h0, entry[3:0]};
    endfunction

    function logic [7:0] copy_byte(logic [8:0] entry);
      return {entry[8], entry[8] ^ (^entry[3:0]), 2'b00, entry[3:0]};
    endfunction

    task write_control(int r, bit mode);
      apb_write(REG_CTRL, (32'(r) << 16) | 32'(mode));
      mode_200g = mode;
      isolate_upper(mode);
    endtask

    // CALENDARS

    function string base_name(string name);
      int length;
      length = name.len();
      if (length > 3 && (name.substr(length - 3, length - 1) == "_rx" || name.substr(length - 3, length - 1) == "_tx"))
        return name.substr(0, length - 4);
      return name;
    endfunction

    task load_calendar(input string name, output logic [8:0] entries[SLOTS]);
      logic [11:0] words[SLOTS];
      for (int s = 0; s < SLOTS; s++) words[s] = 12'hFFF;
      $readmemh({"tests/cases/cal_", name, ".hex"}, words);
      for (int s = 0; s < SLOTS; s++) begin
        if (words[s] == 12'hFFF) begin
          fail($sformatf("calendar file for %s is missing or short", name));
          words[s] = 12'h000;
        end
        entries[s] = words[s][8:0];
      end
    endtask

    // Only entries that differ from what the page is known to hold are written.
    task write_page(int dir, int page, string name);
      logic [8:0] entries[SLOTS];
      load_calendar(name, entries);
      for (int s = 0; s < SLOTS; s++) begin
        if (!mem_known[dir][page][s] || mem_model[dir][page][s] != entries[s]) begin
          apb_write(cal_addr(dir, page, s), 32'(entries[s]));
          mem_model[dir][page][s] = entries[s];
          mem_known[dir][page][s] = 1;
        end
      end
      page_name[dir][page] = base_name(name);
    endtask

    task check_page(int dir, int page, int step = 1, int first = 0);
      for (int s = first; s < SLOTS; s += step) begin
        if (mem_known[dir][page][s]) expect_read(cal_addr(dir, page, s), cal_word(mem_model[dir][page][s]));
      end
    endtask

    task check_copy(int phy, int dir, int page);
      logic [31:0] data;
      logic [31:0] expected;
      for (int word = 0; word < 5; word++) begin
        for (int i = 0; i < 4; i++) expected[8 * i +: 8] = copy_byte(mem_model[dir][page][4 * (4 * word + i) + phy]);
        apb_read(phy_reg(phy, (dir ? TX_PAGE_A : RX_PAGE_A) + 8'(page * 32 + 4 * word)), data);
        if (data != expected)
          fail($sformatf("PHY %0d %s copy of page %0d word %0d is %h, expected %h", phy, dir ? "transmit" : "receive",
                         page, word, data, expected));
      end
    endtask

    task check_copies(int phy, int page);
      for (int dir = 0; dir < 2; dir++) check_copy(phy, dir, page);
    endtask

    // WAITING

    task wait_cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_frames(int count);
      wait_cycles(count * frame_cycles());
    endtask

    // Waits for the far end of a PHY to see a frame start; with even set, the
    // start of an even frame of the multiframe, which is a flip boundary.
    task wait_frame_start(int phy, bit even = 0);
      longint unsigned seen;
      int limit;
      bit waiting;
      seen = far_ends[phy].frames;
      limit = 4 * frame_cycles() + 200;
      waiting = 1;
      while (waiting) begin
        @(posedge vif.clk);
        limit--;
        if (far_ends[phy].frames != seen) begin
          seen = far_ends[phy].frames;
          if (!even || (far_ends[phy].frame_index >= 0 && far_ends[phy].frame_index % 2 == 0)) waiting = 0;
        end
        if (waiting && limit <= 0) begin
          fail($sformatf("no %sframe start on PHY %0d transmit", even ? "even " : "", phy));
          waiting = 0;
        end
      end
    endtask

    task wait_frame_index(int phy, int index);
      longint unsigned seen;
      int limit;
      bit waiting;
      seen = far_ends[phy].frames;
      limit = 34 * frame_cycles() + 200;
      waiting = 1;
      while (waiting) begin
        @(posedge vif.clk);
        limit--;
        if (far_ends[phy].frames != seen) begin
          seen = far_ends[phy].frames;
          if (far_ends[phy].frame_index == index) waiting = 0;
        end
        if (waiting && limit <= 0) begin
          fail($sformatf("frame %0d of the multiframe never starts on PHY %0d transmit", index, phy));
          waiting = 0;
        end
      end
    endtask

    // Polling loops end on a flag: a break out of a loop in a timed task loses
    // the task's output arguments in this simulator.
    task wait_lock(logic [3:0] phys, int frames);
      logic [31:0] status;
      int limit;
      bit waiting;
      limit = frames * frame_cycles() + 1000;
      waiting = 1;
      while (waiting) begin
        apb_read(REG_STATUS, status);
        if ((status[11:8] & phys) == phys) begin
          waiting = 0;
        end else if (limit <= 0) begin
          fail($sformatf("frame lock %b, PHYs %b expected; the run stops", status[11:8], phys));
          finish_run();
        end else begin
          wait_cycles(64);
          limit -= 90;
        end
      end
    endtask

    task wait_unlock(logic [3:0] phys, int frames);
      logic [31:0] status;
      int limit;
      bit waiting;
      limit = frames * frame_cycles() + 1000;
      waiting = 1;
      while (waiting) begin
        apb_read(REG_STATUS, status);
        if ((status[11:8] & phys) == 0) begin
          waiting = 0;
        end else if (limit <= 0) begin
          fail($sformatf("frame lock %b stays on PHYs %b", status[11:8], phys));
          waiting = 0;
        end else begin
          wait_cycles(32);
          limit -= 60;
        end
      end
    endtask

    // Polls EVENTS until one of the bits in stop is set, then clears what it saw.
    task wait_events(input logic [31:0] stop, output logic [31:0] seen, input int frames = 24);
      logic [31:0] word;
      logic [31:0] collected;
      int limit;
      bit waiting;
      collected = '0;
      limit = frames * frame_cycles() + 3000;
      waiting = 1;
      while (waiting) begin
        apb_read(REG_EVENTS, word);
        collected = collected | word;
        if ((word & stop) != 0) begin
          waiting = 0;
        end else if (limit <= 0) begin
          fail($sformatf("EVENTS %h: none of %h came", collected, stop));
          waiting = 0;
        end else begin
          wait_cycles(32);
          limit -= 60;
        end
      end
      if (collected != 0) begin
        apb_write(REG_EVENTS, collected);
        check_events_cleared(collected);
      end
      seen = collected;
    endtask

    // Every bit written 1 to EVENTS must read 0 afterwards. ALIGN_LOST may
    // come back on its own while a disturbance lasts, so it is left out then.
    task check_events_cleared(logic [31:0] cleared);
      logic [31:0] word;
      logic [31:0] mask;
      mask = 32'h7F;
      if (loss_ok) mask[EV_ALIGN_LOST] = 1'b0;
      apb_read(REG_EVENTS, word);
      if ((word & cleared & mask) != 0)
        fail($sformatf("EVENTS reads %h after %h was written to clear it", word, cleared));
    endtask

    // CALENDAR SWITCH

    function string tx_sequence(string name);
      return $sformatf("tests/cases/seq_%s_r%0d_tx.hex", name, spacing);
    endfunction

    function string rx_sequence(string name);
      return {"tests/cases/seq_", name, "_rx.hex"};
    endfunction

    task prepare_target(int target);
      copy_known[target] = 1;
      for (int s = 0; s < SLOTS; s++) begin
        copy_tx[target][s] = mem_model[1][target][s];
        if (!mem_known[1][target][s]) copy_known[target] = 0;
      end
      tx_order.load(target, tx_sequence(page_name[1][target]));
      rx_order.load(target, rx_sequence(page_name[0][target]));
      tx_order.allow(target);
      rx_order.allow(target);
      steady = 0;
    endtask

    task finish_switch(int target);
      note($sformatf("switch to page %0d done", target));
      cur_page = target;
      wait_frames(2);
      tx_order.settle(target);
      rx_order.settle(target);
      expect_read(REG_STATUS, {30'h0, 1'(target), 1'(target)}, 32'h3);
      wait_frames(1);
      steady = 1;
    endtask

    task switch_pages(bit prepared = 0);
      logic [31:0] events;
      int target;
      target = 1 - cur_page;
      if (!prepared) prepare_target(target);
      note($sformatf("switch to page %0d requested", target));
      apb_write(REG_SWITCH, 32'h1);
      wait_events(32'h7, events);
      if (!events[EV_DONE]) begin
        fail($sformatf("switch to page %0d ends with EVENTS %h, STATUS follows", target, events));
        apb_read(REG_STATUS, events);
        fail($sformatf("STATUS %h; the run stops, since every later check depends on this switch", events));
        finish_run();
      end
      finish_switch(target);
    endtask

    // A request that must be refused with the given cause while no switch runs.
    task expect_refusal(int cause, string why);
      expect_refusal_among(8'(1 << cause), why);
    endtask

    // The same, where any cause marked in causes may be reported.
    task expect_refusal_among(logic [7:0] causes, string why);
      logic [31:0] events;
      logic [31:0] status;
      bit checking;
      apb_write(REG_SWITCH, 32'h1);

      // a state past checking means the request was taken
      checking = 1;
      for (int k = 0; k < 16 && checking; k++) begin
        apb_read(REG_STATUS, status);
        if (status[4:2] >= 3'd2) begin
          fail($sformatf("%s: STATUS %h, the switch is under way where a refusal is expected", why, status));
          checking = 0;
        end else if (status[4:2] == 3'd0) begin
          checking = 0;
        end
      end
      wait_events(32'h7, events, 4);
      apb_read(REG_STATUS, status);
      if (!events[EV_REFUSED] || events[EV_DONE] || events[EV_CANCELLED])
        fail($sformatf("%s: EVENTS %h, a refusal expected", why, events));
      if (!causes[status[7:5]])
        fail($sformatf("%s: STATUS.CAUSE is %0d, one of %b expected", why, status[7:5], causes));
      if (status[4:2] != 3'd0 || status[1:0] != {2{1'(cur_page)}})
        fail($sformatf("%s: STATUS %h after the refusal, idle on page %0d expected", why, status, cur_page));
      note($sformatf("%s: refused with CAUSE %0d", why, status[7:5]));
    endtask

    // Polls STATUS until the switch state reads the given code.
    task wait_switch_state(int code, int frames);
      logic [31:0] status;
      int limit;
      bit waiting;
      limit = frames * frame_cycles() + 500;
      waiting = 1;
      while (waiting) begin
        apb_read(REG_STATUS, status);
        if (int'(status[4:2]) == code) begin
          waiting = 0;
        end else if (limit <= 0) begin
          fail($sformatf("STATUS %h: switch state %0d never seen", status, code));
          waiting = 0;
        end else begin
          wait_cycles(8);
          limit -= 50;
        end
      end
    endtask

    task clear_counters();
      logic [31:0] data;
      for (int n = 0; n < PHYS; n++) begin
        if (!link_off[n]) begin
          apb_read(phy_reg(n, CRC_ERRORS), data);
          apb_read(phy_reg(n, TX_ERRORS), data);
          apb_read(phy_reg(n, RX_DROPPED), data);
        end
      end
    endtask

    task expect_counter(int phy, logic [7:0] offset, int expected, string what);
      logic [31:0] data;
      apb_read(phy_reg(phy, offset), data);
      if (data != 32'(expected)) fail($sformatf("PHY %0d %s reads %0d, expected %0d", phy, what, data, expected));
    endtask

    task expect_clean_counters();
      for (int n = 0; n < PHYS; n++) begin
        if (!link_off[n]) begin
          expect_counter(n, CRC_ERRORS, 0, "CRC_ERRORS");
          expect_counter(n, TX_ERRORS, 0, "TX_ERRORS");
          expect_counter(n, RX_DROPPED, 0, "RX_DROPPED");
        end
      end
    endtask

    // LINKS

    task configure_links(int skews[PHYS], int skips[PHYS], int phases[PHYS], int lags[PHYS]);
      for (int n = 0; n < PHYS; n++) begin
        far_ends[n].skew = skews[n];
        far_ends[n].skip = skips[n];
        rx_phase[n] = phases[n];
        lag[n] = lags[n];
      end
    endtask

    function void set_link_spacing(int r);
      for (int n = 0; n < PHYS; n++) begin
        far_ends[n].r = r;
        far_ends[n].r_next = r;
      end
    endfunction

    task restart_links();
      for (int n = 0; n < PHYS; n++) if (!link_off[n]) far_ends[n].restart();
    endtask

    function void close_loss();
      loss_ok = 0;
      tx_order.reacquire = 0;
      rx_order.reacquire = 0;
    endfunction

    function void reset_latency();
      for (int n = 0; n < PHYS; n++) begin
        max_latency[n] = 0;
        worst_latency[n] = 0;
        worst_seen[n] = 0;
        latency_samples[n] = 0;
      end
    endfunction

    // BRING-UP

    function void isolate_upper(bit off);
      for (int n = 2; n < PHYS; n++) phy_off[n] = off;
    endfunction

    task power_on_reset();
      tx_ready_on = 0;
      vif.rst_n = 0;
      vif.presetn = 0;
      wait_cycles(40);
      @(posedge vif.pclk);
      #0.1;
      vif.presetn = 1;
      @(posedge vif.clk);
      #0.1;
      vif.rst_n = 1;
      isolate_upper(1);
      wait_cycles(RESET_SETTLE);
      outputs_checked = 1;
    endtask

    // After every core reset: the reset values, then MODE_200G and the spacing
    // written, and the PCS readies started once PHYs 2 and 3 are out of reset.
    task configure_core(int r, bit mode = 0);
      expect_read(REG_CTRL, 32'h03FF_0001, 32'h03FF_0001);
      expect_read(REG_STATUS, 32'h2000, 32'h201F);
      write_control(r, mode);
      set_link_spacing(r);
      wait_cycles(24);
      if (!mode) expect_read(REG_STATUS, 32'h0, 32'h2000);
      isolate_upper(mode);
      for (int n = 0; n < PHYS; n++) tx_check[n] = !link_off[n] && !phy_off[n];
      tx_ready_on = 1;
    endtask

    task start_up(int r);
      spacing = r;
      power_on_reset();
      configure_core(r);
      expect_read(REG_ID, ID_VALUE);
      wire_checks = 1;
      bus_checks = 1;
    endtask

    // PHY_STATE has no side effects, so the sticky bits of PHY_STATUS survive the polling.
    task wait_mf_lock(logic [3:0] phys, int frames);
      logic [31:0] state;
      logic [3:0] locked;
      int limit;
      bit waiting;
      limit = frames * frame_cycles() + 1000;
      waiting = 1;
      while (waiting) begin
        locked = '0;
        for (int n = 0; n < PHYS; n++) begin
          if (phys[n]) begin
            apb_read(phy_reg(n, PHY_STATE), state);
            locked[n] = state[1];
            if (state[1] && !state[0]) fail($sformatf("PHY %0d PHY_STATE %h: multiframe lock without frame lock", n, state));
          end
        end
        if ((locked & phys) == phys) begin
          waiting = 0;
        end else if (limit <= 0) begin
          fail($sformatf("multiframe lock %b, PHYs %b expected; the run stops", locked, phys));
          finish_run();
        end else begin
          wait_cycles(64);
          limit -= 64 + 50 * $countones(phys);
        end
      end
    endtask

    function logic [3:0] powered();
      return mode_200g ? 4'h3 : 4'hF;
    endfunction

    // Without to_page_b the group stays on page A as reset, which cannot be
    // written while in use, so no client has a slot.
    task go_live(bit to_page_b = 1);
      wait_lock(powered(), 10);
      wait_mf_lock(powered(), 40);
      if (to_page_b) begin
        prepare_target(1);
        tx_order.start(1);
        rx_order.start(1);
        switch_pages(1);
      end else begin
        steady = 1;
      end
      clear_counters();
      latency_on = 1;
    endtask

    task bring_up(string tx_name, string rx_name, int r);
      start_up(r);
      write_page(1, 1, tx_name);
      write_page(0, 1, rx_name);
      go_live();
    endtask

    // Core reset in mid-traffic; the links drop while the transmitter is down.
    task core_reset(int length, int new_spacing = 0);
      open_loss();
      tx_order.reacquire = 1;
      rx_order.reacquire = 1;
      steady = 0;
      for (int n = 0; n < PHYS; n++) tx_check[n] = 0;
      @(posedge vif.clk);
      #0.1;
      vif.rst_n = 0;
      tx_ready_on = 0;
      if (new_spacing > 0) spacing = new_spacing;
      restart_links();
      copy_known[0] = 0;
      copy_known[1] = 0;
      wait_cycles(length);
      #0.1;
      vif.rst_n = 1;
      isolate_upper(1);
      cur_page = 0;
      mode_200g = 1;
      wait_cycles(RESET_SETTLE);
    endtask

    // After a core reset: configuration, lock, multiframe lock, and a switch
    // back to the calendar in page B.
    task recover(bit configure = 1);
      if (configure) configure_core(spacing);
      wait_lock(4'hF, 10);
      wait_mf_lock(4'hF, 40);
      prepare_target(1);
      tx_order.start(1);
      rx_order.start(1);
      tx_order.reacquire = 1;
      rx_order.reacquire = 1;
      switch_pages(1);
      wait_frames(1);
      close_loss();
      clear_counters();
    endtask

    // END OF RUN

    task check_clients_served(int cycles = 0);
      longint unsigned earlier[CLIENTS];
      bit used[CLIENTS];
      for (int c = 0; c < CLIENTS; c++) begin
        earlier[c] = rx_count[c];
        used[c] = 0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (copy_tx[cur_page][s][8] && !link_off[s % PHYS]) used[copy_tx[cur_page][s][3:0]] = 1;
      end
      if (cycles > 0) wait_cycles(cycles);
      else wait_frames(2);
      for (int c = 0; c < CLIENTS; c++) begin
        if (used[c] && rx_count[c] == earlier[c]) fail($sformatf("client %0d receives nothing", c));
      end
    endtask

    // OVERHEAD VECTORS OF THE REFERENCE MODEL

    task check_vectors();
      logic [63:0] words[25];
      int count;
      for (int i = 0; i < 25; i++) words[i] = '1;
      $readmemh("tests/cases/oh_vectors.hex", words);
      count = int'(words[0]);
      if (count != 8) begin
        fail("cannot read tests/cases/oh_vectors.hex");
        return;
      end
      for (int v = 0; v < count; v++) begin
        logic [63:0] block0;
        logic [63:0] block1;
        block0 = words[3 * v + 1];
        block1 = words[3 * v + 2];
        if (!is_block0({SH_CONTROL, block0}) || block1 != 64'(block1[1:0]))
          fail($sformatf("overhead vector %0d has an unexpected layout", v));
        if (overhead_crc(block0, block1) != words[3 * v + 3][15:0])
          fail($sformatf("overhead vector %0d: CRC %h, model %h", v, overhead_crc(block0, block1), words[3 * v + 3][15:0]));
      end
    endtask

    // RESET PULSES

    task pulse_resets(bit core, bit apb, int core_cycles = 16, int apb_cycles = 4);
      fork
        if (core) begin
          @(posedge vif.clk);
          #0.1;
          vif.rst_n = 0;
          repeat (core_cycles) @(posedge vif.clk);
          #0.1;
          vif.rst_n = 1;
          isolate_upper(1);
        end
        if (apb) begin
          @(posedge vif.pclk);
          #0.1;
          vif.presetn = 0;
          repeat (apb_cycles) @(posedge vif.pclk);
          #0.1;
          vif.presetn = 1;
        end
      join
    endtask

    function void apb_master_reset();
      apb_abort = 1;
    endfunction

    // Links: random inputs and no loopback while the core state is random.
    function void links_off(bit off);
      for (int n = 0; n < PHYS; n++) begin
        link_off[n] = off;
        ready_random[n] = off;
        far_ends[n].offline = off;
        far_ends[n].disturbed = off;
        tx_check[n] = !off;
        if (!off) far_ends[n].restart();
      end
    endfunction

    function logic [8:0] other_entry(logic [8:0] entry, int k);
      return {~entry[8], 4'h0, entry[3:0] ^ 4'(k + 1)};
    endfunction

    // 200G MODE
    // PHYs 2 and 3 are clamped at once; their links then give random data and
    // their transmit streams are no longer read.
    task enter_200g();
      for (int n = 2; n < PHYS; n++) begin
        tx_check[n] = 0;
        far_ends[n].disturbed = 1;
      end
      write_control(spacing, 1);
      for (int n = 2; n < PHYS; n++) begin
        link_off[n] = 1;
        ready_random[n] = 1;
        far_ends[n].offline = 1;
      end
      expect_read(REG_STATUS, 32'h2000, 32'h2000);
    endtask

    // WORKLOAD
    // Full rate on every PHY, 16 clients, and a switch that changes every client's
    // slot count inside the 9,000-cycle window.

    task test_workload();
      int skews[PHYS] = '{8, 20, 4, 36};
      int skips[PHYS] = '{1, 1, 1, 1};
      int phases[PHYS] = '{0, 9, 18, 27};
      int lags[PHYS] = '{0, 1, 2, 1};
      logic [31:0] level[PHYS];
      longint unsigned rx_blocks;
      longint unsigned blocks;

      hold_idle_data = 1;
      latency_phy = 3;
      configure_links(skews, skips, phases, lags);
      bring_up("c16mix", "c16mix", 4);
      write_page(1, 0, "c16mix_b");
      write_page(0, 0, "c16mix_b");
      clear_counters();
      wait_cycles(200);
      reset_latency();

      window_start = cycle + 1;
      window_end = window_start + 9000;
      wait_cycles(300);
      for (int n = 0; n < PHYS; n++) apb_read(phy_reg(n, FIFO_LEVEL), level[n]);
      for (int n = 0; n < PHYS; n++) begin
        if (level[n][9:0] < level[latency_phy][9:0])
          fail($sformatf("PHY %0d FIFO holds %0d blocks, fewer than PHY %0d's %0d", n, level[n][9:0], latency_phy,
                         level[latency_phy][9:0]));
      end
      $display("FIFO_LEVEL %0d %0d %0d %0d", level[0][9:0], level[1][9:0], level[2][9:0], level[3][9:0]);
      switch_pages();
      while (cycle < window_end + 1500) @(posedge vif.clk);

      // the flip itself must fall inside the window
      for (int n = 0; n < PHYS; n++) begin
        if (far_ends[n].flip_cycle < window_start || far_ends[n].flip_cycle >= window_end)
          fail($sformatf("PHY %0d transmit flips at cycle %0d, outside the window %0d to %0d", n,
                         far_ends[n].flip_cycle, window_start, window_end));
      end
      expect_clean_counters();
      check_clients_served();
      rx_blocks = rx_window_overhead + rx_window_delivered;
      blocks = tx_window_blocks < rx_blocks ? tx_window_blocks : rx_blocks;
      $display("window of 9000 cycles from cycle %0d: transmit %0d blocks, receive %0d overhead and %0d client blocks",
               window_start, tx_window_blocks, rx_window_overhead, rx_window_delivered);
      $display("FIGURE blocks_per_kcycle %0d", 1000 * blocks / 9000);
      if (worst_seen[latency_phy] == 0) fail($sformatf("no worst-case block was measured on PHY %0d", latency_phy));
      $display("FIGURE rx_latency_cycles %0d", max_latency[latency_phy]);
    endtask

    // SWITCH AT EVERY OFFSET
    // The far end acknowledges the next page ahead of time, so the transmit page
    // select follows the request by a fixed delay. The request is placed at a chosen
    // cycle after a flip boundary on PHY 0's wire: a search over one flip period
    // finds where the flip moves to the next period, then every cycle around that
    // point is tried.

    task switch_at(input int offset, output longint delta);
      int target;
      realtime at;
      longint unsigned base_frame;
      logic [31:0] rdata;
      logic [31:0] events;
      bit error;
      bit done;

      target = 1 - cur_page;
      wait_frame_start(0, 1);
      base_frame = far_ends[0].frames;
      at = $realtime + (8 + offset) * period_ns + 0.3;
      prepare_target(target);
      apb_transfer(1, REG_SWITCH, 32'h1, rdata, error, done, 0, 1, at);
      if (!done || error) fail($sformatf("switch request at offset %0d refused on APB", offset));
      wait_events(32'h7, events);
      if (!events[EV_DONE]) fail($sformatf("switch at offset %0d ends with EVENTS %h", offset, events));
      delta = longint'(far_ends[0].c_change_frame) - longint'(base_frame);
      for (int n = 0; n < PHYS; n++) far_ends[n].ca_value = cur_page;
      cur_page = target;
      wait_frames(2);
      tx_order.settle(target);
      rx_order.settle(target);
    endtask

    task test_switch_offsets();
      int skews[PHYS] = '{6, 10, 4, 8};
      int skips[PHYS] = '{1, 1, 1, 1};
      int phases[PHYS] = '{0, 13, 26, 5};
      int lags[PHYS] = '{0, 1, 0, 2};
      int period;
      longint delta;
      longint low_delta;
      int low;
      int high;
      int covered;

      configure_links(skews, skips, phases, lags);
      bring_up("swap_x", "swap_x", 1);
      write_page(1, 0, "swap_y");
      write_page(0, 0, "swap_y");
      clear_counters();
      for (int n = 0; n < PHYS; n++) begin
        far_ends[n].ca_forced = 1;
        far_ends[n].ca_value = 1 - cur_page;
      end
      wait_frames(3);

      // find the request offset at which the flip moves one period later
      period = 2 * frame_cycles();
      low = 0;
      high = period - 1;
      switch_at(low, low_delta);
      switch_at(high, delta);
      if (delta == low_delta) high = period;
      while (high - low > 1) begin
        int middle;
        middle = (low + high) / 2;
        switch_at(middle, delta);
        if (delta == low_delta) low = middle;
        else high = middle;
      end
      note($sformatf("flip moves one period later from request offset %0d", high));

      // every cycle around that point
      covered = 0;
      for (int offset = high - FINE_OFFSETS; offset <= high + FINE_OFFSETS; offset++) begin
        switch_at(offset < 0 ? offset + period : offset, delta);
        covered++;
      end
      note($sformatf("%0d switches at consecutive offsets around the flip point", covered));

      for (int n = 0; n < PHYS; n++) far_ends[n].ca_forced = 0;
      wait_frames(2);
      steady = 1;
      wait_frames(2);
      expect_clean_counters();
      check_clients_served();
    endtask

    // DESKEW
    // Three link settings. Equal skews at OH_SPACING 2, twice, the second after
    // a core reset. Then OH_SPACING 45 written in mid-traffic, with 440 blocks
    // between PHYs, just under both skew limits. Each PHY's receive stream
    // starts at another word phase, with the frame start in lane 1 (odd start)
    // or lane 0 (even start).

    task wait_aligned(int frames);
      logic [31:0] status;
      int limit;
      bit waiting;
      limit = frames * frame_cycles() + 500;
      waiting = 1;
      while (waiting) begin
        apb_read(REG_STATUS, status);
        if (status[12]) begin
          waiting = 0;
        end else if (limit <= 0) begin
          fail($sformatf("STATUS %h: the receive group never aligns", status));
          waiting = 0;
        end else begin
          wait_cycles(32);
          limit -= 80;
        end
      end
    endtask

    // Every receiver first loses lock, then the new spacing is written late in
    // a multiframe, which the transmitters must take at the next multiframe
    // start. A PHY marked in late sees block 0 removed for one more frame, so
    // it locks a frame after the others, which must discard what they hold
    // while they wait for it.
    task change_spacing(int r, int skews[PHYS], int skips[PHYS], int phases[PHYS], int lags[PHYS], int late[PHYS]);
      logic [31:0] data;
      logic [3:0] early;

      open_loss();
      tx_order.reacquire = 1;
      rx_order.reacquire = 1;
      tx_order.stop();
      if (far_ends[0].frame_index > 24) wait_frame_index(0, 0);
      for (int n = 0; n < PHYS; n++) far_ends[n].remove_frames = 1000;
      wait_unlock(4'hF, 5);
      for (int n = 0; n < PHYS; n++) apb_read(phy_reg(n, PHY_STATUS), data);
      if (far_ends[0].frame_index < 29) wait_frame_index(0, 29);

      configure_links(skews, skips, phases, lags);
      for (int n = 0; n < PHYS; n++) begin
        far_ends[n].r_next = r;
        far_ends[n].remove_after_change = late[n];
        far_ends[n].restart_feed();
      end
      write_control(r, 0);
      note($sformatf("OH_SPACING %0d written in frame %0d of the multiframe", r, far_ends[0].frame_index));
      wait_spacing_on_wire(r);
      spacing = r;

      for (int n = 0; n < PHYS; n++) early[n] = !late[n];
      wait_lock(early, 6);
      apb_read(REG_STATUS, data);
      if (data[11:8] != early) fail($sformatf("STATUS %h: frame lock %b, only %b expected a frame before the rest", data,
                                              data[11:8], early));
      wait_lock(4'hF, 3);
      wait_aligned(2);
      for (int n = 0; n < PHYS; n++) begin
        apb_read(phy_reg(n, PHY_STATUS), data);
        if (data[7]) fail($sformatf("PHY %0d PHY_STATUS %h: alignment fault at the group start", n, data));
      end
      wait_cycles(1500);
      close_loss();
      clear_counters();
    endtask

    // FIFO FULL AND OVERFLOW
    // Every receive port is held, so the group stops reading with PHY 0's
    // FIFO deep from the widest skew. PHY 0 then gets single pairs until its
    // FIFO and gearbox hold between 512 and 515 blocks, all of which
    // FIFO_LEVEL must show, and then one word more, which overflows it. At
    // the end every port has withheld the same number of pairs, so the skews
    // are as before and the group starts again at the next marker.
    task give_pairs(int phy, int blocks, output int given);
      longint unsigned first;
      first = rx_data_given[phy];
      given = 0;
      while (given < blocks) begin
        rx_extra[phy] = 1;
        while (rx_extra[phy] > 0) @(posedge vif.clk);
        given = int'(rx_data_given[phy] - first);
      end
      wait_cycles(24);
    endtask

    task overflow_fifo(int phy);
      logic [31:0] data;
      logic [31:0] events;
      int level;
      int given;
      longint unsigned release_at;

      open_loss();
      rx_order.reacquire = 1;
      for (int n = 0; n < PHYS; n++) apb_read(phy_reg(n, PHY_STATUS), data);
      for (int n = 0; n < PHYS; n++) rx_hold[n] = 1;
      wait_cycles(64);
      apb_read(phy_reg(phy, FIFO_LEVEL), data);
      level = int'(data[9:0]);
      if (level < 300) fail($sformatf("PHY %0d FIFO holds %0d blocks with the group stopped, about 440 expected", phy,
                                      level));
      give_pairs(phy, 513 - level, given);
      level += given;
      apb_read(phy_reg(phy, FIFO_LEVEL), data);
      note($sformatf("PHY %0d FIFO_LEVEL %0d after %0d more data blocks, %0d expected", phy, data[9:0], given, level));
      if (int'(data[9:0]) != level)
        fail($sformatf("PHY %0d FIFO_LEVEL reads %0d with %0d blocks in the FIFO and gearbox", phy, data[9:0], level));
      apb_read(phy_reg(phy, PHY_STATUS), data);
      if (data[7:6] != 2'b00 || !data[2])
        fail($sformatf("PHY %0d PHY_STATUS %h with a full FIFO, still aligned and no overflow expected", phy, data));

      // one word more
      give_pairs(phy, 516 - level, given);
      apb_read(phy_reg(phy, FIFO_LEVEL), data);
      if (int'(data[9:0]) >= 4) fail($sformatf("PHY %0d FIFO_LEVEL reads %0d after the overflow", phy, data[9:0]));
      for (int n = 0; n < PHYS; n++) begin
        apb_read(phy_reg(n, PHY_STATUS), data);
        if (n == phy && (data[7:6] != 2'b11 || data[2]))
          fail($sformatf("PHY %0d PHY_STATUS %h after its FIFO overflowed, bits 7 and 6 expected and not 2", n, data));
        if (n != phy && (data[7:6] != 2'b00 || data[2]))
          fail($sformatf("PHY %0d PHY_STATUS %h after PHY %0d's FIFO overflowed, none of bits 7, 6 and 2 expected", n,
                         data, phy));
      end
      wait_events(32'h1 << EV_ALIGN_LOST, events, 1);
      expect_read(REG_STATUS, 32'h0, 32'h1000);

      // the same number of pairs withheld everywhere
      release_at = 0;
      for (int n = 0; n < PHYS; n++) if (rx_withheld[n] > release_at) release_at = rx_withheld[n];
      for (int n = 0; n < PHYS; n++) rx_release_at[n] = longint'(release_at) + 16;
      while (rx_hold[0] || rx_hold[1] || rx_hold[2] || rx_hold[3]) @(posedge vif.clk);
      for (int n = 0; n < PHYS; n++) begin
        rx_release_at[n] = -1;
        if (rx_withheld[n] != rx_withheld[0])
          fail($sformatf("PHY %0d withheld %0d pairs, PHY 0 %0d", n, rx_withheld[n], rx_withheld[0]));
      end
      wait_aligned(2);
      for (int n = 0; n < PHYS; n++) begin
        apb_read(phy_reg(n, PHY_STATUS), data);
        if (data[7:6] != 2'b00) fail($sformatf("PHY %0d PHY_STATUS %h: fault as the group starts again", n, data));
      end
      wait_cycles(1500);
      close_loss();
      clear_counters();
      check_clients_served(1500);
    endtask

    task test_deskew();
      int skews[3][PHYS] = '{'{8, 8, 8, 8}, '{8, 8, 8, 8}, '{8, 208, 108, 448}};
      int skips[3][PHYS] = '{'{1, 2, 3, 4}, '{42, 43, 44, 45}, '{1, 2, 3, 4}};
      int phases[3][PHYS] = '{'{5, 5, 5, 5}, '{5, 5, 5, 5}, '{0, 7, 14, 21}};
      int lags[3][PHYS] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 1, 2, 3}};
      int late[PHYS] = '{0, 0, 1, 0};
      int widest[3] = '{-1, -1, 3};
      logic [31:0] level[PHYS];

      for (int setting = 0; setting < 3; setting++) begin
        if (setting == 0) begin
          configure_links(skews[0], skips[0], phases[0], lags[0]);
          bring_up("c16mix", "c16mix", 2);
        end else if (setting == 1) begin
          configure_links(skews[1], skips[1], phases[1], lags[1]);
          core_reset(24);
          recover();
        end else begin
          change_spacing(WIDE_SPACING, skews[2], skips[2], phases[2], lags[2], late);
        end
        reset_latency();
        wait_cycles(1500);
        for (int n = 0; n < PHYS; n++) apb_read(phy_reg(n, FIFO_LEVEL), level[n]);
        note($sformatf("setting %0d: FIFO_LEVEL %0d %0d %0d %0d, latency %0d %0d %0d %0d", setting, level[0][9:0],
                       level[1][9:0], level[2][9:0], level[3][9:0], max_latency[0], max_latency[1], max_latency[2],
                       max_latency[3]));
        if (widest[setting] >= 0) begin
          int latest;
          latest = widest[setting];
          for (int n = 0; n < PHYS; n++) begin
            int expected;
            expected = skews[setting][latest] - skews[setting][n];
            if (int'(level[n][9:0]) < expected - 24 || int'(level[n][9:0]) > expected + 24)
              fail($sformatf("setting %0d: PHY %0d FIFO holds %0d blocks, about %0d expected", setting, n,
                             level[n][9:0], expected));
          end
          if (worst_seen[latest] == 0)
            fail($sformatf("setting %0d: no worst-case block measured on PHY %0d", setting, latest));
          if (max_latency[latest] > 18)
            fail($sformatf("setting %0d: receive latency of PHY %0d at minimum fill is %0d cycles", setting, latest,
                           max_latency[latest]));
        end
        check_clients_served(1500);
      end
      overflow_fifo(0);
      expect_clean_counters();
    endtask

    // OVERHEAD ERRORS AND LOCK

    // Reads PHY_STATE and PHY_STATUS of a PHY; PHY_STATE must be bits 5:0 of
    // PHY_STATUS and must leave the sticky bits alone.
    task read_phy_status(input int phy, output logic [31:0] status);
      logic [31:0] state;
      apb_read(phy_reg(phy, PHY_STATE), state);
      apb_read(phy_reg(phy, PHY_STATUS), status);
      if (state[31:6] != 0 || state[5:0] != status[5:0])
        fail($sformatf("PHY %0d: PHY_STATE %h against PHY_STATUS %h", phy, state, status));
    endtask

    task test_oh_errors();
      int skews[PHYS] = '{8, 14, 10, 18};
      int skips[PHYS] = '{1, 1, 1, 1};
      int phases[PHYS] = '{0, 11, 22, 33};
      int lags[PHYS] = '{0, 1, 1, 0};
      logic [31:0] events;
      logic [31:0] status;
      logic [31:0] state;
      logic [31:0] data;
      bit mf_any;
      int target;
      int checks;

      configure_links(skews, skips, phases, lags);
      bring_up("c16mix", "c16mix", 2);
      write_page(1, 0, "c16mix");
      write_page(0, 0, "c16mix");
      clear_counters();

      // bad CRC in chosen frames
      far_ends[1].corrupt_frames = 3;
      far_ends[2].corrupt_frames = 1;
      wait_frames(6);
      expect_read(REG_STATUS, 32'hF00, 32'hF00);
      expect_counter(0, CRC_ERRORS, 0, "CRC_ERRORS");
      expect_counter(1, CRC_ERRORS, 3, "CRC_ERRORS");
      expect_counter(2, CRC_ERRORS, 1, "CRC_ERRORS");
      expect_counter(3, CRC_ERRORS, 0, "CRC_ERRORS");
      for (int n = 0; n < PHYS; n++)
        expect_read(phy_reg(n, RX_OVERHEAD), {26'h0, 2'(n), 1'b0, {3{1'(cur_page)}}}, 32'h37);

      // two good frames of one period with different C: the announcement is void
      for (int n = 0; n < PHYS; n++) read_phy_status(n, data);
      far_ends[1].c_flip_odd = 1;
      wait_frames(4);
      read_phy_status(1, data);
      if (!data[8]) fail($sformatf("PHY 1 PHY_STATUS %h: no C mismatch after a period with two different good C", data));
      apb_read(phy_reg(1, PHY_STATUS), data);
      if (data[8]) fail($sformatf("PHY 1 PHY_STATUS %h: the C mismatch survives its read", data));
      for (int n = 0; n < PHYS; n++) begin
        if (n == 1) continue;
        apb_read(phy_reg(n, PHY_STATUS), data);
        if (data[8]) fail($sformatf("PHY %0d PHY_STATUS %h: C mismatch without one", n, data));
      end

      // one PHY announces the other page for a whole period: the group keeps its page
      apb_write(REG_EVENTS, 32'h7F);
      far_ends[2].c_flip_periods = 1;
      wait_frames(5);
      apb_read(REG_EVENTS, events);
      if (!events[EV_C_MISMATCH])
        fail($sformatf("EVENTS %h: no C_MISMATCH after PHY 2 announced another page than the group", events));
      if (events[EV_DONE] || events[EV_ALIGN_LOST]) fail($sformatf("EVENTS %h after a C mismatch", events));
      apb_write(REG_EVENTS, events);
      check_events_cleared(events);
      expect_read(REG_STATUS, {30'h0, {2{1'(cur_page)}}}, 32'h1F);
      apb_read(phy_reg(2, PHY_STATUS), data);
      if (data[8]) fail($sformatf("PHY 2 PHY_STATUS %h: C mismatch although both frames agreed", data));

      // The receive flip waits for multiframe lock. The far end holds CA back
      // until late in a multiframe, so the new page is announced in frames 28
      // and 29, which are removed on every PHY with the three after them. The
      // receivers relock at frame 1 without multiframe lock, which returns only
      // at frame 16, and meanwhile ignore the new C. Both pages hold the same
      // calendar, so the late receive flip misroutes nothing.
      target = 1 - cur_page;
      for (int n = 0; n < PHYS; n++) begin
        far_ends[n].ca_forced = 1;
        far_ends[n].ca_value = cur_page;
      end
      prepare_target(target);
      if (far_ends[0].frame_index > 17) wait_frame_index(0, 0);
      apb_write(REG_SWITCH, 32'h1);
      wait_switch_state(3, 12);
      wait_frame_index(0, 25);
      for (int n = 0; n < PHYS; n++) far_ends[n].ca_value = target;
      wait_frame_index(0, 26);
      wait_cycles(20);
      open_loss();
      tx_order.reacquire = 1;
      rx_order.reacquire = 1;
      for (int n = 0; n < PHYS; n++) far_ends[n].remove_frames = 5;
      wait_switch_state(4, 2);
      wait_unlock(4'hF, 6);
      wait_lock(4'hF, 8);
      checks = 0;
      for (int k = 0; k < 3; k++) begin
        apb_read(REG_STATUS, status);
        mf_any = 0;
        for (int n = 0; n < PHYS; n++) begin
          apb_read(phy_reg(n, PHY_STATE), state);
          mf_any = mf_any | state[1];
        end
        if (!mf_any) begin
          checks++;
          if (status[1] != 1'(cur_page))
            fail($sformatf("STATUS %h: the receive page moved to %0d with no PHY in multiframe lock", status, target));
        end
        wait_frames(3);
      end
      if (checks == 0) fail("multiframe lock came back before the receive page could be checked");
      note($sformatf("receive page checked %0d times while no PHY had multiframe lock", checks));
      wait_events(32'h7, events, 24);
      if (!events[EV_DONE]) fail($sformatf("switch across the lock loss ends with EVENTS %h", events));
      if (!events[EV_ALIGN_LOST]) fail($sformatf("EVENTS %h: no ALIGN_LOST after every PHY lost lock", events));
      if (events[EV_RX_UNARMED]) fail($sformatf("EVENTS %h: RX_UNARMED on a flip to loaded copies", events));
      for (int n = 0; n < PHYS; n++) far_ends[n].ca_forced = 0;
      finish_switch(target);
      close_loss();

      // a switch to another calendar with bad announcing frames: PHY 1 loses the first, PHY 3 both
      write_page(1, 1 - cur_page, "c16mix_b");
      write_page(0, 1 - cur_page, "c16mix_b");
      clear_counters();
      far_ends[1].corrupt_announce = 1;
      far_ends[3].corrupt_announce = 2;
      switch_pages();
      if (far_ends[1].corrupt_announce != 0 || far_ends[3].corrupt_announce != 0)
        fail("the announcing frames were not corrupted");
      expect_counter(0, CRC_ERRORS, 0, "CRC_ERRORS");
      expect_counter(1, CRC_ERRORS, 1, "CRC_ERRORS");
      expect_counter(2, CRC_ERRORS, 0, "CRC_ERRORS");
      expect_counter(3, CRC_ERRORS, 2, "CRC_ERRORS");
      for (int n = 0; n < PHYS; n++) begin
        expect_counter(n, TX_ERRORS, 0, "TX_ERRORS");
        expect_counter(n, RX_DROPPED, 0, "RX_DROPPED");
      end
      wait_cycles(1000);
      check_clients_served();
      expect_clean_counters();
    endtask

    // 200G CONFIGURATION

    task test_mode200g();
      int skews[PHYS] = '{8, 14, 10, 12};
      int skips[PHYS] = '{1, 1, 1, 1};
      int phases[PHYS] = '{0, 10, 20, 30};
      int lags[PHYS] = '{0, 1, 1, 2};
      logic [31:0] events;
      logic [31:0] status;
      logic [31:0] data;
      logic [7:0] offsets[27];
      longint unsigned seen;
      int limit;

      configure_links(skews, skips, phases, lags);
      bring_up("c200a", "c200a", 1);
      write_page(1, 0, "c200phy2");
      write_page(0, 0, "c200phy2");

      // enter 200G; no client uses PHY 2 or 3, so the group goes on
      enter_200g();
      wait_cycles(800);
      apb_read(REG_EVENTS, events);
      if (events[EV_ALIGN_LOST]) fail($sformatf("EVENTS %h: entering 200G lost the alignment of PHYs 0 and 1", events));

      expect_refusal(CAUSE_ISOLATED, "switch to a page with a slot on PHY 2 in 200G");

      // valid entries for PHYs 2 and 3 are refused, invalid ones taken
      apb_write(cal_addr(1, 0, 2), 32'h10B, 1);
      apb_write(cal_addr(0, 0, 7), 32'h105, 1);
      expect_read(cal_addr(1, 0, 2), cal_word(mem_model[1][0][2]));
      expect_read(cal_addr(0, 0, 7), cal_word(mem_model[0][0][7]));
      write_page(1, 0, "c200b");
      write_page(0, 0, "c200b");
      switch_pages();
      wait_cycles(600);

      // every register of PHYs 2 and 3, then PHY 0
      for (int i = 0; i < 7; i++) offsets[i] = 8'(4 * i);
      for (int i = 0; i < 20; i++) offsets[7 + i] = 8'h40 + 8'(32 * (i / 5) + 4 * (i % 5));
      for (int n = 2; n < PHYS; n++) begin
        foreach (offsets[i]) apb_read(phy_reg(n, offsets[i]), data, 1);
      end
      expect_read(phy_reg(0, PHY_STATE), 32'h7, 32'h7);
      check_clients_served();

      // Leave 200G. PHYs 0 and 1 must go on undisturbed; PHYs 2 and 3 start
      // to transmit at the next multiframe and join the receive group later.
      write_control(spacing, 0);
      for (int n = 2; n < PHYS; n++) begin
        link_off[n] = 0;
        ready_random[n] = 0;
        far_ends[n].offline = 0;
        far_ends[n].disturbed = 0;
        far_ends[n].restart();
        tx_check[n] = 1;
      end
      seen = far_ends[2].frames;
      limit = 34 * frame_cycles() + 200;
      while (far_ends[2].frames == seen && limit > 0) begin
        @(posedge vif.clk);
        limit--;
      end
      wait_cycles(20);
      // the far end counts a frame from the second block 0 it sees
      if (far_ends[2].frames == seen) begin
        fail("PHY 2 sends no overhead frame after leaving 200G");
      end else if (far_ends[0].frame_index != 1 || frame_cycle[2] > frame_cycle[0] + 12 ||
                   frame_cycle[0] > frame_cycle[2] + 12) begin
        fail($sformatf("PHY 2 starts transmitting beside frame %0d of PHY 0, not at a multiframe start",
                       far_ends[0].frame_index - 1));
      end
      wait_lock(4'hF, 6);
      wait_mf_lock(4'hF, 40);
      limit = 8;
      data = '0;
      while (limit > 0) begin
        apb_read(phy_reg(2, PHY_STATE), data);
        apb_read(phy_reg(3, PHY_STATE), status);
        if (data[2] && status[2]) limit = 0;
        else limit--;
        wait_cycles(64);
      end
      if (!data[2] || !status[2]) fail("PHYs 2 and 3 do not join the receive group");
      apb_read(REG_EVENTS, events);
      if (events[EV_ALIGN_LOST]) fail($sformatf("EVENTS %h: leaving 200G disturbed the receive group", events));
      apb_write(REG_EVENTS, events);
      check_events_cleared(events);
      write_page(1, 1, "c16mix");
      write_page(0, 1, "c16mix");
      clear_counters();
      switch_pages();
      clear_counters();
      wait_cycles(1500);
      check_clients_served();
      expect_clean_counters();

      // Enter 200G while the controller loads the copies of PHY 2. The set
      // of active PHYs changes, so the switch ends refused with cause 7.
      // Clients on PHYs 2 and 3 stop, so order is no longer followed.
      write_page(1, 0, "c16mix_b");
      write_page(0, 0, "c16mix_b");
      open_loss();
      tx_order.stop();
      rx_order.stop();
      steady = 0;
      apb_write(REG_SWITCH, 32'h1);
      wait_switch_state(2, 12);
      wait_cycles(LOAD_DELAY);
      enter_200g();
      wait_events(32'h7, events, 12);
      apb_read(REG_STATUS, status);
      if (events[EV_REFUSED] && !events[EV_DONE]) begin
        if (int'(status[7:5]) != CAUSE_MODE)
          fail($sformatf("switch cut by entering 200G: STATUS.CAUSE %0d, %0d expected", status[7:5], CAUSE_MODE));
        if (status[1:0] != {2{1'(cur_page)}}) fail($sformatf("STATUS %h: pages moved on a refused switch", status));
        note("entering 200G during the load: refused with CAUSE 7");
      end else begin
        fail($sformatf("entering 200G during the load of PHY 2 ends with EVENTS %h, STATUS %h", events, status));
      end
      wait_cycles(600);
      expect_read(phy_reg(0, PHY_STATE), 32'h7, 32'h7);
    endtask

    // EACH RESET ALONE IN MID-TRAFFIC

    task test_reset_alone();
      int skews[PHYS] = '{8, 12, 16, 10};
      int skips[PHYS] = '{1, 1, 1, 1};
      int phases[PHYS] = '{0, 17, 7, 29};
      int lags[PHYS] = '{0, 0, 1, 1};
      logic [8:0] old_entry;
      logic [8:0] new_entry;
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] data;
      longint unsigned released;
      bit error;
      bit done;

      configure_links(skews, skips, phases, lags);
      bring_up("c16mix", "c16mix", 1);
      wait_cycles(800);

      // APB reset while a calendar write is in flight in the core
      old_entry = mem_model[1][0][21];
      new_entry = other_entry(old_entry, 4);
      fork
        begin
          logic [31:0] rdata;
          apb_transfer(1, cal_addr(1, 0, 21), 32'(new_entry), rdata, error, done);
        end
        begin
          @(posedge vif.apb_psel);
          repeat (2) @(posedge vif.pclk);
          #0.1;
          vif.presetn = 0;
          apb_master_reset();
          repeat (6) @(posedge vif.pclk);
          #0.1;
          vif.presetn = 1;
          apb_abort = 0;
          apb_transfer(0, cal_addr(1, 0, 21), 32'h0, first, error, done, 1);
          if (!done || error) fail("first read after the APB reset refused");
        end
      join
      apb_read(cal_addr(1, 0, 21), second);
      if (first != second) fail($sformatf("calendar entry reads %h, then %h after the APB reset", first, second));
      if (first != cal_word(old_entry) && first != cal_word(new_entry))
        fail($sformatf("calendar entry is %h after an interrupted write, %h or %h expected", first, cal_word(old_entry),
                       cal_word(new_entry)));
      mem_model[1][0][21] = first == cal_word(new_entry) ? new_entry : old_entry;
      expect_read(REG_CTRL, 32'(spacing) << 16, 32'h03FF_0001);
      expect_read(REG_ID, ID_VALUE);

      // APB reset with an idle bus, a status read in the first cycle after it
      @(posedge vif.pclk);
      #0.1;
      vif.presetn = 0;
      repeat (4) @(posedge vif.pclk);
      #0.1;
      vif.presetn = 1;
      apb_transfer(0, REG_STATUS, 32'h0, data, error, done, 1);
      if (!done || (!error && data[11:8] != 4'hF))
        fail($sformatf("STATUS read in the first cycle after the APB reset gives %h, error %0d", data, error));
      wait_cycles(500);

      // core reset: an access during it, an APB reset inside it with an
      // access in the first pclk cycle after that, then an access in the first
      // clk cycle after the core reset and one 16 cycles after it
      open_loss();
      tx_order.reacquire = 1;
      rx_order.reacquire = 1;
      steady = 0;
      for (int n = 0; n < PHYS; n++) tx_check[n] = 0;
      @(posedge vif.clk);
      #0.1;
      vif.rst_n = 0;
      tx_ready_on = 0;
      restart_links();
      copy_known[0] = 0;
      copy_known[1] = 0;
      wait_cycles(12);
      apb_read(REG_ID, data, 1);
      if (apb_last_wait > 4) fail($sformatf("APB access during the core reset waits %0d cycles", apb_last_wait));
      @(posedge vif.pclk);
      #0.1;
      vif.presetn = 0;
      repeat (4) @(posedge vif.pclk);
      #0.1;
      vif.presetn = 1;
      apb_transfer(0, REG_ID, 32'h0, data, error, done, 1);
      if (!done || !error) fail("ID read after an APB reset inside the core reset is not refused");
      if (apb_last_wait > 4) fail($sformatf("APB access after an APB reset inside the core reset waits %0d cycles",
                                            apb_last_wait));
      wait_cycles(8);
      @(posedge vif.clk);
      #0.1;
      vif.rst_n = 1;
      released = cycle;
      isolate_upper(1);
      cur_page = 0;
      mode_200g = 1;
      #0.1;
      apb_transfer(1, REG_CTRL, 32'h0005_0000, data, error, done, 1);
      if (!done || !error) fail("CTRL write in the first cycle after the core reset is not refused");
      while (cycle < released + RESET_SETTLE) @(posedge vif.clk);
      #0.1;
      apb_transfer(0, REG_CTRL, 32'h0, data, error, done, 1);
      if (!done || error) fail("CTRL read 16 cycles after the core reset is refused");
      else if ((data & 32'h03FF_0001) != 32'h03FF_0001)
        fail($sformatf("CTRL reads %h after the core reset, reset values 0x03FF0001 expected", data));
      configure_core(spacing);

      // frame lock alone is not enough for a switch
      wait_lock(4'hF, 10);
      expect_refusal(CAUSE_NO_MF_LOCK, "switch before multiframe lock");
      expect_read(REG_STATUS, 32'h0, 32'h201F);
      expect_read(REG_EVENTS, 32'h0);
      for (int n = 0; n < PHYS; n++) expect_counter(n, CRC_ERRORS, 0, "CRC_ERRORS after the core reset");
      for (int s = 0; s < SLOTS; s += 4) begin
        expect_read(cal_addr(1, 1, s), cal_word(mem_model[1][1][s]));
        expect_read(cal_addr(0, 1, s + 1), cal_word(mem_model[0][1][s + 1]));
      end
      recover(0);
      wait_cycles(1500);
      check_clients_served();
      expect_clean_counters();
    endtask

    // RESETS AT THEIR MINIMUM LENGTH

    task test_reset_min();
      logic [31:0] data;
      logic [31:0] first;
      logic [31:0] second;
      logic [8:0] old_entry;
      logic [8:0] new_entry;
      bit error;
      bit done;
      int length;
      int pclk_length;
      longint unsigned started;

      // random start: no reset yet, random inputs
      spacing = 1;
      links_off(1);
      vif.rst_n = 1;
      vif.presetn = 1;
      wait_cycles(150);

      // both resets together, then each alone
      pulse_resets(1, 1);
      outputs_checked = 1;
      wait_cycles(RESET_SETTLE);
      expect_read(REG_ID, ID_VALUE);
      expect_read(REG_CTRL, 32'h03FF_0001, 32'h03FF_0001);
      expect_read(REG_STATUS, 32'h2000, 32'h201F);
      write_control(5, 0);
      wait_cycles(100);
      pulse_resets(1, 0);
      wait_cycles(RESET_SETTLE);
      expect_read(REG_CTRL, 32'h03FF_0001, 32'h03FF_0001);
      write_control(7, 0);
      pulse_resets(0, 1);
      expect_read(REG_CTRL, 32'h0007_0000, 32'h03FF_0001);
      expect_read(REG_ID, ID_VALUE);

      // known entries around the slots under test
      for (int s = 8; s < 20; s++) begin
        apb_write(cal_addr(0, 1, s), 32'(9'h100 | 9'(s % 16)));
        mem_model[0][1][s] = 9'h100 | 9'(s % 16);
        mem_known[0][1][s] = 1;
      end
      started = cycle;
      apb_write(cal_addr(0, 1, 8), 32'(mem_model[0][1][8]));
      length = int'(cycle - started);
      pclk_length = int'(real'(length) * period_ns / 4.0) + 1;

      // core reset from each clk cycle of a transfer to the core, alone and with the APB reset
      for (int both = 0; both < 2; both++) begin
        for (int k = 0; k <= length; k++) begin
          int slot;
          slot = 10 + k % 8;
          old_entry = mem_model[0][1][slot];
          new_entry = other_entry(old_entry, k);
          fork
            begin
              logic [31:0] rdata;
              apb_transfer(1, cal_addr(0, 1, slot), 32'(new_entry), rdata, error, done);
            end
            begin
              @(posedge vif.apb_psel);
              repeat (k) @(posedge vif.clk);
              #0.1;
              vif.rst_n = 0;
              if (both) begin
                #0.1;
                vif.presetn = 0;
                apb_master_reset();
              end
              fork
                begin
                  repeat (16) @(posedge vif.clk);
                  #0.1;
                  vif.rst_n = 1;
                  isolate_upper(1);
                end
                if (both) begin
                  repeat (4) @(posedge vif.pclk);
                  #0.1;
                  vif.presetn = 1;
                  apb_abort = 0;
                end
              join
            end
          join
          wait_cycles(RESET_SETTLE);
          apb_read(cal_addr(0, 1, slot), first);
          if (done && !error && !both && first != cal_word(new_entry))
            fail($sformatf("core reset %0d cycles into a write: write acknowledged but entry is %h", k, first));
          if (first != cal_word(old_entry) && first != cal_word(new_entry))
            fail($sformatf("core reset %0d cycles into a write: entry is %h, %h or %h expected", k, first,
                           cal_word(old_entry), cal_word(new_entry)));
          mem_model[0][1][slot] = first == cal_word(new_entry) ? new_entry : old_entry;
          expect_read(cal_addr(0, 1, 9), cal_word(mem_model[0][1][9]));
          expect_read(cal_addr(0, 1, 18), cal_word(mem_model[0][1][18]));
        end
      end
      expect_read(REG_CTRL, 32'h03FF_0001, 32'h03FF_0001);

      // APB reset from each pclk cycle of a transfer, with a read in the first cycle after it
      for (int k = 0; k <= pclk_length; k++) begin
        int slot;
        slot = 10 + k % 8;
        old_entry = mem_model[0][1][slot];
        new_entry = other_entry(old_entry, k + 3);
        fork
          begin
            logic [31:0] rdata;
            apb_transfer(1, cal_addr(0, 1, slot), 32'(new_entry), rdata, error, done);
          end
          begin
            @(posedge vif.apb_psel);
            repeat (k) @(posedge vif.pclk);
            #0.1;
            vif.presetn = 0;
            apb_master_reset();
            repeat (4) @(posedge vif.pclk);
            #0.1;
            vif.presetn = 1;
            apb_abort = 0;
            apb_transfer(0, cal_addr(0, 1, slot), 32'h0, first, error, done, 1);
            if (!done || error) fail($sformatf("read after an APB reset %0d cycles into a write is refused", k));
          end
        join
        apb_read(cal_addr(0, 1, slot), second);
        if (first != second) fail($sformatf("APB reset %0d cycles into a write: entry reads %h, then %h", k, first, second));
        if (first != cal_word(old_entry) && first != cal_word(new_entry))
          fail($sformatf("APB reset %0d cycles into a write: entry is %h", k, first));
        mem_model[0][1][slot] = first == cal_word(new_entry) ? new_entry : old_entry;
      end

      // traffic after all of it
      links_off(0);
      pulse_resets(1, 0);
      wait_cycles(RESET_SETTLE);
      resume_traffic();
    endtask

    task resume_traffic();
      configure_core(1);
      wire_checks = 1;
      bus_checks = 1;
      write_page(1, 1, "c16mix");
      write_page(0, 1, "c16mix");
      go_live();
      wait_cycles(1500);
      check_clients_served();
      expect_clean_counters();
    endtask

    // CORE RESET AS AN APB TRANSFER ENDS
    // Each setup phase sits at a random clk phase, and rst_n falls 0 to 35 clk
    // cycles after it. A transfer must end refused or with the answer from
    // before the reset.

    task test_apb_core_reset();
      logic [11:0] address[4];
      bit write[4] = '{0, 0, 1, 1};
      int answered;
      int refused;

      address[0] = REG_ID;
      address[1] = REG_CTRL;
      address[2] = REG_ID;
      address[3] = phy_reg(0, PHY_STATE);
      spacing = 1;
      power_on_reset();
      answered = 0;
      refused = 0;
      for (int k = 0; k <= 35; k++) begin
        for (int t = 0; t < 4; t++) begin
          logic [31:0] expected;
          logic [31:0] rdata;
          realtime at;
          bit error;
          bit done;

          expected = ID_VALUE;
          if (address[t] == REG_CTRL) begin
            expected = (32'(100 + 23 * k) << 16) | 32'h1;
            apb_write(REG_CTRL, expected);
          end
          repeat (8) @(posedge vif.pclk);
          #0.1;
          at = $realtime + 4.0 + real'($urandom_range(0, 999)) * period_ns / 1000.0;
          fork
            apb_transfer(write[t], address[t], 32'h0000_A5A5, rdata, error, done, 0, 1, at);
            begin
              #(at - $realtime);
              repeat (k) @(posedge vif.clk);
              #0.1;
              vif.rst_n = 0;
              repeat (16) @(posedge vif.clk);
              #0.1;
              vif.rst_n = 1;
            end
          join

          if (!done) begin
            fail($sformatf("transfer to %h with rst_n falling %0d cycles after the setup phase never ends", address[t], k));
          end else if (error) begin
            refused++;
          end else if (write[t]) begin
            fail($sformatf("write to %h with rst_n falling %0d cycles after the setup phase ends OKAY", address[t], k));
          end else if (rdata != expected) begin
            fail($sformatf("read of %h with rst_n falling %0d cycles after the setup phase ends OKAY with %h, %h expected",
                           address[t], k, rdata, expected));
          end else begin
            answered++;
          end
          wait_cycles(RESET_SETTLE);
        end
      end
      $display("apb_core_reset: %0d transfers refused, %0d reads answered", refused, answered);
      if (refused == 0 || answered == 0) fail("the sweep does not reach both outcomes");

      // traffic afterwards
      resume_traffic();
    endtask

    // TRANSMIT READY PHASE AND DRIFT
    // PHY 1 carries one client on all 20 positions and lags PHY 0 by two, then by
    // three cycles; the other PHYs take the remaining lags. Each PHY then runs one
    // pair ahead and one pair behind, and at the second lags PHY 1 also three
    // pairs behind.

    task drift_steps();
      int steps[3] = '{1, -2, 1};
      foreach (steps[i]) begin
        drift[1] = steps[i];
        drift[2] = -steps[i];
        drift[3] = steps[i];
        wait_cycles(700);
      end
    endtask

    task test_ready_phase();
      int skews[PHYS] = '{8, 14, 10, 16};
      int skips[PHYS] = '{1, 1, 1, 1};
      int phases[PHYS] = '{0, 12, 24, 6};
      int lags_a[PHYS] = '{0, 2, 1, 3};
      int lags_b[PHYS] = '{0, 3, 2, 1};

      configure_links(skews, skips, phases, lags_a);
      bring_up("phase", "phase", 1);
      drift_steps();
      expect_clean_counters();

      configure_links(skews, skips, phases, lags_b);
      core_reset(24);
      recover();
      drift_steps();

      // At these lags PHY 1's egress FIFO holds four or five pairs, so three
      // pairs behind fill all eight entries, and the entry read out is
      // written in the same cycle.
      drift[1] = -3;
      wait_cycles(700);
      drift[1] = 3;
      wait_cycles(700);
      check_clients_served();
      expect_clean_counters();
    endtask

    // CALENDAR PAGES

    task test_pages();
      int skews[PHYS] = '{8, 10, 12, 14};
      int skips[PHYS] = '{1, 1, 1, 1};
      int phases[PHYS] = '{0, 8, 16, 24};
      int lags[PHYS] = '{0, 0, 1, 1};
      logic [31:0] data;
      logic [31:0] held;
      logic [31:0] events;
      logic [31:0] status;
      int probe[9] = '{0, 16, 20, 36, 47, 48, 63, 64, 79};
      int target;
      longint unsigned flips[PHYS];

      configure_links(skews, skips, phases, lags);
      start_up(2);

      // page A is in use after reset
      apb_read(cal_addr(1, 0, 3), held);
      apb_write(cal_addr(1, 0, 3), 32'h107, 1);
      expect_read(cal_addr(1, 0, 3), held);
      write_page(1, 1, "pg_x_tx");
      write_page(0, 1, "pg_x_rx");
      check_page(1, 1, 3);
      check_page(0, 1, 3, 1);

      go_live();

      // all four pages differ, and read back
      write_page(1, 0, "pg_y_tx");
      write_page(0, 0, "pg_y_rx");
      check_page(1, 0, 3, 2);
      check_page(0, 0, 3);
      check_page(1, 1, 7, 1);
      check_page(0, 1, 7, 4);
      for (int n = 0; n < PHYS; n++) check_copies(n, 1);

      // refused writes change nothing
      apb_write(cal_addr(1, 1, 7), 32'(other_entry(mem_model[1][1][7], 2)), 1);
      apb_write(cal_addr(0, 1, 7), 32'(other_entry(mem_model[0][1][7], 2)), 1);
      apb_write(cal_addr(1, 0, 80), 32'h101, 1);
      apb_write(cal_addr(1, 0, 100), 32'h102, 1);
      apb_write(cal_addr(0, 0, 127), 32'h103, 1);
      apb_read(cal_addr(1, 0, 100), data, 1);
      expect_read(cal_addr(1, 1, 7), cal_word(mem_model[1][1][7]));
      expect_read(cal_addr(0, 1, 7), cal_word(mem_model[0][1][7]));
      foreach (probe[i]) begin
        expect_read(cal_addr(1, 0, probe[i]), cal_word(mem_model[1][0][probe[i]]));
        expect_read(cal_addr(0, 0, probe[i]), cal_word(mem_model[0][0][probe[i]]));
      end
      apb_write(REG_ID, 32'h0, 1);
      apb_write(REG_STATUS, 32'h0, 1);
      apb_read(12'h018, data, 1);
      apb_write(12'h500, 32'h0, 1);
      apb_read(12'h6F0, data, 1);
      apb_read(phy_reg(1, 8'h1C), data, 1);
      apb_write(phy_reg(1, PHY_STATE), 32'h0, 1);
      apb_write(phy_reg(0, RX_PAGE_A), 32'h0, 1);
      apb_write(phy_reg(2, TX_PAGE_A + 8'h24), 32'h0, 1);
      apb_write(REG_CTRL, 32'h0, 1);
      expect_read(REG_CTRL, 32'(spacing) << 16, 32'h03FF_0001);

      // a second request and page writes during a switch are refused
      prepare_target(0);
      apb_write(REG_SWITCH, 32'h1);
      apb_write(REG_SWITCH, 32'h1);
      apb_write(cal_addr(1, 0, 5), 32'(other_entry(mem_model[1][0][5], 1)), 1);
      apb_write(cal_addr(0, 1, 5), 32'(other_entry(mem_model[0][1][5], 1)), 1);
      apb_read(REG_STATUS, status);
      if (int'(status[7:5]) != CAUSE_BUSY) fail($sformatf("STATUS %h: second request not refused with CAUSE 1", status));
      wait_events(32'h1, events);
      if (!events[EV_REFUSED]) fail($sformatf("second switch request not refused, EVENTS %h", events));
      finish_switch(0);
      expect_read(cal_addr(1, 0, 5), cal_word(mem_model[1][0][5]));
      for (int n = 0; n < PHYS; n++) check_copies(n, 0);

      // partial update of page B, then a switch to it
      write_page(1, 1, "pg_x2_tx");
      write_page(0, 1, "pg_x2_rx");
      check_page(1, 1, 2);
      check_page(0, 1, 2, 1);
      check_page(1, 0, 5);
      switch_pages();
      wait_cycles(600);

      // Cancel while waiting for CA. CR keeps the requested page, a late CA
      // causes no flip, and a later request completes the same handshake.
      for (int n = 0; n < PHYS; n++) begin
        far_ends[n].ca_forced = 1;
        far_ends[n].ca_value = cur_page;
      end
      target = 1 - cur_page;
      prepare_target(target);
      apb_write(REG_SWITCH, 32'h1);
      wait_switch_state(3, 12);
      wait_frames(2);
      expect_read(REG_EVENTS, 32'h0, 32'h7);
      apb_write(REG_SWITCH, 32'h2);
      wait_events(32'h7, events, 4);
      if (!events[EV_CANCELLED] || events[EV_DONE]) fail($sformatf("cancel while waiting for CA ends with EVENTS %h", events));
      tx_order.settle(cur_page);
      rx_order.settle(cur_page);
      expect_read(REG_STATUS, {30'h0, {2{1'(cur_page)}}}, 32'h1F);
      wait_frames(2);
      for (int n = 0; n < PHYS; n++) begin
        if (far_ends[n].cr_last != 1'(target)) fail($sformatf("PHY %0d sends CR %0d after the cancel", n, far_ends[n].cr_last));
        flips[n] = far_ends[n].flips;
        far_ends[n].ca_value = target;
      end
      wait_frames(6);
      apb_read(REG_EVENTS, events);
      if (events[EV_DONE]) fail($sformatf("EVENTS %h: a late CA after the cancel completed a switch", events));
      expect_read(REG_STATUS, {30'h0, {2{1'(cur_page)}}}, 32'h1F);
      for (int n = 0; n < PHYS; n++) begin
        if (far_ends[n].flips != flips[n]) fail($sformatf("PHY %0d transmit flips after a late CA", n));
        if (far_ends[n].cr_last != 1'(target)) fail($sformatf("PHY %0d sends CR %0d after the late CA", n, far_ends[n].cr_last));
      end
      prepare_target(target);
      switch_pages(1);
      for (int n = 0; n < PHYS; n++) far_ends[n].ca_forced = 0;

      // Cancel while the controller checks the pages, then while it loads the
      // copies. CR has not moved yet, so it stays on the page in use.
      for (int code = 1; code <= 2; code++) begin
        target = 1 - cur_page;
        prepare_target(target);
        for (int n = 0; n < PHYS; n++) flips[n] = far_ends[n].flips;
        apb_write(REG_SWITCH, 32'h1);
        wait_switch_state(code, 2);
        apb_write(REG_SWITCH, 32'h2);
        wait_events(32'h7, events, 4);
        if (!events[EV_CANCELLED] || events[EV_DONE] || events[EV_REFUSED])
          fail($sformatf("cancel in switch state %0d ends with EVENTS %h", code, events));
        tx_order.settle(cur_page);
        rx_order.settle(cur_page);
        expect_read(REG_STATUS, {30'h0, {2{1'(cur_page)}}}, 32'h1F);
        wait_frames(3);
        for (int n = 0; n < PHYS; n++) begin
          if (far_ends[n].cr_last != 1'(cur_page))
            fail($sformatf("PHY %0d sends CR %0d after a cancel in switch state %0d", n, far_ends[n].cr_last, code));
          if (far_ends[n].flips != flips[n]) fail($sformatf("PHY %0d transmit flips after a cancel in switch state %0d", n, code));
        end
        steady = 1;
      end

      // a cancel once pg_tx_sel has changed has no effect; interrupt on DONE
      apb_write(REG_IRQ_ENABLE, 32'h1);
      target = 1 - cur_page;
      prepare_target(target);
      apb_write(REG_SWITCH, 32'h1);
      wait_switch_state(4, 16);
      apb_write(REG_SWITCH, 32'h2);
      do begin
        wait_cycles(32);
        apb_read(REG_EVENTS, events);
      end while (!events[EV_DONE] && cycle < 150000);
      if (events[EV_CANCELLED]) fail($sformatf("EVENTS %h: a cancel after the transmit page changed was taken", events));
      repeat (2) @(posedge vif.pclk);
      if (vif.apb_irq !== 1'b1) fail("vif.apb_irq low with EVENTS.DONE enabled and set");
      apb_write(REG_EVENTS, 32'h0);
      repeat (2) @(posedge vif.pclk);
      if (vif.apb_irq !== 1'b1) fail("writing 0 to EVENTS clears the interrupt");
      apb_write(REG_EVENTS, events);
      repeat (2) @(posedge vif.pclk);
      if (vif.apb_irq !== 1'b0) fail("vif.apb_irq stays high after EVENTS.DONE is cleared");
      check_events_cleared(events);
      finish_switch(target);
      apb_write(REG_IRQ_ENABLE, 32'h0);
      wait_cycles(1000);
      check_clients_served();
      for (int n = 0; n < PHYS; n++) expect_counter(n, CRC_ERRORS, 0, "CRC_ERRORS");
    endtask

    // LANES AND BANKS

    task test_lanes();
      int skews[PHYS] = '{5, 8, 3, 10};
      int skips[PHYS] = '{1, 1, 1, 1};
      int phases[PHYS] = '{0, 9, 18, 27};
      int lags[PHYS] = '{0, 1, 0, 1};

      configure_links(skews, skips, phases, lags);
      bring_up("lanes_a", "lanes_a", 1);
      wait_cycles(1500);
      write_page(1, 0, "lanes_b");
      write_page(0, 0, "lanes_b");
      switch_pages();
      wait_cycles(1500);
      check_clients_served();
      expect_clean_counters();
    endtask

    // FRAME HUNT AND SATURATED COUNTERS
    // PHY 0 first sees block 0 in every second frame only, so it never finds
    // two frame starts a frame apart and must stay unlocked while the others
    // lock. With no calendar loaded, every data position is sent as the error
    // block and dropped on receive, long enough for TX_ERRORS and RX_DROPPED
    // to reach 0xFFFF on every PHY.

    task test_lock_counters();
      localparam int HUNT_FRAMES = 24;
      localparam int FILL_CYCLES = 51000;    // 65,536 blocks at 25/36 x 2 x 20/21 blocks a cycle, and a margin
      int skews[PHYS] = '{8, 12, 6, 10};
      int skips[PHYS] = '{1, 2, 3, 4};
      int phases[PHYS] = '{0, 9, 18, 27};
      int lags[PHYS] = '{0, 1, 2, 1};
      logic [31:0] status;
      logic [31:0] data;
      longint unsigned aligned_cycle;
      longint unsigned read_cycle;
      int samples;

      configure_links(skews, skips, phases, lags);
      far_ends[0].remove_alternate = HUNT_FRAMES;
      start_up(1);
      wait_lock(4'hE, 10);
      samples = 0;
      while (far_ends[0].remove_alternate > 0) begin
        apb_read(REG_STATUS, status);
        samples++;
        if (status[8]) fail($sformatf("STATUS %h: PHY 0 locks with block 0 in every second frame only", status));
        wait_cycles(32);
      end
      if (samples < 10) fail($sformatf("PHY 0 lock sampled %0d times only while it hunts", samples));
      note($sformatf("PHY 0 stays unlocked over %0d frames of alternating block 0, %0d samples", HUNT_FRAMES, samples));
      wait_lock(4'hF, 4);
      wait_aligned(4);
      aligned_cycle = cycle;

      // the calendar for the traffic at the end is written while the counters fill
      write_page(1, 1, "c16mix");
      write_page(0, 1, "c16mix");
      while (cycle < aligned_cycle + FILL_CYCLES) @(posedge vif.clk);
      for (int n = 0; n < PHYS; n++) begin
        expect_counter(n, TX_ERRORS, 16'hFFFF, "saturated TX_ERRORS");
        expect_counter(n, RX_DROPPED, 16'hFFFF, "saturated RX_DROPPED");
        if (n > 0) expect_counter(n, CRC_ERRORS, 0, "CRC_ERRORS");
      end

      // a read restarts a saturated counter from the events of its own cycle
      read_cycle = cycle;
      apb_read(phy_reg(0, TX_ERRORS), data);
      apb_read(phy_reg(0, TX_ERRORS), data);
      if (data == 0 || data > 32'(2 * (cycle - read_cycle)))
        fail($sformatf("PHY 0 TX_ERRORS reads %0d in the read after a saturated one, within %0d cycles", data,
                       cycle - read_cycle));

      go_live();
      wait_cycles(1500);
      check_clients_served();
      expect_clean_counters();
    endtask

    // JOIN AT A LAG
    // PHYs 2 and 3 leave 200G and join a running group of PHYs 0 and 1, their
    // receive streams behind the group or ahead of it. The far end is taken to
    // run its PHYs 2 and 3 already: their receive streams copy the frames that
    // PHY 0 sends, so a join need not wait for our own transmit multiframe.
    // Lags are in blocks behind PHYs 0 and 1, negative ahead. A lag beyond the
    // 448 blocks that a FIFO can absorb must be refused without harm to the group.

    localparam int JOIN_SKEW = 16;           // PHYs 0 and 1
    localparam int JOIN_LIMIT = 448;

    function int interval_cycles();
      return ((20 * spacing + 1) * 36 + 49) / 50;
    endfunction

    task expect_group_counters();
      for (int n = 0; n < 2; n++) begin
        expect_counter(n, CRC_ERRORS, 0, "CRC_ERRORS");
        expect_counter(n, TX_ERRORS, 0, "TX_ERRORS");
        expect_counter(n, RX_DROPPED, 0, "RX_DROPPED");
      end
    endtask

    // Longest run of cycles without a client block on cl_rx while watching is
    // set, and the cycle at which the last run of more than 8 cycles ended.
    task watch_bus(ref bit watching, ref int longest, ref longint unsigned last_pause);
      longint unsigned seen;
      int gap;
      seen = deliveries;
      gap = 0;
      while (watching) begin
        @(posedge vif.clk);
        if (deliveries != seen) begin
          if (gap > 8) last_pause = cycle;
          seen = deliveries;
          gap = 0;
        end else begin
          gap++;
          if (gap > longest) longest = gap;
        end
      end
    endtask

    task start_join_link(int phy, int skew);
      far_ends[phy].skew = skew;
      far_ends[phy].skip = 0;
      link_off[phy] = 0;
      ready_random[phy] = 0;
      far_ends[phy].offline = 0;
      far_ends[phy].disturbed = 0;
      far_ends[phy].restart();
    endtask

    task wait_joined(bit [1:0] phys, longint unsigned deadline, output bit [1:0] joined);
      logic [31:0] state;
      joined = '0;
      while ((joined & phys) != phys && cycle < deadline) begin
        wait_cycles(16);
        for (int n = 2; n < PHYS; n++) begin
          apb_read(phy_reg(n, PHY_STATE), state);
          joined[n - 2] = state[2];
        end
      end
    endtask

    function int group_latency();
      return max_latency[0] > max_latency[1] ? max_latency[0] : max_latency[1];
    endfunction

    // PHYs 2 and 3 in 200G, their far-end streams copies of PHY 0
    task bring_up_join(int skews[PHYS], int r);
      int skips[PHYS] = '{1, 1, 0, 0};
      int phases[PHYS] = '{0, 0, 0, 0};
      int lags[PHYS] = '{0, 0, 0, 0};

      configure_links(skews, skips, phases, lags);
      for (int n = 2; n < PHYS; n++) begin
        far_ends[n].following = 1;
        far_ends[0].followers.push_back(far_ends[n]);
      end
      bring_up("c200a", "c200a", r);
    endtask

    // The group after a join. Latest is the lag of the latest member, members
    // the joiners whose FIFO levels are checked, and pause_blocks the longest
    // client-bus pause allowed, in blocks.
    task check_join(int lags[PHYS], int latest, bit [1:0] members, bit [1:0] joined, int settle, int latency_alone,
                    int longest_gap, int pause_blocks);
      int hold;
      int latency_joined;
      logic [31:0] state;
      logic [31:0] events;
      logic [31:0] level[PHYS];

      // events and FIFO faults of PHYs 0 and 1
      apb_read(REG_EVENTS, events);
      if (events[EV_ALIGN_LOST]) fail($sformatf("EVENTS %h: the join disturbed the receive group", events));
      if (events != 0) begin
        apb_write(REG_EVENTS, events);
        check_events_cleared(events);
      end
      for (int n = 0; n < 2; n++) begin
        apb_read(phy_reg(n, PHY_STATUS), state);
        if (state[7:6] != 2'b00) fail($sformatf("PHY %0d PHY_STATUS %h: FIFO overflow or fault during the join", n,
                                                state));
      end

      // FIFO levels follow the lags, so every PHY joined on the right interval
      reset_latency();
      wait_cycles(settle);
      latency_joined = group_latency();
      for (int n = 0; n < PHYS; n++) apb_read(phy_reg(n, FIFO_LEVEL), level[n]);
      for (int n = 0; n < PHYS; n++) begin
        int want;
        if (n >= 2 && !members[n - 2]) continue;
        want = latest - lags[n];
        if (int'(level[n][9:0]) < want - 12 || int'(level[n][9:0]) > want + 12)
          fail($sformatf("lags %0d and %0d: PHY %0d FIFO holds %0d blocks, about %0d expected", lags[2], lags[3], n,
                         level[n][9:0], want));
      end

      // the group waits 0.72 cycles a block for the latest member
      hold = (latest * 36 + 49) / 50;
      note($sformatf("lags %0d and %0d: joined %b; FIFO_LEVEL %0d %0d %0d %0d; group latency %0d then %0d cycles, step %0d against %0d expected; longest client-bus pause %0d cycles",
                     lags[2], lags[3], joined, level[0][9:0], level[1][9:0], level[2][9:0], level[3][9:0],
                     latency_alone, latency_joined, latency_joined - latency_alone, hold, longest_gap));
      if (latency_joined - latency_alone < hold - 4 || latency_joined - latency_alone > hold + 4)
        fail($sformatf("lags %0d and %0d: group latency steps from %0d to %0d cycles, about %0d more expected", lags[2],
                       lags[3], latency_alone, latency_joined, hold));
      if (longest_gap > (pause_blocks * 36 + 49) / 50 + 8)
        fail($sformatf("lags %0d and %0d: the client bus pauses for %0d cycles", lags[2], lags[3], longest_gap));
    endtask

    // The wait for the joiners, with the client bus watched. When staggered,
    // first_gap is the longest pause before PHY 3's stream starts.
    task watch_join(int lags[PHYS], bit [1:0] expected, bit staggered, int skew3, output bit [1:0] joined,
                    output int longest_gap, output int first_gap);
      int gap;
      int first;
      longint unsigned last_pause;
      bit watching;
      logic [31:0] state;

      gap = 0;
      first = 0;
      last_pause = 0;
      watching = 1;
      fork
        watch_bus(watching, gap, last_pause);
        begin
          if (staggered) begin
            wait_lock(4'h7, 4);
            wait_joined(2'b01, cycle + 3 * interval_cycles() + 600, joined);
            first = gap;
            gap = 0;
            start_join_link(3, skew3);
          end
          wait_lock(4'hF, 4);
          wait_joined(expected, cycle + 3 * interval_cycles() + 600, joined);

          // a refused PHY is waited for once and then left out
          if (expected != 2'b11) begin
            wait_cycles(4 * interval_cycles());
            for (int n = 2; n < PHYS; n++) begin
              apb_read(phy_reg(n, PHY_STATE), state);
              joined[n - 2] = state[2];
            end
            if (last_pause + 2 * interval_cycles() > cycle)
              fail($sformatf("lags %0d and %0d: the client bus still pauses at cycle %0d after a PHY was refused",
                             lags[2], lags[3], last_pause));
          end
          watching = 0;
        end
      join
      longest_gap = gap;
      first_gap = first;
    endtask

    // With staggered set, PHY 3's stream starts only once PHY 2 has joined.
    task join_at(int lag2, int lag3, bit staggered = 0);
      int skews[PHYS];
      int lags[PHYS];
      int latest;
      int latency_alone;
      int longest_gap;
      longint unsigned last_pause;
      bit watching;
      bit [1:0] joined;
      bit [1:0] expected;
      string order;
      int first_gap;
      int room;

      lags = '{0, 0, lag2, lag3};
      latest = 0;
      for (int n = 0; n < PHYS; n++) begin
        skews[n] = JOIN_SKEW + lags[n];
        if (lags[n] > latest && lags[n] < JOIN_LIMIT) latest = lags[n];
      end
      expected = {lag3 < JOIN_LIMIT, lag2 < JOIN_LIMIT};
      order = staggered ? "PHY 3 after PHY 2" : "together";
      note($sformatf("PHYs 2 and 3 join at lags %0d and %0d blocks, OH_SPACING %0d, %s", lag2, lag3, spacing, order));

      // the group catches up on what the leaving PHYs held back, without a pause
      longest_gap = 0;
      watching = 1;
      fork
        watch_bus(watching, longest_gap, last_pause);
        begin
          enter_200g();
          wait_cycles(1200);
          watching = 0;
        end
      join
      if (longest_gap > 8) fail($sformatf("the client bus pauses for %0d cycles as PHYs 2 and 3 leave", longest_gap));
      clear_counters();
      reset_latency();
      wait_cycles(600);
      latency_alone = group_latency();

      write_control(spacing, 0);
      for (int n = 2; n < PHYS; n++) begin
        link_off[n] = staggered && n == 3;
        ready_random[n] = 0;
        tx_check[n] = 1;
      end
      start_join_link(2, skews[2]);
      if (!staggered) start_join_link(3, skews[3]);

      watch_join(lags, expected, staggered, skews[3], joined, longest_gap, first_gap);
      if (joined != expected)
        fail($sformatf("PHYs 2 and 3 at lags %0d and %0d blocks: joined %b, %b expected", lag2, lag3, joined, expected));

      // PHY 3 alone is waited for as long as the earliest member can take
      if (staggered) begin
        room = (JOIN_LIMIT * 36) / 50 - (lag2 * 36 + 49) / 50;
        note($sformatf("lags %0d and %0d: pause of %0d cycles for PHY 2, then %0d for PHY 3 against %0d of room", lag2,
                       lag3, first_gap, longest_gap, room));
        if (!expected[1] && (longest_gap < room - 8 || longest_gap > room + 8))
          fail($sformatf("lags %0d and %0d: the wait for PHY 3 pauses the client bus for %0d cycles, about %0d expected",
                         lag2, lag3, longest_gap, room));
        if (first_gap > longest_gap) longest_gap = first_gap;
      end

      check_join(lags, latest, expected, joined, 800, latency_alone, longest_gap,
                 expected == 2'b11 ? latest : JOIN_LIMIT);
      check_clients_served(800);
      expect_group_counters();
    endtask

    task wait_spacing_on_wire(int r);
      int limit = 4 * frame_cycles() + 200;

      while (far_ends[0].r != r && limit > 0) begin
        @(posedge vif.clk);
        limit--;
      end
      if (far_ends[0].r != r) begin
        fail($sformatf("OH_SPACING %0d is not on the wire at the next multiframe start; the run stops", r));
        finish_run();
      end
    endtask

    // OH_SPACING written in mid-traffic in 200G. PHYs 0 and 1 relock and the
    // group starts again, a disturbance that the interface allows.
    task join_spacing(int r);
      logic [31:0] data;

      enter_200g();
      open_loss();
      tx_order.reacquire = 1;
      rx_order.reacquire = 1;
      tx_order.stop();
      if (far_ends[0].frame_index != 29) wait_frame_index(0, 29);
      for (int n = 0; n < PHYS; n++) far_ends[n].r_next = r;
      write_control(r, 1);
      wait_spacing_on_wire(r);
      spacing = r;
      for (int n = 2; n < PHYS; n++) far_ends[n].r = r;
      wait_lock(4'h3, 6);
      wait_aligned(2);
      wait_cycles(800);
      close_loss();
      apb_read(REG_EVENTS, data);
      apb_write(REG_EVENTS, data);
      clear_counters();
    endtask

    task test_join_lag();
      int skews[PHYS] = '{JOIN_SKEW, JOIN_SKEW, JOIN_SKEW, JOIN_SKEW};

      bring_up_join(skews, 1);

      // OH_SPACING 1 allows less than 10 blocks of skew
      join_at(0, 7);
      join_at(8, 8);

      // OH_SPACING 45 allows skews up to the 448 blocks of the FIFO
      join_spacing(WIDE_SPACING);
      join_at(-8, 300);
      join_at(64, 436);
      join_at(300, 500, 1);
    endtask

    // SWITCH BEFORE THE JOINERS TRANSMIT
    // PHYs 2 and 3 leave 200G at OH_SPACING 10 early in a multiframe and join
    // at its OMF change, half a multiframe before their transmit sequencers
    // start. In between, the target page of both directions gets a four-PHY
    // calendar and is switched to. The far end holds CA on the old page until
    // frame 27, so PHYs 0 and 1 flip at the multiframe start at which PHYs 2
    // and 3 start to transmit. Until then the far end's PHYs 2 and 3 copy
    // PHY 0's frames, and from there on it loops back their own streams. For
    // target A the group runs on page B first. For target B it stays on the
    // reset page A, which holds no client.

    localparam int JOIN_SWITCH_SPACING = 10;  // at 4, the target page's writes outlast frame 27
    localparam int JOIN_SWITCH_LEAVE = 10;   // frame of the multiframe at which MODE_200G is written 0
    localparam int JOIN_SWITCH_CA = 27;      // last frame whose CA the far end holds on the old page

    function bit leaves_unassigned(int dir, int page, int phy);
      for (int s = phy; s < SLOTS; s += PHYS) if (!mem_model[dir][page][s][8]) return 1;
      return 0;
    endfunction

    task test_join_switch(int target);
      int skews[PHYS] = '{JOIN_SKEW, JOIN_SKEW, JOIN_SKEW, JOIN_SKEW};
      int skips[PHYS] = '{1, 1, 0, 0};
      int phases[PHYS] = '{0, 9, 18, 27};
      int lags[PHYS] = '{0, 1, 2, 2};
      int old;
      logic [31:0] state;
      logic [31:0] events;
      bit [1:0] joined;
      int limit;
      longint unsigned start_cycle;

      old = 1 - target;
      configure_links(skews, skips, phases, lags);
      for (int n = 2; n < PHYS; n++) begin
        far_ends[n].following = 1;
        far_ends[0].followers.push_back(far_ends[n]);
      end

      // 200G group on the old page
      start_200g(JOIN_SWITCH_SPACING);
      if (old == 1) begin
        write_page(1, 1, "c200a");
        write_page(0, 1, "c200a");
      end
      go_live(old == 1);

      // leave 200G; PHYs 2 and 3 join before the next multiframe start
      wait_frame_index(0, JOIN_SWITCH_LEAVE);
      start_upper_links();
      leave_200g();
      wait_lock(4'hF, 4);
      wait_mf_lock(4'hF, 8);
      wait_joined(2'b11, cycle + 2 * frame_cycles(), joined);
      if (joined != 2'b11) begin
        fail($sformatf("PHYs 2 and 3 joined %b, 11 expected; the run stops", joined));
        finish_run();
      end
      note($sformatf("PHYs 2 and 3 joined in frame %0d, %0d cycles after MODE_200G was written 0",
                     far_ends[0].frame_index, cycle - leave_cycle));
      for (int n = 2; n < PHYS; n++) begin
        if (pairs_received[n] != 0) fail($sformatf("PHY %0d transmits before the multiframe start", n));
        apb_read(phy_reg(n, PHY_STATE), state);
        if (state[4:3] != {2{1'(old)}})
          fail($sformatf("PHY %0d PHY_STATE %h: transmit pages in use and announced %0d and %0d before its sequencer starts, page %0d selected",
                         n, state, state[3], state[4], old));
      end

      // target page over four PHYs, checked and loaded while CA stays on the old page
      write_page(1, target, "c16mix");
      write_page(0, target, "c16mix");
      for (int n = 0; n < PHYS; n++) begin
        far_ends[n].ca_forced = 1;
        far_ends[n].ca_value = old;
      end
      prepare_target(target);

      // an empty page A gives the order checkers nothing to follow into page B
      if (target == 1) begin
        tx_order.start(1);
        rx_order.start(1);
      end
      note($sformatf("switch to page %0d requested", target));
      apb_write(REG_SWITCH, 32'h1);
      wait_switch_state(3, 8);
      if (far_ends[0].frame_index < JOIN_SWITCH_LEAVE || far_ends[0].frame_index >= JOIN_SWITCH_CA)
        fail($sformatf("the load ends in frame %0d, not before frame %0d", far_ends[0].frame_index, JOIN_SWITCH_CA));
      for (int n = 0; n < PHYS; n++) check_copies(n, target);

      // CA on the target page from frame 28, so the flip falls on the multiframe start
      wait_frame_index(0, JOIN_SWITCH_CA);
      for (int n = 0; n < PHYS; n++) far_ends[n].ca_forced = 0;
      wait_frame_index(0, 31);
      for (int n = 2; n < PHYS; n++) far_ends[n].takeover = 1;
      expect_read(REG_STATUS, {27'h0, 3'd4, 1'(old), 1'(target)}, 32'h1F);
      for (int n = 2; n < PHYS; n++) expect_read(phy_reg(n, PHY_STATE), {27'h0, {2{1'(target)}}, 3'h0}, 32'h18);
      clear_counters();

      // first period of PHYs 2 and 3 on the target page
      limit = 2 * frame_cycles();
      while (far_ends[2].frames == 0 && limit > 0) begin
        @(posedge vif.clk);
        limit--;
      end
      start_cycle = cycle;
      wait_cycles(8);
      for (int n = 2; n < PHYS; n++) begin
        if (far_ends[n].frames == 0 || far_ends[n].frame_index != 0)
          fail($sformatf("PHY %0d starts to transmit in frame %0d of the multiframe, frame 0 expected", n,
                         far_ends[n].frame_index));
        else if (far_ends[n].c_previous != target || far_ends[n].page != target)
          fail($sformatf("PHY %0d sends its first period with C %0d on page %0d, page %0d expected", n,
                         far_ends[n].c_previous, far_ends[n].page, target));
      end
      wait_events(32'h7, events, 4);
      if (!events[EV_DONE]) fail($sformatf("switch to page %0d ends with EVENTS %h", target, events));
      note($sformatf("switch to page %0d done", target));
      cur_page = target;

      // Until the flip, error blocks went out on PHYs 0 and 1 and came in on
      // every PHY in the slots that the old pages leave unassigned, so those
      // counters restart here.
      for (int n = 0; n < PHYS; n++) begin
        if (n < 2 && leaves_unassigned(1, old, n)) apb_read(phy_reg(n, TX_ERRORS), state);
        if (leaves_unassigned(0, old, n)) apb_read(phy_reg(n, RX_DROPPED), state);
      end
      check_clients_served(int'(start_cycle + 2 * frame_cycles() + 100 - cycle));
      if (far_ends[2].frame_index != 2) fail($sformatf("PHY 2 is in frame %0d, 2 expected", far_ends[2].frame_index));
      tx_order.settle(target);
      rx_order.settle(target);
      expect_read(REG_STATUS, {30'h0, 1'(target), 1'(target)}, 32'h1F);
      expect_clean_counters();
      for (int n = 2; n < PHYS; n++) begin
        if (far_ends[n].error_blocks != 0)
          fail($sformatf("PHY %0d sends %0d error blocks on a calendar that assigns every slot", n,
                         far_ends[n].error_blocks));
      end
    endtask

    // JOIN OF A PAIR
    // PHYs 2 and 3 leave 200G together on one far-end timeline, one of them
    // level with PHYs 0 and 1 or a few blocks behind and the other further
    // behind. The later one can then get frame lock in the cycle in which the
    // wait for the earlier one ends, and it must still join. PHY 0 is the
    // latest member, PHY 1 three blocks ahead of it, and lags are in blocks
    // behind PHY 0. The streams start at a frame start, at a multiframe
    // start, run on through 200G (continuous), or are the loopback of our own
    // transmitters, which start at a multiframe start.

    localparam int PAIR_SKEW = 16;
    localparam int PAIR_AHEAD = 3;           // PHY 1 ahead of PHY 0
    localparam int STREAM_FRAME = 0;
    localparam int STREAM_MULTIFRAME = 1;
    localparam int STREAM_CONTINUOUS = 2;
    localparam int STREAM_LOOPBACK = 3;

    task pair_trial(int lag2, int lag3, int stream, int delay, int latency_alone);
      string kinds[4] = '{"from a frame start", "from a multiframe start", "running through 200G", "looped back"};
      int lags[PHYS];
      int latest;
      int longest_gap;
      int first_gap;
      bit [1:0] joined;
      logic [31:0] state;

      lags = '{0, -PAIR_AHEAD, lag2, lag3};
      latest = lag2 > lag3 ? lag2 : lag3;
      note($sformatf("PHYs 2 and 3 join at lags %0d and %0d blocks, streams %s", lag2, lag3, kinds[stream]));

      // streams of the far end
      if (stream == STREAM_LOOPBACK) begin
        far_ends[0].followers.delete();
        for (int n = 2; n < PHYS; n++) far_ends[n].following = 0;
      end
      if (stream == STREAM_CONTINUOUS) begin
        for (int n = 2; n < PHYS; n++) start_join_link(n, PAIR_SKEW + lags[n]);
        wait_cycles(frame_cycles() + 200);
      end
      wait_cycles(delay);
      if (stream == STREAM_MULTIFRAME || stream == STREAM_LOOPBACK) wait_frame_index(0, 31);

      // leave 200G
      write_control(spacing, 0);
      for (int n = 2; n < PHYS; n++) begin
        link_off[n] = 0;
        ready_random[n] = 0;
        tx_check[n] = 1;
        if (stream != STREAM_CONTINUOUS) start_join_link(n, PAIR_SKEW + lags[n]);
      end

      watch_join(lags, 2'b11, 0, 0, joined, longest_gap, first_gap);
      if (joined != 2'b11) begin
        for (int n = 2; n < PHYS; n++) begin
          apb_read(phy_reg(n, PHY_STATE), state);
          if (!state[2]) fail($sformatf("lags %0d and %0d, %s: PHY %0d PHY_STATE %h, not in the group", lag2, lag3,
                                        kinds[stream], n, state));
        end
      end

      check_join(lags, latest, joined, joined, 400, latency_alone, longest_gap, latest);
      expect_group_counters();
    endtask

    task test_join_pair();
      int skews[PHYS] = '{PAIR_SKEW, PAIR_SKEW - PAIR_AHEAD, PAIR_SKEW, PAIR_SKEW};
      int near[16] = '{1, 1, 1, 2, 2, 2, 3, 3, 3, 0, 0, 0, 2, 3, 4, 5};
      int far[16] = '{7, 8, 9, 8, 9, 10, 9, 10, 11, 6, 7, 8, 16, 14, 12, 6};
      int stream;
      int latency_alone;

      bring_up_join(skews, 4);

      // PHYs 2 and 3 level with PHY 0 give the group the latency of PHYs 0 and 1 alone
      reset_latency();
      wait_cycles(400);
      latency_alone = group_latency();
      enter_200g();
      wait_cycles(300);
      pair_trial(2, 10, STREAM_MULTIFRAME, 0, latency_alone);

      // One joiner 1 to 3 blocks behind and the other 6 to 8 further, where
      // the later lock can rise as the wait for the earlier joiner ends; the
      // same with continuous streams and one joiner level; then wider lags.
      for (int k = 0; k < 16; k++) begin
        enter_200g();
        wait_cycles(300);
        stream = k >= 9 && k < 12 ? STREAM_CONTINUOUS : STREAM_FRAME;
        if (k % 2 == 0) pair_trial(near[k], far[k], stream, $urandom_range(frame_cycles() - 1, 0), latency_alone);
        else pair_trial(far[k], near[k], stream, $urandom_range(frame_cycles() - 1, 0), latency_alone);
      end

      // client blocks on PHYs 2 and 3 once both joined
      enter_200g();
      wait_cycles(300);
      pair_trial(2, 10, STREAM_LOOPBACK, 0, latency_alone);
      wait_mf_lock(4'hF, 40);
      write_page(1, 0, "c16mix");
      write_page(0, 0, "c16mix");
      switch_pages();
      clear_counters();
      reset_latency();
      check_clients_served();
      for (int n = 2; n < PHYS; n++) begin
        if (latency_samples[n] == 0) fail($sformatf("no client block received on PHY %0d reaches the client bus", n));
      end
      expect_clean_counters();
    endtask

    // MODE CHANGES WITH VDD_SW
    // The board's sequences from the integration notes, with the rail itself
    // modelled: while VDD_SW is off, every output of PHYs 2 and 3 is noise.
    // A run given +bad=NAME breaks the sequence on purpose and must fail.

    localparam int RAIL_CYCLES = 1500;       // traffic between two steps of a sequence

    function string bad_input();
      string name;
      if (!$value$plusargs("bad=%s", name)) name = "";
      return name;
    endfunction

    // The rail model sits in the mode-change wrapper (tests/mode). A mode run
    // of the bench alone fails here, since it would otherwise pass unchecked.
    task rail(bit on);
      if (!rail_modelled) fail("VDD_SW switched with no rail model, run this test through make mode-change");
      vdd_sw_off = !on;
      if (on) note("VDD_SW on");
      else note("VDD_SW off");
    endtask

    task wait_isolated();
      logic [31:0] status;
      int limit;
      bit waiting;
      limit = 400;
      waiting = 1;
      while (waiting) begin
        apb_read(REG_STATUS, status);
        if (status[13]) begin
          waiting = 0;
        end else if (limit <= 0) begin
          fail($sformatf("STATUS %h: ISOLATED never reads 1 after MODE_200G was written 1", status));
          waiting = 0;
        end else begin
          wait_cycles(16);
          limit -= 50;
        end
      end
    endtask

    task check_no_align_lost(string when);
      logic [31:0] events;
      apb_read(REG_EVENTS, events);
      if (events[EV_ALIGN_LOST]) fail($sformatf("EVENTS %h: ALIGN_LOST %s", events, when));
      if (events != 0) begin
        apb_write(REG_EVENTS, events);
        check_events_cleared(events);
      end
    endtask

    // STATUS must not flicker while PHYs 2 and 3 are off, and their
    // registers are refused at once.
    task check_off_registers();
      logic [31:0] first;
      logic [31:0] data;
      apb_read(REG_STATUS, first);
      for (int k = 0; k < 8; k++) begin
        wait_cycles(37);
        apb_read(REG_STATUS, data);
        if ((data & 32'h3F03) != (first & 32'h3F03))
          fail($sformatf("STATUS reads %h, then %h, with VDD_SW off and no switch", first, data));
      end
      for (int n = 2; n < PHYS; n++) begin
        apb_read(phy_reg(n, PHY_STATUS), data, 1);
        if (apb_last_wait > 4) fail($sformatf("access to PHY %0d with VDD_SW off waits %0d cycles", n, apb_last_wait));
        apb_read(phy_reg(n, TX_PAGE_A), data, 1);
      end
      expect_read(phy_reg(0, PHY_STATE), 32'h7, 32'h7);
      note($sformatf("STATUS %h with VDD_SW off", first));
    endtask

    // The links of PHYs 2 and 3 as their PCSs start, with the ready pattern.
    task start_upper_links();
      for (int n = 2; n < PHYS; n++) begin
        link_off[n] = 0;
        ready_random[n] = 0;
        far_ends[n].offline = 0;
        far_ends[n].disturbed = 0;
        far_ends[n].restart();
        tx_check[n] = 1;
      end
    endtask

    task stop_upper_links();
      for (int n = 2; n < PHYS; n++) begin
        link_off[n] = 1;
        ready_random[n] = 1;
        far_ends[n].offline = 1;
        far_ends[n].disturbed = 1;
      end
    endtask

    task leave_200g();
      leave_cycle = cycle;
      write_control(spacing, 0);
    endtask

    // PHYs 2 and 3 transmit from our next multiframe, lock, and join the group.
    task wait_upper_joined();
      logic [31:0] state;
      bit [1:0] joined;
      longint unsigned deadline;
      wait_lock(4'hF, 40);
      wait_mf_lock(4'hF, 40);
      deadline = cycle + 4 * frame_cycles();
      joined = '0;
      while (joined != 2'b11 && cycle < deadline) begin
        wait_cycles(32);
        for (int n = 2; n < PHYS; n++) begin
          apb_read(phy_reg(n, PHY_STATE), state);
          joined[n - 2] = state[2];
        end
      end
      if (joined != 2'b11) fail($sformatf("PHYs 2 and 3 joined %b after lock, 11 expected", joined));
      expect_read(REG_STATUS, 32'h1F00, 32'h3F00);
      check_no_align_lost("while PHYs 2 and 3 joined");
      note("PHYs 2 and 3 joined the group");
    endtask

    // 400G to 200G as the integration notes give it: calendars without PHYs
    // 2 and 3 first, then MODE_200G, and VDD_SW off once ISOLATED reads 1.
    task power_down(string calendar, bit skip_clamp = 0);
      write_page(1, 1 - cur_page, calendar);
      write_page(0, 1 - cur_page, calendar);
      switch_pages();
      clear_counters();
      wait_cycles(RAIL_CYCLES);
      if (skip_clamp) begin
        note("bad input: VDD_SW off with PHYs 2 and 3 neither clamped nor in reset");
        for (int n = 2; n < PHYS; n++) begin
          tx_check[n] = 0;
          far_ends[n].disturbed = 1;
          link_off[n] = 1;
          ready_random[n] = 1;
          far_ends[n].offline = 1;
        end
      end else begin
        enter_200g();
        wait_isolated();
        check_no_align_lost("as PHYs 2 and 3 left the group");
      end
      rail(0);
    endtask

    // 200G to 400G: VDD_SW on with the reset still held, the PCSs started,
    // then MODE_200G written 0 and PHYs 2 and 3 joined.
    task power_up(bit early_release = 0);
      if (early_release) begin
        note("bad input: MODE_200G written 0 while VDD_SW is still off");
        leave_200g();
        wait_cycles(300);
        rail(1);
        start_upper_links();
      end else begin
        rail(1);
        wait_cycles(64);
        expect_read(REG_STATUS, 32'h2000, 32'h2000);
        start_upper_links();
        wait_cycles(64);
        leave_200g();
      end
      wait_upper_joined();
    endtask

    task test_mode_down();
      int skews[PHYS] = '{8, 14, 10, 12};
      int skips[PHYS] = '{1, 1, 1, 1};
      int phases[PHYS] = '{0, 10, 20, 30};
      int lags[PHYS] = '{0, 1, 1, 2};
      string bad;

      bad = bad_input();
      power_checks = 1;
      configure_links(skews, skips, phases, lags);
      bring_up("c16mix", "c16mix", 1);
      check_clients_served(RAIL_CYCLES);

      power_down("c200a", bad == "skip_clamp");
      wait_cycles(RAIL_CYCLES);
      check_off_registers();

      // a switch in 200G with the rail off
      write_page(1, 1 - cur_page, "c200b");
      write_page(0, 1 - cur_page, "c200b");
      switch_pages();
      check_clients_served(RAIL_CYCLES);
      expect_clean_counters();
      check_no_align_lost("with VDD_SW off");
    endtask

    task test_mode_up();
      int skews[PHYS] = '{8, 14, 10, 12};
      int skips[PHYS] = '{1, 1, 1, 1};
      int phases[PHYS] = '{0, 10, 20, 30};
      int lags[PHYS] = '{0, 1, 1, 2};
      string bad;

      bad = bad_input();
      power_checks = 1;
      configure_links(skews, skips, phases, lags);
      stop_upper_links();

      // a 200G board: VDD_SW off from power-up, 200G traffic
      rail(0);
      spacing = 1;
      power_on_reset();
      configure_core(1, 1);
      wire_checks = 1;
      bus_checks = 1;
      write_page(1, 1, "c200a");
      write_page(0, 1, "c200a");
      go_live();
      check_clients_served(RAIL_CYCLES);

      // up to 400G under traffic, then traffic on all four PHYs
      power_up(bad == "early_release");
      check_clients_served(RAIL_CYCLES);
      write_page(1, 1 - cur_page, "c16mix");
      write_page(0, 1 - cur_page, "c16mix");
      switch_pages();
      clear_counters();
      check_clients_served(RAIL_CYCLES);
      expect_clean_counters();

      // down and up once more, from 400G traffic
      power_down("c200b");
      check_clients_served(RAIL_CYCLES);
      power_up();
      check_clients_served(RAIL_CYCLES);
      write_page(1, 1 - cur_page, "c16mix_b");
      write_page(0, 1 - cur_page, "c16mix_b");
      switch_pages();
      clear_counters();
      check_clients_served(RAIL_CYCLES);
      expect_clean_counters();
    endtask

    // A calendar that gives a slot to an unpowered PHY is refused: a page
    // write with VALID set for PHY 2 or 3 in 200G ends with apb_pslverr and
    // changes nothing, and a switch to a page that holds such an entry ends
    // with REFUSED and CAUSE 2, with the pages and the overhead unchanged.
    task test_cal_unpowered();
      int skews[PHYS] = '{8, 12, 16, 10};
      int skips[PHYS] = '{1, 1, 1, 1};
      int phases[PHYS] = '{0, 17, 7, 29};
      int lags[PHYS] = '{0, 0, 1, 1};
      int tx_slot;
      int rx_slot;
      int refused;
      logic [31:0] data;
      bit powered;

      powered = bad_input() == "powered";
      power_checks = 1;
      tx_slot = 4 * 5 + 3;
      rx_slot = 4 * 9 + 2;
      configure_links(skews, skips, phases, lags);
      bring_up("c200a", "c200a", 1);

      // written in 400G, where the entries are taken
      write_page(1, 0, "c200b");
      write_page(0, 0, "c200b");
      apb_write(cal_addr(1, 0, tx_slot), 32'h103);
      apb_write(cal_addr(0, 0, rx_slot), 32'h104);
      mem_model[1][0][tx_slot] = 9'h103;
      mem_model[0][0][rx_slot] = 9'h104;

      if (powered) begin
        note("bad input: PHYs 2 and 3 stay powered and in the group");
      end else begin
        enter_200g();
        wait_isolated();
        rail(0);
      end
      wait_cycles(600);

      // switch requests
      expect_refusal(CAUSE_ISOLATED, "transmit slot on PHY 3 and receive slot on PHY 2");
      apb_write(cal_addr(1, 0, tx_slot), 32'h003);
      mem_model[1][0][tx_slot] = 9'h003;
      expect_refusal(CAUSE_ISOLATED, "receive slot on PHY 2 only");
      wait_cycles(300);
      expect_refusal(CAUSE_ISOLATED, "receive slot on PHY 2 only, asked again");

      // page writes for every slot of PHYs 2 and 3
      refused = 0;
      for (int dir = 0; dir < 2; dir++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (s % PHYS >= 2) begin
            apb_write(cal_addr(dir, 0, s), 32'(9'h100 | 9'((s + dir) % CLIENTS)), 1);
            refused++;
          end
        end
      end
      check_page(1, 0);
      check_page(0, 0);
      note($sformatf("%0d page writes with VALID set for PHYs 2 and 3 refused", refused));
      apb_write(cal_addr(0, 0, rx_slot), 32'h005);
      mem_model[0][0][rx_slot] = 9'h005;
      expect_read(cal_addr(0, 0, rx_slot), cal_word(9'h005));
      check_clients_served(RAIL_CYCLES);

      // with no slot on PHYs 2 and 3 left, the same page is taken
      switch_pages();
      check_clients_served(RAIL_CYCLES);
      expect_clean_counters();
      check_no_align_lost("through the refused requests");

      // PHYs 2 and 3 in reset or without lock as they leave 200G
      rail(1);
      wait_cycles(64);
      start_upper_links();
      leave_200g();
      apb_write(cal_addr(1, 1, 4 * 3 + 2), 32'h106);
      mem_model[1][1][4 * 3 + 2] = 9'h106;
      apb_read(phy_reg(2, PHY_STATE), data);
      if (data[1]) fail($sformatf("PHY 2 PHY_STATE %h: multiframe lock just after leaving 200G", data));
      expect_refusal_among(8'b0010_1100, "slot on PHY 2 while it leaves 200G");

      // once PHYs 2 and 3 have joined, a 400G calendar is taken
      wait_upper_joined();
      write_page(1, 1, "c16mix");
      write_page(0, 1, "c16mix");
      switch_pages();
      clear_counters();
      check_clients_served(RAIL_CYCLES);
      expect_clean_counters();
    endtask


    // 200G entered while a switch that has passed its check waits for CA, to
    // a page that gives PHY 2 a slot. The requirements keep the calendar from
    // assigning slots to an unpowered PHY, so the switch must end refused
    // (cause 7) with the pages in use unchanged. The target page has no
    // request order file, so order is not followed.
    task test_cal_unpowered_late();
      int skews[PHYS] = '{8, 12, 16, 10};
      int skips[PHYS] = '{1, 1, 1, 1};
      int phases[PHYS] = '{0, 17, 7, 29};
      int lags[PHYS] = '{0, 0, 1, 1};
      logic [31:0] status;
      logic [31:0] events;
      int old_page;
      int limit;

      power_checks = 1;
      configure_links(skews, skips, phases, lags);
      bring_up("c200a", "c200a", 1);
      write_page(1, 0, "c200phy2");
      write_page(0, 0, "c200phy2");
      old_page = cur_page;
      for (int n = 0; n < PHYS; n++) begin
        far_ends[n].ca_forced = 1;
        far_ends[n].ca_value = cur_page;
      end
      open_loss();
      tx_order.stop();
      rx_order.stop();
      steady = 0;
      apb_write(REG_SWITCH, 32'h1);
      wait_switch_state(3, 12);
      enter_200g();
      wait_isolated();
      rail(0);
      for (int n = 0; n < PHYS; n++) far_ends[n].ca_forced = 0;

      events = '0;
      limit = 12 * frame_cycles();
      while (events[2:0] == 0 && limit > 0) begin
        wait_cycles(64);
        limit -= 100;
        apb_read(REG_EVENTS, events);
      end
      apb_read(REG_STATUS, status);
      note($sformatf("200G entered while waiting for CA: EVENTS %h, STATUS %h", events, status));
      if (status[1:0] != {2{1'(old_page)}})
        fail($sformatf("STATUS %h: the pages in use moved to %0d and %0d, which give PHY 2 a slot with PHYs 2 and 3 isolated",
                       status, status[0], status[1]));
      if (!events[EV_REFUSED] || status[7:5] != 3'(CAUSE_MODE))
        fail($sformatf("EVENTS %h, STATUS %h: the switch was not refused with cause %0d when 200G was entered",
                       events, status, CAUSE_MODE));
    endtask

    // DIRECTIONS ON DIFFERENT PAGES
    // The far end is a second shim with its own pages (far_shim), so the two
    // directions of an end can use different pages. Its data path is still
    // the loopback, so these runs give our transmit page in use and the
    // receive page that the far end announces the same calendar.

    task start_200g(int r);
      stop_upper_links();
      spacing = r;
      power_on_reset();
      configure_core(r, 1);
      wire_checks = 1;
      bus_checks = 1;
    endtask

    // Step 1 of the switch steps: no receive flip announced, so the receive
    // page in use equals the C received on every active PHY.
    task wait_receive_settled(int frames);
      logic [31:0] state;
      logic [31:0] overhead;
      int limit;
      bit waiting;
      limit = frames * frame_cycles() + 500;
      waiting = 1;
      while (waiting) begin
        waiting = 0;
        for (int n = 0; n < PHYS; n++) begin
          if (!link_off[n]) begin
            apb_read(phy_reg(n, PHY_STATE), state);
            apb_read(phy_reg(n, RX_OVERHEAD), overhead);
            if (state[5] != overhead[0]) waiting = 1;
          end
        end
        if (waiting && limit <= 0) begin
          fail("the receive page in use never equals the C received");
          waiting = 0;
        end else if (waiting) begin
          wait_cycles(32);
          limit -= 160;
        end
      end
    endtask


    // order checkers and transmit copies for the switch to the target pages
    task allow_pages(int tx_target, int rx_target);
      copy_known[tx_target] = 1;
      for (int s = 0; s < SLOTS; s++) copy_tx[tx_target][s] = mem_model[1][tx_target][s];
      tx_order.load(tx_target, tx_sequence(page_name[1][tx_target]));
      rx_order.load(rx_target, rx_sequence(page_name[0][rx_target]));
      tx_order.allow(tx_target);
      rx_order.allow(rx_target);
    endtask

    task settle_pages(int tx_target, int rx_target);
      expect_read(REG_STATUS, {30'h0, 1'(rx_target), 1'(tx_target)}, 32'h1F);
      cur_page = tx_target;
      wait_frames(2);
      tx_order.settle(tx_target);
      rx_order.settle(rx_target);
    endtask

    // The switch steps at both ends: the far end requests, then we do. Both
    // must end within 15 frames of the later request, plus our check and
    // load, with our transmit page tx_target and receive page rx_target. The
    // first switch of a run starts the order checkers on the target pages.
    task switch_both_ends(int tx_target, int rx_target, bit first = 0);
      logic [31:0] events;
      longint unsigned requested;
      longint unsigned bound;

      allow_pages(tx_target, rx_target);
      if (first) begin
        tx_order.start(tx_target);
        rx_order.start(rx_target);
      end
      note($sformatf("switch at both ends to transmit page %0d and receive page %0d", tx_target, rx_target));

      far_model.request();
      apb_write(REG_SWITCH, 32'h1);
      requested = cycle;
      bound = 15 * frame_cycles() + 1200;
      wait_events(32'h7, events, 20);
      if (!events[EV_DONE] || events[EV_REFUSED] || events[EV_CANCELLED])
        fail($sformatf("switch at both ends ends with EVENTS %h", events));
      while (far_model.busy() && cycle < requested + 2 * bound) @(posedge vif.clk);
      if (far_model.busy()) fail($sformatf("the far end's switch never ends (state %0d, CR %0d, our CA %0d)",
                                           far_model.state, far_model.cr, far_model.our_ca));
      else if (cycle > requested + bound)
        fail($sformatf("the switches end %0d cycles after the later request, beyond %0d", cycle - requested, bound));
      else note($sformatf("both switches ended within %0d cycles of the later request", cycle - requested));
      settle_pages(tx_target, rx_target);
    endtask

    // Transmit page tx_target and receive page rx_target along with both
    // directions on loaded pages, their copies checked.
    task switch_to_split(int tx_target, int rx_target, bit first = 0);
      switch_both_ends(tx_target, rx_target, first);
      for (int n = 0; n < 2; n++) begin
        check_copy(n, 1, tx_target);
        check_copy(n, 0, rx_target);
      end
      check_loaded_traffic();
    endtask

    // Both directions of both ends on loaded pages: clean counters and
    // every client served, with no block lost.
    task check_loaded_traffic();
      wait_frames(1);
      close_loss();
      rx_error_ok = 0;
      clear_counters();
      wait_cycles(1500);
      check_clients_served();
      expect_group_counters();
      if (far_model.unarmed_flips != 0)
        fail($sformatf("the far end's receiver flipped %0d times to copies not loaded", far_model.unarmed_flips));
    endtask

    // PHYs 0 and 1 in 200G against the far shim
    task start_far_shim(int skews[PHYS], int phases[PHYS]);
      int skips[PHYS] = '{1, 1, 1, 1};
      int lags[PHYS] = '{0, 1, 1, 2};

      configure_links(skews, skips, phases, lags);
      far_independent = 1;
      far_model.reset();
      start_200g(1);
      wait_lock(4'h3, 10);
      wait_mf_lock(4'h3, 40);
    endtask

    task expect_unarmed_take();
      logic [31:0] events;

      wait_receive_settled(8);
      expect_read(REG_STATUS, 32'h2, 32'h1F);
      apb_read(REG_EVENTS, events);
      if (!events[EV_RX_UNARMED]) fail($sformatf("EVENTS %h: our receiver took page B without RX_UNARMED", events));
      apb_write(REG_EVENTS, events);
    endtask

    // The far end's transmit page flips to B alone. A request then checks
    // and loads transmit page B and receive page A, acknowledges the far
    // end's CR = A, and ends with both directions on loaded pages. Last, a
    // request cancelled while waiting for CA, a far-end request that CA
    // still acknowledges, and our later request, which must end without a
    // second far-end flip.
    task test_switch_split();
      int skews[PHYS] = '{8, 12, 10, 12};
      int phases[PHYS] = '{0, 11, 20, 30};
      logic [31:0] events;

      start_far_shim(skews, phases);

      far_model.take_page(1);
      wait_frames(6);
      expect_unarmed_take();

      write_page(1, 1, "c200a");
      write_page(0, 0, "c200a");
      open_loss();
      tx_order.reacquire = 1;
      rx_order.reacquire = 1;
      rx_error_ok = 1;
      switch_to_split(1, 0, 1);

      // cancel, then the far end's flip while we are idle
      write_page(1, 0, "c200a");
      write_page(0, 1, "c200a");
      allow_pages(0, 1);
      apb_write(REG_SWITCH, 32'h1);
      wait_switch_state(3, 12);
      wait_frames(2);
      apb_write(REG_SWITCH, 32'h2);
      wait_events(32'h7, events, 4);
      if (!events[EV_CANCELLED] || events[EV_DONE]) fail($sformatf("cancel while waiting for CA ends with EVENTS %h", events));
      far_model.request();
      wait_frames(8);
      if (far_model.state != 2) fail($sformatf("the far end's switch is in state %0d, its flip expected", far_model.state));
      expect_read(REG_STATUS, 32'h3, 32'h1F);
      apb_read(REG_EVENTS, events);
      if (events[EV_RX_UNARMED]) fail($sformatf("EVENTS %h: the far end's flip after the cancel is unarmed", events));
      note("the far end flipped onto our receive copies after the cancel; a new request");
      apb_write(REG_SWITCH, 32'h1);
      wait_events(32'h7, events, 20);
      if (!events[EV_DONE]) fail($sformatf("the request after the cancel ends with EVENTS %h", events));
      while (far_model.busy() && cycle < 150000) @(posedge vif.clk);
      settle_pages(0, 1);
      wait_cycles(1500);
      check_clients_served();
      expect_group_counters();
    endtask

    // Both ends on page B with traffic, then our core reset alone. Our
    // transmitter restarts on A, our receiver takes the far end's B with its
    // copies cleared, and the far end's receiver takes our A. The switch
    // steps at both ends bring every direction back to loaded pages, and a
    // second switch at both ends loses no block.
    task test_reset_one_end();
      int skews[PHYS] = '{8, 14, 10, 12};
      int phases[PHYS] = '{0, 10, 20, 30};

      start_far_shim(skews, phases);
      write_page(1, 1, "c200a");
      write_page(0, 1, "c200a");
      switch_both_ends(1, 1, 1);
      steady = 1;
      check_clients_served();

      // our core reset alone
      core_reset(16);
      rx_error_ok = 1;
      configure_core(spacing, 1);
      wait_lock(4'h3, 10);
      wait_mf_lock(4'h3, 40);
      expect_unarmed_take();
      if (far_model.rx_use != 0 || far_model.unarmed_flips != 1)
        fail($sformatf("the far end's receiver is on page %0d after %0d flips to copies not loaded, page A after one expected",
                       far_model.rx_use, far_model.unarmed_flips));
      far_model.unarmed_flips = 0;

      // the switch steps at both ends, with a new calendar in the inactive pages
      write_page(1, 1, "c200b");
      write_page(0, 0, "c200b");
      switch_to_split(1, 0);

      // a second switch at both ends, directions still on different pages
      write_page(1, 0, "c200b");
      write_page(0, 1, "c200b");
      switch_both_ends(0, 1);
      wait_cycles(1500);
      check_clients_served();
      expect_group_counters();
    endtask

    // SOAK
    // Traffic at OH_SPACING 1 with switches between two calendars, for the
    // SEU injection test, which runs the bench as a submodule. Not a sign-off run.

    task test_soak();
      int skews[PHYS] = '{6, 8, 7, 9};
      int skips[PHYS] = '{1, 2, 3, 4};
      int phases[PHYS] = '{0, 9, 18, 27};
      int lags[PHYS] = '{0, 1, 2, 1};
      int switches;

      if (!$value$plusargs("soak_switches=%d", switches)) switches = 3;
      configure_links(skews, skips, phases, lags);
      bring_up("c16mix", "c16mix", 1);
      write_page(1, 0, "c16mix_b");
      write_page(0, 0, "c16mix_b");
      clear_counters();
      for (int k = 0; k < switches; k++) begin
        switch_pages();
        wait_cycles(300);
      end
      wait_cycles(1500);
      check_clients_served();
      expect_clean_counters();
    endtask

  endclass

endpackage
