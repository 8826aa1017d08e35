// Pulse crossing testbench

`timescale 1ns/1ps

module tb_pulse_sync;

  logic src_clk = 0, dst_clk = 0;
  logic src_rst = 1, dst_rst = 1;
  logic src_pulse = 0, dst_pulse;

  pulse_sync dut (.*);

  // Run unrelated clocks
  always #3.333 src_clk = ~src_clk;
  always #5.071 dst_clk = ~dst_clk;

  int unsigned sent = 0, received = 0, errors = 0;

  always @(posedge dst_clk)
    if (dst_pulse) received++;

  task automatic send_pulses(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge src_clk);
      src_pulse = 1;
      @(negedge src_clk);
      src_pulse = 0;
      sent++;
      // keep pulses four destination cycles apart
      repeat ($urandom_range(7, 20)) @(negedge src_clk);
    end
    repeat (10) @(posedge dst_clk);
  endtask

  task automatic check(input string name);
    if (received != sent) begin
      $display("ERROR: %s: %0d pulses sent, %0d received", name, sent, received);
      errors++;
      received = sent;
    end
    $display("pulse-sync: %s done, %0d pulses, %0d errors", name, sent, errors);
  endtask

  initial begin
    $display("pulse-sync: start, source 150 MHz, destination 98.6 MHz");
    #30 src_rst = 0;
    #17 dst_rst = 0;
    repeat (5) @(posedge dst_clk);

    // planted bad input: two pulses one source cycle apart, which the
    // crossing's own check must stop
    if ($test$plusargs("close_pulses")) begin
      $display("pulse-sync: sending two pulses one source cycle apart");
      @(negedge src_clk) src_pulse = 1;
      @(negedge src_clk) src_pulse = 0;
      @(negedge src_clk) src_pulse = 1;
      @(negedge src_clk) src_pulse = 0;
      sent += 2;
      repeat (10) @(posedge dst_clk);
      check("close pulses");
    end

    // an odd count leaves the toggle high for the resets below
    send_pulses(201);
    check("spaced pulses");

    // a reset of either side alone makes no pulse
    @(negedge src_clk) src_rst = 1;
    repeat (3) @(negedge src_clk);
    src_rst = 0;
    repeat (10) @(posedge dst_clk);
    check("source reset");
    @(negedge dst_clk) dst_rst = 1;
    repeat (3) @(negedge dst_clk);
    dst_rst = 0;
    repeat (10) @(posedge dst_clk);
    check("destination reset");

    // a pulse during a source reset is dropped, and the next one arrives
    @(negedge src_clk) src_rst = 1;
    src_pulse = 1;
    @(negedge src_clk) src_pulse = 0;
    src_rst = 0;
    repeat (10) @(posedge dst_clk);
    check("pulse in reset");
    send_pulses(20);
    check("pulses after resets");

    if (errors != 0) $fatal(1, "pulse-sync: FAIL, %0d errors", errors);
    $display("pulse-sync: PASS, %0d pulses", sent);
    $finish;
  end

endmodule
