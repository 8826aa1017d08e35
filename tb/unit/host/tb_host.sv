// Host port unit testbench

`timescale 1ns/1ps

module tb_host;
  import halo_pkg::*;

  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_01;
  localparam logic [31:0] HOST_IP   = 32'h0A42_0001;
  localparam logic [15:0] HOST_PORT = 16'd40000;
  localparam logic [15:0] UDP_PORT  = 16'h4842;
  localparam int          PHY_HOLD  = 200;

  typedef logic [7:0] bytes_t[$];

  string plant;
  int    errors;

  // Report a failed check once per name
  function automatic void check(input bit condition, input string name, input string message);
    if (!condition) begin
      errors++;
      $display("tb_host: FAIL %s: %s", name, message);
    end
  endfunction

  // Clocks and resets
  logic ctrl_clk = 1'b0, rgmii_rx_clk = 1'b0, rgmii_tx_clk = 1'b0;
  logic ctrl_rst = 1'b1, rgmii_rx_rst = 1'b1, rgmii_tx_rst = 1'b1;

  always #10ns ctrl_clk = ~ctrl_clk;
  always #4ns rgmii_rx_clk = ~rgmii_rx_clk;
  initial begin
    #1.3ns;
    forever #4ns rgmii_tx_clk = ~rgmii_tx_clk;
  end

  // Device under test
  logic [3:0]  rgmii_rxd = 4'h0, rgmii_txd;
  logic        rgmii_rx_ctl = 1'b0, rgmii_txc, rgmii_tx_ctl;
  logic        phy_mdc, mdio_out, mdio_enable, mdio_in, phy_reset_n;
  logic        mdio_start = 1'b0, mdio_read = 1'b0, mdio_busy;
  logic [4:0]  mdio_phy = '0, mdio_register = '0;
  logic [15:0] mdio_write_data = '0, mdio_read_data;
  logic        phy_reset_request = 1'b0;

  // node 1,234 (h = 4), moved to node 2,047 near the end
  logic [10:0] node_number = 11'd1234;
  logic [47:0] node_mac    = 48'h02_42_48_41_04_D2;
  logic [31:0] node_ip     = 32'h0A42_05D2;
  logic        bus_request, bus_write, bus_response = 1'b0, bus_error = 1'b0;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data = '0;
  logic        snap_valid = 1'b0, snap_ready;
  record_t     snap_record = '0;
  logic        stat_received, stat_bad_fcs, stat_runt, stat_long, stat_fifo_drop;
  logic        stat_ipv4_error, stat_arp, stat_executed, stat_resent;

  host_port #(.PHY_RESET_CYCLES(PHY_HOLD)) dut (
    .ctrl_clk                   (ctrl_clk),
    .ctrl_rst                   (ctrl_rst),
    .rgmii_rx_clk               (rgmii_rx_clk),
    .rgmii_rx_rst               (rgmii_rx_rst),
    .rgmii_rxd                  (rgmii_rxd),
    .rgmii_rx_ctl               (rgmii_rx_ctl),
    .rgmii_tx_clk               (rgmii_tx_clk),
    .rgmii_tx_rst               (rgmii_tx_rst),
    .rgmii_txc                  (rgmii_txc),
    .rgmii_txd                  (rgmii_txd),
    .rgmii_tx_ctl               (rgmii_tx_ctl),
    .phy_mdc                    (phy_mdc),
    .mdio_out                   (mdio_out),
    .mdio_enable                (mdio_enable),
    .mdio_in                    (mdio_in),
    .phy_reset_n                (phy_reset_n),
    .mdio_start                 (mdio_start),
    .mdio_read                  (mdio_read),
    .mdio_phy                   (mdio_phy),
    .mdio_register              (mdio_register),
    .mdio_write_data            (mdio_write_data),
    .mdio_busy                  (mdio_busy),
    .mdio_read_data             (mdio_read_data),
    .phy_reset_request          (phy_reset_request),
    .node_ip                    (node_ip),
    .node_number                (node_number),
    .bus_request                (bus_request),
    .bus_write                  (bus_write),
    .bus_address                (bus_address),
    .bus_write_data             (bus_write_data),
    .bus_response               (bus_response),
    .bus_read_data              (bus_read_data),
    .bus_error                  (bus_error),
    .snap_valid                 (snap_valid),
    .snap_record                (snap_record),
    .snap_ready                 (snap_ready),
    .host_stat_frame_received   (stat_received),
    .host_stat_bad_fcs          (stat_bad_fcs),
    .host_stat_runt             (stat_runt),
    .host_stat_long             (stat_long),
    .host_stat_fifo_drop        (stat_fifo_drop),
    .host_stat_ipv4_error       (stat_ipv4_error),
    .host_stat_arp_answered     (stat_arp),
    .host_stat_request_executed (stat_executed),
    .host_stat_request_resent   (stat_resent)
  );

  // Counter pulses
  int count_received, count_bad_fcs, count_runt, count_long, count_fifo_drop;
  int count_ipv4_error, count_arp, count_executed, count_resent;

  always @(posedge ctrl_clk) begin
    count_received   += int'(stat_received);
    count_bad_fcs    += int'(stat_bad_fcs);
    count_runt       += int'(stat_runt);
    count_long       += int'(stat_long);
    count_fifo_drop  += int'(stat_fifo_drop);
    count_ipv4_error += int'(stat_ipv4_error);
    count_arp        += int'(stat_arp);
    count_executed   += int'(stat_executed);
    count_resent     += int'(stat_resent);
  end

  int expect_received, expect_bad_fcs, expect_runt, expect_long;
  int expect_ipv4_error, expect_arp, expect_executed, expect_resent;

  task automatic check_counters(input string stage);
    repeat (40) @(posedge ctrl_clk);
    check(count_received == expect_received, "counters",
          $sformatf("%s: frames received %0d, expected %0d", stage, count_received, expect_received));
    check(count_bad_fcs == expect_bad_fcs, "counters",
          $sformatf("%s: bad FCS %0d, expected %0d", stage, count_bad_fcs, expect_bad_fcs));
    check(count_runt == expect_runt, "counters",
          $sformatf("%s: runt %0d, expected %0d", stage, count_runt, expect_runt));
    check(count_long == expect_long, "counters",
          $sformatf("%s: long %0d, expected %0d", stage, count_long, expect_long));
    check(count_ipv4_error == expect_ipv4_error, "counters",
          $sformatf("%s: IPv4 errors %0d, expected %0d", stage, count_ipv4_error, expect_ipv4_error));
    check(count_arp == expect_arp, "counters",
          $sformatf("%s: ARP answered %0d, expected %0d", stage, count_arp, expect_arp));
    check(count_executed == expect_executed, "counters",
          $sformatf("%s: executed %0d, expected %0d", stage, count_executed, expect_executed));
    check(count_resent == expect_resent, "counters",
          $sformatf("%s: resent %0d, expected %0d", stage, count_resent, expect_resent));
  endtask

  // Frame building
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[i][b]) ? 32'hEDB88320 : 32'h0);
    return ~crc;
  endfunction

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic bytes_t part(input bytes_t data, input int first, input int last);
    bytes_t result;
    for (int i = first; i <= last && i < data.size(); i++) result.push_back(data[i]);
    return result;
  endfunction

  function automatic logic [15:0] get16(input bytes_t data, input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input bytes_t data, input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic logic [47:0] get48(input bytes_t data, input int at);
    return {get16(data, at), get32(data, at + 2)};
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t data, input int at);
    logic [31:0] sum = '0;
    for (int i = 0; i < 20; i += 2) sum += 32'(get16(data, at + i));
    while (sum[31:16] != 0) sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    return ~sum[15:0];
  endfunction

  function automatic bytes_t udp_frame(input logic [47:0] destination_mac, input logic [31:0] destination_ip,
                                       input logic [15:0] destination_port, input bytes_t payload);
    bytes_t frame;
    logic [15:0] checksum;
    put48(frame, destination_mac);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0800);
    frame.push_back(8'h45);
    frame.push_back(8'h00);
    put16(frame, 16'(28 + payload.size()));
    put16(frame, 16'h1234);
    put16(frame, 16'h4000);
    frame.push_back(8'd64);
    frame.push_back(8'd17);
    put16(frame, 16'h0000);
    put32(frame, HOST_IP);
    put32(frame, destination_ip);
    checksum = ip_checksum(frame, 14);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    put16(frame, HOST_PORT);
    put16(frame, destination_port);
    put16(frame, 16'(8 + payload.size()));
    put16(frame, 16'h0000);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t request_payload(input logic [7:0] opcode, input logic [15:0] tag,
                                             input logic [15:0] count, input logic [31:0] address,
                                             input logic [31:0] words[$]);
    bytes_t payload;
    payload.push_back(opcode);
    payload.push_back(8'h00);
    put16(payload, tag);
    put16(payload, count);
    put16(payload, 16'h0000);
    put32(payload, address);
    foreach (words[i]) put32(payload, words[i]);
    return payload;
  endfunction

  function automatic bytes_t arp_frame(input logic [31:0] target_ip);
    bytes_t frame;
    put48(frame, 48'hFFFF_FFFF_FFFF);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'h0001);
    put48(frame, HOST_MAC);
    put32(frame, HOST_IP);
    put48(frame, 48'h0);
    put32(frame, target_ip);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  // RGMII receive driver
  // Each symbol is one byte with RX_DV and RX_ER. Data change 2 ns before
  // each RXC edge and hold 2 ns after it, as a PHY with its own delay does.
  typedef struct packed {
    logic       dv;
    logic       er;
    logic [7:0] data;
  } symbol_t;

  symbol_t rx_symbols[$];

  task automatic send_frame(input bytes_t frame, input int gap = 12, input bit good_fcs = 1,
                            input int error_at = -1);
    logic [31:0] fcs;
    fcs = crc32(frame);
    if (!good_fcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 7; i++) rx_symbols.push_back('{1'b1, 1'b0, 8'h55});
    rx_symbols.push_back('{1'b1, 1'b0, 8'hD5});
    foreach (frame[i]) rx_symbols.push_back('{1'b1, i == error_at, frame[i]});
    for (int i = 0; i < 4; i++) rx_symbols.push_back('{1'b1, 1'b0, fcs[8 * i +: 8]});
    for (int i = 0; i < gap; i++) rx_symbols.push_back('{1'b0, 1'b0, 8'h00});
  endtask

  initial begin
    symbol_t symbol;
    forever begin
      @(negedge rgmii_rx_clk);
      #2ns;
      symbol = rx_symbols.size() != 0 ? rx_symbols.pop_front() : '{1'b0, 1'b0, 8'h00};
      rgmii_rxd    = symbol.data[3:0];
      rgmii_rx_ctl = symbol.dv;
      @(posedge rgmii_rx_clk);
      #2ns;
      rgmii_rxd    = symbol.data[7:4];
      rgmii_rx_ctl = symbol.dv ^ symbol.er;
    end
  end

  task automatic wait_sent();
    wait (rx_symbols.size() == 0);
    repeat (4) @(posedge rgmii_rx_clk);
  endtask

  // RGMII transmit monitor
  // TXC leaves edge-aligned with the data, so each half is taken 2 ns after
  // its edge, as the PHY's delay would place it.
  bytes_t arp_replies[$], udp_replies[$], datagrams[$];
  int     datagram_order[$], reply_order[$], frames_out;
  realtime datagram_end[$];
  int      datagram_records[$];
  int     stray_frames, cut_frames;

  bit tx_cut;

  task automatic take_frame(input bytes_t raw, input int gap);
    bytes_t frame;
    logic [31:0] fcs;
    bit preamble_ok;
    // A frame that ends during a transmit reset is cut unless its preamble,
    // length and FCS say that it left whole.
    if (tx_cut) begin
      frame = part(raw, 8, raw.size() - 1);
      if (!(raw.size() >= 72 && raw[7] == 8'hD5 && frame.size() >= 64
            && {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3],
                frame[frame.size() - 4]} == crc32(part(frame, 0, frame.size() - 5)))) begin
        cut_frames++;
        return;
      end
    end
    if (plant == "tx_preamble" && frames_out == 2) raw[0] = 8'h54;
    if (plant == "tx_gap" && frames_out == 3) gap = 11;
    if (plant == "tx_fcs" && frames_out == 2) raw[20] ^= 8'h01;
    if (plant == "tx_length" && frames_out == 2) raw = part(raw, 0, raw.size() - 12);
    frames_out++;
    check(frames_out == 1 || gap >= 12, "tx_gap", $sformatf("gap of %0d bytes before frame %0d", gap, frames_out));
    preamble_ok = raw.size() > 8 && raw[7] == 8'hD5;
    for (int i = 0; i < 7 && i < raw.size(); i++) preamble_ok &= raw[i] == 8'h55;
    check(preamble_ok, "tx_preamble", $sformatf("frame %0d has a bad preamble or SFD", frames_out));
    frame = part(raw, 8, raw.size() - 1);
    check(frame.size() >= 64, "tx_length", $sformatf("frame %0d is %0d bytes", frames_out, frame.size()));
    if (frame.size() < 18) return;
    fcs = crc32(part(frame, 0, frame.size() - 5));
    check({frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3],
           frame[frame.size() - 4]} == fcs, "tx_fcs",
          $sformatf("frame %0d has a bad FCS", frames_out));
    frame = part(frame, 0, frame.size() - 5);
    check(get48(frame, 6) == node_mac, "reply_frame", "source MAC is not the node's");
    if (get16(frame, 12) == 16'h0806) begin
      arp_replies.push_back(frame);
    end else if (get16(frame, 12) == 16'h0800 && frame.size() > 42
                 && (frame[42] == 8'h91 || frame[42] == 8'h90)) begin
      datagrams.push_back(frame);
      datagram_order.push_back(frames_out);
      datagram_end.push_back($realtime);
      datagram_records.push_back(frame[42] == 8'h90 ? int'(get16(frame, 46)) : 0);
    end else if (get16(frame, 12) == 16'h0800) begin
      udp_replies.push_back(frame);
      reply_order.push_back(frames_out);
    end else begin
      stray_frames++;
    end
  endtask

  initial begin
    bytes_t raw;
    logic [3:0] low;
    logic       enable, second_ctl;
    int         gap;
    gap = 0;
    forever begin
      @(posedge rgmii_txc);
      #2ns;
      low    = rgmii_txd;
      enable = rgmii_tx_ctl;
      @(negedge rgmii_txc);
      #2ns;
      second_ctl = rgmii_tx_ctl;
      if (plant == "tx_error" && frames_out == 4 && raw.size() == 30) second_ctl = ~second_ctl;
      check(second_ctl == enable, "tx_error", "TX_CTL differs between the halves of a byte");
      if (enable) begin
        raw.push_back({rgmii_txd, low});
      end else if (raw.size() != 0) begin
        take_frame(raw, gap);
        raw.delete();
        gap = 1;
      end else begin
        gap++;
      end
    end
  end

  // Reply checks
  function automatic void check_ip_frame(input bytes_t frame, input string what);
    logic [15:0] total;
    bytes_t      header;
    header = frame;
    if (plant == "ip_checksum" && what == "reply") header[24] ^= 8'h10;
    if (plant == "reply_frame" && what == "datagram") frame[0] ^= 8'h01;
    check(get48(frame, 0) == HOST_MAC, "reply_frame", {what, ": destination MAC is not the host's"});
    check(header[14] == 8'h45 && ip_checksum(header, 14) == 16'h0000, "ip_checksum",
          {what, ": bad IPv4 header or checksum"});
    total = get16(frame, 16);
    check(get16(frame, 20) == 16'h4000 && frame[23] == 8'd17, "reply_frame", {what, ": flags or protocol"});
    check(get32(frame, 26) == node_ip && get32(frame, 30) == HOST_IP, "reply_frame", {what, ": addresses"});
    check(get16(frame, 34) == UDP_PORT && get16(frame, 36) == HOST_PORT, "reply_frame", {what, ": ports"});
    check(get16(frame, 38) == total - 16'd20 && get16(frame, 40) == 16'h0000, "reply_frame",
          {what, ": UDP length or checksum"});
    check(int'(total) + 14 <= frame.size(), "reply_frame", {what, ": frame shorter than its IPv4 length"});
  endfunction

  task automatic wait_reply(output bytes_t payload, input string name, input int timeout_us = 200);
    bytes_t frame;
    int waited, length;
    waited = 0;
    payload.delete();
    while (udp_replies.size() == 0 && waited < timeout_us * 10) begin
      #100ns;
      waited++;
    end
    if (udp_replies.size() == 0) begin
      check(1'b0, "reply_missing", {name, ": no reply"});
      return;
    end
    frame = udp_replies.pop_front();
    check_ip_frame(frame, "reply");
    length = int'(get16(frame, 38)) - 8;
    for (int i = 0; i < length && 42 + i < frame.size(); i++) payload.push_back(frame[42 + i]);
  endtask

  task automatic check_header(input bytes_t payload, input logic [7:0] opcode, input logic [7:0] status,
                              input logic [15:0] tag, input logic [15:0] done, input logic [31:0] address,
                              input string name);
    bytes_t seen;
    seen = payload;
    if (seen.size() < 12) begin
      check(1'b0, "reply_header", $sformatf("%s: reply payload of %0d bytes", name, seen.size()));
      return;
    end
    if (plant == "reply_header" && name == "write") seen[3] ^= 8'h01;
    check(seen[0] == (opcode | 8'h80) && seen[1] == status && get16(seen, 2) == tag
          && get16(seen, 4) == done && get16(seen, 6) == 16'h0 && get32(seen, 8) == address,
          "reply_header",
          $sformatf("%s: got op %h status %0d tag %h count %0d address %h, expected %h %0d %h %0d %h",
                    name, seen[0], seen[1], get16(seen, 2), get16(seen, 4), get32(seen, 8),
                    opcode | 8'h80, status, tag, done, address));
  endtask

  task automatic expect_no_reply(input string name, input int wait_us = 30);
    #(wait_us * 1us);
    check(udp_replies.size() == 0 && arp_replies.size() == 0, name, "unexpected reply");
    udp_replies.delete();
    arp_replies.delete();
  endtask

  // Register bus responder
  // Register i holds its own pattern until written. 0x3000 to 0x3FFF and
  // 0x0090 answer with an error, 0x1000 to 0x117F count their reads.
  logic [31:0] registers [logic [15:0]];
  int          bus_accesses, bus_writes, bus_pending;
  logic [31:0] bus_log_data[$];
  logic [15:0] bus_log_address[$];
  logic        snapshot_busy;
  int          snapshot_starts, statistics_epoch;

  function automatic logic [31:0] register_value(input logic [15:0] address);
    if (address >= 16'h1000 && address < 16'h1180)
      return {address, 16'(statistics_epoch)};
    if (registers.exists(address)) return registers[address];
    return ~{address, address};
  endfunction

  event snapshot_start;

  initial begin
    logic [15:0] address;
    logic [31:0] data;
    logic        write;
    int          latency;
    snapshot_busy = 1'b0;
    forever begin
      @(posedge ctrl_clk);
      #1ns;
      if (bus_request) begin
        address = bus_address;
        data    = bus_write_data;
        write   = bus_write;
        check(address[1:0] == 2'b00, "bus", "unaligned bus address");
        bus_accesses++;
        latency = 1 + ($urandom % 12);
        repeat (latency) begin
          @(posedge ctrl_clk);
          #1ns;
          check(!bus_request, "bus", "second request while one is outstanding");
        end
        bus_response  = 1'b1;
        bus_error     = 1'b0;
        bus_read_data = $urandom;
        if ((address >= 16'h3000 && address < 16'h4000) || address == 16'h0090) begin
          bus_error = 1'b1;
        end else if (write) begin
          bus_writes++;
          if (address == 16'h0080 && snapshot_busy) begin
            bus_error = 1'b1;
          end else begin
            if (!(plant == "bus" && address == 16'h0024)) registers[address] = data;
            if (address == 16'h0080) begin
              snapshot_busy = 1'b1;
              snapshot_starts++;
              -> snapshot_start;
            end
          end
        end else begin
          bus_read_data = register_value(address);
          bus_log_address.push_back(address);
          bus_log_data.push_back(register_value(address));
          if (address >= 16'h1000 && address < 16'h1180) statistics_epoch++;
        end
        @(posedge ctrl_clk);
        #1ns;
        bus_response = 1'b0;
        bus_error    = 1'b0;
      end
    end
  end

  // Snapshot stream source
  int       snapshot_atoms = 0, snapshot_outcome = 0, snapshot_delay_us = 5;
  int       snapshot_stall = 0;
  bit       snapshot_cut = 1'b0;
  record_t  snapshot_sent[$];
  realtime  snapshot_taken[$];
  logic [15:0] snapshot_step = 16'd700;

  function automatic record_t control_record(input kind_t kind, input logic [15:0] step,
                                             input logic [15:0] count, input logic [1:0] outcome);
    record_t value;
    value = '0;
    value[KIND_MSB -: 2]        = kind;
    value[STEP_LSB +: STEP_W]   = step;
    value[COUNT_LSB +: COUNT_W] = count;
    value[1:0]                  = outcome;
    return value;
  endfunction

  task automatic stream_record(input record_t value);
    bit taken;
    snap_valid  = 1'b1;
    snap_record = value;
    do begin
      @(negedge rgmii_tx_clk);
      taken = snap_ready;
      @(posedge rgmii_tx_clk);
      #1ns;
    end while (!taken);
    snap_valid = 1'b0;
    snapshot_taken.push_back($realtime);
    if (plant == "snapshot_rate" && snapshot_atoms > 1000) begin
      repeat (20) @(posedge rgmii_tx_clk);
      #1ns;
    end
    if (snapshot_stall != 0 && ($urandom % 4) == 0) begin
      repeat ($urandom % snapshot_stall) @(posedge rgmii_tx_clk);
      #1ns;
    end
  endtask

  initial begin
    record_t atom;
    forever begin
      @(snapshot_start);
      #(snapshot_delay_us * 1us);
      @(posedge rgmii_tx_clk);
      #1ns;
      snapshot_sent.delete();
      snapshot_taken.delete();
      stream_record(control_record(KIND_BEGIN, snapshot_step, 16'd2, 2'd0));
      for (int i = 0; i < snapshot_atoms && !snapshot_cut; i++) begin
        atom = {KIND_ATOM, 106'({$urandom, $urandom, $urandom, $urandom})};
        snapshot_sent.push_back(atom);
        stream_record(atom);
      end
      // An rgmii_tx reset ends the stream without its end record, as the
      // snapshot unit does.
      if (!snapshot_cut)
        stream_record(control_record(KIND_END, snapshot_step, 16'(snapshot_atoms), 2'(snapshot_outcome)));
      snapshot_busy = 1'b0;
    end
  end

  // Check a snapshot's datagrams against what was streamed
  task automatic check_snapshot(input logic [15:0] tag, input int atoms, input int outcome, input string name);
    int sequence_number, record_index, records;
    bytes_t frame;
    record_t expected, seen;
    bit ended;
    sequence_number = 0;
    record_index    = 0;
    ended           = 1'b0;
    while (!ended) begin
      int waited;
      waited = 0;
      while (datagrams.size() == 0 && waited < 5000) begin
        #100ns;
        waited++;
      end
      if (datagrams.size() == 0) begin
        check(1'b0, "snapshot", $sformatf("%s: datagram %0d missing", name, sequence_number));
        return;
      end
      frame = datagrams.pop_front();
      check_ip_frame(frame, "datagram");
      records = int'(get16(frame, 46));
      check(get16(frame, 44) == tag && get16(frame, 48) == 16'(sequence_number)
            && get16(frame, 50) == snapshot_step && get16(frame, 52) == 16'h0, "snapshot",
            $sformatf("%s: datagram %0d header: tag %h sequence %0d step %0d", name, sequence_number,
                      get16(frame, 44), get16(frame, 48), get16(frame, 50)));
      check(int'(get16(frame, 38)) == 8 + 16 + 14 * records, "snapshot",
            $sformatf("%s: datagram %0d length %0d for %0d records", name, sequence_number,
                      get16(frame, 38), records));
      if (frame[42] == 8'h91) begin
        ended = 1'b1;
        check(records == 0 && frame[43] == 8'(outcome) && get32(frame, 54) == 32'(atoms)
              && record_index == atoms, "snapshot",
              $sformatf("%s: end datagram outcome %0d total %0d after %0d records", name, frame[43],
                        get32(frame, 54), record_index));
      end else begin
        check(records >= 1 && records <= 100 && frame[43] == 8'h00 && get32(frame, 54) == 32'h0,
              "snapshot", $sformatf("%s: data datagram %0d with %0d records", name, sequence_number, records));
        for (int i = 0; i < records; i++) begin
          seen = '0;
          for (int b = 0; b < 14; b++) seen = {seen[REC_W-9:0], frame[58 + 14 * i + b]};
          expected = record_index < snapshot_sent.size() ? snapshot_sent[record_index] : '0;
          if (plant == "snapshot" && record_index == 37) expected[5] ^= 1'b1;
          check(seen == expected && frame[58 + 14 * i][7:4] == 4'h0, "snapshot",
                $sformatf("%s: record %0d differs: %h, expected %h", name, record_index, seen, expected));
          record_index++;
        end
      end
      sequence_number++;
    end
  endtask

  // Snapshot rate
  // The rate is taken between the ends of the first and the last data
  // datagram on the wire, so the first datagram's fill and the end
  // datagram do not count. The bank read is taken to end when all but
  // the snapshot unit's buffer of records have been taken.
  localparam int  HALO_RECORDS       = 3298;
  localparam int  SNAPSHOT_BUFFER    = 1024;
  localparam real RATE_BOUND         = 8.0;

  task automatic measure_snapshot_rate();
    int      last, records;
    real     rate;
    realtime span, bank_read, whole;
    last = datagram_records.size() - 2;
    if (last < 1 || snapshot_taken.size() != HALO_RECORDS + 2) begin
      check(1'b0, "snapshot_rate", $sformatf("%0d datagrams and %0d records taken, too few to measure",
                                            datagram_records.size(), snapshot_taken.size()));
      return;
    end
    records = 0;
    for (int i = 1; i <= last; i++) records += datagram_records[i];
    span      = datagram_end[last] - datagram_end[0];
    rate      = 1.0e3 * real'(records) / span;
    bank_read = snapshot_taken[HALO_RECORDS - SNAPSHOT_BUFFER] - snapshot_taken[0];
    whole     = datagram_end[$] - snapshot_taken[0];
    $display("tb_host: snapshot rate %.3f M records/s, %0d records in %.2f us", rate, records, span / 1.0e3);
    $display("tb_host: whole halo of %0d records sent in %.2f us, all but %0d taken after %.2f us",
             HALO_RECORDS, whole / 1.0e3, SNAPSHOT_BUFFER, bank_read / 1.0e3);
    check(records >= 1000 && rate >= RATE_BOUND, "snapshot_rate",
          $sformatf("%.3f M records/s over %0d records, bound %.1f", rate, records, RATE_BOUND));
  endtask

  // MDIO PHY model
  // It samples on MDC rising edges and drives its read data 200 ns after
  // the rising edge before the bit, within the 300 ns a PHY may take.
  logic [15:0] phy_registers [32];
  logic        phy_drive = 1'b0, phy_bit = 1'b1;
  int          phy_ones, phy_index, phy_frames;
  logic [13:0] phy_command;
  logic [15:0] phy_data;

  assign mdio_in = mdio_enable ? mdio_out : (phy_drive ? phy_bit : 1'b1);

  // Drive one read bit 200 ns after the rising edge, without holding up
  // the sampling loop
  task automatic phy_answer(input int index, input logic [4:0] register);
    fork
      begin
        #200ns;
        phy_drive = index != 32;
        phy_bit   = index == 15 ? 1'b0 : phy_registers[register][(31 - index) & 15];
        if (plant == "mdio" && index == 20) phy_bit = ~phy_bit;
      end
    join_none
  endtask

  always @(posedge ctrl_clk)
    check(!(mdio_enable && phy_drive), "mdio", $sformatf("master and PHY drive MDIO together at %0t, PHY bit %0d, master bit %0d", $time, phy_index, dut.u_mdio.bit_index));

  initial begin
    logic line;
    phy_index = -1;
    foreach (phy_registers[i]) phy_registers[i] = 16'h1000 + 16'(i);
    forever begin
      @(posedge phy_mdc);
      line = mdio_in;
      if (phy_index < 0) begin
        if (line) phy_ones++;
        else if (phy_ones >= 32) begin
          phy_index   = 1;
          phy_command = '0;
        end
        else phy_ones = 0;
      end else begin
        phy_index++;
        if (phy_index <= 14) phy_command = {phy_command[12:0], line};
        if (phy_index == 14) begin
          phy_frames++;
          check(phy_command[13:12] == 2'b01, "mdio", "bad start pattern");
        end

        // read: the turnaround zero, then the data, each after a rising edge
        if (phy_index >= 15 && phy_index <= 32 && phy_command[11:10] == 2'b10)
          phy_answer(phy_index, phy_command[4:0]);

        // write: the data after the turnaround
        if (phy_index >= 17 && phy_command[11:10] == 2'b01) phy_data = {phy_data[14:0], line};
        if (phy_index == 32 && phy_command[11:10] == 2'b01) phy_registers[phy_command[4:0]] = phy_data;
        if (phy_index == 32) begin
          phy_index = -1;
          phy_ones  = 0;
        end
      end
    end
  end

  task automatic mdio_access(input bit read, input logic [4:0] register, input logic [15:0] data);
    @(posedge ctrl_clk);
    #1ns;
    mdio_start      = 1'b1;
    mdio_read       = read;
    mdio_phy        = 5'd1;
    mdio_register   = register;
    mdio_write_data = data;
    @(posedge ctrl_clk);
    #1ns;
    mdio_start = 1'b0;
    @(posedge ctrl_clk);
    wait (!mdio_busy);
    @(posedge ctrl_clk);
  endtask

  // Request helpers
  task automatic send_request(input logic [7:0] opcode, input logic [15:0] tag, input logic [15:0] count,
                              input logic [31:0] address, input logic [31:0] words[$], input int gap = 12);
    send_frame(udp_frame(node_mac, node_ip, UDP_PORT, request_payload(opcode, tag, count, address, words)), gap);
  endtask

  function automatic bit reply_word_ok(input bytes_t payload, input int index, input logic [31:0] expected);
    logic [31:0] seen;
    if (payload.size() < 16 + 4 * index) return 1'b0;
    seen = get32(payload, 12 + 4 * index);
    if (plant == "read_data" && index == 5) seen ^= 32'h1;
    return seen == expected;
  endfunction

  // Test sequence
  initial begin
    bytes_t payload, frame, stored;
    logic [31:0] words[$], none[$];
    logic [15:0] tag;
    int accesses, writes, replies, sent, log_start, between;

    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (plant != "") $display("tb_host: planted bad input %s", plant);
    errors = 0;

    // reset and PHY hold
    repeat (5) @(posedge ctrl_clk);
    ctrl_rst = 1'b0;
    rgmii_rx_rst = 1'b0;
    rgmii_tx_rst = 1'b0;
    if (plant == "phy_reset") phy_reset_request = 1'b1;
    repeat (PHY_HOLD - 20) @(posedge ctrl_clk);
    check(!phy_reset_n, "phy_reset", "PHY left reset before its hold");
    repeat (40) @(posedge ctrl_clk);
    check(phy_reset_n, "phy_reset", "PHY still in reset after its hold");
    phy_reset_request = 1'b1;
    repeat (3) @(posedge ctrl_clk);
    check(!phy_reset_n, "phy_reset", "phy_reset_request does not reset the PHY");
    phy_reset_request = 1'b0;
    repeat (3) @(posedge ctrl_clk);
    check(phy_reset_n, "phy_reset", "PHY stays in reset after the request");
    $display("tb_host: PHY reset hold and request checked");

    // ARP
    send_frame(arp_frame(node_ip));
    send_frame(arp_frame(node_ip + 1));
    expect_arp++;
    expect_received += 2;
    #20us;
    check(arp_replies.size() == 1, "arp_reply", $sformatf("%0d ARP replies to one request for the node", arp_replies.size()));
    if (arp_replies.size() != 0) begin
      frame = arp_replies.pop_front();
      if (plant == "arp_reply") frame[41] ^= 8'h01;
      check(get48(frame, 0) == HOST_MAC && get16(frame, 14) == 16'h0001 && get16(frame, 16) == 16'h0800
            && frame[18] == 8'd6 && frame[19] == 8'd4 && get16(frame, 20) == 16'h0002
            && get48(frame, 22) == node_mac && get32(frame, 28) == node_ip
            && get48(frame, 32) == HOST_MAC && get32(frame, 38) == HOST_IP, "arp_reply", "ARP reply fields");
    end
    arp_replies.delete();
    check_counters("ARP");
    $display("tb_host: ARP checked");

    // single write and read
    if (plant == "reply_missing")
      send_frame(udp_frame(node_mac, node_ip, UDP_PORT + 1,
                           request_payload(8'h02, 16'h0101, 16'd1, 32'h24, '{32'hCAFE_0024})));
    else
      send_request(8'h02, 16'h0101, 16'd1, 32'h0000_0024, '{32'hCAFE_0024});
    wait_reply(payload, "write");
    check_header(payload, 8'h02, 8'd0, 16'h0101, 16'd1, 32'h24, "write");
    check(payload.size() == 12, "reply_header", "write reply carries data");
    check(registers.exists(16'h0024) && registers[16'h0024] == 32'hCAFE_0024, "bus", "write did not reach the bus");
    send_request(8'h01, 16'h0102, 16'd1, 32'h0000_0024, none);
    wait_reply(payload, "read");
    check_header(payload, 8'h01, 8'd0, 16'h0102, 16'd1, 32'h24, "read");
    check(reply_word_ok(payload, 0, 32'hCAFE_0024), "read_data", "single read");
    expect_received += 2;
    expect_executed += 2;
    check_counters("single");
    $display("tb_host: single read and write checked");

    // burst write and burst read
    words.delete();
    for (int i = 0; i < 64; i++) words.push_back(32'hB000_0000 + 32'(i * 7));
    send_request(8'h04, 16'h0201, 16'd64, 32'h0000_0400, words);
    wait_reply(payload, "burst_write");
    check_header(payload, 8'h04, 8'd0, 16'h0201, 16'd64, 32'h400, "burst write");
    send_request(8'h03, 16'h0202, 16'd64, 32'h0000_0400, none);
    wait_reply(payload, "burst_read");
    check_header(payload, 8'h03, 8'd0, 16'h0202, 16'd64, 32'h400, "burst read");
    check(payload.size() == 12 + 4 * 64, "reply_header", "burst read length");
    for (int i = 0; i < 64; i++)
      check(reply_word_ok(payload, i, words[i]), "read_data", $sformatf("burst word %0d", i));
    expect_received += 2;
    expect_executed += 2;

    // 256-word burst read
    log_start = bus_log_data.size();
    send_request(8'h03, 16'h0203, 16'd256, 32'h0000_2000, none);
    wait_reply(payload, "burst_read");
    check_header(payload, 8'h03, 8'd0, 16'h0203, 16'd256, 32'h2000, "long burst read");
    for (int i = 0; i < 256; i++)
      check(log_start + i < bus_log_data.size() && reply_word_ok(payload, i, bus_log_data[log_start + i])
            && bus_log_address[log_start + i] == 16'h2000 + 16'(4 * i), "read_data", $sformatf("long burst word %0d", i));
    expect_received++;
    expect_executed++;

    // burst read that meets a bus error at its third word
    send_request(8'h03, 16'h0204, 16'd8, 32'h0000_2FF8, none);
    wait_reply(payload, "bus_error");
    check_header(payload, 8'h03, 8'd1, 16'h0204, 16'd2, 32'h2FF8, "burst with bus error");
    check(payload.size() == 12 + 8, "reply_header", "burst with bus error carries two words");
    expect_received++;
    expect_executed++;
    check_counters("burst");
    $display("tb_host: bursts checked");

    // statistics read
    log_start = bus_log_data.size();
    send_request(8'h05, 16'h0301, 16'd0, 32'h0, none);
    wait_reply(payload, "statistics");
    check_header(payload, 8'h05, 8'd0, 16'h0301, 16'd96, 32'h0, "statistics");
    for (int i = 0; i < 96; i++)
      check(log_start + i < bus_log_data.size() && reply_word_ok(payload, i, bus_log_data[log_start + i])
            && bus_log_address[log_start + i] == 16'h1000 + 16'(4 * i), "read_data", $sformatf("statistics word %0d", i));
    expect_received++;
    expect_executed++;
    check_counters("statistics");
    $display("tb_host: statistics read checked");

    // resent request answered from the stored reply
    send_request(8'h02, 16'h0401, 16'd1, 32'h0000_0030, '{32'h1111_0030});
    wait_reply(stored, "resend");
    accesses = bus_accesses;
    tag = plant == "resend" ? 16'h0402 : 16'h0401;
    send_request(8'h02, tag, 16'd1, 32'h0000_0030, '{32'h2222_0030});
    wait_reply(payload, "resend");
    check(bus_accesses == accesses, "resend", $sformatf("resent request made %0d bus accesses", bus_accesses - accesses));
    check(payload == stored, "resend", "resent reply differs from the stored reply");
    check(registers[16'h0030] == 32'h1111_0030, "resend", "resent write was executed again");
    expect_received += 2;
    expect_executed += 1 + int'(plant == "resend");
    expect_resent += int'(plant != "resend");
    // a read resent after another request is executed afresh
    send_request(8'h01, 16'h0403, 16'd1, 32'h0000_0030, none);
    wait_reply(payload, "resend");
    send_request(8'h01, 16'h0401, 16'd1, 32'h0000_0030, none);
    wait_reply(payload, "resend");
    check_header(payload, 8'h01, 8'd0, 16'h0401, 16'd1, 32'h30, "read with an old tag");
    expect_received += 2;
    expect_executed += 2;
    check_counters("resend");
    $display("tb_host: resent request checked");

    // malformed requests
    send_request(8'h03, 16'h0501, 16'd300, 32'h0, none);
    wait_reply(payload, "malformed");
    check_header(payload, 8'h03, 8'd2, 16'h0501, 16'd0, 32'h0, "burst of 300");
    send_request(8'h01, 16'h0502, 16'd1, 32'h0000_0022, none);
    wait_reply(payload, "malformed");
    check_header(payload, 8'h01, 8'd2, 16'h0502, 16'd0, 32'h22, "unaligned read");
    send_request(8'h04, 16'h0503, 16'd4, 32'h0000_0100, '{32'h1, 32'h2});
    wait_reply(payload, "malformed");
    check_header(payload, 8'h04, 8'd2, 16'h0503, 16'd0, 32'h100, "short burst write");
    send_request(8'h09, 16'h0504, 16'd1, 32'h0, none);
    wait_reply(payload, "malformed");
    check_header(payload, 8'h09, 8'd2, 16'h0504, 16'd0, 32'h0, "unknown opcode");
    // the stored reply survives malformed requests
    send_request(8'h01, 16'h0401, 16'd1, 32'h0000_0030, none);
    wait_reply(payload, "resend");
    check_header(payload, 8'h01, 8'd0, 16'h0401, 16'd1, 32'h30, "resend after malformed requests");
    expect_received += 5;
    expect_resent++;
    check_counters("malformed");
    $display("tb_host: malformed requests checked");

    // frames that are dropped
    accesses = bus_accesses;
    frame = udp_frame(node_mac, node_ip, UDP_PORT, request_payload(8'h01, 16'h0601, 16'd1, 32'h24, none));
    send_frame(frame, 12, plant == "dropped_frame");
    expect_no_reply("dropped_frame");
    expect_bad_fcs++;
    send_frame(frame, 12, 1'b1, 30);
    expect_no_reply("dropped_frame");
    expect_bad_fcs++;
    frame = udp_frame(node_mac, node_ip, UDP_PORT, request_payload(8'h01, 16'h0602, 16'd1, 32'h24, none));
    frame = frame[0:45];
    send_frame(frame);
    expect_no_reply("dropped_frame");
    expect_runt++;
    words.delete();
    for (int i = 0; i < 370; i++) words.push_back(32'h0);
    frame = udp_frame(node_mac, node_ip, UDP_PORT, request_payload(8'h04, 16'h0603, 16'd256, 32'h800, words));
    check(frame.size() + 4 > 1518, "dropped_frame", "long frame is not long");
    send_frame(frame);
    expect_no_reply("dropped_frame");
    expect_long++;
    frame = udp_frame(node_mac, node_ip, UDP_PORT, request_payload(8'h01, 16'h0604, 16'd1, 32'h24, none));
    frame[24] ^= 8'h01;
    send_frame(frame);
    expect_no_reply("dropped_frame");
    expect_ipv4_error++;
    expect_received++;
    frame = udp_frame(48'h02_42_48_41_00_D2, node_ip, UDP_PORT, request_payload(8'h01, 16'h0605, 16'd1, 32'h24, none));
    send_frame(frame);
    expect_no_reply("dropped_frame");
    frame = udp_frame(node_mac, node_ip + 1, UDP_PORT, request_payload(8'h01, 16'h0606, 16'd1, 32'h24, none));
    send_frame(frame);
    frame = udp_frame(node_mac, node_ip, UDP_PORT + 1, request_payload(8'h01, 16'h0607, 16'd1, 32'h24, none));
    send_frame(frame);
    expect_no_reply("dropped_frame");
    expect_received += 2;
    check(bus_accesses == accesses, "dropped_frame", "a dropped frame reached the bus");
    if (plant == "counters") begin
      send_frame(frame, 12, 1'b0);
      wait_sent();
    end
    check_counters("dropped frames");
    $display("tb_host: bad FCS, RX_ER, runt, long, IPv4 checksum and other-address frames checked");

    // back-to-back frames at line rate
    sent = 10;
    for (int i = 0; i < sent; i++)
      send_request(8'h01, 16'h0700 + 16'(i), 16'd1, 32'h0000_0024, none, plant == "line_rate" ? 0 : 12);
    replies = 0;
    for (int i = 0; i < sent; i++) begin
      wait_reply(payload, "line_rate", 100);
      if (payload.size() >= 12 && get16(payload, 2) == 16'h0700 + 16'(i)) replies++;
    end
    check(replies == sent, "line_rate", $sformatf("%0d of %0d back-to-back requests answered in order", replies, sent));
    expect_received += sent;
    expect_executed += sent;
    if (plant != "line_rate") check_counters("line rate");
    $display("tb_host: %0d back-to-back frames at line rate checked", sent);

    // receive FIFO overflow drops whole frames
    check(count_fifo_drop == 0, "counters", "FIFO drops before the FIFO was filled");
    count_fifo_drop = 0;
    writes = bus_writes;
    sent = 8;
    for (int f = 0; f < sent; f++) begin
      words.delete();
      for (int i = 0; i < 200; i++) words.push_back({8'hF0 + 8'(f), 24'(i)});
      send_request(8'h04, 16'h0800 + 16'(f), 16'd200, 32'h0000_4000 + 32'(f * 1024) - 32'h4000 + 32'h8000, words);
    end
    wait_sent();
    replies = 0;
    #500us;
    while (udp_replies.size() != 0) begin
      wait_reply(payload, "fifo", 1);
      if (payload.size() >= 12) begin
        logic [15:0] frame_tag;
        frame_tag = get16(payload, 2);
        check(payload[1] == 8'd0 && get16(payload, 4) == 16'd200, "fifo",
              $sformatf("reply to tag %h has status %0d count %0d", frame_tag, payload[1], get16(payload, 4)));
        for (int i = 0; i < 200; i += 37)
          check(registers[16'h8000 + 16'(int'(frame_tag[3:0]) * 1024) + 16'(4 * i)]
                == {8'hF0 + 8'(frame_tag[3:0]), 24'(i)}, "fifo", "burst data corrupted");
        replies++;
      end
    end
    if (plant == "fifo") replies++;
    check(replies + count_fifo_drop == sent && count_fifo_drop > 0, "fifo",
          $sformatf("%0d replies and %0d FIFO drops for %0d frames", replies, count_fifo_drop, sent));
    check(bus_writes - writes == 200 * replies - (plant == "fifo" ? 200 : 0), "fifo",
          "bus writes do not match the frames answered");
    expect_received += replies - int'(plant == "fifo");
    expect_executed += replies - int'(plant == "fifo");
    check_counters("FIFO overflow");
    $display("tb_host: FIFO overflow checked, %0d frames answered, %0d dropped", replies, count_fifo_drop);

    // snapshot streaming with register replies in between
    snapshot_atoms    = 251;
    snapshot_outcome  = 0;
    snapshot_stall    = 3;
    snapshot_delay_us = 2;
    datagram_order.delete();
    reply_order.delete();
    send_request(8'h06, 16'h0901, 16'd3, 32'h0, '{32'h0000_0011, 32'h0000_0102, 32'h0000_0304});
    wait_reply(payload, "snapshot");
    check_header(payload, 8'h06, 8'd0, 16'h0901, 16'd3, 32'h0, "snapshot request");
    check(registers[16'h0084] == 32'h0102 && registers[16'h0088] == 32'h0304 && registers[16'h0080] == 32'h11,
          "snapshot", "snapshot registers not written");
    if (plant != "interleave")
      for (int i = 0; i < 6; i++) begin
        send_request(8'h03, 16'h0910 + 16'(i), 16'd32, 32'h0000_0400, none);
        #8us;
      end
    fork
      check_snapshot(16'h0901, 251, 0, "snapshot");
      begin
        if (plant != "interleave")
          for (int i = 0; i < 6; i++) begin
            wait_reply(payload, "interleave");
            check_header(payload, 8'h03, 8'd0, 16'h0910 + 16'(i), 16'd32, 32'h400, "read during snapshot");
          end
      end
    join
    between = 0;
    foreach (reply_order[i])
      if (datagram_order.size() > 1 && reply_order[i] > datagram_order[0] && reply_order[i] < datagram_order[$])
        between++;
    check(between > 0, "interleave", $sformatf("%0d replies went out between the snapshot's datagrams", between));
    expect_received += 1 + (plant == "interleave" ? 0 : 6);
    expect_executed += 1 + (plant == "interleave" ? 0 : 6);
    check_counters("snapshot");
    $display("tb_host: snapshot of 251 records checked, %0d replies in between", between);

    // busy snapshot, then a snapshot started by a plain write
    snapshot_atoms    = 33;
    snapshot_outcome  = 1;
    snapshot_delay_us = 20;
    snapshot_stall    = 0;
    send_request(8'h02, 16'h0A01, 16'd1, 32'h0000_0080, '{32'h0000_0022});
    wait_reply(payload, "busy");
    check_header(payload, 8'h02, 8'd0, 16'h0A01, 16'd1, 32'h80, "snapshot by a write");
    if (plant == "busy") #60us;
    send_request(8'h06, 16'h0A02, 16'd3, 32'h0, '{32'h0000_0033, 32'h0, 32'h0});
    wait_reply(payload, "busy");
    check(payload.size() >= 12 && payload[1] == 8'd3, "busy", "a snapshot request while one streams is not answered busy");
    check_header(payload, 8'h06, plant == "busy" ? 8'd0 : 8'd3, 16'h0A02, plant == "busy" ? 16'd3 : 16'd2, 32'h0, "busy");
    check_snapshot(16'h0A01, 33, 1, "snapshot by a write");
    if (plant == "busy") check_snapshot(16'h0A02, 33, 1, "second snapshot");
    expect_received += 2;
    expect_executed += 2;
    check_counters("busy snapshot");
    $display("tb_host: busy snapshot and snapshot by a plain write checked");

    // whole-halo snapshot from a stream that never stalls
    snapshot_atoms    = HALO_RECORDS;
    snapshot_outcome  = 0;
    snapshot_delay_us = 2;
    snapshot_stall    = 0;
    datagram_end.delete();
    datagram_records.delete();
    send_request(8'h02, 16'h0A11, 16'd1, 32'h0000_0080, '{32'h0000_0044});
    wait_reply(payload, "snapshot_rate");
    check_header(payload, 8'h02, 8'd0, 16'h0A11, 16'd1, 32'h80, "whole-halo snapshot");
    check_snapshot(16'h0A11, HALO_RECORDS, 0, "whole-halo snapshot");
    measure_snapshot_rate();
    expect_received++;
    expect_executed++;
    check_counters("whole-halo snapshot");

    // receive domain reset alone while a burst write is read from the FIFO
    writes = bus_writes;
    words.delete();
    for (int i = 0; i < 200; i++) words.push_back(32'hDD00_0000 + 32'(i));
    send_request(8'h04, 16'h0B01, 16'd200, 32'h0000_6000, words);
    wait (bus_writes >= writes + 50);
    @(posedge rgmii_rx_clk);
    rgmii_rx_rst = plant != "domain_reset";
    repeat (10) @(posedge rgmii_rx_clk);
    rgmii_rx_rst = 1'b0;
    accesses = bus_writes;
    #10us;
    check(bus_writes <= accesses + 1 && udp_replies.size() == 0, "domain_reset",
          "the burst write went on after the receive reset");
    send_request(8'h01, 16'h0B02, 16'd1, 32'h0000_0024, none);
    wait_reply(payload, "domain_reset");
    check_header(payload, 8'h01, 8'd0, 16'h0B02, 16'd1, 32'h24, "read after a receive reset");
    expect_received += 2;
    expect_executed += 1 + int'(plant == "domain_reset");
    udp_replies.delete();
    check_counters("receive reset");

    // receive reset in mid-frame, then a request in the first cycle after the release
    writes = bus_writes;
    count_fifo_drop = 0;
    words.delete();
    for (int i = 0; i < 200; i++) words.push_back(32'hAB00_0000 + 32'(i));
    send_request(8'h04, 16'h0B11, 16'd200, 32'h0000_6800, words);
    wait (rx_symbols.size() < 400);
    @(posedge rgmii_rx_clk);
    #1ns;
    rgmii_rx_rst = 1'b1;
    repeat (4) @(posedge rgmii_rx_clk);
    @(negedge rgmii_rx_clk);
    rgmii_rx_rst = 1'b0;
    rx_symbols.delete();
    send_frame(udp_frame(node_mac, node_ip, UDP_PORT, request_payload(8'h01, 16'h0B12, 16'd1, 32'h24, none)),
               12, plant != "rx_release");
    wait_reply(payload, "rx_release");
    check(payload.size() >= 12 && get16(payload, 2) == 16'h0B12, "rx_release",
          "the request in the first cycle after the receive reset was not answered");
    check_header(payload, 8'h01, 8'd0, 16'h0B12, 16'd1, 32'h24, "read in the first cycle after a receive reset");
    check(bus_writes == writes, "rx_release", "the frame cut by the receive reset reached the bus");
    expect_received++;
    expect_executed++;
    expect_bad_fcs += int'(plant == "rx_release");
    check_counters("request at the receive release");

    // The cut frame goes on past the release and holds a false SFD, so its
    // tail is hunted as a frame and must fail its FCS.
    writes = bus_writes;
    words.delete();
    for (int i = 0; i < 200; i++) words.push_back(i == 150 ? 32'h5555_55D5 : 32'hAC00_0000 + 32'(i));
    send_request(8'h04, 16'h0B13, 16'd200, 32'h0000_6800, words);
    wait (rx_symbols.size() < 600);
    @(posedge rgmii_rx_clk);
    #1ns;
    rgmii_rx_rst = 1'b1;
    repeat (4) @(posedge rgmii_rx_clk);
    @(negedge rgmii_rx_clk);
    rgmii_rx_rst = 1'b0;
    if (plant == "rx_tail") begin
      rx_symbols.delete();
      send_request(8'h01, 16'h0B14, 16'd1, 32'h0000_0024, none);
      repeat (5) void'(rx_symbols.pop_front());
    end
    wait_sent();
    expect_no_reply("rx_tail");
    check(bus_writes == writes, "rx_tail", "the tail of the frame cut by the receive reset reached the bus");
    send_request(8'h01, 16'h0B15, 16'd1, 32'h0000_0024, none);
    wait_reply(payload, "rx_tail");
    check_header(payload, 8'h01, 8'd0, 16'h0B15, 16'd1, 32'h24, "read after a cut frame's tail");
    expect_bad_fcs++;
    expect_received++;
    expect_executed++;
    check_counters("tail of a frame cut by a receive reset");
    $display("tb_host: request in the first cycle after a receive reset and a cut frame's tail checked");

    // ctrl reset alone while a frame arrives
    writes = bus_writes;
    count_fifo_drop = 0;
    words.delete();
    for (int i = 0; i < 200; i++) words.push_back(32'hEE00_0000 + 32'(i));
    send_request(8'h04, 16'h0C01, 16'd200, 32'h0000_7000, words);
    #3us;
    @(posedge ctrl_clk);
    #1ns;
    ctrl_rst = 1'b1;
    repeat (5) @(posedge ctrl_clk);
    #1ns;
    ctrl_rst = 1'b0;
    wait_sent();
    #20us;
    check(bus_writes == writes && udp_replies.size() == 0, "domain_reset",
          "the frame cut by the ctrl reset reached the bus or was answered");
    send_request(8'h01, 16'h0C02, 16'd1, 32'h0000_0024, none);
    wait_reply(payload, "domain_reset");
    check_header(payload, 8'h01, 8'd0, 16'h0C02, 16'd1, 32'h24, "read after a ctrl reset");
    send_request(8'h01, 16'h0C02, 16'd1, 32'h0000_0024, none);
    wait_reply(payload, "domain_reset");
    check_header(payload, 8'h01, 8'd0, 16'h0C02, 16'd1, 32'h24, "resent read after a ctrl reset");
    expect_received += 2;
    expect_executed++;
    expect_resent++;
    check(count_fifo_drop == 1, "domain_reset",
          $sformatf("%0d FIFO drops for the frame cut by the ctrl reset", count_fifo_drop));
    check_counters("ctrl reset");
    // transmit reset alone while a reply leaves
    log_start = bus_log_data.size();
    send_request(8'h03, 16'h0D01, 16'd200, 32'h0000_2000, none);
    wait (dut.u_engine.state == dut.u_engine.SEND && rgmii_tx_ctl);
    #2us;
    @(posedge rgmii_tx_clk);
    #1ns;
    tx_cut       = 1'b1;
    rgmii_tx_rst = plant != "domain_reset";
    repeat (10) @(posedge rgmii_tx_clk);
    #1ns;
    rgmii_tx_rst = 1'b0;
    repeat (4) @(posedge rgmii_tx_clk);
    tx_cut = 1'b0;
    wait_reply(payload, "domain_reset");
    check_header(payload, 8'h03, 8'd0, 16'h0D01, 16'd200, 32'h2000, "reply cut by a transmit reset");
    for (int i = 0; i < 200; i++)
      check(log_start + i < bus_log_data.size() && reply_word_ok(payload, i, bus_log_data[log_start + i]),
            "read_data", $sformatf("word %0d of the reply sent again", i));
    check(cut_frames == int'(plant != "domain_reset"), "domain_reset",
          $sformatf("%0d frames cut by the transmit reset", cut_frames));
    expect_received++;
    expect_executed++;
    check_counters("transmit reset");
    $display("tb_host: receive, ctrl and transmit resets during frames checked");

    // transmit reset at each cycle around the end of a reply
    for (int delay = 0; delay < 10; delay++) begin
      int whole;
      cut_frames = 0;
      send_request(8'h01, 16'h0D20 + 16'(delay), 16'd1, 32'h0000_0024, none);
      wait (dut.u_mac_tx.state == 2'd2 && !dut.u_mac_tx.from_snapshot);
      wait (dut.u_mac_tx.state == 2'd3);
      repeat (delay) @(posedge rgmii_tx_clk);
      #1ns;
      tx_cut       = 1'b1;
      rgmii_tx_rst = 1'b1;
      repeat (10) @(posedge rgmii_tx_clk);
      #1ns;
      rgmii_tx_rst = 1'b0;
      repeat (4) @(posedge rgmii_tx_clk);
      tx_cut = 1'b0;
      #20us;
      whole = 0;
      while (udp_replies.size() != 0) begin
        wait_reply(payload, "tx_frame_end", 1);
        if (plant == "tx_frame_end" && delay == 2 && payload.size() >= 4) payload[3] ^= 8'h01;
        if (payload.size() >= 16 && get16(payload, 2) == 16'h0D20 + 16'(delay) && payload[1] == 8'd0
            && get32(payload, 12) == registers[16'h0024])
          whole++;
      end
      check(whole >= 1 && whole + cut_frames <= 2 && (whole == 1 || cut_frames == 0), "tx_frame_end",
            $sformatf("reset %0d cycles after the reply's last entry: %0d whole replies, %0d cut frames",
                      delay, whole, cut_frames));
      if (whole > 1) $display("tb_host: reset %0d cycles after a reply's end sent it twice", delay);
      expect_received++;
      expect_executed++;
    end
    check_counters("transmit reset around the end of a reply");
    $display("tb_host: transmit reset at each of 10 cycles around the end of a reply checked");

    // transmit reset alone during a snapshot stream
    snapshot_atoms    = 600;
    snapshot_outcome  = 0;
    snapshot_delay_us = 2;
    snapshot_stall    = 0;
    cut_frames        = 0;
    send_request(8'h02, 16'h0E01, 16'd1, 32'h0000_0080, '{32'h0000_0055});
    wait_reply(payload, "tx_snapshot");
    check_header(payload, 8'h02, 8'd0, 16'h0E01, 16'd1, 32'h80, "snapshot before a transmit reset");
    wait (datagrams.size() >= 2 && rgmii_tx_ctl);
    #2us;
    @(posedge rgmii_tx_clk);
    #1ns;
    tx_cut       = 1'b1;
    snapshot_cut = 1'b1;
    rgmii_tx_rst = 1'b1;
    repeat (10) @(posedge rgmii_tx_clk);
    #1ns;
    rgmii_tx_rst = 1'b0;
    repeat (4) @(posedge rgmii_tx_clk);
    tx_cut = 1'b0;
    #100us;
    begin
      int records, sequence_number, ends;
      bit in_order;
      records         = 0;
      sequence_number = 0;
      ends            = 0;
      in_order        = 1'b1;
      while (datagrams.size() != 0) begin
        frame = datagrams.pop_front();
        check_ip_frame(frame, "datagram");
        if (plant == "tx_snapshot" && frame[42] == 8'h91) frame[43] = 8'd1;
        in_order &= get16(frame, 44) == 16'h0E01 && get16(frame, 48) == 16'(sequence_number) && ends == 0;
        if (frame[42] == 8'h91) begin
          ends++;
          check((frame[43] == 8'd2 && get32(frame, 54) == 32'(records))
                || (frame[43] == 8'd0 && records == snapshot_atoms), "tx_snapshot",
                $sformatf("end datagram after a transmit reset has outcome %0d and total %0d after %0d records",
                          frame[43], get32(frame, 54), records));
        end else begin
          for (int i = 0; i < int'(get16(frame, 46)); i++) begin
            record_t seen;
            seen = '0;
            for (int b = 0; b < 14; b++) seen = {seen[REC_W-9:0], frame[58 + 14 * i + b]};
            in_order &= records < snapshot_sent.size() && seen == snapshot_sent[records];
            records++;
          end
        end
        sequence_number++;
      end
      check(ends == 1, "tx_snapshot", $sformatf("%0d end datagrams for the snapshot cut by a transmit reset", ends));
      check(in_order, "tx_snapshot", "datagrams of the cut snapshot out of order, misaddressed or with wrong records");
      check(cut_frames >= 1, "tx_snapshot", "the transmit reset cut no frame");
      $display("tb_host: transmit reset during a snapshot checked, %0d records in %0d datagrams before the end",
               records, sequence_number - ends);
    end
    snapshot_cut      = 1'b0;
    snapshot_atoms    = 33;
    send_request(8'h02, 16'h0E02, 16'd1, 32'h0000_0080, '{32'h0000_0066});
    wait_reply(payload, "tx_snapshot");
    check_header(payload, 8'h02, 8'd0, 16'h0E02, 16'd1, 32'h80, "snapshot after a transmit reset");
    check_snapshot(16'h0E02, 33, 0, "snapshot after a transmit reset");
    expect_received += 2;
    expect_executed += 2;
    check_counters("transmit reset during a snapshot");

    // Node number change
    // The MAC domains copy node_number only while they are in reset, so a
    // change outside reset keeps the old MAC until both domains are reset.
    node_number = 11'd2047;
    #2us;
    send_request(8'h01, 16'h0F01, 16'd1, 32'h0000_0024, none);
    wait_reply(payload, "node_number");
    check_header(payload, 8'h01, 8'd0, 16'h0F01, 16'd1, 32'h24, "node 1,234 before the MAC domains reset");
    @(posedge rgmii_rx_clk);
    #1ns;
    rgmii_rx_rst = plant != "node_number";
    rgmii_tx_rst = plant != "node_number";
    repeat (10) @(posedge rgmii_rx_clk);
    #1ns;
    node_mac     = 48'h02_42_48_41_07_FF;
    node_ip      = 32'h0A42_08FF;
    rgmii_rx_rst = 1'b0;
    rgmii_tx_rst = 1'b0;
    #2us;
    send_frame(arp_frame(node_ip));
    #20us;
    check(arp_replies.size() == 1, "node_number", $sformatf("%0d ARP replies for node 2,047", arp_replies.size()));
    if (arp_replies.size() != 0) begin
      frame = arp_replies.pop_front();
      check(get48(frame, 22) == 48'h02_42_48_41_07_FF && get32(frame, 28) == 32'h0A42_08FF, "node_number",
            $sformatf("ARP reply for node 2,047 gives %h at %h", get48(frame, 22), get32(frame, 28)));
    end
    arp_replies.delete();
    send_request(8'h01, 16'h0F02, 16'd1, 32'h0000_0024, none);
    wait_reply(payload, "node_number");
    check_header(payload, 8'h01, 8'd0, 16'h0F02, 16'd1, 32'h24, "node 2,047");
    frame = udp_frame(48'h02_42_48_41_04_D2, node_ip, UDP_PORT, request_payload(8'h01, 16'h0F03, 16'd1, 32'h24, none));
    send_frame(frame);
    expect_no_reply("node_number");
    expect_arp++;
    expect_received += 3;
    expect_executed += 2;
    check_counters("node number change");
    $display("tb_host: node number change to 2,047 checked");

    // MDIO
    mdio_access(1'b0, 5'd9, 16'hA5C3);
    check(phy_registers[9] == 16'hA5C3, "mdio", $sformatf("PHY register 9 holds %h after a write of A5C3", phy_registers[9]));
    mdio_access(1'b1, 5'd3, 16'h0);
    check(mdio_read_data == 16'h1003, "mdio", $sformatf("read of PHY register 3 gave %h", mdio_read_data));
    mdio_access(1'b1, 5'd9, 16'h0);
    check(mdio_read_data == 16'hA5C3, "mdio", $sformatf("read of PHY register 9 gave %h", mdio_read_data));
    check(phy_frames == 3, "mdio", $sformatf("PHY saw %0d frames", phy_frames));
    $display("tb_host: MDIO write and read checked");

    // stray frames
    check(stray_frames == 0 && udp_replies.size() == 0 && datagrams.size() == 0, "reply_frame",
          "frames left over at the end");

    if (errors == 0) $display("tb_host: PASS");
    else $display("tb_host: FAIL with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    if ($test$plusargs("plant=timeout")) #1ms;
    else #20ms;
    $display("tb_host: FAIL timeout: the sequence did not finish");
    $finish;
  end

endmodule
