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

  // Receive timing of the RGMII budget at nominal delays
  // The primitive models have no pad or clock network delay, so RXC is
  // delayed here by the device's clock path less its data path. Outside the
  // window in which the IDDRX1F samples correctly (the PHY's window less the
  // board skew and the cell's setup or hold) the data pins carry noise.
  localparam real CLOCK_PATH_PS = 1100.0;
  localparam real SAMPLE_BEFORE_PS = 795.0;
  localparam real SAMPLE_AFTER_PS = 903.0;

  initial begin
    rxc = 1'b0;
    rxd = 4'h0;
    rx_ctl = 1'b0;
  end

  // delay the receive clock by a quarter period and the clock path
  always @(clk) begin
    automatic logic level = clk;
    #(QUARTER_PS + CLOCK_PATH_PS);
    rxc = level;
  end

  // drive one nibble inside its sampling window and noise around it
  task automatic drive_half(input logic [3:0] data, input logic control);
    rxd    = 4'($urandom);
    rx_ctl = 1'($urandom);
    #(QUARTER_PS - SAMPLE_BEFORE_PS);
    rxd    = data;
    rx_ctl = control;
    #(SAMPLE_BEFORE_PS + SAMPLE_AFTER_PS);
    rxd    = 4'($urandom);
    rx_ctl = 1'($urandom);
  endtask

  // launch both nibbles of each byte on the PHY clock edges
  int symbol = 0;

  always @(posedge clk) begin
    symbol = active ? tb_host_send(NODE, $time) : 0;
    drive_half(symbol[3:0], symbol[8]);
  end

  always @(negedge clk)
    drive_half(symbol[7:4], symbol[8] ^ symbol[9]);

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
