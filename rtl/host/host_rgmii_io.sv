// RGMII I/O registers

module host_rgmii_io (
  input  logic       rx_clk,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic [3:0] rise_data,
  output logic [3:0] fall_data,
  output logic       rise_ctl,
  output logic       fall_ctl,

  input  logic       tx_clk,
  input  logic [3:0] tx_data_rise,
  input  logic [3:0] tx_data_fall,
  input  logic       tx_ctl,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);

  // Delay the receive data
  // RXC reaches the IDDRX1F through the primary clock network, about 1.1 ns
  // later than the data through the pad alone, and the PHY centres the data
  // on RXC at the pins. 39 taps, the count of the factory centred mode,
  // delay the data back under the clock, so the IDDRX1F samples near the
  // middle of the PHY's window instead of past its hold time. The taps are
  // given as a user value because read_slang writes DEL_VALUE on every
  // DELAYG and nextpnr then takes it over the factory mode's count.
  localparam int RX_DELAY_TAPS = 39;

  logic [3:0] rxd_delayed;
  logic       rx_ctl_delayed;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_rxd_delay
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rxd_delay (
      .A(rgmii_rxd[bit_index]), .Z(rxd_delayed[bit_index]));
  end

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rx_ctl_delay (
    .A(rgmii_rx_ctl), .Z(rx_ctl_delayed));

  // Capture receive on both edges
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_rxd
    IDDRX1F rxd_ddr (.D(rxd_delayed[bit_index]), .SCLK(rx_clk), .RST(1'b0),
                     .Q0(rise_data[bit_index]), .Q1(fall_data[bit_index]));
  end

  IDDRX1F rx_ctl_ddr (.D(rx_ctl_delayed), .SCLK(rx_clk), .RST(1'b0),
                      .Q0(rise_ctl), .Q1(fall_ctl));

  // Launch transmit on both edges
  // TXC leaves edge-aligned with the data, and the PHY adds the delay.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_txd
    ODDRX1F txd_ddr (.SCLK(tx_clk), .RST(1'b0), .D0(tx_data_rise[bit_index]),
                     .D1(tx_data_fall[bit_index]), .Q(rgmii_txd[bit_index]));
  end

  ODDRX1F tx_ctl_ddr (.SCLK(tx_clk), .RST(1'b0), .D0(tx_ctl), .D1(tx_ctl), .Q(rgmii_tx_ctl));
  ODDRX1F txc_ddr    (.SCLK(tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
