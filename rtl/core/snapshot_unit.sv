// Snapshot unit

module snapshot_unit
  import halo_pkg::*;
(
  // Both resets also reach the buffer's reset synchronizers as asynchronous
  // assertions, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     tx_clk,
  input  logic                     tx_rst,
  /* verilator lint_on SYNCASYNCNET */

  // register port
  input  logic                     snap_bus_request,
  input  logic                     snap_bus_write,
  input  logic [5:0]               snap_bus_address,
  input  logic [31:0]              snap_bus_write_data,
  output logic                     snap_bus_response,
  output logic [31:0]              snap_bus_read_data,
  output logic                     snap_bus_error,

  // step events
  input  logic                     trailer_sent,
  input  logic [STEP_W-1:0]        trailer_step,
  input  logic                     step_begin,
  input  logic [STEP_W-1:0]        step_number,

  // home store
  output logic                     home_read_valid,
  output logic                     home_read_bank,
  output logic [10:0]              home_read_address,
  input  logic                     home_read_ready,
  input  logic                     home_data_valid,
  input  record_t                  home_data_record,
  input  logic [STEP_W-1:0]        home_bank_step [2],
  input  logic [11:0]              home_bank_fill [2],
  input  logic [1:0]               home_bank_closed,
  input  logic [1:0]               home_bank_opened,
  output logic                     home_cell_request,
  output logic                     home_cell_walk,
  output logic                     home_cell_bank,
  output logic [10:0]              home_cell_address,
  input  logic                     home_cell_ready,
  input  logic                     home_cell_valid,
  input  logic [10:0]              home_cell_pointer,
  input  logic [11:0]              home_cell_count,

  // receive buffers, one port a face
  output logic [FACES-1:0]         rx_read_valid,
  output logic [FACES-1:0]         rx_read_bank,
  output logic [9:0]               rx_read_address [FACES],
  input  logic [FACES-1:0]         rx_read_ready,
  input  logic [FACES-1:0]         rx_data_valid,
  input  record_t                  rx_data_record [FACES],
  input  logic [STEP_W-1:0]        rx_bank_step [FACES][2],
  input  logic [10:0]              rx_bank_fill [FACES][2],
  input  logic [1:0]               rx_bank_closed [FACES],
  input  logic [1:0]               rx_bank_opened [FACES],
  output logic [FACES-1:0]         rx_bin_request,
  output logic [FACES-1:0]         rx_bin_walk,
  output logic [FACES-1:0]         rx_bin_bank,
  output logic [9:0]               rx_bin_address [FACES],
  input  logic [FACES-1:0]         rx_bin_valid,
  input  logic [9:0]               rx_bin_pointer [FACES],
  input  logic [10:0]              rx_bin_count [FACES],
  input  logic [1:0]               rx_bin_complete [FACES],

  // snapshot stream, rgmii_tx domain
  output logic                     snap_valid,
  output record_t                  snap_record,
  input  logic                     snap_ready
);

  localparam int QUEUE    = 8;
  localparam int SOURCES  = FACES + 1;
  localparam int HOME     = FACES;

  // snapshot kinds
  localparam logic [2:0] SNAP_HOME       = 3'd0;
  localparam logic [2:0] SNAP_FACE       = 3'd1;
  localparam logic [2:0] SNAP_HALO       = 3'd2;
  localparam logic [2:0] SNAP_HOME_CELLS = 3'd3;
  localparam logic [2:0] SNAP_HALO_CELLS = 3'd4;

  // outcomes
  localparam logic [1:0] OUTCOME_COMPLETE = 2'd0;
  localparam logic [1:0] OUTCOME_REOPENED = 2'd1;
  localparam logic [1:0] OUTCOME_ABORTED  = 2'd2;
  localparam logic [1:0] OUTCOME_NO_STEP  = 2'd3;

  // register word addresses
  localparam logic [3:0] REG_CONTROL = 4'h0;
  localparam logic [3:0] REG_LOW     = 4'h1;
  localparam logic [3:0] REG_HIGH    = 4'h2;
  localparam logic [3:0] REG_STATUS  = 4'h3;
  localparam logic [3:0] REG_COUNT   = 4'h4;
  localparam logic [3:0] REG_CLOSED  = 4'h5;
  localparam logic [3:0] REG_ABORT   = 4'h6;
  localparam logic [3:0] REG_BEGUN   = 4'h7;

  typedef enum logic [3:0] {
    IDLE,
    WAIT_STEP,
    SEND_BEGIN,
    PICK,
    LOAD,
    CHOOSE,
    LINEAR,
    CELL_LOOKUP,
    CELL_ANSWER,
    CELL_ATOM,
    CELL_WALK,
    DRAIN,
    SEND_END,
    DELIVER
  } phase_t;

  phase_t              phase;
  logic                busy;

  assign busy = phase != IDLE;

  // Step events
  // Register the events where they enter, so that no path runs from the
  // output port or the home store into the engine.
  logic                trailer_seen, begin_seen;
  logic [STEP_W-1:0]   trailer_seen_step, begin_seen_step;
  logic                closed_valid, begun_valid;
  logic [STEP_W-1:0]   closed_step, begun_step;

  always_ff @(posedge clk) begin
    trailer_seen      <= trailer_sent && !rst;
    begin_seen        <= step_begin && !rst;
    trailer_seen_step <= trailer_step;
    begin_seen_step   <= step_number;
  end

  always_ff @(posedge clk)
    if (rst) begin
      closed_valid <= 1'b0;
      begun_valid  <= 1'b0;
      closed_step  <= '0;
      begun_step   <= '0;
    end else begin
      if (trailer_seen) begin
        closed_valid <= 1'b1;
        closed_step  <= trailer_seen_step;
      end
      if (begin_seen) begin
        begun_valid <= 1'b1;
        begun_step  <= begin_seen_step;
      end
    end

  // Register port
  // The request is registered where it enters, so that it keeps its cycle
  // against the registered step events and no path runs from the core
  // registers into the engine. A response comes two cycles after the request.
  logic                bus_request, bus_write;
  logic [5:0]          bus_address;
  logic [31:0]         bus_write_data;

  always_ff @(posedge clk) begin
    bus_request    <= snap_bus_request && !rst;
    bus_write      <= snap_bus_write;
    bus_address    <= snap_bus_address;
    bus_write_data <= snap_bus_write_data;
  end

  // Registers
  logic [2:0]          control_kind;
  logic [2:0]          control_face;
  logic                control_next;
  logic [11:0]         range_low, range_high;
  logic [1:0]          last_outcome;
  logic                ended;
  logic [COUNT_W-1:0]  atoms;
  logic [STEP_W-1:0]   step;
  logic                start;
  logic                abort;
  logic [3:0]          word;
  logic                bad_control;

  assign word        = bus_address[5:2];
  assign bad_control = bus_write_data[2:0] > SNAP_HALO_CELLS
                       || (bus_write_data[2:0] == SNAP_FACE && bus_write_data[6:4] >= 3'(FACES));
  assign start       = bus_request && bus_write && word == REG_CONTROL && !busy && !bad_control;
  assign abort       = bus_request && bus_write && word == REG_ABORT && bus_write_data[0];

  always_ff @(posedge clk) begin
    snap_bus_response  <= bus_request && !rst;
    snap_bus_read_data <= '0;
    snap_bus_error     <= 1'b0;
    if (rst) begin
      control_kind <= '0;
      control_face <= '0;
      control_next <= 1'b0;
      range_low    <= '0;
      range_high   <= '0;
    end else if (bus_request) begin
      case (word)
        REG_CONTROL:
          if (bus_write) begin
            if (busy || bad_control)
              snap_bus_error <= 1'b1;
            else begin
              control_kind <= bus_write_data[2:0];
              control_face <= bus_write_data[6:4];
              control_next <= bus_write_data[8];
            end
          end else
            snap_bus_read_data <= 32'({control_next, 1'b0, control_face, 1'b0, control_kind});
        REG_LOW:
          if (bus_write) range_low <= bus_write_data[11:0];
          else snap_bus_read_data <= 32'(range_low);
        REG_HIGH:
          if (bus_write) range_high <= bus_write_data[11:0];
          else snap_bus_read_data <= 32'(range_high);
        REG_STATUS:
          if (bus_write) snap_bus_error <= 1'b1;
          else snap_bus_read_data <= {step, 11'd0, ended, last_outcome, phase == WAIT_STEP, busy};
        REG_COUNT:
          if (bus_write) snap_bus_error <= 1'b1;
          else snap_bus_read_data <= 32'(atoms);
        REG_CLOSED:
          if (bus_write) snap_bus_error <= 1'b1;
          else snap_bus_read_data <= 32'({closed_valid, closed_step});
        REG_ABORT:
          if (!bus_write) snap_bus_read_data <= '0;
        REG_BEGUN:
          if (bus_write) snap_bus_error <= 1'b1;
          else snap_bus_read_data <= 32'({begun_valid, begun_step});
        default: snap_bus_error <= 1'b1;
      endcase
    end
  end

  // Port stages
  // Every request and answer between the engine and a source passes two
  // registers, so the engine sees answers and bank state two cycles late.
  // Reads are pushed without a handshake and queued beside the source.
  logic                read_valid;
  logic [10:0]         read_address;
  logic                lookup_valid;
  logic                lookup_walk;
  logic [10:0]         lookup_address;
  logic                bank;
  logic [2:0]          source;

  logic [FACES-1:0]    face_data_valid, face_answer_valid, face_answer_some;
  record_t             face_data_record [FACES];
  logic [9:0]          face_answer_pointer [FACES];
  logic [10:0]         face_answer_count [FACES];
  logic [1:0]          face_complete [FACES];
  logic [STEP_W-1:0]   face_step [FACES][2];
  logic [10:0]         face_fill [FACES][2];
  logic [1:0]          face_closed [FACES];
  logic [1:0]          face_opened [FACES];

  for (genvar face = 0; face < FACES; face++) begin : g_face_port
    // Copy the bank state of each face by element, because Icarus refuses a
    // slice of an unpacked array on a port.
    logic [STEP_W-1:0] port_step [2];
    logic [10:0]       port_fill [2];
    logic [STEP_W-1:0] slice_step [2];
    logic [10:0]       slice_fill [2];

    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign port_step[b]       = rx_bank_step[face][b];
      assign port_fill[b]       = rx_bank_fill[face][b];
      assign face_step[face][b] = slice_step[b];
      assign face_fill[face][b] = slice_fill[b];
    end

    snapshot_port_slice #(.ADDRESS_W(10)) port (
      .clk, .rst,
      .read_push            (read_valid && source == 3'(face)),
      .read_bank            (bank),
      .read_address         (read_address[9:0]),
      .lookup_push          (lookup_valid && source == 3'(face)),
      .lookup_walk          (lookup_walk),
      .lookup_bank          (bank),
      .lookup_address       (lookup_address[9:0]),
      .data_valid           (face_data_valid[face]),
      .data_record          (face_data_record[face]),
      .answer_valid         (face_answer_valid[face]),
      .answer_some          (face_answer_some[face]),
      .answer_pointer       (face_answer_pointer[face]),
      .answer_count         (face_answer_count[face]),
      .answer_complete      (face_complete[face]),
      .bank_step            (slice_step),
      .bank_fill            (slice_fill),
      .bank_closed          (face_closed[face]),
      .bank_opened          (face_opened[face]),
      .port_read_valid      (rx_read_valid[face]),
      .port_read_bank       (rx_read_bank[face]),
      .port_read_address    (rx_read_address[face]),
      .port_read_ready      (rx_read_ready[face]),
      .port_data_valid      (rx_data_valid[face]),
      .port_data_record     (rx_data_record[face]),
      .port_lookup_request  (rx_bin_request[face]),
      .port_lookup_walk     (rx_bin_walk[face]),
      .port_lookup_bank     (rx_bin_bank[face]),
      .port_lookup_address  (rx_bin_address[face]),
      .port_lookup_ready    (1'b1),
      .port_answer_valid    (rx_bin_valid[face]),
      .port_answer_pointer  (rx_bin_pointer[face]),
      .port_answer_count    (rx_bin_count[face]),
      .port_answer_complete (rx_bin_complete[face]),
      .port_bank_step       (port_step),
      .port_bank_fill       (port_fill),
      .port_bank_closed     (rx_bank_closed[face]),
      .port_bank_opened     (rx_bank_opened[face])
    );
  end

  logic                home_port_data_valid, home_port_answer_valid, home_port_answer_some;
  record_t             home_port_data_record;
  logic [10:0]         home_port_answer_pointer;
  logic [11:0]         home_port_answer_count;
  logic [1:0]          home_port_complete;
  logic [STEP_W-1:0]   home_port_step [2];
  logic [11:0]         home_port_fill [2];
  logic [1:0]          home_port_closed, home_port_opened;

  snapshot_port_slice #(.ADDRESS_W(11)) home_port (
    .clk, .rst,
    .read_push            (read_valid && source == 3'(HOME)),
    .read_bank            (bank),
    .read_address         (read_address),
    .lookup_push          (lookup_valid && source == 3'(HOME)),
    .lookup_walk          (lookup_walk),
    .lookup_bank          (bank),
    .lookup_address       (lookup_address),
    .data_valid           (home_port_data_valid),
    .data_record          (home_port_data_record),
    .answer_valid         (home_port_answer_valid),
    .answer_some          (home_port_answer_some),
    .answer_pointer       (home_port_answer_pointer),
    .answer_count         (home_port_answer_count),
    .answer_complete      (home_port_complete),
    .bank_step            (home_port_step),
    .bank_fill            (home_port_fill),
    .bank_closed          (home_port_closed),
    .bank_opened          (home_port_opened),
    .port_read_valid      (home_read_valid),
    .port_read_bank       (home_read_bank),
    .port_read_address    (home_read_address),
    .port_read_ready      (home_read_ready),
    .port_data_valid      (home_data_valid),
    .port_data_record     (home_data_record),
    .port_lookup_request  (home_cell_request),
    .port_lookup_walk     (home_cell_walk),
    .port_lookup_bank     (home_cell_bank),
    .port_lookup_address  (home_cell_address),
    .port_lookup_ready    (home_cell_ready),
    .port_answer_valid    (home_cell_valid),
    .port_answer_pointer  (home_cell_pointer),
    .port_answer_count    (home_cell_count),
    .port_answer_complete (2'b00),
    .port_bank_step       (home_bank_step),
    .port_bank_fill       (home_bank_fill),
    .port_bank_closed     (home_bank_closed),
    .port_bank_opened     (home_bank_opened)
  );

  logic unused_home_complete;
  assign unused_home_complete = ^home_port_complete;

  // Source views, the home store as source 6
  logic [STEP_W-1:0]   source_step   [SOURCES];
  logic [11:0]         source_fill   [SOURCES];
  logic [SOURCES-1:0]  source_closed;
  logic [SOURCES-1:0]  source_opened;

  always_comb begin
    for (int f = 0; f < FACES; f++) begin
      source_step[f]   = face_step[f][bank];
      source_fill[f]   = 12'(face_fill[f][bank]);
      source_closed[f] = face_closed[f][bank];
      source_opened[f] = face_opened[f][bank];
    end
    source_step[HOME]   = home_port_step[bank];
    source_fill[HOME]   = home_port_fill[bank];
    source_closed[HOME] = home_port_closed[bank];
    source_opened[HOME] = home_port_opened[bank];
  end

  // Step distance, fill and close of every source
  // These are registered once more, so that the load multiplexes registers
  // only. They are then three cycles late, which is safe because the
  // bank_opened pulse, two cycles late, already stops a source that is
  // pending while it is loaded.
  logic [STEP_W-1:0]   source_gap   [SOURCES];
  logic [11:0]         source_count [SOURCES];
  logic [SOURCES-1:0]  source_empty;
  logic [SOURCES-1:0]  source_done;

  always_ff @(posedge clk)
    for (int s = 0; s < SOURCES; s++) begin
      source_gap[s]   <= source_step[s] - step;
      source_count[s] <= source_fill[s];
      source_empty[s] <= source_fill[s] == '0;
      source_done[s]  <= source_closed[s];
    end

  // Bins are used only once complete. They stay readable after the bank
  // frees, until it opens again.
  logic [1:0]          bins_ready [FACES];

  always_ff @(posedge clk)
    for (int f = 0; f < FACES; f++)
      if (rst)
        bins_ready[f] <= '0;
      else
        bins_ready[f] <= (bins_ready[f] | face_complete[f]) & ~face_opened[f];

  // Cell extent of each source along each axis, in cells of L/8 counted
  // from -L/2, so the home box holds cells 4 to 11
  function automatic logic [7:0] extent(input logic [2:0] origin, input int axis);
    int source_axis;
    source_axis = int'(origin) / 2;
    if (origin == 3'(HOME))
      return {4'd4, 4'd11};
    else if (axis == source_axis)
      return origin[0] ? {4'd12, 4'd15} : {4'd0, 4'd3};
    else if (axis < source_axis)
      return {4'd0, 4'd15};
    else
      return {4'd4, 4'd11};
  endfunction

  // Engine state
  logic [SOURCES-1:0]  pending;
  logic                filter;
  logic [1:0]          outcome;
  logic                stop;
  logic [11:0]         index;
  logic                index_end;
  logic [11:0]         fill;
  logic [3:0]          cell_low  [3];
  logic [3:0]          cell_high [3];
  // The walk cell is packed, in the index order of the unpacked arrays,
  // because Icarus refuses a whole unpacked copy, and a copy by element makes
  // read_slang infer a memory that maps to more LUTs and a slower clock.
  /* verilator lint_off ASCRANGE */
  logic [0:2][3:0]     walk_cell;
  /* verilator lint_on ASCRANGE */
  logic [3:0]          filter_low  [3];
  logic [3:0]          filter_high [3];
  logic [3:0]          extent_low [3];
  logic [3:0]          extent_high [3];
  logic [11:0]         work_low, work_high;
  logic [10:0]         pointer;
  logic [11:0]         remaining;
  logic                read_taken;
  logic                answer_valid;
  logic                answer_some;
  logic [10:0]         answer_pointer;
  logic [11:0]         answer_count;
  logic [3:0]          in_flight;
  logic [3:0]          queue_count;
  logic                credit;
  logic                control_push;
  record_t             control_record;
  logic                delivered;
  logic                tx_down;
  logic                tx_lost;
  logic                atom_push;

  // Answers of the current source
  // Only the current source has requests outstanding, because a source is
  // left only when its reads and lookup have all been answered, so at most
  // one port stage holds an answer in a cycle. Each answer is gated by its
  // own stage's valid flag and the gated answers are ORed, so the source
  // register, which sits with the engine, does not select among port stages
  // that lie across the die.
  assign read_taken   = read_valid;
  assign answer_valid = home_port_answer_valid || |face_answer_valid;
  assign answer_some  = home_port_answer_some || |face_answer_some;

  always_comb begin
    answer_pointer = home_port_answer_valid ? home_port_answer_pointer : '0;
    answer_count   = home_port_answer_valid ? home_port_answer_count : '0;
    for (int f = 0; f < FACES; f++)
      if (face_answer_valid[f]) begin
        answer_pointer = answer_pointer | 11'(face_answer_pointer[f]);
        answer_count   = answer_count | 12'(face_answer_count[f]);
      end
  end

  // Check in simulation that no two port stages answer in one cycle, and
  // that only the current source answers while a read or lookup is owed
  // synthesis translate_off
  always_ff @(posedge clk)
    if (!rst) begin
      if ($countones({home_port_answer_valid, face_answer_valid}) > 1)
        $error("snapshot_unit: two sources answer a lookup in one cycle");
      if ($countones({home_port_data_valid, face_data_valid}) > 1)
        $error("snapshot_unit: two sources answer a read in one cycle");
      if (in_flight != '0 && (source == 3'(HOME) ? |face_data_valid
                              : (home_port_data_valid || (face_data_valid & ~(FACES'(1) << source)) != '0)))
        $error("snapshot_unit: a source other than the current one answers a read");
    end
  // synthesis translate_on

  // Room for the request being made and every record still to come back
  assign credit = 5'(queue_count) + 5'(in_flight) + 5'(read_valid) < 5'(QUEUE);

  // Cell number of the walk position, laid out as the source numbers its cells
  // The number is registered, so a lookup waits one cycle after each move
  // of the walk (walk_moved) to keep the multiplexer off the address load.
  logic [10:0] cell_number;
  logic        walk_moved;

  always_ff @(posedge clk)
    if (source == 3'(HOME))
      cell_number <= 11'({walk_cell[0][2:0], walk_cell[1][2:0], walk_cell[2][2:0]});
    else
      case (source[2:1])
        2'd0:    cell_number <= 11'({walk_cell[0][1:0], walk_cell[1][2:0], walk_cell[2][2:0]});
        2'd1:    cell_number <= 11'({walk_cell[0][3:0], walk_cell[1][1:0], walk_cell[2][2:0]});
        default: cell_number <= 11'({walk_cell[0][3:0], walk_cell[1][3:0], walk_cell[2][1:0]});
      endcase

  // Next cell of the walk, z fastest
  logic             cell_last;
  /* verilator lint_off ASCRANGE */
  logic [0:2][3:0]  cell_step;
  /* verilator lint_on ASCRANGE */

  always_comb begin
    cell_step = walk_cell;
    cell_last = 1'b0;
    if (walk_cell[2] != cell_high[2])
      cell_step[2] = walk_cell[2] + 4'd1;
    else begin
      cell_step[2] = cell_low[2];
      if (walk_cell[1] != cell_high[1])
        cell_step[1] = walk_cell[1] + 4'd1;
      else begin
        cell_step[1] = cell_low[1];
        if (walk_cell[0] != cell_high[0])
          cell_step[0] = walk_cell[0] + 4'd1;
        else
          cell_last = 1'b1;
      end
    end
  end

  // Pick the next source to read, lowest number first. The choice is made
  // over three cycles (pick, load, choose), each from registers, to keep the
  // step compare and the range arithmetic off the source multiplexers.
  logic [2:0]          next_source;
  logic [STEP_W-1:0]   pick_gap;
  logic                pick_closed;
  logic                pick_bins;
  logic                pick_empty;
  logic                holds, ahead;
  logic                load_empty;
  logic [3:0]          load_low [3];
  logic [3:0]          load_high [3];

  always_comb begin
    next_source = '0;
    for (int s = SOURCES - 1; s >= 0; s--)
      if (pending[s]) next_source = 3'(s);
  end

  always_comb begin
    load_empty = 1'b0;
    for (int a = 0; a < 3; a++) begin
      logic [3:0] low, high, want_low, want_high;
      {low, high} = extent(source, a);
      want_low    = work_low[4*a +: 4];
      want_high   = work_high[4*a +: 4];
      if (want_low > high || want_high < low || want_low > want_high)
        load_empty = 1'b1;
      load_low[a]  = (want_low > low ? want_low : low) - low;
      load_high[a] = (want_high < high ? want_high : high) - low;
    end
  end

  assign holds = pick_gap == '0 && pick_closed;
  assign ahead = pick_gap != '0 && !pick_gap[STEP_W-1];

  // Engine
  // A reset of the rgmii_tx side ends the snapshot as an abort. Its records
  // are then discarded, and the end is not waited for.
  always_ff @(posedge clk) begin
    control_push <= 1'b0;
    walk_moved   <= 1'b0;
    if (rst) begin
      phase        <= IDLE;
      pending      <= '0;
      read_valid   <= 1'b0;
      lookup_valid <= 1'b0;
      stop         <= 1'b0;
      tx_lost      <= 1'b0;
      ended        <= 1'b0;
      last_outcome <= '0;
      atoms        <= '0;
      step         <= '0;
      bank         <= 1'b0;
    end else begin
      read_valid   <= 1'b0;
      lookup_valid <= 1'b0;
      if (tx_down && busy)
        tx_lost <= 1'b1;

      // end early on an abort or a reopened bank
      if (busy && phase != SEND_END && phase != DELIVER && phase != DRAIN) begin
        if (abort || tx_down) begin
          stop    <= 1'b1;
          outcome <= OUTCOME_ABORTED;
          pending <= '0;
          if (phase == WAIT_STEP) begin
            step  <= '0;
            phase <= SEND_BEGIN;
          end
        end else if (phase != WAIT_STEP && |(pending & source_opened)) begin
          stop    <= 1'b1;
          outcome <= OUTCOME_REOPENED;
          pending <= '0;
        end
      end

      case (phase)
        IDLE:
          if (start) begin
            work_low  <= range_low;
            work_high <= range_high;
            atoms     <= '0;
            stop      <= 1'b0;
            tx_lost   <= 1'b0;
            outcome   <= OUTCOME_COMPLETE;
            case (bus_write_data[2:0])
              SNAP_HOME, SNAP_HOME_CELLS: pending <= SOURCES'(1 << HOME);
              SNAP_FACE:                  pending <= SOURCES'(1 << bus_write_data[6:4]);
              default:                    pending <= SOURCES'((1 << FACES) - 1);
            endcase
            if (bus_write_data[8]) begin
              phase <= WAIT_STEP;
            end else begin
              phase <= SEND_BEGIN;
              if (trailer_seen || closed_valid) begin
                step <= trailer_seen ? trailer_seen_step : closed_step;
                bank <= trailer_seen ? trailer_seen_step[0] : closed_step[0];
              end else begin
                step    <= '0;
                pending <= '0;
                outcome <= OUTCOME_NO_STEP;
              end
            end
          end

        WAIT_STEP:
          if (trailer_seen) begin
            step  <= trailer_seen_step;
            bank  <= trailer_seen_step[0];
            phase <= SEND_BEGIN;
          end

        SEND_BEGIN:
          if (queue_count != 4'(QUEUE) && !control_push) begin
            control_push <= 1'b1;
            phase        <= PICK;
          end

        PICK:
          if (pending == '0 || stop) begin
            phase <= DRAIN;
          end else begin
            source <= next_source;
            phase  <= LOAD;
          end

        LOAD: begin
          pick_gap    <= source_gap[source];
          pick_closed <= source_done[source];
          pick_bins   <= source != 3'(HOME) && bins_ready[source][bank];
          pick_empty  <= load_empty;
          fill        <= source_count[source];
          index       <= '0;
          index_end   <= source_empty[source];
          for (int a = 0; a < 3; a++) begin
            cell_low[a]    <= load_low[a];
            cell_high[a]   <= load_high[a];
            walk_cell[a]   <= load_low[a];
            filter_low[a]  <= work_low[4*a +: 4];
            filter_high[a] <= work_high[4*a +: 4];
            {extent_low[a], extent_high[a]} <= extent(source, a);
          end
          walk_moved <= 1'b1;
          phase      <= CHOOSE;
        end

        CHOOSE:
          if (stop) begin
            phase <= DRAIN;
          end else if (!holds) begin
            // A bank that has moved on to a later step was reopened, and a
            // bank that never held the step gives no atoms.
            pending[source] <= 1'b0;
            phase           <= PICK;
            if (ahead) begin
              stop    <= 1'b1;
              outcome <= OUTCOME_REOPENED;
              pending <= '0;
            end
          end else if ((control_kind == SNAP_HOME_CELLS || control_kind == SNAP_HALO_CELLS)
                       && pick_empty) begin
            pending[source] <= 1'b0;
            phase           <= PICK;
          end else if (control_kind == SNAP_HOME_CELLS
                       || (control_kind == SNAP_HALO_CELLS && pick_bins)) begin
            filter <= 1'b0;
            phase  <= CELL_LOOKUP;
          end else begin
            filter <= control_kind == SNAP_HALO_CELLS;
            phase  <= LINEAR;
          end

        LINEAR:
          if (stop) begin
            phase <= DRAIN;
          end else if (!index_end) begin
            if (credit) begin
              read_valid   <= 1'b1;
              read_address <= index[10:0];
              index        <= index + 12'd1;
              index_end    <= index + 12'd1 == fill;
            end
          end else if (!read_valid && in_flight == '0) begin
            pending[source] <= 1'b0;
            phase           <= PICK;
          end

        CELL_LOOKUP:
          if (stop) begin
            phase <= DRAIN;
          end else if (!walk_moved) begin
            lookup_valid   <= 1'b1;
            lookup_walk    <= 1'b0;
            lookup_address <= cell_number;
            phase          <= CELL_ANSWER;
          end

        CELL_ANSWER:
          if (answer_valid && !lookup_valid) begin
            pointer <= answer_pointer;
            if (!lookup_walk)
              remaining <= answer_count;
            if (stop)
              phase <= DRAIN;
            else if (lookup_walk || answer_some)
              phase <= CELL_ATOM;
            else if (cell_last)
              phase <= CELL_WALK;
            else begin
              walk_cell  <= cell_step;
              walk_moved <= 1'b1;
              phase      <= CELL_LOOKUP;
            end
          end

        // Read the atom and, unless it is the cell's last, ask for the next
        CELL_ATOM:
          if (stop) begin
            phase <= DRAIN;
          end else if (credit) begin
            read_valid   <= 1'b1;
            read_address <= pointer;
            remaining    <= remaining - 12'd1;
            if (remaining != 12'd1) begin
              lookup_valid   <= 1'b1;
              lookup_walk    <= 1'b1;
              lookup_address <= pointer;
              phase          <= CELL_ANSWER;
            end else if (!cell_last) begin
              walk_cell  <= cell_step;
              walk_moved <= 1'b1;
              phase      <= CELL_LOOKUP;
            end else begin
              phase <= CELL_WALK;
            end
          end

        // The walk has ended, wait for the last reads
        CELL_WALK:
          if (!read_valid && in_flight == '0) begin
            pending[source] <= 1'b0;
            phase           <= PICK;
          end

        DRAIN:
          if (!read_valid && !lookup_valid && in_flight == '0)
            phase <= SEND_END;

        SEND_END:
          if (queue_count != 4'(QUEUE) && !control_push) begin
            control_push <= 1'b1;
            last_outcome <= outcome;
            ended        <= 1'b1;
            phase        <= DELIVER;
          end

        default:
          if (delivered || tx_lost)
            phase <= IDLE;
      endcase

      if (atom_push)
        atoms <= atoms + COUNT_W'(1);
    end
  end

  // Control records
  // The record is loaded in every cycle, with no reset or enable, and is
  // used only in the cycle after a send phase.
  always_ff @(posedge clk)
    if (phase == SEND_END)
      control_record <= make_control(KIND_END, step, atoms, '0, '0, STATUS_W'(outcome));
    else
      control_record <= make_control(KIND_BEGIN, step,
                                     COUNT_W'({control_next, 1'b0, control_face, 1'b0, control_kind}),
                                     SUM_W'({work_high, work_low}), '0, '0);

  // Answers
  // Every read comes back in order from the current source. The filter of a
  // halo cell range read without bins keeps the atoms whose cell, as the
  // bins would place it, lies in the range.
  logic    data_valid;
  record_t data_record;
  logic    atom_valid;
  record_t atom_record;
  logic    atom_keep;

  assign data_valid = home_port_data_valid || |face_data_valid;

  // The read answers are merged as the lookup answers are, each gated by
  // its own port stage's valid flag.
  always_comb begin
    data_record = home_port_data_valid ? home_port_data_record : '0;
    for (int f = 0; f < FACES; f++)
      if (face_data_valid[f])
        data_record = data_record | face_data_record[f];
  end

  // An answer with no read in flight belongs to a read cut off by a reset,
  // and is ignored.
  always_ff @(posedge clk) begin
    atom_valid  <= data_valid && in_flight != '0 && !rst;
    atom_record <= data_record;
  end

  always_comb begin
    atom_keep = !stop;
    for (int a = 0; a < 3; a++) begin
      logic [COORD_W-1:0] coordinate;
      logic signed [6:0]  number;
      logic [3:0]         number_cell;
      coordinate  = rec_coord(atom_record, a);
      number      = {{2{coordinate[COORD_W-1]}}, coordinate[COORD_W-1:BOX_LOG2-3]} + 7'sd4;
      if (number < $signed({3'b000, extent_low[a]}))
        number_cell = extent_low[a];
      else if (number > $signed({3'b000, extent_high[a]}))
        number_cell = extent_high[a];
      else
        number_cell = number[3:0];
      if (filter && (number_cell < filter_low[a] || number_cell > filter_high[a]))
        atom_keep = 1'b0;
    end
  end

  // Register the filter's decision ahead of the queue
  logic    keep_valid;
  record_t keep_record;

  always_ff @(posedge clk) begin
    keep_valid  <= atom_valid && !rst;
    atom_push   <= atom_valid && atom_keep && !rst;
    keep_record <= atom_record;
  end

  always_ff @(posedge clk)
    if (rst)
      in_flight <= '0;
    else
      in_flight <= in_flight + 4'(read_taken) - 4'(keep_valid);

  // Queue into the snapshot buffer
  record_t          queue [QUEUE];
  logic [2:0]       queue_head, queue_tail;
  logic             queue_push;
  record_t          queue_record;
  logic             buffer_ready;
  logic             queue_pop;

  assign queue_push   = control_push || atom_push;
  assign queue_record = control_push ? control_record : keep_record;
  assign queue_pop    = queue_count != '0 && (buffer_ready || tx_down);

  always_ff @(posedge clk)
    if (queue_push) queue[queue_tail] <= queue_record;

  always_ff @(posedge clk)
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) queue_tail <= queue_tail + 3'd1;
      if (queue_pop)  queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end

  logic unused;
  assign unused = ^{bus_address[1:0], bus_write_data[31:12]};

  snapshot_stream stream (
    .clk, .rst,
    .in_valid(queue_count != '0), .in_record(queue[queue_head]), .in_ready(buffer_ready),
    .delivered, .tx_down,
    .tx_clk, .tx_rst,
    .snap_valid, .snap_record, .snap_ready
  );

endmodule
