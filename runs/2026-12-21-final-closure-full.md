# Final whole-device runs of release 1.1

Four `make full` runs, each `PNR_TIMEOUT=7800 make full FLOW_BUILD=...`
(`flow/full.sh` on seeds 1 to 4 side by side, `--placer static`, the block
RAM floorplan, `--sdf` for the interface budgets), on one machine that also
ran the unit benches, CI checks and the full-size testbench cases. Seed 1 is
the committed seed, as the build files had it before every run. No clock
target was eased and no path was excluded. Figures in MHz, missed targets
in bold.

A run of commit 19836f9 (the RTL of 7d2f61a) had routed seeds 1 to 3 with
every clock met when its machine was replaced, before seed 4 ended. Its
reports were lost with the machine, so none of its figures is used here.

## Run A: the release RTL again (ee0b09d)

Commit ee0b09d has the RTL, constraints and flow of 7d2f61a, which met every
clock on all four seeds (`runs/2026-12-21-closure-full.md`). Its build
register then held the commit, so its netlist differed from 7d2f61a's in
the register block's constant (49,722 LUT4 and 58,728 FF after synthesis).
`make full` failed: core missed on every seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 100 | **94.23** | **92.58** | **90.83** | **97.17** |
| sclk_l | 150 | 167.45 | 158.48 | 172.83 | 160.49 |
| sclk_r | 150 | 161.39 | 164.85 | 166.06 | 162.13 |
| rgmii_tx | 125 | 184.33 | 186.85 | 190.62 | 189.11 |
| rgmii_rx | 125 | 195.08 | 184.47 | 188.64 | 206.19 |
| cd_rx | 100 | 148.35 | 164.64 | 172.83 | 175.62 |
| ctrl | 50 | 105.51 | 114.80 | 111.62 | 112.61 |
| hold | | clean | clean | clean | clean |

Every seed's core path was the home store's open decision, 8.8 to 9.6 ns
of routing through 1.4 to 1.7 ns of logic:

    seed 1  10.61 ns (9.14 routing)  u_home.read_lost    ->  u_home.tail_break
    seed 2  10.80 ns (9.15 routing)  u_home.take_record  ->  u_home.order_break
    seed 3  11.01 ns (9.59 routing)  u_home.read_lost    ->  u_home.order_step[0] (enable)
    seed 4  10.29 ns (8.82 routing)  u_home.read_lost    ->  u_home.tail_break

Each runs from a flop through `open_request` and `bank_busy` into the step
order, between columns 6 and 66 of the die. A netlist change of one
constant moved core from 107.1 to 115.3 MHz (7d2f61a) to 90.8 to 97.2 MHz,
so the release RTL met core by the seeds' luck, not with margin.

Fix: the home store's open and write decisions taken from flops (record
kind, range and bank decoded at the input register, the open bank's room
kept in a flop, the bank and step releases registered on the end issue) and
its memory write port registered; and, for the sclk paths with least margin,
the link training's settled flags and clock votes registered a cycle ahead.
Out of context the home store went from 140.3 / 135.7 / 143.1 to 148.85 /
150.11 / 148.48 MHz and the link port's sclk from 215.01 / 201.17 / 213.58
to 220.56 / 216.08 / 208.25 MHz (seeds 1 to 3). No step cycle is added; the
training's SCAN start and SET take one more sclk cycle each.

## Run B: home store and link training (6398dd6)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 100 | **96.29** | 109.45 | 112.20 | 105.74 |
| sclk_l | 150 | 158.63 | 175.72 | 164.69 | 167.79 |
| sclk_r | 150 | 164.15 | 172.06 | 165.26 | 163.61 |
| rgmii_tx | 125 | 189.75 | 189.32 | 192.68 | 189.36 |
| rgmii_rx | 125 | 187.16 | 200.00 | 216.26 | 199.16 |
| cd_rx | 100 | 155.04 | 163.43 | 183.52 | 165.98 |
| ctrl | 50 | 110.62 | 109.39 | 109.89 | 107.75 |
| hold | | clean | clean | clean | clean |

Seeds 2 to 4 passed, the committed seed did not, so `make full` failed. No
home store path was left among the core paths. Every seed's core path
started at the snapshot unit's `source` register:

    seed 1  10.39 ns (9.08 routing)  u_snapshot.source  ->  u_snapshot.atom_record
    seed 2   9.14 ns (7.48 routing)  u_snapshot.source  ->  u_snapshot.cell_high[0]
    seed 3   8.91 ns (7.62 routing)  u_snapshot.source  ->  u_snapshot.atom_record
    seed 4   9.46 ns (8.15 routing)  u_snapshot.source  ->  u_snapshot.atom_record

