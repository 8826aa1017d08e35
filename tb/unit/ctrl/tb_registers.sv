// Register block, bridge and core registers testbench

`timescale 1ps/1ps

module tb_registers;
  import halo_pkg::*;
  import ctrl_pkg::*;

  // Clocks, ctrl 50 MHz and core near 100 MHz, drifting against each other
  logic ctrl_clk = 1'b0, core_clk = 1'b0;
  logic ctrl_rst = 1'b1, core_rst = 1'b1;

  always #10000 ctrl_clk = ~ctrl_clk;
  always #4993  core_clk = ~core_clk;

  // Register block
  logic              bus_request = 1'b0, bus_write = 1'b0;
  logic [15:0]       bus_address = '0;
  logic [31:0]       bus_write_data = '0;
  logic              bus_response, bus_error;
  logic [31:0]       bus_read_data;

  logic              bridge_request, bridge_write, bridge_response, bridge_error;
  logic [15:0]       bridge_address;
  logic [31:0]       bridge_write_data, bridge_read_data;

  logic [COORD_W-1:0]  width_next, width_active = 24'd123_456;
  logic [STEP_W-1:0]   width_step, open_step = 16'd42;
  logic                width_armed, width_applied = 1'b0;
  logic [15:0]         watchdog_time, timeout_count = 16'd9;
  logic [STARVE_W-1:0] starve_limit;
  logic [HOLDS-1:0]    reset_hold;
  logic [FACES-1:0]    link_enable_setting, link_retrain_request;
  logic                core_lock = 1'b1, reference_present_l = 1'b1, reference_present_r = 1'b0;
  logic                link_clocks_up_l = 1'b1, link_clocks_up_r = 1'b0, trailer_pending = 1'b1;
  logic [FACES-1:0]    cable_present_n = 6'b110101, link_up = 6'b010011, peer_ready = 6'b000011;
  logic [FACES-1:0]    dropping = 6'b100000;
  logic                all_links_up;

  logic host_stat_frame_received = 1'b0, host_stat_bad_fcs = 1'b0, host_stat_runt = 1'b0;
  logic host_stat_long = 1'b0, host_stat_fifo_drop = 1'b0, host_stat_ip_error = 1'b0;
  logic host_stat_arp_reply = 1'b0, host_stat_request_executed = 1'b0, host_stat_request_resent = 1'b0;

  logic        mdio_start, mdio_read, mdio_busy = 1'b0, phy_reset_request;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_write_data, mdio_read_data = '0;
  logic [31:0] node_ip;
  logic [10:0] node_number;

  // node 1,234 (h = 4), straps fitted where the number has a one
  logic [10:0] node_strap = ~11'd1234;

  register_block #(.BUILD_ID(32'hC0DE_0042)) registers (
    .clk(ctrl_clk), .rst(ctrl_rst), .*
  );

  // Two more register blocks on the same bus, no strap fitted (node 0) and
  // every strap fitted (node 2,047). Only their ctrl registers are read.
  logic [31:0]      other_read_data [2], other_node_ip [2];
  logic [10:0]      other_node_number [2];
  logic [HOLDS-1:0] other_reset_hold [2];

  register_block #(.BUILD_ID(32'hC0DE_0042)) first_node (
    .clk(ctrl_clk), .rst(ctrl_rst), .*,
    .node_strap(11'h7FF),
    .bus_response(), .bus_read_data(other_read_data[0]), .bus_error(),
    .bridge_request(), .bridge_write(), .bridge_address(), .bridge_write_data(),
    .width_next(), .width_step(), .width_armed(), .watchdog_time(), .starve_limit(),
    .reset_hold(other_reset_hold[0]), .link_enable_setting(), .link_retrain_request(),
    .all_links_up(), .mdio_start(), .mdio_read(), .mdio_phy(), .mdio_register(),
    .mdio_write_data(), .phy_reset_request(), .node_ip(other_node_ip[0]),
    .node_number(other_node_number[0])
  );

  // Node 2,047 sees the reset only from its first clock edge, as a reset
  // synchronizer without a power-up value does in a two-state simulator.
  logic reset_seen = 1'b0;

  always @(posedge ctrl_clk) reset_seen <= 1'b1;

  register_block #(.BUILD_ID(32'hC0DE_0042)) last_node (
    .clk(ctrl_clk), .*, .rst(ctrl_rst && reset_seen),
    .node_strap(11'h000),
    .bus_response(), .bus_read_data(other_read_data[1]), .bus_error(),
    .bridge_request(), .bridge_write(), .bridge_address(), .bridge_write_data(),
    .width_next(), .width_step(), .width_armed(), .watchdog_time(), .starve_limit(),
    .reset_hold(other_reset_hold[1]), .link_enable_setting(), .link_retrain_request(),
    .all_links_up(), .mdio_start(), .mdio_read(), .mdio_phy(), .mdio_register(),
    .mdio_write_data(), .phy_reset_request(), .node_ip(other_node_ip[1]),
    .node_number(other_node_number[1])
  );

  // Bridge
  logic        core_bus_request, core_bus_write, core_bus_response, core_bus_error;
  logic [15:0] core_bus_address;
  logic [31:0] core_bus_write_data, core_bus_read_data;

  register_bridge bridge (
    .ctrl_clk, .ctrl_rst,
    .bus_request(bridge_request), .bus_write(bridge_write), .bus_address(bridge_address),
    .bus_write_data(bridge_write_data), .bus_response(bridge_response),
    .bus_read_data(bridge_read_data), .bus_error(bridge_error),
    .core_clk, .core_rst,
    .core_bus_request, .core_bus_write, .core_bus_address, .core_bus_write_data,
    .core_bus_response, .core_bus_read_data, .core_bus_error
  );

  // Core registers
  logic             snap_bus_request, snap_bus_write;
  logic [5:0]       snap_bus_address;
  logic [31:0]      snap_bus_write_data;
  logic             snap_bus_response = 1'b0, snap_bus_error = 1'b0;
  logic [31:0]      snap_bus_read_data = '0;

  logic [FACES-1:0] stat_frame_sent = '0, stat_frame_received = '0, stat_crc_error = '0;
  logic [FACES-1:0] stat_retransmit = '0, stat_retrain = '0, stat_credit_stall = '0;
  logic [FACES-1:0] stat_record_sent = '0, stat_record_received = '0, stat_filter_dropped = '0;
  logic [FACES-1:0] stat_overflow_drop = '0, stat_broken = '0, stat_protocol_error = '0;
  logic             stat_corrected = 1'b0, stat_uncorrectable = 1'b0, stat_home_dropped = 1'b0;
  logic             stat_slot_error = 1'b0, stat_event_drop = 1'b0;
  logic             aligned = 1'b1, step_begin = 1'b0;
  logic [COORD_W-1:0] step_width = '0;

  logic                          log_valid = 1'b0;
  logic [STEP_W-1:0]             log_step = '0;
  logic [TRAILER_STATUS_W-1:0]   log_status = '0;
  logic [FACES-1:0][15:0]        log_face_count = '0;
  logic [15:0]                   log_halo_count = '0;
  logic [19:0]                   log_latency = '0;

  core_registers core (.clk(core_clk), .rst(core_rst), .*);

  // Results
  int errors = 0, checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (condition) $display("tb_registers: ok   %s", what);
    else begin
      errors++;
      $display("tb_registers: FAIL %s at %0t ps", what, $time);
    end
  endtask

  // Host bus
  // Requests are driven on the falling edge of ctrl. The response is
  // counted in ctrl cycles from the request.
  int last_latency;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int cycles;
    @(negedge ctrl_clk);
    bus_request    = 1'b1;
    bus_write      = write;
    bus_address    = address;
    bus_write_data = data;
    @(negedge ctrl_clk);
    bus_request = 1'b0;
    cycles      = 1;
    while (!bus_response && cycles < 4096) begin
      @(negedge ctrl_clk);
      cycles++;
    end
    last_latency = cycles;
    if (!bus_response) begin
      errors++;
      $display("tb_registers: FAIL no response to %h within 4,096 ctrl cycles", address);
    end
    read_data = bus_read_data;
    error     = bus_error;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic error);
    access(1'b0, address, '0, data, error);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    access(1'b1, address, data, unused, error);
  endtask

  // Exactly one response per request
  int requests = 0, responses = 0;

  always @(posedge ctrl_clk) begin
    if (bus_request) requests++;
    if (bus_response) begin
      responses++;
      if (responses > requests) begin
        errors++;
        $display("tb_registers: FAIL response without a request at %0t ps", $time);
      end
    end
  end

  // Retrain request pulses
  int               retrain_cycles = 0;
  logic [FACES-1:0] retrain_seen = '0;

  always @(posedge ctrl_clk)
    if (link_retrain_request != '0) begin
      retrain_cycles++;
      retrain_seen <= link_retrain_request;
    end

  // MDIO model, busy from the second cycle after the start for 40 cycles,
  // the latest the register block allows
  int          mdio_writes = 0;
  logic [15:0] mdio_last_write;

  initial begin
    forever begin
      @(posedge ctrl_clk);
      if (mdio_start) begin
        @(posedge ctrl_clk);
        mdio_busy <= 1'b1;
        if (!mdio_read) begin
          mdio_writes++;
          mdio_last_write = mdio_write_data;
        end
        repeat (40) @(posedge ctrl_clk);
        mdio_read_data <= {mdio_phy, mdio_register, 6'h2A};
        mdio_busy      <= 1'b0;
      end
    end
  end

  // Snapshot unit model
  // Address 0x30 answers after 2,500 core cycles, later than the bridge waits,
  // and address 0x34 answers with an error.
  logic [31:0] snap_word [16];
  int          snap_writes = 0;
  logic [5:0]  snap_last_address;

  initial begin
    for (int i = 0; i < 16; i++) snap_word[i] = 32'h5A00_0000 + i;
    forever begin
      @(posedge core_clk);
      snap_bus_response <= 1'b0;
      if (snap_bus_request) begin
        logic        write_now;
        logic [5:0]  address_now;
        logic [31:0] data_now;
        write_now   = snap_bus_write;
        address_now = snap_bus_address;
        data_now    = snap_bus_write_data;
        snap_last_address = address_now;
        repeat (address_now == 6'h30 ? 2500 : $urandom_range(0, 12)) @(posedge core_clk);
        if (write_now) begin
          snap_writes++;
          snap_word[address_now[5:2]] = data_now;
        end
        snap_bus_response  <= 1'b1;
        snap_bus_error     <= address_now == 6'h34;
        snap_bus_read_data <= address_now == 6'h30 ? 32'hDEAD_BEEF : write_now ? '0 : snap_word[address_now[5:2]];
      end
    end
  end

  // Counter reference
  // Each counter is modelled from the pulses the testbench drives, two core
  // cycles later, as the entry flop and the counter see them, and from the
  // clear the core registers take. A counter counting in the clear cycle
  // takes 1.
  localparam int FACE_EVENTS = 12;

  logic [FACE_EVENTS-1:0]            face_pulse_now [FACES];
  logic [FACE_EVENTS-1:0]            face_pulse_seen [FACES];
  logic [4:0]                        core_pulse_now, core_pulse_seen;
  logic [47:0]                       model_face [FACES][FACE_EVENTS];
  logic [31:0]                       model_core [5];

  for (genvar face = 0; face < FACES; face++) begin : g_pulse
    assign face_pulse_now[face] = {stat_protocol_error[face], stat_broken[face], stat_overflow_drop[face],
                              stat_filter_dropped[face], stat_record_received[face], stat_record_sent[face],
                              stat_credit_stall[face], stat_retrain[face], stat_retransmit[face],
                              stat_crc_error[face], stat_frame_received[face], stat_frame_sent[face]};
  end

  assign core_pulse_now = {stat_event_drop, stat_slot_error, stat_home_dropped, stat_uncorrectable,
                           stat_corrected};

  always @(posedge core_clk) begin
    for (int face = 0; face < FACES; face++)
      face_pulse_seen[face] <= face_pulse_now[face];
    core_pulse_seen <= core_pulse_now;
    for (int face = 0; face < FACES; face++)
      for (int event_index = 0; event_index < FACE_EVENTS; event_index++)
        if (core_rst)
          model_face[face][event_index] <= '0;
        else
          model_face[face][event_index] <= (core.clear_now ? 48'd0 : model_face[face][event_index])
                                           + 48'(face_pulse_seen[face][event_index]);
    for (int counter = 0; counter < 5; counter++)
      if (core_rst)
        model_core[counter] <= '0;
      else
        model_core[counter] <= (core.clear_now ? 32'd0 : model_core[counter]) + 32'(core_pulse_seen[counter]);
  end

  // offset of each modelled face event in the face's counter block
  function automatic logic [5:0] face_offset(input int event_index);
    case (event_index)
      0: return 6'h00;
      1: return 6'h04;
      2: return 6'h08;
      3: return 6'h0C;
      4: return 6'h10;
      5: return 6'h14;
      6: return 6'h18;
      7: return 6'h20;
      8: return 6'h28;
      9: return 6'h2C;
      10: return 6'h30;
      default: return 6'h34;
    endcase
  endfunction

  // Random pulses on every statistics input for some core cycles
  task automatic random_events(input int cycles, input int percent);
    repeat (cycles) begin
      @(negedge core_clk);
      for (int face = 0; face < FACES; face++) begin
        stat_frame_sent[face]      = $urandom_range(0, 99) < percent;
        stat_frame_received[face]  = $urandom_range(0, 99) < percent;
        stat_crc_error[face]       = $urandom_range(0, 99) < percent;
        stat_retransmit[face]      = $urandom_range(0, 99) < percent;
        stat_retrain[face]         = $urandom_range(0, 99) < percent;
        stat_credit_stall[face]    = $urandom_range(0, 99) < percent;
        stat_record_sent[face]     = $urandom_range(0, 99) < percent;
        stat_record_received[face] = $urandom_range(0, 99) < percent;
        stat_filter_dropped[face]  = $urandom_range(0, 99) < percent;
        stat_overflow_drop[face]   = $urandom_range(0, 99) < percent;
        stat_broken[face]          = $urandom_range(0, 99) < percent;
        stat_protocol_error[face]  = $urandom_range(0, 99) < percent;
      end
      stat_corrected     = $urandom_range(0, 99) < percent;
      stat_uncorrectable = $urandom_range(0, 99) < percent;
      stat_home_dropped  = $urandom_range(0, 99) < percent;
      stat_slot_error    = $urandom_range(0, 99) < percent;
      stat_event_drop    = $urandom_range(0, 99) < percent;
    end
    @(negedge core_clk);
    {stat_frame_sent, stat_frame_received, stat_crc_error, stat_retransmit, stat_retrain,
     stat_credit_stall, stat_record_sent, stat_record_received, stat_filter_dropped,
     stat_overflow_drop, stat_broken, stat_protocol_error} = '0;
    {stat_corrected, stat_uncorrectable, stat_home_dropped, stat_slot_error, stat_event_drop} = '0;
  endtask

  // Read every counter and compare it with the model, once the events stop
  task automatic compare_counters(input string when);
    logic [31:0] word, high;
    logic        error;
    int          mismatches = 0;
    repeat (4) @(posedge core_clk);
    for (int face = 0; face < FACES; face++)
      for (int event_index = 0; event_index < FACE_EVENTS; event_index++) begin
        read(16'h1000 + 16'(face * 'h40) + 16'(face_offset(event_index)), word, error);
        if (event_index == 6 || event_index == 7) begin
          read(16'h1000 + 16'(face * 'h40) + 16'(face_offset(event_index)) + 16'h4, high, error);
          if ({high[15:0], word} != model_face[face][event_index] || high[31:16] != '0) mismatches++;
        end else if (word != model_face[face][event_index][31:0] || error) begin
          mismatches++;
        end
      end
    for (int counter = 0; counter < 5; counter++) begin
      read(16'h0110 + 16'(counter * 4), word, error);
      if (word != model_core[counter] || error) mismatches++;
    end
    check(mismatches == 0, $sformatf("every counter matches the model %s (%0d mismatches)", when, mismatches));
  endtask

  // Step log reference
  // Each report is kept as {halo count, step, latency, status, face counts}.
  localparam int REPORT_W = 16 + STEP_W + 20 + TRAILER_STATUS_W + FACES * 16;

  logic [REPORT_W-1:0] log_sent [64];
  int                  log_count = 0;

  task automatic send_log(input int count);
    logic [REPORT_W-1:0] report;
    repeat (count) begin
      report = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      log_sent[log_count] = report;
      log_count++;
      @(negedge core_clk);
      log_valid = 1'b1;
      {log_halo_count, log_step, log_latency, log_status, log_face_count} = report;
      @(negedge core_clk);
      log_valid = 1'b0;
      repeat ($urandom_range(0, 3)) @(negedge core_clk);
    end
  endtask

  function automatic logic [31:0] log_word(input logic [REPORT_W-1:0] report, input int word,
                                           input int serial);
    case (word)
      0: return report[REPORT_W-1 -: 32];
      1: return report[FACES*16 +: 32];
      2: return 32'(report[FACES*16 + 32 +: 10]);
      3: return 32'(report[FACES*16 + TRAILER_STATUS_W +: 20]);
      4: return report[31:0];
      5: return report[63:32];
      6: return report[95:64];
      default: return {1'b1, 15'd0, 16'(serial)};
    endcase
  endfunction

  // Core reset, held for some core cycles
  task automatic reset_core(input int cycles);
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_rst = 1'b0;
  endtask

  logic [15:0] bad_address [9] = '{16'h004C, 16'h007C, 16'h00E4, 16'h00EC, 16'h0400, 16'h0FFC,
                                   16'h2000, 16'hFFFC, 16'h0002};
  logic [15:0] bad_core [6]    = '{16'h0124, 16'h01FC, 16'h1180, 16'h1FFC, 16'h0202, 16'h1001};
  logic [31:0] word, high, low;
  logic        error;
  int          writes_before, mismatches, slowest;
  logic        rgmii_held = 1'b0;

  initial begin
    $display("tb_registers: reset");
    repeat (4) @(negedge ctrl_clk);
    check(reset_hold[HOLD_RGMII] && other_reset_hold[0][HOLD_RGMII],
          "the RGMII domains are held before the node number is captured");
    ctrl_rst = 1'b0;
    @(negedge ctrl_clk);
    check(reset_hold == '0 && other_reset_hold[0] == '0 && other_reset_hold[1] == '0,
          "the RGMII hold ends with the capture, one cycle after the reset");
    check(node_number == 11'd1234 && node_ip == 32'h0A42_05D2, "node 1,234 captured, node_ip 10.66.5.210");
    node_strap = ~11'd5;
    repeat (3) @(negedge core_clk);
    core_rst = 1'b0;
    repeat (8) @(negedge ctrl_clk);

    // Control registers
    $display("tb_registers: control registers");
    read(16'h0000, word, error);
    check(word == 32'h4841_4C4F && !error && last_latency == 1, "identity reads HALO in one cycle");
    read(16'h0004, word, error);
    check(word == 32'hC0DE_0042 && !error, "build reads BUILD_ID");
    write(16'h0004, 32'h0, error);
    check(error, "a write to build fails");
    read(16'h0008, word, error);
    check(word == 32'(HALO_WIDTH_DEFAULT), "width_next reset value");
    read(16'h0014, word, error);
    check(word == 32'd123_456 && !error, "width_active reads the supervisor's value");
    read(16'h0018, word, error);
    check(word == 32'(WATCHDOG_US_DEFAULT), "watchdog_time reset value");
    read(16'h0024, word, error);
    check(word == 32'h3F && link_enable_setting == 6'h3F, "link_enable resets to 0x3F");
    read(16'h002C, word, error);
    check(word == 32'h0000_0A0B, $sformatf("clock_status %h", word));
    read(16'h0030, word, error);
    check(word == 32'h0001_002A, $sformatf("step_status %h", word));
    read(16'h0034, word, error);
    check(word == 32'h0000_0313, $sformatf("link_status %h", word));
    read(16'h0038, word, error);
    check(word == 32'd9, "timeouts");
    read(16'h00F0, word, error);
    check(word == 32'h0000_0242 && !error, "node_mac_high");
    read(16'h00F4, word, error);
    check(word == 32'h4841_04D2 && !error, $sformatf("node_mac_low %h for node 1,234", word));
    check(other_read_data[0] == 32'h4841_0000 && other_read_data[1] == 32'h4841_07FF,
          $sformatf("node_mac_low %h for node 0, %h for node 2,047", other_read_data[0], other_read_data[1]));
    read(16'h00F8, word, error);
    check(word == 32'h0A42_05D2 && node_ip == 32'h0A42_05D2, "node_ip resets to 10.66.5.210");
    check(other_read_data[0] == 32'h0A42_0100 && other_node_ip[0] == 32'h0A42_0100,
          "node_ip of node 0 resets to 10.66.1.0");
    check(other_read_data[1] == 32'h0A42_08FF && other_node_ip[1] == 32'h0A42_08FF,
          "node_ip of node 2,047 resets to 10.66.8.255");
    read(16'h00FC, word, error);
    check(word == 32'd1234 && !error, $sformatf("node_number reads %0d, straps changed after the capture", word));
    check(other_read_data[0] == 32'd0 && other_read_data[1] == 32'd2047 && other_node_number[1] == 11'd2047,
          "node_number reads 0 and 2,047 on the other blocks");
    write(16'h00FC, 32'd7, error);
    check(error, "a write to node_number fails");
    read(16'h00FC, word, error);
    check(word == 32'd1234, "node_number keeps its value after the write");
    write(16'h00F8, 32'h0A42_0063, error);
    check(!error && node_ip == 32'h0A42_0063, "node_ip write");
    mismatches = 0;
    for (int i = 0; i < 9; i++) begin
      read(bad_address[i], word, error);
      if (!error || word != '0) mismatches++;
    end
    check(mismatches == 0, "unlisted ctrl and unmapped addresses fail");
    write(16'h0040, 32'h1, error);
    check(!error && phy_reset_request, "phy_control holds the PHY in reset");
    write(16'h0040, 32'h0, error);
    check(!phy_reset_request, "phy_control releases the PHY");

    // Link retrain pulses
    write(16'h0028, 32'h21, error);
    read(16'h0028, word, error);
    check(word == '0 && !error, "link_retrain reads zero");
    check(retrain_cycles == 1 && retrain_seen == 6'h21, "a link_retrain write gives one pulse");
    write(16'h0024, 32'h0C, error);
    check(link_enable_setting == 6'h0C, "link_enable write");

    // The hardware clear of width_armed alone, and a host write that sets it
    // in the same cycle, which wins
    write(16'h0010, 32'h1, error);
    @(negedge ctrl_clk);
    width_applied = 1'b1;
    @(negedge ctrl_clk);
    width_applied = 1'b0;
    check(!width_armed, "width_applied clears width_armed");
    fork
      write(16'h0010, 32'h1, error);
      begin
        @(negedge ctrl_clk);
        width_applied = 1'b1;
        @(negedge ctrl_clk);
        width_applied = 1'b0;
      end
    join
    check(width_armed, "a host write setting width_armed wins over the hardware clear in its cycle");
    write(16'h0010, 32'h0, error);

    // MDIO
    $display("tb_registers: MDIO");
    write(16'h0044, {3'd0, 1'b0, 2'd0, 5'd3, 5'd9, 16'hBEEF}, error);
    check(!error, "MDIO write command accepted");
    read(16'h0048, word, error);
    check(word[31], "mdio_status busy right after the command");
    write(16'h0044, {3'd0, 1'b1, 2'd0, 5'd3, 5'd2, 16'h0}, error);
    check(error, "an MDIO command while busy fails");
    repeat (50) @(negedge ctrl_clk);
    check(mdio_writes == 1 && mdio_last_write == 16'hBEEF, "one MDIO write with its data");
    write(16'h0044, {3'd0, 1'b1, 2'd0, 5'd3, 5'd2, 16'h0}, error);
    repeat (50) @(negedge ctrl_clk);
    read(16'h0048, word, error);
    check(word == {16'h0, 5'd3, 5'd2, 6'h2A}, $sformatf("MDIO read data %h", word));

    // Host counters
    $display("tb_registers: host counters");
    for (int counter = 0; counter < 9; counter++) begin
      repeat (counter + 1) begin
        @(negedge ctrl_clk);
        {host_stat_request_resent, host_stat_request_executed, host_stat_arp_reply, host_stat_ip_error,
         host_stat_fifo_drop, host_stat_long, host_stat_runt, host_stat_bad_fcs,
         host_stat_frame_received} = 9'(1 << counter);
      end
      @(negedge ctrl_clk);
      {host_stat_request_resent, host_stat_request_executed, host_stat_arp_reply, host_stat_ip_error,
       host_stat_fifo_drop, host_stat_long, host_stat_runt, host_stat_bad_fcs,
       host_stat_frame_received} = '0;
    end
    repeat (3) @(negedge ctrl_clk);
    mismatches = 0;
    for (int counter = 0; counter < 9; counter++) begin
      read(16'h00C0 + 16'(counter * 4), word, error);
      if (word != 32'(counter + 1) || error) mismatches++;
    end
    check(mismatches == 0, "each host counter counts its own pulse");

    // Core registers
    $display("tb_registers: core registers through the bridge");
    read(16'h0100, word, error);
    check(word == 32'h1 && !error, $sformatf("core_status through the bridge in %0d cycles", last_latency));
    slowest = 0;
    for (int i = 0; i < 16; i++) begin
      read(16'h1000 + 16'(i * 4), word, error);
      if (last_latency > slowest) slowest = last_latency;
    end
    check(slowest <= 12, $sformatf("counter reads through the bridge in at most %0d cycles", slowest));
    @(negedge core_clk);
    step_begin = 1'b1;
    step_width = 24'd700_001;
    @(negedge core_clk);
    step_begin = 1'b0;
    read(16'h0108, word, error);
    check(word == 32'd700_001 && !error, "width_in_use follows the step begin");
    read(16'h1000 + 16'h38 + 16'h40 * 4, word, error);
    check(word == 32'h1 && !error, "face 4 status shows link up only");
    read(16'h1000 + 16'h38 + 16'h40 * 5, word, error);
    check(word == 32'h4, "face 5 status shows the filter dropping");
    read(16'h1000 + 16'h3C, word, error);
    check(word == 32'h0 && !error, "reserved face word reads zero");
    mismatches = 0;
    for (int i = 0; i < 6; i++) begin
      read(bad_core[i], word, error);
      if (!error) mismatches++;
    end
    check(mismatches == 0, "unlisted core addresses fail");
    write(16'h0110, 32'h0, error);
    check(error, "a write to a core counter fails");

    // Counters under random events
    $display("tb_registers: counters");
    random_events(1000, 30);
    compare_counters("after random events");

    // Clear while counting: a counter counting in the clear cycle takes 1
    fork
      random_events(600, 100);
      begin
        repeat (100) @(negedge ctrl_clk);
        write(16'h003C, 32'h1, error);
      end
    join
    check(!error, "counter_clear through the bridge");
    compare_counters("after a clear while every input counts");
    read(16'h00C0, word, error);
    check(word == 32'd0, "counter_clear clears the host counters");

    // Reads of a counter that counts every cycle never go back, which they
    // would if a read met the scanner halfway through the same counter
    @(negedge core_clk);
    stat_credit_stall[1] = 1'b1;
    low        = '0;
    mismatches = 0;
    repeat (20) @(negedge ctrl_clk);
    repeat (400) begin
      read(16'h1000 + 16'h40 + 16'h14, word, error);
      if (word <= low || error) mismatches++;
      low = word;
    end
    check(mismatches == 0, $sformatf("400 reads of a counting counter rise every time (%0d did not)",
                                     mismatches));
    @(negedge core_clk);
    stat_credit_stall[1] = 1'b0;
    compare_counters("after reads while counting");

    // 64-bit latch: the high word read returns what the low word read latched
    $display("tb_registers: 48-bit counters");
    // Preset face 2's records sent near 2^32 in the counter RAM, at a time
    // when the scanner is not working on that counter
    do @(negedge core_clk);
    while ({core.scan_group, core.scan_event} == 7'h26 || (core.op1_valid && core.op1_slot == 7'h26)
           || (core.op2_valid && core.op2_slot == 7'h26) || core.pending[2][6] != '0);
    core.counter_memory[7'h26] = 48'h0000_FFFF_FFF0;
    core.stale[7'h26]          = 1'b0;
    model_face[2][6]           = 48'h0000_FFFF_FFF0;
    read(16'h1000 + 16'h80 + 16'h18, low, error);
    repeat (40) begin
      @(negedge core_clk);
      stat_record_sent[2] = 1'b1;
    end
    @(negedge core_clk);
    stat_record_sent[2] = 1'b0;
    repeat (200) @(negedge core_clk);
    read(16'h1000 + 16'h80 + 16'h1C, high, error);
    check(low == 32'hFFFF_FFF0 && high == 32'h0,
          $sformatf("high word is the latched 0 although the count passed 2^32 ({%h, %h})", high, low));
    read(16'h1000 + 16'h80 + 16'h18, low, error);
    read(16'h1000 + 16'h80 + 16'h1C, high, error);
    check({high[15:0], low} == 48'h0001_0000_0018, $sformatf("the next pair reads 0x1_0000_0018 ({%h, %h})", high, low));

    // Step log
    $display("tb_registers: step log");
    read(16'h021C, word, error);
    check(word == 32'h0 && !error, "an empty entry reads not valid");
    send_log(21);
    read(16'h010C, word, error);
    check(word == 32'd21, "step_log_head counts 21 entries");
    mismatches = 0;
    for (int entry = 0; entry < 16; entry++) begin
      int serial;
      serial = entry < 5 ? entry + 16 : entry;
      for (int word_index = 0; word_index < 8; word_index++) begin
        read(16'h0200 + 16'(entry * 'h20 + word_index * 4), word, error);
        if (error || word != log_word(log_sent[serial], word_index, serial)) begin
          mismatches++;
          $display("tb_registers: entry %0d word %0d read %h, expected %h", entry, word_index, word,
                   log_word(log_sent[serial], word_index, serial));
        end
      end
    end
    check(mismatches == 0, "the ring holds the last 16 reports after a wrap");
    write(16'h0200, 32'h0, error);
    check(error, "a write to the step log fails");

    // Snapshot registers
    $display("tb_registers: snapshot registers");
    write(16'h0084, 32'h1234_5678, error);
    check(!error && snap_last_address == 6'h04 && snap_word[1] == 32'h1234_5678, "snapshot write forwarded");
    read(16'h0084, word, error);
    check(word == 32'h1234_5678 && !error, "snapshot read forwarded");
    read(16'h00BC, word, error);
    check(word == 32'h5A00_000F && !error && snap_last_address == 6'h3C, "last snapshot address forwarded");
    write(16'h00B4, 32'h1, error);
    check(error, "a snapshot error is passed back");

    // A late answer is ignored, and the next request gets its own
    $display("tb_registers: late answer");
    read(16'h00B0, word, error);
    check(error && word == '0, "a snapshot answer later than the bridge waits fails");
    check(last_latency == 1026, $sformatf("timeout after %0d ctrl cycles", last_latency));
    read(16'h0108, word, error);
    check(word == 32'd700_001 && !error, $sformatf("the next request gets its own answer (%h)", word));

    // Core held in reset
    // Three requests fail while core is in reset. One more request first
    // when needed leaves the bridge's request toggle high at the release,
    // so that a core side that took the toggle's reset value as seen
    // would run the last request.
    $display("tb_registers: core held in reset");
    if (bridge.request_toggle)
      read(16'h0100, word, error);
    @(negedge core_clk);
    core_rst = 1'b1;
    read(16'h0100, word, error);
    check(error && last_latency == 1026,
          $sformatf("a read while core is in reset fails after %0d ctrl cycles", last_latency));
    write(16'h003C, 32'h1, error);
    check(error, "counter_clear answers with an error while core is in reset");
    writes_before = snap_writes;
    write(16'h0088, 32'hFEED_0001, error);
    check(error, "a snapshot write while core is in reset fails");
    repeat (20) @(negedge core_clk);
    core_rst = 1'b0;
    repeat (200) @(negedge core_clk);
    check(snap_writes == writes_before && snap_word[2] != 32'hFEED_0001, "the failed write is not done after the reset");
    read(16'h0100, word, error);
    check(word == 32'h1 && !error, "core answers again after its reset");
    read(16'h021C, word, error);
    check(word[31] == 1'b0, "a core reset empties the step log");
    compare_counters("after a core reset");

    // Step log after a core reset
    send_log(3);
    read(16'h020C, word, error);
    check(word == log_word(log_sent[21], 3, 0), "the step log restarts at entry 0 after a core reset");

    // A reset of ctrl alone keeps the node number and never holds the RGMII domains
    $display("tb_registers: ctrl reset keeps the node number");
    @(negedge ctrl_clk);
    ctrl_rst = 1'b1;
    repeat (4) begin
      @(negedge ctrl_clk);
      if (reset_hold[HOLD_RGMII]) rgmii_held = 1'b1;
    end
    ctrl_rst = 1'b0;
    repeat (3) begin
      @(negedge ctrl_clk);
      if (reset_hold[HOLD_RGMII]) rgmii_held = 1'b1;
    end
    check(!rgmii_held, "the RGMII domains are not held by a reset of ctrl alone");
    read(16'h00FC, word, error);
    check(word == 32'd1234 && node_number == 11'd1234, "node_number is kept through the ctrl reset");
    read(16'h00F8, word, error);
    check(word == 32'h0A42_05D2, "node_ip returns to 10.66.5.210 after the ctrl reset");

    if (errors == 0) begin
      $display("tb_registers: PASSED (%0d checks)", checks);
      $finish;
    end else begin
      $display("tb_registers: FAILED with %0d errors in %0d checks", errors, checks);
      $fatal(1, "tb_registers failed");
    end
  end

  initial begin
    #1_000_000_000;
    $display("tb_registers: FAILED, time limit");
    $fatal(1, "time limit");
  end

endmodule
