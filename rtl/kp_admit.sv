// Admission arbiter for held tap beats
module kp_admit (
  input  logic           clk,
  input  logic           rst,

  // Requests from the lanes
  input  logic [3:0]     req,
  input  logic [4*3-1:0] bank0,
  input  logic [4*3-1:0] bank1,
  input  logic [3:0]     need0,
  input  logic [3:0]     need1,
  output logic [3:0]     grant,

  // Own-page marks of ring posts
  input  logic           post_leave,
  input  logic           own_valid,
  input  logic [2:0]     own_bank,

  // Bank reservations
  input  logic [7:0]     res_ok,
  output logic [7:0]     res_take_q
);

  // A lane that has asked for this many cycles becomes urgent
  localparam int URGENT_AFTER = 6;

  logic [1:0] rr_q;
  logic [7:0] res_take;
  logic [3:0] eligible;

  // An own-page mark takes its bank's reservation unasked, one edge after its
  // post leaves, and lane 0 dispatches it an edge later. Nothing is granted
  // in the cycle in which a post leaves, since its bank is known only at the
  // next edge, and lane 0 and the own page's bank get no grant in the cycle
  // of the own reservation.
  logic [7:0] own_take;
  logic [7:0] bank_free;

  assign own_take = own_valid ? (8'd1 << own_bank) : 8'd0;
  assign bank_free = res_ok & ~res_take_q & ~own_take;

  // A bank's flag is one cycle old, so a bank that took a reservation at the
  // last edge is skipped for one cycle.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0] first;
      logic [2:0] second;
      first = bank0[3*i +: 3];
      second = bank1[3*i +: 3];
      eligible[i] = req[i] & ~post_leave & ~(own_valid & (i == 0)) &
                    (~need0[i] | bank_free[first]) &
                    (~need1[i] | bank_free[second]);
    end
  end

  // Count how long each lane has asked
  logic [2:0] wait_q [4];
  logic [3:0] urgent;
  logic [7:0] lane_banks [4];
  logic [3:0] leader;
  logic [3:0] allowed;
  logic [3:0] eligible_urgent;
  logic [3:0] eligible_normal;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst || !req[i] || grant[i])
        wait_q[i] <= '0;
      else if (int'(wait_q[i]) < URGENT_AFTER)
        wait_q[i] <= wait_q[i] + 3'd1;
    end
  end

  // Find the first urgent lane in round-robin order. Only it may take a bank
  // that another urgent lane needs, and the pointer stays until it is
  // granted, so no lane is passed for as long as others keep taking its banks.
  always_comb begin
    logic found;
    for (int i = 0; i < 4; i++) begin
      urgent[i] = (int'(wait_q[i]) == URGENT_AFTER);
      lane_banks[i] = (need0[i] ? (8'd1 << bank0[3*i +: 3]) : 8'd0) |
                      (need1[i] ? (8'd1 << bank1[3*i +: 3]) : 8'd0);
    end
    leader = '0;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] lane;
      lane = rr_q + 2'(k);
      if (!found && urgent[lane]) begin
        leader[lane] = 1'b1;
        found = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      logic [7:0] others;
      others = '0;
      for (int j = 0; j < 4; j++)
        if (j != i && urgent[j])
          others = others | lane_banks[j];
      allowed[i] = leader[i] | ((lane_banks[i] & others) == '0);
      eligible_urgent[i] = eligible[i] & allowed[i] & urgent[i];
      eligible_normal[i] = eligible[i] & allowed[i] & ~urgent[i];
    end
  end

  // Grant one beat a cycle, round robin, urgent lanes first
  always_comb begin
    logic found;
    logic [3:0] pick;
    grant = '0;
    found = 1'b0;
    pick = (eligible_urgent != '0) ? eligible_urgent : eligible_normal;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] lane;
      lane = rr_q + 2'(k);
      if (!found && pick[lane]) begin
        grant[lane] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    res_take = own_take;
    for (int i = 0; i < 4; i++) begin
      if (grant[i]) begin
        if (need0[i])
          res_take[bank0[3*i +: 3]] = 1'b1;
        if (need1[i])
          res_take[bank1[3*i +: 3]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_q <= 2'd0;
      res_take_q <= '0;
    end else begin
      res_take_q <= res_take;
      for (int i = 0; i < 4; i++) begin
        if (grant[i] && (leader == '0 || leader[i]))
          rr_q <= 2'(i) + 2'd1;
      end
    end
  end

  // Bounds
  assert property (@(posedge clk) disable iff (rst) (grant & (grant - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (rst) !(post_leave && own_valid));

endmodule
