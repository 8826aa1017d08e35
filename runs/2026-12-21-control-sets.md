# Control sets and the legaliser stall

The release netlist stalled nextpnr's static placer in strict legalisation
on seeds 1, 3 and 4 (`runs/2026-12-21-release-full.md`). This record gives
the cause, found on a stalled run, and the synthesis rule that removed it.
The RTL is that of the release (47618b4) throughout.

## Cause

A logic tile of the ECP5 holds eight flops, and every flop of the tile must
share its clock net, its LSR net, their inversion and the LSR mode. yosys
maps every synchronous set or clear onto LSR, and a clear that an enable
gates onto the AND of the two, so the release netlist had 601 (clock, LSR)
groups among its 57,209 flops, 384 of them with fewer than eight flops and
123 with a single flop. The static placer's strict legalisation takes one
cell at a time from a queue and loops until that cell finds a legal bel. A
single cell may rip up only the cell at its target bel, and never a cell of
a cluster (a LUT and the flop it feeds, of which the packer made 27,224).
The loop has no limit of its own.

To see the stall, `flow/pnr.sh route` was run on seeds 1 and 3 of the
netlist of be92c35 (the release RTL, synthesized by the baseline `make
full`). Both reached `Strict legalising 72795 cells...` after about seven
minutes and printed nothing more. gdb was then attached to the stalled
process, took the Python lock (`PyGILState_Ensure`) and ran a script with
`PyRun_SimpleString` that read nextpnr's `ctx` (cell bindings, bel
locations, the flops' clock, LSR and CE nets), and on seed 3 also bound
each unplaced cell to every free bel in turn and asked nextpnr's own
`isBelLocationValid`. The probes found:

| At the stall (be92c35) | Figure |
|---|---|
| Cells still unplaced | 1,139 (791 flops, 348 LUTs), the same cells on seeds 1 and 3 |
| Changes to that set in six looks over one minute (seed 3) | none |
| Logic tiles without a flop | 0 of 10,455 |
| Logic tiles whose flops belong to more than one group | 0 |
| Unplaced cells with no legal free bel (seed 3, 27,258 free flop bels tried each) | 35 flops, all in face 0's receive buffer bins |
| Their groups | `insert_index[0]` and `clear_index[0]` (19 flops on the LSR `bank_opened_LUT4_C_Z`, none placed), `bin_count` (11 flops on `held_range_LUT4_C_Z`, none placed), five `bank_status[1]` flops with an LSR each |
| Tiles holding a single flop, where such a flop could go after a rip-up (seed 1) | 1,168 |
| ... of which the flop is fed by a LUT of its own tile, the pattern of a packed LUT and flop pair that may not be ripped up | 1,039 |

So every tile was taken by a group of its own, and the flops of the small
decoded groups had no legal free bel anywhere on the die. Their only way in
was to evict one of about 129 lone unpaired flops, and in a minute no cell
was placed or evicted. The legaliser is stuck on one of the 35 flops and
never reaches the LUTs and flops behind it in the queue. The baseline `make
full` of be92c35 stayed in strict legalisation on all four seeds, seed 2
included, and was stopped after 20 to 31 minutes there (status 143).

## Fix

`flow/synth.sh` keeps the LSR pin for the reset nets only. It runs
`synth_ecp5` up to its flop mapping (`-run begin:map_ffs`), selects the
`$_SDFF_` and `$_SDFFE_` cells whose reset input is a net named `*_rst` or
an alias of one, and converts every other synchronous set or clear, and
every `$_SDFFCE_` (a clear under an enable), into logic in front of D and CE
with `dfflegalize`. It then runs the rest of `synth_ecp5`. Asynchronous
resets are untouched. `scripts/control_sets.py` then counts the groups and
fails the synthesis on a synchronous LSR net outside `*_rst`, on more than
128 groups or on more than 64 groups of fewer than eight flops.

| Netlist | (clock, LSR) groups | under 8 flops | single flop | synchronous LSR nets | flops kept on a reset net / moved to logic |
|---|---|---|---|---|---|
| be92c35, release rule | 601 | 384 | 123 | 513 | |
| f04cf99, reset rule | 99 | 50 | 0 | 11 | 5,619 / 6,844 |