The register selects among the answers of seven port stages (six receive
buffers and the home store) that lie across the die; synthesis shared the
select decode among the record, pointer and count multiplexers and the
cell range arithmetic, and the placer spread those LUTs between rows 29
and 73. This is the path that limited seed 4 of the filter queue floorplan
trial (`runs/2026-12-21-queue-floorplan-trial.md`).

Fix: only the current source ever answers, so each port stage's record,
pointer and count are gated by that stage's own registered valid flag and
ORed, and `source` no longer reaches the answer path. Simulation checks
fail when two sources answer in one cycle, or another source answers while
a read is owed. The check was seen to fail on a copy of the RTL in which
face 0's port stage also answers every home read:

    snapshot-home: start
    [27765000] %Error: snapshot_unit.sv:502: Assertion failed in tb_snapshot_home.unit: snapshot_unit: two sources answer a read in one cycle

## Run C: the snapshot answer merge (bd2300d)

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 100 | 104.82 | 102.06 | 102.69 | **95.06** |
| sclk_l | 150 | 152.18 | 160.80 | 157.93 | 157.48 |
| sclk_r | 150 | 168.80 | 175.28 | 169.15 | 169.66 |
| rgmii_tx | 125 | 184.40 | 190.80 | 189.54 | 191.50 |
| rgmii_rx | 125 | 202.55 | 213.68 | 197.55 | 214.00 |
| cd_rx | 100 | 151.93 | 155.11 | 181.52 | 156.54 |
| ctrl | 50 | 108.30 | 111.63 | 107.33 | 107.87 |
| hold | | clean | clean | clean | clean |

The committed seed and two others passed. No snapshot path was left; every
seed's core path was the home store's step order again, now from its own
registers:

    seed 1  9.54 ns (7.88 routing)   u_home.order_count  ->  u_home.order_break_at[0]
    seed 2  9.80 ns (8.14 routing)   u_home.order_count  ->  u_home.tail_break
    seed 3  9.74 ns (7.96 routing)   u_home.order_count  ->  u_home.order_lost[2]
    seed 4  10.52 ns (8.92 routing)  u_home.read_bank    ->  u_home.order_lost[2]

On seed 4 the path ran from column 25 to 60, back to column 6 and on to
column 20 of row 27: the home store's 31 block RAMs were spread over three
rows and columns 28 to 120 (22 on row 22, 7 on row 46, 2 on row 70), with
the logic between them. The filter queue floorplan trial had
fixed them on row 22, where no home store path limited core.

Fix: the floorplan of that trial (its second plan): each filter queue's
three block RAMs on the row above its link's transmit side, and the home
store's two banks (slice `k` of each side by side) with its cell index and
the core registers' counter memory on row 22 (`doc/floorplan.rst`). The
RTL is that of run C. The build register now holds a hash of the rtl,
constraints and flow trees (`24127eae`), so the commits after this run,
which change documents and run records only, synthesize the same netlist.

## Run D: the final run (413b357)

Commit 413b357, `PNR_TIMEOUT=7800 make full FLOW_BUILD=build/flow/next3`,
44 min 21 s. `make full` ended with `full: passed`. The commits after it
have the same rtl, constraints and flow trees and so the same build
register. `flow/synth.sh` on a `git archive` of ec84376 with
`SYNTH_BUILD_ID=24127eae` wrote a netlist whose SHA-256 (104e3fee...)
equals that of run D's netlist, so the release commit synthesizes the
netlist that run D placed and routed.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 100 | 112.32 | 112.36 | 115.39 | 116.77 |
| sclk_l | 150 | 174.83 | 176.15 | 175.01 | 173.64 |
| sclk_r | 150 | 162.44 | 166.00 | 173.13 | 167.34 |
| rgmii_tx | 125 | 193.95 | 183.28 | 180.67 | 190.40 |
| rgmii_rx | 125 | 218.44 | 208.07 | 219.01 | 219.68 |
| cd_rx | 100 | 178.38 | 189.43 | 206.40 | 172.92 |
| ctrl | 50 | 93.69 | 105.59 | 89.78 | 91.68 |
| hold | | clean | clean | clean | clean |

