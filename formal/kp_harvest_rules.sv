// Harvest port rules of one bank
module kp_harvest_rules #(
  parameter int TAG_W = 1,
  parameter int GAP = 8,
  parameter bit HARVEST_SIDE = 1'b1,
  parameter int HELD = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             init_busy,
  input  logic             hreq_valid,
  input  logic [TAG_W-1:0] hreq_tag,
  input  logic             hroom,
  input  logic             hret_valid,
  input  logic [TAG_W-1:0] hret_tag,

  // Monitor state for the helper assertions of the proofs
  output logic [4:0]       since_q,
  output logic [2:0]       held_q,
  output logic [TAG_W-1:0] held_tag_q [HELD]
);

  // Previous cycle
  logic first_q = 1'b1;
  logic open_q = 1'b0;
  logic room_q = 1'b0;
  logic init_q = 1'b1;
  logic rst_q = 1'b1;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
    open_q <= ~rst & ~init_busy;
    room_q <= ~rst & hroom;
    init_q <= init_busy;
    rst_q <= rst;
  end

  // Count the cycles since the last request, up to GAP
  always_ff @(posedge clk) begin
    if (rst)
      since_q <= 5'(GAP);
    else if (hreq_valid)
      since_q <= 5'd1;
    else if (since_q < 5'(GAP))
      since_q <= since_q + 5'd1;
  end

  // Keep the tags of the requests not yet returned, oldest at 0
  always_ff @(posedge clk) begin
    if (rst)
      held_q <= '0;
    else
      held_q <= held_q + 3'(hreq_valid) - 3'(hret_valid);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HELD; i++) begin
      if (hret_valid) begin
        if (i + 1 < HELD && i + 1 < int'(held_q))
          held_tag_q[i] <= held_tag_q[i + 1];
        else if (hreq_valid && i == int'(held_q) - 1)
          held_tag_q[i] <= hreq_tag;
      end else if (hreq_valid && i == int'(held_q)) begin
        held_tag_q[i] <= hreq_tag;
      end
    end
  end

  // Rules kept by the harvest controller
  logic spaced;
  logic closed_in_init;
  logic asked_room;

  assign spaced = ~hreq_valid | (since_q >= 5'(GAP));
  assign closed_in_init = ~hreq_valid | ~init_busy;
  assign asked_room = ~hreq_valid | room_q;

  // Rules kept by the bank
  logic answered;
  logic room_open;
  logic init_from_reset;

  assign answered = ~hret_valid | ((held_q != '0) & (hret_tag == held_tag_q[0]));
  assign room_open = ~open_q | hroom;
  assign init_from_reset = ~init_busy | init_q | rst_q;

  // Assert one side and assume the other. The state before the first reset
  // edge is free, so the first cycle is left out.
  always_comb begin
    if (first_q) begin
      assume(rst);
    end else begin
      assert(~(hreq_valid & ~hret_valid & (int'(held_q) == HELD)));
      if (HARVEST_SIDE) begin
        request_spacing: assert(spaced);
        assert(closed_in_init);
        assert(asked_room);
        assume(answered);
        assume(room_open);
        assume(init_from_reset);
      end else begin
        assume(spaced);
        assume(closed_in_init);
        assume(asked_room);
        tag_returned: assert(answered);
        room_kept: assert(room_open);
        assert(init_from_reset);
      end
    end
  end

endmodule
