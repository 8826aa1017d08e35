# Core clock closure after the final whole-device run

The final whole-device run at 40eb9f5 missed core on seeds 1, 3 and 4
(97.82, 97.12 and 96.68 MHz against 100 MHz). This record gives the causes
found in its reports, the changes made for them on top of 021408e, and the
unit runs that check them. The reports of that run list one critical path
for each clock, and `detailed_net_timings` gives the arrival time of every
register endpoint, which ranks the endpoints that come next.

## Causes in the reports of 40eb9f5

| Seed | Worst core endpoint | Arrival (ns) | Next endpoints of other logic (ns) |
|---|---|---|---|
| 1 | face 2 bins, `pending` | 10.22 | home store `active_width` CE 9.63, snapshot `atom_push` 9.46, face 5 filter `stage4_low` 9.44, home store memory output copy 9.32 |
| 2 | face 2 bins, `pending` | 9.89 | home store `active_width` CE 9.83, `read_index` CE 9.62, face 1 `issue_address` CE 9.54 |
| 3 | face 2 bins, `pending` | 10.30 | home store `order_break` 9.53, `order_step` 9.34, snapshot `remaining` 9.17 |
| 4 | face 1 buffer, `issue_address` CE | 10.34 | face 1 `after_last` CE 10.07, `reader_index` CE 10.01, `in_flight` 9.93, then `pending` 9.47 and core registers `op1_count` 9.46 |

The bins' path ran from `phase` through the engine's write decision, the
insertion count's adder and the fill compare into `pending`, with 7.8 ns of
routing between rows 44 and 75. On seed 4 every register that the reader
round robin of face 1 drove (the address copies, the rotating mask, the
reader indices and credits) missed or came within 0.1 ns, so registering
the grant into the address alone would not have closed that seed. In the
home store the broadcast reader's issue decision (credit adder, bank
ready, index against fill) drove the enables of `read_index` and
`active_width`.

## Changes

| Commit | Unit | Change |
|---|---|---|
| 653078c | bins | `pending` is selected by the registered insertion between two registered compares (index and index plus one against the fill). Exactly equal to the former flag. |
| 272f189, 216e76c | receive buffer | The round robin's choice is registered as `issue_grant`, and only that register moves a reader's index, credit and fill flag. A reader is not chosen in the cycle after its grant. The address comes from `issue_grant` and the reader's index; the per-reader `issue_address` copies are gone. |
| 60db3e0, a15cbc9 | output port | Each face's head is taken into a one-record stage of the port, so the pick reads only the port's registers. `face_ready` is a flop with no load in the port. |
| 6c400cb | link receive FIFO | The core side reads the memory in every cycle at a fetch pointer into a landing register and a two-record queue. The fetch is decided from registers, the block RAM read enable is tied high, and the Gray read pointer still counts the records core has taken. |
| 4b87d08 | receive slice | Built as a plain register without its skid, because the receive buffer is ready in every cycle outside reset. A simulation check stops on a stall. |
| ee0bf40 | home store | The issue credit and the waiting-atom flag are registers for both outcomes of the issue, selected by the registered issue. |
| b828868 | home store | The bank memories carry `no_rw_check`, which removes the collision registers between the block RAM outputs and their fabric copies. |
| 96d1cbf | core registers | The counter port slot is formed a cycle ahead in a flop, so the 77-way count multiplexer and the counter memory select from a register. The flop equals the former slot in every cycle. |

## Added latency

| Change | Core cycles added to a record | Core cycles added to the halo latency, at most |
|---|---|---|
| bins `pending` | 0 | 0 |
| registered reader grant | 0 (a reader alone still gets one atom in three cycles) | 0 |
| output port stage | 1 | 1 |
| link receive FIFO landing register and queue | 2 a link hop | 6 (x, y and z hops) |
| receive slice without skid | 0 | 0 |
| home store credit and waiting flag | 1 (each broadcast atom) | 1 |
| home store `no_rw_check` | 0 | 0 |
| core registers port slot | 0 | 0 |
| total | | 8 (80 ns) |

