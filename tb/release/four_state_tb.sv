// Four-state run of the top level

`timescale 1ps/1ps

module four_state_tb;
  localparam time SETTLE     = 2_000_000;
  localparam time WINDOW     = 5_000_000;
  localparam time RESET_WAIT = 60_000_000;

  // board clocks
  logic local_osc = 1'b0;
  logic torus_reference = 1'b0;
  logic device_clk = 1'b0;
  logic phy_clk = 1'b0;

  always #20000 local_osc = !local_osc;
  always #20000 torus_reference = !torus_reference;
  always #5000 device_clk = !device_clk;
  always #4000 phy_clk = !phy_clk;

  // top-level pins
  logic [11:0] link_tx_data, link_rx_data;
  logic [5:0]  link_tx_clk, link_rx_clk;
  logic [35:0] cd_rx_data, cd_tx_data;
  logic        cd_tx_clk;
  logic        rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_rxd, rgmii_txd;
  logic        phy_mdc, phy_reset_n;
  wire         phy_mdio;
  logic [3:0]  led_n;

  halo_top dut (
    .torus_ref_l     (torus_reference),
    .torus_ref_r     (torus_reference),
    .local_osc       (local_osc),
    .link_tx_data    (link_tx_data),
    .link_tx_clk     (link_tx_clk),
    .link_rx_data    (link_rx_data),
    .link_rx_clk     (link_rx_clk),
    .cable_present_n (6'b000000),
    .cd_rx_clk       (device_clk),
    .cd_rx_data      (cd_rx_data),
    .cd_tx_clk       (cd_tx_clk),
    .cd_tx_data      (cd_tx_data),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_txc       (rgmii_txc),
    .rgmii_txd       (rgmii_txd),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .phy_mdc         (phy_mdc),
    .phy_mdio        (phy_mdio),
    .phy_reset_n     (phy_reset_n),
    .node_strap      (~11'd1234),
    .led_n           (led_n)
  );

  // loop every link back to the node's own opposite port
  for (genvar face = 0; face < 6; face++) begin : g_loop
    assign #3000 link_rx_data[2 * face]     = link_tx_data[2 * (face ^ 1)];
    assign #3000 link_rx_data[2 * face + 1] = link_tx_data[2 * (face ^ 1) + 1];
    assign #3000 link_rx_clk[face]          = link_tx_clk[face ^ 1];
  end

  // idle compute bus, three sync beats a slot on the falling edge
  localparam logic [107:0] IDLE_SLOT = {36'h0_5A3C_96E1, 36'hC_3A5_F00F, 36'h6_1E2D_4B78};
  int beat = 0;

  initial cd_rx_data = '0;

  always @(negedge device_clk) begin
    cd_rx_data <= IDLE_SLOT[107 - 36 * beat -: 36];
    beat = beat == 2 ? 0 : beat + 1;
  end

  // idle RGMII receive, clock a quarter period behind the PHY
  assign #2000 rgmii_rxc = phy_clk;
  assign rgmii_rxd    = 4'h0;
  assign rgmii_rx_ctl = 1'b0;

  // MDIO pull-up on the board
  pullup (phy_mdio);

  // Watched signals
  // Every output port, and the domain resets, clock locks, link states and
  // the valid of every stream between units.
  logic checking = 1'b0;
  int   unknown_signals = 0;

  task automatic flag(input string name, input int width, input logic [127:0] value);
    unknown_signals++;
    $display("four_state: FAIL %0t ps %s is %0h (%0d bits)", $time, name, value, width);
  endtask

  `define WATCH(signal) \
    always @(signal or posedge checking) \
      if (checking && $isunknown(signal)) flag(`"signal`", $bits(signal), 128'(signal));

  `WATCH(link_tx_data)
  `WATCH(link_tx_clk)
  `WATCH(cd_tx_clk)
  `WATCH(cd_tx_data)
  `WATCH(rgmii_txc)
  `WATCH(rgmii_txd)
  `WATCH(rgmii_tx_ctl)
  `WATCH(phy_mdc)
  `WATCH(phy_mdio)
  `WATCH(phy_reset_n)
  `WATCH(led_n)

  `WATCH(dut.ctrl_rst)
  `WATCH(dut.core_rst)
  `WATCH(dut.cd_rx_rst)
  `WATCH(dut.sclk_l_rst)
  `WATCH(dut.sclk_r_rst)
  `WATCH(dut.rgmii_tx_rst)
  `WATCH(dut.rgmii_rx_rst)
  `WATCH(dut.core_lock)
  `WATCH(dut.link_lock_l)
  `WATCH(dut.link_lock_r)
  `WATCH(dut.link_clocks_up_l)
  `WATCH(dut.link_clocks_up_r)
  `WATCH(dut.link_up)
  `WATCH(dut.peer_ready)
  `WATCH(dut.all_links_up)
  `WATCH(dut.step_begin)
  `WATCH(dut.step_end)
  `WATCH(dut.trailer_pending)
  `WATCH(dut.trailer_sent)
  `WATCH(dut.home_in_valid)
  `WATCH(dut.bus_aligned)
  `WATCH(dut.bcast_valid)
  `WATCH(dut.bcast_ready)
  `WATCH(dut.home_read_valid)
  `WATCH(dut.home_data_valid)
  `WATCH(dut.home_cell_valid)
  `WATCH(dut.reader_valid)
  `WATCH(dut.send_valid)
  `WATCH(dut.receive_valid)
  `WATCH(dut.face_valid)
  `WATCH(dut.rx_read_valid)
  `WATCH(dut.rx_data_valid)
  `WATCH(dut.rx_bin_valid)
  `WATCH(dut.out_valid)
  `WATCH(dut.bus_valid)
  `WATCH(dut.snap_valid)
  `WATCH(dut.log_valid)
  `WATCH(dut.bus_request)
  `WATCH(dut.bus_response)
  `WATCH(dut.bridge_request)
  `WATCH(dut.bridge_response)
  `WATCH(dut.node_number)
  `WATCH(dut.node_ip)
  `WATCH(dut.u_host.rx_node_number)
  `WATCH(dut.u_host.tx_node_number)

  for (genvar face = 0; face < 6; face++) begin : g_watch
    `WATCH(dut.g_face[face].face_rst)
    `WATCH(dut.g_face[face].link_core_rst)
    `WATCH(dut.g_face[face].link_rst)
    `WATCH(dut.g_face[face].home_valid)
    `WATCH(dut.g_face[face].filter_valid)
    `WATCH(dut.g_face[face].link_valid)
    `WATCH(dut.g_face[face].buffer_valid)
    `WATCH(dut.g_face[face].read_valid)
  end

  // Run
  logic resets_released;
  assign resets_released = {dut.ctrl_rst, dut.core_rst, dut.cd_rx_rst, dut.sclk_l_rst, dut.sclk_r_rst,
                            dut.rgmii_tx_rst, dut.rgmii_rx_rst} === 7'b0;

  initial begin
    $display("four_state: waiting for every domain reset to end");
    fork
      wait (resets_released);
      #(RESET_WAIT);
    join_any
    disable fork;
    if (!resets_released) begin
      $display("four_state: FAIL resets still held at %0t ps (ctrl %b core %b cd_rx %b sclk_l %b sclk_r %b rgmii_tx %b rgmii_rx %b)",
               $time, dut.ctrl_rst, dut.core_rst, dut.cd_rx_rst, dut.sclk_l_rst, dut.sclk_r_rst,
               dut.rgmii_tx_rst, dut.rgmii_rx_rst);
      $display("four_state: FAILED");
      $finish;
    end
    $display("four_state: resets released at %0t ps", $time);

    // check from the settle time to the end of the window
    #(SETTLE);
    $display("four_state: checking from %0t ps", $time);
    checking = 1'b1;
    if (dut.node_number !== 11'd1234 || dut.u_host.rx_node_number !== 11'd1234
        || dut.u_host.tx_node_number !== 11'd1234) begin
      $display("four_state: FAIL node number %0d, %0d and %0d in ctrl, rgmii_rx and rgmii_tx, strapped 1234",
               dut.node_number, dut.u_host.rx_node_number, dut.u_host.tx_node_number);
      unknown_signals++;
    end
    for (int step = 1; step <= 5; step++) begin
      #(WINDOW / 5);
      $display("four_state: %0t ps, %0d unknown so far", $time, unknown_signals);
    end
    if (unknown_signals == 0)
      $display("four_state: PASSED, no unknown output or watched signal for %0t ps after reset", WINDOW);
    else
      $display("four_state: FAILED, %0d unknown values", unknown_signals);
    $finish;
  end
endmodule
