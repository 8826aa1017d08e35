# Link receive framer and out-of-context timing

The whole-device closure runs missed 150 MHz on sclk_l and sclk_r
(135.19 and 145.52 MHz at best on cc9229c) on paths inside a link port's
receive framer. The placer had put the four DP16KD of a receive crossing
FIFO in an EBR row 50 to 70 rows from the link's pins, the 108-bit record
path followed them, and the framer's state (`phase`, `frame_ok`,
`nibbles`) reached the CE and LSR pins of `gather` through two long routes
and three to five LUTs in one cycle:

```
routing 4.18 6.01 Net ...u_rx_frame.record_count_..._LUT4_D_Z[0] (107,21) -> (58,69)
routing 2.51 8.71 Net ...u_rx_frame..._LUT4_D_1_Z (58,69) -> (93,84)
                  Sink g_face[1].u_link.u_rx_frame.gather_TRELLIS_FF_Q_91.LSR
```

## Fix, commit fd78a61

* `gather` shifts in every beat, with no reset and no enable, and a record
  is taken from its last 13 beats through a two-way select. `record` loads
  in every cycle, and the select and `record_valid` come from flops a cycle
  behind the frame state.
* The receive FIFO is now `rtl/link/link_rx_fifo.sv`. It keeps the
  pointers, registered flags and unit reset of `async_fifo`, and writes its
  memory a cycle after the push from a write register (data, address and
  write enable). Only the write enable has a reset. The write pointer is
  passed to the read side in the cycle of the memory write, so the read
  side never sees a word before it is stored.

The synthesized port (`scripts/ooc.sh` netlist, seed 1) was read with a
one-off script that lists the drivers of the RAMs' write pins and the CE
and LSR pins of the record path's flops. Before the fix (0c6e7cd), each of
the three full RAMs had four write pins driven by LUTs, all 104 `gather`
flops had a CE and 100 of them an LSR, and all 108 `record` flops had a CE.
After it (580372f):

```
u_rx_fifo.mem.0.0 port A {'TRELLIS_FF': 28, 'constant': 11}
u_rx_fifo.mem.0.3 port A {'TRELLIS_FF': 8, 'constant': 31}
u_rx_frame.gather: 104 flops, CE {'none': 104}, LSR {'constant 0': 104}
u_rx_frame.record: 108 flops, CE {'none': 108}, LSR {'constant 0': 108}
u_rx_fifo.write_data: 109 flops, CE {'none': 109}, LSR {'constant 0': 109}
u_rx_fifo.write_enable: 1 flops, CE {'none': 1}, LSR {'net': 1}
```

The read port (core) still has one LUT-driven pin, the read enable, as
before. The fix adds three sclk cycles (20 ns) to the receive latency.

## Out-of-context timing

Command `make ooc-link`: `scripts/ooc.sh --clock sclk=200 --clock clk=133
--clock ctrl_clk=66.7 link_port ... 200 SEED`, seeds 1 to 3 side by side,
nextpnr-ecp5 0.11 with the heap placer. The ctrl clock was added with the
`retrain` input (commit fc76f81). Seeds 4 and 5 were run with the same
script by hand on the same trees. Fmax in MHz:

