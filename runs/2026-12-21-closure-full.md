# Whole-device run of the reset rule and the registered core decisions

Commit 7d2f61a, `PNR_TIMEOUT=7800 make full FLOW_BUILD=build/flow/pre`
(flow/full.sh on seeds 1 to 4 side by side, `--placer static`, the block
RAM floorplan, `--sdf` for the interface budgets). Seed 1 is the committed
seed, as the build files had it before the run. No clock target was eased
and no path was excluded. The run took 49 min 33 s on a machine that also
ran unit benches and out-of-context runs.

This commit has three changes over the release RTL and flow (47618b4):
synthesis keeps the LSR pin for the reset nets only
(`runs/2026-12-21-control-sets.md`), the receive buffer's readers take the
bank state from registered copies (`runs/2026-12-21-rxbuf-reader-copies.md`),
and the output port takes its control pick, record choice and `face_ready`
from registers a cycle ahead.

## Result

Every seed legalised, placed and routed, and every clock met on every
seed with hold clean. The crossing check passed every endpoint of 18
domain pairs on every seed, the interface budgets passed (smallest margin
0.200 ns, the gearing transfer, as in the release) and the committed
seed's bitstream packed. `make full` ended with `full: passed`.

| Clock | Target | Release 47618b4, seed 2 | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| core | 100 | 82.04 | 115.33 | 110.86 | 112.92 | 107.08 |
| sclk_l | 150 | 168.92 | 165.40 | 169.43 | 174.16 | 162.34 |
| sclk_r | 150 | 154.99 | 165.89 | 169.84 | 167.06 | 160.51 |
| rgmii_tx | 125 | 180.54 | 186.32 | 185.87 | 168.10 | 176.62 |
| rgmii_rx | 125 | 194.40 | 201.57 | 217.96 | 195.50 | 201.33 |
| cd_rx | 100 | 172.41 | 162.13 | 158.43 | 158.23 | 158.96 |
| ctrl | 50 | 104.36 | 111.71 | 107.24 | 102.77 | 110.53 |
| hold | | clean | clean | clean | clean | clean |

Seeds 1, 3 and 4 of the release netlist stalled in strict legalisation,
so the release column has one seed only.

## Limiting core paths

    seed 1  8.67 ns (7.20 routing)  u_snapshot.bus_write_data  ->  u_snapshot.phase
    seed 2  9.02 ns (7.54 routing)  u_snapshot.bus_write_data  ->  u_snapshot.phase
    seed 3  8.86 ns (7.01 routing)  u_home.take_record         ->  u_home.memory_even (block RAM)
    seed 4  9.34 ns (5.24 routing)  g_face[5].u_filter.queue.memory (block RAM)  ->  head_data

None of the paths of the release runs (the receive buffer's `bank_status`
enable, the output port's record load and control pick) is among them.
The sclk paths are inside the link protocol (`progress` into `nak`,
`got_ts1` into `pointer`), with 6.0 to 6.2 ns against 6.67 ns.

## Utilization

Seed 1: 63,715 LUT4 (76 %), 67,092 TRELLIS_COMB (80 %), 58,692 FF (70 %),
195 of 208 EBR (94 %), 30 MULT18X18D and 149 I/O. The reset rule costs
about 4,900 LUT4 (`runs/2026-12-21-control-sets.md`), and the registered
copies about 1,500 FF.

## What followed

The commits after 7d2f61a change testbenches, planted faults, documents
and the control set check's grouping of a constant LSR (a report, not the
netlist), so the release is taken from this RTL. The final `make full` runs on
the commit that carries them, because the build register holds the
commit, so its netlist differs from this one in a few LUTs
(`runs/2026-12-21-final-closure-full.md`).

![placement, seed 1](2026-12-21-closure-full-placement.png)

The picture was drawn by `scripts/placement_png.py` from the routed netlist
of seed 1, with a legend of each unit's colour. White outlines mark the
fixed block RAM runs.
