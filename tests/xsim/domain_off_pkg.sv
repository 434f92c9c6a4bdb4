package domain_off_pkg;

  import flexe_tb_pkg::*;
  import flexe_tb_run_pkg::*;

  bit vdd_sw = 1'b1;                         // supply of PHYs 2 and 3
  bit vdd_sw_off_at_start = 1'b0;            // VDD_SW stays off from power-up on

  // 200G FROM POWER-UP
  // The board powers up, takes the shim out of reset, writes CTRL with
  // MODE_200G = 1 as its first core write and switches VDD_SW off once
  // STATUS.ISOLATED reads 1. PHYs 0 and 1 then carry 200G traffic through
  // two calendar switches.

  class domain_off_run extends bench_run;

    function new(virtual flexe_tb_if vif);
      super.new(vif);
    endfunction

    task main();
      int skews[PHYS] = '{8, 14, 10, 12};
      int skips[PHYS] = '{1, 1, 1, 1};
      int phases[PHYS] = '{0, 10, 20, 30};
      int lags[PHYS] = '{0, 1, 1, 2};

      $display("run domain_off, clk period %0.3f ns, VDD_SW %s", period_ns,
               vdd_sw_off_at_start ? "off from power-up" : "on until isolation");
      check_vectors();
      configure_links(skews, skips, phases, lags);
      for (int n = 2; n < PHYS; n++) begin
        link_off[n] = 1;
        ready_random[n] = 1;
        far_ends[n].offline = 1;
        far_ends[n].disturbed = 1;
      end
      if (vdd_sw_off_at_start) vdd_sw = 0;

      // POWER-UP AND ISOLATION
      spacing = 1;
      power_on_reset();
      configure_core(1, 1);
      expect_read(REG_STATUS, 32'h2000, 32'h2000);
      vdd_sw = 0;
      note("VDD_SW off");
      expect_read(REG_ID, ID_VALUE);
      wire_checks = 1;
      bus_checks = 1;

      // TRAFFIC ON PHYS 0 AND 1
      write_page(1, 1, "c200a");
      write_page(0, 1, "c200a");
      go_live();
      check_clients_served();
      write_page(1, 0, "c200b");
      write_page(0, 0, "c200b");
      switch_pages();
      check_clients_served();
      expect_clean_counters();
      expect_read(REG_STATUS, 32'h2000, 32'h2000);
      finish_run();
    endtask

  endclass

endpackage
