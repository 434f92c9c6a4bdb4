`timescale 1ns/1ps
module domain_off_replay_tb;

  localparam int IN_BITS = 1122;
  localparam int OUT_BITS = 1140;
  localparam int APB_BITS = 35;
  localparam int LANES = 8;
  localparam int PRINT_LIMIT = 20;
  localparam int CLAMP_BITS = 334;           // clamped output bits of one partition, scan_out included

  // CLOCKS
  // The same waveforms as in the recording run.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.444 clk = ~clk;
  always #2.0 pclk = ~pclk;

  // RECORDED INPUTS
  logic [IN_BITS-1:0] in_vec;
  logic               vdd_sw;
  logic               rst_n;
  logic               presetn;
  logic               apb_psel;
  logic               apb_penable;
  logic               apb_pwrite;
  logic [11:0]        apb_paddr;
  logic [31:0]        apb_pwdata;
  logic [7:0]         cl_tx_valid;
  logic [527:0]       cl_tx_data;
  logic [3:0]         rx_valid;
  logic [3:0]         tx_ready;
  logic [131:0]       rx_data [4];

  assign {vdd_sw, rst_n, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, cl_tx_valid, cl_tx_data,
          rx_valid, tx_ready, rx_data[3], rx_data[2], rx_data[1], rx_data[0]} = in_vec;

  // OUTPUTS
  wire [OUT_BITS-1:0] out_vec;
  wire [APB_BITS-1:0] apb_vec;
  wire                apb_irq;
  wire                apb_pslverr;
  wire                apb_pready;
  wire [31:0]         apb_prdata;
  wire [7:0]          cl_tx_req;
  wire [31:0]         cl_tx_req_client;
  wire [7:0]          cl_rx_valid;
  wire [31:0]         cl_rx_client;
  wire [527:0]        cl_rx_data;
  wire [3:0]          tx_valid;
  wire [131:0]        tx_data [4];
  wire [39:0]         scan_out;

  assign out_vec = {cl_tx_req, cl_tx_req_client, cl_rx_valid, cl_rx_client, cl_rx_data, tx_valid,
                    tx_data[3], tx_data[2], tx_data[1], tx_data[0]};
  assign apb_vec = {apb_irq, apb_pslverr, apb_pready, apb_prdata};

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

  // PROBES
  // Every clamp gate output and every top flop output, from the netlist.
  `include "probes.svh"

  // INPUT REPLAY
  // A change recorded at time t is applied 1 ps later. Inputs that the
  // recording bench drove from a clock edge changed after that edge there, so
  // they must here as well.
  string record_dir;
  string result_dir;
  int in_file;
  int out_file;
  int apb_file;
  bit inputs_done = 1'b0;
  int stop_cycle = 0;

  initial begin
    longint unsigned at;
    logic [IN_BITS-1:0] value;
    if (!$value$plusargs("record=%s", record_dir)) record_dir = ".";
    if (!$value$plusargs("out=%s", result_dir)) result_dir = record_dir;
    void'($value$plusargs("stop_cycle=%d", stop_cycle));
    in_file = $fopen({record_dir, "/inputs.txt"}, "r");
    out_file = $fopen({record_dir, "/outputs.txt"}, "r");
    apb_file = $fopen({record_dir, "/apb.txt"}, "r");
    if (in_file == 0 || out_file == 0 || apb_file == 0) begin
      $display("DOMAIN-OFF FAIL: recording not found in %s", record_dir);
      $finish;
    end
    in_vec = '0;
    while ($fscanf(in_file, "%d %h\n", at, value) == 2) begin
      #((at + 1) / 1000.0 - $realtime);
      in_vec = value;
    end
    inputs_done = 1'b1;
  end

  // CHECKS
  int cycle = 0;
  int errors = 0;
  int mismatches = 0;
  int clamp_x_cycles = 0;
  int flop_x_cycles = 0;
  int flop_x_worst = 0;
  int checked_cycles = 0;
  longint unsigned rx_blocks = 0;
  longint unsigned tx_requests = 0;
  longint unsigned tx_pairs = 0;
  longint unsigned apb_responses = 0;
  bit after_reset = 1'b0;
  bit reset_seen = 1'b0;
  bit off_seen = 1'b0;
  int off_cycle = -1;
  int all_known_cycle = -1;
  logic [FLOP_COUNT-1:0] flop_known = '0;
  logic [FLOP_COUNT-1:0] flop_known_at_off = '0;
  logic [FLOP_COUNT-1:0] lost;

  function automatic bit differs(input logic [255:0] actual, input logic [255:0] expected, input int width);
    for (int i = 0; i < width; i++) begin
      if (actual[i] !== expected[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic mismatch(input string name, input logic [255:0] actual, input logic [255:0] expected);
    mismatches++;
    if (mismatches <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s is %0h, the recording has %0h", cycle, name, actual, expected);
  endtask

  always @(negedge clk) begin
    longint unsigned at;
    logic [OUT_BITS-1:0] expected;
    logic [OUT_BITS-1:0] actual;
    int unknown;
    cycle++;
    actual = out_vec;

    if (rst_n === 1'b0) reset_seen = 1'b1;
    if (reset_seen && rst_n === 1'b1) after_reset = 1'b1;
    if (vdd_sw === 1'b0 && !off_seen) begin
      off_seen = 1'b1;
      off_cycle = cycle;
    end

    if ($fscanf(out_file, "%d %h\n", at, expected) != 2) begin
      if (inputs_done) begin
        finish_run();
      end else begin
        errors++;
        $display("ERROR cycle %0d: the recorded outputs end before the inputs", cycle);
        finish_run();
      end
    end else if (after_reset) begin
      checked_cycles++;
      if (at != longint'($realtime * 1000.0)) begin
        errors++;
        $display("ERROR cycle %0d: recorded sample at %0d ps, replay at %0.3f ns", cycle, at, $realtime);
        finish_run();
      end

      // CONTROL OUTPUTS, EVERY CYCLE
      if (differs(actual[1139:1132], expected[1139:1132], 8)) mismatch("cl_tx_req", actual[1139:1132], expected[1139:1132]);
      if (differs(actual[1099:1092], expected[1099:1092], 8)) mismatch("cl_rx_valid", actual[1099:1092], expected[1099:1092]);
      if (differs(actual[531:528], expected[531:528], 4)) mismatch("phy0..3_tx_valid", actual[531:528], expected[531:528]);

      // DATA WHERE ITS VALID MARKS IT
      for (int l = 0; l < LANES; l++) begin
        if (expected[1132 + l]) begin
          tx_requests++;
          if (differs(actual[1100 + 4 * l +: 4], expected[1100 + 4 * l +: 4], 4))
            mismatch($sformatf("cl_tx_req_client lane %0d", l), actual[1100 + 4 * l +: 4], expected[1100 + 4 * l +: 4]);
        end
        if (expected[1092 + l]) begin
          rx_blocks++;
          if (differs({actual[1060 + 4 * l +: 4], actual[532 + 66 * l +: 66]},
                      {expected[1060 + 4 * l +: 4], expected[532 + 66 * l +: 66]}, 70))
            mismatch($sformatf("cl_rx lane %0d", l), {actual[1060 + 4 * l +: 4], actual[532 + 66 * l +: 66]},
                     {expected[1060 + 4 * l +: 4], expected[532 + 66 * l +: 66]});
        end
      end
      for (int n = 0; n < 4; n++) begin
        if (expected[528 + n]) begin
          tx_pairs++;
          if (differs(actual[132 * n +: 132], expected[132 * n +: 132], 132))
            mismatch($sformatf("phy%0d_tx_data", n), actual[132 * n +: 132], expected[132 * n +: 132]);
        end
      end
      // CLAMP OUTPUTS
      if ($isunknown(clamp_out)) begin
        clamp_x_cycles++;
        for (int i = 0; i < CLAMP_COUNT; i++) begin
          if ($isunknown(clamp_out[i]) && clamp_x_cycles <= 3)
            $display("ERROR cycle %0d: clamp output %s is unknown", cycle, clamp_names[i]);
        end
      end

      // TOP FLOPS
      // A flop without reset holds the unknown of power-up until it is first
      // loaded, so a flop is judged from the cycle it is first known on.
      lost = (flop_out ^ flop_out) & flop_known;
      if ($isunknown(lost)) begin
        flop_x_cycles++;
        unknown = 0;
        for (int i = 0; i < FLOP_COUNT; i++) begin
          if ($isunknown(lost[i])) begin
            unknown++;
            if (flop_x_cycles <= 3 && unknown <= PRINT_LIMIT)
              $display("ERROR cycle %0d: flop %s is unknown again", cycle, flop_names[i]);
          end
        end
        if (unknown > flop_x_worst) flop_x_worst = unknown;
        if (flop_x_cycles <= 3) $display("ERROR cycle %0d: %0d top flops unknown again", cycle, unknown);
      end
      if (flop_known !== '1) begin
        for (int i = 0; i < FLOP_COUNT; i++) begin
          if (!flop_known[i] && !$isunknown(flop_out[i])) flop_known[i] = 1'b1;
        end
        if (flop_known === '1) all_known_cycle = cycle;
      end
      if (cycle == off_cycle) flop_known_at_off = flop_known;
    end
    if (cycle % 2000 == 0) begin
      $display("cycle %0d", cycle);
      $fflush();
    end
    if (cycle == stop_cycle) finish_run();
  end

  // APB OUTPUTS
  always @(negedge pclk) begin
    longint unsigned at;
    logic [APB_BITS-1:0] expected;
    logic [APB_BITS-1:0] actual;
    actual = apb_vec;
    if ($fscanf(apb_file, "%d %h\n", at, expected) == 2 && after_reset) begin
      if (differs(actual[34:32], expected[34:32], 3)) mismatch("apb_irq, apb_pslverr, apb_pready", actual[34:32], expected[34:32]);
      if (expected[32]) begin
        apb_responses++;
        if (differs(actual[31:0], expected[31:0], 32)) mismatch("apb_prdata", actual[31:0], expected[31:0]);
      end
    end
  end

  // END
  // Flops never known in the run are listed once per register, with the
  // count known before VDD_SW went off for comparison.
  task automatic report_never_known();
    int count;
    int file;
    count = 0;
    file = $fopen({result_dir, "/never_known.txt"}, "w");
    for (int i = 0; i < FLOP_COUNT; i++) begin
      if (!flop_known[i]) begin
        count++;
        $fdisplay(file, "%s", flop_names[i]);
      end
    end
    $fclose(file);
    $display("top flops known when VDD_SW went off %0d, by the end %0d, never known %0d (listed in never_known.txt), all known from cycle %0d",
             count_ones(flop_known_at_off), count_ones(flop_known), count, all_known_cycle);
  endtask

  function automatic int count_ones(input logic [FLOP_COUNT-1:0] value);
    int count;
    count = 0;
    for (int i = 0; i < FLOP_COUNT; i++) count += value[i] === 1'b1;
    return count;
  endfunction

  task automatic finish_run();
    $display("replayed %0d cycles, %0d checked after reset, VDD_SW off from cycle %0d", cycle, checked_cycles, off_cycle);
    $display("probed every checked cycle: %0d clamp outputs, %0d top flops", CLAMP_COUNT, FLOP_COUNT);
    $display("cycles with an unknown clamp output %0d, with a top flop unknown again %0d (at most %0d flops at once)",
             clamp_x_cycles, flop_x_cycles, flop_x_worst);
    report_never_known();
    $display("traffic compared with the recording: %0d client blocks received, %0d transmit requests, %0d PCS pairs sent, %0d APB responses; %0d mismatches",
             rx_blocks, tx_requests, tx_pairs, apb_responses, mismatches);
    if (CLAMP_COUNT != 2 * CLAMP_BITS) begin
      errors++;
      $display("ERROR the netlist holds %0d clamp gates, %0d expected", CLAMP_COUNT, 2 * CLAMP_BITS);
    end
    if (!off_seen) begin
      errors++;
      $display("ERROR VDD_SW was never switched off");
    end
    if (rx_blocks == 0 || tx_pairs == 0) begin
      errors++;
      $display("ERROR no traffic was compared");
    end
    if (errors == 0 && mismatches == 0 && clamp_x_cycles == 0 && flop_x_cycles == 0) $display("DOMAIN-OFF PASS");
    else $display("DOMAIN-OFF FAIL");
    $finish;
  endtask

endmodule
