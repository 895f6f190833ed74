// Kingpost-DTE top-level testbench
`timescale 1ns/1ps

// Folder of the case files, from the project's root
`ifndef KP_CASES
`define KP_CASES "tests/cases/"
`endif
module kingpost_tb;

  import kp_mem_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_HARV_BASE = 12'h010;
  localparam logic [11:0] REG_HARV_COUNT = 12'h014;
  localparam logic [11:0] REG_HARV_CTRL = 12'h018;
  localparam logic [11:0] REG_QUIESCE_CTRL = 12'h020;
  localparam logic [11:0] REG_HOLD = 12'h024;
  localparam logic [11:0] REG_OVERFLOW = 12'h028;
  localparam logic [11:0] REG_MARK_COUNT = 12'h030;
  localparam logic [11:0] REG_DROP_COUNT = 12'h034;
  localparam logic [11:0] REG_POST_COUNT = 12'h038;
  localparam logic [11:0] REG_EVENT_COUNT = 12'h03C;
  localparam logic [11:0] REG_WIN_BASE_LO = 12'h100;
  localparam logic [11:0] REG_WIN_BASE_HI = 12'h104;
  localparam logic [11:0] REG_WIN_PAGES = 12'h108;
  localparam logic [11:0] REG_WIN_CTRL = 12'h10C;
  localparam logic [11:0] REG_INFLIGHT = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h4B500101;
  localparam logic [31:0] IDCODE_VALUE = 32'h24B50001;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int STATUS_INIT = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_HARV_BUSY = 2;
  localparam int STATUS_SNAP_BUSY = 3;
  localparam int STATUS_POST_WAIT = 4;
  localparam int STATUS_MBIST_ACTIVE = 5;
  localparam int STATUS_HARV_ERR = 8;
  localparam int STATUS_SNAP_ERR = 9;
  localparam int STATUS_OVERFLOW_ANY = 10;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Bounds that the interface states
  localparam int MARK_BOUND = 8;
  localparam int POST_PASS_BOUND = 4;
  localparam int INIT_CYCLES = 256;
  localparam int MBIST_BOUND = 20000;
  localparam int BITMAP_BITS = 131072;
  localparam int BITMAP_WORDS = 2048;

  // Moves of a ready post by the posts beside it, from the interface's Pass time section: at
  // most three posts leave ahead of it, each three edges past its figure, and an acceptance keeps
  // ring_out_valid low for two more edges
  localparam int POSTS_AHEAD_MAX = 3;
  localparam int LEAVE_SPACING = 3;
  localparam int ACCEPT_GAP = 2;
  localparam int PASS_MOVES = POSTS_AHEAD_MAX * LEAVE_SPACING + ACCEPT_GAP;

  // Admission of a lone beat to a quiet bank, and the earliest acceptance of an urgent beat,
  // three edges in the tap register and six cycles of asking, from the mark path page
  localparam int ADMIT_IDLE = 4;
  localparam int ADMIT_URGENT = 10;

  // Write of a lone stream-mode mark to a quiet bank, from the mark path page
  localparam int UNHINDERED_COMMIT = 5;

  // Waits of a tap beat in admission mode, from the interface's Write taps section: from the
  // first edge of admission mode, and while a post waits
  localparam int ADMIT_MODE_WAIT_MAX = 192;
  localparam int ADMIT_WAIT_MAX = 96;

  // Allowances of the bench where the interface gives no cycle
  localparam int HOLD_LAG = 8;
  localparam int ADMISSION_ENTRY = 3;
  localparam int W1C_SETTLE = 6;
  localparam int WINDOW_LEAD = 3;
  localparam int WINDOW_SETTLE = 6;
  localparam int MBIST_HANDOVER = 24;
  localparam int STARVE_LIMIT = 3000;

  // Event kinds
  localparam logic [1:0] EV_ISSUE = 2'd0;
  localparam logic [1:0] EV_COMPLETE = 2'd1;
  localparam logic [1:0] EV_QUEUE = 2'd2;
  localparam logic [1:0] EV_HOLD_ACK = 2'd3;

  // Script operations written by model/kp_ref.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_EXPECT = 8'h02;
  localparam logic [7:0] OP_DRAIN = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_TAP_WRITE = 8'h10;
  localparam logic [7:0] OP_POST = 8'h11;
  localparam logic [7:0] OP_EVENT = 8'h12;
  localparam logic [7:0] OP_HARVEST = 8'h20;
  localparam logic [7:0] OP_HARV_WORD = 8'h21;
  localparam logic [7:0] OP_HARVEST_START = 8'h22;
  localparam logic [7:0] OP_HARVEST_WAIT = 8'h23;
  localparam logic [7:0] OP_QUIESCE = 8'h30;
  localparam logic [7:0] OP_SNAPSHOT = 8'h31;
  localparam logic [7:0] OP_SNAP_BEAT = 8'h32;
  localparam logic [7:0] OP_RELEASE = 8'h33;
  localparam int SCRIPT_SIZE = 32768;

  // Ports
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic [3:0]   wtap_valid = '0;
  logic [3:0]   wtap_ready;
  logic [255:0] wtap_addr = '0;
  logic [51:0]  wtap_len = '0;
  logic [15:0]  wtap_func = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [127:0] ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [127:0] ring_out_data;
  logic         cev_valid = 1'b0;
  logic         cev_ready;
  logic [63:0]  cev_data = '0;
  logic [15:0]  cev_hold;
  logic         harv_tvalid;
  logic         harv_tready = 1'b1;
  logic [63:0]  harv_tdata;
  logic         harv_tlast;
  logic [1:0]   harv_tuser;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kingpost dut (.*);

  // Run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  real period_ns = 1.0;
  real drive_delay = 0.2;
  real sample_delay = 0.8;
  bit tck_enable = 1'b0;
  bit checks_on = 1'b0;
  bit clocks_stopped = 1'b0;

  // Core readies and valids ({wtap_ready, ring_in_ready, cev_ready, ring_out_valid, harv_tvalid})
  // as the last clk_core edge sampled them, and the AXI4-Lite ones ({awready, wready, arready,
  // bvalid, rvalid}) as the last clk_cfg edge did
  logic [7:0] core_before_edge = '0;
  logic [4:0] cfg_before_edge = '0;

  // Progress and errors
  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR [%0d] %s", cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // Random numbers of the bench's own, so that a seed repeats a run
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // ------------------------------------------------------------------
  // Reference rules
  // ------------------------------------------------------------------

  // Windows as written by the bench
  typedef struct packed {
    logic [51:0] base;
    logic [17:0] pages;
    logic [16:0] offset;
    bit          enable;
  } window_t;

  logic [51:0] win_base [16];
  logic [17:0] win_pages [16];
  logic [16:0] win_offset [16];
  bit          win_enable [16];
  logic [31:0] win_base_lo_raw [16];
  logic [10:0] harv_base_reg = '0;
  logic [11:0] harv_count_reg = '0;

  // Earlier windows that a page may still see until a write or reset settles. The interface
  // gives no delay from a register write to the core, so a page accepted from WINDOW_LEAD
  // edges before the change to WINDOW_SETTLE edges after it may see either window.
  localparam int SETTLE_OPEN = 32'h7FFF_FFFF;
  window_t win_seen [16][$];
  int win_settle_edge [16];

  function automatic window_t window_now(int func);
    window_t window;
    window.base = win_base[func];
    window.pages = win_pages[func];
    window.offset = win_offset[func];
    window.enable = win_enable[func];
    return window;
  endfunction

  function automatic int lookup(window_t window, logic [51:0] page);
    logic [51:0] distance = page - window.base;
    logic [16:0] index = window.offset + distance[16:0];
    return (window.enable && distance < 52'(window.pages)) ? int'(index) : -1;
  endfunction

  // Open a settling period before the change can reach the core
  function automatic void window_change(int func, window_t next);
    if (win_seen[func].size() == 0 || cycle >= win_settle_edge[func]) begin
      win_seen[func].delete();
      win_seen[func].push_back(window_now(func));
    end
    win_seen[func].push_back(next);
    win_settle_edge[func] = SETTLE_OPEN;
  endfunction

  function automatic void window_settle(int func, int at);
    win_settle_edge[func] = at + WINDOW_SETTLE;
  endfunction

  // Marks: one entry for every page accepted in a window
  int mark_bit [$];
  int mark_accept [$];
  int mark_func [$];
  int mark_commit [$];
  int mark_tag [$];
  bit mark_bounded [$];
  bit mark_presented [$];
  bit mark_maybe [$];
  bit mark_optional [$];
  bit mark_own [$];
  bit mark_untimed [$];
  bit mark_late [$];
  int mark_returned [$];
  int word_open [BITMAP_WORDS][$];
  int word_written [BITMAP_WORDS];
  int word_harvested [BITMAP_WORDS];
  int func_unsure [16][$];
  int word_pending [BITMAP_WORDS][$];
  int func_pending [16][$];
  int func_committed [16][$];
  int bounded_pending [$];
  int deferred [$];
  int pending_total = 0;
  int commit_latency_max = 0;
  int bound_misses = 0;
  int bounded_total = 0;
  int bounded_untimed = 0;
  int posts_unsure = 0;
  int lone_posts_judged = 0;
  int lone_pass_max = -1;
  int behind_posts_judged = 0;
  int behind_pass_max = -1;
  int moved_posts_judged = 0;
  int moved_pass_max = -1000;
  int presented_latency_max = -1;
  int presented_total = 0;
  int admit_latency_max = -1;
  int harvest_taken = 0;

  // Out-of-window pages and pages of uncertain outcome, for the reading of a post pass miss
  int drop_edges [16][$];
  bit drop_own [16][$];

  // Counters and flags as the core must hold them
  int marks_certain = 0;
  int drops_certain = 0;
  int pages_uncertain = 0;
  int marks_seen = 0;
  int beats_seen = 0;
  logic [15:0] overflow_must = '0;
  logic [15:0] overflow_may = '0;
  int last_w1c_edge [16];
  int last_drop_edge [16];
  int overflow_set_edge [16];
  int overflow_any_checked = 0;
  int overflow_any_open = 0;
  bit harv_err_expect = 1'b0;
  bit snap_err_expect = 1'b0;

  typedef int int_queue_t [$];

  // Misses of the mark bound listed one by one before the rest are only counted, so that a
  // run goes on to its later cases
  localparam int BOUND_MISSES_LISTED = 5;

  // Bound classes of a mark
  localparam int BOUND_NONE = 0;
  localparam int BOUND_CHECKED = 1;
  localparam int BOUND_PRESENTED = 2;

  // A mark whose bit an earlier mark may have set already shows in the first write of its
  // word, so the SRAM writes give only a lower limit of its commit edge.
  function automatic int add_mark(int index, int func, int accept, int bound, bit optional, bit own, int tag);
    int id = mark_bit.size();
    bit untimed = 1'b0;
    foreach (word_open[index >> 6][slot])
      if (mark_bit[word_open[index >> 6][slot]] == index)
        untimed = 1'b1;
    mark_bit.push_back(index);
    mark_accept.push_back(accept);
    mark_func.push_back(func);
    mark_commit.push_back(-1);
    mark_tag.push_back(tag);
    mark_bounded.push_back(bound == BOUND_CHECKED && !optional);
    mark_presented.push_back(bound == BOUND_PRESENTED && !optional);
    mark_maybe.push_back(1'b0);
    mark_optional.push_back(optional);
    mark_own.push_back(own);
    mark_untimed.push_back(untimed);
    mark_late.push_back(1'b0);
    mark_returned.push_back(-1);
    word_open[index >> 6].push_back(id);
    if (optional || untimed)
      func_unsure[func].push_back(id);
    if (!optional) begin
      word_pending[index >> 6].push_back(id);
      func_pending[func].push_back(id);
      pending_total++;
      if (bound == BOUND_CHECKED) begin
        bounded_pending.push_back(id);
        bounded_total++;
        if (untimed)
          bounded_untimed++;
      end
      if (bound == BOUND_PRESENTED)
        presented_total++;
    end
    return id;
  endfunction

  function automatic void note_drop(int func, int accept, bit own);
    if (accept >= last_w1c_edge[func] + W1C_SETTLE) begin
      if (!overflow_must[func])
        overflow_set_edge[func] = accept;
      overflow_must[func] = 1'b1;
    end
    else
      overflow_may[func] = 1'b1;
    last_drop_edge[func] = accept;
    drop_edges[func].push_back(accept);
    drop_own[func].push_back(own);
    while (drop_edges[func].size() > 32) begin
      void'(drop_edges[func].pop_front());
      void'(drop_own[func].pop_front());
    end
  endfunction

  // STATUS.OVERFLOW_ANY for a read that started at edge start. A flag made certain before
  // then reads 1 whatever drops follow. Otherwise the bit is known only when no flag is in
  // doubt and no page dropped, or may have dropped, near the read.
  function automatic bit overflow_any(int start, output bit known);
    bit held = 1'b0;
    bit doubt = overflow_may != 16'd0;
    for (int func = 0; func < 16; func++) begin
      if (overflow_must[func] && overflow_set_edge[func] < start - W1C_SETTLE)
        held = 1'b1;
      if (last_drop_edge[func] >= start - W1C_SETTLE)
        doubt = 1'b1;
    end
    known = held || !doubt;
    return held || overflow_must != 16'd0;
  endfunction

  // No page dropped, or may have dropped, from shortly before edge start until now
  function automatic bit overflow_quiet(int start);
    for (int func = 0; func < 16; func++)
      if (last_drop_edge[func] >= start - W1C_SETTLE)
        return 1'b0;
    return core_reset_edge < start && !core_in_reset;
  endfunction

  // Send one page through the window of its function
  function automatic void route_page(int func, logic [51:0] page, int accept, int bound, bit own, int tag);
    int index = lookup(window_now(func), page);
    int others [$];
    int seen;
    bit known;
    bit may_drop = index < 0;
    int id;
    if (win_seen[func].size() > 0 && accept <= win_settle_edge[func])
      foreach (win_seen[func][slot]) begin
        seen = lookup(win_seen[func][slot], page);
        known = seen == index;
        foreach (others[other])
          if (others[other] == seen)
            known = 1'b1;
        if (seen < 0)
          may_drop = 1'b1;
        else if (!known)
          others.push_back(seen);
      end

    // A page that may see more than one window is an optional mark at every bit it may set
    if (others.size() > 0 || (may_drop && index >= 0)) begin
      if (index >= 0)
        id = add_mark(index, func, accept, BOUND_NONE, 1'b1, own, tag);
      foreach (others[slot])
        id = add_mark(others[slot], func, accept, BOUND_NONE, 1'b1, own, tag);
      if (may_drop) begin
        pages_uncertain++;
        overflow_may[func] = 1'b1;
        last_drop_edge[func] = accept;
      end
      else
        marks_certain++;
    end
    else if (index >= 0) begin
      id = add_mark(index, func, accept, bound, 1'b0, own, tag);
      marks_certain++;
      marks_seen++;
    end
    else begin
      drops_certain++;
      note_drop(func, accept, own);
    end
  endfunction

  function automatic void commit_mark(int id, int at, bit by_harvest);
    int latency;
    if (mark_commit[id] >= 0)
      return;
    mark_commit[id] = at;
    pending_total--;
    func_committed[mark_func[id]].push_back(id);
    if (by_harvest) begin
      harvest_taken++;
      return;
    end
    latency = at - mark_accept[id];
    if (mark_presented[id] && !mark_untimed[id] && latency > presented_latency_max)
      presented_latency_max = latency;
    if (mark_bounded[id]) begin
      if (!mark_untimed[id] && latency > commit_latency_max)
        commit_latency_max = latency;
      if (latency > MARK_BOUND && !mark_late[id]) begin
        bound_misses++;
        if (bound_misses <= BOUND_MISSES_LISTED)
          fail($sformatf("mark bound (Write taps): %0s of function %0d at bit %0d accepted at edge %0d while a post waits was committed at edge %0d, %0d cycles later",
                         mark_own[id] ? "own-page mark" : "mark", mark_func[id], mark_bit[id], mark_accept[id], at, latency));
      end
    end
  endfunction

  // Commit the marks that an SRAM write sets
  function automatic void commit_word(int word, logic [63:0] data, int at);
    int keep [$];
    int id;
    word_written[word] = at;
    for (int slot = 0; slot < word_pending[word].size(); slot++) begin
      id = word_pending[word][slot];
      if (mark_commit[id] >= 0)
        continue;
      if (data[mark_bit[id] & 63] && mark_accept[id] < at)
        commit_mark(id, at, 1'b0);
      else
        keep.push_back(id);
    end
    word_pending[word] = keep;
  endfunction

  // Harvest rules for one returned word
  int harvest_start_edge = 0;

  function automatic void harvest_word(int word, logic [63:0] value, int start);
    bit old_must [64];
    bit old_soft [64];
    bit has_new [64];
    int first_new [64];
    int keep [$];
    int id;
    int position;
    for (int index = 0; index < 64; index++) begin
      old_must[index] = 1'b0;
      old_soft[index] = 1'b0;
      has_new[index] = 1'b0;
      first_new[index] = -1;
    end
    foreach (word_open[word][slot]) begin
      id = word_open[word][slot];
      position = mark_bit[id] & 63;
      if (mark_accept[id] < start) begin
        if (mark_maybe[id] || mark_optional[id])
          old_soft[position] = 1'b1;
        else
          old_must[position] = 1'b1;
      end
      else begin
        has_new[position] = 1'b1;
        if (first_new[position] < 0)
          first_new[position] = id;
      end
    end
    for (int index = 0; index < 64; index++) begin
      if (!value[index] && old_must[index])
        fail($sformatf("harvest started at edge %0d lost bit index %0d (word %0d bit %0d), marked before the start",
                       start, word * 64 + index, word, index));
      if (value[index] && !old_must[index] && !old_soft[index] && !has_new[index])
        fail($sformatf("harvest returned bit index %0d (word %0d bit %0d) that no mark set", word * 64 + index, word, index));
    end
    foreach (word_open[word][slot]) begin
      id = word_open[word][slot];
      position = mark_bit[id] & 63;
      if (mark_accept[id] < start) begin
        mark_returned[id] = word_harvested[word];
        continue;
      end
      if (value[position] && !old_must[position] && !old_soft[position] && id == first_new[position])
        continue;
      if (value[position])
        mark_maybe[id] = 1'b1;
      keep.push_back(id);
    end
    word_open[word] = keep;
  endfunction

  // Command events
  logic [63:0] log_model [1024];
  logic [63:0] qstate_model [128];
  logic [10:0] inflight_model [16];
  int event_total = 0;

  function automatic void apply_event(logic [63:0] data);
    logic [1:0] kind = data[63:62];
    logic [3:0] func = data[61:58];
    logic [6:0] queue = data[57:51];
    logic [9:0] record = data[50:41];
    logic [40:0] payload = data[40:0];
    case (kind)
      EV_ISSUE: begin
        log_model[record] = {1'b1, func, queue, record, 1'b0, payload};
        inflight_model[func] = inflight_model[func] + 11'd1;
      end
      EV_COMPLETE: begin
        log_model[record] = {1'b0, func, queue, record, 1'b0, payload};
        inflight_model[func] = inflight_model[func] - 11'd1;
      end
      EV_QUEUE:
        qstate_model[queue] = {1'b1, func, queue, 10'd0, 1'b0, payload};
      default: ;
    endcase
    event_total++;
  endfunction

  function automatic logic [63:0] event_word(logic [1:0] kind, int func, int queue, int record, logic [40:0] payload);
    return {kind, 4'(func), 7'(queue), 10'(record), payload};
  endfunction

  // ------------------------------------------------------------------
  // Port agents
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [63:0] addr;
    logic [12:0] len;
    logic [3:0]  func;
    int          tag;
  } beat_t;

  beat_t tap_queue [4][$];
  beat_t tap_beat [4];
  bit tap_busy [4];
  bit tap_fired [4];
  int tap_gap_percent = 0;
  int tap_wait [4];
  int tap_accepted [4];
  int tap_last_accept [4];

  logic [127:0] ring_queue [$];
  logic [127:0] ring_beat = '0;
  bit ring_busy = 1'b0;
  bit ring_in_fired = 1'b0;
  int ring_out_ready_mode = 1;
  int ring_wait = 0;
  int post_seq = 0;

  logic [63:0] cev_queue [$];
  logic [63:0] cev_beat = '0;
  bit cev_busy = 1'b0;
  bit cev_fired = 1'b0;
  int cev_wait = 0;
  int tready_mode = 1;

  // Tap beats presented ahead of the queue once the tap is free
  bit inject_pending [4];
  beat_t inject_beat [4];

  // Waits of tap beats while a post waits, from the later of the first edge that samples the
  // beat and the edge that accepted the first post of the current run of waiting posts
  int tap_present_edge [4];
  int post_run_start = -1;
  int post_wait_worst [4] = '{-1, -1, -1, -1};
  bit post_wait_over [4];

  // Waits of tap beats in admission mode, from the later of the first edge that samples the
  // beat and the first edge of admission mode, X + 1 when a post is first presented at X
  int mode_start = -1;
  int mode_wait_worst [4] = '{-1, -1, -1, -1};
  bit mode_wait_over [4];

  // Figures of the admission stress alone
  bit admit_watch = 1'b0;
  int admit_wait_worst [4];
  int admit_mode_worst [4];
  int admit_beats [4];

  function automatic void drive_ports();
    for (int tap = 0; tap < 4; tap++) begin
      if (tap_fired[tap])
        tap_busy[tap] = 1'b0;
      tap_fired[tap] = 1'b0;
      if (!tap_busy[tap] && inject_pending[tap]) begin
        tap_beat[tap] = inject_beat[tap];
        tap_busy[tap] = 1'b1;
        tap_present_edge[tap] = cycle + 1;
        inject_pending[tap] = 1'b0;
      end
      if (!tap_busy[tap] && tap_queue[tap].size() > 0 && !chance(tap_gap_percent)) begin
        tap_beat[tap] = tap_queue[tap].pop_front();
        tap_busy[tap] = 1'b1;
        tap_present_edge[tap] = cycle + 1;
      end
      wtap_valid[tap] = tap_busy[tap];
      if (tap_busy[tap]) begin
        wtap_addr[64 * tap +: 64] = tap_beat[tap].addr;
        wtap_len[13 * tap +: 13] = tap_beat[tap].len;
        wtap_func[4 * tap +: 4] = tap_beat[tap].func;
      end
    end

    if (ring_in_fired)
      ring_busy = 1'b0;
    ring_in_fired = 1'b0;
    if (!ring_busy && ring_queue.size() > 0) begin
      ring_beat = ring_queue.pop_front();
      ring_busy = 1'b1;
    end
    ring_in_valid = ring_busy;
    ring_in_data = ring_beat;
    ring_out_ready = (ring_out_ready_mode == 2) ? chance(60) : ring_out_ready_mode[0];

    if (cev_fired)
      cev_busy = 1'b0;
    cev_fired = 1'b0;
    if (!cev_busy && cev_queue.size() > 0 && !chance(tap_gap_percent)) begin
      cev_beat = cev_queue.pop_front();
      cev_busy = 1'b1;
    end
    cev_valid = cev_busy;
    cev_data = cev_beat;
    harv_tready = (tready_mode == 2) ? chance(70) : tready_mode[0];
  endfunction

  // Posts
  typedef struct {
    logic [127:0] data;
    int func;
    int accept;
    int previous_leave;
    bit behind_own;
    logic [15:0] others_waiting;
    bit harvest_at_accept;
    int leave;
    int ready_cycles;
    bit crowded;
    bit others;
  } post_t;

  post_t posts_waiting [$];
  post_t posts_left [$];
  int last_leave [16];
  int last_post_accept [16];
  int history_func [$];
  int history_accept [$];
  int history_leave [$];

  // Beats of each function over the last cycles, for the reading of a post pass miss
  int beat_edges [16][$];
  int beat_pages [16][$];
  int leave_edges [$];
  int post_total = 0;
  int post_pass_max = -1;
  int post_pass_measured = 0;
  int posts_pending_at_accept = 0;
  int condition_pass_max = -1;
  int condition_pass_over = 0;
  bit ring_ready_history [1024];
  int post_ready_wait_max = 0;

  // Stream state
  bit harvest_active = 1'b0;
  int harvest_base = 0;
  int harvest_count = 0;
  int harvest_received = 0;
  int harvest_first_beat = -1;
  int harvest_last_beat = -1;
  int harvest_end_edge = -1000;
  int harvests_finished = 0;
  bit harvest_exact = 1'b0;
  bit exact_for_next = 1'b0;
  logic [63:0] harvest_expect [int];
  int quiesce_state = 0;
  int quiesce_func = 0;
  bit snap_streaming = 1'b0;
  logic [66:0] snap_expect [$];
  logic [66:0] snap_capture [$];
  int snap_index = 0;
  logic [66:0] snap_finished [$];
  int snap_finished_length [$];
  int snap_first_edge = 0;
  logic [15:0] hold_expect = '0;
  int hold_change_edge [16];

  // Reset and ownership state
  bit core_in_reset = 1'b1;
  int core_quiet_until = 0;
  int core_reset_edge = 0;
  bit init_tracking = 1'b0;
  logic [255:0] init_written [13];
  bit mbist_owns = 1'b0;
  bit mbist_quiet = 1'b0;
  logic [255:0] mbist_written [13];
  logic [255:0] mbist_nonzero [13];

  // Output history
  bit admission_before = 1'b0;
  bit admission_prior = 1'b0;
  logic [3:0] ready_before = '0;
  int admitted_edge = -10;
  logic [7:0] admitted_banks = '0;
  int ring_presented_run = 0;
  bit ring_out_held = 1'b0;
  logic [127:0] ring_out_before = '0;
  bit stream_held = 1'b0;
  logic [66:0] stream_before = '0;

  // Merge measurement
  bit bubble_count_on = 1'b0;
  bit bubble_started [4];
  int bubbles = 0;

  function automatic bit in_harvest_remaining(int word);
    int offset;
    if (!harvest_active)
      return 1'b0;
    offset = (word - harvest_base + BITMAP_WORDS) % BITMAP_WORDS;
    return offset >= harvest_received && offset < harvest_count;
  endfunction

  // March C- writes of each macro in the current run. The elements write 0 up, 1 up, 0 up,
  // 1 down and 0 down, so write n of a macro with W words belongs to element n / W + 1.
  int march_writes [NUM_MACROS];
  bit march_wrong [NUM_MACROS];
  bit late_fault_armed = 1'b0;
  int mbist_count = 0;

  function automatic int macro_words(int macro);
    return (macro == MACRO_QSTATE) ? 128 : 256;
  endfunction

  // Call before the Update-DR that starts a run, because the first March writes come before
  // the scan that wrote RUN has returned
  function automatic void mbist_begin();
    mbist_owns = 1'b1;
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      march_writes[macro] = 0;
      march_wrong[macro] = 1'b0;
    end
  endfunction

  function automatic void march_write(int macro, int addr, logic [63:0] data);
    int words = macro_words(macro);
    int element = march_writes[macro] / words + 1;
    int step = march_writes[macro] % words;
    int expected = (element == 4 || element == 5) ? words - 1 - step : step;
    logic [63:0] value = (element == 2 || element == 4) ? '1 : '0;
    march_writes[macro]++;
    if (march_wrong[macro])
      return;
    if (element > 5) begin
      march_wrong[macro] = 1'b1;
      fail($sformatf("March order (Test logic): MBIST wrote macro %0d more than five times a word", macro));
    end
    else if (addr != expected || (!fault_on && data !== value)) begin
      march_wrong[macro] = 1'b1;
      fail($sformatf("March order (Test logic): element M%0d wrote word %0d of macro %0d with %h, expected word %0d with %h",
                     element - 1, addr, macro, data, expected, value));
    end

    // Turn on a fault that only the last element's reads can see
    if (late_fault_armed && macro == fault_macro && march_writes[macro] == 5 * words) begin
      fault_on = 1'b1;
      late_fault_armed = 1'b0;
    end
  endfunction

  // Take the SRAM writes reported up to this edge
  function automatic void take_writes();
    int slot;
    int macro;
    while (write_head < write_tail) begin
      slot = write_head % WRITE_LOG_SIZE;
      macro = write_macro[slot];
      write_head++;
      if (init_tracking && write_data[slot] == 64'd0)
        init_written[macro][write_addr[slot]] = 1'b1;
      if (mbist_owns) begin
        mbist_written[macro][write_addr[slot]] = 1'b1;
        mbist_nonzero[macro][write_addr[slot]] = write_data[slot] != 64'd0;
        march_write(macro, write_addr[slot], write_data[slot]);
        continue;
      end
      if (macro < 8)
        commit_word(write_addr[slot] * 8 + macro, write_data[slot], write_edge[slot]);
    end
    if (writes_lost > 0) begin
      fail($sformatf("%0d SRAM writes were not taken by the bench", writes_lost));
      writes_lost = 0;
    end
  endfunction

  // Earlier marks of a post
  function automatic bit earlier_mark(int id, post_t post);
    return mark_accept[id] <= post.accept || (mark_own[id] && mark_accept[id] < post.leave);
  endfunction

  // Print the bench's reading of a post pass miss
  function automatic void explain_pass(post_t post, int latest);
    int drops_near = 0;
    int own_drops_near = 0;
    int beats_near = 0;
    int empty_near = 0;
    int later_marks = 0;
    int others_left = 0;
    string ready = "";
    string own_page = "none";
    if (post.previous_leave >= 0)
      own_page = "in the window";
    foreach (drop_edges[post.func][slot])
      if (drop_own[post.func][slot] && drop_edges[post.func][slot] == post.previous_leave)
        own_page = "out of the window";
    foreach (drop_edges[post.func][slot])
      if (drop_edges[post.func][slot] >= post.accept - 8 && drop_edges[post.func][slot] <= post.accept) begin
        drops_near++;
        if (drop_own[post.func][slot])
          own_drops_near++;
      end
    foreach (beat_edges[post.func][slot])
      if (beat_edges[post.func][slot] >= post.accept - 8 && beat_edges[post.func][slot] <= post.accept) begin
        beats_near++;
        if (beat_pages[post.func][slot] == 0)
          empty_near++;
      end
    foreach (leave_edges[slot])
      if (leave_edges[slot] > post.accept && leave_edges[slot] < post.leave)
        others_left++;
    foreach (func_committed[post.func][slot])
      if (mark_accept[func_committed[post.func][slot]] > post.accept && !mark_own[func_committed[post.func][slot]])
        later_marks++;
    for (int at = post.accept + 1; at <= post.leave; at++)
      ready = {ready, ring_ready_history[at % 1024] ? "1" : "0"};
    note($sformatf("post pass reading at edge %0d: function %0d had %0d beats (%0d of length 0) and %0d out-of-window pages (%0d of them own pages of earlier posts) at edges %0d to %0d, earlier post left at edge %0d with its own page %s, %0d earlier marks of unknown commit edge",
                   post.accept, post.func, beats_near, empty_near, drops_near, own_drops_near, post.accept - 8, post.accept,
                   post.previous_leave, own_page, func_unsure[post.func].size()));
    note($sformatf("post pass reading at edge %0d: posts of other functions waiting %h, %0d posts left in between, harvest %0s, last earlier mark committed at edge %0d, %0d later marks committed, ring_out_ready %s from edge %0d",
                   post.accept, post.others_waiting, others_left, post.harvest_at_accept ? "running" : "idle", latest, later_marks,
                   ready, post.accept + 1));
  endfunction

  // A post that waited beside other posts leaves by the table's figure plus the moves that
  // they may make
  function automatic void judge_moved(post_t post, int figure, string what);
    moved_posts_judged++;
    if (post.leave - figure > moved_pass_max)
      moved_pass_max = post.leave - figure;
    if (post.leave > figure + PASS_MOVES)
      fail($sformatf("pass time (Ring posts, Pass time): post of function %0d accepted at edge %0d beside other posts left at edge %0d, more than %0d edges after %0s",
                     post.func, post.accept, post.leave, PASS_MOVES, what));
  endfunction

  // Check the posts that left at the last edge
  function automatic void check_leaves();
    post_t post;
    int keep [$];
    int id;
    int base;
    int latest;
    bit delayed;
    bit nothing_pending;
    bit unsure;
    bit ready_high;
    int word;
    int figure;
    while (posts_left.size() > 0 && posts_left[0].leave <= cycle) begin
      post = posts_left.pop_front();
      delayed = 1'b0;
      nothing_pending = !post.behind_own;
      latest = -1;

      // A window write reaches every lookup within WINDOW_SETTLE edges at any depth, so a page of
      // uncertain window holds a post only through its mark, whose commit edge the bench can't see,
      // as for a mark on a bit already set. Such a mark can be committed after P only by a write or a
      // harvest of its word up to the leave, so the post is not timed when one fell there. A
      // harvest that returned the word, or the post's leave, ends the doubt.
      unsure = 1'b0;
      keep = {};
      foreach (func_unsure[post.func][slot]) begin
        id = func_unsure[post.func][slot];
        if (mark_returned[id] >= 0 && mark_returned[id] <= post.accept)
          continue;
        if (!earlier_mark(id, post)) begin
          keep.push_back(id);
          continue;
        end
        word = mark_bit[id] >> 6;
        if (word_written[word] > post.accept || word_harvested[word] > post.accept || in_harvest_remaining(word))
          unsure = 1'b1;
      end
      func_unsure[post.func] = keep;

      // Earlier marks are committed when the post leaves
      keep = {};
      foreach (func_pending[post.func][slot]) begin
        id = func_pending[post.func][slot];
        if (mark_commit[id] >= 0)
          continue;
        keep.push_back(id);
        if (!earlier_mark(id, post))
          continue;
        nothing_pending = 1'b0;
        if (in_harvest_remaining(mark_bit[id] >> 6)) begin
          deferred.push_back(id);
          delayed = 1'b1;
        end
        else
          fail($sformatf("post after marks (Ring posts): post of function %0d accepted at edge %0d left at edge %0d before its earlier mark at bit %0d (accepted at edge %0d) was committed",
                         post.func, post.accept, post.leave, mark_bit[id], mark_accept[id]));
      end
      func_pending[post.func] = keep;
      for (int slot = func_committed[post.func].size() - 1; slot >= 0; slot--) begin
        id = func_committed[post.func][slot];
        if (mark_commit[id] <= post.accept)
          break;
        if (earlier_mark(id, post)) begin
          if (mark_commit[id] > latest)
            latest = mark_commit[id];
          if (mark_accept[id] <= post.accept)
            nothing_pending = 1'b0;
        end
      end
      if (!nothing_pending)
        posts_pending_at_accept++;

      // A post with nothing pending at P leaves by P + 4 while ring_out_ready is high
      ready_high = 1'b1;
      for (int at = post.accept + 1; at <= post.accept + POST_PASS_BOUND; at++)
        if (!ring_ready_history[at % 1024])
          ready_high = 1'b0;
      if (nothing_pending && unsure && ready_high)
        posts_unsure++;
      if (nothing_pending && !unsure && ready_high) begin
        post_pass_measured++;
        if (post.leave - post.accept > post_pass_max)
          post_pass_max = post.leave - post.accept;
        if (post.leave > post.accept + POST_PASS_BOUND) begin
          fail($sformatf("post pass bound (Ring posts): post of function %0d accepted at edge %0d with nothing pending left at edge %0d, %0d cycles later",
                         post.func, post.accept, post.leave, post.leave - post.accept));
          explain_pass(post, latest);
        end
      end

      // A post with earlier marks pending and ring_out_ready high leaves by the later of P + 4
      // and C + 4. Other posts that wait beside it may move it by up to PASS_MOVES edges.
      ready_high = 1'b1;
      for (int at = post.accept + 1; at <= post.leave; at++)
        if (!ring_ready_history[at % 1024])
          ready_high = 1'b0;
      if (!post.behind_own && !nothing_pending && !delayed && !unsure && ready_high) begin
        base = (latest > post.accept) ? latest : post.accept;
        figure = base + POST_PASS_BOUND;
        if (!post.crowded) begin
          lone_posts_judged++;
          if (post.leave - base > lone_pass_max)
            lone_pass_max = post.leave - base;
          if (post.leave > figure)
            fail($sformatf("pass time (Ring posts, Pass time): post of function %0d accepted at edge %0d with no other post waiting left at edge %0d, after the later of P + 4 and C + 4 (C = %0d)",
                           post.func, post.accept, post.leave, latest));
        end
        else
          judge_moved(post, figure, $sformatf("the later of P + 4 and C + 4 (C = %0d)", latest));
      end

      // A post behind an earlier post of its function leaves by the later of L + 5 and C + 4,
      // where C counts the marks of its function accepted up to L + 1 and still uncommitted at P,
      // and posts of other functions that wait beside it may move it by up to PASS_MOVES edges
      if (post.behind_own && !delayed && !unsure && ready_high) begin
        bit open = 1'b0;
        int last = -1;
        foreach (func_pending[post.func][slot])
          if (mark_accept[func_pending[post.func][slot]] <= post.previous_leave + 1)
            open = 1'b1;
        foreach (func_unsure[post.func][slot])
          if (mark_accept[func_unsure[post.func][slot]] > post.accept && mark_accept[func_unsure[post.func][slot]] <= post.previous_leave + 1)
            open = 1'b1;
        for (int slot = func_committed[post.func].size() - 1; slot >= 0; slot--) begin
          id = func_committed[post.func][slot];
          if (mark_commit[id] <= post.accept)
            break;
          if (mark_accept[id] <= post.previous_leave + 1 && mark_commit[id] > last)
            last = mark_commit[id];
        end
        figure = (last + 4 > post.previous_leave + 5) ? last + 4 : post.previous_leave + 5;
        if (!open && !post.others) begin
          behind_posts_judged++;
          if (post.leave - figure > behind_pass_max)
            behind_pass_max = post.leave - figure;
          if (post.leave > figure)
            fail($sformatf("pass time (Ring posts, Pass time): post of function %0d accepted at edge %0d behind the post that left at L = %0d left at edge %0d, after the later of L + 5 and C + 4 (C = %0d)",
                           post.func, post.accept, post.previous_leave, post.leave, last));
        end
        else if (!open)
          judge_moved(post, figure, $sformatf("the later of L + 5 and C + 4 (L = %0d, C = %0d)", post.previous_leave, last));
      end

      // Time from the last condition, a measurement with no bound in the interface
      base = post.accept;
      if (post.previous_leave > base)
        base = post.previous_leave;
      if (latest > base)
        base = latest;
      ready_high = 1'b1;
      for (int at = base + 1; at <= post.leave; at++)
        if (!ring_ready_history[at % 1024])
          ready_high = 1'b0;
      if (!nothing_pending && !delayed && !unsure && ready_high) begin
        if (post.leave - base > condition_pass_max)
          condition_pass_max = post.leave - base;
        if (post.leave - base > POST_PASS_BOUND)
          condition_pass_over++;
      end
    end
    while (leave_edges.size() > 0 && leave_edges[0] < cycle - 64)
      void'(leave_edges.pop_front());
    for (int func = 0; func < 16; func++)
      while (func_committed[func].size() > 0 && mark_commit[func_committed[func][0]] < cycle - 2000)
        void'(func_committed[func].pop_front());
  endfunction

  // Marks accepted in admission mode must be committed 8 cycles after acceptance
  function automatic void check_deadlines();
    int id;
    while (bounded_pending.size() > 0) begin
      id = bounded_pending[0];
      if (mark_commit[id] >= 0) begin
        void'(bounded_pending.pop_front());
        continue;
      end
      if (mark_accept[id] + MARK_BOUND > cycle)
        break;
      void'(bounded_pending.pop_front());
      if (in_harvest_remaining(mark_bit[id] >> 6)) begin
        mark_bounded[id] = 1'b0;
        deferred.push_back(id);
      end
      else begin
        bound_misses++;
        if (bound_misses <= BOUND_MISSES_LISTED)
          fail($sformatf("mark bound (Write taps): %0s of function %0d at bit %0d accepted at edge %0d while a post waits is not committed %0d cycles later",
                         mark_own[id] ? "own-page mark" : "mark", mark_func[id], mark_bit[id], mark_accept[id], MARK_BOUND));
        mark_late[id] = 1'b1;
      end
    end
  endfunction

  function automatic void lose_core_state();
    for (int word = 0; word < BITMAP_WORDS; word++) begin
      word_open[word] = {};
      word_pending[word] = {};
      word_written[word] = -1000;
      word_harvested[word] = -1000;
    end
    for (int func = 0; func < 16; func++) begin
      func_pending[func] = {};
      func_unsure[func] = {};
      func_committed[func] = {};
      inflight_model[func] = '0;
      last_leave[func] = -1000;
      last_post_accept[func] = -1000;
      last_w1c_edge[func] = -1000;
      last_drop_edge[func] = -1000;
      overflow_set_edge[func] = -1000;
      drop_edges[func] = {};
      drop_own[func] = {};
      beat_edges[func] = {};
      beat_pages[func] = {};
      hold_change_edge[func] = cycle + 1;
    end
    for (int record = 0; record < 1024; record++)
      log_model[record] = '0;
    for (int queue = 0; queue < 128; queue++)
      qstate_model[queue] = '0;
    bounded_pending = {};
    deferred = {};
    pending_total = 0;
    posts_waiting = {};
    posts_left = {};
    harvest_active = 1'b0;
    harvest_exact = 1'b0;
    quiesce_state = 0;
    snap_streaming = 1'b0;
    hold_expect = '0;
    marks_certain = 0;
    drops_certain = 0;
    pages_uncertain = 0;
    overflow_must = '0;
    overflow_may = '0;
    post_total = 0;
    event_total = 0;
    harv_err_expect = 1'b0;
    snap_err_expect = 1'b0;
  endfunction

  // Snapshot of the quiesced function as the model holds it now
  function automatic void expect_snapshot();
    int count = 0;
    snap_expect = {};
    for (int queue = 0; queue < 128; queue++)
      if (qstate_model[queue][63] && qstate_model[queue][62:59] == 4'(quiesce_func)) begin
        snap_expect.push_back({1'b0, 2'd1, qstate_model[queue]});
        count++;
      end
    for (int record = 0; record < 1024; record++)
      if (log_model[record][63] && log_model[record][62:59] == 4'(quiesce_func)) begin
        snap_expect.push_back({1'b0, 2'd2, log_model[record]});
        count++;
      end
    snap_expect.push_back({1'b1, 2'd3, 1'b0, 4'(quiesce_func), 43'd0, 16'(count)});
  endfunction

  // Rules on the outputs in every cycle
  function automatic void check_outputs();
    bit admission;
    int next_edge = cycle + 1;
    if (!rst_core_n && (wtap_ready != 4'd0 || ring_in_ready || cev_ready || ring_out_valid || harv_tvalid))
      fail("a core ready or valid is high while rst_core_n is low");
    if (!rst_cfg_n && (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid))
      fail("an AXI4-Lite ready or valid is high while rst_cfg_n is low");

    // Held outputs keep their data until accepted
    if (ring_out_held && rst_core_n && (!ring_out_valid || ring_out_data != ring_out_before))
      fail("ring_out_valid or ring_out_data changed before the post was accepted");
    ring_out_held = ring_out_valid && !ring_out_ready && rst_core_n;
    ring_out_before = ring_out_data;
    if (stream_held && rst_core_n && (!harv_tvalid || {harv_tlast, harv_tuser, harv_tdata} != stream_before))
      fail("harv_tvalid or its beat changed before the beat was accepted");
    stream_held = harv_tvalid && !harv_tready && rst_core_n;
    stream_before = {harv_tlast, harv_tuser, harv_tdata};

    // Stream ownership
    if (harv_tvalid && rst_core_n) begin
      if (harv_tuser == 2'd0 && !harvest_active)
        fail("harv_tvalid with a harvest beat while no harvest runs");
      if (harv_tuser != 2'd0 && !snap_streaming) begin
        if (quiesce_state != 2)
          fail($sformatf("snapshot beat while no quiesce has its HOLD_ACK (quiesce state %0d)", quiesce_state));
        if (harvest_active && harvest_received > 0)
          fail("snapshot beat inside a running harvest");
        expect_snapshot();
        snap_streaming = 1'b1;
        snap_index = 0;
        snap_capture = {};
        snap_first_edge = next_edge;
        quiesce_state = 3;
      end
    end
    if (snap_streaming && cev_ready)
      fail("snapshot (Quiesce and snapshot): cev_ready is high while a snapshot streams");

    // Admission mode
    ring_presented_run = ring_in_valid ? ring_presented_run + 1 : 0;
    admission = posts_waiting.size() > 0 || ring_presented_run >= ADMISSION_ENTRY;
    if (admission && rst_core_n)
      for (int tap = 0; tap < 4; tap++) begin
        if (wtap_ready[tap] && !wtap_valid[tap])
          fail($sformatf("wtap_ready[%0d] is high with no beat in admission mode", tap));
        if (wtap_ready[tap] && ready_before[tap] && admission_before)
          fail($sformatf("wtap_ready[%0d] is high for two cycles in admission mode", tap));
      end
    if (admission && admission_before && rst_core_n && $countones(wtap_ready) > 1)
      fail($sformatf("admission grants (Mark path): wtap_ready is %b, more than one grant in a cycle", wtap_ready));
    ready_before = wtap_ready;
    admission_prior = admission_before;
    admission_before = admission;

    // Posts
    if (posts_waiting.size() >= 4 && ring_in_ready)
      fail("ring_in_ready is high while four posts wait");
    if (ring_in_ready && !ring_in_valid && !ring_in_fired)
      fail("ring_in_ready is high with no post presented");

    // Holds
    for (int func = 0; func < 16; func++)
      if (next_edge - hold_change_edge[func] > HOLD_LAG && cev_hold[func] !== hold_expect[func])
        fail($sformatf("cev_hold[%0d] is %b, expected %b", func, cev_hold[func], hold_expect[func]));

    // Progress
    if (!core_in_reset && !mbist_quiet && next_edge > core_quiet_until + 64) begin
      for (int tap = 0; tap < 4; tap++) begin
        tap_wait[tap] = (wtap_valid[tap] && !wtap_ready[tap]) ? tap_wait[tap] + 1 : 0;
        if (tap_wait[tap] == STARVE_LIMIT)
          fail($sformatf("tap %0d has waited %0d cycles for wtap_ready", tap, STARVE_LIMIT));
      end
      ring_wait = (ring_in_valid && !ring_in_ready && posts_waiting.size() < 4) ? ring_wait + 1 : 0;
      if (ring_wait == STARVE_LIMIT)
        fail("a post has waited too long for ring_in_ready");
      cev_wait = (cev_valid && !cev_ready) ? cev_wait + 1 : 0;
      if (cev_wait == 2 * STARVE_LIMIT)
        fail("an event has waited too long for cev_ready");
      if (ring_out_ready)
        foreach (posts_waiting[slot]) begin
          posts_waiting[slot].ready_cycles++;
          if (posts_waiting[slot].ready_cycles > post_ready_wait_max)
            post_ready_wait_max = posts_waiting[slot].ready_cycles;
          if (posts_waiting[slot].ready_cycles == 400)
            fail($sformatf("post of function %0d accepted at edge %0d has waited 400 cycles with ring_out_ready high",
                           posts_waiting[slot].func, posts_waiting[slot].accept));
        end
    end
    else begin
      for (int tap = 0; tap < 4; tap++)
        tap_wait[tap] = 0;
      ring_wait = 0;
      cev_wait = 0;
    end

    // Merge bubbles in stream mode
    if (bubble_count_on)
      for (int tap = 0; tap < 4; tap++)
        if (bubble_started[tap] && wtap_valid[tap] && !wtap_ready[tap])
          bubbles++;
  endfunction

  // Hold every tap beat to the two wait bounds of admission mode, with one failure a tap for
  // each. At each edge the posts that wait are known once that edge's acceptances and leaves
  // are applied. Admission mode lasts while a post waits or is presented.
  function automatic void check_tap_waits(logic [3:0] tap_fire, int at);
    int from;
    int waited;
    if (core_in_reset || at < core_quiet_until || mbist_owns || mbist_quiet) begin
      mode_start = -1;
      post_run_start = -1;
      return;
    end

    // From the first edge of admission mode
    if (posts_waiting.size() == 0 && !ring_in_valid)
      mode_start = -1;
    else begin
      if (mode_start < 0)
        mode_start = at + 1;
      for (int tap = 0; tap < 4; tap++) begin
        if (!tap_busy[tap])
          continue;
        from = (tap_present_edge[tap] > mode_start) ? tap_present_edge[tap] : mode_start;
        waited = at - from;
        if (waited > mode_wait_worst[tap])
          mode_wait_worst[tap] = waited;
        if (admit_watch && waited > admit_mode_worst[tap])
          admit_mode_worst[tap] = waited;
        if (waited > ADMIT_MODE_WAIT_MAX && !mode_wait_over[tap]) begin
          mode_wait_over[tap] = 1'b1;
          fail($sformatf("admission wait (Write taps): beat on tap %0d first sampled at edge %0d, in admission mode from edge %0d, %0s at edge %0d, %0d cycles after the later of the two, over %0d",
                         tap, tap_present_edge[tap], mode_start, tap_fire[tap] ? "was accepted" : "is still held",
                         at, waited, ADMIT_MODE_WAIT_MAX));
        end
      end
    end

    // While a post waits
    if (posts_waiting.size() == 0) begin
      post_run_start = -1;
      return;
    end
    if (post_run_start < 0)
      post_run_start = posts_waiting[0].accept;
    for (int tap = 0; tap < 4; tap++) begin
      if (!tap_busy[tap])
        continue;
      from = (tap_present_edge[tap] > post_run_start) ? tap_present_edge[tap] : post_run_start;
      waited = at - from;
      if (waited > post_wait_worst[tap])
        post_wait_worst[tap] = waited;
      if (admit_watch && waited > admit_wait_worst[tap])
        admit_wait_worst[tap] = waited;
      if (waited > ADMIT_WAIT_MAX && !post_wait_over[tap]) begin
        post_wait_over[tap] = 1'b1;
        fail($sformatf("admission wait (Write taps): beat on tap %0d first sampled at edge %0d, with posts waiting from edge %0d, %0s at edge %0d, %0d cycles after the later of the two, over %0d",
                       tap, tap_present_edge[tap], post_run_start, tap_fire[tap] ? "was accepted" : "is still held",
                       at, waited, ADMIT_WAIT_MAX));
      end
    end
  endfunction

  // A write beat is accepted
  function automatic void accept_beat(int tap, int accept, int bound);
    beat_t beat = tap_beat[tap];
    logic [63:0] last_byte = beat.addr + 64'(beat.len) - 64'd1;
    logic [51:0] first = beat.addr[63:12];
    logic [51:0] count = (beat.len == 13'd0) ? 52'd0 : last_byte[63:12] - first + 52'd1;
    for (logic [51:0] step = 0; step < count; step++)
      route_page(beat.func, first + step, accept, bound, 1'b0, beat.tag);
    beats_seen++;
    beat_edges[beat.func].push_back(accept);
    beat_pages[beat.func].push_back(int'(count));
    while (beat_edges[beat.func].size() > 32) begin
      void'(beat_edges[beat.func].pop_front());
      void'(beat_pages[beat.func].pop_front());
    end
    tap_accepted[tap]++;
    tap_last_accept[tap] = accept;
    if (admit_watch)
      admit_beats[tap]++;
    if (bubble_count_on)
      bubble_started[tap] = 1'b1;
  endfunction

  // Banks of a beat's marks, known only while the window of its function is settled
  function automatic logic [7:0] beat_banks(int tap, output bit known);
    beat_t beat = tap_beat[tap];
    logic [63:0] last_byte = beat.addr + 64'(beat.len) - 64'd1;
    logic [51:0] first = beat.addr[63:12];
    logic [51:0] count = (beat.len == 13'd0) ? 52'd0 : last_byte[63:12] - first + 52'd1;
    logic [7:0] banks = '0;
    int index;
    known = win_seen[beat.func].size() == 0 || cycle > win_settle_edge[beat.func];
    for (logic [51:0] step = 0; step < count; step++) begin
      index = lookup(window_now(beat.func), first + step);
      if (index >= 0)
        banks[(index >> 6) & 7] = 1'b1;
    end
    return banks;
  endfunction

  // A bank granted in one cycle is skipped in the next, so beats that share a bank are
  // never admitted at consecutive edges
  function automatic void check_admitted(int tap, int accept);
    bit known;
    logic [7:0] banks = beat_banks(tap, known);
    if (!known)
      return;
    if (accept == admitted_edge + 1 && (banks & admitted_banks) != 8'd0)
      fail($sformatf("admission grants (Mark path): beat of tap %0d for banks %b accepted at edge %0d, one edge after a beat for banks %b",
                     tap, banks, accept, admitted_banks));
    admitted_edge = accept;
    admitted_banks = banks;
  endfunction

  // A post that leaves at the accepting edge no longer waits there, so it neither holds nor
  // crowds the new post
  function automatic void accept_post(int accept, bit leave_now);
    post_t post;
    bit skipped = 1'b0;
    post.data = ring_in_data;
    post.func = ring_in_data[67:64];
    post.accept = accept;
    post.previous_leave = -1000;
    post.behind_own = 1'b0;
    post.others_waiting = '0;
    post.harvest_at_accept = harvest_active;
    post.leave = -1;
    post.ready_cycles = 0;
    post.crowded = 1'b0;
    post.others = 1'b0;
    foreach (posts_waiting[slot]) begin
      if (leave_now && !skipped && posts_waiting[slot].data == ring_out_data) begin
        skipped = 1'b1;
        continue;
      end
      post.crowded = 1'b1;
      posts_waiting[slot].crowded = 1'b1;
      if (posts_waiting[slot].func == post.func)
        post.behind_own = 1'b1;
      else begin
        posts_waiting[slot].others = 1'b1;
        post.others = 1'b1;
        post.others_waiting[posts_waiting[slot].func] = 1'b1;
      end
    end
    posts_waiting.push_back(post);
    last_post_accept[post.func] = accept;
  endfunction

  function automatic void post_leaves(int leave);
    int found = -1;
    post_t post;
    foreach (posts_waiting[slot])
      if (found < 0 && posts_waiting[slot].data == ring_out_data)
        found = slot;
    if (found < 0) begin
      fail($sformatf("ring_out_data %h matches no waiting post", ring_out_data));
      return;
    end
    for (int slot = 0; slot < found; slot++)
      if (posts_waiting[slot].func == posts_waiting[found].func)
        fail($sformatf("post order (Ring posts): post of function %0d accepted at edge %0d left ahead of the earlier post accepted at edge %0d",
                       posts_waiting[found].func, posts_waiting[found].accept, posts_waiting[slot].accept));
    post = posts_waiting[found];
    posts_waiting.delete(found);
    post.leave = leave;
    post.previous_leave = last_leave[post.func];
    last_leave[post.func] = leave;
    posts_left.push_back(post);
    leave_edges.push_back(leave);
    history_func.push_back(post.func);
    history_accept.push_back(post.accept);
    history_leave.push_back(leave);
    post_total++;

    // The own page counts as a one-byte write accepted at this edge, where the post itself no
    // longer waits, so it is bounded only while another post waits
    route_page(post.func, post.data[63:12], leave, (posts_waiting.size() > 0) ? BOUND_CHECKED : BOUND_NONE, 1'b1, 0);
  endfunction

  function automatic void accept_event(int accept);
    if (snap_streaming)
      fail("snapshot (Quiesce and snapshot): an event was accepted while a snapshot streams");
    apply_event(cev_data);
    if (cev_data[63:62] == EV_HOLD_ACK && quiesce_state == 1 && int'(cev_data[61:58]) == quiesce_func)
      quiesce_state = 2;
  endfunction

  // A stream beat is accepted
  function automatic void stream_beat(int accept);
    int word;
    int id;
    int keep [$];
    logic [63:0] expected;
    bit last;
    logic [66:0] beat = {harv_tlast, harv_tuser, harv_tdata};
    if (harv_tuser != 2'd0) begin
      snap_capture.push_back(beat);
      if (snap_index < snap_expect.size() && beat != snap_expect[snap_index])
        fail($sformatf("snapshot beat %0d of function %0d is {last %b, user %0d, %h}, expected {last %b, user %0d, %h}",
                       snap_index, quiesce_func, beat[66], beat[65:64], beat[63:0],
                       snap_expect[snap_index][66], snap_expect[snap_index][65:64], snap_expect[snap_index][63:0]));
      snap_index++;
      if (harv_tlast || harv_tuser == 2'd3) begin
        if (!(harv_tlast && harv_tuser == 2'd3))
          fail("snapshot end beat must have harv_tuser 3 and harv_tlast 1 together");
        if (snap_index != snap_expect.size())
          fail($sformatf("snapshot of function %0d has %0d beats, expected %0d", quiesce_func, snap_index, snap_expect.size()));
        foreach (snap_capture[slot])
          snap_finished.push_back(snap_capture[slot]);
        snap_finished_length.push_back(snap_capture.size());
        snap_streaming = 1'b0;
        quiesce_state = 0;
      end
      return;
    end

    if (!harvest_active)
      return;
    if (snap_streaming)
      fail("harvest beat inside a snapshot");
    word = (harvest_base + harvest_received) % BITMAP_WORDS;
    last = harvest_received == harvest_count - 1;
    if (harv_tlast != last)
      fail($sformatf("harvest beat %0d of %0d has harv_tlast %b", harvest_received, harvest_count, harv_tlast));
    if (harvest_first_beat < 0)
      harvest_first_beat = accept;
    harvest_last_beat = accept;
    if (harvest_exact) begin
      expected = harvest_expect.exists(word) ? harvest_expect[word] : 64'd0;
      if (harv_tdata != expected)
        fail($sformatf("harvest word %0d is %h, the reference model expects %h", word, harv_tdata, expected));
    end

    // Marks taken by the read
    for (int slot = 0; slot < word_pending[word].size(); slot++) begin
      id = word_pending[word][slot];
      if (mark_commit[id] >= 0)
        continue;
      if (harv_tdata[mark_bit[id] & 63] && mark_accept[id] < accept)
        commit_mark(id, accept, 1'b1);
      else
        keep.push_back(id);
    end
    word_pending[word] = keep;
    word_harvested[word] = accept;
    harvest_word(word, harv_tdata, harvest_start_edge);

    // Marks that a post or a deadline left to this read
    keep = {};
    foreach (deferred[slot]) begin
      id = deferred[slot];
      if ((mark_bit[id] >> 6) != word)
        keep.push_back(id);
      else if (mark_commit[id] < 0)
        fail($sformatf("mark at bit %0d accepted at edge %0d was neither written nor taken by the harvest in time",
                       mark_bit[id], mark_accept[id]));
    end
    deferred = keep;

    harvest_received++;
    if (last) begin
      harvest_active = 1'b0;
      harvest_exact = 1'b0;
      harvest_end_edge = accept;
      harvests_finished++;
    end
  endfunction

  // Check the init writes once the core first takes traffic
  function automatic void check_init();
    int missing = 0;
    for (int macro = 0; macro < NUM_MACROS; macro++)
      for (int word = 0; word < ((macro == MACRO_QSTATE) ? 128 : 256); word++)
        if (!init_written[macro][word])
          missing++;
    if (missing > 0)
      fail($sformatf("%0d SRAM words were not cleared between the core reset and the first ready", missing));
    init_tracking = 1'b0;
  endfunction

  function automatic void sample_ports();
    int next_edge = cycle + 1;
    bit ring_in_fire = ring_in_valid && ring_in_ready;
    bit ring_out_fire = ring_out_valid && ring_out_ready;
    bit cev_fire = cev_valid && cev_ready;
    bit stream_fire = harv_tvalid && harv_tready;
    logic [3:0] tap_fire = wtap_valid & wtap_ready;
    int bound;

    take_writes();
    check_leaves();
    check_deadlines();
    if (!checks_on)
      return;
    check_outputs();

    // No transfer while the logic behind it is in reset or busy
    if ((tap_fire != 4'd0 || ring_in_fire || cev_fire) && (core_in_reset || next_edge < core_quiet_until))
      fail($sformatf("a core port accepted a transfer at edge %0d, before the core left reset and init (edge %0d)", next_edge, core_quiet_until));
    if ((tap_fire != 4'd0 || ring_in_fire || cev_fire) && mbist_quiet)
      fail("a functional port accepted a transfer while MBIST owns the SRAMs");
    if (init_tracking && (wtap_ready != 4'd0 || ring_in_ready || cev_ready))
      check_init();

    // Handshakes at the next edge
    // The bound holds from the edge that accepts a post while it waits. Admitted beats taken
    // while a post is only presented are measured, since the interface bounds them only from then.
    if (posts_waiting.size() > 0 || ring_in_fire)
      bound = BOUND_CHECKED;
    else if (ring_presented_run >= ADMISSION_ENTRY)
      bound = BOUND_PRESENTED;
    else
      bound = BOUND_NONE;
    if (ring_in_fire)
      accept_post(next_edge, ring_out_fire);
    for (int tap = 0; tap < 4; tap++)
      if (tap_fire[tap] && admission_prior && admission_before)
        check_admitted(tap, next_edge);
    for (int tap = 0; tap < 4; tap++)
      if (tap_fire[tap])
        accept_beat(tap, next_edge, bound);
    if (ring_out_fire)
      post_leaves(next_edge);
    if (stream_fire)
      stream_beat(next_edge);
    if (cev_fire)
      accept_event(next_edge);
    check_tap_waits(tap_fire, next_edge);
    for (int tap = 0; tap < 4; tap++)
      tap_fired[tap] = tap_fire[tap];
    ring_in_fired = ring_in_fire;
    cev_fired = cev_fire;
    ring_ready_history[next_edge % 1024] = ring_out_ready;
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------

  bit axi_busy = 1'b0;
  int axi_ticket_next = 0;
  int axi_ticket_served = 0;
  logic [31:0] mirror_before_together = '0;
  int axi_gap_percent = 0;
  int axi_write_edge = 0;
  int axi_b_edge = 0;
  int axi_read_edge = 0;

  function automatic logic [31:0] mirror_read(logic [11:0] addr);
    int func = (addr - REG_WIN_BASE_LO) >> 4;
    if (addr == REG_HARV_BASE)
      return 32'(harv_base_reg);
    if (addr == REG_HARV_COUNT)
      return 32'(harv_count_reg);
    if (addr >= REG_WIN_BASE_LO && addr < REG_INFLIGHT)
      case (addr[3:2])
        2'd0: return win_base_lo_raw[func];
        2'd1: return 32'(win_base[func][51:32]);
        2'd2: return 32'(win_pages[func]);
        default: return {win_enable[func], 14'd0, win_offset[func]};
      endcase
    return 32'd0;
  endfunction

  function automatic bit is_window_register(logic [11:0] address);
    return address >= REG_WIN_BASE_LO && address < REG_INFLIGHT;
  endfunction

  // Window of a function once a write of one of its registers has landed
  function automatic window_t window_written(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [11:0] addr = {address[11:2], 2'b00};
    logic [31:0] mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    logic [31:0] merged = (mirror_read(addr) & ~mask) | (data & mask);
    window_t window = window_now((addr - REG_WIN_BASE_LO) >> 4);
    case (addr[3:2])
      2'd0: window.base[31:0] = merged;
      2'd1: window.base[51:32] = merged[19:0];
      2'd2: window.pages = merged[17:0];
      default: begin
        window.offset = merged[16:0];
        window.enable = merged[31];
      end
    endcase
    return window;
  endfunction

  // Act on a write at the edge that accepts it
  function automatic void write_accepted(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int accept);
    logic [11:0] addr = {address[11:2], 2'b00};
    logic [31:0] mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    logic [31:0] merged = (mirror_read(addr) & ~mask) | (data & mask);
    logic [31:0] written = data & mask;
    int func = (addr - REG_WIN_BASE_LO) >> 4;
    int target;
    window_t window;
    axi_write_edge = accept;
    if (addr == REG_HARV_BASE)
      harv_base_reg = merged[10:0];
    else if (addr == REG_HARV_COUNT)
      harv_count_reg = merged[11:0];
    else if (is_window_register(addr)) begin
      window = window_written(addr, data, strobe);
      if (addr[3:2] == 2'd0)
        win_base_lo_raw[func] = merged;
      win_base[func] = window.base;
      win_pages[func] = window.pages;
      win_offset[func] = window.offset;
      win_enable[func] = window.enable;
      window_settle(func, accept);
    end
    if (core_in_reset)
      return;
    if (addr == REG_HARV_CTRL && written[0]) begin
      if (harvest_active)
        harv_err_expect = 1'b1;
      else if (harv_count_reg != 12'd0) begin
        harvest_active = 1'b1;
        harvest_base = int'(harv_base_reg);
        harvest_count = int'(harv_count_reg);
        harvest_received = 0;
        harvest_first_beat = -1;
        harvest_start_edge = accept;
        harvest_exact = exact_for_next;
        exact_for_next = 1'b0;
      end
    end
    if (addr == REG_QUIESCE_CTRL) begin
      target = int'(data[3:0]);
      if (written[8]) begin
        if (quiesce_state != 0)
          snap_err_expect = 1'b1;
        else begin
          quiesce_state = 1;
          quiesce_func = target;
          hold_expect[target] = 1'b1;
          hold_change_edge[target] = accept;
        end
      end
      if (written[9]) begin
        hold_expect[target] = 1'b0;
        hold_change_edge[target] = accept;
      end
    end
    if (addr == REG_STATUS) begin
      if (written[STATUS_HARV_ERR])
        harv_err_expect = 1'b0;
      if (written[STATUS_SNAP_ERR])
        snap_err_expect = 1'b0;
    end
    if (addr == REG_OVERFLOW)
      for (int flag = 0; flag < 16; flag++)
        if (written[flag]) begin
          overflow_must[flag] = 1'b0;
          overflow_may[flag] = last_drop_edge[flag] > accept - W1C_SETTLE;
          last_w1c_edge[flag] = accept;
        end
  endfunction

  // ------------------------------------------------------------------
  // TAP driver
  // ------------------------------------------------------------------

  int tck_fall_cycle = 0;
  bit tap_at_reset = 1'b1;
  int capture_cycle = 0;
  int update_cycle = 0;

  // ------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------

  // A page whose bit index lands in the given bank, SRAM word and bit with base 0 and offset 0
  function automatic logic [63:0] page_address(int bank, int word, int position);
    return 64'(word * 512 + bank * 64 + position) << 12;
  endfunction

  function automatic bit taps_idle();
    for (int tap = 0; tap < 4; tap++)
      if (tap_queue[tap].size() > 0 || tap_busy[tap])
        return 1'b0;
    return 1'b1;
  endfunction

  // Keep the taps busy with spread single-page writes
  bit feeder_on = 1'b0;
  bit lone_on = 1'b0;
  int lone_next = 0;
  int feeder_funcs = 4;
  bit own_load_on = 1'b0;
  bit stress_on = 1'b0;

  // ------------------------------------------------------------------
  // Script runner for the reference model's cases
  // ------------------------------------------------------------------

  logic [127:0] script [SCRIPT_SIZE];

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // Background traffic on every port for the reset run
  bit background_on = 1'b0;
  bit background_harvests = 1'b1;
  bit jtag_loop_on = 1'b0;
  bit jtag_loop_running = 1'b0;
  bit harvest_launching = 1'b0;
  bit axi_loop_on = 1'b0;
  bit tap_disturbed = 1'b0;

  // ------------------------------------------------------------------
  // Bench procedures
  // ------------------------------------------------------------------

  // Ports that the bench procedures drive. Verilator does not wake the design on a write
  // made inside a class method, so the procedures write these copies and a module
  // process applies them every 50 ps, 10 ps after each 50 ps step of the bench's timing.
  logic drv_rst_core_n = 1'b0;
  logic drv_rst_cfg_n = 1'b0;
  logic drv_trst_n = 1'b0;
  logic drv_tap_tms = 1'b1;
  logic drv_tap_tdi = 1'b0;
  logic drv_axil_awvalid = 1'b0;
  logic [11:0] drv_axil_awaddr = '0;
  logic drv_axil_wvalid = 1'b0;
  logic [31:0] drv_axil_wdata = '0;
  logic [3:0] drv_axil_wstrb = '0;
  logic drv_axil_bready = 1'b1;
  logic drv_axil_arvalid = 1'b0;
  logic [11:0] drv_axil_araddr = '0;
  logic drv_axil_rready = 1'b1;
  logic drv_scan_mode = 1'b0;
  bit ring_out_forced = 1'b0;

  // Reset pulses placed to the picosecond after a chosen clk_core edge, finer than the 50 ps
  // step of the port process, which ANDs them into the resets it applies
  logic pulse_core_n = 1'b1;
  logic pulse_cfg_n = 1'b1;
  int pulse_edge = -1;
  bit pulse_cfg = 1'b0;
  real pulse_start = 0.0;
  real pulse_width = 0.0;

  initial forever begin
    @(posedge clk_core);
    if (cycle == pulse_edge) begin
      #(pulse_start);
      if (pulse_cfg) begin
        pulse_cfg_n = 1'b0;
        rst_cfg_n = 1'b0;
      end
      else begin
        pulse_core_n = 1'b0;
        rst_core_n = 1'b0;
      end
      #(pulse_width);
      pulse_core_n = 1'b1;
      pulse_cfg_n = 1'b1;
      rst_core_n = drv_rst_core_n;
      rst_cfg_n = drv_rst_cfg_n;
    end
  end

  initial begin
    #(0.01);
    forever begin
    rst_core_n = drv_rst_core_n && pulse_core_n;
    rst_cfg_n = drv_rst_cfg_n && pulse_cfg_n;
    if (ring_out_forced)
      ring_out_ready = 1'b1;
    trst_n = drv_trst_n;
    tap_tms = drv_tap_tms;
    tap_tdi = drv_tap_tdi;
    axil_awvalid = drv_axil_awvalid;
    axil_awaddr = drv_axil_awaddr;
    axil_wvalid = drv_axil_wvalid;
    axil_wdata = drv_axil_wdata;
    axil_wstrb = drv_axil_wstrb;
    axil_bready = drv_axil_bready;
    axil_arvalid = drv_axil_arvalid;
    axil_araddr = drv_axil_araddr;
    axil_rready = drv_axil_rready;
    scan_mode = drv_scan_mode;
    #(0.05);
    end
  end

  // Static tasks of a class stay single functions in Verilator, where module tasks are copied into every caller
  class bench;

    static task automatic cfg_drive();
      @(posedge clk_cfg);
      #(drive_delay);
    endtask

    static task automatic cfg_sample();
      #(period_ns + sample_delay - drive_delay);
    endtask

    // Serve callers in the order they asked. A caller that releases the port and asks
    // again in the same time step would otherwise win every clk_cfg edge and starve the rest.
    static task automatic axi_acquire();
      int ticket = axi_ticket_next;
      axi_ticket_next++;
      while (axi_busy || ticket != axi_ticket_served)
        @(posedge clk_cfg);
      axi_busy = 1'b1;
      cfg_drive();
    endtask

    static function automatic void axi_release();
      axi_busy = 1'b0;
      axi_ticket_served++;
    endfunction

    // Tell the page rules of a window write two clk_cfg cycles before it is presented
    static task automatic announce_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
      if (!is_window_register(addr))
        return;
      window_change(int'(addr - REG_WIN_BASE_LO) >> 4, window_written(addr, data, strobe));
      cfg_drive();
      cfg_drive();
    endtask

    static task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] resp, output bit lost);
      bit address_done = 1'b0;
      bit data_done = 1'b0;
      int waited = 0;
      axi_acquire();
      announce_write(addr, data, strobe);
      lost = 1'b0;
      resp = 2'bxx;
      drv_axil_awvalid = 1'b1;
      drv_axil_awaddr = addr;
      drv_axil_wvalid = 1'b1;
      drv_axil_wdata = data;
      drv_axil_wstrb = strobe;
      drv_axil_bready = !chance(axi_gap_percent);
      while (!(address_done && data_done)) begin
        cfg_sample();
        if (drv_axil_awvalid && axil_awready)
          address_done = 1'b1;
        if (drv_axil_wvalid && axil_wready)
          data_done = 1'b1;
        if (address_done && data_done)
          write_accepted(addr, data, strobe, cycle + 1);
        cfg_drive();
        if (address_done)
          drv_axil_awvalid = 1'b0;
        if (data_done)
          drv_axil_wvalid = 1'b0;
        if (++waited == 4000) begin
          fail($sformatf("AXI4-Lite write to %h was not accepted", addr));
          drv_axil_awvalid = 1'b0;
          drv_axil_wvalid = 1'b0;
          axi_release();
          lost = 1'b1;
          return;
        end
      end
      waited = 0;
      forever begin
        cfg_sample();
        if (!drv_rst_cfg_n) begin
          lost = 1'b1;
          break;
        end
        if (axil_bvalid && drv_axil_bready) begin
          resp = axil_bresp;
          axi_b_edge = cycle + 1;
          break;
        end
        cfg_drive();
        drv_axil_bready = !chance(axi_gap_percent);
        if (++waited == 4000) begin
          fail($sformatf("no AXI4-Lite write response for %h", addr));
          lost = 1'b1;
          break;
        end
      end
      cfg_drive();
      drv_axil_bready = 1'b1;
      axi_release();
    endtask

    static task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit lost);
      bit address_done = 1'b0;
      int waited = 0;
      axi_acquire();
      lost = 1'b0;
      data = 'x;
      resp = 2'bxx;
      drv_axil_arvalid = 1'b1;
      drv_axil_araddr = addr;
      drv_axil_rready = !chance(axi_gap_percent);
      forever begin
        cfg_sample();
        if (drv_axil_arvalid && axil_arready) begin
          axi_read_edge = cycle + 1;
          address_done = 1'b1;
        end
        cfg_drive();
        if (address_done)
          break;
        if (++waited == 4000) begin
          fail($sformatf("AXI4-Lite read of %h was not accepted", addr));
          drv_axil_arvalid = 1'b0;
          axi_release();
          lost = 1'b1;
          return;
        end
      end
      drv_axil_arvalid = 1'b0;
      waited = 0;
      forever begin
        cfg_sample();
        if (!drv_rst_cfg_n) begin
          lost = 1'b1;
          break;
        end
        if (axil_rvalid && drv_axil_rready) begin
          data = axil_rdata;
          resp = axil_rresp;
          break;
        end
        cfg_drive();
        drv_axil_rready = !chance(axi_gap_percent);
        if (++waited == 4000) begin
          fail($sformatf("no AXI4-Lite read data for %h", addr));
          lost = 1'b1;
          break;
        end
      end
      cfg_drive();
      drv_axil_rready = 1'b1;
      axi_release();
    endtask

    static task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
      logic [1:0] resp;
      bit lost;
      axi_write(addr, data, strobe, resp, lost);
      if (!lost && resp !== RESP_OKAY)
        fail($sformatf("write of %h to register %h returned response %b", data, addr, resp));
    endtask

    static task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
      logic [1:0] resp;
      bit lost;
      axi_read(addr, data, resp, lost);
      if (!lost && resp !== RESP_OKAY)
        fail($sformatf("read of register %h returned response %b", addr, resp));
    endtask

    static task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
    endtask

    // STATUS with OVERFLOW_ANY added to the mask wherever the flags are known. Where a flag is
    // in doubt, OVERFLOW is read next, and the two must agree if no page dropped meanwhile.
    static task automatic status_expect(input logic [31:0] value, input logic [31:0] mask, input string what);
      logic [31:0] data;
      logic [31:0] flags;
      int start = cycle;
      bit known;
      bit any;
      reg_read(REG_STATUS, data);
      any = overflow_any(start, known);
      if (known) begin
        value[STATUS_OVERFLOW_ANY] = any;
        mask[STATUS_OVERFLOW_ANY] = 1'b1;
      end
      else if (!mask[STATUS_OVERFLOW_ANY]) begin
        reg_read(REG_OVERFLOW, flags);
        if (overflow_quiet(start)) begin
          value[STATUS_OVERFLOW_ANY] = flags[15:0] != 16'd0;
          mask[STATUS_OVERFLOW_ANY] = 1'b1;
        end
      end
      if (mask[STATUS_OVERFLOW_ANY])
        overflow_any_checked++;
      else
        overflow_any_open++;
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: STATUS reads %h, expected %h (mask %h)", what, data, value, mask));
    endtask

    static task automatic set_window(input int func, input logic [51:0] base, input int pages, input int offset, input bit enable = 1'b1);
      reg_write(REG_WIN_BASE_LO + 12'(16 * func), base[31:0]);
      reg_write(REG_WIN_BASE_HI + 12'(16 * func), 32'(base[51:32]));
      reg_write(REG_WIN_PAGES + 12'(16 * func), 32'(pages));
      reg_write(REG_WIN_CTRL + 12'(16 * func), {enable, 14'd0, 17'(offset)});
    endtask

    // Every window register against the bench's copy
    static task automatic check_windows(input string what);
      for (int func = 0; func < 16; func++)
        for (int field = 0; field < 4; field++) begin
          logic [11:0] addr = REG_WIN_BASE_LO + 12'(16 * func + 4 * field);
          reg_expect(addr, mirror_read(addr), '1, $sformatf("window %0d %s", func, what));
        end
    endtask

    static task automatic jtag_step(input bit tms, input bit tdi, output bit tdo);
      @(negedge tck);
      tck_fall_cycle = cycle;
      drv_tap_tms = tms;
      drv_tap_tdi = tdi;
      @(posedge tck);
      tdo = tap_tdo;
    endtask

    static task automatic jtag_idle(input int steps);
      bit tdo;
      repeat (steps)
        jtag_step(1'b0, 1'b0, tdo);
    endtask

    static task automatic jtag_reset();
      bit tdo;
      repeat (5)
        jtag_step(1'b1, 1'b0, tdo);
      tap_at_reset = 1'b1;
    endtask

    // Leave Test-Logic-Reset for Run-Test/Idle when a scan starts
    static task automatic jtag_start();
      bit tdo;
      if (tap_at_reset)
        jtag_step(1'b0, 1'b0, tdo);
      tap_at_reset = 1'b0;
    endtask

    // Release drv_trst_n between TCK edges and hold TMS high for two rising edges
    static task automatic tap_release();
      bit tdo;
      @(posedge tck);
      #(4.0);
      drv_tap_tms = 1'b1;
      drv_trst_n = 1'b1;
      repeat (2)
        jtag_step(1'b1, 1'b0, tdo);
      tap_at_reset = 1'b1;
    endtask

    static task automatic tap_assert_reset();
      @(posedge tck);
      #(4.0);
      drv_trst_n = 1'b0;
      tap_at_reset = 1'b1;
    endtask

    // Shift an instruction from Run-Test/Idle and return the captured value
    static task automatic jtag_ir(input logic [3:0] code, output logic [3:0] captured);
      bit tdo;
      jtag_start();
      jtag_step(1'b1, 1'b0, tdo);
      jtag_step(1'b1, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
      for (int index = 0; index < 4; index++) begin
        jtag_step(index == 3, code[index], tdo);
        captured[index] = tdo;
      end
      jtag_step(1'b1, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
    endtask

    // Shift a data register of up to 32 bits from Run-Test/Idle
    static task automatic jtag_dr(input logic [31:0] value, input int length, output logic [31:0] shifted);
      bit tdo;
      shifted = '0;
      jtag_start();
      jtag_step(1'b1, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
      capture_cycle = cycle;
      jtag_step(1'b0, 1'b0, tdo);
      for (int index = 0; index < length; index++) begin
        jtag_step(index == length - 1, value[index], tdo);
        shifted[index] = tdo;
      end
      jtag_step(1'b1, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
      update_cycle = tck_fall_cycle;
    endtask

    static task automatic check_instruction(input logic [3:0] code, input string what);
      logic [3:0] captured;
      jtag_ir(code, captured);
      if (captured !== 4'b0001)
        fail($sformatf("instruction register captured %b, expected 0001 (%s)", captured, what));
    endtask

    static task automatic check_idcode(input string what);
      logic [31:0] shifted;
      jtag_dr(32'd0, 32, shifted);
      if (shifted !== IDCODE_VALUE)
        fail($sformatf("IDCODE reads %h, expected %h (%s)", shifted, IDCODE_VALUE, what));
    endtask

    static task automatic expect_bypass(input logic [3:0] code);
      logic [31:0] shifted;
      logic [7:0] pattern = 8'b1011_0010;
      jtag_dr({24'd0, pattern}, 9, shifted);
      if (shifted[8:0] !== {pattern, 1'b0})
        fail($sformatf("instruction %b does not act as BYPASS: shifted %b for %b", code, shifted[8:0], pattern));
    endtask

    static task automatic check_bypass(input logic [3:0] code);
      check_instruction(code, $sformatf("loading %b", code));
      expect_bypass(code);
    endtask

    // Wait in Pause-IR or Pause-DR from Exit1, with TDO low throughout, and
    // leave Exit2 for Update when the scan is over, else for Shift
    static task automatic jtag_pause(input bit last, input string what);
      bit tdo;
      for (int step = 0; step < 5; step++) begin
        jtag_step(step == 3 || (step == 4 && last), 1'b0, tdo);
        if (tdo !== 1'b0)
          fail($sformatf("TDO reads %b at step %0d of a pause (Test access port, %s)", tdo, step, what));
      end
    endtask

    // Shift an instruction or a data register of up to 32 bits from
    // Run-Test/Idle, pausing after bit pause_after
    static task automatic jtag_paused_scan(input bit instruction, input logic [31:0] value, input int length,
                                           input int pause_after, input string what, output logic [31:0] shifted);
      bit tdo;
      shifted = '0;
      jtag_start();
      jtag_step(1'b1, 1'b0, tdo);
      if (instruction)
        jtag_step(1'b1, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
      for (int index = 0; index < length; index++) begin
        jtag_step(index == length - 1 || index == pause_after, value[index], tdo);
        shifted[index] = tdo;
        if (index == pause_after)
          jtag_pause(index == length - 1, what);
      end

      // Update from Exit1 unless the pause came last
      if (pause_after != length - 1)
        jtag_step(1'b1, 1'b0, tdo);
      jtag_step(1'b0, 1'b0, tdo);
    endtask

    // Step through a TMS path written first step first, with TDI held
    static task automatic jtag_walk(input string path, input bit tdi, output bit tdo);
      foreach (path[index])
        jtag_step(path[index] == "1", tdi, tdo);
    endtask

    static task automatic check_paused_instruction(input logic [3:0] code, input int pause_after, input string what);
      logic [31:0] captured;
      jtag_paused_scan(1'b1, {28'd0, code}, 4, pause_after, what, captured);
      if (captured[3:0] !== 4'b0001)
        fail($sformatf("instruction register captured %b, expected 0001 (Test access port, %s)", captured[3:0], what));
    endtask

    static task automatic check_paused_idcode(input int pause_after, input string what);
      logic [31:0] shifted;
      jtag_paused_scan(1'b0, '1, 32, pause_after, what, shifted);
      if (shifted !== IDCODE_VALUE)
        fail($sformatf("IDCODE reads %h, expected %h (Test access port, %s)", shifted, IDCODE_VALUE, what));
    endtask

    static task automatic read_mbist_status(output logic [31:0] status);
      jtag_dr(32'd0, 32, status);
    endtask

    static task automatic wait_cycles(input int count);
      repeat (count)
        @(posedge clk_core);
    endtask

    static function automatic int_queue_t tagged_marks(input int first_tag);
      int_queue_t found;
      foreach (mark_tag[id])
        if (mark_tag[id] >= first_tag && mark_tag[id] < first_tag + 4)
          found.push_back(id);
      return found;
    endfunction

    static task automatic send_write(input int tap, input int func, input logic [63:0] addr, input int len, input int tag = 0);
      beat_t beat;
      beat.addr = addr;
      beat.len = 13'(len);
      beat.func = 4'(func);
      beat.tag = tag;
      tap_queue[tap].push_back(beat);
    endtask

    static task automatic post(input int func, input logic [63:0] addr);
      post_seq++;
      ring_queue.push_back({32'(post_seq), 28'(random32()), 4'(func), addr});
    endtask

    static task automatic send_event(input logic [63:0] data);
      cev_queue.push_back(data);
    endtask

    static function automatic bit left_since(input int history_start, input int func);
      for (int entry = history_start; entry < history_func.size(); entry++)
        if (history_func[entry] == func)
          return 1'b1;
      return 1'b0;
    endfunction

    static task automatic wait_taps_idle();
      int waited = 0;
      while (!taps_idle()) begin
        @(posedge clk_core);
        if (++waited == 100000) begin
          fail("the taps did not take their beats");
          return;
        end
      end
    endtask

    static task automatic harvest_go();
      reg_write(REG_HARV_CTRL, 32'd1);
    endtask

    static task automatic harvest_start(input int base, input int count);
      reg_write(REG_HARV_BASE, 32'(base));
      reg_write(REG_HARV_COUNT, 32'(count));
      harvest_go();
    endtask

    static task automatic harvest_wait();
      int waited = 0;
      while (harvest_active) begin
        @(posedge clk_core);
        if (++waited == 40000) begin
          fail($sformatf("harvest of %0d words from %0d ended after %0d beats", harvest_count, harvest_base, harvest_received));
          harvest_active = 1'b0;
        end
      end
      wait_cycles(8);
    endtask

    static task automatic harvest(input int base, input int count);
      harvest_start(base, count);
      harvest_wait();
    endtask

    // Wait until every transfer is taken and every mark is committed
    static task automatic drain(input int settle = 16);
      int waited = 0;
      wait_taps_idle();
      while (ring_queue.size() > 0 || ring_busy || posts_waiting.size() > 0 || cev_queue.size() > 0 || cev_busy) begin
        @(posedge clk_core);
        if (++waited == 40000) begin
          fail("posts or events were not taken");
          break;
        end
      end
      wait_cycles(settle);
      waited = 0;
      while (pending_total > 0) begin
        @(posedge clk_core);
        if (++waited == 2000) begin
          for (int word = 0; word < BITMAP_WORDS; word++)
            foreach (word_pending[word][slot])
              if (mark_commit[word_pending[word][slot]] < 0 && waited < 2003) begin
                fail($sformatf("mark at bit %0d accepted at edge %0d was never committed",
                               mark_bit[word_pending[word][slot]], mark_accept[word_pending[word][slot]]));
                waited++;
              end
          break;
        end
      end
    endtask

    // Counters, flags and holds against the rules, with the engine drained
    static task automatic check_counters(input string what);
      logic [31:0] value;
      logic [31:0] marks;
      logic [31:0] drops;
      reg_read(REG_MARK_COUNT, marks);
      reg_read(REG_DROP_COUNT, drops);
      if (marks < 32'(marks_certain) || marks > 32'(marks_certain + pages_uncertain))
        fail($sformatf("%s: MARK_COUNT is %0d, expected %0d to %0d", what, marks, marks_certain, marks_certain + pages_uncertain));
      if (drops < 32'(drops_certain) || drops > 32'(drops_certain + pages_uncertain))
        fail($sformatf("%s: DROP_COUNT is %0d, expected %0d to %0d", what, drops, drops_certain, drops_certain + pages_uncertain));
      if (marks + drops != 32'(marks_certain + drops_certain + pages_uncertain))
        fail($sformatf("%s: MARK_COUNT plus DROP_COUNT is %0d, expected %0d", what, marks + drops, marks_certain + drops_certain + pages_uncertain));
      reg_expect(REG_POST_COUNT, 32'(post_total), '1, what);
      reg_expect(REG_EVENT_COUNT, 32'(event_total), '1, what);
      reg_read(REG_OVERFLOW, value);
      if ((value[15:0] & ~overflow_may) !== (overflow_must & ~overflow_may) || value[31:16] !== 16'd0)
        fail($sformatf("%s: OVERFLOW is %h, expected %h with %h either way", what, value, overflow_must, overflow_may));
      for (int func = 0; func < 16; func++)
        reg_expect(REG_INFLIGHT + 12'(4 * func), 32'(inflight_model[func]), '1, $sformatf("%s, INFLIGHT[%0d]", what, func));
      reg_expect(REG_HOLD, 32'(hold_expect), '1, what);
      reg_expect(REG_STATUS, {21'd0, value[15:0] != 16'd0, snap_err_expect, harv_err_expect, 2'd0, 6'd0},
                 (quiesce_state == 0) ? 32'h73F : 32'h737, what);
      overflow_any_checked++;
    endtask

    static task automatic final_check();
      note("final drain, full harvest and counter check");
      drain();
      harvest(0, BITMAP_WORDS);
      foreach (word_open[word])
        foreach (word_open[word][slot])
          if (!mark_maybe[word_open[word][slot]] && !mark_optional[word_open[word][slot]])
            fail($sformatf("mark at bit %0d accepted at edge %0d was never returned",
                           mark_bit[word_open[word][slot]], mark_accept[word_open[word][slot]]));
      check_counters("end of run");
    endtask

    static task automatic full_windows(input int first, input int last);
      for (int func = first; func <= last; func++)
        set_window(func, 52'd0, BITMAP_BITS, 0);
    endtask

    static task automatic random_single_page(input int tap, input int func, input int tag = 0);
      int page = below(BITMAP_BITS);
      int offset = below(4096);
      send_write(tap, func, (64'(page) << 12) | 64'(offset), 1 + below(4096 - offset), tag);
    endtask

    static task automatic feeder();
      while (feeder_on) begin
        for (int tap = 0; tap < 4; tap++)
          while (tap_queue[tap].size() < 4)
            random_single_page(tap, (feeder_funcs == 1) ? 0 : tap % feeder_funcs);
        @(posedge clk_core);
      end
    endtask

    // Marks of one function on every tap, each on a fresh bit of words 1536 to 2047
    static task automatic lone_feeder(input int func);
      while (lone_on) begin
        for (int tap = 0; tap < 4; tap++)
          while (tap_queue[tap].size() < 2) begin
            send_write(tap, func, 64'(1536 * 64 + (lone_next * 67) % 32768) << 12, 1);
            lone_next++;
          end
        @(posedge clk_core);
      end
    endtask

    // Model of a core reset at its assertion and at its release
    static function automatic void core_reset_enter();
      core_in_reset = 1'b1;
      core_reset_edge = cycle + 1;
      mbist_quiet = 1'b0;
      mbist_owns = 1'b0;
      lose_core_state();
    endfunction

    static function automatic void core_reset_leave();
      core_in_reset = 1'b0;
      core_quiet_until = cycle + 1 + INIT_CYCLES;
      for (int macro = 0; macro < NUM_MACROS; macro++)
        init_written[macro] = '0;
      init_tracking = 1'b1;
      ring_out_held = 1'b0;
      stream_held = 1'b0;
      lose_core_state();
    endfunction

    // Reset pulses, asserted and released between clock edges
    static task automatic core_reset(input int length);
      @(posedge clk_core);
      #(0.45 * period_ns);
      drv_rst_core_n = 1'b0;
      core_reset_enter();
      #(0.05 * period_ns);
      if (wtap_ready != 4'd0 || ring_in_ready || cev_ready || ring_out_valid || harv_tvalid)
        fail("core readies and valids did not fall when rst_core_n was asserted");
      wait_cycles(length);
      #(0.3 * period_ns);
      drv_rst_core_n = 1'b1;
      core_reset_leave();
    endtask

    // Announce the cleared windows before a configuration reset can reach the core
    static function automatic void cfg_reset_announce();
      for (int func = 0; func < 16; func++)
        window_change(func, '0);
    endfunction

    // Model of a configuration reset at its assertion
    static function automatic void cfg_reset_enter();
      for (int func = 0; func < 16; func++) begin
        window_settle(func, cycle + 1);
        win_base[func] = '0;
        win_base_lo_raw[func] = '0;
        win_pages[func] = '0;
        win_offset[func] = '0;
        win_enable[func] = 1'b0;
      end
      harv_base_reg = '0;
      harv_count_reg = '0;
    endfunction

    static task automatic cfg_reset(input int length, input bit mid_transfer = 1'b1);
      cfg_reset_announce();
      wait_cycles(WINDOW_LEAD);

      // Assert mid-cycle, while an AXI4-Lite transfer is under way when asked
      while (mid_transfer && !axi_busy)
        @(posedge clk_core);
      wait_cycles(1);
      #(0.4 * period_ns);
      note($sformatf("rst_cfg_n asserted before edge %0d with awvalid %b, wvalid %b, arvalid %b, bvalid %b, rvalid %b",
                     cycle + 1, axil_awvalid, axil_wvalid, axil_arvalid, axil_bvalid, axil_rvalid));
      cfg_reset_enter();
      drv_rst_cfg_n = 1'b0;
      #(0.05 * period_ns);
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
        fail("AXI4-Lite readies and valids did not fall when rst_cfg_n was asserted");
      wait_cycles(length);
      #(0.3 * period_ns);
      drv_rst_cfg_n = 1'b1;
    endtask

    // Each reset alone with scan_mode high, where the reset ports act without their synchronizers
    static task automatic scan_mode_resets();
      logic [31:0] value;
      note("each reset alone with scan_mode high");
      @(posedge clk_core);
      #(0.45 * period_ns);
      drv_scan_mode = 1'b1;

      // Configuration reset
      reg_write(REG_HARV_BASE, 32'h2AB);
      reg_write(REG_HARV_COUNT, 32'h0C5);
      set_window(9, 52'h12345, 77, 900);
      cfg_reset(6, 1'b0);
      note("rst_cfg_n released with scan_mode high");
      reg_expect(REG_HARV_BASE, 32'd0, '1, "HARV_BASE after rst_cfg_n with scan_mode high");
      reg_expect(REG_HARV_COUNT, 32'd0, '1, "HARV_COUNT after rst_cfg_n with scan_mode high");
      check_windows("after rst_cfg_n with scan_mode high");

      // Core reset, with a flag raised by a write that no window takes
      send_write(0, 2, 64'h2000, 1);
      drain();
      status_expect(32'h400, 32'h400, "STATUS.OVERFLOW_ANY before the core reset with scan_mode high");
      reg_read(REG_MARK_COUNT, value);
      if (value == 32'd0)
        fail("MARK_COUNT is 0 before the core reset with scan_mode high, so the case tests nothing");
      core_reset(20);
      while (wtap_ready !== 4'hF) begin
        @(posedge clk_core);
        if (cycle > core_quiet_until + 2000) begin
          fail("wtap_ready did not rise after the core reset with scan_mode high");
          break;
        end
      end
      note("rst_core_n released with scan_mode high");
      reg_expect(REG_MARK_COUNT, 32'd0, '1, "MARK_COUNT after rst_core_n with scan_mode high");
      reg_expect(REG_POST_COUNT, 32'd0, '1, "POST_COUNT after rst_core_n with scan_mode high");
      reg_expect(REG_OVERFLOW, 32'd0, '1, "OVERFLOW after rst_core_n with scan_mode high");
      status_expect(32'h0, 32'h400, "STATUS.OVERFLOW_ANY after rst_core_n with scan_mode high");

      // TAP reset, from BYPASS
      check_instruction(IR_BYPASS, "before trst_n with scan_mode high");
      tap_assert_reset();
      wait_cycles(60);
      tap_release();
      check_idcode("after trst_n with scan_mode high");

      @(posedge clk_core);
      #(0.45 * period_ns);
      drv_scan_mode = 1'b0;
    endtask

    static task automatic start_up(input bit release_tap = 1'b1);
      wait_cycles(12);
      #(0.45 * period_ns);
      drv_rst_cfg_n = 1'b1;
      drv_rst_core_n = 1'b1;
      core_in_reset = 1'b0;
      core_quiet_until = cycle + 1 + INIT_CYCLES;
      init_tracking = 1'b1;
      checks_on = 1'b1;
      if (release_tap) begin
        tck_enable = 1'b1;
        tap_release();
      end
      while (wtap_ready !== 4'hF) begin
        @(posedge clk_core);
        if (cycle > 20000) begin
          fail("wtap_ready did not rise after the core reset");
          return;
        end
      end
      note($sformatf("core ready %0d cycles after reset release", cycle - (core_quiet_until - INIT_CYCLES)));
    endtask

    static task automatic run_script(input string name);
      string path = {`KP_CASES, name};
      int pc = 0;
      logic [7:0] op;
      logic [55:0] arg;
      logic [63:0] data;
      logic [31:0] value;
      int base;
      int count;
      int length;
      int offset;
      for (int line = 0; line < SCRIPT_SIZE; line++)
        script[line] = {8'hFF, 120'd0};
      $readmemh(path, script);
      if (script[0][127:120] == 8'hFF) begin
        fail($sformatf("no case file %s; make cases writes it", path));
        return;
      end
      note($sformatf("running case %s", path));
      forever begin
        op = script[pc][127:120];
        arg = script[pc][119:64];
        data = script[pc][63:0];
        pc++;
        case (op)
          OP_END: begin
            note($sformatf("case %s done, %0d operations", name, pc - 1));
            return;
          end
          OP_REG_WRITE:
            reg_write(arg[11:0], data[31:0], arg[15:12]);
          OP_REG_EXPECT:
            reg_expect(arg[11:0], data[31:0], arg[47:16], $sformatf("%s line %0d", name, pc + 1));
          OP_DRAIN: begin
            drain(int'(arg[15:0]));
            note($sformatf("drained at operation %0d: %0d marks, %0d drops, %0d posts, %0d events",
                           pc, marks_certain, drops_certain, post_total, event_total));
          end
          OP_WAIT:
            wait_cycles(int'(arg[15:0]));
          OP_TAP_WRITE:
            send_write(int'(arg[1:0]), int'(arg[5:2]), data, int'(arg[18:6]));
          OP_POST:
            post(int'(arg[3:0]), data);
          OP_EVENT:
            send_event(data);
          OP_HARVEST, OP_HARVEST_START: begin
            base = int'(arg[10:0]);
            count = int'(arg[23:12]);
            harvest_expect.delete();
            while (script[pc][127:120] == OP_HARV_WORD) begin
              harvest_expect[int'(script[pc][74:64])] = script[pc][63:0];
              pc++;
            end
            exact_for_next = op == OP_HARVEST;
            harvest_start(base, count);
            if (op == OP_HARVEST) begin
              harvest_wait();
              note($sformatf("harvest of %0d words from word %0d checked", count, base));
            end
          end
          OP_HARVEST_WAIT:
            harvest_wait();
          OP_QUIESCE: begin
            reg_write(REG_QUIESCE_CTRL, {23'd0, 1'b1, 4'd0, arg[3:0]});
            wait_hold(int'(arg[3:0]), 1'b1);
          end
          OP_RELEASE: begin
            reg_write(REG_QUIESCE_CTRL, {22'd0, 1'b1, 5'd0, arg[3:0]});
            wait_hold(int'(arg[3:0]), 1'b0);
          end
          OP_SNAPSHOT: begin
            length = 0;
            while (script[pc + length][127:120] == OP_SNAP_BEAT)
              length++;
            wait_snapshot();
            if (snap_finished_length.size() > 0) begin
              count = snap_finished_length.pop_front();
              if (count != length)
                fail($sformatf("%s line %0d: snapshot of function %0d has %0d beats, the reference model expects %0d",
                               name, pc + 1, arg[3:0], count, length));
              for (int beat = 0; beat < count; beat++) begin
                if (beat < length && snap_finished[beat] != {script[pc + beat][66], script[pc + beat][65:64], script[pc + beat][63:0]})
                  fail($sformatf("%s: snapshot beat %0d is %h, the reference model expects %h", name, beat,
                                 snap_finished[beat], {script[pc + beat][66], script[pc + beat][65:64], script[pc + beat][63:0]}));
              end
              for (int beat = 0; beat < count; beat++)
                void'(snap_finished.pop_front());
              note($sformatf("snapshot of function %0d checked, %0d beats", arg[3:0], count));
            end
            pc += length;
          end
          default: begin
            fail($sformatf("%s line %0d: unknown operation %h", name, pc + 1, op));
            return;
          end
        endcase
      end
    endtask

    static task automatic wait_hold(input int func, input bit level);
      int waited = 0;
      while (cev_hold[func] !== level) begin
        @(posedge clk_core);
        if (++waited == 200) begin
          fail($sformatf("cev_hold[%0d] did not become %b", func, level));
          return;
        end
      end
    endtask

    static task automatic discard_snapshot();
      int count;
      if (snap_finished_length.size() == 0)
        return;
      count = snap_finished_length.pop_front();
      repeat (count)
        void'(snap_finished.pop_front());
    endtask

    static task automatic wait_snapshot();
      int waited = 0;
      while (snap_finished_length.size() == 0) begin
        @(posedge clk_core);
        if (++waited == 30000) begin
          fail($sformatf("no snapshot of function %0d arrived (quiesce state %0d)", quiesce_func, quiesce_state));
          return;
        end
      end
    endtask

    static task automatic test_workload();
      int start_cycle;
      int start_marks;
      int marks;
      int cycles;
      note("workload: four taps of spread single-page writes with harvests running");
      for (int func = 0; func < 4; func++)
        set_window(func, 52'd0, BITMAP_BITS, func * 32768);
      feeder_on = 1'b1;
      fork
        feeder();
      join_none
      wait_cycles(300);
      start_cycle = cycle;
      start_marks = marks_seen;
      for (int round = 0; round < 3; round++) begin
        harvest(below(BITMAP_WORDS), BITMAP_WORDS);
        note($sformatf("harvest %0d done, %0d marks accepted so far", round, marks_seen));
      end
      marks = marks_seen - start_marks;
      cycles = cycle - start_cycle;
      feeder_on = 1'b0;
      final_check();
      $display("FIGURE marks_per_kcycle %0d", marks * 1000 / cycles);
      $display("FIGURE cycles %0d", cycle);
    endtask

    static task automatic test_harvest();
      int first;
      int last;
      logic [31:0] value;
      note("harvest: rate, ranges, errors, back pressure, marks during a harvest and races");
      full_windows(0, 1);

      // Rate with harv_tready high
      for (int write = 0; write < 3000; write++)
        random_single_page(write % 4, write % 2);
      drain();
      harvest_start(0, BITMAP_WORDS);
      status_expect(32'h4, 32'h4, "HARV_BUSY during a harvest");
      harvest_wait();
      status_expect(32'h0, 32'h4, "HARV_BUSY after a harvest");
      first = harvest_first_beat;
      last = harvest_last_beat;
      note($sformatf("2048 words from edge %0d to %0d", first, last));
      $display("FIGURE harvest_bits_per_cycle %0d", 64 * BITMAP_WORDS / (last - first + 1));

      // A count of zero starts nothing
      reg_write(REG_HARV_COUNT, 32'd0);
      harvest_go();
      wait_cycles(60);
      status_expect(32'h0, 32'h104, "START with a count of 0");
      reg_expect(REG_HARV_COUNT, 32'd0, '1, "HARV_COUNT");

      // Wrap from word 2047 to word 0
      for (int word = 2036; word < 2060; word++)
        send_write(word % 4, 0, 64'(word % BITMAP_WORDS) << 18 | 64'((word * 7) % 64) << 12, 1);
      drain();
      harvest(2040, 16);
      harvest(2030, 30);
      reg_write(REG_HARV_BASE, 32'hFFFF_FFFF);
      reg_write(REG_HARV_COUNT, 32'hFFFF_FFFF);
      reg_expect(REG_HARV_BASE, 32'h7FF, '1, "HARV_BASE field");
      reg_expect(REG_HARV_COUNT, 32'hFFF, '1, "HARV_COUNT field");

      // A second START is ignored and flagged
      harvest_start(0, 1024);
      wait_cycles(40);
      harvest_go();
      harvest_wait();
      status_expect(32'h100, 32'h100, "HARV_ERR after a START during a harvest");
      reg_write(REG_STATUS, 32'h100);
      status_expect(32'h0, 32'h100, "HARV_ERR after its clear");

      // Back pressure on the stream
      for (int write = 0; write < 800; write++)
        random_single_page(write % 4, 1);
      drain();
      tready_mode = 2;
      harvest(100, 700);
      tready_mode = 1;

      // Harvests started under continuous marks
      note("harvests under continuous marks");
      feeder_funcs = 2;
      feeder_on = 1'b1;
      fork
        feeder();
      join_none
      for (int round = 0; round < 4; round++) begin
        wait_cycles(50 + below(200));
        harvest(below(BITMAP_WORDS), (round == 3) ? BITMAP_WORDS : 200 + below(600));
      end
      feeder_on = 1'b0;
      drain();
      harvest(0, BITMAP_WORDS);

      // A harvest read racing the read-merge-write of a mark on one word
      note("harvest reads racing marks on one word");
      for (int delay = 0; delay < 40; delay++) begin
        int word = 64 + 3 * delay;
        send_write(0, 0, (64'(word) << 18) | (64'(delay % 64) << 12), 1);
        drain(4);
        reg_write(REG_HARV_BASE, 32'(word - 1));
        reg_write(REG_HARV_COUNT, 32'd3);
        fork
          harvest_go();
          begin
            wait_cycles(delay);
            send_write(1, 0, (64'(word) << 18) | (64'((delay + 17) % 64) << 12), 1);
            send_write(2, 1, (64'(word) << 18) | (64'((delay + 40) % 64) << 12), 1);
            if (delay % 3 == 0)
              send_write(3, 0, (64'(word) << 18) | (64'(delay % 64) << 12), 1);
          end
        join
        harvest_wait();
        drain(4);
        harvest(word, 1);
      end
      final_check();
    endtask

    // Marks of function 0 for one bank from all four taps, with its post held by ring_out_ready
    // and a harvest taking a slot in every eight cycles. Some beats hold two pages of one word,
    // and some span the word at bit 63 of the bank below and bit 0 of this bank.
    static task automatic one_bank_under_post(input int bank);
      int below_bank = (bank + 7) % 8;
      note($sformatf("four taps mark bank %0d for function 0 while its post waits, with a harvest running", bank));
      ring_out_ready_mode = 0;
      post(0, page_address(below_bank, 250, 3));
      while (posts_waiting.size() == 0)
        @(posedge clk_core);
      harvest_start(512 + 64 * bank, 1024);
      for (int beat = 0; beat < 36; beat++)
        case (beat % 3)
          0: for (int tap = 0; tap < 4; tap++)
               send_write(tap, 0, page_address(bank, (beat % 2 == 0) ? tap * 8 + beat / 2 : tap, beat % 64), 1);
          1: for (int tap = 0; tap < 4; tap++)
               send_write(tap, 0, page_address(bank, 40 + beat + tap, tap) + 64'd4000, 5000);
          default: for (int tap = 0; tap < 4; tap++)
               send_write(tap, 0, page_address(below_bank, 100 + beat * 4 + tap, 63) + 64'd4000, 5000);
        endcase
      wait_taps_idle();
      wait_cycles(20);
      ring_out_ready_mode = 1;
      harvest_wait();
      drain();
    endtask

    // Present one beat on a tap and wait until it is accepted
    static task automatic present_alone(input int tap, input beat_t beat);
      inject_beat[tap] = beat;
      inject_pending[tap] = 1'b1;
      while (inject_pending[tap] || tap_busy[tap])
        @(posedge clk_core);
    endtask

    // While a post waits, a beat for bank b on tap k and a beat of tap i that needs b and one
    // neighbour are presented at the same edge. A lone beat on tap i first moves the round-robin
    // pointer past i, so tap k is granted first and bank b is still flagged free in the next cycle.
    static task automatic grant_pairs();
      int other;
      int side;
      beat_t pair;
      note("pairs of beats that need one bank, presented together while a post waits");
      ring_out_ready_mode = 0;
      post(13, page_address(0, 220, 13));
      while (posts_waiting.size() == 0)
        @(posedge clk_core);
      for (int tap = 0; tap < 4; tap++)
        for (int bank = 0; bank < 8; bank++)
          for (side = 0; side < 2; side++) begin
            other = (tap + 1 + bank % 3) % 4;
            present_alone(tap, '{addr: page_address((bank + 4) % 8, 232 + tap, bank), len: 13'd1, func: 4'd13, tag: 0});

            // Span bit 63 of the bank below and bit 0 of this bank, or this bank and the one above
            pair = '{addr: page_address((side == 0) ? (bank + 7) % 8 : bank, 224 + 2 * tap + side, 63) + 64'd4000, len: 13'd200, func: 4'd13, tag: 0};
            inject_beat[other] = '{addr: page_address(bank, 240 + tap, 8 * side + other), len: 13'd1, func: 4'd13, tag: 0};
            inject_pending[other] = 1'b1;
            inject_beat[tap] = pair;
            inject_pending[tap] = 1'b1;
            while (inject_pending[tap] || tap_busy[tap] || inject_pending[other] || tap_busy[other])
              @(posedge clk_core);
          end
      ring_out_ready_mode = 1;
      drain(8);
    endtask

    // Present one beat on each of two taps at the same edge and wait until both are accepted
    static task automatic present_together(input int first, input beat_t first_beat, input int second, input beat_t second_beat);
      inject_beat[first] = first_beat;
      inject_beat[second] = second_beat;
      inject_pending[first] = 1'b1;
      inject_pending[second] = 1'b1;
      while (inject_pending[first] || tap_busy[first] || inject_pending[second] || tap_busy[second])
        @(posedge clk_core);
    endtask

    // Round-robin order of the admission arbiter while a post waits. A lone beat on tap t moves
    // the pointer to t + 1, so of two beats for quiet banks presented together on taps t + 1 and
    // t + 3, tap t + 1 is granted first. Then four held posts with own pages in bank 7 leave
    // three edges apart and keep that bank from every grant, so two beats for it on taps 2 and 3
    // both become urgent, and tap 2, the first in round-robin order after a lone beat on tap 3,
    // leads. The last two parts hold the pointer while tap 3 alone leads, and check the order
    // when one departing post blocks bank 7 for too short a time to make a tap urgent.
    static task automatic admission_order();
      int early;
      int late;
      int presented;
      note("round-robin order of admission grants, and the leader among urgent taps");
      ring_out_ready_mode = 0;
      post(13, page_address(0, 221, 13));
      while (posts_waiting.size() == 0)
        @(posedge clk_core);
      for (int tap = 0; tap < 4; tap++) begin
        early = (tap + 1) % 4;
        late = (tap + 3) % 4;
        present_alone(tap, '{addr: page_address(4, 236 + tap, 0), len: 13'd1, func: 4'd13, tag: 0});
        present_together(late, '{addr: page_address(5, 236 + tap, late), len: 13'd1, func: 4'd13, tag: 0},
                         early, '{addr: page_address(6, 236 + tap, early), len: 13'd1, func: 4'd13, tag: 0});
        if (tap_last_accept[early] >= tap_last_accept[late])
          fail($sformatf("admission order (Mark path): after a lone beat on tap %0d, beats presented together on taps %0d and %0d were accepted at edges %0d and %0d, not tap %0d first",
                         tap, early, late, tap_last_accept[early], tap_last_accept[late], early));
      end
      ring_out_ready_mode = 1;
      drain(8);

      // Four posts with own pages in bank 7, held until the pointer is set
      ring_out_ready_mode = 0;
      for (int number = 0; number < 4; number++)
        post(4 + number, page_address(7, 236 + number, number));
      while (posts_waiting.size() < 4)
        @(posedge clk_core);
      present_alone(3, '{addr: page_address(1, 240, 3), len: 13'd1, func: 4'd4, tag: 0});

      // A second post of function 5, presented while the places are full, keeps the taps in
      // admission mode after the four have left. The post of function 5 leaves last, since the
      // post of function 4 is in the output register and the others leave youngest first.
      post(5, page_address(3, 236, 5));
      wait_cycles(4);

      // Release the posts and present both beats for bank 7 at the edge of the first departure
      #(0.1 * period_ns);
      ring_out_ready_mode = 1;
      presented = cycle + 1;
      present_together(2, '{addr: page_address(7, 244, 2), len: 13'd1, func: 4'd5, tag: 0},
                       3, '{addr: page_address(7, 245, 3), len: 13'd1, func: 4'd5, tag: 0});
      note($sformatf("urgent taps 2 and 3, presented at edge %0d while the posts left: accepted at edges %0d and %0d",
                     presented, tap_last_accept[2], tap_last_accept[3]));
      if (tap_last_accept[2] < presented + ADMIT_URGENT || tap_last_accept[3] < presented + ADMIT_URGENT)
        fail($sformatf("admission order: a beat for bank 7 was accepted before edge %0d, so the taps were not both urgent and the case tests nothing",
                       presented + ADMIT_URGENT));
      else if (tap_last_accept[2] >= tap_last_accept[3])
        fail($sformatf("admission order (Mark path): of two urgent beats for one bank after a lone beat on tap 3, tap 3 was accepted at edge %0d, not after tap 2 at edge %0d",
                       tap_last_accept[3], tap_last_accept[2]));
      drain(8);

      // Tap 3 alone asks for bank 7 while four posts leave, becomes urgent and leads, so the
      // pointer stays at tap 0 while a beat of tap 1 for a free bank is granted, seven edges
      // later. Beats of taps 0 and 2 for free banks, presented one edge after that, then go to
      // tap 0 first.
      ring_out_ready_mode = 0;
      for (int number = 0; number < 4; number++)
        post(4 + number, page_address(7, 220 + number, number));
      while (posts_waiting.size() < 4)
        @(posedge clk_core);
      present_alone(3, '{addr: page_address(1, 226, 3), len: 13'd1, func: 4'd4, tag: 0});
      post(5, page_address(3, 226, 5));
      wait_cycles(4);
      #(0.1 * period_ns);
      ring_out_ready_mode = 1;
      presented = cycle + 1;
      inject_beat[3] = '{addr: page_address(7, 228, 3), len: 13'd1, func: 4'd5, tag: 0};
      inject_pending[3] = 1'b1;
      wait_cycles(7);
      #(0.1 * period_ns);
      inject_beat[1] = '{addr: page_address(1, 228, 1), len: 13'd1, func: 4'd5, tag: 0};
      inject_pending[1] = 1'b1;
      wait_cycles(1);
      #(0.1 * period_ns);
      present_together(0, '{addr: page_address(5, 228, 0), len: 13'd1, func: 4'd5, tag: 0},
                       2, '{addr: page_address(6, 228, 2), len: 13'd1, func: 4'd5, tag: 0});
      while (inject_pending[3] || tap_busy[3] || inject_pending[1] || tap_busy[1])
        @(posedge clk_core);
      note($sformatf("lone urgent tap 3, presented at edge %0d: tap 1 accepted at edge %0d, taps 0 and 2 at edges %0d and %0d, tap 3 at edge %0d",
                     presented, tap_last_accept[1], tap_last_accept[0], tap_last_accept[2], tap_last_accept[3]));
      if (tap_last_accept[1] < presented + ADMIT_URGENT || tap_last_accept[3] <= tap_last_accept[1])
        fail("admission order: tap 1 was not granted while tap 3 led, so the case tests nothing");
      else if (tap_last_accept[0] >= tap_last_accept[2])
        fail($sformatf("admission order (Mark path): with tap 3 leading, beats presented together on taps 0 and 2 were accepted at edges %0d and %0d, not tap 0 first, so the pointer moved with the grant of tap 1",
                       tap_last_accept[0], tap_last_accept[2]));
      drain(8);

      // One departing post keeps bank 7 from the grants for fewer cycles than make a tap urgent,
      // so two beats for it on taps 2 and 3 are granted in round-robin order, tap 2 first
      for (int offset = 0; offset < 4; offset++) begin
        ring_out_ready_mode = 0;
        post(4, page_address(7, 240 + offset, 4));
        post(6, page_address(2, 240 + offset, 6));
        while (posts_waiting.size() < 2)
          @(posedge clk_core);
        present_alone(3, '{addr: page_address(1, 244 + offset, 3), len: 13'd1, func: 4'd4, tag: 0});
        wait_cycles(4);
        #(0.1 * period_ns);
        presented = cycle + 1;
        fork
          present_together(2, '{addr: page_address(7, 248 + offset, 2), len: 13'd1, func: 4'd5, tag: 0},
                           3, '{addr: page_address(7, 252 + offset, 3), len: 13'd1, func: 4'd5, tag: 0});
          begin
            wait_cycles(offset);
            #(0.1 * period_ns);
            ring_out_ready_mode = 1;
          end
        join
        if (tap_last_accept[2] >= tap_last_accept[3])
          fail($sformatf("admission order (Mark path): beats for bank 7 presented together at edge %0d on taps 2 and 3 after a lone beat on tap 3, with one post leaving, were accepted at edges %0d and %0d, not tap 2 first",
                         presented, tap_last_accept[2], tap_last_accept[3]));
        drain(8);
      end
    endtask

    // A post is accepted only once the stream marks have reached their banks, so the bank has
    // written them all and accounts no work by the end of the quiet time
    static task automatic admit_after_busy(input int bank, input int quiet);
      int tap = bank % 4;
      int presented;
      int latency;

      // Write the bank from one tap at half rate, in four bursts that each move the arrivals by
      // one cycle against the bank's two-cycle slots
      for (int burst = 0; burst < 4; burst++) begin
        for (int beat = 0; beat < 16; beat++) begin
          send_write(tap, 0, page_address(bank, 64 * tap + 16 * burst + beat, (5 * beat + burst) % 64), 1);
          wait_cycles(2);
        end
        wait_cycles(1);
      end
      wait_taps_idle();

      // Hold a post of function 12, then present one beat of it for the quiet bank
      ring_out_ready_mode = 0;
      post(12, page_address((bank + 4) % 8, 200, bank));
      while (posts_waiting.size() == 0)
        @(posedge clk_core);
      wait_cycles(quiet);
      presented = cycle + 1;
      inject_beat[tap] = '{addr: page_address(bank, 210, bank), len: 13'd1, func: 4'd12, tag: 0};
      inject_pending[tap] = 1'b1;
      while (inject_pending[tap] || tap_busy[tap])
        @(posedge clk_core);
      latency = tap_last_accept[tap] - presented;
      if (latency > admit_latency_max)
        admit_latency_max = latency;
      if (latency > ADMIT_IDLE)
        fail($sformatf("quiet admission (Mark path): lone beat for bank %0d presented on tap %0d at edge %0d was accepted %0d edges later, after a quiet bank",
                       bank, tap, presented, latency));
      ring_out_ready_mode = 1;
      drain(8);
    endtask

    // Single-page writes of functions 2 and 3 on every tap, and of function 0 when asked. The
    // pages of function 0 stay clear of bitmap words 0 and 1, which hold the own pages of the case.
    static task automatic own_page_load(input bit with_own);
      int func;
      while (own_load_on) begin
        for (int tap = 0; tap < 4; tap++)
          while (tap_queue[tap].size() < 2) begin
            func = (with_own && below(3) == 0) ? 0 : 2 + below(2);
            if (func == 0)
              send_write(tap, 0, ((64'h1080 + 64'(below(3968))) << 12) | 64'(below(4096)), 1);
            else
              send_write(tap, func, ((64'd4096 + 64'(below(BITMAP_BITS - 4096))) << 12) | 64'(below(4096)), 1);
          end
        @(posedge clk_core);
      end
    endtask

    // Keep ring_out_ready low until ring_in_ready rises for the post after the first, and raise
    // it for the edge that accepts that post, so that the first post leaves there. The first post
    // already waits in the ring output register, so the ring input is not held for it.
    static task automatic release_at_next_accept();
      int waited = 0;
      while (posts_waiting.size() == 0 && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      while (waited < 2000) begin
        @(posedge clk_core);
        #(0.1 * period_ns);
        if (ring_in_valid && ring_in_ready)
          break;
        waited++;
      end
      ring_out_ready_mode = 1;
    endtask

    // Post A of function 0 (own page bit 5, bank 0, word 0) leaves on ring_out at edge L while a
    // second post waits: B of function 0 (bit 100) in even variants, a post of function 1 in odd
    // ones. Variants 2 and 3 load every tap. The load of variant 3 has no marks of function 0.
    // In variants 0 to 3 A waits in the ring output register with ring_out_ready low until the
    // edge that accepts the second post, and leaves there. In variant 4 eight earlier marks in
    // bank 2 hold A, so that B is accepted before L. In variant 5 eight marks of function 1 hold
    // a post of function 1 that is accepted before A and leaves after it. A's own-page mark must
    // be written by L + 8, and B must leave by the Pass time table's figure.
    static task automatic own_page_while_waiting(input int variant);
      int history_start = history_func.size();
      int first_id = mark_bit.size();
      int second_func = variant % 2;
      bit held = variant >= 4;
      int own_id = -1;
      int first_accept = -1;
      int first_leave = -1;
      int second_accept = -1;
      int second_leave = -1;
      int latest;
      int limit;
      int waited = 0;
      bit unsure = 1'b0;
      note($sformatf("own page case %0d: post of function 0 leaves while a post of function %0d waits%0s", variant, second_func,
                     (variant == 5) ? ", the other post accepted first and held by earlier marks" :
                     (variant == 4) ? ", A held by earlier marks" :
                     (variant >= 2) ? ", taps loaded, A released as the other post is accepted" :
                     ", taps idle, A released as the other post is accepted"));

      // Clear the words of both own pages, and of the earlier marks, so that each mark is timed
      // by its own write
      harvest(0, held ? 64 : 2);
      if (held) begin
        for (int tap = 0; tap < 4; tap++)
          for (int beat = 0; beat < 2; beat++)
            send_write(tap, second_func, ((second_func == 0) ? 64'h1000000 : 64'd0) + page_address(2, 2 * tap + beat, 8 * tap + beat), 1);
        wait_cycles(2);
      end
      if (variant == 2 || variant == 3) begin
        own_load_on = 1'b1;
        fork
          own_page_load(variant == 2);
        join_none
        wait_cycles(40);
      end
      if (!held)
        ring_out_ready_mode = 0;
      if (variant == 5)
        post(1, page_address(3, 40 + variant, 7));
      post(0, 64'h1005000);
      if (variant != 5)
        post(second_func, (second_func == 0) ? 64'h1064000 : page_address(3, 40 + variant, 7));
      if (!held)
        release_at_next_accept();
      while (history_func.size() < history_start + 2) begin
        @(posedge clk_core);
        if (++waited == 2000) begin
          fail($sformatf("own page case %0d: the two posts did not leave", variant));
          break;
        end
      end
      own_load_on = 1'b0;
      drain();

      // The two posts, first of function 0 and then the other
      for (int entry = history_start; entry < history_func.size(); entry++)
        if (history_func[entry] == 0 && first_leave < 0) begin
          first_accept = history_accept[entry];
          first_leave = history_leave[entry];
        end
        else if (history_func[entry] == second_func) begin
          second_accept = history_accept[entry];
          second_leave = history_leave[entry];
        end
      for (int id = first_id; id < mark_bit.size(); id++)
        if (mark_own[id] && mark_func[id] == 0 && mark_bit[id] == 5 && mark_accept[id] == first_leave)
          own_id = id;
      if (first_leave < 0 || second_leave < 0 || own_id < 0) begin
        fail($sformatf("own page case %0d: posts or the own-page mark are missing", variant));
        return;
      end
      note($sformatf("own page case %0d: A accepted at edge %0d and left at L = %0d, its own-page mark written at L + %0d; second post accepted at edge %0d, left at edge %0d",
                     variant, first_accept, first_leave, mark_commit[own_id] - first_leave, second_accept, second_leave));
      if (second_accept > first_leave || second_leave <= first_leave)
        fail($sformatf("own page case %0d: the second post waited from edge %0d to %0d, not at L = %0d, so the case tests nothing",
                       variant, second_accept, second_leave, first_leave));
      if (held && second_accept >= first_leave)
        fail($sformatf("own page case %0d: A accepted at edge %0d left at L = %0d and the second post was accepted at edge %0d, not before L, so the case does not test a post that waits before L",
                       variant, first_accept, first_leave, second_accept));
      if (mark_optional[own_id] || mark_untimed[own_id] || !mark_bounded[own_id])
        fail($sformatf("own page case %0d: A's own-page mark was not held to the mark bound", variant));
      if (mark_commit[own_id] < 0 || mark_commit[own_id] > first_leave + MARK_BOUND)
        fail($sformatf("own page (Ring posts): own-page mark of the post that left at edge %0d, while a post of function %0d waited, was written at edge %0d, later than L + %0d",
                       first_leave, second_func, mark_commit[own_id], MARK_BOUND));
      if (second_func != 0)
        return;

      // Marks that count for C: those of function 0 accepted up to L + 1 and still uncommitted
      // at B's acceptance or accepted after it, and A's own-page mark
      latest = -1;
      for (int id = first_id; id < mark_bit.size(); id++) begin
        if (mark_func[id] != 0 || mark_accept[id] > first_leave + 1 || (mark_own[id] && id != own_id))
          continue;
        if (mark_commit[id] <= second_accept && mark_accept[id] <= second_accept)
          continue;
        if (mark_optional[id] || mark_untimed[id])
          unsure = 1'b1;
        if (mark_commit[id] > latest)
          latest = mark_commit[id];
      end
      // B accepted at L has no earlier post of its function waiting (the table's first row)
      limit = (second_accept >= first_leave) ? second_accept + 4 : first_leave + 5;
      if (latest + 4 > limit)
        limit = latest + 4;
      if (unsure)
        note($sformatf("own page case %0d: a mark that counts for C has an unknown commit edge, so B's pass time is not judged", variant));
      else if (second_leave > limit)
        fail($sformatf("own page (Ring posts, Pass time): post of function 0 accepted at edge %0d after A, which left at L = %0d, left at edge %0d, after the later of %0s and C + 4 (C = %0d)",
                       second_accept, first_leave, second_leave, (second_accept >= first_leave) ? "P + 4" : "L + 5", latest));
    endtask

    // A post of the function waits in the ring output register with ring_out_ready low, its own
    // page outside the window, and the next post of the function is accepted at the edge at which
    // it leaves. Nothing is pending for the next post, so it must leave by P + 4.
    static task automatic post_at_leave(input int func);
      int history_start = history_func.size();
      int first_leave = -1;
      int second_accept = -1;
      int second_leave = -1;
      int waited = 0;
      ring_out_ready_mode = 0;
      post(func, 64'(BITMAP_BITS + 64 * func) << 12);
      post(func, page_address(func % 8, 230, func));
      release_at_next_accept();
      while (history_func.size() < history_start + 2 && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      drain(8);
      if (history_func.size() < history_start + 2) begin
        fail($sformatf("post at leave, function %0d: the two posts did not leave", func));
        return;
      end
      first_leave = history_leave[history_start];
      second_accept = history_accept[history_start + 1];
      second_leave = history_leave[history_start + 1];
      note($sformatf("post at leave, function %0d: first post left at L = %0d with its own page dropped, next post accepted at edge %0d, left at edge %0d",
                     func, first_leave, second_accept, second_leave));
      if (second_accept != first_leave)
        fail($sformatf("post at leave, function %0d: the next post was accepted at edge %0d, not at L = %0d, so the case tests nothing",
                       func, second_accept, first_leave));
      else if (second_leave > second_accept + POST_PASS_BOUND)
        fail($sformatf("pass time (Ring posts, Pass time): post of function %0d with nothing pending accepted at edge %0d, where the previous post of its function left, left at edge %0d, after P + 4",
                       func, second_accept, second_leave));
    endtask

    // Posts of functions 4 and 5 with nothing pending wait with ring_out_ready low, the first in
    // the ring output register and the second ready behind it. A post of function 6 is first
    // presented at the edge at which ring_out_ready rises and takes the first post. The second
    // post is ready to leave and not yet presented, so the post of function 6 may be accepted
    // only from the edge that presents it.
    static task automatic ring_input_hold();
      int history_start = history_func.size();
      int waited = 0;
      int second_leave = -1;
      int third_accept = -1;
      note("a post presented as ring_out_ready rises, while a ready post waits behind the one on ring_out");
      ring_out_ready_mode = 0;
      post(4, page_address(1, 232, 4));
      post(5, page_address(2, 232, 5));
      while (posts_waiting.size() < 2 && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
      wait_cycles(8);

      // Release ring_out and present the third post for the same edge
      #(0.1 * period_ns);
      ring_out_ready_mode = 1;
      post(6, page_address(3, 232, 6));
      drain(8);
      for (int entry = history_start; entry < history_func.size(); entry++) begin
        if (history_func[entry] == 5)
          second_leave = history_leave[entry];
        if (history_func[entry] == 6)
          third_accept = history_accept[entry];
      end
      note($sformatf("ring input hold: second post left at edge %0d, post of function 6 accepted at edge %0d", second_leave, third_accept));
      if (second_leave < 0 || third_accept < 0)
        fail("ring input hold: the posts did not leave");
      else if (third_accept < second_leave)
        fail($sformatf("ring input hold (Ring posts): post of function 6 accepted at edge %0d while the post of function 5, ready since before ring_out_ready rose, waited to be presented until edge %0d",
                       third_accept, second_leave));
    endtask

    // Posts of other functions with nothing pending are presented back to back while post A of
    // function 13 waits for eight earlier marks in bank 2. Once A is ready no post is accepted,
    // so A must leave by the later of P + 4 and C + 4 plus the PASS_MOVES edges that the posts
    // beside it may cost.
    static task automatic ready_post_beside_fresh_posts();
      int first_id = mark_bit.size();
      int history_start = history_func.size();
      int fresh = 0;
      int fresh_accepted = 0;
      int fresh_ahead = 0;
      int post_accept = -1;
      int post_leave = -1;
      int latest = -1;
      int figure;
      int waited = 0;
      note("a post held by earlier marks while posts of other functions with nothing pending are presented back to back");
      harvest(120 * 8, 32 * 8);
      for (int tap = 0; tap < 4; tap++)
        for (int beat = 0; beat < 2; beat++)
          send_write(tap, 13, page_address(2, 120 + 2 * tap + beat, 8 * tap + beat), 1);
      wait_cycles(2);
      post(13, page_address(6, 130, 13));

      // Keep a post of another function presented until A leaves, or for 400 edges
      while (!left_since(history_start, 13) && waited < 3000) begin
        if (ring_queue.size() == 0 && waited < 400) begin
          post(fresh % 13, page_address(3 + fresh % 5, 140 + fresh / 5 % 12, fresh % 64));
          fresh++;
        end
        @(posedge clk_core);
        waited++;
      end
      drain();

      // A and the posts of other functions accepted while it waited
      for (int entry = history_start; entry < history_func.size(); entry++)
        if (history_func[entry] == 13) begin
          post_accept = history_accept[entry];
          post_leave = history_leave[entry];
        end
      if (post_leave < 0) begin
        fail("ready post beside fresh posts: post A of function 13 did not leave");
        return;
      end
      for (int entry = history_start; entry < history_func.size(); entry++)
        if (history_func[entry] != 13 && history_accept[entry] > post_accept && history_accept[entry] < post_leave) begin
          fresh_accepted++;
          if (history_leave[entry] < post_leave)
            fresh_ahead++;
        end
      for (int id = first_id; id < mark_bit.size(); id++)
        if (mark_func[id] == 13 && !mark_own[id] && mark_accept[id] <= post_accept && mark_commit[id] > latest)
          latest = mark_commit[id];
      figure = ((latest > post_accept) ? latest : post_accept) + POST_PASS_BOUND;
      note($sformatf("ready post beside fresh posts: A accepted at edge %0d, last earlier mark committed at C = %0d, left at edge %0d, %0d edges after the later of P + 4 and C + 4; %0d posts of other functions accepted while A waited, %0d of them left ahead of it",
                     post_accept, latest, post_leave, post_leave - figure, fresh_accepted, fresh_ahead));
      if (latest <= post_accept)
        fail("ready post beside fresh posts: no earlier mark of A was pending at its acceptance, so the case tests nothing");
      if (fresh_accepted == 0)
        fail("ready post beside fresh posts: no post of another function was accepted while A waited, so the case tests nothing");
      if (post_leave > figure + PASS_MOVES)
        fail($sformatf("pass time (Ring posts, Pass time): post of function 13 accepted at edge %0d, its last earlier mark committed at edge %0d, left at edge %0d beside posts of other functions, more than %0d edges after the later of P + 4 and C + 4",
                       post_accept, latest, post_leave, PASS_MOVES));
    endtask

    // Four taps present single-page writes of random functions with no gap, and ring_in presents
    // a new post as soon as the last is taken, so the taps stay in admission mode
    static task automatic stress_feeder();
      int func;
      while (stress_on) begin
        for (int tap = 0; tap < 4; tap++)
          while (tap_queue[tap].size() < 2) begin
            func = below(16);
            send_write(tap, func, ((64'h10000 * 64'(func) + 64'(below(4096))) << 12) | 64'(below(4096)), 1);
          end
        if (ring_queue.size() == 0) begin
          func = below(16);
          post(func, ((64'h10000 * 64'(func) + 64'(below(4096))) << 12) | 64'(below(4096)));
        end
        @(posedge clk_core);
      end
    endtask

    // Every beat's wait while a post waits is bounded, and no tap is starved of its share
    static task automatic admission_stress(input int edges);
      int beats [4];
      int busiest = 0;
      int fewest;
      int posts_before = post_total;
      note($sformatf("admission under continuous posts for %0d edges: every function on every tap, a new post as soon as the last is taken", edges));
      for (int func = 0; func < 16; func++)
        set_window(func, 52'h10000 * func, 4096, 4096 * func);
      for (int tap = 0; tap < 4; tap++) begin
        admit_wait_worst[tap] = -1;
        admit_mode_worst[tap] = -1;
        admit_beats[tap] = 0;
      end
      admit_watch = 1'b1;
      stress_on = 1'b1;
      fork
        stress_feeder();
      join_none
      wait_cycles(edges);
      stress_on = 1'b0;

      // Beats taken over the phase
      for (int tap = 0; tap < 4; tap++)
        beats[tap] = admit_beats[tap];
      drain();
      admit_watch = 1'b0;
      note($sformatf("admission stress: %0d posts; beats taken by taps 0 to 3: %0d, %0d, %0d, %0d",
                     post_total - posts_before, beats[0], beats[1], beats[2], beats[3]));
      note($sformatf("admission stress: worst wait while a post waits, taps 0 to 3: %0d, %0d, %0d, %0d edges (bound %0d)",
                     admit_wait_worst[0], admit_wait_worst[1], admit_wait_worst[2], admit_wait_worst[3], ADMIT_WAIT_MAX));
      note($sformatf("admission stress: worst wait from the first edge of admission mode, taps 0 to 3: %0d, %0d, %0d, %0d edges (bound %0d)",
                     admit_mode_worst[0], admit_mode_worst[1], admit_mode_worst[2], admit_mode_worst[3], ADMIT_MODE_WAIT_MAX));
      for (int tap = 0; tap < 4; tap++)
        if (beats[tap] > busiest)
          busiest = beats[tap];
      fewest = busiest;
      for (int tap = 0; tap < 4; tap++)
        if (beats[tap] < fewest)
          fewest = beats[tap];
      if (2 * fewest < busiest)
        fail($sformatf("admission share (Write taps): under continuous posts one tap took %0d beats and the busiest %0d, fewer than half",
                       fewest, busiest));
    endtask

    static task automatic test_post_bound();
      int first_leave;
      int own_commit;
      int own_id;
      int case_ids [$];
      int latency;
      int latency_max;
      int id;
      int post_accept;
      int post_leave;
      int pending_at_post;
      int history_start;
      bit waiting;
      logic [31:0] config_value;
      note("post_bound: admission, commit bound, post order and pass time");
      full_windows(0, 15);

      // Posts with nothing pending
      for (int number = 0; number < 12; number++) begin
        post(number % 16, page_address(number % 8, 200 + number, number));
        drain(8);
      end

      // A post with nothing pending passes a post that waits for a full bank
      for (int tap = 0; tap < 4; tap++)
        for (int beat = 0; beat < 4; beat++)
          send_write(tap, 1, page_address(2, tap * 4 + beat, beat), 1);
      wait_cycles(1);
      post(1, page_address(3, 30, 1));
      post(2, page_address(4, 31, 2));
      drain(8);

      // Four taps send one function's marks to one bank while its post waits, bank by bank
      for (int bank = 0; bank < 8; bank++)
        one_bank_under_post(bank);
      note($sformatf("%0d marks accepted in admission mode so far, longest commit %0d cycles", bounded_total, commit_latency_max));

      grant_pairs();
      admission_order();

      // Lone beats for a bank that was busy a few cycles earlier
      note("lone beats admitted to each bank shortly after stream traffic to it");
      reg_read(REG_CONFIG, config_value);
      for (int bank = 0; bank < 8; bank++)
        admit_after_busy(bank, 2 * (int'(config_value[3:0]) + 2));
      note($sformatf("lone beats after a busy bank: longest admission %0d edges", admit_latency_max));

      // Two posts of one function under continuous marks
      note("two back-to-back posts of one function under continuous marks");
      feeder_funcs = 1;
      feeder_on = 1'b1;
      fork
        feeder();
      join_none
      for (int round = 0; round < 8; round++) begin
        wait_cycles(20 + below(30));
        post(0, page_address(round % 8, 100 + round, round));
        post(0, page_address((round + 3) % 8, 100 + round, round + 1));
        if (round % 2 == 1)
          post(5, page_address(1, 120 + round, 0));
      end
      wait_cycles(200);
      feeder_on = 1'b0;
      drain();

      // One post of each function alone, and then four back to back, under marks of its
      // function before and after them, so that each post leaves by the later of P + 4 and
      // C + 4, or of L + 5 and C + 4 behind an earlier post (pass time rule). The four posts
      // take every post slot in turn.
      note("a lone post, and four posts back to back, of each function under marks of its function");
      harvest(1536, 512);
      lone_next = 0;
      for (int func = 0; func < 16; func++)
        for (int count = 1; count <= 4; count += 3) begin
          int posts_before = post_total;
          int waited = 0;
          lone_on = 1'b1;
          fork
            lone_feeder(func);
          join_none
          wait_cycles(12);
          for (int number = 0; number < count; number++)
            post(func, page_address(func % 8, 100 + number, func));
          while (post_total < posts_before + count && waited < 300) begin
            @(posedge clk_core);
            waited++;
          end
          wait_cycles(20);
          lone_on = 1'b0;
          drain(4);
        end
      note($sformatf("lone posts: %0d judged so far, longest %0d cycles after the later of P and C; posts behind their function's post: %0d judged, longest %0d cycles after the later of L + 5 and C + 4",
                     lone_posts_judged, lone_pass_max, behind_posts_judged, behind_pass_max));

      // Case C1: the own page of a waiting post is not harvested before the post leaves
      note("C1: own page of a waiting post, a harvest meanwhile, and the next post behind it");
      ring_out_ready_mode = 0;
      post(6, page_address(5, 77, 9));
      post(6, page_address(6, 78, 10));
      while (posts_waiting.size() < 2)
        @(posedge clk_core);
      harvest(77 * 8 + 5 - 3, 8);
      ring_out_ready_mode = 1;
      while (last_leave[6] < 0 || posts_waiting.size() > 0)
        @(posedge clk_core);
      drain();
      own_id = -1;
      foreach (mark_bit[id])
        if (mark_own[id] && mark_bit[id] == (77 * 512 + 5 * 64 + 9))
          own_id = id;
      if (own_id < 0)
        fail("C1: no own-page mark was issued for the first post");
      else begin
        first_leave = mark_accept[own_id];
        own_commit = mark_commit[own_id];
        note($sformatf("C1: first post left at edge %0d, its page mark committed at edge %0d, second post left at edge %0d",
                       first_leave, own_commit, last_leave[6]));
        if (own_commit < 0 || last_leave[6] < own_commit)
          fail("C1: the second post left before the first post's page mark was committed");
      end
      harvest(77 * 8 + 5, 1);

      // Case C2: a stream-mode mark pending in bank 0 when the post arrives
      note("C2: a pending stream-mode mark, then a post and admitted marks to the same bank");
      for (int tap = 0; tap < 4; tap++)
        for (int beat = 0; beat < 3; beat++)
          send_write(tap, 8, page_address(0, 150 + tap * 3 + beat, 1), 1);
      send_write(0, 7, page_address(0, 10, 33), 1);
      wait_cycles(2);
      post(7, page_address(2, 11, 4));
      reg_write(REG_HARV_BASE, 32'(200 * 8));
      reg_write(REG_HARV_COUNT, 32'd400);
      fork
        harvest_go();
      join_none
      for (int beat = 0; beat < 20; beat++)
        for (int tap = 0; tap < 4; tap++)
          send_write(tap, 7, page_address(0, 12 + (beat * 4 + tap) % 60, beat % 64), 1);
      wait_taps_idle();
      harvest_wait();
      drain();

      // Case C3: four marks of the post's function accepted in the first cycle of admission mode.
      // Their readies were raised before the post was presented, so the interface gives them no
      // bound. The latencies are printed, and the post must still wait for them.
      note("C3: marks of the post's function right after the post is presented");
      for (int tap = 0; tap < 4; tap++)
        for (int beat = 0; beat < 40; beat++)
          send_write(tap, 9, page_address(3, 50, (beat * 4 + tap) % 64), 1);
      wait_cycles(20);
      @(posedge clk_core);
      #(0.1 * period_ns);
      post(10, page_address(6, 90, 5));
      @(posedge clk_core);
      #(0.1 * period_ns);
      for (int tap = 0; tap < 4; tap++) begin
        inject_beat[tap] = '{addr: page_address(5, 20 + tap * 7, tap), len: 13'd1, func: 4'd10, tag: 1000 + tap};
        inject_pending[tap] = 1'b1;
      end
      wait_taps_idle();
      drain();
      post_accept = last_post_accept[10];
      post_leave = last_leave[10];
      case_ids = tagged_marks(1000);
      if (case_ids.size() != 4)
        fail($sformatf("C3: %0d of the four marks were accepted", case_ids.size()));
      latency_max = -1;
      foreach (case_ids[slot]) begin
        id = case_ids[slot];
        latency = mark_commit[id] - mark_accept[id];
        if (latency > latency_max)
          latency_max = latency;
        note($sformatf("C3: mark of tap %0d accepted at edge %0d, committed %0d cycles later; post accepted at edge %0d, left at edge %0d",
                       mark_tag[id] - 1000, mark_accept[id], latency, post_accept, post_leave));
        if (mark_accept[id] >= post_accept && !mark_bounded[id])
          fail("C3: a mark accepted once the post waited was not held to the 8-cycle bound");
        if (mark_commit[id] < 0 || post_leave < mark_commit[id])
          fail("C3: the post left before a mark of its function accepted ahead of it was committed");
      end
      note($sformatf("C3: longest commit %0d cycles for marks accepted before the post, which the interface does not bound", latency_max));

      // Case C4: posts of function 11 wait on earlier marks in bank 5 and on each other's own-page
      // marks, with ring_out_ready high, and four taps then present marks of function 11 for four
      // words of that bank
      note("C4: four taps send marks of one function to one bank while its posts wait on earlier marks");
      history_start = history_func.size();
      for (int tap = 0; tap < 4; tap++)
        for (int beat = 0; beat < 2; beat++)
          send_write(tap, 11, page_address(5, 60 + tap * 2 + beat, tap + 8 * beat), 1);
      wait_cycles(2);
      for (int number = 0; number < 3; number++)
        post(11, page_address(1 + number, 70, 3));
      while (last_post_accept[11] < 0 || posts_waiting.size() == 0)
        @(posedge clk_core);
      post_accept = last_post_accept[11];
      #(0.1 * period_ns);
      for (int tap = 0; tap < 4; tap++) begin
        inject_beat[tap] = '{addr: page_address(5, 80 + tap, 40 + tap), len: 13'd1, func: 4'd11, tag: 1100 + tap};
        inject_pending[tap] = 1'b1;
      end
      wait_taps_idle();
      drain();
      pending_at_post = 0;
      foreach (mark_func[id])
        if (mark_func[id] == 11 && !mark_optional[id] && mark_accept[id] <= post_accept && mark_commit[id] > post_accept)
          pending_at_post++;
      for (int entry = history_start; entry < history_func.size(); entry++)
        if (history_func[entry] == 11)
          note($sformatf("C4: post of function 11 accepted at edge %0d, left at edge %0d", history_accept[entry], history_leave[entry]));
      note($sformatf("C4: %0d earlier marks were pending when the first post was accepted at edge %0d", pending_at_post, post_accept));
      if (pending_at_post == 0)
        fail("C4: no earlier mark was pending when the first post was accepted, so the case did not test a waiting post");
      case_ids = tagged_marks(1100);
      if (case_ids.size() != 4)
        fail($sformatf("C4: %0d of the four marks were accepted", case_ids.size()));
      foreach (case_ids[slot]) begin
        id = case_ids[slot];
        latency = mark_commit[id] - mark_accept[id];
        waiting = 1'b0;
        for (int entry = history_start; entry < history_func.size(); entry++)
          if (history_func[entry] == 11 && history_accept[entry] <= mark_accept[id] && mark_accept[id] < history_leave[entry])
            waiting = 1'b1;
        note($sformatf("C4: mark of tap %0d accepted at edge %0d, committed %0d cycles later", mark_tag[id] - 1100, mark_accept[id], latency));
        if (!waiting)
          fail($sformatf("C4: mark of tap %0d was accepted at edge %0d, when no post of its function waited", mark_tag[id] - 1100, mark_accept[id]));
        else if (!mark_bounded[id])
          fail("C4: a mark accepted while a post waited was not held to the 8-cycle bound");
      end

      // A post of function 11 accepted while stream marks of its function fill one bank's
      // buffer, twice for each bank so that the marks carry either epoch. At a depth of 2 these
      // marks are written by P + 4, and at larger depths the post must wait for the bank's own
      // report of them.
      note("posts accepted behind stream marks that fill each bank's buffer");
      for (int bank = 0; bank < 8; bank++)
        for (int round = 0; round < 2; round++) begin
          for (int tap = 0; tap < 4; tap++)
            for (int beat = 0; beat < 4; beat++)
              send_write(tap, 11, page_address(bank, 160 + 16 * round + 4 * tap + beat, 8 * tap + beat), 1);
          wait_cycles(2);
          post(11, page_address((bank + 4) % 8, 200 + round, bank));
          drain(8);
        end

      // A post accepted at the edge at which the previous post of its function leaves, and a
      // ready post beside posts that keep coming
      note("a post accepted where the previous post of its function leaves, its own page dropped");
      for (int func = 3; func < 16; func += 4)
        post_at_leave(func);
      ring_input_hold();
      ready_post_beside_fresh_posts();

      // Own-page marks issued while another post waits, with window 0 at pages 0x1000 to 0x1FFF
      set_window(0, 52'h1000, 4096, 0);
      for (int variant = 0; variant < 6; variant++)
        own_page_while_waiting(variant);

      admission_stress(3000);

      final_check();
      note($sformatf("%0d marks accepted while a post waited, %0d posts measured with nothing pending", bounded_total, post_pass_measured));
      $display("FIGURE mark_commit_cycles_max %0d", commit_latency_max);
      $display("FIGURE post_pass_cycles_max %0d", post_pass_max);
    endtask

    static task automatic test_merge();
      note("merge: back-to-back marks to one word from one tap and from four");
      full_windows(0, 0);
      bubble_count_on = 1'b1;
      for (int tap = 0; tap < 4; tap++)
        bubble_started[tap] = 1'b0;

      // One tap, one word
      for (int beat = 0; beat < 64; beat++)
        send_write(0, 0, (64'd300 << 18) | (64'(beat) << 12), 1);
      wait_taps_idle();
      note($sformatf("one tap, 64 marks to one word: %0d bubbles", bubbles));

      // A 128 KB transfer as 32 single-page writes over four taps
      for (int word = 0; word < 8; word++)
        for (int page = 0; page < 32; page++)
          send_write(page % 4, 0, (64'(400 + word * 9) << 18) | (64'(page + (word % 2) * 32) << 12), 1);
      wait_taps_idle();
      note($sformatf("four taps, 128 KB transfers: %0d bubbles", bubbles));

      // Four taps, one bit
      for (int beat = 0; beat < 48; beat++)
        for (int tap = 0; tap < 4; tap++)
          send_write(tap, 0, (64'd777 << 18) | (64'd5 << 12), 1);
      wait_taps_idle();
      bubble_count_on = 1'b0;
      note($sformatf("four taps, 48 marks each to one bit: %0d bubbles", bubbles));
      if (bubbles > 0)
        fail($sformatf("merge (Write taps): wtap_ready fell %0d times under back-to-back writes to one word in stream mode", bubbles));

      // Four taps, distinct words of one bank, bank by bank
      for (int bank = 0; bank < 8; bank++)
        share_one_bank(bank);

      // Four taps, two-page writes that span the last page of a word in bank b and the first of
      // the next word, so that the second insert of a lane often waits for its own grant
      note("four taps, two-page writes across each pair of neighbouring banks");
      for (int bank = 0; bank < 8; bank++)
        for (int beat = 0; beat < 8; beat++)
          for (int tap = 0; tap < 4; tap++)
            send_write(tap, 0, page_address(bank, 180 + 8 * tap + beat, 63) + 64'd2048, 4096);
      wait_taps_idle();

      // Four taps, three words of one bank in random order, so that inserts merge into entries
      // that wait in the bank's buffer, bank by bank
      note("four taps, three words of each bank in random order");
      for (int bank = 0; bank < 8; bank++)
        for (int beat = 0; beat < 24; beat++)
          for (int tap = 0; tap < 4; tap++)
            send_write(tap, 0, page_address(bank, 120 + below(3), below(64)), 1);
      wait_taps_idle();

      // Two taps at a time present two-page writes that cross from bank 7 to bank 0 at
      // neighbouring words, so that the second word of one is the first of the other. A lone
      // beat of the first tap to bank 0 moves that bank's pointer past it, so the second tap is
      // granted bank 0 first.
      note("pairs of taps, two-page writes from bank 7 to bank 0 on neighbouring words");
      for (int first = 0; first < 4; first++)
        for (int second = 0; second < 4; second++)
          if (second != first) begin
            int word = 140 + 3 * (4 * first + second);
            present_alone(first, '{addr: page_address(0, 139, 4 * first + second), len: 13'd1, func: 4'd0, tag: 0});
            wait_cycles(8);
            present_together(first, '{addr: page_address(7, word, 63) + 64'd2048, len: 13'd4096, func: 4'd0, tag: 0},
                             second, '{addr: page_address(7, word + 1, 63) + 64'd2048, len: 13'd4096, func: 4'd0, tag: 0});
            wait_cycles(8);
          end

      // One mark to each quiet bank, on a cleared word
      note("one mark to each quiet bank");
      drain(8);
      harvest(130 * 8, 8);
      for (int bank = 0; bank < 8; bank++) begin
        int_queue_t ids;
        int latency;
        wait_cycles(12);
        send_write(bank % 4, 0, page_address(bank, 130, 2 * bank + 1), 1, 2000 + 4 * bank);
        drain(8);
        ids = tagged_marks(2000 + 4 * bank);
        latency = (ids.size() == 1) ? mark_commit[ids[0]] - mark_accept[ids[0]] : -1;
        if (latency != UNHINDERED_COMMIT)
          fail($sformatf("unhindered mark (Mark path, Timing of one unhindered mark): a lone mark to quiet bank %0d was written %0d edges after its acceptance, not %0d",
                         bank, latency, UNHINDERED_COMMIT));
      end
      final_check();
      $display("FIGURE merge_bubbles %0d", bubbles);
    endtask

    // Each bank's round-robin arbiter must share the bank between four taps that send marks
    // to distinct words of it. When the first tap has 64 beats accepted, every other tap must
    // have at least 40, which leaves room for the lane FIFOs and the registered readies.
    static task automatic share_one_bank(input int bank);
      int start [4];
      int leader;
      int lowest;
      for (int tap = 0; tap < 4; tap++) begin
        start[tap] = tap_accepted[tap];
        for (int beat = 0; beat < 80; beat++)
          send_write(tap, 0, page_address(bank, tap * 64 + beat % 64, (beat * 5 + tap) % 64), 1);
      end
      leader = 0;
      while (leader < 64) begin
        @(posedge clk_core);
        for (int tap = 0; tap < 4; tap++)
          if (tap_accepted[tap] - start[tap] > leader)
            leader = tap_accepted[tap] - start[tap];
      end
      lowest = leader;
      for (int tap = 0; tap < 4; tap++)
        if (tap_accepted[tap] - start[tap] < lowest)
          lowest = tap_accepted[tap] - start[tap];
      note($sformatf("bank %0d shared by four taps: %0d to %0d beats accepted", bank, lowest, leader));
      if (lowest < 40)
        fail($sformatf("bank share (Mark pipeline and ordering): with four taps sending to distinct words of bank %0d, one tap had %0d beats accepted when another had %0d",
                       bank, lowest, leader));
      wait_taps_idle();
    endtask

    static task automatic test_quiesce();
      note("quiesce: holds, HOLD_ACK, snapshots and stream ownership");
      run_script("quiesce.hex");
      final_check();
    endtask

    static task automatic test_window();
      logic [31:0] value;
      logic [31:0] read_value;
      logic [1:0] resp;
      bit lost;
      int drop_edge;
      int clear_edge;
      int response_edge;
      bit cleared;
      int transition_low;
      int transition_high;
      int first_set [2];
      int last_clear [2];
      int offset;
      string source_name;
      logic [11:0] unlisted [7] = '{12'h00C, 12'h01C, 12'h040, 12'h0FC, 12'h240, 12'h800, 12'hFFC};
      logic [11:0] alias_page [3] = '{12'h300, 12'h500, 12'h900};
      logic [31:0] saved_window [64];
      note("window: windows, drops, overflow flags, counters and register access");
      run_script("window.hex");
      drain();
      check_counters("after the window case");

      // Identification and configuration
      reg_expect(REG_ID, ID_VALUE, '1, "ID");
      reg_expect(REG_ID | 12'h3, ID_VALUE, '1, "ID read with address bits [1:0] set");
      reg_read(REG_CONFIG, value);
      if (value[7:4] != 4'd4 || value[11:8] != 4'd8 || value[20:16] != 5'd16 || value[3:0] < 4'd2 || value[3:0] > 4'd8
          || value[15:12] != 4'd0 || value[31:21] != 11'd0)
        fail($sformatf("CONFIG reads %h", value));
      reg_write(REG_ID, 32'h0);
      reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
      reg_expect(REG_HARV_CTRL, 32'd0, '1, "HARV_CTRL reads 0");
      reg_expect(REG_QUIESCE_CTRL, 32'd0, '1, "QUIESCE_CTRL reads 0");

      // Unlisted addresses
      foreach (unlisted[slot]) begin
        logic [11:0] addr = unlisted[slot];
        axi_read(addr, value, resp, lost);
        if (resp !== RESP_SLVERR || value !== 32'd0)
          fail($sformatf("read of unlisted address %h returned %h with response %b", addr, value, resp));
        axi_write(addr, 32'hFFFF_FFFF, 4'hF, resp, lost);
        if (resp !== RESP_SLVERR)
          fail($sformatf("write to unlisted address %h returned response %b", addr, resp));
      end
      reg_expect(REG_OVERFLOW, 32'd0, 32'hFFFF_0000, "OVERFLOW after writes to unlisted addresses");

      // Unlisted addresses that differ from a window register in one page bit
      note("writes to unlisted aliases of the window registers");
      for (int func = 0; func < 16; func++)
        foreach (alias_page[slot]) begin
          logic [11:0] addr = alias_page[slot] + 12'(16 * func + 4 * ((func + slot) % 4));
          axi_write(addr, 32'hFFFF_FFFF, 4'hF, resp, lost);
          if (resp !== RESP_SLVERR)
            fail($sformatf("write to unlisted address %h returned response %b", addr, resp));
        end
      check_windows("after writes to unlisted aliases");

      // Byte strobes and fields
      set_window(11, 52'h0, 0, 0, 1'b0);
      reg_write(REG_WIN_BASE_LO + 12'hB0, 32'h1122_3344);
      reg_write(REG_WIN_BASE_LO + 12'hB0, 32'hAABB_CCDD, 4'b0101);
      reg_expect(REG_WIN_BASE_LO + 12'hB0, 32'h11BB_33DD, '1, "WIN_BASE_LO with strobes 0101");
      reg_write(REG_WIN_BASE_LO + 12'hB0, 32'h5566_7788, 4'b1000);
      reg_expect(REG_WIN_BASE_LO + 12'hB0, 32'h55BB_33DD, '1, "WIN_BASE_LO with strobe 1000");
      reg_write(REG_WIN_BASE_HI + 12'hB0, 32'hFFFF_FFFF);
      reg_expect(REG_WIN_BASE_HI + 12'hB0, 32'h000F_FFFF, '1, "WIN_BASE_HI field");
      reg_write(REG_WIN_PAGES + 12'hB0, 32'h0002_0000);
      reg_expect(REG_WIN_PAGES + 12'hB0, 32'h0002_0000, '1, "WIN_PAGES of 131072");
      reg_write(REG_WIN_CTRL + 12'hB0, 32'h7FFF_FFFF);
      reg_expect(REG_WIN_CTRL + 12'hB0, 32'h0001_FFFF, '1, "WIN_CTRL fields");
      reg_write(REG_WIN_CTRL + 12'hB0, 32'h8000_0000, 4'b1000);
      reg_expect(REG_WIN_CTRL + 12'hB0, 32'h8001_FFFF, '1, "WIN_CTRL with strobe 1000");
      set_window(11, 52'h0, 0, 0, 1'b0);

      // ENABLE takes only byte 3 and OFFSET only bytes 0 to 2, in every window
      for (int func = 0; func < 16; func++) begin
        logic [11:0] addr = REG_WIN_CTRL + 12'(16 * func);
        logic [31:0] written = mirror_read(addr);
        reg_write(addr, {~written[31], 14'h3FFF, written[16:0]}, 4'b0111);
        reg_expect(addr, written, '1, $sformatf("WIN_CTRL of window %0d with strobes 0111", func));
        reg_write(addr, {written[31], 14'h0, ~written[16:0]}, 4'b1000);
        reg_expect(addr, written, '1, $sformatf("WIN_CTRL of window %0d with strobe 1000", func));
      end

      // A write of one window register leaves the other three alone, in every window. In the
      // first pass ENABLE is 1 and every write has bit 31 clear, in the second the other way
      // round, so that a write that reached ENABLE would change it.
      note("every window register written alone, with ENABLE set and then clear");
      for (int func = 0; func < 16; func++)
        for (int field = 0; field < 4; field++)
          saved_window[4 * func + field] = mirror_read(REG_WIN_BASE_LO + 12'(16 * func + 4 * field));
      for (int pass = 0; pass < 2; pass++) begin
        for (int func = 0; func < 16; func++) begin
          logic [11:0] addr = REG_WIN_BASE_LO + 12'(16 * func);
          logic [31:0] flip = (pass == 0) ? 32'd0 : 32'hFFFF_FFFF;
          reg_write(addr + 12'hC, {pass == 0, 14'd0, 17'(32'h0_1234 ^ flip ^ 32'(func))});
          reg_write(addr, 32'h1234_5678 ^ flip ^ 32'(func));
          reg_write(addr + 12'h4, 32'h0007_6543 ^ flip ^ 32'(func));
          reg_write(addr + 12'h8, 32'h0001_0000 ^ (flip & 32'hFFFF_0000) ^ 32'(func));
        end
        check_windows($sformatf("after each of its registers was written alone (pass %0d)", pass));
      end
      for (int func = 0; func < 16; func++)
        for (int field = 0; field < 4; field++)
          reg_write(REG_WIN_BASE_LO + 12'(16 * func + 4 * field), saved_window[4 * func + field]);
      check_windows("restored");

      // A read and a write that arrive together
      note("a read and a write in the same cycle");
      axi_read_write(REG_WIN_BASE_LO + 12'h70, 32'hCAFE_0001, read_value);
      if (read_value !== mirror_before_together)
        fail($sformatf("read arriving with a write returned %h, expected the old value %h", read_value, mirror_before_together));
      reg_expect(REG_WIN_BASE_LO + 12'h70, 32'hCAFE_0001, '1, "register after the read and write together");
      set_window(7, 52'hABCDE12345, 1, 77777);

      // Overflow flags set against a clear, in both clk_cfg phases. Flag 13 has no window and
      // stays set in odd rounds, so OVERFLOW_ANY must then hold through the clear of flag 12.
      note("overflow set and W1C in both clk_cfg phases");
      set_window(12, 52'h10, 4, 0);
      transition_low = 1000;
      transition_high = -1000;
      for (int delay = 0; delay < 24; delay++) begin
        send_write(0, 12, 64'h4000, 1);
        if (delay % 2 == 1)
          send_write(2, 13, 64'h4000, 1);
        drain(4);
        check_counters($sformatf("W1C race %0d, before", delay));
        fork
          reg_write(REG_OVERFLOW, 32'h1000);
          begin
            wait_cycles(delay);
            #(0.1 * period_ns);
            send_write(1, 12, 64'h4000, 1);
          end
        join
        clear_edge = axi_write_edge;
        response_edge = axi_b_edge;
        drain(4);
        drop_edge = tap_last_accept[1];
        reg_read(REG_OVERFLOW, value);
        cleared = !value[12];
        note($sformatf("drop accepted at edge %0d, W1C accepted at edge %0d, response at edge %0d: flag %0s",
                       drop_edge, clear_edge, response_edge, cleared ? "cleared" : "set"));
        if (value[13] !== (delay % 2 == 1))
          fail($sformatf("W1C race %0d: OVERFLOW reads %h, flag 13 should be %b", delay, value, delay % 2 == 1));
        reg_read(REG_STATUS, read_value);
        if (read_value[STATUS_OVERFLOW_ANY] !== (!cleared || delay % 2 == 1))
          fail($sformatf("W1C race %0d: STATUS reads %h after OVERFLOW read %h", delay, read_value, value));
        if (cleared && drop_edge >= response_edge + 2)
          fail("OVERFLOW lost a drop accepted after the W1C response");
        if (!cleared && drop_edge <= clear_edge - W1C_SETTLE)
          fail("OVERFLOW was not cleared by a W1C accepted after the drop");
        if (cleared && drop_edge - clear_edge > transition_high)
          transition_high = drop_edge - clear_edge;
        if (!cleared && drop_edge - clear_edge < transition_low)
          transition_low = drop_edge - clear_edge;
        reg_write(REG_OVERFLOW, 32'h3000);
        status_expect(32'h0, 32'h400, $sformatf("W1C race %0d, after the clear of both flags", delay));
      end
      if (transition_high >= transition_low)
        fail($sformatf("OVERFLOW outcome is not monotonic in the drop time (cleared up to %0d, set from %0d)", transition_high, transition_low));
      if (transition_low != transition_high + 1)
        fail($sformatf("W1C race did not reach both sides of the edge at which set and clear meet (cleared up to %0d, set from %0d)",
                       transition_high, transition_low));

      // OVERFLOW_ANY is loaded from the flags' next state, so a read of STATUS must first show a
      // drop at the same offset from it as a read of OVERFLOW does
      note("OVERFLOW and STATUS read at each offset from a drop");
      for (int source = 0; source < 2; source++) begin
        source_name = (source == 0) ? "OVERFLOW" : "STATUS.OVERFLOW_ANY";
        first_set[source] = 1000;
        last_clear[source] = -1000;
        for (int delay = 0; delay < 20; delay++) begin
          fork
            begin
              wait_cycles(delay - delay % 2);
              reg_read((source == 0) ? REG_OVERFLOW : REG_STATUS, value);
            end
            begin
              wait_cycles(9 + delay % 2);
              #(0.1 * period_ns);
              send_write(1, 12, 64'h4000, 1);
            end
          join
          drain(4);
          offset = axi_read_edge - tap_last_accept[1];
          if (((source == 0) ? value[12] : value[STATUS_OVERFLOW_ANY]) === 1'b1)
            first_set[source] = (offset < first_set[source]) ? offset : first_set[source];
          else
            last_clear[source] = (offset > last_clear[source]) ? offset : last_clear[source];
          reg_write(REG_OVERFLOW, 32'h1000);
        end
        if (first_set[source] == 1000)
          fail($sformatf("%s never showed a drop in reads up to %0d edges after it", source_name, last_clear[source]));
        else if (last_clear[source] == -1000)
          fail($sformatf("%s showed a drop in every read, from %0d edges after it", source_name, first_set[source]));
        else if (first_set[source] != last_clear[source] + 1)
          fail($sformatf("%s reads show no single edge at which a drop appears (set from %0d edges after it, clear up to %0d)",
                         source_name, first_set[source], last_clear[source]));
        else
          note($sformatf("%s first shows a drop in a read %0d edges after it", source_name, first_set[source]));
      end
      if (first_set[1] != first_set[0])
        fail($sformatf("STATUS.OVERFLOW_ANY and OVERFLOW first show a drop at different edges (%0d and %0d edges after it)",
                       first_set[1], first_set[0]));

      // Counters in both phases, one event a cycle
      for (int beat = 0; beat < 40; beat++)
        send_write(beat % 2, (beat % 3 == 0) ? 12 : 0, (beat % 3 == 0) ? 64'h0 : (64'h100 + 64'(beat)) << 12, 1);
      drain();
      check_counters("one mark or drop a cycle");
      final_check();
    endtask

    // Present a read and a write of one register in the same cycle
    static task automatic axi_read_write(input logic [11:0] addr, input logic [31:0] data, output logic [31:0] read_value);
      bit read_address_done = 1'b0;
      bit write_address_done = 1'b0;
      bit data_done = 1'b0;
      bit response_done = 1'b0;
      bit read_done = 1'b0;
      int waited = 0;
      axi_acquire();
      announce_write(addr, data, 4'hF);
      mirror_before_together = mirror_read(addr);
      drv_axil_arvalid = 1'b1;
      drv_axil_araddr = addr;
      drv_axil_awvalid = 1'b1;
      drv_axil_awaddr = addr;
      drv_axil_wvalid = 1'b1;
      drv_axil_wdata = data;
      drv_axil_wstrb = 4'hF;
      drv_axil_bready = 1'b1;
      drv_axil_rready = 1'b1;
      while (!(response_done && read_done)) begin
        cfg_sample();
        if (drv_axil_arvalid && axil_arready)
          read_address_done = 1'b1;
        if (drv_axil_awvalid && axil_awready)
          write_address_done = 1'b1;
        if (drv_axil_wvalid && axil_wready)
          data_done = 1'b1;
        if (write_address_done && data_done && drv_axil_awvalid | drv_axil_wvalid)
          write_accepted(addr, data, 4'hF, cycle + 1);
        if (axil_bvalid) begin
          response_done = 1'b1;
          if (axil_bresp !== RESP_OKAY)
            fail("write arriving with a read returned an error");
        end
        if (axil_rvalid) begin
          read_done = 1'b1;
          read_value = axil_rdata;
        end
        cfg_drive();
        if (read_address_done)
          drv_axil_arvalid = 1'b0;
        if (write_address_done)
          drv_axil_awvalid = 1'b0;
        if (data_done)
          drv_axil_wvalid = 1'b0;
        if (++waited == 4000) begin
          fail("read and write together did not complete");
          break;
        end
      end
      axi_release();
    endtask

    static task automatic background_posts_and_events();
      int record;
      while (background_on) begin
        if (ring_queue.size() == 0 && !ring_busy && chance(3))
          post(below(4), (64'(below(BITMAP_BITS)) << 12) | 64'(below(4096)));
        if (cev_queue.size() == 0 && !cev_busy) begin
          record = below(1024);
          if (log_model[record][63] && log_model[record][62:59] != 4'd5)
            send_event(event_word(EV_COMPLETE, log_model[record][62:59], log_model[record][58:52], record, 41'(random32())));
          else if (chance(70))
            send_event(event_word(EV_ISSUE, below(5), below(128), record, 41'(random32())));
          else
            send_event(event_word(EV_QUEUE, below(5), below(128), 0, 41'(random32())));
        end
        if (background_harvests && !harvest_active && !harvest_launching && !core_in_reset && cycle > core_quiet_until + 8 &&
            cycle > harvest_end_edge + 16)
          fork
            begin
              harvest_launching = 1'b1;
              harvest_start(0, BITMAP_WORDS);
              harvest_launching = 1'b0;
            end
          join_none
        @(posedge clk_core);
      end
    endtask

    static task automatic background_axi();
      logic [31:0] value;
      logic [31:0] written;
      logic [1:0] resp;
      bit lost;
      bit known;
      bit any;
      int start;
      while (axi_loop_on) begin
        axi_read(REG_ID, value, resp, lost);
        if (!lost && (resp !== RESP_OKAY || value !== ID_VALUE))
          fail($sformatf("ID read %h with response %b during traffic", value, resp));
        written = 32'(below(2048));
        axi_write(REG_HARV_BASE, written, 4'hF, resp, lost);
        axi_read(REG_HARV_BASE, value, resp, lost);
        if (!lost && value !== mirror_read(REG_HARV_BASE))
          fail($sformatf("HARV_BASE reads %h, expected %h", value, mirror_read(REG_HARV_BASE)));
        start = cycle;
        axi_read(REG_STATUS, value, resp, lost);
        if (!lost && core_in_reset && value[STATUS_CORE_RESET] !== 1'b1)
          fail("STATUS.CORE_RESET is not set during the core reset");

        // Skip reads that a core reset may have overtaken
        any = overflow_any(start, known);
        if (!lost && known && !core_in_reset && core_reset_edge < start) begin
          overflow_any_checked++;
          if (value[STATUS_OVERFLOW_ANY] !== any)
            fail($sformatf("STATUS reads %h during traffic, expected OVERFLOW_ANY %b", value, any));
        end
        else if (!lost)
          overflow_any_open++;
      end
    endtask

    static task automatic background_jtag();
      logic [31:0] shifted;
      while (jtag_loop_on) begin
        tap_disturbed = 1'b0;
        check_instruction(IR_IDCODE, "during traffic");
        jtag_dr(32'd0, 32, shifted);
        if (!tap_disturbed && shifted !== IDCODE_VALUE)
          fail($sformatf("IDCODE reads %h during traffic", shifted));
      end
      jtag_loop_running = 1'b0;
    endtask

    static task automatic test_resets();
      logic [31:0] value;
      logic [31:0] shifted;
      logic [3:0] captured;
      bit tdo;
      note("resets: each reset alone in mid-traffic, then an access in the first cycle after it");
      full_windows(0, 3);
      background_on = 1'b1;
      axi_loop_on = 1'b1;
      jtag_loop_on = 1'b1;
      feeder_on = 1'b1;

      // Raise jtag_loop_running here, not in background_jtag. Verilator drops a write that the
      // same task overwrites later with no read of its own in between, though another process
      // reads the flag while the task waits.
      jtag_loop_running = 1'b1;
      fork
        feeder();
        background_posts_and_events();
        background_axi();
        background_jtag();
      join_none
      reg_write(REG_QUIESCE_CTRL, 32'h105);
      wait_cycles(600);

      // Clear the flags, since pages taken while the windows settled may have dropped
      reg_write(REG_OVERFLOW, 32'hFFFF);
      status_expect(32'h0, 32'h400, "STATUS.OVERFLOW_ANY after the flags are cleared in traffic");

      // Raise a flag that the core reset must clear
      send_write(0, 9, 64'h9000, 1);
      while (!overflow_must[9])
        @(posedge clk_core);
      wait_cycles(W1C_SETTLE);
      reg_expect(REG_OVERFLOW, 32'h200, 32'h200, "OVERFLOW before the core reset");
      status_expect(32'h400, 32'h400, "STATUS.OVERFLOW_ANY before the core reset");

      // Core reset alone
      note("rst_core_n asserted in mid-traffic");
      fork
        core_reset(120);
        begin
          wait_cycles(3);
          status_expect(32'h2, 32'h402, "STATUS.CORE_RESET during the core reset");
          reg_expect(REG_MARK_COUNT, 32'h0, '1, "MARK_COUNT during the core reset");
          reg_expect(REG_OVERFLOW, 32'h0, '1, "OVERFLOW during the core reset");
          reg_write(REG_HARV_COUNT, 32'd16);
          harvest_go();
        end
      join
      note("rst_core_n released");
      status_expect(32'h1, 32'h403, "STATUS.INIT after the core reset");
      reg_expect(REG_OVERFLOW, 32'h0, '1, "OVERFLOW after the core reset");
      wait_cycles(INIT_CYCLES + 200);
      wait_hold(5, 1'b0);
      wait_cycles(400);
      reg_write(REG_QUIESCE_CTRL, 32'h105);
      ring_out_ready_mode = 0;
      wait_cycles(200);

      // Configuration reset alone
      note("rst_cfg_n asserted in mid-traffic");
      cfg_reset(11);
      note("rst_cfg_n released");
      wait_cycles(30);
      ring_out_ready_mode = 1;
      wait_cycles(300);
      axi_loop_on = 1'b0;
      while (axi_busy)
        @(posedge clk_core);
      reg_read(REG_OVERFLOW, value);
      if (value[3:0] !== 4'hF)
        fail($sformatf("OVERFLOW is %h after the configuration reset disabled every window", value));
      status_expect(32'h400, 32'h400, "STATUS.OVERFLOW_ANY after the configuration reset");
      full_windows(0, 3);
      reg_write(REG_OVERFLOW, 32'hFFFF);
      status_expect(32'h0, 32'h0, "STATUS.OVERFLOW_ANY after the flags are cleared");
      axi_loop_on = 1'b1;
      fork
        background_axi();
      join_none
      wait_cycles(400);

      // TAP reset alone, during a scan
      note("trst_n asserted during a scan");
      jtag_loop_on = 1'b0;
      while (jtag_loop_running)
        @(posedge clk_core);
      fork
        begin
          check_instruction(IR_IDCODE, "before the TAP reset");
          jtag_dr(32'd0, 32, shifted);
        end
        begin
          wait_cycles(300);
          tap_assert_reset();
          tap_disturbed = 1'b1;
        end
      join
      repeat (3)
        jtag_step(1'b0, 1'b1, tdo);
      tap_release();
      note("trst_n released");
      check_idcode("in the first cycles after the TAP reset");
      check_instruction(IR_BYPASS, "after the TAP reset");
      check_instruction(IR_IDCODE, "after the TAP reset");
      check_idcode("after the TAP reset");
      wait_cycles(300);

      background_on = 1'b0;
      axi_loop_on = 1'b0;
      feeder_on = 1'b0;
      while (axi_busy || harvest_launching)
        @(posedge clk_core);
      harvest_wait();
      drain();
      send_event(event_word(EV_HOLD_ACK, 5, 0, 0, 41'd0));
      wait_snapshot();
      discard_snapshot();
      reg_write(REG_QUIESCE_CTRL, 32'h205);
      wait_hold(5, 1'b0);
      scan_mode_resets();
      reset_pulses();
      final_check();
    endtask

    // Stop both clocks before the next rising edge of clk_core, and start them again
    static task automatic clocks_stop();
      clocks_stopped = 1'b1;
      #(2.0 * period_ns);
    endtask

    static task automatic clocks_start();
      clocks_stopped = 1'b0;
      @(posedge clk_core);
    endtask

    static function automatic string core_outputs(logic [7:0] outputs);
      return $sformatf("wtap_ready %b, ring_in_ready %b, cev_ready %b, ring_out_valid %b, harv_tvalid %b",
                       outputs[7:4], outputs[3], outputs[2], outputs[1], outputs[0]);
    endfunction

    static function automatic string cfg_outputs(logic [4:0] outputs);
      return $sformatf("awready %b, wready %b, arready %b, bvalid %b, rvalid %b",
                       outputs[4], outputs[3], outputs[2], outputs[1], outputs[0]);
    endfunction

    // Present a read of ID or a write of HARV_BASE and return the edge that accepts it, with
    // the port still held. A pulse_after of 0 or more arms a rst_cfg_n pulse from 600 ps to
    // 1,500 ps after the clk_cfg edge that many core cycles after the accepting edge.
    static task automatic axi_request(input bit write, input int pulse_after, output int accept);
      bit address_done = 1'b0;
      bit data_done = 1'b0;
      int waited = 0;
      axi_acquire();
      drv_axil_bready = 1'b1;
      drv_axil_rready = 1'b1;
      if (write) begin
        drv_axil_awvalid = 1'b1;
        drv_axil_awaddr = REG_HARV_BASE;
        drv_axil_wvalid = 1'b1;
        drv_axil_wdata = 32'h5A3;
        drv_axil_wstrb = 4'hF;
      end
      else begin
        drv_axil_arvalid = 1'b1;
        drv_axil_araddr = REG_ID;
      end
      accept = -1;
      while (accept < 0) begin
        cfg_sample();
        if (drv_axil_awvalid && axil_awready)
          address_done = 1'b1;
        if (drv_axil_wvalid && axil_wready)
          data_done = 1'b1;
        if ((write && address_done && data_done) || (!write && drv_axil_arvalid && axil_arready))
          accept = cycle + 1;
        if (accept >= 0 && pulse_after >= 0) begin
          pulse_cfg = 1'b1;
          pulse_start = 0.6 * period_ns;
          pulse_width = 0.9 * period_ns;
          pulse_edge = accept + pulse_after;
        end
        cfg_drive();
        if (address_done)
          drv_axil_awvalid = 1'b0;
        if (data_done)
          drv_axil_wvalid = 1'b0;
        if (accept >= 0)
          drv_axil_arvalid = 1'b0;
        if (++waited == 4000) begin
          fail($sformatf("AXI4-Lite %0s was not accepted", write ? "write of HARV_BASE" : "read of ID"));
          drv_axil_awvalid = 1'b0;
          drv_axil_wvalid = 1'b0;
          drv_axil_arvalid = 1'b0;
          return;
        end
      end
      if (write)
        write_accepted(REG_HARV_BASE, 32'h5A3, 4'hF, accept);
    endtask

    // No response may follow for a request that a reset dropped
    static task automatic no_late_response(input string what);
      repeat (8) begin
        @(posedge clk_cfg);
        if (cfg_before_edge[1:0] != 2'b00)
          fail($sformatf("reset pulses (Resets): %s, a response came at edge %0d with no request outstanding (%s)",
                         what, cycle, cfg_outputs(cfg_before_edge)));
      end
    endtask

    // A post held in the ring_out register while both clocks stop and rst_core_n pulses for 20 ns.
    // The clocks start with ring_out_ready high, and the first clk_core edge must find every core
    // ready and valid low.
    static task automatic core_pulse_clocks_stopped();
      int waited = 0;
      note("rst_core_n pulsed for 20 ns with the clocks stopped and a post held on ring_out");
      ring_out_ready_mode = 0;
      post(3, page_address(2, 180, 7));
      while (!(posts_waiting.size() > 0 && ring_out_valid)) begin
        @(posedge clk_core);
        if (++waited == 200) begin
          fail("no post reached ring_out with ring_out_ready low");
          break;
        end
      end
      wait_cycles(2);
      clocks_stop();
      drv_rst_core_n = 1'b0;
      core_reset_enter();
      #(20.0);
      drv_rst_core_n = 1'b1;
      core_reset_leave();
      ring_out_forced = 1'b1;
      ring_out_ready_mode = 1;
      #(3.0);
      clocks_start();
      note($sformatf("clocks started at edge %0d: %s", cycle, core_outputs(core_before_edge)));
      if (core_before_edge != 8'd0)
        fail($sformatf("reset pulses (Conventions): at the first clk_core edge after rst_core_n pulsed with the clocks stopped, %s",
                       core_outputs(core_before_edge)));
      lose_core_state();
      ring_out_forced = 1'b0;
      wait_core_ready("the pulse with the clocks stopped");
    endtask

    static task automatic wait_core_ready(input string what);
      int waited = 0;
      while (wtap_ready !== 4'hF) begin
        @(posedge clk_core);
        if (++waited == 2000) begin
          fail($sformatf("wtap_ready did not rise after %s", what));
          return;
        end
      end
    endtask

    // A read of ID or a write of HARV_BASE is accepted, and delay core cycles later both clocks
    // stop while rst_cfg_n pulses for 20 ns. The response may then be outstanding, valid or done.
    static task automatic cfg_pulse_clocks_stopped(input bit write, input int delay, inout int outstanding, inout int missed);
      int accept;
      int answered = -1;
      string what;
      string state;
      cfg_reset_announce();
      wait_cycles(WINDOW_LEAD);
      axi_request(write, -1, accept);
      what = $sformatf("rst_cfg_n pulsed with the clocks stopped %0d core cycles after a %0s was accepted at edge %0d",
                       delay, write ? "write of HARV_BASE" : "read of ID", accept);
      while (cycle < accept + delay) begin
        @(posedge clk_core);
        if (clk_cfg && cfg_before_edge[1:0] != 2'b00)
          answered = cycle;
      end
      #(0.1 * period_ns);
      if (answered >= 0)
        state = $sformatf("taken at edge %0d", answered);
      else if (axil_rvalid || axil_bvalid)
        state = "valid";
      else begin
        state = "outstanding";
        outstanding++;
      end
      clocks_stop();
      drv_rst_cfg_n = 1'b0;
      cfg_reset_enter();
      #(20.0);
      drv_rst_cfg_n = 1'b1;
      #(3.0);
      clocks_stopped = 1'b0;
      @(posedge clk_cfg);
      note($sformatf("%s: response %0s at the stop, at the first clk_cfg edge %s", what, state, cfg_outputs(cfg_before_edge)));
      if (cfg_before_edge != 5'd0)
        missed++;
      if (cfg_before_edge != 5'd0 && missed == 1)
        fail($sformatf("reset pulses (Conventions): %s, at the first clk_cfg edge %s", what, cfg_outputs(cfg_before_edge)));
      no_late_response(what);
      axi_release();
    endtask

    // Clocks running: a read of ID or a write of HARV_BASE is accepted at edge a, and rst_cfg_n is
    // low from 600 ps to 1,500 ps after the clk_cfg edge a + offset. The clk_cfg edge after the
    // pulse must find every AXI4-Lite ready and valid low.
    static task automatic cfg_pulse_after_request(input bit write, input int offset, inout int missed);
      int accept;
      int answered = -1;
      string what;
      cfg_reset_announce();
      wait_cycles(WINDOW_LEAD);
      axi_request(write, offset, accept);
      while (cycle < accept + offset) begin
        @(posedge clk_core);
        if (clk_cfg && cfg_before_edge[1:0] != 2'b00)
          answered = cycle;
      end
      #(0.6 * period_ns);
      cfg_reset_enter();
      while (cycle < accept + offset + 2)
        @(posedge clk_core);
      what = $sformatf("rst_cfg_n low from 600 to 1500 ps after edge %0d, %0d cycles after a %0s was accepted",
                       accept + offset, offset, write ? "write of HARV_BASE" : "read of ID");
      note($sformatf("%s: response %0s, at edge %0d %s", what, (answered < 0) ? "outstanding" : $sformatf("at edge %0d", answered),
                     cycle, cfg_outputs(cfg_before_edge)));
      if (cfg_before_edge != 5'd0)
        missed++;
      if (cfg_before_edge != 5'd0 && missed == 1)
        fail($sformatf("reset pulses (Conventions): %s, at the next clk_cfg edge %s", what, cfg_outputs(cfg_before_edge)));
      no_late_response(what);
      axi_release();
    endtask

    // Taps, posts and events under way while rst_core_n is low for width ns from start ns after a
    // clk_core edge. The next edge must find every core ready and valid low.
    static task automatic core_pulse_in_traffic(input real start, input real width, inout int missed);
      int pulse_at;
      string what;

      // Posts hold the taps in admission mode, so the end of the clear is taken from the model
      while (cycle < core_quiet_until + 16)
        @(posedge clk_core);
      harvest_start(below(BITMAP_WORDS), BITMAP_WORDS);
      wait_cycles(20 + below(20));
      pulse_at = cycle + 2;
      pulse_cfg = 1'b0;
      pulse_start = start;
      pulse_width = width;
      pulse_edge = pulse_at;
      while (cycle < pulse_at)
        @(posedge clk_core);
      #(start);
      core_reset_enter();
      #(width);
      core_reset_leave();
      @(posedge clk_core);
      what = $sformatf("rst_core_n low from %0d to %0d ps after edge %0d", int'(start * 1000.0), int'((start + width) * 1000.0), pulse_at);
      note($sformatf("%s: at edge %0d %s", what, cycle, core_outputs(core_before_edge)));
      if (core_before_edge != 8'd0)
        missed++;
      if (core_before_edge != 8'd0 && missed == 1)
        fail($sformatf("reset pulses (Conventions): %s, at edge %0d %s", what, cycle, core_outputs(core_before_edge)));

      // Transfers that the edge after the pulse may have taken are lost with the core state
      lose_core_state();
    endtask

    static task automatic reset_pulses();
      int outstanding = 0;
      int missed = 0;
      real pulse_starts [8] = '{0.001, 0.100, 0.250, 0.450, 0.790, 0.810, 0.900, 0.600};
      real pulse_widths [8] = '{0.998, 0.001, 0.050, 0.300, 0.020, 0.150, 0.099, 0.390};
      full_windows(0, 3);

      // Core reset with the clocks stopped
      core_pulse_clocks_stopped();

      // Configuration reset with the clocks stopped
      note("rst_cfg_n pulsed for 20 ns with the clocks stopped, 1 to 6 core cycles after a request");
      for (int write = 0; write < 2; write++)
        for (int delay = 1; delay <= 6; delay++)
          cfg_pulse_clocks_stopped(write == 1, delay, outstanding, missed);
      note($sformatf("rst_cfg_n pulses with the clocks stopped: %0d of 12 with a ready or valid high at the first clk_cfg edge, %0d stopped before the response",
                     missed, outstanding));
      if (missed > 1)
        fail($sformatf("reset pulses (Conventions): %0d of 12 rst_cfg_n pulses with the clocks stopped left a ready or valid high, the first listed above", missed));
      if (outstanding == 0)
        fail("no request was stopped before its response, so the clock stop cases miss that state");

      // Configuration reset pulses with the clocks running
      note("rst_cfg_n pulsed for 900 ps with the clocks running, 0 to 10 core cycles after a request");
      missed = 0;
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset <= 10; offset += 2)
          cfg_pulse_after_request(write == 1, offset, missed);
      note($sformatf("rst_cfg_n pulses after a request: %0d of 12 with a ready or valid high at the next clk_cfg edge", missed));
      if (missed > 1)
        fail($sformatf("reset pulses (Conventions): %0d of 12 rst_cfg_n pulses after a request left a ready or valid high, the first listed above", missed));
      reg_expect(REG_HARV_BASE, 32'd0, '1, "HARV_BASE after the rst_cfg_n pulses");
      check_windows("after the rst_cfg_n pulses");
      full_windows(0, 3);

      // Core reset pulses shorter than a cycle, in traffic
      note("rst_core_n pulsed for 1 to 998 ps between two clk_core edges, in traffic");
      missed = 0;
      background_harvests = 1'b0;
      background_on = 1'b1;
      feeder_on = 1'b1;
      fork
        feeder();
        background_posts_and_events();
      join_none
      foreach (pulse_starts[trial])
        core_pulse_in_traffic(pulse_starts[trial], pulse_widths[trial], missed);
      note($sformatf("rst_core_n pulses in traffic: %0d of %0d with a ready or valid high at the next edge", missed, $size(pulse_starts)));
      if (missed > 1)
        fail($sformatf("reset pulses (Conventions): %0d of %0d rst_core_n pulses in traffic left a ready or valid high, the first listed above", missed, $size(pulse_starts)));
      while (cycle < core_quiet_until + 100)
        @(posedge clk_core);
      background_on = 1'b0;
      feeder_on = 1'b0;
      background_harvests = 1'b1;
      drain();
    endtask

    // Start a run through the TAP and poll MBIST_STATUS until DONE
    // With rescan, a scan of MBIST_CTRL during the run shifts 0 and then 1, so RUN stays 1 and
    // the run goes on, since the register changes only at Update-DR
    static task automatic mbist_run(output logic [31:0] status, output int span, output int window, input bit rescan = 1'b0);
      logic [31:0] shifted;
      int start_cycle;
      int polls = 0;
      clear_statistics();
      for (int macro = 0; macro < NUM_MACROS; macro++) begin
        mbist_written[macro] = '0;
        mbist_nonzero[macro] = '0;
      end
      check_instruction(IR_MBIST_CTRL, "MBIST_CTRL");
      mbist_begin();
      jtag_dr(32'd1, 1, shifted);
      start_cycle = update_cycle;
      wait_cycles(MBIST_HANDOVER);
      mbist_quiet = 1'b1;

      // Offer traffic that must wait for the run to end
      send_write(0, 0, 64'h1000, 1);
      post(0, 64'h2000);
      send_event(event_word(EV_QUEUE, 0, 3, 0, 41'h55));
      if (rescan) begin
        note("MBIST_CTRL scanned with 0 and then 1 during the run");
        jtag_dr(32'd2, 2, shifted);
      end
      status_expect(32'h20, 32'h20, "STATUS.MBIST_ACTIVE during a run");
      check_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
      do begin
        wait_cycles(500);
        read_mbist_status(status);
        polls++;
        if (!status[0] && !status[15])
          fail($sformatf("MBIST_STATUS shows neither DONE nor BUSY during a run: %h", status));
      end while (!status[0] && polls < 60);
      if (status[15])
        fail($sformatf("MBIST_STATUS shows BUSY with DONE: %h", status));
      window = capture_cycle - start_cycle;
      span = 0;
      for (int macro = 0; macro < NUM_MACROS; macro++)
        if (last_access[macro] - first_access[macro] + 1 > span)
          span = last_access[macro] - first_access[macro] + 1;
      if (!status[0])
        fail("MBIST did not finish");
      note($sformatf("MBIST status %h: %0d cycles reported, SRAM activity over %0d cycles, %0d cycles from Update-DR to the capture",
                     status, status[31:16], span, window));
    endtask

    // End the run's hold with a core reset, writing RUN 0 meanwhile
    static task automatic mbist_finish();
      logic [31:0] shifted;
      fork
        core_reset(500);
        begin
          wait_cycles(4);
          check_instruction(IR_MBIST_CTRL, "MBIST_CTRL");
          jtag_dr(32'd0, 1, shifted);
        end
      join
      while (wtap_ready !== 4'hF)
        @(posedge clk_core);
      drain();
    endtask

    // A late fault appears only once the macro has taken its last March write, so only the
    // reads of element M5 can find it
    // A macro of -1 puts the fault in every macro
    static task automatic mbist_fault(input int macro, input int addr, input int position, input bit value, input bit late = 1'b0);
      logic [31:0] status;
      logic [12:0] mask = (macro < 0) ? '1 : 13'(1 << macro);
      int span;
      int window;
      fault_on = !late;
      fault_every = macro < 0;
      late_fault_armed = late;
      fault_macro = macro;
      fault_addr = addr;
      fault_bit = position;
      fault_value = value;
      note($sformatf("MBIST with %0s word %0d bit %0d stuck at %0d%0s", (macro < 0) ? "every macro" : $sformatf("macro %0d", macro),
                     addr, position, value, late ? " from element M5 on" : ""));
      mbist_run(status, span, window);
      if (late && !fault_on)
        fail("March order (Test logic): the late fault was never turned on, since the macro did not take its five writes a word");
      if (status[1] !== 1'b1 || status[14:2] !== mask)
        fail($sformatf("MBIST status %h with mask %b faulty: FAIL %b, mask %b", status, mask, status[1], status[14:2]));
      fault_on = 1'b0;
      fault_every = 1'b0;
      late_fault_armed = 1'b0;
      mbist_finish();
    endtask

    static task automatic mbist_pass(input bit figure, input bit rescan = 1'b0);
      logic [31:0] status;
      int span;
      int window;
      int unwritten = 0;
      int nonzero = 0;
      mbist_run(status, span, window, rescan);
      if (status[1] !== 1'b0 || status[14:2] !== 13'd0)
        fail($sformatf("MBIST failed with no fault injected: status %h", status));
      if (status[31:16] >= 16'(MBIST_BOUND) || status[31:16] < 16'(span) || int'(status[31:16]) > window)
        fail($sformatf("MBIST reports %0d cycles against %0d cycles of SRAM activity and %0d cycles from start to capture",
                       status[31:16], span, window));

      // Every word written, and left at zero
      for (int macro = 0; macro < NUM_MACROS; macro++) begin
        for (int word = 0; word < ((macro == MACRO_QSTATE) ? 128 : 256); word++) begin
          if (!mbist_written[macro][word])
            unwritten++;
          if (mbist_nonzero[macro][word])
            nonzero++;
        end
        if (writes[macro] < 4 * macro_words(macro) || reads[macro] < 4 * macro_words(macro))
          fail($sformatf("MBIST made %0d writes and %0d reads on macro %0d", writes[macro], reads[macro], macro));
        if (march_writes[macro] != 5 * macro_words(macro))
          fail($sformatf("March order (Test logic): macro %0d was written %0d times, expected five writes of each of its %0d words",
                         macro, march_writes[macro], macro_words(macro)));
      end
      if (unwritten > 0 || nonzero > 0)
        fail($sformatf("after a passing run %0d SRAM words were never written and %0d were left nonzero", unwritten, nonzero));
      if (figure)
        $display("FIGURE mbist_cycles %0d", status[31:16]);
      mbist_count = int'(status[31:16]);
      mbist_finish();
    endtask

    // Capture MBIST_STATUS from Run-Test/Idle while rst_core_n is low for width ns from start ns
    // after the rising edge of tck that enters Select-DR-Scan. The capture edge comes two tck
    // periods after that edge.
    static task automatic capture_with_core_pulse(input real start, input real width, output logic [31:0] captured);
      bit tdo;
      captured = '0;
      jtag_start();
      jtag_step(1'b1, 1'b0, tdo);
      fork
        begin
          #(start);
          drv_rst_core_n = 1'b0;
          core_reset_enter();
          #(width);
          drv_rst_core_n = 1'b1;
          core_reset_leave();
        end
        begin
          jtag_step(1'b0, 1'b0, tdo);
          jtag_step(1'b0, 1'b0, tdo);
          for (int index = 0; index < 32; index++) begin
            jtag_step(index == 31, 1'b0, tdo);
            captured[index] = tdo;
          end
          jtag_step(1'b1, 1'b0, tdo);
          jtag_step(1'b0, 1'b0, tdo);
        end
      join
    endtask

    // A run, passing or with a stuck-at fault in bank 5, then RUN 0, which keeps the status, and a
    // capture of MBIST_STATUS with a core reset pulse in the two tck periods before its capture
    // edge. The capture must show the run's own status or DONE 0 with every other field 0.
    static task automatic status_after_core_pulse(input bit faulty, input real start, input real width, inout int missed);
      logic [31:0] shifted;
      logic [31:0] kept;
      logic [31:0] captured;
      string what;
      fault_on = faulty;
      late_fault_armed = 1'b0;
      fault_macro = MACRO_BANK0 + 5;
      fault_addr = 33;
      fault_bit = 9;
      fault_value = 1'b1;
      check_instruction(IR_MBIST_CTRL, "MBIST_CTRL");
      mbist_begin();
      jtag_dr(32'd1, 1, shifted);
      wait_cycles(MBIST_HANDOVER);
      mbist_quiet = 1'b1;
      wait_cycles(mbist_count + 100);
      jtag_dr(32'd0, 1, shifted);
      check_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
      fault_on = 1'b0;
      kept = {16'(mbist_count), 1'b0, faulty ? 13'(1 << (MACRO_BANK0 + 5)) : 13'd0, faulty, 1'b1};
      capture_with_core_pulse(start, width, captured);
      what = $sformatf("MBIST_STATUS captured after a %0s run with rst_core_n low from %0.1f to %0.1f ns after the edge that enters Select-DR-Scan",
                       faulty ? "failing" : "passing", start, start + width);
      note($sformatf("%s: %h, the run's status %h", what, captured, kept));
      if (captured !== kept && captured !== 32'd0) begin
        missed++;
        if (missed == 1)
          fail($sformatf("MBIST status after a core reset (Test access port): %s reads %h, expected the run's status %h or 0", what, captured, kept));
      end
      while (wtap_ready !== 4'hF)
        @(posedge clk_core);
    endtask

    static task automatic functional_check(input string what);
      note($sformatf("functional traffic %s", what));
      for (int beat = 0; beat < 200; beat++)
        random_single_page(beat % 4, beat % 4);
      post(1, 64'h3000);
      for (int event_number = 0; event_number < 20; event_number++)
        send_event(event_word(EV_ISSUE, 4, event_number, 500 + event_number, 41'(event_number)));
      send_event(event_word(EV_QUEUE, 4, 9, 0, 41'h1234));
      drain();
      reg_write(REG_QUIESCE_CTRL, 32'h104);
      wait_hold(4, 1'b1);
      send_event(event_word(EV_HOLD_ACK, 4, 0, 0, 41'd0));
      wait_snapshot();
      discard_snapshot();
      reg_write(REG_QUIESCE_CTRL, 32'h204);
      wait_hold(4, 1'b0);
      harvest(0, BITMAP_WORDS);
      check_counters(what);
    endtask

    static task automatic test_mbist();
      logic [31:0] status;
      int span;
      int window;
      int missed = 0;
      real pulse_starts [8] = '{0.0, 4.3, 9.1, 14.7, 19.4, 24.0, 28.8, 33.5};
      real pulse_widths [8] = '{3.0, 8.0, 4.5, 6.0, 3.5, 7.0, 5.0, 6.0};
      note("mbist: March C- through the TAP, with and without a stuck-at fault");
      full_windows(0, 3);
      check_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
      read_mbist_status(status);
      if (status[0] !== 1'b0 || status[15] !== 1'b0)
        fail($sformatf("MBIST_STATUS before any run: %h", status));
      functional_check("before MBIST");
      mbist_pass(1'b1);
      status_expect(32'h0, 32'h20, "STATUS.MBIST_ACTIVE after the run");
      functional_check("after a passing run");
      mbist_fault(MACRO_BANK0 + 3, 17, 5, 1'b1);
      mbist_fault(MACRO_LOG0 + 2, 200, 63, 1'b0);
      mbist_fault(MACRO_QSTATE, 100, 0, 1'b1);
      mbist_fault(MACRO_BANK0 + 6, 255, 40, 1'b1, 1'b1);
      mbist_fault(-1, 17, 5, 1'b1);
      functional_check("after the fault runs");

      // A core reset during a run gives the SRAMs back, and RUN must fall before the next run
      note("rst_core_n during an MBIST run");
      check_instruction(IR_MBIST_CTRL, "MBIST_CTRL");
      mbist_begin();
      jtag_dr(32'd1, 1, status);
      wait_cycles(MBIST_HANDOVER);
      mbist_quiet = 1'b1;
      wait_cycles(800);
      core_reset(20);
      while (wtap_ready !== 4'hF)
        @(posedge clk_core);
      functional_check("after a core reset ended a run");
      check_instruction(IR_MBIST_CTRL, "MBIST_CTRL");
      jtag_dr(32'd0, 1, status);
      mbist_pass(1'b0, 1'b1);

      // A core reset just before a capture of the kept status
      note("MBIST_STATUS captured with a core reset pulse in the two tck periods before the capture edge");
      foreach (pulse_starts[trial])
        status_after_core_pulse(trial % 3 == 2, pulse_starts[trial], pulse_widths[trial], missed);
      note($sformatf("captures after a core reset pulse: %0d of %0d neither the run's status nor 0", missed, $size(pulse_starts)));
      if (missed > 1)
        fail($sformatf("MBIST status after a core reset (Test access port): %0d of %0d captures after a core reset pulse were neither the run's status nor 0, the first listed above",
                       missed, $size(pulse_starts)));
      final_check();
    endtask

    static task automatic test_tap_reset();
      logic [31:0] status;
      logic [31:0] shifted;
      bit tdo;
      note("tap_reset: trst_n low with tck stopped from power-up, then traffic and the TAP itself");
      full_windows(0, 3);
      for (int beat = 0; beat < 400; beat++)
        random_single_page(beat % 4, beat % 4);
      post(2, 64'h5000);
      post(2, 64'h6000);
      for (int event_number = 0; event_number < 30; event_number++)
        send_event(event_word(EV_ISSUE, 6, event_number, event_number, 41'(event_number)));
      drain();
      reg_write(REG_QUIESCE_CTRL, 32'h106);
      wait_hold(6, 1'b1);
      send_event(event_word(EV_HOLD_ACK, 6, 0, 0, 41'd0));
      wait_snapshot();
      discard_snapshot();
      reg_write(REG_QUIESCE_CTRL, 32'h206);
      harvest(0, BITMAP_WORDS);
      check_counters("with the TAP held in reset");

      // Start TCK and leave reset
      note("tck started, trst_n released");
      tck_enable = 1'b1;
      repeat (2)
        @(posedge tck);
      tap_release();
      check_idcode("from Test-Logic-Reset");
      check_instruction(IR_IDCODE, "IDCODE");
      check_idcode("after loading IDCODE");
      check_bypass(IR_BYPASS);
      check_bypass(4'b0000);
      check_bypass(4'b0110);
      check_bypass(4'b1010);

      // Scan through Pause-IR and Pause-DR, back to Shift and on to Update
      note("scans that stop in Pause-IR and Pause-DR, resumed in Shift or ended from Exit2");
      check_paused_instruction(IR_IDCODE, 1, "IDCODE with a pause after bit 1, loaded over BYPASS");
      check_idcode("after IDCODE was loaded through Pause-IR and Shift-IR");
      check_instruction(IR_IDCODE, "IDCODE");
      check_paused_instruction(4'b1011, 3, "1011 with a pause after bit 3, loaded over IDCODE");
      expect_bypass(4'b1011);
      check_instruction(IR_IDCODE, "IDCODE");
      check_paused_idcode(15, "IDCODE with a pause after bit 15");
      check_paused_idcode(31, "IDCODE with a pause after bit 31");
      check_idcode("after the paused scans");

      // Leave Capture-IR and Capture-DR with TMS high, and Update-IR and
      // Update-DR for Select-DR. The instruction loaded is then the captured
      // 0001, and RUN stays 0 because nothing was shifted.
      note("scans that leave Capture for Exit1, and Update for Select-DR");
      check_instruction(IR_BYPASS, "BYPASS");
      jtag_start();
      jtag_walk("1101011100", 1'b0, tdo);
      for (int index = 0; index < 32; index++) begin
        jtag_step(index == 31, 1'b0, tdo);
        shifted[index] = tdo;
      end
      jtag_walk("10", 1'b0, tdo);
      if (shifted !== IDCODE_VALUE)
        fail($sformatf("IDCODE reads %h, expected %h (Test access port, after Capture-IR to Exit1-IR and Update-IR to Select-DR)",
                       shifted, IDCODE_VALUE));
      check_instruction(IR_MBIST_CTRL, "MBIST_CTRL");
      jtag_walk("101011100", 1'b1, tdo);
      jtag_step(1'b1, 1'b0, tdo);
      if (tdo !== 1'b0)
        fail($sformatf("MBIST_CTRL captures RUN %b, expected 0 (Test access port, after Capture-DR to Exit1-DR and Update-DR to Select-DR)", tdo));
      jtag_walk("10", 1'b0, tdo);
      check_instruction(IR_IDCODE, "IDCODE");
      check_idcode("after the scans that leave Capture with TMS high");
      check_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
      read_mbist_status(status);
      if (status[0] !== 1'b0 || status[15] !== 1'b0)
        fail($sformatf("MBIST_STATUS shows DONE or BUSY before any run: %h", status));
      jtag_reset();
      check_idcode("after a TMS reset");

      // A run aborted by drv_trst_n with tck stopped
      note("MBIST run aborted by trst_n with tck stopped");
      check_instruction(IR_MBIST_CTRL, "MBIST_CTRL");
      mbist_begin();
      jtag_dr(32'd1, 1, status);
      wait_cycles(MBIST_HANDOVER);
      mbist_quiet = 1'b1;
      wait_cycles(500);
      tck_enable = 1'b0;
      #(25.0);
      @(posedge clk_core);
      #(0.45 * period_ns);
      drv_trst_n = 1'b0;
      tap_at_reset = 1'b1;
      wait_cycles(MBIST_HANDOVER);
      mbist_quiet = 1'b0;
      mbist_owns = 1'b0;
      status_expect(32'h0, 32'h20, "STATUS.MBIST_ACTIVE after trst_n");
      core_reset(20);
      while (wtap_ready !== 4'hF)
        @(posedge clk_core);
      functional_check("after the aborted run");
      tck_enable = 1'b1;
      repeat (2)
        @(posedge tck);
      tap_release();
      check_idcode("after the second TAP reset");
      check_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
      read_mbist_status(status);
      if (status[15] !== 1'b0)
        fail($sformatf("MBIST_STATUS shows BUSY after trst_n aborted the run: %h", status));
      final_check();
    endtask

    static task automatic test_random();
      note($sformatf("random: reference model case with seed %0d and random timing", seed));
      tap_gap_percent = 25;
      tready_mode = 2;
      ring_out_ready_mode = 2;
      axi_gap_percent = 30;
      run_script($sformatf("random_%0d.hex", seed));
      tready_mode = 1;
      ring_out_ready_mode = 1;
      axi_gap_percent = 0;
      final_check();
    endtask

  endclass

  // ------------------------------------------------------------------
  // Clocks, sampling and the run
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = 0.2 * period_ns;
    sample_delay = 0.8 * period_ns;
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    clear_statistics();
    for (int tap = 0; tap < 4; tap++) begin
      tap_busy[tap] = 1'b0;
      tap_fired[tap] = 1'b0;
      tap_wait[tap] = 0;
      tap_accepted[tap] = 0;
      bubble_started[tap] = 1'b0;
      inject_beat[tap] = '0;
      inject_pending[tap] = 1'b0;
      tap_last_accept[tap] = -1;
    end
    for (int func = 0; func < 16; func++) begin
      win_base[func] = '0;
      win_base_lo_raw[func] = '0;
      win_pages[func] = '0;
      win_offset[func] = '0;
      win_enable[func] = 1'b0;
      win_seen[func].delete();
      win_settle_edge[func] = -1000;
    end
    for (int entry = 0; entry < 1024; entry++)
      ring_ready_history[entry] = 1'b1;
    for (int macro = 0; macro < NUM_MACROS; macro++)
      init_written[macro] = '0;
    lose_core_state();
    $display("kingpost_tb: test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    fork
      // Core clock, with clk_cfg rising on every other core edge. A stop holds both clocks
      // before a rising edge of clk_core, so they keep their phase when they start again.
      forever begin
        #(period_ns / 2.0);
        while (clocks_stopped)
          #(0.05);
        core_before_edge = {wtap_ready, ring_in_ready, cev_ready, ring_out_valid, harv_tvalid};
        if (!clk_cfg)
          cfg_before_edge = {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid};
        cycle = cycle + 1;
        clk_core = 1'b1;
        clk_cfg = ~clk_cfg;
        #(period_ns / 2.0);
        clk_core = 1'b0;
      end

      // TCK at 20 ns, off the core grid
      begin
        #(7.3);
        forever begin
          if (tck_enable || tck)
            tck = ~tck;
          #(10.0);
        end
      end

      // Drive and sample once a core cycle
      forever begin
        @(posedge clk_core);
        #(drive_delay);
        drive_ports();
        #(sample_delay - drive_delay);
        sample_ports();
      end

      // Watchdog
      begin
        #(400000.0 * period_ns);
        $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
        $finish;
      end
    join_none

    // Every SRAM model found its macro
    #(0.1);
    if (registered !== '1 || unknown_paths != 0 || duplicate_paths != 0)
      fail($sformatf("SRAM models registered %b with %0d unknown and %0d duplicate paths", registered, unknown_paths, duplicate_paths));

    bench::start_up(test_name != "tap_reset");
    case (test_name)
      "workload": bench::test_workload();
      "harvest": bench::test_harvest();
      "post_bound": bench::test_post_bound();
      "merge": bench::test_merge();
      "quiesce": bench::test_quiesce();
      "window": bench::test_window();
      "resets": bench::test_resets();
      "tap_reset": bench::test_tap_reset();
      "mbist": bench::test_mbist();
      "random": bench::test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("posts judged against P + 4 with nothing pending: %0d, longest %0d cycles", post_pass_measured, post_pass_max));
    note($sformatf("posts with nothing pending not judged, since a mark of unknown commit edge may be committed after P: %0d", posts_unsure));
    note($sformatf("posts with earlier marks pending and no other post waiting, judged against the later of P + 4 and C + 4: %0d, longest %0d cycles after the later",
                   lone_posts_judged, lone_pass_max));
    note($sformatf("posts behind an earlier post of their function with no other function's post waiting, judged against the later of L + 5 and C + 4: %0d, longest %0d cycles after it",
                   behind_posts_judged, behind_pass_max));
    if (moved_posts_judged == 0)
      note("posts with earlier work pending beside other posts, judged against the table's figure plus moves: none");
    else
      note($sformatf("posts with earlier work pending beside other posts, judged against the table's figure plus %0d: %0d, longest %0d cycles after the figure",
                     PASS_MOVES, moved_posts_judged, moved_pass_max));
    note($sformatf("marks accepted while a post waits: %0d, %0d of them on a bit already set and timed only as a lower limit",
                   bounded_total, bounded_untimed));
    note($sformatf("posts with earlier work pending: %0d, longest %0d cycles after the last condition, %0d over 4 (no bound in the interface)",
                   posts_pending_at_accept, condition_pass_max, condition_pass_over));
    note($sformatf("marks admitted while a post was presented and not yet accepted: %0d, longest commit %0d cycles (no bound in the interface)",
                   presented_total, presented_latency_max));
    if (mode_wait_worst[0] < 0 && mode_wait_worst[1] < 0 && mode_wait_worst[2] < 0 && mode_wait_worst[3] < 0)
      note("no tap beat was held in admission mode");
    else
      note($sformatf("longest wait of a tap beat from the first edge of admission mode, taps 0 to 3: %0d, %0d, %0d, %0d edges (bound %0d)",
                     mode_wait_worst[0], mode_wait_worst[1], mode_wait_worst[2], mode_wait_worst[3], ADMIT_MODE_WAIT_MAX));
    if (post_wait_worst[0] < 0 && post_wait_worst[1] < 0 && post_wait_worst[2] < 0 && post_wait_worst[3] < 0)
      note("no tap beat was held while a post waited");
    else
      note($sformatf("longest wait of a tap beat while a post waits, taps 0 to 3: %0d, %0d, %0d, %0d edges (bound %0d)",
                     post_wait_worst[0], post_wait_worst[1], post_wait_worst[2], post_wait_worst[3], ADMIT_WAIT_MAX));
    note($sformatf("longest wait of a post with ring_out_ready high: %0d cycles (bench allowance 400)", post_ready_wait_max));
    note($sformatf("STATUS reads with OVERFLOW_ANY judged against the flags: %0d, left open while a drop was in doubt: %0d",
                   overflow_any_checked, overflow_any_open));
    if (bound_misses > BOUND_MISSES_LISTED)
      fail($sformatf("mark bound (Write taps): %0d marks missed the bound in all, the first %0d listed above", bound_misses, BOUND_MISSES_LISTED));
    note($sformatf("%0d beats, %0d marks, %0d posts, %0d events, %0d harvests, %0d errors",
                   beats_seen, marks_certain, post_total, event_total, harvests_finished, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
