// Write-tap ingress lane
module kp_ingress #(
  parameter int LANE_DEPTH = 5
) (
  input  logic              clk,
  input  logic              rst,

  // Tap port
  input  logic              tap_valid,
  output logic              tap_ready_q,
  input  logic [63:0]       tap_addr,
  input  logic [12:0]       tap_len,
  input  logic [3:0]        tap_func,

  // Windows
  input  logic [16*52-1:0]  win_base,
  input  logic [16*18-1:0]  win_pages,
  input  logic [16*17-1:0]  win_offset,
  input  logic [15:0]       win_enable,

  // Ordering state and flow-control mode
  input  logic [15:0]       epoch,
  input  logic              gen,
  input  logic              stream_mode,
  input  logic              admit_mode,
  input  logic              post_seen,
  input  logic              block,

  // Own-page marks of ring posts, as bit indices
  input  logic              own_valid,
  input  logic [16:0]       own_index,
  input  logic [3:0]        own_func,
  input  logic              own_epoch,
  input  logic              own_gen,

  // Admission
  output logic              adm_req,
  output logic [2:0]        adm_bank0,
  output logic [2:0]        adm_bank1,
  output logic              adm_need0,
  output logic              adm_need1,
  input  logic              adm_grant,
  output logic              adm_busy_q,

  // Lane head register to the crossbar
  output logic              head_need0_q,
  output logic              head_need1_q,
  output logic              head_res_q,
  output logic [7:0]        head_bank0_q,
  output logic [7:0]        head_bank1_q,
  output logic [10:0]       head_word0,
  output logic [10:0]       head_word1,
  output logic [5:0]        head_pos,
  output logic [2:0]        head_bits0,
  output logic [1:0]        head_bits1,
  output logic [4:0]        head_pair,
  output logic              head_gen,
  input  logic              head_take0,
  input  logic              head_take1,

  // Pending report and status
  output logic [31:0]       rep_pairs_q,
  output logic [1:0]        rep_gens_q,
  output logic              drained_q,
  output logic [1:0]        mark_count_q,
  output logic [1:0]        drop_count_q,
  output logic [15:0]       overflow_q
);

  localparam int COUNT_W = (LANE_DEPTH < 8) ? 3 : 4;
  localparam int BUF_DEPTH = LANE_DEPTH - 1;
  localparam int PTR_W = (BUF_DEPTH <= 2) ? 1 : $clog2(BUF_DEPTH);

  // Beat after the lookup and the split, with its pair and generation in the
  // top bits [38:33]
  typedef struct packed {
    logic [3:0]  func;
    logic        epoch;
    logic        gen;
    logic [10:0] word0;
    logic [10:0] word1;
    logic [5:0]  pos;
    logic [2:0]  bits0;
    logic [1:0]  bits1;
  } insert_t;

  // Tap boundary register
  logic        tap_valid_q;
  logic [63:0] tap_addr_q;
  logic [12:0] tap_len_q;
  logic [3:0]  tap_func_q;
  logic        tap_rdy_q;
  logic        tap_adm_q;
  logic        ready_adm_q;
  logic [15:0] epoch_copy_q;
  logic        gen_copy_q;

  always_ff @(posedge clk) begin
    tap_valid_q <= tap_valid;
    tap_addr_q <= tap_addr;
    tap_len_q <= tap_len;
    tap_rdy_q <= tap_ready_q;
    tap_adm_q <= ready_adm_q;
    epoch_copy_q <= epoch;
    gen_copy_q <= gen;
  end

  // Register the function once more for every eleven bits of the window
  // select, so that each copy steers only its own slice and can sit beside it.
  // These registers carry keep, because synthesis would otherwise merge them.
  localparam int WINDOW_W = 88;
  localparam int SLICE_W = 11;
  localparam int WINDOW_COPIES = WINDOW_W / SLICE_W;

  logic [WINDOW_COPIES-1:0][3:0] window_func_q;

  (* keep *)
  always_ff @(posedge clk) begin
    tap_func_q <= tap_func;
    for (int c = 0; c < WINDOW_COPIES; c++)
      window_func_q[c] <= tap_func;
  end

  logic tap_acc_stream;

  assign tap_acc_stream = tap_valid_q & tap_rdy_q & ~tap_adm_q;

  // Own-page mark, already looked up and reserved by the ring path
  logic        go_tap_q;
  logic        go_own_q;
  logic        disp_q;
  logic        disp_tap_q;
  logic [16:0] own_index_q;
  logic [3:0]  own_func_q;
  logic        own_epoch_q;
  logic        own_gen_q;

  always_ff @(posedge clk) begin
    if (own_valid) begin
      own_index_q <= own_index;
      own_func_q <= own_func;
      own_epoch_q <= own_epoch;
      own_gen_q <= own_gen;
    end
  end

  // Count the pages of the tap beat
  logic [1:0] tap_span;
  logic [1:0] tap_pages;

  assign tap_span = 2'(({2'b00, tap_addr_q[11:0]} + {1'b0, tap_len_q} - 14'd1) >> 12);
  assign tap_pages = (tap_len_q == 13'd0) ? 2'd0 : tap_span + 2'd1;

  // Select the window as a one-hot AND-OR, which maps to fewer cells than a
  // mux tree in a kit without a wide mux cell. Each slice of the window
  // fields is steered by its own copy of the function.
  // Flat vectors: slice c's one-hot select is window_onehot[16*c +: 16] and
  // window f's fields are window_fields[WINDOW_W*f +: WINDOW_W], so that every
  // simulator of the project elaborates the variable indices below.
  logic [16*WINDOW_COPIES-1:0]    window_onehot;
  logic [16*WINDOW_W-1:0]         window_fields;
  logic [WINDOW_W-1:0]            tap_window;
  logic [51:0]                    tap_base;
  logic [17:0]                    tap_limit;
  logic [16:0]                    tap_offset;
  logic                           tap_enable;

  always_comb begin
    for (int c = 0; c < WINDOW_COPIES; c++)
      window_onehot[16*c +: 16] = 16'd1 << window_func_q[c];
    for (int f = 0; f < 16; f++)
      window_fields[WINDOW_W*f +: WINDOW_W] = {win_enable[f], win_offset[17*f +: 17], win_pages[18*f +: 18], win_base[52*f +: 52]};
  end

  always_comb begin
    tap_window = '0;
    for (int i = 0; i < WINDOW_W; i++)
      for (int f = 0; f < 16; f++)
        tap_window[i] = tap_window[i] | (window_onehot[16*(i / SLICE_W) + f] & window_fields[WINDOW_W*f + i]);
  end

  assign {tap_enable, tap_offset, tap_limit, tap_base} = tap_window;

  // Subtract the base page. Only the low 20 bits of the distance are formed,
  // and the high bits are compared instead, which keeps the subtraction off
  // the window multiplexer's path.
  logic [51:0] tap_page;
  logic [19:0] tap_dist;
  logic        tap_borrow;

  assign tap_page = tap_addr_q[63:12];
  assign {tap_borrow, tap_dist} = {1'b0, tap_page[19:0]} - {1'b0, tap_base[19:0]};

  // Step the high page bits for the neighbouring compares
  logic [31:0] page_less;
  logic [31:0] page_more;

  assign page_less = tap_page[51:20] - 32'd1;
  assign page_more = tap_page[51:20] + 32'd1;

  // Register the lookup. Each high compare is registered in two halves to
  // keep the reduction after the window multiplexer short.
  logic        look_stream_q;
  logic [3:0]  look_func_q;
  logic        look_epoch_q;
  logic        look_gen_q;
  logic [19:0] look_dist_q;
  logic        look_borrow_q;
  logic [1:0]  look_high_same_q;
  logic [1:0]  look_high_above_q;
  logic [1:0]  look_high_below_q;
  logic [17:0] look_limit_q;
  logic [16:0] look_offset_q;
  logic [16:0] look_offset_next_q;
  logic        look_enable_q;
  logic [1:0]  look_pages_q;
  logic [COUNT_W-1:0] fifo_count_q;

  always_ff @(posedge clk) begin
    if (rst)
      look_stream_q <= 1'b0;
    else
      look_stream_q <= tap_acc_stream;
  end

  always_ff @(posedge clk) begin
    look_func_q <= tap_func_q;
    look_epoch_q <= epoch_copy_q[tap_func_q];
    look_gen_q <= gen_copy_q;
    look_dist_q <= tap_dist;
    look_borrow_q <= tap_borrow;
    look_high_same_q <= {tap_page[51:36] == tap_base[51:36], tap_page[35:20] == tap_base[35:20]};
    look_high_above_q <= {page_less[31:16] == tap_base[51:36], page_less[15:0] == tap_base[35:20]};
    look_high_below_q <= {page_more[31:16] == tap_base[51:36], page_more[15:0] == tap_base[35:20]};
    look_limit_q <= tap_limit;
    look_offset_q <= tap_offset;
    look_offset_next_q <= tap_offset + 17'd64;
    look_enable_q <= tap_enable;
    look_pages_q <= tap_pages;
  end

  // Check the bounds and split into word inserts
  logic        dist_low;
  logic        dist_wrap;
  logic        dist_inside;
  logic        dist_ones;
  logic [2:0]  page_used;
  logic [2:0]  low_hit;
  logic [2:0]  wrap_hit;
  logic [2:0]  in_window;
  logic [2:0]  dropped;
  logic [16:0] bit_first;
  logic [16:0] bit_next_word;
  insert_t     split;
  logic [1:0]  split_marks;
  logic [1:0]  split_drops;
  logic        split_any;

  // The high distance bits are all zero or all one, taken from the compares
  // of cycle 1 and the borrow of the low bits
  assign dist_low = look_borrow_q ? &look_high_above_q : &look_high_same_q;
  assign dist_wrap = look_borrow_q ? &look_high_same_q : &look_high_below_q;

  // Page k lies below the limit when the distance does and no sum of the
  // distance and 1 to k equals the limit. The sums are tested without a carry
  // chain: the distance plus one equals the limit exactly when they differ in
  // bit 0, and in each higher bit exactly when they differ in the bit below
  // and that bit of the distance is one.
  logic [19:0] limit_wide;
  logic [19:0] differ;
  logic [19:0] carry_in;
  logic        plus_one_hit;
  logic        plus_two_hit;

  assign limit_wide = {2'b00, look_limit_q};
  assign differ = look_dist_q ^ limit_wide;
  assign carry_in = {differ[18:0] & look_dist_q[18:0], 1'b1};

  assign plus_one_hit = (differ == carry_in);
  assign plus_two_hit = (differ[19:2] == carry_in[19:2]) & differ[1] & ~differ[0];

  // A wrapped distance reaches the window only within two pages of the
  // all-ones value
  assign dist_inside = (look_dist_q < limit_wide);
  assign dist_ones = &look_dist_q[19:1];
  assign low_hit[0] = dist_inside;
  assign low_hit[1] = dist_inside & ~plus_one_hit;
  assign low_hit[2] = low_hit[1] & ~plus_two_hit;
  assign wrap_hit[0] = 1'b0;
  assign wrap_hit[1] = dist_ones & look_dist_q[0] & (look_limit_q != '0);
  assign wrap_hit[2] = (dist_ones & look_dist_q[0] & (look_limit_q[17:1] != '0)) |
                       (dist_ones & ~look_dist_q[0] & (look_limit_q != '0));

  assign page_used[0] = (look_pages_q != 2'd0);
  assign page_used[1] = look_pages_q[1];
  assign page_used[2] = (look_pages_q == 2'd3);
  assign in_window = {3{look_enable_q}} & page_used &
                     (({3{dist_low}} & low_hit) | ({3{dist_wrap}} & wrap_hit));
  assign dropped = page_used & ~in_window;

  assign bit_first = look_offset_q + look_dist_q[16:0];
  assign bit_next_word = look_offset_next_q + look_dist_q[16:0];

  always_comb begin
    split.func = look_func_q;
    split.epoch = look_epoch_q;
    split.gen = look_gen_q;
    split.word0 = bit_first[16:6];
    split.word1 = bit_next_word[16:6];
    split.pos = bit_first[5:0];
    split.bits0[0] = in_window[0];
    split.bits0[1] = in_window[1] & (bit_first[5:0] != 6'd63);
    split.bits0[2] = in_window[2] & (bit_first[5:0] < 6'd62);
    split.bits1[0] = (in_window[1] & (bit_first[5:0] == 6'd63)) | (in_window[2] & (bit_first[5:0] == 6'd62));
    split.bits1[1] = in_window[2] & (bit_first[5:0] == 6'd63);
  end

  assign split_marks = 2'(in_window[0]) + 2'(in_window[1]) + 2'(in_window[2]);
  assign split_drops = 2'(dropped[0]) + 2'(dropped[1]) + 2'(dropped[2]);
  assign split_any = |in_window;

  // Held lookup for admission
  insert_t held_q;
  logic [1:0] held_marks_q;
  logic [1:0] held_drops_q;
  logic [1:0] age_q;
  logic    held_ok;
  logic    held_freeze;

  assign held_freeze = adm_grant | go_tap_q;
  assign held_ok = (age_q == 2'd2) & tap_valid_q;

  always_ff @(posedge clk) begin
    if (!held_freeze) begin
      held_q <= split;
      held_marks_q <= split_marks;
      held_drops_q <= split_drops;
    end
  end

  // Count the cycles that the same beat has been looked up
  always_ff @(posedge clk) begin
    if (rst)
      age_q <= 2'd0;
    else if (tap_valid_q && !tap_rdy_q)
      age_q <= (age_q == 2'd2) ? 2'd2 : age_q + 2'd1;
    else
      age_q <= 2'd0;
  end

  // Ask for a reservation
  assign adm_req = admit_mode & ~block & held_ok & ~go_tap_q & ~disp_tap_q;
  assign adm_bank0 = held_q.word0[2:0];
  assign adm_bank1 = held_q.word1[2:0];
  assign adm_need0 = (held_q.bits0 != 3'd0);
  assign adm_need1 = (held_q.bits1 != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      go_tap_q <= 1'b0;
      go_own_q <= 1'b0;
      disp_q <= 1'b0;
      disp_tap_q <= 1'b0;
      adm_busy_q <= 1'b0;
    end else begin
      go_tap_q <= adm_grant;
      go_own_q <= own_valid;
      disp_q <= go_tap_q | go_own_q;
      disp_tap_q <= go_tap_q;
      adm_busy_q <= adm_grant | go_tap_q | go_own_q | disp_q;
    end
  end

  // Stream buffer behind the head register. Entries are written in place at
  // the write pointer, and a pop loads only the head and moves the read
  // pointer, so the crossbar's grant steers no more than the head.
  insert_t            buf_q [BUF_DEPTH];
  logic [BUF_DEPTH-1:0] buf_valid_q;
  logic [PTR_W-1:0]   wr_ptr_q;
  logic [PTR_W-1:0]   rd_ptr_q;
  insert_t            buf_first;
  logic               buf_ready;
  logic               fifo_push;
  logic               fifo_pop;
  logic               stream_pop;
  logic               head_valid;
  logic               head_free;
  logic               head_from_buf;
  logic               head_bypass;
  logic               dispatch;

  assign buf_first = buf_q[rd_ptr_q];
  assign buf_ready = buf_valid_q[rd_ptr_q];
  assign head_valid = head_need0_q | head_need1_q;
  assign fifo_push = look_stream_q & split_any;
  assign fifo_pop = head_valid & (~head_need0_q | head_take0) & (~head_need1_q | head_take1);
  assign stream_pop = fifo_pop & ~head_res_q;
  assign head_free = ~head_valid | fifo_pop;
  assign head_from_buf = head_free & buf_ready;
  assign head_bypass = head_free & ~buf_ready;
  assign dispatch = go_tap_q | go_own_q;

  function automatic logic [PTR_W-1:0] ptr_step(input logic [PTR_W-1:0] ptr);
    return (int'(ptr) == BUF_DEPTH - 1) ? '0 : ptr + 1'b1;
  endfunction

  // Move the pointers. The read slot is cleared before the write slot is set,
  // because a full buffer that pops and pushes in one cycle uses one slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count_q <= '0;
      buf_valid_q <= '0;
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
    end else begin
      fifo_count_q <= fifo_count_q + COUNT_W'(fifo_push) - COUNT_W'(stream_pop);
      if (head_from_buf) begin
        buf_valid_q[rd_ptr_q] <= 1'b0;
        rd_ptr_q <= ptr_step(rd_ptr_q);
      end
      if (fifo_push && !head_bypass) begin
        buf_valid_q[wr_ptr_q] <= 1'b1;
        wr_ptr_q <= ptr_step(wr_ptr_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (look_stream_q)
      buf_q[wr_ptr_q] <= split;
  end

  // Load the head register: an own-page mark, a dispatched beat, the oldest
  // buffer entry or the split beat itself. A dispatched beat is stamped with
  // the epoch and the generation that the tap register captures at its
  // acceptance edge.
  insert_t head_q;
  insert_t head_next;
  insert_t own_insert;
  logic    head_next_need0;
  logic    head_next_need1;

  always_comb begin
    own_insert = '0;
    own_insert.func = own_func_q;
    own_insert.epoch = own_epoch_q;
    own_insert.gen = own_gen_q;
    own_insert.word0 = own_index_q[16:6];
    own_insert.pos = own_index_q[5:0];
    own_insert.bits0 = 3'b001;
  end

  always_comb begin
    if (go_own_q) begin
      head_next = own_insert;
      head_next_need0 = 1'b1;
      head_next_need1 = 1'b0;
    end else if (go_tap_q) begin
      head_next = held_q;
      head_next.epoch = epoch[held_q.func];
      head_next.gen = gen;
      head_next_need0 = (held_q.bits0 != 3'd0);
      head_next_need1 = (held_q.bits1 != 2'd0);
    end else if (buf_ready) begin
      head_next = buf_first;
      head_next_need0 = (buf_first.bits0 != 3'd0);
      head_next_need1 = (buf_first.bits1 != 2'd0);
    end else begin
      head_next = split;
      head_next_need0 = fifo_push & (split.bits0 != 3'd0);
      head_next_need1 = fifo_push & (split.bits1 != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_need0_q <= 1'b0;
      head_need1_q <= 1'b0;
      head_res_q <= 1'b0;
    end else if (dispatch || head_free) begin
      head_need0_q <= head_next_need0;
      head_need1_q <= head_next_need1;
      head_res_q <= dispatch;
    end else begin
      head_need0_q <= head_need0_q & ~head_take0;
      head_need1_q <= head_need1_q & ~head_take1;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch || head_free) begin
      head_q <= head_next;
      head_bank0_q <= 8'd1 << head_next.word0[2:0];
      head_bank1_q <= 8'd1 << head_next.word1[2:0];
    end
  end

  assign head_word0 = head_q.word0;
  assign head_word1 = head_q.word1;
  assign head_pos = head_q.pos;
  assign head_bits0 = head_q.bits0;
  assign head_bits1 = head_q.bits1;
  assign head_pair = {head_q.func, head_q.epoch};
  assign head_gen = head_q.gen;

  // Tap ready
  logic stream_ready;
  logic ready_stream_q;
  int   lane_load;

  assign ready_stream_q = tap_ready_q & ~ready_adm_q;
  assign lane_load = int'(fifo_count_q) + int'(look_stream_q) + int'(tap_acc_stream) + int'(ready_stream_q);
  assign stream_ready = stream_mode & ~post_seen & ~block & (lane_load + 1 <= LANE_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_ready_q <= 1'b0;
      ready_adm_q <= 1'b0;
    end else begin
      tap_ready_q <= stream_ready | adm_grant;
      ready_adm_q <= adm_grant;
    end
  end

  // Report every mark held from acceptance until it leaves the lane
  logic [31:0] rep_pairs;
  logic [1:0]  rep_gens;

  always_comb begin
    rep_pairs = '0;
    rep_gens = '0;
    if (tap_acc_stream) begin
      rep_pairs[{tap_func_q, epoch_copy_q[tap_func_q]}] = 1'b1;
      rep_gens[gen_copy_q] = 1'b1;
    end
    if (look_stream_q) begin
      rep_pairs[{look_func_q, look_epoch_q}] = 1'b1;
      rep_gens[look_gen_q] = 1'b1;
    end
    if (go_own_q) begin
      rep_pairs[{own_func_q, own_epoch_q}] = 1'b1;
      rep_gens[own_gen_q] = 1'b1;
    end
    for (int i = 0; i < BUF_DEPTH; i++) begin
      insert_t entry;
      entry = buf_q[i];
      if (buf_valid_q[i]) begin
        rep_pairs[{entry.func, entry.epoch}] = 1'b1;
        rep_gens[entry.gen] = 1'b1;
      end
    end
    if (head_valid) begin
      rep_pairs[{head_q.func, head_q.epoch}] = 1'b1;
      rep_gens[head_q.gen] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_pairs_q <= '0;
      rep_gens_q <= '0;
      drained_q <= 1'b0;
    end else begin
      rep_pairs_q <= rep_pairs;
      rep_gens_q <= rep_gens;
      drained_q <= (fifo_count_q == '0) & ~tap_acc_stream & ~look_stream_q & ~ready_stream_q;
    end
  end

  // Count pages as they are split
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_count_q <= 2'd0;
      drop_count_q <= 2'd0;
      overflow_q <= '0;
    end else begin
      mark_count_q <= 2'd0;
      drop_count_q <= 2'd0;
      overflow_q <= '0;
      if (look_stream_q) begin
        mark_count_q <= split_marks;
        drop_count_q <= split_drops;
        overflow_q[look_func_q] <= (split_drops != 2'd0);
      end else if (disp_tap_q) begin
        mark_count_q <= held_marks_q;
        drop_count_q <= held_drops_q;
        overflow_q[held_q.func] <= (held_drops_q != 2'd0);
      end else if (go_own_q) begin
        mark_count_q <= 2'd1;
      end
    end
  end

  // Bounds
  assert property (@(posedge clk) disable iff (rst) !(fifo_push && !stream_pop && int'(fifo_count_q) == LANE_DEPTH));
  assert property (@(posedge clk) disable iff (rst) !(look_stream_q && disp_q));
  assert property (@(posedge clk) disable iff (rst) !(disp_tap_q && go_own_q));
  assert property (@(posedge clk) disable iff (rst) !(dispatch && (fifo_count_q != '0 || !head_free)));
  assert property (@(posedge clk) disable iff (rst) !(go_tap_q && go_own_q));
  assert property (@(posedge clk) disable iff (rst) !(adm_grant && !adm_req));
  assert property (@(posedge clk) disable iff (rst)
    !(head_res_q && ((head_need0_q && !head_take0) || (head_need1_q && !head_take1))));

endmodule
