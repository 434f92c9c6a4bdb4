// Transmit crossbar: request compaction onto the client bus and return routing.
module slot_xbar_tx
  import flexe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // PARTITION REQUESTS
  input  logic [PHYS-1:0][1:0]                xb_tx_req,
  input  logic [PHYS-1:0][2*CLIENT_BITS-1:0]  xb_tx_req_client,

  // CLIENT BUS
  output logic [2*PHYS-1:0]                   cl_tx_req,
  output logic [2*PHYS*CLIENT_BITS-1:0]       cl_tx_req_client,
  input  logic [2*PHYS-1:0]                   cl_tx_valid,
  input  logic [2*PHYS*BLOCK_BITS-1:0]        cl_tx_data,

  // PARTITION RETURNS
  output logic [PHYS-1:0][1:0]                xb_tx_valid,
  output logic [PHYS-1:0][2*CLIENT_BITS-1:0]  xb_tx_client,
  output logic [PHYS-1:0][PAIR_BITS-1:0]      xb_tx_data
);

  localparam int LANES = 2 * PHYS;
  // Request at the partition in cycle t, select registered in t + 1, port
  // answer registered in t + 5, return at the partition in t + 6.
  localparam int RECORD_STAGES = TX_RETURN_CYCLES - 1;
  localparam int LAST = RECORD_STAGES - 1;

  logic [LANES-1:0]                  lane_req;
  logic [LANES-1:0][CLIENT_BITS-1:0] lane_client;
  logic [LANES-1:0][LANES-1:0]       select;
  logic [LANES-1:0]                  busy;
  logic [LANES-1:0]                  busy_q;          // request port lane asked for

  logic [RECORD_STAGES-1:0][LANES-1:0][LANES-1:0]       select_q;  // [stage][output lane][input lane]
  logic [RECORD_STAGES-1:0][LANES-1:0][CLIENT_BITS-1:0] client_q;  // [stage][input lane]

  logic [LANES-1:0]                  req_q;
  logic [CLIENT_RESPONSE_CYCLES-1:0][LANES-1:0] answer_q;          // lanes awaiting their answer
  logic [LANES-1:0]                  port_valid_q;
  logic [LANES-1:0][BLOCK_BITS-1:0]  port_data_q;

  logic [LANES-1:0][LANES-1:0]       return_select;                // [input lane][output lane]
  logic [LANES-1:0]                  return_valid;
  logic [LANES-1:0]                  return_valid_q;
  logic [LANES-1:0][CLIENT_BITS-1:0] return_client_q;
  logic [LANES-1:0][BLOCK_BITS-1:0]  return_data_q;

  // GROUP SLOT ORDER
  for (genvar n = 0; n < PHYS; n++) begin : g_phy
    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign lane_req[l*PHYS+n] = xb_tx_req[n][l];
      assign lane_client[l*PHYS+n] = xb_tx_req_client[n][l*CLIENT_BITS+:CLIENT_BITS];
      assign xb_tx_valid[n][l] = return_valid_q[l*PHYS+n];
      assign xb_tx_client[n][l*CLIENT_BITS+:CLIENT_BITS] = return_client_q[l*PHYS+n];
      assign xb_tx_data[n][l*BLOCK_BITS+:BLOCK_BITS] = return_data_q[l*PHYS+n];
    end
  end

  // STAGE 1 AND REQUEST RECORD
  lane_select #(.LANES(LANES)) u_select (
    .valid  (lane_req),
    .select (select),
    .busy   (busy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q[0] <= '0;
      busy_q <= '0;
    end else begin
      select_q[0] <= select;
      busy_q <= busy;
    end
  end

  always_ff @(posedge clk) begin
    client_q[0] <= lane_client;
  end

  for (genvar s = 1; s < RECORD_STAGES; s++) begin : g_record
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_q[s] <= '0;
      end else begin
        select_q[s] <= select_q[s-1];
      end
    end

    always_ff @(posedge clk) begin
      client_q[s] <= client_q[s-1];
    end
  end

  // STAGE 2, CLIENT-BUS REQUEST PORT
  for (genvar j = 0; j < LANES; j++) begin : g_request
    logic [LANES:j][CLIENT_BITS-1:0] client_chain;
    logic [CLIENT_BITS-1:0]          client_port_q;

    assign client_chain[LANES] = '0;

    for (genvar i = j; i < LANES; i++) begin : g_term
      assign client_chain[i] = client_chain[i+1] | (client_q[0][i] & {CLIENT_BITS{select_q[0][j][i]}});
    end

    always_ff @(posedge clk) begin
      client_port_q <= client_chain[j];
    end

    assign cl_tx_req_client[j*CLIENT_BITS+:CLIENT_BITS] = client_port_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= '0;
    end else begin
      req_q <= busy_q;
    end
  end

  assign cl_tx_req = req_q;

  // GATE RESET
  // The clock gates also open during reset. They take the reset from a
  // register of their own, one cycle late, so that each gate's enable path
  // starts beside the gates and not at the core's reset synchronizer; the
  // edge after the release still loads 0 in the return registers.
  logic gate_reset_q;

  always_ff @(posedge clk) begin
    gate_reset_q <= ~rst_n;
  end

  // ANSWER PORT
  // The answer is registered at the port, on a clock that runs only in the
  // cycle in which the lane's answer is due.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_q <= '0;
      port_valid_q <= '0;
    end else begin
      answer_q <= {answer_q[CLIENT_RESPONSE_CYCLES-2:0], req_q};
      port_valid_q <= cl_tx_valid & answer_q[CLIENT_RESPONSE_CYCLES-1];
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_answer
    logic gate_enable;
    logic gated_clk;

    assign gate_enable = answer_q[CLIENT_RESPONSE_CYCLES-1][j] | gate_reset_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      port_data_q[j] <= cl_tx_data[j*BLOCK_BITS+:BLOCK_BITS];
    end
  end

  // RETURN ROUTING
  // Input lane i asked on output lane j, so its answer comes back through
  // the transposed select of the last record stage.
  for (genvar i = 0; i < LANES; i++) begin : g_return
    logic [i+1:0]                    valid_chain;
    logic [i+1:0][BLOCK_BITS-1:0]    data_chain;
    logic                            gate_enable;
    logic                            gated_clk;

    assign valid_chain[0] = 1'b0;
    assign data_chain[0] = '0;

    for (genvar j = 0; j <= i; j++) begin : g_term
      assign return_select[i][j] = select_q[LAST][j][i];
      assign valid_chain[j+1] = valid_chain[j] | (port_valid_q[j] & return_select[i][j]);
      assign data_chain[j+1] = data_chain[j] | (port_data_q[j] & {BLOCK_BITS{return_select[i][j]}});
    end

    for (genvar j = i + 1; j < LANES; j++) begin : g_none
      assign return_select[i][j] = 1'b0;
    end

    assign return_valid[i] = valid_chain[i+1];
    assign gate_enable = |return_select[i] | gate_reset_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      return_client_q[i] <= client_q[LAST][i];
      return_data_q[i] <= data_chain[i+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= '0;
    end else begin
      return_valid_q <= return_valid;
    end
  end

endmodule
