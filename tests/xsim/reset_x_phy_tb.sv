`timescale 1ns/1ps
module reset_x_phy_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;

  always #0.444 clk = ~clk;

  // PORTS
  logic         rst_n = 1'b0;
  wire          phy_tx_valid;
  wire  [131:0] phy_tx_data;
  wire  [1:0]   xb_rx_valid;
  wire  [7:0]   xb_rx_client;
  wire  [131:0] xb_rx_data;
  wire  [1:0]   xb_tx_req;
  wire  [7:0]   xb_tx_req_client;
  wire          grp_rx_avail;
  wire          grp_rx_mark;
  wire  [1:0]   grp_rx_c;
  wire          grp_rx_fault;
  wire          oh_rx_c;
  wire          oh_rx_cr;
  wire          oh_rx_ca;
  wire          oh_rx_lock;
  wire  [31:0]  cfg_rdata;
  wire          cfg_ack;
  wire  [7:0]   scan_out;

  // The inputs hold what the top drives with no traffic and no access.
  flexe_phy dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .phy_id           (2'd0),
    .oh_spacing       (10'd1023),
    .phy_rx_valid     (1'b0),
    .phy_rx_data      (132'h0),
    .phy_tx_ready     (1'b0),
    .phy_tx_valid     (phy_tx_valid),
    .phy_tx_data      (phy_tx_data),
    .xb_rx_valid      (xb_rx_valid),
    .xb_rx_client     (xb_rx_client),
    .xb_rx_data       (xb_rx_data),
    .xb_tx_req        (xb_tx_req),
    .xb_tx_req_client (xb_tx_req_client),
    .xb_tx_valid      (2'b00),
    .xb_tx_client     (8'h0),
    .xb_tx_data       (132'h0),
    .grp_rx_avail     (grp_rx_avail),
    .grp_rx_mark      (grp_rx_mark),
    .grp_rx_c         (grp_rx_c),
    .grp_rx_fault     (grp_rx_fault),
    .grp_rx_go        (1'b0),
    .grp_rx_rd        (1'b0),
    .grp_tx_adv       (1'b0),
    .grp_tx_sync      (1'b0),
    .pg_rx_sel        (3'b000),
    .pg_tx_sel        (3'b000),
    .oh_tx_cr         (1'b0),
    .oh_tx_ca         (1'b0),
    .oh_rx_c          (oh_rx_c),
    .oh_rx_cr         (oh_rx_cr),
    .oh_rx_ca         (oh_rx_ca),
    .oh_rx_lock       (oh_rx_lock),
    .cfg_sel          (1'b0),
    .cfg_we           (1'b0),
    .cfg_addr         (8'h0),
    .cfg_wdata        (32'h0),
    .cfg_rdata        (cfg_rdata),
    .cfg_ack          (cfg_ack),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h0),
    .scan_out         (scan_out)
  );

  // CHECKS
  // grp_rx_c counts as control because the top reads its C-valid bit
  // without the mark in the parity test of the group start.
  int errors = 0;
  int samples = 0;
  int cycle = 0;
  bit released = 1'b0;

  task automatic report(input string name, input logic [255:0] value, input int width);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s = %0d'b%0b is not known", cycle, name, width, value);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (released) begin
      samples++;
      if ($isunknown(phy_tx_valid)) report("phy_tx_valid", phy_tx_valid, 1);
      if ($isunknown(xb_rx_valid)) report("xb_rx_valid", xb_rx_valid, 2);
      if ($isunknown(xb_tx_req)) report("xb_tx_req", xb_tx_req, 2);
      if ($isunknown({grp_rx_avail, grp_rx_mark, grp_rx_c, grp_rx_fault}))
        report("grp_rx_avail, grp_rx_mark, grp_rx_c, grp_rx_fault", {grp_rx_avail, grp_rx_mark, grp_rx_c, grp_rx_fault}, 5);
      if ($isunknown({oh_rx_c, oh_rx_cr, oh_rx_ca, oh_rx_lock}))
        report("oh_rx_c, oh_rx_cr, oh_rx_ca, oh_rx_lock", {oh_rx_c, oh_rx_cr, oh_rx_ca, oh_rx_lock}, 4);
      if ($isunknown(cfg_ack)) report("cfg_ack", cfg_ack, 1);
      if ($isunknown(scan_out)) report("scan_out", scan_out, 8);

      // DATA, ONLY WHERE ITS VALID MARKS IT
      if (phy_tx_valid === 1'b1 && $isunknown(phy_tx_data)) report("phy_tx_data", phy_tx_data, 132);
      for (int l = 0; l < 2; l++) begin
        if (xb_rx_valid[l] === 1'b1 && $isunknown({xb_rx_client[4*l +: 4], xb_rx_data[66*l +: 66]}))
          report($sformatf("xb_rx lane %0d", l), {xb_rx_client[4*l +: 4], xb_rx_data[66*l +: 66]}, 70);
        if (xb_tx_req[l] === 1'b1 && $isunknown(xb_tx_req_client[4*l +: 4]))
          report($sformatf("xb_tx_req_client lane %0d", l), xb_tx_req_client[4*l +: 4], 4);
      end
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) report("cfg_rdata", cfg_rdata, 32);
    end
  end

  int data_x_bits;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(negedge clk);
    released = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);
    data_x_bits = 0;
    for (int i = 0; i < 132; i++) data_x_bits += $isunknown(phy_tx_data[i]) + $isunknown(xb_rx_data[i]);
    for (int i = 0; i < 8; i++) data_x_bits += $isunknown(xb_rx_client[i]) + $isunknown(xb_tx_req_client[i]);
    for (int i = 0; i < 32; i++) data_x_bits += $isunknown(cfg_rdata[i]);
    $display("checked %0d cycles after a reset of %0d cycles, %0d unknown data bits left where no valid marks them",
             samples, RESET_CYCLES, data_x_bits);
    if (errors == 0) $display("RESET-X PASS flexe_phy");
    else $display("RESET-X FAIL flexe_phy, %0d errors", errors);
    $finish;
  end

endmodule
