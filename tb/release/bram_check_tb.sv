// DP16KD model check against the RTL memories

module bram_check_tb;
  logic        clk = 1'b0;
  logic [3:0]  write_enable = '0;
  logic [10:0] write_address = '0, read_address = '0;
  logic [35:0] write_data = '0;
  logic [35:0] rtl36, net36;
  logic [17:0] rtl18, net18;
  logic [8:0]  rtl9, net9;
  logic [3:0]  rtl4, net4;
  int          mismatches = 0;

  always #5 clk = !clk;

  bram_check_rams rtl (.clk, .write_enable, .write_address, .read_address, .write_data,
                       .read36(rtl36), .read18(rtl18), .read9(rtl9), .read4(rtl4));
  bram_check_netlist netlist (.clk, .write_enable, .write_address, .read_address, .write_data,
                              .read36(net36), .read18(net18), .read9(net9), .read4(net4));

  // random traffic over 64 words, so that reads meet recent writes
  initial begin
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      if (cycle > 4 && {rtl36, rtl18, rtl9, rtl4} !== {net36, net18, net9, net4}) begin
        mismatches++;
        if (mismatches <= 4)
          $display("bram_check: FAIL cycle %0d rtl %h %h %h %h netlist %h %h %h %h", cycle,
                   rtl36, rtl18, rtl9, rtl4, net36, net18, net9, net4);
      end
      write_enable  = 4'($urandom);
      write_address = 11'($urandom % 64);
      read_address  = 11'($urandom % 64);
      write_data    = {4'($urandom), $urandom};
    end
    if (mismatches == 0)
      $display("bram_check: PASSED, 19995 cycles of four block RAM widths");
    else
      $display("bram_check: FAILED, %0d mismatching cycles", mismatches);
    $finish;
  end
endmodule
