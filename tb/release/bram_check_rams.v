// Block RAM shapes for the DP16KD model check

module bram_check_rams (
  input             clk,
  input      [3:0]  write_enable,
  input      [10:0] write_address,
  input      [10:0] read_address,
  input      [35:0] write_data,
  output reg [35:0] read36,
  output reg [17:0] read18,
  output reg [8:0]  read9,
  output reg [3:0]  read4
);
  reg [35:0] memory36 [0:511];
  reg [17:0] memory18 [0:1023];
  reg [8:0]  memory9  [0:2047];
  reg [3:0]  memory4  [0:4095];

  // one memory for each width that synth_ecp5 gives a DP16KD
  always @(posedge clk) begin
    if (write_enable[0]) memory36[write_address[8:0]] <= write_data;
    read36 <= memory36[read_address[8:0]];
    if (write_enable[1]) memory18[write_address[9:0]] <= write_data[17:0];
    read18 <= memory18[read_address[9:0]];
    if (write_enable[2]) memory9[write_address] <= write_data[8:0];
    read9 <= memory9[read_address];
    if (write_enable[3]) memory4[{write_address, 1'b0}] <= write_data[3:0];
    read4 <= memory4[{read_address, 1'b0}];
  end
endmodule
