// One-bank admission stress testbench
`timescale 1ns/1ps
module admission_stress_tb;

  import kp_mem_pkg::*;

  // Registers
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_HARV_BASE = 12'h010;
  localparam logic [11:0] REG_HARV_COUNT = 12'h014;
  localparam logic [11:0] REG_HARV_CTRL = 12'h018;
  localparam logic [11:0] REG_OVERFLOW = 12'h028;
  localparam logic [11:0] REG_MARK_COUNT = 12'h030;
  localparam logic [11:0] REG_DROP_COUNT = 12'h034;
  localparam logic [11:0] REG_POST_COUNT = 12'h038;
  localparam logic [11:0] REG_WIN_BASE_LO = 12'h100;
  localparam logic [11:0] REG_WIN_BASE_HI = 12'h104;
  localparam logic [11:0] REG_WIN_PAGES = 12'h108;
  localparam logic [11:0] REG_WIN_CTRL = 12'h10C;
  localparam int STATUS_HARV_ERR = 8;

  // Bounds of the interface
  localparam int MARK_BOUND = 8;
  localparam int ADMIT_MODE_WAIT_MAX = 192;
  localparam int ADMIT_WAIT_MAX = 96;
  localparam int BITMAP_WORDS = 2048;

  // Each function's window holds 8192 pages, 16 words of them in each bank
  localparam int WINDOW_PAGES = 8192;
  localparam int WORDS_PER_WINDOW_BANK = 16;

  // Misses listed one by one before the rest are only counted
  localparam int MISSES_LISTED = 5;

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
  int bank = 0;
  int seed = 1;
  int stress_edges = 6000;
  real period_ns = 1.0;
  real drive_delay = 0.2;
  real sample_delay = 0.8;
  int errors = 0;
  bit checks_on = 1'b0;
  bit stress_on = 1'b0;

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Stop at 25 errors. $finish ends the run only when the calling process yields, so later
  // calls in the same step print nothing.
  function automatic void fail(string message);
    if (errors >= 25)
      return;
    errors++;
    $display("BENCH ERROR [%0d] %s", cycle, message);
    if (errors == 25) begin
      $display("BENCH FAIL admission_stress: stopped after %0d errors", errors);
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

  // ------------------------------------------------------------------
  // Window layout
  // ------------------------------------------------------------------

  function automatic logic [51:0] window_base(int func);
    return 52'h123000 + 52'h20000 * 52'(func);
  endfunction

  // A page of the function's window whose bit index falls in the chosen bank
  function automatic logic [51:0] bank_page(int func, int word, int position);
    return window_base(func) + 52'(512 * word + 64 * bank + position);
  endfunction

  function automatic int bit_index(int func, logic [51:0] page);
    return WINDOW_PAGES * func + int'(page - window_base(func));
  endfunction

  // ------------------------------------------------------------------
  // Marks
  // ------------------------------------------------------------------

  // A mark is open until a harvest returns it. While it is uncommitted, clear holds the edge of
  // a harvest's zero write of its word and after_clear the first later write that shows its bit.
  // The harvest beat of the word then tells which of the two committed it.
  typedef struct {
    int  index;
    int  func;
    int  accept;
    bit  own;
    bit  untimed;
    int  bound_limit;
    int  post_limit;
    int  post_accept;
    int  commit;
    int  clear;
    int  after_clear;
    bit  late;
    bit  reported;
  } mark_t;

  mark_t marks [$];
  int word_open [BITMAP_WORDS][$];
  int word_clear [BITMAP_WORDS];
  logic [63:0] word_ghost [BITMAP_WORDS];
  int func_pending [16][$];
  int bounded_queue [$];
  int pending_total = 0;

  // Figures of the marks held to the bound
  int own_bounded = 0;
  int own_untimed = 0;
  int own_by_harvest = 0;
  int own_worst = -1;
  int own_untimed_worst = -1;
  int tap_bounded = 0;
  int tap_untimed = 0;
  int tap_worst = -1;
  int tap_untimed_worst = -1;
  int own_misses = 0;
  int tap_misses = 0;
  int marks_total = 0;

  function automatic bit bit_open(int index);
    foreach (word_open[index >> 6][slot])
      if (marks[word_open[index >> 6][slot]].index == index)
        return 1'b1;
    return word_ghost[index >> 6][index & 63];
  endfunction

  // A mark on a bit that an open mark has set shows in the first write of its word, so the
  // SRAM writes give only a lower limit of its commit edge
  function automatic void add_mark(int func, logic [51:0] page, int accept, bit own, bit bounded);
    mark_t mark;
    int id = marks.size();
    mark.index = bit_index(func, page);
    mark.func = func;
    mark.accept = accept;
    mark.own = own;
    mark.untimed = bit_open(mark.index);
    mark.bound_limit = bounded ? accept + MARK_BOUND : -1;
    mark.post_limit = 32'h7FFF_FFFF;
    mark.post_accept = -1;
    mark.commit = -1;
    mark.clear = -1;
    mark.after_clear = -1;
    mark.late = 1'b0;
    mark.reported = 1'b0;
    marks.push_back(mark);
    word_open[mark.index >> 6].push_back(id);
    func_pending[func].push_back(id);
    if (bounded)
      bounded_queue.push_back(id);
    pending_total++;
    marks_total++;
  endfunction

  function automatic void bound_miss(int id, string how);
    if (marks[id].own)
      own_misses++;
    else
      tap_misses++;
    marks[id].late = 1'b1;
    if (own_misses + tap_misses > MISSES_LISTED)
      return;
    if (marks[id].own)
      fail($sformatf("own-page bound (Ring posts): own-page mark of function %0d at bit %0d issued at edge %0d while another post waits %0s",
                     marks[id].func, marks[id].index, marks[id].accept, how));
    else
      fail($sformatf("mark bound (Write taps): mark of function %0d at bit %0d accepted at edge %0d while a post waits %0s",
                     marks[id].func, marks[id].index, marks[id].accept, how));
  endfunction

  function automatic void commit_mark(int id, int at, bit by_harvest);
    int latency = at - marks[id].accept;
    marks[id].commit = at;
    pending_total--;
    if (marks[id].bound_limit >= 0) begin
      if (marks[id].own) begin
        own_bounded++;
        if (by_harvest)
          own_by_harvest++;
        if (marks[id].untimed) begin
          own_untimed++;
          if (latency > own_untimed_worst)
            own_untimed_worst = latency;
        end
        else if (latency > own_worst)
          own_worst = latency;
      end
      else begin
        tap_bounded++;
        if (marks[id].untimed) begin
          tap_untimed++;
          if (latency > tap_untimed_worst)
            tap_untimed_worst = latency;
        end
        else if (latency > tap_worst)
          tap_worst = latency;
      end
      if (at > marks[id].bound_limit && !marks[id].late)
        bound_miss(id, $sformatf("was committed at edge %0d, %0d cycles later", at, latency));
    end
    if (at > marks[id].post_limit && !marks[id].reported) begin
      marks[id].reported = 1'b1;
      fail($sformatf("post after marks (Ring posts): post of function %0d accepted at edge %0d left at edge %0d before its earlier mark at bit %0d (issued at edge %0d) was committed at edge %0d",
                     marks[id].func, marks[id].post_accept, marks[id].post_limit, marks[id].index, marks[id].accept, at));
    end
  endfunction

  // SRAM writes of the banks. During traffic only a harvest writes a word of zero.
  function automatic void bank_write(int word, logic [63:0] data, int at);
    int id;
    if (data == 64'd0)
      word_clear[word] = at;
    foreach (word_open[word][slot]) begin
      id = word_open[word][slot];
      if (marks[id].commit >= 0 || marks[id].accept >= at)
        continue;
      if (data == 64'd0)
        marks[id].clear = at;
      else if (data[marks[id].index & 63]) begin
        if (marks[id].clear < 0)
          commit_mark(id, at, 1'b0);
        else if (marks[id].after_clear < 0)
          marks[id].after_clear = at;
      end
    end
  endfunction

  function automatic void take_writes();
    int slot;
    while (write_head < write_tail) begin
      slot = write_head % WRITE_LOG_SIZE;
      write_head++;
      if (checks_on && write_macro[slot] < 8)
        bank_write(write_addr[slot] * 8 + write_macro[slot], write_data[slot], write_edge[slot]);
    end
    if (writes_lost > 0) begin
      fail($sformatf("%0d SRAM writes were not taken by the bench", writes_lost));
      writes_lost = 0;
    end
  endfunction

  // Marks held to the bound must be committed by their limit, or be left to the harvest that
  // cleared their word meanwhile
  function automatic void check_deadlines();
    int id;
    while (bounded_queue.size() > 0) begin
      id = bounded_queue[0];
      if (marks[id].commit < 0 && marks[id].bound_limit > cycle)
        break;
      void'(bounded_queue.pop_front());
      if (marks[id].commit < 0 && marks[id].clear < 0 && !marks[id].late)
        bound_miss(id, $sformatf("is not committed %0d cycles later", MARK_BOUND));
    end
  endfunction

  // ------------------------------------------------------------------
  // Harvest
  // ------------------------------------------------------------------

  bit harvest_active = 1'b0;
  int harvest_start_edge = 0;
  int harvest_received = 0;
  int harvest_first_beat = 0;
  int harvests_done = 0;
  int harvest_span_worst = 0;
  int harvest_taken = 0;
  int harvest_returned = 0;

  // One returned word against the open marks of that word
  function automatic void harvest_word(int word, logic [63:0] data, int at);
    int clear = word_clear[word];
    int keep [$];
    int waiting [64];
    logic [63:0] covered = '0;
    logic [63:0] ghosts = '0;
    int id;
    int position;
    if (clear <= harvest_start_edge) begin
      fail($sformatf("harvest (Harvest): word %0d returned at edge %0d was not cleared since the START at edge %0d",
                     word, at, harvest_start_edge));
      clear = at;
    end
    for (int index = 0; index < 64; index++)
      waiting[index] = 0;
    foreach (word_open[word][slot]) begin
      id = word_open[word][slot];
      if (marks[id].accept < clear && marks[id].commit < 0)
        waiting[marks[id].index & 63]++;
    end

    foreach (word_open[word][slot]) begin
      id = word_open[word][slot];
      position = marks[id].index & 63;
      if (marks[id].accept >= clear) begin
        keep.push_back(id);
        continue;
      end
      covered[position] = 1'b1;

      // Committed before the read, so the bit must be in the word
      if (marks[id].commit >= 0 && marks[id].commit < clear) begin
        if (!data[position])
          fail($sformatf("harvest (Harvest): bit %0d of function %0d, committed at edge %0d, is missing from the harvest that cleared its word at edge %0d",
                         marks[id].index, marks[id].func, marks[id].commit, clear));
        if (marks[id].untimed)
          ghosts[position] = 1'b1;
        harvest_returned++;
        continue;
      end

      // Taken from the bank into the stream, committed at the clear. Two such marks on one bit
      // can't be told apart, so both become lower limits.
      if (marks[id].commit < 0 && data[position]) begin
        if (waiting[position] > 1)
          marks[id].untimed = 1'b1;
        if (marks[id].untimed)
          ghosts[position] = 1'b1;
        commit_mark(id, clear, 1'b1);
        harvest_taken++;
        harvest_returned++;
        continue;
      end

      // Behind the harvest, so a write after the clear commits it
      if (marks[id].commit < 0 && marks[id].after_clear >= 0)
        commit_mark(id, marks[id].after_clear, 1'b0);
      marks[id].clear = -1;
      marks[id].after_clear = -1;
      if (marks[id].accept < harvest_start_edge)
        fail($sformatf("harvest (Harvest): bit %0d of function %0d, accepted at edge %0d before the START at edge %0d, is missing from the harvest",
                       marks[id].index, marks[id].func, marks[id].accept, harvest_start_edge));
      keep.push_back(id);
    end

    for (int index = 0; index < 64; index++)
      if (data[index] && !covered[index] && !word_ghost[word][index])
        fail($sformatf("harvest (Harvest): bit index %0d (word %0d) was returned at edge %0d, and no mark set it",
                       64 * word + index, word, at));
    word_ghost[word] = ghosts;
    word_open[word] = keep;
  endfunction

  function automatic void stream_beat(int at);
    int word = harvest_received;
    bit last = harvest_received == BITMAP_WORDS - 1;
    if (!harvest_active || harv_tuser != 2'd0) begin
      fail($sformatf("harvest (Harvest): beat with harv_tuser %0d while %0s", harv_tuser, harvest_active ? "a harvest runs" : "no harvest runs"));
      return;
    end
    if (harv_tlast != last)
      fail($sformatf("harvest (Harvest): beat %0d of %0d has harv_tlast %b", word, BITMAP_WORDS, harv_tlast));
    if (word == 0)
      harvest_first_beat = at;
    harvest_word(word, harv_tdata, at);
    harvest_received++;
    if (last) begin
      harvest_active = 1'b0;
      harvests_done++;
      if (at - harvest_first_beat + 1 > harvest_span_worst)
        harvest_span_worst = at - harvest_first_beat + 1;
      if (at - harvest_first_beat + 1 != BITMAP_WORDS)
        fail($sformatf("harvest rate (Harvest): %0d words took %0d cycles from the first beat with harv_tready high",
                       BITMAP_WORDS, at - harvest_first_beat + 1));
    end
  endfunction

  // ------------------------------------------------------------------
  // Posts
  // ------------------------------------------------------------------

  typedef struct {
    logic [127:0] data;
    int func;
    int accept;
  } post_t;

  post_t posts_waiting [$];
  post_t posts_leaving [$];
  int leave_edges [$];
  int posts_accepted = 0;
  int posts_left = 0;
  int posts_waiting_most = 0;
  int burst_now = 0;
  int burst_most = 0;
  int marks_left_to_harvest = 0;

  function automatic void accept_post(int at);
    post_t post;
    post.data = ring_in_data;
    post.func = int'(ring_in_data[67:64]);
    post.accept = at;
    posts_waiting.push_back(post);
    posts_accepted++;
    if (posts_waiting.size() > posts_waiting_most)
      posts_waiting_most = posts_waiting.size();
  endfunction

  function automatic void post_leaves(int at);
    int found = -1;
    post_t post;
    foreach (posts_waiting[slot])
      if (found < 0 && posts_waiting[slot].data == ring_out_data)
        found = slot;
    if (found < 0) begin
      fail($sformatf("ring_out_data %h matches no waiting post", ring_out_data));
      return;
    end
    post = posts_waiting[found];
    for (int slot = 0; slot < found; slot++)
      if (posts_waiting[slot].func == post.func)
        fail($sformatf("post order (Ring posts): post of function %0d accepted at edge %0d left at edge %0d ahead of the earlier post accepted at edge %0d",
                       post.func, post.accept, at, posts_waiting[slot].accept));
    posts_waiting.delete(found);
    posts_leaving.push_back(post);
    leave_edges.push_back(at);
    posts_left++;
    burst_now++;

    // The own page counts as a one-byte write accepted here, bounded while another post waits
    add_mark(post.func, post.data[63:12], at, 1'b1, posts_waiting.size() > 0);
  endfunction

  // At the leave, every tap mark of the function accepted up to the post's acceptance and every
  // own-page mark of an earlier post must be committed. A mark whose word a harvest cleared
  // meanwhile is judged when the harvest beat shows whether the harvest took it.
  function automatic void check_leaves();
    post_t post;
    int leave;
    int keep [$];
    int id;
    while (leave_edges.size() > 0 && leave_edges[0] <= cycle) begin
      post = posts_leaving.pop_front();
      leave = leave_edges.pop_front();
      keep = {};
      foreach (func_pending[post.func][slot]) begin
        id = func_pending[post.func][slot];
        if (marks[id].commit >= 0)
          continue;
        keep.push_back(id);
        if (marks[id].own ? marks[id].accept >= leave : marks[id].accept > post.accept)
          continue;
        if (marks[id].clear >= 0) begin
          marks_left_to_harvest++;
          if (leave < marks[id].post_limit) begin
            marks[id].post_limit = leave;
            marks[id].post_accept = post.accept;
          end
        end
        else if (!marks[id].reported) begin
          marks[id].reported = 1'b1;
          fail($sformatf("post after marks (Ring posts): post of function %0d accepted at edge %0d left at edge %0d before its earlier mark at bit %0d (issued at edge %0d) was committed",
                         post.func, post.accept, leave, marks[id].index, marks[id].accept));
        end
      end
      func_pending[post.func] = keep;
    end
  endfunction

  // ------------------------------------------------------------------
  // Port agents
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [63:0] addr;
    logic [12:0] len;
    logic [3:0]  func;
  } beat_t;

  beat_t tap_beat [4];
  bit tap_busy [4];
  bit tap_fired [4];
  int tap_present [4];
  bit tap_over [4];
  bit tap_mode_over [4];
  int tap_beats [4];
  int tap_wait_worst [4];
  int tap_mode_worst [4];
  logic [51:0] recent_page [16];
  int post_seq = 0;
  int last_post_func = 0;
  bit ring_busy = 1'b0;
  bit ring_in_fired = 1'b0;
  bit ring_out_release = 1'b0;
  int ready_left = 0;
  bit release_long = 1'b0;

  // A page of the bank just ahead of the running harvest's reads, so that marks race the
  // harvest on their word. The function follows from the word.
  function automatic logic [51:0] ahead_page(output int func);
    int word = harvest_received + 8 + below(32);
    word = (word - (word & 7) + bank + ((word & 7) > bank ? 8 : 0)) % BITMAP_WORDS;
    func = word / (WINDOW_PAGES / 64);
    return bank_page(func, (word % (WINDOW_PAGES / 64)) / 8, below(64));
  endfunction

  // A page of the function's window in the chosen bank. One page in ten repeats the function's
  // last page, so that some marks fall on a bit already set, and while a harvest runs one in
  // four lies just ahead of its reads.
  function automatic logic [51:0] next_page(inout int func);
    logic [51:0] page = bank_page(func, below(WORDS_PER_WINDOW_BANK), below(64));
    int choice = below(20);
    if (choice < 2)
      page = recent_page[func];
    else if (choice < 7 && harvest_active)
      page = ahead_page(func);
    recent_page[func] = page;
    return page;
  endfunction

  // A single page, or two pages of one bitmap word, of a random function
  function automatic beat_t tap_next();
    beat_t beat;
    int func = below(16);
    int offset = below(4096);
    logic [51:0] page;
    page = next_page(func);
    beat.func = 4'(func);
    beat.addr = {page, 12'(offset)};
    if (page[5:0] != 6'd63 && below(3) == 0)
      beat.len = 13'(4096 - offset + 1 + below(4095));
    else
      beat.len = 13'(1 + below(4096 - offset));
    return beat;
  endfunction

  // Posts come in runs of one function now and then, so that posts queue behind each other
  function automatic logic [127:0] post_next();
    int func = (below(5) < 2) ? last_post_func : below(16);
    logic [51:0] page;
    page = next_page(func);
    last_post_func = func;
    post_seq++;
    return {32'(post_seq), 28'(random32()), 4'(func), page, 12'(below(4096))};
  endfunction

  function automatic void drive_ports();
    for (int tap = 0; tap < 4; tap++) begin
      if (tap_fired[tap])
        tap_busy[tap] = 1'b0;
      tap_fired[tap] = 1'b0;
      if (!tap_busy[tap] && stress_on) begin
        tap_beat[tap] = tap_next();
        tap_busy[tap] = 1'b1;
        tap_present[tap] = cycle + 1;
        tap_over[tap] = 1'b0;
        tap_mode_over[tap] = 1'b0;
      end
      wtap_valid[tap] = tap_busy[tap];
      wtap_addr[64 * tap +: 64] = tap_beat[tap].addr;
      wtap_len[13 * tap +: 13] = tap_beat[tap].len;
      wtap_func[4 * tap +: 4] = tap_beat[tap].func;
    end

    if (ring_in_fired)
      ring_busy = 1'b0;
    ring_in_fired = 1'b0;
    if (!ring_busy && stress_on) begin
      ring_in_data = post_next();
      ring_busy = 1'b1;
    end
    ring_in_valid = ring_busy;

    // Stall ring_out for 10 to 70 cycles, then release it for 4 to 30, or now and then for 150
    // to 400, so that posts also pass one by one and each leave brings an own-page mark
    if (ready_left == 0) begin
      if (ring_out_ready && !release_long && burst_now > burst_most)
        burst_most = burst_now;
      burst_now = 0;
      ring_out_ready = !ring_out_ready;
      release_long = ring_out_ready && below(4) == 0;
      if (!ring_out_ready)
        ready_left = 10 + below(61);
      else if (release_long)
        ready_left = 150 + below(251);
      else
        ready_left = 4 + below(27);
    end
    ready_left--;
    if (ring_out_release)
      ring_out_ready = 1'b1;
    harv_tready = 1'b1;
  endfunction

  // A held beat is accepted within ADMIT_MODE_WAIT_MAX edges of the later of its first edge and
  // the first edge of admission mode, X + 1 when a post is first presented at X, and while a post
  // waits within ADMIT_WAIT_MAX edges of the later of its first edge and the acceptance of the
  // first post of the current run of waiting posts
  int mode_start = -1;
  int wait_run_start = -1;

  function automatic void tap_waits(int at, logic [3:0] fire);
    int since;
    int waited;

    // From the first edge of admission mode
    if (posts_waiting.size() == 0 && !ring_in_valid)
      mode_start = -1;
    else begin
      if (mode_start < 0)
        mode_start = at + 1;
      for (int tap = 0; tap < 4; tap++) begin
        if (!tap_busy[tap])
          continue;
        since = (tap_present[tap] > mode_start) ? tap_present[tap] : mode_start;
        waited = at - since;
        if (waited > tap_mode_worst[tap])
          tap_mode_worst[tap] = waited;
        if (waited > ADMIT_MODE_WAIT_MAX && !tap_mode_over[tap]) begin
          tap_mode_over[tap] = 1'b1;
          fail($sformatf("admission wait (Write taps): beat on tap %0d sampled from edge %0d %0s at edge %0d, %0d edges after the later of that edge and edge %0d, the first edge of admission mode",
                         tap, tap_present[tap], fire[tap] ? "was accepted" : "is still held", at, waited, mode_start));
        end
      end
    end

    // While a post waits
    if (posts_waiting.size() == 0) begin
      wait_run_start = -1;
      return;
    end
    if (wait_run_start < 0)
      wait_run_start = at;
    for (int tap = 0; tap < 4; tap++) begin
      if (!tap_busy[tap])
        continue;
      since = (tap_present[tap] > wait_run_start) ? tap_present[tap] : wait_run_start;
      waited = at - since;
      if (waited > tap_wait_worst[tap])
        tap_wait_worst[tap] = waited;
      if (waited > ADMIT_WAIT_MAX && !tap_over[tap]) begin
        tap_over[tap] = 1'b1;
        fail($sformatf("admission wait (Write taps): beat on tap %0d sampled from edge %0d %0s at edge %0d, %0d edges after the later of that edge and edge %0d, where posts began to wait",
                       tap, tap_present[tap], fire[tap] ? "was accepted" : "is still held", at, waited, wait_run_start));
      end
    end
  endfunction

  function automatic void accept_beat(int tap, int at);
    beat_t beat = tap_beat[tap];
    logic [63:0] last_byte = beat.addr + 64'(beat.len) - 64'd1;
    logic [51:0] first = beat.addr[63:12];
    for (logic [51:0] page = first; page <= last_byte[63:12]; page++)
      add_mark(int'(beat.func), page, at, 1'b0, posts_waiting.size() > 0);
    if (stress_on)
      tap_beats[tap]++;
  endfunction

  function automatic void sample_ports();
    int at = cycle + 1;
    logic [3:0] fire = wtap_valid & wtap_ready;
    take_writes();
    check_leaves();
    check_deadlines();
    if (!checks_on)
      return;
    if (ring_in_valid && ring_in_ready)
      accept_post(at);
    if (ring_out_valid && ring_out_ready)
      post_leaves(at);
    tap_waits(at, fire);
    for (int tap = 0; tap < 4; tap++)
      if (fire[tap])
        accept_beat(tap, at);
    if (harv_tvalid && harv_tready)
      stream_beat(at);
    tap_fired = '{fire[0], fire[1], fire[2], fire[3]};
    ring_in_fired = ring_in_valid && ring_in_ready;
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------

  bit axi_busy = 1'b0;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit accepted = 1'b0;
    int waited = 0;
    while (axi_busy)
      @(posedge clk_cfg);
    axi_busy = 1'b1;
    @(posedge clk_cfg);
    #(drive_delay);
    axil_awvalid = 1'b1;
    axil_awaddr = addr;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_bready = 1'b1;
    forever begin
      #(period_ns + sample_delay - drive_delay);
      if (axil_awvalid && axil_awready)
        address_done = 1'b1;
      if (axil_wvalid && axil_wready)
        data_done = 1'b1;

      // A START acts from the edge that accepts the write
      if (address_done && data_done && !accepted) begin
        accepted = 1'b1;
        if (addr == REG_HARV_CTRL && data[0]) begin
          harvest_active = 1'b1;
          harvest_start_edge = cycle + 1;
          harvest_received = 0;
        end
      end
      if (accepted && axil_bvalid) begin
        if (axil_bresp !== 2'b00)
          fail($sformatf("write of %h to register %h returned response %b", data, addr, axil_bresp));
        break;
      end
      @(posedge clk_cfg);
      #(drive_delay);
      if (address_done)
        axil_awvalid = 1'b0;
      if (data_done)
        axil_wvalid = 1'b0;
      if (++waited == 1000) begin
        fail($sformatf("AXI4-Lite write of %h to register %h got no response", data, addr));
        break;
      end
    end
    @(posedge clk_cfg);
    #(drive_delay);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    bit address_done = 1'b0;
    int waited = 0;
    while (axi_busy)
      @(posedge clk_cfg);
    axi_busy = 1'b1;
    @(posedge clk_cfg);
    #(drive_delay);
    axil_arvalid = 1'b1;
    axil_araddr = addr;
    axil_rready = 1'b1;
    data = 'x;
    forever begin
      #(period_ns + sample_delay - drive_delay);
      if (axil_arvalid && axil_arready)
        address_done = 1'b1;
      if (address_done && axil_rvalid) begin
        data = axil_rdata;
        if (axil_rresp !== 2'b00)
          fail($sformatf("read of register %h returned response %b", addr, axil_rresp));
        break;
      end
      @(posedge clk_cfg);
      #(drive_delay);
      if (address_done)
        axil_arvalid = 1'b0;
      if (++waited == 1000) begin
        fail($sformatf("AXI4-Lite read of register %h got no data", addr));
        break;
      end
    end
    @(posedge clk_cfg);
    #(drive_delay);
    axil_arvalid = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
  endtask

  // ------------------------------------------------------------------
  // Steps of the run
  // ------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // Release both resets between clock edges and wait for the SRAM clear to end
  task automatic start_up();
    wait_cycles(12);
    #(0.45 * period_ns);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    trst_n = 1'b1;
    while (wtap_ready !== 4'hF) begin
      @(posedge clk_core);
      if (cycle > 2000) begin
        fail("wtap_ready did not rise after the core reset");
        return;
      end
    end
    checks_on = 1'b1;
    note($sformatf("core ready at edge %0d", cycle));
  endtask

  task automatic set_windows();
    logic [51:0] base;
    for (int func = 0; func < 16; func++) begin
      base = window_base(func);
      axi_write(REG_WIN_BASE_LO + 12'(16 * func), base[31:0]);
      axi_write(REG_WIN_BASE_HI + 12'(16 * func), 32'(base[51:32]));
      axi_write(REG_WIN_PAGES + 12'(16 * func), WINDOW_PAGES);
      axi_write(REG_WIN_CTRL + 12'(16 * func), {1'b1, 14'd0, 17'(WINDOW_PAGES * func)});
    end
    axi_write(REG_HARV_BASE, 32'd0);
    axi_write(REG_HARV_COUNT, BITMAP_WORDS);
  endtask

  task automatic harvest_wait();
    int waited = 0;
    while (harvest_active) begin
      @(posedge clk_core);
      if (++waited == 20000) begin
        fail($sformatf("harvest (Harvest): the harvest started at edge %0d ended after %0d beats", harvest_start_edge, harvest_received));
        harvest_active = 1'b0;
      end
    end
  endtask

  // Full harvests, each started as soon as the last beat of the one before is taken
  bit harvest_looping = 1'b0;

  task automatic harvest_loop();
    while (stress_on) begin
      axi_write(REG_HARV_CTRL, 32'd1);
      harvest_wait();
    end
    harvest_looping = 1'b0;
  endtask

  task automatic stress();
    note($sformatf("stress on bank %0d for %0d edges: four taps, back-to-back posts, ring_out_ready stalled and released, full harvests",
                   bank, stress_edges));
    stress_on = 1'b1;
    harvest_looping = 1'b1;
    fork
      harvest_loop();
    join_none
    for (int step = 0; step < stress_edges / 1000; step++) begin
      wait_cycles(1000);
      note($sformatf("%0d posts left, beats %0d %0d %0d %0d, %0d harvests, %0d marks pending",
                     posts_left, tap_beats[0], tap_beats[1], tap_beats[2], tap_beats[3], harvests_done, pending_total));
    end
    wait_cycles(stress_edges % 1000);
    stress_on = 1'b0;
  endtask

  // Let every post leave and every mark commit, then return the whole bitmap once more
  task automatic drain();
    int waited = 0;
    ring_out_release = 1'b1;
    while (tap_busy[0] || tap_busy[1] || tap_busy[2] || tap_busy[3] || ring_busy || posts_waiting.size() > 0 || harvest_looping) begin
      @(posedge clk_core);
      if (++waited == 20000) begin
        fail("the taps, posts or harvest did not drain");
        break;
      end
    end
    wait_cycles(32);
    if (pending_total > 0)
      foreach (marks[id])
        if (marks[id].commit < 0)
          fail($sformatf("mark of function %0d at bit %0d accepted at edge %0d was never committed",
                         marks[id].func, marks[id].index, marks[id].accept));
    note("final harvest of the whole bitmap");
    axi_write(REG_HARV_CTRL, 32'd1);
    harvest_wait();
    for (int word = 0; word < BITMAP_WORDS; word++)
      foreach (word_open[word][slot])
        fail($sformatf("harvest (Harvest): mark of function %0d at bit %0d accepted at edge %0d was never returned",
                       marks[word_open[word][slot]].func, marks[word_open[word][slot]].index, marks[word_open[word][slot]].accept));
  endtask

  task automatic check_counters();
    reg_expect(REG_MARK_COUNT, 32'(marks_total), '1, "MARK_COUNT after the run");
    reg_expect(REG_DROP_COUNT, 32'd0, '1, "DROP_COUNT after the run");
    reg_expect(REG_POST_COUNT, 32'(posts_left), '1, "POST_COUNT after the run");
    reg_expect(REG_OVERFLOW, 32'd0, '1, "OVERFLOW after the run");
    reg_expect(REG_STATUS, 32'd0, 32'(1 << STATUS_HARV_ERR), "STATUS.HARV_ERR after the run");
  endtask

  task automatic report();
    int busiest = 0;
    int fewest;
    note($sformatf("beats taken by taps 0 to 3: %0d, %0d, %0d, %0d; worst wait while a post waits: %0d, %0d, %0d, %0d edges (bound %0d)",
                   tap_beats[0], tap_beats[1], tap_beats[2], tap_beats[3],
                   tap_wait_worst[0], tap_wait_worst[1], tap_wait_worst[2], tap_wait_worst[3], ADMIT_WAIT_MAX));
    note($sformatf("worst wait from the first edge of admission mode, taps 0 to 3: %0d, %0d, %0d, %0d edges (bound %0d)",
                   tap_mode_worst[0], tap_mode_worst[1], tap_mode_worst[2], tap_mode_worst[3], ADMIT_MODE_WAIT_MAX));
    for (int tap = 0; tap < 4; tap++)
      if (tap_beats[tap] > busiest)
        busiest = tap_beats[tap];
    fewest = busiest;
    for (int tap = 0; tap < 4; tap++)
      if (tap_beats[tap] < fewest)
        fewest = tap_beats[tap];
    if (2 * fewest < busiest)
      fail($sformatf("admission share (Write taps): one tap took %0d beats and the busiest %0d, fewer than half", fewest, busiest));
    note($sformatf("own-page marks issued while another post waits: %0d, worst commit L + %0d; %0d of them taken by a harvest; %0d on a bit already set, lower limit L + %0d",
                   own_bounded, own_worst, own_by_harvest, own_untimed, own_untimed_worst));
    note($sformatf("tap marks accepted while a post waits: %0d, worst commit A + %0d; %0d on a bit already set, lower limit A + %0d",
                   tap_bounded, tap_worst, tap_untimed, tap_untimed_worst));
    note($sformatf("posts: %0d accepted, %0d left, at most %0d waiting, bursts of up to %0d on one short release of ring_out_ready; %0d earlier marks cleared by a harvest before their post left, judged by its beat",
                   posts_accepted, posts_left, posts_waiting_most, burst_most, marks_left_to_harvest));
    note($sformatf("harvests: %0d of %0d words, longest %0d cycles from first to last beat, %0d marks returned, %0d of them taken from a bank",
                   harvests_done, BITMAP_WORDS, harvest_span_worst, harvest_returned, harvest_taken));
    if (own_misses + tap_misses > MISSES_LISTED)
      fail($sformatf("own-page and mark bounds: %0d own-page marks and %0d tap marks missed the bound in all, the first %0d listed above",
                     own_misses, tap_misses, MISSES_LISTED));
  endtask

  // ------------------------------------------------------------------
  // Clocks, sampling and the run
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("bank=%d", bank));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("edges=%d", stress_edges));
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = 0.2 * period_ns;
    sample_delay = 0.8 * period_ns;
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    clear_statistics();
    for (int word = 0; word < BITMAP_WORDS; word++) begin
      word_clear[word] = -1;
      word_ghost[word] = '0;
    end
    for (int tap = 0; tap < 4; tap++) begin
      tap_busy[tap] = 1'b0;
      tap_fired[tap] = 1'b0;
      tap_present[tap] = 0;
      tap_over[tap] = 1'b0;
      tap_mode_over[tap] = 1'b0;
      tap_beats[tap] = 0;
      tap_wait_worst[tap] = -1;
      tap_mode_worst[tap] = -1;
      tap_beat[tap] = '0;
    end
    for (int func = 0; func < 16; func++)
      recent_page[func] = bank_page(func, 0, 0);
    $display("admission_stress_tb: bank %0d, seed %0d, %0d edges, clk_core period %0.3f ns", bank, seed, stress_edges, period_ns);

    fork
      // Core clock, with clk_cfg rising on every other core edge
      forever begin
        #(period_ns / 2.0);
        cycle = cycle + 1;
        clk_core = 1'b1;
        clk_cfg = ~clk_cfg;
        #(period_ns / 2.0);
        clk_core = 1'b0;
      end

      // TCK at 20 ns with TMS high, so the TAP stays in Test-Logic-Reset
      begin
        #(7.3);
        forever begin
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
        #((real'(stress_edges) + 20000.0) * period_ns);
        $display("BENCH FAIL admission_stress: watchdog at cycle %0d", cycle);
        $finish;
      end
    join_none

    // Every SRAM model found its macro
    #(0.1);
    if (registered !== '1 || unknown_paths != 0 || duplicate_paths != 0)
      fail($sformatf("SRAM models registered %b with %0d unknown and %0d duplicate paths", registered, unknown_paths, duplicate_paths));
    if (bank < 0 || bank > 7)
      fail($sformatf("bank %0d is not one of the eight banks", bank));

    start_up();
    set_windows();
    stress();
    drain();
    check_counters();
    report();
    note($sformatf("%0d marks, %0d posts, %0d harvests, %0d errors", marks_total, posts_left, harvests_done, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL admission_stress: %0d errors", errors);
    $finish;
  end

endmodule
