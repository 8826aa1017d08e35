# Link port closure

The whole-device run of commit 40eb9f5 (`runs/2026-12-21-final-full.md`)
missed sclk_l on seed 3 at 133.85 MHz. The path starts at face 0's
transmit framer flop `next_full`, placed at (48,85), and ends at
`beat_out` beside the link at (4,40):

```
clk-to-q 0.40  g_face[0].u_link.u_tx_frame.next_full_TRELLIS_FF_Q (48,85)
routing  4.18  g_face[0].u_link.u_tx_frame.next_full -> next_full_LUT4_C (2,42)
logic    0.18 ... four more LUTs at (2,42), (2,40), (4,40)
setup          g_face[0].u_link.u_tx_frame.beat_out_TRELLIS_FF_Q_6.DI (4,40)
```

Out of context the port missed 200 MHz on seed 3 at 191.72 MHz on commit
75c5d03, on the training WAIT_PEER exit (`runs/2026-12-20-link-framer-timing.md`).
The link RTL of 40eb9f5 is that of 75c5d03.

## Cause

The routed netlist of seed 3 (`/var/cache/bastide-md/build/flow/full/seed3/routed.json`)
shows no distant consumer. All four sinks of `next_full` and the driver of
its enable sit at x 2 to 5, y 38 to 42. Synthesis had mapped it to a flop
with data input M tied to 1, a CE from the fetch decode (`arrive` and
`arrive_third`) and an LSR from a LUT of `frame_start`, `take` and itself.
No other flop shares that CE and LSR, so no other flop can share its
slice. It sat alone in SLICEB of (48,85), and its LSR LUT had been pulled to
(20,66).

The same form is found for every face on every seed. The distance from
each flop to the median position of the cells it connects to, in tiles,
read from the four routed netlists of 40eb9f5 (faces 0 to 5):

| Seed | `next_full` | low bit of the receive `nibbles` |
|---|---|---|
| 1 | 24 22 48 62 17 44 | 28 27 74 60 56 10 |
| 2 | 20 15 12 24 51 8 | 24 28 4 30 66 8 |
| 3 | 89 48 60 71 37 47 | 24 18 40 39 3 7 |
| 4 | 65 35 17 36 30 40 | 37 42 32 11 94 16 |

The low bit of the receive framer's `nibbles` had the same form: the count
steps by two, so synthesis gave bit 0 the data `take_even`, an enable of
`take_even || take_odd` and a clear from `in_body`, all its own. On seed 4
face 4 it was at (31,14), 78 rows from the take flags at y 92. A scan of the
synthesized port for flops that share their CE and LSR with no other flop
and take their data from a constant or a flop found these two and five in
training: `peer_aligned`, `all_a`, `all_b`, `seen_bad` and `drift_out`.
The training ones stayed within 5 tiles of their cells on every face and
seed, so the form does not always pull a flop away, but the two framer
flops were the only link flops of their kind that were pulled on every
seed. `peer_aligned` was changed with the WAIT_PEER exit, and the other
four were left as they are. The flops of the beat output cone
were all read the same way. Apart from `next_full`, only `frame_mode`
(39 sinks across the framers and the protocol, 13 to 24 tiles on every
seed) and one `next_record` bit (16 tiles, once) lay more than 12 tiles
from the middle of their cells, and they were left alone.

The commit messages of 82a8df9 and 77fb1f3 give the distances as 22 to 89
and 27 to 94 rows on every seed. Those came from a first count that kept
only flops more than 15 tiles away, and the table above is the full count.

## Fix

