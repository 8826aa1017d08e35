# Whole-device run of the release

Commit 47618b4, `PNR_TIMEOUT=7800 make full` (flow/full.sh on seeds 1 to 4
side by side, `--placer static`, the block RAM floorplan, `--sdf` for the
interface budgets), on a machine that also ran the 27-node torus, the
netlist smoke test and coverage. This commit has every unit, the
node-number straps, the RGMII receive delay and the closure fixes, and no
RTL, constraint or flow file changed after it. Seed 1 is the committed
seed, as the build files had it before the run. The timeout was raised
from the default 5,400 s because the other runs loaded the machine; no
clock target was eased and no path was excluded.

## Result

Only seed 2 placed and routed. Seeds 1, 3 and 4 reached nextpnr's strict
legalisation (`Strict legalising 72723 cells...`) seven minutes into the
run and stayed there with no further output until they were stopped after
46 minutes, when seed 2 had finished. This is the legaliser stall of the
floorplan run (`runs/2026-12-20-floorplan-full.md`), now on three seeds of
four. The run of the closure fixes at 1fd1b4b, whose netlist differs by the
straps, the RGMII delay, the core registers' slot register and the MDIO
end of frame, legalised all four seeds (`runs/2026-12-21-closure-merge.md`).

Two probes looked for a way past the stall on the same netlist. nextpnr's
heap placer (`PNR_OPTIONS="--placer heap"`, with the floorplan) on seeds 1,
3 and 4 finished its initial placement in a few minutes and then did not
finish the first iteration of its main placer in 68 minutes, when it was
stopped. The static placer on seed 1 without the floorplan
(`PNR_FLOORPLAN=`) reached the same strict legalisation after eight minutes
and stayed there for 24 minutes, when it was stopped, so the floorplan is
not what stalls it.


| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 100 | stalled | **82.04** | stalled | stalled |
| sclk_l | 150 | stalled | 168.92 | stalled | stalled |
| sclk_r | 150 | stalled | 154.99 | stalled | stalled |
| rgmii_tx | 125 | stalled | 180.54 | stalled | stalled |
| rgmii_rx | 125 | stalled | 194.40 | stalled | stalled |
| cd_rx | 100 | stalled | 172.41 | stalled | stalled |
| ctrl | 50 | stalled | 104.36 | stalled | stalled |
| hold | | | clean | | |
| crossing check | | | passed | | |

`make full` ended with `FAILED (committed seed check 1, 0 other seeds
passed, ecppack 1, interface budgets 1)`, because the committed seed left
no routed configuration or SDF. The same steps were then run by hand on
seed 2 with `full.sh`'s own commands:

    ecppack seed2/halo_top.config seed2/halo_top.bit            (status 0, 2,379,735 bytes)
    python3 scripts/io_budget.py --sdf ../seed2/routed.sdf --netlist ../seed2/routed.json ...
    io_budget: smallest margin 0.200 ns (Gearing transfer between eclk and sclk inside IDDRX2F and ODDRX2F: margin after the edge)
    io_budget: passed

The budgets equal those of the routing at 9df062a in `doc/io_timing.rst`
(RGMII receive setup 0.420 ns and hold 0.278 ns, compute bus input 4.683
and 2.342 ns, compute bus output 3.400 ns each way, torus receive 0.304 ns
each side of the sampling point, gearing 0.200 and 1.233 ns), because
nextpnr's I/O arcs are fixed figures.

Seed 2 used 58,919 LUT4 (70 %), 62,292 TRELLIS_COMB (74 %), 57,173 FF
(68 %), 195 of 208 EBR (94 %), 30 of 156 MULT18X18D and 149 I/O. The
crossing check passed every endpoint of 18 domain pairs; the tightest were
core to ctrl (6.13 of 20 ns), ctrl to rgmii_tx (3.84 of 8 ns) and core to
sclk_r (2.73 of 6.67 ns). The node number copies into rgmii_rx and rgmii_tx
are among the ctrl to rgmii endpoints.

## Limiting path

Seed 2, core: the output port's control pick, from `last_control` through
`control_grant` and the pick multiplexers into `held_current`, 12.19 ns
with 9.90 ns of routing. Part of the multiplexer tree was placed at
(40,71), twenty rows below the rest of the port at (60,51), and two of its
nets cross that distance (3.51 and 2.43 ns).

Every other clock met on seed 2 with at least 3 % margin (sclk_r 154.99
MHz against 150).

## Next fixes

The core paths of this run and of the run of the closure fixes are each in
a different unit: a receive buffer's `bank_status` enable (seeds 1 and 4 of
1fd1b4b), a filter queue's RAM read enable (seed 2 of 1fd1b4b), the output
port's record load (seed 3 of 1fd1b4b) and its control pick (seed 2 here).
Each is a decision computed at one end of the die and used at the other.
The next fixes are a registered copy of `bank_status` for the bank's
readers, the filter queue RAMs fixed beside their filters, and the output
port's control pick and record load taken from registers a cycle ahead.
The legaliser stall needs either a lower fill in the crowded rows or a
placer that finishes at this fill.

![placement, seed 2](2026-12-21-release-full-placement.png)

The picture was drawn by `scripts/placement_png.py` from the routed netlist
of seed 2, with a legend of each unit's colour. White outlines mark the
fixed block RAM runs.
