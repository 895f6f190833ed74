// MBIST through the TAP on the netlist
`timescale 1ns/1ps
module mbist_netlist_tb;

  import kp_mem_pkg::*;

  localparam string STATUS_NAMES [5] = '{"DONE", "FAIL", "FAIL_MASK", "BUSY", "CYCLES"};

  localparam int CYCLE_BOUND = 20000;
  localparam int STATUS_POLLS = 40;
  localparam int MASK_LIMIT = 32;

  // Settings from the TAP instruction list
  string problems = "";
  string missing = "";
  int ir_length;
  logic [31:0] ir_capture;
  logic [31:0] idcode_opcode;
  int idcode_length;
  logic [31:0] idcode_value;
  logic [31:0] start_opcode;
  int start_length;
  logic [31:0] start_value;
  logic [31:0] status_opcode;
  int status_length;
  int done_value;
  logic [31:0] release_opcode;
  int release_length;
  logic [31:0] release_value;
  int field_low [string];
  int field_high [string];
  int macros;
  int macro_bit [MASK_LIMIT];
  string macro_name [MASK_LIMIT];

  // Clocks, with clk_cfg rising on every other rising edge of clk_core
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic tck = 1'b0;

  always begin
    #0.5 clk_core = 1'b1;
    clk_cfg = ~clk_cfg;
    #0.5 clk_core = 1'b0;
  end

  always #10 tck = ~tck;

  // Count core cycles for the SRAM models and the bound
  int core_cycles = 0;

  always @(posedge clk_core) begin
    core_cycles++;
    kp_mem_pkg::cycle = core_cycles;
  end

  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire  tap_tdo;

  // Only the clocks, resets and TAP move, and every functional input stays idle
  kingpost_bus dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .tck           (tck),
    .trst_n        (trst_n),
    .wtap_valid    ('0),
    .wtap_addr     ('0),
    .wtap_len      ('0),
    .wtap_func     ('0),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_ready(1'b1),
    .cev_valid     (1'b0),
    .cev_data      ('0),
    .harv_tready   (1'b1),
    .axil_awvalid  (1'b0),
    .axil_awaddr   ('0),
    .axil_wvalid   (1'b0),
    .axil_wdata    ('0),
    .axil_wstrb    ('0),
    .axil_bready   (1'b0),
    .axil_arvalid  (1'b0),
    .axil_araddr   ('0),
    .axil_rready   (1'b0),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0)
  );

  // TMS and TDI change on the falling edge, TDO is sampled on the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // Load an instruction and check what the IR captured
  task automatic load_instruction(input logic [31:0] code);
    logic tdo;
    logic [31:0] captured = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < ir_length; index++) begin
      tap_step(index == ir_length - 1, code[index], tdo);
      captured[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== ir_capture)
      problems = {problems, $sformatf(" IR captured %0b, not %0b;", captured, ir_capture)};
  endtask

  task automatic shift_data(input logic [31:0] value, input int length, output logic [31:0] shifted);
    logic tdo;
    shifted = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, value[index], tdo);
      shifted[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Read one setting, noting it when it is missing
  function automatic logic [31:0] setting(string name, string format = "%d");
    logic [31:0] value = '0;
    if (!$value$plusargs({name, "=", format}, value))
      missing = {missing, " +", name};
    return value;
  endfunction

  // Take one status field
  function automatic logic [31:0] field(logic [31:0] word, string name);
    return (word >> field_low[name]) & ((64'd1 << (field_high[name] - field_low[name] + 1)) - 1);
  endfunction

  // Name the macros of a failing-macro mask as the list gives them
  function automatic string mask_names(logic [31:0] mask);
    string names = "";
    for (int macro = 0; macro < macros; macro++)
      if (mask[macro_bit[macro] - field_low["FAIL_MASK"]] === 1'b1)
        names = {names, names == "" ? "" : " ", macro_name[macro]};
    return names == "" ? "none" : names;
  endfunction

  initial begin
    logic [31:0] status;
    logic [31:0] idcode;
    logic [31:0] idcode_loaded;
    logic [31:0] run_bit;
    int start_cycle;
    int polls = 0;
    int fault_macro = -1;
    int fault_addr = 0;
    int fault_bit = 0;
    int fault_value = 1;
    logic [NUM_MACROS-1:0] listed = '0;

    // Read the TAP instruction list
    ir_length = setting("ir_length");
    ir_capture = setting("ir_capture", "%b");
    idcode_opcode = setting("idcode_opcode", "%b");
    idcode_length = setting("idcode_length");
    idcode_value = setting("idcode", "%h");
    start_opcode = setting("start_opcode", "%b");
    start_length = setting("start_length");
    start_value = setting("start_value");
    status_opcode = setting("status_opcode", "%b");
    status_length = setting("status_length");
    done_value = setting("done_value");
    release_opcode = setting("release_opcode", "%b");
    release_length = setting("release_length");
    release_value = setting("release_value");
    foreach (STATUS_NAMES[name]) begin
      field_low[STATUS_NAMES[name]] = setting({STATUS_NAMES[name].tolower(), "_low"});
      field_high[STATUS_NAMES[name]] = setting({STATUS_NAMES[name].tolower(), "_high"});
    end
    macros = setting("macros");
    for (int macro = 0; macro < macros && macro < MASK_LIMIT; macro++) begin
      macro_bit[macro] = setting($sformatf("macro_bit%0d", macro));
      if (!$value$plusargs($sformatf("macro_name%0d=%%s", macro), macro_name[macro]))
        missing = {missing, $sformatf(" +macro_name%0d", macro)};
    end
    if (missing != "") begin
      $display("FAIL the TAP instruction list lacks%0s", missing);
      $finish;
    end
    $display("tap: IR %0d bits, IDCODE %08h, RUN by opcode %0b, status by opcode %0b, %0d macros", ir_length,
             idcode_value, start_opcode, status_opcode, macros);

    // Match every listed macro with an SRAM model
    for (int macro = 0; macro < macros && macro < MASK_LIMIT; macro++) begin
      automatic int index = kp_mem_pkg::macro_index(macro_name[macro]);
      if (index < 0 || listed[index])
        problems = {problems, $sformatf(" the list names %0s, which matches no other SRAM model;", macro_name[macro])};
      else
        listed[index] = 1'b1;
    end
    if (macros != NUM_MACROS || listed !== '1)
      problems = {problems, $sformatf(" the list gives %0d macros for the %0d SRAM models;", macros, NUM_MACROS)};

    // Plant a stuck-at bit when asked
    kp_mem_pkg::clear_statistics();
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      void'($value$plusargs("fault_addr=%d", fault_addr));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      kp_mem_pkg::fault_on = 1'b1;
      kp_mem_pkg::fault_macro = fault_macro;
      kp_mem_pkg::fault_addr = fault_addr;
      kp_mem_pkg::fault_bit = fault_bit;
      kp_mem_pkg::fault_value = fault_value[0];
      $display("stuck-at %0d planted in macro %0d, word %0d, bit %0d", fault_value, fault_macro, fault_addr, fault_bit);
    end

    // Release the resets, TAP first with TMS high, and let the core clear its SRAMs
    #100;
    @(negedge tck);
    trst_n = 1'b1;
    rst_cfg_n = 1'b1;
    #20.3;
    rst_core_n = 1'b1;
    repeat (600)
      @(posedge clk_core);
    $display("tap: resets released at cycle %0d, %0d SRAM models found", core_cycles, $countones(registered));

    // Read IDCODE from Test-Logic-Reset, and again by its opcode
    begin
      logic tdo;
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
    end
    shift_data(32'd0, idcode_length, idcode);
    load_instruction(idcode_opcode);
    shift_data(32'd0, idcode_length, idcode_loaded);
    $display("tap: IDCODE %08h after reset, %08h by its opcode", idcode, idcode_loaded);

    // Set RUN, counting SRAM accesses from here on
    load_instruction(start_opcode);
    kp_mem_pkg::clear_statistics();
    shift_data(start_value, start_length, run_bit);
    start_cycle = core_cycles;
    $display("tap: RUN set at cycle %0d", start_cycle);

    // Poll the status until DONE
    load_instruction(status_opcode);
    do begin
      shift_data(32'd0, status_length, status);
      polls++;
      $display("status %08h after %0d core cycles", status, core_cycles - start_cycle);
    end while (field(status, "DONE") !== done_value && polls < STATUS_POLLS);

    // Give the SRAMs back
    load_instruction(release_opcode);
    shift_data(release_value, release_length, run_bit);

    // Judge the run
    if (idcode !== idcode_value || idcode_loaded !== idcode_value)
      problems = {problems, $sformatf(" IDCODE read %08h and %08h;", idcode, idcode_loaded)};
    if (field(status, "DONE") !== done_value)
      problems = {problems, $sformatf(" no DONE after %0d polls;", polls)};
    if (field(status, "FAIL") !== 0 || field(status, "FAIL_MASK") !== 0)
      problems = {problems, $sformatf(" FAIL %0d with failing macros %0s (mask %0b);", field(status, "FAIL"),
                                      mask_names(field(status, "FAIL_MASK")), field(status, "FAIL_MASK"))};
    if (field(status, "BUSY") !== 0)
      problems = {problems, " BUSY with DONE;"};
    if (field(status, "CYCLES") === 0 || field(status, "CYCLES") >= CYCLE_BOUND || $isunknown(field(status, "CYCLES")))
      problems = {problems, $sformatf(" cycle count %0d against the bound of %0d;", field(status, "CYCLES"), CYCLE_BOUND)};
    if (registered !== '1 || unknown_paths != 0 || duplicate_paths != 0)
      problems = {problems, $sformatf(" SRAM models found %013b;", registered)};
    for (int macro = 0; macro < NUM_MACROS; macro++)
      if (reads[macro] == 0 || writes[macro] == 0)
        problems = {problems, $sformatf(" macro %0d saw %0d reads and %0d writes;", macro, reads[macro], writes[macro])};
    for (int macro = 0; macro < NUM_MACROS; macro++)
      $display("macro %0d: %0d reads, %0d writes", macro, reads[macro], writes[macro]);

    $display("FIGURE mbist_cycles %0d", field(status, "CYCLES"));
    if (problems == "")
      $display("PASS MBIST on all %0d macros in %0d core cycles (bound %0d), read through the TAP after %0d polls",
               NUM_MACROS, field(status, "CYCLES"), CYCLE_BOUND, polls);
    else
      $display("FAIL MBIST status %08h:%0s", status, problems);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("FAIL watchdog at 2 ms");
    $finish;
  end

endmodule
