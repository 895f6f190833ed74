// Commit tracker and ring path
module kp_commit_tracker (
  input  logic              clk,
  input  logic              rst,
  input  logic              block,

  // Ring posts
  input  logic              ring_in_valid,
  output logic              ring_in_ready_q,
  input  logic [127:0]      ring_in_data,
  output logic              ring_out_valid_q,
  input  logic              ring_out_ready,
  output logic [127:0]      ring_out_data,

  // Epochs and flow-control mode for the lanes
  output logic [15:0]       epoch_q,
  input  logic              gen,
  output logic              stream_mode,
  output logic              admit_mode,
  output logic              post_seen,
  input  logic [3:0]        lane_drained,
  input  logic [3:0]        lane_busy,

  // Pending reports, one register stage behind each source
  input  logic [8*32-1:0]   bank_pairs,
  input  logic [4*32-1:0]   lane_pairs,
  output logic [1:0]        own_gens_q,

  // Windows for the own-page lookup
  input  logic [16*52-1:0]  win_base,
  input  logic [16*18-1:0]  win_pages,
  input  logic [16*17-1:0]  win_offset,
  input  logic [15:0]       win_enable,

  // Own-page marks to lane 0, as bit indices
  output logic              own_valid,
  output logic [16:0]       own_index,
  output logic [3:0]        own_func,
  output logic              own_epoch,
  output logic              own_gen,
  output logic [2:0]        own_bank,

  // Own pages dropped by the window check
  output logic              own_drop_q,
  output logic [3:0]        own_drop_func_q,

  // Status
  output logic              post_out,
  output logic              post_wait
);

  localparam int POSTS = 4;

  typedef enum logic [1:0] {
    FREE,
    WAIT,
    OWN
  } slot_t;

  typedef enum logic [1:0] {
    STREAM,
    DRAIN,
    ADMIT
  } mode_t;

  slot_t        slot_q [POSTS];
  logic [127:0] data_q [POSTS];
  logic         active_q [POSTS];
  logic         old_q [POSTS];
  logic [1:0]   age_q [POSTS];
  logic         fresh_q [POSTS];
  logic         sent_q [POSTS];
  logic         own_epoch_q [POSTS];
  logic         own_gen_q [POSTS];
  logic [16:0]  own_index_q [POSTS];
  logic [POSTS-1:0] older_q [POSTS];
  mode_t        mode_q;

  // Ring input boundary register
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic         in_rdy_q;
  logic         in_held;
  logic         accept;
  logic [3:0]   in_func;

  always_ff @(posedge clk) begin
    in_valid_q <= ring_in_valid;
    in_data_q <= ring_in_data;
    in_rdy_q <= ring_in_ready_q;
  end

  // A post seen at the last edge and not taken there is still presented, so
  // a ready raised now is certain to accept it at the next edge.
  assign in_held = in_valid_q & ~in_rdy_q;
  assign accept = ring_in_ready_q & in_held;
  assign in_func = in_data_q[67:64];

  // Ring output handshake seen one edge late
  logic        out_valid_seen_q;
  logic        out_ready_seen_q;
  logic [1:0]  out_slot_q;
  logic [1:0]  out_slot_seen_q;
  logic        leave;

  always_ff @(posedge clk) begin
    out_valid_seen_q <= ring_out_valid_q;
    out_ready_seen_q <= ring_out_ready;
  end

  assign leave = out_valid_seen_q & out_ready_seen_q;
  assign post_out = leave;

  // Second report stage near the tracker
  logic [31:0] pend_q;
  logic [31:0] own_pairs_q;
  logic [31:0] pend_all;

  always_comb begin
    pend_all = own_pairs_q;
    for (int b = 0; b < 8; b++)
      pend_all = pend_all | bank_pairs[32*b +: 32];
    for (int i = 0; i < 4; i++)
      pend_all = pend_all | lane_pairs[32*i +: 32];
  end

  always_ff @(posedge clk) begin
    if (rst)
      pend_q <= '0;
    else
      pend_q <= pend_all;
  end

  // Free slot for an arriving post
  logic [POSTS-1:0] free;
  logic [1:0]       alloc_slot;
  logic             any_free;

  always_comb begin
    alloc_slot = 2'd0;
    any_free = 1'b0;
    for (int i = POSTS - 1; i >= 0; i--) begin
      free[i] = (slot_q[i] == FREE);
      if (free[i]) begin
        alloc_slot = 2'(i);
        any_free = 1'b1;
      end
    end
  end

  // Active posts not yet sent. A post of a function becomes active once the
  // earlier one is in the ring output register, since that one waits for
  // nothing more and its own-page mark keeps its own epoch, so a post accepted
  // at the edge at which the earlier one leaves is not held an edge longer.
  logic [15:0] active_unsent;
  logic [POSTS-1:0] leaving;

  always_comb begin
    active_unsent = '0;
    for (int i = 0; i < POSTS; i++) begin
      leaving[i] = leave & (out_slot_seen_q == 2'(i));
      if (slot_q[i] == WAIT && active_q[i] && !sent_q[i])
        active_unsent[data_q[i][67:64]] = 1'b1;
    end
  end

  // Activate the oldest waiting post of every function with none active
  logic [POSTS-1:0] activate;
  logic             activate_new;
  logic [15:0]      flip;

  always_comb begin
    flip = '0;
    for (int i = 0; i < POSTS; i++) begin
      logic [3:0] func;
      logic       oldest;
      func = data_q[i][67:64];
      oldest = 1'b1;
      for (int j = 0; j < POSTS; j++) begin
        if (j != i && slot_q[j] == WAIT && !active_q[j] && data_q[j][67:64] == func && older_q[j][i])
          oldest = 1'b0;
      end
      activate[i] = (slot_q[i] == WAIT) & ~active_q[i] & ~active_unsent[func] & oldest;
      if (activate[i])
        flip[func] = 1'b1;
    end
    activate_new = accept & ~active_unsent[in_func];
    for (int i = 0; i < POSTS; i++) begin
      if (slot_q[i] == WAIT && !active_q[i] && data_q[i][67:64] == in_func)
        activate_new = 1'b0;
    end
    if (activate_new)
      flip[in_func] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      epoch_q <= '0;
    else
      epoch_q <= epoch_q ^ flip;
  end

  // Choose a post to send. The youngest ready post goes first, because a post
  // with nothing pending becomes ready exactly three cycles after acceptance
  // and must not queue behind an older post that was held by its marks.
  logic [POSTS-1:0] ready_to_go;
  logic [1:0]       send_slot;
  logic             send;
  logic             out_free;

  // Send only into an empty output register and not at the edge that sees a
  // post leave, so that posts leave at least three edges apart and one bank
  // gets an own-page mark at most every three cycles. A post accepted with
  // nothing ahead of it becomes ready two edges after acceptance, so no other
  // post is sent in the two cycles before, which would hold it past its pass
  // bound.
  logic fresh_near;

  always_comb begin
    fresh_near = 1'b0;
    for (int i = 0; i < POSTS; i++)
      fresh_near = fresh_near | ((slot_q[i] == WAIT) & active_q[i] & fresh_q[i] & (age_q[i] != 2'd2));
  end

  assign out_free = ~ring_out_valid_q & ~leave & ~fresh_near;

  logic [15:0] own_guard;

  always_comb begin
    for (int i = 0; i < POSTS; i++)
      ready_to_go[i] = (slot_q[i] == WAIT) & active_q[i] & ~sent_q[i] & (age_q[i] == 2'd2) &
                       ~pend_q[{data_q[i][67:64], old_q[i]}] & ~own_guard[data_q[i][67:64]];
    send_slot = 2'd0;
    send = 1'b0;
    for (int i = 0; i < POSTS; i++) begin
      logic youngest;
      youngest = 1'b1;
      for (int j = 0; j < POSTS; j++) begin
        if (j != i && ready_to_go[j] && older_q[i][j])
          youngest = 1'b0;
      end
      if (ready_to_go[i] && youngest) begin
        send_slot = 2'(i);
        send = out_free;
      end
    end
  end

  logic [127:0] send_data;

  always_comb begin
    send_data = '0;
    for (int i = 0; i < POSTS; i++)
      send_data = send_data | ({128{send_slot == 2'(i)}} & data_q[i]);
  end

  // Ring output register. The port's ready steers the valid and data flops
  // directly so that posts can leave on consecutive edges.
  always_ff @(posedge clk) begin
    if (rst)
      ring_out_valid_q <= 1'b0;
    else
      ring_out_valid_q <= send | (ring_out_valid_q & ~ring_out_ready);
  end

  logic [15:0] out_onehot_q;

  always_ff @(posedge clk) begin
    if (send) begin
      ring_out_data <= send_data;
      out_onehot_q <= 16'd1 << send_data[67:64];
      out_slot_q <= send_slot;
    end
    out_slot_seen_q <= out_slot_q;
  end

  // Look up the own page of the post on ring_out in every cycle. The lookup
  // registered at the edge that accepts the post is the one that decides, so
  // the window is sampled at that edge, and a later post of the function
  // never waits for a page that the window drops. The window select is
  // decoded as the post is sent.
  logic [51:0] out_page;
  logic [51:0] out_base;
  logic [17:0] out_limit;
  logic [16:0] out_offset;
  logic        out_enable;

  assign out_page = ring_out_data[63:12];

  always_comb begin
    out_base = '0;
    out_limit = '0;
    out_offset = '0;
    out_enable = 1'b0;
    for (int f = 0; f < 16; f++) begin
      out_base = out_base | ({52{out_onehot_q[f]}} & win_base[52*f +: 52]);
      out_limit = out_limit | ({18{out_onehot_q[f]}} & win_pages[18*f +: 18]);
      out_offset = out_offset | ({17{out_onehot_q[f]}} & win_offset[17*f +: 17]);
      out_enable = out_enable | (out_onehot_q[f] & win_enable[f]);
    end
  end

  logic [3:0]  look_func_q;
  logic [19:0] look_dist_q;
  logic        look_borrow_q;
  logic        look_high_same_q;
  logic        look_high_above_q;
  logic [17:0] look_limit_q;
  logic [16:0] look_offset_q;
  logic        look_enable_q;

  always_ff @(posedge clk) begin
    look_func_q <= ring_out_data[67:64];
    {look_borrow_q, look_dist_q} <= {1'b0, out_page[19:0]} - {1'b0, out_base[19:0]};
    look_high_same_q <= (out_page[51:20] == out_base[51:20]);
    look_high_above_q <= (out_page[51:20] - 32'd1 == out_base[51:20]);
    look_limit_q <= out_limit;
    look_offset_q <= out_offset;
    look_enable_q <= out_enable;
  end

  // Check the bound and form the bit index, as the ingress lanes do
  logic        own_hit;
  logic [16:0] own_hit_index;

  assign own_hit = look_enable_q & (look_borrow_q ? look_high_above_q : look_high_same_q) &
                   (look_dist_q < {2'b00, look_limit_q});
  assign own_hit_index = look_offset_q + look_dist_q[16:0];

  // Hold the next post of the function for the three cycles before the
  // pending report shows the own-page mark of a post that left, since that
  // post may already be active and aged
  logic [15:0] own_left;
  logic [15:0] own_left_q;
  logic [15:0] own_left_2q;

  assign own_left = (leave & own_hit) ? (16'd1 << look_func_q) : 16'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_left_q <= '0;
      own_left_2q <= '0;
    end else begin
      own_left_q <= own_left;
      own_left_2q <= own_left_q;
    end
  end

  assign own_guard = own_left | own_left_q | own_left_2q;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_drop_q <= 1'b0;
      own_drop_func_q <= '0;
    end else begin
      own_drop_q <= leave & ~own_hit;
      own_drop_func_q <= look_func_q;
    end
  end

  // Own page to lane 0 and its bank, one edge after the post leaves. Posts
  // leave at least three edges apart, so one register serves every own page.
  logic       own_valid_q;
  logic [1:0] own_slot_q;
  logic [1:0] leave_slot;

  assign leave_slot = out_slot_seen_q;

  always_ff @(posedge clk) begin
    if (rst)
      own_valid_q <= 1'b0;
    else
      own_valid_q <= leave & own_hit;
  end

  always_ff @(posedge clk) begin
    if (leave)
      own_slot_q <= leave_slot;
  end

  assign own_valid = own_valid_q;
  assign own_index = own_index_q[own_slot_q];
  assign own_func = data_q[own_slot_q][67:64];
  assign own_epoch = own_epoch_q[own_slot_q];
  assign own_gen = own_gen_q[own_slot_q];
  assign own_bank = own_index_q[own_slot_q][8:6];

  // Slot updates
  always_ff @(posedge clk) begin
    for (int i = 0; i < POSTS; i++) begin
      if (rst) begin
        slot_q[i] <= FREE;
        active_q[i] <= 1'b0;
        sent_q[i] <= 1'b0;
      end else if (accept && any_free && alloc_slot == 2'(i)) begin
        slot_q[i] <= WAIT;
        active_q[i] <= activate_new;
        sent_q[i] <= 1'b0;
      end else if (leaving[i]) begin
        if (own_hit)
          slot_q[i] <= OWN;
        else
          slot_q[i] <= FREE;
        active_q[i] <= 1'b0;
        sent_q[i] <= 1'b0;
      end else if (own_valid_q && own_slot_q == 2'(i)) begin
        slot_q[i] <= FREE;
      end else begin
        if (activate[i])
          active_q[i] <= 1'b1;
        if (send && send_slot == 2'(i))
          sent_q[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < POSTS; i++) begin
      if (accept && any_free && alloc_slot == 2'(i)) begin
        data_q[i] <= in_data_q;
        old_q[i] <= epoch_q[in_func];
        age_q[i] <= 2'd0;
        fresh_q[i] <= activate_new;
      end else if (activate[i]) begin
        old_q[i] <= epoch_q[data_q[i][67:64]];
        age_q[i] <= 2'd0;
        fresh_q[i] <= 1'b0;
      end else if (active_q[i] && age_q[i] != 2'd2) begin
        age_q[i] <= age_q[i] + 2'd1;
      end
      if (leaving[i]) begin
        own_epoch_q[i] <= ~old_q[i];
        own_gen_q[i] <= gen;
        own_index_q[i] <= own_hit_index;
      end
    end
  end

  // Age order of the slots
  always_ff @(posedge clk) begin
    for (int i = 0; i < POSTS; i++) begin
      if (rst)
        older_q[i] <= '0;
      else if (accept && any_free && alloc_slot == 2'(i))
        older_q[i] <= '0;
      else begin
        for (int j = 0; j < POSTS; j++) begin
          if (accept && any_free && alloc_slot == 2'(j) && j != i)
            older_q[i][j] <= (slot_q[i] != FREE);
        end
      end
    end
  end

  // Report own-page marks until lane 0 takes them
  always_ff @(posedge clk) begin
    if (rst) begin
      own_pairs_q <= '0;
      own_gens_q <= '0;
    end else begin
      own_pairs_q <= '0;
      own_gens_q <= '0;
      for (int i = 0; i < POSTS; i++) begin
        if (slot_q[i] == OWN) begin
          own_pairs_q[{data_q[i][67:64], own_epoch_q[i]}] <= 1'b1;
          own_gens_q[own_gen_q[i]] <= 1'b1;
        end
      end
    end
  end

  // Ring input ready, one cycle for each held post
  logic any_post;
  logic any_slot;

  always_comb begin
    any_post = 1'b0;
    any_slot = 1'b0;
    for (int i = 0; i < POSTS; i++) begin
      any_post = any_post | (slot_q[i] == WAIT);
      any_slot = any_slot | (slot_q[i] != FREE);
    end
  end

  // Hold the ring input while a ready post is not yet sent and the sink took
  // the last post offered, so that freshly accepted posts, which go first,
  // can't keep an older ready post from leaving for as long as they come.
  logic ready_held;

  assign ready_held = (|ready_to_go) & ~(out_valid_seen_q & ~out_ready_seen_q);

  // Accept posts at least four edges apart. Each post that leaves issues
  // an own-page mark, and this keeps those marks to half of one bank's port
  // over time, so that the taps keep a bounded wait in admission mode.
  logic [1:0] since_accept_q;

  always_ff @(posedge clk) begin
    if (rst)
      since_accept_q <= 2'd3;
    else if (accept)
      since_accept_q <= 2'd0;
    else if (since_accept_q != 2'd3)
      since_accept_q <= since_accept_q + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ring_in_ready_q <= 1'b0;
    else
      ring_in_ready_q <= (mode_q == ADMIT) & in_held & ~ring_in_ready_q & any_free & ~block &
                         (since_accept_q >= 2'd2) & ~ready_held;
  end

  assign post_wait = in_valid_q | any_post;

  // Flow-control mode of the taps
  always_ff @(posedge clk) begin
    if (rst)
      mode_q <= STREAM;
    else begin
      case (mode_q)
        STREAM:
          if (in_valid_q)
            mode_q <= DRAIN;
        DRAIN:
          if (&lane_drained)
            mode_q <= ADMIT;
        ADMIT:
          if (!in_valid_q && !any_slot && !ring_in_ready_q && !ring_out_valid_q && !own_valid_q && lane_busy == 4'd0)
            mode_q <= STREAM;
        default:
          mode_q <= STREAM;
      endcase
    end
  end

  // A post seen at the ring input stops the stream readies at once, a cycle
  // before the mode leaves STREAM.
  assign post_seen = in_valid_q;
  assign stream_mode = (mode_q == STREAM);
  assign admit_mode = (mode_q == ADMIT);

  // Bounds
  assert property (@(posedge clk) disable iff (rst) !(accept && !any_free));
  assert property (@(posedge clk) disable iff (rst) !(accept && mode_q != ADMIT));
  assert property (@(posedge clk) disable iff (rst) !(leave && own_valid_q));
  assert property (@(posedge clk) disable iff (rst) !(send && ring_out_valid_q));

endmodule
