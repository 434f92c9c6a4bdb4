// Partition resets and the isolation sequence of PHYs 2 and 3.
module reset_ctrl
  import flexe_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            mode_200g,
  output logic [PHYS-1:0] phy_rst_n,
  output logic [PHYS-1:0] active,
  output logic            iso_enable,     // STATUS.ISOLATED
  output logic [1:0]      pcs_enable,     // clamps of the PCS ports of PHYs 2 and 3
  output logic [1:0]      band_enable     // their other clamps
);

  localparam logic [4:0] CLAMP_CYCLES = 5'd16;
  localparam logic [4:0] RESET_CYCLES = 5'd17;

  logic [4:0] settle_count;  // cycles since MODE_200G fell, saturating
  logic       hold_high;

  // SETTLE COUNT
  // MODE_200G is 1 after a core reset, so the count starts only when
  // software writes MODE_200G = 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (mode_200g) begin
      settle_count <= '0;
    end else if (settle_count != RESET_CYCLES) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign hold_high = mode_200g | (settle_count < RESET_CYCLES);

  // CLAMP ENABLES
  // Each clamp group of PHYs 2 and 3 has a register of its own next to it,
  // one under the partition for its PCS ports and one in the band for the
  // rest, so that no enable net spans the die. Keep stops synthesis from
  // merging the copies.
  logic       clamp_next;
  (* keep *) logic [1:0] pcs_enable_q;
  (* keep *) logic [1:0] band_enable_q;

  assign clamp_next = mode_200g | (settle_count < CLAMP_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iso_enable <= 1'b1;
      pcs_enable_q <= 2'b11;
      band_enable_q <= 2'b11;
    end else begin
      iso_enable <= clamp_next;
      pcs_enable_q <= {2{clamp_next}};
      band_enable_q <= {2{clamp_next}};
    end
  end

  assign pcs_enable = pcs_enable_q;
  assign band_enable = band_enable_q;

  // PARTITION RESETS
  // One flop per partition keeps each reset net local to its partition.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_rst_n <= '0;
    end else begin
      phy_rst_n <= {~hold_high, ~hold_high, 2'b11};
    end
  end

  // A partition is active when its reset is released, which is never
  // before its clamps open.
  assign active = phy_rst_n;

endmodule
