// Gigabit host port

module host_port
  import halo_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 500_000,
  parameter int MDC_HALF_PERIOD  = 12
) (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,

  // RGMII
  input  logic        rgmii_rx_clk,
  input  logic        rgmii_rx_rst,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  input  logic        rgmii_tx_clk,
  input  logic        rgmii_tx_rst,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,

  // management pins
  output logic        phy_mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in,
  output logic        phy_reset_n,

  // management from the registers (ctrl)
  input  logic        mdio_start,
  input  logic        mdio_read,
  input  logic [4:0]  mdio_phy,
  input  logic [4:0]  mdio_register,
  input  logic [15:0] mdio_write_data,
  output logic        mdio_busy,
  output logic [15:0] mdio_read_data,
  input  logic        phy_reset_request,
  input  logic [31:0] node_ip,
  input  logic [10:0] node_number,

  // register bus master (ctrl)
  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_response,
  input  logic [31:0] bus_read_data,
  input  logic        bus_error,

  // snapshot stream (rgmii_tx)
  input  logic        snap_valid,
  input  record_t     snap_record,
  output logic        snap_ready,

  // counter events (ctrl), one cycle each
  output logic        host_stat_frame_received,
  output logic        host_stat_bad_fcs,
  output logic        host_stat_runt,
  output logic        host_stat_long,
  output logic        host_stat_fifo_drop,
  output logic        host_stat_ipv4_error,
  output logic        host_stat_arp_answered,
  output logic        host_stat_request_executed,
  output logic        host_stat_request_resent
);

  localparam logic [47:0] MAC_BASE = 48'h02_42_48_41_00_00;

  // Copy the node number into both MAC domains
  // Each copy loads only while its domain is in reset. The register block
  // holds both domains in reset until node_number is captured and never
  // changes it afterwards, so the copy is settled when the MAC starts.
  logic [10:0] rx_node_number, tx_node_number;
  logic [47:0] rx_node_mac, tx_node_mac;

  always_ff @(posedge rgmii_rx_clk)
    if (rgmii_rx_rst) rx_node_number <= node_number;

  always_ff @(posedge rgmii_tx_clk)
    if (rgmii_tx_rst) tx_node_number <= node_number;

  assign rx_node_mac = MAC_BASE | 48'(rx_node_number);
  assign tx_node_mac = MAC_BASE | 48'(tx_node_number);

  // I/O registers
  logic [3:0] rise_data, fall_data, tx_data_rise, tx_data_fall;
  logic       rise_ctl, fall_ctl, tx_ctl;

  host_rgmii_io u_io (
    .rx_clk       (rgmii_rx_clk),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rise_data    (rise_data),
    .fall_data    (fall_data),
    .rise_ctl     (rise_ctl),
    .fall_ctl     (fall_ctl),
    .tx_clk       (rgmii_tx_clk),
    .tx_data_rise (tx_data_rise),
    .tx_data_fall (tx_data_fall),
    .tx_ctl       (tx_ctl),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl)
  );

  // Receive MAC and frame FIFO
  logic        fifo_valid, fifo_commit, fifo_abort, fifo_start, fifo_overflow;
  logic [7:0]  fifo_data;
  logic [15:0] fifo_length;
  logic        event_received, event_bad_fcs, event_runt, event_long, event_fifo_drop;
  logic        rx_valid, rx_ready, rx_flush;
  logic [7:0]  rx_data;

  host_mac_rx u_mac_rx (
    .clk             (rgmii_rx_clk),
    .rst             (rgmii_rx_rst),
    .node_mac        (rx_node_mac),
    .rise_data       (rise_data),
    .fall_data       (fall_data),
    .rise_ctl        (rise_ctl),
    .fall_ctl        (fall_ctl),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_commit     (fifo_commit),
    .fifo_length     (fifo_length),
    .fifo_abort      (fifo_abort),
    .fifo_start      (fifo_start),
    .fifo_overflow   (fifo_overflow),
    .event_received  (event_received),
    .event_bad_fcs   (event_bad_fcs),
    .event_runt      (event_runt),
    .event_long      (event_long),
    .event_fifo_drop (event_fifo_drop)
  );

  host_rx_fifo u_rx_fifo (
    .wr_clk      (rgmii_rx_clk),
    .wr_rst      (rgmii_rx_rst),
    .wr_valid    (fifo_valid),
    .wr_data     (fifo_data),
    .wr_commit   (fifo_commit),
    .wr_length   (fifo_length),
    .wr_abort    (fifo_abort),
    .wr_start    (fifo_start),
    .wr_overflow (fifo_overflow),
    .rd_clk      (ctrl_clk),
    .rd_rst      (ctrl_rst),
    .rd_valid    (rx_valid),
    .rd_data     (rx_data),
    .rd_ready    (rx_ready),
    .rd_flush    (rx_flush)
  );

  // Receive counters into ctrl
  host_event_count u_count_received (.src_clk(rgmii_rx_clk), .src_rst(rgmii_rx_rst), .src_event(event_received),
                                     .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_pulse(host_stat_frame_received));
  host_event_count u_count_bad_fcs  (.src_clk(rgmii_rx_clk), .src_rst(rgmii_rx_rst), .src_event(event_bad_fcs),
                                     .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_pulse(host_stat_bad_fcs));
  host_event_count u_count_runt     (.src_clk(rgmii_rx_clk), .src_rst(rgmii_rx_rst), .src_event(event_runt),
                                     .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_pulse(host_stat_runt));
  host_event_count u_count_long     (.src_clk(rgmii_rx_clk), .src_rst(rgmii_rx_rst), .src_event(event_long),
                                     .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_pulse(host_stat_long));
  host_event_count u_count_drop     (.src_clk(rgmii_rx_clk), .src_rst(rgmii_rx_rst), .src_event(event_fifo_drop),
                                     .dst_clk(ctrl_clk), .dst_rst(ctrl_rst), .dst_pulse(host_stat_fifo_drop));

  // Protocol engine
  logic        reply_we, reply_request, reply_acknowledge, reply_arp, reply_scratch;
  logic [8:0]  reply_waddr, reply_read_address;
  logic [31:0] reply_wdata, reply_read_data, reply_ip, reply_source_ip;
  logic [47:0] reply_mac;
  logic [15:0] reply_port;
  logic [10:0] reply_length;
  logic        arm_request, arm_acknowledge;
  logic [47:0] arm_mac;
  logic [31:0] arm_ip, arm_source_ip;
  logic [15:0] arm_port, arm_tag;

  host_engine u_engine (
    .clk                   (ctrl_clk),
    .rst                   (ctrl_rst),
    .node_ip               (node_ip),
    .rx_valid              (rx_valid),
    .rx_data               (rx_data),
    .rx_ready              (rx_ready),
    .rx_flush              (rx_flush),
    .bus_request           (bus_request),
    .bus_write             (bus_write),
    .bus_address           (bus_address),
    .bus_write_data        (bus_write_data),
    .bus_response          (bus_response),
    .bus_read_data         (bus_read_data),
    .bus_error             (bus_error),
    .reply_we              (reply_we),
    .reply_waddr           (reply_waddr),
    .reply_wdata           (reply_wdata),
    .reply_request         (reply_request),
    .reply_acknowledge     (reply_acknowledge),
    .reply_arp             (reply_arp),
    .reply_scratch         (reply_scratch),
    .reply_mac             (reply_mac),
    .reply_ip              (reply_ip),
    .reply_port            (reply_port),
    .reply_source_ip       (reply_source_ip),
    .reply_length          (reply_length),
    .arm_request           (arm_request),
    .arm_acknowledge       (arm_acknowledge),
    .arm_mac               (arm_mac),
    .arm_ip                (arm_ip),
    .arm_port              (arm_port),
    .arm_tag               (arm_tag),
    .arm_source_ip         (arm_source_ip),
    .stat_ipv4_error       (host_stat_ipv4_error),
    .stat_arp_answered     (host_stat_arp_answered),
    .stat_request_executed (host_stat_request_executed),
    .stat_request_resent   (host_stat_request_resent)
  );

  host_word_ram u_reply_ram (
    .write_clk     (ctrl_clk),
    .write_enable  (reply_we),
    .write_address (reply_waddr),
    .write_data    (reply_wdata),
    .read_clk      (rgmii_tx_clk),
    .read_address  (reply_read_address),
    .read_data     (reply_read_data)
  );

  // Snapshot packer and transmit MAC
  logic        datagram_valid, datagram_done;
  logic [47:0] datagram_mac;
  logic [31:0] datagram_ip, datagram_source_ip;
  logic [15:0] datagram_port;
  logic [10:0] datagram_length;
  logic [8:0]  datagram_read_address;
  logic [31:0] datagram_read_data;

  host_snapshot u_snapshot (
    .clk                (rgmii_tx_clk),
    .rst                (rgmii_tx_rst),
    .snap_valid         (snap_valid),
    .snap_record        (snap_record),
    .snap_ready         (snap_ready),
    .arm_request        (arm_request),
    .arm_acknowledge    (arm_acknowledge),
    .arm_mac            (arm_mac),
    .arm_ip             (arm_ip),
    .arm_port           (arm_port),
    .arm_tag            (arm_tag),
    .arm_source_ip      (arm_source_ip),
    .datagram_valid     (datagram_valid),
    .datagram_done      (datagram_done),
    .datagram_mac       (datagram_mac),
    .datagram_ip        (datagram_ip),
    .datagram_port      (datagram_port),
    .datagram_source_ip (datagram_source_ip),
    .datagram_length    (datagram_length),
    .read_address       (datagram_read_address),
    .read_data          (datagram_read_data)
  );

  host_mac_tx u_mac_tx (
    .clk                   (rgmii_tx_clk),
    .rst                   (rgmii_tx_rst),
    .node_mac              (tx_node_mac),
    .reply_request         (reply_request),
    .reply_acknowledge     (reply_acknowledge),
    .reply_arp             (reply_arp),
    .reply_scratch         (reply_scratch),
    .reply_mac             (reply_mac),
    .reply_ip              (reply_ip),
    .reply_port            (reply_port),
    .reply_source_ip       (reply_source_ip),
    .reply_length          (reply_length),
    .reply_read_address    (reply_read_address),
    .reply_read_data       (reply_read_data),
    .datagram_valid        (datagram_valid),
    .datagram_done         (datagram_done),
    .datagram_mac          (datagram_mac),
    .datagram_ip           (datagram_ip),
    .datagram_port         (datagram_port),
    .datagram_source_ip    (datagram_source_ip),
    .datagram_length       (datagram_length),
    .datagram_read_address (datagram_read_address),
    .datagram_read_data    (datagram_read_data),
    .tx_data_rise          (tx_data_rise),
    .tx_data_fall          (tx_data_fall),
    .tx_ctl                (tx_ctl)
  );

  // MDIO master
  host_mdio #(.HALF_PERIOD(MDC_HALF_PERIOD)) u_mdio (
    .clk              (ctrl_clk),
    .rst              (ctrl_rst),
    .start            (mdio_start),
    .read             (mdio_read),
    .phy              (mdio_phy),
    .register_address (mdio_register),
    .write_data       (mdio_write_data),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .mdc              (phy_mdc),
    .mdio_out         (mdio_out),
    .mdio_enable      (mdio_enable),
    .mdio_in          (mdio_in)
  );

  // PHY reset
  // The PHY is held in reset for PHY_RESET_CYCLES after ctrl leaves reset,
  // and again while the register asks for it.
  localparam int PHY_RESET_W = $clog2(PHY_RESET_CYCLES + 1);

  logic [PHY_RESET_W-1:0] phy_reset_count;
  logic                   phy_reset_done;

  always_ff @(posedge ctrl_clk)
    if (ctrl_rst) begin
      phy_reset_count <= '0;
      phy_reset_done  <= 1'b0;
      phy_reset_n     <= 1'b0;
    end else begin
      if (phy_reset_count != PHY_RESET_W'(PHY_RESET_CYCLES))
        phy_reset_count <= phy_reset_count + 1'b1;
      else
        phy_reset_done <= 1'b1;
      phy_reset_n <= phy_reset_done && !phy_reset_request;
    end

endmodule
