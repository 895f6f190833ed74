// Kingpost register file
module kp_regfile #(
  parameter int COALESCE_DEPTH = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // AXI4-Lite slave
  input  logic              axil_awvalid,
  output logic              axil_awready_q,
  input  logic [11:0]       axil_awaddr,
  input  logic              axil_wvalid,
  output logic              axil_wready_q,
  input  logic [31:0]       axil_wdata,
  input  logic [3:0]        axil_wstrb,
  output logic              axil_bvalid_q,
  input  logic              axil_bready,
  output logic [1:0]        axil_bresp,
  input  logic              axil_arvalid,
  output logic              axil_arready_q,
  input  logic [11:0]       axil_araddr,
  output logic              axil_rvalid_q,
  input  logic              axil_rready,
  output logic [31:0]       axil_rdata,
  output logic [1:0]        axil_rresp,

  // Windows
  output logic [16*52-1:0]  win_base,
  output logic [16*18-1:0]  win_pages,
  output logic [16*17-1:0]  win_offset,
  output logic [15:0]       win_enable,

  // Harvest range
  output logic [10:0]       harv_base,
  output logic [11:0]       harv_count,

  // Command pulses, one clk_cfg cycle each
  output logic              cmd_harv_start,
  output logic              cmd_quiesce_start,
  output logic              cmd_quiesce_release,
  output logic [3:0]        cmd_quiesce_func,
  output logic [15:0]       cmd_overflow_clear,
  output logic [1:0]        cmd_err_clear,

  // Core registers, read on timed paths from clk_core flops
  input  logic [10:0]       core_status,
  input  logic [15:0]       core_hold,
  input  logic [15:0]       core_overflow,
  input  logic [31:0]       core_mark_count,
  input  logic [31:0]       core_drop_count,
  input  logic [31:0]       core_post_count,
  input  logic [31:0]       core_event_count,
  input  logic [16*11-1:0]  core_inflight
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h4B50_0101;
  localparam logic [3:0] DEPTH_FIELD = 4'(COALESCE_DEPTH);
  localparam logic [31:0] CONFIG_VALUE = {11'd0, 5'd16, 4'd0, 4'd8, 4'd4, DEPTH_FIELD};

  // Word addresses of the control page
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_HARV_BASE = 10'h004;
  localparam logic [9:0] ADDR_HARV_COUNT = 10'h005;
  localparam logic [9:0] ADDR_HARV_CTRL = 10'h006;
  localparam logic [9:0] ADDR_QUIESCE_CTRL = 10'h008;
  localparam logic [9:0] ADDR_HOLD = 10'h009;
  localparam logic [9:0] ADDR_OVERFLOW = 10'h00A;
  localparam logic [9:0] ADDR_MARK_COUNT = 10'h00C;
  localparam logic [9:0] ADDR_DROP_COUNT = 10'h00D;
  localparam logic [9:0] ADDR_POST_COUNT = 10'h00E;
  localparam logic [9:0] ADDR_EVENT_COUNT = 10'h00F;

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    READ,
    READ_RESP,
    WRITE,
    WRITE_RESP
  } state_t;

  state_t state_q;
  state_t state_next;

  logic [9:0]  read_addr_q;
  logic [9:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strb_q;
  logic        aw_held_q;
  logic        w_held_q;

  logic ar_fire;
  logic aw_fire;
  logic w_fire;
  logic aw_held_next;
  logic w_held_next;

  logic [31:0] read_value;
  logic        read_listed;
  logic        write_listed;
  logic [31:0] byte_mask;

  logic [10:0] harv_base_q;
  logic [11:0] harv_count_q;
  logic [3:0]  quiesce_func_q;

  logic [3:0]  read_func;

  // Listed word addresses
  function automatic logic is_listed(input logic [9:0] word);
    if (word[9:6] == 4'h1 || word[9:4] == 6'h08)
      return 1'b1;
    case (word)
      ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_HARV_BASE, ADDR_HARV_COUNT, ADDR_HARV_CTRL,
      ADDR_QUIESCE_CTRL, ADDR_HOLD, ADDR_OVERFLOW, ADDR_MARK_COUNT, ADDR_DROP_COUNT,
      ADDR_POST_COUNT, ADDR_EVENT_COUNT:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // Handshakes
  assign ar_fire = axil_arvalid & axil_arready_q;
  assign aw_fire = axil_awvalid & axil_awready_q;
  assign w_fire = axil_wvalid & axil_wready_q;
  assign aw_held_next = (aw_held_q | aw_fire) & (state_q != WRITE);
  assign w_held_next = (w_held_q | w_fire) & (state_q != WRITE);

  // Serve one request at a time, reads ahead of writes
  always_comb begin
    state_next = state_q;
    unique case (state_q)
      IDLE: begin
        if (ar_fire)
          state_next = READ;
        else if (aw_fire && w_fire)
          state_next = WRITE;
        else if (aw_fire || w_fire)
          state_next = COLLECT;
      end
      COLLECT: begin
        if (aw_held_next && w_held_next)
          state_next = WRITE;
      end
      READ:
        state_next = READ_RESP;
      READ_RESP: begin
        if (axil_rready) begin
          if (aw_held_q && w_held_q)
            state_next = WRITE;
          else if (aw_held_q || w_held_q)
            state_next = COLLECT;
          else
            state_next = IDLE;
        end
      end
      WRITE:
        state_next = WRITE_RESP;
      WRITE_RESP: begin
        if (axil_bready)
          state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      axil_arready_q <= 1'b0;
      axil_awready_q <= 1'b0;
      axil_wready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else begin
      state_q <= state_next;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      axil_arready_q <= (state_next == IDLE);
      axil_awready_q <= (state_next == IDLE) || (state_next == COLLECT && !aw_held_next);
      axil_wready_q <= (state_next == IDLE) || (state_next == COLLECT && !w_held_next);
    end
  end

  // Capture requests
  always_ff @(posedge clk) begin
    if (ar_fire)
      read_addr_q <= axil_araddr[11:2];
    if (aw_fire)
      write_addr_q <= axil_awaddr[11:2];
    if (w_fire) begin
      write_data_q <= axil_wdata;
      write_strb_q <= axil_wstrb;
    end
  end

  // Read multiplexer
  assign read_func = read_addr_q[5:2];

  always_comb begin
    read_value = '0;
    read_listed = is_listed(read_addr_q);
    if (read_addr_q[9:6] == 4'h1) begin
      case (read_addr_q[1:0])
        2'd0: read_value = win_base[read_func*52 +: 32];
        2'd1: read_value = {12'd0, win_base[read_func*52+32 +: 20]};
        2'd2: read_value = {14'd0, win_pages[read_func*18 +: 18]};
        default: read_value = {win_enable[read_func], 14'd0, win_offset[read_func*17 +: 17]};
      endcase
    end else if (read_addr_q[9:4] == 6'h08) begin
      read_value = {21'd0, core_inflight[read_addr_q[3:0]*11 +: 11]};
    end else begin
      case (read_addr_q)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CONFIG: read_value = CONFIG_VALUE;
        ADDR_STATUS: read_value = {21'd0, core_status};
        ADDR_HARV_BASE: read_value = {21'd0, harv_base_q};
        ADDR_HARV_COUNT: read_value = {20'd0, harv_count_q};
        ADDR_HOLD: read_value = {16'd0, core_hold};
        ADDR_OVERFLOW: read_value = {16'd0, core_overflow};
        ADDR_MARK_COUNT: read_value = core_mark_count;
        ADDR_DROP_COUNT: read_value = core_drop_count;
        ADDR_POST_COUNT: read_value = core_post_count;
        ADDR_EVENT_COUNT: read_value = core_event_count;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axil_rvalid_q <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= RESP_OKAY;
    end else if (state_q == READ) begin
      axil_rvalid_q <= 1'b1;
      axil_rdata <= read_value;
      axil_rresp <= read_listed ? RESP_OKAY : RESP_SLVERR;
    end else if (axil_rready) begin
      axil_rvalid_q <= 1'b0;
    end
  end

  // Write decode
  assign write_listed = is_listed(write_addr_q);
  assign byte_mask = {{8{write_strb_q[3]}}, {8{write_strb_q[2]}}, {8{write_strb_q[1]}}, {8{write_strb_q[0]}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      axil_bvalid_q <= 1'b0;
      axil_bresp <= RESP_OKAY;
    end else if (state_q == WRITE) begin
      axil_bvalid_q <= 1'b1;
      axil_bresp <= write_listed ? RESP_OKAY : RESP_SLVERR;
    end else if (axil_bready) begin
      axil_bvalid_q <= 1'b0;
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      harv_base_q <= '0;
      harv_count_q <= '0;
      quiesce_func_q <= '0;
    end else if (state_q == WRITE) begin
      if (write_addr_q == ADDR_HARV_BASE)
        harv_base_q <= (harv_base_q & ~byte_mask[10:0]) | (write_data_q[10:0] & byte_mask[10:0]);
      if (write_addr_q == ADDR_HARV_COUNT)
        harv_count_q <= (harv_count_q & ~byte_mask[11:0]) | (write_data_q[11:0] & byte_mask[11:0]);
      if (write_addr_q == ADDR_QUIESCE_CTRL && write_strb_q[0])
        quiesce_func_q <= write_data_q[3:0];
    end
  end

  assign harv_base = harv_base_q;
  assign harv_count = harv_count_q;
  assign cmd_quiesce_func = quiesce_func_q;

  // Command pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_harv_start <= 1'b0;
      cmd_quiesce_start <= 1'b0;
      cmd_quiesce_release <= 1'b0;
      cmd_overflow_clear <= '0;
      cmd_err_clear <= '0;
    end else begin
      cmd_harv_start <= (state_q == WRITE) && (write_addr_q == ADDR_HARV_CTRL)
                        && write_strb_q[0] && write_data_q[0];
      cmd_quiesce_start <= (state_q == WRITE) && (write_addr_q == ADDR_QUIESCE_CTRL)
                           && write_strb_q[1] && write_data_q[8];
      cmd_quiesce_release <= (state_q == WRITE) && (write_addr_q == ADDR_QUIESCE_CTRL)
                             && write_strb_q[1] && write_data_q[9];
      if (state_q == WRITE && write_addr_q == ADDR_OVERFLOW)
        cmd_overflow_clear <= write_data_q[15:0] & byte_mask[15:0];
      else
        cmd_overflow_clear <= '0;
      if (state_q == WRITE && write_addr_q == ADDR_STATUS)
        cmd_err_clear <= write_data_q[9:8] & byte_mask[9:8];
      else
        cmd_err_clear <= '0;
    end
  end

  // Window registers, one gated clock a function
  for (genvar f = 0; f < 16; f++) begin : g_window
    logic        gate_enable;
    logic        window_clock;
    logic [51:0] base_q;
    logic [17:0] pages_q;
    logic [16:0] offset_q;
    logic        enable_q;
    logic [31:0] base_low_new;
    logic [19:0] base_high_new;
    logic [17:0] pages_new;
    logic [16:0] offset_new;
    logic        enable_new;

    // Keep the gate open during reset so that the synchronous reset reaches the flops.
    assign gate_enable = rst || (state_q == WRITE && write_addr_q[9:6] == 4'h1
                                 && write_addr_q[5:2] == 4'(f));

    kp_clock_gate u_gate (
      .clk     (clk),
      .en      (gate_enable),
      .scan_en (scan_en),
      .gclk    (window_clock)
    );

    assign base_low_new = (base_q[31:0] & ~byte_mask) | (write_data_q & byte_mask);
    assign base_high_new = (base_q[51:32] & ~byte_mask[19:0]) | (write_data_q[19:0] & byte_mask[19:0]);
    assign pages_new = (pages_q & ~byte_mask[17:0]) | (write_data_q[17:0] & byte_mask[17:0]);
    assign offset_new = (offset_q & ~byte_mask[16:0]) | (write_data_q[16:0] & byte_mask[16:0]);
    assign enable_new = write_strb_q[3] ? write_data_q[31] : enable_q;

    always_ff @(posedge window_clock) begin
      if (rst) begin
        base_q <= '0;
        pages_q <= '0;
        offset_q <= '0;
        enable_q <= 1'b0;
      end else begin
        case (write_addr_q[1:0])
          2'd0: base_q[31:0] <= base_low_new;
          2'd1: base_q[51:32] <= base_high_new;
          2'd2: pages_q <= pages_new;
          default: begin
            offset_q <= offset_new;
            enable_q <= enable_new;
          end
        endcase
      end
    end

    assign win_base[f*52 +: 52] = base_q;
    assign win_pages[f*18 +: 18] = pages_q;
    assign win_offset[f*17 +: 17] = offset_q;
    assign win_enable[f] = enable_q;
  end

endmodule
