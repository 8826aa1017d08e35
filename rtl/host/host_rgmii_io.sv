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

  // Capture receive on both edges
  // No delay is added, because the PHY delays RXC by its own RGMII-ID delay.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_rxd
    IDDRX1F rxd_ddr (.D(rgmii_rxd[bit_index]), .SCLK(rx_clk), .RST(1'b0),
                     .Q0(rise_data[bit_index]), .Q1(fall_data[bit_index]));
  end

  IDDRX1F rx_ctl_ddr (.D(rgmii_rx_ctl), .SCLK(rx_clk), .RST(1'b0),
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
