// Receive buffer with registered ports for timing

module receive_buffer_ooc_ports
  import halo_pkg::*;
#(
  parameter int FACE    = 0,
  parameter int READERS = 5,
  parameter bit BINS    = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               link_valid,
  input  record_t            link_record,
  output logic               link_ready,
  input  logic               link_up,
  input  logic               step_open,
  input  logic [STEP_W-1:0]  step_open_number,
  input  logic               timeout,
  input  logic [STEP_W-1:0]  timeout_step,
  output logic [READERS-1:0] read_valid,
  output record_t            read_record [READERS],
  input  logic [READERS-1:0] read_ready,
  output logic               stat_overflow_drop,
  output logic               stat_broken,
  output logic               stat_protocol_error,
  output logic [STEP_W-1:0]  bank_step [2],
  output logic [10:0]        bank_fill [2],
  output logic [1:0]         bank_closed,
  output logic [1:0]         bank_opened,
  input  logic               snap_read_valid,
  input  logic               snap_read_bank,
  input  logic [9:0]         snap_read_address,
  output logic               snap_read_ready,
  output logic               snap_data_valid,
  output record_t            snap_data_record,
  input  logic               bin_request,
  input  logic               bin_walk,
  input  logic               bin_bank,
  input  logic [9:0]         bin_address,
  output logic               bin_valid,
  output logic [9:0]         bin_pointer,
  output logic [10:0]        bin_count,
  output logic [1:0]         bin_complete
);

  logic               link_valid_q, link_up_q, step_open_q, timeout_q, link_ready_d;
  record_t            link_record_q;
  logic [STEP_W-1:0]  step_open_number_q, timeout_step_q;
  logic [READERS-1:0] read_valid_d, read_ready_q;
  record_t            read_record_d [READERS];
  logic               overflow_d, broken_d, protocol_d;
  logic [STEP_W-1:0]  bank_step_d [2];
  logic [10:0]        bank_fill_d [2];
  logic [1:0]         bank_closed_d, bank_opened_d;
  logic               snap_read_valid_q, snap_read_bank_q, snap_read_ready_d, snap_data_valid_d;
  logic [9:0]         snap_read_address_q;
  record_t            snap_data_record_d;
  logic               bin_request_q, bin_walk_q, bin_bank_q, bin_valid_d;
  logic [9:0]         bin_address_q, bin_pointer_d;
  logic [10:0]        bin_count_d;
  logic [1:0]         bin_complete_d;

  // Register every port so that the paths to and from them are timed. With
  // BINS low the bin outputs are left unused, so synthesis removes the bins.
  always_ff @(posedge clk) begin
    link_valid_q        <= link_valid;
    link_record_q       <= link_record;
    link_up_q           <= link_up;
    step_open_q         <= step_open;
    step_open_number_q  <= step_open_number;
    timeout_q           <= timeout;
    timeout_step_q      <= timeout_step;
    read_ready_q        <= read_ready;
    link_ready          <= link_ready_d;
    read_valid          <= read_valid_d;
    read_record         <= read_record_d;
    stat_overflow_drop  <= overflow_d;
    stat_broken         <= broken_d;
    stat_protocol_error <= protocol_d;
    bank_step           <= bank_step_d;
    bank_fill           <= bank_fill_d;
    bank_closed         <= bank_closed_d;
    bank_opened         <= bank_opened_d;
    snap_read_valid_q   <= snap_read_valid;
    snap_read_bank_q    <= snap_read_bank;
    snap_read_address_q <= snap_read_address;
    snap_read_ready     <= snap_read_ready_d;
    snap_data_valid     <= snap_data_valid_d;
    snap_data_record    <= snap_data_record_d;
    bin_request_q       <= bin_request;
    bin_walk_q          <= bin_walk;
    bin_bank_q          <= bin_bank;
    bin_address_q       <= bin_address;
    bin_valid           <= bin_valid_d && BINS;
    bin_pointer         <= BINS ? bin_pointer_d : '0;
    bin_count           <= BINS ? bin_count_d : '0;
    bin_complete        <= BINS ? bin_complete_d : '0;
  end

  receive_buffer #(.FACE(FACE), .READERS(READERS)) buffer (
    .clk, .rst,
    .link_valid(link_valid_q), .link_record(link_record_q), .link_ready(link_ready_d),
    .link_up(link_up_q), .step_open(step_open_q), .step_open_number(step_open_number_q),
    .timeout(timeout_q), .timeout_step(timeout_step_q),
    .read_valid(read_valid_d), .read_record(read_record_d), .read_ready(read_ready_q),
    .stat_overflow_drop(overflow_d), .stat_broken(broken_d), .stat_protocol_error(protocol_d),
    .bank_step(bank_step_d), .bank_fill(bank_fill_d), .bank_closed(bank_closed_d),
    .bank_opened(bank_opened_d),
    .snap_read_valid(snap_read_valid_q), .snap_read_bank(snap_read_bank_q),
    .snap_read_address(snap_read_address_q), .snap_read_ready(snap_read_ready_d),
    .snap_data_valid(snap_data_valid_d), .snap_data_record(snap_data_record_d),
    .bin_request(bin_request_q), .bin_walk(bin_walk_q), .bin_bank(bin_bank_q),
    .bin_address(bin_address_q), .bin_valid(bin_valid_d), .bin_pointer(bin_pointer_d),
    .bin_count(bin_count_d), .bin_complete(bin_complete_d)
  );

endmodule
