// Clamps on every used output of one VDD_SW partition.
module iso_clamp (
  input  logic         pcs_enable,     // clamps of the PCS ports
  input  logic         band_enable,    // the other clamps
  input  logic         test_mode,

  // PARTITION SIDE
  input  logic         phy_tx_valid,
  input  logic [131:0] phy_tx_data,
  input  logic [1:0]   xb_rx_valid,
  input  logic [7:0]   xb_rx_client,
  input  logic [131:0] xb_rx_data,
  input  logic [1:0]   xb_tx_req,
  input  logic [7:0]   xb_tx_req_client,
  input  logic         grp_rx_avail,
  input  logic         grp_rx_mark,
  input  logic [1:0]   grp_rx_c,
  input  logic         grp_rx_fault,
  input  logic         oh_rx_cr,
  input  logic         oh_rx_ca,
  input  logic         oh_rx_lock,
  input  logic [31:0]  cfg_rdata,
  input  logic         cfg_ack,
  input  logic [7:0]   scan_out,

  // ALWAYS-ON SIDE
  output logic         clamp_phy_tx_valid,
  output logic [131:0] clamp_phy_tx_data,
  output logic [1:0]   clamp_xb_rx_valid,
  output logic [7:0]   clamp_xb_rx_client,
  output logic [131:0] clamp_xb_rx_data,
  output logic [1:0]   clamp_xb_tx_req,
  output logic [7:0]   clamp_xb_tx_req_client,
  output logic         clamp_grp_rx_avail,
  output logic         clamp_grp_rx_mark,
  output logic [1:0]   clamp_grp_rx_c,
  output logic         clamp_grp_rx_fault,
  output logic         clamp_oh_rx_cr,
  output logic         clamp_oh_rx_ca,
  output logic         clamp_oh_rx_lock,
  output logic [31:0]  clamp_cfg_rdata,
  output logic         clamp_cfg_ack,
  output logic [7:0]   clamp_scan_out
);

  logic pass_pcs;
  logic pass;

  // Scan shift runs with VDD_SW on, so test_mode opens the clamps whatever
  // the enable registers hold after shifting.
  assign pass_pcs = ~pcs_enable | test_mode;
  assign pass = ~band_enable | test_mode;

  // PCS PORTS
  iso_cell #(.WIDTH(1)) u_phy_tx_valid (.data_in(phy_tx_valid), .pass(pass_pcs), .data_out(clamp_phy_tx_valid));
  iso_cell #(.WIDTH(132)) u_phy_tx_data (.data_in(phy_tx_data), .pass(pass_pcs), .data_out(clamp_phy_tx_data));

  // CROSSBAR
  iso_cell #(.WIDTH(2)) u_xb_rx_valid (.data_in(xb_rx_valid), .pass(pass), .data_out(clamp_xb_rx_valid));
  iso_cell #(.WIDTH(8)) u_xb_rx_client (.data_in(xb_rx_client), .pass(pass), .data_out(clamp_xb_rx_client));
  iso_cell #(.WIDTH(132)) u_xb_rx_data (.data_in(xb_rx_data), .pass(pass), .data_out(clamp_xb_rx_data));
  iso_cell #(.WIDTH(2)) u_xb_tx_req (.data_in(xb_tx_req), .pass(pass), .data_out(clamp_xb_tx_req));
  iso_cell #(.WIDTH(8)) u_xb_tx_req_client (.data_in(xb_tx_req_client), .pass(pass), .data_out(clamp_xb_tx_req_client));

  // GROUP TIMING AND OVERHEAD
  iso_cell #(.WIDTH(1)) u_grp_rx_avail (.data_in(grp_rx_avail), .pass(pass), .data_out(clamp_grp_rx_avail));
  iso_cell #(.WIDTH(1)) u_grp_rx_mark (.data_in(grp_rx_mark), .pass(pass), .data_out(clamp_grp_rx_mark));
  iso_cell #(.WIDTH(2)) u_grp_rx_c (.data_in(grp_rx_c), .pass(pass), .data_out(clamp_grp_rx_c));
  iso_cell #(.WIDTH(1)) u_grp_rx_fault (.data_in(grp_rx_fault), .pass(pass), .data_out(clamp_grp_rx_fault));
  iso_cell #(.WIDTH(1)) u_oh_rx_cr (.data_in(oh_rx_cr), .pass(pass), .data_out(clamp_oh_rx_cr));
  iso_cell #(.WIDTH(1)) u_oh_rx_ca (.data_in(oh_rx_ca), .pass(pass), .data_out(clamp_oh_rx_ca));
  iso_cell #(.WIDTH(1)) u_oh_rx_lock (.data_in(oh_rx_lock), .pass(pass), .data_out(clamp_oh_rx_lock));

  // REGISTER BUS AND SCAN
  iso_cell #(.WIDTH(32)) u_cfg_rdata (.data_in(cfg_rdata), .pass(pass), .data_out(clamp_cfg_rdata));
  iso_cell #(.WIDTH(1)) u_cfg_ack (.data_in(cfg_ack), .pass(pass), .data_out(clamp_cfg_ack));
  iso_cell #(.WIDTH(8)) u_scan_out (.data_in(scan_out), .pass(pass), .data_out(clamp_scan_out));

endmodule
