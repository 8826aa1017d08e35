// Snapshot unit with registered ports for timing

module snapshot_unit_ooc_ports
  import halo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    tx_clk,
  input  logic                    tx_rst,
  input  logic                    snap_bus_request,
  input  logic                    snap_bus_write,
  input  logic [5:0]              snap_bus_address,
  input  logic [31:0]             snap_bus_write_data,
  output logic                    snap_bus_response,
  output logic [31:0]             snap_bus_read_data,
  output logic                    snap_bus_error,
  input  logic                    trailer_sent,
  input  logic [STEP_W-1:0]       trailer_step,
  input  logic                    step_begin,
  input  logic [STEP_W-1:0]       step_number,
  output logic                    home_read_valid,
  output logic                    home_read_bank,
  output logic [10:0]             home_read_address,
  input  logic                    home_read_ready,
  input  logic                    home_data_valid,
  input  record_t                 home_data_record,
  input  logic [STEP_W-1:0]       home_bank_step [2],
  input  logic [11:0]             home_bank_fill [2],
  input  logic [1:0]              home_bank_closed,
  input  logic [1:0]              home_bank_opened,
  output logic                    home_cell_request,
  output logic                    home_cell_walk,
  output logic                    home_cell_bank,
  output logic [10:0]             home_cell_address,
  input  logic                    home_cell_ready,
  input  logic                    home_cell_valid,
  input  logic [10:0]             home_cell_pointer,
  input  logic [11:0]             home_cell_count,
  output logic [FACES-1:0]        rx_read_valid,
  output logic [FACES-1:0]        rx_read_bank,
  output logic [9:0]              rx_read_address [FACES],
  input  logic [FACES-1:0]        rx_read_ready,
  input  logic [FACES-1:0]        rx_data_valid,
  input  record_t                 rx_data_record [FACES],
  input  logic [STEP_W-1:0]       rx_bank_step [FACES][2],
  input  logic [10:0]             rx_bank_fill [FACES][2],
  input  logic [1:0]              rx_bank_closed [FACES],
  input  logic [1:0]              rx_bank_opened [FACES],
  output logic [FACES-1:0]        rx_bin_request,
  output logic [FACES-1:0]        rx_bin_walk,
  output logic [FACES-1:0]        rx_bin_bank,
  output logic [9:0]              rx_bin_address [FACES],
  input  logic [FACES-1:0]        rx_bin_valid,
  input  logic [9:0]              rx_bin_pointer [FACES],
  input  logic [10:0]             rx_bin_count [FACES],
  input  logic [1:0]              rx_bin_complete [FACES],
  output logic                    snap_valid,
  output record_t                 snap_record,
  input  logic                    snap_ready
);

  logic                    snap_bus_request_q;
  logic                    snap_bus_write_q;
  logic [5:0]              snap_bus_address_q;
  logic [31:0]             snap_bus_write_data_q;
  logic                    snap_bus_response_d;
  logic [31:0]             snap_bus_read_data_d;
  logic                    snap_bus_error_d;
  logic                    trailer_sent_q;
  logic [STEP_W-1:0]       trailer_step_q;
  logic                    step_begin_q;
  logic [STEP_W-1:0]       step_number_q;
  logic                    home_read_valid_d;
  logic                    home_read_bank_d;
  logic [10:0]             home_read_address_d;
  logic                    home_read_ready_q;
  logic                    home_data_valid_q;
  record_t                 home_data_record_q;
  logic [STEP_W-1:0]       home_bank_step_q [2];
  logic [11:0]             home_bank_fill_q [2];
  logic [1:0]              home_bank_closed_q;
  logic [1:0]              home_bank_opened_q;
  logic                    home_cell_request_d;
  logic                    home_cell_walk_d;
  logic                    home_cell_bank_d;
  logic [10:0]             home_cell_address_d;
  logic                    home_cell_ready_q;
  logic                    home_cell_valid_q;
  logic [10:0]             home_cell_pointer_q;
  logic [11:0]             home_cell_count_q;
  logic [FACES-1:0]        rx_read_valid_d;
  logic [FACES-1:0]        rx_read_bank_d;
  logic [9:0]              rx_read_address_d [FACES];
  logic [FACES-1:0]        rx_read_ready_q;
  logic [FACES-1:0]        rx_data_valid_q;
  record_t                 rx_data_record_q [FACES];
  logic [STEP_W-1:0]       rx_bank_step_q [FACES][2];
  logic [10:0]             rx_bank_fill_q [FACES][2];
  logic [1:0]              rx_bank_closed_q [FACES];
  logic [1:0]              rx_bank_opened_q [FACES];
  logic [FACES-1:0]        rx_bin_request_d;
  logic [FACES-1:0]        rx_bin_walk_d;
  logic [FACES-1:0]        rx_bin_bank_d;
  logic [9:0]              rx_bin_address_d [FACES];
  logic [FACES-1:0]        rx_bin_valid_q;
  logic [9:0]              rx_bin_pointer_q [FACES];
  logic [10:0]             rx_bin_count_q [FACES];
  logic [1:0]              rx_bin_complete_q [FACES];
  logic                    snap_valid_d;
  record_t                 snap_record_d;
  logic                    snap_ready_q;

  // register every port so that the paths to and from them are timed
  always_ff @(posedge clk) begin
    snap_bus_request_q <= snap_bus_request;
    snap_bus_write_q <= snap_bus_write;
    snap_bus_address_q <= snap_bus_address;
    snap_bus_write_data_q <= snap_bus_write_data;
    snap_bus_response <= snap_bus_response_d;
    snap_bus_read_data <= snap_bus_read_data_d;
    snap_bus_error <= snap_bus_error_d;
    trailer_sent_q <= trailer_sent;
    trailer_step_q <= trailer_step;
    step_begin_q <= step_begin;
    step_number_q <= step_number;
    home_read_valid <= home_read_valid_d;
    home_read_bank <= home_read_bank_d;
    home_read_address <= home_read_address_d;
    home_read_ready_q <= home_read_ready;
    home_data_valid_q <= home_data_valid;
    home_data_record_q <= home_data_record;
    home_bank_step_q <= home_bank_step;
    home_bank_fill_q <= home_bank_fill;
    home_bank_closed_q <= home_bank_closed;
    home_bank_opened_q <= home_bank_opened;
    home_cell_request <= home_cell_request_d;
    home_cell_walk <= home_cell_walk_d;
    home_cell_bank <= home_cell_bank_d;
    home_cell_address <= home_cell_address_d;
    home_cell_ready_q <= home_cell_ready;
    home_cell_valid_q <= home_cell_valid;
    home_cell_pointer_q <= home_cell_pointer;
    home_cell_count_q <= home_cell_count;
    rx_read_valid <= rx_read_valid_d;
    rx_read_bank <= rx_read_bank_d;
    rx_read_address <= rx_read_address_d;
    rx_read_ready_q <= rx_read_ready;
    rx_data_valid_q <= rx_data_valid;
    rx_data_record_q <= rx_data_record;
    rx_bank_step_q <= rx_bank_step;
    rx_bank_fill_q <= rx_bank_fill;
    rx_bank_closed_q <= rx_bank_closed;
    rx_bank_opened_q <= rx_bank_opened;
    rx_bin_request <= rx_bin_request_d;
    rx_bin_walk <= rx_bin_walk_d;
    rx_bin_bank <= rx_bin_bank_d;
    rx_bin_address <= rx_bin_address_d;
    rx_bin_valid_q <= rx_bin_valid;
    rx_bin_pointer_q <= rx_bin_pointer;
    rx_bin_count_q <= rx_bin_count;
    rx_bin_complete_q <= rx_bin_complete;
  end

  always_ff @(posedge tx_clk) begin
    snap_valid <= snap_valid_d;
    snap_record <= snap_record_d;
    snap_ready_q <= snap_ready;
  end

  snapshot_unit unit (
    .clk,
    .rst,
    .tx_clk,
    .tx_rst,
    .snap_bus_request(snap_bus_request_q),
    .snap_bus_write(snap_bus_write_q),
    .snap_bus_address(snap_bus_address_q),
    .snap_bus_write_data(snap_bus_write_data_q),
    .snap_bus_response(snap_bus_response_d),
    .snap_bus_read_data(snap_bus_read_data_d),
    .snap_bus_error(snap_bus_error_d),
    .trailer_sent(trailer_sent_q),
    .trailer_step(trailer_step_q),
    .step_begin(step_begin_q),
    .step_number(step_number_q),
    .home_read_valid(home_read_valid_d),
    .home_read_bank(home_read_bank_d),
    .home_read_address(home_read_address_d),
    .home_read_ready(home_read_ready_q),
    .home_data_valid(home_data_valid_q),
    .home_data_record(home_data_record_q),
    .home_bank_step(home_bank_step_q),
    .home_bank_fill(home_bank_fill_q),
    .home_bank_closed(home_bank_closed_q),
    .home_bank_opened(home_bank_opened_q),
    .home_cell_request(home_cell_request_d),
    .home_cell_walk(home_cell_walk_d),
    .home_cell_bank(home_cell_bank_d),
    .home_cell_address(home_cell_address_d),
    .home_cell_ready(home_cell_ready_q),
    .home_cell_valid(home_cell_valid_q),
    .home_cell_pointer(home_cell_pointer_q),
    .home_cell_count(home_cell_count_q),
    .rx_read_valid(rx_read_valid_d),
    .rx_read_bank(rx_read_bank_d),
    .rx_read_address(rx_read_address_d),
    .rx_read_ready(rx_read_ready_q),
    .rx_data_valid(rx_data_valid_q),
    .rx_data_record(rx_data_record_q),
    .rx_bank_step(rx_bank_step_q),
    .rx_bank_fill(rx_bank_fill_q),
    .rx_bank_closed(rx_bank_closed_q),
    .rx_bank_opened(rx_bank_opened_q),
    .rx_bin_request(rx_bin_request_d),
    .rx_bin_walk(rx_bin_walk_d),
    .rx_bin_bank(rx_bin_bank_d),
    .rx_bin_address(rx_bin_address_d),
    .rx_bin_valid(rx_bin_valid_q),
    .rx_bin_pointer(rx_bin_pointer_q),
    .rx_bin_count(rx_bin_count_q),
    .rx_bin_complete(rx_bin_complete_q),
    .snap_valid(snap_valid_d),
    .snap_record(snap_record_d),
    .snap_ready(snap_ready_q)
  );

endmodule
