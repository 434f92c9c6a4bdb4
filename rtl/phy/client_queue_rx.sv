// Receive client queues in two lane banks, with write-through to the crossbar registers.
module client_queue_rx
  import flexe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] map_write,
  input  logic [2*CLIENT_BITS-1:0] map_client,
  input  logic [PAIR_BITS-1:0] map_block,
  output logic [1:0] xb_rx_valid,
  output logic [2*CLIENT_BITS-1:0] xb_rx_client,
  output logic [PAIR_BITS-1:0] xb_rx_data
);

  // Word layout: block, client and 22 interleaved parity bits over both,
  // filling the 92-bit bank word.
  localparam int PAYLOAD_BITS = BLOCK_BITS + CLIENT_BITS;
  localparam int CHECK_BITS = 92 - PAYLOAD_BITS;

  function automatic logic [CHECK_BITS-1:0] interleaved_parity(input logic [PAYLOAD_BITS-1:0] payload);
    logic [CHECK_BITS-1:0] parity;
    parity = '0;
    for (int i = 0; i < PAYLOAD_BITS; i++) begin
      parity[i % CHECK_BITS] = parity[i % CHECK_BITS] ^ payload[i];
    end
    return parity;
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_bank
    logic incoming;
    logic [CLIENT_BITS-1:0] client;
    logic [BLOCK_BITS-1:0] block;

    assign incoming = map_write[lane];
    assign client = map_client[CLIENT_BITS*lane +: CLIENT_BITS];
    assign block = map_block[BLOCK_BITS*lane +: BLOCK_BITS];

    // QUEUE STATE
    // A client's count covers its words until they leave, so its later blocks
    // queue behind them; pending counts the words not yet read. Reads issue
    // one a cycle, lowest client first, and reach the crossbar register three
    // cycles later ahead of any new block. A block that finds its client's
    // two entries taken is lost. From reset nothing is ever queued, because
    // each lane takes at most one block a cycle and passes one on; the queue
    // only drains what a corrupted count would otherwise misorder.
    logic [1:0] count [MAX_CLIENTS];
    logic [MAX_CLIENTS-1:0][1:0] pending;
    logic [MAX_CLIENTS-1:0] write_index;
    logic [MAX_CLIENTS-1:0] read_index;
    logic [MAX_CLIENTS-1:0] unread;
    logic read_macro;                       // macro output holds the word read last cycle
    logic read_ready;                       // read register holds a queued block
    logic [CLIENT_BITS-1:0] macro_client;
    logic [CLIENT_BITS-1:0] ready_client;

    logic through;
    logic enqueue;
    logic issue;
    logic [CLIENT_BITS-1:0] issue_client;

    always_comb begin
      for (int c = 0; c < MAX_CLIENTS; c++) begin
        unread[c] = pending[c] != 2'd0;
      end
      through = incoming & !read_ready & (count[client] == 2'd0);
      enqueue = incoming & !through & (count[client] != 2'd2);
      issue = |unread;
      issue_client = '0;
      for (int c = MAX_CLIENTS - 1; c >= 0; c--) begin
        if (unread[c]) begin
          issue_client = CLIENT_BITS'(c);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int c = 0; c < MAX_CLIENTS; c++) begin
          count[c] <= 2'd0;
          pending[c] <= 2'd0;
        end
        write_index <= '0;
        read_index <= '0;
        read_macro <= 1'b0;
        read_ready <= 1'b0;
      end else begin
        for (int c = 0; c < MAX_CLIENTS; c++) begin
          count[c] <= count[c] + 2'(enqueue & (client == CLIENT_BITS'(c))) - 2'(read_ready & (ready_client == CLIENT_BITS'(c)));
          pending[c] <= pending[c] + 2'(enqueue & (client == CLIENT_BITS'(c))) - 2'(issue & (issue_client == CLIENT_BITS'(c)));
        end
        if (enqueue) begin
          write_index[client] <= !write_index[client];
        end
        if (issue) begin
          read_index[issue_client] <= !read_index[issue_client];
        end
        read_macro <= issue;
        read_ready <= read_macro;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        macro_client <= issue_client;
      end
      if (read_macro) begin
        ready_client <= macro_client;
      end
    end

    // BANK
    logic [PAYLOAD_BITS-1:0] write_payload;
    logic [91:0] write_word;
    logic [91:0] read_word;
    logic [91:0] ready_word;

    assign write_payload = {client, block};
    assign write_word = {interleaved_parity(write_payload), write_payload};

    ram_2p_32x46 u_low (
      .clk(clk),
      .write_enable(enqueue),
      .write_address({client, write_index[client]}),
      .write_data(write_word[45:0]),
      .read_enable(issue),
      .read_address({issue_client, read_index[issue_client]}),
      .read_data(read_word[45:0])
    );

    ram_2p_32x46 u_high (
      .clk(clk),
      .write_enable(enqueue),
      .write_address({client, write_index[client]}),
      .write_data(write_word[91:46]),
      .read_enable(issue),
      .read_address({issue_client, read_index[issue_client]}),
      .read_data(read_word[91:46])
    );

    always_ff @(posedge clk) begin
      if (read_macro) begin
        ready_word <= read_word;
      end
    end

    // A queued word that fails parity, or names another client, leaves as an
    // error block.
    logic ready_good;

    assign ready_good = (interleaved_parity(ready_word[PAYLOAD_BITS-1:0]) == ready_word[91:PAYLOAD_BITS])
                      & (ready_word[PAYLOAD_BITS-1:BLOCK_BITS] == ready_client);

    // CROSSBAR REGISTERS
    logic out_valid;
    logic [CLIENT_BITS-1:0] out_client;
    logic [BLOCK_BITS-1:0] out_block;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_client <= '0;
      end else begin
        out_valid <= read_ready | through;
        out_client <= read_ready ? ready_client : client;
      end
    end

    always_ff @(posedge clk) begin
      if (read_ready) begin
        out_block <= ready_good ? ready_word[BLOCK_BITS-1:0] : ERROR_BLOCK;
      end else if (through) begin
        out_block <= block;
      end
    end

    assign xb_rx_valid[lane] = out_valid;
    assign xb_rx_client[CLIENT_BITS*lane +: CLIENT_BITS] = out_client;
    assign xb_rx_data[BLOCK_BITS*lane +: BLOCK_BITS] = out_block;
  end

endmodule
