# Full run with the floorplan

```
FLOW_COMMIT=5b09f6e make full BUILD=build/flow-s2/pre
```

Commit 5b09f6e has the fixed block RAM floorplan and the link port and
receive buffer timing fixes up to e5de343 and 7502523 (receive FIFO written
through a write register, gearing on flops without reset, pipelined buffer
write, grant and step matches), and the host port, the snapshot unit and the
register units. It does not have 33459bd and 580372f, which landed while the
run was synthesizing. The run started at 20:17 with four seeds side by side
(`--placer static`), on a machine loaded at about 20 on 15 cores, and took
84 min 22 s.

## Result

Two seeds routed, and two stalled in nextpnr's strict legalisation.

| Seed | core (100) | sclk_l (150) | sclk_r (150) | ctrl (50) | cd_rx (100) | rgmii_tx (125) | rgmii_rx (125) | Route time (s) |
|---|---|---|---|---|---|---|---|---|
| 1 | stalled | | | | | | | stopped at 3335 |
| 2 | 83.79 | 126.37 | 142.94 | 98.70 | 151.58 | 140.08 | 186.29 | 4587 |
| 3 | 64.69 | 147.30 | 140.49 | 104.50 | 151.86 | 126.07 | 186.43 | 4241 |
| 4 | stalled | | | | | | | stopped at 2138 |

Utilization (seeds 2 and 3): 59,389 LUT4 (71 %), 62,722 TRELLIS_COMB (75 %),
56,553 FF (68 %), 194 EBR (93 %), 30 MULT18X18D. The floorplan fixed 5 block
RAMs of each link port and 16 to 19 of each receive buffer, 134 in all. No
hold violation was reported on either routed seed. Every clock of the plan
has its Fmax now that the host port is built, and both RGMII clocks met.
The report check failed both seeds on core and sclk, and seed 2 also on
sclk_r.

The crossing check of this commit failed both seeds on the host port,
snapshot buffer and link enable pairs, which it did not list yet. The check
of commit 6b884a1, which takes the bounds that the clock and reset plan now
gives them, run by hand on the same reports and netlists, passed on both
seeds, 18 domain pairs each:

```
crossing_check: ok core -> sclk_l 378 endpoints, worst 2.74 ns within 6.67 ns, at g_face[0].u_link.u_tx_fifo.rd_data_TRELLIS_FF_Q_63.DI
crossing_check: ok ctrl -> rgmii_tx 286 endpoints, worst 3.97 ns within 8.00 ns, at u_host.u_mac_tx.target_mac_TRELLIS_FF_Q_42.DI
crossing_check: ok ctrl -> sclk_l 6 endpoints, each the first flop of a synchronizer, no bound
crossing_check: ok rgmii_tx -> ctrl 2 endpoints, each the first flop of a synchronizer, no bound
crossing_check: passed, 18 domain pairs with data crossings
```

(seed 3).

## Legalisation stalls

Seeds 1 and 4 spread the cells and then stayed in `Strict legalising 72603
cells...` from 20:25 until they were stopped (seed 4 at 20:46 after 21
minutes, seed 1 at 21:10 after 45 minutes). To see whether the floorplan
caused this, seeds 1 and 4 were routed on the same netlist without it
(`PNR_FLOORPLAN=`). Both spent a while on the block RAM step (498 cells
against 364 with the floorplan) and then stayed in the same logic
legalisation for over 10 minutes, when they were stopped. The stall comes
from the static placer's legaliser at this fill (75 % of the LUTs, 93 % of
the block RAMs) and happens with and without the floorplan. The route stage
now stops a nextpnr run after `PNR_TIMEOUT` seconds (5,400 by default), so a
stalled seed fails instead of holding up the run.

## Limiting paths

