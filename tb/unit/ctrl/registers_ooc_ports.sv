// Register units with registered ports for timing

// register block and bridge, ctrl and core
module register_path_ooc_ports
  import halo_pkg::*;
  import ctrl_pkg::*;
(
  input  logic                ctrl_clk,
  input  logic                ctrl_rst,
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                bus_request,
  input  logic                bus_write,
  input  logic [15:0]         bus_address,
  input  logic [31:0]         bus_write_data,
  output logic                bus_response,
  output logic [31:0]         bus_read_data,
  output logic                bus_error,
  output logic                core_bus_request,
  output logic                core_bus_write,
  output logic [15:0]         core_bus_address,
  output logic [31:0]         core_bus_write_data,
  input  logic                core_bus_response,
  input  logic [31:0]         core_bus_read_data,
  input  logic                core_bus_error,
  output logic [COORD_W-1:0]  width_next,
  output logic [STEP_W-1:0]   width_step,
  output logic                width_armed,
  output logic [15:0]         watchdog_time,
  output logic [STARVE_W-1:0] starve_limit,
  output logic [HOLDS-1:0]    reset_hold,
  output logic [FACES-1:0]    link_enable_setting,
  output logic [FACES-1:0]    link_retrain_request,
  input  logic                width_applied,
  input  logic [COORD_W-1:0]  width_active,
  input  logic                core_lock,
  input  logic                reference_present_l,
  input  logic                reference_present_r,
  input  logic                link_clocks_up_l,
  input  logic                link_clocks_up_r,
  input  logic [STEP_W-1:0]   open_step,
  input  logic                trailer_pending,
  input  logic [15:0]         timeout_count,
  input  logic [FACES-1:0]    cable_present_n,
  input  logic [10:0]         node_strap,
  input  logic [FACES-1:0]    link_up,
  input  logic [FACES-1:0]    peer_ready,
  output logic                all_links_up,
  input  logic [8:0]          host_stat,
  output logic                mdio_start,
  output logic                mdio_read,
  output logic [4:0]          mdio_phy,
  output logic [4:0]          mdio_register,
  output logic [15:0]         mdio_write_data,
  input  logic                mdio_busy,
  input  logic [15:0]         mdio_read_data,
  output logic                phy_reset_request,
  output logic [31:0]         node_ip,
  output logic [10:0]         node_number
);

  // ctrl inputs
  logic                bus_request_q, bus_write_q, width_applied_q, core_lock_q, trailer_pending_q;
  logic [15:0]         bus_address_q, timeout_count_q, mdio_read_data_q;
  logic [31:0]         bus_write_data_q;
  logic [COORD_W-1:0]  width_active_q;
  logic                reference_present_l_q, reference_present_r_q, link_clocks_up_l_q, link_clocks_up_r_q;
  logic [STEP_W-1:0]   open_step_q;
  logic [8:0]          host_stat_q;
  logic                mdio_busy_q;

  always_ff @(posedge ctrl_clk) begin
    bus_request_q         <= bus_request;
    bus_write_q           <= bus_write;
    bus_address_q         <= bus_address;
    bus_write_data_q      <= bus_write_data;
    width_applied_q       <= width_applied;
    width_active_q        <= width_active;
    core_lock_q           <= core_lock;
    reference_present_l_q <= reference_present_l;
    reference_present_r_q <= reference_present_r;
    link_clocks_up_l_q    <= link_clocks_up_l;
    link_clocks_up_r_q    <= link_clocks_up_r;
    open_step_q           <= open_step;
    trailer_pending_q     <= trailer_pending;
    timeout_count_q       <= timeout_count;
    host_stat_q           <= host_stat;
    mdio_busy_q           <= mdio_busy;
    mdio_read_data_q      <= mdio_read_data;
  end

  // ctrl outputs
  logic                bus_response_d, bus_error_d, width_armed_d, all_links_up_d;
  logic [31:0]         bus_read_data_d, node_ip_d;
  logic [COORD_W-1:0]  width_next_d;
  logic [STEP_W-1:0]   width_step_d;
  logic [15:0]         watchdog_time_d, mdio_write_data_d;
  logic [STARVE_W-1:0] starve_limit_d;
  logic [HOLDS-1:0]    reset_hold_d;
  logic [FACES-1:0]    link_enable_setting_d, link_retrain_request_d;
  logic                mdio_start_d, mdio_read_d, phy_reset_request_d;
  logic [4:0]          mdio_phy_d, mdio_register_d;
  logic [10:0]         node_number_d;

  always_ff @(posedge ctrl_clk) begin
    bus_response         <= bus_response_d;
    bus_read_data        <= bus_read_data_d;
    bus_error            <= bus_error_d;
    width_next           <= width_next_d;
    width_step           <= width_step_d;
    width_armed          <= width_armed_d;
    watchdog_time        <= watchdog_time_d;
    starve_limit         <= starve_limit_d;
    reset_hold           <= reset_hold_d;
    link_enable_setting  <= link_enable_setting_d;
    link_retrain_request <= link_retrain_request_d;
    all_links_up         <= all_links_up_d;
    mdio_start           <= mdio_start_d;
    mdio_read            <= mdio_read_d;
    mdio_phy             <= mdio_phy_d;
    mdio_register        <= mdio_register_d;
    mdio_write_data      <= mdio_write_data_d;
    phy_reset_request    <= phy_reset_request_d;
    node_ip              <= node_ip_d;
    node_number          <= node_number_d;
  end

  // core side
  logic        core_bus_response_q, core_bus_error_q;
  logic [31:0] core_bus_read_data_q;
  logic        core_bus_request_d, core_bus_write_d;
  logic [15:0] core_bus_address_d;
  logic [31:0] core_bus_write_data_d;

  always_ff @(posedge core_clk) begin
    core_bus_response_q  <= core_bus_response;
    core_bus_read_data_q <= core_bus_read_data;
    core_bus_error_q     <= core_bus_error;
    core_bus_request     <= core_bus_request_d;
    core_bus_write       <= core_bus_write_d;
    core_bus_address     <= core_bus_address_d;
    core_bus_write_data  <= core_bus_write_data_d;
  end

  logic        bridge_request, bridge_write, bridge_response, bridge_error;
  logic [15:0] bridge_address;
  logic [31:0] bridge_write_data, bridge_read_data;

  register_block #(.BUILD_ID(32'h1234_5678)) registers (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .bus_request(bus_request_q), .bus_write(bus_write_q), .bus_address(bus_address_q),
    .bus_write_data(bus_write_data_q), .bus_response(bus_response_d), .bus_read_data(bus_read_data_d),
    .bus_error(bus_error_d),
    .bridge_request, .bridge_write, .bridge_address, .bridge_write_data,
    .bridge_response, .bridge_read_data, .bridge_error,
    .width_next(width_next_d), .width_step(width_step_d), .width_armed(width_armed_d),
    .watchdog_time(watchdog_time_d), .starve_limit(starve_limit_d), .reset_hold(reset_hold_d),
    .link_enable_setting(link_enable_setting_d), .link_retrain_request(link_retrain_request_d),
    .width_applied(width_applied_q), .width_active(width_active_q),
    .core_lock(core_lock_q), .reference_present_l(reference_present_l_q),
    .reference_present_r(reference_present_r_q), .link_clocks_up_l(link_clocks_up_l_q),
    .link_clocks_up_r(link_clocks_up_r_q), .open_step(open_step_q), .trailer_pending(trailer_pending_q),
    .timeout_count(timeout_count_q),
    .cable_present_n, .node_strap, .link_up, .peer_ready, .all_links_up(all_links_up_d),
    .host_stat_frame_received(host_stat_q[0]), .host_stat_bad_fcs(host_stat_q[1]),
    .host_stat_runt(host_stat_q[2]), .host_stat_long(host_stat_q[3]),
    .host_stat_fifo_drop(host_stat_q[4]), .host_stat_ip_error(host_stat_q[5]),
    .host_stat_arp_reply(host_stat_q[6]), .host_stat_request_executed(host_stat_q[7]),
    .host_stat_request_resent(host_stat_q[8]),
    .mdio_start(mdio_start_d), .mdio_read(mdio_read_d), .mdio_phy(mdio_phy_d),
    .mdio_register(mdio_register_d), .mdio_write_data(mdio_write_data_d),
    .mdio_busy(mdio_busy_q), .mdio_read_data(mdio_read_data_q),
    .phy_reset_request(phy_reset_request_d), .node_ip(node_ip_d), .node_number(node_number_d)
  );

  register_bridge bridge (
    .ctrl_clk, .ctrl_rst,
    .bus_request(bridge_request), .bus_write(bridge_write), .bus_address(bridge_address),
    .bus_write_data(bridge_write_data), .bus_response(bridge_response),
    .bus_read_data(bridge_read_data), .bus_error(bridge_error),
    .core_clk, .core_rst,
    .core_bus_request(core_bus_request_d), .core_bus_write(core_bus_write_d),
    .core_bus_address(core_bus_address_d), .core_bus_write_data(core_bus_write_data_d),
    .core_bus_response(core_bus_response_q), .core_bus_read_data(core_bus_read_data_q),
    .core_bus_error(core_bus_error_q)
  );

