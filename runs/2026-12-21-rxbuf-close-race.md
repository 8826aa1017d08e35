# Receive buffer: a timeout in the cycle of a bank's last write

At be92c35 a reader took the close from `bank_closed` itself, while its
flag for "atoms left to read" was a registered compare with the fill and so
a cycle behind it. When the watchdog's timeout closed a bank in the same
cycle as the step's last atom was written, a reader that had caught up with
the writes saw the close before it saw the atom. It issued the end record
with the full count and checksum and never delivered the atom. The step
was marked timed out, so no partial halo passed as complete, but every
reader of the bank lost the atom. Commit 44d1135 moved the close to the
readers two cycles after the bank, a cycle after the fill copy that their
flag compares.

## The case

The receive buffer testbench (`tb/unit/core/tb_receive_buffer.sv`) now ends
with 14 close race rounds. Each round opens a step from home and from the
link, sends five atoms, and sends the sixth 40 cycles later, when even five
readers have caught up. The step's timeout comes from 3 cycles before to 3
cycles after that atom is on the link, first with every reader always ready
and then with each ready 60 % of the cycles.

The expected records follow the reader rule of the receive buffer section:
the begin record, every stored atom in arrival order, and an end record
with the stored count and checksum, width 0 (no close record arrived) and
reader status bits 3 and 0. Whether the last atom was stored is read from
`bank_fill`, and the neighbor's own close record is sent after every reader
has taken its end and must change nothing. The round places the close (the
first cycle in which `bank_closed` is high) against the last atom's write
(the first cycle in which `bank_fill` counts it, timed as the atom before
it), and the case fails unless its rounds put the close one cycle before
the write, in the cycle of the write and one cycle after it. A protocol
error during the rounds is an error too.

A new check runs through the whole testbench: a bank that shows closed
must keep its fill until it reopens.

The specification gives no outcome for an atom and a timeout that meet.
On the current RTL an atom whose write falls in the cycle of the close is
stored and delivered (6 of 6), and the case accepts either outcome as long
as the count, the checksum and the delivered atoms agree.

## Release RTL

`rtl/core/receive_buffer.sv` and `rtl/core/rxbuf_bins.sv` of be92c35 were
copied into a scratch folder outside the repository, and the testbench of
996d17c was built against them with the package and library of the tree
(unchanged since be92c35) and the flags of `mk/core.mk`:

```
git show be92c35:rtl/core/receive_buffer.sv > $SCRATCH/receive_buffer.sv
git show be92c35:rtl/core/rxbuf_bins.sv > $SCRATCH/rxbuf_bins.sv
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
  --top-module tb_receive_buffer -Mdir $SCRATCH/tb3 -o sim -GREADERS=3 -GFACE=2 \
  rtl/halo_pkg.sv rtl/lib/*.sv $SCRATCH/rxbuf_bins.sv $SCRATCH/receive_buffer.sv \
  tb/unit/core/tb_receive_buffer.sv
$SCRATCH/tb3/sim
```

The one and five reader builds used `-GREADERS=1 -GFACE=5` and
`-GREADERS=5 -GFACE=0`, as `mk/core.mk` does. Every build failed in the two
rounds whose close fell in the cycle of the last write, and in no other
round or check:

```
receive-buffer: close race step 108, timeout at -1 cycles from the last atom on the link, close at -1 from its write, 5 of 6 stored, 0 errors
ERROR: close race step 109: reader 0 record 6 is c01b40019bd17395c0000000009, expected 5372f7d4229a2ebbd50368056d1
ERROR: close race step 109: reader 0 gave 7 records, expected 8 for 6 stored atoms
receive-buffer: close race step 109, timeout at 0 cycles from the last atom on the link, close at 0 from its write, 6 of 6 stored, 3 errors
receive-buffer: close race step 110, timeout at 1 cycles from the last atom on the link, close at 1 from its write, 6 of 6 stored, 0 errors
[644115000] %Fatal: tb_receive_buffer.sv:1115: Assertion failed in tb_receive_buffer: receive-buffer: FAIL, 6 errors
```

The end record of step 109 carries count 6 and status 9 (timed out), and
the sixth atom never follows it.

| RTL | Testbench | 1 reader | 3 readers | 5 readers |
|---|---|---|---|---|
| be92c35 | 996d17c | fail, 2 rounds | fail, 2 rounds | fail, 2 rounds |
| f975315 | 996d17c | pass, 5,140 records | pass, 15,417 records | pass, 25,646 records |

The first form of the case (bb8c1ec) sent the last atom 10 cycles after
the others. It failed on be92c35 with one and three readers but passed
with five, because five readers share the memory port and had not caught
up when the last atom arrived. The 40-cycle gap of a4cd1ef closes that.
Commit 14b4916 times the last write from the atom before it alone and
skips the timing of a round whose bank never opened or closed, and
996d17c removes an unused variable.

The close record check that compares each end record with the bank's own
registers as the reader decides it did not fire on be92c35. The record the
reader decided matched the bank, and only the order of the records was
wrong.

## Planted faults

Each fault was made by hand in a scratch copy of `rtl/core/receive_buffer.sv`
of f975315 and built and run as above with the testbench of 996d17c.

| Fault | 1 / 3 / 5 readers | Errors by check |
|---|---|---|
| The close reaches the readers a cycle after the bank (`view_closed` from `bank_closed`, the form of 0afc88f) | fail / fail / fail | close race 4 / 12 / 20, nothing else |
| The end record's status from a copy one cycle older than now | pass / pass / pass | none |
| The end record's status from a copy two cycles older than now | fail / fail / fail | close record check 13 / 39 / 65, close race 12 / 36 / 60, earlier cases 7 / 21 / 35 |
| The end record's count from a fill copy one cycle older than now | pass / pass / pass | none |
| An atom written into a closed bank | fail / fail / fail | closed fill 6 / 6 / 6, close race 12 / 36 / 60, close record check 2 / 6 / 10 |

The close a cycle after the bank is caught by the close race case alone.
The status and count one cycle older are equivalent in this RTL. Every
status bit and the fill are final by the cycle in which the bank closes,
and the close reaches a reader two cycles after the bank, when a copy two
cycles behind already holds the final values. That was argued from the RTL
and shown by these runs, not proved. The closed fill check was first seen
to fail here:

```
ERROR: bank 0 fill moved from 5 to 6 while closed at            629435000
```

No row was added to the planted-fault table. Its rows come from the
script's fixed operators (relational, equality, logical, constant,
negation and the two constraint operators), and the caught faults above
replace a register, add one or remove a term, which none of them
expresses. Row 7 of the table, the receive buffer's pending timeout match,
is still caught with the new testbench (`python3 scripts/mutants.py run
--ids 7`, caught in 22 s, first by the pending-step rounds).

## Checks run at 996d17c

| Check | Result |
|---|---|
| `make core-test` | passed, 3 min 36 s from an empty `build/core` under a load of 15 to 23 |
| `make rxbuf-planted` | passed, all nine plants caught |
| `make core-fault` | failed, see below |
| the three receive buffer testbenches alone | 0.07 to 0.15 s of wall time each |

`make core-fault` fails on the RTL of f975315 with any testbench ("plant:
late-drop did not apply", the other seven faults caught). Its late-drop
fault edits `!link_up` in the link drop decode, which cb4d0c1 changed to
`!take_link_up`. The top-level testbench, `make mutants` with every row
and the whole `make test` were not run, and the receive buffer's testbench
table in the core units section does not list the new case yet.
