(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[10\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[11\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[12\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[13\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[14\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[15\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[16\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[17\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[18\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[19\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[20\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[21\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[22\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[23\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[24\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[25\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[26\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[27\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[28\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[29\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[30\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[31\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[32\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[33\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[34\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[35\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[4\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[5\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[6\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[7\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[8\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKO cd_rx_data\[9\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_clk\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[10\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[11\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[12\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[13\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[14\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[15\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[16\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[17\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[18\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[19\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[20\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[21\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[22\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[23\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[24\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[25\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[26\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[27\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[28\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[29\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[30\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[31\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[32\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[33\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[34\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[35\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[4\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[5\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[6\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[7\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[8\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$core_clk/CLKO cd_tx_data\[9\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rx_ctl\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rxd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rxd\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rxd\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKO rgmii_rxd\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_tx_clk/CLKO rgmii_tx_ctl\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_tx_clk/CLKO rgmii_txc\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_tx_clk/CLKO rgmii_txd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_tx_clk/CLKO rgmii_txd\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_tx_clk/CLKO rgmii_txd\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$rgmii_tx_clk/CLKO rgmii_txd\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_l/CLKO link_rx_clk\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_l/CLKO link_rx_clk\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_l/CLKO link_rx_clk\[4\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_l/CLKO link_rx_data\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_l/CLKO link_rx_data\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_l/CLKO link_rx_data\[4\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_l/CLKO link_rx_data\[5\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_l/CLKO link_rx_data\[8\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_l/CLKO link_rx_data\[9\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_l/CLKO link_tx_data\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_r/CLKO link_rx_clk\[1\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_r/CLKO link_rx_clk\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_r/CLKO link_rx_clk\[5\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_r/CLKO link_rx_data\[10\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_r/CLKO link_rx_data\[11\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_r/CLKO link_rx_data\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_r/CLKO link_rx_data\[3\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_r/CLKO link_rx_data\[6\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_r/CLKO link_rx_data\[7\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sclk_r/CLKO link_tx_data\[2\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT cd_rx_clk\$tr_io/O \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT cd_rx_data\[0\]\$tr_io/O cd_rx_data\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[10\]\$tr_io/O cd_rx_data\[10\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[11\]\$tr_io/O cd_rx_data\[11\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[12\]\$tr_io/O cd_rx_data\[12\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[13\]\$tr_io/O cd_rx_data\[13\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[14\]\$tr_io/O cd_rx_data\[14\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[15\]\$tr_io/O cd_rx_data\[15\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[16\]\$tr_io/O cd_rx_data\[16\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[17\]\$tr_io/O cd_rx_data\[17\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[18\]\$tr_io/O cd_rx_data\[18\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[19\]\$tr_io/O cd_rx_data\[19\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[1\]\$tr_io/O cd_rx_data\[1\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[20\]\$tr_io/O cd_rx_data\[20\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[21\]\$tr_io/O cd_rx_data\[21\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[22\]\$tr_io/O cd_rx_data\[22\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[23\]\$tr_io/O cd_rx_data\[23\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[24\]\$tr_io/O cd_rx_data\[24\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[25\]\$tr_io/O cd_rx_data\[25\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[26\]\$tr_io/O cd_rx_data\[26\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[27\]\$tr_io/O cd_rx_data\[27\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[28\]\$tr_io/O cd_rx_data\[28\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[29\]\$tr_io/O cd_rx_data\[29\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[2\]\$tr_io/O cd_rx_data\[2\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[30\]\$tr_io/O cd_rx_data\[30\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[31\]\$tr_io/O cd_rx_data\[31\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[32\]\$tr_io/O cd_rx_data\[32\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[33\]\$tr_io/O cd_rx_data\[33\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[34\]\$tr_io/O cd_rx_data\[34\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[35\]\$tr_io/O cd_rx_data\[35\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[3\]\$tr_io/O cd_rx_data\[3\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[4\]\$tr_io/O cd_rx_data\[4\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[5\]\$tr_io/O cd_rx_data\[5\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[6\]\$tr_io/O cd_rx_data\[6\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[7\]\$tr_io/O cd_rx_data\[7\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[8\]\$tr_io/O cd_rx_data\[8\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_rx_data\[9\]\$tr_io/O cd_rx_data\[9\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT cd_tx_clk\$tr_io\$IOL/IOLDO cd_tx_clk\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[0\]\$tr_io\$IOL/IOLDO cd_tx_data\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[10\]\$tr_io\$IOL/IOLDO cd_tx_data\[10\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[11\]\$tr_io\$IOL/IOLDO cd_tx_data\[11\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[12\]\$tr_io\$IOL/IOLDO cd_tx_data\[12\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[13\]\$tr_io\$IOL/IOLDO cd_tx_data\[13\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[14\]\$tr_io\$IOL/IOLDO cd_tx_data\[14\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[15\]\$tr_io\$IOL/IOLDO cd_tx_data\[15\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[16\]\$tr_io\$IOL/IOLDO cd_tx_data\[16\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[17\]\$tr_io\$IOL/IOLDO cd_tx_data\[17\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[18\]\$tr_io\$IOL/IOLDO cd_tx_data\[18\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[19\]\$tr_io\$IOL/IOLDO cd_tx_data\[19\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[1\]\$tr_io\$IOL/IOLDO cd_tx_data\[1\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[20\]\$tr_io\$IOL/IOLDO cd_tx_data\[20\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[21\]\$tr_io\$IOL/IOLDO cd_tx_data\[21\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[22\]\$tr_io\$IOL/IOLDO cd_tx_data\[22\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[23\]\$tr_io\$IOL/IOLDO cd_tx_data\[23\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[24\]\$tr_io\$IOL/IOLDO cd_tx_data\[24\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[25\]\$tr_io\$IOL/IOLDO cd_tx_data\[25\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[26\]\$tr_io\$IOL/IOLDO cd_tx_data\[26\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[27\]\$tr_io\$IOL/IOLDO cd_tx_data\[27\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[28\]\$tr_io\$IOL/IOLDO cd_tx_data\[28\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[29\]\$tr_io\$IOL/IOLDO cd_tx_data\[29\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[2\]\$tr_io\$IOL/IOLDO cd_tx_data\[2\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[30\]\$tr_io\$IOL/IOLDO cd_tx_data\[30\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[31\]\$tr_io\$IOL/IOLDO cd_tx_data\[31\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[32\]\$tr_io\$IOL/IOLDO cd_tx_data\[32\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[33\]\$tr_io\$IOL/IOLDO cd_tx_data\[33\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[34\]\$tr_io\$IOL/IOLDO cd_tx_data\[34\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[35\]\$tr_io\$IOL/IOLDO cd_tx_data\[35\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[3\]\$tr_io\$IOL/IOLDO cd_tx_data\[3\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[4\]\$tr_io\$IOL/IOLDO cd_tx_data\[4\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[5\]\$tr_io\$IOL/IOLDO cd_tx_data\[5\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[6\]\$tr_io\$IOL/IOLDO cd_tx_data\[6\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[7\]\$tr_io\$IOL/IOLDO cd_tx_data\[7\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[8\]\$tr_io\$IOL/IOLDO cd_tx_data\[8\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT cd_tx_data\[9\]\$tr_io\$IOL/IOLDO cd_tx_data\[9\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_rx_clk\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_rx_clk\[2\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_rx_clk\[4\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_rx_data\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_rx_data\[1\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_rx_data\[4\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_rx_data\[5\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_rx_data\[8\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_rx_data\[9\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_tx_clk\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_tx_clk\[2\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_tx_clk\[4\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_tx_data\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_tx_data\[1\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_tx_data\[4\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_tx_data\[5\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_tx_data\[8\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_l\$eclk6_0\$buffer/ECLKO link_tx_data\[9\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_rx_clk\[1\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_rx_clk\[3\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_rx_clk\[5\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_rx_data\[10\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_rx_data\[11\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_rx_data\[2\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_rx_data\[3\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_rx_data\[6\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_rx_data\[7\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_tx_clk\[1\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_tx_clk\[3\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_tx_clk\[5\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_tx_data\[10\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_tx_data\[11\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_tx_data\[2\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_tx_data\[3\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_tx_data\[6\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT eclk_r\$eclk3_0\$buffer/ECLKO link_tx_data\[7\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT link_rx_clk\[0\]\$tr_io/O link_rx_clk\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_clk\[1\]\$tr_io/O link_rx_clk\[1\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_clk\[2\]\$tr_io/O link_rx_clk\[2\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_clk\[3\]\$tr_io/O link_rx_clk\[3\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_clk\[4\]\$tr_io/O link_rx_clk\[4\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_clk\[5\]\$tr_io/O link_rx_clk\[5\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_data\[0\]\$tr_io/O link_rx_data\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_data\[10\]\$tr_io/O link_rx_data\[10\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_data\[11\]\$tr_io/O link_rx_data\[11\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_data\[1\]\$tr_io/O link_rx_data\[1\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_data\[2\]\$tr_io/O link_rx_data\[2\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_data\[3\]\$tr_io/O link_rx_data\[3\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_data\[4\]\$tr_io/O link_rx_data\[4\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_data\[5\]\$tr_io/O link_rx_data\[5\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_data\[6\]\$tr_io/O link_rx_data\[6\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_data\[7\]\$tr_io/O link_rx_data\[7\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_data\[8\]\$tr_io/O link_rx_data\[8\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_rx_data\[9\]\$tr_io/O link_rx_data\[9\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT link_tx_clk\[0\]\$tr_io\$IOL/IOLDO link_tx_clk\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_clk\[1\]\$tr_io\$IOL/IOLDO link_tx_clk\[1\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_clk\[2\]\$tr_io\$IOL/IOLDO link_tx_clk\[2\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_clk\[3\]\$tr_io\$IOL/IOLDO link_tx_clk\[3\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_clk\[4\]\$tr_io\$IOL/IOLDO link_tx_clk\[4\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_clk\[5\]\$tr_io\$IOL/IOLDO link_tx_clk\[5\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_data\[0\]\$tr_io\$IOL/IOLDO link_tx_data\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_data\[10\]\$tr_io\$IOL/IOLDO link_tx_data\[10\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_data\[11\]\$tr_io\$IOL/IOLDO link_tx_data\[11\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_data\[1\]\$tr_io\$IOL/IOLDO link_tx_data\[1\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_data\[2\]\$tr_io\$IOL/IOLDO link_tx_data\[2\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_data\[3\]\$tr_io\$IOL/IOLDO link_tx_data\[3\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_data\[4\]\$tr_io\$IOL/IOLDO link_tx_data\[4\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_data\[5\]\$tr_io\$IOL/IOLDO link_tx_data\[5\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_data\[6\]\$tr_io\$IOL/IOLDO link_tx_data\[6\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_data\[7\]\$tr_io\$IOL/IOLDO link_tx_data\[7\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_data\[8\]\$tr_io\$IOL/IOLDO link_tx_data\[8\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT link_tx_data\[9\]\$tr_io\$IOL/IOLDO link_tx_data\[9\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_rx_ctl\$tr_io/O rgmii_rx_ctl\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rgmii_rx_ctl\$tr_io\$IOL/INDD rgmii_rx_ctl\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_rxc\$tr_io/O \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT rgmii_rxd\[0\]\$tr_io/O rgmii_rxd\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rgmii_rxd\[0\]\$tr_io\$IOL/INDD rgmii_rxd\[0\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_rxd\[1\]\$tr_io/O rgmii_rxd\[1\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rgmii_rxd\[1\]\$tr_io\$IOL/INDD rgmii_rxd\[1\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_rxd\[2\]\$tr_io/O rgmii_rxd\[2\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rgmii_rxd\[2\]\$tr_io\$IOL/INDD rgmii_rxd\[2\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_rxd\[3\]\$tr_io/O rgmii_rxd\[3\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rgmii_rxd\[3\]\$tr_io\$IOL/INDD rgmii_rxd\[3\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_tx_ctl\$tr_io\$IOL/IOLDO rgmii_tx_ctl\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_txc\$tr_io\$IOL/IOLDO rgmii_txc\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_txd\[0\]\$tr_io\$IOL/IOLDO rgmii_txd\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_txd\[1\]\$tr_io\$IOL/IOLDO rgmii_txd\[1\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_txd\[2\]\$tr_io\$IOL/IOLDO rgmii_txd\[2\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT rgmii_txd\[3\]\$tr_io\$IOL/IOLDO rgmii_txd\[3\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_clock_gen.divider_left/CDIVX \$gbuf\$sclk_l/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT u_clock_gen.divider_right/CDIVX \$gbuf\$sclk_r/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT u_clock_gen.eclk_sync_left/ECLKO eclk_l\$eclk6_0\$buffer/ECLKI (100:100:100) (100:100:100))
        (INTERCONNECT u_clock_gen.eclk_sync_right/ECLKO eclk_r\$eclk3_0\$buffer/ECLKI (100:100:100) (100:100:100))
        (INTERCONNECT u_clock_gen.pll_core/CLKOP \$gbuf\$core_clk/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT u_clock_gen.pll_core/CLKOS \$gbuf\$rgmii_tx_clk/CLKI (150:150:150) (150:150:150))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$cd_rx_clk\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$core_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$rgmii_tx_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$sclk_l)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$sclk_r)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_ECLKBUF")
    (INSTANCE eclk_l\$eclk6_0\$buffer)
    )
  (CELL
    (CELLTYPE "TRELLIS_ECLKBUF")
    (INSTANCE eclk_r\$eclk3_0\$buffer)
    )
)
