# External interface timing budgets and the RGMII receive delay

## Cause

The RGMII budget of the host port section assumed every device figure and
left out where RXC meets the data. rgmii_rxc enters on PCLKT0_0 and reaches
the IDDRX1F of each receive pin through the primary clock network, while
RXD and RX_CTL reach theirs through the pad alone, so the window that the
IDDRX1F needs at the pins moves late by the clock path less the data path.
The Trellis database holds the speed 8 figures of the I/O logic and the pad
buffers (`timing/speed_8/cells.json`), and nextpnr writes the routed delay
of every net with `--sdf`, also from an already routed netlist with
`--no-pack --no-place --no-route` (82 s and 3.3 GB for the whole image).
nextpnr counts the DCCA and the primary clock nets as zero, so the budgets
carry the primary clock insertion as an assumed 0.5 to 1.5 ns, centred on
the 1.0 ns that the 59 taps of the factory zero-hold input delay imply.

`scripts/io_budget.py` on the final run of 40eb9f5 (seed 1, SDF written
from its `routed.json` with the command above):

```
io_budget: negative margin: RGMII receive, IDDRX1F on rgmii_rxc, each half period of 4.0 ns: hold margin -0.797 ns
io_budget: smallest margin -0.797 ns (RGMII receive, IDDRX1F on rgmii_rxc, each half period of 4.0 ns: hold margin)
io_budget: FAILED
```

The hold needed at the pins was 1.897 ns against the 1.2 ns that a PHY with
its internal delay holds the data after RXC, less 0.1 ns of board skew.

## Fix

The first fix (69a7091) put a DELAYG in the factory centred mode
(`SCLK_CENTERED`) on every RGMII receive pin, for which nextpnr writes 39
taps. Its whole-image routing (seed 1, `flow/pnr.sh route` with `--sdf`,
69 min 42 s) carried `DELAY.DEL_VALUE` 0 on all five I/O logic cells, and
the budget failed exactly as before:

```
| input delay, 0 taps of 25 ps | 0.000 | routed netlist, step assumed (device) |
io_budget: negative margin: RGMII receive, IDDRX1F on rgmii_rxc, each half period of 4.0 ns: hold margin -0.797 ns
```

read_slang writes every parameter of the DELAYG black box, `DEL_VALUE` 0
included, and nextpnr's packer takes an explicit `DEL_VALUE` over the
factory mode's tap count. A small test design read with `read_verilog`
had carried the 39 taps, which is why the mode had looked right. At
9df062a the delay is `USER_DEFINED` with `DEL_VALUE` 39, and the DELAYG
model takes `DEL_VALUE` in every mode, as nextpnr does in this flow. The
model had applied the mode's 39 taps, so the simulations of 69a7091 passed
on a delay that the routing did not have.

The compute bus input has the same late window (1.2 ns at nominal delays)
but 4.5 ns of assumed valid time either side of the clock, so it keeps its
input registers without a delay.

The top-level PHY model (`tb/top/host_phy.sv`) now delays RXC by the
budget's 1.1 ns of clock path less data path and drives noise outside the
window in which the IDDRX1F samples correctly (0.795 ns before to 0.903 ns
after the RXC edge at the pins). The harness self-test's stand-in for the
node delays the received pins by the same 39 taps.

## Results

The routing of 9df062a (seed 1, `flow/pnr.sh route` with `--sdf`, 60 min
16 s) was run on the synthesized netlist of 69a7091 with the five DELAYG
cells given `DEL_MODE` `USER_DEFINED` and `DEL_VALUE` 39, to save a
synthesis. A synthesis of 9df062a (`flow/synth.sh`) gave the same 111,400
cells with the same types, parameters, attributes other than `src` and
connections, and the same nets. The routed netlist carries 39 taps on the
five RGMII receive I/O logic cells and an INDD to DI arc of 100 ps on each.
Its clock figures equal those of the 69a7091 routing: core 101.02 MHz,
rgmii_tx 132.98 MHz, rgmii_rx 178.83 MHz, cd_rx 157.36 MHz, sclk_l 151.19
MHz and sclk_r 138.99 MHz against 150, a miss of the fabric that these
budgets do not touch. `scripts/io_budget.py` on it:

