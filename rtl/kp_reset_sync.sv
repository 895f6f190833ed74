// Reset synchronizer
module kp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic port_enable
);

  logic first_stage;
  logic released;

  // Assert at once, release on the second edge
  kp_async_flop u_first (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (first_stage)
  );

  kp_async_flop u_second (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (first_stage),
    .q     (released)
  );

  // Hand the reset to the tester in scan mode
  assign rst = scan_mode ? ~rst_n : ~released;

  // Open the port gates with the release
  // The gates take the last stage directly, not the reset tree, to keep the
  // port paths short. In scan mode the raw reset at each gate does the job,
  // so no path runs from the reset port through the bypass to an output.
  assign port_enable = released | scan_mode;

endmodule
