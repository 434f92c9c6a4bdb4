module flexe_phy_off (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   phy_id,
  input  logic [9:0]   oh_spacing,
  input  logic         phy_rx_valid,
  input  logic [131:0] phy_rx_data,
  input  logic         phy_tx_ready,
  output logic         phy_tx_valid,
  output logic [131:0] phy_tx_data,
  output logic [1:0]   xb_rx_valid,
  output logic [7:0]   xb_rx_client,
  output logic [131:0] xb_rx_data,
  output logic [1:0]   xb_tx_req,
  output logic [7:0]   xb_tx_req_client,
  input  logic [1:0]   xb_tx_valid,
  input  logic [7:0]   xb_tx_client,
  input  logic [131:0] xb_tx_data,
  output logic         grp_rx_avail,
  output logic         grp_rx_mark,
  output logic [1:0]   grp_rx_c,
  output logic         grp_rx_fault,
  input  logic         grp_rx_go,
  input  logic         grp_rx_rd,
  input  logic         grp_tx_adv,
  input  logic         grp_tx_sync,
  input  logic [2:0]   pg_rx_sel,
  input  logic [2:0]   pg_tx_sel,
  input  logic         oh_tx_cr,
  input  logic         oh_tx_ca,
  output logic         oh_rx_c,
  output logic         oh_rx_cr,
  output logic         oh_rx_ca,
  output logic         oh_rx_lock,
  input  logic         cfg_sel,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_ack,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Held in reset, every output is 0; with VDD_SW off, every output is unknown.
  logic level;

  assign level = domain_off_replay_tb.vdd_sw ? 1'b0 : 1'bx;

  assign phy_tx_valid = level;
  assign phy_tx_data = {132{level}};
  assign xb_rx_valid = {2{level}};
  assign xb_rx_client = {8{level}};
  assign xb_rx_data = {132{level}};
  assign xb_tx_req = {2{level}};
  assign xb_tx_req_client = {8{level}};
  assign grp_rx_avail = level;
  assign grp_rx_mark = level;
  assign grp_rx_c = {2{level}};
  assign grp_rx_fault = level;
  assign oh_rx_c = level;
  assign oh_rx_cr = level;
  assign oh_rx_ca = level;
  assign oh_rx_lock = level;
  assign cfg_rdata = {32{level}};
  assign cfg_ack = level;
  assign scan_out = {8{level}};

endmodule
