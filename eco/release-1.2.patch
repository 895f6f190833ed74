diff --git a/doc/control.rst b/doc/control.rst
index 2e2a495..c8ee2c3 100644
--- a/doc/control.rst
+++ b/doc/control.rst
@@ -73,6 +73,9 @@ requires.
 Sticky flags (OVERFLOW, HARV_ERR, SNAP_ERR) and the counters take their set
 and increment inputs through one register. A flag is updated as
 ``(flag & ~clear) | set``, so a set in the same core cycle as a clear wins.
+STATUS.OVERFLOW_ANY is a register loaded with the OR of the next state of the
+16 OVERFLOW flags, so it changes at the same edge as the flags and resets with
+them.
 
 .. list-table::
    :header-rows: 1
diff --git a/doc/integration.rst b/doc/integration.rst
index 716aa28..5b53cad 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -197,7 +197,7 @@ Test access port and scan
 
 Connect ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi`` and ``tap_tdo`` into the
 chip's 1149.1 chain. ``tap_tdo`` changes on the falling edge of ``tck``. The
-instruction register has 4 bits, and IDCODE reads 0x14B50001. MBIST is
+instruction register has 4 bits, and IDCODE reads 0x24B50001. MBIST is
 started and read back through the TAP with the instructions of the TAP
 instruction list (:doc:`handoff`). While a run is in progress the functional
 ports accept nothing.
diff --git a/doc/interface.rst b/doc/interface.rst
index aa7cea6..fc0adaa 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -379,7 +379,8 @@ write. Fields not listed read 0.
    * - 0x000
      - ID
      - RO
-     - 0x4B500100
+     - 0x4B500101, with [31:16] 0x4B50, [15:8] major revision (1) and [7:0]
+       minor revision (1)
    * - 0x004
      - CONFIG
      - RO
@@ -388,7 +389,8 @@ write. Fields not listed read 0.
      - STATUS
      - RO, W1C
      - [0] INIT, [1] CORE_RESET, [2] HARV_BUSY, [3] SNAP_BUSY, [4] POST_WAIT,
-       [5] MBIST_ACTIVE, [8] HARV_ERR (W1C), [9] SNAP_ERR (W1C)
+       [5] MBIST_ACTIVE, [8] HARV_ERR (W1C), [9] SNAP_ERR (W1C),
+       [10] OVERFLOW_ANY
    * - 0x010
      - HARV_BASE
      - RW
@@ -455,6 +457,17 @@ only read by the register file. A flag that is set in the same core cycle as a
 write clears it stays set. Each write of START, RELEASE or a W1C bit acts
 exactly once in the core.
 
+STATUS.OVERFLOW_ANY is 1 exactly when some bit of OVERFLOW is 1, and it is
+reset to 0 with the flags by the core reset. It is loaded from the next state
+of the flags, so it changes at the same core edge as OVERFLOW. A W1C write that
+clears the last set flag clears OVERFLOW_ANY at the same edge. A flag that is
+set in the same core cycle as its clear stays set, and OVERFLOW_ANY stays 1
+with it.
+
+STATUS.OVERFLOW_ANY, the minor revision in ID and the version field of IDCODE
+came in release 1.2 by a metal-only change. In release 1.1, STATUS[10] reads
+0, ID reads 0x4B500100 and IDCODE is 0x14B50001.
+
 Test access port
 ----------------
 
@@ -469,7 +482,7 @@ loads IDCODE. The instruction register captures 0b0001.
      - Data register
    * - 0b0001
      - IDCODE
-     - 32 bits, 0x14B50001
+     - 32 bits, 0x24B50001 (version 2 in [31:28])
    * - 0b1000
      - MBIST_CTRL
      - 1 bit, RUN
diff --git a/doc/specification.rst b/doc/specification.rst
index 8ed372b..79d83f0 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -539,6 +539,12 @@ The TAP holds the test setup while the chains shift, and the asynchronous flop
 has no scan version. The testbench tests the TAP through its port instead. The
 MBIST controller and the collars are ordinary core registers and are scanned.
 
+Release 1.2 adds STATUS.OVERFLOW_ANY and the revision fields of ID and IDCODE
+by a metal-only change on the base layers of release 1.1. The OVERFLOW_ANY
+register is a spare flop that is on no scan chain, so scan neither controls
+nor observes the bit in capture. The testbench and the netlist simulations
+test it functionally instead.
+
 MBIST runs March C- (10 operations per word) on all 13 macros in parallel.
 The 256-word macros need 2,560 operations, and with the start and the last
 compare a run takes 2,565 core cycles, well within the 20,000-cycle
diff --git a/doc/test_logic.rst b/doc/test_logic.rst
index 7e1d50c..55ca75d 100644
--- a/doc/test_logic.rst
+++ b/doc/test_logic.rst
@@ -206,7 +206,7 @@ The instruction register is 4 bits long and captures 0b0001 in Capture-IR.
    * - 0b0001
      - IDCODE
      - 32
-     - 0x14B50001
+     - 0x24B50001
      - none
    * - 0b1000
      - MBIST_CTRL
diff --git a/model/kp_ref.py b/model/kp_ref.py
index d776625..4f0ccb2 100644
--- a/model/kp_ref.py
+++ b/model/kp_ref.py
@@ -196,9 +196,9 @@ class Engine:
 
     def read_register(self, addr):
         if addr == ID:
-            return 0x4B500100
+            return 0x4B500101
         if addr == STATUS:
-            return int(self.snap_err) << 9
+            return (int(self.overflow != 0) << 10) | (int(self.snap_err) << 9)
         if addr == HARV_BASE:
             return self.harv_base
         if addr == HARV_COUNT:
@@ -276,6 +276,7 @@ class Script:
     def expect_counters(self):
         for addr in (MARK_COUNT, DROP_COUNT, POST_COUNT, EVENT_COUNT, OVERFLOW):
             self.reg_expect(addr)
+        self.reg_expect(STATUS, 1 << 10)
         for func in range(NUM_FUNCS):
             self.reg_expect(INFLIGHT + 4 * func)
 
@@ -294,6 +295,10 @@ class Script:
     def harvest_wait(self):
         self.op(OP_HARVEST_WAIT)
 
+    def expect_overflow(self):
+        self.reg_expect(OVERFLOW)
+        self.reg_expect(STATUS, 1 << 10)
+
     def quiesce(self, func):
         self.engine.hold |= 1 << func
         self.op(OP_QUIESCE, func)
