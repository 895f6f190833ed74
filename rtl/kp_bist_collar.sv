// MBIST collar
module kp_bist_collar #(
  parameter int WORDS = 256,
  parameter int ADDR_W = $clog2(WORDS)
) (
  input  logic              clk,
  input  logic              rst,

  // Functional port
  input  logic              ce,
  input  logic              we,
  input  logic [ADDR_W-1:0] addr,
  input  logic [63:0]       wdata,

  // MBIST broadcast and result
  input  kp_pkg::bist_req_t bist,
  output logic              bist_fail,

  // SRAM pins
  output logic              mem_ce,
  output logic              mem_we,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [63:0]       mem_wdata,
  input  logic [63:0]       mem_rdata
);

  logic              in_range;
  logic              bist_active;
  logic              bist_ce;
  logic              bist_we;
  logic [ADDR_W-1:0] bist_addr;
  logic              bist_data;
  logic              bist_check;
  logic              bist_expect;
  logic              read_check;
  logic              read_expect;
  logic              mismatch;

  // Drop broadcast operations beyond the last word
  assign in_range = 32'(bist.addr) < WORDS;

  // Register the broadcast near the SRAM
  // The registers here and in the compare carry keep, because synthesis would
  // otherwise merge the 13 collars' equal copies into one far from most SRAMs.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_active <= 1'b0;
      bist_ce <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_active <= bist.active;
      bist_ce <= bist.ce & in_range;
      bist_check <= bist.ce & bist.check & in_range;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bist_we <= bist.we;
    bist_addr <= bist.addr[ADDR_W-1:0];
    bist_data <= bist.data;
    bist_expect <= bist.expect_bit;
  end

  // Select the SRAM owner
  assign mem_ce = bist_active ? bist_ce : ce;
  assign mem_we = bist_active ? bist_we : we;
  assign mem_addr = bist_active ? bist_addr : addr;
  assign mem_wdata = bist_active ? {64{bist_data}} : wdata;

  // Compare the read data on the cycle after the read
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      read_check <= 1'b0;
    end else begin
      read_check <= bist_active & bist_check;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    read_expect <= bist_expect;
  end

  assign mismatch = mem_rdata != {64{read_expect}};

  // Hold a failure until the next run starts
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_fail <= 1'b0;
    end else if (bist.active & ~bist_active) begin
      bist_fail <= 1'b0;
    end else if (read_check & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
