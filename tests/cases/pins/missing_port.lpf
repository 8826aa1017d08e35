# Bad pin plan: led_n[3] removed
# expect: port led_n[3] has no ball

# clocks
FREQUENCY PORT "torus_ref_l" 25.0 MHZ;
FREQUENCY PORT "torus_ref_r" 25.0 MHZ;
FREQUENCY PORT "local_osc" 25.0 MHZ;
FREQUENCY PORT "cd_rx_clk" 100.0 MHZ;
FREQUENCY PORT "rgmii_rxc" 125.0 MHZ;

# reference clocks
LOCATE COMP "local_osc" SITE "C2";
IOBUF PORT "local_osc" IO_TYPE=LVCMOS25;
LOCATE COMP "torus_ref_l" SITE "W2";
IOBUF PORT "torus_ref_l" IO_TYPE=LVCMOS25;
LOCATE COMP "torus_ref_r" SITE "W25";
IOBUF PORT "torus_ref_r" IO_TYPE=LVCMOS25;

# torus links
LOCATE COMP "link_rx_clk[0]" SITE "K1";  # N ball L1
IOBUF PORT "link_rx_clk[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_clk[1]" SITE "K26";  # N ball L26
IOBUF PORT "link_rx_clk[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_clk[2]" SITE "U6";  # N ball U4
IOBUF PORT "link_rx_clk[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_clk[3]" SITE "U21";  # N ball U23
IOBUF PORT "link_rx_clk[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_clk[4]" SITE "U1";  # N ball T1
IOBUF PORT "link_rx_clk[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_clk[5]" SITE "U26";  # N ball T26
IOBUF PORT "link_rx_clk[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[0]" SITE "H2";  # N ball H1
IOBUF PORT "link_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[1]" SITE "K3";  # N ball L3
IOBUF PORT "link_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[2]" SITE "H25";  # N ball H26
IOBUF PORT "link_rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[3]" SITE "K24";  # N ball L24
IOBUF PORT "link_rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[4]" SITE "P6";  # N ball N4
IOBUF PORT "link_rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[5]" SITE "R6";  # N ball T4
IOBUF PORT "link_rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[6]" SITE "P21";  # N ball N23
IOBUF PORT "link_rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[7]" SITE "R21";  # N ball T23
IOBUF PORT "link_rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[8]" SITE "R3";  # N ball P3
IOBUF PORT "link_rx_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[9]" SITE "T2";  # N ball R1
IOBUF PORT "link_rx_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[10]" SITE "R24";  # N ball P24
IOBUF PORT "link_rx_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_rx_data[11]" SITE "T25";  # N ball R26
IOBUF PORT "link_rx_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_tx_clk[0]" SITE "L2";  # N ball M1
IOBUF PORT "link_tx_clk[0]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_clk[1]" SITE "L25";  # N ball M26
IOBUF PORT "link_tx_clk[1]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_clk[2]" SITE "V4";  # N ball U5
IOBUF PORT "link_tx_clk[2]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_clk[3]" SITE "V23";  # N ball U22
IOBUF PORT "link_tx_clk[3]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_clk[4]" SITE "V1";  # N ball U2
IOBUF PORT "link_tx_clk[4]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_clk[5]" SITE "V26";  # N ball U25
IOBUF PORT "link_tx_clk[5]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[0]" SITE "H3";  # N ball J3
IOBUF PORT "link_tx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[1]" SITE "K2";  # N ball J1
IOBUF PORT "link_tx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[2]" SITE "H24";  # N ball J24
IOBUF PORT "link_tx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[3]" SITE "K25";  # N ball J26
IOBUF PORT "link_tx_data[3]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[4]" SITE "P4";  # N ball P5
IOBUF PORT "link_tx_data[4]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[5]" SITE "R4";  # N ball T5
IOBUF PORT "link_tx_data[5]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[6]" SITE "P23";  # N ball P22
IOBUF PORT "link_tx_data[6]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[7]" SITE "R23";  # N ball T22
IOBUF PORT "link_tx_data[7]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[8]" SITE "T3";  # N ball U3
IOBUF PORT "link_tx_data[8]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[9]" SITE "P2";  # N ball P1
IOBUF PORT "link_tx_data[9]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[10]" SITE "T24";  # N ball U24
IOBUF PORT "link_tx_data[10]" IO_TYPE=LVDS;
LOCATE COMP "link_tx_data[11]" SITE "P25";  # N ball P26
IOBUF PORT "link_tx_data[11]" IO_TYPE=LVDS;

