// Harness self-test top

module tb_selftest;
  import "DPI-C" function int tb_control(input longint now_ps);
  import "DPI-C" function int tb_link_dropped(input int node, input int face);
  import "DPI-C" function void tb_selftest_channel(input longint bits, input longint errors,
                                                   input longint flips);
  import "DPI-C" function void tb_selftest_node_receive(input int symbol);
  import "DPI-C" function int tb_selftest_node_send();

  localparam longint CONTROL_PERIOD_PS = 20000;
  localparam real    HALF_UI_PS = 1.0e12 / 1200.0e6;

  logic drop = 1'b0;

  initial begin
    #1;
    forever begin
      #(CONTROL_PERIOD_PS);
      drop = tb_link_dropped(0, 0) != 0;
      if (tb_control($time) != 0)
        $finish;
    end
  end

  // compute device looped back on itself
  logic device_clk;
  logic bus_clk;
  logic [35:0] bus_data;

  tb_clock #(.NODE(0), .ROLE(1), .FREQ_HZ(100.0e6)) device_oscillator (
    .enable(1'b1), .clk(device_clk));

  cd_device #(.NODE(0)) device (
    .clk         (device_clk),
    .active      (1'b1),
    .bus_clk     (bus_clk),
    .bus_data    (bus_data),
    .return_clk  (bus_clk),
    .return_data (bus_data)
  );

  // PRBS7 on both lanes at 600 Mb/s with a 300 MHz forwarded clock
  logic edge_clk;
  logic [6:0] prbs0 = 7'h5A;
  logic [6:0] prbs1 = 7'h21;
  logic [2:0] line_in = 3'b000;
  logic [2:0] line_out;

  tb_clock #(.NODE(0), .ROLE(3), .FREQ_HZ(300.0e6)) edge_oscillator (
    .enable(1'b1), .clk(edge_clk));

  always @(edge_clk) begin
    prbs0 = {prbs0[5:0], prbs0[6] ^ prbs0[5]};
    prbs1 = {prbs1[5:0], prbs1[6] ^ prbs1[5]};
    line_in = {edge_clk, prbs1[0], prbs0[0]};
  end

  link_channel #(.NODE(0), .FACE(0)) channel (
    .in   (line_in),
    .drop (drop),
    .out  (line_out)
  );

  // sample mid-eye on both forwarded clock edges
  logic [6:0] history0 = '0;
  logic [6:0] history1 = '0;
  longint bits = 0;
  longint errors = 0;
  int     resync = 7;
  logic   sample_enable = 1'b0;

  initial #(200000) sample_enable = 1'b1;

  // skip the seven bits that refill the history after a drop
  always @(posedge drop) resync = 8;

  always @(posedge line_out[2] or negedge line_out[2]) begin
    logic lane0;
    logic lane1;
    #(HALF_UI_PS);
    lane0 = line_out[0];
    lane1 = line_out[1];
    if (resync > 0)
      resync = resync - 1;
    else if (sample_enable) begin
      bits = bits + 2;
      if ((lane0 ^ history0[5] ^ history0[6]) != 1'b0) errors = errors + 1;
      if ((lane1 ^ history1[5] ^ history1[6]) != 1'b0) errors = errors + 1;
    end
    history0 = {history0[5:0], lane0};
    history1 = {history1[5:0], lane1};
  end

  final tb_selftest_channel(bits, errors, channel.flips_applied);

  // host PHY model against a small node model with its own transmit clock
  logic       phy_clk;
  logic       node_clk;
  logic       rgmii_rxc;
  logic [3:0] rgmii_rxd;
  logic       rgmii_rx_ctl;
  logic       rgmii_txc = 1'b0;
  logic [3:0] rgmii_txd = 4'h0;
  logic       rgmii_tx_ctl = 1'b0;

  tb_clock #(.NODE(0), .ROLE(2), .FREQ_HZ(125.0e6)) phy_oscillator (
    .enable(1'b1), .clk(phy_clk));
  tb_clock #(.NODE(0), .ROLE(4), .FREQ_HZ(125.0e6)) node_oscillator (
    .enable(1'b1), .clk(node_clk));

  host_phy #(.NODE(0)) host (
    .clk    (phy_clk),
    .active (1'b1),
    .rxc    (rgmii_rxc),
    .rxd    (rgmii_rxd),
    .rx_ctl (rgmii_rx_ctl),
    .txc    (rgmii_txc),
    .txd    (rgmii_txd),
    .tx_ctl (rgmii_tx_ctl)
  );

  // delay the receive pins by the 39 taps of the RGMII input delay
  logic [3:0] rxd_delayed = 4'h0;
  logic       rx_ctl_delayed = 1'b0;

  always @(rgmii_rxd, rgmii_rx_ctl) begin
    rxd_delayed    <= #975 rgmii_rxd;
    rx_ctl_delayed <= #975 rgmii_rx_ctl;
  end

  // capture both edges of the receive clock, as IDDRX1F does
  logic [3:0] node_low = 4'h0;
  logic       node_valid = 1'b0;

  always @(posedge rgmii_rxc) begin
    node_low   = rxd_delayed;
    node_valid = rx_ctl_delayed;
  end

  always @(negedge rgmii_rxc)
    tb_selftest_node_receive({22'd0, rx_ctl_delayed ^ node_valid, node_valid, rxd_delayed, node_low});

  // launch data and clock together, as ODDRX1F does
  int node_symbol = 0;

  always @(posedge node_clk) begin
    node_symbol  = tb_selftest_node_send();
    rgmii_txc    = 1'b1;
    rgmii_txd    = node_symbol[3:0];
    rgmii_tx_ctl = node_symbol[8];
  end

  always @(negedge node_clk) begin
    rgmii_txc    = 1'b0;
    rgmii_txd    = node_symbol[7:4];
    rgmii_tx_ctl = node_symbol[8] ^ node_symbol[9];
  end
endmodule
