// Snapshot unit testbench

`timescale 1ns/1ps

module tb_snapshot_unit;
  import halo_pkg::*;

  localparam int HOME_LATENCY = 5;
  localparam int RX_LATENCY   = 3;
  localparam int CELL_LATENCY = 3;
  localparam int BIN_LATENCY  = 4;

  localparam int SNAP_HOME       = 0;
  localparam int SNAP_FACE       = 1;
  localparam int SNAP_HALO       = 2;
  localparam int SNAP_HOME_CELLS = 3;
  localparam int SNAP_HALO_CELLS = 4;

  logic clk = 0, tx_clk = 0, rst = 1, tx_rst = 1;

  always #5 clk = ~clk;
  always #4.1 tx_clk = ~tx_clk;

  // register port
  logic        snap_bus_request = 0, snap_bus_write = 0;
  logic [5:0]  snap_bus_address = '0;
  logic [31:0] snap_bus_write_data = '0;
  logic        snap_bus_response, snap_bus_error;
  logic [31:0] snap_bus_read_data;

  // step events
  logic              trailer_sent = 0, step_begin = 0;
  logic [STEP_W-1:0] trailer_step = '0, step_number = '0;

  // home store port
  logic              home_read_valid, home_read_bank;
  logic [10:0]       home_read_address;
  logic              home_read_ready = 0;
  logic              home_data_valid;
  record_t           home_data_record;
  logic [STEP_W-1:0] home_bank_step [2];
  logic [11:0]       home_bank_fill [2];
  logic [1:0]        home_bank_closed = '0, home_bank_opened = '0;
  logic              home_cell_request, home_cell_walk, home_cell_bank;
  logic [10:0]       home_cell_address;
  logic              home_cell_ready = 0;
  logic              home_cell_valid;
  logic [10:0]       home_cell_pointer;
  logic [11:0]       home_cell_count;

  // receive buffer ports
  logic [FACES-1:0]  rx_read_valid, rx_read_bank;
  logic [9:0]        rx_read_address [FACES];
  logic [FACES-1:0]  rx_read_ready = '0;
  logic [FACES-1:0]  rx_data_valid;
  record_t           rx_data_record [FACES];
  logic [STEP_W-1:0] rx_bank_step [FACES][2];
  logic [10:0]       rx_bank_fill [FACES][2];
  logic [1:0]        rx_bank_closed [FACES];
  logic [1:0]        rx_bank_opened [FACES];
  logic [FACES-1:0]  rx_bin_request, rx_bin_walk, rx_bin_bank;
  logic [9:0]        rx_bin_address [FACES];
  logic [FACES-1:0]  rx_bin_valid;
  logic [9:0]        rx_bin_pointer [FACES];
  logic [10:0]       rx_bin_count [FACES];
  logic [1:0]        rx_bin_complete [FACES];

  // stream
  logic    snap_valid;
  record_t snap_record;
  logic    snap_ready = 0;

  snapshot_unit dut (.*);

  int unsigned errors = 0;

  // Bank contents of the models: the home store is source 6
  record_t content [7][2][$];
  logic [STEP_W-1:0] held_step [7][2];
  logic [1:0] closed [7];
  logic [1:0] opened [7];
  logic [1:0] bins_complete [FACES];
  int unsigned ready_density = 100, cell_density = 100, stream_density = 100;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      home_bank_step[b] = held_step[6][b];
      home_bank_fill[b] = 12'(content[6][b].size());
    end
    home_bank_closed = closed[6];
    home_bank_opened = opened[6];
    for (int f = 0; f < FACES; f++) begin
      for (int b = 0; b < 2; b++) begin
        rx_bank_step[f][b] = held_step[f][b];
        rx_bank_fill[f][b] = 11'(content[f][b].size());
      end
      rx_bank_closed[f]  = closed[f];
      rx_bank_opened[f]  = opened[f];
      rx_bin_complete[f] = bins_complete[f];
    end
  end

  // Cells, counted in L/8 from -L/2 on every axis
  function automatic int global_cell(input logic [COORD_W-1:0] coordinate);
    return int'($signed(coordinate[COORD_W-1:BOX_LOG2-3])) + 4;
  endfunction

  function automatic void extent(input int source, input int axis, output int low, output int high);
    if (source == 6) begin
      low = 4; high = 11;
    end else if (axis == source / 2) begin
      low = source % 2 ? 12 : 0;
      high = low + 3;
    end else if (axis < source / 2) begin
      low = 0; high = 15;
    end else begin
      low = 4; high = 11;
    end
  endfunction

  // the cell that the bins or the home index place an atom in, clamped
  function automatic int place(input int source, input record_t r, input int axis);
    int low, high, number;
    extent(source, axis, low, high);
    number = global_cell(rec_coord(r, axis));
    return number < low ? low : number > high ? high : number;
  endfunction

  // the source's own cell number of an atom
  function automatic int cell_number(input int source, input record_t r);
    int bits [3], low, high, number;
    for (int a = 0; a < 3; a++) begin
      extent(source, a, low, high);
      bits[a] = high - low == 3 ? 2 : high - low == 7 ? 3 : 4;
    end
    number = 0;
    for (int a = 0; a < 3; a++) begin
      extent(source, a, low, high);
      number = (number << bits[a]) | (place(source, r, a) - low);
    end
    return number;
  endfunction

  // atoms of a cell, newest first
  function automatic void cell_list(input int source, input int bank, input int number,
                                    output int list [$]);
    list.delete();
    for (int i = content[source][bank].size() - 1; i >= 0; i--)
      if (cell_number(source, content[source][bank][i]) == number)
        list.push_back(i);
  endfunction

  function automatic int next_in_cell(input int source, input int bank, input int atom);
    int number;
    number = cell_number(source, content[source][bank][atom]);
    for (int i = atom - 1; i >= 0; i--)
      if (cell_number(source, content[source][bank][i]) == number)
        return i;
    return $urandom_range(1023);
  endfunction

  // Random atom of a source's extent, with a few strays anywhere
  function automatic record_t make_atom(input int source, input int index);
    record_t r;
    r = '0;
    r[KIND_MSB -: 2] = KIND_ATOM;
    for (int a = 0; a < 3; a++) begin
      int low, high;
      logic [COORD_W-1:0] coordinate;
      extent(source, a, low, high);
      coordinate = COORD_W'((low - 4) * (1 << 19)) + COORD_W'($urandom_range((high - low + 1) * (1 << 19) - 1));
      if (source != 6 && $urandom_range(99) < 4) coordinate = COORD_W'($urandom);
      case (a)
        0: r[X_LSB +: COORD_W] = coordinate;
        1: r[Y_LSB +: COORD_W] = coordinate;
        default: r[Z_LSB +: COORD_W] = coordinate;
      endcase
    end
    r[INDEX_LSB +: INDEX_W] = INDEX_W'(index);
    r[TYPE_LSB +: TYPE_W] = TYPE_W'($urandom);
    return r;
  endfunction

  // Fill bank (step parity) of every source for a step and close it
  task automatic load_step(input int step, input int home_atoms, input int face_atoms);
    int bank;
    bank = step % 2;
    for (int s = 0; s < 7; s++) begin
      content[s][bank].delete();
      for (int i = 0; i < (s == 6 ? home_atoms : face_atoms + 7 * s); i++)
        content[s][bank].push_back(make_atom(s, step * 8192 + s * 1024 + i));
      held_step[s][bank] = STEP_W'(step);
      closed[s][bank] = 1'b1;
    end
  endtask

  // Read ports of the models, answered in order after a fixed latency
  logic    home_pipe_valid [HOME_LATENCY];
  record_t home_pipe [HOME_LATENCY];
  logic    rx_pipe_valid [FACES][RX_LATENCY];
  record_t rx_pipe [FACES][RX_LATENCY];
  logic    cell_pipe_valid [CELL_LATENCY];
  logic [10:0] cell_pipe_pointer [CELL_LATENCY];
  logic [11:0] cell_pipe_count [CELL_LATENCY];
  logic    bin_pipe_valid [FACES][BIN_LATENCY];
  logic [9:0] bin_pipe_pointer [FACES][BIN_LATENCY];
  logic [10:0] bin_pipe_count [FACES][BIN_LATENCY];

  assign home_data_valid   = home_pipe_valid[HOME_LATENCY-1];
  assign home_data_record  = home_pipe[HOME_LATENCY-1];
  assign home_cell_valid   = cell_pipe_valid[CELL_LATENCY-1];
  assign home_cell_pointer = cell_pipe_pointer[CELL_LATENCY-1];
  assign home_cell_count   = cell_pipe_count[CELL_LATENCY-1];

  always_comb
    for (int f = 0; f < FACES; f++) begin
      rx_data_valid[f]  = rx_pipe_valid[f][RX_LATENCY-1];
      rx_data_record[f] = rx_pipe[f][RX_LATENCY-1];
      rx_bin_valid[f]   = bin_pipe_valid[f][BIN_LATENCY-1];
      rx_bin_pointer[f] = bin_pipe_pointer[f][BIN_LATENCY-1];
      rx_bin_count[f]   = bin_pipe_count[f][BIN_LATENCY-1];
    end

  function automatic record_t stored(input int source, input int bank, input int address);
    if (address < content[source][bank].size())
      return content[source][bank][address];
    $display("ERROR: read of %0d beyond the fill %0d of source %0d bank %0d", address,
             content[source][bank].size(), source, bank);
    errors++;
    return '0;
  endfunction

  int unsigned home_reads = 0, rx_reads = 0, lookups = 0, walks = 0;

  always @(posedge clk) begin
    int list [$];

    // home store reads and index
    home_pipe_valid[0] <= home_read_valid && home_read_ready;
    if (home_read_valid && home_read_ready) begin
      home_pipe[0] <= stored(6, home_read_bank, home_read_address);
      home_reads++;
    end
    for (int i = 1; i < HOME_LATENCY; i++) begin
      home_pipe_valid[i] <= home_pipe_valid[i-1];
      home_pipe[i]       <= home_pipe[i-1];
    end
    cell_pipe_valid[0] <= home_cell_request && home_cell_ready;
    if (home_cell_request && home_cell_ready) begin
      if (home_cell_walk) begin
        walks++;
        cell_pipe_pointer[0] <= 11'(next_in_cell(6, home_cell_bank, home_cell_address));
        cell_pipe_count[0]   <= '0;
      end else begin
        lookups++;
        cell_list(6, home_cell_bank, home_cell_address, list);
        cell_pipe_pointer[0] <= list.size() != 0 ? 11'(list[0]) : 11'($urandom);
        cell_pipe_count[0]   <= 12'(list.size());
      end
    end
    for (int i = 1; i < CELL_LATENCY; i++) begin
      cell_pipe_valid[i]   <= cell_pipe_valid[i-1];
      cell_pipe_pointer[i] <= cell_pipe_pointer[i-1];
      cell_pipe_count[i]   <= cell_pipe_count[i-1];
    end

    // receive buffer reads and bins
    for (int f = 0; f < FACES; f++) begin
      rx_pipe_valid[f][0] <= rx_read_valid[f] && rx_read_ready[f];
      if (rx_read_valid[f] && rx_read_ready[f]) begin
        rx_pipe[f][0] <= stored(f, rx_read_bank[f], rx_read_address[f]);
        rx_reads++;
      end
      for (int i = 1; i < RX_LATENCY; i++) begin
        rx_pipe_valid[f][i] <= rx_pipe_valid[f][i-1];
        rx_pipe[f][i]       <= rx_pipe[f][i-1];
      end
      bin_pipe_valid[f][0] <= rx_bin_request[f];
      if (rx_bin_request[f]) begin
        if (rx_bin_walk[f]) begin
          walks++;
          bin_pipe_pointer[f][0] <= 10'(next_in_cell(f, rx_bin_bank[f], rx_bin_address[f]));
          bin_pipe_count[f][0]   <= '0;
        end else begin
          lookups++;
          cell_list(f, rx_bin_bank[f], rx_bin_address[f], list);
          bin_pipe_pointer[f][0] <= list.size() != 0 ? 10'(list[0]) : 10'($urandom);
          bin_pipe_count[f][0]   <= 11'(list.size());
        end
      end
      for (int i = 1; i < BIN_LATENCY; i++) begin
        bin_pipe_valid[f][i]   <= bin_pipe_valid[f][i-1];
        bin_pipe_pointer[f][i] <= bin_pipe_pointer[f][i-1];
        bin_pipe_count[f][i]   <= bin_pipe_count[f][i-1];
      end
    end

    // a core reset empties the sources' pipelines as well
    if (rst) begin
      for (int i = 0; i < HOME_LATENCY; i++) home_pipe_valid[i] <= 0;
      for (int i = 0; i < CELL_LATENCY; i++) cell_pipe_valid[i] <= 0;
      for (int f = 0; f < FACES; f++) begin
        for (int i = 0; i < RX_LATENCY; i++) rx_pipe_valid[f][i] <= 0;
        for (int i = 0; i < BIN_LATENCY; i++) bin_pipe_valid[f][i] <= 0;
      end
    end

    // ready patterns
    home_read_ready <= $urandom_range(99) < ready_density;
    home_cell_ready <= $urandom_range(99) < cell_density;
    for (int f = 0; f < FACES; f++)
      rx_read_ready[f] <= $urandom_range(99) < ready_density;
  end

  // Stream sink
  record_t stream [$];

  always @(posedge tx_clk) begin
    if (snap_valid && snap_ready && $test$plusargs("trace"))
      $display("%t stream kind %0d step %0d count %0d status %0d phase %0d", $time, rec_kind(snap_record),
               rec_step(snap_record), rec_count(snap_record), rec_status(snap_record), dut.phase);
    if (snap_valid && snap_ready) stream.push_back(snap_record);
    snap_ready <= $urandom_range(99) < stream_density;
  end

  // Register bus
  logic        response_seen, response_error;
  logic [31:0] response_data;

  always @(posedge clk)
    if (snap_bus_response) begin
      response_seen  <= 1;
      response_error <= snap_bus_error;
      response_data  <= snap_bus_read_data;
    end

  task automatic bus(input bit write, input int address, input logic [31:0] data,
                     output logic error, output logic [31:0] read_data);
    int waited;
    @(negedge clk);
    response_seen       = 0;
    snap_bus_request    = 1;
    snap_bus_write      = write;
    snap_bus_address    = 6'(address);
    snap_bus_write_data = data;
    @(negedge clk);
    snap_bus_request = 0;
    waited = 0;
    while (!response_seen && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!response_seen) begin
      $display("ERROR: no response to the access of 0x%02h", address);
      errors++;
    end
    error     = response_error;
    read_data = response_data;
  endtask

  task automatic write_register(input int address, input logic [31:0] data, input bit want_error);
    logic error;
    logic [31:0] unused;
    bus(1, address, data, error, unused);
    if (error != want_error) begin
      $display("ERROR: write of 0x%08h to 0x%02h answered error %0b", data, address, error);
      errors++;
    end
  endtask

  function automatic logic [31:0] range_word(input int x, input int y, input int z);
    return 32'(x | (y << 4) | (z << 8));
  endfunction

  task automatic trailer(input int step);
    @(negedge clk);
    trailer_sent = 1;
    trailer_step = STEP_W'(step);
    @(negedge clk);
    trailer_sent = 0;
  endtask

  // What a snapshot must return
  task automatic expected_atoms(input int kind, input int face, input int step,
                                input int low [3], input int high [3], output record_t atoms [$]);
    int bank, list [$];
    bank = step % 2;
    atoms.delete();
    for (int s = 0; s < 7; s++) begin
      bit wanted, in_range;
      wanted = kind == SNAP_HOME || kind == SNAP_HOME_CELLS ? s == 6
             : kind == SNAP_FACE ? s == face : s < 6;
      if (!wanted || held_step[s][bank] != STEP_W'(step) || !closed[s][bank]) continue;
      if (kind == SNAP_HOME_CELLS || (kind == SNAP_HALO_CELLS && bins_seen[s][bank])) begin
        int local_low [3], local_high [3], bits [3], extent_low, extent_high;
        bit empty;
        empty = 0;
        for (int a = 0; a < 3; a++) begin
          extent(s, a, extent_low, extent_high);
          if (low[a] > extent_high || high[a] < extent_low || low[a] > high[a]) empty = 1;
          local_low[a]  = (low[a] > extent_low ? low[a] : extent_low) - extent_low;
          local_high[a] = (high[a] < extent_high ? high[a] : extent_high) - extent_low;
          bits[a] = extent_high - extent_low == 3 ? 2 : extent_high - extent_low == 7 ? 3 : 4;
        end
        if (empty) continue;
        for (int x = local_low[0]; x <= local_high[0]; x++)
          for (int y = local_low[1]; y <= local_high[1]; y++)
            for (int z = local_low[2]; z <= local_high[2]; z++) begin
              cell_list(s, bank, (((x << bits[1]) | y) << bits[2]) | z, list);
              foreach (list[i]) atoms.push_back(content[s][bank][list[i]]);
            end
      end else begin
        foreach (content[s][bank][i]) begin
          in_range = 1;
          if (kind == SNAP_HALO_CELLS)
            for (int a = 0; a < 3; a++)
              if (place(s, content[s][bank][i], a) < low[a] || place(s, content[s][bank][i], a) > high[a])
                in_range = 0;
          if (in_range) atoms.push_back(content[s][bank][i]);
        end
      end
    end
  endtask

  // Bins count as complete once seen complete, until their bank opens again
  logic [1:0] bins_seen [FACES];

  always @(posedge clk)
    for (int f = 0; f < FACES; f++)
      bins_seen[f] <= rst ? 2'b00 : (bins_seen[f] | bins_complete[f]) & ~opened[f];

  // Wait for one snapshot on the stream and check it. With prefix set, the
  // atoms may stop early, and the end must count those sent.
  int last_sent = 0;

  task automatic check_stream(input string name, input int kind, input int face, input int step,
                              input record_t atoms [$], input int outcome, input bit prefix = 0);
    int waited, sent;
    record_t first, last;
    waited = 0;
    while ((stream.size() == 0 || rec_kind(stream[stream.size() - 1]) != KIND_END)
           && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (stream.size() < 2 || rec_kind(stream[stream.size() - 1]) != KIND_END) begin
      $display("ERROR: %s: no end record, %0d records", name, stream.size());
      errors++;
      stream.delete();
      return;
    end
    first = stream.pop_front();
    last = stream.pop_back();
    sent = stream.size();
    if (rec_kind(first) != KIND_BEGIN || rec_step(first) != STEP_W'(step)
        || rec_count(first)[2:0] != 3'(kind) || rec_count(first)[6:4] != 3'(face)) begin
      $display("ERROR: %s: begin record %h", name, first);
      errors++;
    end
    if (rec_step(last) != STEP_W'(step) || rec_count(last) != COUNT_W'(sent)
        || rec_status(last) != STATUS_W'(outcome)) begin
      $display("ERROR: %s: end record step %0d count %0d status %0d, expected %0d, %0d and %0d",
               name, rec_step(last), rec_count(last), rec_status(last), step, sent, outcome);
      errors++;
    end
    if (prefix ? sent > atoms.size() : sent != atoms.size()) begin
      $display("ERROR: %s: %0d atoms, expected %0d", name, sent, atoms.size());
      errors++;
    end
    for (int i = 0; i < sent && i < atoms.size(); i++)
      if (stream[i] != atoms[i]) begin
        $display("ERROR: %s: atom %0d is %h, expected %h", name, i, stream[i], atoms[i]);
        errors++;
        break;
      end
    last_sent = sent;
    // the unit is free once the end's hand-over has crossed back into core
    repeat (8) @(posedge clk);
    $display("snapshot: %s: %0d atoms, outcome %0d, %0d errors", name, sent, rec_status(last),
             errors);
    stream.delete();
  endtask

  // Run one snapshot of the newest closed step and check it
  task automatic snapshot(input string name, input int kind, input int face, input int step,
                          input int low [3], input int high [3]);
    record_t atoms [$];
    expected_atoms(kind, face, step, low, high, atoms);
    write_register(8'h04, range_word(low[0], low[1], low[2]), 0);
    write_register(8'h08, range_word(high[0], high[1], high[2]), 0);
    write_register(8'h00, 32'(kind | (face << 4)), 0);
    check_stream(name, kind, face, step, atoms, 0);
  endtask

  task automatic expect_read(input int address, input logic [31:0] want, input logic [31:0] mask);
    logic error;
    logic [31:0] data;
    bus(0, address, '0, error, data);
    if (error || ((data ^ want) & mask) != 0) begin
      $display("ERROR: read of 0x%02h gave %h error %0b, expected %h", address, data, error, want);
      errors++;
    end
  endtask

  int all_low [3] = '{0, 0, 0};
  int all_high [3] = '{15, 15, 15};

  initial begin
    record_t atoms [$];
    record_t none [$];
    logic error;
    logic [31:0] data;

    $display("snapshot: start");
    for (int s = 0; s < 7; s++) begin
      held_step[s] = '{16'hFFFF, 16'hFFFF};
      closed[s] = '0;
      opened[s] = '0;
    end
    for (int f = 0; f < FACES; f++) bins_complete[f] = '0;
    repeat (5) @(posedge clk);
    rst = 0;
    tx_rst = 0;
    repeat (20) @(posedge clk);

    // no step closed since the reset
    write_register(8'h00, 32'(SNAP_HALO), 0);
    check_stream("no closed step", SNAP_HALO, 0, 0, none, 3);

    // registers
    expect_read(8'h0C, 32'h0000_001C, 32'h0000_001F);
    write_register(8'h0C, 32'h0, 1);
    write_register(8'h3C, 32'h0, 1);
    write_register(8'h00, 32'h5, 1);
    write_register(8'h00, 32'h61, 1);

    // every kind on step 10, with bins complete on three faces
    load_step(10, 300, 40);
    for (int f = 0; f < FACES; f++) bins_complete[f][0] = f % 2;
    @(negedge clk);
    step_begin = 1;
    step_number = 16'd11;
    @(negedge clk);
    step_begin = 0;
    trailer(10);
    expect_read(8'h14, 32'h0001_000A, 32'h0001_FFFF);
    expect_read(8'h1C, 32'h0001_000B, 32'h0001_FFFF);
    ready_density = 60;
    cell_density = 70;
    stream_density = 50;
    snapshot("home positions", SNAP_HOME, 0, 10, all_low, all_high);
    for (int f = 0; f < FACES; f++)
      snapshot("one face", SNAP_FACE, f, 10, all_low, all_high);
    snapshot("whole halo", SNAP_HALO, 0, 10, all_low, all_high);
    snapshot("home cells, all", SNAP_HOME_CELLS, 0, 10, all_low, all_high);
    snapshot("home cells, a block", SNAP_HOME_CELLS, 0, 10, '{5, 4, 9}, '{7, 6, 11});
    snapshot("home cells, outside", SNAP_HOME_CELLS, 0, 10, '{0, 0, 0}, '{3, 15, 15});
    snapshot("halo cells, all", SNAP_HALO_CELLS, 0, 10, all_low, all_high);
    snapshot("halo cells, a block", SNAP_HALO_CELLS, 0, 10, '{2, 3, 0}, '{13, 9, 12});
    snapshot("halo cells, one edge", SNAP_HALO_CELLS, 0, 10, '{0, 0, 0}, '{3, 3, 15});
    expect_read(8'h10, 32'(last_sent), 32'hFFFF_FFFF);

    // busy: a start while a snapshot streams fails
    stream_density = 2;
    write_register(8'h00, 32'(SNAP_HALO), 0);
    repeat (50) @(posedge clk);
    expect_read(8'h0C, 32'h000A_0001, 32'hFFFF_0003);
    write_register(8'h00, 32'(SNAP_HOME), 1);
    stream_density = 50;
    expected_atoms(SNAP_HALO, 0, 10, all_low, all_high, atoms);
    check_stream("busy", SNAP_HALO, 0, 10, atoms, 0);

    // the next step to close, requested before its trailer
    load_step(11, 500, 60);
    for (int f = 0; f < FACES; f++) bins_complete[f][1] = 1'b1;
    write_register(8'h04, range_word(1, 1, 1), 0);
    write_register(8'h08, range_word(14, 14, 14), 0);
    write_register(8'h00, 32'(SNAP_HALO_CELLS | (1 << 8)), 0);
    repeat (100) @(posedge clk);
    expect_read(8'h0C, 32'h0000_0003, 32'h0000_0003);
    if (stream.size() != 0) begin
      $display("ERROR: a waiting snapshot sent %0d records", stream.size());
      errors++;
    end
    trailer(11);
    expected_atoms(SNAP_HALO_CELLS, 0, 11, '{1, 1, 1}, '{14, 14, 14}, atoms);
    check_stream("next step", SNAP_HALO_CELLS, 0, 11, atoms, 0);

    // a waiting snapshot aborted
    write_register(8'h00, 32'(SNAP_HOME | (1 << 8)), 0);
    repeat (30) @(posedge clk);
    write_register(8'h18, 32'h1, 0);
    check_stream("abort while waiting", SNAP_HOME, 0, 0, none, 2);

    // a bank reopened before the read ends: face 0 opens for step 13 while
    // it is read. Its memory keeps the old records, as a receive buffer's
    // does until the link writes.
    ready_density = 15;
    write_register(8'h00, 32'(SNAP_HALO), 0);
    repeat (100) @(posedge clk);
    @(negedge clk);
    opened[0][1] = 1'b1;
    held_step[0][1] = 16'd13;
    closed[0][1] = 1'b0;
    @(negedge clk);
    opened[0][1] = 1'b0;
    expected_atoms(SNAP_HALO, 0, 11, all_low, all_high, atoms);
    check_stream("bank reopened", SNAP_HALO, 0, 11, atoms, 1, 1);
    ready_density = 60;

    // a bank that has moved on before the request
    write_register(8'h00, 32'(SNAP_FACE), 0);
    check_stream("bank moved on", SNAP_FACE, 0, 11, none, 1);

    // core reset in mid-read: the output stage ends the snapshot itself
    stream_density = 3;
    write_register(8'h00, 32'(SNAP_HOME), 0);
    repeat (400) @(posedge clk);
    @(negedge clk);
    rst = 1;
    repeat (5) @(negedge clk);
    rst = 0;
    stream_density = 60;
    expected_atoms(SNAP_HOME, 0, 11, all_low, all_high, atoms);
    check_stream("core reset", SNAP_HOME, 0, 11, atoms, 2, 1);
    repeat (20) @(posedge clk);
    write_register(8'h00, 32'(SNAP_HOME), 0);
    check_stream("after the core reset", SNAP_HOME, 0, 0, none, 3);

    // after a reset of rgmii_tx the unit is free again
    trailer(11);
    stream_density = 0;
    ready_density = 5;
    write_register(8'h00, 32'(SNAP_HOME), 0);
    repeat (300) @(posedge clk);
    @(negedge tx_clk);
    tx_rst = 1;
    repeat (5) @(negedge tx_clk);
    tx_rst = 0;
    stream.delete();
    stream_density = 60;
    ready_density = 60;
    repeat (50) @(posedge clk);
    expect_read(8'h0C, 32'h0000_0008, 32'h0000_000F);
    snapshot("after an rgmii_tx reset", SNAP_FACE, 2, 11, all_low, all_high);

    $display("snapshot: %0d home reads, %0d receive reads, %0d lookups, %0d walks", home_reads,
             rx_reads, lookups, walks);
    if (errors != 0) $fatal(1, "snapshot: FAIL, %0d errors", errors);
    $display("snapshot: PASS");
    $finish;
  end

endmodule
