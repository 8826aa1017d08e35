# Receive buffer: bank copies for the readers

On seeds 1 and 4 of the whole-device closure run, core missed inside the
receive buffers of faces 4 and 5, from `buffer_link_up` through
`home_fresh` and the open decode into the clock enable of `bank_status`,
with 10.3 to 10.7 ns of routing. The `bank_status` flops had been placed
beside the readers, which copy them into their close records, while their
enable logic sat beside the face's block RAM run. These changes keep
every bank register at the link decode and give the readers registered
copies, and they take the other decisions that crossed the unit from
registers.

## Changes

| Commit | Change |
|---|---|
| 0afc88f | The readers take the close, status, sum and width from copies registered a cycle after the bank. |
| cb4d0c1 | `link_up` is registered with the link record and folded into the taken kind and the begin tests. |
| f33865b | The bins' cell memory is written from the buffer's registered store, and the bin table and link writes go to their block RAMs from registers a cycle after the decision. |
| df9376e | Each reader keeps "reading atoms with room for another read" as a register (`atoms_room`), so its request into the round robin is one LUT of three flops. |
| 44d1135 | Each reader compares its index with its own copy of both fills, the step comes from a copy, and the close reaches the readers two cycles after the bank. |
| 7f04944, eef4361 | The five fill copies are kept apart in synthesis, and the copies are written in a form that Icarus accepts. |
| e05a6ca | A comment on the bins' write margin is corrected, no logic changes. |

A close record is issued two core cycles later than in be92c35, and a new
atom reaches a reader one cycle later. A scratch bench (not committed)
with one record at a time and every reader ready saw the first reader
offer an atom 11 cycles after its cycle on `link_valid` instead of 10, and
the end record 6 cycles after instead of 4. A link drop or rise takes
effect a cycle later. The read rate is unchanged. A step passes through at
most three receive buffers, so the halo latency grows by at most about six
core cycles (60 ns) against the 150 µs limit.

The close reaches the readers two cycles late because the fill that the
readers' `more` flag compares is itself a cycle behind. Nothing copied
changes while a bank shows closed, so the close record always carries the
final count and status. The receive buffer testbench checks every close
record as its reader decides it against the bank's own step, fill,
status, sum, width and close.

## Out-of-context timing

`make ooc-rxbuf` times the x buffer (FACE = 0, READERS = 5) with its bins
inside the registered wrapper at 133 MHz, seeds 1, 2 and 3 side by side
(`scripts/ooc.sh`, nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context). Each row ran the target on an export of the named
commit (`git archive`), with `BUILD` set to a folder of its own.

| Commit | Change | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| be92c35 | before | 136.30 | 149.16 | 148.70 | 3,467 | 3,525 |
| 1712a69 | close-state copy (the tree of 0afc88f) | 155.11 | 150.72 | 153.70 | 3,524 | 3,651 |
| f33865b | link_up with the record, bin writes registered | 152.44 | 146.46 | 157.06 | 3,466 | 3,705 |
| df9376e | request terms registered | 146.16 | 158.20 | 153.89 | 3,565 | 3,710 |
| 44d1135 | fill and step copies, close two cycles late | 147.65 | 155.13 | 150.88 | 3,558 | 3,712 |
| 7f04944 | fill copies kept | 160.49 | 154.32 | 151.17 | 3,520 | 3,800 |
| eef4361 | after | 157.36 | 159.31 | 163.08 | 3,549 | 3,800 |

Fmax in MHz. Every row keeps 16 DP16KD. At 44d1135 synthesis had merged
the five fill copies into one (22 flops), and from 7f04944 on they are
110.

Critical paths, before (be92c35):

```
seed 1  7.34 ns  binning.inserted_last -> pending -> pick -> phase CE, 1.84 ns logic, 5.51 ns routing
seed 2  6.70 ns  binning.waiting_after -> pending -> pick -> phase, 1.84 ns logic, 4.87 ns routing
seed 3  6.72 ns  begin_fresh -> open decode -> bank_width CE, 1.43 ns logic, 5.30 ns routing
```

After (eef4361):

```
seed 1  6.36 ns  link_record_q -> far_ahead step gap (carry chain), 2.24 ns logic, 4.12 ns routing
seed 2  6.28 ns  memory_owner -> queue_head CE, 1.12 ns logic, 5.16 ns routing
seed 3  6.13 ns  bank_busy -> can_pick -> reader_phase CE, 1.61 ns logic, 4.52 ns routing
```

## Checks run

| Check | Commit | Result |
|---|---|---|
| `make core-test` (with `core-lint`) | eef4361 | passed, 76, 228 and 380 close records checked with one, three and five readers |
| `make rxbuf-planted` | eef4361 | every planted fault caught |
| `make four-state` | eef4361 | passed, planted fault caught |
| `make tb-test TB_JOBS=4` | f33865b | 31 passed, 0 failed |
| `make tb-test TB_JOBS=4` | eef4361 | 31 passed, 0 failed |

The close check was seen to fail. With the readers closing on the bank's
own `bank_closed` and the copied status, the three-reader testbench
stopped with 93 errors from the close check (31 with one reader, 155 with
five).

The registered request was compared with the request formed in the cycle
on every cycle of the one, three and five reader testbenches (61,630,
188,547 and 352,435 comparisons, no difference) in a scratch copy of the
testbench that is not committed. The same copy failed with the room limit
raised to three.

A second scratch copy sends the last atom of a step in the cycle of the
watchdog's timeout for that step, eight times. On be92c35 every reader
sent the close record before that atom and lost it (16 errors with one
reader, 48 with three), and so did the copy with the close one cycle
late. The step was already marked timed out, so no partial halo passed as
complete. eef4361 passes it. The committed testbench has no such case.

## Not checked

The whole device was not placed and routed with these changes, so whether
the buffers' core paths now meet 100 MHz there is not known. The bins'
insert engine (pending flag to pick to phase) was left as it was and is
the next candidate if a buffer limits again. The fill copies are kept by
a `keep` attribute on their process, and synthesis merged them again when
they were written per element of an unpacked array.
