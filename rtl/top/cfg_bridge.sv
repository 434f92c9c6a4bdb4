// Core side of the APB bridge: request synchronizer, decode and register access.
module cfg_bridge
  import flexe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // REQUEST FROM THE PCLK SIDE
  // The fields are held from before apb_req rises until the acknowledge
  // has been seen, and are captured only after the synchronized request.
  input  logic                   apb_req,
  input  logic [11:2]            apb_addr,
  input  logic                   apb_write,
  input  logic [31:0]            apb_wdata,
  output logic                   core_ack,
  output logic                   core_idle,
  output logic [31:0]            core_rdata,
  output logic                   core_error,

  // STATE THAT DECIDES REFUSALS
  input  logic [PHYS-1:0]        active,
  input  logic                   tx_page,
  input  logic                   rx_page,
  input  logic                   switch_busy,
  input  logic                   mode_200g,

  // TOP REGISTERS
  output logic                   top_access,
  output logic                   top_write,
  output logic [5:0]             top_offset,
  output logic [31:0]            top_wdata,
  input  logic                   top_valid,
  input  logic [31:0]            top_rdata,
  input  logic                   top_error,

  // CALENDAR PAGES
  output logic                   cal_req,
  output logic                   cal_write,
  output logic                   cal_dir,
  output logic                   cal_page,
  output logic [6:0]             cal_slot,
  output logic                   cal_valid,
  output logic [CLIENT_BITS-1:0] cal_client,
  input  logic                   cal_done,
  input  logic [CLIENT_BITS+1:0] cal_word,    // {PARITY, VALID, CLIENT}

  // PARTITION WINDOWS
  output logic                   part_req,
  output logic [1:0]             part_sel,
  output logic [7:0]             part_addr,
  input  logic                   part_done,
  input  logic [31:0]            part_rdata,
  input  logic                   part_error
);

  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_DECODE,
    BRIDGE_TOP,
    BRIDGE_CAL,
    BRIDGE_PART,
    BRIDGE_RESPOND
  } bridge_state_t;

  localparam logic [6:0] SLOT_LAST = 7'(SLOTS - 1);

  bridge_state_t state_q;
  logic          req_sync;
  logic [1:0]    settle_q;   // synchronizer flushed since reset
  logic          seen_low_q;    // request seen low since the last transfer
  logic          start;
  logic [11:2]   addr_q;
  logic          write_q;
  logic [31:0]   wdata_q;

  logic          window_top;
  logic          window_cal;
  logic          window_part;
  logic [2:0]    window_index;
  logic [1:0]    part_index;
  logic [5:0]    part_offset;
  logic          part_copy;
  logic          part_listed;
  logic          slot_in_use_page;
  logic          cal_refused;
  logic          part_refused;
  logic          decode_error;

  // REQUEST SYNCHRONIZER
  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_req),
    .sync_out (req_sync)
  );

  // START
  // A request is taken only after it has been seen low with the
  // synchronizer flushed. A request still high from before a core reset,
  // which the pclk side has already ended with an error, is therefore never run.
  assign start = (state_q == BRIDGE_IDLE) & req_sync & seen_low_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
      seen_low_q <= 1'b0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      if (start) begin
        seen_low_q <= 1'b0;
      end else if (settle_q[1] & ~req_sync) begin
        seen_low_q <= 1'b1;
      end
    end
  end

  // ADDRESS DECODE
  // 0x000 top, 0x100 to 0x4FC partition windows, 0x800 to 0xFFC pages.
  assign window_index = addr_q[10:8];
  assign window_cal = addr_q[11];
  assign window_top = ~addr_q[11] & (window_index == 3'd0);
  assign window_part = ~addr_q[11] & (window_index >= 3'd1) & (window_index <= 3'(PHYS));
  assign part_index = 2'(window_index - 3'd1);
  assign part_offset = addr_q[7:2];

  // Listed partition registers: 0x00 to 0x18 and the four copies of five words.
  assign part_copy = (part_offset[5:4] == 2'b01) | (part_offset[5:4] == 2'b10);
  assign part_listed = (part_offset <= 6'h06) | (part_copy & (part_offset[2:0] <= 3'd4));

  // Copies are written only by the controller, and every other partition
  // register is read-only, so an APB write to a window is always refused.
  assign part_refused = ~part_listed | write_q | ~active[part_index];

  assign slot_in_use_page = addr_q[9] == (addr_q[10] ? tx_page : rx_page);
  assign cal_refused = (addr_q[8:2] > SLOT_LAST)
                     | (write_q & (slot_in_use_page | switch_busy | (mode_200g & wdata_q[8] & addr_q[3])));

  assign decode_error = window_cal ? cal_refused : window_part ? part_refused : ~window_top;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= BRIDGE_IDLE;
      core_ack <= 1'b0;
      core_idle <= 1'b0;
      top_access <= 1'b0;
      cal_req <= 1'b0;
      part_req <= 1'b0;
    end else begin
      top_access <= 1'b0;
      core_idle <= (state_q == BRIDGE_IDLE) & ~req_sync & settle_q[1];
      case (state_q)
        BRIDGE_IDLE: begin
          if (start) begin
            state_q <= BRIDGE_DECODE;
          end
        end
        BRIDGE_DECODE: begin
          if (decode_error) begin
            state_q <= BRIDGE_RESPOND;
            core_ack <= 1'b1;
          end else if (window_top) begin
            state_q <= BRIDGE_TOP;
            top_access <= 1'b1;
          end else if (window_cal) begin
            state_q <= BRIDGE_CAL;
            cal_req <= 1'b1;
          end else begin
            state_q <= BRIDGE_PART;
            part_req <= 1'b1;
          end
        end
        BRIDGE_TOP: begin
          if (top_valid) begin
            state_q <= BRIDGE_RESPOND;
            core_ack <= 1'b1;
          end
        end
        BRIDGE_CAL: begin
          if (cal_done) begin
            state_q <= BRIDGE_RESPOND;
            cal_req <= 1'b0;
            core_ack <= 1'b1;
          end
        end
        BRIDGE_PART: begin
          if (part_done) begin
            state_q <= BRIDGE_RESPOND;
            part_req <= 1'b0;
            core_ack <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state_q <= BRIDGE_IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // CAPTURED REQUEST
  always_ff @(posedge clk) begin
    if (start) begin
      addr_q <= apb_addr;
      write_q <= apb_write;
      wdata_q <= apb_wdata;
    end
  end

  // ANSWER
  // Written with core_ack and held until the next request. No reset, because
  // the pclk side can still take the answer on an acknowledge that was
  // already crossing when a core reset came.
  always_ff @(posedge clk) begin
    if (state_q == BRIDGE_DECODE) begin
      core_error <= decode_error;
      core_rdata <= '0;
    end else if ((state_q == BRIDGE_TOP) & top_valid) begin
      core_error <= top_error;
      core_rdata <= top_rdata;
    end else if ((state_q == BRIDGE_CAL) & cal_done) begin
      core_error <= 1'b0;
      if (!write_q) begin
        core_rdata <= {22'd0, cal_word[CLIENT_BITS+1:CLIENT_BITS], {(8 - CLIENT_BITS){1'b0}}, cal_word[CLIENT_BITS-1:0]};
      end
    end else if ((state_q == BRIDGE_PART) & part_done) begin
      core_error <= part_error;
      if (!part_error) begin
        core_rdata <= part_rdata;
      end
    end
  end

  // TARGET FIELDS
  assign top_write = write_q;
  assign top_offset = addr_q[7:2];
  assign top_wdata = wdata_q;

  assign cal_write = write_q;
  assign cal_dir = addr_q[10];
  assign cal_page = addr_q[9];
  assign cal_slot = addr_q[8:2];
  assign cal_valid = wdata_q[8];
  assign cal_client = wdata_q[CLIENT_BITS-1:0];

  assign part_sel = part_index;
  assign part_addr = {addr_q[7:2], 2'b00};

endmodule
