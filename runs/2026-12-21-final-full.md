# Final whole-device run

Commit 40eb9f5, `make full` (flow/full.sh on seeds 1 to 4 side by side,
`--placer static`, the block RAM floorplan of `flow/floorplan.py`,
`PNR_TIMEOUT=5400`), run time 82 min 48 s on a machine that also ran the
full-size testbench and a clean-clone CI run. Every unit of the product is
in the image: compute bus ports, home store with its cell index, six
filters, six link ports, six receive buffers with their bins, output port,
snapshot unit and buffer, host port, register block, bridge and core
registers, supervisor and clocks. No clock target was eased and no path was
excluded. Seed 1 is the committed seed.

## Result

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 100 | **97.82** | 101.15 | **97.12** | **96.68** |
| sclk_l | 150 | 168.35 | 156.27 | **133.85** | 161.63 |
| sclk_r | 150 | 154.30 | 158.88 | 153.00 | 166.33 |
| rgmii_tx | 125 | **110.96** | 152.63 | 138.48 | 154.20 |
| rgmii_rx | 125 | 168.44 | 189.72 | **104.64** | 187.48 |
| cd_rx | 100 | 169.29 | 155.28 | 183.45 | 171.20 |
| ctrl | 50 | 100.35 | 103.06 | 95.81 | 99.64 |
| hold | | clean | clean | clean | clean |
| crossing check | | passed | passed | passed | passed |

Seed 2 meets every clock, hold and every crossing bound, and its report
check passed. The committed seed misses core by 2.2 % and rgmii_tx by
11 %, so the release target (the committed seed and one other) is not met.
`make full` ended with `FAILED (committed seed check 1, 1 other seeds passed,
ecppack 0)`, and the bitstream of seed 1 packed.

Seed 1 used 58,085 LUT4 (69 %), 61,438 logic cells, 56,712 FF (68 %), 195 of
208 EBR (94 %), 30 MULT18X18D and 138 I/O. Against the first run with every
unit in (`runs/2026-12-20-all-units-full.md`), the worst seed of each link
clock rose from 112 to 134 MHz (sclk_l) and from 114 to 153 MHz (sclk_r),
and the best core seed from 92.0 to 101.2 MHz.

| Clock | First run, best / worst seed | Final run, best / worst seed |
|---|---|---|
| core | 91.97 / 73.57 | 101.15 / 96.68 |
| sclk_l | 147.02 / 112.23 | 168.35 / 133.85 |
| sclk_r | 131.29 / 114.00 | 166.33 / 153.00 |
| rgmii_tx | 146.18 / 126.20 | 154.20 / 110.96 |
| rgmii_rx | 195.77 / 172.98 | 189.72 / 104.64 |

The crossing check passed every endpoint on every seed. On seed 1 the
tightest pairs were core to ctrl (6.07 ns of 20 ns), ctrl to rgmii_tx
(4.35 of 8 ns) and core to sclk_r (2.91 of 6.67 ns).

## Limiting paths

- Core, seeds 1 and 3: inside face 2's bins (`u_buffer.binning`), from the
  bank `phase` through the pending count's adder into `pending`, with
  7.8 ns of routing because the bin logic ran from row 44 to row 75 beside
  the face's block RAM run. Seed 4: inside face 1's receive buffer, from
  `in_flight` through the reader grant into the enable of `issue_address`
  (8.0 ns of routing). The snapshot unit, which limited every seed of the
  first run, no longer appears.
- rgmii_tx, seed 1: the snapshot stream's `hold_valid` flop, placed at
  (22,65), 50 rows from the rest of the stream, drives its own reset through
  one LUT at (55,17), 8.0 ns of routing.
- rgmii_rx, seed 3: the receive MAC's `rx_byte` flop was placed at (42,91),
  across the die from the host port, and feeds the frame FIFO's write logic
  at (100,12).
- sclk_l, seed 3: face 0's transmit framer `next_full` flop was placed at
  (48,85), 45 rows from its link, and feeds the `beat_out` cone.

In each case the limiting flop sits far from the logic around it, so the
next fixes are placement, not logic depth.

## Next fixes

- Keep the host port and the snapshot stream's rgmii_tx logic near the
  RGMII pins, by fixing the snapshot buffer's and host port's block RAMs on
  row 22 beside bank 0 in the floorplan, as the faces' RAMs are fixed.
- Register the bins' pending count update and the receive buffer's grant
  into `issue_address` one cycle ahead, so that a spread of the face's
  logic along its RAM row costs no more than one route a cycle.
- Duplicate the flops that placement pulled away (`hold_valid`, `rx_byte`,
  `next_full`), one copy a consumer group, or give their loops a register.

![placement, seed 1](2026-12-21-final-full-placement.png)

The picture was drawn by `scripts/placement_png.py` from the routed netlist
of seed 1, with a legend of each unit's colour. White outlines mark the
fixed block RAM runs of each face.