@@ -360,6 +365,7 @@ class EventSource:
 def window_case():
     script = Script("window and overflow case")
     rng = random.Random(7)
+    script.reg_expect(ID)
 
     # Program windows with their edge cases
     script.window(0, 0x100, 4096, 0)
@@ -409,9 +415,9 @@ def window_case():
 
     # Clear some flags, leave the others
     script.reg_write(OVERFLOW, 0x0018)
-    script.reg_expect(OVERFLOW)
+    script.expect_overflow()
     script.reg_write(OVERFLOW, 0xFFFF, strobe=0x2)
-    script.reg_expect(OVERFLOW)
+    script.expect_overflow()
 
     # Move a window while its function is idle
     script.window(0, 0x7000, 256, 500)
@@ -426,7 +432,23 @@ def window_case():
     script.harvest(2040, 16)
     script.harvest(12, BITMAP_WORDS - 20)
     script.reg_write(OVERFLOW, 0xFFFF)
-    script.reg_expect(OVERFLOW)
+    script.expect_overflow()
+
+    # Walk one flag at a time through OVERFLOW_ANY, clearing each flag while the next is set
+    page = 1 << 30
+    for func in range(NUM_FUNCS):
+        if script.engine.bit_index(func, page) is not None:
+            raise ValueError(f"page {page:#x} is in the window of function {func}")
+        script.tap_write(func % NUM_TAPS, func, (page << 12) | (func << 4), 1)
+        script.drain()
+        script.expect_overflow()
+        if func:
+            script.reg_write(OVERFLOW, 1 << (func - 1))
+            script.expect_overflow()
+    script.reg_write(OVERFLOW, 0x7FFF)
+    script.expect_overflow()
+    script.reg_write(OVERFLOW, 0x8000)
+    script.expect_overflow()
     return script
 
 
@@ -495,7 +517,7 @@ def random_case(seed):
             script.harvest(rng.randrange(BITMAP_WORDS), rng.randrange(1, BITMAP_WORDS + 1))
         flags = rng.getrandbits(16)
         script.reg_write(OVERFLOW, flags)
-        script.reg_expect(OVERFLOW)
+        script.expect_overflow()
         if phase == 1:
             random_windows(script, rng)
     return script
@@ -520,9 +542,9 @@ def quiesce_case():
     script.quiesce(2)
     script.reg_expect(HOLD)
     script.quiesce_ignored(3)
-    script.reg_expect(STATUS, 1 << 9)
+    script.reg_expect(STATUS, 3 << 9)
     script.reg_write(STATUS, 1 << 9)
-    script.reg_expect(STATUS, 1 << 9)
+    script.reg_expect(STATUS, 3 << 9)
     script.reg_expect(HOLD)
     for _ in range(20):
         event = events.complete(avoid={0, 1, 3, 4})
diff --git a/rtl/kingpost.sv b/rtl/kingpost.sv
index 27b8a3f..92d0d63 100644
--- a/rtl/kingpost.sv
+++ b/rtl/kingpost.sv
@@ -130,7 +130,7 @@ module kingpost #(
   logic [3:0]  quiesce_func;
 
   // Core registers read by the register file
-  logic [9:0]       core_status;
+  logic [10:0]      core_status;
   logic [15:0]      core_overflow;
   logic [31:0]      core_mark_count;
   logic [31:0]      core_drop_count;
