// Host PHY model

module host_phy #(
  parameter int NODE = 0
) (
  input  logic       clk,
  input  logic       active,

  // to the FPGA's receive pins
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,

  // from the FPGA's transmit pins
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl
);
  import "DPI-C" function int tb_host_send(input int node, input longint now_ps);
  import "DPI-C" function void tb_host_receive(input int node, input longint now_ps, input int symbol);

  // RGMII-ID: the PHY delays its receive clock and samples its transmit
  // pins a quarter period after each edge
  localparam real QUARTER_PS = 2000.0;

  initial begin
    rxc = 1'b0;
    rxd = 4'h0;
    rx_ctl = 1'b0;
  end

  // delay the receive clock by a quarter period
  always @(clk) begin
    automatic logic level = clk;
    #(QUARTER_PS);
    rxc = level;
  end

  // launch both nibbles of each byte on the PHY clock edges
  int symbol = 0;

  always @(posedge clk) begin
    symbol = active ? tb_host_send(NODE, $time) : 0;
    rxd    = symbol[3:0];
    rx_ctl = symbol[8];
  end

  always @(negedge clk) begin
    rxd    = symbol[7:4];
    rx_ctl = symbol[8] ^ symbol[9];
  end

  // sample the transmit pins a quarter period after each TXC edge
  logic [3:0] low_nibble = 4'h0;
  logic       tx_enable = 1'b0;
  logic       in_frame = 1'b0;

  always @(posedge txc) begin
    #(QUARTER_PS);
    low_nibble = txd;
    tx_enable  = tx_ctl;
  end

  always @(negedge txc) begin
    automatic logic tx_error;
    #(QUARTER_PS);
    tx_error = tx_ctl ^ tx_enable;
    if (active && (tx_enable || tx_error || in_frame))
      tb_host_receive(NODE, $time, {22'd0, tx_error, tx_enable, txd, low_nibble});
    in_frame = tx_enable || tx_error;
  end
endmodule
