// Transmit path of one PHY partition, from slot requests to the PCS port.
module phy_tx
  import flexe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SPACING_BITS-1:0] oh_spacing,
  input  logic [1:0] phy_id,
  input  logic grp_tx_adv,
  input  logic grp_tx_sync,
  input  logic [2:0] pg_tx_sel_q,
  input  logic oh_tx_cr,
  input  logic oh_tx_ca,
  input  logic [8*POSITIONS-1:0] tx_page_a,
  input  logic [8*POSITIONS-1:0] tx_page_b,
  output logic [1:0] xb_tx_req,
  output logic [2*CLIENT_BITS-1:0] xb_tx_req_client,
  input  logic [1:0] xb_tx_valid,
  input  logic [2*CLIENT_BITS-1:0] xb_tx_client,
  input  logic [PAIR_BITS-1:0] xb_tx_data,
  input  logic phy_tx_ready,
  output logic phy_tx_valid,
  output logic [PAIR_BITS-1:0] phy_tx_data,
  output logic tx_page_in_use,
  output logic tx_page_announced,
  output logic [1:0] tx_errors                    // error blocks sent, 0 to 2
);

  // Return, input register, queue write, queue read and read register.
  localparam int QUEUE_CYCLES = TX_RETURN_CYCLES + 4;

  // REQUESTS
  logic pair_valid;
  logic [1:0] pair_overhead;
  logic [2:0] pair_interval;
  logic pair_omf;
  logic [2:0] pair_announced;

  slot_map_tx u_req (
    .clk(clk),
    .rst_n(rst_n),
    .oh_spacing(oh_spacing),
    .grp_tx_adv(grp_tx_adv),
    .grp_tx_sync(grp_tx_sync),
    .pg_tx_sel_q(pg_tx_sel_q),
    .tx_page_a(tx_page_a),
    .tx_page_b(tx_page_b),
    .xb_tx_req(xb_tx_req),
    .xb_tx_req_client(xb_tx_req_client),
    .pair_valid(pair_valid),
    .pair_overhead(pair_overhead),
    .pair_interval(pair_interval),
    .pair_omf(pair_omf),
    .pair_announced(pair_announced),
    .tx_page_in_use(tx_page_in_use),
    .tx_page_announced(tx_page_announced)
  );

  // QUEUES
  logic [1:0] block_good;
  logic [PAIR_BITS-1:0] block_data;

  client_queue_tx u_txq (
    .clk(clk),
    .rst_n(rst_n),
    .request(xb_tx_req),
    .request_client(xb_tx_req_client),
    .xb_tx_valid(xb_tx_valid),
    .xb_tx_client(xb_tx_client),
    .xb_tx_data(xb_tx_data),
    .block_good(block_good),
    .block_data(block_data)
  );

  // PAIR PIPELINE
  // Overhead marks and the announced page follow the pair to the queue
  // output. The page stays in three copies all the way.
  logic [QUEUE_CYCLES-1:0] valid_pipe;
  logic [QUEUE_CYCLES-1:0][1:0] overhead_pipe;
  logic [QUEUE_CYCLES-1:0][2:0] interval_pipe;
  logic [QUEUE_CYCLES-1:0] omf_pipe;
  (* keep *) logic [QUEUE_CYCLES-1:0][2:0] announced_tmr_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < QUEUE_CYCLES; k++) begin
        valid_pipe[k] <= 1'b0;
        overhead_pipe[k] <= '0;
        interval_pipe[k] <= '0;
        omf_pipe[k] <= 1'b0;
        announced_tmr_pipe[k] <= '0;
      end
    end else begin
      valid_pipe[0] <= pair_valid;
      overhead_pipe[0] <= pair_overhead;
      interval_pipe[0] <= pair_interval;
      omf_pipe[0] <= pair_omf;
      announced_tmr_pipe[0] <= pair_announced;
      for (int k = 1; k < QUEUE_CYCLES; k++) begin
        valid_pipe[k] <= valid_pipe[k-1];
        overhead_pipe[k] <= overhead_pipe[k-1];
        interval_pipe[k] <= interval_pipe[k-1];
        omf_pipe[k] <= omf_pipe[k-1];
        announced_tmr_pipe[k] <= announced_tmr_pipe[k-1];
      end
    end
  end

  // EGRESS
  tx_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phy_id(phy_id),
    .oh_tx_cr(oh_tx_cr),
    .oh_tx_ca(oh_tx_ca),
    .pair_valid(valid_pipe[QUEUE_CYCLES-1]),
    .pair_overhead(overhead_pipe[QUEUE_CYCLES-1]),
    .pair_interval(interval_pipe[QUEUE_CYCLES-1]),
    .pair_omf(omf_pipe[QUEUE_CYCLES-1]),
    .pair_announced(announced_tmr_pipe[QUEUE_CYCLES-1]),
    .block_good(block_good),
    .block_data(block_data),
    .phy_tx_ready(phy_tx_ready),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_data(phy_tx_data),
    .tx_errors(tx_errors)
  );

endmodule