# compute bus input
LOCATE COMP "cd_rx_clk" SITE "D13";
IOBUF PORT "cd_rx_clk" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[0]" SITE "C13";
IOBUF PORT "cd_rx_data[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[1]" SITE "C14";
IOBUF PORT "cd_rx_data[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[2]" SITE "B13";
IOBUF PORT "cd_rx_data[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[3]" SITE "B14";
IOBUF PORT "cd_rx_data[3]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[4]" SITE "A14";
IOBUF PORT "cd_rx_data[4]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[5]" SITE "A15";
IOBUF PORT "cd_rx_data[5]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[6]" SITE "D16";
IOBUF PORT "cd_rx_data[6]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[7]" SITE "E16";
IOBUF PORT "cd_rx_data[7]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[8]" SITE "B16";
IOBUF PORT "cd_rx_data[8]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[9]" SITE "C16";
IOBUF PORT "cd_rx_data[9]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[10]" SITE "A16";
IOBUF PORT "cd_rx_data[10]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[11]" SITE "A17";
IOBUF PORT "cd_rx_data[11]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[12]" SITE "B17";
IOBUF PORT "cd_rx_data[12]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[13]" SITE "C17";
IOBUF PORT "cd_rx_data[13]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[14]" SITE "D17";
IOBUF PORT "cd_rx_data[14]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[15]" SITE "E17";
IOBUF PORT "cd_rx_data[15]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[16]" SITE "C18";
IOBUF PORT "cd_rx_data[16]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[17]" SITE "D18";
IOBUF PORT "cd_rx_data[17]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[18]" SITE "E19";
IOBUF PORT "cd_rx_data[18]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[19]" SITE "D19";
IOBUF PORT "cd_rx_data[19]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[20]" SITE "C19";
IOBUF PORT "cd_rx_data[20]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[21]" SITE "B19";
IOBUF PORT "cd_rx_data[21]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[22]" SITE "A18";
IOBUF PORT "cd_rx_data[22]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[23]" SITE "A19";
IOBUF PORT "cd_rx_data[23]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[24]" SITE "A21";
IOBUF PORT "cd_rx_data[24]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[25]" SITE "A22";
IOBUF PORT "cd_rx_data[25]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[26]" SITE "B21";
IOBUF PORT "cd_rx_data[26]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[27]" SITE "C21";
IOBUF PORT "cd_rx_data[27]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[28]" SITE "D21";
IOBUF PORT "cd_rx_data[28]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[29]" SITE "E21";
IOBUF PORT "cd_rx_data[29]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[30]" SITE "C22";
IOBUF PORT "cd_rx_data[30]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[31]" SITE "D22";
IOBUF PORT "cd_rx_data[31]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[32]" SITE "A23";
IOBUF PORT "cd_rx_data[32]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[33]" SITE "B23";
IOBUF PORT "cd_rx_data[33]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[34]" SITE "A24";
IOBUF PORT "cd_rx_data[34]" IO_TYPE=LVCMOS18;
LOCATE COMP "cd_rx_data[35]" SITE "A25";
IOBUF PORT "cd_rx_data[35]" IO_TYPE=LVCMOS18;

