// Pulse crossing by toggle

module pulse_sync #(
  parameter int STAGES = 2
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_level;
  logic dst_last;

  initial begin
    src_toggle = 1'b0;
    dst_last   = 1'b0;
  end

  // The toggle is never reset, so a reset of either side alone cannot make a
  // spurious pulse. Pulses closer together than three destination cycles merge.
  always_ff @(posedge src_clk)
    if (src_pulse && !src_rst) src_toggle <= ~src_toggle;

  sync_bit #(.STAGES(STAGES)) sync (.clk(dst_clk), .d(src_toggle), .q(dst_level));

  always_ff @(posedge dst_clk)
    dst_last <= dst_level;

  assign dst_pulse = (dst_level != dst_last) && !dst_rst;

`ifndef SYNTHESIS
  // Stop on a pulse sent before the destination has taken the previous one,
  // because the two would merge. The check reads the destination flop from
  // the source clock, which only a simulation can do.
  always @(posedge src_clk)
    if (src_pulse && !src_rst && dst_last != src_toggle) begin
      $display("ERROR: %m: pulse sent before the destination took the previous one");
      $fatal(1, "pulse_sync: pulses closer than the crossing allows");
    end
`endif

endmodule
