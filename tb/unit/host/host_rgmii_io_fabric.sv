// RGMII I/O registers, fabric stand-in for out-of-context timing

// The I/O cells cannot be placed out of context, so the receive side takes
// each edge in a fabric flop and the transmit side folds both halves into
// one register per pin. Only the paths into and out of these flops mean
// anything in the timing report.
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

  logic [4:0] rise_bits, fall_bits;

  // sample both edges
  always_ff @(posedge rx_clk) rise_bits <= {rgmii_rx_ctl, rgmii_rxd};
  always_ff @(negedge rx_clk) fall_bits <= {rgmii_rx_ctl, rgmii_rxd};

  always_ff @(posedge rx_clk) begin
    {rise_ctl, rise_data} <= rise_bits;
    {fall_ctl, fall_data} <= fall_bits;
  end

  // fold both halves
  always_ff @(posedge tx_clk) begin
    rgmii_txd    <= tx_data_rise ^ tx_data_fall;
    rgmii_tx_ctl <= tx_ctl;
    rgmii_txc    <= ~rgmii_txc;
  end

endmodule