| Seed | Clock | ns | Routing | From | To |
|---|---|---|---|---|---|
| 2 | core | 11.93 | 10.13 | `u_snapshot.source` | `u_snapshot.walk_cell` |
| 3 | core | 15.46 | 13.65 | `g_face[4].g_read_slice[0].u_read_slice.out_valid` | `g_face[0].g_read_slice[4].u_read_slice.out_valid` |
| 2 | sclk_l | 7.91 | 6.15 | `g_face[0].u_link.u_train.history` | `g_face[0].u_link.u_train.match_offset` |
| 3 | sclk_l | 6.79 | 5.03 | `g_face[0].u_link.u_train.history` | `g_face[0].u_link.u_train.match_offset` |
| 2 | sclk_r | 7.00 | 5.95 | `g_face[3].link_rst` | `g_face[3].u_link.u_train.held_class` |
| 3 | sclk_r | 7.12 | 6.24 | `g_face[3].u_link.u_rx_frame.nibbles` | `g_face[3].u_link.u_rx_frame.nibbles` |
| 2 | ctrl | 10.13 | 4.58 | `u_host.u_rx_fifo.mem.0.0` | `u_host.u_engine.remaining` |
| 2 | rgmii_tx | 7.14 | 5.38 | `u_snapshot.stream.hold_valid` | `u_snapshot.stream.snap_record` |

The core path of seed 3 runs from face 4's read slice at (68,85) to the
output port's pick at (85,26), back down through face 0's read slice logic
at (73,91), and up to its flop at (87,24):

```
clk-to-q  0.40  g_face[4].g_read_slice[0].u_read_slice.out_valid_TRELLIS_FF_Q  (68,85)
routing   3.78  -> u_output.pick_valid_LUT4_C                                 (85,26)
routing   3.81  -> g_face[0].g_read_slice[4].u_read_slice.out_valid..._LUT4_    (73,91)
routing   4.25  -> ...                                                         (89,19)
setup     0.00  g_face[0].g_read_slice[4].u_read_slice.out_valid_LUT4_C_Z_TRELLIS_FF_Q (87,24)
```

The output port's pick is combinational from the valid of every face's read
slice to the pop of each slice, so one core cycle spans the output port and
two read slices. With the buffers beside their links, the read slices of
faces 4 and 5 sit at the bottom of the die and the output port at the top,
and the path crosses the die twice. On the cc9229c netlist, whose buffers had
fewer block RAMs, the same floorplan gave 101.81 and 110.46 MHz on core (see
the floorplan trial record).

## Next fix

* Output port: register the pick, so that a read slice's pop depends only on
  registers of the output port and not on other faces' slices. This is the
  path that the floorplan lengthened.
* Snapshot unit: the walk from `source` to `walk_cell` (seed 2, 10.13 ns of
  routing).
* Link port: the training's `history` to `match_offset` compare on sclk_l,
  and face 3's side reset copy into the training on sclk_r.
* Flow: the static placer's legalisation stalls on half the seeds at this
  fill, so a final run should expect two seeds or fewer, or run more
  seeds.

## Run at 8a6cc4d

A second run on main at 8a6cc4d (which adds 33459bd and 580372f) was started
at 21:18 with `FLOW_COMMIT=8a6cc4d make full BUILD=build/flow-s2/final`. All
four seeds passed legalisation this time. Utilization: 57,467 LUT4 (69 %),
53,243 FF (64 %), 195 EBR (94 %), 30 MULT18X18D. When this record was written only
seed 3 had finished routing, and its reports were checked by hand:

| Seed | core (100) | sclk_l (150) | sclk_r (150) | ctrl (50) | cd_rx (100) | rgmii_tx (125) | rgmii_rx (125) |
|---|---|---|---|---|---|---|---|
| 3 | 91.97 | 147.02 | 130.87 | 108.01 | 180.54 | 141.46 | 188.18 |

No hold violation, and the crossing check (6b884a1) passed 18 domain pairs.
Its limiting paths are the snapshot unit on core (`u_snapshot.source` to
`u_snapshot.phase`, 10.87 ns, 9.15 ns routing), face 3's receive framer on
sclk_r (`nibbles`, 7.64 ns, 6.76 ns routing), face 2's training compare on
sclk_l (6.80 ns) and the host engine's checksum on ctrl (9.26 ns, met).
Seeds 1, 2 and 4 were still routing, and the run's summary will be in
`build/flow-s2/final/flow/full/summary.txt`.

## Not checked

The full figures are at 5b09f6e, not at the latest main, and only one seed
of the run at 8a6cc4d is given, since a seed takes 70 to 76 minutes at this
fill. Seeds 1 and 4 of
this run gave no figures. The bitstream was not packed, because the committed
seed 1 did not route. Only the placement of seed 3 is drawn below.

![Placement of seed 3 of 5b09f6e](2026-12-20-floorplan-full-placement.png)

Drawn by `scripts/placement_png.py --floorplan` from seed 3's routed netlist,
with the fixed block RAM runs outlined in white.
