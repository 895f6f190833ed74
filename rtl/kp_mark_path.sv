// Mark path
module kp_mark_path #(
  parameter int COALESCE_DEPTH = 2
) (
  input  logic              clk,
  input  logic              rst,

  // Write taps
  input  logic [3:0]        wtap_valid,
  output logic [3:0]        wtap_ready_q,
  input  logic [255:0]      wtap_addr,
  input  logic [51:0]       wtap_len,
  input  logic [15:0]       wtap_func,

  // Ring posts
  input  logic              ring_in_valid,
  output logic              ring_in_ready_q,
  input  logic [127:0]      ring_in_data,
  output logic              ring_out_valid_q,
  input  logic              ring_out_ready,
  output logic [127:0]      ring_out_data,

  // Windows
  input  logic [16*52-1:0]  win_base,
  input  logic [16*18-1:0]  win_pages,
  input  logic [16*17-1:0]  win_offset,
  input  logic [15:0]       win_enable,

  // Harvest
  input  logic              harv_start,
  input  logic [10:0]       harv_base,
  input  logic [11:0]       harv_count,
  output logic              harv_busy,
  output logic              hv_valid,
  input  logic              hv_ready,
  output logic [63:0]       hv_data,
  output logic              hv_last,

  // Status
  output logic [3:0]        mark_inc,
  output logic [3:0]        drop_inc,
  output logic [15:0]       overflow_set,
  output logic              post_out,
  output logic              post_wait,
  output logic              init_busy,

  // MBIST
  input  kp_pkg::bist_req_t bist,
  input  logic              mbist_active,
  output logic [7:0]        bist_fail
);

  // Harvest request slots, wait and lead, derived in the mark path section
  // of the specification
  localparam int HARVEST_OLDER = COALESCE_DEPTH / 4;
  localparam int HARVEST_SLOTS = HARVEST_OLDER + 2;
  localparam int HARVEST_WAIT = 2 + 2 * (COALESCE_DEPTH + HARVEST_OLDER);
  localparam int HARVEST_LEAD = HARVEST_WAIT + 4;
  localparam int TAG_W = (HARVEST_LEAD <= 16) ? 1 : ((HARVEST_LEAD <= 32) ? 2 : 3);

  logic [7:0] bank_init;
  logic       init_block_q;
  logic       block;

  assign init_busy = |bank_init;

  // Close the ports from a register of the banks' initialization, which keeps
  // the bank row's flags off the admission path. The ports open one cycle
  // after the last bank finishes.
  always_ff @(posedge clk) begin
    if (rst)
      init_block_q <= 1'b1;
    else
      init_block_q <= init_busy;
  end

  assign block = init_block_q | mbist_active;

  // Ordering state
  logic [15:0] epoch;
  logic        gen;
  logic        stream_mode;
  logic        admit_mode;
  logic        post_seen;

  // Lanes
  logic [3:0]      lane_drained;
  logic [3:0]      lane_busy;
  logic [4*32-1:0] lane_pairs;
  logic [4*2-1:0]  lane_gens;
  logic [3:0]      adm_req;
  logic [4*3-1:0]  adm_bank0;
  logic [4*3-1:0]  adm_bank1;
  logic [3:0]      adm_need0;
  logic [3:0]      adm_need1;
  logic [3:0]      adm_grant;
  logic [3:0]      head_need0;
  logic [3:0]      head_need1;
  logic [3:0]      head_res;
  logic [4*8-1:0]  head_bank0;
  logic [4*8-1:0]  head_bank1;
  logic [4*11-1:0] head_word0;
  logic [4*11-1:0] head_word1;
  logic [4*6-1:0]  head_pos;
  logic [4*3-1:0]  head_bits0;
  logic [4*2-1:0]  head_bits1;
  logic [4*5-1:0]  head_pair;
  logic [3:0]      head_gen;
  logic [3:0]      head_take0;
  logic [3:0]      head_take1;
  logic [4*2-1:0]  lane_marks;
  logic [4*2-1:0]  lane_drops;
  logic [4*16-1:0] lane_overflow;

  logic        own_valid;
  logic [16:0] own_index;
  logic [3:0]  own_func;
  logic        own_epoch;
  logic        own_gen;
  logic [2:0]  own_bank;
  logic [3:0]  lane_own_valid;
  logic [1:0]  own_gens;
  logic        own_drop;
  logic [3:0]  own_drop_func;

  // Only lane 0 sees own-page marks
  assign lane_own_valid = {3'b000, own_valid};

  for (genvar i = 0; i < 4; i++) begin : u_ingress
    kp_ingress u_lane (
      .clk          (clk),
      .rst          (rst),
      .tap_valid    (wtap_valid[i]),
      .tap_ready_q  (wtap_ready_q[i]),
      .tap_addr     (wtap_addr[64*i +: 64]),
      .tap_len      (wtap_len[13*i +: 13]),
      .tap_func     (wtap_func[4*i +: 4]),
      .win_base     (win_base),
      .win_pages    (win_pages),
      .win_offset   (win_offset),
      .win_enable   (win_enable),
      .epoch        (epoch),
      .gen          (gen),
      .stream_mode  (stream_mode),
      .admit_mode   (admit_mode),
      .post_seen    (post_seen),
      .block        (block),
      .own_valid    (lane_own_valid[i]),
      .own_index    (own_index),
      .own_func     (own_func),
      .own_epoch    (own_epoch),
      .own_gen      (own_gen),
      .adm_req      (adm_req[i]),
      .adm_bank0    (adm_bank0[3*i +: 3]),
      .adm_bank1    (adm_bank1[3*i +: 3]),
      .adm_need0    (adm_need0[i]),
      .adm_need1    (adm_need1[i]),
      .adm_grant    (adm_grant[i]),
      .adm_busy_q   (lane_busy[i]),
      .head_need0_q (head_need0[i]),
      .head_need1_q (head_need1[i]),
      .head_res_q   (head_res[i]),
      .head_bank0_q (head_bank0[8*i +: 8]),
      .head_bank1_q (head_bank1[8*i +: 8]),
      .head_word0   (head_word0[11*i +: 11]),
      .head_word1   (head_word1[11*i +: 11]),
      .head_pos     (head_pos[6*i +: 6]),
      .head_bits0   (head_bits0[3*i +: 3]),
      .head_bits1   (head_bits1[2*i +: 2]),
      .head_pair    (head_pair[5*i +: 5]),
      .head_gen     (head_gen[i]),
      .head_take0   (head_take0[i]),
      .head_take1   (head_take1[i]),
      .rep_pairs_q  (lane_pairs[32*i +: 32]),
      .rep_gens_q   (lane_gens[2*i +: 2]),
      .drained_q    (lane_drained[i]),
      .mark_count_q (lane_marks[2*i +: 2]),
      .drop_count_q (lane_drops[2*i +: 2]),
      .overflow_q   (lane_overflow[16*i +: 16])
    );
  end

  // Admission arbiter
  logic [7:0] res_ok;
  logic [7:0] res_take;

  kp_admit u_admit (
    .clk        (clk),
    .rst        (rst),
    .req        (adm_req),
    .bank0      (adm_bank0),
    .bank1      (adm_bank1),
    .need0      (adm_need0),
    .need1      (adm_need1),
    .grant      (adm_grant),
    .post_leave (post_out),
    .own_valid  (own_valid),
    .own_bank   (own_bank),
    .res_ok     (res_ok),
    .res_take_q (res_take)
  );

  // Crossbar
  logic [7:0]     bank_room;
  logic [7:0]     ins_valid;
  logic [7:0]     ins_res;
  logic [8*8-1:0] ins_word;
  logic [8*64-1:0] ins_mask;
  logic [8*32-1:0] ins_pairs;
  logic [8*2-1:0] ins_gens;

  kp_crossbar u_xbar (
    .clk        (clk),
    .rst        (rst),
    .lane_need0 (head_need0),
    .lane_need1 (head_need1),
    .lane_res   (head_res),
    .lane_bank0 (head_bank0),
    .lane_bank1 (head_bank1),
    .lane_word0 (head_word0),
    .lane_word1 (head_word1),
    .lane_pos   (head_pos),
    .lane_bits0 (head_bits0),
    .lane_bits1 (head_bits1),
    .lane_pair  (head_pair),
    .lane_gen   (head_gen),
    .lane_take0 (head_take0),
    .lane_take1 (head_take1),
    .bank_room  (bank_room),
    .ins_valid  (ins_valid),
    .ins_res    (ins_res),
    .ins_word   (ins_word),
    .ins_mask   (ins_mask),
    .ins_pairs  (ins_pairs),
    .ins_gens   (ins_gens)
  );

  // Banks
  logic [7:0]         hreq_valid;
  logic [7:0]         hreq_word;
  logic [TAG_W-1:0]   hreq_tag;
  logic [7:0]         hroom;
  logic [7:0]         hret_valid;
  logic [8*TAG_W-1:0] hret_tag;
  logic [8*64-1:0]    hret_data;
  logic [8*32-1:0]    bank_pairs;
  logic [8*2-1:0]     bank_gens;

  kp_bank #(
    .COALESCE_DEPTH (COALESCE_DEPTH),
    .HARVEST_SLOTS  (HARVEST_SLOTS),
    .TAG_W          (TAG_W)
  ) u_bank [7:0] (
    .clk          (clk),
    .rst          (rst),
    .ins_valid    (ins_valid),
    .ins_res      (ins_res),
    .ins_word     (ins_word),
    .ins_mask     (ins_mask),
    .ins_pairs    (ins_pairs),
    .ins_gens     (ins_gens),
    .room_q       (bank_room),
    .res_take     (res_take),
    .res_ok_q     (res_ok),
    .hreq_valid   (hreq_valid),
    .hreq_word    ({8{hreq_word}}),
    .hreq_tag     ({8{hreq_tag}}),
    .hroom_q      (hroom),
    .hret_valid   (hret_valid),
    .hret_tag     (hret_tag),
    .hret_data    (hret_data),
    .rep_pairs_q  (bank_pairs),
    .rep_gens_q   (bank_gens),
    .init_busy_q  (bank_init),
    .bist         (bist),
    .bist_fail    (bist_fail)
  );

  // Commit tracker and ring path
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
    .epoch_q          (epoch),
    .gen              (gen),
    .stream_mode      (stream_mode),
    .admit_mode       (admit_mode),
    .post_seen        (post_seen),
    .lane_drained     (lane_drained),
    .lane_busy        (lane_busy),
    .bank_pairs       (bank_pairs),
    .lane_pairs       (lane_pairs),
    .own_gens_q       (own_gens),
    .own_valid        (own_valid),
    .win_base         (win_base),
    .win_pages        (win_pages),
    .win_offset       (win_offset),
    .win_enable       (win_enable),
    .own_index        (own_index),
    .own_func         (own_func),
    .own_epoch        (own_epoch),
    .own_gen          (own_gen),
    .own_bank         (own_bank),
    .own_drop_q       (own_drop),
    .own_drop_func_q  (own_drop_func),
    .post_out         (post_out),
    .post_wait        (post_wait)
  );

  // Harvest controller
  kp_harvest #(
    .TAG_W (TAG_W),
    .LEAD  (HARVEST_LEAD)
  ) u_harvest (
    .clk          (clk),
    .rst          (rst),
    .init_busy    (init_busy),
    .harv_start   (harv_start),
    .harv_base    (harv_base),
    .harv_count   (harv_count),
    .harv_busy    (harv_busy),
    .hv_valid     (hv_valid),
    .hv_ready     (hv_ready),
    .hv_data      (hv_data),
    .hv_last      (hv_last),
    .gen_q        (gen),
    .bank_gens    (bank_gens),
    .lane_gens    (lane_gens),
    .own_gens     (own_gens),
    .hreq_valid_q (hreq_valid),
    .hreq_word_q  (hreq_word),
    .hreq_tag_q   (hreq_tag),
    .hroom        (hroom),
    .hret_valid   (hret_valid),
    .hret_tag     (hret_tag),
    .hret_data    (hret_data)
  );

  // Count pages found in this cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_inc <= '0;
      drop_inc <= '0;
      overflow_set <= '0;
    end else begin
      mark_inc <= 4'(lane_marks[1:0]) + 4'(lane_marks[3:2]) + 4'(lane_marks[5:4]) + 4'(lane_marks[7:6]);
      drop_inc <= 4'(lane_drops[1:0]) + 4'(lane_drops[3:2]) + 4'(lane_drops[5:4]) + 4'(lane_drops[7:6]) + 4'(own_drop);
      overflow_set <= lane_overflow[15:0] | lane_overflow[31:16] | lane_overflow[47:32] | lane_overflow[63:48] |
                      ({16{own_drop}} & (16'd1 << own_drop_func));
    end
  end

endmodule
