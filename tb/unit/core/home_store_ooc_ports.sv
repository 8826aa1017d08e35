// Home store with registered ports for timing

module home_store_ooc_ports
  import halo_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  record_t             in_record,
  input  logic                bus_aligned,
  input  logic [COORD_W-1:0]  width_next,
  input  logic [STEP_W-1:0]   width_step,
  input  logic                width_step_armed,
  output logic                bcast_valid,
  output record_t             bcast_record,
  input  logic [FACES-1:0]    bcast_ready,
  output logic                step_begin,
  output logic                step_end,
  output logic [STEP_W-1:0]   step_number,
  output logic [COORD_W-1:0]  step_width,
  output logic [STATUS_W-1:0] home_status,
  output logic                stat_corrected,
  output logic                stat_uncorrectable,
  output logic                stat_home_dropped,
  input  logic                snap_read_valid,
  input  logic                snap_read_bank,
  input  logic [10:0]         snap_read_address,
  output logic                snap_read_ready,
  output logic                snap_data_valid,
  output record_t             snap_data_record,
  output logic [STEP_W-1:0]   bank_step [2],
  output logic [11:0]         bank_fill [2],
  output logic [1:0]          bank_closed,
  output logic [1:0]          bank_opened,
  input  logic                cell_request,
  input  logic                cell_walk,
  input  logic                cell_bank,
  input  logic [10:0]         cell_address,
  output logic                cell_ready,
  output logic                cell_valid,
  output logic [10:0]         cell_pointer,
  output logic [11:0]         cell_count
);

  logic                in_valid_q, bus_aligned_q, width_step_armed_q;
  record_t             in_record_q, bcast_record_d;
  logic [COORD_W-1:0]  width_next_q, step_width_d;
  logic [STEP_W-1:0]   width_step_q, step_number_d;
  logic [FACES-1:0]    bcast_ready_q;
  logic                bcast_valid_d, step_begin_d, step_end_d;
  logic [STATUS_W-1:0] home_status_d;
  logic                corrected_d, uncorrectable_d, dropped_d;
  logic                snap_read_valid_q, snap_read_bank_q;
  logic [10:0]         snap_read_address_q;
  logic                snap_read_ready_d, snap_data_valid_d;
  record_t             snap_data_record_d;
  logic [STEP_W-1:0]   bank_step_d [2];
  logic [11:0]         bank_fill_d [2];
  logic [1:0]          bank_closed_d, bank_opened_d;
  logic                cell_request_q, cell_walk_q, cell_bank_q;
  logic [10:0]         cell_address_q;
  logic                cell_ready_d, cell_valid_d;
  logic [10:0]         cell_pointer_d;
  logic [11:0]         cell_count_d;

  // register every port so that the paths to and from them are timed
  always_ff @(posedge clk) begin
    in_valid_q          <= in_valid;
    in_record_q         <= in_record;
    bus_aligned_q       <= bus_aligned;
    width_next_q        <= width_next;
    width_step_q        <= width_step;
    width_step_armed_q  <= width_step_armed;
    bcast_ready_q       <= bcast_ready;
    bcast_valid         <= bcast_valid_d;
    bcast_record        <= bcast_record_d;
    step_begin          <= step_begin_d;
    step_end            <= step_end_d;
    step_number         <= step_number_d;
    step_width          <= step_width_d;
    home_status         <= home_status_d;
    stat_corrected      <= corrected_d;
    stat_uncorrectable  <= uncorrectable_d;
    stat_home_dropped   <= dropped_d;
    snap_read_valid_q   <= snap_read_valid;
    snap_read_bank_q    <= snap_read_bank;
    snap_read_address_q <= snap_read_address;
    snap_read_ready     <= snap_read_ready_d;
    snap_data_valid     <= snap_data_valid_d;
    snap_data_record    <= snap_data_record_d;
    bank_step           <= bank_step_d;
    bank_fill           <= bank_fill_d;
    bank_closed         <= bank_closed_d;
    bank_opened         <= bank_opened_d;
    cell_request_q      <= cell_request;
    cell_walk_q         <= cell_walk;
    cell_bank_q         <= cell_bank;
    cell_address_q      <= cell_address;
    cell_ready          <= cell_ready_d;
    cell_valid          <= cell_valid_d;
    cell_pointer        <= cell_pointer_d;
    cell_count          <= cell_count_d;
  end

  home_store store (
    .clk, .rst,
    .in_valid(in_valid_q), .in_record(in_record_q), .bus_aligned(bus_aligned_q),
    .width_next(width_next_q), .width_step(width_step_q), .width_step_armed(width_step_armed_q),
    .bcast_valid(bcast_valid_d), .bcast_record(bcast_record_d), .bcast_ready(bcast_ready_q),
    .step_begin(step_begin_d), .step_end(step_end_d), .step_number(step_number_d),
    .step_width(step_width_d), .home_status(home_status_d),
    .stat_corrected(corrected_d), .stat_uncorrectable(uncorrectable_d),
    .stat_home_dropped(dropped_d),
    .snap_read_valid(snap_read_valid_q), .snap_read_bank(snap_read_bank_q),
    .snap_read_address(snap_read_address_q), .snap_read_ready(snap_read_ready_d),
    .snap_data_valid(snap_data_valid_d), .snap_data_record(snap_data_record_d),
    .bank_step(bank_step_d), .bank_fill(bank_fill_d), .bank_closed(bank_closed_d),
    .bank_opened(bank_opened_d),
    .cell_request(cell_request_q), .cell_walk(cell_walk_q), .cell_bank(cell_bank_q),
    .cell_address(cell_address_q), .cell_ready(cell_ready_d), .cell_valid(cell_valid_d),
    .cell_pointer(cell_pointer_d), .cell_count(cell_count_d)
  );

endmodule
