// Written by tests/phy_bench/make_upset_bench.py from rtl/top/flexe_shim.sv; edit the source or the script, not this file.
module flexe_shim_upset
  import flexe_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              pclk,
  input  logic                              presetn,

  // PHY 0
  input  logic                              phy0_rx_valid,
  input  logic [PAIR_BITS-1:0]              phy0_rx_data,
  input  logic                              phy0_tx_ready,
  output logic                              phy0_tx_valid,
  output logic [PAIR_BITS-1:0]              phy0_tx_data,

  // PHY 1
  input  logic                              phy1_rx_valid,
  input  logic [PAIR_BITS-1:0]              phy1_rx_data,
  input  logic                              phy1_tx_ready,
  output logic                              phy1_tx_valid,
  output logic [PAIR_BITS-1:0]              phy1_tx_data,

  // PHY 2
  input  logic                              phy2_rx_valid,
  input  logic [PAIR_BITS-1:0]              phy2_rx_data,
  input  logic                              phy2_tx_ready,
  output logic                              phy2_tx_valid,
  output logic [PAIR_BITS-1:0]              phy2_tx_data,

  // PHY 3
  input  logic                              phy3_rx_valid,
  input  logic [PAIR_BITS-1:0]              phy3_rx_data,
  input  logic                              phy3_tx_ready,
  output logic                              phy3_tx_valid,
  output logic [PAIR_BITS-1:0]              phy3_tx_data,

  // CLIENT BUS
  output logic [2*PHYS-1:0]                 cl_rx_valid,
  output logic [2*PHYS*CLIENT_BITS-1:0]     cl_rx_client,
  output logic [2*PHYS*BLOCK_BITS-1:0]      cl_rx_data,
  output logic [2*PHYS-1:0]                 cl_tx_req,
  output logic [2*PHYS*CLIENT_BITS-1:0]     cl_tx_req_client,
  input  logic [2*PHYS-1:0]                 cl_tx_valid,
  input  logic [2*PHYS*BLOCK_BITS-1:0]      cl_tx_data,

  // APB
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [11:0]                       apb_paddr,
  input  logic [31:0]                       apb_pwdata,
  output logic [31:0]                       apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr,
  output logic                              apb_irq,

  // TEST
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [8*(PHYS+1)-1:0]             scan_in,
  output logic [8*(PHYS+1)-1:0]             scan_out,

  // PHY 0 UPSETS
  input  logic [2:0]                        phy0_pg_rx_sel_flip,   // inverts copies on their way in
  input  logic                              phy0_grp_rx_rd_extra,  // ORed into grp_rx_rd
  output logic                              phy0_grp_rx_avail,
  output logic                              phy0_grp_rx_fault
);

  // RESETS
  logic                                core_rst_n;
  logic                                apb_rst_n;
  logic [PHYS-1:0]                     phy_rst_n;
  logic [PHYS-1:0]                     active;
  logic                                iso_enable;
  logic [1:0]                          pcs_enable;
  logic [1:0]                          band_enable;

  // PARTITION OUTPUTS, CLAMPED FOR PHYS 2 AND 3
  logic [PHYS-1:0][1:0]                xb_rx_valid;
  logic [PHYS-1:0][2*CLIENT_BITS-1:0]  xb_rx_client;
  logic [PHYS-1:0][PAIR_BITS-1:0]      xb_rx_data;
  logic [PHYS-1:0][1:0]                xb_tx_req;
  logic [PHYS-1:0][2*CLIENT_BITS-1:0]  xb_tx_req_client;
  logic [PHYS-1:0]                     grp_rx_avail;
  logic [PHYS-1:0]                     grp_rx_mark;
  logic [PHYS-1:0][1:0]                grp_rx_c;
  logic [PHYS-1:0]                     grp_rx_fault;
  logic [PHYS-1:0]                     oh_rx_cr;
  logic [PHYS-1:0]                     oh_rx_ca;
  logic [PHYS-1:0]                     oh_rx_lock;
  logic [PHYS-1:0][31:0]               cfg_rdata;
  logic [PHYS-1:0]                     cfg_ack;

  // PARTITION INPUTS
  logic [PHYS-1:0][1:0]                xb_tx_valid;
  logic [PHYS-1:0][2*CLIENT_BITS-1:0]  xb_tx_client;
  logic [PHYS-1:0][PAIR_BITS-1:0]      xb_tx_data;
  logic [PHYS-1:0]                     grp_rx_go;
  logic [PHYS-1:0]                     grp_rx_rd;
  logic                                grp_tx_adv;
  logic                                grp_tx_sync;
  logic [2:0]                          pg_rx_sel;
  logic [2:0]                          pg_tx_sel;
  logic                                oh_tx_cr;
  logic                                oh_tx_ca;
  logic [PHYS-1:0]                     cfg_sel;
  logic                                cfg_we;
  logic [7:0]                          cfg_addr;
  logic [31:0]                         cfg_wdata;
  logic [SPACING_BITS-1:0]             oh_spacing;

  // VDD_SW PARTITION OUTPUTS BEFORE THE CLAMPS
  logic                                raw2_phy_tx_valid;
  logic [PAIR_BITS-1:0]                raw2_phy_tx_data;
  logic [1:0]                          raw2_xb_rx_valid;
  logic [2*CLIENT_BITS-1:0]            raw2_xb_rx_client;
  logic [PAIR_BITS-1:0]                raw2_xb_rx_data;
  logic [1:0]                          raw2_xb_tx_req;
  logic [2*CLIENT_BITS-1:0]            raw2_xb_tx_req_client;
  logic                                raw2_grp_rx_avail;
  logic                                raw2_grp_rx_mark;
  logic [1:0]                          raw2_grp_rx_c;
  logic                                raw2_grp_rx_fault;
  logic                                raw2_oh_rx_cr;
  logic                                raw2_oh_rx_ca;
  logic                                raw2_oh_rx_lock;
  logic [31:0]                         raw2_cfg_rdata;
  logic                                raw2_cfg_ack;
  logic [7:0]                          raw2_scan_out;
  logic                                raw3_phy_tx_valid;
  logic [PAIR_BITS-1:0]                raw3_phy_tx_data;
  logic [1:0]                          raw3_xb_rx_valid;
  logic [2*CLIENT_BITS-1:0]            raw3_xb_rx_client;
  logic [PAIR_BITS-1:0]                raw3_xb_rx_data;
  logic [1:0]                          raw3_xb_tx_req;
  logic [2*CLIENT_BITS-1:0]            raw3_xb_tx_req_client;
  logic                                raw3_grp_rx_avail;
  logic                                raw3_grp_rx_mark;
  logic [1:0]                          raw3_grp_rx_c;
  logic                                raw3_grp_rx_fault;
  logic                                raw3_oh_rx_cr;
  logic                                raw3_oh_rx_ca;
  logic                                raw3_oh_rx_lock;
  logic [31:0]                         raw3_cfg_rdata;
  logic                                raw3_cfg_ack;
  logic [7:0]                          raw3_scan_out;

  // ALIGNMENT AND SWITCH
  logic                                rx_flip;
  logic                                rx_flip_page;
  logic                                aligned;
  logic                                align_lost;
  logic                                c_mismatch;
  logic                                rx_page;
  logic                                tx_page;
  logic                                switch_busy;
  logic [2:0]                          switch_state;
  logic [2:0]                          refuse_cause;
  logic                                event_done;
  logic                                event_refused;
  logic                                event_cancelled;
  logic                                event_rx_unarmed;
  logic                                switch_request;
  logic                                switch_cancel;
  logic                                mode_200g;

  // CALENDAR PAGE PORTS
  logic                                page_req;
  logic                                page_dir;
  logic                                page_page;
  logic [6:0]                          page_slot;
  logic                                page_grant;
  logic                                page_rvalid;
  logic [CLIENT_BITS+1:0]              page_word;
  logic                                cal_req;
  logic                                cal_write;
  logic                                cal_dir;
  logic                                cal_page;
  logic [6:0]                          cal_slot;
  logic                                cal_valid;
  logic [CLIENT_BITS-1:0]              cal_client;
  logic                                cal_done;
  logic [CLIENT_BITS+1:0]              cal_word;

  // REGISTER BUS CLIENTS
  logic                                part_req;
  logic [1:0]                          part_sel;
  logic [7:0]                          part_addr;
  logic                                part_done;
  logic                                bus_req;
  logic                                bus_we;
  logic [1:0]                          bus_part;
  logic [7:0]                          bus_addr;
  logic [31:0]                         bus_wdata;
  logic                                bus_done;
  logic [31:0]                         bus_rdata;
  logic                                bus_error;
  logic                                cfg_timeout;

  // TOP REGISTERS
  logic                                top_access;
  logic                                top_write;
  logic [5:0]                          top_offset;
  logic [31:0]                         top_wdata;
  logic                                top_valid;
  logic [31:0]                         top_rdata;
  logic                                top_error;
  logic                                core_irq;

  // APB HANDSHAKE
  logic                                apb_req;
  logic [11:2]                         apb_addr;
  logic                                apb_write;
  logic [31:0]                         apb_wdata;
  logic                                core_ack;
  logic                                core_idle;
  logic [31:0]                         core_rdata;
  logic                                core_error;

  // RESETS
  reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_async_n (presetn),
    .rst_sync_n  (apb_rst_n)
  );

  reset_ctrl u_reset_ctrl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .mode_200g   (mode_200g),
    .phy_rst_n   (phy_rst_n),
    .active      (active),
    .iso_enable  (iso_enable),
    .pcs_enable  (pcs_enable),
    .band_enable (band_enable)
  );

  // PARTITIONS
  flexe_phy u_phy0 (
    .clk              (clk),
    .rst_n            (phy_rst_n[0]),
    .phy_id           (2'd0),
    .oh_spacing       (oh_spacing),
    .phy_rx_valid     (phy0_rx_valid),
    .phy_rx_data      (phy0_rx_data),
    .phy_tx_ready     (phy0_tx_ready),
    .phy_tx_valid     (phy0_tx_valid),
    .phy_tx_data      (phy0_tx_data),
    .xb_rx_valid      (xb_rx_valid[0]),
    .xb_rx_client     (xb_rx_client[0]),
    .xb_rx_data       (xb_rx_data[0]),
    .xb_tx_req        (xb_tx_req[0]),
    .xb_tx_req_client (xb_tx_req_client[0]),
    .xb_tx_valid      (xb_tx_valid[0]),
    .xb_tx_client     (xb_tx_client[0]),
    .xb_tx_data       (xb_tx_data[0]),
    .grp_rx_avail     (grp_rx_avail[0]),
    .grp_rx_mark      (grp_rx_mark[0]),
    .grp_rx_c         (grp_rx_c[0]),
    .grp_rx_fault     (grp_rx_fault[0]),
    .grp_rx_go        (grp_rx_go[0]),
    .grp_rx_rd        (grp_rx_rd[0] | phy0_grp_rx_rd_extra),
    .grp_tx_adv       (grp_tx_adv),
    .grp_tx_sync      (grp_tx_sync),
    .pg_rx_sel        (pg_rx_sel ^ phy0_pg_rx_sel_flip),
    .pg_tx_sel        (pg_tx_sel),
    .oh_tx_cr         (oh_tx_cr),
    .oh_tx_ca         (oh_tx_ca),
    .oh_rx_c          (),
    .oh_rx_cr         (oh_rx_cr[0]),
    .oh_rx_ca         (oh_rx_ca[0]),
    .oh_rx_lock       (oh_rx_lock[0]),
    .cfg_sel          (cfg_sel[0]),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[0]),
    .cfg_ack          (cfg_ack[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  flexe_phy u_phy1 (
    .clk              (clk),
    .rst_n            (phy_rst_n[1]),
    .phy_id           (2'd1),
    .oh_spacing       (oh_spacing),
    .phy_rx_valid     (phy1_rx_valid),
    .phy_rx_data      (phy1_rx_data),
    .phy_tx_ready     (phy1_tx_ready),
    .phy_tx_valid     (phy1_tx_valid),
    .phy_tx_data      (phy1_tx_data),
    .xb_rx_valid      (xb_rx_valid[1]),
    .xb_rx_client     (xb_rx_client[1]),
    .xb_rx_data       (xb_rx_data[1]),
    .xb_tx_req        (xb_tx_req[1]),
    .xb_tx_req_client (xb_tx_req_client[1]),
    .xb_tx_valid      (xb_tx_valid[1]),
    .xb_tx_client     (xb_tx_client[1]),
    .xb_tx_data       (xb_tx_data[1]),
    .grp_rx_avail     (grp_rx_avail[1]),
    .grp_rx_mark      (grp_rx_mark[1]),
    .grp_rx_c         (grp_rx_c[1]),
    .grp_rx_fault     (grp_rx_fault[1]),
    .grp_rx_go        (grp_rx_go[1]),
    .grp_rx_rd        (grp_rx_rd[1]),
    .grp_tx_adv       (grp_tx_adv),
    .grp_tx_sync      (grp_tx_sync),
    .pg_rx_sel        (pg_rx_sel),
    .pg_tx_sel        (pg_tx_sel),
    .oh_tx_cr         (oh_tx_cr),
    .oh_tx_ca         (oh_tx_ca),
    .oh_rx_c          (),
    .oh_rx_cr         (oh_rx_cr[1]),
    .oh_rx_ca         (oh_rx_ca[1]),
    .oh_rx_lock       (oh_rx_lock[1]),
    .cfg_sel          (cfg_sel[1]),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[1]),
    .cfg_ack          (cfg_ack[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  flexe_phy u_phy2 (
    .clk              (clk),
    .rst_n            (phy_rst_n[2]),
    .phy_id           (2'd2),
    .oh_spacing       (oh_spacing),
    .phy_rx_valid     (phy2_rx_valid),
    .phy_rx_data      (phy2_rx_data),
    .phy_tx_ready     (phy2_tx_ready),
    .phy_tx_valid     (raw2_phy_tx_valid),
    .phy_tx_data      (raw2_phy_tx_data),
    .xb_rx_valid      (raw2_xb_rx_valid),
    .xb_rx_client     (raw2_xb_rx_client),
    .xb_rx_data       (raw2_xb_rx_data),
    .xb_tx_req        (raw2_xb_tx_req),
    .xb_tx_req_client (raw2_xb_tx_req_client),
    .xb_tx_valid      (xb_tx_valid[2]),
    .xb_tx_client     (xb_tx_client[2]),
    .xb_tx_data       (xb_tx_data[2]),
    .grp_rx_avail     (raw2_grp_rx_avail),
    .grp_rx_mark      (raw2_grp_rx_mark),
    .grp_rx_c         (raw2_grp_rx_c),
    .grp_rx_fault     (raw2_grp_rx_fault),
    .grp_rx_go        (grp_rx_go[2]),
    .grp_rx_rd        (grp_rx_rd[2]),
    .grp_tx_adv       (grp_tx_adv),
    .grp_tx_sync      (grp_tx_sync),
    .pg_rx_sel        (pg_rx_sel),
    .pg_tx_sel        (pg_tx_sel),
    .oh_tx_cr         (oh_tx_cr),
    .oh_tx_ca         (oh_tx_ca),
    .oh_rx_c          (),
    .oh_rx_cr         (raw2_oh_rx_cr),
    .oh_rx_ca         (raw2_oh_rx_ca),
    .oh_rx_lock       (raw2_oh_rx_lock),
    .cfg_sel          (cfg_sel[2]),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (raw2_cfg_rdata),
    .cfg_ack          (raw2_cfg_ack),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (raw2_scan_out)
  );

  flexe_phy u_phy3 (
    .clk              (clk),
    .rst_n            (phy_rst_n[3]),
    .phy_id           (2'd3),
    .oh_spacing       (oh_spacing),
    .phy_rx_valid     (phy3_rx_valid),
    .phy_rx_data      (phy3_rx_data),
    .phy_tx_ready     (phy3_tx_ready),
    .phy_tx_valid     (raw3_phy_tx_valid),
    .phy_tx_data      (raw3_phy_tx_data),
    .xb_rx_valid      (raw3_xb_rx_valid),
    .xb_rx_client     (raw3_xb_rx_client),
    .xb_rx_data       (raw3_xb_rx_data),
    .xb_tx_req        (raw3_xb_tx_req),
    .xb_tx_req_client (raw3_xb_tx_req_client),
    .xb_tx_valid      (xb_tx_valid[3]),
    .xb_tx_client     (xb_tx_client[3]),
    .xb_tx_data       (xb_tx_data[3]),
    .grp_rx_avail     (raw3_grp_rx_avail),
    .grp_rx_mark      (raw3_grp_rx_mark),
    .grp_rx_c         (raw3_grp_rx_c),
    .grp_rx_fault     (raw3_grp_rx_fault),
    .grp_rx_go        (grp_rx_go[3]),
    .grp_rx_rd        (grp_rx_rd[3]),
    .grp_tx_adv       (grp_tx_adv),
    .grp_tx_sync      (grp_tx_sync),
    .pg_rx_sel        (pg_rx_sel),
    .pg_tx_sel        (pg_tx_sel),
    .oh_tx_cr         (oh_tx_cr),
    .oh_tx_ca         (oh_tx_ca),
    .oh_rx_c          (),
    .oh_rx_cr         (raw3_oh_rx_cr),
    .oh_rx_ca         (raw3_oh_rx_ca),
    .oh_rx_lock       (raw3_oh_rx_lock),
    .cfg_sel          (cfg_sel[3]),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (raw3_cfg_rdata),
    .cfg_ack          (raw3_cfg_ack),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[39:32]),
    .scan_out         (raw3_scan_out)
  );

  // ISOLATION CLAMPS OF THE VDD_SW PARTITIONS
  iso_clamp u_clamp2 (
    .pcs_enable             (pcs_enable[0]),
    .band_enable            (band_enable[0]),
    .test_mode              (test_mode),
    .phy_tx_valid           (raw2_phy_tx_valid),
    .phy_tx_data            (raw2_phy_tx_data),
    .xb_rx_valid            (raw2_xb_rx_valid),
    .xb_rx_client           (raw2_xb_rx_client),
    .xb_rx_data             (raw2_xb_rx_data),
    .xb_tx_req              (raw2_xb_tx_req),
    .xb_tx_req_client       (raw2_xb_tx_req_client),
    .grp_rx_avail           (raw2_grp_rx_avail),
    .grp_rx_mark            (raw2_grp_rx_mark),
    .grp_rx_c               (raw2_grp_rx_c),
    .grp_rx_fault           (raw2_grp_rx_fault),
    .oh_rx_cr               (raw2_oh_rx_cr),
    .oh_rx_ca               (raw2_oh_rx_ca),
    .oh_rx_lock             (raw2_oh_rx_lock),
    .cfg_rdata              (raw2_cfg_rdata),
    .cfg_ack                (raw2_cfg_ack),
    .scan_out               (raw2_scan_out),
    .clamp_phy_tx_valid     (phy2_tx_valid),
    .clamp_phy_tx_data      (phy2_tx_data),
    .clamp_xb_rx_valid      (xb_rx_valid[2]),
    .clamp_xb_rx_client     (xb_rx_client[2]),
    .clamp_xb_rx_data       (xb_rx_data[2]),
    .clamp_xb_tx_req        (xb_tx_req[2]),
    .clamp_xb_tx_req_client (xb_tx_req_client[2]),
    .clamp_grp_rx_avail     (grp_rx_avail[2]),
    .clamp_grp_rx_mark      (grp_rx_mark[2]),
    .clamp_grp_rx_c         (grp_rx_c[2]),
    .clamp_grp_rx_fault     (grp_rx_fault[2]),
    .clamp_oh_rx_cr         (oh_rx_cr[2]),
    .clamp_oh_rx_ca         (oh_rx_ca[2]),
    .clamp_oh_rx_lock       (oh_rx_lock[2]),
    .clamp_cfg_rdata        (cfg_rdata[2]),
    .clamp_cfg_ack          (cfg_ack[2]),
    .clamp_scan_out         (scan_out[31:24])
  );

  iso_clamp u_clamp3 (
    .pcs_enable             (pcs_enable[1]),
    .band_enable            (band_enable[1]),
    .test_mode              (test_mode),
    .phy_tx_valid           (raw3_phy_tx_valid),
    .phy_tx_data            (raw3_phy_tx_data),
    .xb_rx_valid            (raw3_xb_rx_valid),
    .xb_rx_client           (raw3_xb_rx_client),
    .xb_rx_data             (raw3_xb_rx_data),
    .xb_tx_req              (raw3_xb_tx_req),
    .xb_tx_req_client       (raw3_xb_tx_req_client),
    .grp_rx_avail           (raw3_grp_rx_avail),
    .grp_rx_mark            (raw3_grp_rx_mark),
    .grp_rx_c               (raw3_grp_rx_c),
    .grp_rx_fault           (raw3_grp_rx_fault),
    .oh_rx_cr               (raw3_oh_rx_cr),
    .oh_rx_ca               (raw3_oh_rx_ca),
    .oh_rx_lock             (raw3_oh_rx_lock),
    .cfg_rdata              (raw3_cfg_rdata),
    .cfg_ack                (raw3_cfg_ack),
    .scan_out               (raw3_scan_out),
    .clamp_phy_tx_valid     (phy3_tx_valid),
    .clamp_phy_tx_data      (phy3_tx_data),
    .clamp_xb_rx_valid      (xb_rx_valid[3]),
    .clamp_xb_rx_client     (xb_rx_client[3]),
    .clamp_xb_rx_data       (xb_rx_data[3]),
    .clamp_xb_tx_req        (xb_tx_req[3]),
    .clamp_xb_tx_req_client (xb_tx_req_client[3]),
    .clamp_grp_rx_avail     (grp_rx_avail[3]),
    .clamp_grp_rx_mark      (grp_rx_mark[3]),
    .clamp_grp_rx_c         (grp_rx_c[3]),
    .clamp_grp_rx_fault     (grp_rx_fault[3]),
    .clamp_oh_rx_cr         (oh_rx_cr[3]),
    .clamp_oh_rx_ca         (oh_rx_ca[3]),
    .clamp_oh_rx_lock       (oh_rx_lock[3]),
    .clamp_cfg_rdata        (cfg_rdata[3]),
    .clamp_cfg_ack          (cfg_ack[3]),
    .clamp_scan_out         (scan_out[39:32])
  );


  // TOP SCAN CHAINS
  // Stitched after synthesis; the RTL ties their outputs low.
  assign scan_out[7:0] = '0;

  // CROSSBAR
  slot_xbar_rx u_xbar_rx (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .xb_rx_valid  (xb_rx_valid),
    .xb_rx_client (xb_rx_client),
    .xb_rx_data   (xb_rx_data),
    .cl_rx_valid  (cl_rx_valid),
    .cl_rx_client (cl_rx_client),
    .cl_rx_data   (cl_rx_data)
  );

  slot_xbar_tx u_xbar_tx (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .xb_tx_req        (xb_tx_req),
    .xb_tx_req_client (xb_tx_req_client),
    .cl_tx_req        (cl_tx_req),
    .cl_tx_req_client (cl_tx_req_client),
    .cl_tx_valid      (cl_tx_valid),
    .cl_tx_data       (cl_tx_data),
    .xb_tx_valid      (xb_tx_valid),
    .xb_tx_client     (xb_tx_client),
    .xb_tx_data       (xb_tx_data)
  );

  // GROUP ALIGNMENT
  grp_align u_align (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .active        (active),
    .rx_avail      (grp_rx_avail),
    .rx_mark       (grp_rx_mark),
    .rx_c          (grp_rx_c),
    .rx_lock       (oh_rx_lock),
    .rx_fault      (grp_rx_fault),
    .rx_go         (grp_rx_go),
    .rx_rd         (grp_rx_rd),
    .flip          (rx_flip),
    .flip_page     (rx_flip_page),
    .aligned       (aligned),
    .align_lost    (align_lost),
    .c_mismatch    (c_mismatch),
    .phy0_tx_ready (phy0_tx_ready),
    .oh_spacing    (oh_spacing),
    .tx_adv        (grp_tx_adv),
    .tx_sync       (grp_tx_sync)
  );

  // CALENDAR
  cal_pages u_pages (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .reg_req     (cal_req),
    .reg_write   (cal_write),
    .reg_dir     (cal_dir),
    .reg_page    (cal_page),
    .reg_slot    (cal_slot),
    .reg_valid   (cal_valid),
    .reg_client  (cal_client),
    .reg_done    (cal_done),
    .reg_word    (cal_word),
    .load_req    (page_req),
    .load_dir    (page_dir),
    .load_page   (page_page),
    .load_slot   (page_slot),
    .load_grant  (page_grant),
    .load_rvalid (page_rvalid),
    .load_word   (page_word)
  );

  cal_switch u_switch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request          (switch_request),
    .cancel           (switch_cancel),
    .active           (active),
    .rx_lock          (oh_rx_lock),
    .rx_cr            (oh_rx_cr),
    .rx_ca            (oh_rx_ca),
    .flip             (rx_flip),
    .flip_page        (rx_flip_page),
    .page_req         (page_req),
    .page_dir         (page_dir),
    .page_page        (page_page),
    .page_slot        (page_slot),
    .page_grant       (page_grant),
    .page_rvalid      (page_rvalid),
    .page_word        (page_word),
    .bus_req          (bus_req),
    .bus_we           (bus_we),
    .bus_part         (bus_part),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_done         (bus_done),
    .bus_error        (bus_error),
    .status_mf_lock   (bus_rdata[1]),
    .status_tx_page   (bus_rdata[3]),
    .status_rx_page   (bus_rdata[5]),
    .pg_rx_sel        (pg_rx_sel),
    .pg_tx_sel        (pg_tx_sel),
    .rx_page          (rx_page),
    .tx_page          (tx_page),
    .oh_tx_cr         (oh_tx_cr),
    .oh_tx_ca         (oh_tx_ca),
    .busy             (switch_busy),
    .state            (switch_state),
    .cause            (refuse_cause),
    .event_done       (event_done),
    .event_refused    (event_refused),
    .event_cancelled  (event_cancelled),
    .event_rx_unarmed (event_rx_unarmed)
  );

  // REGISTER ACCESS
  apb_regs u_apb (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .apb_req     (apb_req),
    .apb_addr    (apb_addr),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .core_ack    (core_ack),
    .core_idle   (core_idle),
    .core_rdata  (core_rdata),
    .core_error  (core_error),
    .core_rst_n  (core_rst_n),
    .core_irq    (core_irq)
  );

  cfg_bridge u_bridge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .apb_req     (apb_req),
    .apb_addr    (apb_addr),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .core_ack    (core_ack),
    .core_idle   (core_idle),
    .core_rdata  (core_rdata),
    .core_error  (core_error),
    .active      (active),
    .tx_page     (tx_page),
    .rx_page     (rx_page),
    .switch_busy (switch_busy),
    .mode_200g   (mode_200g),
    .top_access  (top_access),
    .top_write   (top_write),
    .top_offset  (top_offset),
    .top_wdata   (top_wdata),
    .top_valid   (top_valid),
    .top_rdata   (top_rdata),
    .top_error   (top_error),
    .cal_req     (cal_req),
    .cal_write   (cal_write),
    .cal_dir     (cal_dir),
    .cal_page    (cal_page),
    .cal_slot    (cal_slot),
    .cal_valid   (cal_valid),
    .cal_client  (cal_client),
    .cal_done    (cal_done),
    .cal_word    (cal_word),
    .part_req    (part_req),
    .part_sel    (part_sel),
    .part_addr   (part_addr),
    .part_done   (part_done),
    .part_rdata  (bus_rdata),
    .part_error  (bus_error)
  );

  cfg_master u_cfg (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bridge_req   (part_req),
    .bridge_part  (part_sel),
    .bridge_addr  (part_addr),
    .bridge_done  (part_done),
    .switch_req   (bus_req),
    .switch_we    (bus_we),
    .switch_part  (bus_part),
    .switch_addr  (bus_addr),
    .switch_wdata (bus_wdata),
    .switch_done  (bus_done),
    .resp_rdata   (bus_rdata),
    .resp_error   (bus_error),
    .timeout      (cfg_timeout),
    .cfg_sel      (cfg_sel),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .cfg_ack      (cfg_ack)
  );

  top_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access            (top_access),
    .access_write      (top_write),
    .access_offset     (top_offset),
    .access_wdata      (top_wdata),
    .resp_valid        (top_valid),
    .resp_rdata        (top_rdata),
    .resp_error        (top_error),
    .tx_page           (tx_page),
    .rx_page           (rx_page),
    .switch_state      (switch_state),
    .refuse_cause      (refuse_cause),
    .frame_lock        (oh_rx_lock),
    .aligned           (aligned),
    .isolated          (iso_enable),
    .event_done        (event_done),
    .event_refused     (event_refused),
    .event_cancelled   (event_cancelled),
    .event_rx_unarmed  (event_rx_unarmed),
    .event_align_lost  (align_lost),
    .event_cfg_timeout (cfg_timeout),
    .event_c_mismatch  (c_mismatch),
    .mode_200g         (mode_200g),
    .oh_spacing        (oh_spacing),
    .switch_request    (switch_request),
    .switch_cancel     (switch_cancel),
    .irq               (core_irq)
  );

  // PHY 0 OBSERVED
  assign phy0_grp_rx_avail = grp_rx_avail[0];
  assign phy0_grp_rx_fault = grp_rx_fault[0];

endmodule