| Tree | sclk seeds 1 / 2 / 3 | core seeds 1 / 2 / 3 | sclk seeds 4 / 5 | Change |
|---|---|---|---|---|
| 0c6e7cd | 211.06 / 204.33 / 211.95 | 210.61 / 190.59 / 210.35 | not run | starting point, link RTL as b53b982 |
| fd78a61 | 210.17 / 206.31 / 185.08 | 178.95 / 201.90 / 185.56 | not run | framer and write register |
| fc76f81 | 205.59 / 196.39 / 193.80 | 165.29 / 181.23 / 162.05 | not run | statistics, enable, retrain |
| working tree | 203.83 / 214.04 / 208.03 | 175.75 / 193.27 / 160.88 | not run | receive CRC a cycle behind, keep step decided a cycle ahead, acknowledge distance with the header |
| ff65db5 | 212.99 / 210.93 / 212.77 | 181.69 / 184.54 / 193.27 | not run | window size a cycle ahead |
| working tree | 214.18 / 206.83 / 219.88 | 181.42 / 160.36 / 162.05 | not run | last CRC byte compared alone |
| working tree | 212.40 / 196.23 / 198.65 | 174.79 / 174.95 / 181.42 | not run | TS1 drop decided a cycle ahead |
| working tree | 201.78 / 185.98 / 208.20 | 181.69 / 166.39 / 181.69 | not run | beat into a framer flop |
| e5de343 | 207.51 / 210.53 / 208.59 | 177.59 / 174.70 / 182.02 | 196.81 / 219.01 | replay-limit error decided a cycle ahead |
| working tree | 199.80 / 203.75 / 197.16 | 188.39 / 175.87 / 169.18 | 215.19 / 197.94 | one restart flop in training, one session drop flop (dropped) |
| cd9de82 | 205.97 / 216.26 / 223.81 | 181.42 / 195.05 / 210.35 | 217.16 / 209.86 | one restart flop in training |
| working tree | 206.31 / 213.58 / 215.10 | 191.75 / 173.61 / 173.70 | 203.00 / 204.37 | vote limit from a flop (dropped) |
| working tree | 200.32 / 191.53 / 217.91 | 198.49 / 182.02 / 191.98 | 216.83 / 206.36 | statistics counts follow a reset flop, which lint requires |
| working tree | 209.56 / 208.29 / 199.32 | 174.34 / 174.13 / 198.61 | 194.82 / 202.96 | header put together a cycle after frame_start (wrong, dropped) |
| 580372f | 213.63 / 214.13 / 213.22 | 160.38 / 174.79 / 167.62 | 211.82 / 217.25 | pointer distance a cycle before the compare |
| working tree | 213.54 / 213.63 / 208.99 | 181.23 / 181.42 / 179.69 | 201.49 / 202.55 | restart timer's limit from a flop (dropped) |
| working tree | 216.64 / 205.21 / 200.64 | 165.18 / 198.37 / 193.27 | 218.48 / 216.40 | and the vote limit from a flop (dropped) |

"Working tree" rows were uncommitted states between the commits around
them. The rows marked dropped, except the header change, were set back
because the five seeds together came out lower than without them, although
each removed the compare that limited the seeds before it. On 580372f the
training restart timer's compare (`restart_timer < RESTART_TIME`, a 12-bit
carry chain) limits seeds 1 to 3, and taking it from a flop moved the limit
to the training block's drift tracker on four seeds instead.

The header change was set back because it was wrong: the transmit framer
reads the header in the cycle after frame_start, and `make link-test`
failed on that tree with lost and repeated records (run 1, 8 errors). Its
timing figures are listed only to show the spread. cd9de82 failed
`make lint`, because `link_events` used the core reset both as an
asynchronous reset and as a synchronous load (SYNCASYNCNET). The fix
touched only core logic and still moved seed 2 by 25 MHz. ctrl_clk reached
968.99 MHz or more on every seed, since only the retrain toggle runs on
it.

## Result, commit 580372f

| Seed | sclk (200) | core (133) | ctrl (66.7) | Limiting sclk path | Logic / routing |
|---|---|---|---|---|---|
| 1 | 213.63 | 160.38 | 1154.73 | protocol training restart timer, its 12-bit compare into the restart | 1.73 / 2.95 ns |
| 2 | 214.13 | 174.79 | 968.99 | the same | 1.92 / 2.75 ns |
| 3 | 213.22 | 167.62 | 1154.73 | the same | 1.87 / 2.82 ns |
| 4 | 211.82 | 174.67 | not read | not traced to its source | 1.29 / 3.43 ns |
| 5 | 217.25 | 176.40 | not read | not traced to its source | 1.92 / 2.68 ns |

Every clock meets its target on seeds 1 to 5. On every seed the core path
runs from the receive FIFO's block RAM output (4.10 ns, no output register)
through one LUT into the token push, as before:

```
clk-to-q 4.10 4.10 u_rx_fifo.mem.0.3.DOA0
setup    0.00 6.24 token_ready_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.DI
4.28 ns logic, 1.96 ns routing
```

The port uses 2,960 TRELLIS_COMB, 2,202 TRELLIS_FF, 5 DP16KD and 56
TRELLIS_RAMW, against 2,921, 1,993, 5 and 56 at 0c6e7cd. The 209 added
flops are the write register, the framer's delay stages, the early
compares and the statistics counts.

| | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|
| sclk before, 0c6e7cd | 211.06 | 204.33 | 211.95 | 208.38 | 206.36 |
| sclk after, 580372f | 213.63 | 214.13 | 213.22 | 211.82 | 217.25 |
| core before, 0c6e7cd | 210.61 | 190.59 | 210.35 | not read | not read |
| core after, 580372f | 160.38 | 174.79 | 167.62 | 174.67 | 176.40 |

Seeds 4 and 5 before are the figures of b53b982 in the link chapter of the
documentation (same link RTL), not rerun. The worst of seeds 1 to 3 rose
from 204.33 to 213.22 MHz (6.6 % over 200 MHz), and the worst of all five
to 211.82 MHz. The five seeds now lie within 5.4 MHz of each other, against
the 20 to 30 MHz that earlier runs of one netlist spread over, but that
spread was seen on other netlists and the margin should still be read as a
few percent, not more. Core fell by 16 to 50 MHz and still clears 133 MHz
by 20 % or more. Its path is unchanged, and the loss comes from placement
of the larger port.

## Causes and fixes on the way

* fd78a61, seed 3: training block, the eye scan's `nearer` verdict into the
  enables of the edge registers, five LUT levels. The keep step of a tap is
  now decided a cycle ahead into one flop (`keep_step`), and its actions
  run from that flop outside the state case.
* fc76f81, seed 2: the receive CRC, beat to `crc` through five LUT levels.
  The CRC is linear, so the beat's term is formed into a flop and added to
  the register's own term a cycle later. The CRC is final three cycles
  before the compare, so the lag costs nothing.
* fc76f81, seed 1, and the next tree, seeds 1 and 2: protocol compare
  stage, `ack - base` and `next - base` before the compare, three carry
  chains. The acknowledge's distance from `base` is taken with the header
  at the frame end, and the window size `next - base` in every cycle, both
  a cycle before the compares. `base` moves only when a frame is applied,
  never in the cycle after a frame end, or when the session drops, and no
  rule reads the compare of a frame that follows a drop. An append in that
  cycle only adds a frame that the peer cannot have acknowledged.
* ff65db5, seed 2: the received CRC compared in all four bytes after the
  last beat. The first three bytes are now compared a beat earlier.
* The next tree, all three seeds: the protocol `state` decoded as UP into
  the session drop of an applied TS1, and on into `pointer`. The drop is
  decided with the frame (`ts1_in_up`).
* The two trees before e5de343: the beat from the training block's flops
  into the framer's state with a long route (one seed), and the apply
  stage's error (`apply && rx_error`, or a go-back at the replay limit)
  into the session registers (four seeds). The beat now enters the framer
  through a flop. The error that an applied frame will cause is decided
  with the frame (`apply_error`), and the replay limit is a flop
  (`at_limit`) that follows `replays` exactly.
* e5de343, seed 1: the new `enable` and forced retrain terms in the
  training state's next value. One flop (`restart`) now holds START for
  both (cd9de82).
* The tree after the lint fix, seed 2: the protocol's `behind` compare,
  `pointer - base` and `ack - base` before the compare. The pointer's
  distance is now taken a cycle ahead (580372f). In that cycle the pointer
  moves only by a select, which adds one, so a pointer that was behind the
  acknowledge is then at most equal to it and the rewind leaves it as it
  is, or by a replay timeout, which sets it to base and is marked by a flop
  (`timed_out`).

The decide stage reads the state of the apply cycle, because only an
applied frame, a training restart, a replay timeout or a change of frame
mode can change the state, the first three never in the cycle before an
apply, and a frame mode that falls then stops the apply. Each received
frame's effects are therefore applied in the same cycles as before and,
wherever a rule reads them, from the same values, so the order of events
that the Murphi pipeline model allows is unchanged. The model was not run
again.
`make link-test` passed on fd78a61, fc76f81, ff65db5, e5de343, cd9de82 and
580372f (see `runs/2026-12-20-link-statistics.md`), `make lint` passed on
580372f, and `make link-fault` still caught its planted fault on e5de343
and 580372f.

## What was not checked

