# Whole device with every unit in

Commit 8d6a530, `make full` (flow/full.sh on seeds 1 to 4 side by side,
`--placer static`, the block RAM floorplan of `flow/floorplan.py`), run time
94 min 47 s on a machine shared with other runs. This is the first run with
the host port, register bridge, core registers, snapshot unit, cell index
and bin readers in the image. No clock target was eased.

## Result

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 100 | 82.62 | 73.57 | 91.97 | 88.43 |
| sclk_l | 150 | 143.99 | 112.23 | 147.02 | 130.98 |
| sclk_r | 150 | 131.29 | 114.00 | 130.87 | 124.32 |
| rgmii_tx | 125 | 133.42 | 126.20 | 141.46 | 146.18 |
| rgmii_rx | 125 | 195.77 | 185.36 | 188.18 | 172.98 |
| cd_rx | 100 | 178.28 | 185.84 | 180.54 | 177.94 |
| ctrl | 50 | 105.14 | 113.60 | 108.01 | 110.53 |

Every seed reported no hold violation after routing. Seed 1 used 57,467
LUT4 (69 %), 53,243 FF (64 %), 195 of 208 EBR (94 %), 30 MULT18X18D and 138
I/O. The bitstream of seed 1 packed. The crossing check failed on eight
domain pairs that the new units added and the check did not list yet
(core and ctrl to and from rgmii_tx and rgmii_rx, ctrl to sclk_l and sclk_r);
every listed pair met its bound.

## Limiting paths

Core on every seed ran inside the snapshot unit, from its `source` register
through the choice of the bank and the end of a walk (`index_end`,
`control_push`) into the reset of `lookup_address`, with 9.2 to 11.6 ns of
routing. The unit talks to six receive buffers and the home store, which sit
on three block RAM rows, so its logic was spread from row 9 to row 78.

sclk on every seed ran inside one link port, from the training `history`
register through five levels into the synchronous reset of `match_offset`,
or from the protocol's `pointer` through the transmit framer's `reading`
cone into the reset of `tx_header`, and on seed 3 from the receive framer's
`nibbles` counter into its own enable. In each case one flop of the
register had been placed 30 to 40 rows away from the rest of its port, so a
LUT cone drove a long CE or LSR net (5.0 to 7.0 ns of routing).

The rgmii_tx paths ran from the snapshot buffer's block RAM output (4.26 ns
clock to output, no output register) and from the snapshot stream's take
logic into the reset of its 71-bit record register.

## Next fixes

- Snapshot unit: a two-register port stage per receive buffer and for the
  home store, so no path runs between the unit and another unit in one
  cycle, and no control cone into a wide register's reset.
- Link ports: every CE and LSR of a wide register from a single flop,
  computed a cycle ahead, and no synchronous reset on data registers.
- Snapshot buffer: the FIFO's output register on, and the output record
  loaded without a reset.
- Crossing check: bounds for the eight new domain pairs.

![placement, seed 1](2026-12-20-all-units-placement.png)

The picture was drawn by `scripts/placement_png.py` from the routed netlist
of seed 1. White outlines mark the fixed block RAM runs of each face.
