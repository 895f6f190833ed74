// Kingpost core status and command pulses
module kp_core_status (
  input  logic         clk,
  input  logic         rst,

  // Commands from the register file, clk_cfg pulses
  input  logic         cmd_harv_start,
  input  logic         cmd_quiesce_start,
  input  logic         cmd_quiesce_release,
  input  logic [3:0]   cmd_quiesce_func,
  input  logic [15:0]  cmd_overflow_clear,
  input  logic [1:0]   cmd_err_clear,

  // Commands as single clk_core pulses
  output logic         harv_start_req,
  output logic         quiesce_start,
  output logic         quiesce_release,
  output logic [3:0]   quiesce_func,

  // Events
  input  logic [3:0]   mark_inc,
  input  logic [3:0]   drop_inc,
  input  logic [15:0]  overflow_set,
  input  logic         post_out,
  input  logic         event_inc,
  input  logic         harv_err_set,
  input  logic         snap_err_set,

  // Status sources
  input  logic         init_busy,
  input  logic         harv_busy,
  input  logic         snap_busy,
  input  logic         post_wait,
  input  logic         mbist_active,

  // Registers read by the register file
  output logic [10:0]  status,
  output logic [15:0]  overflow,
  output logic [31:0]  mark_count,
  output logic [31:0]  drop_count,
  output logic [31:0]  post_count,
  output logic [31:0]  event_count
);

  logic        harv_start_seen_q;
  logic        quiesce_start_seen_q;
  logic        quiesce_release_seen_q;
  logic [15:0] overflow_clear_seen_q;
  logic [1:0]  err_clear_seen_q;

  logic [15:0] overflow_clear_q;
  logic [1:0]  err_clear_q;
  logic [1:0]  err_q;

  logic [3:0]  mark_inc_q;
  logic [3:0]  drop_inc_q;
  logic [15:0] overflow_set_q;
  logic        post_out_q;
  logic        event_inc_q;
  logic [1:0]  err_set_q;

  logic [15:0] overflow_next;

  // Detect command edges
  // The detectors leave reset at 1, so a command that is already high when the
  // core reset ends is taken as written during the reset and dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      harv_start_seen_q <= 1'b1;
      quiesce_start_seen_q <= 1'b1;
      quiesce_release_seen_q <= 1'b1;
      overflow_clear_seen_q <= '1;
      err_clear_seen_q <= '1;
    end else begin
      harv_start_seen_q <= cmd_harv_start;
      quiesce_start_seen_q <= cmd_quiesce_start;
      quiesce_release_seen_q <= cmd_quiesce_release;
      overflow_clear_seen_q <= cmd_overflow_clear;
      err_clear_seen_q <= cmd_err_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      harv_start_req <= 1'b0;
      quiesce_start <= 1'b0;
      quiesce_release <= 1'b0;
      quiesce_func <= '0;
      overflow_clear_q <= '0;
      err_clear_q <= '0;
    end else begin
      harv_start_req <= cmd_harv_start & ~harv_start_seen_q;
      quiesce_start <= cmd_quiesce_start & ~quiesce_start_seen_q;
      quiesce_release <= cmd_quiesce_release & ~quiesce_release_seen_q;
      if ((cmd_quiesce_start & ~quiesce_start_seen_q) | (cmd_quiesce_release & ~quiesce_release_seen_q))
        quiesce_func <= cmd_quiesce_func;
      overflow_clear_q <= cmd_overflow_clear & ~overflow_clear_seen_q;
      err_clear_q <= cmd_err_clear & ~err_clear_seen_q;
    end
  end

  // Register events
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_inc_q <= '0;
      drop_inc_q <= '0;
      overflow_set_q <= '0;
      post_out_q <= 1'b0;
      event_inc_q <= 1'b0;
      err_set_q <= '0;
    end else begin
      mark_inc_q <= mark_inc;
      drop_inc_q <= drop_inc;
      overflow_set_q <= overflow_set;
      post_out_q <= post_out;
      event_inc_q <= event_inc;
      err_set_q <= {snap_err_set, harv_err_set};
    end
  end

  // Sticky flags, set wins over clear
  assign overflow_next = (overflow & ~overflow_clear_q) | overflow_set_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= '0;
      err_q <= '0;
    end else begin
      overflow <= overflow_next;
      err_q <= (err_q & ~err_clear_q) | err_set_q;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_count <= '0;
      drop_count <= '0;
      post_count <= '0;
      event_count <= '0;
    end else begin
      mark_count <= mark_count + 32'(mark_inc_q);
      drop_count <= drop_count + 32'(drop_inc_q);
      post_count <= post_count + 32'(post_out_q);
      event_count <= event_count + 32'(event_inc_q);
    end
  end

  // Status word
  // OVERFLOW_ANY takes the flags' next state, so that it changes at the edge at
  // which the flags do.
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 11'b000_0000_0010;
    end else begin
      status <= {|overflow_next, err_q, 2'b00, mbist_active, post_wait, snap_busy, harv_busy, 1'b0, init_busy};
    end
  end

endmodule