## Read/write spacing

The receive buffer, bin and home store memories carry no collision logic.
Each spacing was recounted after the changes and is written where the RTL
argues it. A reader of the receive buffer reads a place at the earliest
three cycles after its write (fill flag, choice, grant and address
registers), as before. The bin engine reads an atom's cell three cycles
after its write, as before, because the new `pending` equals the old one.
The home store's broadcast reader now reads a place two cycles after its
write instead of one. The link receive FIFO's fetch waits for the write
pointer through two read flops, as its load did before.

## Unit runs

Out of context, each unit against 133 MHz core (Fmax in MHz, seeds 1 / 2 / 3):

| Unit | Before | After | Command, tree |
|---|---|---|---|
| x receive buffer, five readers, bins | 141.7 / 141.6 / 147.5 (33459bd) | 136.3 / 149.2 / 148.7 | `make ooc-rxbuf`, RTL of 216e76c |
| home store | 143.7 / 141.4 / 136.8 (73b0b9a) | 140.3 / 135.7 / 143.1 | `make ooc-core CORE_SEED=1`, 2, 3 at b828868 |
| output port | 138.5 / 140.4 / 144.0 (d142d1b) | 140.9 / 147.8 / 146.0 | same |
| core registers | 146.9 / 146.6 / 146.4 (0a1f2bf) | 157.1 / 163.8 / 156.9 | `make ooc-ctrl` at 96d1cbf |
| link port, core side | 174.0 / 182.4 / 165.6 (75c5d03) | 192.6 / 168.0 / 172.1 | `make ooc-link`, RTL of 6c400cb |
| link port, sclk (200 MHz target) | 210.1 / 207.1 / 191.7 (75c5d03) | 205.5 / 210.0 / 205.3 | same |

The receive buffer's seed 1 is now limited inside the bin engine, from the
registered insertion through the pending select and the bank pick into the
bank phase (7.34 ns, 5.50 ns of it routing). The home store's seed 2 is
limited on its write side, from the taken record through `open_request`,
`open_bank` and `open_lost` into `order_lost` (7.37 ns, 5.70 ns routing),
the path that came next on seed 3 of the whole device. The link port's
seed 3 now meets 200 MHz on sclk, which it missed at 75c5d03, although no
sclk logic changed, so that is placement noise.

Cells (`synth_ecp5`): the output port alone went from 1,712 LUT4 and 994 FF
to 1,718 LUT4 and 1,655 FF, the home store's wrapper from 2,819 LUT4 and
2,842 FF at ee0bf40 to 2,723 LUT4 and 2,606 FF at b828868 (the collision
registers), and the link
port to 3,151 logic cells and 2,333 FF out of context. Each receive slice
loses its 108-bit skid register and multiplexer, and each link receive FIFO
gains 327 flops and a 109-bit two-way select.

Function:

- `make core-test`, `make core-fault` (eight planted faults, every one
  caught), `make rxbuf-planted` (nine plants, every one caught) and `make
  filter-test` (seeds 1 to 8) passed at 0e14417. Between the commits, the
  benches of each changed unit ran before it was committed.
- `make output-ready output-ready-plant core-bench-tb_output_port output-test
  output-plant` at a15cbc9: `face_ready` leaves six flops with no load in
  the port, the planted read-back is refused, seeds 1 to 4 pass, and all six
  planted bad inputs are caught.
- `make link-controls link-test` on the RTL of 6c400cb: two wide registers
  with a deep CE or LSR cone, at the limit of two. A first form of the FIFO
  queue, whose head register took the consumer's ready as its enable, failed
  `link-controls` with three (`rx_record`, four LUT levels), and was
  replaced by two queue registers loaded by a write slot and read through a
  select. The three port-pair runs and every protocol scenario passed, with
  10.08 to 10.12 M records/s each way, as before.
