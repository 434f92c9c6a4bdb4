module flexe_tb;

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

  flexe_shim dut (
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
    .scan_out         (scan_out)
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
  bench_run run;

  initial begin
    cycle = 0;
    error_count = 0;
    spacing = 1023;
    loss_ok = 0;
    steady = 0;
    wire_checks = 0;
    bus_checks = 0;
    latency_on = 0;
    hold_idle_data = 0;
    outputs_checked = 0;
    vdd_sw_off = 0;
    power_checks = 0;
    leave_cycle = 0;
    tx_ready_on = 0;
    window_start = '1;
    window_end = '1;
    tx_window_blocks = 0;
    rx_window_overhead = 0;
    rx_window_delivered = 0;
    requests = 0;
    deliveries = 0;
    apb_pending = 0;
    apb_abort = 0;
    apb_last_wait = 0;
    apb_transfers = 0;
    for (int c = 0; c < CLIENTS; c++) rx_count[c] = 0;
    for (int n = 0; n < PHYS; n++) begin
      rx_phase[n] = 9 * n;
      max_latency[n] = 0;
      worst_latency[n] = 0;
      worst_seen[n] = 0;
      latency_samples[n] = 0;
      frame_cycle[n] = 0;
      frame_fields[n] = '0;
      frame_seen[n] = 0;
      lag[n] = 0;
      drift[n] = 0;
      ready_random[n] = 0;
      tx_check[n] = 0;
      link_off[n] = 0;
      phy_off[n] = 0;
      pairs_sent[n] = 0;
      pairs_received[n] = 0;
      rx_hold[n] = 0;
      rx_extra[n] = 0;
      rx_withheld[n] = 0;
      rx_release_at[n] = -1;
      rx_data_given[n] = 0;
    end
    for (int page = 0; page < 2; page++) begin
      copy_known[page] = 0;
      for (int s = 0; s < SLOTS; s++) copy_tx[page][s] = '0;
    end
    tx_order = new("transmit request", 1);
    rx_order = new("receive", 0);
    far_model = new();
    ready_pace = 0;
    ready_history = '0;
    reset_cycles = 0;
    tbi.rst_n = 0;
    tbi.presetn = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    #1;
    run = new(tbi);
    run.main();
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run %s did not end within %0d cycles", test_name, WATCHDOG_CYCLES));
      finish_run();
    end
  end

endmodule
