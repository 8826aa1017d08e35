// Snapshot unit on the home store testbench

`timescale 1ns/1ps

module tb_snapshot_home;
  import halo_pkg::*;

  localparam int SNAP_HOME       = 0;
  localparam int SNAP_HOME_CELLS = 3;

  logic clk = 0, tx_clk = 0, rst = 1, tx_rst = 1;

  always #5 clk = ~clk;
  always #4.1 tx_clk = ~tx_clk;

  // home store
  logic in_valid = 0;
  record_t in_record = '0;
  logic bcast_valid;
  record_t bcast_record;
  logic [FACES-1:0] bcast_ready = '1;
  logic step_begin, step_end;
  logic [STEP_W-1:0] step_number;
  logic [COORD_W-1:0] step_width;
  logic [STATUS_W-1:0] home_status;
  logic stat_corrected, stat_uncorrectable, stat_home_dropped;

  logic              home_read_valid, home_read_bank, home_read_ready;
  logic [10:0]       home_read_address;
  logic              home_data_valid;
  record_t           home_data_record;
  logic [STEP_W-1:0] home_bank_step [2];
  logic [11:0]       home_bank_fill [2];
  logic [1:0]        home_bank_closed, home_bank_opened;
  logic              home_cell_request, home_cell_walk, home_cell_bank, home_cell_ready;
  logic [10:0]       home_cell_address;
  logic              home_cell_valid;
  logic [10:0]       home_cell_pointer;
  logic [11:0]       home_cell_count;

  home_store store (
    .clk, .rst, .in_valid, .in_record, .bus_aligned(1'b1),
    .width_next(COORD_W'(HALO_WIDTH_DEFAULT)), .width_step('0), .width_step_armed(1'b0),
    .bcast_valid, .bcast_record, .bcast_ready,
    .step_begin, .step_end, .step_number, .step_width, .home_status,
    .stat_corrected, .stat_uncorrectable, .stat_home_dropped,
    .snap_read_valid(home_read_valid), .snap_read_bank(home_read_bank),
    .snap_read_address(home_read_address), .snap_read_ready(home_read_ready),
    .snap_data_valid(home_data_valid), .snap_data_record(home_data_record),
    .bank_step(home_bank_step), .bank_fill(home_bank_fill), .bank_closed(home_bank_closed),
    .bank_opened(home_bank_opened),
    .cell_request(home_cell_request), .cell_walk(home_cell_walk), .cell_bank(home_cell_bank),
    .cell_address(home_cell_address), .cell_ready(home_cell_ready), .cell_valid(home_cell_valid),
    .cell_pointer(home_cell_pointer), .cell_count(home_cell_count)
  );

  // Faces never hold a step here
  logic [FACES-1:0]  rx_read_valid, rx_read_bank;
  logic [9:0]        rx_read_address [FACES];
  logic [FACES-1:0]  rx_bin_request, rx_bin_walk, rx_bin_bank;
  logic [9:0]        rx_bin_address [FACES];
  logic [STEP_W-1:0] rx_bank_step [FACES][2];
  logic [10:0]       rx_bank_fill [FACES][2];
  logic [1:0]        rx_zero [FACES];
  record_t           rx_record [FACES];
  logic [9:0]        rx_pointer [FACES];

  always_comb
    for (int f = 0; f < FACES; f++) begin
      rx_bank_step[f] = '{16'hFFFF, 16'hFFFF};
      rx_bank_fill[f] = '{11'd0, 11'd0};
      rx_zero[f]      = 2'b00;
      rx_record[f]    = '0;
      rx_pointer[f]   = '0;
    end

  // snapshot unit
  logic        snap_bus_request = 0, snap_bus_write = 0;
  logic [5:0]  snap_bus_address = '0;
  logic [31:0] snap_bus_write_data = '0;
  logic        snap_bus_response, snap_bus_error;
  logic [31:0] snap_bus_read_data;
  logic        trailer_sent = 0;
  logic [STEP_W-1:0] trailer_step = '0;
  logic        snap_valid, snap_ready = 0;
  record_t     snap_record;

  snapshot_unit unit (
    .clk, .rst, .tx_clk, .tx_rst,
    .snap_bus_request, .snap_bus_write, .snap_bus_address, .snap_bus_write_data,
    .snap_bus_response, .snap_bus_read_data, .snap_bus_error,
    .trailer_sent, .trailer_step, .step_begin, .step_number,
    .home_read_valid, .home_read_bank, .home_read_address, .home_read_ready,
    .home_data_valid, .home_data_record, .home_bank_step, .home_bank_fill,
    .home_bank_closed, .home_bank_opened,
    .home_cell_request, .home_cell_walk, .home_cell_bank, .home_cell_address,
    .home_cell_ready, .home_cell_valid, .home_cell_pointer, .home_cell_count,
    .rx_read_valid, .rx_read_bank, .rx_read_address, .rx_read_ready('0),
    .rx_data_valid('0), .rx_data_record(rx_record), .rx_bank_step, .rx_bank_fill,
    .rx_bank_closed(rx_zero), .rx_bank_opened(rx_zero),
    .rx_bin_request, .rx_bin_walk, .rx_bin_bank, .rx_bin_address,
    .rx_bin_valid('0), .rx_bin_pointer(rx_pointer), .rx_bin_count('{default: '0}),
    .rx_bin_complete(rx_zero),
    .snap_valid, .snap_record, .snap_ready
  );

  int unsigned errors = 0, ends = 0, stream_density = 60;
  record_t stream [$];
  record_t written [2][$];

  always @(posedge tx_clk) begin
    if (snap_valid && snap_ready) stream.push_back(snap_record);
    snap_ready <= $urandom_range(99) < stream_density;
  end

  always @(posedge clk) begin
    if (step_end) ends++;
    for (int f = 0; f < FACES; f++)
      bcast_ready[f] <= $urandom_range(99) < 90;
  end

  // Compute bus writes, gap 1 sends a record every cycle
  task automatic send(input record_t r, input int gap);
    @(negedge clk);
    in_valid  = 1;
    in_record = r;
    @(posedge clk);
    #1 in_valid = 0;
    repeat (gap - 1) @(posedge clk);
  endtask

  task automatic write_step(input int step, input int atoms, input int gap);
    record_t r;
    logic [SUM_W-1:0] sum;
    sum = '0;
    written[step % 2].delete();
    send(make_control(KIND_BEGIN, STEP_W'(step), '0, '0, '0, '0), gap);
    for (int i = 0; i < atoms; i++) begin
      r = '0;
      r[KIND_MSB -: 2] = KIND_ATOM;
      r[X_LSB +: COORD_W] = COORD_W'($urandom_range(BOX_EDGE - 1));
      r[Y_LSB +: COORD_W] = COORD_W'($urandom_range(BOX_EDGE - 1)) & 24'h1FFFFF;
      r[Z_LSB +: COORD_W] = COORD_W'($urandom_range(BOX_EDGE - 1));
      r[INDEX_LSB +: INDEX_W] = INDEX_W'(step * 4096 + i);
      sum += rec_sum_term(r);
      written[step % 2].push_back(r);
      send(r, gap);
    end
    send(make_control(KIND_END, STEP_W'(step), COUNT_W'(atoms), sum, '0, '0), gap);
  endtask

  // The trailer follows the step's broadcast end, as from the output port
  task automatic close_step(input int step, input int ends_wanted);
    int waited;
    waited = 0;
    while (ends < ends_wanted && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    @(negedge clk);
    trailer_sent = 1;
    trailer_step = STEP_W'(step);
    @(negedge clk);
    trailer_sent = 0;
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    @(negedge clk);
    snap_bus_request    = 1;
    snap_bus_write      = 1;
    snap_bus_address    = 6'(address);
    snap_bus_write_data = data;
    @(negedge clk);
    snap_bus_request = 0;
    repeat (3) @(negedge clk);
  endtask

  function automatic int home_cell(input record_t r, input int axis);
    return int'(rec_coord(r, axis) >> 19) + 4;
  endfunction

  // the home atoms of a range, cell by cell, newest first in a cell
  function automatic void cells_expected(input int bank, input int low [3], input int high [3],
                                         output record_t atoms [$]);
    atoms.delete();
    for (int x = low[0]; x <= high[0]; x++)
      for (int y = low[1]; y <= high[1]; y++)
        for (int z = low[2]; z <= high[2]; z++)
          for (int i = written[bank].size() - 1; i >= 0; i--)
            if (home_cell(written[bank][i], 0) == x && home_cell(written[bank][i], 1) == y
                && home_cell(written[bank][i], 2) == z)
              atoms.push_back(written[bank][i]);
  endfunction

  task automatic check_stream(input string name, input int step, input record_t atoms [$],
                              input int outcome, input bit prefix = 0);
    int waited, sent;
    record_t last;
    waited = 0;
    while ((stream.size() == 0 || rec_kind(stream[stream.size() - 1]) != KIND_END)
           && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    if (stream.size() < 2 || rec_kind(stream[stream.size() - 1]) != KIND_END) begin
      $display("ERROR: %s: no end record", name);
      errors++;
      stream.delete();
      return;
    end
    void'(stream.pop_front());
    last = stream.pop_back();
    sent = stream.size();
    if (rec_step(last) != STEP_W'(step) || rec_count(last) != COUNT_W'(sent)
        || rec_status(last) != STATUS_W'(outcome) || (prefix ? sent > atoms.size()
                                                             : sent != atoms.size())) begin
      $display("ERROR: %s: end step %0d count %0d outcome %0d with %0d atoms, expected step %0d, %0d atoms, outcome %0d",
               name, rec_step(last), rec_count(last), rec_status(last), sent, step, atoms.size(),
               outcome);
      errors++;
    end
    for (int i = 0; i < sent && i < atoms.size(); i++)
      if (stream[i] != atoms[i]) begin
        $display("ERROR: %s: atom %0d is %h, expected %h", name, i, stream[i], atoms[i]);
        errors++;
        break;
      end
    $display("snapshot-home: %s: %0d atoms, outcome %0d, %0d errors", name, sent, rec_status(last),
             errors);
    stream.delete();
    repeat (10) @(posedge clk);
  endtask

  initial begin
    record_t atoms [$];
    int low [3], high [3];

    $display("snapshot-home: start");
    repeat (5) @(posedge clk);
    rst = 0;
    tx_rst = 0;
    repeat (20) @(posedge clk);

    // a closed step through the store's read port and cell index
    write_step(1, 900, 3);
    close_step(1, 1);
    write_register(8'h00, 32'(SNAP_HOME));
    check_stream("home positions", 1, written[1], 0);
    low = '{4, 4, 4};
    high = '{11, 11, 11};
    write_register(8'h04, 32'h444);
    write_register(8'h08, 32'hBBB);
    write_register(8'h00, 32'(SNAP_HOME_CELLS));
    cells_expected(1, low, high, atoms);
    check_stream("home cells, all", 1, atoms, 0);
    low = '{6, 4, 9};
    high = '{9, 6, 11};
    write_register(8'h04, 32'h946);
    write_register(8'h08, 32'hB69);
    write_register(8'h00, 32'(SNAP_HOME_CELLS));
    cells_expected(1, low, high, atoms);
    check_stream("home cells, a block", 1, atoms, 0);

    // the same step read while the next is written at one record a cycle
    fork
      write_step(2, 1500, 1);
      begin
        repeat (30) @(posedge clk);
        write_register(8'h04, 32'h444);
        write_register(8'h08, 32'hBBB);
        write_register(8'h00, 32'(SNAP_HOME_CELLS));
        cells_expected(1, '{4, 4, 4}, '{11, 11, 11}, atoms);
        check_stream("home cells during a write-back", 1, atoms, 0);
      end
    join
    close_step(2, 2);

    // step 4 opens step 2's bank while a slow read of it runs. The buffer
    // fills, so the read is still going when the bank opens.
    stream_density = 1;
    write_register(8'h00, 32'(SNAP_HOME));
    repeat (300) @(posedge clk);
    begin
      record_t old [$];
      old = written[0];
      write_step(4, 10, 3);
      stream_density = 60;
      check_stream("bank reopened", 2, old, 1, 1);
    end

    if (errors != 0) $fatal(1, "snapshot-home: FAIL, %0d errors", errors);
    $display("snapshot-home: PASS");
    $finish;
  end

endmodule
