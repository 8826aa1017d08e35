# Whole-device runs of the link clock restart

Command `PNR_TIMEOUT=7800 make full FLOW_BUILD=build/flow/<name>` (`flow/full.sh`
on seeds 1 to 4 side by side, `--placer static`, the block RAM floorplan,
`--sdf` for the interface budgets). Seed 1 is the committed seed. No clock
target was eased and no path was excluded. Against release 1.2 (e018801)
the only RTL change is the link clock controller
(`rtl/ctrl/link_clock_control.sv`), which no longer resets a link PLL that
keeps or regains its lock. A first run on 3eb0a79 was stopped during
placement, because that commit's controller did not build in Icarus and its
state had no initial value (`runs/2026-12-22-relock-unit.md`).

Run B at c6c94b6 is the release run. Run A at d2b0ec6 passed too, but CI's
top-level lint then refused d2b0ec6 (the controller read its PLL reset
output back while the PLL model takes it asynchronously), and c6c94b6
changed that line, so run A's netlist is not the release's.

## Run B, c6c94b6 (the release)

Build register `63ddd4b5`. `make full` passed in 40 min 52 s on a machine
that also ran the full-size testbench build, coverage and `.ci/run`: the
committed seed and seeds 2 and 4 met every clock, seed 3 missed sclk_r, hold
was clean on all four, the bitstream packed (2,379,735 bytes), the crossing
check passed on every seed (18 domain pairs with data crossings) and the
interface budgets of seed 1 passed with the smallest margin of release 1.2,
0.200 ns at the eclk to sclk transfer inside the gearing.

Synthesis took 4 min 53 s: 49,928 LUT4, 59,321 TRELLIS_FF, 186 DP16KD, 9
PDPW16KD, 30 MULT18X18D, 683 TRELLIS_DPR16X4, 101 (clock, LSR) groups, 51 of
fewer than eight flops.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 100 | 114.93 | 112.50 | 113.60 | 111.45 |
| sclk_l | 150 | 164.39 | 164.15 | 168.83 | 155.11 |
| sclk_r | 150 | 169.78 | 153.92 | **143.47** | 165.40 |
| rgmii_tx | 125 | 156.25 | 190.40 | 170.56 | 170.10 |
| rgmii_rx | 125 | 198.77 | 217.11 | 183.08 | 201.13 |
| cd_rx | 100 | 190.33 | 179.60 | 172.86 | 185.49 |
| ctrl | 50 | 87.01 | 99.30 | 110.67 | 106.88 |
| hold | | clean | clean | clean | clean |
| route time | | 32 min 12 s | 33 min 12 s | 34 min 52 s | 32 min 31 s |

Utilization of seed 1:

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 | 66,134 | 83,640 | 79 % |
| TRELLIS_COMB | 70,035 | 83,640 | 84 % |
| FF | 59,285 | 83,640 | 71 % |
| EBR | 195 | 208 | 94 % |
| MULT18X18D | 30 | 156 | 19 % |
| I/O | 149 | 365 | 41 % |
| PLL | 3 | 4 | 75 % |

Limiting paths:

    core    seed 1  8.70 ns (7.05 routing)  g_face[5].u_filter.room  ->  g_face[2].g_read_slice[1].u_read_slice.in_ready
            seed 2  8.89 ns (7.59 routing)  g_face[2].u_home_slice.in_ready  ->  g_face[4].u_home_slice.in_ready
            seed 3  8.80 ns (7.19 routing)  u_snapshot.g_face_port[1].port.answer_some  ->  u_snapshot.walk_cell
            seed 4  8.97 ns (7.68 routing)  g_face[4].u_home_slice.in_ready  ->  g_face[1].u_home_slice.in_ready
    sclk_r  seed 3  6.97 ns (5.13 routing)  g_face[3].u_link.u_train.observing  ->  g_face[3].u_link.u_retrain_sync.dst_last
    ctrl    seed 1  11.49 ns (8.19 routing)  u_host.u_engine.done  ->  u_host.u_engine.state

Seed 3's sclk_r miss is face 3's training `observing` flop into the
retrain synchronizer, with 74 % of the path in routing. Neither logic
changed since release 1.1, and the same netlist with one line of the
controller changed (run A) met sclk_r on that seed at 158.81 MHz, so the
miss is a placement of this netlist, as seed 2's was at release 1.2. No
fix was tried, because the committed seed and two others meet every clock.
No limiting path runs through the link clock controller.