The 50 small groups left are 45 two-flop reset synchronizers, each with its
own asynchronous reset, four groups of three flops (the level synchronizer
on each torus reference and the flops that `sclk_l_rst` and `sclk_r_rst`
clear asynchronously) and the seven flops of `cd_rx_rst`.

## Result

The netlist of f04cf99 (`flow/synth.sh` with `SYNTH_BUILD_ID=f04cf99b`, as
`make full` builds it) was placed and routed with `PNR_TIMEOUT=5400
flow/pnr.sh route build/fix/seedN build/fix/synth/halo_top.json
constraints/halo_top.lpf N` on seeds 1, 3 and 4 side by side, with the
floorplan, on a machine with a load average of 20 to 34. All three seeds
reached strict legalisation of 75,782 cells and left it: they were still
in the analytic placer at one look and already in the annealing refinement
at the next, four minutes later.

| Clock | Target | 47618b4 seed 1 | seed 2 | seed 3 | seed 4 | f04cf99 seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|
| core | 100 | stalled | **82.04** | stalled | stalled | **95.24** | **97.52** | 100.90 |
| sclk_l | 150 | stalled | 168.92 | stalled | stalled | 170.53 | 161.79 | 175.84 |
| sclk_r | 150 | stalled | 154.99 | stalled | stalled | **143.93** | 169.81 | 165.73 |
| rgmii_tx | 125 | stalled | 180.54 | stalled | stalled | 186.95 | 192.60 | 189.21 |
| rgmii_rx | 125 | stalled | 194.40 | stalled | stalled | 188.68 | 202.92 | 191.61 |
| cd_rx | 100 | stalled | 172.41 | stalled | stalled | 146.24 | 163.40 | 163.00 |
| ctrl | 50 | stalled | 104.36 | stalled | stalled | 105.59 | 113.37 | 111.23 |
| hold | | | clean | | | clean | clean | clean |
| crossing check | | | passed | | | passed | passed | passed |
| run time (min) | | | | | | 65.7 | 55.5 | 46.7 |

Seed 4 met every clock and hold, the first whole-device run with the
release RTL in which core meets 100 MHz, and `flow/check_reports.py`
passed it. Its core path is the output port's control pick of the release
run, now at 9.91 ns with 7.73 ns of routing:

    core           9.91   7.73  u_output.last_control_TRELLIS_FF_Q_3  ->  u_output.held_current_TRELLIS_FF_Q

Seed 3 missed core at 97.52 MHz on a path in the home store, from
`take_valid` through `open_request` and the `bank_busy` logic into
`tail_break`, 10.25 ns with 8.60 ns of routing over four nets that cross
between columns 17 and 68.

Seed 1, the committed seed, missed two clocks. Core reached 95.24 MHz on
another home store path (`take_valid` into `order_lost[0]`, 10.50 ns with
8.83 ns of routing), and sclk_r 143.93 MHz on face 3's link training, from
`near_bottom` into `votes` (6.95 ns with 5.45 ns of routing). The flop
that the report names after `near_bottom` holds a `tap_target` bit, and the
path runs through the tap controller's compare of `tap_target` with `tap`
and comes back as `tap_settled`. The same
training logic (`near_bottom` into `taps_ready`) limits sclk_l and sclk_r
on seeds 3 and 4 as well, with 8 to 17 % margin there. The `votes` flop
at the end of the seed 1 path had a decoded LSR (`tracking_LUT4_C_Z`) and a
CE before the rule and has neither now, so its clear and enable pass
through the LUTs in front of D. Seed 1 took longest to route
(2,156 s in the router, with about 2,000 arcs left for ten minutes near the
end), and its bitstream packed (`ecppack`, 2,379,735 bytes).

| Resource | 47618b4 seed 2 | f04cf99 seeds 1, 3 and 4 |
|---|---|---|
| LUT4 | 58,919 (70 %) | 63,553 (76 %) |
| TRELLIS_COMB | 62,292 (74 %) | 66,934 (80 %) |
| FF | 57,173 (68 %) | 57,173 (68 %) |
| EBR | 195 of 208 | 195 of 208 |
| MULT18X18D | 30 | 30 |

