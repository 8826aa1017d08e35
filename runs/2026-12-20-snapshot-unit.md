# Snapshot unit, home cell index and the home store's lost trailer

This record covers the home store's cell index and snapshot read port, the
snapshot unit with its buffer into rgmii_tx, the fix of the home store's
trailer loss, the planted faults of the new checks, and the out-of-context
timing of both units. Commands ran on the shared build machine under a load
of 15 to 35, with build folders under `build/snap-s2/`.

## Lost trailer after two lost steps

The home store kept the steps it had to broadcast in a step order of four
places, one entry for each step, lost steps included. With both banks held
and two lost steps waiting, a fifth begin found the order full, and the
step was dropped whole: no begin or end went to the broadcast, so the output
port never sent its trailer and a compute device waiting for it would wait
for ever. The testbench of commit be7394f showed it as intended behaviour,
in its case "Steps beyond the four places of the step order are dropped
whole", which sent steps 20 to 23 and expected begins and ends for 20 and 21
only.

The fix keeps a lost step on the newest entry as a count instead of an entry
of its own. The entry's lost steps go out after its step, numbered on from
it. Every entry except the head holds a busy bank, so the order never holds
more than three entries and no begin is refused. A lost step whose number
does not follow the entry's marks the entry, and from that lost step on the
end records carry home status bit 5, for trailer bit 29.

| Case | be7394f | 04c2e3a and later |
|---|---|---|
| steps 20 to 23 sent with both banks held | begins and ends of 20 and 21 only | all four, bits 1 and 0 |
| step 27 sent where 24 is due | (not tested) | 24 with bits 5, 1 and 0 |
| a fifth step while an entry sends its lost steps behind two reopened banks | (not tested) | broadcast, order at three entries |

`tb_home_store` asserts in every cycle that the order holds at most three
entries and that no begin finds it full. Its deepest order in the run was
three entries.

Trailer bit 29 needs the output port to carry home status bit 5, and
`halo_pkg` to name the bit. Neither file belongs to this work, so until
they change, the marked steps reach the compute device with bits 25 and 0
only.

## Planted faults

`make snapshot-fault` plants each fault by sed in a copy of one RTL file,
builds the testbench on the copy and requires it to fail. The home store
faults ran at commit 8f4d2c5 (`make snapshot-fault`, 13 min 27 s, all six
caught). The snapshot unit faults ran first in that run, where two were
missed, and again at 65d48d7 after the testbench and the plant were changed
(`tb/unit/core/home_snapshot_faults.sh BUILD reopen-ignored moved-on no-step
busy-start cell-filter reset-end`, all six caught). The last two faults
belong to `tb_snapshot_home` and `tb_snapshot_receive`, which run the
snapshot unit on the real home store and on a real +y receive buffer, and
each ran alone when its testbench was added (`... cell-ready`, 22 s, and
`... bins-unchecked`, 19 s). The
unplanted testbenches pass at each of these commits. A full
`make snapshot-fault` at commit ddea431 then caught all fourteen faults in
17 min 33 s:

    plant: reset-end caught
    plant: cell-ready caught
    plant: bins-unchecked caught
    plant: every fault caught