* The whole device was not placed and routed with the fix, so the sclk
  figures of the closure record still stand until the next full run.
* An out-of-context run with the receive FIFO's RAMs pinned 100 columns and
  50 rows from region-constrained pin-side logic was tried and dropped. The
  packer merges region-constrained LUTs with unconstrained flops into one
  slice and the placer then moved the whole port next to the RAMs, so the
  result said nothing about the whole device. The claim that the RAMs can
  sit anywhere rests on the netlist reading above: every net into the RAMs'
  write pins starts at a flop with no logic in front of the RAM.
* nextpnr prints one path per clock, so only the worst path of each seed
  was read.

## Flop controls for the whole device

The whole-device run of commit 8d6a530 (`make full`, four seeds with
`--placer static` and the block RAM floorplan) missed 150 MHz on both link
clocks on the two seeds that finished: sclk_r 131.29 and 130.87 MHz,
sclk_l 143.99 and 147.02 MHz (seeds 1 and 3). Out of context the port
reaches 211 MHz or more. Every routed limiting path ends at the CE or LSR
pin of a link register behind a LUT cone, and in the three that were read
in full the last route to that pin crosses 28 to 39 rows:

```
seed 1 sclk_r  routing 2.97 7.33 Net g_face[3].u_link.u_train.match_offset_TRELLIS_FF_Q_LSR (121,57) -> (99,18)
               1.76 ns logic, 5.86 ns routing
seed 3 sclk_r  routing 3.17 3.56 Net g_face[3].u_link.u_rx_frame.nibbles[0] (72,28) -> (110,56)
               routing 3.30 7.64 Net g_face[3].u_link.u_rx_frame.take_odd_LUT4_D_Z[1] (110,56) -> (72,28)
               Sink g_face[3].u_link.u_rx_frame.nibbles_TRELLIS_FF_Q_4.CE
seed 3 sclk_l  routing 2.03 6.51 Net g_face[2].u_link.u_train.match_offset_TRELLIS_FF_Q_3_DI[1] (19,62) -> (16,26)
seed 1 sclk_l  u_protocol.pointer -> five LUT levels -> u_protocol.tx_header LSR
```

The placer spreads one port over much of the device, so a control net of a
register becomes a long route in the same cycle as the cone in front of it.
The fix gives every CE and synchronous LSR of a wide register a flop as its
source, or one LUT of flops, and takes the synchronous clear off data
registers:

* db052b8: the training marker is compared on the history's next value
  into four flops a lane, and `match` and `match_offset` follow them by one
  LUT with no clear. The marker matches at one offset only, so the offset
  is an OR of the compares. `info_in` shifts in every cycle. The tap
  verdict, run size and compare registers load on their step flops alone,
  and the tracked taps on the step flops.
* 44979bd: the receive framer's `nibbles` count is cleared by `in_body`
  and steered by `take_even` and `take_odd`, all flops set a cycle ahead
  from the same conditions.
* 3003d77: `tx_header` is put together from kind and field flops loaded at
  frame_start. The framer reads it only in the cycle after frame_start.
* a15a678 and a0e9fbd: the transmit shift and header registers fill with
  bits that are never sent, the CRC steps come from flops, and the frame
  type, count and first fetch start from a flop set in SYNC0.
* c41fb2b: the training restart timer is compared for equality, because
  it stops at RESTART_TIME. Its carry chain limited seed 3 of a0e9fbd.
* 55f0160 added the vote to the drift count in every cycle and cleared the
  count from a flop set a cycle ahead, which removed a five-level cone into
  the count's CE (the limit of seed 1 of a15a678). The vote decode and a
  carry chain then sat in the count's data input and limited every seed of
  c41fb2b (170.97 MHz at worst), so 75c5d03 sets it back.

### Netlist reading

`tb/unit/link/control_drivers.py` (commit 85ce200) reads the synthesized
port (`synth_ecp5` as in `scripts/ooc.sh`) and counts registers whose CE or
synchronous LSR comes through two or more LUT levels. `make link-controls`
runs it in CI with a limit of two registers of eight flops or more.

| Tree | Registers of 8+ flops with such a cone | Registers of 4+ flops |
|---|---|---|
| a9b678c (link RTL of 580372f) | 10 of 32 | 26 of 84 |
| 75c5d03 | 2 of 32 | 14 of 88 |

