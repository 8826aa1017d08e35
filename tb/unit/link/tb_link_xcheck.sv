`timescale 1ps/1ps
// Link port four-state check

module tb_link_xcheck;
  import halo_pkg::*;

  reg pll = 1'b0, clk = 1'b0, ctrl_clk = 1'b0;
  reg divider_reset = 1'b1, sclk_rst = 1'b1, rst = 1'b1;
  wire eclk, sclk;
  wire [1:0] tx_data;
  wire tx_clk;
  reg  [1:0] rx_data;
  reg  rx_clk;
  wire tx_ready, rx_valid, link_up, peer_ready;
  record_t rx_record;
  wire [7:0] stats;
  integer unknown = 0;
  integer checked = 0;

  always #1667 pll = ~pll;
  always #5000 clk = ~clk;
  always #10000 ctrl_clk = ~ctrl_clk;

  ECLKSYNCB u_sync (.ECLKI(pll), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

  // loop the port back on itself through a short wire delay
  always @(tx_data) rx_data <= #1500 tx_data;
  always @(tx_clk)  rx_clk  <= #1500 tx_clk;

  link_port #(.FACE(0)) u_port (
    .eclk(eclk), .sclk(sclk), .sclk_rst(sclk_rst),
    .tx_data(tx_data), .tx_clk(tx_clk), .rx_data(rx_data), .rx_clk(rx_clk),
    .ctrl_clk(ctrl_clk), .enable(1'b1), .retrain(1'b0),
    .clk(clk), .rst(rst),
    .tx_valid(1'b0), .tx_record('0), .tx_ready(tx_ready),
    .rx_valid(rx_valid), .rx_record(rx_record), .rx_ready(1'b1),
    .link_up(link_up), .peer_ready(peer_ready),
    .stat_frame_sent(stats[0]), .stat_frame_received(stats[1]), .stat_crc_error(stats[2]),
    .stat_retransmit(stats[3]), .stat_retrain(stats[4]), .stat_credit_stall(stats[5]),
    .stat_record_sent(stats[6]), .stat_record_received(stats[7]));

  // check the control outputs in every core cycle after both resets
  always @(posedge clk)
    if (!rst && !sclk_rst) begin
      checked = checked + 1;
      if (^{tx_ready, rx_valid, link_up, peer_ready, stats} === 1'bx) begin
        if (unknown < 5) $display("tb_link_xcheck: unknown control output at %0t", $time);
        unknown = unknown + 1;
      end
    end

  initial begin
    #20000 divider_reset = 1'b0;
    #40000 sclk_rst = 1'b0;
    rst = 1'b0;

    // plant an unknown to show that the check sees one
    if ($test$plusargs("plant_unknown")) begin
      #50000000 force u_port.rx_valid = 1'bx;
      #1000000 release u_port.rx_valid;
      #49000000;
    end else begin
      #100000000;
    end
    $display("tb_link_xcheck: %0d core cycles checked, %0d with an unknown control output, pins %b%b, link up %b",
             checked, unknown, tx_clk, tx_data, link_up);
    if (unknown != 0 || checked == 0 || ^{tx_clk, tx_data} === 1'bx)
      $display("tb_link_xcheck: FAIL");
    else
      $display("tb_link_xcheck: PASS");
    $finish;
  end

endmodule