```
| input delay, 39 taps of 25 ps | 0.975 | routed netlist, step assumed (device) |
| clock path less data path without the delay taps, nominal | 1.100 | derived |
| setup margin | 0.420 | derived |
| hold margin | 0.278 | derived |
io_budget: smallest margin 0.200 ns (Gearing transfer between eclk and sclk inside IDDRX2F and ODDRX2F: margin after the edge)
io_budget: passed
```

Its excerpt is the CI input in `tests/cases/io_budget/`, and `make
io-budget-check` passes on it in under 2 s.

| Budget (ns) | 40eb9f5 | 9df062a |
|---|---|---|
| RGMII receive setup | 1.495 | 0.420 |
| RGMII receive hold | -0.797 | 0.278 |
| RGMII transmit skew | 0.300 | 0.300 |
| compute bus input setup | 4.683 | 4.683 |
| compute bus input hold | 2.342 | 2.342 |
| compute bus output setup and hold | 3.400 | 3.400 |
| torus transmit skew against the tap range | 3.125 | 3.125 |
| torus receive, each side of the sampling point | 0.304 | 0.304 |
| gearing, sclk after the eclk edge and before the next | 0.200, 1.233 | 0.200, 1.233 |

What else was run:

* `make host-test` at 9df062a: PASS. The planted inputs of `make
  host-planted`, two at a time instead of three: 29 of 29 caught (at
  69a7091). `make host-fault host-rate-fault`: both caught (at 69a7091).
* The host cases of the top-level testbench (`tb/top/run_cases.py` on the
  three-node build at 9df062a, two jobs): host_registers, snapshot_halo,
  reset_rgmii_rx, reset_rgmii, core_reset_host, reset_rgmii_tx,
  reference_loss, snapshot_reopen and reset_ctrl, 9 of 9 passed in 10 min
  26 s. They had passed at 69a7091 too, where the model applied 39 taps
  that the routing lacked.
* `make tb-host-port` at 9df062a: 2 of 2 passed. The same bench built by
  hand with `RX_DELAY_TAPS` set to 0 fails the `host_port` case, 4 checks
  passed and 26 failed, the first `no reply to tag 1 within 150 us: host
  node=0 step=0 at=5 arp`.
* `make tb-selftest`, `make pack`, `make pins pins-pnr` and `make
  four-state` passed at 69a7091, whose RTL differs from 9df062a only in
  the DELAYG parameters.

## Failed on a bad input

`python3 scripts/io_budget_selftest.py` on an excerpt of the 40eb9f5 run,
before the fix: the excerpt itself failed on the RGMII hold margin, and
every broken copy was refused for its own reason:

```
io-budget-check: sdf_clock_net refused: io_budget: ERROR the SDF has no routed delay into rgmii_rxd[0]$tr_io$IOL/CLK
io-budget-check: sdf_unparsed refused: io_budget: ERROR build/io_budget-40eb9f5/sdf_unparsed.sdf:13: unparsed line: (INTERCONNECT cut
io-budget-check: database_mode refused: io_budget: ERROR the timing database has no cell IOLOGIC:MODE=IDDRX1F
io-budget-check: database_lvds refused: io_budget: ERROR the timing database has no cell PIO:IOTYPE=LVDS
io-budget-check: netlist_no_delay refused: io_budget: negative margin: RGMII receive, IDDRX1F on rgmii_rxc, each half period of 4.0 ns: hold margin -0.797 ns
io-budget-check: netlist_port refused: io_budget: ERROR the routed netlist has no I/O cell for port cd_rx_data[7]
```

## Not checked

* Every figure marked assumed in `doc/io_timing.rst`, above all the primary
  clock insertion and the 25 ps tap step, which set the RGMII receive
  margins. No data sheet, PHY or compute device figure was available.
* `make tb-test` was not run in full, only the host cases above, and
  `make core-test` was not run because the compute bus ports did not change.
* `make full` was not run with the budget step. Its block of
  `flow/full.sh` ran alone on the seed 1 routings above and set the budget
  status to 0 on the routing of 9df062a and to 1 on that of 69a7091.
