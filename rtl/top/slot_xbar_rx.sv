// Receive crossbar that packs the partition lanes onto the lowest client-bus lanes.
module slot_xbar_rx
  import flexe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // PARTITIONS
  input  logic [PHYS-1:0][1:0]                xb_rx_valid,
  input  logic [PHYS-1:0][2*CLIENT_BITS-1:0]  xb_rx_client,
  input  logic [PHYS-1:0][PAIR_BITS-1:0]      xb_rx_data,

  // CLIENT BUS
  output logic [2*PHYS-1:0]                   cl_rx_valid,
  output logic [2*PHYS*CLIENT_BITS-1:0]       cl_rx_client,
  output logic [2*PHYS*BLOCK_BITS-1:0]        cl_rx_data
);

  localparam int LANES = 2 * PHYS;

  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][CLIENT_BITS-1:0] lane_client;
  logic [LANES-1:0][BLOCK_BITS-1:0]  lane_data;
  logic [LANES-1:0][LANES-1:0]       select;
  logic [LANES-1:0]                  busy;

  logic [LANES-1:0][LANES-1:0]       select_q;
  logic [LANES-1:0]                  busy_q;      // output lane valid in the next stage
  logic [LANES-1:0][CLIENT_BITS-1:0] client_q;
  logic [LANES-1:0][BLOCK_BITS-1:0]  data_q;

  // GROUP SLOT ORDER
  // Lanes 0 to 3 are lane 0 of PHYs 0 to 3, lanes 4 to 7 their lane 1.
  for (genvar n = 0; n < PHYS; n++) begin : g_phy
    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign lane_valid[l*PHYS+n] = xb_rx_valid[n][l];
      assign lane_client[l*PHYS+n] = xb_rx_client[n][l*CLIENT_BITS+:CLIENT_BITS];
      assign lane_data[l*PHYS+n] = xb_rx_data[n][l*BLOCK_BITS+:BLOCK_BITS];
    end
  end

  // STAGE 1
  // The partition output flops feed this stage directly, with no input
  // register, to keep the crossbar at two cycles.
  lane_select #(.LANES(LANES)) u_select (
    .valid  (lane_valid),
    .select (select),
    .busy   (busy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
      busy_q <= '0;
    end else begin
      select_q <= select;
      busy_q <= busy;
    end
  end

  always_ff @(posedge clk) begin
    client_q <= lane_client;
    data_q <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_rx_valid <= '0;
    end else begin
      cl_rx_valid <= busy_q;
    end
  end

  // STAGE 2, ONE AND-OR MUX AND GATED OUTPUT REGISTER PER LANE
  // The gates also open during reset, when every select is 0, so the
  // registers load 0 there and hold no unknown value without a reset term.
  // They take the reset from a register of their own, one cycle late, so
  // that each gate's enable path starts beside the gates and not at the
  // core's reset synchronizer; the edge after the release still loads 0.
  logic gate_reset_q;

  always_ff @(posedge clk) begin
    gate_reset_q <= ~rst_n;
  end

  for (genvar j = 0; j < LANES; j++) begin : g_out
    logic [LANES:j][CLIENT_BITS-1:0] client_chain;
    logic [LANES:j][BLOCK_BITS-1:0]  data_chain;
    logic                            gate_enable;
    logic                            gated_clk;
    logic [CLIENT_BITS-1:0]          client_out_q;
    logic [BLOCK_BITS-1:0]           data_out_q;

    assign client_chain[LANES] = '0;
    assign data_chain[LANES] = '0;

    for (genvar i = j; i < LANES; i++) begin : g_term
      assign client_chain[i] = client_chain[i+1] | (client_q[i] & {CLIENT_BITS{select_q[j][i]}});
      assign data_chain[i] = data_chain[i+1] | (data_q[i] & {BLOCK_BITS{select_q[j][i]}});
    end

    assign gate_enable = busy_q[j] | gate_reset_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      client_out_q <= client_chain[j];
      data_out_q <= data_chain[j];
    end

    assign cl_rx_client[j*CLIENT_BITS+:CLIENT_BITS] = client_out_q;
    assign cl_rx_data[j*BLOCK_BITS+:BLOCK_BITS] = data_out_q;
  end

endmodule
