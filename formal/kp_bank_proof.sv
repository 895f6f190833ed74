// Bank harvest list proof
module kp_bank_proof #(
  parameter int COALESCE_DEPTH = 2,
  parameter int GAP = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ins_valid,
  input  logic        ins_res,
  input  logic [7:0]  ins_word,
  input  logic [63:0] ins_mask,
  input  logic [31:0] ins_pairs,
  input  logic [1:0]  ins_gens,
  input  logic        res_take,
  input  logic        hreq_valid,
  input  logic [7:0]  hreq_word,
  input  logic [2:0]  hreq_tag
);

  // Sizes as the mark path derives them
  localparam int HARVEST_OLDER = COALESCE_DEPTH / 4;
  localparam int HARVEST_SLOTS = HARVEST_OLDER + 2;
  localparam int HARVEST_WAIT = 2 + 2 * (COALESCE_DEPTH + HARVEST_OLDER);
  localparam int HARVEST_LEAD = HARVEST_WAIT + 4;
  localparam int TAG_W = (HARVEST_LEAD <= 16) ? 1 : ((HARVEST_LEAD <= 32) ? 2 : 3);

  logic             room_q;
  logic             res_ok_q;
  logic             hroom_q;
  logic             hret_valid;
  logic [TAG_W-1:0] hret_tag;
  logic [63:0]      hret_data;
  logic [31:0]      rep_pairs_q;
  logic [1:0]       rep_gens_q;
  logic             init_busy_q;
  logic             bist_fail;

  kp_bank #(
    .COALESCE_DEPTH (COALESCE_DEPTH),
    .HARVEST_SLOTS  (HARVEST_SLOTS),
    .TAG_W          (TAG_W)
  ) u_bank (
    .clk         (clk),
    .rst         (rst),
    .ins_valid   (ins_valid),
    .ins_res     (ins_res),
    .ins_word    (ins_word),
    .ins_mask    (ins_mask),
    .ins_pairs   (ins_pairs),
    .ins_gens    (ins_gens),
    .room_q      (room_q),
    .res_take    (res_take),
    .res_ok_q    (res_ok_q),
    .hreq_valid  (hreq_valid),
    .hreq_word   (hreq_word),
    .hreq_tag    (hreq_tag[TAG_W-1:0]),
    .hroom_q     (hroom_q),
    .hret_valid  (hret_valid),
    .hret_tag    (hret_tag),
    .hret_data   (hret_data),
    .rep_pairs_q (rep_pairs_q),
    .rep_gens_q  (rep_gens_q),
    .init_busy_q (init_busy_q),
    .bist        ('0),
    .bist_fail   (bist_fail)
  );

  // Harvest port, harvest rules assumed and bank rules proved
  logic [4:0]       since_q;
  logic [2:0]       held_q;
  logic [TAG_W-1:0] held_tag_q [4];

  kp_harvest_rules #(
    .TAG_W        (TAG_W),
    .GAP          (GAP),
    .HARVEST_SIDE (1'b0)
  ) u_rules (
    .clk        (clk),
    .rst        (rst),
    .init_busy  (init_busy_q),
    .hreq_valid (hreq_valid),
    .hreq_tag   (hreq_tag[TAG_W-1:0]),
    .hroom      (hroom_q),
    .hret_valid (hret_valid),
    .hret_tag   (hret_tag),
    .since_q    (since_q),
    .held_q     (held_q),
    .held_tag_q (held_tag_q)
  );

  // Insert port rules of the mark path
  logic       res_ok_prev_q = 1'b0;
  logic       res_take_prev_q = 1'b0;
  logic [1:0] stream_prev_q = '0;
  logic       stream_insert;

  assign stream_insert = ins_valid & ~ins_res;

  always_ff @(posedge clk) begin
    res_ok_prev_q <= res_ok_q & ~rst;
    res_take_prev_q <= res_take & ~rst;
    stream_prev_q <= {stream_prev_q[0], stream_insert & ~rst};
  end

  always_comb begin
    assume(~stream_insert | room_q);
    assume(~(ins_valid & ins_res) | res_take_prev_q);
    assume(~res_take | (res_ok_prev_q & ~res_take_prev_q));
    assume(~ins_valid | ~init_busy_q);
  end

  // Keep stream inserts out of admission mode. The lanes drain before the
  // first reservation, so no stream insert comes in the cycle of a
  // reservation pulse or in the two cycles before it.
  always_comb assume(~res_take | ~(stream_insert | (stream_prev_q != '0)));

  // The second place of the request list is never written
  logic second_write;

  assign second_write = u_bank.h_push & (int'(u_bank.hs_count) > int'(u_bank.sel_hs));

  always_comb begin
    if (!rst) begin
      second_place_unused: assert(~second_write);
      assert(int'(u_bank.hs_count) <= 1);
    end
  end

  // Bound the bank state
  always_comb begin
    if (!rst && !u_rules.first_q) begin
      assert(int'(u_bank.q_count) <= COALESCE_DEPTH);
      assert(since_q >= 5'd1 && since_q <= 5'(GAP));
      if (u_bank.hs_count != '0)
        assert(u_bank.hs_ahead[0] <= u_bank.q_count);
      if (u_bank.init_q)
        assert(u_bank.q_count == '0 && u_bank.hs_count == '0 && !u_bank.s_busy && !u_bank.h_valid);
    end
  end

  // Match the monitor to the requests held in the bank, oldest first in
  // the slot, then the list, then the input register
  logic             slot_held;
  int               bank_held;
  logic [TAG_W-1:0] bank_tag [4];

  assign slot_held = u_bank.s_busy & u_bank.s_harv;

  always_comb begin
    bank_held = 0;
    for (int i = 0; i < 4; i++)
      bank_tag[i] = '0;
    if (slot_held) begin
      bank_tag[bank_held] = u_bank.s_tag;
      bank_held = bank_held + 1;
    end
    for (int i = 0; i < HARVEST_SLOTS; i++) begin
      if (i < int'(u_bank.hs_count)) begin
        bank_tag[bank_held] = u_bank.hs_tag[i];
        bank_held = bank_held + 1;
      end
    end
    if (u_bank.h_valid) begin
      bank_tag[bank_held] = u_bank.h_tag;
      bank_held = bank_held + 1;
    end
  end

  always_comb begin
    if (!rst && !u_rules.first_q) begin
      assert(int'(held_q) == bank_held);
      for (int i = 0; i < 4; i++) begin
        if (i < bank_held)
          assert(held_tag_q[i] == bank_tag[i]);
      end
    end
  end

  // Reach a request that waits behind two entries, and one that arrives
  // while another waits
  always_comb begin
    request_behind_two: cover(!rst && u_bank.hs_count != '0 && u_bank.hs_ahead[0] == 4'd2);
    second_request_waits: cover(!rst && second_write);
  end

endmodule