endmodule

// core registers
module core_registers_ooc_ports
  import halo_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         core_bus_request,
  input  logic                         core_bus_write,
  input  logic [15:0]                  core_bus_address,
  input  logic [31:0]                  core_bus_write_data,
  output logic                         core_bus_response,
  output logic [31:0]                  core_bus_read_data,
  output logic                         core_bus_error,
  output logic                         snap_bus_request,
  output logic                         snap_bus_write,
  output logic [5:0]                   snap_bus_address,
  output logic [31:0]                  snap_bus_write_data,
  input  logic                         snap_bus_response,
  input  logic [31:0]                  snap_bus_read_data,
  input  logic                         snap_bus_error,
  input  logic [12*FACES-1:0]          face_stat,
  input  logic [4:0]                   core_stat,
  input  logic [FACES-1:0]             link_up,
  input  logic [FACES-1:0]             peer_ready,
  input  logic [FACES-1:0]             dropping,
  input  logic                         aligned,
  input  logic                         step_begin,
  input  logic [COORD_W-1:0]           step_width,
  input  logic                         log_valid,
  input  logic [STEP_W-1:0]            log_step,
  input  logic [TRAILER_STATUS_W-1:0]  log_status,
  input  logic [FACES-1:0][15:0]       log_face_count,
  input  logic [15:0]                  log_halo_count,
  input  logic [19:0]                  log_latency
);

  // The event pulses and the status levels are registered inside the unit.
  logic                         core_bus_request_q, core_bus_write_q, snap_bus_response_q, snap_bus_error_q;
  logic [15:0]                  core_bus_address_q;
  logic [31:0]                  core_bus_write_data_q, snap_bus_read_data_q;
  logic                         step_begin_q, log_valid_q;
  logic [COORD_W-1:0]           step_width_q;
  logic [STEP_W-1:0]            log_step_q;
  logic [TRAILER_STATUS_W-1:0]  log_status_q;
  logic [FACES-1:0][15:0]       log_face_count_q;
  logic [15:0]                  log_halo_count_q;
  logic [19:0]                  log_latency_q;
  logic                         core_bus_response_d, core_bus_error_d, snap_bus_request_d, snap_bus_write_d;
  logic [31:0]                  core_bus_read_data_d, snap_bus_write_data_d;
  logic [5:0]                   snap_bus_address_d;

  always_ff @(posedge clk) begin
    core_bus_request_q    <= core_bus_request;
    core_bus_write_q      <= core_bus_write;
    core_bus_address_q    <= core_bus_address;
    core_bus_write_data_q <= core_bus_write_data;
    snap_bus_response_q   <= snap_bus_response;
    snap_bus_read_data_q  <= snap_bus_read_data;
    snap_bus_error_q      <= snap_bus_error;
    step_begin_q          <= step_begin;
    step_width_q          <= step_width;
    log_valid_q           <= log_valid;
    log_step_q            <= log_step;
    log_status_q          <= log_status;
    log_face_count_q      <= log_face_count;
    log_halo_count_q      <= log_halo_count;
    log_latency_q         <= log_latency;
    core_bus_response     <= core_bus_response_d;
    core_bus_read_data    <= core_bus_read_data_d;
    core_bus_error        <= core_bus_error_d;
    snap_bus_request      <= snap_bus_request_d;
    snap_bus_write        <= snap_bus_write_d;
    snap_bus_address      <= snap_bus_address_d;
    snap_bus_write_data   <= snap_bus_write_data_d;
  end

  core_registers registers (
    .clk, .rst,
    .core_bus_request(core_bus_request_q), .core_bus_write(core_bus_write_q),
    .core_bus_address(core_bus_address_q), .core_bus_write_data(core_bus_write_data_q),
    .core_bus_response(core_bus_response_d), .core_bus_read_data(core_bus_read_data_d),
    .core_bus_error(core_bus_error_d),
    .snap_bus_request(snap_bus_request_d), .snap_bus_write(snap_bus_write_d),
    .snap_bus_address(snap_bus_address_d), .snap_bus_write_data(snap_bus_write_data_d),
    .snap_bus_response(snap_bus_response_q), .snap_bus_read_data(snap_bus_read_data_q),
    .snap_bus_error(snap_bus_error_q),
    .stat_frame_sent(face_stat[0 +: FACES]), .stat_frame_received(face_stat[FACES +: FACES]),
    .stat_crc_error(face_stat[2*FACES +: FACES]), .stat_retransmit(face_stat[3*FACES +: FACES]),
    .stat_retrain(face_stat[4*FACES +: FACES]), .stat_credit_stall(face_stat[5*FACES +: FACES]),
    .stat_record_sent(face_stat[6*FACES +: FACES]), .stat_record_received(face_stat[7*FACES +: FACES]),
    .stat_filter_dropped(face_stat[8*FACES +: FACES]), .stat_overflow_drop(face_stat[9*FACES +: FACES]),
    .stat_broken(face_stat[10*FACES +: FACES]), .stat_protocol_error(face_stat[11*FACES +: FACES]),
    .stat_corrected(core_stat[0]), .stat_uncorrectable(core_stat[1]), .stat_home_dropped(core_stat[2]),
    .stat_slot_error(core_stat[3]), .stat_event_drop(core_stat[4]),
    .link_up, .peer_ready, .dropping, .aligned,
    .step_begin(step_begin_q), .step_width(step_width_q),
    .log_valid(log_valid_q), .log_step(log_step_q), .log_status(log_status_q),
    .log_face_count(log_face_count_q), .log_halo_count(log_halo_count_q), .log_latency(log_latency_q)
  );

endmodule
