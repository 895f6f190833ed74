// SRAM model reports
`timescale 1ns/1ps
package kp_mem_pkg;

  localparam int NUM_MACROS = 13;
  localparam int MACRO_BANK0 = 0;
  localparam int MACRO_LOG0 = 8;
  localparam int MACRO_QSTATE = 12;
  localparam int WRITE_LOG_SIZE = 4096;

  // Rising edges of clk_core so far, advanced by the bench before each edge
  int cycle = 0;

  // Writes not yet taken by the bench
  int write_macro [WRITE_LOG_SIZE];
  int write_addr [WRITE_LOG_SIZE];
  logic [63:0] write_data [WRITE_LOG_SIZE];
  int write_edge [WRITE_LOG_SIZE];
  int write_head = 0;
  int write_tail = 0;
  int writes_lost = 0;

  // Models found at time 0
  logic [NUM_MACROS-1:0] registered = '0;
  int duplicate_paths = 0;
  int unknown_paths = 0;

  // Access counts and spans by macro, cleared by the bench at time 0
  int reads [NUM_MACROS];
  int writes [NUM_MACROS];
  int first_access [NUM_MACROS];
  int last_access [NUM_MACROS];

  // Stuck-at fault that the bench injects, in one macro or in every macro
  bit fault_on = 0;
  bit fault_every = 0;
  int fault_macro = 0;
  int fault_addr = 0;
  int fault_bit = 0;
  bit fault_value = 0;

  // Find the number that follows a name in a hierarchical path
  function automatic int number_after(string path, int from);
    int value = -1;
    int at = from;
    while (at < path.len() && at < from + 4 && (path[at] < "0" || path[at] > "9"))
      at++;
    while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
      value = (value < 0 ? 0 : value * 10) + (path[at] - "0");
      at++;
    end
    return value;
  endfunction

  function automatic int last_match(string path, string name);
    int found = -1;
    for (int at = 0; at + name.len() <= path.len(); at++)
      if (path.substr(at, at + name.len() - 1) == name)
        found = at;
    return found;
  endfunction

  // Name the macro from its instance path, plain, escaped or flattened
  function automatic int macro_index(string path);
    int bank_at = last_match(path, "u_bank");
    int log_at = last_match(path, "u_log_ram");
    int qstate_at = last_match(path, "u_qstate_ram");
    int number;
    if (qstate_at >= 0 && qstate_at > log_at && qstate_at > bank_at)
      return MACRO_QSTATE;
    if (log_at >= 0 && log_at > bank_at) begin
      number = number_after(path, log_at + 9);
      return (number >= 0 && number < 4) ? MACRO_LOG0 + number : -1;
    end
    if (bank_at >= 0) begin
      number = number_after(path, bank_at + 6);
      return (number >= 0 && number < 8) ? MACRO_BANK0 + number : -1;
    end
    return -1;
  endfunction

  function automatic int register_macro(string path);
    int index = macro_index(path);
    if (index < 0) begin
      unknown_paths++;
      $display("kp_mem_pkg: no macro index in the instance path %s", path);
    end
    else if (registered[index]) begin
      duplicate_paths++;
      $display("kp_mem_pkg: a second model for macro %0d at %s", index, path);
    end
    else
      registered[index] = 1'b1;
    return index;
  endfunction

  function automatic void note_access(int macro);
    if (macro < 0)
      return;
    if (first_access[macro] < 0)
      first_access[macro] = cycle;
    last_access[macro] = cycle;
  endfunction

  function automatic void note_write(int macro, int addr, logic [63:0] data);
    if (macro < 0)
      return;
    note_access(macro);
    writes[macro]++;
    if (write_tail - write_head >= WRITE_LOG_SIZE) begin
      writes_lost++;
      return;
    end
    write_macro[write_tail % WRITE_LOG_SIZE] = macro;
    write_addr[write_tail % WRITE_LOG_SIZE] = addr;
    write_data[write_tail % WRITE_LOG_SIZE] = data;
    write_edge[write_tail % WRITE_LOG_SIZE] = cycle;
    write_tail++;
  endfunction

  function automatic void note_read(int macro);
    if (macro < 0)
      return;
    note_access(macro);
    reads[macro]++;
  endfunction

  // Apply the stuck-at fault to a word written or read
  function automatic logic [63:0] with_fault(int macro, int addr, logic [63:0] data);
    logic [63:0] result = data;
    if (fault_on && (fault_every || macro == fault_macro) && addr == fault_addr)
      result[fault_bit] = fault_value;
    return result;
  endfunction

  function automatic void clear_statistics();
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      reads[macro] = 0;
      writes[macro] = 0;
      first_access[macro] = -1;
      last_access[macro] = -1;
    end
  endfunction

endpackage
