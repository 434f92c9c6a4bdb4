package flexe_tb_pkg;

  // SIZES AND CODES
  localparam int PHYS = 4;
  localparam int POSITIONS = 20;
  localparam int SLOTS = PHYS * POSITIONS;
  localparam int CLIENTS = 16;
  localparam int LANES = 8;
  localparam int TX_SEQ_WIDTH = 3904;        // request order of two overhead intervals, OH_SPACING up to 24
  localparam int RX_SEQ_WIDTH = 80;          // receive order of one calendar round
  localparam int SEQ_WORDS = 3905;

  typedef logic [65:0] block_t;

  localparam logic [1:0] SH_DATA = 2'b01;
  localparam logic [1:0] SH_CONTROL = 2'b10;
  localparam block_t ERROR_BLOCK = {SH_CONTROL, 64'h3C78_F1E3_C78F_1E1E};  // clause 49 /E/ block

  // APB MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SWITCH = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_EVENTS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h464C5845;
  localparam logic [7:0] PHY_STATUS = 8'h00;
  localparam logic [7:0] RX_OVERHEAD = 8'h04;
  localparam logic [7:0] CRC_ERRORS = 8'h08;
  localparam logic [7:0] TX_ERRORS = 8'h0C;
  localparam logic [7:0] RX_DROPPED = 8'h10;
  localparam logic [7:0] FIFO_LEVEL = 8'h14;
  localparam logic [7:0] PHY_STATE = 8'h18;
  localparam logic [7:0] RX_PAGE_A = 8'h40;
  localparam logic [7:0] TX_PAGE_A = 8'h80;
  localparam int EV_DONE = 0;
  localparam int EV_REFUSED = 1;
  localparam int EV_CANCELLED = 2;
  localparam int EV_RX_UNARMED = 3;
  localparam int EV_ALIGN_LOST = 4;
  localparam int EV_CFG_TIMEOUT = 5;
  localparam int EV_C_MISMATCH = 6;
  localparam int CAUSE_BUSY = 1;
  localparam int CAUSE_ISOLATED = 2;
  localparam int CAUSE_NO_MF_LOCK = 5;
  localparam int CAUSE_TIMEOUT = 6;
  localparam int CAUSE_MODE = 7;

  function automatic logic [11:0] phy_reg(int phy, logic [7:0] offset);
    return 12'h100 + 12'(phy) * 12'h100 + {4'h0, offset};
  endfunction

  function automatic logic [11:0] cal_addr(int dir, int page, int slot);
    return 12'h800 | (12'(dir) << 10) | (12'(page) << 9) | (12'(slot) << 2);
  endfunction

  // RUN STATE
  longint unsigned cycle;                    // clk edges so far, as seen by every process at an edge
  int unsigned error_count;
  int spacing = 1023;
  bit loss_ok;                               // receive blocks may be lost, order must still hold
  bit steady;                                // no switch under way: C, CR and CA on the wire agree
  bit wire_checks;
  bit bus_checks;
  bit latency_on;
  bit hold_idle_data;                        // idle lanes keep their last block instead of noise
  logic [8:0] copy_tx[2][SLOTS];             // transmit copies the partitions hold, {valid, client}
  bit copy_known[2];
  int rx_phase[PHYS];

  localparam int RESET_SETTLE = 16;          // cycles after the pin reset before accesses must be taken
  string test_name;
  real period_ns;

  // TESTS OF A RUN
  int unsigned tests_listed = 1;
  int unsigned tests_ended;
  int unsigned tests_failed;
  int unsigned run_errors;
  longint unsigned run_cycles;
  bit test_open = 1;
  int unsigned bench_starts;                 // the models start afresh when this changes

  // LINK CONTROLS
  int lag[PHYS];                             // transmit ready lags PHY 0's by this many cycles
  int drift[PHYS];                           // ready cycles still to add (positive) or drop
  bit ready_random[PHYS];
  bit tx_check[PHYS];
  bit tx_ready_on;                           // PCS readies run; held low from a core reset until CTRL is written
  bit link_off[PHYS];                        // random receive data, transmit stream not read
  bit phy_off[PHYS];                         // clamped by the 200G mode
  bit vdd_sw_off;                            // PHYs 2 and 3 unpowered, their outputs noise
  bit rail_modelled;                         // set by the mode-change wrapper, which models VDD_SW
  bit power_checks;                          // judge the reset and outputs of PHYs 2 and 3 against VDD_SW
  longint unsigned leave_cycle;              // cycle at which the CTRL write that leaves 200G started
  bit outputs_checked;                       // outputs are judged once the first reset has acted

  // RECEIVE HOLD
  // A held receive port gives no pair on its valid cycles, except the extra
  // pairs asked for, and counts the pairs it withheld. It lets go by itself
  // once that count reaches the release count (negative: never).
  bit rx_hold[PHYS];
  int rx_extra[PHYS];
  longint unsigned rx_withheld[PHYS];
  longint rx_release_at[PHYS] = '{default: -1};
  longint unsigned rx_data_given[PHYS];      // data blocks given, overhead blocks left out

  // TRAFFIC COUNTS
  longint unsigned rx_count[CLIENTS];
  longint unsigned requests;
  longint unsigned deliveries;
  int unsigned rx_error_blocks_allowed;      // error blocks that an injected upset must put on cl_rx
  int unsigned rx_error_blocks;
  bit rx_reorder_ok;                         // a client's blocks may leave out of order (receive queue upset)
  bit rx_error_ok;                           // error blocks may leave in a client's slots (far end sends them)
  longint unsigned pairs_sent[PHYS];
  longint unsigned pairs_received[PHYS];

  // APB REQUESTS
  bit apb_pending;
  bit apb_write_request;
  logic [11:0] apb_address;
  logic [31:0] apb_wdata;
  bit apb_now;
  bit apb_aligned;
  realtime apb_at;
  logic [31:0] apb_rdata;
  bit apb_error;
  bit apb_done;
  bit apb_abort;                             // the master is in reset and drops the transfer
  int apb_last_wait;
  longint unsigned apb_transfers;

  // THROUGHPUT WINDOW
  longint unsigned window_start;
  longint unsigned window_end;
  longint unsigned tx_window_blocks;
  longint unsigned rx_window_overhead;
  longint unsigned rx_window_delivered;

  // RECEIVE ARRIVALS AND LATENCY
  typedef struct packed {
    logic [47:0] cycle;
    logic [1:0] phy;
    logic worst;
    logic window;
    logic exempt;
  } arrival_t;

  arrival_t arrivals[int unsigned];
  int max_latency[PHYS];
  int worst_latency[PHYS];
  int unsigned worst_seen[PHYS];
  longint unsigned latency_samples[PHYS];

  // CROSS-PHY FRAME CHECK
  longint unsigned frame_cycle[PHYS];
  logic [2:0] frame_fields[PHYS];
  bit frame_seen[PHYS];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // BLOCKS

  function automatic logic [15:0] crc16(logic [15:0] start, logic [63:0] data);
    logic [15:0] crc;
    crc = start;
    for (int i = 63; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] overhead_crc(logic [63:0] block0, logic [63:0] block1);
    return crc16(crc16(16'hFFFF, block0), block1);
  endfunction

  function automatic logic [19:0] client_fill(int client, int unsigned seq);
    logic [31:0] mix;
    mix = (seq * 32'h9E3779B1) ^ (32'(client) * 32'h85EBCA6B);
    mix = mix ^ (mix >> 15);
    return mix[19:0];
  endfunction

  // A client block carries its client, a sequence number, filler and a check word.
  // The upper half of the sequence field is scrambled with a hash of the lower
  // half, because a run never counts that far and a stuck payload bit there
  // would otherwise go unseen.
  function automatic block_t client_block(int client, int unsigned seq);
    logic [63:0] payload;
    logic [19:0] mask;
    mask = client_fill(client, seq & 32'hFFF);
    payload[63:60] = 4'(client);
    payload[59:36] = seq[23:0] ^ {mask[11:0], 12'h000};
    payload[35:16] = client_fill(client, seq);
    payload[15:0] = crc16(16'hFFFF, {payload[63:16], 16'h0000});
    return {SH_DATA, payload};
  endfunction

  function automatic bit decode_client(block_t block, output int client, output int unsigned seq);
    logic [19:0] mask;
    client = int'(block[63:60]);
    mask = client_fill(client, 32'(block[47:36]));
    seq = int'(block[59:36] ^ {mask[11:0], 12'h000});
    if (block[65:64] != SH_DATA) return 0;
    return block[15:0] == crc16(16'hFFFF, {block[63:16], 16'h0000});
  endfunction

  function automatic int unsigned arrival_key(int client, int unsigned seq);
    return (32'(client) << 24) | (seq & 32'hFFFFFF);
  endfunction

  function automatic bit is_block0(block_t block);
    return block[65:64] == SH_CONTROL && block[7:0] == 8'h4B && block[35:32] == 4'h5;
  endfunction

  function automatic int frame_cycles();
    return (4 * (20 * spacing + 1) * 36 + 24) / 25;
  endfunction

  // LOSS WINDOWS
  // Opening a window exempts every block already received from the loss check,
  // because a disturbance may drop blocks that were in flight.

  function automatic void open_loss();
    loss_ok = 1;
    foreach (arrivals[key]) arrivals[key].exempt = 1'b1;
  endfunction

  // SEQUENCE FILES
  logic [15:0] seq_words[SEQ_WORDS];

  function automatic int read_sequence(string file);
    for (int i = 0; i < SEQ_WORDS; i++) seq_words[i] = 16'hFFFF;
    $readmemh(file, seq_words);
    if (seq_words[0] == 16'hFFFF || seq_words[0] == 0 || int'(seq_words[0]) >= SEQ_WORDS) begin
      fail($sformatf("cannot read sequence file %s", file));
      return 0;
    end
    return int'(seq_words[0]);
  endfunction

  // ORDER CHECKER
  // Follows an observed client stream through the expected sequence of each page
  // with one candidate bit for each position (shift-and matching), so the start
  // phase needs no knowledge of the design. A page may be entered from the other
  // only at the start of its sequence, and only while a switch is allowed.

  class order_checker #(int WIDTH = 80);
    string name;
    bit use_first;
    int length[2];
    bit loaded[2];
    logic [WIDTH-1:0] client_mask[2][CLIENTS];
    logic [WIDTH-1:0] first_mask[2];
    logic [WIDTH-1:0] range_mask[2];
    logic [WIDTH-1:0] cand[2];
    bit active;
    bit reacquire;
    int home;
    int target;
    longint unsigned checked;
    int history[8];

    function new(string name, bit use_first);
      this.name = name;
      this.use_first = use_first;
      active = 0;
      reacquire = 0;
      home = 0;
      target = -1;
      checked = 0;
      for (int page = 0; page < 2; page++) begin
        length[page] = 0;
        loaded[page] = 0;
        cand[page] = '0;
      end
      foreach (history[i]) history[i] = -1;
    endfunction

    function void load(int page, string file);
      int count;
      count = read_sequence(file);
      if (count > WIDTH) begin
        fail($sformatf("%s order: %s holds %0d entries, more than %0d", name, file, count, WIDTH));
        count = 0;
      end
      for (int client = 0; client < CLIENTS; client++) client_mask[page][client] = '0;
      first_mask[page] = '0;
      range_mask[page] = '0;
      for (int i = 0; i < count; i++) begin
        client_mask[page][seq_words[i + 1][3:0]][i] = 1'b1;
        first_mask[page][i] = seq_words[i + 1][4];
        range_mask[page][i] = 1'b1;
      end
      length[page] = count;
      loaded[page] = count > 0;
      cand[page] = '0;
    endfunction

    function void start(int page);
      home = page;
      target = -1;
      cand[page] = range_mask[page];
      cand[1 - page] = '0;
      active = 1;
    endfunction

    function void allow(int page);
      target = page;
    endfunction

    function void settle(int page);
      cand[1 - page] = '0;
      home = page;
      target = -1;
      if (active && cand[page] == '0) begin
        fail($sformatf("%s order does not follow page %0d after the switch", name, page));
        cand[page] = range_mask[page];
      end
    endfunction

    function void stop();
      active = 0;
    endfunction

    function void seed();
      cand[0] = '0;
      cand[1] = '0;
      if (loaded[home]) cand[home] = range_mask[home];
      if (target >= 0 && loaded[target]) cand[target] = range_mask[target];
    endfunction

    function bit advance(int client, bit first);
      logic [WIDTH-1:0] next;
      logic wrap;
      bit any;
      any = 0;
      for (int page = 0; page < 2; page++) begin
        if (!loaded[page] || cand[page] == '0) continue;
        next = cand[page] & client_mask[page][client];
        if (use_first) next = next & (first ? first_mask[page] : ~first_mask[page]);
        wrap = next[length[page] - 1];
        next = (next << 1) & range_mask[page];
        next[0] = next[0] | wrap;
        cand[page] = next;
        any = any || next != '0;
      end
      if (target >= 0 && loaded[target]) cand[target][0] = cand[target][0] | cand[1 - target][0];
      return any;
    endfunction

    function void step(int client, bit first);
      if (!active) return;
      for (int i = 7; i > 0; i--) history[i] = history[i - 1];
      history[0] = first ? client + 100 : client;
      checked++;
      if (advance(client, first)) return;
      if (!reacquire) begin
        fail($sformatf("%s order: client %0d (first of a pair %0d) breaks the expected order, latest first with 100 added for a pair start: %0d %0d %0d %0d %0d %0d %0d %0d",
                       name, client, first,
                       history[0], history[1], history[2], history[3], history[4], history[5], history[6], history[7]));
      end
      seed();
      void'(advance(client, first));
    endfunction
  endclass

  order_checker #(TX_SEQ_WIDTH) tx_order;
  order_checker #(RX_SEQ_WIDTH) rx_order;

  // FAR SHIM
  // The far end as a second shim with pages of its own, following the switch
  // rules of the interface, used by the far ends of the active PHYs while
  // far_independent is set. Its data path is still the loopback, so its
  // pages must hold the calendars mirrored from ours. It passes a frame's
  // data only where its receive page (our C) and its transmit page are both
  // loaded, and sends the error block elsewhere.

  bit far_independent;

  class far_shim;
    bit tx_sel;
    bit tx_announced;
    bit tx_use;
    bit tx_loaded[2];
    bit rx_use;
    bit rx_loaded[2];
    bit announce;                            // our C in the frames since the last boundary
    bit announce_known;
    bit armed;
    bit armed_page;
    int state;                               // 0 idle, 1 waiting for our CA, 2 waiting for the flip
    bit new_tx;
    bit cr;
    bit our_cr;
    bit our_ca;
    longint unsigned frame_at;               // cycle of the latest frame start of the group
    bit started;
    bit c_out;
    bit ca_out;
    bit data_ok;
    longint unsigned unarmed_flips;          // receive flips to copies not loaded

    function new();
      reset();
    endfunction

    // As after a core reset: pages A, no copies loaded, no switch.
    function void reset();
      tx_sel = 0;
      tx_announced = 0;
      tx_use = 0;
      rx_use = 0;
      for (int page = 0; page < 2; page++) begin
        tx_loaded[page] = 0;
        rx_loaded[page] = 0;
      end
      announce_known = 0;
      armed = 0;
      armed_page = 0;
      state = 0;
      cr = 0;
      our_cr = 0;
      our_ca = 0;
      started = 0;
      unarmed_flips = 0;
    endfunction

    function bit busy();
      return state != 0;
    endfunction

    // The transmit page moves without a handshake onto copies that hold a
    // calendar. It stands for whatever history left the far end there.
    function void take_page(bit page);
      tx_loaded[page] = 1;
      tx_sel = page;
    endfunction

    function void request();
      if (state != 0) begin
        fail("far end: a switch request while its switch is under way");
        return;
      end
      new_tx = ~tx_sel;
      if (new_tx != tx_use && new_tx != tx_announced) tx_loaded[new_tx] = 1;
      rx_loaded[~rx_use] = 1;
      armed = 1;
      armed_page = ~rx_use;
      cr = new_tx;
      state = 1;
    endfunction

    function bit acknowledging();
      return armed && armed_page == our_cr;
    endfunction

    // Called at every frame start of every active PHY; the first of a group
    // frame steps the shim, the others take the same overhead and data rule.
    function void frame(int frame_index, bit c, bit cr_in, bit ca_in, longint unsigned port_cycle);
      if (started && port_cycle - frame_at < longint'(frame_cycles() / 2)) return;
      started = 1;
      frame_at = port_cycle;

      // flip boundary
      if (frame_index >= 0 && frame_index % 2 == 0) begin
        if (tx_announced != tx_use && !tx_loaded[tx_announced])
          fail($sformatf("far end: transmit flip to page %0d, whose copies are not loaded", tx_announced));
        tx_use = tx_announced;
        tx_announced = tx_sel;
        if (announce_known && announce != rx_use) begin
          if (!(armed && armed_page == announce)) unarmed_flips++;
          armed = 0;
          rx_use = announce;
        end
        announce_known = 0;
      end

      // our overhead
      announce = c;
      announce_known = frame_index >= 0;
      our_cr = cr_in;
      our_ca = ca_in;
      if (state == 1 && our_ca == new_tx) begin
        tx_sel = new_tx;
        state = 2;
      end
      if (state == 2 && tx_use == new_tx && !acknowledging()) begin
        state = 0;
        armed = 0;
      end

      c_out = tx_announced;
      ca_out = acknowledging() ? our_cr : rx_use;
      data_ok = tx_loaded[tx_use] && rx_loaded[rx_use];
    endfunction
  endclass

  far_shim far_model;

  // FAR END
  // Takes a PHY's transmit stream, checks and rewrites its overhead, and holds
  // the blocks for the receive port. It syncs on every block 0 pattern and acts
  // only in frames whose start the previous frame predicted.

  typedef struct {
    block_t block;
    bit overhead;
    int data_index;
    bit is_client;
    int client;
    int unsigned seq;
  } entry_t;

  class far_end;
    int phy;
    int skew;
    int skip;
    int ca_delay;
    bit ca_forced;
    bit ca_value;
    int corrupt_frames;
    int corrupt_announce;                    // frames of the next announcing period to corrupt, 1 or 2
    int c_flip_odd;                          // odd frames whose C is inverted towards our receiver
    int c_flip_periods;                      // whole flip periods whose C is inverted
    int remove_frames;
    int remove_alternate;                    // frames still to pass; block 0 is removed from the odd counts
    int r;                                   // OH_SPACING of the stream now
    int r_next;                              // taken at the next multiframe start
    int remove_after_change;                 // frames removed from the first frame at r_next
    bit shim_data_ok;                        // far shim passes this frame's data
    bit offline;
    bit disturbed;
    bit following;                           // the receive side copies another far end's frames
    bit takeover;                            // own stream replaces the copies from the leader's next frame start
    far_end followers[$];

    bit synced;
    bit opening;                             // first frame of a stream taken over, trusted unconfirmed
    int next_position;
    int confirmed;
    bit armed;
    bit collecting;
    int skip_left;
    bit running;
    entry_t fifo[$];

    logic [63:0] block0_sent;
    logic [63:0] block0_out;
    logic [63:0] block1_sent;
    bit frame_corrupt;
    int corrupt_left;
    bit c_flipping;
    bit c_previous;
    bit c_previous_known;
    bit page;
    bit page_known;
    bit cr_history[$];
    bit omf_previous;
    bit omf_known;
    bit omf_toggled;
    int omf_run;
    int frame_index;                         // frame of the multiframe, -1 until OMF has changed once
    bit cr_last;
    int unsigned wire_seq[CLIENTS];
    bit wire_seq_known[CLIENTS];
    longint unsigned frames;
    longint unsigned c_change_frame;
    longint unsigned flips;                  // periods whose data follow another page than the period before
    longint unsigned flip_cycle;
    longint unsigned resyncs;
    longint unsigned error_blocks;
    longint unsigned corrupted;
    longint unsigned removed;

    function new(int phy);
      this.phy = phy;
      skew = 8;
      skip = 1;
      ca_delay = 0;
      ca_forced = 0;
      ca_value = 0;
      corrupt_frames = 0;
      corrupt_announce = 0;
      c_flip_odd = 0;
      c_flip_periods = 0;
      remove_frames = 0;
      remove_alternate = 0;
      r = 1023;
      r_next = 1023;
      remove_after_change = 0;
      shim_data_ok = 1;
      offline = 0;
      disturbed = 0;
      next_position = 0;
      frames = 0;
      c_change_frame = 0;
      flips = 0;
      flip_cycle = 0;
      resyncs = 0;
      error_blocks = 0;
      corrupted = 0;
      removed = 0;
      c_previous = 0;
      c_previous_known = 0;
      page = 0;
      page_known = 0;
      block0_sent = '0;
      block0_out = '0;
      block1_sent = '0;
      frame_corrupt = 0;
      corrupt_left = 0;
      c_flipping = 0;
      cr_last = 0;
      restart();
      forget_wire();
    endfunction

    function void forget_wire();
      omf_previous = 0;
      omf_known = 0;
      omf_toggled = 0;
      omf_run = 0;
      frame_index = -1;
      foreach (wire_seq_known[c]) begin
        wire_seq_known[c] = 0;
        wire_seq[c] = 0;
      end
    endfunction

    function void restart();
      synced = 0;
      opening = 0;
      confirmed = 0;
      c_previous_known = 0;
      page_known = 0;
      restart_feed();
    endfunction

    // The receive side alone starts again; the transmit stream stays in sync.
    function void restart_feed();
      armed = 1;
      collecting = 0;
      skip_left = 0;
      running = 0;
      fifo.delete();
    endfunction

    function int level();
      return fifo.size();
    endfunction

    function entry_t pop();
      return fifo.pop_front();
    endfunction

    function void check_data(block_t block, int position, longint unsigned port_cycle, output bit is_client,
                             output int client, output int unsigned seq);
      logic [8:0] owner;
      bit ok;
      ok = decode_client(block, client, seq);
      is_client = ok;
      if (block == ERROR_BLOCK) error_blocks++;
      if (!wire_checks) return;
      if (!ok && block != ERROR_BLOCK) begin
        fail($sformatf("PHY %0d transmit: position %0d carries neither a client block nor the error block (%h)",
                       phy, position, block));
        return;
      end
      if (ok) begin
        if (wire_seq_known[client] && seq <= wire_seq[client])
          fail($sformatf("PHY %0d transmit: client %0d block %0d follows block %0d", phy, client, seq,
                         wire_seq[client]));
        wire_seq[client] = seq;
        wire_seq_known[client] = 1;
      end
      if (!page_known || !copy_known[page]) return;
      owner = copy_tx[page][4 * position + phy];
      if (owner[8] && !(ok && client == int'(owner[3:0])))
        fail($sformatf("PHY %0d transmit: position %0d of page %0d belongs to client %0d but carries %s",
                       phy, position, page, owner[3:0],
                       ok ? $sformatf("a block of client %0d", client) : "the error block"));
      if (!owner[8] && ok)
        fail($sformatf("PHY %0d transmit: unassigned position %0d of page %0d carries a block of client %0d",
                       phy, position, page, client));
    endfunction

    function void start_frame(logic [63:0] payload, longint unsigned port_cycle);
      bit c;
      bit omf;
      bit cr;
      bit ca;
      bit ca_out;
      bit c_out;
      bit announcing;
      c = payload[8];
      omf = payload[9];
      cr = payload[10];
      ca = payload[11];
      frames++;

      // overhead fields
      if (wire_checks) begin
        if ((payload & ~64'h0000_000F_0000_0FFF) != 0 || payload[7:0] != 8'h4B || payload[35:32] != 4'h5)
          fail($sformatf("PHY %0d transmit: overhead block 0 payload %h", phy, payload));
        if (steady && !(c == cr && cr == ca))
          fail($sformatf("PHY %0d transmit: C %0d, CR %0d and CA %0d differ with no switch under way",
                         phy, c, cr, ca));
        for (int other = 0; other < PHYS; other++) begin
          if (other == phy || !frame_seen[other] || port_cycle - frame_cycle[other] > 12) continue;
          if (frame_fields[other] != {omf, cr, c})
            fail($sformatf("PHY %0d transmit: frame fields OMF,CR,C %b differ from PHY %0d's %b",
                           phy, {omf, cr, c}, other, frame_fields[other]));
        end
      end
      frame_cycle[phy] = port_cycle;
      frame_fields[phy] = {omf, cr, c};
      frame_seen[phy] = 1;

      // multiframe
      if (omf_known && omf != omf_previous) begin
        if (omf_toggled && omf_run != 16 && wire_checks)
          fail($sformatf("PHY %0d transmit: OMF changed after %0d frames", phy, omf_run));
        omf_toggled = 1;
        omf_run = 1;
        frame_index = omf ? 16 : 0;
      end else if (opening) begin
        if (omf && wire_checks) fail($sformatf("PHY %0d transmit: the stream starts with OMF 1", phy));
        omf_toggled = 1;
        omf_run = 1;
        frame_index = 0;
      end else begin
        omf_run++;
        if (omf_toggled && omf_run > 16 && wire_checks)
          fail($sformatf("PHY %0d transmit: OMF held for %0d frames", phy, omf_run));
        if (frame_index >= 0) frame_index = (frame_index + 1) % 32;
      end
      omf_previous = omf;
      omf_known = 1;

      // a new spacing starts with a multiframe
      if (frame_index == 0 && r_next != r) begin
        r = r_next;
        remove_frames = remove_after_change;
        note($sformatf("PHY %0d transmit: OH_SPACING %0d from this multiframe", phy, r));
      end

      // flip periods
      // C may change only at an even frame. The data of a period follows the C
      // of the period before, so the new page is announced for two frames.
      announcing = 0;
      if (frame_index >= 0 && frame_index % 2 == 1) begin
        if (wire_checks && c_previous_known && c != c_previous)
          fail($sformatf("PHY %0d transmit: C changes from %0d to %0d at odd frame %0d of the multiframe", phy,
                         c_previous, c, frame_index));
      end else if (frame_index >= 0) begin
        if (page_known && c_previous_known && c_previous != page) begin
          flips++;
          flip_cycle = port_cycle;
        end
        page = c_previous;
        page_known = c_previous_known;
        announcing = c_previous_known && c != c_previous;

        // a stream's first period runs on the page that it announces
        if (opening) begin
          page = c;
          page_known = 1;
        end
      end else begin
        page_known = 0;
      end
      if (c_previous_known && c != c_previous) c_change_frame = frames;
      c_previous = c;
      c_previous_known = 1;
      cr_last = cr;

      // C towards our receiver, inverted in chosen frames with a good CRC
      if (far_independent) begin
        far_model.frame(frame_index, c, cr, ca, port_cycle);
        shim_data_ok = far_model.data_ok;
      end
      if (frame_index >= 0 && frame_index % 2 == 0) begin
        c_flipping = c_flip_periods > 0;
        if (c_flipping) c_flip_periods--;
      end
      c_out = (far_independent ? far_model.c_out : c) ^ c_flipping;
      if (frame_index >= 0 && frame_index % 2 == 1 && c_flip_odd > 0) begin
        c_out = ~c_out;
        c_flip_odd--;
      end

      // acknowledge
      cr_history.push_front(cr);
      while (cr_history.size() > 40) void'(cr_history.pop_back());
      if (far_independent) ca_out = far_model.ca_out;
      else if (ca_forced) ca_out = ca_value;
      else if (cr_history.size() > ca_delay) ca_out = cr_history[ca_delay];
      else ca_out = ca;
      block0_sent = payload;
      block0_out = payload;
      block0_out[8] = c_out;
      if (far_independent) block0_out[10] = far_model.cr;
      block0_out[11] = ca_out;

      // bad CRC in chosen frames
      if (announcing && corrupt_announce > 0) begin
        corrupt_left = corrupt_announce;
        corrupt_announce = 0;
      end
      frame_corrupt = 0;
      if (corrupt_left > 0) begin
        frame_corrupt = 1;
        corrupt_left--;
      end
      if (corrupt_frames > 0) begin
        frame_corrupt = 1;
        corrupt_frames--;
      end
      if (frame_corrupt) corrupted++;
    endfunction

    function void push(block_t block, longint unsigned port_cycle);
      int position;
      int interval;
      int frame_length;
      bit start;
      bit trusted;
      entry_t entry;

      if (offline) return;
      interval = 20 * r + 1;
      frame_length = 8 * interval;

      // frame sync
      start = is_block0(block);
      if (synced) begin
        position = next_position;
        if (start && position == 0) begin
          confirmed++;
        end else if (start) begin
          position = 0;
          confirmed = 0;
          resyncs++;
          forget_wire();
        end else if (position == 0) begin
          if (wire_checks && (confirmed > 0 || opening))
            fail($sformatf("PHY %0d transmit: block 0 missing at a frame start", phy));
          synced = 0;
          confirmed = 0;
        end
        if (position == 0) opening = 0;
      end else if (start) begin
        synced = 1;
        position = 0;
        confirmed = 0;
        forget_wire();
        opening = takeover;
        takeover = 0;
      end
      if (synced) next_position = (position + 1) % frame_length;
      trusted = synced && (confirmed > 0 || opening);

      entry.block = block;
      entry.overhead = 0;
      entry.data_index = -1;
      entry.is_client = 0;
      entry.client = 0;
      entry.seq = 0;

      if (trusted) begin
        if (position % interval == 0) begin
          entry.overhead = 1;
          case (position / interval)
            0: begin
              bit drop;
              start_frame(block[63:0], port_cycle);
              drop = remove_frames > 0 || remove_alternate % 2 == 1;
              if (remove_frames > 0) remove_frames--;
              if (remove_alternate > 0) remove_alternate--;
              if (drop) begin
                removed++;
                entry.block = {SH_DATA, 64'h0};
              end else begin
                entry.block = {SH_CONTROL, block0_out};
              end
            end
            1: begin
              block1_sent = block[63:0];
              if (wire_checks && block != {SH_DATA, 62'h0, 2'(phy)})
                fail($sformatf("PHY %0d transmit: overhead block 1 is %h", phy, block));
            end
            2: begin
              if (wire_checks && block != {SH_DATA, 48'h0, overhead_crc(block0_sent, block1_sent)})
                fail($sformatf("PHY %0d transmit: overhead block 2 is %h, CRC expected %h", phy, block,
                               overhead_crc(block0_sent, block1_sent)));
              entry.block = {SH_DATA, 48'h0, overhead_crc(block0_out, block1_sent) ^ {15'h0, frame_corrupt}};
            end
            default: begin
              if (wire_checks && block != {SH_DATA, 64'h0})
                fail($sformatf("PHY %0d transmit: overhead block %0d is %h", phy, position / interval, block));
            end
          endcase
        end else begin
          entry.data_index = position % interval - 1;
          check_data(block, entry.data_index % POSITIONS, port_cycle, entry.is_client, entry.client, entry.seq);
          if (far_independent && !shim_data_ok) begin
            entry.block = ERROR_BLOCK;
            entry.is_client = 0;
          end
        end
        if (port_cycle >= window_start && port_cycle < window_end && (entry.overhead || entry.is_client))
          tx_window_blocks++;
      end else begin
        int client;
        int unsigned seq;
        entry.is_client = decode_client(block, client, seq);
        entry.client = client;
        entry.seq = seq;
      end

      // receive side feed
      if (!following) feed(entry, trusted && position == 0);
      foreach (followers[i]) begin
        if (followers[i].takeover && trusted && position == 0) followers[i].following = 0;
        if (!followers[i].following) continue;
        if (trusted)
          followers[i].feed(copied_entry(entry, position % interval, position / interval, followers[i].phy), position == 0);
        else
          followers[i].feed(copied_entry(entry, -1, -1, followers[i].phy), 0);
      end
    endfunction

    function void feed(entry_t entry, bit frame_start);
      if (offline) return;
      if (armed && frame_start) begin
        armed = 0;
        collecting = 1;
        skip_left = skip;
      end
      if (collecting) begin
        if (skip_left > 0) skip_left--;
        else fifo.push_back(entry);
      end
    endfunction

    // A follower stands for a far-end PHY that already sends the same frames
    // with its own PHY number and CRC, and the error block in every data
    // position, since no client has a slot on it yet.
    function entry_t copied_entry(entry_t entry, int offset, int number, int follower);
      entry_t copy;
      copy = entry;
      copy.is_client = 0;
      if (offset > 0) copy.block = ERROR_BLOCK;
      else if (offset == 0 && number == 1) copy.block = {SH_DATA, 62'h0, 2'(follower)};
      else if (offset == 0 && number == 2) copy.block = {SH_DATA, 48'h0, overhead_crc(block0_out, 64'(follower))};
      return copy;
    endfunction
  endclass

  far_end far_ends[PHYS];

  // BENCH START
  // Everything a test may set, as at time 0. The transmit ready model, the
  // PCS and client models keep their own state and restart on bench_starts.

  function automatic void restart_bench();
    cycle = 0;
    error_count = 0;
    spacing = 1023;
    loss_ok = 0;
    steady = 0;
    wire_checks = 0;
    bus_checks = 0;
    latency_on = 0;
    hold_idle_data = 0;
    outputs_checked = 0;
    vdd_sw_off = 0;
    power_checks = 0;
    leave_cycle = 0;
    tx_ready_on = 0;
    window_start = '1;
    window_end = '1;
    tx_window_blocks = 0;
    rx_window_overhead = 0;
    rx_window_delivered = 0;
    requests = 0;
    deliveries = 0;
    rx_error_blocks_allowed = 0;
    rx_error_blocks = 0;
    rx_reorder_ok = 0;
    rx_error_ok = 0;
    apb_pending = 0;
    apb_abort = 0;
    apb_last_wait = 0;
    apb_transfers = 0;
    arrivals.delete();
    for (int c = 0; c < CLIENTS; c++) rx_count[c] = 0;
    for (int n = 0; n < PHYS; n++) begin
      rx_phase[n] = 9 * n;
      max_latency[n] = 0;
      worst_latency[n] = 0;
      worst_seen[n] = 0;
      latency_samples[n] = 0;
      frame_cycle[n] = 0;
      frame_fields[n] = '0;
      frame_seen[n] = 0;
      lag[n] = 0;
      drift[n] = 0;
      ready_random[n] = 0;
      tx_check[n] = 0;
      link_off[n] = 0;
      phy_off[n] = 0;
      pairs_sent[n] = 0;
      pairs_received[n] = 0;
      rx_hold[n] = 0;
      rx_extra[n] = 0;
      rx_withheld[n] = 0;
      rx_release_at[n] = -1;
      rx_data_given[n] = 0;
    end
    for (int page = 0; page < 2; page++) begin
      copy_known[page] = 0;
      for (int s = 0; s < SLOTS; s++) copy_tx[page][s] = '0;
    end
    tx_order = new("transmit request", 1);
    rx_order = new("receive", 0);
    far_independent = 0;
    far_model = new();
    test_open = 1;
    bench_starts++;
  endfunction

  // END OF RUN
  // A run holds one test or several in a row. Each test gets its own verdict
  // line; the run passes only when every test listed has ended and passed.

  function automatic void check_complete();
    int missing;
    longint unsigned limit;
    missing = 0;
    limit = cycle > 1500 ? cycle - 1500 : 0;
    foreach (arrivals[key]) begin
      if (!arrivals[key].exempt && longint'(arrivals[key].cycle) < limit) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("client %0d block %0d reached PHY %0d at cycle %0d and never left", key >> 24,
                         key & 24'hFFFFFF, arrivals[key].phy, arrivals[key].cycle));
      end
    end
    if (missing > 5) fail($sformatf("%0d received blocks never left in all", missing));
  endfunction

  function automatic void end_test();
    bit passed;
    if (error_count < 40) check_complete();
    $display("run %s: %0d cycles, %0d requests, %0d blocks delivered, %0d APB transfers, order checks %0d transmit %0d receive",
             test_name, cycle, requests, deliveries, apb_transfers, tx_order.checked, rx_order.checked);
    for (int n = 0; n < PHYS; n++)
      $display("PHY %0d: %0d pairs sent, %0d received; far end %0d frames, %0d resyncs, %0d error blocks, %0d CRC corrupted, %0d removed; latency max %0d over %0d blocks, worst case %0d over %0d",
               n, pairs_received[n], pairs_sent[n], far_ends[n].frames, far_ends[n].resyncs, far_ends[n].error_blocks,
               far_ends[n].corrupted, far_ends[n].removed, max_latency[n], latency_samples[n], worst_latency[n],
               worst_seen[n]);
    passed = error_count == 0 && tx_order.checked > 0 && rx_order.checked > 0;
    if (error_count == 0 && !passed) $display("ERROR the order checkers saw no traffic");
    if (passed) $display("TEST %s PASS", test_name);
    else $display("TEST %s FAIL (%0d errors)", test_name, error_count);
    tests_ended++;
    if (!passed) tests_failed++;
    run_errors += error_count;
    run_cycles += cycle;
    test_open = 0;
  endfunction

  // Also the stop of a run in mid-test: the tests after it are not run.
  function automatic void finish_run();
    if (test_open) end_test();
    $display("FIGURE cycles %0d", run_cycles);
    if (tests_ended < tests_listed) $display("ERROR %0d of %0d tests were not run", tests_listed - tests_ended, tests_listed);
    if (tests_failed == 0 && tests_ended == tests_listed && tests_ended > 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", run_errors);
    $finish;
  endfunction

endpackage
