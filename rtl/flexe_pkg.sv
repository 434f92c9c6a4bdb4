// Sizes, overhead codes and the overhead CRC shared by the shim and its partitions.
package flexe_pkg;

  // SIZES
  localparam int MAX_CLIENTS = 16;
  localparam int CLIENT_BITS = $clog2(MAX_CLIENTS);
  localparam int PHYS = 4;
  localparam int POSITIONS = 20;             // calendar positions of one PHY
  localparam int SLOTS = PHYS * POSITIONS;
  localparam int BLOCK_BITS = 66;
  localparam int PAIR_BITS = 2 * BLOCK_BITS;

  // GROUP TIMING
  localparam int TX_RETURN_CYCLES = 6;       // xb_tx_req out to xb_tx_* in
  localparam int CLIENT_RESPONSE_CYCLES = 2; // cl_tx_req to cl_tx_valid
  localparam int TX_READY_CYCLES = 2;        // phy_tx_ready to phy_tx_valid

  // OVERHEAD
  localparam int SPACING_BITS = 10;
  localparam logic [9:0] SPACING_DEFAULT = 10'd1023;
  localparam int FRAME_INTERVALS = 8;
  localparam int MULTIFRAME_FRAMES = 32;
  localparam logic [7:0] OH_BLOCK_TYPE = 8'h4B;
  localparam logic [3:0] OH_O_CODE = 4'h5;
  localparam logic [1:0] SH_DATA = 2'b01;
  localparam logic [1:0] SH_CONTROL = 2'b10;
  localparam logic [65:0] ERROR_BLOCK = {SH_CONTROL, 64'h3C78_F1E3_C78F_1E1E};  // clause 49 /E/ block

  // CRC-16, x^16 + x^12 + x^5 + 1, one 64-bit payload a step, bit 63 first
  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [63:0] data);
    logic [15:0] next;
    next = crc;
    for (int i = 63; i >= 0; i--) begin
      logic feedback;
      feedback = next[15] ^ data[i];
      next = {next[14:0], 1'b0};
      if (feedback) next = next ^ 16'h1021;
    end
    return next;
  endfunction

  localparam logic [15:0] CRC_INIT = 16'hFFFF;

endpackage