Before, the ten were `u_tx_frame.shift` (104 flops, LSR), `tx_header`
(32, LSR through four levels), `info_in`, the transmit `crc` and
`header_shift` (32 each), `run_width`, `run_center`, `tracked_data`,
`candidate_distance` and `u_events.seen`. The two left are
`u_events.seen`, five 3-bit counts on the core clock that the netlist
names as one register, and `beat_out` of the transmit framer, cleared from
the three phase flops through two LUTs. `match_offset` has no LSR in the
out-of-context netlist, although the whole-device netlist gave it one, so
its change was judged by the whole-device path alone.

The check was seen to fail on the netlist of a9b678c, with exit status 2:

```
control_drivers: 32 wide registers (at least 8 flops), 10 with a CE or LSR cone of 2 or more LUT levels
control_drivers: FAIL, more than 2
```

and with exit status 1 on a missing netlist.

### Out-of-context timing

Command `make ooc-link` (seeds 1 to 3 side by side). Fmax in MHz:

| Tree | sclk seeds 1 / 2 / 3 | core seeds 1 / 2 / 3 | Change |
|---|---|---|---|
| a9b678c | 213.63 / 214.13 / 213.22 | 160.38 / 174.79 / 167.62 | starting point, same as 580372f |
| a15a678 | 206.95 / 210.00 / 214.73 | 197.98 / 181.59 / 198.22 | training, receive nibbles, header, transmit fills |
| 55f0160 | 211.51 / 203.83 / 210.79 | 188.39 / 176.15 / 160.88 | vote count |
| a0e9fbd | 213.90 / 204.46 / 196.35 | 198.37 / 190.33 / 172.29 | first fetch from the SYNC1 flop |
| c41fb2b | 184.50 / 186.53 / 170.97 | 191.75 / 177.05 / 197.98 | restart timer equality |
| 75c5d03 | 210.08 / 207.08 / 191.72 | 174.03 / 182.35 / 165.56 | vote count set back |

ctrl_clk reached 968.99 MHz or more on every run. On 75c5d03 sclk meets
200 MHz on seeds 1 and 2 and misses it on seed 3 by 4.1 %, on a data path
of the training state (the WAIT_PEER exit, `blocks_sent` and
`peer_aligned` into the state, 1.42 ns logic and 3.80 ns routing with one
1.72 ns route). Seed 1 ends at the read address enable of the transmit
FIFO (`async_fifo`, 1.33 ns logic, 3.43 ns routing) and seed 2 at the
protocol's `pointer`. Seed 3 ranged from 170.97 to 214.73 MHz
over the six trees, which is the seed spread noted above and no sign of
the whole-device result, because out of context the port is placed in
one piece. The port uses 2,981 TRELLIS_COMB and 2,203 TRELLIS_FF, against
2,960 and 2,202 before.

| | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| sclk before, a9b678c | 213.63 | 214.13 | 213.22 |
| sclk after, 75c5d03 | 210.08 | 207.08 | 191.72 |
| core before | 160.38 | 174.79 | 167.62 |
| core after | 174.03 | 182.35 | 165.56 |

### What was not checked

* The whole device was not placed and routed with these changes, so the
  sclk_l and sclk_r figures above still stand until the next full run.
* The protocol models were not run again. The argument for each change is
  in the comment at the change and in the Flop controls section of the
  link chapter.
* The check counts only flops that keep a net name. State and counter bits
  under an asynchronous reset mostly lose theirs, and the state blocks of
  training, framing and the protocol still have enables of up to six LUT
  levels. These are listed by source line, which is approximate.
* `make link-test` passed and `make link-fault` and `make link-stat-fault`
  caught their faults on copies of the trees of a15a678, 55f0160, a0e9fbd,
  c41fb2b and 75c5d03. The four commits up to a15a678 were tested together
  and not one by one.
* `make lint` was not run, because other units had uncommitted changes in
  the shared tree. Verilator lint of `link_port` alone with the options of
  `make lint` was clean on 75c5d03.
* Out of context seed 3 misses 200 MHz on sclk on 75c5d03, and the path
  was not worked on.
