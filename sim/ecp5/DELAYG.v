`timescale 1ps/1ps
// ECP5 DELAYG simulation model

// The delay is 25 ps a tap, the step that the DELAYF model uses. USER_DEFINED
// takes DEL_VALUE, and each factory mode takes the tap count that nextpnr
// writes into the bitstream for it. The delay is a transport delay, so a
// pulse shorter than the delay still passes.
module DELAYG (A, Z);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  input  A;
  output Z;

  localparam integer TAP_PS = 25;
  localparam integer TAPS =
      (DEL_MODE == "USER_DEFINED")        ? DEL_VALUE :
      (DEL_MODE == "DQS_ALIGNED_X2")      ? 6 :
      (DEL_MODE == "DQS_CMD_CLK")         ? 9 :
      (DEL_MODE == "ECLK_ALIGNED")        ? 21 :
      (DEL_MODE == "ECLK_CENTERED")       ? 11 :
      (DEL_MODE == "ECLKBRIDGE_ALIGNED")  ? 39 :
      (DEL_MODE == "ECLKBRIDGE_CENTERED") ? 29 :
      (DEL_MODE == "SCLK_ALIGNED")        ? 50 :
      (DEL_MODE == "SCLK_CENTERED")       ? 39 :
      (DEL_MODE == "SCLK_ZEROHOLD")       ? 59 : -1;

  reg z_out;

  initial begin
    if (TAPS < 0 || TAPS > 127) begin
      $display("DELAYG: unsupported DEL_MODE %s or DEL_VALUE %0d", DEL_MODE, DEL_VALUE);
      $finish;
    end
    z_out = 1'b0;
  end

  // pass every edge after the delay
  always @(A)
    z_out <= #(TAPS * TAP_PS) A;

  assign Z = z_out;

endmodule
