// MBIST controller
module kp_mbist_ctrl (
  input  logic                          clk,
  input  logic                          rst,

  // Run level from the TAP, on tck
  input  logic                          run,

  // Collars
  input  logic [kp_pkg::NUM_MACROS-1:0] bist_fail,
  output kp_pkg::bist_req_t             bist,

  // Status
  output logic                          active,
  output logic                          busy,
  output logic                          done,
  output logic                          fail_any,
  output logic [kp_pkg::NUM_MACROS-1:0] fail_mask,
  output logic [15:0]                   cycles
);

  // March C- as six elements over 256 words
  localparam int LAST_ELEMENT = 5;

  // Cycles from the last broadcast until its compare result is registered here
  localparam int DRAIN_CYCLES = 5;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    HOLD
  } state_t;

  state_t                        state;
  logic                          run_sync;
  logic                          run_last;
  logic                          start;
  logic [2:0]                    element;
  logic                          phase;
  logic [7:0]                    address;
  logic [2:0]                    drain;
  logic                          last_op;
  logic                          descending;
  logic                          write;
  logic [kp_pkg::NUM_MACROS-1:0] fail_seen;

  // Bring RUN into the core
  // The synchronizer resets to 1 so that a RUN left high in the TAP does not
  // restart the run after a core reset. A new run needs RUN low, then high.
  kp_sync #(
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk (clk),
    .rst (rst),
    .d   (run),
    .q   (run_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      run_last <= 1'b1;
    end else begin
      run_last <= run_sync;
    end
  end

  assign start = run_sync & ~run_last;

  // Decode the current operation
  assign last_op = phase | (element == 3'd0) | (element == 3'(LAST_ELEMENT));
  assign write = phase | (element == 3'd0);
  assign descending = (element == 3'd3) | (element == 3'd4);

  // Step through elements, words and operations
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (!run_sync) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (last_op & (&address) & (element == 3'(LAST_ELEMENT))) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain == 3'(DRAIN_CYCLES - 1)) begin
            state <= HOLD;
          end
        end
        default: begin
          state <= HOLD;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      drain <= '0;
    end else if (state == MARCH) begin
      phase <= ~last_op;
      if (last_op) begin
        address <= address + 8'd1;
        if (&address) begin
          element <= element + 3'd1;
        end
      end
    end else if (state == DRAIN) begin
      drain <= drain + 3'd1;
    end
  end

  // Broadcast one operation a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      bist <= '0;
    end else begin
      bist.active <= state != IDLE;
      bist.ce <= state == MARCH;
      bist.we <= write;
      bist.check <= (state == MARCH) & ~write;
      bist.addr <= descending ? ~address : address;
      bist.data <= (element == 3'd1) | (element == 3'd3);
      bist.expect_bit <= (element == 3'd2) | (element == 3'd4);
    end
  end

  // Hold active until the collars have released the SRAMs
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= (state != IDLE) | bist.active;
    end
  end

  // Collect results
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_seen <= '0;
    end else begin
      fail_seen <= bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (!run_sync) begin
      busy <= 1'b0;
    end else if (state == DRAIN && drain == 3'(DRAIN_CYCLES - 1)) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // Keep the results through a core reset
  // The TAP sees DONE two tck edges late and takes these fields while it still
  // reads 1, so a core reset clears only DONE and BUSY. A start clears the
  // fields, and the TAP masks them until the run is done.
  always_ff @(posedge clk) begin
    if (start) begin
      fail_any <= 1'b0;
      fail_mask <= '0;
      cycles <= '0;
    end else if ((state == MARCH) | (state == DRAIN)) begin
      cycles <= cycles + 16'(~&cycles);
      if (state == DRAIN && drain == 3'(DRAIN_CYCLES - 1)) begin
        fail_any <= |fail_seen;
        fail_mask <= fail_seen;
      end
    end
  end

endmodule