The annealing refinement took 1,081 s, 885 s and 822 s on seeds 1, 3 and
4, and the router 2,156 s, 1,739 s and 1,273 s.

So the stall is gone on all three seeds that stalled before, and the release
target is still not met: the committed seed misses core and sclk_r, and
only seed 4 meets every clock.

## Cost

| Cells | be92c35 | f04cf99 | Change |
|---|---|---|---|
| LUT4 | 44,590 | 49,449 | +4,859 (10.9 %) |
| PFUMX | 3,440 | 3,930 | +490 |
| L6MUX21 | 117 | 128 | +11 |
| TRELLIS_FF | 57,209 | 57,209 | 0 |

The logic depth in front of each flop was counted on both netlists (LUT4
and CCU2C count one level, PFUMX and L6MUX21 none, the deepest of the D, CE
and LSR pins). The depth into D alone grew, because a clear now passes a
LUT on the way to D, but the decode that used to feed LSR is gone, so the
deepest pin of a flop is no deeper overall.

| Depth of the deepest pin | be92c35 | f04cf99 |
|---|---|---|
| 6 or more | 2,813 flops | 2,336 flops |
| 7 or more | 1,485 | 691 |
| 8 or more | 175 | 127 |
| deepest | 9 | 8 |

Of the 55,028 flops found by name in both netlists, 5,120 got deeper (4,221
of them by one level) and 3,422 shallower.

## Check

`scripts/control_sets.py` was seen to fail on the old synthesis:

    python3 scripts/control_sets.py build/flow/base/full/synth/halo_top.json
    control_sets: 57209 flops in 601 (clock, LSR) groups: 10 without LSR, 513 synchronous, 78 asynchronous
    control_sets: 384 groups of fewer than 8 flops, 502 synchronous LSR nets outside *_rst
    control_sets: error: 601 groups, more than 128
    control_sets: error: 384 groups of fewer than 8 flops, more than 64
    control_sets: error: synchronous LSR u_core_registers.clear_now_LUT4_C_Z (320 flops) is not a reset net
    control_sets: FAILED, 504 errors

The netlist there is that of the baseline `make full` of be92c35, which
wrote to `build/flow/base/full` of its own checkout. `make control-sets-selftest` (in `make test`) plants
the same fault on a small unit on every run, along with a truncated
netlist, an unknown LSR mode and two limits set too low, and proves the
flow's netlist of the unit equivalent to plain `synth_ecp5`.

## Not checked

- Seed 2 of the new netlist was not run, nor `make full` itself. The checks
  above are `full.sh`'s own commands run by hand (`check_reports.py`,
  `crossing_check.py` on every seed, `ecppack` on seed 1), without the
  interface budgets and the placement picture.
- Which of the 35 flops the legaliser was looping on was not pinned down,
  because nextpnr's Python interface shows neither the queue nor the cell
  in hand.
- The seed 1 probe run was lost after its fourth probe, because gdb stopped
  it inside `malloc` and the probe's own allocation then corrupted the heap
  (`malloc(): unaligned tcache chunk detected`). The seed 3 probes stopped
  the process only outside libc. One of them failed halfway and left a LUT
  bound for about a minute, and the next probe freed it before it looked.
  The seed 3 probe run was then stopped.
- The equivalence of the rule was proved on the self-test's unit only. The
  netlist smoke test was not run on the new netlist of the whole image.
- The depth figures are counts of cells in the netlist, not delays.
- The 50 small groups that remain, mostly reset synchronizers, can still
  meet the same dead end at a higher fill. The check limits them to 64.
- The rule costs 4,859 LUT4 in synthesis and raised the packed TRELLIS_COMB
  use from 74 to 80 %, which is likely part of why routing took longer, and
  it put the clear and enable of the `votes` flop on the path where sclk_r
  missed on seed 1. A rule that keeps the LSR for large decoded
  groups (320 flops on `u_core_registers.clear_now`, 18 groups of 74 flops
  in the receive buffer readers) would cost less, but yosys's selection
  language cannot count flops, and it was not tried.
