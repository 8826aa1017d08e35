// Event count crossing

module host_event_count #(
  parameter int WIDTH = 4
) (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_event,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic [WIDTH-1:0] src_count, src_gray;
  logic [WIDTH-1:0] dst_gray, dst_binary, dst_count;

  // The counts are never reset, so a reset of either side alone neither
  // loses a pending event nor makes one up.
  initial begin
    src_count = '0;
    src_gray  = '0;
    dst_count = '0;
    dst_pulse = 1'b0;
  end

  // count events in Gray code
  always_ff @(posedge src_clk)
    if (src_event && !src_rst) begin
      src_count <= src_count + 1'b1;
      src_gray  <= (src_count + 1'b1) ^ ((src_count + 1'b1) >> 1);
    end

  // synchronize each bit
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_sync
    sync_bit sync (.clk(dst_clk), .d(src_gray[bit_index]), .q(dst_gray[bit_index]));
  end

  always_comb begin
    dst_binary[WIDTH-1] = dst_gray[WIDTH-1];
    for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--)
      dst_binary[bit_index] = dst_binary[bit_index + 1] ^ dst_gray[bit_index];
  end

  // give one pulse a cycle until the counts agree
  always_ff @(posedge dst_clk)
    if (dst_binary != dst_count) begin
      dst_count <= dst_count + 1'b1;
      dst_pulse <= !dst_rst;
    end else begin
      dst_pulse <= 1'b0;
    end

endmodule
