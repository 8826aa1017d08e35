# Planted faults

`scripts/mutants.py` draws lines of the design, the model and the constraints
with a fixed seed, applies one operator from its fixed list (relational,
equality, logical, constant, negation, I/O standard, frequency) and runs the
check that owns the file. The table `tests/cases/mutants/table.tsv` was
committed before each run.

## Run 1

Commit a table with rows 1 to 6 (rows 2 and 4 listed as equivalent), command
`make mutants`, 47 s wall with four faults side by side.

    mutants: 1 rtl/core/stage_filter.sv:602 logical: caught (filter-test failed in 46 s)
    mutants: 3 constraints/halo_top.lpf:14 io-standard: caught (pins failed in 0 s)
    mutants: 5 rtl/core/stage_filter.sv:556 equality: missed (filter-test passed in 23 s)
    mutants: 6 model/halo_model.cpp:44 equality: caught (model-test failed in 17 s)
    mutants: 3 caught, 1 missed or timed out, 0 gone

Row 2 turns `wide < 0` into `wide <= 0` in the filter's outside distance. At
`wide = 0` both branches return 0, so the fault is equivalent. Row 4 turns a
cluster side of 1 into 2 in the model's atom generator, and the side is only
tested for its sign, so it is equivalent too. Both stay listed, and rows 5 and
6 were drawn in their place.

Row 5 was a real miss. The filter marks its close incomplete through three
paths, and `step_dropped` is the only one that covers drop mode entered after
the step's end record has been taken while its atoms are still in the filter
pipeline. The filter testbench never entered drop mode in that window.

## Run 2

The filter testbench gained directed cases that enter drop mode at every
cycle offset from the end record's take to its write into the queue
(`runs/2026-12-20-filter-drop-window.md`). The same table, run inside a
clean clone by `.ci/run` at commit 988e934:

    mutants: 1 rtl/core/stage_filter.sv:602 logical: caught (filter-test failed in 135 s)
    mutants: 3 constraints/halo_top.lpf:14 io-standard: caught (pins failed in 0 s)
    mutants: 5 rtl/core/stage_filter.sv:556 equality: caught (filter-test failed in 135 s)
    mutants: 6 model/halo_model.cpp:44 equality: caught (model-test failed in 72 s)
    4 passed, 0 failed

| Row | Run 1 | Run 2 |
|---|---|---|
| 1 | caught | caught |
| 3 | caught | caught |
| 5 | missed | caught |
| 6 | caught | caught |

## Run 3

Rows 7 to 9 were drawn from the receive buffer, the link protocol and the
output port and committed before the run. Command `make mutants` in the
working tree at commit 5036e8b, 3 min 27 s wall.

    mutants: 7 rtl/core/receive_buffer.sv:261 equality: missed (core-test passed in 183 s)
    mutants: 8 rtl/link/link_protocol.sv:174 negation: caught (link-test failed in 88 s)
    mutants: 9 rtl/core/output_port.sv:124 negation: caught (core-test failed in 175 s)
    mutants: 6 caught, 1 missed or timed out, 0 gone

Row 7 turns the watchdog's match on a pending step (a step that the home
store opened while its bank still held the step two before) from `==` into
`!=`. No receive buffer test times out a pending step, so this is a real
gap in the core testbench, not an equivalent fault.

## Run 4

The receive buffer testbench gained 28 rounds that time out a step around
the cycle in which it leaves the pending state
(`runs/2026-12-20-core-pending-timeout.md`). The rounds also found that a
timeout in the cycle in which a pending step opened was lost, which was
fixed in the receive buffer. `python3 scripts/mutants.py run` at 499c8d7
and again at 880b4fa gave 7 caught, 0 missed, 0 gone, with row 7 caught.

| Row | Run 3 | Run 4 |
|---|---|---|
| 7 | missed | caught |
| 1, 3, 5, 6, 8, 9 | caught | caught |

## Run 5

Rows 10 to 16 were drawn with seed 2012 from the host engine, the receive
MAC, the register bridge, the core registers, the snapshot unit, the link
event counts and the home store (`scripts/mutants.py draw --seed 2012`), and
committed at 69030f1 before the run. The receive buffer's pipelining had
moved the code of row 7, so its line and text were pointed at the same
timeout match in its new form (`timeout_step == pend_step[b]` into `!=`),
which the receive buffer testbench catches with 141 errors. A row whose
line cannot be found now fails the run instead of being counted as gone.
Command `python3 scripts/mutants.py run --jobs 3` in the working tree at
69030f1, on a machine loaded by four place-and-route seeds.

    mutants: 7 rtl/core/receive_buffer.sv:210 equality: timeout (check ran past 900 s)
    mutants: 9 rtl/core/output_port.sv:124 negation: timeout (check ran past 900 s)
    mutants: 10 rtl/host/host_engine.sv:133 constant: caught (host-test failed in 234 s)
    mutants: 11 rtl/host/host_mac_rx.sv:138 logical: caught (host-test failed in 270 s)
    mutants: 12 rtl/ctrl/register_bridge.sv:133 equality: caught (ctrl-test failed in 92 s)
    mutants: 13 rtl/core/core_registers.sv:164 relational: caught (ctrl-test failed in 115 s)
    mutants: 14 rtl/core/snapshot_unit.sv:486 equality: caught (core-test failed in 560 s)
    mutants: 15 rtl/link/link_events.sv:63 equality: caught (link-test failed in 185 s)
    mutants: 16 rtl/core/home_store.sv:62 constant: caught (core-test failed in 2 s)
    mutants: 12 caught, 2 missed or timed out, 0 gone

Rows 7 and 9 timed out because `core-test` now runs ten unit testbenches and
took more than 900 s under that load, and row 9's output port testbench hung
on a refused record instead of failing. The core rows are now judged by the
testbench of their own unit (`make core-bench-<bench>`), and the output port
testbench stops with an error after 200 ms of simulated time. Command
`python3 scripts/mutants.py run --ids 7,9,14,16` at 87fe372, then row 14
again at 3f91d10 after the snapshot unit's rework left its text on two
lines and the row was pointed at the first:

    mutants: 7 rtl/core/receive_buffer.sv:210 equality: caught (core-bench-tb_receive_buffer failed)
    mutants: 9 rtl/core/output_port.sv:124 negation: caught (core-bench-tb_output_port failed in 81 s)
    mutants: 14 rtl/core/snapshot_unit.sv:648 equality: caught (core-bench-tb_snapshot_unit failed in 116 s)
    mutants: 16 rtl/core/home_store.sv:62 constant: caught (core-bench-tb_home_store failed in 80 s)

Row 16 doubles the home bank size. Under `core-test` it failed in 2 s,
before any unit bench ran, and its own bench fails it with
3,533 errors.

| Row | Unit | Check | Run 5 |
|---|---|---|---|
| 10 | host engine, source IP byte | host-test | caught |
| 11 | receive MAC, address match | host-test | caught |
| 12 | register bridge, answer gap | ctrl-test | caught |
| 13 | core registers, address decode | ctrl-test | caught |
| 14 | snapshot unit, queue room | core-bench-tb_snapshot_unit | caught |
| 15 | link event counts, change test | link-test | caught |
| 16 | home store, bank size | core-bench-tb_home_store | caught |

The first `.ci/run` from a clean clone of 654cd96 failed on row 9 as gone,
because the output port's pick change (d142d1b) now reads the pops back from
its grant registers, so `!face_ready[f]` became `!popping[f]` on that line.
The row was pointed at the same line in its new form (line 162) and was
caught by its bench in 67 s.

