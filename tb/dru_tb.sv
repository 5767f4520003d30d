// Self-checking top-level testbench of the disparity refinement unit.
`timescale 1ns/1ps

// BLOCK UNDER TEST
// Each block's design JSON names its top and table depth as bench defines.
`ifndef DRU_TOP
`define DRU_TOP dru
`endif
`ifndef DRU_SEG_DEPTH
`define DRU_SEG_DEPTH 64
`endif

module dru_tb;
  import dru_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_WIDTH     = 12'h004;
  localparam logic [11:0] ADDR_ROWS      = 12'h008;
  localparam logic [11:0] ADDR_LR_MAX    = 12'h00C;
  localparam logic [11:0] ADDR_LINK_MAX  = 12'h010;
  localparam logic [11:0] ADDR_FIT_MAX   = 12'h014;
  localparam logic [11:0] ADDR_STATUS    = 12'h018;
  localparam logic [11:0] ADDR_PARAMS    = 12'h01C;
  localparam logic [11:0] ADDR_STRIPES   = 12'h020;
  localparam logic [11:0] ADDR_LABELS    = 12'h024;
  localparam logic [11:0] ADDR_UNLABELED = 12'h028;
  localparam logic [11:0] ADDR_FILLED    = 12'h02C;

  localparam logic [31:0] STATUS_BUSY      = 32'h01;
  localparam logic [31:0] STATUS_TLAST_ERR = 32'h08;
  localparam logic [31:0] STATUS_NEXT_CFG  = 32'h10;
  localparam logic [31:0] STATUS_RESTART   = 32'h20;

  localparam int SEG_DEPTH = `DRU_SEG_DEPTH;
  localparam int STRIPE_CYCLES_MAX = 90112;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;

  // beat kinds
  localparam int RIGHT = 0;
  localparam int LEFT_ONE = 1;
  localparam int LEFT_TWO = 2;
  localparam int RESULT = 3;

  localparam int RESET_CORE = 0;
  localparam int RESET_AXIL = 1;
  localparam int RESET_BOTH = 2;

  // RANDOM NUMBERS
  class rng_t;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit percent(int chance);
      return (next() % 100) < chance;
    endfunction

    function bit permille(int chance);
      return (next() % 1000) < chance;
    endfunction
  endclass

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  logic clk = 0;
  logic axil_clk = 0;
  logic rst_n = 0;
  logic axil_rst_n = 0;
  longint clk_cycle = 0;
  longint axil_cycle = 0;
  longint watchdog_cycles = 200_000;

  // Rising edges of the two clocks coincide, so both are toggled in one process.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axil_clk = !axil_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge axil_clk) axil_cycle <= axil_cycle + 1;

  // DUT
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
  logic [31:0] left_tdata = 0;
  logic        left_tvalid = 0;
  logic        left_tready;
  logic        left_tlast = 0;
  logic [31:0] right_tdata = 0;
  logic        right_tvalid = 0;
  logic        right_tready;
  logic        right_tlast = 0;
  logic [31:0] result_tdata;
  logic        result_tvalid;
  logic        result_tready = 0;
  logic        result_tlast;
  logic [11:0] awaddr = 0;
  logic        awvalid = 0;
  logic        awready;
  logic [31:0] wdata = 0;
  logic [3:0]  wstrb = 0;
  logic        wvalid = 0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 0;
  logic [11:0] araddr = 0;
  logic        arvalid = 0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 0;

  `DRU_TOP dut (
    .clk                  (clk),
    .axil_clk             (axil_clk),
    .rst_n                (rst_n),
    .axil_rst_n           (axil_rst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .s_axis_left_tdata    (left_tdata),
    .s_axis_left_tvalid   (left_tvalid),
    .s_axis_left_tready   (left_tready),
    .s_axis_left_tlast    (left_tlast),
    .s_axis_right_tdata   (right_tdata),
    .s_axis_right_tvalid  (right_tvalid),
    .s_axis_right_tready  (right_tready),
    .s_axis_right_tlast   (right_tlast),
    .m_axis_result_tdata  (result_tdata),
    .m_axis_result_tvalid (result_tvalid),
    .m_axis_result_tready (result_tready),
    .m_axis_result_tlast  (result_tlast),
    .s_axil_awaddr        (awaddr),
    .s_axil_awvalid       (awvalid),
    .s_axil_awready       (awready),
    .s_axil_wdata         (wdata),
    .s_axil_wstrb         (wstrb),
    .s_axil_wvalid        (wvalid),
    .s_axil_wready        (wready),
    .s_axil_bresp         (bresp),
    .s_axil_bvalid        (bvalid),
    .s_axil_bready        (bready),
    .s_axil_araddr        (araddr),
    .s_axil_arvalid       (arvalid),
    .s_axil_arready       (arready),
    .s_axil_rdata         (rdata),
    .s_axil_rresp         (rresp),
    .s_axil_rvalid        (rvalid),
    .s_axil_rready        (rready)
  );

  // ERRORS AND SCENARIOS
  int error_count = 0;
  int printed_errors = 0;
  string scenario_name = "";
  int scenario_start_errors = 0;

  function automatic void fail(string message);
    error_count++;
    if (printed_errors < 30) $display("ERROR cycle %0d: %s", clk_cycle, message);
    else if (printed_errors == 30) $display("ERROR further errors are counted only");
    printed_errors++;
  endfunction

  task automatic scenario_begin(string name);
    scenario_name = name;
    scenario_start_errors = error_count;
  endtask

  // BEATS
  typedef struct {
    logic [31:0] data;
    bit          last;
    int          serial;
    int          kind;
    int          index;
  } beat_t;

  longint last_activity = 0;
  int left_total = 0;
  int right_total = 0;

  // STRIPE BOOK
  // Every queued stripe with its model, the beats that the sources still hold, and the
  // result words still expected.
  class stripe_book;
    dru_model stripe_model[int];
    bit stripe_complete[int];
    bit discarded[int];
    int beat_count[int];          // key serial * 4 + kind
    longint first_beat_cycle[int];
    longint last_beat_cycle[int];
    int next_serial;

    // counters as the block must report them
    int expect_stripes;
    int expect_labels;
    longint expect_unlabeled;
    longint expect_filled;

    // stimulus options
    bit flip_right[int];
    bit flip_left_one[int];
    bit flip_left_two[int];
    bit readback_noise;

    beat_t right_queue[$];
    beat_t left_queue[$];
    beat_t expect_queue[$];
    int right_release;            // last stripe that the right source may offer
    int checked;
    int mismatch_count;
    rng_t noise_rng;

    function new(int seed);
      next_serial = 0;
      expect_stripes = 0;
      expect_labels = 0;
      expect_unlabeled = 0;
      expect_filled = 0;
      readback_noise = 0;
      right_release = -1;
      checked = 0;
      mismatch_count = 0;
      noise_rng = new(seed);
    endfunction

    function int count_of(int serial, int kind);
      int key;
      key = serial * 4 + kind;
      return beat_count.exists(key) ? beat_count[key] : 0;
    endfunction

    function longint first_of(int serial, int kind);
      int key;
      key = serial * 4 + kind;
      return first_beat_cycle.exists(key) ? first_beat_cycle[key] : -1;
    endfunction

    function longint last_of(int serial, int kind);
      int key;
      key = serial * 4 + kind;
      return last_beat_cycle.exists(key) ? last_beat_cycle[key] : -1;
    endfunction

    function void note_beat(int serial, int kind, int index);
      int key;
      key = serial * 4 + kind;
      last_activity = clk_cycle;
      if (!beat_count.exists(key)) beat_count[key] = 0;
      if (beat_count[key] == 0) first_beat_cycle[key] = clk_cycle;
      last_beat_cycle[key] = clk_cycle;
      if (index != beat_count[key] && kind != RESULT)
        fail($sformatf("stripe %0d kind %0d: beat %0d offered out of order", serial, kind, index));
      beat_count[key]++;
    endfunction

    function void stripe_finished(int serial);
      dru_model m;
      m = stripe_model[serial];
      stripe_complete[serial] = 1;
      expect_stripes++;
      expect_labels = m.alloc_count;
      expect_unlabeled += m.unlabeled;
      expect_filled += m.filled;
    endfunction

    function void check_result(logic [31:0] data, logic last);
      beat_t expected;
      dru_model m;
      int x;
      int y;
      last_activity = clk_cycle;
      if (expect_queue.size() == 0) begin
        fail($sformatf("result word %08h (last %0d) while no word is expected", data, last));
        return;
      end
      expected = expect_queue.pop_front();
      checked++;
      note_beat(expected.serial, RESULT, expected.index);
      m = stripe_model[expected.serial];
      x = expected.index % m.width;
      y = expected.index / m.width;
      if (data !== expected.data || last !== expected.last) begin
        mismatch_count++;
        if (expected.kind == LEFT_ONE)
          fail($sformatf("stripe %0d pass one x %0d y %0d: expected d %03h label %0d lv %0d fit %0d last %0d, seen d %03h label %0d lv %0d fit %0d last %0d",
                         expected.serial, x, y, expected.data[11:0], expected.data[18:12], expected.data[19],
                         expected.data[20], expected.last, data[11:0], data[18:12], data[19], data[20], last));
        else
          fail($sformatf("stripe %0d pass two x %0d y %0d: expected d %03h filled %0d last %0d, seen word %08h last %0d",
                         expected.serial, x, y, expected.data[11:0], expected.data[12], expected.last, data, last));
      end
      if (expected.kind == LEFT_TWO && expected.index == m.pixels() - 1) stripe_finished(expected.serial);
    endfunction

    function void discard_stripe(int serial);
      beat_t kept[$];
      discarded[serial] = 1;
      foreach (expect_queue[i]) begin
        if (expect_queue[i].serial != serial) kept.push_back(expect_queue[i]);
      end
      expect_queue = kept;
    endfunction

    // Offers every beat of a stripe and expects its results in order.
    function int queue_stripe(dru_model m, bit release_now);
      int serial;
      logic [31:0] noise;
      beat_t beat;
      serial = next_serial++;
      stripe_model[serial] = m;
      beat.serial = serial;
      for (int i = 0; i < m.pixels(); i++) begin
        beat.index = i;
        beat.kind = RIGHT;
        beat.data = m.right_map[i];
        beat.last = m.last_of_row(i) ^ flip_right.exists(i);
        right_queue.push_back(beat);
      end
      for (int i = 0; i < m.pixels(); i++) begin
        beat.index = i;
        beat.kind = LEFT_ONE;
        beat.data = m.left_map[i];
        beat.last = m.last_of_row(i) ^ flip_left_one.exists(i);
        left_queue.push_back(beat);
        beat.data = m.pass1_words[i];
        beat.last = m.last_of_row(i);
        expect_queue.push_back(beat);
      end
      for (int i = 0; i < m.pixels(); i++) begin
        noise = readback_noise ? noise_rng.next() : 0;
        beat.index = i;
        beat.kind = LEFT_TWO;
        beat.data = {noise[31:20], m.pass1_words[i][19:0]};
        beat.last = m.last_of_row(i) ^ flip_left_two.exists(i);
        left_queue.push_back(beat);
        beat.data = m.pass2_words[i];
        beat.last = m.last_of_row(i);
        expect_queue.push_back(beat);
      end
      flip_right.delete();
      flip_left_one.delete();
      flip_left_two.delete();
      if (release_now) right_release = serial;
      return serial;
    endfunction
  endclass

  stripe_book book;

  // IDLE PINS
  // TDATA and TLAST are noise while TVALID is low, unless idle_last parks TLAST at 0 or 1.
  rng_t idle_rng;
  int idle_last = -1;

  function automatic logic idle_tlast();
    if (idle_last >= 0) return idle_last[0];
    return idle_rng.next() % 2 == 1;
  endfunction

  // RIGHT SOURCE
  beat_t right_beat;
  int right_gap = 0;            // percent of cycles without a beat
  rng_t right_rng;
  int right_stop_serial = -1;   // beats of this stripe from right_stop_index on wait for right_go_cycle
  int right_stop_index = 0;
  longint right_go_cycle = 0;

  function automatic bit right_stopped(beat_t beat);
    return beat.serial == right_stop_serial && beat.index >= right_stop_index && clk_cycle < right_go_cycle;
  endfunction

  always @(posedge clk) begin
    if (right_tvalid && right_tready) begin
      book.note_beat(right_beat.serial, RIGHT, right_beat.index);
      right_total++;
    end
    if (right_tvalid && !right_tready && book.discarded.exists(right_beat.serial)) begin
      right_tvalid <= 0;
      right_tdata <= idle_rng.next();
      right_tlast <= idle_tlast();
    end else if (!right_tvalid || right_tready) begin
      while (book.right_queue.size() > 0 && book.discarded.exists(book.right_queue[0].serial)) book.right_queue.delete(0);
      if (book.right_queue.size() > 0 && book.right_queue[0].serial <= book.right_release
          && !right_stopped(book.right_queue[0]) && !right_rng.percent(right_gap)) begin
        right_beat = book.right_queue.pop_front();
        right_tvalid <= 1;
        right_tdata <= right_beat.data;
        right_tlast <= right_beat.last;
      end else begin
        right_tvalid <= 0;
        right_tdata <= idle_rng.next();
        right_tlast <= idle_tlast();
      end
    end
  end

  // LEFT SOURCE
  beat_t left_beat;
  int left_gap = 0;
  rng_t left_rng;
  bit left_hold = 0;
  int left_stop_serial = -1;    // beats of this stripe and kind from left_stop_index on wait for left_go_cycle
  int left_stop_kind = LEFT_ONE;
  int left_stop_index = 0;
  longint left_go_cycle = 0;

  function automatic bit left_stopped(beat_t beat);
    return beat.serial == left_stop_serial && beat.kind == left_stop_kind && beat.index >= left_stop_index
           && clk_cycle < left_go_cycle;
  endfunction

  always @(posedge clk) begin
    if (left_tvalid && left_tready) begin
      book.note_beat(left_beat.serial, left_beat.kind, left_beat.index);
      left_total++;
    end
    if (left_tvalid && !left_tready && book.discarded.exists(left_beat.serial)) begin
      left_tvalid <= 0;
      left_tdata <= idle_rng.next();
      left_tlast <= idle_tlast();
    end else if (!left_tvalid || left_tready) begin
      while (book.left_queue.size() > 0 && book.discarded.exists(book.left_queue[0].serial)) book.left_queue.delete(0);
      if (book.left_queue.size() > 0 && !left_hold && !left_stopped(book.left_queue[0]) && !left_rng.percent(left_gap)) begin
        left_beat = book.left_queue.pop_front();
        left_tvalid <= 1;
        left_tdata <= left_beat.data;
        left_tlast <= left_beat.last;
      end else begin
        left_tvalid <= 0;
        left_tdata <= idle_rng.next();
        left_tlast <= idle_tlast();
      end
    end
  end

  // RESULT SINK
  int ready_percent = 100;
  bit sink_hold = 0;
  rng_t sink_rng;
  bit result_stalled = 0;
  logic [31:0] stalled_data = 0;
  logic stalled_last = 0;
  int core_quiet = 0;           // clk edges since rst_n was last low

  always @(posedge clk) begin
    if (result_tvalid && result_tready) book.check_result(result_tdata, result_tlast);
    if (result_stalled && core_quiet > 8) begin
      if (!result_tvalid) fail("result TVALID fell without a handshake");
      else if (result_tdata !== stalled_data || result_tlast !== stalled_last)
        fail("result word changed while stalled");
    end
    result_stalled = result_tvalid && !result_tready;
    stalled_data = result_tdata;
    stalled_last = result_tlast;
    result_tready <= !sink_hold && sink_rng.percent(ready_percent);
  end

  // MONITORS
  // Every port is sampled at the falling edge of clk, where nothing moves. Signals that the
  // bench drives from its sequences can otherwise be seen after their update on the same edge.
  int core_low = 0;             // clk edges with rst_n low in a row
  int axil_low = 0;             // axil_clk edges with axil_rst_n low in a row

  // No port may take a transfer once the synchronised reset has acted.
  always @(negedge clk) begin
    if (core_low >= 4) begin
      if (left_tready || right_tready) fail("stream TREADY high during the core reset");
      if (result_tvalid) fail("result TVALID high during the core reset");
    end
    if (!rst_n) begin
      core_low <= core_low + 1;
      core_quiet <= 0;
    end else begin
      core_low <= 0;
      if (core_quiet < 1000) core_quiet <= core_quiet + 1;
    end
  end

  int aw_accepted = 0;
  int w_accepted = 0;
  int b_accepted = 0;
  int ar_accepted = 0;
  int r_accepted = 0;

  // axil_clk is low in the half cycle ahead of its rising edge
  always @(negedge clk) begin
    if (!axil_clk && !axil_rst_n) begin
      axil_low <= axil_low + 1;
      // Readies must be low once the synchronised reset acts, responses by the end of the minimum length.
      if ((axil_low >= 3 && (awready || wready || arready)) || (axil_low >= 6 && (bvalid || rvalid)))
        fail($sformatf("AXI4-Lite handshake high during its reset (AWREADY %0d WREADY %0d ARREADY %0d BVALID %0d RVALID %0d)",
                       awready, wready, arready, bvalid, rvalid));
      if (axil_low >= 3) begin
        aw_accepted <= 0;
        w_accepted <= 0;
        b_accepted <= 0;
        ar_accepted <= 0;
        r_accepted <= 0;
      end
    end else if (!axil_clk) begin
      axil_low <= 0;
      if (bvalid && (aw_accepted <= b_accepted || w_accepted <= b_accepted)) fail("BVALID without an accepted write");
      if (rvalid && ar_accepted <= r_accepted) fail("RVALID without an accepted read");
      if (bvalid && bresp != 2'b00) fail("BRESP is not OKAY");
      if (rvalid && rresp != 2'b00) fail("RRESP is not OKAY");
      if (awvalid && awready) aw_accepted <= aw_accepted + 1;
      if (wvalid && wready) w_accepted <= w_accepted + 1;
      if (bvalid && bready) b_accepted <= b_accepted + 1;
      if (arvalid && arready) ar_accepted <= ar_accepted + 1;
      if (rvalid && rready) r_accepted <= r_accepted + 1;
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (clk_cycle == watchdog_cycles) begin
      $display("ERROR watchdog: no verdict after %0d clk cycles in %s", clk_cycle, scenario_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // REGISTER SHADOW
  class register_shadow;
    int enable;
    int width;
    int rows;
    int lr;
    int link;
    int fit;

    function new();
      defaults();
    endfunction

    function void defaults();
      enable = 0;
      width = 1280;
      rows = 32;
      lr = 16;
      link = 16;
      fit = 8;
    endfunction

    static function logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) old[8 * b +: 8] = data[8 * b +: 8];
      end
      return old;
    endfunction

    // WIDTH and ROWS clamp the whole merged word, so bits above the field push it to the maximum.
    static function int clamp_word(logic [31:0] value, int low, int high);
      if (value < 32'(low)) return low;
      if (value > 32'(high)) return high;
      return int'(value);
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      case ({addr[11:2], 2'b00})
        ADDR_CTRL:     enable = int'(merge_bytes(32'(enable), data, strb) & 32'h1);
        ADDR_WIDTH:    width = clamp_word(merge_bytes(32'(width), data, strb), 16, 1280);
        ADDR_ROWS:     rows = clamp_word(merge_bytes(32'(rows), data, strb), 1, 32);
        ADDR_LR_MAX:   lr = int'(merge_bytes(32'(lr), data, strb) & 32'hFFF);
        ADDR_LINK_MAX: link = int'(merge_bytes(32'(link), data, strb) & 32'hFFF);
        ADDR_FIT_MAX:  fit = int'(merge_bytes(32'(fit), data, strb) & 32'hFFF);
        default: ;
      endcase
    endfunction

    function bit agrees(dru_model m);
      return m.width == width && m.rows == rows && m.lr_max == lr && m.link_max == link && m.fit_max == fit;
    endfunction
  endclass

  register_shadow live;

  // AXI4-LITE MASTER
  int response_delay = 0;       // axil_clk cycles before BREADY or RREADY rises
  longint aw_cycle = 0;
  longint w_cycle = 0;
  longint ar_cycle = 0;
  longint write_land_clk = 0;   // clk edge at which the later half of the last write was accepted
  longint read_accept_clk = 0;
  longint write_offer_cycle = 0;
  longint write_done_cycle = 0;
  longint read_offer_cycle = 0;
  longint read_done_cycle = 0;

  // Each channel is driven by one process, so that the requesting tasks stay small.
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          order;         // 0 address and data together, 1 address first, 2 data first
    int          lag;           // axil_clk cycles between the two
    bit          align;         // wait for the next axil_clk edge before offering
  } axil_request_t;

  axil_request_t write_requests[$];
  axil_request_t read_requests[$];
  event write_requested;
  event write_answered;
  event read_requested;
  event read_answered;
  int write_issued = 0;
  int write_served = 0;
  bit write_ok = 0;
  int read_issued = 0;
  int read_served = 0;
  bit read_ok = 0;
  logic [31:0] read_value = 0;

  initial begin
    axil_request_t request;
    bit address_done;
    bit data_done;
    int waited;
    forever begin
      while (write_requests.size() == 0) @(write_requested);
      request = write_requests.pop_front();
      write_ok = 0;
      if (request.align) @(posedge axil_clk);
      write_offer_cycle = clk_cycle;
      awaddr <= request.addr;
      wdata <= request.data;
      wstrb <= request.strb;
      awvalid <= (request.order != 2);
      wvalid <= (request.order != 1);
      bready <= (response_delay == 0);
      address_done = 0;
      data_done = 0;
      waited = 0;
      forever begin
        @(posedge axil_clk);
        waited++;
        if (!axil_rst_n) break;
        if (bvalid && bready && address_done && data_done) begin
          write_done_cycle = clk_cycle;
          write_ok = 1;
          break;
        end
        if ((awvalid && awready && (data_done || (wvalid && wready))) || (wvalid && wready && address_done))
          write_land_clk = clk_cycle;
        if (awvalid && awready) begin
          address_done = 1;
          awvalid <= 0;
          aw_cycle = axil_cycle;
        end
        if (wvalid && wready) begin
          data_done = 1;
          wvalid <= 0;
          w_cycle = axil_cycle;
        end
        if (request.order == 1 && !data_done && !wvalid && waited > request.lag) wvalid <= 1;
        if (request.order == 2 && !address_done && !awvalid && waited > request.lag) awvalid <= 1;
        if (!bready && waited >= response_delay) bready <= 1;
        if (waited > 400) begin
          fail($sformatf("write of %03h not answered", request.addr));
          break;
        end
      end
      awvalid <= 0;
      wvalid <= 0;
      bready <= 0;
      write_served++;
      ->write_answered;
    end
  end

  initial begin
    axil_request_t request;
    bit address_done;
    int waited;
    forever begin
      while (read_requests.size() == 0) @(read_requested);
      request = read_requests.pop_front();
      read_ok = 0;
      read_value = 0;
      if (request.align) @(posedge axil_clk);
      read_offer_cycle = clk_cycle;
      araddr <= request.addr;
      arvalid <= 1;
      rready <= (response_delay == 0);
      address_done = 0;
      waited = 0;
      forever begin
        @(posedge axil_clk);
        waited++;
        if (!axil_rst_n) break;
        if (rvalid && rready && address_done) begin
          read_value = rdata;
          read_done_cycle = clk_cycle;
          read_ok = 1;
          break;
        end
        if (arvalid && arready) begin
          address_done = 1;
          arvalid <= 0;
          ar_cycle = axil_cycle;
          read_accept_clk = clk_cycle;
        end
        if (!rready && waited >= response_delay) rready <= 1;
        if (waited > 400) begin
          fail($sformatf("read of %03h not answered", request.addr));
          break;
        end
      end
      arvalid <= 0;
      rready <= 0;
      read_served++;
      ->read_answered;
    end
  end

  // done is clear when an AXI4-Lite reset cut the transfer short
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int order, input int lag, input bit align, output bit done);
    int number;
    number = ++write_issued;
    write_requests.push_back('{addr: addr, data: data, strb: strb, order: order, lag: lag, align: align});
    ->write_requested;
    while (write_served < number) @(write_answered);
    done = write_ok;
  endtask

  task automatic axil_read(input logic [11:0] addr, input bit align, output logic [31:0] data, output bit done);
    int number;
    number = ++read_issued;
    read_requests.push_back('{addr: addr, data: 0, strb: 0, order: 0, lag: 0, align: align});
    ->read_requested;
    while (read_served < number) @(read_answered);
    data = read_value;
    done = read_ok;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    bit done;
    axil_write(addr, data, strb, 0, 0, 1, done);
    if (done) live.write(addr, data, strb);
    else fail($sformatf("write of %08h to %03h did not complete", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    axil_read(addr, 1, data, done);
    if (!done) fail($sformatf("read of %03h did not complete", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic expect_live_registers(input string what);
    reg_expect(ADDR_CTRL, 32'(live.enable), what);
    reg_expect(ADDR_WIDTH, 32'(live.width), what);
    reg_expect(ADDR_ROWS, 32'(live.rows), what);
    reg_expect(ADDR_LR_MAX, 32'(live.lr), what);
    reg_expect(ADDR_LINK_MAX, 32'(live.link), what);
    reg_expect(ADDR_FIT_MAX, 32'(live.fit), what);
  endtask

  task automatic expect_counters(input string what);
    reg_expect(ADDR_STRIPES, 32'(book.expect_stripes), {what, ", STRIPES"});
    reg_expect(ADDR_LABELS, 32'(book.expect_labels), {what, ", LABELS"});
    reg_expect(ADDR_UNLABELED, 32'(book.expect_unlabeled), {what, ", UNLABELED"});
    reg_expect(ADDR_FILLED, 32'(book.expect_filled), {what, ", FILLED"});
  endtask

  // Polls STATUS until no stripe is in progress.
  task automatic wait_idle(input longint timeout, output logic [31:0] status);
    longint start;
    start = clk_cycle;
    forever begin
      reg_read(ADDR_STATUS, status);
      if ((status & STATUS_BUSY) == 0) return;
      if (clk_cycle - start > timeout) begin
        fail($sformatf("STATUS still busy (%08h) after %0d cycles", status, timeout));
        return;
      end
      repeat (16) @(posedge clk);
    end
  endtask

  task automatic wait_phase(input int phase, input longint timeout, output bit seen);
    logic [31:0] status;
    longint start;
    start = clk_cycle;
    seen = 0;
    while (clk_cycle - start < timeout) begin
      reg_read(ADDR_STATUS, status);
      if (status[2:1] == phase[1:0]) begin
        seen = 1;
        return;
      end
    end
  endtask

  // Checks the idle STATUS word and the counters.
  task automatic check_idle(input string what);
    logic [31:0] status;
    wait_idle(200_000, status);
    if (status !== 0) fail($sformatf("%s: idle STATUS reads %08h", what, status));
    expect_counters(what);
  endtask

  // RESETS
  longint core_reset_start = 0;
  int axil_reset_edges = 0;

  // Open stripes are dropped once the block has surely seen the reset.
  task automatic core_reset_begin();
    core_reset_start = clk_cycle;
    rst_n <= 0;
    sink_hold = 1;
    repeat (5) @(posedge clk);
    for (int s = 0; s < book.next_serial; s++) begin
      if (!book.stripe_complete.exists(s) && !book.discarded.exists(s)) book.discard_stripe(s);
    end
    book.expect_stripes = 0;
    book.expect_labels = 0;
    book.expect_unlabeled = 0;
    book.expect_filled = 0;
  endtask

  task automatic core_reset_end(input int length);
    while (clk_cycle < core_reset_start + length) @(posedge clk);
    rst_n <= 1;
    sink_hold = 0;
  endtask

  task automatic axil_reset_begin();
    axil_rst_n <= 0;
    axil_reset_edges = 0;
  endtask

  task automatic axil_reset_end(input int length);
    while (axil_reset_edges < length) begin
      @(posedge clk);
      if (axil_clk) axil_reset_edges++;
    end
    axil_rst_n <= 1;
    live.defaults();
  endtask

  task automatic reset_begin(input int kind);
    if (kind != RESET_CORE) axil_reset_begin();
    if (kind != RESET_AXIL) core_reset_begin();
  endtask

  task automatic reset_end(input int kind);
    fork
      if (kind != RESET_CORE) axil_reset_end(AXIL_RESET_CYCLES);
      if (kind != RESET_AXIL) core_reset_end(CORE_RESET_CYCLES);
    join
  endtask

  // Both resets at their minimum length from the first clock edge.
  task automatic power_up();
    rst_n = 0;
    axil_rst_n = 0;
    sink_hold = 1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1;
    axil_rst_n <= 1;
    sink_hold = 0;
    repeat (8) @(posedge clk);
  endtask

  task automatic apply_config(dru_model m);
    if (m.width != live.width) reg_write(ADDR_WIDTH, 32'(m.width));
    if (m.rows != live.rows) reg_write(ADDR_ROWS, 32'(m.rows));
    if (m.lr_max != live.lr) reg_write(ADDR_LR_MAX, 32'(m.lr_max));
    if (m.link_max != live.link) reg_write(ADDR_LINK_MAX, 32'(m.link_max));
    if (m.fit_max != live.fit) reg_write(ADDR_FIT_MAX, 32'(m.fit_max));
  endtask

  task automatic wait_beats(input int serial, input int kind, input int count, input longint timeout);
    longint start;
    start = clk_cycle;
    while (book.count_of(serial, kind) < count) begin
      @(posedge clk);
      if (clk_cycle - start > timeout) begin
        fail($sformatf("stripe %0d kind %0d: %0d of %0d beats after %0d cycles", serial, kind,
                       book.count_of(serial, kind), count, timeout));
        return;
      end
    end
  endtask

  // The configuration copy is taken when the block takes the first right beat out of its input
  // skid, which can be a whole row after the port handshake. A write meant for the stripe after
  // therefore waits for STATUS.NEXT_CFG, or for the stripe to start.
  task automatic wait_copy(input int serial, input longint timeout);
    logic [31:0] status;
    longint start;
    wait_beats(serial, RIGHT, 1, timeout);
    if (serial > 0 && !book.discarded.exists(serial - 1)) wait_beats(serial - 1, LEFT_ONE, 1, timeout);
    start = clk_cycle;
    forever begin
      reg_read(ADDR_STATUS, status);
      if ((status & STATUS_NEXT_CFG) != 0 || book.count_of(serial, LEFT_ONE) > 0) return;
      if (clk_cycle - start > timeout) begin
        fail($sformatf("NEXT_CFG not seen for stripe %0d after its first right beat", serial));
        return;
      end
    end
  endtask

  function automatic longint stripe_timeout(dru_model m);
    return 40 * longint'(m.pixels()) + 40_000;
  endfunction

  task automatic wait_complete(input int serial);
    longint start;
    dru_model m;
    m = book.stripe_model[serial];
    start = clk_cycle;
    while (!book.stripe_complete.exists(serial) && !book.discarded.exists(serial)) begin
      @(posedge clk);
      if (clk_cycle - start > stripe_timeout(m)) begin
        fail($sformatf("stripe %0d (%0d x %0d) not complete: right %0d, left %0d and %0d, results %0d of %0d",
                       serial, m.width, m.rows, book.count_of(serial, RIGHT), book.count_of(serial, LEFT_ONE),
                       book.count_of(serial, LEFT_TWO), book.count_of(serial, RESULT), 2 * m.pixels()));
        return;
      end
    end
  endtask

  // Queues the stripes back to back. A stripe's configuration is written once the stripe
  // ahead of it has taken its own copy, and its right beats are held until then.
  task automatic run_stripes(dru_model models[$], output int serials[$]);
    serials = {};
    foreach (models[k]) begin
      if (k > 0 && !live.agrees(models[k])) wait_copy(serials[k - 1], stripe_timeout(models[k - 1]));
      apply_config(models[k]);
      serials.push_back(book.queue_stripe(models[k], 1));
    end
    foreach (serials[k]) wait_complete(serials[k]);
  endtask

  task automatic enable_block();
    if (live.enable == 0) reg_write(ADDR_CTRL, 1);
  endtask

  // Brings the block back to a known state after a failed scenario.
  task automatic recover();
    core_reset_begin();
    core_reset_end(CORE_RESET_CYCLES);
    repeat (4) @(posedge clk);
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_CTRL, 1);
    left_gap = 0;
    right_gap = 0;
    ready_percent = 100;
    response_delay = 0;
  endtask

  task automatic scenario_end();
    if (error_count == scenario_start_errors) begin
      $display("PASS %s", scenario_name);
    end else begin
      $display("FAIL %s (%0d errors)", scenario_name, error_count - scenario_start_errors);
      recover();
    end
  endtask

  // SCENES
  typedef struct {
    int band_min;       // band width in pixels
    int band_max;
    int disp_min;       // band disparity in codes
    int disp_max;
    int slope;          // quarter codes per pixel
    int shear;          // band drift in pixels per row
    int hole;           // per mille of left pixels made invalid
    int speckle;        // per mille of left pixels set at random
    int noise;          // codes
    int right_bad;      // per mille of matched right pixels that disagree
  } scene_t;

  class scene_maker;
    rng_t rng;

    function new(int seed);
      rng = new(seed);
    endfunction

    function dru_model new_stripe(int width, int rows, int lr, int link, int fit);
      dru_model m;
      m = new(SEG_DEPTH);
      m.configure(width, rows, lr, link, fit);
      return m;
    endfunction

    // Slanted planar bands with holes and speckle, and a right view that mostly agrees.
    function void make_scene(dru_model m, scene_t s);
      int edges[$];
      int base[$];
      int slope_x[$];
      int slope_y[$];
      int span;
      logic [31:0] junk;

      span = m.width + m.rows * s.shear + 1;
      for (int p = 0; p < span; p += rng.range(s.band_min, s.band_max)) begin
        edges.push_back(p);
        base.push_back(rng.range(s.disp_min, s.disp_max));
        slope_x.push_back(rng.range(-s.slope, s.slope));
        slope_y.push_back(rng.range(-s.slope, s.slope));
      end

      for (int y = 0; y < m.rows; y++) begin
        int band;
        band = 0;
        for (int x = 0; x < m.width; x++) begin
          int position;
          int d;
          position = x + y * s.shear;
          while (band + 1 < edges.size() && edges[band + 1] <= position) band++;
          d = base[band] + (slope_x[band] * (x - edges[band]) + slope_y[band] * y) / 4;
          d = clamp(d + rng.range(-s.noise, s.noise), 0, DISP_MAX);
          if (rng.permille(s.speckle)) d = rng.range(s.disp_min, s.disp_max);
          if (rng.permille(s.hole)) d = INVALID;
          junk = rng.next();
          m.left_map[y * m.width + x] = int'({junk[31:12], d[11:0]});
        end
      end

      foreach (m.right_map[i]) begin
        int d;
        junk = rng.next();
        d = rng.percent(30) ? INVALID : rng.range(s.disp_min, s.disp_max);
        m.right_map[i] = int'({junk[31:12], d[11:0]});
      end
      for (int y = 0; y < m.rows; y++) begin
        for (int x = 0; x < m.width; x++) begin
          int d;
          int x_right;
          d = m.left_map[y * m.width + x] & 12'hFFF;
          x_right = x - ((d + 8) >> 4);
          if (d != INVALID && x_right >= 0) begin
            if (rng.permille(s.right_bad)) d = rng.range(0, INVALID);
            else d = clamp(d + rng.range(-s.noise, s.noise), 0, DISP_MAX);
            junk = rng.next();
            m.right_map[y * m.width + x_right] = int'({junk[31:12], d[11:0]});
          end
        end
      end
    endfunction

    function scene_t plain_scene(int band_min, int band_max, int disp_max);
      scene_t s;
      s.band_min = band_min;
      s.band_max = band_max;
      s.disp_min = 0;
      s.disp_max = disp_max;
      s.slope = 6;
      s.shear = 0;
      s.hole = 50;
      s.speckle = 5;
      s.noise = 2;
      s.right_bad = 20;
      return s;
    endfunction

    // Many short segments, so every label is taken early in the stripe.
    function scene_t crowded_scene();
      scene_t s;
      s = plain_scene(1, 2, 200);
      s.hole = 60;
      s.speckle = 350;
      return s;
    endfunction

    // Draws crowded scenes until the table overflows with unlabeled pixels beside labeled ones.
    function dru_model crowded_stripe(int width, int rows, int lr, int link, int fit);
      dru_model m;
      for (int attempt = 0; attempt < 16; attempt++) begin
        m = scene_stripe(width, rows, lr, link, fit, crowded_scene());
        if (m.alloc_count == SEG_DEPTH && m.stats.overflow_beside_label > 0) break;
      end
      return m;
    endfunction

    function dru_model scene_stripe(int width, int rows, int lr, int link, int fit, scene_t s);
      dru_model m;
      m = new_stripe(width, rows, lr, link, fit);
      make_scene(m, s);
      m.run();
      return m;
    endfunction

    function dru_model random_stripe(int width_max, int rows_max);
      scene_t s;
      int width;
      width = rng.range(16, width_max);
      s = plain_scene(rng.range(1, 4), rng.range(5, 14), clamp(width * 12, 16, 2000));
      s.shear = rng.range(0, 1);
      s.hole = rng.range(0, 150);
      s.speckle = rng.range(0, 60);
      return scene_stripe(width, rng.range(1, rows_max), rng.range(2, 40), rng.range(2, 40),
                          rng.range(1, 24), s);
    endfunction

    function void paint(dru_model m, int x, int y, int d);
      m.left_map[y * m.width + x] = d;
    endfunction

    // One slanted block per label, full height and split by invalid columns, so every label stays a
    // root and takes the full solve. Row 0 has no holes and allocates every label. Below it, a pixel
    // whose left and top neighbours are both holes finds the table full, beside labeled pixels.
    function dru_model segment_grid(int width, int rows, int lr, int link, int fit, int hole);
      dru_model m;
      int pitch;
      logic [31:0] junk;

      m = new_stripe(width, rows, lr, link, fit);
      pitch = width / SEG_DEPTH;
      for (int y = 0; y < rows; y++) begin
        for (int x = 0; x < width; x++) begin
          int column;
          int ramp;
          int d;
          column = x % pitch;
          ramp = (2 * column + y) / 5;
          d = (x / pitch) % 2 == 0 ? 24 + ramp : 39 - ramp;
          if (column == pitch - 1 || (y > 0 && rng.permille(hole))) d = INVALID;
          junk = rng.next();
          m.left_map[y * width + x] = int'({junk[31:12], d[11:0]});
        end
      end

      // Disparities 24 to 39 all match two pixels to the left.
      for (int y = 0; y < rows; y++) begin
        for (int x = 2; x < width; x++) begin
          int d;
          d = m.left_map[y * width + x] & 12'hFFF;
          junk = rng.next();
          if (d != INVALID) m.right_map[y * width + x - 2] = int'({junk[31:12], d[11:0]});
        end
      end
      m.run();
      return m;
    endfunction

    // Every left pixel invalid and every right pixel zero, so painted pixels survive wherever x_right >= 0.
    function dru_model blank_stripe(int width, int rows, int link, int fit);
      dru_model m;
      m = new_stripe(width, rows, 12'hFFF, link, fit);
      foreach (m.right_map[i]) m.right_map[i] = 0;
      return m;
    endfunction

    // Row 0 gives each valid pixel its own label, in x order from column 30 on. Each group is a
    // root pixel and its members, and each digit of a group puts that many single-pixel roots in
    // front of the next member. Row 1 runs at the group's level under the whole group, so it joins
    // the root and members but none of the single-pixel roots. Rows 2 and 3 are holes filled from row 1.
    function dru_model fold_stripe(int width, string groups[$]);
      dru_model m;
      int level[];
      int x;
      int sign;
      int lone;

      m = blank_stripe(width, 4, 40, 12'hFFF);
      level = new[width];
      x = 30;
      lone = 380;
      foreach (groups[g]) begin
        int base;
        base = (g % 2 == 0) ? 100 : 250;   // far enough apart that groups never link
        sign = 1;
        for (int k = 0; k <= groups[g].len(); k++) begin
          if (k > 0) begin
            repeat (groups[g].getc(k - 1) - "0") begin
              level[x] = base;
              paint(m, x, 0, lone);
              lone = (lone == 380) ? 460 : 380;
              x++;
            end
          end

          // Neighbouring members sit on opposite sides of the level, so they link only through row 1.
          level[x] = base;
          paint(m, x, 0, base + sign * rng.range(21, 35));
          sign = -sign;
          x++;
        end
      end
      for (int column = x; column < width; column++) level[column] = level[x - 1];
      for (int column = 30; column < width; column++) paint(m, column, 1, level[column]);
      m.run();
      return m;
    endfunction
  endclass

  scene_maker scenes;

  function automatic void require(bit condition, string what);
    if (!condition) fail($sformatf("stimulus does not reach its case: %s", what));
  endfunction

  // WORKLOAD
  function automatic int unfilled_pixels(dru_model m);
    int count;
    count = 0;
    foreach (m.pass2_words[i]) begin
      if (m.pass2_words[i][11:0] == INVALID) count++;
    end
    return count;
  endfunction

  task automatic test_workload();
    scene_t s;
    dru_model first;
    dru_model measured;
    dru_model other_depth;
    dru_model short_start;
    int serial_first;
    int serial_measured;
    int serial_short;
    longint stripe_cycles;

    scenario_begin("workload: two full-width stripes with full segment tables");
    watchdog_cycles = 400_000;
    s = scenes.plain_scene(12, 40, 1000);
    s.shear = 1;
    s.hole = 40;
    s.speckle = 4;
    first = scenes.scene_stripe(1280, 32, 16, 16, 8, s);
    measured = scenes.segment_grid(1280, 32, 16, 16, 8, 60);
    short_start = scenes.scene_stripe(16, 2, 16, 16, 8, scenes.plain_scene(2, 6, 100));
    require(first.alloc_count == SEG_DEPTH && first.unlabeled > 0, "first stripe fills the segment table");
    require(measured.alloc_count == SEG_DEPTH && measured.unlabeled > 0, "measured stripe fills the segment table");
    require(measured.stats.merges == 0 && measured.stats.roots == SEG_DEPTH, "every label of the measured stripe a root");
    require(measured.stats.roots_solved == SEG_DEPTH, "every root of the measured stripe solved in full");
    require(measured.stats.overflow_beside_label > 0, "overflow pixels beside labeled ones");
    $display("workload: %0d and %0d unlabeled pixels, %0d and %0d filled", first.unlabeled, measured.unlabeled,
             first.filled, measured.filled);
    $display("workload: measured stripe has %0d roots, %0d solved in full, %0d overflow pixels beside labeled ones",
             measured.stats.roots, measured.stats.roots_solved, measured.stats.overflow_beside_label);

    // The other depth is taken from the model alone, on the measured stripe's own maps.
    other_depth = new(SEG_DEPTH == 128 ? 64 : 128);
    other_depth.configure(measured.width, measured.rows, measured.lr_max, measured.link_max, measured.fit_max);
    other_depth.left_map = measured.left_map;
    other_depth.right_map = measured.right_map;
    other_depth.run();
    $display("FIGURE unfilled_pixels %0d", unfilled_pixels(measured));
    $display("workload: measured stripe at depth %0d, %0d pixels unlabeled and %0d unfilled", SEG_DEPTH,
             measured.unlabeled, unfilled_pixels(measured));
    $display("workload: measured stripe at depth %0d in the model alone, %0d pixels unlabeled and %0d unfilled",
             other_depth.seg_depth, other_depth.unlabeled, unfilled_pixels(other_depth));

    apply_config(first);
    enable_block();
    serial_first = book.queue_stripe(first, 1);
    serial_measured = book.queue_stripe(measured, 1);

    // The short stripe's configuration may only be written once the measured stripe holds its copy.
    wait_copy(serial_measured, 200_000);
    apply_config(short_start);
    $display("workload: measured stripe copied its configuration at cycle %0d, next one written by cycle %0d",
             book.first_of(serial_measured, RIGHT), clk_cycle);
    serial_short = book.queue_stripe(short_start, 1);
    wait_complete(serial_first);
    wait_complete(serial_measured);
    wait_complete(serial_short);

    stripe_cycles = book.first_of(serial_short, LEFT_ONE) - book.first_of(serial_measured, LEFT_ONE);
    $display("FIGURE stripe_cycles %0d", stripe_cycles);
    if (book.first_of(serial_short, LEFT_ONE) < 0 || stripe_cycles > STRIPE_CYCLES_MAX)
      fail($sformatf("stripe period of %0d cycles exceeds %0d", stripe_cycles, STRIPE_CYCLES_MAX));
    check_idle("after the workload");
    scenario_end();
  endtask

  // BACK-PRESSURE
  task automatic test_stalls();
    dru_model models[$];
    int serials[$];
    int last_serial;

    scenario_begin("random bubbles on both sources and random result back-pressure");
    book.readback_noise = 1;
    for (int k = 0; k < 6; k++) models.push_back(scenes.random_stripe(80, 6));
    last_serial = book.next_serial + 5;
    enable_block();
    fork
      run_stripes(models, serials);
      while (!book.stripe_complete.exists(last_serial) && error_count == scenario_start_errors) begin
        left_gap = misc_rng.range(0, 70);
        right_gap = misc_rng.range(0, 70);
        ready_percent = misc_rng.range(20, 100);
        repeat (misc_rng.range(20, 400)) @(posedge clk);
      end
    join
    check_idle("after random stalls");
    scenario_end();

    scenario_begin("result FIFO full under a slow sink");
    models = {};
    models.push_back(scenes.random_stripe(48, 3));
    models.push_back(scenes.random_stripe(48, 3));
    left_gap = 0;
    right_gap = 0;
    ready_percent = 5;
    run_stripes(models, serials);
    ready_percent = 100;
    check_idle("after a slow sink");
    scenario_end();

    scenario_begin("sparse sources with a ready sink");
    models = {};
    models.push_back(scenes.random_stripe(40, 3));
    models.push_back(scenes.random_stripe(40, 3));
    left_gap = 90;
    right_gap = 90;
    run_stripes(models, serials);
    left_gap = 0;
    right_gap = 0;
    check_idle("after sparse sources");
    book.readback_noise = 0;
    scenario_end();
  endtask

  task automatic test_random_stripes();
    dru_model models[$];
    int serials[$];

    scenario_begin("random stripes of mixed sizes and configurations");
    book.readback_noise = 1;
    for (int k = 0; k < 8; k++) models.push_back(scenes.random_stripe(200, 8));
    enable_block();
    left_gap = 20;
    right_gap = 20;
    ready_percent = 70;
    run_stripes(models, serials);
    left_gap = 0;
    right_gap = 0;
    ready_percent = 100;
    check_idle("after random stripes");
    book.readback_noise = 0;
    scenario_end();

    // UNLABELED and FILLED step in 16-bit halves. Two stripes of isolated survivors and two of
    // pixels filled from a single seed carry both counters into their upper halves.
    scenario_begin("UNLABELED and FILLED across their 16-bit boundary");
    watchdog_cycles = clk_cycle + 600_000;
    models = {};
    for (int k = 0; k < 2; k++) begin
      dru_model m;
      m = scenes.blank_stripe(1280, 32, 16, 8);
      for (int y = 0; y < 32; y++) begin
        for (int x = 0; x < 1280; x++) scenes.paint(m, x, y, 200 + 100 * ((x + y + k) % 2));
      end
      m.run();
      models.push_back(m);
      m = scenes.blank_stripe(1280, 32, 16, 8);
      scenes.paint(m, 0, 0, 5 + k);
      m.run();
      models.push_back(m);
    end
    require(models[0].unlabeled + models[2].unlabeled >= 65536, "UNLABELED beyond 16 bits");
    require(models[1].filled + models[3].filled >= 65536, "FILLED beyond 16 bits");
    run_stripes(models, serials);
    check_idle("after the counter carries");
    scenario_end();
  endtask

  // AXI4-LITE
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [31:0] expected;
  } wide_write_t;

  task automatic test_axil();
    logic [31:0] value;
    logic [31:0] old_value;
    bit done;
    bit read_done;
    logic [11:0] unmapped[] = '{12'h030, 12'h034, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
    int widths[] = '{15, 0, 16, 1280, 1281, 2047, 1000};
    int rows[] = '{0, 1, 32, 33, 63, 5};
    wide_write_t wide_writes[] = '{
      '{ADDR_WIDTH, 32'h0000_0810, 4'hF, 32'd1280},
      '{ADDR_WIDTH, 32'h0001_0010, 4'hF, 32'd1280},
      '{ADDR_WIDTH, 32'h8000_0020, 4'hF, 32'd1280},
      '{ADDR_WIDTH, 32'h0000_0200, 4'hF, 32'h200},
      '{ADDR_WIDTH, 32'h0004_0000, 4'b0100, 32'd1280},
      '{ADDR_WIDTH, 32'h0000_0100, 4'hF, 32'h100},
      '{ADDR_WIDTH, 32'h0100_0000, 4'b1000, 32'd1280},
      '{ADDR_ROWS, 32'h0000_0040, 4'hF, 32'd32},
      '{ADDR_ROWS, 32'h0000_0081, 4'hF, 32'd32},
      '{ADDR_ROWS, 32'h0000_0005, 4'hF, 32'd5},
      '{ADDR_ROWS, 32'h0000_4000, 4'b0010, 32'd32},
      '{ADDR_ROWS, 32'h0000_0003, 4'hF, 32'd3},
      '{ADDR_ROWS, 32'h0002_0000, 4'b0100, 32'd32},
      '{ADDR_ROWS, 32'h0000_0000, 4'hF, 32'd1}
    };
    dru_model m;
    int serial;

    scenario_begin("register defaults");
    expect_live_registers("default");
    reg_expect(ADDR_STATUS, 0, "default STATUS");
    reg_expect(ADDR_PARAMS, SEG_DEPTH, "PARAMS");
    expect_counters("default");
    scenario_end();

    scenario_begin("register write and read back");
    reg_write(ADDR_WIDTH, 700);
    reg_write(ADDR_ROWS, 17);
    reg_write(ADDR_LR_MAX, 32'hABC);
    reg_write(ADDR_LINK_MAX, 32'h123);
    reg_write(ADDR_FIT_MAX, 32'hFFF);
    expect_live_registers("written");
    reg_write(ADDR_LR_MAX, 32'hFFFF_FFFF);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_live_registers("upper bits dropped");
    scenario_end();

    scenario_begin("WIDTH and ROWS clamps");
    foreach (widths[i]) begin
      reg_write(ADDR_WIDTH, 32'(widths[i]));
      reg_expect(ADDR_WIDTH, 32'(clamp(widths[i], 16, 1280)), $sformatf("WIDTH written %0d", widths[i]));
    end
    foreach (rows[i]) begin
      reg_write(ADDR_ROWS, 32'(rows[i]));
      reg_expect(ADDR_ROWS, 32'(clamp(rows[i], 1, 32)), $sformatf("ROWS written %0d", rows[i]));
    end
    scenario_end();

    scenario_begin("byte strobes");
    reg_write(ADDR_WIDTH, 32'h200);
    reg_write(ADDR_WIDTH, 32'h0000_00FF, 4'b0001);
    reg_expect(ADDR_WIDTH, 32'h2FF, "WIDTH low byte");
    reg_write(ADDR_WIDTH, 32'h0000_0300, 4'b0010);
    reg_expect(ADDR_WIDTH, 32'h3FF, "WIDTH high byte");
    reg_write(ADDR_WIDTH, 32'hFFFF_FFFF, 4'b0000);
    reg_expect(ADDR_WIDTH, 32'h3FF, "WIDTH without strobes");
    reg_write(ADDR_WIDTH, 32'h0000_0700, 4'b0010);
    reg_expect(ADDR_WIDTH, 32'd1280, "WIDTH merged above the maximum");
    reg_write(ADDR_WIDTH, 32'h0000_0000, 4'b0010);
    reg_expect(ADDR_WIDTH, 32'd16, "WIDTH merged below the minimum");
    reg_write(ADDR_LR_MAX, 32'h123);
    reg_write(ADDR_LR_MAX, 32'h0000_0ABC, 4'b0001);
    reg_expect(ADDR_LR_MAX, 32'h1BC, "LR_MAX low byte");
    reg_write(ADDR_LR_MAX, 32'h0000_0A00, 4'b0010);
    reg_expect(ADDR_LR_MAX, 32'hABC, "LR_MAX high byte");
    reg_write(ADDR_LR_MAX, 32'hFFFF_0000, 4'b1100);
    reg_expect(ADDR_LR_MAX, 32'hABC, "LR_MAX upper strobes");
    reg_write(ADDR_ROWS, 32'd20);
    reg_write(ADDR_ROWS, 32'h0000_0003, 4'b0001);
    reg_write(ADDR_ROWS, 32'h0000_0000, 4'b1110);
    reg_expect(ADDR_ROWS, 32'd3, "ROWS strobes");
    reg_write(ADDR_FIT_MAX, 32'hF00);
    reg_write(ADDR_FIT_MAX, 32'h0000_0055, 4'b0001);
    reg_expect(ADDR_FIT_MAX, 32'hF55, "FIT_MAX low byte");
    reg_write(ADDR_CTRL, 32'h0000_0001, 4'b0000);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL without strobes");
    scenario_end();

    // A clamp after a truncation to the field would give 16 and 1 here.
    scenario_begin("WIDTH and ROWS written with bits above the field");
    foreach (wide_writes[i]) begin
      reg_write(wide_writes[i].addr, wide_writes[i].data, wide_writes[i].strb);
      reg_expect(wide_writes[i].addr, wide_writes[i].expected,
                 $sformatf("%03h written %08h with strobes %b", wide_writes[i].addr, wide_writes[i].data, wide_writes[i].strb));
    end
    expect_live_registers("after wide writes");
    scenario_end();

    scenario_begin("address bits 1 and 0 ignored");
    reg_write(ADDR_WIDTH | 12'h2, 32'd100);
    reg_expect(ADDR_WIDTH | 12'h1, 32'd100, "WIDTH written at 006, read at 005");
    reg_write(ADDR_WIDTH | 12'h1, 32'h0000_0020, 4'b0001);
    reg_expect(ADDR_WIDTH | 12'h3, 32'h020, "WIDTH low byte written at 005");
    reg_write(ADDR_ROWS | 12'h3, 32'd7);
    reg_expect(ADDR_ROWS, 32'd7, "ROWS written at 00B");
    reg_write(ADDR_FIT_MAX | 12'h1, 32'h0000_0A00, 4'b0010);
    reg_expect(ADDR_FIT_MAX | 12'h2, 32'(live.fit), "FIT_MAX byte 1 written at 015");
    reg_write(ADDR_CTRL | 12'h3, 32'd0);
    reg_expect(ADDR_PARAMS | 12'h3, SEG_DEPTH, "PARAMS read at 01F");
    reg_expect(ADDR_STATUS | 12'h2, 0, "STATUS read at 01A");
    reg_expect(12'h033, 0, "unmapped address 033");
    expect_live_registers("after unaligned accesses");
    scenario_end();

    scenario_begin("read-only registers and unmapped addresses");
    reg_write(ADDR_PARAMS, 0);
    reg_write(ADDR_STRIPES, 32'hFFFF_FFFF);
    reg_write(ADDR_LABELS, 32'hFF);
    reg_write(ADDR_UNLABELED, 32'h1234);
    reg_write(ADDR_FILLED, 32'h5678);
    reg_write(ADDR_STATUS, 32'hFFFF_FFF7);
    reg_expect(ADDR_PARAMS, SEG_DEPTH, "PARAMS after a write");
    reg_expect(ADDR_STATUS, 0, "STATUS after a write");
    expect_counters("counters after writes");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, "unmapped address");
    end
    expect_live_registers("after unmapped writes");
    scenario_end();

    scenario_begin("address and data in either order, delayed responses");
    for (int order = 1; order <= 2; order++) begin
      for (int lag = 0; lag < 4; lag++) begin
        value = 32'(100 * order + lag);
        axil_write(ADDR_LINK_MAX, value, 4'hF, order, lag, 1, done);
        if (!done) fail($sformatf("write with order %0d lag %0d did not complete", order, lag));
        else live.write(ADDR_LINK_MAX, value, 4'hF);
        reg_expect(ADDR_LINK_MAX, value, $sformatf("LINK_MAX after order %0d lag %0d", order, lag));
      end
    end
    response_delay = 3;
    reg_write(ADDR_FIT_MAX, 32'h077);
    reg_expect(ADDR_FIT_MAX, 32'h077, "FIT_MAX with delayed responses");
    axil_write(ADDR_LR_MAX, 32'h0AA, 4'hF, 1, 2, 1, done);
    if (done) live.write(ADDR_LR_MAX, 32'h0AA, 4'hF);
    reg_expect(ADDR_LR_MAX, 32'h0AA, "LR_MAX with delayed responses");
    response_delay = 0;
    scenario_end();

    scenario_begin("read and write accepted together");
    reg_write(ADDR_WIDTH, 320);
    fork
      axil_write(ADDR_WIDTH, 640, 4'hF, 0, 0, 1, done);
      axil_read(ADDR_WIDTH, 1, value, read_done);
    join
    if (!done || !read_done) fail("write and read to WIDTH did not both complete");
    else begin
      live.write(ADDR_WIDTH, 640, 4'hF);
      if (ar_cycle == (aw_cycle > w_cycle ? aw_cycle : w_cycle)) begin
        if (value !== 320) fail($sformatf("read accepted with a write of the same register returned %0d, expected 320", value));
      end else if (ar_cycle < (aw_cycle > w_cycle ? aw_cycle : w_cycle)) begin
        $display("note: read of WIDTH accepted before the write");
        if (value !== 320) fail($sformatf("read accepted before the write returned %0d", value));
      end else begin
        $display("note: read of WIDTH accepted after the write");
        if (value !== 640) fail($sformatf("read accepted after the write returned %0d", value));
      end
    end
    reg_expect(ADDR_WIDTH, 640, "WIDTH after a write and read together");
    fork
      axil_write(ADDR_LR_MAX, 32'h0CC, 4'hF, 0, 0, 1, done);
      axil_read(ADDR_LINK_MAX, 1, value, read_done);
    join
    if (!done || !read_done) fail("write of LR_MAX and read of LINK_MAX did not both complete");
    else begin
      live.write(ADDR_LR_MAX, 32'h0CC, 4'hF);
      if (value !== 32'(live.link)) fail($sformatf("LINK_MAX read beside a write returned %08h", value));
    end
    reg_expect(ADDR_LR_MAX, 32'h0CC, "LR_MAX after a write beside a read");
    reg_write(ADDR_ROWS, 4);
    fork
      axil_write(ADDR_ROWS, 9, 4'hF, 2, 1, 1, done);
      axil_read(ADDR_ROWS, 1, old_value, read_done);
    join
    if (done) live.write(ADDR_ROWS, 9, 4'hF);
    if (ar_cycle <= (aw_cycle > w_cycle ? aw_cycle : w_cycle) && old_value !== 4)
      fail($sformatf("ROWS read accepted ahead of the write returned %0d, expected 4", old_value));
    reg_expect(ADDR_ROWS, 9, "ROWS after overlapping accesses");
    scenario_end();

    scenario_begin("TLAST_ERR set by a stream and cleared by writing one");
    m = scenes.scene_stripe(16, 1, 16, 16, 8, scenes.plain_scene(2, 6, 100));
    apply_config(m);
    enable_block();
    book.flip_right[3] = 1;
    serial = book.queue_stripe(m, 1);
    wait_complete(serial);
    wait_idle(20_000, value);
    if (value !== STATUS_TLAST_ERR) fail($sformatf("STATUS after an early right TLAST reads %08h", value));
    reg_write(ADDR_STATUS, 0);
    reg_expect(ADDR_STATUS, STATUS_TLAST_ERR, "TLAST_ERR after writing zero");
    reg_write(ADDR_STATUS, 32'hFFFF_FFF7);
    reg_expect(ADDR_STATUS, STATUS_TLAST_ERR, "TLAST_ERR after writing other bits");
    reg_write(ADDR_STATUS, STATUS_TLAST_ERR, 4'b1110);
    reg_expect(ADDR_STATUS, STATUS_TLAST_ERR, "TLAST_ERR after writing one without strobe 0");

    // STATUS and the counters live in the core domain.
    reset_begin(RESET_AXIL);
    reset_end(RESET_AXIL);
    reg_expect(ADDR_STATUS, STATUS_TLAST_ERR, "TLAST_ERR after an AXI4-Lite reset");
    expect_counters("counters after an AXI4-Lite reset");
    reg_write(ADDR_STATUS | 12'h1, STATUS_TLAST_ERR);
    reg_expect(ADDR_STATUS, 0, "TLAST_ERR after writing one at 019");
    apply_config(m);
    enable_block();
    serial = book.queue_stripe(scenes.scene_stripe(16, 1, 16, 16, 8, scenes.plain_scene(2, 6, 100)), 1);
    wait_complete(serial);
    check_idle("after a clean stripe");
    scenario_end();

    test_clear_race();
  endtask

  // TLAST_ERR CLEAR AGAINST A NEW ERROR
  // A lone right beat with a wrong TLAST is offered at a chosen clk edge. Reads find the edge
  // at which the block sets the flag, then clears are placed around that edge. A clear lands at
  // the edge that accepts its later half, and an error set at that edge or later must stay.
  typedef struct {
    longint handshake;
    longint access;
    bit     flag;
  } race_trial_t;

  task automatic race_trial(input bit clear, input int lead, output race_trial_t trial);
    dru_model m;
    int serial;
    logic [31:0] value;
    bit done;
    m = scenes.scene_stripe(16, 1, 16, 16, 8, scenes.plain_scene(2, 6, 100));
    book.flip_right[0] = 1;
    right_stop_serial = book.next_serial;
    right_stop_index = 0;
    right_go_cycle = 64'h7FFF_FFFF_FFFF;
    serial = book.queue_stripe(m, 1);
    repeat (4) @(posedge axil_clk);
    right_go_cycle = clk_cycle + 12 + lead;
    repeat (8) @(posedge axil_clk);
    if (clear) begin
      axil_write(ADDR_STATUS, STATUS_TLAST_ERR, 4'hF, 0, 0, 0, done);
      trial.access = write_land_clk;
    end else begin
      axil_read(ADDR_STATUS, 0, value, done);
      trial.access = read_accept_clk;
      trial.flag = value[3];
    end
    if (!done) fail("STATUS access in a clear race did not complete");
    wait_complete(serial);
    trial.handshake = book.first_of(serial, RIGHT);
    wait_idle(20_000, value);
    if (clear) trial.flag = value[3];
    if ((value & STATUS_TLAST_ERR) != 0) reg_write(ADDR_STATUS, STATUS_TLAST_ERR);
    right_stop_serial = -1;
  endtask

  task automatic test_clear_race();
    race_trial_t trial;
    race_trial_t reads[$];
    int latency;
    int candidates;

    scenario_begin("TLAST_ERR clear in the cycle of a new error");
    reg_write(ADDR_WIDTH, 16);
    reg_write(ADDR_ROWS, 1);
    apply_config(scenes.new_stripe(16, 1, 16, 16, 8));
    enable_block();
    reg_expect(ADDR_STATUS, 0, "STATUS ahead of the clear race");

    // flag visible to a read accepted at edge Q when handshake + latency <= Q - 1
    for (int lead = -10; lead <= 8; lead++) begin
      race_trial(0, lead, trial);
      reads.push_back(trial);
    end
    latency = -1;
    candidates = 0;
    for (int l = 0; l <= 20; l++) begin
      bit fits;
      fits = 1;
      foreach (reads[i]) fits &= (reads[i].flag == (reads[i].handshake + l <= reads[i].access - 1));
      if (fits) begin
        candidates++;
        if (latency < 0) latency = l;
      end
    end
    if (candidates != 1) begin
      fail($sformatf("edge of a TLAST error not found from reads (%0d candidates)", candidates));
      foreach (reads[i]) $display("race read: handshake %0d, read accepted %0d, flag %0d", reads[i].handshake, reads[i].access, reads[i].flag);
    end else begin
      $display("TLAST error sets the flag %0d clk edges after the beat's handshake", latency);
      for (int lead = 1 - latency; lead <= 9 - latency; lead++) begin
        longint offset;
        race_trial(1, lead, trial);
        offset = trial.handshake + latency - trial.access;
        if (trial.flag != (offset >= 0))
          fail($sformatf("error set %0d clk edges after the clear landed: TLAST_ERR reads %0d", offset, trial.flag));
      end
    end
    scenario_end();
  endtask

  // CORE RESET
  // The block must offer nothing until enable is written 0 and then 1, and then run a clean
  // stripe from its first pixel. The sources offer that stripe from inside the reset.
  task automatic core_reset_and_restart(input string what);
    dru_model clean;
    int serial;
    int left_before;
    int right_before;
    logic [31:0] status;
    bit done;
    bit enabled;

    enabled = (live.enable != 0);
    core_reset_begin();
    clean = scenes.scene_stripe(live.width, live.rows, live.lr, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    serial = book.queue_stripe(clean, 1);
    core_reset_end(CORE_RESET_CYCLES);
    left_before = left_total;
    right_before = right_total;

    axil_read(ADDR_STATUS, 0, status, done);
    if (!done) fail({what, ": STATUS read in the first cycle after the reset did not complete"});
    else if (status !== (enabled ? STATUS_RESTART : 0))
      fail($sformatf("%s: STATUS after the reset reads %08h", what, status));
    expect_counters({what, ", counters after the reset"});
    repeat (200) @(posedge clk);

    if (enabled) begin
      reg_expect(ADDR_STATUS, STATUS_RESTART, {what, ", RESTART"});
      reg_write(ADDR_CTRL, 0);
      reg_expect(ADDR_STATUS, 0, {what, ", RESTART after enable 0"});
      repeat (20) @(posedge clk);
    end
    if (left_total != left_before || right_total != right_before)
      fail($sformatf("%s: %0d left and %0d right beats taken before the restart", what,
                     left_total - left_before, right_total - right_before));
    reg_write(ADDR_CTRL, 1);
    wait_complete(serial);
    check_idle({what, ", clean stripe"});
  endtask

  task automatic test_reset_core();
    dru_model first;
    dru_model second;
    int serial_first;
    int serial_second;
    bit seen;
    logic [31:0] status;

    scenario_begin("core reset in pass one with enable set");
    reg_write(ADDR_WIDTH, 40);
    reg_write(ADDR_ROWS, 4);
    reg_write(ADDR_LINK_MAX, 12);
    first = scenes.scene_stripe(40, 4, live.lr, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    second = scenes.scene_stripe(40, 4, live.lr, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    enable_block();
    serial_first = book.queue_stripe(first, 1);
    serial_second = book.queue_stripe(second, 1);
    wait_beats(serial_first, LEFT_ONE, 70, 20_000);
    reg_read(ADDR_STATUS, status);
    if (status[2:0] !== 3'b011) fail($sformatf("STATUS in pass one reads %08h", status));
    core_reset_and_restart("reset in pass one");
    scenario_end();

    scenario_begin("core reset at the start of fold and solve");
    reg_write(ADDR_WIDTH, 64);
    reg_write(ADDR_ROWS, 8);
    reg_write(ADDR_LINK_MAX, 4);
    first = scenes.crowded_stripe(64, 8, live.lr, live.link, live.fit);
    require(first.alloc_count == SEG_DEPTH, "full table ahead of the solve");
    enable_block();
    serial_first = book.queue_stripe(first, 1);
    wait_beats(serial_first, LEFT_ONE, first.pixels(), 20_000);
    wait_phase(2, 20_000, seen);
    if (!seen) fail("PHASE 2 not seen after pass one");
    core_reset_and_restart("reset in fold");
    scenario_end();

    scenario_begin("core reset late in fold and solve");
    first = scenes.crowded_stripe(64, 8, live.lr, live.link, live.fit);
    enable_block();
    serial_first = book.queue_stripe(first, 1);
    wait_beats(serial_first, LEFT_ONE, first.pixels(), 20_000);
    wait_phase(2, 20_000, seen);
    if (!seen) fail("PHASE 2 not seen after pass one");
    repeat (300) @(posedge clk);
    reg_read(ADDR_STATUS, status);
    require(status[2:1] == 2, "reset inside the solve");
    core_reset_and_restart("reset in solve");
    scenario_end();

    scenario_begin("core reset in pass two during the next stripe's prefetch");
    reg_write(ADDR_WIDTH, 48);
    reg_write(ADDR_ROWS, 3);
    first = scenes.scene_stripe(48, 3, live.lr, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    second = scenes.scene_stripe(48, 3, live.lr, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    enable_block();
    serial_first = book.queue_stripe(first, 1);
    serial_second = book.queue_stripe(second, 1);
    wait_beats(serial_first, LEFT_TWO, 50, 40_000);
    wait_beats(serial_second, RIGHT, 1, 10_000);
    reg_read(ADDR_STATUS, status);
    if (status[2:0] !== 3'b111) fail($sformatf("STATUS in pass two reads %08h", status));
    core_reset_and_restart("reset in pass two");
    scenario_end();

    scenario_begin("core reset while idle with enable clear");
    reg_write(ADDR_CTRL, 0);
    repeat (20) @(posedge clk);
    core_reset_and_restart("reset while idle");
    scenario_end();

    scenario_begin("back-to-back stripes after the resets");
    begin
      dru_model models[$];
      int serials[$];
      for (int k = 0; k < 4; k++) models.push_back(scenes.random_stripe(64, 4));
      run_stripes(models, serials);
      check_idle("back to back after resets");
    end
    scenario_end();
  endtask

  // AXI4-LITE RESET
  // After an AXI4-Lite reset the stripe in progress finishes and every later one is dropped.
  task automatic settle_after_axil_reset(input string what);
    logic [31:0] status;
    longint start;
    wait_idle(200_000, status);
    start = clk_cycle;
    while (clk_cycle - last_activity < 200 && clk_cycle - start < 20_000) @(posedge clk);
    for (int s = 0; s < book.next_serial; s++) begin
      if (!book.stripe_complete.exists(s) && !book.discarded.exists(s)) begin
        if (book.count_of(s, RESULT) > 0 || book.count_of(s, LEFT_ONE) > 0)
          fail($sformatf("%s: stripe %0d stopped after %0d results", what, s, book.count_of(s, RESULT)));
        book.discard_stripe(s);
      end
    end
  endtask

  task automatic restart_clean(input string what, input int width, input int rows);
    dru_model clean;
    int serial;
    reg_write(ADDR_WIDTH, 32'(width));
    reg_write(ADDR_ROWS, 32'(rows));
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_CTRL, 1);
    clean = scenes.scene_stripe(width, rows, live.lr, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    serial = book.queue_stripe(clean, 1);
    wait_complete(serial);
    if (book.first_of(serial, RIGHT) < 0) fail({what, ": clean stripe never started"});
    check_idle({what, ", clean stripe"});
  endtask

  task automatic test_reset_axil();
    dru_model first;
    dru_model second;
    dru_model third;
    dru_model other;
    int serial_first;
    int serial_second;
    int serial_third;
    int right_held;
    logic [31:0] value;
    logic [31:0] status;
    bit done;
    bit differs;
    longint write_length;
    longint read_length;

    scenario_begin("AXI4-Lite reset during a write in pass one");
    reg_write(ADDR_WIDTH, 40);
    reg_write(ADDR_ROWS, 4);
    first = scenes.scene_stripe(40, 4, live.lr, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    second = scenes.scene_stripe(40, 4, live.lr, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    enable_block();
    serial_first = book.queue_stripe(first, 1);
    serial_second = book.queue_stripe(second, 1);
    wait_beats(serial_first, LEFT_ONE, 60, 20_000);
    @(posedge axil_clk);
    fork
      axil_write(ADDR_FIT_MAX, 3, 4'hF, 0, 0, 0, done);
      begin
        repeat (2) @(posedge clk);
        axil_reset_begin();
      end
    join
    axil_reset_end(AXIL_RESET_CYCLES);
    axil_write(ADDR_ROWS, 3, 4'hF, 0, 0, 0, done);
    if (!done) fail("write in the first cycle after the AXI4-Lite reset did not complete");
    else live.write(ADDR_ROWS, 3, 4'hF);
    expect_live_registers("after an AXI4-Lite reset during a write");
    right_held = book.count_of(serial_second, RIGHT);
    settle_after_axil_reset("reset during a write");
    if (!book.stripe_complete.exists(serial_first)) fail("stripe in pass one did not finish after the AXI4-Lite reset");
    if (book.count_of(serial_second, RIGHT) != right_held) fail("right beats of a later stripe taken with enable clear");
    restart_clean("reset during a write", 24, 3);
    scenario_end();

    scenario_begin("AXI4-Lite reset during a read in pass two");
    reg_write(ADDR_WIDTH, 40);
    reg_write(ADDR_ROWS, 4);
    first = scenes.scene_stripe(40, 4, live.lr, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    second = scenes.scene_stripe(40, 4, live.lr, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    serial_first = book.queue_stripe(first, 1);
    serial_second = book.queue_stripe(second, 1);
    wait_beats(serial_first, LEFT_TWO, 30, 40_000);
    @(posedge axil_clk);
    fork
      axil_read(ADDR_STATUS, 0, value, done);
      begin
        repeat (3) @(posedge clk);
        axil_reset_begin();
      end
    join
    axil_reset_end(AXIL_RESET_CYCLES);
    axil_read(ADDR_WIDTH, 0, value, done);
    if (!done || value !== 1280) fail($sformatf("read in the first cycle after the AXI4-Lite reset gave %0d", value));
    settle_after_axil_reset("reset during a read");
    if (!book.stripe_complete.exists(serial_first)) fail("stripe in pass two did not finish after the AXI4-Lite reset");
    restart_clean("reset during a read", 32, 2);
    scenario_end();

    // LR_MAX written in pass two belongs to the stripe after the one already copied.
    scenario_begin("LR_MAX written in pass two applies to the stripe after next");
    reg_write(ADDR_WIDTH, 32);
    reg_write(ADDR_ROWS, 3);
    reg_write(ADDR_LR_MAX, 4);
    first = scenes.scene_stripe(32, 3, 4, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    begin
      scene_t s;
      s = scenes.plain_scene(2, 8, 200);
      s.noise = 12;
      second = scenes.new_stripe(32, 3, 4, live.link, live.fit);
      scenes.make_scene(second, s);
      other = scenes.new_stripe(32, 3, 60, live.link, live.fit);
      other.left_map = second.left_map;
      other.right_map = second.right_map;
      second.run();
      other.run();
      differs = 0;
      foreach (second.pass1_words[i]) differs |= (second.pass1_words[i] != other.pass1_words[i]);
      require(differs, "LR_MAX changes the stripe's result");
      third = scenes.new_stripe(32, 3, 60, live.link, live.fit);
      scenes.make_scene(third, s);
      third.run();
    end
    serial_first = book.queue_stripe(first, 1);
    serial_second = book.queue_stripe(second, 1);
    wait_beats(serial_first, LEFT_TWO, 1, 40_000);
    wait_copy(serial_second, 10_000);
    if (book.count_of(serial_second, LEFT_ONE) > 0) fail("next stripe started before the write in pass two");
    reg_write(ADDR_LR_MAX, 60);
    serial_third = book.queue_stripe(third, 1);
    wait_complete(serial_first);
    wait_complete(serial_second);
    wait_complete(serial_third);
    check_idle("after LR_MAX in pass two");
    scenario_end();

    // The ping-pong still holds the last row of the stripe in progress when the next stripe's first
    // row is discarded, so the writer must refill the other half.
    scenario_begin("ENABLE cleared in the last row of pass one while the next stripe loads");
    reg_write(ADDR_WIDTH, 256);
    reg_write(ADDR_ROWS, 2);
    first = scenes.scene_stripe(256, 2, live.lr, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    second = scenes.scene_stripe(256, 2, live.lr, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    enable_block();
    serial_first = book.queue_stripe(first, 1);
    serial_second = book.queue_stripe(second, 1);
    wait_beats(serial_second, RIGHT, 24, 20_000);
    if (book.count_of(serial_first, LEFT_ONE) >= first.pixels() - 16)
      fail($sformatf("pass one nearly done (%0d beats) before the next stripe loaded", book.count_of(serial_first, LEFT_ONE)));
    reg_write(ADDR_CTRL, 0);
    right_held = book.count_of(serial_second, RIGHT);
    book.discard_stripe(serial_second);
    wait_complete(serial_first);
    repeat (50) @(posedge clk);
    if (book.count_of(serial_second, RIGHT) != right_held) fail("right beats of a discarded stripe taken with enable clear");
    reg_read(ADDR_STATUS, status);
    if ((status & STATUS_NEXT_CFG) != 0) fail($sformatf("NEXT_CFG still set after enable fell (STATUS %08h)", status));
    restart_clean("enable cleared in pass one", 48, 3);
    scenario_end();

    scenario_begin("AXI4-Lite reset in pass two during the prefetch, restart at width 640");
    reg_write(ADDR_WIDTH, 32);
    reg_write(ADDR_ROWS, 3);
    first = scenes.scene_stripe(32, 3, live.lr, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    second = scenes.scene_stripe(32, 3, live.lr, live.link, live.fit, scenes.plain_scene(2, 8, 200));
    serial_first = book.queue_stripe(first, 1);
    serial_second = book.queue_stripe(second, 1);
    wait_beats(serial_first, LEFT_TWO, 10, 40_000);
    wait_beats(serial_second, RIGHT, 32, 10_000);
    reg_read(ADDR_STATUS, status);
    if ((status & STATUS_NEXT_CFG) == 0) fail($sformatf("NEXT_CFG clear during the prefetch (STATUS %08h)", status));
    @(posedge clk);
    axil_reset_begin();
    axil_reset_end(AXIL_RESET_CYCLES);
    book.discard_stripe(serial_second);
    repeat (8) @(posedge clk);
    reg_read(ADDR_STATUS, status);
    if ((status & STATUS_NEXT_CFG) != 0) fail($sformatf("NEXT_CFG still set after enable fell (STATUS %08h)", status));
    wait_complete(serial_first);
    if (!book.stripe_complete.exists(serial_first)) fail("stripe in pass two did not finish after the AXI4-Lite reset");
    restart_clean("reset during the prefetch", 640, 2);
    scenario_end();

    scenario_begin("reset in each clk cycle of an AXI4-Lite write and read");
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_LR_MAX, 32'h111);
    @(posedge axil_clk);
    axil_write(ADDR_LR_MAX, 32'h2A5, 4'hF, 0, 0, 0, done);
    write_length = write_done_cycle - write_offer_cycle;
    live.write(ADDR_LR_MAX, 32'h2A5, 4'hF);
    @(posedge axil_clk);
    axil_read(ADDR_LR_MAX, 0, value, done);
    read_length = read_done_cycle - read_offer_cycle;
    $display("AXI4-Lite write takes %0d clk cycles, read %0d", write_length, read_length);
    for (int kind = RESET_CORE; kind <= RESET_AXIL; kind++) begin
      for (longint offset = 0; offset <= write_length; offset++) begin
        reg_write(ADDR_LR_MAX, 32'h111);
        @(posedge axil_clk);
        fork
          axil_write(ADDR_LR_MAX, 32'h2A5, 4'hF, 0, 0, 0, done);
          begin
            repeat (offset) @(posedge clk);
            reset_begin(kind);
          end
        join
        if (kind == RESET_CORE && !done) fail($sformatf("write across a core reset at offset %0d did not complete", offset));
        reset_end(kind);
        if (kind == RESET_CORE) begin
          axil_read(ADDR_STATUS, 0, value, done);
          if (!done || value !== 0) fail($sformatf("STATUS after a core reset at write offset %0d: %08h", offset, value));
          expect_counters($sformatf("counters after a core reset at write offset %0d", offset));
          reg_expect(ADDR_LR_MAX, 32'h2A5, $sformatf("write across a core reset at offset %0d", offset));
          live.write(ADDR_LR_MAX, 32'h2A5, 4'hF);
        end else begin
          axil_write(ADDR_FIT_MAX, 32'h0C3, 4'hF, 0, 0, 0, done);
          if (!done) fail($sformatf("write after an AXI4-Lite reset at write offset %0d did not complete", offset));
          else live.write(ADDR_FIT_MAX, 32'h0C3, 4'hF);
          expect_live_registers($sformatf("AXI4-Lite reset at write offset %0d", offset));
        end
      end
      for (longint offset = 0; offset <= read_length; offset++) begin
        @(posedge axil_clk);
        fork
          axil_read(ADDR_LR_MAX, 0, value, done);
          begin
            repeat (offset) @(posedge clk);
            reset_begin(kind);
          end
        join
        if (kind == RESET_CORE && (!done || value !== 32'(live.lr)))
          fail($sformatf("read across a core reset at offset %0d gave %08h", offset, value));
        reset_end(kind);
        axil_read(ADDR_LR_MAX, 0, value, done);
        if (!done || value !== 32'(live.lr))
          fail($sformatf("read after a reset of kind %0d at read offset %0d gave %08h", kind, offset, value));
      end
    end
    scenario_end();
  endtask

  // RANDOM RESETS
  task automatic test_reset_random();
    for (int round = 0; round < 6; round++) begin
      int kind;
      int delay;
      bit stop;
      bit enabled;
      dru_model models[$];
      int estimate;
      string kind_name;

      kind = round % 3;
      case (kind)
        RESET_CORE: kind_name = "core reset";
        RESET_AXIL: kind_name = "AXI4-Lite reset";
        RESET_BOTH: kind_name = "both resets";
      endcase
      scenario_begin($sformatf("%s at minimum length at a random time, round %0d", kind_name, round));
      apply_config(scenes.random_stripe(64, 4));
      estimate = 0;
      for (int k = 0; k < 3; k++) begin
        dru_model m;
        m = scenes.scene_stripe(live.width, live.rows, live.lr, live.link, live.fit, scenes.plain_scene(1, 8, 300));
        models.push_back(m);
        estimate += 4 * m.pixels() + 300;
      end
      left_gap = misc_rng.range(0, 40);
      right_gap = misc_rng.range(0, 40);
      ready_percent = misc_rng.range(40, 100);
      enable_block();
      foreach (models[k]) void'(book.queue_stripe(models[k], 1));
      delay = misc_rng.range(20, estimate);
      stop = 0;
      fork
        while (!stop) begin
          logic [31:0] value;
          bit done;
          axil_read(12'(4 * misc_rng.range(0, 11)), 1, value, done);
        end
        begin
          repeat (delay) @(posedge clk);
          enabled = (live.enable != 0);
          reset_begin(kind);
          stop = 1;
        end
      join
      reset_end(kind);
      left_gap = 0;
      right_gap = 0;
      ready_percent = 100;
      $display("reset at cycle %0d of the traffic", delay);

      if (kind == RESET_AXIL) settle_after_axil_reset("random AXI4-Lite reset");
      expect_live_registers("after a random reset");
      if (kind == RESET_CORE && enabled) reg_expect(ADDR_STATUS, STATUS_RESTART, "RESTART after a random core reset");
      restart_clean("random reset", misc_rng.range(16, 48), misc_rng.range(1, 4));
      scenario_end();
    end
  endtask

  // MINIMUM WIDTH
  task automatic test_narrow();
    dru_model models[$];
    dru_model m;
    int serials[$];
    scene_t s;
    model_stats_t total;

    scenario_begin("width 16 with links and merges through the row above");
    s = scenes.plain_scene(2, 6, 100);
    s.hole = 150;
    s.slope = 2;
    models.push_back(scenes.scene_stripe(16, 32, 12, 10, 6, s));
    models.push_back(scenes.scene_stripe(16, 7, 12, 10, 6, s));
    s.shear = 1;
    models.push_back(scenes.scene_stripe(16, 32, 12, 10, 6, s));
    total = '{default: 0};
    foreach (models[k]) begin
      total.merges += models[k].stats.merges;
      total.top_links += models[k].stats.top_links;
      total.fill_left += models[k].stats.fill_left;
      total.fill_top += models[k].stats.fill_top;
      total.fill_none += models[k].stats.fill_none;
    end
    require(total.merges >= 10 && total.top_links >= 100, "merges through the row above");
    $display("width 16: %0d merges, %0d links to the row above, fills from the left %0d, from above %0d, none %0d",
             total.merges, total.top_links, total.fill_left, total.fill_top, total.fill_none);
    enable_block();
    left_gap = 10;
    ready_percent = 90;
    run_stripes(models, serials);
    left_gap = 0;
    ready_percent = 100;
    check_idle("after width 16");
    scenario_end();

    // Invalid runs at the start of every row take the label field of the pixel above.
    scenario_begin("fill labels taken from the row above");
    m = scenes.blank_stripe(16, 8, 2, 2);
    for (int x = 0; x < 16; x++) scenes.paint(m, x, 0, x < 8 ? 1 : 6);
    for (int y = 1; y < 8; y++) begin
      for (int x = (y % 4) + 1; x < 16; x++) scenes.paint(m, x, y, x < 10 ? 1 : 5);
      scenes.paint(m, 12, y, INVALID);
    end
    m.run();
    require(m.stats.fill_top >= 14, "fills from the row above");
    models = {m};
    m = scenes.blank_stripe(16, 6, 2, 2);
    for (int x = 0; x < 16; x += 2) scenes.paint(m, x, 0, 3);
    for (int y = 1; y < 6; y++) begin
      for (int x = 0; x < 16; x++) scenes.paint(m, x, y, (x + y) % 3 == 0 ? INVALID : 3);
    end
    m.run();
    models.push_back(m);
    run_stripes(models, serials);
    check_idle("after fills from above");
    scenario_end();
  endtask

  // DEGENERATE SEGMENTS
  task automatic test_corners();
    dru_model m;
    dru_model models[$];
    int serials[$];
    int serial;
    logic [31:0] status;

    scenario_begin("degenerate segments and clamped planes");
    m = scenes.blank_stripe(320, 6, 250, 250);
    scenes.paint(m, 0, 0, 5);
    scenes.paint(m, 20, 1, 100);
    for (int x = 30; x < 40; x++) scenes.paint(m, x, 3, 200 + 3 * (x - 30));
    for (int y = 0; y < 6; y++) scenes.paint(m, 60, y, 300 + 5 * y);
    for (int y = 0; y < 2; y++) begin
      for (int x = 100; x < 103; x++) scenes.paint(m, x, y, 1000 + 200 * (x - 100));
    end
    for (int y = 0; y < 6; y++) begin
      scenes.paint(m, 130, y, 100 + 200 * y);
      scenes.paint(m, 131, y, 100 + 200 * y);
    end
    for (int y = 4; y < 6; y++) begin
      for (int x = 150; x < 154; x++) scenes.paint(m, x, y, 400 - 100 * (x - 150));
    end
    scenes.paint(m, 200, 5, 100);
    scenes.paint(m, 201, 5, 400);
    scenes.paint(m, 220, 0, 50);
    scenes.paint(m, 221, 0, 52);
    for (int y = 1; y < 3; y++) begin
      for (int x = 270; x < 274; x++) scenes.paint(m, x, y, 3900 + 50 * (x - 270));
    end
    m.run();
    require(m.stats.roots_single >= 3, "segments of one and two pixels");
    require(m.stats.roots_det_zero >= 2, "one-row and one-column segments");
    require(m.stats.saturated_ab >= 2, "planes that saturate a and b");
    require(m.stats.roots_empty >= 1, "a segment without pixels in the fit");
    require(m.stats.clamp_low > 0 && m.stats.clamp_high > 0, "plane values below 0 and above 0xFFE");
    $display("degenerate segments: %0d roots, %0d solved, %0d of one or two pixels, %0d collinear, %0d empty",
             m.stats.roots, m.stats.roots_solved, m.stats.roots_single, m.stats.roots_det_zero, m.stats.roots_empty);
    $display("degenerate segments: %0d planes with a or b saturated, %0d with c saturated, %0d fills clamped low, %0d high",
             m.stats.saturated_ab, m.stats.saturated_c, m.stats.clamp_low, m.stats.clamp_high);
    models = {m};

    // A steep plane far from x = 0 has an intercept beyond the range of c.
    m = scenes.blank_stripe(1280, 2, 250, 250);
    for (int y = 0; y < 2; y++) begin
      for (int x = 1100; x < 1103; x++) scenes.paint(m, x, y, 1000 + 250 * (x - 1100));
    end
    m.run();
    require(m.stats.saturated_c > 0, "a plane that saturates c");
    models.push_back(m);
    enable_block();
    run_stripes(models, serials);
    check_idle("after degenerate segments");
    scenario_end();

    scenario_begin("full segment table with overflow pixels beside labeled ones");
    m = scenes.crowded_stripe(64, 8, 16, 4, 4);
    require(m.alloc_count == SEG_DEPTH && m.unlabeled > 0, "full table");
    require(m.stats.overflow_beside_label > 0, "overflow pixels beside labeled ones");
    models = {m};
    models.push_back(scenes.crowded_stripe(64, 8, 16, 4, 4));
    run_stripes(models, serials);
    check_idle("after a full table");
    scenario_end();

    for (int variant = 0; variant < 6; variant++) begin
      string name;
      m = scenes.scene_stripe(16, 2, 16, 16, 8, scenes.plain_scene(2, 6, 100));
      case (variant)
        0: begin name = "early left TLAST in pass one"; book.flip_left_one[3] = 1; end
        1: begin name = "late left TLAST in pass one"; book.flip_left_one[15] = 1; book.flip_left_one[16] = 1; end
        2: begin name = "early right TLAST"; book.flip_right[20] = 1; end
        3: begin name = "late right TLAST"; book.flip_right[15] = 1; book.flip_right[17] = 1; end
        4: begin name = "early left TLAST in pass two"; book.flip_left_two[0] = 1; end
        default: begin name = "late left TLAST in pass two"; book.flip_left_two[31] = 1; end
      endcase
      scenario_begin(name);
      apply_config(m);
      enable_block();
      serial = book.queue_stripe(m, 1);
      wait_complete(serial);
      wait_idle(20_000, status);
      if (status !== STATUS_TLAST_ERR) fail($sformatf("%s: STATUS reads %08h", name, status));
      reg_write(ADDR_STATUS, STATUS_TLAST_ERR);
      reg_expect(ADDR_STATUS, 0, {name, ", after clearing"});
      scenario_end();
    end

    // The right source stops two beats into row 2 with TLAST parked high on its idle pins, so
    // both skid entries wait until pass one frees a half of the ping-pong.
    begin
      int held;
      int stop;
      stop = 2;
      scenario_begin("right skid full with the right source idle and TLAST parked high");
      m = scenes.scene_stripe(16, 4, 16, 16, 8, scenes.plain_scene(2, 6, 100));
      apply_config(m);
      enable_block();
      left_hold = 1;
      idle_last = 1;
      right_stop_serial = book.next_serial;
      right_stop_index = 2 * 16 + stop;
      right_go_cycle = 64'h7FFF_FFFF_FFFF;
      serial = book.queue_stripe(m, 1);
      wait_beats(serial, RIGHT, 2 * 16 + stop, 5_000);
      repeat (60) @(posedge clk);
      held = book.count_of(serial, RIGHT);
      left_hold = 0;
      wait_beats(serial, LEFT_ONE, 2 * 16, 5_000);
      repeat (20) @(posedge clk);
      right_go_cycle = 0;
      idle_last = -1;
      wait_complete(serial);
      wait_idle(20_000, status);
      if (status !== 0) fail($sformatf("STATUS reads %08h after %0d right beats waited in the block", status, held));
      if (status & STATUS_TLAST_ERR) reg_write(ADDR_STATUS, STATUS_TLAST_ERR);
      right_stop_serial = -1;
      scenario_end();
    end
  endtask

  // CONFIGURATION BETWEEN STRIPES
  task automatic test_config();
    dru_model first;
    dru_model second;
    dru_model third;
    dru_model models[$];
    int serials[$];
    int serial_first;
    int serial_second;
    int serial_third;
    logic [31:0] status;
    dru_model m;
    int pitch;

    scenario_begin("width and thresholds written during the next stripe's prefetch");
    reg_write(ADDR_WIDTH, 48);
    reg_write(ADDR_ROWS, 3);
    reg_write(ADDR_LR_MAX, 16);
    reg_write(ADDR_LINK_MAX, 16);
    reg_write(ADDR_FIT_MAX, 8);
    first = scenes.scene_stripe(48, 3, 16, 16, 8, scenes.plain_scene(2, 8, 200));
    second = scenes.scene_stripe(48, 3, 16, 16, 8, scenes.plain_scene(2, 8, 200));
    third = scenes.scene_stripe(24, 5, 30, 6, 3, scenes.plain_scene(2, 8, 200));
    enable_block();
    serial_first = book.queue_stripe(first, 1);
    serial_second = book.queue_stripe(second, 1);
    wait_beats(serial_first, LEFT_TWO, 1, 40_000);
    wait_copy(serial_second, 10_000);
    if (book.count_of(serial_second, LEFT_ONE) > 0) fail("next stripe started before the write in pass two");
    $display("configuration written with %0d of %0d right beats of the next stripe taken",
             book.count_of(serial_second, RIGHT), second.pixels());
    apply_config(third);
    serial_third = book.queue_stripe(third, 1);
    wait_complete(serial_first);
    wait_complete(serial_second);
    wait_complete(serial_third);
    check_idle("after a change during the prefetch");
    scenario_end();

    scenario_begin("full table followed by stripes with few labels");
    models = {};
    models.push_back(scenes.crowded_stripe(64, 8, 16, 4, 4));
    models.push_back(scenes.scene_stripe(24, 3, 16, 16, 8, scenes.plain_scene(8, 24, 150)));
    models.push_back(scenes.crowded_stripe(64, 8, 16, 4, 4));
    models.push_back(scenes.scene_stripe(64, 2, 16, 16, 8, scenes.plain_scene(16, 40, 150)));
    require(models[0].alloc_count == SEG_DEPTH && models[2].alloc_count == SEG_DEPTH, "full tables");
    require(models[1].alloc_count < 16 && models[3].alloc_count < 16, "few labels after a full table");
    run_stripes(models, serials);
    check_idle("after few labels");
    scenario_end();

    // Every entry first holds the large sums of a wide stripe, then small segments reuse the entries.
    scenario_begin("large sums followed by small segments in the same entries");
    models = {};
    m = scenes.blank_stripe(1280, 16, 8, 4095);
    pitch = (1280 - 300) / SEG_DEPTH;
    for (int y = 0; y < 16; y++) begin
      for (int x = 300; x < 1280; x++) begin
        int segment;
        segment = (x - 300) / pitch;
        scenes.paint(m, x, y, (segment % 2 == 0 ? 3000 : 3500) + 2 * ((x - 300) % pitch) + y);
      end
    end
    m.run();
    require(m.alloc_count == SEG_DEPTH, "every entry holds a wide segment");
    models.push_back(m);
    m = scenes.blank_stripe(16, 4, 2, 2);
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 16; x++) scenes.paint(m, x, y, ((x + 2 * y) % 7 == 3) ? INVALID : 4 * (x / 4) + (x % 4) / 2 + y);
    end
    m.run();
    require(m.alloc_count >= 4 && m.filled > 0, "small segments with filled pixels");
    models.push_back(m);
    run_stripes(models, serials);
    check_idle("after large sums");
    scenario_end();

    // Each merge on row 1 is followed at once by a pixel that starts a new segment.
    scenario_begin("allocation in the cycle after a merge");
    m = scenes.blank_stripe(16, 4, 2, 2);
    begin
      int row_top[16] = '{1, 1, INVALID, 1, 1, INVALID, 3, 3, INVALID, 3, INVALID, INVALID, 6, INVALID, 6, INVALID};
      int row_bottom[16] = '{1, 1, 1, 1, 5, INVALID, 3, 3, 3, 3, 7, INVALID, 6, 6, 6, 0};
      for (int x = 0; x < 16; x++) begin
        scenes.paint(m, x, 0, row_top[x]);
        scenes.paint(m, x, 1, row_bottom[x]);
        scenes.paint(m, x, 2, row_top[15 - x]);
        scenes.paint(m, x, 3, row_bottom[15 - x]);
      end
    end
    m.run();
    require(m.stats.alloc_after_merge >= 3, "allocations right after merges");
    models = {m};
    models.push_back(scenes.scene_stripe(16, 4, 16, 16, 8, scenes.plain_scene(2, 6, 100)));
    run_stripes(models, serials);
    check_idle("after allocations behind merges");
    scenario_end();

    test_stop_at_stripe_end();
  endtask

  // ENABLE CLEARED AT THE END OF A STRIPE
  // The last two pass-two beats of a stripe wait for a chosen clk edge while the next stripe already
  // holds its copy and first rows. Reads of STRIPES find the edge at which the stripe ends, then
  // writes of ENABLE = 0 land around that edge. The next stripe may start only at an edge after
  // the stripe's end and no later than the landing edge.
  // The hold starts one beat early. Left TREADY toggles while only the last beat of a pass is due,
  // so a held last beat could reach only every other edge.
  typedef struct {
    longint align;      // clk edge from which the trial is timed
    longint offered;    // clk edge from which the last two beats are offered
    longint finish;     // handshake of the last pass-two beat
    longint access;     // edge that accepts the read or lands the write
    bit     ended;      // the read already counts the stripe
    int     right_taken;
  } stop_trial_t;

  task automatic stop_trial(input bit stop, input int lead, output stop_trial_t trial, output int serial_next);
    dru_model first;
    dru_model next;
    int serial_first;
    logic [31:0] status;
    logic [31:0] stripes_before;
    logic [31:0] value;
    bit done;

    first = scenes.scene_stripe(16, 3, live.lr, live.link, live.fit, scenes.plain_scene(2, 6, 100));
    next = scenes.scene_stripe(16, 3, live.lr, live.link, live.fit, scenes.plain_scene(2, 6, 100));
    enable_block();
    left_stop_serial = book.next_serial;
    left_stop_kind = LEFT_TWO;
    left_stop_index = first.pixels() - 2;
    left_go_cycle = 64'h7FFF_FFFF_FFFF;
    serial_first = book.queue_stripe(first, 1);
    serial_next = book.queue_stripe(next, 1);
    wait_beats(serial_first, LEFT_TWO, first.pixels() - 2, 20_000);
    wait_beats(serial_next, RIGHT, 16, 20_000);
    repeat (40) @(posedge clk);
    reg_read(ADDR_STATUS, status);
    require(status == (STATUS_NEXT_CFG | 32'h7), "next copy held while pass two waits for its last beats");   // PHASE 3, BUSY
    reg_read(ADDR_STRIPES, stripes_before);

    @(posedge axil_clk);
    trial.align = clk_cycle;
    trial.offered = clk_cycle + 16 + lead;
    left_go_cycle = trial.offered;
    repeat (12) @(posedge axil_clk);
    if (stop) begin
      axil_write(ADDR_CTRL, 0, 4'hF, 0, 0, 0, done);
      if (done) live.write(ADDR_CTRL, 0, 4'hF);
      trial.access = write_land_clk;
    end else begin
      axil_read(ADDR_STRIPES, 0, value, done);
      trial.access = read_accept_clk;
      trial.ended = (value != stripes_before);
    end
    if (!done) fail("register access in a stop trial did not complete");
    trial.right_taken = book.count_of(serial_next, RIGHT);
    wait_complete(serial_first);
    trial.finish = book.last_of(serial_first, LEFT_TWO);
    left_stop_serial = -1;
  endtask

  // Checks one stop against the edge at which the stripe ended. offset is the landing edge minus that edge.
  task automatic check_stop(input stop_trial_t trial, input longint offset, input int serial_next);
    logic [31:0] status;
    string what;

    what = $sformatf("ENABLE = 0 landed %0d clk edges after the end of a stripe", offset);
    if (offset <= 0) begin
      repeat (100) @(posedge clk);
      if (book.count_of(serial_next, LEFT_ONE) != 0)
        fail($sformatf("%s: the next stripe started with its copy held (%0d left beats taken)", what,
                       book.count_of(serial_next, LEFT_ONE)));
      if (book.count_of(serial_next, RIGHT) != trial.right_taken)
        fail($sformatf("%s: %0d right beats of the next stripe taken after the write", what,
                       book.count_of(serial_next, RIGHT) - trial.right_taken));
      book.discard_stripe(serial_next);
    end else begin
      wait_complete(serial_next);
      if (!book.stripe_complete.exists(serial_next)) fail({what, ": the stripe that started did not finish"});
    end

    // BUSY must fall once and then stay low.
    for (int k = 0; k < 4; k++) begin
      reg_read(ADDR_STATUS, status);
      if (status !== 0) fail($sformatf("%s: STATUS reads %08h after the stop", what, status));
      repeat (30) @(posedge clk);
    end
    expect_counters(what);
  endtask

  task automatic test_stop_at_stripe_end();
    stop_trial_t trial;
    stop_trial_t reads[$];
    int serial_next;
    int latency;
    int candidates;
    longint delay;
    longint land;
    longint offset;
    bit covered[int];

    scenario_begin("ENABLE = 0 landing around the end of a stripe with the next copy held");
    watchdog_cycles = clk_cycle + 200_000;
    reg_write(ADDR_WIDTH, 16);
    reg_write(ADDR_ROWS, 3);
    reg_write(ADDR_LR_MAX, 16);
    reg_write(ADDR_LINK_MAX, 16);
    reg_write(ADDR_FIT_MAX, 8);

    // STRIPES counts the stripe for a read accepted at edge Q when finish + latency <= Q - 1
    for (int lead = -12; lead <= 4; lead++) begin
      stop_trial(0, lead, trial, serial_next);
      wait_complete(serial_next);
      reads.push_back(trial);
    end
    latency = -1;
    candidates = 0;
    for (int l = 0; l <= 40; l++) begin
      bit fits;
      fits = 1;
      foreach (reads[i]) fits &= (reads[i].ended == (reads[i].finish + l <= reads[i].access - 1));
      if (fits) begin
        candidates++;
        if (latency < 0) latency = l;
      end
    end
    if (candidates != 1) begin
      fail($sformatf("end of a stripe not found from STRIPES reads (%0d candidates)", candidates));
      foreach (reads[i]) $display("stop read: last beat %0d, read accepted %0d, counted %0d", reads[i].finish, reads[i].access, reads[i].ended);
      scenario_end();
      return;
    end
    $display("a stripe ends %0d clk edges after its last pass-two beat", latency);

    // The landing edge of the write is first taken to be that of the read, then measured.
    delay = reads[0].finish - reads[0].offered;
    land = reads[0].access - reads[0].align;
    for (int target = -4; target <= 4; target++) begin
      for (int attempt = 0; attempt < 2 && !covered.exists(target); attempt++) begin
        stop_trial(1, int'(land - 16 - delay - latency - target), trial, serial_next);
        land = trial.access - trial.align;
        delay = trial.finish - trial.offered;
        offset = trial.access - (trial.finish + latency);
        covered[int'(offset)] = 1;
        check_stop(trial, offset, serial_next);
        if (error_count != scenario_start_errors) break;
      end
      if (error_count != scenario_start_errors) break;
      if (!covered.exists(target)) fail($sformatf("no write of ENABLE = 0 landed %0d clk edges after the end of a stripe", target));
    end
    if (error_count == scenario_start_errors) restart_clean("after a stop at the end of a stripe", 24, 3);
    scenario_end();
  endtask

  // FOLD SPACING
  // The fold skips a root in one cycle and issues a folded label at most every other cycle. Two
  // labels of one root with at most one root between them issue two cycles apart and take the sum
  // through the bypass. With two roots between, the later one stalls a cycle, and with three or
  // more it reads the root after the write.
  class fold_tally;
    int gap[5];           // same-root pairs by roots between them, the last for 4 or more
    int other_root;       // next folded label belongs to another root, at most one root between
    int runs;             // runs of three or more folded labels of one root
    int labels;

    function void add(dru_model m);
      int previous_root;
      int roots_between;
      int run;
      previous_root = -1;
      roots_between = 0;
      run = 0;
      for (int e = 0; e < m.alloc_count; e++) begin
        if (m.eqv[e] == e) begin
          roots_between++;
          continue;
        end
        labels++;
        if (m.eqv[e] == previous_root) begin
          gap[roots_between < 4 ? roots_between : 4]++;
          run++;
          if (run == 3) runs++;
        end else begin
          if (previous_root >= 0 && roots_between <= 1) other_root++;
          run = 1;
        end
        previous_root = m.eqv[e];
        roots_between = 0;
      end
    endfunction
  endclass

  // Counts the folded labels that move no filled pixel of their root when left out of the fold.
  function automatic int fold_blind_labels(dru_model m);
    model_stats_t scratch;
    int blind;
    blind = 0;
    for (int e = 0; e < m.alloc_count; e++) begin
      int root;
      sums_t partial;
      model_plane_t plane;
      bit moved;
      root = m.eqv[e];
      if (root == e) continue;
      partial = m.entry[root];
      for (int f = 0; f < m.alloc_count; f++) begin
        if (f != root && f != e && m.eqv[f] == root) partial = add_sums(partial, m.entry[f]);
      end
      plane = solve_plane(partial, scratch);
      moved = 0;
      for (int i = 0; i < m.pixels(); i++) begin
        logic [31:0] word;
        int value;
        word = m.pass1_words[i];
        if (word[11:0] == INVALID && word[19] && word[18:12] < m.alloc_count && m.eqv[word[18:12]] == root) begin
          value = clamp(int'(plane_value(plane, i % m.width, i / m.width)), 0, DISP_MAX);
          if (value != int'(m.pass2_words[i][11:0])) moved = 1;
        end
      end
      if (!moved) blind++;
    end
    return blind;
  endfunction

  task automatic test_fold();
    string groups[] = '{
      "0000000", "0000000", "0000000", "0000000",
      "011111", "011111", "011111", "011111", "011111",
      "0222222", "0222222", "0222222", "0222222",
      "0333333", "0333333", "0333333", "0333333",
      "0444444", "0444444", "0444444", "0444444",
      "0201202", "0122010", "0120", "05", "0260", "010", "0012", "0210", "00"
    };
    string stripe_groups[$];
    dru_model models[$];
    int serials[$];
    int labels;
    int members;
    int blind;
    int width;
    fold_tally tally;

    // The stripes put pairs of labels of one root behind 0 to 6 other roots in label order, and
    // runs of such labels, so the fold bypass, its stall and the plain read each occur many times.
    scenario_begin("fold of labels of one root at every issue spacing");
    width = 32 + SEG_DEPTH;   // a full table in row 0 from x = 30
    tally = new;
    labels = 0;
    members = 0;
    blind = 0;
    foreach (groups[g]) begin
      int cost;
      cost = 1 + groups[g].len();
      for (int k = 0; k < groups[g].len(); k++) cost += groups[g].getc(k) - "0";
      if (labels + cost > SEG_DEPTH) begin
        models.push_back(scenes.fold_stripe(width, stripe_groups));
        stripe_groups = {};
        labels = 0;
      end
      stripe_groups.push_back(groups[g]);
      labels += cost;
      members += groups[g].len();
    end
    models.push_back(scenes.fold_stripe(width, stripe_groups));

    foreach (models[k]) begin
      tally.add(models[k]);
      blind += fold_blind_labels(models[k]);
    end
    $display("fold: %0d stripes, %0d folded labels, same-root pairs behind 0, 1, 2, 3 and 4+ roots: %0d %0d %0d %0d %0d",
             models.size(), tally.labels, tally.gap[0], tally.gap[1], tally.gap[2], tally.gap[3], tally.gap[4]);
    $display("fold: %0d pairs of different roots two cycles apart, %0d runs of three or more, %0d labels that move no fill",
             tally.other_root, tally.runs, blind);
    require(tally.labels == members, "every member folded into its group's root");
    for (int k = 0; k < 5; k++) require(tally.gap[k] >= 20, $sformatf("20 same-root pairs behind %0d roots", k));
    require(tally.other_root >= 20 && tally.runs >= 20, "different roots two cycles apart and runs of one root");
    require(blind == 0, "every folded label moves a filled pixel");

    apply_config(models[0]);
    enable_block();
    run_stripes(models, serials);
    check_idle("after the fold stripes");
    scenario_end();
  endtask

  // MAIN
  string test_name = "workload";
  int seed = 1;
  rng_t misc_rng;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    live = new;
    book = new(seed + 53);
    scenes = new(seed);
    misc_rng = new(seed + 11);
    left_rng = new(seed + 23);
    right_rng = new(seed + 37);
    sink_rng = new(seed + 41);
    idle_rng = new(seed + 59);
    scenario_name = "power-up";
    power_up();

    case (test_name)
      "workload":     test_workload();
      "stalls":       test_stalls();
      "stripes":      test_random_stripes();
      "axil":         test_axil();
      "reset_core":   test_reset_core();
      "reset_axil":   test_reset_axil();
      "reset_random": test_reset_random();
      "narrow":       test_narrow();
      "corners":      test_corners();
      "config":       test_config();
      "fold":         test_fold();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (8) @(posedge clk);
    if (book.expect_queue.size() != 0) fail($sformatf("%0d result words never arrived", book.expect_queue.size()));
    $display("%0d result words of %0d stripes checked", book.checked, book.next_serial);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors, %0d result mismatches)", error_count, book.mismatch_count);
    $finish;
  end

endmodule
