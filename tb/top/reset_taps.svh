// Domain reset taps

// Hold core, cd_rx, sclk_l, sclk_r and the RGMII pair through the reset_hold
// bits, exactly as a host write would, so the release goes through each
// domain's own synchronizer. The release is reported when the hold drops.
logic [4:0] hold_request;

assign hold_request = {reset_hold[n][5], reset_hold[n][3], reset_hold[n][2],
                       reset_hold[n][4], reset_hold[n][0]};

// A released variable keeps its forced value until its driver next assigns
// it, so each tap forces the idle value before it releases.
logic [4:0] hold_previous = 5'b0;

always @(hold_request) begin
  if (hold_request != 5'b0)
    force dut.reset_hold = hold_request;
  else begin
    force dut.reset_hold = 5'b0;
    release dut.reset_hold;
  end
  for (int i = 0; i < 5; i++)
    if (hold_previous[i] && !hold_request[i])
      tb_reset_released(n, i == 0 ? 0 : i == 1 ? 4 : i == 2 ? 2 : i == 3 ? 3 : 5, $time);
  hold_previous = hold_request;
end

// ctrl has no hold bit, so its reset is forced and released on a falling
// edge of ctrl_clk, which makes the next rising edge its first active cycle.
always @(reset_hold[n][1])
  if (reset_hold[n][1])
    force dut.ctrl_rst = 1'b1;
  else begin
    @(negedge dut.ctrl_clk);
    force dut.ctrl_rst = 1'b0;
    release dut.ctrl_rst;
    tb_reset_released(n, 1, $time);
  end

// rgmii_rx and rgmii_tx alone, forced in the same way on their own clocks
always @(reset_hold[n][6])
  if (reset_hold[n][6])
    force dut.rgmii_rx_rst = 1'b1;
  else begin
    @(negedge dut.rgmii_rxc);
    force dut.rgmii_rx_rst = 1'b0;
    release dut.rgmii_rx_rst;
    tb_reset_released(n, 6, $time);
  end

always @(reset_hold[n][7])
  if (reset_hold[n][7])
    force dut.rgmii_tx_rst = 1'b1;
  else begin
    @(negedge dut.rgmii_tx_clk);
    force dut.rgmii_tx_rst = 1'b0;
    release dut.rgmii_tx_rst;
    tb_reset_released(n, 7, $time);
  end
