// Snapshot unit on a receive buffer testbench

`timescale 1ns/1ps

module tb_snapshot_receive;
  import halo_pkg::*;

  localparam int FACE            = 3;
  localparam int SNAP_FACE       = 1;
  localparam int SNAP_HALO       = 2;
  localparam int SNAP_HALO_CELLS = 4;

  logic clk = 0, tx_clk = 0, rst = 1, tx_rst = 1;

  always #5 clk = ~clk;
  always #4.1 tx_clk = ~tx_clk;

  // receive buffer of face 3, one reader
  logic link_valid = 0;
  record_t link_record = '0;
  logic link_ready;
  logic step_open = 0;
  logic [STEP_W-1:0] step_open_number = '0;
  logic [0:0] read_valid, read_ready;
  record_t read_record [1];
  logic stat_overflow_drop, stat_broken, stat_protocol_error;
  logic [STEP_W-1:0] buffer_step [2];
  logic [10:0] buffer_fill [2];
  logic [1:0] buffer_closed, buffer_opened;
  logic buffer_read_valid, buffer_read_bank, buffer_read_ready, buffer_data_valid;
  logic [9:0] buffer_read_address;
  record_t buffer_data_record;
  logic buffer_bin_request, buffer_bin_walk, buffer_bin_bank, buffer_bin_valid;
  logic [9:0] buffer_bin_address, buffer_bin_pointer;
  logic [10:0] buffer_bin_count;
  logic [1:0] buffer_bin_complete;

  receive_buffer #(.FACE(FACE), .READERS(1)) buffer (
    .clk, .rst, .link_valid, .link_record, .link_ready, .link_up(1'b1),
    .step_open, .step_open_number, .timeout(1'b0), .timeout_step('0),
    .read_valid, .read_record, .read_ready,
    .stat_overflow_drop, .stat_broken, .stat_protocol_error,
    .bank_step(buffer_step), .bank_fill(buffer_fill), .bank_closed(buffer_closed),
    .bank_opened(buffer_opened),
    .snap_read_valid(buffer_read_valid), .snap_read_bank(buffer_read_bank),
    .snap_read_address(buffer_read_address), .snap_read_ready(buffer_read_ready),
    .snap_data_valid(buffer_data_valid), .snap_data_record(buffer_data_record),
    .bin_request(buffer_bin_request), .bin_walk(buffer_bin_walk), .bin_bank(buffer_bin_bank),
    .bin_address(buffer_bin_address), .bin_valid(buffer_bin_valid),
    .bin_pointer(buffer_bin_pointer), .bin_count(buffer_bin_count),
    .bin_complete(buffer_bin_complete)
  );

  // The other faces and the home store never hold a step here
  logic [FACES-1:0]  rx_read_valid, rx_read_bank, rx_read_ready, rx_data_valid;
  logic [9:0]        rx_read_address [FACES];
  record_t           rx_data_record [FACES];
  logic [STEP_W-1:0] rx_bank_step [FACES][2];
  logic [10:0]       rx_bank_fill [FACES][2];
  logic [1:0]        rx_bank_closed [FACES], rx_bank_opened [FACES], rx_bin_complete [FACES];
  logic [FACES-1:0]  rx_bin_request, rx_bin_walk, rx_bin_bank, rx_bin_valid;
  logic [9:0]        rx_bin_address [FACES], rx_bin_pointer [FACES];
  logic [10:0]       rx_bin_count [FACES];

  always_comb
    for (int f = 0; f < FACES; f++)
      if (f == FACE) begin
        buffer_read_valid   = rx_read_valid[f];
        buffer_read_bank    = rx_read_bank[f];
        buffer_read_address = rx_read_address[f];
        rx_read_ready[f]    = buffer_read_ready;
        rx_data_valid[f]    = buffer_data_valid;
        rx_data_record[f]   = buffer_data_record;
        rx_bank_step[f]     = buffer_step;
        rx_bank_fill[f]     = buffer_fill;
        rx_bank_closed[f]   = buffer_closed;
        rx_bank_opened[f]   = buffer_opened;
        buffer_bin_request  = rx_bin_request[f];
        buffer_bin_walk     = rx_bin_walk[f];
        buffer_bin_bank     = rx_bin_bank[f];
        buffer_bin_address  = rx_bin_address[f];
        rx_bin_valid[f]     = buffer_bin_valid;
        rx_bin_pointer[f]   = buffer_bin_pointer;
        rx_bin_count[f]     = buffer_bin_count;
        rx_bin_complete[f]  = buffer_bin_complete;
      end else begin
        rx_read_ready[f]   = 1'b0;
        rx_data_valid[f]   = 1'b0;
        rx_data_record[f]  = '0;
        rx_bank_step[f]    = '{16'hFFFF, 16'hFFFF};
        rx_bank_fill[f]    = '{11'd0, 11'd0};
        rx_bank_closed[f]  = 2'b00;
        rx_bank_opened[f]  = 2'b00;
        rx_bin_valid[f]    = 1'b0;
        rx_bin_pointer[f]  = '0;
        rx_bin_count[f]    = '0;
        rx_bin_complete[f] = 2'b00;
      end

  logic [STEP_W-1:0] no_step [2] = '{16'hFFFF, 16'hFFFF};
  logic [11:0]       no_fill [2] = '{12'd0, 12'd0};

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
  logic        home_read_valid, home_read_bank, home_cell_request, home_cell_walk, home_cell_bank;
  logic [10:0] home_read_address, home_cell_address;

  snapshot_unit unit (
    .clk, .rst, .tx_clk, .tx_rst,
    .snap_bus_request, .snap_bus_write, .snap_bus_address, .snap_bus_write_data,
    .snap_bus_response, .snap_bus_read_data, .snap_bus_error,
    .trailer_sent, .trailer_step, .step_begin(1'b0), .step_number('0),
    .home_read_valid, .home_read_bank, .home_read_address, .home_read_ready(1'b0),
    .home_data_valid(1'b0), .home_data_record('0), .home_bank_step(no_step),
    .home_bank_fill(no_fill), .home_bank_closed(2'b00), .home_bank_opened(2'b00),
    .home_cell_request, .home_cell_walk, .home_cell_bank, .home_cell_address,
    .home_cell_ready(1'b0), .home_cell_valid(1'b0), .home_cell_pointer('0),
    .home_cell_count('0),
    .rx_read_valid, .rx_read_bank, .rx_read_address, .rx_read_ready,
    .rx_data_valid, .rx_data_record, .rx_bank_step, .rx_bank_fill,
    .rx_bank_closed, .rx_bank_opened,
    .rx_bin_request, .rx_bin_walk, .rx_bin_bank, .rx_bin_address,
    .rx_bin_valid, .rx_bin_pointer, .rx_bin_count, .rx_bin_complete,
    .snap_valid, .snap_record, .snap_ready
  );

  int unsigned errors = 0, stream_density = 60, ends_taken = 0;
  record_t stream [$];
  record_t arrived [2][$];

  always @(posedge tx_clk) begin
    if (snap_valid && snap_ready) stream.push_back(snap_record);
    snap_ready <= $urandom_range(99) < stream_density;
  end

  // The output port's reader, which frees the bank once it has the end.
  // With wait_bins set it takes an end only once the bank's bins are
  // complete, so they stay readable.
  bit wait_bins = 1;
  logic [1:0] bins_seen = '0;

  logic ready_draw = 0;

  assign read_ready[0] = ready_draw
                         && !(wait_bins && read_valid[0] && rec_kind(read_record[0]) == KIND_END
                              && !buffer_bin_complete[rec_step(read_record[0])[0]]);

  always @(posedge clk) begin
    if (read_valid[0] && read_ready[0] && rec_kind(read_record[0]) == KIND_END) ends_taken++;
    ready_draw <= $urandom_range(99) < 70;
    bins_seen  <= (bins_seen | buffer_bin_complete) & ~buffer_opened;
  end

  // Cells counted in L/8 from -L/2, and the face's extent on each axis
  function automatic void extent(input int axis, output int low, output int high);
    if (axis == FACE / 2) begin
      low = FACE % 2 ? 12 : 0;
      high = low + 3;
    end else if (axis < FACE / 2) begin
      low = 0; high = 15;
    end else begin
      low = 4; high = 11;
    end
  endfunction

  function automatic int place(input record_t r, input int axis);
    int low, high, number;
    extent(axis, low, high);
    number = int'($signed(rec_coord(r, axis)[COORD_W-1:BOX_LOG2-3])) + 4;
    return number < low ? low : number > high ? high : number;
  endfunction

  // The halo atoms of a range, cell by cell with z fastest and newest first
  // through the bins, in arrival order when the bins were not complete
  function automatic void cells_expected(input int bank, input int low [3], input int high [3],
                                         output record_t atoms [$]);
    int from [3], to [3], extent_low, extent_high;
    atoms.delete();
    if (!bins_seen[bank]) begin
      foreach (arrived[bank][i])
        if (place(arrived[bank][i], 0) >= low[0] && place(arrived[bank][i], 0) <= high[0]
            && place(arrived[bank][i], 1) >= low[1] && place(arrived[bank][i], 1) <= high[1]
            && place(arrived[bank][i], 2) >= low[2] && place(arrived[bank][i], 2) <= high[2])
          atoms.push_back(arrived[bank][i]);
      return;
    end
    for (int a = 0; a < 3; a++) begin
      extent(a, extent_low, extent_high);
      from[a] = low[a] > extent_low ? low[a] : extent_low;
      to[a]   = high[a] < extent_high ? high[a] : extent_high;
    end
    for (int x = from[0]; x <= to[0]; x++)
      for (int y = from[1]; y <= to[1]; y++)
        for (int z = from[2]; z <= to[2]; z++)
          for (int i = arrived[bank].size() - 1; i >= 0; i--)
            if (place(arrived[bank][i], 0) == x && place(arrived[bank][i], 1) == y
                && place(arrived[bank][i], 2) == z)
              atoms.push_back(arrived[bank][i]);
  endfunction

  // One step on the link: open, begin, atoms in the face's extent with a few
  // strays, and the close record
  task automatic link_send(input record_t r);
    @(negedge clk);
    link_valid  = 1;
    link_record = r;
    @(negedge clk);
    link_valid = 0;
    repeat ($urandom_range(2, 9)) @(negedge clk);
  endtask

  task automatic link_step(input int step, input int atoms);
    record_t r;
    logic [SUM_W-1:0] sum;
    sum = '0;
    arrived[step % 2].delete();
    @(negedge clk);
    step_open        = 1;
    step_open_number = STEP_W'(step);
    @(negedge clk);
    step_open = 0;
    link_send(make_control(KIND_BEGIN, STEP_W'(step), '0, '0, '0, '0));
    for (int i = 0; i < atoms; i++) begin
      r = '0;
      r[KIND_MSB -: 2] = KIND_ATOM;
      for (int a = 0; a < 3; a++) begin
        int low, high;
        logic [COORD_W-1:0] coordinate;
        extent(a, low, high);
        coordinate = COORD_W'((low - 4) * (1 << 19))
                     + COORD_W'($urandom_range((high - low + 1) * (1 << 19) - 1));
        if ($urandom_range(99) < 3) coordinate = COORD_W'($urandom);
        case (a)
          0: r[X_LSB +: COORD_W] = coordinate;
          1: r[Y_LSB +: COORD_W] = coordinate;
          default: r[Z_LSB +: COORD_W] = coordinate;
        endcase
      end
      r[INDEX_LSB +: INDEX_W] = INDEX_W'(step * 4096 + i);
      sum += rec_sum_term(r);
      arrived[step % 2].push_back(r);
      link_send(r);
    end
    link_send(make_control(KIND_END, STEP_W'(step), COUNT_W'(atoms), sum,
                           COORD_W'(HALO_WIDTH_DEFAULT), '0));
  endtask

  // The trailer follows the reader's end record
  task automatic close_step(input int step, input int ends_wanted);
    int waited;
    waited = 0;
    while (ends_taken < ends_wanted && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    if (ends_taken < ends_wanted) begin
      $display("ERROR: the reader never took the end of step %0d", step);
      errors++;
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
    $display("snapshot-receive: %s: %0d atoms, outcome %0d, %0d errors", name, sent,
             rec_status(last), errors);
    stream.delete();
    repeat (10) @(posedge clk);
  endtask

  initial begin
    record_t atoms [$];

    $display("snapshot-receive: start, face %0d", FACE);
    repeat (5) @(posedge clk);
    rst = 0;
    tx_rst = 0;
    repeat (20) @(posedge clk);

    // a closed and freed step, read whole and through its bins
    link_step(1, 400);
    close_step(1, 1);
    write_register(8'h00, 32'(SNAP_FACE | (FACE << 4)));
    check_stream("one face", 1, arrived[1], 0);
    write_register(8'h00, 32'(SNAP_HALO));
    check_stream("whole halo", 1, arrived[1], 0);
    if (!bins_seen[1]) begin
      $display("ERROR: the bins of step 1 never completed");
      errors++;
    end
    write_register(8'h04, 32'h000);
    write_register(8'h08, 32'hFFF);
    write_register(8'h00, 32'(SNAP_HALO_CELLS));
    cells_expected(1, '{0, 0, 0}, '{15, 15, 15}, atoms);
    check_stream("halo cells through the bins, all", 1, atoms, 0);
    write_register(8'h04, 32'h9D3);
    write_register(8'h08, 32'hBEA);
    write_register(8'h00, 32'(SNAP_HALO_CELLS));
    cells_expected(1, '{3, 13, 9}, '{10, 14, 11}, atoms);
    check_stream("halo cells through the bins, a block", 1, atoms, 0);

    // The next step arrives while step 1 is read, and its reader does not
    // wait for the bins. Then step 4 opens step 2's bank during a read.
    wait_bins = 0;
    fork
      link_step(2, 1000);
      begin
        write_register(8'h00, 32'(SNAP_FACE | (FACE << 4)));
        check_stream("one face during the next step", 1, arrived[1], 0);
      end
    join
    close_step(2, 2);
    write_register(8'h04, 32'h000);
    write_register(8'h08, 32'hFFF);
    write_register(8'h00, 32'(SNAP_HALO_CELLS));
    cells_expected(0, '{0, 0, 0}, '{15, 15, 15}, atoms);
    check_stream(bins_seen[0] ? "halo cells of step 2 through the bins"
                              : "halo cells of step 2 through the filter", 2, atoms, 0);
    stream_density = 0;
    write_register(8'h00, 32'(SNAP_FACE | (FACE << 4)));
    repeat (100) @(posedge clk);
    begin
      record_t old [$];
      old = arrived[0];
      fork
        link_step(4, 20);
        begin
          repeat (200) @(posedge clk);
          stream_density = 60;
        end
      join
      check_stream("bank reopened", 2, old, 1, 1);
    end

    if (errors != 0) $fatal(1, "snapshot-receive: FAIL, %0d errors", errors);
    $display("snapshot-receive: PASS");
    $finish;
  end

endmodule