| Fault | Testbench | First error line | Result |
|---|---|---|---|
| `index-forward`, the older of the two pipeline writes not forwarded | `tb_home_store` | `back-to-back inserts: cell 0 holds 173 atoms, expected 188` | caught |
| `index-scrub`, no scrubber, 2-bit tag | `tb_home_store +tag_wrap_only` | `tag wrap: cell 1 holds 1 atoms, expected 0` | caught |
| `snap-bank`, a snapshot read takes both banks' address | `tb_home_store` | `broadcast 4215f0c3..., expected 42ea7e03...` | caught |
| `snap-ecc`, no correction on the snapshot path | `tb_home_store` | `bank at rest: snapshot record 5 is ...5441e005fb7, expected ...4441e005fb7` | caught |
| `lost-break`, no mark for a lost step off the numbering | `tb_home_store` | `broadcast c006...00003, expected c006...00023` | caught |
| `order-depth`, a step order of three places | `tb_home_store` | `step order holds 3 entries, begin refused 1` | caught |
| `reopen-ignored`, no watch of `bank_opened` | `tb_snapshot_unit` | `bank reopened: end record step 11 count 1505 status 0, expected 11, 1505 and 1` | missed at 8f4d2c5, caught at 65d48d7 |
| `moved-on`, a bank at a later step taken as never held | `tb_snapshot_unit` | `bank moved on: end record step 11 count 0 status 0, expected 11, 0 and 1` | caught |
| `no-step`, a snapshot without a closed step reads anyway | `tb_snapshot_unit` | `no closed step: end record step 0 count 0 status 0, expected 0, 0 and 3` | caught |
| `busy-start`, a control write while running answered without error | `tb_snapshot_unit` | `write of 0x00000000 to 0x00 answered error 0` | missed at 8f4d2c5, caught at 65d48d7 |
| `cell-filter`, no cell filter for faces without complete bins | `tb_snapshot_unit` | `halo cells, a block: 575 atoms, expected 263` | caught |
| `reset-end`, no stream close after a core reset | `tb_snapshot_unit` | `core reset: no end record, 15 records` | caught |
| `cell-ready`, a cell index lookup taken in a cycle of an insert | `tb_snapshot_home` | `home cells during a write-back: no end record` | caught |
| `bins-unchecked`, bins read whether or not they completed | `tb_snapshot_receive` | `halo cells of step 2 through the filter: end step 2 count 997 ...` | caught |

At 8f4d2c5 the testbench passed two faults. `reopen-ignored` passed because
the reopened bank was face 5, which had not been reached yet, and the source
check found its later step anyway. The case now reopens face 0 while it is
being read. `busy-start` passed because the plant removed the busy term from
the engine's start, which is used only when idle, while the register answer
kept its own busy check. The plant now removes the check from the answer, so
a write during a snapshot is answered without error and overwrites the
control value.

## Out-of-context timing

`scripts/ooc.sh` through `make ooc-snapshot SNAP_SEED=n`, the home store at
133 MHz and the snapshot unit at 133 MHz core and 167 MHz rgmii_tx, each in
a wrapper that registers every port. Fmax in MHz for seeds 1, 2 and 3.

| Unit, clock | Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| home store before this work | 32f1cd7 | 145.7 | 153.9 | 149.9 |
| home store, first version | 45c9007 | 126.5 | | |
| home store | 73b0b9a | 143.7 | 141.4 | 136.8 |
| snapshot unit, core | 04c2e3a | 93.6 | 93.9 | 90.2 |
| snapshot unit, rgmii_tx | 04c2e3a | 169.5 | 167.1 | 166.9 |
| snapshot unit, core | 73b0b9a | 134.8 | 134.4 | 139.2 |
| snapshot unit, rgmii_tx | 73b0b9a | 168.8 | 164.4 | 166.9 |
| snapshot unit, core | 8f4d2c5 | 149.3 | 144.7 | 145.9 |
| snapshot unit, rgmii_tx | 8f4d2c5 | 170.7 | 167.6 | 171.4 |

The store's first version missed 133 MHz on the check of a lost step's
number, which added the newest entry's step and lost count behind the order
multiplexer:

    Info: Max frequency for clock 'clk': 126.49 MHz (FAIL at 133.00 MHz)
    store.order_count_TRELLIS_FF_Q.Q -> ... order_break_at[3] ... -> store.order_break_TRELLIS_FF_Q.M
    Info: 2.31 ns logic, 5.60 ns routing

The next expected number and lost count of the newest entry are now
registers, and the reader's release compares registers only.

The snapshot unit's core clock first ran at 94 MHz, because one cycle chose
the next source, multiplexed its step, subtracted and compared it, and
loaded the range. The choice now takes three registered cycles. The cell
filter's decision is registered ahead of the queue, and the source's cell
extent and the end of a whole-bank read are loaded into registers.

