// Clock gate cell models
// The kit's Liberty gives the ICG cells as a statetable, which Yosys does
// not turn into a model, so these follow the cell's function directly. The
// repairs may size a window clock gate among these four cells, which share
// ICGx1's statetable, and the netlist checks stop on any other ICG cell.
`timescale 1ns/1ps
module clock_gate_function (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  clock_gate_function u_function (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  clock_gate_function u_function (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  clock_gate_function u_function (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  clock_gate_function u_function (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
