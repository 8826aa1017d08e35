// Unit with a hold violation for the report check

module hold_unit (
  input  logic clk,
  input  logic enable,
  input  logic d,
  output logic q_late,
  output logic q_early
);

  // The gated clock arrives later than clk, so a flop on it that feeds a flop
  // on clk with no logic between them fails hold.
  logic gated_clk;
  assign gated_clk = clk & enable;

  logic early, late, late_source, early_sink;
  always_ff @(posedge clk) early <= d;
  always_ff @(posedge gated_clk) late <= early;
  always_ff @(posedge gated_clk) late_source <= d;
  always_ff @(posedge clk) early_sink <= late_source;

  assign q_late  = late;
  assign q_early = early_sink;

endmodule
