// Home store tap

// Flip two check bits of one home word as it is written, so that the
// broadcast reader finds a double error in the stored word and passes the
// atom on unchanged. The force covers exactly the cycle of the write.
logic        ecc_armed = 1'b0;
int          ecc_address = 0;
bit [127:0]  ecc_mask = '0;
logic [6:0]  ecc_check;
int          ecc_written = 0;

initial begin
  #1;
  forever begin
    #(CONTROL_PERIOD_PS);
    if (!ecc_armed && node_active[n])
      ecc_armed = tb_ecc_target(n, ecc_address, ecc_mask) != 0;
  end
end

always @(negedge dut.core_clk)
  if (ecc_armed && dut.u_home.write_enable && 32'(dut.u_home.write_address) == ecc_address) begin
    ecc_armed = 1'b0;
    ecc_written = ecc_address;
    if (ecc_mask[6:0] != 7'd0) begin
      ecc_check = dut.u_home.write_check ^ ecc_mask[6:0];
      force dut.u_home.write_check = ecc_check;
      @(negedge dut.core_clk);
      release dut.u_home.write_check;
    end else begin
      // invert data bits of the stored word once the write has landed
      @(negedge dut.core_clk);
      if (ecc_written[11])
        dut.u_home.memory_odd[ecc_written[10:0]] = dut.u_home.memory_odd[ecc_written[10:0]] ^ ecc_mask[115:0];
      else
        dut.u_home.memory_even[ecc_written[10:0]] = dut.u_home.memory_even[ecc_written[10:0]] ^ ecc_mask[115:0];
    end
    tb_ecc_planted(n, $time, ecc_written);
  end