- `make stream-slice` passed. The new stall check of a slice built without
  backpressure was seen to fail once, on a copy of `tb_stream_slice` that
  sets `BACKPRESSURE(0)` and so meets its random stalls:

      ERROR: tb_stream_slice.dut.g_register: consumer stalled a slice built without backpressure
      FATAL: rtl/top/stream_slice.sv:71: stream_slice: stall without backpressure

  The same copy streamed correctly while its output was always ready.
- `make tb-test TB_JOBS=3` at 96d1cbf, after every change: 29 passed, 0
  failed, in 15 min 38 s. An earlier run at a15cbc9 also passed 29 of 29.
- `python3 scripts/mutants.py run --ids 1,5,7,9,13,16`, the rows that plant
  in this task's files, at b828868: 6 caught. The script then reports the
  subset as failed, because it holds no constraints row. Row 9's line had
  changed its text (`face_valid` is now the stage's `stage_valid`), so the
  row was pointed at the same line in its new form, as rows 7 and 9 were
  before.
- `make ctrl-test` and `make ctrl-fault` (twelve planted faults, every one
  caught, the scanner race by 5 of 400 reads as before) passed at 96d1cbf.
- `make lint` passed at b828868, and `make four-state` (the Icarus run of
  the whole top level, with its planted fault) passed at 0e14417.

The output port testbench needed two changes. Its idle check read the
external `face_valid`, which no longer is what the pick sees, so it now
reads the stage's valid. Its second storm at a gap of 60 cycles no longer
filled the event queue on four of five seeds, because the stage heads hold
still while the testbench's random face valid toggles, so control records
drain faster. At a gap of 30 cycles it fills the queue on every seed run (1 to
4), which is what that case is for.

## Whole device

One seed was started early on 216e76c, which held the bins, both reader
changes, the first form of the output port stage (two records a face), the
link receive FIFO and the receive slice, but not the home store changes,
the one-record stage or the core registers' slot. It ran `flow/synth.sh`
and then `flow/pnr.sh route` on seed 1 with `PNR_TIMEOUT=5400`, as
`flow/full.sh` does for each seed. Synthesis took 794 s. The static placer
and the router shared the machine with other place-and-route runs and with
this record's unit runs, and nextpnr was stopped by the time-out at 5,400 s
while still routing:

    Info:     496000 |   117093     370828 |  454   546 |     31908|       5.00    2067.71|

with 31,908 arcs left to route. So it gave no timing report, and these
changes have no whole-device figure yet. Its synthesis counted 45,457 LUT4,
58,014 FF and 683 TRELLIS_DPR16X4 against 45,041, 56,748 and 515 at
40eb9f5. The 168 extra DPR16X4 are the link receive FIFOs' two-record
queues, which synthesis maps to distributed RAM (28 a link).

`flow/synth.sh` on an export of 96d1cbf, after every change, counted:

| Cell | 40eb9f5 | 96d1cbf |
|---|---|---|
| LUT4 | 45,041 | 44,421 |
| TRELLIS_FF | 56,748 | 57,137 |
| TRELLIS_DPR16X4 | 515 | 683 |
| DP16KD and PDPW16KD | 195 | 195 |
| MULT18X18D | 30 | 30 |

Place and route of 96d1cbf was not run.

## What was not run or not met

- `make ooc-filter` was not run, because no filter file changed. `make
  link-test` and `make ooc-link` ran on the link port as it stands on this
  branch, and other link changes made elsewhere at the same time were not
  in it.
- `make tb-full` was not run, so the added latency (at most 8 core cycles,
  80 ns, against the 125.2 µs worst figure of 40eb9f5) is derived, not
  measured.
- The whole `mutants` table was not run, only the six rows that plant in
  this task's files.
- The home store's write side (the open decision into the step order), the
  bin engine's bank pick, the snapshot unit's `atom_push` and the filters'
  multiplier outputs into `stage4_low` came next in the reports of
  40eb9f5 (9.4 to 9.5 ns) and were not changed.
- The filter queue and stage filter were not changed. No read/write spacing
  there was affected.
