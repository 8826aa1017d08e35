// Snapshot source port stage

module snapshot_port_slice
  import halo_pkg::*;
#(
  parameter int ADDRESS_W = 10,
  parameter int DEPTH     = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  // engine side
  input  logic                 read_push,
  input  logic                 read_bank,
  input  logic [ADDRESS_W-1:0] read_address,
  input  logic                 lookup_push,
  input  logic                 lookup_walk,
  input  logic                 lookup_bank,
  input  logic [ADDRESS_W-1:0] lookup_address,
  output logic                 data_valid,
  output record_t              data_record,
  output logic                 answer_valid,
  output logic                 answer_some,
  output logic [ADDRESS_W-1:0] answer_pointer,
  output logic [ADDRESS_W:0]   answer_count,
  output logic [1:0]           answer_complete,
  output logic [STEP_W-1:0]    bank_step [2],
  output logic [ADDRESS_W:0]   bank_fill [2],
  output logic [1:0]           bank_closed,
  output logic [1:0]           bank_opened,

  // source side
  output logic                 port_read_valid,
  output logic                 port_read_bank,
  output logic [ADDRESS_W-1:0] port_read_address,
  input  logic                 port_read_ready,
  input  logic                 port_data_valid,
  input  record_t              port_data_record,
  output logic                 port_lookup_request,
  output logic                 port_lookup_walk,
  output logic                 port_lookup_bank,
  output logic [ADDRESS_W-1:0] port_lookup_address,
  input  logic                 port_lookup_ready,
  input  logic                 port_answer_valid,
  input  logic [ADDRESS_W-1:0] port_answer_pointer,
  input  logic [ADDRESS_W:0]   port_answer_count,
  input  logic [1:0]           port_answer_complete,
  input  logic [STEP_W-1:0]    port_bank_step [2],
  input  logic [ADDRESS_W:0]   port_bank_fill [2],
  input  logic [1:0]           port_bank_closed,
  input  logic [1:0]           port_bank_opened
);

  localparam int ENTRY_W   = ADDRESS_W + 1;
  localparam int POINTER_W = $clog2(DEPTH);

  // Read request queue
  // The engine never waits for a read to be taken. It keeps at most DEPTH
  // reads unanswered, so the queue cannot overflow.
  logic [ENTRY_W-1:0]   entries [DEPTH];
  logic [POINTER_W-1:0] head, tail;
  logic [POINTER_W:0]   count;
  logic                 out_free, pop;

  assign out_free = !port_read_valid || port_read_ready;
  assign pop      = out_free && count != '0;

  always_ff @(posedge clk)
    if (read_push) entries[tail] <= {read_bank, read_address};

  always_ff @(posedge clk)
    if (rst) begin
      head            <= '0;
      tail            <= '0;
      count           <= '0;
      port_read_valid <= 1'b0;
    end else begin
      if (read_push) tail <= tail + POINTER_W'(1);
      if (pop)       head <= head + POINTER_W'(1);
      count <= count + (POINTER_W+1)'(read_push) - (POINTER_W+1)'(pop);
      if (out_free)
        port_read_valid <= count != '0;
    end

  always_ff @(posedge clk)
    if (out_free)
      {port_read_bank, port_read_address} <= entries[head];

  // Check the queue bound in simulation
  // synthesis translate_off
  always_ff @(posedge clk)
    if (!rst && read_push && !pop && count == (POINTER_W+1)'(DEPTH))
      $error("snapshot_port_slice: read queue overflow");
  // synthesis translate_on

  // Lookup request
  // Only one lookup is ever outstanding, so one register holds it.
  always_ff @(posedge clk)
    if (rst)
      port_lookup_request <= 1'b0;
    else if (lookup_push)
      port_lookup_request <= 1'b1;
    else if (port_lookup_ready)
      port_lookup_request <= 1'b0;

  always_ff @(posedge clk)
    if (lookup_push)
      {port_lookup_walk, port_lookup_bank, port_lookup_address} <= {lookup_walk, lookup_bank, lookup_address};

  // Answers and bank state, two registers each
  // Every signal from the source passes the same two registers, so a
  // bank_opened pulse keeps its place against the answers around it.
  logic                 far_data_valid, far_answer_valid;
  record_t              far_data_record;
  logic [ADDRESS_W-1:0] far_answer_pointer;
  logic [ADDRESS_W:0]   far_answer_count;
  logic [1:0]           far_answer_complete, far_bank_closed, far_bank_opened;
  logic [STEP_W-1:0]    far_bank_step [2];
  logic [ADDRESS_W:0]   far_bank_fill [2];

  always_ff @(posedge clk)
    if (rst) begin
      far_data_valid      <= 1'b0;
      far_answer_valid    <= 1'b0;
      far_answer_complete <= '0;
      far_bank_opened     <= '0;
      data_valid          <= 1'b0;
      answer_valid        <= 1'b0;
      answer_some         <= 1'b0;
      answer_complete     <= '0;
      bank_opened         <= '0;
    end else begin
      far_data_valid      <= port_data_valid;
      far_answer_valid    <= port_answer_valid;
      far_answer_complete <= port_answer_complete;
      far_bank_opened     <= port_bank_opened;
      data_valid          <= far_data_valid;
      answer_valid        <= far_answer_valid;
      answer_some         <= far_answer_valid && far_answer_count != '0;
      answer_complete     <= far_answer_complete;
      bank_opened         <= far_bank_opened;
    end

  always_ff @(posedge clk) begin
    far_data_record    <= port_data_record;
    far_answer_pointer <= port_answer_pointer;
    far_answer_count   <= port_answer_count;
    far_bank_closed    <= port_bank_closed;
    data_record        <= far_data_record;
    answer_pointer     <= far_answer_pointer;
    answer_count       <= far_answer_count;
    bank_closed        <= far_bank_closed;
    for (int bank = 0; bank < 2; bank++) begin
      far_bank_step[bank] <= port_bank_step[bank];
      far_bank_fill[bank] <= port_bank_fill[bank];
      bank_step[bank]     <= far_bank_step[bank];
      bank_fill[bank]     <= far_bank_fill[bank];
    end
  end

endmodule