diff --git a/rtl/kp_core_status.sv b/rtl/kp_core_status.sv
index dc35db8..f90f9dc 100644
--- a/rtl/kp_core_status.sv
+++ b/rtl/kp_core_status.sv
@@ -34,7 +34,7 @@ module kp_core_status (
   input  logic         mbist_active,
 
   // Registers read by the register file
-  output logic [9:0]   status,
+  output logic [10:0]  status,
   output logic [15:0]  overflow,
   output logic [31:0]  mark_count,
   output logic [31:0]  drop_count,
@@ -59,6 +59,8 @@ module kp_core_status (
   logic        event_inc_q;
   logic [1:0]  err_set_q;
 
+  logic [15:0] overflow_next;
+
   // Detect command edges
   // The detectors leave reset at 1, so a command that is already high when the
   // core reset ends is taken as written during the reset and dropped.
@@ -117,12 +119,14 @@ module kp_core_status (
   end
 
   // Sticky flags, set wins over clear
+  assign overflow_next = (overflow & ~overflow_clear_q) | overflow_set_q;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       overflow <= '0;
       err_q <= '0;
     end else begin
-      overflow <= (overflow & ~overflow_clear_q) | overflow_set_q;
+      overflow <= overflow_next;
       err_q <= (err_q & ~err_clear_q) | err_set_q;
     end
   end
@@ -143,11 +147,13 @@ module kp_core_status (
   end
 
   // Status word
+  // OVERFLOW_ANY takes the flags' next state, so that it changes at the edge at
+  // which the flags do.
   always_ff @(posedge clk) begin
     if (rst) begin
-      status <= 10'b00_0000_0010;
+      status <= 11'b000_0000_0010;
     end else begin
-      status <= {err_q, 2'b00, mbist_active, post_wait, snap_busy, harv_busy, 1'b0, init_busy};
+      status <= {|overflow_next, err_q, 2'b00, mbist_active, post_wait, snap_busy, harv_busy, 1'b0, init_busy};
     end
   end
 
diff --git a/rtl/kp_regfile.sv b/rtl/kp_regfile.sv
index fd5fd0b..a354fc8 100644
--- a/rtl/kp_regfile.sv
+++ b/rtl/kp_regfile.sv
@@ -44,7 +44,7 @@ module kp_regfile #(
   output logic [1:0]        cmd_err_clear,
 
   // Core registers, read on timed paths from clk_core flops
-  input  logic [9:0]        core_status,
+  input  logic [10:0]       core_status,
   input  logic [15:0]       core_hold,
   input  logic [15:0]       core_overflow,
   input  logic [31:0]       core_mark_count,
@@ -57,7 +57,7 @@ module kp_regfile #(
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B50_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4B50_0101;
   localparam logic [3:0] DEPTH_FIELD = 4'(COALESCE_DEPTH);
   localparam logic [31:0] CONFIG_VALUE = {11'd0, 5'd16, 4'd0, 4'd8, 4'd4, DEPTH_FIELD};
 
@@ -219,7 +219,7 @@ module kp_regfile #(
       case (read_addr_q)
         ADDR_ID: read_value = ID_VALUE;
         ADDR_CONFIG: read_value = CONFIG_VALUE;
-        ADDR_STATUS: read_value = {22'd0, core_status};
+        ADDR_STATUS: read_value = {21'd0, core_status};
         ADDR_HARV_BASE: read_value = {21'd0, harv_base_q};
         ADDR_HARV_COUNT: read_value = {20'd0, harv_count_q};
         ADDR_HOLD: read_value = {16'd0, core_hold};
diff --git a/rtl/kp_tap.sv b/rtl/kp_tap.sv
index 7a01cee..f4e7c5d 100644
--- a/rtl/kp_tap.sv
+++ b/rtl/kp_tap.sv
@@ -17,7 +17,7 @@ module kp_tap (
   input  logic [15:0]                   mbist_cycles
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h14B5_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24B5_0001;
 
   // Instructions
   localparam logic [3:0] IDCODE = 4'b0001;
diff --git a/tb/kingpost_tb.sv b/tb/kingpost_tb.sv
index 61a27ca..8d9a4d7 100644
--- a/tb/kingpost_tb.sv
+++ b/tb/kingpost_tb.sv
@@ -1,5 +1,10 @@
 // Kingpost-DTE top-level testbench
 `timescale 1ns/1ps
+
+// Folder of the case files, from the project's root
+`ifndef KP_CASES
+`define KP_CASES "tests/cases/"
+`endif
 module kingpost_tb;
 
   import kp_mem_pkg::*;
@@ -24,8 +29,8 @@ module kingpost_tb;
   localparam logic [11:0] REG_WIN_CTRL = 12'h10C;
   localparam logic [11:0] REG_INFLIGHT = 12'h200;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B500100;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14B50001;
+  localparam logic [31:0] ID_VALUE = 32'h4B500101;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24B50001;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -37,6 +42,7 @@ module kingpost_tb;
   localparam int STATUS_MBIST_ACTIVE = 5;
   localparam int STATUS_HARV_ERR = 8;
   localparam int STATUS_SNAP_ERR = 9;
+  localparam int STATUS_OVERFLOW_ANY = 10;
 
   // TAP instructions
   localparam logic [3:0] IR_IDCODE = 4'b0001;
@@ -289,6 +295,9 @@ module kingpost_tb;
   logic [15:0] overflow_may = '0;
   int last_w1c_edge [16];
   int last_drop_edge [16];
+  int overflow_set_edge [16];
+  int overflow_any_checked = 0;
+  int overflow_any_open = 0;
   bit harv_err_expect = 1'b0;
   bit snap_err_expect = 1'b0;
 
@@ -339,8 +348,11 @@ module kingpost_tb;
   endfunction
 
   function automatic void note_drop(int func, int accept, bit own);
-    if (accept >= last_w1c_edge[func] + W1C_SETTLE)
+    if (accept >= last_w1c_edge[func] + W1C_SETTLE) begin
+      if (!overflow_must[func])
+        overflow_set_edge[func] = accept;
       overflow_must[func] = 1'b1;
+    end
     else
       overflow_may[func] = 1'b1;
     last_drop_edge[func] = accept;
@@ -352,6 +364,30 @@ module kingpost_tb;
     end
   endfunction
 
+  // STATUS.OVERFLOW_ANY for a read that started at edge start. A flag made certain before
+  // then reads 1 whatever drops follow. Otherwise the bit is known only when no flag is in
+  // doubt and no page dropped, or may have dropped, near the read.
+  function automatic bit overflow_any(int start, output bit known);
+    bit held = 1'b0;
+    bit doubt = overflow_may != 16'd0;
+    for (int func = 0; func < 16; func++) begin
+      if (overflow_must[func] && overflow_set_edge[func] < start - W1C_SETTLE)
+        held = 1'b1;
+      if (last_drop_edge[func] >= start - W1C_SETTLE)
+        doubt = 1'b1;
+    end
+    known = held || !doubt;
+    return held || overflow_must != 16'd0;
+  endfunction
+
+  // No page dropped, or may have dropped, from shortly before edge start until now
+  function automatic bit overflow_quiet(int start);
+    for (int func = 0; func < 16; func++)
+      if (last_drop_edge[func] >= start - W1C_SETTLE)
+        return 1'b0;
+    return core_reset_edge < start && !core_in_reset;
+  endfunction
+
   // Send one page through the window of its function
   function automatic void route_page(int func, logic [51:0] page, int accept, int bound, bit own, int tag);
     int index = lookup(window_now(func), page);
@@ -382,6 +418,7 @@ module kingpost_tb;
       if (may_drop) begin
         pages_uncertain++;
         overflow_may[func] = 1'b1;
+        last_drop_edge[func] = accept;
       end
       else
         marks_certain++;
@@ -974,6 +1011,7 @@ module kingpost_tb;
       last_post_accept[func] = -1000;
       last_w1c_edge[func] = -1000;
       last_drop_edge[func] = -1000;
+      overflow_set_edge[func] = -1000;
       drop_edges[func] = {};
       drop_own[func] = {};
       beat_edges[func] = {};
@@ -1764,6 +1802,35 @@ module kingpost_tb;
         fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
     endtask
 
+    // STATUS with OVERFLOW_ANY added to the mask wherever the flags are known. Where a flag is
+    // in doubt, OVERFLOW is read next, and the two must agree if no page dropped meanwhile.
+    static task automatic status_expect(input logic [31:0] value, input logic [31:0] mask, input string what);
+      logic [31:0] data;
+      logic [31:0] flags;
+      int start = cycle;
+      bit known;
+      bit any;
+      reg_read(REG_STATUS, data);
+      any = overflow_any(start, known);
+      if (known) begin
+        value[STATUS_OVERFLOW_ANY] = any;
+        mask[STATUS_OVERFLOW_ANY] = 1'b1;
+      end
+      else if (!mask[STATUS_OVERFLOW_ANY]) begin
+        reg_read(REG_OVERFLOW, flags);
+        if (overflow_quiet(start)) begin
+          value[STATUS_OVERFLOW_ANY] = flags[15:0] != 16'd0;
+          mask[STATUS_OVERFLOW_ANY] = 1'b1;
+        end
+      end
+      if (mask[STATUS_OVERFLOW_ANY])
+        overflow_any_checked++;
+      else
+        overflow_any_open++;
+      if ((data & mask) !== (value & mask))
+        fail($sformatf("%s: STATUS reads %h, expected %h (mask %h)", what, data, value, mask));
+    endtask
+
     static task automatic set_window(input int func, input logic [51:0] base, input int pages, input int offset, input bit enable = 1'b1);
       reg_write(REG_WIN_BASE_LO + 12'(16 * func), base[31:0]);
       reg_write(REG_WIN_BASE_HI + 12'(16 * func), 32'(base[51:32]));
@@ -2008,8 +2075,9 @@ module kingpost_tb;
       for (int func = 0; func < 16; func++)
         reg_expect(REG_INFLIGHT + 12'(4 * func), 32'(inflight_model[func]), '1, $sformatf("%s, INFLIGHT[%0d]", what, func));
       reg_expect(REG_HOLD, 32'(hold_expect), '1, what);
-      reg_expect(REG_STATUS, {22'd0, snap_err_expect, harv_err_expect, 2'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0},
-                 (quiesce_state == 0) ? 32'h33F : 32'h337, what);
+      reg_expect(REG_STATUS, {21'd0, value[15:0] != 16'd0, snap_err_expect, harv_err_expect, 2'd0, 6'd0},
+                 (quiesce_state == 0) ? 32'h73F : 32'h737, what);
+      overflow_any_checked++;
     endtask
 
     static task automatic final_check();
@@ -2118,7 +2186,10 @@ module kingpost_tb;
       reg_expect(REG_HARV_COUNT, 32'd0, '1, "HARV_COUNT after rst_cfg_n with scan_mode high");
       check_windows("after rst_cfg_n with scan_mode high");
 
-      // Core reset
+      // Core reset, with a flag raised by a write that no window takes
+      send_write(0, 2, 64'h2000, 1);
+      drain();
+      status_expect(32'h400, 32'h400, "STATUS.OVERFLOW_ANY before the core reset with scan_mode high");
       reg_read(REG_MARK_COUNT, value);
       if (value == 32'd0)
         fail("MARK_COUNT is 0 before the core reset with scan_mode high, so the case tests nothing");
@@ -2133,6 +2204,8 @@ module kingpost_tb;
       note("rst_core_n released with scan_mode high");
       reg_expect(REG_MARK_COUNT, 32'd0, '1, "MARK_COUNT after rst_core_n with scan_mode high");
       reg_expect(REG_POST_COUNT, 32'd0, '1, "POST_COUNT after rst_core_n with scan_mode high");
+      reg_expect(REG_OVERFLOW, 32'd0, '1, "OVERFLOW after rst_core_n with scan_mode high");
+      status_expect(32'h0, 32'h400, "STATUS.OVERFLOW_ANY after rst_core_n with scan_mode high");
 
       // TAP reset, from BYPASS
       check_instruction(IR_BYPASS, "before trst_n with scan_mode high");
@@ -2170,7 +2243,7 @@ module kingpost_tb;
     endtask
 
     static task automatic run_script(input string name);
-      string path = {"tests/cases/", name};
+      string path = {`KP_CASES, name};
       int pc = 0;
       logic [7:0] op;
       logic [55:0] arg;
@@ -2339,9 +2412,9 @@ module kingpost_tb;
         random_single_page(write % 4, write % 2);
       drain();
       harvest_start(0, BITMAP_WORDS);
-      reg_expect(REG_STATUS, 32'h4, 32'h4, "HARV_BUSY during a harvest");
+      status_expect(32'h4, 32'h4, "HARV_BUSY during a harvest");
       harvest_wait();
-      reg_expect(REG_STATUS, 32'h0, 32'h4, "HARV_BUSY after a harvest");
+      status_expect(32'h0, 32'h4, "HARV_BUSY after a harvest");
       first = harvest_first_beat;
       last = harvest_last_beat;
       note($sformatf("2048 words from edge %0d to %0d", first, last));
@@ -2351,7 +2424,7 @@ module kingpost_tb;
       reg_write(REG_HARV_COUNT, 32'd0);
       harvest_go();
       wait_cycles(60);
-      reg_expect(REG_STATUS, 32'h0, 32'h104, "START with a count of 0");
+      status_expect(32'h0, 32'h104, "START with a count of 0");
       reg_expect(REG_HARV_COUNT, 32'd0, '1, "HARV_COUNT");
 
       // Wrap from word 2047 to word 0
@@ -2370,9 +2443,9 @@ module kingpost_tb;
       wait_cycles(40);
       harvest_go();
       harvest_wait();
-      reg_expect(REG_STATUS, 32'h100, 32'h100, "HARV_ERR after a START during a harvest");
+      status_expect(32'h100, 32'h100, "HARV_ERR after a START during a harvest");
       reg_write(REG_STATUS, 32'h100);
-      reg_expect(REG_STATUS, 32'h0, 32'h100, "HARV_ERR after its clear");
+      status_expect(32'h0, 32'h100, "HARV_ERR after its clear");
 
       // Back pressure on the stream
       for (int write = 0; write < 800; write++)
@@ -2816,6 +2889,10 @@ module kingpost_tb;
       bit cleared;
       int transition_low;
       int transition_high;
+      int first_set [2];
+      int last_clear [2];
+      int offset;
+      string source_name;
       logic [11:0] unlisted [7] = '{12'h00C, 12'h01C, 12'h040, 12'h0FC, 12'h240, 12'h800, 12'hFFC};
       logic [11:0] alias_page [3] = '{12'h300, 12'h500, 12'h900};
       note("window: windows, drops, overflow flags, counters and register access");
@@ -2893,13 +2970,16 @@ module kingpost_tb;
       reg_expect(REG_WIN_BASE_LO + 12'h70, 32'hCAFE_0001, '1, "register after the read and write together");
       set_window(7, 52'hABCDE12345, 1, 77777);
 
-      // Overflow flags set against a clear, in both clk_cfg phases
+      // Overflow flags set against a clear, in both clk_cfg phases. Flag 13 has no window and
+      // stays set in odd rounds, so OVERFLOW_ANY must then hold through the clear of flag 12.
       note("overflow set and W1C in both clk_cfg phases");
       set_window(12, 52'h10, 4, 0);
       transition_low = 1000;
       transition_high = -1000;
       for (int delay = 0; delay < 24; delay++) begin
         send_write(0, 12, 64'h4000, 1);
+        if (delay % 2 == 1)
+          send_write(2, 13, 64'h4000, 1);
         drain(4);
         check_counters($sformatf("W1C race %0d, before", delay));
         fork
@@ -2918,6 +2998,11 @@ module kingpost_tb;
         cleared = !value[12];
         note($sformatf("drop accepted at edge %0d, W1C accepted at edge %0d, response at edge %0d: flag %0s",
                        drop_edge, clear_edge, response_edge, cleared ? "cleared" : "set"));
+        if (value[13] !== (delay % 2 == 1))
+          fail($sformatf("W1C race %0d: OVERFLOW reads %h, flag 13 should be %b", delay, value, delay % 2 == 1));
+        reg_read(REG_STATUS, read_value);
+        if (read_value[STATUS_OVERFLOW_ANY] !== (!cleared || delay % 2 == 1))
+          fail($sformatf("W1C race %0d: STATUS reads %h after OVERFLOW read %h", delay, read_value, value));
         if (cleared && drop_edge >= response_edge + 2)
           fail("OVERFLOW lost a drop accepted after the W1C response");
         if (!cleared && drop_edge <= clear_edge - W1C_SETTLE)
@@ -2926,10 +3011,55 @@ module kingpost_tb;
           transition_high = drop_edge - clear_edge;
         if (!cleared && drop_edge - clear_edge < transition_low)
           transition_low = drop_edge - clear_edge;
-        reg_write(REG_OVERFLOW, 32'h1000);
+        reg_write(REG_OVERFLOW, 32'h3000);
+        status_expect(32'h0, 32'h400, $sformatf("W1C race %0d, after the clear of both flags", delay));
       end
       if (transition_high >= transition_low)
         fail($sformatf("OVERFLOW outcome is not monotonic in the drop time (cleared up to %0d, set from %0d)", transition_high, transition_low));
+      if (transition_low != transition_high + 1)
+        fail($sformatf("W1C race did not reach both sides of the edge at which set and clear meet (cleared up to %0d, set from %0d)",
+                       transition_high, transition_low));
+
+      // OVERFLOW_ANY is loaded from the flags' next state, so a read of STATUS must first show a
+      // drop at the same offset from it as a read of OVERFLOW does
+      note("OVERFLOW and STATUS read at each offset from a drop");
+      for (int source = 0; source < 2; source++) begin
+        source_name = (source == 0) ? "OVERFLOW" : "STATUS.OVERFLOW_ANY";
+        first_set[source] = 1000;
+        last_clear[source] = -1000;
+        for (int delay = 0; delay < 20; delay++) begin
+          fork
+            begin
+              wait_cycles(delay - delay % 2);
+              reg_read((source == 0) ? REG_OVERFLOW : REG_STATUS, value);
+            end
+            begin
+              wait_cycles(9 + delay % 2);
+              #(0.1 * period_ns);
+              send_write(1, 12, 64'h4000, 1);
+            end
+          join
+          drain(4);
+          offset = axi_read_edge - tap_last_accept[1];
+          if (((source == 0) ? value[12] : value[STATUS_OVERFLOW_ANY]) === 1'b1)
+            first_set[source] = (offset < first_set[source]) ? offset : first_set[source];
+          else
+            last_clear[source] = (offset > last_clear[source]) ? offset : last_clear[source];
+          reg_write(REG_OVERFLOW, 32'h1000);
+        end
+        if (first_set[source] == 1000)
+          fail($sformatf("%s never showed a drop in reads up to %0d edges after it", source_name, last_clear[source]));
+        else if (last_clear[source] == -1000)
+          fail($sformatf("%s showed a drop in every read, from %0d edges after it", source_name, first_set[source]));
+        else if (first_set[source] != last_clear[source] + 1)
+          fail($sformatf("%s reads show no single edge at which a drop appears (set from %0d edges after it, clear up to %0d)",
+                         source_name, first_set[source], last_clear[source]));
+        else
+          note($sformatf("%s first shows a drop in a read %0d edges after it", source_name, first_set[source]));
+      end
+      if (first_set[1] != first_set[0])
+        fail($sformatf("STATUS.OVERFLOW_ANY and OVERFLOW first show a drop at different edges (%0d and %0d edges after it)",
+                       first_set[1], first_set[0]));
 
       // Counters in both phases, one event a cycle
       for (int beat = 0; beat < 40; beat++)
@@ -3024,6 +3154,9 @@ module kingpost_tb;
       logic [31:0] written;
       logic [1:0] resp;
       bit lost;
+      bit known;
+      bit any;
+      int start;
       while (axi_loop_on) begin
         axi_read(REG_ID, value, resp, lost);
         if (!lost && (resp !== RESP_OKAY || value !== ID_VALUE))
@@ -3033,9 +3166,20 @@ module kingpost_tb;
         axi_read(REG_HARV_BASE, value, resp, lost);
         if (!lost && value !== mirror_read(REG_HARV_BASE))
           fail($sformatf("HARV_BASE reads %h, expected %h", value, mirror_read(REG_HARV_BASE)));
+        start = cycle;
         axi_read(REG_STATUS, value, resp, lost);
         if (!lost && core_in_reset && value[STATUS_CORE_RESET] !== 1'b1)
           fail("STATUS.CORE_RESET is not set during the core reset");
+
+        // Skip reads that a core reset may have overtaken
+        any = overflow_any(start, known);
+        if (!lost && known && !core_in_reset && core_reset_edge < start) begin
+          overflow_any_checked++;
+          if (value[STATUS_OVERFLOW_ANY] !== any)
+            fail($sformatf("STATUS reads %h during traffic, expected OVERFLOW_ANY %b", value, any));
+        end
+        else if (!lost)
+          overflow_any_open++;
       end
     endtask
 
@@ -3076,20 +3220,34 @@ module kingpost_tb;
       reg_write(REG_QUIESCE_CTRL, 32'h105);
       wait_cycles(600);
 
+      // Clear the flags, since pages taken while the windows settled may have dropped
+      reg_write(REG_OVERFLOW, 32'hFFFF);
+      status_expect(32'h0, 32'h400, "STATUS.OVERFLOW_ANY after the flags are cleared in traffic");
+
+      // Raise a flag that the core reset must clear
+      send_write(0, 9, 64'h9000, 1);
+      while (!overflow_must[9])
+        @(posedge clk_core);
+      wait_cycles(W1C_SETTLE);
+      reg_expect(REG_OVERFLOW, 32'h200, 32'h200, "OVERFLOW before the core reset");
+      status_expect(32'h400, 32'h400, "STATUS.OVERFLOW_ANY before the core reset");
+
       // Core reset alone
       note("rst_core_n asserted in mid-traffic");
       fork
         core_reset(120);
         begin
           wait_cycles(3);
-          reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS.CORE_RESET during the core reset");
+          status_expect(32'h2, 32'h402, "STATUS.CORE_RESET during the core reset");
           reg_expect(REG_MARK_COUNT, 32'h0, '1, "MARK_COUNT during the core reset");
+          reg_expect(REG_OVERFLOW, 32'h0, '1, "OVERFLOW during the core reset");
           reg_write(REG_HARV_COUNT, 32'd16);
           harvest_go();
         end
       join
       note("rst_core_n released");
-      reg_expect(REG_STATUS, 32'h1, 32'h3, "STATUS.INIT after the core reset");
+      status_expect(32'h1, 32'h403, "STATUS.INIT after the core reset");
+      reg_expect(REG_OVERFLOW, 32'h0, '1, "OVERFLOW after the core reset");
       wait_cycles(INIT_CYCLES + 200);
       wait_hold(5, 1'b0);
       wait_cycles(400);
@@ -3110,8 +3268,10 @@ module kingpost_tb;
       reg_read(REG_OVERFLOW, value);
       if (value[3:0] !== 4'hF)
         fail($sformatf("OVERFLOW is %h after the configuration reset disabled every window", value));
+      status_expect(32'h400, 32'h400, "STATUS.OVERFLOW_ANY after the configuration reset");
       full_windows(0, 3);
       reg_write(REG_OVERFLOW, 32'hFFFF);
+      status_expect(32'h0, 32'h0, "STATUS.OVERFLOW_ANY after the flags are cleared");
       axi_loop_on = 1'b1;
       fork
         background_axi();
@@ -3181,7 +3341,7 @@ module kingpost_tb;
       send_write(0, 0, 64'h1000, 1);
       post(0, 64'h2000);
       send_event(event_word(EV_QUEUE, 0, 3, 0, 41'h55));
-      reg_expect(REG_STATUS, 32'h20, 32'h20, "STATUS.MBIST_ACTIVE during a run");
+      status_expect(32'h20, 32'h20, "STATUS.MBIST_ACTIVE during a run");
       check_instruction(IR_MBIST_STATUS, "MBIST_STATUS");
       do begin
         wait_cycles(500);
@@ -3309,7 +3469,7 @@ module kingpost_tb;
         fail($sformatf("MBIST_STATUS before any run: %h", status));
       functional_check("before MBIST");
       mbist_pass(1'b1);
-      reg_expect(REG_STATUS, 32'h0, 32'h20, "STATUS.MBIST_ACTIVE after the run");
+      status_expect(32'h0, 32'h20, "STATUS.MBIST_ACTIVE after the run");
       functional_check("after a passing run");
       mbist_fault(MACRO_BANK0 + 3, 17, 5, 1'b1);
       mbist_fault(MACRO_LOG0 + 2, 200, 63, 1'b0);
@@ -3392,7 +3552,7 @@ module kingpost_tb;
       wait_cycles(MBIST_HANDOVER);
       mbist_quiet = 1'b0;
       mbist_owns = 1'b0;
-      reg_expect(REG_STATUS, 32'h0, 32'h20, "STATUS.MBIST_ACTIVE after trst_n");
+      status_expect(32'h0, 32'h20, "STATUS.MBIST_ACTIVE after trst_n");
       core_reset(20);
       while (wtap_ready !== 4'hF)
         @(posedge clk_core);
@@ -3528,6 +3688,8 @@ module kingpost_tb;
                    posts_pending_at_accept, condition_pass_max, condition_pass_over));
     note($sformatf("marks admitted while a post was presented and not yet accepted: %0d, longest commit %0d cycles (no bound in the interface)",
                    presented_total, presented_latency_max));
+    note($sformatf("STATUS reads with OVERFLOW_ANY judged against the flags: %0d, left open while a drop was in doubt: %0d",
+                   overflow_any_checked, overflow_any_open));
     note($sformatf("%0d beats, %0d marks, %0d posts, %0d events, %0d harvests, %0d errors",
                    beats_seen, marks_certain, post_total, event_total, harvests_finished, errors));
     if (errors == 0)
diff --git a/tests/cases/quiesce.hex b/tests/cases/quiesce.hex
index 007240b..d99cda5 100644
--- a/tests/cases/quiesce.hex
+++ b/tests/cases/quiesce.hex
@@ -428,6 +428,7 @@
 0200ffffffff00380000000000000000
 0200ffffffff003c00000000000001a7
 0200ffffffff00280000000000000000
+02000000040000080000000000000000
 0200ffffffff0200000000000000002c
 0200ffffffff02040000000000000030
 0200ffffffff0208000000000000002a
@@ -447,9 +448,9 @@
 30000000000000020000000000000000
 0200ffffffff00240000000000000004
 010000000000f0200000000000000103
-02000000020000080000000000000200
+02000000060000080000000000000200
 010000000000f0080000000000000200
-02000000020000080000000000000000
+02000000060000080000000000000000
 0200ffffffff00240000000000000004
 1200000000000000487ae7d12b251667
 12000000000000004be45c4a99fc4c53
@@ -533,6 +534,7 @@
 0200ffffffff00380000000000000000
 0200ffffffff003c00000000000001da
 0200ffffffff00280000000000000000
+02000000040000080000000000000000
 0200ffffffff0200000000000000002b
 0200ffffffff0204000000000000002e
 0200ffffffff02080000000000000016
@@ -1010,6 +1012,7 @@
 0200ffffffff00380000000000000000
 0200ffffffff003c00000000000001e2
 0200ffffffff00280000000000000000
+02000000040000080000000000000000
 0200ffffffff0200000000000000002b
 0200ffffffff0204000000000000002e
 0200ffffffff02080000000000000016
diff --git a/tests/cases/random_1.hex b/tests/cases/random_1.hex
index cf86bca..e416610 100644
--- a/tests/cases/random_1.hex
+++ b/tests/cases/random_1.hex
@@ -714,6 +714,7 @@
 0200ffffffff00380000000000000014
 0200ffffffff003c000000000000007d
 0200ffffffff0028000000000000ffff
+02000000040000080000000000000400
 0200ffffffff02000000000000000001
 0200ffffffff02040000000000000004
 0200ffffffff02080000000000000002
@@ -796,6 +797,7 @@
 21000000000004b80000040000000000
 010000000000f028000000000000e187
 0200ffffffff00280000000000001e78
+02000000040000080000000000000400
 30000000000000000000000000000000
 100000000000e66f855c329e83567c77
 110000000000000700000000983ed2a0
@@ -1454,6 +1456,7 @@
 0200ffffffff00380000000000000028
 0200ffffffff003c00000000000000fb
 0200ffffffff0028000000000000ffff
+02000000040000080000000000000400
 0200ffffffff02000000000000000002
 0200ffffffff02040000000000000004
 0200ffffffff02080000000000000003
@@ -1609,6 +1612,7 @@
 21000000000005d1000000000c000000
 010000000000f028000000000000675f
 0200ffffffff002800000000000098a0
+02000000040000080000000000000400
 010000000000f100000000004abf4cd6
 010000000000f104000000000005893c
 010000000000f1080000000000010000
@@ -2324,6 +2328,7 @@
 0200ffffffff0038000000000000003c
 0200ffffffff003c0000000000000178
 0200ffffffff0028000000000000ffff
+02000000040000080000000000000400
 0200ffffffff02000000000000000001
 0200ffffffff02040000000000000005
 0200ffffffff02080000000000000004
@@ -2402,6 +2407,7 @@
 21000000000005040000000000038000
 010000000000f028000000000000e29f
 0200ffffffff00280000000000001d60
+02000000040000080000000000000400
 30000000000000020000000000000000
 100000000000c9cf0000000054e5e032
 110000000000000b8151621dba06c0e8
@@ -3070,6 +3076,7 @@
 0200ffffffff00380000000000000050
 0200ffffffff003c00000000000001f6
 0200ffffffff0028000000000000ffff
+02000000040000080000000000000400
 0200ffffffff02000000000000000005
 0200ffffffff02040000000000000008
 0200ffffffff02080000000000000002
@@ -3591,4 +3598,5 @@
 21000000000007ff0030000000000000
 010000000000f028000000000000dc9a
 0200ffffffff00280000000000002365
+02000000040000080000000000000400
 00000000000000000000000000000000
diff --git a/tests/cases/random_2.hex b/tests/cases/random_2.hex
index 549c6ec..a247846 100644
--- a/tests/cases/random_2.hex
+++ b/tests/cases/random_2.hex
@@ -714,6 +714,7 @@
 0200ffffffff00380000000000000014
 0200ffffffff003c000000000000007d
 0200ffffffff0028000000000000ffff
+02000000040000080000000000000400
 0200ffffffff02000000000000000000
 0200ffffffff02040000000000000001
 0200ffffffff02080000000000000001
@@ -882,6 +883,7 @@
 21000000000002e40000200000000000
 010000000000f02800000000000010bf
 0200ffffffff0028000000000000ef40
+02000000040000080000000000000400
 30000000000000060000000000000000
 100000000001916600000000f7511efc
 110000000000000b00000000d054e712
@@ -1539,6 +1541,7 @@
 0200ffffffff00380000000000000028
 0200ffffffff003c00000000000000fb
 0200ffffffff0028000000000000ffff
+02000000040000080000000000000400
 0200ffffffff02000000000000000001
 0200ffffffff02040000000000000001
 0200ffffffff02080000000000000003
@@ -1606,6 +1609,7 @@
 21000000000000410000000004000000
 010000000000f028000000000000eb2f
 0200ffffffff002800000000000014d0
+02000000040000080000000000000400
 010000000000f100000000000003f2ea
 010000000000f1040000000000000000
 010000000000f1080000000000004e20
@@ -2321,6 +2325,7 @@
 0200ffffffff0038000000000000003c
 0200ffffffff003c0000000000000178
 0200ffffffff0028000000000000ffff
+02000000040000080000000000000400
 0200ffffffff02000000000000000002
 0200ffffffff02040000000000000005
 0200ffffffff02080000000000000003
@@ -2645,6 +2650,7 @@
 210000000000005d0030000002000000
 010000000000f02800000000000072c6
 0200ffffffff00280000000000008d39
+02000000040000080000000000000400
 300000000000000a0000000000000000
 100000000003fa3ff591998a29dd9ba3
 110000000000000b736f98d080eeebef
@@ -3311,6 +3317,7 @@
 0200ffffffff00380000000000000050
 0200ffffffff003c00000000000001f6
 0200ffffffff0028000000000000ffff
+02000000040000080000000000000400
 0200ffffffff02000000000000000003
 0200ffffffff02040000000000000006
 0200ffffffff02080000000000000004
@@ -3570,4 +3577,5 @@
 21000000000007ff00000000000c0000
 010000000000f02800000000000028cd
 0200ffffffff0028000000000000d732
+02000000040000080000000000000400
 00000000000000000000000000000000
diff --git a/tests/cases/random_3.hex b/tests/cases/random_3.hex
index 21312c4..82f20cb 100644
--- a/tests/cases/random_3.hex
+++ b/tests/cases/random_3.hex
@@ -714,6 +714,7 @@
 0200ffffffff00380000000000000014
 0200ffffffff003c000000000000007d
 0200ffffffff0028000000000000ffff
+02000000040000080000000000000400
 0200ffffffff02000000000000000001
 0200ffffffff02040000000000000002
 0200ffffffff02080000000000000003
@@ -767,6 +768,7 @@
 21000000000001300000000200000000
 010000000000f028000000000000e17b
 0200ffffffff00280000000000001e84
+02000000040000080000000000000400
 300000000000000f0000000000000000
 100000000002c9ee00000000fa697d81
 110000000000000e000000009e8d1ce8
@@ -1426,6 +1428,7 @@
 0200ffffffff00380000000000000028
 0200ffffffff003c00000000000000fb
 0200ffffffff0028000000000000ffff
+02000000040000080000000000000400
 0200ffffffff02000000000000000000
 0200ffffffff02040000000000000004
 0200ffffffff02080000000000000003
@@ -1668,6 +1671,7 @@
 21000000000000040000000000000800
 010000000000f0280000000000000ea7
 0200ffffffff0028000000000000f158
+02000000040000080000000000000400
 010000000000f10000000000000f9a20
 010000000000f1040000000000000000
 010000000000f1080000000000020000
@@ -2383,6 +2387,7 @@
 0200ffffffff0038000000000000003c
 0200ffffffff003c0000000000000178
 0200ffffffff0028000000000000ffff
+02000000040000080000000000000400
 0200ffffffff02000000000000000001
 0200ffffffff02040000000000000005
 0200ffffffff02080000000000000003
@@ -2611,6 +2616,7 @@
 21000000000007600000000000001800
 010000000000f02800000000000046b3
 0200ffffffff0028000000000000b94c
+02000000040000080000000000000400
 30000000000000050000000000000000
 1000000000061fd34b9b6957a409d048
 110000000000000a00000000df067417
@@ -3275,6 +3281,7 @@
 0200ffffffff00380000000000000050
 0200ffffffff003c00000000000001f6
 0200ffffffff0028000000000000ffff
+02000000040000080000000000000400
 0200ffffffff02000000000000000001
 0200ffffffff02040000000000000002
 0200ffffffff02080000000000000000
@@ -3604,4 +3611,5 @@
 21000000000007fe0000000000001000
 010000000000f0280000000000000a93
 0200ffffffff0028000000000000f56c
+02000000040000080000000000000400
 00000000000000000000000000000000
diff --git a/tests/cases/window.hex b/tests/cases/window.hex
index 5621758..baeede2 100644
--- a/tests/cases/window.hex
+++ b/tests/cases/window.hex
@@ -1,4 +1,5 @@
 // window and overflow case: generated by model/kp_ref.py, do not edit
+0200ffffffff0000000000004b500101
 010000000000f1000000000000000100
 010000000000f1040000000000000000
 010000000000f1080000000000001000
@@ -98,6 +99,7 @@
 0200ffffffff00380000000000000004
 0200ffffffff003c0000000000000000
 0200ffffffff002800000000000087ff
+02000000040000080000000000000400
 0200ffffffff02000000000000000000
 0200ffffffff02040000000000000000
 0200ffffffff02080000000000000000
@@ -128,8 +130,10 @@
 21000000000007ffc000000000000000
 010000000000f0280000000000000018
 0200ffffffff002800000000000087e7
+02000000040000080000000000000400
 0100000000002028000000000000ffff
 0200ffffffff002800000000000000e7
+02000000040000080000000000000400
 010000000000f1000000000000007000
 010000000000f1040000000000000000
 010000000000f1080000000000000100
@@ -208,6 +212,7 @@
 0200ffffffff00380000000000000004
 0200ffffffff003c0000000000000000
 0200ffffffff002800000000000000e7
+02000000040000080000000000000400
 0200ffffffff02000000000000000000
 0200ffffffff02040000000000000000
 0200ffffffff02080000000000000000
@@ -234,4 +239,120 @@
 20000000007ec00c0000000000000000
 010000000000f028000000000000ffff
 0200ffffffff00280000000000000000
+02000000040000080000000000000000
+10000000000000400000040000000000
+03000000000000100000000000000000
+0200ffffffff00280000000000000001
+02000000040000080000000000000400
+10000000000000450000040000000010
+03000000000000100000000000000000
+0200ffffffff00280000000000000003
+02000000040000080000000000000400
+010000000000f0280000000000000001
+0200ffffffff00280000000000000002
+02000000040000080000000000000400
+100000000000004a0000040000000020
+03000000000000100000000000000000
+0200ffffffff00280000000000000006
+02000000040000080000000000000400
+010000000000f0280000000000000002
+0200ffffffff00280000000000000004
+02000000040000080000000000000400
+100000000000004f0000040000000030
+03000000000000100000000000000000
+0200ffffffff0028000000000000000c
+02000000040000080000000000000400
+010000000000f0280000000000000004
+0200ffffffff00280000000000000008
+02000000040000080000000000000400
+10000000000000500000040000000040
+03000000000000100000000000000000
+0200ffffffff00280000000000000018
+02000000040000080000000000000400
+010000000000f0280000000000000008
+0200ffffffff00280000000000000010
+02000000040000080000000000000400
+10000000000000550000040000000050
+03000000000000100000000000000000
+0200ffffffff00280000000000000030
+02000000040000080000000000000400
+010000000000f0280000000000000010
+0200ffffffff00280000000000000020
+02000000040000080000000000000400
+100000000000005a0000040000000060
+03000000000000100000000000000000
+0200ffffffff00280000000000000060
+02000000040000080000000000000400
+010000000000f0280000000000000020
+0200ffffffff00280000000000000040
+02000000040000080000000000000400
+100000000000005f0000040000000070
+03000000000000100000000000000000
+0200ffffffff002800000000000000c0
+02000000040000080000000000000400
+010000000000f0280000000000000040
+0200ffffffff00280000000000000080
+02000000040000080000000000000400
+10000000000000600000040000000080
+03000000000000100000000000000000
+0200ffffffff00280000000000000180
+02000000040000080000000000000400
+010000000000f0280000000000000080
+0200ffffffff00280000000000000100
+02000000040000080000000000000400
+10000000000000650000040000000090
+03000000000000100000000000000000
+0200ffffffff00280000000000000300
+02000000040000080000000000000400
+010000000000f0280000000000000100
+0200ffffffff00280000000000000200
+02000000040000080000000000000400
+100000000000006a00000400000000a0
+03000000000000100000000000000000
+0200ffffffff00280000000000000600
+02000000040000080000000000000400
+010000000000f0280000000000000200
+0200ffffffff00280000000000000400
+02000000040000080000000000000400
+100000000000006f00000400000000b0
+03000000000000100000000000000000
+0200ffffffff00280000000000000c00
+02000000040000080000000000000400
+010000000000f0280000000000000400
+0200ffffffff00280000000000000800
+02000000040000080000000000000400
+100000000000007000000400000000c0
+03000000000000100000000000000000
+0200ffffffff00280000000000001800
+02000000040000080000000000000400
+010000000000f0280000000000000800
+0200ffffffff00280000000000001000
+02000000040000080000000000000400
+100000000000007500000400000000d0
+03000000000000100000000000000000
+0200ffffffff00280000000000003000
+02000000040000080000000000000400
+010000000000f0280000000000001000
+0200ffffffff00280000000000002000
+02000000040000080000000000000400
+100000000000007a00000400000000e0
+03000000000000100000000000000000
+0200ffffffff00280000000000006000
+02000000040000080000000000000400
+010000000000f0280000000000002000
+0200ffffffff00280000000000004000
+02000000040000080000000000000400
+100000000000007f00000400000000f0
+03000000000000100000000000000000
+0200ffffffff0028000000000000c000
+02000000040000080000000000000400
+010000000000f0280000000000004000
+0200ffffffff00280000000000008000
+02000000040000080000000000000400
+010000000000f0280000000000007fff
+0200ffffffff00280000000000008000
+02000000040000080000000000000400
+010000000000f0280000000000008000
+0200ffffffff00280000000000000000
+02000000040000080000000000000000
 00000000000000000000000000000000
