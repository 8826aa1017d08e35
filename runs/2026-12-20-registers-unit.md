# Register units: unit tests, planted faults and out-of-context timing

Commit: c391649. Commands: `make ctrl-test`, `make ctrl-fault`,
`make supervisor` and `make ooc-ctrl` (Verilator 5.046, Icarus, yosys with
read_slang, nextpnr-ecp5). The units are `register_block`, `register_bridge`,
`core_registers`, the supervisor's link enable, forced retrain and active
width, and the slot error pulse of `cbus_rx_port`.

## Unit tests

`tb_registers` runs the register block, the bridge and the core registers
with ctrl at 50 MHz and core at 100.14 MHz, so the two clocks drift. It
checks 64 items, in Verilator and in Icarus, and both pass:

    tb_registers: ok   core_status through the bridge in 9 cycles
    tb_registers: ok   counter reads through the bridge in at most 12 cycles
    tb_registers: ok   every counter matches the model after a clear while every input counts (0 mismatches)
    tb_registers: ok   400 reads of a counting counter rise every time (0 did not)
    tb_registers: ok   high word is the latched 0 although the count passed 2^32 ({00000000, fffffff0})
    tb_registers: ok   the ring holds the last 16 reports after a wrap
    tb_registers: ok   timeout after 1026 ctrl cycles
    tb_registers: ok   the next request gets its own answer (000aae61)
    tb_registers: ok   the failed write is not done after the reset
    tb_registers: ok   a host write setting width_armed wins over the hardware clear in its cycle
    tb_registers: PASSED (64 checks)

The counter model follows every pulse that the testbench drives and takes
the clear cycle from the core registers, so it checks the value a clear
leaves (1 for a counter that counts in the clear cycle) but not the cycle in
which the clear lands. The 48-bit test presets one counter in the counter
RAM to 0xFFFF_FFF0 rather than counting 2^32 events. The late answer comes
from a snapshot register model that answers after 2,500 core cycles. Core is
held in reset by the testbench directly.

`tb_supervisor` (`make supervisor`) now also checks the link_enable reset
value and write, that a link_retrain write gives one one-cycle pulse to each
enabled face only, that width_active shows the width of the step begun, that
an unarmed width write during a step reaches core unarmed, and that an arm
for a step already begun stays armed. It passes in Verilator and Icarus, and
the recovery fault of the existing target is still caught.

## Planted faults

`make ctrl-fault` builds the testbench in Icarus on a copy of one RTL file
with one fault each and requires that it fail on the named check. Every
fault was caught (61 s, three at a time, at fa75e6d, with the changed
clear-loses-event fault again at 0a1f2bf and the armed-write-loses fault
added at c391649):

| Fault | File | First failing check |
|---|---|---|
| answer-tag: the tag is not compared | register_bridge | the next request gets its own answer (deadbeef) |
| timeout-early: timeout 38 cycles short | register_bridge | timeout after 988 ctrl cycles |
| stale-request: the core side takes 0 as seen during reset | register_bridge | the failed write is not done after the reset |
| clear-loses-event: a clear drops the event of its cycle | core_registers | every counter matches the model after a clear while every input counts (77 mismatches) |
| live-high-word: the latch follows the scanner | core_registers | high word is the latched 0 although the count passed 2^32 ({00000001, fffffff0}) |
| scanner-race: a read does not wait for the scanner | core_registers | 400 reads of a counting counter rise every time (6 did not) |
| log-ring-of-8: the step log wraps after 8 | core_registers | the ring holds the last 16 reports after a wrap |
| snap-address: address bit 5 is lost | core_registers | last snapshot address forwarded |
| armed-write-loses: the hardware clear beats the host write | register_block | a host write setting width_armed wins over the hardware clear in its cycle |
| mdio-busy-gap: busy only from the host port | register_block | mdio_status busy right after the command |
| retrain-disabled: retrain not masked by enable | supervisor | a retrain write pulses each enabled face once for one cycle |
| width-requested: width_active takes width_next | supervisor | width_active keeps the width in use |

The scanner race is hit only when a read lands in the one cycle in 154 that
meets the scanner on the same counter. The 400 reads hit it 5 or 6 times in
the runs so far, so the fault is caught with a margin but not with certainty
if the test's timing changes.

## Counter store, before and after

The first core_registers kept every counter in flops with its own adder and
clear. It met 133 MHz but took 10,565 LUTs and carry cells, four times the
budget line for the register bus, counters and snapshot buffer (2,500
LUTs). The counters now sit in two DP16KD as 48-bit words, with an 8-bit
count of new events per counter in fabric that a scanner adds into the RAM
word of one counter every other cycle. A host read uses the other cycles and
adds the RAM word and the count of the same instant, and waits two cycles if
the scanner is halfway through the same counter. Loading a count with the
new event on a take or a clear, instead of adding the event to a muxed
zero, lets the count flops use their synchronous reset and saved another
444 LUTs (commit 0a1f2bf).

`make ooc-ctrl`, each unit in a wrapper that registers every port, seeds 1
to 3. The fabric counter rows are `scripts/ooc.sh` on commit 3b7bb15 with
the same wrapper.

| Unit | Counters | Seed | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD | LUT RAM |
|---|---|---|---|---|---|---|---|
| core_registers, 133 MHz | flops (3b7bb15) | 1 | 134.23 | 10,565 | 4,006 | 0 | 52 |
| | | 2 | 137.46 | | | | |
| | | 3 | 141.24 | | | | |
| core_registers, 133 MHz | RAM (fa75e6d) | 1 | 142.57 | 3,642 | 2,107 | 2 | 52 |
| | | 2 | 144.68 | | | | |
| | | 3 | 143.72 | | | | |
| core_registers, 133 MHz | RAM, loaded counts (0a1f2bf) | 1 | 146.91 | 3,198 | 2,107 | 2 | 52 |
| | | 2 | 146.58 | | | | |
| | | 3 | 146.41 | | | | |
| register block and bridge, ctrl 67 and core 133 MHz | | 1 | ctrl 164.12, core 250.50 | 1,800 | 1,210 | 0 | 0 |
| | | 2 | ctrl 158.25, core 243.96 | | | | |
| | | 3 | ctrl 153.37, core 240.38 | | | | |

The LUT RAM is the step log (52 TRELLIS_RAMW). The critical path of the
last version runs from the host read's counter number through the port slot
select and the count mux to `op1_count` (6.81 ns, 1.49 ns logic and 5.32 ns
routing on seed 1). The register block's runs from the registered bus
address through the read decode to `bus_read_data` (6.09 ns).

The bridge's crossing words are not timed by nextpnr against a bound. The
routed report gives at most 5.11 ns from the core-side answer words to the
ctrl answer register (seed 3) and 1.22 ns from the ctrl request words to
the core side. Each word is read two synchronizer stages after its toggle,
so the bound is one period of the receiving clock (15 ns for ctrl at 67 MHz,
7.5 ns for core at 133 MHz).

## Not checked here

- The budget is still missed: 3,198 plus 1,800 LUTs for the two units
  against 2,500 for the line that also holds the snapshot buffer.
- A step log entry written while it is read, and link_enable or a retrain
  during a step, are given in the interface document but not tested here. The last two belong to the
  link port and the receive buffer.
- The timing is out of context. The statistics pulses reach core_registers
  from every unit of the die and are registered once on entry, which only
  the full run can time.
- The four-state run is of the unit testbench, not of the top level.
