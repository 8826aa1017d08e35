// Home store tap

// Flip two check bits of one home word as it is written, or two data bits of
// it once the write has landed, so that the broadcast reader finds a double
// error in the stored word.
logic        ecc_armed = 1'b0;
int          ecc_address = 0;
bit [127:0]  ecc_mask = '0;
logic [6:0]  ecc_check;
int          ecc_written = 0;
int          ecc_offer_address;
bit [127:0]  ecc_offer_mask;
logic [115:0] ecc_before;
logic [115:0] ecc_after;

// Poll into spare variables and keep a target only when one is handed over.
// Polling straight into ecc_mask let the next poll clear it while the data
// variant waited for its write to land, so it flipped nothing.
initial begin
  #1;
  forever begin
    #(CONTROL_PERIOD_PS);
    if (!ecc_armed && node_active[n] && tb_ecc_target(n, ecc_offer_address, ecc_offer_mask) != 0) begin
      ecc_address = ecc_offer_address;
      ecc_mask    = ecc_offer_mask;
      ecc_armed   = 1'b1;
    end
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
      tb_ecc_planted(n, $time, ecc_written);
    end else begin
      // invert data bits of the stored word once the write has landed
      @(negedge dut.core_clk);
      if (ecc_written[11]) begin
        ecc_before = dut.u_home.memory_odd[ecc_written[10:0]];
        dut.u_home.memory_odd[ecc_written[10:0]] = ecc_before ^ ecc_mask[115:0];
        ecc_after = dut.u_home.memory_odd[ecc_written[10:0]];
      end else begin
        ecc_before = dut.u_home.memory_even[ecc_written[10:0]];
        dut.u_home.memory_even[ecc_written[10:0]] = ecc_before ^ ecc_mask[115:0];
        ecc_after = dut.u_home.memory_even[ecc_written[10:0]];
      end

      // Report the plant only when the word changed before the reader took
      // it. The reader issues an atom at the earliest in the cycle after its
      // write, so its read falls on the rising edge after this falling edge.
      if ((ecc_before ^ ecc_after) == ecc_mask[115:0] && ecc_mask[115:0] != '0
          && !(dut.u_home.read_bank == ecc_written[11] && dut.u_home.read_phase != 2'd0
               && 32'(dut.u_home.read_index) > 32'(ecc_written[10:0])))
        tb_ecc_planted(n, $time, ecc_written);
    end
  end