Crossings of seed 1 (worst of each bounded pair):

    core -> sclk_r   378 endpoints, worst 2.57 ns within 6.67 ns
    sclk_r -> core   102 endpoints, worst 2.83 ns within 6.67 ns
    core -> ctrl     143 endpoints, worst 5.18 ns within 20.00 ns
    ctrl -> core     132 endpoints, worst 1.85 ns within 10.00 ns
    crossing_check: passed, 18 domain pairs with data crossings

`runs/2026-12-22-relock-full-placement.png` is seed 1's placement, drawn by
`scripts/placement_png.py` with the colours of the earlier records (link
ports red to brown by face, receive buffers green, filters blue, home store
purple, output port cyan, host port magenta, clocks and supervisor navy),
and the 26 floorplan rectangles outlined.

## Run A, d2b0ec6

Build register `138a4386`, `FLOW_BUILD=build/flow/relock`. `make full`
passed in 33 min 35 s: every clock met on all four seeds, hold clean on all
four, the bitstream packed, crossings and interface budgets passed.

### Synthesis

4 min 53 s. 50,016 LUT4, 59,321 TRELLIS_FF, 186 DP16KD, 9 PDPW16KD, 30
MULT18X18D, 683 TRELLIS_DPR16X4, 101 (clock, LSR) groups, 51 of fewer than
eight flops (release 1.2: 49,846 LUT4 and 59,319 TRELLIS_FF).

### Clocks (MHz)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 100 | 111.69 | 120.12 | 117.86 | 120.32 |
| sclk_l | 150 | 162.50 | 165.95 | 169.95 | 170.13 |
| sclk_r | 150 | 163.32 | 152.74 | 158.81 | 157.28 |
| rgmii_tx | 125 | 175.75 | 176.65 | 175.10 | 190.88 |
| rgmii_rx | 125 | 184.33 | 214.64 | 210.97 | 223.56 |
| cd_rx | 100 | 197.71 | 172.86 | 180.73 | 165.62 |
| ctrl | 50 | 105.93 | 105.13 | 108.26 | 106.25 |
| hold | | clean | clean | clean | clean |
| route time | | 25 min 7 s | 25 min 38 s | 27 min 19 s | 27 min 35 s |

Release 1.2 (e018801) gave core 108.05 to 113.86 MHz and sclk_r 146.24 to
165.76 MHz on the same seeds, with seed 2 missing sclk_r. The controller
adds about 170 LUT4 in synthesis, and the new netlist moved every unit's
placement. Seed 2's sclk_r now has 1.8 % margin, the smallest of the run.

### Utilization, seed 1

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 | 66,222 | 83,640 | 79 % |
| TRELLIS_COMB | 70,123 | 83,640 | 84 % |
| FF | 59,285 | 83,640 | 71 % |
| EBR | 195 | 208 | 94 % |
| MULT18X18D | 30 | 156 | 19 % |
| I/O | 149 | 365 | 41 % |
| PLL | 3 | 4 | 75 % |

### Limiting paths

    core    seed 1  8.95 ns (7.46 routing)  u_snapshot.g_face_port[1].port.answer_some  ->  u_snapshot.walk_cell
            seed 2  8.33 ns (6.85 routing)  g_face[3].face_rst  ->  u_snapshot.g_face_port[3].port.count
            seed 3  8.48 ns (7.00 routing)  u_snapshot.g_face_port[1].port.answer_some  ->  u_snapshot.walk_cell
            seed 4  8.31 ns (6.84 routing)  g_face[3].face_rst  ->  u_snapshot.g_face_port[3].port.count
    sclk_r  seed 2  6.55 ns (5.69 routing)  g_face[5].link_rst  ->  g_face[5].u_link.u_rx_fifo.wr_clear
    ctrl    seed 1  9.44 ns (6.53 routing)  u_host.u_engine.request  ->  u_host.u_engine.state

No limiting path runs through the link clock controller, whose outputs
drive the PLL, ECLKSYNCB and CLKDIVF controls and the sclk reset
synchronizers. The core paths are the snapshot unit's, with 82 to 83 % of
their delay in routing.

## Out of context

The controller alone, `scripts/ooc.sh --clock clk=67 link_clock_control
<dir> 67 <seed> rtl/lib/sync_bit.sv rtl/ctrl/link_clock_control.sv`, seeds
1 to 3, against 67 MHz (a third above ctrl):

| Controller | TRELLIS_COMB | FF | Fmax (MHz) |
|---|---|---|---|
| release 1.2 (511e56c) | 141 | 53 | 229.20 / 235.07 / 223.16 |
| d2b0ec6 | 204 | 54 | 191.42 / 182.72 / 195.31 |
| c6c94b6 | 166 | 54 | 190.26 / 201.49 / 200.24 |

## Not run

The other out-of-context targets were not run again, because no other
unit's RTL changed since e018801.
