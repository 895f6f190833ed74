// Bitmap bank
module kp_bank #(
  parameter int COALESCE_DEPTH = 2,
  parameter int HARVEST_SLOTS = 3,
  parameter int TAG_W = 2
) (
  input  logic              clk,
  input  logic              rst,

  // Insert from the crossbar
  input  logic              ins_valid,
  input  logic              ins_res,
  input  logic [7:0]        ins_word,
  input  logic [63:0]       ins_mask,
  input  logic [31:0]       ins_pairs,
  input  logic [1:0]        ins_gens,
  output logic              room_q,

  // Reservations
  input  logic              res_take,
  output logic              res_ok_q,

  // Harvest requests and read data
  input  logic              hreq_valid,
  input  logic [7:0]        hreq_word,
  input  logic [TAG_W-1:0]  hreq_tag,
  output logic              hroom_q,
  output logic              hret_valid,
  output logic [TAG_W-1:0]  hret_tag,
  output logic [63:0]       hret_data,

  // Pending report
  output logic [31:0]       rep_pairs_q,
  output logic [1:0]        rep_gens_q,
  output logic              init_busy_q,

  // MBIST
  input  kp_pkg::bist_req_t bist,
  output logic              bist_fail
);

  localparam int DEPTH = COALESCE_DEPTH;
  localparam int SLOTS = HARVEST_SLOTS;
  localparam int COUNT_W = 4;
  localparam int WORK_W = 6;

  // A tap's reservation is granted only while the accounted work leaves the
  // own-page mark of a post, which reserves unasked and has two cycles less,
  // a start edge within its deadline behind one harvest request.
  localparam int RES_WORK_MAX = 3;

  // Bank input registers
  logic        b_valid;
  logic        b_res;
  logic [7:0]  b_word;
  logic [63:0] b_mask;
  logic [31:0] b_pairs;
  logic [1:0]  b_gens;
  logic             h_valid;
  logic [7:0]       h_word;
  logic [TAG_W-1:0] h_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      h_valid <= 1'b0;
    end else begin
      b_valid <= ins_valid;
      h_valid <= hreq_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_res <= ins_res;
    b_word <= ins_word;
    b_mask <= ins_mask;
    b_pairs <= ins_pairs;
    b_gens <= ins_gens;
    h_word <= hreq_word;
    h_tag <= hreq_tag;
  end

  // Coalescing buffer in entry order, oldest at 0
  logic [COUNT_W-1:0] q_count;
  logic [7:0]         q_word [DEPTH];
  logic [63:0]        q_mask [DEPTH];
  logic [31:0]        q_pairs [DEPTH];
  logic [1:0]         q_gens [DEPTH];

  // Harvest requests waiting, each behind the entries counted in its ahead field
  logic [COUNT_W-1:0] hs_count;
  logic [7:0]         hs_word [SLOTS];
  logic [TAG_W-1:0]   hs_tag [SLOTS];
  logic [COUNT_W-1:0] hs_ahead [SLOTS];

  // Slot in service, written at the edge after its read
  logic             s_busy;
  logic [7:0]       s_word;
  logic [63:0]      s_mask;
  logic [31:0]      s_pairs;
  logic [1:0]       s_gens;
  logic             s_harv;
  logic [TAG_W-1:0] s_tag;

  logic        init_q;
  logic [7:0]  init_addr;
  logic [WORK_W-1:0] work_q;
  logic        res_p1;
  logic        res_p2;

  // Choose the oldest work for a new slot. An insert and a harvest request
  // that arrive together are ordered insert first.
  logic start_ok;
  logic sel_hs;
  logic sel_q;
  logic sel_b;
  logic sel_h;
  logic any_sel;

  assign start_ok = ~s_busy & ~init_q;
  assign sel_hs = start_ok & (hs_count != '0) & (hs_ahead[0] == '0);
  assign sel_q = start_ok & ~sel_hs & (q_count != '0);
  assign sel_b = start_ok & ~sel_hs & ~sel_q & b_valid & (hs_count == '0);
  assign sel_h = start_ok & ~sel_hs & ~sel_q & ~sel_b & h_valid & (hs_count == '0);
  assign any_sel = sel_hs | sel_q | sel_b | sel_h;

  // A harvest read takes over the waiting entry of its word, which is always
  // behind it, because every entry ahead of it has been written
  logic [DEPTH-1:0] take;
  logic             take_any;
  logic [63:0]      take_mask;
  logic [31:0]      take_pairs;
  logic [1:0]       take_gens;

  always_comb begin
    take_mask = '0;
    take_pairs = '0;
    take_gens = '0;
    for (int i = 0; i < DEPTH; i++) begin
      take[i] = sel_hs & (i < int'(q_count)) & (q_word[i] == hs_word[0]);
      take_mask = take_mask | ({64{take[i]}} & q_mask[i]);
      take_pairs = take_pairs | ({32{take[i]}} & q_pairs[i]);
      take_gens = take_gens | ({2{take[i]}} & q_gens[i]);
    end
  end

  assign take_any = (take != '0);

  logic [7:0]       sel_word;
  logic [63:0]      sel_mask;
  logic [31:0]      sel_pairs;
  logic [1:0]       sel_gens;
  logic             sel_harv;
  logic [TAG_W-1:0] sel_tag;

  always_comb begin
    sel_word = b_word;
    sel_mask = b_mask;
    sel_pairs = b_pairs;
    sel_gens = b_gens;
    sel_harv = 1'b0;
    sel_tag = h_tag;
    if (sel_hs) begin
      sel_word = hs_word[0];
      sel_mask = take_mask;
      sel_pairs = take_pairs;
      sel_gens = take_gens;
      sel_harv = 1'b1;
      sel_tag = hs_tag[0];
    end else if (sel_q) begin
      sel_word = q_word[0];
      sel_mask = q_mask[0];
      sel_pairs = q_pairs[0];
      sel_gens = q_gens[0];
    end else if (sel_h) begin
      sel_word = h_word;
      sel_mask = '0;
      sel_pairs = '0;
      sel_gens = '0;
      sel_harv = 1'b1;
    end
  end

  // Entry that leaves the buffer in this cycle, popped or taken over
  logic         remove;
  int           remove_at;

  always_comb begin
    remove = sel_q | take_any;
    remove_at = 0;
    for (int i = 0; i < DEPTH; i++) begin
      if (take[i])
        remove_at = i;
    end
  end

  // Merge the insert into the slot, a waiting entry or a new entry. An insert
  // that arrives as a harvest read starts becomes a new entry behind it.
  logic [DEPTH-1:0] q_match;
  logic b_merge_write;
  logic b_merge_sel;
  logic b_merge_q;
  logic b_alloc;
  logic h_push;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      q_match[i] = b_valid & (i < int'(q_count)) & ~(remove & (i == remove_at)) & (q_word[i] == b_word);
  end

  assign b_merge_write = b_valid & s_busy & ~s_harv & (s_word == b_word);
  assign b_merge_sel = b_valid & sel_q & (q_word[0] == b_word);
  assign b_merge_q = ~b_merge_write & ~b_merge_sel & (q_match != '0);
  assign b_alloc = b_valid & ~b_merge_write & ~b_merge_sel & ~b_merge_q & ~sel_b;
  assign h_push = h_valid & ~sel_h;

  // Update the buffer
  logic [COUNT_W-1:0] q_next_count;

  assign q_next_count = q_count - COUNT_W'(remove) + COUNT_W'(b_alloc);

  always_ff @(posedge clk) begin
    if (rst)
      q_count <= '0;
    else
      q_count <= q_next_count;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      int src;
      src = (remove && j >= remove_at) ? j + 1 : j;
      if (src < DEPTH && src < int'(q_count)) begin
        q_word[j] <= q_word[src];
        q_mask[j] <= q_mask[src] | ((b_merge_q && q_match[src]) ? b_mask : 64'd0);
        q_pairs[j] <= q_pairs[src] | ((b_merge_q && q_match[src]) ? b_pairs : 32'd0);
        q_gens[j] <= q_gens[src] | ((b_merge_q && q_match[src]) ? b_gens : 2'd0);
      end else if (b_alloc && j == int'(q_count) - int'(remove)) begin
        q_word[j] <= b_word;
        q_mask[j] <= b_mask;
        q_pairs[j] <= b_pairs;
        q_gens[j] <= b_gens;
      end
    end
  end

  // Update the waiting harvest requests. A new request waits behind every
  // entry left after this edge, the insert of this cycle included.
  always_ff @(posedge clk) begin
    if (rst)
      hs_count <= '0;
    else
      hs_count <= hs_count - COUNT_W'(sel_hs) + COUNT_W'(h_push);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      int src;
      src = j + int'(sel_hs);
      if (src < SLOTS && src < int'(hs_count)) begin
        hs_word[j] <= hs_word[src];
        hs_tag[j] <= hs_tag[src];
        hs_ahead[j] <= hs_ahead[src] - COUNT_W'(remove && int'(hs_ahead[src]) > remove_at);
      end else if (h_push && j == int'(hs_count) - int'(sel_hs)) begin
        hs_word[j] <= h_word;
        hs_tag[j] <= h_tag;
        hs_ahead[j] <= q_next_count;
      end
    end
  end

  // Load the slot at its read edge
  always_ff @(posedge clk) begin
    if (rst)
      s_busy <= 1'b0;
    else
      s_busy <= any_sel;
  end

  always_ff @(posedge clk) begin
    if (any_sel) begin
      s_word <= sel_word;
      s_mask <= sel_mask | (b_merge_sel ? b_mask : 64'd0);
      s_pairs <= sel_pairs | (b_merge_sel ? b_pairs : 32'd0);
      s_gens <= sel_gens | (b_merge_sel ? b_gens : 2'd0);
      s_harv <= sel_harv;
      s_tag <= sel_tag;
    end
  end

  // Clear every word after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      init_q <= 1'b1;
      init_addr <= '0;
    end else if (init_q) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'd255)
        init_q <= 1'b0;
    end
  end

  assign init_busy_q = init_q;

  // SRAM
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  assign ram_ce = init_q | any_sel | s_busy;
  assign ram_we = init_q | s_busy;
  assign ram_addr = init_q ? init_addr : (s_busy ? s_word : sel_word);
  assign ram_wdata = (init_q | s_harv) ? 64'd0 : (ram_rdata | s_mask | (b_merge_write ? b_mask : 64'd0));

  kp_sram_256x64 u_ram (
    .clk       (clk),
    .rst       (rst),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (ram_rdata),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // Harvest data go to the reorder buffer at the write edge, straight from
  // the SRAM output, to keep the harvest lead and its buffer short
  assign hret_valid = s_busy & s_harv;
  assign hret_tag = s_tag;
  assign hret_data = ram_rdata | s_mask;

  // Account the work ahead of the next reservation
  logic [1:0]        new_work;
  logic              b_work;
  logic [WORK_W:0]   work_norm;
  logic [WORK_W:0]   work_next;

  assign b_work = b_valid & ~b_res & (b_alloc | sel_b);
  assign new_work = 2'(h_valid) + 2'(b_work);

  always_comb begin
    if (new_work == 2'd0)
      work_norm = (work_q == '0) ? '0 : (WORK_W+1)'(work_q) - 1'b1;
    else
      work_norm = (WORK_W+1)'(work_q) + (WORK_W+1)'(2 * new_work) - 1'b1;
    if (res_take)
      work_next = ((work_norm == '0) ? (WORK_W+1)'(1) : work_norm) + (WORK_W+1)'(2);
    else
      work_next = work_norm;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      work_q <= '0;
      res_p1 <= 1'b0;
      res_p2 <= 1'b0;
    end else begin
      work_q <= work_next[WORK_W] ? '1 : work_next[WORK_W-1:0];
      res_p1 <= res_take;
      res_p2 <= res_p1;
    end
  end

  // Registered flow control. A waiting head entry with no harvest request
  // ahead of it is certain to leave at one of the next two edges, so it is
  // not counted against the room for a new insert.
  logic [COUNT_W-1:0] res_flight;
  logic [COUNT_W-1:0] hs_next_count;
  logic               pop_due;

  assign res_flight = COUNT_W'(res_take) + COUNT_W'(res_p1);
  assign hs_next_count = hs_count - COUNT_W'(sel_hs) + COUNT_W'(h_push);
  assign pop_due = (q_next_count != '0) & (hs_next_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      room_q <= 1'b0;
      res_ok_q <= 1'b0;
      hroom_q <= 1'b0;
    end else begin
      room_q <= ~init_q & (int'(q_next_count) + int'(res_flight) + int'(ins_valid) - int'(pop_due) <= DEPTH - 1);
      res_ok_q <= ~init_q & (work_next <= (WORK_W+1)'(RES_WORK_MAX)) &
                  (int'(q_next_count) + int'(res_flight) + 1 <= DEPTH);
      hroom_q <= ~init_q & (int'(hs_next_count) + int'(hreq_valid) <= SLOTS - 1);
    end
  end

  // Report every mark held from the bank input to its write
  logic [31:0] rep_pairs;
  logic [1:0]  rep_gens;

  always_comb begin
    rep_pairs = b_valid ? b_pairs : 32'd0;
    rep_gens = b_valid ? b_gens : 2'd0;
    if (s_busy) begin
      rep_pairs = rep_pairs | s_pairs;
      rep_gens = rep_gens | s_gens;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i < int'(q_count)) begin
        rep_pairs = rep_pairs | q_pairs[i];
        rep_gens = rep_gens | q_gens[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_pairs_q <= '0;
      rep_gens_q <= '0;
    end else begin
      rep_pairs_q <= rep_pairs;
      rep_gens_q <= rep_gens;
    end
  end

  // Bounds
  assert property (@(posedge clk) disable iff (rst) !(b_alloc && !sel_q && int'(q_count) == DEPTH));
  assert property (@(posedge clk) disable iff (rst) !(h_push && !sel_hs && int'(hs_count) == SLOTS));
  assert property (@(posedge clk) disable iff (rst) !((hs_count != '0) && (hs_ahead[0] != '0) && (q_count == '0)));
  assert property (@(posedge clk) disable iff (rst) !(b_valid && b_res && !res_p2));
  assert property (@(posedge clk) disable iff (rst) !(init_q && (b_valid || h_valid)));

endmodule