| Commit | Change |
|---|---|
| 82a8df9 | `next_full` is a plain flop: `!frame_start && !take && (next_full \|\| (arrive && arrive_third == 2))`, the same value in every cycle. The synthesized flop has its data from a LUT, no CE and LSR tied low. |
| 77fb1f3 | The low bit of the receive `nibbles` is written the same way, `in_body && (take_even \|\| (nibbles[0] && !take_odd))`, and bits 4 to 1 keep one clear. |
| 9baaaa0 | Training: `blocks_done` is decided from the next value of `blocks_sent` and equals `blocks_sent == 4` in every cycle. `peer_timeout` compares `wait_count` with PEER_TIMEOUT - 1 in WAIT_PEER and equals `wait_count == PEER_TIMEOUT` in every WAIT_PEER cycle. `peer_aligned` is a plain flop. The WAIT_PEER exit reads three flops. |
| fdff16d | `link_tap` compares tap and target by XOR. Written as `==`, synthesis merged it into the carry chain of `target < tap`, and the routed path of seed 2 on 9baaaa0 ran from `tap_target` through that chain into the keep step. |

No change moves the cycle in which a protocol or training state is read or
written. Sequence, acknowledge, credit, retransmission and retrain follow
the same cycles as on 75c5d03, so the Murphi pipeline model needs nothing
new. The testbench's bring-up and relock times are the same as before the
changes (bring-up 57.7 to 58.0 µs, relock 37.7 µs after a drop, 64.3 to
65.0 µs after drift, 65.4 to 65.8 µs after the replay limit, 60.4 to
60.9 µs after a forced retrain).

The testbench now checks in every sclk cycle after reset that
`blocks_done == (blocks_sent == 4)` and, in WAIT_PEER, that
`peer_timeout == (wait_count == PEER_TIMEOUT)`. No test reached the
WAIT_PEER timeout before, so port A is now disabled for 300 µs instead of
120 µs, and B must leave WAIT_PEER by its timeout at least once (it did
once in each of the three runs). The check was seen to fail on two planted
copies of the port, built and run by hand with seed 1 and skew draw 1:

```
timeout decided at PEER_TIMEOUT - 2:
tb_link: FAIL B training flop decided ahead differs from its compare
tb_link: FAIL training flops decided ahead equal their compares      (exit 1)
blocks_done taken from blocks_sent == 4 alone:
tb_link: FAIL A training flop decided ahead differs from its compare
tb_link: FAIL B training flop decided ahead differs from its compare (exit 1)
```

## Out-of-context timing

Command `make ooc-link` (seeds 1 to 3 side by side). Seeds 4 to 6 were run
by hand with the same `scripts/ooc.sh` options. sclk Fmax in MHz:

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|
| 75c5d03 (before) | 210.08 | 207.08 | **191.72** | not run | not run | not run |
| 82a8df9 | 203.17 | 209.12 | 205.80 | not run | not run | not run |
| 77fb1f3 | 213.72 | 218.67 | 204.92 | 217.39 | **190.69** | 212.00 |
| 9baaaa0 | 206.27 | 200.12 | 214.32 | 209.69 | 206.65 | **196.77** |
| fdff16d | 214.96 | 232.99 | 222.82 | 212.49 | 211.37 | 210.35 |

Seeds 4 to 6 of fdff16d were run on its tree before the comment above the
XOR was added. Seeds 1 to 3 gave the same figures with and without it.
Core clk on fdff16d: 179.69, 184.88 and 174.43 MHz (seeds 1 to 3, target
133), and 190.29, 179.69 and 174.52 MHz (seeds 4 to 6). ctrl_clk 968.99 MHz
or more everywhere. The port uses 2,976 TRELLIS_COMB, 2,205 TRELLIS_FF and
5 DP16KD (seed 1).

On fdff16d the worst sclk paths are:

| Seed | Path | Logic / routing |
|---|---|---|
| 1 | training state block into itself, four LUT levels | 1.13 / 3.52 ns |
| 2 | protocol `pointer` increment into `pointer` | 1.64 / 2.65 ns |
| 3 | transmit framer phase block into itself, five LUT levels | 1.30 / 3.19 ns |

The training change of 9baaaa0 alone moved the seeds within the spread
that earlier trees showed, and the tap compare of fdff16d raised every
seed of six. The worst of the six rose from 196.77 to 210.35 MHz.

## Whole device

Seed 3 of the whole image was placed and routed on 77fb1f3, which has the
`next_full` and `nibbles` changes but not the training and tap changes:
`flow/full.sh` with seed 3 alone and `PNR_TIMEOUT=5400`, 63 min 47 s, route
time 3,266 s. The report check, hold and the crossing check passed, and
the bitstream packed. `full.sh` ended with `FAILED (committed seed check 0,
0 other seeds passed, ecppack 0)` only because no other seed was run.

