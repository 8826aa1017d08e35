# Filter queue floorplan trial

Two block RAM plans that fix the filter queue RAMs were tried on the whole
device, to remove the core paths of earlier runs that ran from a queue's
block RAM to its filter 60 columns away (seed 2 of 1fd1b4b,
`runs/2026-12-21-closure-merge.md`). The second plan did what it was meant
to do on every routed seed, but core fell on one of them and another seed
did not finish routing, so it was first held back. It went into release 1.1
later, with the snapshot unit change that removed the path that had fallen
(see Decision). The first plan's `flow/floorplan.py` is that of commit
07abc74, the second's that of 3d7c297 (d8f2417 changed only a comment).

## Plans

- Unchanged: the floorplan of the release (`doc/floorplan.rst`). The link
  port and receive buffer RAMs of each face sit beside its bank, the host
  port and snapshot buffer RAMs on row 22 below the RGMII pins. The filter
  queues, the home store and the core registers' counter memory are left to
  the placer.
- Plan A: as unchanged, plus each y and z face's queue (three block RAMs)
  at the inner end of its face's buffer run on rows 46 and 70, the x queues
  at the ends of row 22, the home store free.
- Plan B: each queue on the nearest block RAM row above its own link's
  transmit side, at the die edge of its side (faces 0 and 1 at columns 4 to
  8 and 116 to 120 of row 22, faces 2 and 3 at 15 to 19 and 105 to 109 of
  row 46, faces 4 and 5 the same columns of row 70), between the link port
  and the buffer of the face one stage earlier. The home store's 31 block
  RAMs (two banks of 13 slices, slice `k` of each bank side by side, and the
  five of the cell index) and the two core counter RAMs take the rest of row
  22.

## Runs

Netlist: commit f04cf99, the release RTL synthesized with the LSR pin kept
for reset nets only (`flow/synth.sh`). The release netlist be92c35 stalled
in strict legalisation with the unchanged floorplan and with plan A alike
(seeds 1 and 2 of plan A stopped after 14 minutes of legalisation), so the
plans were compared on f04cf99. Each run: `PNR_FLOORPLAN=flow/floorplan.py
flow/pnr.sh route OUTDIR halo_top.json constraints/halo_top.lpf SEED` with
the plan's script. MHz, missed targets in bold:

| Clock | Target | Seed 1 unchanged | Seed 1 A | Seed 1 B | Seed 3 unchanged | Seed 3 A | Seed 4 unchanged | Seed 4 B |
|---|---|---|---|---|---|---|---|---|
| core | 100 | **95.24** | **98.72** | 107.41 | **97.52** | 108.28 | 100.90 | **90.50** |
| sclk_l | 150 | 170.53 | 156.54 | 168.07 | 161.79 | 164.53 | 175.84 | 167.81 |
| sclk_r | 150 | **143.93** | 180.15 | 163.24 | 169.81 | 152.93 | 165.73 | 160.15 |
| cd_rx | 100 | 146.24 | 162.60 | 164.80 | 163.40 | 157.90 | 163.00 | 161.06 |
| ctrl | 50 | 105.59 | 85.77 | 105.85 | 113.37 | 101.61 | 111.23 | 107.46 |
| rgmii_tx | 125 | 186.95 | 176.65 | 186.32 | 192.60 | 151.84 | 189.21 | 186.01 |
| rgmii_rx | 125 | 188.68 | 183.12 | 193.46 | 202.92 | 178.67 | 191.61 | 207.56 |

No routed run had a hold violation; the crossing check passed on seeds 1
and 4 of plan B and was not run on the others. Seed 3 of plan B legalised
but did not finish routing: its router slowed from about 2 s to 100 to
300 s a thousand arcs at about 310,000 arcs with 82,000 wires still
overused, and it was stopped after 69 minutes at 322,000 arcs. Seed 2 was
not run on this netlist, and seed 3 of plan B was not run again.

Worst core path of each run, and the latest arrival at a queue's read
enable (the `CEB` pins of its block RAMs, from the detailed net timings):

| Plan | Seed | Worst core path | Queue enable |
|---|---|---|---|
| unchanged | 1 | 10.50 ns (8.83 ns routing), home store `take_valid` through `open_request` and `bank_busy` into `order_lost`, column 66 to column 15 | 8.09 ns, face 5 |
| unchanged | 3 | 10.25 ns (8.60 ns), the same home store path into `tail_break` | 7.76 ns, face 5 |
| A | 1 | 10.13 ns (7.76 ns), output port `last_control` through `control_pick` into `held_current` | 8.17 ns, face 2 |
| A | 3 | 9.23 ns (7.07 ns), face 2 filter `dropping` at (69,20) into the queue's `read_enable` at (21,45) | 7.91 ns, face 2 |
| B | 1 | 9.31 ns (7.66 ns), snapshot unit `source` through `bins_ready` into `pick_empty` | 6.66 ns, face 2 |
| B | 3 | not routed | |
| unchanged | 4 | 9.91 ns (7.73 ns), output port `last_control` into `held_current` | 7.33 ns, face 4 |
| B | 4 | 11.05 ns (9.74 ns), snapshot unit `source` through `bins_ready` and the answer multiplexers into `atom_record`, between rows 33 and 75 | 7.02 ns, face 4 |

## What the runs showed

- The placer puts a queue's head register with the send slice, next to the
  link's transmit FIFO, wherever the queue's block RAMs are. With plan A the
  head registers sat 27 to 40 columns from the y and z queues' RAMs; with
  plan B every head register of seeds 1 and 4 sat within about ten tiles of
  its RAMs, and no queue or home store path limited core.
- Core did not follow on every seed. Plan B raised seed 1 by 12.17 MHz and
  lowered seed 4 by 10.40 MHz, where the snapshot unit's answer path, which
  reads the home store on row 22 and the receive buffers' bins on rows 46
  to 82, was stretched between them. Plan A rose on both its seeds (3.48
  and 10.76 MHz). Core moves by several MHz between seeds, so three seeds
  show no margin either way.
- The filter's `dropping` flop and the link port's `link_up` and
  `peer_ready` synchronizers also feed the core registers, so the placer
  can still put them far from the queue that reads them in the same cycle,
  as on seed 3 of plan A. Shortening that needs a change in the filter.

## Decision

At first the release kept the unchanged floorplan: after the output port's
registered decisions and the receive buffer's reader copies, that netlist
met every clock on all four seeds of 7d2f61a
(`runs/2026-12-21-closure-full.md`). A later run of the same RTL with
another build register constant missed core on all four seeds, limited by
the home store, and the runs that followed put the second plan in with the
snapshot unit's answers merged by valid flag; the final run met every clock
on all four seeds (`runs/2026-12-21-final-closure-full.md`).