# compute bus output
LOCATE COMP "cd_tx_clk" SITE "D9";
IOBUF PORT "cd_tx_clk" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[0]" SITE "AA26";
IOBUF PORT "cd_tx_data[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[1]" SITE "AB26";
IOBUF PORT "cd_tx_data[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[2]" SITE "AC26";
IOBUF PORT "cd_tx_data[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[3]" SITE "AD26";
IOBUF PORT "cd_tx_data[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[4]" SITE "AE26";
IOBUF PORT "cd_tx_data[4]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[5]" SITE "AF25";
IOBUF PORT "cd_tx_data[5]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[6]" SITE "AD25";
IOBUF PORT "cd_tx_data[6]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[7]" SITE "AE25";
IOBUF PORT "cd_tx_data[7]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[8]" SITE "AA25";
IOBUF PORT "cd_tx_data[8]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[9]" SITE "AB25";
IOBUF PORT "cd_tx_data[9]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[10]" SITE "AA24";
IOBUF PORT "cd_tx_data[10]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[11]" SITE "AB24";
IOBUF PORT "cd_tx_data[11]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[12]" SITE "AA23";
IOBUF PORT "cd_tx_data[12]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[13]" SITE "AA22";
IOBUF PORT "cd_tx_data[13]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[14]" SITE "D14";
IOBUF PORT "cd_tx_data[14]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[15]" SITE "E14";
IOBUF PORT "cd_tx_data[15]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[16]" SITE "E13";
IOBUF PORT "cd_tx_data[16]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[17]" SITE "A3";
IOBUF PORT "cd_tx_data[17]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[18]" SITE "A2";
IOBUF PORT "cd_tx_data[18]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[19]" SITE "A4";
IOBUF PORT "cd_tx_data[19]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[20]" SITE "B4";
IOBUF PORT "cd_tx_data[20]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[21]" SITE "C5";
IOBUF PORT "cd_tx_data[21]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[22]" SITE "D5";
IOBUF PORT "cd_tx_data[22]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[23]" SITE "D6";
IOBUF PORT "cd_tx_data[23]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[24]" SITE "E6";
IOBUF PORT "cd_tx_data[24]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[25]" SITE "B6";
IOBUF PORT "cd_tx_data[25]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[26]" SITE "C6";
IOBUF PORT "cd_tx_data[26]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[27]" SITE "A6";
IOBUF PORT "cd_tx_data[27]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[28]" SITE "A5";
IOBUF PORT "cd_tx_data[28]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[29]" SITE "A9";
IOBUF PORT "cd_tx_data[29]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[30]" SITE "A8";
IOBUF PORT "cd_tx_data[30]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[31]" SITE "C8";
IOBUF PORT "cd_tx_data[31]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[32]" SITE "B8";
IOBUF PORT "cd_tx_data[32]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[33]" SITE "D8";
IOBUF PORT "cd_tx_data[33]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[34]" SITE "E8";
IOBUF PORT "cd_tx_data[34]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "cd_tx_data[35]" SITE "C9";
IOBUF PORT "cd_tx_data[35]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;

# host phy
LOCATE COMP "phy_mdc" SITE "AA1";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS18;
LOCATE COMP "phy_mdio" SITE "AB1";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS18 PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "AC1";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS18;
LOCATE COMP "rgmii_rx_ctl" SITE "A13";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS18;
LOCATE COMP "rgmii_rxc" SITE "A12";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS18;
LOCATE COMP "rgmii_rxd[0]" SITE "E11";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "rgmii_rxd[1]" SITE "D11";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "rgmii_rxd[2]" SITE "C11";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS18;
LOCATE COMP "rgmii_rxd[3]" SITE "B11";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS18;
LOCATE COMP "rgmii_tx_ctl" SITE "A11";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "rgmii_txc" SITE "A10";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "C10";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "B10";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "E10";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "D10";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;

# node number straps
LOCATE COMP "node_strap[0]" SITE "F5";
IOBUF PORT "node_strap[0]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "node_strap[1]" SITE "F4";
IOBUF PORT "node_strap[1]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "node_strap[2]" SITE "H6";
IOBUF PORT "node_strap[2]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "node_strap[3]" SITE "J6";
IOBUF PORT "node_strap[3]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "node_strap[4]" SITE "K6";
IOBUF PORT "node_strap[4]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "node_strap[5]" SITE "H4";
IOBUF PORT "node_strap[5]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "node_strap[6]" SITE "F22";
IOBUF PORT "node_strap[6]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "node_strap[7]" SITE "F23";
IOBUF PORT "node_strap[7]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "node_strap[8]" SITE "H21";
IOBUF PORT "node_strap[8]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "node_strap[9]" SITE "J21";
IOBUF PORT "node_strap[9]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "node_strap[10]" SITE "K21";
IOBUF PORT "node_strap[10]" IO_TYPE=LVCMOS25 PULLMODE=UP;

# board status
LOCATE COMP "cable_present_n[0]" SITE "C4";
IOBUF PORT "cable_present_n[0]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "cable_present_n[1]" SITE "C23";
IOBUF PORT "cable_present_n[1]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "cable_present_n[2]" SITE "C3";
IOBUF PORT "cable_present_n[2]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "cable_present_n[3]" SITE "C24";
IOBUF PORT "cable_present_n[3]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "cable_present_n[4]" SITE "D4";
IOBUF PORT "cable_present_n[4]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "cable_present_n[5]" SITE "D23";
IOBUF PORT "cable_present_n[5]" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "led_n[0]" SITE "D3";
IOBUF PORT "led_n[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "led_n[1]" SITE "B1";
IOBUF PORT "led_n[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "led_n[2]" SITE "B3";
IOBUF PORT "led_n[2]" IO_TYPE=LVCMOS25;
