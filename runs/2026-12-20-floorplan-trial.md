# Floorplan trial on the closure netlist

The third closure run (commit cc9229c) showed the link ports' receive
framers and the receive buffers spread over the die. This trial routed the
same synthesized netlist (`build/closure/run3/flow/full/synth/halo_top.json`)
with the floorplan and compared it with that run's seeds 1 and 3:

```
flow/pnr.sh route build/flow-s2/trial/anchor<seed> \
    build/closure/run3/flow/full/synth/halo_top.json constraints/halo_top.lpf <seed>
```

at commit 8877eea of the flow (`--placer static`, `--pre-place
flow/floorplan.py`, `--detailed-timing-report`), seeds 1 and 3 side by side
with other jobs on the machine (load about 20 on 15 cores).

## Regions first

The first floorplan put each link port and each receive buffer in a
rectangle sized from its cell counts (fill 0.70 for the link ports, the
buffer taking the columns to the middle of the die, for example face 4's
link port at x 2 to 32 and its buffer at x 33 to 63, rows 78 to 93). With
the static placer, both seeds spread the cells and then stayed in
`Strict legalising 55027 cells...` for 17 minutes, when they were stopped.
The static placer does not see regions while it spreads, and its legaliser
looks for a site inside a cell's region by random tries around the spread
position, widening the search slowly. The heap placer with the same regions
finished its first iteration in 78 s and then ran 23 minutes without
finishing the second, and it was stopped too. The whole place and route of an
unconstrained seed takes 21 to 28 minutes on this netlist.

## Fixed block RAMs

The floorplan now fixes only the block RAMs: each link port's five on the
row beside its pins, nearest its bank, and its buffer's twelve on the next
sites inward (see the Floorplan document). The static placer treats them as
fixed and pulls the logic to them, and each seed placed and routed in 24 to
25 minutes, as an unconstrained seed does.

Fmax in MHz, target in the header:

| Run | Seed | core (100) | sclk_l (150) | sclk_r (150) | ctrl (50) | cd_rx (100) | Route time (s) |
|---|---|---|---|---|---|---|---|
| cc9229c, no floorplan | 1 | 88.07 | 107.86 | 111.19 | 139.26 | 204.08 | 1426 |
| cc9229c, floorplan | 1 | **101.81** | **150.88** | 136.76 | 173.64 | 206.31 | 1431 |
| cc9229c, no floorplan | 3 | 76.34 | 135.19 | 145.52 | 159.72 | 198.41 | 1248 |
| cc9229c, floorplan | 3 | **110.46** | **151.17** | 147.51 | 192.20 | 197.08 | 1472 |

Utilization is that of the netlist on both seeds: 45,951 LUT4 (55 %), 43,969
FF (53 %), 146 EBR (70 %), 30 MULT18X18D. No hold violation was reported on
either seed. The crossing check (commit 99874d2) passed on both, with the
worst data crossing at 2.72 ns into sclk_r and 2.81 ns out of it against
6.67 ns; the reset assertions into synchronizers reached 6.05 ns (core to
sclk_l, seed 1), which needs no bound. The report check failed on both seeds
for sclk_r and for rgmii_tx and rgmii_rx, which have no logic yet.

On seed 3, face 5's receive framer moved from x 75 to 124, y 24 to 60 (10th
to 90th percentile of its cells) to x 107 to 120, y 84 to 93, beside its pins
at rows 83 to 89, and its receive FIFO from (92 to 94, 16 to 25) to (106 to
111, 81 to 88). The same percentile box of each receive buffer spans at most
27 columns and 30 rows, against up to 43 columns and 35 rows before.

Limiting paths with the floorplan:

| Seed | Clock | ns | Routing | From | To |
|---|---|---|---|---|---|
| 1 | core | 9.82 | 8.35 | `g_face[3].u_buffer.take_record` | `g_face[3].u_buffer.bank_step[1]` |
| 1 | sclk_l | 6.63 | 5.05 | `g_face[4].u_link.u_protocol.next` | `g_face[4].u_link.u_protocol.tx_header` |
| 1 | sclk_r | 7.31 | 5.73 | `g_face[5].u_link.u_protocol.pointer` | `g_face[5].u_link.u_protocol.tx_header` |
| 3 | core | 9.05 | 7.29 | `g_face[3].buffer_link_up` | `g_face[3].u_buffer.bank_width[1]` |
| 3 | sclk_l | 6.61 | 4.85 | `g_face[4].u_link.u_train.history` | `g_face[4].u_link.u_train.match_offset` |
| 3 | sclk_r | 6.78 | 5.84 | `g_face[5].link_rst` | `g_face[5].u_link.u_rx_frame.record_count` |

No sclk path of either seed ends at the framer's `gather` register any more.
sclk_r is now limited by the link port's protocol transmit header and, on
seed 3, by the side's reset copy of face 5, which fans out to the framer
(5.84 ns of routing). The next fix belongs in the link port (the
`tx_header` load) and in the top level (a reset copy placed by face 5's
framer).

## Not checked

Two seeds only, on the RTL of cc9229c, which is older than the link and
receive buffer fixes that follow it. The picture of seed 3 is in the
Floorplan document.
