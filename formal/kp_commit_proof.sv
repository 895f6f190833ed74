// Commit tracker fresh slot proof
module kp_commit_proof (
  input  logic             clk,
  input  logic             rst,
  input  logic             block,
  input  logic             ring_in_valid,
  input  logic [127:0]     ring_in_data,
  input  logic             ring_out_ready,
  input  logic             gen,
  input  logic [3:0]       lane_drained,
  input  logic [3:0]       lane_busy,
  input  logic [8*32-1:0]  bank_pairs,
  input  logic [4*32-1:0]  lane_pairs,
  input  logic [16*52-1:0] win_base,
  input  logic [16*18-1:0] win_pages,
  input  logic [16*17-1:0] win_offset,
  input  logic [15:0]      win_enable
);

  localparam int POSTS = 4;

  // Slot states as the tracker encodes them
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] OWN = 2'd2;

  logic         ring_in_ready_q;
  logic         ring_out_valid_q;
  logic [127:0] ring_out_data;
  logic [15:0]  epoch_q;
  logic         stream_mode;
  logic         admit_mode;
  logic         post_seen;
  logic [1:0]   own_gens_q;
  logic         own_valid;
  logic [16:0]  own_index;
  logic [3:0]   own_func;
  logic         own_epoch;
  logic         own_gen;
  logic [2:0]   own_bank;
  logic         own_drop_q;
  logic [3:0]   own_drop_func_q;
  logic         post_out;
  logic         post_wait;

  kp_commit_tracker u_commit (
    .clk              (clk),
    .rst              (rst),
    .block            (block),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready_q  (ring_in_ready_q),
    .ring_in_data     (ring_in_data),
    .ring_out_valid_q (ring_out_valid_q),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data),
    .epoch_q          (epoch_q),
    .gen              (gen),
    .stream_mode      (stream_mode),
    .admit_mode       (admit_mode),
    .post_seen        (post_seen),
    .lane_drained     (lane_drained),
    .lane_busy        (lane_busy),
    .bank_pairs       (bank_pairs),
    .lane_pairs       (lane_pairs),
    .own_gens_q       (own_gens_q),
    .win_base         (win_base),
    .win_pages        (win_pages),
    .win_offset       (win_offset),
    .win_enable       (win_enable),
    .own_valid        (own_valid),
    .own_index        (own_index),
    .own_func         (own_func),
    .own_epoch        (own_epoch),
    .own_gen          (own_gen),
    .own_bank         (own_bank),
    .own_drop_q       (own_drop_q),
    .own_drop_func_q  (own_drop_func_q),
    .post_out         (post_out),
    .post_wait        (post_wait)
  );

  // Start from a reset
  logic first_q = 1'b1;
  logic rst_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
    rst_q <= rst;
  end

  always_comb begin
    if (first_q)
      assume(rst);
  end

  // Form each slot's term of fresh_near, as written and with bit 0 of the
  // state stuck at 1
  logic [1:0]       state [POSTS];
  logic [POSTS-1:0] term_written;
  logic [POSTS-1:0] term_stuck;

  always_comb begin
    for (int i = 0; i < POSTS; i++) begin
      state[i] = u_commit.slot_q[i];
      term_written[i] = (state[i] == WAIT) & u_commit.active_q[i] & u_commit.fresh_q[i] &
                        (u_commit.age_q[i] != 2'd2);
      term_stuck[i] = ({state[i][1], 1'b1} == WAIT) & u_commit.active_q[i] & u_commit.fresh_q[i] &
                      (u_commit.age_q[i] != 2'd2);
    end
  end

  // Prove the terms equal after the first reset
  for (genvar i = 0; i < POSTS; i++) begin : g_slot
    always_comb begin
      if (!first_q) begin
        state_known: assert(state[i] != 2'd3);
        free_slot_idle: assert(state[i] != FREE || !(u_commit.active_q[i] && u_commit.fresh_q[i]));
        term_same: assert(term_stuck[i] == term_written[i]);
      end
    end
  end

  // Compare with the tracker's own fresh_near, which differs in a copy
  // with the mutant
  always_comb begin
    if (!first_q)
      fresh_near_same: assert(u_commit.fresh_near == |term_written);
  end

  // Helpers for the induction
  for (genvar i = 0; i < POSTS; i++) begin : g_helper
    always_comb begin
      if (!first_q) begin
        active_only_waiting: assert(state[i] == WAIT || !u_commit.active_q[i]);
        own_until_taken: assert(state[i] != OWN || (u_commit.own_valid_q && u_commit.own_slot_q == 2'(i)));
      end
    end
  end

  // The seen flags of the ring output have no reset, so in the cycle after
  // a reset of one cycle the tracker can see a stale leave. The helper of the
  // leaving slot skips that cycle.
  always_comb begin
    if (!first_q) begin
      if (ring_out_valid_q)
        sent_slot_waits: assert(state[u_commit.out_slot_q] == WAIT);
      if (u_commit.leave && !rst_q)
        leaving_slot_waits: assert(state[u_commit.out_slot_seen_q] == WAIT);
      if (u_commit.own_valid_q)
        own_slot_owns: assert(state[u_commit.own_slot_q] == OWN);
    end
  end

  // Reach a fresh post in slot 1, a send that it holds, and slot 1 free
  // again. The covers count only after two cycles of reset at the start and
  // none later, as the core reset synchronizer gives.
  logic [1:0] start_q = 2'd0;
  logic       clean_q = 1'b1;
  logic       running;
  logic       slot1_used_q = 1'b0;

  always_ff @(posedge clk) begin
    if (start_q != 2'd2)
      start_q <= start_q + 2'd1;
    clean_q <= clean_q & (start_q == 2'd2 ? !rst : rst);
  end

  assign running = clean_q & (start_q == 2'd2) & !rst;

  always_ff @(posedge clk) begin
    if (rst)
      slot1_used_q <= 1'b0;
    else if (state[1] != FREE)
      slot1_used_q <= 1'b1;
  end

  always_comb begin
    fresh_in_slot1: cover(running && term_written[1]);
    fresh_near_blocks_send: cover(running && u_commit.fresh_near && |u_commit.ready_to_go && !ring_out_valid_q);
    slot1_freed: cover(running && slot1_used_q && state[1] == FREE);
  end

endmodule
