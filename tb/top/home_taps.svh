// Home store tap

// Flip two bits of one stored home word in the falling edge after its write,
// before the broadcast reader can fetch it, so that SECDED sees a double error.
// The stored word is 116 bits: record, seven check bits and the parity bit.
logic        ecc_armed = 1'b0;
int          ecc_address = 0;
bit [127:0]  ecc_mask = '0;

initial begin
  #1;
  forever begin
    #(CONTROL_PERIOD_PS);
    if (!ecc_armed && node_active[n])
      ecc_armed = tb_ecc_target(n, ecc_address, ecc_mask) != 0;
  end
end

always @(posedge dut.core_clk)
  if (ecc_armed && dut.u_home.write_enable && 32'(dut.u_home.write_address) == ecc_address) begin
    ecc_armed = 1'b0;
    @(negedge dut.core_clk);
    if (ecc_address[11])
      dut.u_home.memory_odd[ecc_address[10:0]] = dut.u_home.memory_odd[ecc_address[10:0]] ^ ecc_mask[115:0];
    else
      dut.u_home.memory_even[ecc_address[10:0]] = dut.u_home.memory_even[ecc_address[10:0]] ^ ecc_mask[115:0];
    tb_ecc_planted(n, $time, ecc_address);
  end
