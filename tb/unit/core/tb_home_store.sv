// Home store testbench

`timescale 1ns/1ps

module tb_home_store #(
  parameter int TAG_W = 12
);
  import halo_pkg::*;

  // home status bit of a lost step numbered off its entry
  localparam int HS_PROTOCOL = 5;

  logic clk = 0, rst = 1;
  logic in_valid = 0;
  record_t in_record = '0;
  logic bus_aligned = 1;
  logic [COORD_W-1:0] width_next = COORD_W'(HALO_WIDTH_DEFAULT);
  logic [STEP_W-1:0] width_step = '0;
  logic width_step_armed = 0;
  logic bcast_valid;
  record_t bcast_record;
  logic [FACES-1:0] bcast_ready = '1;
  logic step_begin, step_end;
  logic [STEP_W-1:0] step_number;
  logic [COORD_W-1:0] step_width;
  logic [STATUS_W-1:0] home_status;
  logic stat_corrected, stat_uncorrectable, stat_home_dropped;
  int unsigned corrected_count = 0, uncorrectable_count = 0, dropped_count = 0;

  // snapshot and cell index ports
  logic snap_read_valid = 0, snap_read_bank = 0;
  logic [10:0] snap_read_address = '0;
  logic snap_read_ready, snap_data_valid;
  record_t snap_data_record;
  logic [STEP_W-1:0] bank_step [2];
  logic [11:0] bank_fill [2];
  logic [1:0] bank_closed, bank_opened;
  logic cell_request = 0, cell_walk = 0, cell_bank = 0;
  logic [10:0] cell_address = '0;
  logic cell_ready, cell_valid;
  logic [10:0] cell_pointer;
  logic [11:0] cell_count;

  home_store #(.INDEX_TAG_W(TAG_W)) dut (.*);

  always #5 clk = ~clk;

  // Expected broadcast, with a mask of the bits to compare
  record_t expected [$];
  record_t expected_mask [$];
  int unsigned errors = 0, checked = 0, begins = 0, ends = 0;
  int unsigned ready_density = 100;

  // Atom positions and input spacing. The mask gathers atoms into a few
  // cells, and a fixed x cell puts every atom of a step into one slab.
  logic [COORD_W-1:0] position_mask = COORD_W'(BOX_EDGE - 1);
  int x_cell = -1;
  int unsigned gap_low = 2, gap_high = 4;
  record_t step_atoms [$];

  function automatic record_t make_atom(input int index, input bit in_range);
    record_t r;
    r = '0;
    r[KIND_MSB -: 2] = KIND_ATOM;
    r[X_LSB +: COORD_W] = in_range ? COORD_W'($urandom_range(BOX_EDGE - 1)) & position_mask
                                   : 24'hC00000;
    if (in_range && x_cell >= 0)
      r[X_LSB + 19 +: 3] = 3'(x_cell);
    r[Y_LSB +: COORD_W] = COORD_W'($urandom_range(BOX_EDGE - 1)) & position_mask;
    r[Z_LSB +: COORD_W] = COORD_W'($urandom_range(BOX_EDGE - 1)) & position_mask;
    r[INDEX_LSB +: INDEX_W] = INDEX_W'(index);
    r[TYPE_LSB +: TYPE_W] = TYPE_W'($urandom);
    r[FLAGS_LSB +: FLAGS_W] = FLAGS_W'($urandom);
    return r;
  endfunction

  task automatic send(input record_t r);
    @(negedge clk);
    in_valid  = 1;
    in_record = r;
    @(posedge clk);
    #1 in_valid = 0;
    repeat ($urandom_range(gap_low, gap_high) - 1) @(posedge clk);
  endtask

  task automatic expect_record(input record_t r, input record_t mask = '1);
    expected.push_back(r);
    expected_mask.push_back(mask);
  endtask

  // Write one step and queue what the broadcast must show
  task automatic write_step(input int step, input int atoms, input int width,
                            input int out_of_range = -1, input int count_error = 0,
                            input int sum_error = 0, input int extra_status = 0);
    logic [SUM_W-1:0] sum;
    logic [STATUS_W-1:0] status;
    record_t atom;
    sum = '0;
    status = STATUS_W'(extra_status);
    step_atoms.delete();
    send(make_control(KIND_BEGIN, STEP_W'(step), '0, '0, '0, '0));
    expect_record(make_control(KIND_BEGIN, STEP_W'(step), '0, '0, COORD_W'(width), '0));
    for (int i = 0; i < atoms; i++) begin
      atom = make_atom(step * 4096 + i, i != out_of_range);
      sum += rec_sum_term(atom);
      send(atom);
      if (i != out_of_range) begin
        expect_record(atom);
        step_atoms.push_back(atom);
      end
    end
    if (out_of_range >= 0) status[HS_INCOMPLETE] = 1;
    if (count_error != 0) status |= STATUS_W'((1 << HS_COUNT) | (1 << HS_INCOMPLETE));
    if (sum_error != 0) status |= STATUS_W'((1 << HS_SUM) | (1 << HS_INCOMPLETE));
    send(make_control(KIND_END, STEP_W'(step), COUNT_W'(atoms + count_error),
                      sum + SUM_W'(sum_error), '0, '0));
    expect_record(make_control(KIND_END, STEP_W'(step), COUNT_W'(atoms), sum, COORD_W'(width),
                               status));
  endtask

  // A step sent while both banks are held
  task automatic lost_step(input int step);
    send(make_control(KIND_BEGIN, STEP_W'(step), '0, '0, '0, '0));
    send(make_control(KIND_END, STEP_W'(step), '0, '0, '0, '0));
    expect_record(make_control(KIND_BEGIN, STEP_W'(step), '0, '0, 24'd500000, '0));
    expect_record(make_control(KIND_END, STEP_W'(step), '0, '0, 24'd500000,
                               STATUS_W'((1 << HS_COUNT) | (1 << HS_INCOMPLETE))));
  endtask

  // The step order never needs a fourth entry, so no begin is ever refused
  int unsigned deepest_order = 0;

  always @(posedge clk)
    if (!rst) begin
      if (dut.order_count > deepest_order) deepest_order = dut.order_count;
      if (dut.order_count > 3 || (dut.open_request && !dut.order_room)) begin
        $display("ERROR: step order holds %0d entries, begin refused %0b at %t",
                 dut.order_count, dut.open_request && !dut.order_room, $time);
        errors++;
      end
    end

  // Cell index model and reads
  function automatic int home_cell(input record_t r);
    return {r[X_LSB + 19 +: 3], r[Y_LSB + 19 +: 3], r[Z_LSB + 19 +: 3]};
  endfunction

  int answer_pointer [$];
  int answer_count [$];
  record_t snap_answer [$];
  int opened_count [2] = '{0, 0};

  always @(posedge clk) begin
    if (cell_valid) begin
      answer_pointer.push_back(cell_pointer);
      answer_count.push_back(cell_count);
    end
    if (snap_data_valid) snap_answer.push_back(snap_data_record);
    for (int b = 0; b < 2; b++)
      if (bank_opened[b]) opened_count[b]++;
  end

  task automatic index_request(input bit walk, input bit bank, input int address,
                               output int pointer, output int count);
    int waited;
    @(negedge clk);
    cell_request = 1;
    cell_walk    = walk;
    cell_bank    = bank;
    cell_address = 11'(address);
    #1;
    while (!cell_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    cell_request = 0;
    waited = 0;
    while (answer_pointer.size() == 0 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (answer_pointer.size() == 0) begin
      $display("ERROR: no cell index answer for %0d of bank %0d", address, bank);
      errors++;
      pointer = 0;
      count = 0;
    end else begin
      pointer = answer_pointer.pop_front();
      count = answer_count.pop_front();
    end
  endtask

  // Compare every cell's count and list, newest atom first, with the model
  task automatic check_index(input string name, input bit bank, input record_t atoms [$]);
    int lists [512][$];
    int head, count, pointer, next, unused_count, mismatches;
    mismatches = 0;
    for (int a = atoms.size() - 1; a >= 0; a--)
      lists[home_cell(atoms[a])].push_back(a);
    for (int number = 0; number < 512; number++) begin
      index_request(0, bank, number, head, count);
      if (count != lists[number].size()) begin
        if (mismatches++ < 5)
          $display("ERROR: %s: cell %0d holds %0d atoms, expected %0d", name, number, count,
                   lists[number].size());
        errors++;
        continue;
      end
      pointer = head;
      for (int i = 0; i < count; i++) begin
        if (pointer != lists[number][i]) begin
          if (mismatches++ < 5)
            $display("ERROR: %s: cell %0d place %0d is atom %0d, expected %0d", name, number, i,
                     pointer, lists[number][i]);
          errors++;
          break;
        end
        if (i != count - 1) begin
          index_request(1, bank, pointer, next, unused_count);
          pointer = next;
        end
      end
    end
    $display("home-store: %s: cell index of bank %0d checked, %0d atoms, %0d errors", name, bank,
             atoms.size(), errors);
  endtask

  // Read a bank through the snapshot port and compare it with the model
  task automatic check_snapshot(input string name, input bit bank, input record_t atoms [$]);
    int waited;
    snap_answer.delete();
    for (int a = 0; a < atoms.size(); a++) begin
      @(negedge clk);
      snap_read_valid   = 1;
      snap_read_bank    = bank;
      snap_read_address = 11'(a);
      #1;
      while (!snap_read_ready) begin
        @(negedge clk);
        #1;
      end
    end
    @(negedge clk);
    snap_read_valid = 0;
    waited = 0;
    while (snap_answer.size() < atoms.size() && waited < 50) begin
      @(negedge clk);
      waited++;
    end
    if (snap_answer.size() != atoms.size()) begin
      $display("ERROR: %s: %0d snapshot records, expected %0d", name, snap_answer.size(),
               atoms.size());
      errors++;
    end else
      for (int a = 0; a < atoms.size(); a++)
        if (snap_answer[a] != atoms[a]) begin
          $display("ERROR: %s: snapshot record %0d is %h, expected %h", name, a, snap_answer[a],
                   atoms[a]);
          errors++;
        end
    $display("home-store: %s: %0d records read from bank %0d, %0d errors", name, atoms.size(),
             bank, errors);
  endtask

  // Check the broadcast
  always @(posedge clk) begin
    if (!rst && bcast_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR: unexpected broadcast %h", bcast_record);
        errors++;
      end else begin
        record_t want, mask;
        want = expected.pop_front();
        mask = expected_mask.pop_front();
        if (((bcast_record ^ want) & mask) != '0) begin
          $display("ERROR: broadcast %h, expected %h at %t", bcast_record, want, $time);
          errors++;
        end
        checked++;
      end
    end
    if (step_begin) begins++;
    if (step_end) ends++;
    if (!rst && stat_corrected) corrected_count++;
    if (!rst && stat_uncorrectable) uncorrectable_count++;
    if (!rst && stat_home_dropped) dropped_count++;
    for (int f = 0; f < FACES; f++)
      bcast_ready[f] <= $urandom_range(99) < ready_density;
  end

  task automatic drain(input string name);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      $display("ERROR: %s: %0d broadcast records missing", name, expected.size());
      errors++;
      expected.delete();
      expected_mask.delete();
    end
    repeat (10) @(posedge clk);
    $display("home-store: %s done, %0d records checked, %0d errors", name, checked, errors);
  endtask

  // Side processes, started by events so that the main sequence needs no
  // fork, which Verilator 5.046 can split into functions that do not compile
  event align_kick, reset_kick, read_kick;
  bit   read_finished;
  record_t read_atoms [$];

  initial forever begin
    @(align_kick);
    repeat (20) @(posedge clk);
    bus_aligned = 0;
    repeat (3) @(posedge clk);
    bus_aligned = 1;
  end

  initial forever begin
    @(reset_kick);
    repeat (200) @(posedge clk);
    @(negedge clk);
    rst = 1;
    @(negedge clk);
    rst = 0;
  end

  initial forever begin
    @(read_kick);
    repeat (40) @(posedge clk);
    @(negedge clk);
    snap_read_bank = 1;
    snap_read_valid = 0;
    #1;
    if (snap_read_ready) begin
      $display("ERROR: snapshot port ready for bank 1 during its write-back");
      errors++;
    end
    check_snapshot("bank 0 during a write-back", 0, read_atoms);
    check_index("bank 0 during a write-back", 0, read_atoms);
    read_finished = 1;
  end

  // Lose the bus alignment in mid-step
  task automatic alignment_loss();
    -> align_kick;
    write_step(6, 20, HALO_WIDTH_DEFAULT, -1, 0, 0, (1 << HS_BUS_ALIGN) | (1 << HS_INCOMPLETE));
    drain("alignment loss");
  endtask

  // Reset in mid-step, then write at once. The applied width survives the
  // reset, because no change is armed.
  task automatic reset_mid_step();
    -> reset_kick;
    write_step(25, 300, 500000);
    expected.delete();
    expected_mask.delete();
    repeat (20) @(posedge clk);
    write_step(26, 8, 500000);
    drain("reset in mid-step");
  endtask

  // Check the cell index and the snapshot port, at rest and during the
  // other bank's write-back
  task automatic index_and_snapshot();
    record_t even_atoms [$], odd_atoms [$];
    int opened_before [2];

    ready_density = 90;
    write_step(30, 600, 500000);
    drain("step for the cell index");
    even_atoms = step_atoms;
    if (bank_step[0] != 16'd30 || bank_fill[0] != 12'd600 || !bank_closed[0]) begin
      $display("ERROR: bank 0 shows step %0d, fill %0d, closed %0b", bank_step[0], bank_fill[0],
               bank_closed[0]);
      errors++;
    end
    check_index("scattered step", 0, even_atoms);

    // a single-bit error is corrected on the snapshot path as well
    dut.memory_even[5][40] = ~dut.memory_even[5][40];
    check_snapshot("bank at rest", 0, even_atoms);

    // Read bank 0 while step 31 is written into bank 1 at one atom a
    // cycle, gathered into eight cells so that inserts meet in the index
    opened_before = opened_count;
    position_mask = 24'h0FFFFF;
    gap_low = 1;
    gap_high = 1;
    read_atoms = even_atoms;
    read_finished = 0;
    -> read_kick;
    write_step(31, 1500, 500000);
    while (!read_finished) @(posedge clk);
    odd_atoms = step_atoms;
    gap_low = 2;
    gap_high = 4;
    position_mask = COORD_W'(BOX_EDGE - 1);
    drain("step written during snapshot reads");
    check_index("back-to-back inserts", 1, odd_atoms);
    check_snapshot("bank 1 at rest", 1, odd_atoms);
    if (opened_count[1] != opened_before[1] + 1 || opened_count[0] != opened_before[0]) begin
      $display("ERROR: bank_opened pulsed %0d and %0d times, expected 0 and 1",
               opened_count[0] - opened_before[0], opened_count[1] - opened_before[1]);
      errors++;
    end
  endtask

  // Open bank 0 once more than its tag can count, each step in its own
  // x slab, with time between for the scrubber. Only the last step's cells
  // may show atoms.
  task automatic tag_wrap();
    for (int k = 0; k <= (TAG_W < 12 ? 1 << TAG_W : 4); k++) begin
      x_cell = k % 8;
      write_step(200 + 2 * k, 30, 500000);
      drain("tag wrap step");
      repeat (1200) @(posedge clk);
    end
    x_cell = -1;
    check_index("tag wrap", 0, step_atoms);
  endtask

  initial begin
    $display("home-store: start, index tag %0d bits", TAG_W);
    if ($test$plusargs("tag_wrap_only")) width_next = 24'd500000;
    repeat (4) @(posedge clk);
    rst = 0;
    repeat (4) @(posedge clk);

    // A narrow tag build runs the tag wrap alone
    if ($test$plusargs("tag_wrap_only")) begin
      ready_density = 90;
      tag_wrap();
      if (errors != 0) $fatal(1, "home-store: FAIL, %0d errors", errors);
      $display("home-store: PASS, %0d records checked", checked);
      $finish;
    end

    // normal steps with a slow broadcast
    ready_density = 95;
    write_step(1, 40, HALO_WIDTH_DEFAULT);
    write_step(2, 2048, HALO_WIDTH_DEFAULT);
    drain("two full steps");
    if (begins != 2 || ends != 2) begin
      $display("ERROR: %0d step begins and %0d step ends, expected 2 and 2", begins, ends);
      errors++;
    end

    // count, checksum, range and alignment faults
    write_step(3, 10, HALO_WIDTH_DEFAULT, -1, 1, 0);
    write_step(4, 10, HALO_WIDTH_DEFAULT, -1, 0, 5);
    write_step(5, 10, HALO_WIDTH_DEFAULT, 4);
    drain("count, checksum and range faults");
    if (dropped_count != 1) begin
      $display("ERROR: dropped_count %0d, expected 1", dropped_count);
      errors++;
    end

    alignment_loss();

    // width staging takes effect at the armed step only
    width_next = 24'd500000;
    width_step = 16'd8;
    width_step_armed = 1;
    write_step(7, 5, HALO_WIDTH_DEFAULT);
    write_step(8, 5, 500000);
    write_step(9, 5, 500000);
    drain("width staging");
    if (step_width != 24'd500000) begin
      $display("ERROR: step_width %0d after the armed step", step_width);
      errors++;
    end
    width_step_armed = 0;

    // single and double bit errors in a held bank
    ready_density = 0;
    repeat (5) @(posedge clk);
    // The broadcast queue holds the first eight items, so the flips go to
    // atoms 9 to 11, which are still in memory.
    write_step(10, 12, 500000);
    repeat (5) @(posedge clk);
    dut.memory_even[9][17] = ~dut.memory_even[9][17];
    dut.memory_even[10][3] = ~dut.memory_even[10][3];
    dut.memory_even[10][90] = ~dut.memory_even[10][90];
    dut.memory_even[11][115] = ~dut.memory_even[11][115];
    // the double error leaves atom 10 corrupt, so only its kind is compared
    expected_mask[11] = {2'b11, 106'b0};
    expected[expected.size() - 1][HS_ECC] = 1;
    expected[expected.size() - 1][HS_INCOMPLETE] = 1;
    ready_density = 90;
    drain("ECC");
    if (corrected_count != 2 || uncorrectable_count != 1) begin
      $display("ERROR: corrected %0d uncorrectable %0d, expected 2 and 1",
               corrected_count, uncorrectable_count);
      errors++;
    end

    // a begin inside an open write-back ends the open step short
    send(make_control(KIND_BEGIN, 16'd11, '0, '0, '0, '0));
    expect_record(make_control(KIND_BEGIN, 16'd11, '0, '0, 24'd500000, '0));
    begin
      record_t atom;
      atom = make_atom(1, 1);
      send(atom);
      expect_record(atom);
      expect_record(make_control(KIND_END, 16'd11, 16'd1, rec_sum_term(atom), 24'd500000,
                                 STATUS_W'((1 << HS_COUNT) | (1 << HS_INCOMPLETE))));
    end
    write_step(12, 3, 500000);
    drain("begin inside a write-back");

    // A begin for a bank still being broadcast gives an empty step whose end
    // is incomplete with the count bit, after the steps ahead of it.
    ready_density = 0;
    repeat (5) @(posedge clk);
    begin
      int unsigned dropped_before, ends_before;
      dropped_before = dropped_count;
      ends_before = ends;
      write_step(15, 12, 500000);
      write_step(16, 3, 500000);
      send(make_control(KIND_BEGIN, 16'd17, '0, '0, '0, '0));
      for (int i = 0; i < 5; i++) send(make_atom(17 * 4096 + i, 1));
      send(make_control(KIND_END, 16'd17, 16'd5, '0, '0, '0));
      expect_record(make_control(KIND_BEGIN, 16'd17, '0, '0, 24'd500000, '0));
      expect_record(make_control(KIND_END, 16'd17, '0, '0, 24'd500000,
                                 STATUS_W'((1 << HS_COUNT) | (1 << HS_INCOMPLETE))));
      ready_density = 90;
      drain("begin for a held bank");
      if (dropped_count != dropped_before + 7 || ends != ends_before + 3
          || home_status != STATUS_W'((1 << HS_COUNT) | (1 << HS_INCOMPLETE))) begin
        $display("ERROR: held bank: %0d dropped, %0d step ends, home status %h",
                 dropped_count - dropped_before, ends - ends_before, home_status);
        errors++;
      end
    end

    // Lost steps after two held banks are kept on the newest entry and go
    // out after it, numbered on from it. Step 27 is sent where 24 is due,
    // so its begin and end carry 24 with home status bit 5.
    ready_density = 0;
    repeat (5) @(posedge clk);
    begin
      int unsigned ends_before;
      ends_before = ends;
      write_step(18, 10, 500000);
      write_step(19, 10, 500000);
      for (int step = 20; step < 25; step++) begin
        send(make_control(KIND_BEGIN, STEP_W'(step == 24 ? 27 : step), '0, '0, '0, '0));
        send(make_control(KIND_END, STEP_W'(step == 24 ? 27 : step), '0, '0, '0, '0));
        expect_record(make_control(KIND_BEGIN, STEP_W'(step), '0, '0, 24'd500000, '0));
        expect_record(make_control(KIND_END, STEP_W'(step), '0, '0, 24'd500000,
                                   STATUS_W'((1 << HS_COUNT) | (1 << HS_INCOMPLETE)
                                             | (step == 24 ? 1 << HS_PROTOCOL : 0))));
      end
      ready_density = 90;
      drain("lost steps after two held banks");
      if (ends != ends_before + 7) begin
        $display("ERROR: lost steps: %0d step ends, expected 7", ends - ends_before);
        errors++;
      end
    end
    write_step(25, 4, 500000);
    drain("step after the lost steps");

    // An entry still sending its lost steps, behind two banks opened anew,
    // fills the step order to its deepest, three entries
    ready_density = 0;
    repeat (5) @(posedge clk);
    write_step(40, 20, 500000);
    write_step(41, 20, 500000);
    for (int step = 42; step < 52; step++) lost_step(step);
    ready_density = 100;
    begin
      int waited;
      waited = 0;
      while (!dut.read_lost && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (!dut.read_lost) begin
        $display("ERROR: the reader never reached the lost steps of step 41");
        errors++;
      end
    end
    ready_density = 0;
    write_step(52, 6, 500000);
    write_step(53, 6, 500000);
    lost_step(54);
    ready_density = 90;
    drain("lost steps behind two reopened banks");
    if (deepest_order != 3) begin
      $display("ERROR: deepest step order %0d, expected 3", deepest_order);
      errors++;
    end

    reset_mid_step();

    index_and_snapshot();

    tag_wrap();

    if (errors != 0) $fatal(1, "home-store: FAIL, %0d errors", errors);
    $display("home-store: PASS, %0d records checked", checked);
    $finish;
  end

endmodule