Every clock met on all four seeds with hold clean, core with 12.3 to 16.8 %
margin and sclk with 8.3 to 17.4 %. The crossing check passed every
endpoint of 18 domain pairs on all four seeds, the interface budgets of
seed 1 passed (smallest margin 0.200 ns, the eclk to sclk transfer in the
gearing; RGMII receive setup 0.420 ns and hold 0.278 ns), and the committed
seed's bitstream packed (`ecppack`, 2,379,735 bytes).

Limiting paths (ns total, ns routing):

    core    seed 1  8.90 (7.61)  g_face[4].u_home_slice.in_ready  ->  itself, through bcast_valid
            seed 2  8.90 (7.61)  the same path
            seed 3  8.67 (6.50)  u_output.stage_valid  ->  u_output.port_pop
            seed 4  8.56 (7.06)  u_snapshot.bus_write_data  ->  u_snapshot.pending
    sclk_r  seed 1  6.16 (5.11)  g_face[5].link_rst  ->  u_rx_fifo.full_next
    sclk_l  seed 4  5.76 (4.28)  g_face[4].u_train.step_down  ->  u_tap.direction
    ctrl    seed 3  11.14 (8.78) u_host.u_engine.bus_address  ->  u_registers.bus_read_data

The core path of seeds 1 and 2 is the home broadcast: `bcast_valid` is the
home stream's valid ANDed with the `in_ready` of the six faces' home
slices, which sit beside their filters, so the join spans the die
(columns 41 to 77). It is the next core fix: a registered join, or a
broadcast tree of slices.

Utilization of seed 1: 64,082 LUT4 (77 %), 67,459 TRELLIS_COMB (81 %),
58,846 FF (70 %), 195 of 208 EBR (94 %), 30 of 156 MULT18X18D, 149 I/O,
36 IOLOGIC and 3 of 4 PLL. After synthesis: 49,978 LUT4 and 58,882 FF.

![placement, seed 1](2026-12-21-final-closure-full-placement.png)

The picture was drawn by `scripts/placement_png.py` from the routed netlist
of seed 1 of run D, four pixels a tile, row 0 at the top. White outlines
mark the 26 fixed block RAM runs. Legend (unit, cells, colour): link ports
of faces 0 to 5 (5,510 to 5,540 cells each) #e6194b, #f58230, #ffe119,
#d2f53c, #fabed4, #aa6e28; receive buffers 28,243 #3cb44b; filters 16,568
#0082c8; home store 5,620 #911eb4; output port 4,019 #46f0f0; host port
6,951 #f032e6; registers 6,792 #800000; snapshot unit 7,398 #fffac8; clocks
and supervisor 1,479 #000080; compute bus ports 965 #008080; stream slices
11,596 #aaffc3; top level and other 4,719 #808080.

## Out of context at the release RTL

Seeds 1 to 3 of each target, with `BUILD` set to a folder of its own
(`scripts/ooc.sh`, plain `synth_ecp5`, heap placer, each port registered
in a wrapper), MHz:

| Unit, clock | Target | Seed 1 | Seed 2 | Seed 3 | Command, tree |
|---|---|---|---|---|---|
| link port, sclk | 200 | 220.56 | 216.08 | 208.25 | `make ooc-link` at 413b357 |
| link port, core | 133 | 194.93 | 195.69 | 192.49 | the same |
| home store, core | 133 | 148.85 | 150.11 | 148.48 | `make ooc-snapshot SNAP_SEED=1` to 3 at 413b357 |
| snapshot unit, core | 133 | 150.15 | 153.26 | 143.51 | the same |
| snapshot unit, rgmii_tx | 167 | 184.84 | 178.83 | 184.09 | the same |
| host port, rgmii_tx | 167 | 197.20 | 177.71 | 175.41 | `make ooc-host` at ee0b09d, whose host port RTL is the release's |
| host port, rgmii_rx | 167 | 211.28 | 224.77 | 220.60 | the same |
| host port, ctrl | 67 | 126.37 | 122.44 | 124.81 | the same |

The link port of ee0b09d, before the training change, gave sclk 215.01,
201.17 and 213.58 MHz and core 190.99, 183.45 and 194.93 MHz (`make
ooc-link`).

## What was not run

The heap placer, other seeds and seeds after 4 were not run. Runs A to C
were not repeated after their fixes. The out-of-context figures of the
merged units are in the README.
