module flexe_tb_pcs #(
  parameter int PHY = 0
) (
  input  logic         clk,
  input  logic         tx_ready,
  input  logic         tx_check,       // valid must follow ready once the stream has started
  input  logic         phy_tx_valid,
  input  logic [131:0] phy_tx_data,
  output logic         phy_rx_valid,
  output logic [131:0] phy_rx_data
);

  import flexe_tb_pkg::*;

  far_end far;
  int pace;
  logic ready_1;
  logic ready_2;
  logic [131:0] last_data;
  bit started;
  longint unsigned underflows;

  function automatic void restart();
    far = new(PHY);
    far_ends[PHY] = far;
    pace = 0;
    ready_1 = 0;
    ready_2 = 0;
    last_data = '0;
    started = 0;
    underflows = 0;
    phy_rx_valid = 0;
    phy_rx_data = '0;
  endfunction

  initial begin
    restart();
    forever @(bench_starts) restart();
  end

  // TRANSMIT
  // A pair must leave exactly two cycles after each ready once the first one has.
  // Between pairs the data keeps the last pair sent.

  always @(posedge clk) begin
    ready_1 <= tx_ready;
    ready_2 <= ready_1;
    last_data <= phy_tx_data;
    if (!tx_check || link_off[PHY]) begin
      started <= 0;
    end else begin
      if (phy_tx_valid) started <= 1;
      if ((started || phy_tx_valid) && phy_tx_valid != ready_2)
        fail($sformatf("PHY %0d: phy_tx_valid is %0d two cycles after phy_tx_ready %0d", PHY, phy_tx_valid, ready_2));
      if (started && !phy_tx_valid && phy_tx_data != last_data)
        fail($sformatf("PHY %0d: phy_tx_data changes from %h to %h with phy_tx_valid low", PHY, last_data,
                       phy_tx_data));
    end
    // Pairs count once the first reset has acted: before it the outputs come
    // from the core's power-up state (random in gate simulation).
    if (outputs_checked && !link_off[PHY] && phy_tx_valid) begin
      pairs_received[PHY]++;
      far.push(phy_tx_data[65:0], cycle);
      far.push(phy_tx_data[131:66], cycle);
    end
  end

  // RECEIVE
  // Valid 25 cycles in 36, evenly spread, from the PHY's own phase.

  function automatic bit pace_valid(int value);
    return (value + 25) >= 36;
  endfunction

  always @(posedge clk) begin
    bit valid;
    bit next_valid;
    int after;
    entry_t lane[2];

    valid = pace_valid((pace + rx_phase[PHY]) % 36);
    after = (pace + 25) % 36;
    next_valid = pace_valid((after + rx_phase[PHY]) % 36);
    pace <= after;

    if (link_off[PHY]) begin
      phy_rx_valid <= 1'($urandom);
      phy_rx_data <= 132'({$urandom, $urandom, $urandom, $urandom, $urandom});
    end else begin
      bit give;
      if (valid && !far.running && far.collecting && far.level() >= far.skew + 2) far.running = 1;
      if (valid && far.running && far.level() < 2) begin
        underflows++;
        if (!far.disturbed && !loss_ok) fail($sformatf("PHY %0d: far end has no blocks for the receive port", PHY));
        far.running = 0;
        far.restart();
      end
      give = valid && far.running;
      if (give && rx_hold[PHY]) begin
        if (rx_extra[PHY] > 0) begin
          rx_extra[PHY]--;
        end else begin
          give = 0;
          rx_withheld[PHY]++;
          if (rx_release_at[PHY] >= 0 && rx_withheld[PHY] >= rx_release_at[PHY]) rx_hold[PHY] = 0;
        end
      end
      if (give) begin
        lane[0] = far.pop();
        lane[1] = far.pop();
        phy_rx_valid <= 1;
        phy_rx_data <= {lane[1].block, lane[0].block};
        pairs_sent[PHY]++;
        rx_data_given[PHY] += 2 - int'(lane[0].overhead) - int'(lane[1].overhead);
        for (int l = 0; l < 2; l++) begin
          longint unsigned arrival;
          arrival = cycle + 1;
          if (lane[l].overhead && arrival >= window_start && arrival < window_end) rx_window_overhead++;
          if (lane[l].is_client) begin
            arrival_t record;
            record.cycle = 48'(arrival);
            record.phy = 2'(PHY);
            record.worst = l == 1 && lane[l].data_index >= 0 && lane[l].data_index % 4 == 0 && !next_valid;
            record.window = arrival >= window_start && arrival < window_end;
            record.exempt = loss_ok;
            arrivals[arrival_key(lane[l].client, lane[l].seq)] = record;
          end
        end
      end else begin
        phy_rx_valid <= 0;
        if (!hold_idle_data) phy_rx_data <= 132'({$urandom, $urandom, $urandom, $urandom, $urandom});
      end
    end
  end

endmodule
