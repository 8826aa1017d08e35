// Pin plan placement stub

// Every top-level port reaches fabric logic, so that nextpnr places and
// bit-generates each constraint of the pin plan together with the clock
// generation of the design. Every link pair carries the X2 gearing that the
// link ports use, on its side's edge and geared clocks.
module halo_top (
  input         torus_ref_l,
  input         torus_ref_r,
  input         local_osc,
  output [11:0] link_tx_data,
  output [5:0]  link_tx_clk,
  input  [11:0] link_rx_data,
  input  [5:0]  link_rx_clk,
  input  [5:0]  cable_present_n,
  input         cd_rx_clk,
  input  [35:0] cd_rx_data,
  output        cd_tx_clk,
  output [35:0] cd_tx_data,
  input         rgmii_rxc,
  input  [3:0]  rgmii_rxd,
  input         rgmii_rx_ctl,
  output        rgmii_txc,
  output [3:0]  rgmii_txd,
  output        rgmii_tx_ctl,
  output        phy_mdc,
  inout         phy_mdio,
  output        phy_reset_n,
  input  [10:0] node_strap,
  output [3:0]  led_n
);

  wire core, rgmii_tx, ctrl, lock_core;
  wire eclk_l, sclk_l, lock_l;
  wire eclk_r, sclk_r, lock_r;

  // the design's own clock generation, controls released
  clock_gen clocks (
    .local_osc(local_osc), .torus_ref_l(torus_ref_l), .torus_ref_r(torus_ref_r),
    .core_clk(core), .rgmii_tx_clk(rgmii_tx), .ctrl_clk(ctrl), .core_lock(lock_core),
    .link_pll_reset_l(1'b0), .eclk_stop_l(1'b0), .divider_reset_l(1'b0),
    .eclk_l(eclk_l), .sclk_l(sclk_l), .link_lock_l(lock_l),
    .link_pll_reset_r(1'b0), .eclk_stop_r(1'b0), .divider_reset_r(1'b0),
    .eclk_r(eclk_r), .sclk_r(sclk_r), .link_lock_r(lock_r)
  );

  // link gearing, transmit through ODDRX2F, receive through DELAYF and IDDRX2F
  wire [17:0] tx_pins = {link_tx_clk, link_tx_data};
  wire [17:0] rx_pins = {link_rx_clk, link_rx_data};
  wire [17:0] tx_geared;
  reg  [71:0] rx_words;
  reg  [3:0]  left_count, right_count;

  always @(posedge sclk_l) left_count <= left_count + 1'b1;
  always @(posedge sclk_r) right_count <= right_count + 1'b1;

  genvar pair;
  generate
    for (pair = 0; pair < 18; pair = pair + 1) begin : g_pair
      // pairs 0 to 11 are data (face = pair / 2), 12 to 17 forwarded clocks
      localparam integer FACE = pair < 12 ? pair / 2 : pair - 12;
      wire eclk = FACE % 2 == 0 ? eclk_l : eclk_r;
      wire sclk = FACE % 2 == 0 ? sclk_l : sclk_r;
      wire [3:0] count = FACE % 2 == 0 ? left_count : right_count;
      wire delayed, q0, q1, q2, q3;

      ODDRX2F transmit (.SCLK(sclk), .ECLK(eclk), .RST(1'b0),
                        .D0(count[0]), .D1(count[1]), .D2(count[2]), .D3(count[3]), .Q(tx_geared[pair]));
      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
        .A(rx_pins[pair]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed), .CFLAG());
      IDDRX2F receive (.D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                       .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));
      always @(posedge sclk) rx_words[pair*4 +: 4] <= {q3, q2, q1, q0};
    end
  endgenerate

  assign {link_tx_clk, link_tx_data} = tx_geared;

  // fold every other input into a shift register
  reg [15:0] history;
  always @(posedge core)
    history <= {history[14:0], ^{rx_words, cable_present_n, node_strap, cd_rx_data,
                                 rgmii_rxd, rgmii_rx_ctl, phy_mdio, cd_rx_clk, rgmii_rxc}};

  reg [3:0] tx_count, ctrl_count;
  always @(posedge rgmii_tx) tx_count <= tx_count + 1'b1;

  // An unsynchronized rgmii_tx to ctrl path, which the crossing check must
  // refuse as a crossing that the clock plan does not list.
  always @(posedge ctrl) ctrl_count <= ctrl_count + tx_count[3];

  // drive every output
  assign cd_tx_clk    = history[2];
  assign cd_tx_data   = {36{history[3]}};
  assign rgmii_txc    = tx_count[3];
  assign rgmii_txd    = history[8:5];
  assign rgmii_tx_ctl = history[9];
  assign phy_mdc      = ctrl_count[3];
  assign phy_mdio     = history[11] ? 1'bz : 1'b0;
  assign phy_reset_n  = lock_core;
  assign led_n        = {lock_r, lock_l, history[13:12]};

endmodule
