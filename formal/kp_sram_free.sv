// Bank SRAM with free read data
module kp_sram_256x64 (
  input  logic              clk,
  input  logic              rst,
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [63:0]       wdata,
  output logic [63:0]       rdata,
  input  kp_pkg::bist_req_t bist,
  output logic              bist_fail
);

  // Leave both outputs undriven, so the solver picks them in every cycle.
  // The proofs cover every read value this way, whatever the memory holds.

endmodule
