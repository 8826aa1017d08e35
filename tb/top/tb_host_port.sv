// Host port bench top

// The host model against host_port alone, with a register file in place of
// the register bus, before the port joins the top level.
module tb_host_port;
  import "DPI-C" function int tb_control(input longint now_ps);
  import "DPI-C" function int tb_reset_held(input int node, input int domain);
  import "DPI-C" function void tb_reset_released(input int node, input int domain,
                                                 input longint now_ps);

  localparam longint CONTROL_PERIOD_PS = 20000;

  // ctrl, rgmii_rx and rgmii_tx resets of the case script
  logic hold_ctrl = 1'b0, hold_rx = 1'b0, hold_tx = 1'b0;

  initial begin
    #1;
    forever begin
      #(CONTROL_PERIOD_PS);
      if (tb_control($time) != 0)
        $finish;
      hold_ctrl = tb_reset_held(0, 1) != 0;
      hold_rx   = tb_reset_held(0, 6) != 0;
      hold_tx   = tb_reset_held(0, 7) != 0;
    end
  end

  // compute device looped back, so the case's steps end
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

  // clocks and resets
  logic phy_clk, tx_clk, ctrl_clk;
  logic ctrl_rst = 1'b1, rx_rst = 1'b1, tx_rst = 1'b1;

  tb_clock #(.NODE(0), .ROLE(2), .FREQ_HZ(125.0e6)) phy_oscillator (
    .enable(1'b1), .clk(phy_clk));
  tb_clock #(.NODE(0), .ROLE(4), .FREQ_HZ(125.0e6)) tx_oscillator (
    .enable(1'b1), .clk(tx_clk));
  tb_clock #(.NODE(0), .ROLE(0), .FREQ_HZ(50.0e6)) ctrl_oscillator (
    .enable(1'b1), .clk(ctrl_clk));

  initial begin
    #200000;
    @(negedge ctrl_clk) ctrl_rst = 1'b0;
    @(negedge rgmii_rxc) rx_rst = 1'b0;
    @(negedge tx_clk) tx_rst = 1'b0;
  end

  // assert at once, release on a falling edge of the domain's clock
  always @(posedge hold_ctrl) ctrl_rst = 1'b1;
  always @(negedge hold_ctrl) begin
    @(negedge ctrl_clk) ctrl_rst = 1'b0;
    tb_reset_released(0, 1, $time);
  end

  always @(posedge hold_rx) rx_rst = 1'b1;
  always @(negedge hold_rx) begin
    @(negedge rgmii_rxc) rx_rst = 1'b0;
    tb_reset_released(0, 6, $time);
  end

  always @(posedge hold_tx) tx_rst = 1'b1;
  always @(negedge hold_tx) begin
    @(negedge tx_clk) tx_rst = 1'b0;
    tb_reset_released(0, 7, $time);
  end

  // host and port
  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_rxd, rgmii_txd;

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

  logic        bus_request, bus_write, bus_response, bus_error;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;
  logic [8:0]  host_stat;
  logic        phy_mdc, mdio_out, mdio_enable, phy_reset_n, mdio_busy;
  logic [15:0] mdio_read_data;
  logic        snap_ready;

  host_port #(.PHY_RESET_CYCLES(100)) dut (
    .ctrl_clk                   (ctrl_clk),
    .ctrl_rst                   (ctrl_rst),
    .rgmii_rx_clk               (rgmii_rxc),
    .rgmii_rx_rst               (rx_rst),
    .rgmii_rxd                  (rgmii_rxd),
    .rgmii_rx_ctl               (rgmii_rx_ctl),
    .rgmii_tx_clk               (tx_clk),
    .rgmii_tx_rst               (tx_rst),
    .rgmii_txc                  (rgmii_txc),
    .rgmii_txd                  (rgmii_txd),
    .rgmii_tx_ctl               (rgmii_tx_ctl),
    .phy_mdc                    (phy_mdc),
    .mdio_out                   (mdio_out),
    .mdio_enable                (mdio_enable),
    .mdio_in                    (1'b1),
    .phy_reset_n                (phy_reset_n),
    .mdio_start                 (1'b0),
    .mdio_read                  (1'b0),
    .mdio_phy                   (5'd0),
    .mdio_register              (5'd0),
    .mdio_write_data            (16'd0),
    .mdio_busy                  (mdio_busy),
    .mdio_read_data             (mdio_read_data),
    .phy_reset_request          (1'b0),
    .node_ip                    (32'h0A42_0100),
    .node_number                (11'd0),
    .bus_request                (bus_request),
    .bus_write                  (bus_write),
    .bus_address                (bus_address),
    .bus_write_data             (bus_write_data),
    .bus_response               (bus_response),
    .bus_read_data              (bus_read_data),
    .bus_error                  (bus_error),
    .snap_valid                 (1'b0),
    .snap_record                ('0),
    .snap_ready                 (snap_ready),
    .host_stat_frame_received   (host_stat[0]),
    .host_stat_bad_fcs          (host_stat[1]),
    .host_stat_runt             (host_stat[2]),
    .host_stat_long             (host_stat[3]),
    .host_stat_fifo_drop        (host_stat[4]),
    .host_stat_ipv4_error       (host_stat[5]),
    .host_stat_arp_answered     (host_stat[6]),
    .host_stat_request_executed (host_stat[7]),
    .host_stat_request_resent   (host_stat[8])
  );

  // register file: identity, 31 scratch words, the host counters at 0x00C0
  logic [31:0] scratch [32];
  logic [31:0] counters [9];

  always_ff @(posedge ctrl_clk) begin
    bus_response <= 1'b0;
    for (int i = 0; i < 9; i++)
      if (host_stat[i]) counters[i] <= counters[i] + 1;
    if (ctrl_rst) begin
      for (int i = 0; i < 9; i++) counters[i] <= '0;
      for (int i = 0; i < 32; i++) scratch[i] <= '0;
    end else if (bus_request) begin
      bus_response  <= 1'b1;
      bus_error     <= 1'b0;
      bus_read_data <= '0;
      if (bus_address == 16'h0000) begin
        bus_read_data <= 32'h48414C4F;
        bus_error     <= bus_write;
      end else if (bus_address < 16'h0080) begin
        if (bus_write) scratch[bus_address[6:2]] <= bus_write_data;
        bus_read_data <= scratch[bus_address[6:2]];
      end else if (bus_address >= 16'h00C0 && bus_address <= 16'h00E0) begin
        bus_read_data <= counters[(bus_address - 16'h00C0) >> 2];
        bus_error     <= bus_write;
      end else if (bus_address >= 16'h1000 && bus_address < 16'h1180) begin
        bus_read_data <= {16'h0, bus_address};
        bus_error     <= bus_write;
      end else
        bus_error <= 1'b1;
    end
  end
endmodule
