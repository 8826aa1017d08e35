`timescale 1ps/1ps
// ECP5 IDDRX1F simulation model

// D is sampled on both SCLK edges. On each rising edge Q0 takes the bit
// sampled at the rising edge before it and Q1 the bit sampled at the falling
// edge in between, so Q0 is the earlier bit of the pair. The real cell's
// input delay and any further pipeline latency are not modelled.
module IDDRX1F (D, SCLK, RST, Q0, Q1);
  parameter GSR = "ENABLED";
  input  D;
  input  SCLK;
  input  RST;
  output Q0;
  output Q1;

  reg rise_bit;
  reg fall_bit;
  reg first;
  reg second;

  initial begin
    rise_bit = 1'b0;
    fall_bit = 1'b0;
    first    = 1'b0;
    second   = 1'b0;
  end

  // sample the falling edge
  always @(negedge SCLK or posedge RST)
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;

  // sample the rising edge and present the pair
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_bit <= 1'b0;
      first    <= 1'b0;
      second   <= 1'b0;
    end else begin
      rise_bit <= D;
      first    <= rise_bit;
      second   <= fall_bit;
    end

  assign Q0 = first;
  assign Q1 = second;
endmodule
