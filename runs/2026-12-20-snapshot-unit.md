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
