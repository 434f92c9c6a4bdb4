// Written by tests/phy_bench/make_upset_bench.py from tb/flexe_tb.sv; edit the source or the script, not this file.
module flexe_phy_upset_tb;

  import flexe_tb_pkg::*;
  import flexe_tb_run_pkg::*;

  localparam longint unsigned WATCHDOG_CYCLES = 160000;
  localparam int RESET_GRACE = 6;            // cycles for the pin reset to reach the outputs

  // CLOCKS AND PORTS
  flexe_tb_if tbi ();
  logic clk;
  logic rst_n;
  logic presetn;
  logic pclk;

  assign tbi.clk = clk;
  assign tbi.pclk = pclk;
  assign tbi.apb_psel = apb_psel;
  assign tbi.apb_irq = apb_irq;
  assign rst_n = tbi.rst_n;
  assign presetn = tbi.presetn;

  logic rx_valid[PHYS];
  logic [131:0] rx_data[PHYS];
  logic tx_ready[PHYS];
  logic tx_valid[PHYS];
  logic [131:0] tx_data[PHYS];

  logic [7:0] cl_rx_valid;
  logic [31:0] cl_rx_client;
  logic [527:0] cl_rx_data;
  logic [7:0] cl_tx_req;
  logic [31:0] cl_tx_req_client;
  logic [7:0] cl_tx_valid;
  logic [527:0] cl_tx_data;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [39:0] scan_out;
  logic [2:0] select_flip;
  logic read_extra;
  logic read_avail;
  logic read_fault;

  flexe_shim_upset dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .phy0_rx_valid    (rx_valid[0]),
    .phy0_rx_data     (rx_data[0]),
    .phy0_tx_ready    (tx_ready[0]),
    .phy0_tx_valid    (tx_valid[0]),
    .phy0_tx_data     (tx_data[0]),
    .phy1_rx_valid    (rx_valid[1]),
    .phy1_rx_data     (rx_data[1]),
    .phy1_tx_ready    (tx_ready[1]),
    .phy1_tx_valid    (tx_valid[1]),
    .phy1_tx_data     (tx_data[1]),
    .phy2_rx_valid    (rx_valid[2]),
    .phy2_rx_data     (rx_data[2]),
    .phy2_tx_ready    (tx_ready[2]),
    .phy2_tx_valid    (tx_valid[2]),
    .phy2_tx_data     (tx_data[2]),
    .phy3_rx_valid    (rx_valid[3]),
    .phy3_rx_data     (rx_data[3]),
    .phy3_tx_ready    (tx_ready[3]),
    .phy3_tx_valid    (tx_valid[3]),
    .phy3_tx_data     (tx_data[3]),
    .cl_rx_valid      (cl_rx_valid),
    .cl_rx_client     (cl_rx_client),
    .cl_rx_data       (cl_rx_data),
    .cl_tx_req        (cl_tx_req),
    .cl_tx_req_client (cl_tx_req_client),
    .cl_tx_valid      (cl_tx_valid),
    .cl_tx_data       (cl_tx_data),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (40'h0),
    .scan_out         (scan_out),
    .phy0_pg_rx_sel_flip  (select_flip),
    .phy0_grp_rx_rd_extra (read_extra),
    .phy0_grp_rx_avail    (read_avail),
    .phy0_grp_rx_fault    (read_fault)
  );

  flexe_tb_upset u_upset (
    .clk         (clk),
    .select_flip (select_flip),
    .read_extra  (read_extra),
    .read_avail  (read_avail),
    .read_fault  (read_fault)
  );

  for (genvar n = 0; n < PHYS; n++) begin : g_phy
    flexe_tb_pcs #(.PHY(n)) u_pcs (
      .clk          (clk),
      .tx_ready     (tx_ready[n]),
      .tx_check     (tx_check[n] && rst_n),
      .phy_tx_valid (tx_valid[n]),
      .phy_tx_data  (tx_data[n]),
      .phy_rx_valid (rx_valid[n]),
      .phy_rx_data  (rx_data[n])
    );
  end

  flexe_tb_client u_client (
    .clk              (clk),
    .cl_rx_valid      (cl_rx_valid),
    .cl_rx_client     (cl_rx_client),
    .cl_rx_data       (cl_rx_data),
    .cl_tx_req        (cl_tx_req),
    .cl_tx_req_client (cl_tx_req_client),
    .cl_tx_valid      (cl_tx_valid),
    .cl_tx_data       (cl_tx_data)
  );

  flexe_tb_apb u_apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // TRANSMIT READY
  // PHY 0's ready is valid 25 cycles in 36; each other PHY follows it a few
  // cycles late, and a drift adds or drops single ready cycles. Readies stay
  // low from a core reset until CTRL has been written, so the transmit
  // sequencers start their first multiframe at the test spacing.

  int ready_pace;
  logic [7:0] ready_history;

  always @(posedge clk) begin
    logic [7:0] history;
    history = {ready_history[6:0], 1'(ready_pace >= 11)};
    ready_history <= history;
    ready_pace <= (ready_pace + 25) % 36;
    for (int n = 0; n < PHYS; n++) begin
      logic ready;
      ready = history[lag[n]] && tx_ready_on;
      if (drift[n] > 0 && !ready && tx_ready_on) begin
        ready = 1;
        drift[n]--;
      end else if (drift[n] < 0 && ready) begin
        ready = 0;
        drift[n]++;
      end
      if (ready_random[n]) ready = 1'($urandom);
      tx_ready[n] <= ready;
    end
  end

  // OUTPUTS IN RESET AND ISOLATION
  int reset_cycles;

  always @(posedge clk) begin
    if (!rst_n) reset_cycles <= reset_cycles + 1;
    else reset_cycles <= 0;
    if (outputs_checked && reset_cycles >= RESET_GRACE) begin
      if (cl_rx_valid != 0 || cl_tx_req != 0) fail("client bus output valid during the core reset");
      for (int n = 0; n < PHYS; n++) if (tx_valid[n]) fail($sformatf("phy%0d_tx_valid during the core reset", n));
    end
    if (outputs_checked) begin
      for (int n = 2; n < PHYS; n++) begin
        if (phy_off[n] && tx_valid[n]) fail($sformatf("phy%0d_tx_valid while PHY %0d is isolated", n, n));
      end
    end
    if (error_count >= 40) finish_run();
  end

  // RUN
  // +test= names one test, or several separated by commas that run in order
  // in one simulation. Between two tests both resets are held for a few pclk
  // cycles, and the next test starts at a common multiple of the clk and pclk
  // periods, where both clocks and the random sequence stand as at time 0.
  localparam int BETWEEN_PCLK_CYCLES = 8;
  localparam longint PCLK_PS = 4000;

  bench_run run;
  string tests[$];
  int unsigned seed;

  function automatic void start_bench();
    restart_bench();
    ready_pace = 0;
    ready_history = '0;
    reset_cycles = 0;
    tbi.rst_n = 0;
    tbi.presetn = 0;
    void'($urandom(seed));
  endfunction

  function automatic void split_tests(string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > first) tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  function automatic longint common_period_ps();
    longint clk_ps;
    longint a;
    longint b;
    clk_ps = 2 * longint'(period_ns * 500.0);
    a = clk_ps;
    b = PCLK_PS;
    while (b != 0) begin
      longint r;
      r = a % b;
      a = b;
      b = r;
    end
    return clk_ps / a * PCLK_PS;
  endfunction

  task automatic restart_between_tests();
    longint common_ps;
    longint start_ps;
    start_bench();
    repeat (BETWEEN_PCLK_CYCLES) @(posedge pclk);
    common_ps = common_period_ps();
    start_ps = (longint'($realtime * 1000.0) + 2 * PCLK_PS) / common_ps * common_ps + common_ps;
    u_apb.restart(real'(start_ps + PCLK_PS / 2) / 1000.0);
    #(real'(start_ps) / 1000.0 - $realtime);
    #0.1;
    start_bench();
    #0.9;
  endtask

  initial begin
    string list;
    seed = $urandom;
    if (seed == 0) seed = 1;
    start_bench();
    if (!$value$plusargs("test=%s", list)) list = "workload";
    split_tests(list);
    tests_listed = tests.size();
    #1;
    foreach (tests[i]) begin
      if (i > 0) restart_between_tests();
      test_name = tests[i];
      run = new(tbi);
      run.main();
    end
    finish_run();
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run %s did not end within %0d cycles", test_name, WATCHDOG_CYCLES));
      finish_run();
    end
  end

endmodule
