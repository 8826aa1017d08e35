// Link PLL taps

import "DPI-C" function int tb_pll_needs_reset(input int node);
import "DPI-C" function void tb_pll_state(input int node, input int side, input longint now_ps,
                                          input int reset, input int lock);

// Set the model's needs_reset on the sides that the case names. It is not
// forced, because the model clears it itself at the next RST pulse.
initial begin
  int sides;
  #1;
  forever begin
    #(CONTROL_PERIOD_PS);
    if (node_active[n]) begin
      sides = tb_pll_needs_reset(n);
      if (sides[0]) dut.u_clock_gen.pll_left.needs_reset = 1'b1;
      if (sides[1]) dut.u_clock_gen.pll_right.needs_reset = 1'b1;
    end
  end
end

// report every change of RST and LOCK
always @(dut.link_pll_reset_l or dut.link_lock_l)
  if (node_active[n])
    tb_pll_state(n, 0, $time, int'(dut.link_pll_reset_l), int'(dut.link_lock_l));

always @(dut.link_pll_reset_r or dut.link_lock_r)
  if (node_active[n])
    tb_pll_state(n, 1, $time, int'(dut.link_pll_reset_r), int'(dut.link_lock_r));
