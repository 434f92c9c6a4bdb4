module flexe_tb_client (
  input  logic         clk,
  input  logic [7:0]   cl_rx_valid,
  input  logic [31:0]  cl_rx_client,
  input  logic [527:0] cl_rx_data,
  input  logic [7:0]   cl_tx_req,
  input  logic [31:0]  cl_tx_req_client,
  output logic [7:0]   cl_tx_valid,
  output logic [527:0] cl_tx_data
);

  import flexe_tb_pkg::*;

  int unsigned tx_seq[CLIENTS];
  int unsigned rx_next[CLIENTS];
  bit rx_seen[CLIENTS];
  longint unsigned lost[CLIENTS];
  logic [7:0] pending;
  logic [3:0] pending_client[LANES];

  function automatic void restart();
    foreach (tx_seq[c]) begin
      tx_seq[c] = 0;
      rx_next[c] = 0;
      rx_seen[c] = 0;
      lost[c] = 0;
    end
    pending = '0;
    foreach (pending_client[l]) pending_client[l] = '0;
    cl_tx_valid = '0;
    cl_tx_data = '0;
  endfunction

  initial begin
    restart();
    forever @(bench_starts) restart();
  end

  function automatic bit packed_low(logic [7:0] valid);
    return ((valid + 8'd1) & valid) == 8'd0;
  endfunction

  function automatic void receive(int lane, int tag, block_t block);
    int client;
    int unsigned seq;
    int unsigned key;

    // An error block allowed for an injected upset stands in for the client's next block.
    if (block == ERROR_BLOCK && rx_error_blocks < rx_error_blocks_allowed) begin
      key = arrival_key(tag, rx_next[tag]);
      if (arrivals.exists(key)) arrivals.delete(key);
      rx_next[tag]++;
      rx_error_blocks++;
      rx_order.step(tag, 0);
      return;
    end

    // The far end sends the error block in slots whose copies it has not loaded.
    if (block == ERROR_BLOCK && rx_error_ok) begin
      rx_order.step(tag, 0);
      return;
    end

    if (!decode_client(block, client, seq)) begin
      fail($sformatf("cl_rx lane %0d: client %0d gets a block that no client sent (%h)", lane, tag, block));
      return;
    end
    if (client != tag) begin
      fail($sformatf("cl_rx lane %0d: client %0d gets block %0d of client %0d", lane, tag, seq, client));
      return;
    end

    // order of each client
    if (rx_seen[client] && seq != rx_next[client]) begin
      if (loss_ok && seq > rx_next[client]) lost[client] += seq - rx_next[client];
      else if (!rx_reorder_ok) fail($sformatf("client %0d: block %0d arrives, block %0d expected", client, seq, rx_next[client]));
    end else if (!rx_seen[client] && seq != 0 && !loss_ok) begin
      fail($sformatf("client %0d: first block received is %0d", client, seq));
    end
    rx_seen[client] = 1;
    rx_next[client] = seq + 1;
    rx_count[client]++;
    deliveries++;
    rx_order.step(client, 0);

    // latency and throughput
    key = arrival_key(client, seq);
    if (!arrivals.exists(key)) begin
      fail($sformatf("client %0d block %0d leaves without having reached a receive port", client, seq));
      return;
    end
    if (arrivals[key].window) rx_window_delivered++;
    if (latency_on && !arrivals[key].exempt) begin
      int latency;
      int phy;
      latency = int'(cycle - longint'(arrivals[key].cycle));
      phy = int'(arrivals[key].phy);
      latency_samples[phy]++;
      if (latency > max_latency[phy]) max_latency[phy] = latency;
      if (arrivals[key].worst) begin
        worst_seen[phy]++;
        if (latency > worst_latency[phy]) worst_latency[phy] = latency;
      end
    end
    arrivals.delete(key);
  endfunction

  always @(posedge clk) begin
    // answers, two cycles after the request
    for (int lane = 0; lane < LANES; lane++) begin
      if (pending[lane]) begin
        cl_tx_data[66 * lane +: 66] <= client_block(int'(pending_client[lane]), tx_seq[pending_client[lane]]);
        if (bus_checks) tx_seq[pending_client[lane]]++;
      end else if (!hold_idle_data) begin
        cl_tx_data[66 * lane +: 66] <= 66'({$urandom, $urandom, $urandom});
      end
    end
    cl_tx_valid <= pending;
    pending <= cl_tx_req;
    for (int lane = 0; lane < LANES; lane++) pending_client[lane] <= cl_tx_req_client[4 * lane +: 4];

    // requests
    if (bus_checks && cl_tx_req != 0) begin
      if (!packed_low(cl_tx_req)) fail($sformatf("cl_tx_req %b is not filled from lane 0", cl_tx_req));
      for (int lane = 0; lane < LANES; lane++) begin
        if (cl_tx_req[lane]) begin
          requests++;
          tx_order.step(int'(cl_tx_req_client[4 * lane +: 4]), lane == 0);
        end
      end
    end

    // receive
    if (bus_checks && cl_rx_valid != 0) begin
      if (!packed_low(cl_rx_valid)) fail($sformatf("cl_rx_valid %b is not filled from lane 0", cl_rx_valid));
      for (int lane = 0; lane < LANES; lane++) begin
        if (cl_rx_valid[lane]) receive(lane, int'(cl_rx_client[4 * lane +: 4]), cl_rx_data[66 * lane +: 66]);
      end
    end
  end

endmodule
