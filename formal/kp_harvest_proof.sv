// Harvest request spacing proof
module kp_harvest_proof #(
  parameter int GAP = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         init_busy,
  input  logic         harv_start,
  input  logic [10:0]  harv_base,
  input  logic [11:0]  harv_count,
  input  logic         hv_ready,
  input  logic [15:0]  bank_gens,
  input  logic [7:0]   lane_gens,
  input  logic [1:0]   own_gens,
  input  logic [7:0]   hroom,
  input  logic [7:0]   hret_valid,
  input  logic [7:0]   hret_tag,
  input  logic [511:0] hret_data
);

  // Sizes as the mark path derives them at COALESCE_DEPTH 2
  localparam int TAG_W = 1;
  localparam int LEAD = 10;
  localparam int ROWS = 1 << TAG_W;
  localparam int WORDS = 8 * ROWS;
  localparam int INDEX_W = TAG_W + 3;

  logic              harv_busy;
  logic              hv_valid;
  logic [63:0]       hv_data;
  logic              hv_last;
  logic              gen_q;
  logic [7:0]        hreq_valid_q;
  logic [7:0]        hreq_word_q;
  logic [TAG_W-1:0]  hreq_tag_q;

  kp_harvest #(
    .TAG_W (TAG_W),
    .LEAD  (LEAD)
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
    .gen_q        (gen_q),
    .bank_gens    (bank_gens),
    .lane_gens    (lane_gens),
    .own_gens     (own_gens),
    .hreq_valid_q (hreq_valid_q),
    .hreq_word_q  (hreq_word_q),
    .hreq_tag_q   (hreq_tag_q),
    .hroom        (hroom),
    .hret_valid   (hret_valid),
    .hret_tag     (hret_tag[TAG_W*8-1:0]),
    .hret_data    (hret_data)
  );

  // Harvest port of each bank, harvest rules proved and bank rules assumed
  logic [4:0]       since_q [8];
  logic [2:0]       held_q [8];
  logic [TAG_W-1:0] held_tag_q [8][4];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    kp_harvest_rules #(
      .TAG_W        (TAG_W),
      .GAP          (GAP),
      .HARVEST_SIDE (1'b1)
    ) u_rules (
      .clk        (clk),
      .rst        (rst),
      .init_busy  (init_busy),
      .hreq_valid (hreq_valid_q[b]),
      .hreq_tag   (hreq_tag_q),
      .hroom      (hroom[b]),
      .hret_valid (hret_valid[b]),
      .hret_tag   (hret_tag[TAG_W*b +: TAG_W]),
      .since_q    (since_q[b]),
      .held_q     (held_q[b]),
      .held_tag_q (held_tag_q[b])
    );
  end

  // Controller state seen by the helper assertions
  logic                 run;
  logic                 idle;
  logic [INDEX_W:0]     outstanding;
  logic [10:0]          last_word;
  logic [INDEX_W-1:0]   emit_entry;
  logic [WORDS-1:0]     rob_valid;

  assign run = (u_harvest.state_q == 2'd2);
  assign idle = (u_harvest.state_q == 2'd0);
  assign outstanding = u_harvest.outstanding_q;
  assign last_word = u_harvest.issue_word_q - 11'd1;
  assign emit_entry = u_harvest.emit_word_q[INDEX_W-1:0];
  assign rob_valid = u_harvest.rob_valid_q;

  // Bound the sequence state
  always_comb begin
    if (!g_bank[0].u_rules.first_q) begin
      assert(u_harvest.state_q != 2'd3);
      if (!run) begin
        assert(outstanding == '0);
        assert(rob_valid == '0);
        assert(hreq_valid_q == '0);
      end
      if (run) begin
        assert(!init_busy);
        assert(g_bank[0].u_rules.open_q);
      end
      if (!idle) begin
        assert(int'(outstanding) <= WORDS);
        assert(int'(u_harvest.emit_left_q) == int'(u_harvest.issue_left_q) + int'(outstanding));
        assert(u_harvest.issue_word_q - u_harvest.emit_word_q == 11'(outstanding));
        assert(u_harvest.emit_select_q == WORDS'(1) << emit_entry);
        assert(u_harvest.emit_left_q != '0);
      end
    end
  end

  // Keep each buffer entry empty unless its word is in flight
  always_comb begin
    if (!g_bank[0].u_rules.first_q && run) begin
      for (int n = 0; n < WORDS; n++) begin
        if (rob_valid[n])
          assert(INDEX_W'(n - int'(emit_entry)) < outstanding);
      end
    end
  end

  // Tie the request at the port to the last word issued
  always_comb begin
    if (!g_bank[0].u_rules.first_q && hreq_valid_q != '0) begin
      assert(run);
      assert(hreq_valid_q == 8'd1 << last_word[2:0]);
      assert(hreq_tag_q == last_word[INDEX_W-1:3]);
      assert(outstanding != '0);
      assert(!rob_valid[last_word[INDEX_W-1:0]]);
    end
  end

  // Match each bank's monitor to its words in flight. Words of one bank
  // return in order, so the returned ones come first.
  for (genvar b = 0; b < 8; b++) begin : g_match
    logic [2:0]         first_offset;
    logic [ROWS-1:0]    present;
    logic [ROWS-1:0]    returned;
    logic [INDEX_W-1:0] entry [ROWS];
    int                 unreturned;
    int                 done;

    assign first_offset = 3'(b) - emit_entry[2:0];

    always_comb begin
      unreturned = 0;
      done = 0;
      for (int r = 0; r < ROWS; r++) begin
        entry[r] = emit_entry + INDEX_W'(first_offset) + INDEX_W'(8 * r);
        present[r] = (int'(first_offset) + 8 * r < int'(outstanding));
        returned[r] = present[r] & rob_valid[entry[r]];
        if (present[r] && !returned[r])
          unreturned = unreturned + 1;
        if (returned[r])
          done = done + 1;
      end
    end

    always_comb begin
      if (!g_bank[0].u_rules.first_q) begin
        if (!run)
          assert(held_q[b] == '0);
        else begin
          assert(int'(held_q[b]) + int'(hreq_valid_q[b]) == unreturned);
          for (int r = 0; r + 1 < ROWS; r++) begin
            if (returned[r + 1])
              assert(returned[r]);
          end
          for (int i = 0; i < ROWS; i++) begin
            if (i < int'(held_q[b]) && done + i < ROWS)
              assert(held_tag_q[b][i] == entry[done + i][INDEX_W-1:3]);
          end
        end
      end
    end
  end

  // Count the cycles since each bank's last request, and note a harvest
  // that ended since then
  logic [4:0] gap_q [8];
  logic [7:0] ended_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst) begin
        gap_q[b] <= 5'd31;
        ended_q[b] <= 1'b0;
      end else if (hreq_valid_q[b]) begin
        gap_q[b] <= 5'd1;
        ended_q[b] <= 1'b0;
      end else begin
        if (gap_q[b] != 5'd31)
          gap_q[b] <= gap_q[b] + 5'd1;
        if (hv_valid && hv_ready && hv_last)
          ended_q[b] <= 1'b1;
      end
    end
  end

  // Reach the closest spacing within one harvest, and a request of the
  // next harvest to a bank that the last one read
  always_comb begin
    closest_in_harvest: cover(!rst && hreq_valid_q[0] && gap_q[0] == 5'(GAP) && !ended_q[0]);
    next_harvest: cover(!rst && hreq_valid_q[0] && gap_q[0] != 5'd31 && ended_q[0]);
  end

endmodule
