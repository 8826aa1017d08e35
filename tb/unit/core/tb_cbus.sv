// Compute bus ports testbench

`timescale 1ns/1ps

module tb_cbus;
  import halo_pkg::*;

  // core clocks of the two ports differ from the bus clock
  logic clk = 0, rst = 1;
  logic bus_clk = 0, bus_rst = 1;
  logic tx_clk = 0, tx_rst = 1;

  always #5.000 bus_clk = ~bus_clk;
  always #4.985 clk = ~clk;
  always #5.020 tx_clk = ~tx_clk;

  // Receive port, driven by the testbench or by the transmit port
  logic loopback = 0;
  logic [35:0] sender_data = '0;
  logic cd_rx_clk;
  logic [35:0] cd_rx_data;
  logic out_valid, aligned;
  record_t out_record;
  logic stat_slot_error;
  logic [15:0] slot_error_count = '0;

  // count the slot error pulses
  always @(posedge clk) if (stat_slot_error) slot_error_count <= slot_error_count + 16'd1;

  logic cd_tx_clk;
  logic [35:0] cd_tx_data;
  logic in_valid = 0, in_ready;
  record_t in_record = '0;

  assign cd_rx_clk  = loopback ? cd_tx_clk : bus_clk;
  assign cd_rx_data = loopback ? cd_tx_data : sender_data;

  cbus_rx_port rx (.cd_rx_clk, .cd_rx_data, .cd_rx_rst(bus_rst), .clk, .rst, .out_valid,
                   .out_record, .aligned, .stat_slot_error);

  cbus_tx_port tx (.clk(tx_clk), .rst(tx_rst), .in_valid, .in_record, .in_ready, .cd_tx_clk,
                   .cd_tx_data);

  record_t expected [$];
  bit disturbed = 0;
  int unsigned errors = 0, received = 0, sequence_number = 0;

  function automatic record_t make_record();
    record_t r;
    r = {$urandom, $urandom, $urandom, $urandom};
    r[KIND_MSB -: 2] = $urandom_range(1, 3);
    r[INDEX_LSB +: 20] = 20'(sequence_number);
    sequence_number++;
    return r;
  endfunction

  function automatic record_t make_atom();
    record_t r;
    r = make_record();
    r[KIND_MSB -: 2] = KIND_ATOM;
    return r;
  endfunction

  // Send beats on the falling edge, as the compute device does, and fill
  // with idle slots when nothing is queued
  logic [35:0] beats [$];

  always @(negedge bus_clk) begin
    if (beats.size() == 0) begin
      beats.push_back(SYNC_BEAT0);
      beats.push_back(SYNC_BEAT1);
      beats.push_back(SYNC_BEAT2);
    end
    sender_data <= beats.pop_front();
  end

  task automatic beat(input logic [35:0] data);
    beats.push_back(data);
  endtask

  task automatic flush();
    while (beats.size() > 3) @(negedge bus_clk);
    repeat (4) @(negedge bus_clk);
  endtask

  task automatic idle_slot();
    beat(SYNC_BEAT0);
    beat(SYNC_BEAT1);
    beat(SYNC_BEAT2);
  endtask

  task automatic record_slot(input record_t r, input bit expect_it);
    beat(r[107:72]);
    beat(r[71:36]);
    beat(r[35:0]);
    if (expect_it) expected.push_back(r);
  endtask

  // Check the core side
  always @(posedge clk)
    if (!rst && out_valid) begin
      received++;
      if (!disturbed) begin
        if (expected.size() == 0) begin
          $display("ERROR: unexpected record %h at %t", out_record, $time);
          errors++;
        end else begin
          record_t want;
          want = expected.pop_front();
          if (out_record !== want) begin
            $display("ERROR: record %h, expected %h at %t", out_record, want, $time);
            errors++;
          end
        end
      end
    end

  task automatic settle(input string name);
    flush();
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %s: %0d records missing", name, expected.size());
      errors++;
      expected.delete();
    end
    $display("cbus: %s done, %0d received, %0d slot errors, aligned %b, %0d errors", name,
             received, slot_error_count, aligned, errors);
  endtask

  // Transmit side checker: sample on the rising forwarded clock
  logic [35:0] tx_beats [3];
  int tx_phase = -1, tx_idle_run = 0;
  record_t tx_expected [$];
  int unsigned tx_records = 0;

  always @(posedge cd_tx_clk) begin
    tx_beats[0] = tx_beats[1];
    tx_beats[1] = tx_beats[2];
    tx_beats[2] = cd_tx_data;
    if (tx_phase < 0) begin
      if (tx_beats[0] == SYNC_BEAT0 && tx_beats[1] == SYNC_BEAT1 && tx_beats[2] == SYNC_BEAT2)
        tx_phase = 0;
    end else if (++tx_phase == 3) begin
      tx_phase = 0;
      if (tx_beats[0] == SYNC_BEAT0 && tx_beats[1] == SYNC_BEAT1 && tx_beats[2] == SYNC_BEAT2) begin
        tx_idle_run++;
      end else begin
        record_t r;
        r = {tx_beats[0], tx_beats[1], tx_beats[2]};
        if (rec_kind(r) == KIND_BEGIN && tx_idle_run < 4) begin
          $display("ERROR: step begin after %0d idle slots", tx_idle_run);
          errors++;
        end
        if (tx_expected.size() == 0 || r !== tx_expected[0]) begin
          $display("ERROR: bus output %h, expected %h", r,
                   tx_expected.size() ? tx_expected[0] : '0);
          errors++;
        end
        if (tx_expected.size()) void'(tx_expected.pop_front());
        tx_records++;
        tx_idle_run = 0;
      end
    end
  end

  // Offer records back to back while streaming, and check that no record
  // is taken while the transmit port is in reset
  bit streaming = 0, counting = 0;
  int unsigned tx_taken = 0;

  always @(posedge tx_clk)
    if (counting) begin
      if (in_valid && in_ready) begin
        if (tx_rst) begin
          $display("ERROR: record taken in reset at %t", $time);
          errors++;
        end
        tx_expected.push_back(in_record);
        expected.push_back(in_record);
        tx_taken++;
        in_record <= make_atom();
      end
      in_valid <= streaming;
    end

  // Reset the transmit port while beat reset_beat of a record slot leaves
  // it, for cycles cycles, then check the first cycle after the reset
  task automatic tx_reset_in_beat(input int reset_beat, input int cycles);
    int unsigned taken_before, errors_before;
    logic [1:0] first_beat;
    errors_before = errors;
    #1;
    taken_before = tx_taken;
    do begin
      @(posedge tx_clk);
      #1;
    end while (tx_taken == taken_before);
    taken_before = tx_taken;
    repeat (reset_beat) @(posedge tx_clk);
    if (reset_beat != 0) #1;
    tx_rst = 1;
    #0.1;
    if (tx.beat != 2'(reset_beat)) begin
      $display("ERROR: reset asserted in beat %0d, not %0d", tx.beat, reset_beat);
      errors++;
    end
    repeat (cycles) @(posedge tx_clk);
    #1 tx_rst = 0;
    #0.1;
    if (tx_taken != taken_before) begin
      $display("ERROR: %0d records taken in the reset", tx_taken - taken_before);
      errors++;
    end
    first_beat = tx.beat;
    if (first_beat == 2'd2 && !in_ready) begin
      $display("ERROR: record refused in the first cycle after the reset");
      errors++;
    end
    @(posedge tx_clk);
    #1;
    if (tx_taken != taken_before + (first_beat == 2'd2 ? 1 : 0)) begin
      $display("ERROR: first cycle after the reset took %0d records", tx_taken - taken_before);
      errors++;
    end
    repeat (12) @(posedge tx_clk);
    $display("cbus: transmit reset in beat %0d for %0d cycles, %0d errors", reset_beat, cycles,
             errors - errors_before);
  endtask

  task automatic tx_send(input record_t r);
    @(negedge tx_clk);
    in_valid  = 1;
    in_record = r;
    do @(posedge tx_clk); while (!in_ready);
    #0.1;
    in_valid = 0;
    tx_expected.push_back(r);
    expected.push_back(r);
  endtask

  initial begin
    $display("cbus: start");
    repeat (3) @(posedge bus_clk);
    bus_rst = 0;
    #7 rst = 0;

    // records before lock are dropped and counted
    beat(36'h1);
    for (int i = 0; i < 3; i++) record_slot(make_record(), 0);
    repeat (4) idle_slot();
    for (int i = 0; i < 40; i++) begin
      record_slot(make_record(), 1);
      repeat ($urandom_range(0, 2)) idle_slot();
    end
    settle("lock and records");
    if (!aligned || slot_error_count < 3) begin
      $display("ERROR: aligned %b with %0d slot errors after start", aligned, slot_error_count);
      errors++;
    end

    // a bad idle slot drops the lock until two good ones
    idle_slot();
    beat(SYNC_BEAT0);
    beat(SYNC_BEAT1 ^ 36'h100);
    beat(SYNC_BEAT2);
    record_slot(make_record(), 0);
    repeat (2) idle_slot();
    for (int i = 0; i < 20; i++) record_slot(make_record(), 1);
    repeat (2) idle_slot();
    settle("bad idle slot");

    // A sender that restarts one beat later is realigned by its idle slots.
    // The extra beat has kind 1, so no shifted slot starts with kind 0.
    disturbed = 1;
    beat(SYNC_BEAT2);
    repeat (6) idle_slot();
    flush();
    repeat (20) @(posedge clk);
    disturbed = 0;
    for (int i = 0; i < 20; i++) record_slot(make_record(), 1);
    repeat (2) idle_slot();
    settle("shifted sender");

    // each side reset alone in mid-traffic, with a record right after
    disturbed = 1;
    fork
      begin
        for (int i = 0; i < 30; i++) record_slot(make_record(), 0);
        flush();
      end
      begin
        repeat (40) @(posedge bus_clk);
        #1.3 bus_rst = 1;
        repeat (2) @(posedge bus_clk);
        #1.3 bus_rst = 0;
      end
    join
    disturbed = 1;
    repeat (10) @(posedge clk);
    expected.delete();
    disturbed = 0;
    repeat (4) idle_slot();
    for (int i = 0; i < 10; i++) record_slot(make_record(), 1);
    settle("bus side reset");

    disturbed = 1;
    fork
      begin
        for (int i = 0; i < 30; i++) record_slot(make_record(), 0);
        flush();
      end
      begin
        repeat (40) @(posedge clk);
        #1.1 rst = 1;
        repeat (2) @(posedge clk);
        #1.1 rst = 0;
      end
    join
    disturbed = 1;
    repeat (10) @(posedge clk);
    expected.delete();
    disturbed = 0;
    for (int i = 0; i < 10; i++) record_slot(make_record(), 1);
    settle("core side reset");

    // loop the transmit port back into the receive port
    loopback = 1;
    disturbed = 1;
    repeat (3) @(posedge tx_clk);
    tx_rst = 0;
    repeat (40) @(posedge tx_clk);
    disturbed = 0;
    for (int i = 0; i < 60; i++) begin
      record_t r;
      r = make_record();
      if (i % 20 == 0) r[KIND_MSB -: 2] = KIND_BEGIN;
      tx_send(r);
      repeat ($urandom_range(0, 4)) @(posedge tx_clk);
    end
    repeat (40) @(posedge tx_clk);
    settle("loopback");
    if (tx_expected.size() != 0 || tx_records != 60) begin
      $display("ERROR: bus output carried %0d of 60 records", tx_records);
      errors++;
    end

    // A reset of the transmit side in each beat of a record slot, released
    // at each beat, must complete the slot, send idle slots and keep lock.
    begin
      logic [15:0] slot_errors_before;
      slot_errors_before = slot_error_count;
      tx_records = 0;
      @(negedge tx_clk);
      in_record = make_atom();
      streaming = 1;
      counting = 1;
      for (int reset_beat = 0; reset_beat < 3; reset_beat++)
        for (int cycles = 1; cycles <= 6; cycles++)
          tx_reset_in_beat(reset_beat, cycles);
      streaming = 0;
      repeat (4) @(posedge tx_clk);
      counting = 0;
      repeat (40) @(posedge tx_clk);
      settle("transmit reset in each beat");
      if (tx_expected.size() != 0 || tx_records != tx_taken) begin
        $display("ERROR: bus output carried %0d of %0d records", tx_records, tx_taken);
        errors++;
      end
      if (!aligned || slot_error_count != slot_errors_before) begin
        $display("ERROR: receiver lost lock across transmit resets (%0d slot errors)",
                 slot_error_count - slot_errors_before);
        errors++;
      end
    end

    if (errors != 0) $fatal(1, "cbus: FAIL, %0d errors", errors);
    $display("cbus: PASS, %0d records received", received);
    $finish;
  end

endmodule
