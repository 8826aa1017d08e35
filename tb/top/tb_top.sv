// Torus testbench top

module tb_top #(
  parameter int NODES = 3
);
  import "DPI-C" function int tb_nodes();
  import "DPI-C" function int tb_node_strap(input int node);
  import "DPI-C" function int tb_neighbor(input int node, input int face);
  import "DPI-C" function int tb_control(input longint now_ps);
  import "DPI-C" function int tb_reference_side(input int node, input int side);
  import "DPI-C" function int tb_link_dropped(input int node, input int face);
  import "DPI-C" function int tb_reset_held(input int node, input int domain);
  import "DPI-C" function void tb_link_record(input int node, input int face, input longint now_ps,
                                              input bit [107:0] record);
  import "DPI-C" function void tb_link_counts(input int node, input int face, input int crc_errors,
                                              input int retransmits, input int retrains,
                                              input longint flips);
  import "DPI-C" function void tb_link_state(input int node, input longint now_ps, input int up,
                                             input int ready);
  import "DPI-C" function void tb_reset_released(input int node, input int domain,
                                                 input longint now_ps);
  import "DPI-C" function int tb_ecc_target(input int node, output int address,
                                            output bit [127:0] mask);
  import "DPI-C" function void tb_ecc_planted(input int node, input longint now_ps,
                                              input int address);
  import "DPI-C" function real tb_training_loss(input int node, input int face);
  import "DPI-C" function void tb_training_loss_report(input int node, input int face,
                                                       input longint now_ps, input int started,
                                                       input int lost_ts1, input int lost_ts2,
                                                       input int restarts);
  import "DPI-C" function int tb_oscillator_stopped(input int node);
  import "DPI-C" function int tb_training_checks();
  import "DPI-C" function void tb_training_violation(input int node, input int face, input longint now_ps,
                                                     input int kind, input longint cycles,
                                                     input longint progress_ps);
  import "DPI-C" function void tb_training_restarts(input int node, input int face, input int restarts);

  localparam int FACES = 6;
  localparam int DOMAINS = 8;
  localparam longint CONTROL_PERIOD_PS = 20000;

  // run state
  int   active_nodes = 0;
  logic node_active [NODES];
  logic reference_enable [NODES][2];
  logic link_drop [NODES][FACES];
  logic reset_hold [NODES][DOMAINS];
  int   source_node [NODES][FACES];

  // transmitted pairs of every node and face
  logic [2:0] tx_pairs [NODES][FACES];

  initial begin
    active_nodes = tb_nodes();
    if (active_nodes > NODES) begin
      $display("tb_top: case needs %0d nodes, build has %0d", active_nodes, NODES);
      $fatal(1);
    end
    for (int n = 0; n < NODES; n++) begin
      node_active[n] = n < active_nodes;
      reference_enable[n][0] = n < active_nodes;
      reference_enable[n][1] = n < active_nodes;
      for (int f = 0; f < FACES; f++) begin
        link_drop[n][f] = 1'b0;
        source_node[n][f] = (n < active_nodes) ? tb_neighbor(n, f) : n;
      end
      for (int d = 0; d < DOMAINS; d++)
        reset_hold[n][d] = 1'b0;
    end
  end

  // poll the case script
  initial begin
    #1;
    forever begin
      #(CONTROL_PERIOD_PS);
      if (tb_control($time) != 0)
        $finish;
      for (int n = 0; n < active_nodes; n++) begin
        reference_enable[n][0] = tb_reference_side(n, 0) != 0;
        reference_enable[n][1] = tb_reference_side(n, 1) != 0;
        for (int f = 0; f < FACES; f++)
          link_drop[n][f] = tb_link_dropped(n, f) != 0;
        for (int d = 0; d < DOMAINS; d++)
          reset_hold[n][d] = tb_reset_held(n, d) != 0;
      end
    end
  end

  // torus reference, shared by every node
  logic torus_reference;
  tb_clock #(.NODE(-1), .ROLE(0), .FREQ_HZ(25.0e6)) reference_clock (
    .enable(1'b1), .clk(torus_reference));

  for (genvar n = 0; n < NODES; n++) begin : node
    logic        local_osc;
    logic        device_clk;
    logic        phy_clk;
    logic        torus_ref_l;
    logic        torus_ref_r;
    logic [11:0] link_tx_data;
    logic [5:0]  link_tx_clk;
    logic [11:0] link_rx_data;
    logic [5:0]  link_rx_clk;
    logic        cd_rx_clk;
    logic [35:0] cd_rx_data;
    logic        cd_tx_clk;
    logic [35:0] cd_tx_data;
    logic        rgmii_rxc;
    logic [3:0]  rgmii_rxd;
    logic        rgmii_rx_ctl;
    logic [3:0]  rgmii_txd;
    logic        rgmii_txc;
    logic        rgmii_tx_ctl;
    logic        phy_mdc;
    wire         phy_mdio;
    logic        phy_reset_n;
    logic [3:0]  led_n;

    // clocks
    tb_clock #(.NODE(n), .ROLE(0), .FREQ_HZ(25.0e6)) oscillator (
      .enable(node_active[n]), .clk(local_osc));
    tb_clock #(.NODE(n), .ROLE(1), .FREQ_HZ(100.0e6)) device_oscillator (
      .enable(node_active[n]), .clk(device_clk));
    tb_clock #(.NODE(n), .ROLE(2), .FREQ_HZ(125.0e6)) phy_oscillator (
      .enable(node_active[n]), .clk(phy_clk));
    assign torus_ref_l = torus_reference & reference_enable[n][0];
    assign torus_ref_r = torus_reference & reference_enable[n][1];

    // straps, the node's own number unless the case gives another
    logic [10:0] node_strap;

    initial node_strap = 11'(tb_node_strap(n));

    // node under test
    halo_top dut (
      .torus_ref_l     (torus_ref_l),
      .torus_ref_r     (torus_ref_r),
      .local_osc       (local_osc),
      .link_tx_data    (link_tx_data),
      .link_tx_clk     (link_tx_clk),
      .link_rx_data    (link_rx_data),
      .link_rx_clk     (link_rx_clk),
      .cable_present_n (6'b000000),
      .cd_rx_clk       (cd_rx_clk),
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
      .node_strap      (node_strap),
      .led_n           (led_n)
    );

    // compute device
    cd_device #(.NODE(n)) device (
      .clk         (device_clk),
      .active      (node_active[n]),
      .bus_clk     (cd_rx_clk),
      .bus_data    (cd_rx_data),
      .return_clk  (cd_tx_clk),
      .return_data (cd_tx_data)
    );

    // host behind the node's PHY
    host_phy #(.NODE(n)) host (
      .clk    (phy_clk),
      .active (node_active[n]),
      .rxc    (rgmii_rxc),
      .rxd    (rgmii_rxd),
      .rx_ctl (rgmii_rx_ctl),
      .txc    (rgmii_txc),
      .txd    (rgmii_txd),
      .tx_ctl (rgmii_tx_ctl)
    );

    // PHY management pins
    phy_management #(.NODE(n)) management (
      .active   (node_active[n]),
      .mdc      (phy_mdc),
      .mdio     (phy_mdio),
      .reset_n  (phy_reset_n),
      .ctrl_clk (dut.ctrl_clk),
      .ctrl_rst (dut.ctrl_rst)
    );

    // links from the neighbors
    for (genvar f = 0; f < FACES; f++) begin : face
      logic [2:0] channel_in;
      logic [2:0] channel_out;

      assign tx_pairs[n][f] = {link_tx_clk[f], link_tx_data[2 * f + 1], link_tx_data[2 * f]};
      assign channel_in = tx_pairs[source_node[n][f]][f ^ 1];

      link_channel #(.NODE(n), .FACE(f)) channel (
        .in   (channel_in),
        .drop (link_drop[n][f]),
        .out  (channel_out)
      );

      assign link_rx_data[2 * f]     = channel_out[0];
      assign link_rx_data[2 * f + 1] = channel_out[1];
      assign link_rx_clk[f]          = channel_out[2];

      // count the link's statistics pulses and report them at the end of the run
      int crc_errors = 0;
      int retransmits = 0;
      int retrains = 0;

      always @(posedge dut.core_clk) begin
        if (dut.g_face[f].u_link.stat_crc_error) crc_errors++;
        if (dut.g_face[f].u_link.stat_retransmit) retransmits++;
        if (dut.g_face[f].u_link.stat_retrain) retrains++;
      end

      final
        if (node_active[n])
          tb_link_counts(n, f, crc_errors, retransmits, retrains, channel.flips_applied);
    end

    // domain resets, link probes and the home store tap
    `include "reset_taps.svh"
    `include "link_probes.svh"
    `include "home_taps.svh"
    `include "training_taps.svh"
    `include "oscillator_taps.svh"
    `include "pll_taps.svh"
  end
endmodule
