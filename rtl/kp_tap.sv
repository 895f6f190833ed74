// IEEE 1149.1 test access port
module kp_tap (
  input  logic                          tck,
  input  logic                          trst_n,
  input  logic                          tms,
  input  logic                          tdi,
  output logic                          tdo,

  // MBIST control, on tck
  output logic                          mbist_run,

  // MBIST status, on clk_core
  input  logic                          mbist_done,
  input  logic                          mbist_busy,
  input  logic                          mbist_fail_any,
  input  logic [kp_pkg::NUM_MACROS-1:0] mbist_fail_mask,
  input  logic [15:0]                   mbist_cycles
);

  localparam logic [31:0] IDCODE_VALUE = 32'h24B5_0001;

  // Instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  // Controller states, coded as in the standard
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] RESET = 4'hF;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_next;
  logic [3:0]  ir_shift;
  logic        run_next;
  logic [31:0] dr;
  logic        dr_wide;
  logic [31:0] status;
  logic        done_sync;
  logic        busy_sync;
  logic        tdo_next;
  logic        tck_n;

  // Controller state
  always_comb begin
    case (state)
      RESET:      state_next = tms ? RESET : RUN_IDLE;
      RUN_IDLE:   state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR:  state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR:  state_next = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:    state_next = tms ? SELECT_DR : RUN_IDLE;
    endcase
  end

  kp_async_flop #(
    .WIDTH       (4),
    .RESET_VALUE (RESET)
  ) u_state (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (state_next),
    .q     (state)
  );

  // Update the instruction and RUN on the falling edge, as the standard requires
  assign tck_n = ~tck;

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_comb begin
    if (state == RESET) begin
      ir_next = IDCODE;
    end else if (state == UPDATE_IR) begin
      ir_next = ir_shift;
    end else begin
      ir_next = ir;
    end
  end

  kp_async_flop #(
    .WIDTH       (4),
    .RESET_VALUE (IDCODE)
  ) u_ir (
    .clk   (tck_n),
    .rst_n (trst_n),
    .d     (ir_next),
    .q     (ir)
  );

  // MBIST run control
  always_comb begin
    if (state == RESET) begin
      run_next = 1'b0;
    end else if (state == UPDATE_DR && ir == MBIST_CTRL) begin
      run_next = dr[0];
    end else begin
      run_next = mbist_run;
    end
  end

  kp_async_flop u_run (
    .clk   (tck_n),
    .rst_n (trst_n),
    .d     (run_next),
    .q     (mbist_run)
  );

  // Bring MBIST status into tck
  kp_sync u_done_sync (
    .clk (tck),
    .rst (1'b0),
    .d   (mbist_done),
    .q   (done_sync)
  );

  kp_sync u_busy_sync (
    .clk (tck),
    .rst (1'b0),
    .d   (mbist_busy),
    .q   (busy_sync)
  );

  // Take the other fields only while DONE shows them to be stable
  assign status = {
    mbist_cycles & {16{done_sync}},
    busy_sync,
    mbist_fail_mask & {kp_pkg::NUM_MACROS{done_sync}},
    mbist_fail_any & done_sync,
    done_sync
  };

  // Data registers
  assign dr_wide = (ir == IDCODE) | (ir == MBIST_STATUS);

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IDCODE:       dr <= IDCODE_VALUE;
        MBIST_CTRL:   dr <= {31'd0, mbist_run};
        MBIST_STATUS: dr <= status;
        default:      dr <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr <= dr_wide ? {tdi, dr[31:1]} : {dr[31:1], tdi};
    end
  end

  // Drive TDO on the falling edge
  assign tdo_next = (state == SHIFT_IR) ? ir_shift[0] : (state == SHIFT_DR) & dr[0];

  kp_async_flop u_tdo (
    .clk   (tck_n),
    .rst_n (trst_n),
    .d     (tdo_next),
    .q     (tdo)
  );

endmodule
