// Scan shift through every chain
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int PORTS = 16;
  localparam int HALF_PERIOD_NS = 5;
  localparam int MARKER_AT = 16;
  localparam int MARKER_BITS = 16;
  localparam int TAIL = 64;
  localparam int REPORTED = 8;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  int chains = 0;
  int chain_in [PORTS];
  int chain_out [PORTS];
  int expected_length [PORTS];
  bit expected_invert [PORTS];
  bit seen [PORTS][$];
  int longest = 0;
  int cycles = 0;

  // Hold the block in shift, with the TAP in reset and every functional input low
  kingpost_bus dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (1'b1),
    .tck           (1'b0),
    .trst_n        (1'b0),
    .wtap_valid    ('0),
    .wtap_addr     ('0),
    .wtap_len      ('0),
    .wtap_func     ('0),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_ready(1'b0),
    .cev_valid     (1'b0),
    .cev_data      ('0),
    .harv_tready   (1'b0),
    .axil_awvalid  (1'b0),
    .axil_awaddr   ('0),
    .axil_wvalid   (1'b0),
    .axil_wdata    ('0),
    .axil_wstrb    ('0),
    .axil_bready   (1'b0),
    .axil_arvalid  (1'b0),
    .axil_araddr   ('0),
    .axil_rready   (1'b0),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Outputs of every cell in the scan chain definition
  `include "scan_probes.svh"

  int probe_chain [PROBES];
  int probe_place [PROBES];
  bit probe_latch [PROBES];
  string probe_name [PROBES];
  int probe_same [PROBES];
  int probe_inverse [PROBES];

  // Both scan clocks at 100 MHz, in phase
  always #(HALF_PERIOD_NS) begin
    clk_core = ~clk_core;
    clk_cfg = ~clk_cfg;
  end

  // 0011 repeated, with a marker that names the chain
  function automatic bit pattern(int chain, int cycle);
    logic [MARKER_BITS-1:0] marker = {4'b1011, chain[3:0], 8'b1110_0100};
    if (cycle < 0)
      return 1'b0;
    if (cycle >= MARKER_AT && cycle < MARKER_AT + MARKER_BITS)
      return marker[cycle - MARKER_AT];
    return (cycle % 4) >= 2;
  endfunction

  function automatic int mismatches(int observed, int chain, int delay, bit invert);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++)
      if (seen[observed][cycle] != (pattern(chain, cycle - delay) ^ invert))
        count++;
    return count;
  endfunction

  // Compare the flops or the lockup latches with the pattern their place gives
  task automatic compare_probes(int cycle, bit latches);
    for (int probe = 0; probe < PROBES; probe++) begin
      if (probe_latch[probe] != latches || cycle < probe_place[probe])
        continue;
      if (probe_value[probe] != pattern(probe_chain[probe], cycle - probe_place[probe]))
        probe_same[probe]++;
      else
        probe_inverse[probe]++;
    end
  endtask

  // Read one setting, noting it when it is missing
  string missing = "";

  function automatic int setting(string name);
    int value = 0;
    if (!$value$plusargs({name, "=%d"}, value))
      missing = {missing, " +", name};
    return value;
  endfunction

  initial begin
    int failures = 0;
    int misplaced = 0;
    int shortest = 0;
    int table_handle;
    string table_path;

    // Read the chain definition
    chains = setting("chains");
    if (chains != PORTS) begin
      $display("FAIL %0d chains given for %0d scan ports", chains, PORTS);
      $finish;
    end
    for (int chain = 0; chain < chains; chain++) begin
      chain_in[chain] = setting($sformatf("in%0d", chain));
      chain_out[chain] = setting($sformatf("out%0d", chain));
      expected_length[chain] = setting($sformatf("length%0d", chain));
      expected_invert[chain] = setting($sformatf("invert%0d", chain)) != 0;
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
    if (missing != "") begin
      $display("FAIL the chain definition lacks%0s", missing);
      $finish;
    end
    cycles = longest + MARKER_AT + MARKER_BITS + TAIL;

    // Read the place of every probed cell
    if (!$value$plusargs("probes=%s", table_path)) begin
      $display("FAIL no +probes was given");
      $finish;
    end
    table_handle = $fopen(table_path, "r");
    if (table_handle == 0) begin
      $display("FAIL the probe table %0s can't be read", table_path);
      $finish;
    end
    for (int probe = 0; probe < PROBES; probe++) begin
      int latch;
      if ($fscanf(table_handle, "%d %d %d %s\n", probe_chain[probe], probe_place[probe], latch, probe_name[probe]) != 4) begin
        $display("FAIL the probe table %0s ends at line %0d of %0d", table_path, probe + 1, PROBES);
        $finish;
      end
      probe_latch[probe] = latch != 0;
    end
    $fclose(table_handle);
    $display("shifting %0d cycles through %0d chains, probing %0d cells", cycles, chains, PROBES);

    // Sample the outputs and flops, drive the next bit, then sample the lockup latches while they hold
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < chains; chain++) begin
        seen[chain].push_back(scan_out[chain_out[chain]]);
        scan_in[chain_in[chain]] = pattern(chain, cycle);
      end
      compare_probes(cycle, 1'b0);
      #(3 * HALF_PERIOD_NS / 2);
      compare_probes(cycle, 1'b1);
      if (cycle % 200 == 0)
        $display("cycle %0d", cycle);
    end

    // Compare every chain after its own length
    shortest = longest;
    for (int chain = 0; chain < chains; chain++) begin
      automatic int length = expected_length[chain];
      automatic int errors = length > 0 ? mismatches(chain, chain, length, expected_invert[chain]) : cycles;
      if (length < shortest)
        shortest = length;
      if (errors == 0) begin
        $display("chain %0d scan_in[%0d] to scan_out[%0d] length %0d %0s: pattern and marker out after exactly %0d cycles",
                 chain, chain_in[chain], chain_out[chain], length,
                 expected_invert[chain] ? "inverting" : "non-inverting", length);
        continue;
      end
      failures++;
      $display("chain %0d scan_in[%0d] to scan_out[%0d] length %0d: %0d of %0d bits wrong", chain, chain_in[chain],
               chain_out[chain], length, errors, cycles - length);

      // Find the chain, delay and polarity that the port really shows
      for (int source = 0; source < chains; source++)
        for (int delay = 0; delay + MARKER_AT + MARKER_BITS < cycles; delay++)
          for (int invert = 0; invert < 2; invert++)
            if (mismatches(chain, source, delay, invert[0]) == 0)
              $display("measured scan_out[%0d] shows the pattern of scan_in[%0d] after %0d cycles, %0s",
                       chain_out[chain], chain_in[source], delay, invert ? "inverting" : "non-inverting");
    end

    // Judge every probed cell at its place, in either polarity
    for (int probe = 0; probe < PROBES; probe++) begin
      if (probe_same[probe] == 0 || probe_inverse[probe] == 0)
        continue;
      misplaced++;
      if (misplaced <= REPORTED)
        $display("probe %0s, chain %0d after flop %0d: %0d of %0d samples off the pattern", probe_name[probe],
                 probe_chain[probe], probe_place[probe], probe_same[probe] < probe_inverse[probe] ?
                 probe_same[probe] : probe_inverse[probe], probe_same[probe] + probe_inverse[probe]);
    end

    if (failures == 0 && misplaced == 0)
      $display("PASS %0d chains of %0d to %0d flops shift 0011 and their marker in exactly their length, and all %0d cells of the definition show it at their place",
               chains, shortest, longest, PROBES);
    else
      $display("FAIL %0d of %0d chains do not shift their pattern in their listed length, %0d of %0d listed cells are not at their place",
               failures, chains, misplaced, PROBES);
    $finish;
  end

endmodule
