// Two-domain unit for the crossing check

module crossing_unit (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         sclk_l,
  input  logic         sclk_rst,
  input  logic         in_valid,
  input  logic [107:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic [107:0] out_data,
  input  logic         out_ready,
  input  logic         back_valid,
  input  logic [107:0] back_data,
  output logic         back_ready,
  output logic         core_valid,
  output logic [107:0] core_data,
  input  logic         core_ready,
  input  logic         level,
  output logic         level_seen
);

  // records from core to the link side
  async_fifo #(.WIDTH(108), .DEPTH_LOG2(4)) crossing (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_valid(in_valid), .wr_data(in_data), .wr_ready(in_ready),
    .rd_clk(sclk_l), .rd_rst(sclk_rst), .rd_valid(out_valid), .rd_data(out_data), .rd_ready(out_ready)
  );

  // records back to core, deep enough for block RAM
  async_fifo #(.WIDTH(108), .DEPTH_LOG2(6)) return_crossing (
    .wr_clk(sclk_l), .wr_rst(sclk_rst), .wr_valid(back_valid), .wr_data(back_data), .wr_ready(back_ready),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(core_valid), .rd_data(core_data), .rd_ready(core_ready)
  );

  // a level from core
  logic level_held;
  always_ff @(posedge core_clk)
    level_held <= level;
  sync_bit level_sync (.clk(sclk_l), .d(level_held), .q(level_seen));

endmodule