```
check: clocks (MHz)
  core           100.17  target  100.00  constraint  100.00  met
  sclk_l         159.72  target  150.00  constraint  150.01  met
  sclk_r         159.44  target  150.00  constraint  150.01  met
check: critical path of each clock (ns total, ns routing, from, to)
  sclk_r         6.27   5.23  g_face[3].link_rst_TRELLIS_FF_Q  ->  g_face[3].u_link.u_token_fifo.rd_hold_sync.chain_TRELLIS_FF_Q
  sclk_l         6.26   4.77  g_face[2].u_link.u_phy.g_pair[2].u_tap.move_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1  ->  g_face[2].u_link.u_retrain_sync.dst_last_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
```

The flop names are those that synthesis gave the nets. By their source
lines, the sclk_l path runs from face 2's training state block
(`link_train.sv` line 314 of that commit) through five LUT levels into
`keep_step` (line 262), and the sclk_r path from the top level's
`link_rst` of face 3 through two LUTs into the LSR of the receive FIFO's
`wr_hold_sync` (`rtl/lib/reset_sync.sv`), with routes of 2.57 and 2.31 ns.

| Clock | Target | Seed 3 at 40eb9f5 | Seed 3 at 77fb1f3 |
|---|---|---|---|
| core | 100 | **97.12** | 100.17 |
| sclk_l | 150 | **133.85** | 159.72 |
| sclk_r | 150 | 153.00 | 159.44 |
| rgmii_tx | 125 | 138.48 | 167.67 |
| rgmii_rx | 125 | **104.64** | 193.01 |
| cd_rx | 100 | 183.45 | 160.13 |
| ctrl | 50 | 95.81 | 104.89 |

Every `next_full` now sits 0 to 2 tiles from the middle of its cells, in
the same slice as its LUT, and every low `nibbles` bit 0 to 2 tiles. The
link clocks are no longer limited by a framer path. No RTL or constraint
outside `rtl/link` changed between the two runs, so the moves of core,
rgmii_tx and rgmii_rx come from a different placement of the same logic,
not from a fix. One seed says little about the others (see the spread of
`runs/2026-12-21-final-full.md`).

The link flops still placed far from their cells on this seed are the
event flops that feed `link_events` (`retransmit`, `crc_error`,
`frame_received`, `retrain_event`, 38 to 56 tiles), which sit between the
protocol and the event counts, and reset and level synchronizers of
`rtl/lib` and the ctrl register `enable` outside the port.

## Checks

| Check | Commit | Result |
|---|---|---|
| `make link-test` | 82a8df9, 77fb1f3, 9baaaa0, fdff16d | passed |
| `make link-controls` | 82a8df9, 9baaaa0, fdff16d, bff7cbf | passed, 2 of 32 wide registers with a cone as before |
| `make lint` | 9baaaa0, fdff16d | passed |
| `scripts/mutants.py run --ids 8,15` (the rows in `rtl/link`) | 9baaaa0, bff7cbf | both caught each time; the script's closing FAILED line only says that a run of two rows has fewer than three and none in the constraints |
| `make link-fault`, `make link-stat-fault` | bff7cbf | both faults caught |
| `make tb-test` (`TB_JOBS=3`) | fdff16d | 29 passed, 0 failed |
| `make ooc-link` | bff7cbf | 214.96, 232.99 and 222.82 MHz, as on fdff16d |

## What was not checked

* The Murphi models were not run again, because no change moves a protocol
  state by a cycle.
* The whole device has not been placed and routed with the training and
  tap changes, and only seed 3 was run with the framer changes.
* nextpnr reports one path per clock, so only the worst sclk path of each
  run was read.
* The 300 µs disabled window adds 180 µs of simulated time to each of the
  three runs of `make link-test`. One run takes 24.6 s on this machine
  under load, and the CI time of 94 to 113 s given in the link chapter was
  not measured again.
