// Control set test unit

module control_set_unit (
  input  logic       clk,
  input  logic       unit_rst,
  input  logic       clear,
  input  logic       load,
  input  logic [7:0] data,
  output logic [7:0] count,
  output logic [7:0] held,
  output logic [7:0] total
);

  // count from the reset net
  always_ff @(posedge clk)
    if (unit_rst) count <= '0;
    else          count <= count + 8'd1;

  // hold with a decoded clear
  always_ff @(posedge clk)
    if (clear && load) held <= '0;
    else if (load)     held <= data;

  // add under an enable, cleared only when enabled
  always_ff @(posedge clk)
    if (load) begin
      if (unit_rst) total <= '0;
      else          total <= total + data;
    end

endmodule