The rgmii_tx clock's worst path in every run is the buffer's block RAM
output into the fabric register:

    Info:   clk-to-q  4.26  4.26 Source unit.stream.buffer.mem.0.2.DOB17
    Info:    routing  1.82  6.08 Net unit.stream.buffer_record[17]

At 73b0b9a, whose rgmii_tx side is that of 8f4d2c5, seeds 2 and 3 missed
167 MHz on this path, and the margin depends on placement alone. The
clock runs at 125 MHz, where the path has 1.9 ns of slack. Using the block
RAM's output register would remove the path, and needs the FIFO to allow a
read latency of two.

## Not checked

The snapshot unit was tested against models of the home store and receive
buffer ports, written to the ports' documented timing, on the real home
store and on one real receive buffer (face 3, one reader), not on the other
face kinds. With the receive buffer test's link, one atom in 4 to 11
cycles, a bank whose reader takes the end at once frees before its bins
complete, because the bin engine inserts one atom in seven cycles, so a halo
cell snapshot of such a step goes through the filter in arrival order. The top level with all units was not simulated here. The
12-bit index tag was not run through a wrap; the wrap was run with a 2-bit
tag. The halo cell read through the bins and through the filter were both
run, but the choice between them depends on the bins having completed,
which the models set directly.

## Port stages and the whole-device core paths

The whole-device run at commit 8d6a530 (`make full`, four seeds, static
placer with the block RAM floorplan) missed core on every seed, and the
worst core path of each started in the snapshot unit. The unit reads six
receive buffers and the home store, which sit far apart, and its engine
multiplexed their answers and bank state straight into its control, so the
placer spread that logic over the die. From the last routed report of each
seed's `route.log`:

    Info:   clk-to-q  0.40  0.40 Source u_snapshot.source_TRELLIS_FF_Q.Q
    Info:    routing  1.76  2.16 Net u_snapshot.load_high_LUT4_Z_2_D[2] (93,27) -> (75,39)
    Info: 2.13 ns logic, 9.97 ns routing                         (seed 1, into lookup_address LSR)
    Info:    routing  4.49  4.89 Net u_home.cell_valid_LUT4_B_D[0] (102,16) -> (68,78)
    Info: 1.96 ns logic, 11.64 ns routing                        (seed 2)

On rgmii_tx, seed 1's worst path ran from the snapshot buffer's block RAM
output (4.26 ns clock to output) over 3.23 ns of routing into the hold
register, and seed 3's from the hold register through the take decision
into the reset input of the 71 constant bits of `snap_record`.

Each source now has a port stage (`snapshot_port_slice`). Reads are pushed
into an eight-entry queue beside the source without a handshake, which the
engine's eight-record credit keeps from overflowing, and every answer and
bank state signal comes back through the same two registers, so a
`bank_opened` pulse keeps its order against the answers and a record read
after a reopen still reaches the engine after the pulse. The step events
and the register bus requests are registered where they enter, together,
so that a trailer in the cycle of a control write still gives that
trailer's step. Inside the engine, every source's step distance, fill and
close are registered ahead of the choice, the walk's cell number is a
register, the answer flags of the sources are merged without the source
multiplexer (only the current source has requests outstanding), and the
control record loads every cycle with no reset or enable. The snapshot
buffer's FIFO gained an output register (`REGISTERED`, default off), and
`snap_record` loads without a reset whenever it is free, with the aborted
end chosen a cycle ahead.

Out of context, with the snapshot unit's command of `make ooc-snapshot`
(`scripts/ooc.sh --clock clk=133 --clock tx_clk=167`, seeds 1 to 3, run by
hand for each seed with outputs under `build/snapt/`), Fmax in MHz:

| Snapshot unit, clock | Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| core, before (engine unchanged since) | 8f4d2c5 | 149.3 | 144.7 | 145.9 |
| rgmii_tx, before | 8f4d2c5 | 170.7 | 167.6 | 171.4 |
| core, port stages and control record | 524da56 | 129.2 | 124.0 | 125.1 |
| core, source registers and bus register | e327071 | 130.1 | 137.7 | 143.2 |
| core, merged answer flags | 6561c53 | 131.0 | 133.3 | 129.4 |
| core, answer flag with atoms | f55b52b | 140.2 | 140.0 | 142.5 |
| rgmii_tx | f55b52b | 175.0 | 182.6 | 178.0 |

