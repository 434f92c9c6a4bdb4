`timescale 1ns/1ps
module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int QUIET_CYCLES = 6;           // from rst_n low until no output may be valid
  localparam int CHECK_CYCLES = 400;
  localparam int LANES = 8;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.444 clk = ~clk;
  always #2.0 pclk = ~pclk;

  // PORTS
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         rx_valid [4];
  logic [131:0] rx_data [4];
  logic         tx_ready [4];
  wire          tx_valid [4];
  wire  [131:0] tx_data [4];
  wire  [7:0]   cl_rx_valid;
  wire  [31:0]  cl_rx_client;
  wire  [527:0] cl_rx_data;
  wire  [7:0]   cl_tx_req;
  wire  [31:0]  cl_tx_req_client;
  logic [7:0]   cl_tx_valid = '0;
  logic [527:0] cl_tx_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  wire  [39:0]  scan_out;

  initial begin
    for (int n = 0; n < 4; n++) begin
      rx_valid[n] = 1'b0;
      rx_data[n] = '0;
      tx_ready[n] = 1'b0;
    end
  end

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

  // CHECKS
  // Outputs are sampled on the falling clk edge, half a cycle clear of every
  // register update. The data buses (phyN_tx_data, cl_rx_client, cl_rx_data,
  // cl_tx_req_client, apb_prdata) are read by the far side only where a valid,
  // request or pready marks them, so they are judged only there.
  int errors = 0;
  int samples = 0;
  int samples_released = 0;
  int data_x_bits [6];
  int cycle = 0;
  bit quiet = 1'b0;
  bit released = 1'b0;

  task automatic report(input string name, input logic [1023:0] value, input int width);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s = %0d'b%0b is not known", cycle, name, width, value[255:0]);
    end
  endtask

  function automatic int count_x(input logic [527:0] value, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (quiet) begin
      samples++;
      if (released) samples_released++;

      // PCS PORTS
      for (int n = 0; n < 4; n++) begin
        if ($isunknown(tx_valid[n])) report($sformatf("phy%0d_tx_valid", n), tx_valid[n], 1);
        else if (tx_valid[n] && $isunknown(tx_data[n])) report($sformatf("phy%0d_tx_data", n), tx_data[n], 132);
        if (!released && tx_valid[n] === 1'b1) begin
          errors++;
          $display("ERROR cycle %0d: phy%0d_tx_valid during the core reset", cycle, n);
        end
      end

      // CLIENT BUS
      if ($isunknown(cl_rx_valid)) report("cl_rx_valid", cl_rx_valid, 8);
      if ($isunknown(cl_tx_req)) report("cl_tx_req", cl_tx_req, 8);
      for (int l = 0; l < LANES; l++) begin
        if (cl_rx_valid[l] === 1'b1 && $isunknown({cl_rx_client[4*l +: 4], cl_rx_data[66*l +: 66]}))
          report($sformatf("cl_rx lane %0d", l), {cl_rx_client[4*l +: 4], cl_rx_data[66*l +: 66]}, 70);
        if (cl_tx_req[l] === 1'b1 && $isunknown(cl_tx_req_client[4*l +: 4]))
          report($sformatf("cl_tx_req_client lane %0d", l), cl_tx_req_client[4*l +: 4], 4);
      end
      if (!released && (cl_rx_valid !== 8'h0 || cl_tx_req !== 8'h0)) begin
        errors++;
        $display("ERROR cycle %0d: client bus valid during the core reset", cycle);
      end

      // APB AND TEST
      if (released) begin
        if ($isunknown({apb_pready, apb_pslverr, apb_irq})) report("apb_pready, apb_pslverr, apb_irq",
                                                               {apb_pready, apb_pslverr, apb_irq}, 3);
        if (apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata)) report("apb_prdata", apb_prdata, 32);
      end
      if ($isunknown(scan_out)) report("scan_out", scan_out, 40);

      // DATA BUSES, COUNTED ONLY
      for (int n = 0; n < 4; n++) data_x_bits[n] = count_x(tx_data[n], 132);
      data_x_bits[4] = count_x(cl_rx_data, 528) + count_x(cl_rx_client, 32) + count_x(cl_tx_req_client, 32);
      data_x_bits[5] = count_x(apb_prdata, 32);
    end
  end

  // APB TRANSFER
  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected);
    @(posedge pclk);
    #0.2;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #0.2;
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1 && cycle < 100000);
    if (apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
      errors++;
      $display("ERROR: APB read %h gives %h, error %b; %h expected", address, apb_prdata, apb_pslverr, expected);
    end
    #0.2;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // RESET
  // Both resets are held for exactly their minimum lengths from time 0, with
  // every flop and memory word still unknown.
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #0.1;
        presetn = 1'b1;
      end
      begin
        repeat (QUIET_CYCLES) @(posedge clk);
        quiet = 1'b1;
      end
    join
    @(negedge clk);
    released = 1'b1;
    $display("resets released at %0.3f ns, core reset %0d clk cycles, APB reset %0d pclk cycles",
             $realtime, CORE_RESET_CYCLES, APB_RESET_CYCLES);
    repeat (CHECK_CYCLES) @(negedge clk);

    // The reset values are read back once the check window is over.
    apb_read(12'h000, 32'h464C5845);
    apb_read(12'h004, 32'h03FF0001);
    repeat (8) @(negedge clk);

    $display("checked %0d cycles, %0d of them after release", samples, samples_released);
    $display("unknown bits where no valid marks them: phy0..3_tx_data %0d %0d %0d %0d, client bus %0d, apb_prdata %0d",
             data_x_bits[0], data_x_bits[1], data_x_bits[2], data_x_bits[3], data_x_bits[4], data_x_bits[5]);
    if (errors == 0) $display("RESET-X PASS flexe_shim");
    else $display("RESET-X FAIL flexe_shim, %0d errors", errors);
    $finish;
  end

endmodule
