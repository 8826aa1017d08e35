`timescale 1ps/1ps
// ECP5 DELAYG simulation model

// The delay is DEL_VALUE taps of 25 ps, the step that the DELAYF model uses,
// in every mode. nextpnr takes DEL_VALUE over a factory mode's own tap count
// whenever the netlist carries it, and read_slang always writes it, so a
// factory mode alone never changes the delay in this flow. The delay is a
// transport delay, so a pulse shorter than the delay still passes.
module DELAYG (A, Z);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  input  A;
  output Z;

  localparam integer TAP_PS = 25;

  reg z_out;

  initial begin
    if (DEL_VALUE < 0 || DEL_VALUE > 127) begin
      $display("DELAYG: DEL_VALUE %0d is outside 0 to 127", DEL_VALUE);
      $finish;
    end
    z_out = 1'b0;
  end

  // pass every edge after the delay
  always @(A)
    z_out <= #(DEL_VALUE * TAP_PS) A;

  assign Z = z_out;

endmodule