The port stages first lowered the unit's own figure, because the extra
registers spread the engine and its step subtraction then sat behind the
source multiplexer (`pick_gap`, 5.6 to 6.0 ns of routing). Registering the
step distance of every source, and then taking the answer flags and the
count compare off the multiplexer, brought every seed above 133 MHz. At
f55b52b the worst core paths are inside the engine (answer register through
the cell filter into `atom_push`, 2.1 ns logic and 5.0 ns routing, and
phase into `step`), and rgmii_tx is limited by the block RAM output into
the FIFO's output register:

    Info:   clk-to-q  4.26  4.26 Source unit.stream.buffer.mem.0.5.DOB8
    Info: 4.26 ns logic, 1.45 ns routing

The wrapper places the unit's port registers apart from it, so these runs
do not time the routes between the port stages and the sources. The
whole-device run is the check of that.

### Tests of the port stages

| Check | Command | Result at f55b52b |
|---|---|---|
| snapshot unit against port models | `make core-bench-tb_snapshot_unit` | PASS, every kind, reopen, moved-on bank, abort, core and rgmii_tx resets |
| snapshot unit on the real home store | `make core-bench-tb_snapshot_home` | PASS, reopened bank with outcome 1 and a prefix of the old step |
| snapshot unit on a real receive buffer | `make core-bench-tb_snapshot_receive` | PASS, same |
| home store | `make core-bench-tb_home_store` | PASS at 90e13d2, the store is unchanged since |
| clock-crossing library | `make lib-test` | PASS at 90e13d2, the FIFO is unchanged since |
| lint | `make lint`, `make core-lint` | passed |
| three-node top level | snapshot_halo, snapshot_reopen, core_reset_host, reference_loss with `tb/top/run_cases.py` | 4 passed (29, 8, 17 and 25 checks); also at 90e13d2 |
| the other 25 CI cases of the three-node top level | `tb/top/run_cases.py` on the same build | 25 passed |
| planted faults | `tb/unit/core/home_snapshot_faults.sh` with reopen-ignored, no-step, reset-end, port-queue | every one caught |

The three-node testbench was built with the verilator line of the testbench
fragment into `build/snapt/nodes3`, from the working tree at c41fb2b, which
holds f55b52b. The new port-queue fault shrinks a port stage's read queue
to two entries, and the stage's overflow check stops the testbench:

    %Error: snapshot_port_slice.sv:93: Assertion failed in tb_snapshot_unit.dut.home_port: snapshot_port_slice: read queue overflow

`lib-test` runs the FIFO with `REGISTERED` off only, because its
testbench instantiates the FIFO with fixed parameters. A copy of that
testbench with `REGISTERED` on (built in `build/snapt/fifo_registered`)
found no data, order or reset error on seeds 1 to 3. It did fail its own
two size checks, as expected for the form: the FIFO takes 17 words before
full instead of 16, because the output register holds one more, and seed 3
read 1,994 words against the traffic floor of 2,000.

### Not checked

Of the planted faults, only the four named above ran at f55b52b. The
other ten were not run again, although their sed patterns still apply to
the files. No whole-device place and route ran with these changes, so the core and
rgmii_tx figures of the full image with the port stages are not known. The
`make ooc-snapshot` target was not run as a whole, because it places the
home store as well, which is unchanged. The registered snapshot buffer
form is not part of `make lib-test`. `make snapshot-cost` at f55b52b gives the
unit 2,214 LUT4, 4,348 FF, 6 DP16KD and 48 DPR16X4, against 1,954 LUT4,
1,039 FF and 27 DPR16X4 at 8f4d2c5. Most of the 3,300 added flip-flops are
the two registers on each of the seven 108-bit answers and on the bank
state, and the answers and reads take two more cycles each way, which
slows the cell walk through the bins from six to nine core
cycles an atom. The snapshot rate is still set by the host port.
