# Top-level testbench CI cases on the three-node torus

Commit b74624a, from a clean export of the commit (`git archive`), command:

    make tb-selftest tb-test TB_JOBS=6

The Verilator build of the three-node torus took 110 s with six jobs, and
the whole command took 4 min 33 s (22 min of CPU time). The self-test passed
and caught its planted corruption, and all 17 cases passed with the
expected-failure list empty.

| Case | Checks | Wall time | At 20e5374 |
|---|---|---|---|
| loop_1x1x1 | 5 | 20 s | pass |
| torus_3x1x1 | 10 | 27 s | pass |
| torus_1x3x1 | 10 | 33 s | pass |
| torus_1x1x3 | 10 | 31 s | pass |
| crc_flips | 11 | 31 s | pass |
| phase_drift | 13 | 37 s | pass |
| drop_before_close | 13 | 43 s | pass |
| drop_after_close | 13 | 43 s | pass |
| core_reset | 10 | 101 s | pass |
| core_reset_output | 6 | 121 s | pass |
| owed_trailer | 13 | 42 s | 11 passed, 2 failed (listed) |
| reference_loss | 16 | 67 s | pass |
| reset_ctrl | 19 | 62 s | pass |
| reset_sclk_l | 16 | 47 s | pass |
| reset_sclk_r | 16 | 48 s | pass |
| reset_cd_rx | 13 | 37 s | pass |
| reset_rgmii | 13 | 36 s | pass |

    17 passed, 0 failed

At commit 20e5374 owed_trailer failed as listed: with a neighbor's core in
reset and steps 40 µs apart, the next step's begin did not close the owed
step, and its trailers came at the watchdog time.

    FAIL node 0 step 1 (2): incomplete 0002017c001, 144 records, subset of 170, latency 200.5 us [model]; ... trailer after 200.5 us, bound 45.0 us

At 65c1b82 the same trailers came 40.5 us after the step began, the case
passed, the runner reported it as an unexpected pass and failed the target,
and the case was taken off the list. The commit that changed the behaviour
was not traced.

## Failures on the way

The first runs started the steps at 60 µs, before the links were up (97 µs),
and every step before that failed with all six faces broken. The steps now
begin at 120 µs, because at commit 2b2bd80 the links came up at 101.4 µs,
after two nodes had begun a first step at 100 µs. That step broke, and the
third node, whose faces were up, waited for the 200 µs watchdog.

Forcing a reset_hold bit and releasing it left the bit set, so the first
core reset never ended: a released variable keeps the forced value until its
driver assigns it again, which a register does only on a host write. Each
tap now forces the idle value before it releases.

In core_reset at commit 313183b, the reset node's device received a record
that is not in the halo:

    FAIL node 1 step 1 (2): incomplete 00010000001, 16 records, subset of 175, latency 6.1 us [model]; partial halo 0 duplicates, 0 misses, 1 extras; first extra atom 369609 (-817027, 754024, -894076)

Its first two beats were a halo record's and its third the first beat of the
idle pattern (index field 0x5A3C9 = 369609), so the core reset had cut the
output slot. Whether the reset lands in a slot depends on timing, so
core_reset_output resets core three times while the output streams. At
commit f1cfaf2 it caught the cut slot once in three resets. Commit 99202e9
lets the slot in progress run out through a core reset, and the case now
passes and is off the expected-failure list.

The model gave the neighbors of the reset node faces 2 to 5 closed
incomplete, while the design times them out with face 1, because their
sources cannot close before the watchdog. The testbench now accepts either
flag on such faces (see the verification guide).

phase_drift first used ±1,000 ps over 120 µs. At 128 µs every link went down
and none was back 50 µs later. A drift past half a unit interval is taken up
by a slip and a retrain in this design, so the case now drifts ±400 ps over
100 µs and every step is exact. The drift at which the links first slip was
not searched for.

## Not checked

Host register access and snapshots (the host port is not built), widths
other than L/5, overflow of a receive bank, the rgmii_rx and rgmii_tx
domains reset one at a time, and an access at the RGMII port in the first
cycle after its reset.

# Home fault and bank overflow cases

Three CI cases were added: home_checksum and home_count (the corrupted
write-back of the design review's R-2, checksum and count variants) and
bank_overflow (more than 1,024 records into one receive bank). On steps with
a home fault or a cluster the testbench also compares every close record
that reaches core with the model. From a clean export of commit 3052425
(`git archive`), with the build directory outside the export, command:

    make tb-selftest tb-test TB_JOBS=6 BUILD=<build directory>

The self-test passed and caught its planted corruption. The three-node build
took 105 s, the 20 cases 161 s, and the whole command 4 min 37 s (23 min of
CPU time). All 20 cases passed with the expected-failure list empty.

| Case | Checks | Wall time | Result |
|---|---|---|---|
| home_checksum | 11 | 32 s | pass |
| home_count | 11 | 28 s | pass |
| bank_overflow | 8 | 45 s | pass |
| the 17 earlier cases | 5 to 19 | 21 to 105 s | pass |

The trailers and closes of the fault steps, against the reference model:

    home_checksum  node 1 step 1 (2): incomplete 00005e00001, 175 records, subset of 175 [model 00005e00001]
                   node 0 step 1 (2): incomplete 00001f00001, 167 records, subset of 167 [model 00001f00001]
                   node 2 step 1 (2): incomplete 00001e80001, 136 records, subset of 136 [model 00001e80001]
                   close records: 18 compared with the model
    home_count     node 0 step 1 (2): incomplete 00003e00001, 121 records, subset of 121 [model 00003e00001]
    bank_overflow  node 1 face -x step 0 (1): close record status 0, count 1100
                   node 1 face -x overflowed: 1024 records delivered, bank of 1024, 1100 sent
                   node 1 step 0 (1): incomplete 00001e00081, 1946 records, subset of 2100 [model 00001e00081]
                   node 0 step 0 (1): complete 00000000000, 1007 records, exact
                   node 2 step 0 (1): complete 00000000000, 80 records, exact

The node with the flipped atom has bits 0 and 26, and its neighbors have the
face bit of the face that draws on it (bit 20 on node 0, bit 19 on node 2).
Every incomplete node has bits 21 to 24 because its y and z faces loop back
to itself in a 3 × 1 × 1 torus and forward the incomplete x receipts or home.
Every delivered halo equals the relay of the atoms as sent, and the next step
is exact on every node in all three cases.

home_checksum_5x1x1 (full-size set) was run alone from a clean export of
8570d36, before the close check existed, on the eight-node build:

    <build directory>/testbench/nodes8/Vtb_top --case tests/cases/tb/full/home_checksum_5x1x1.case

It passed 16 checks in 145 s. Nodes 0 and 4 ended the fault step complete
with the exact halo, which a three-node torus cannot show. From a clean
export of 57d4b60, with the close check, it passed 17 checks in 116 s, and
the close check compared 30 close records with the model.

## The checks fail on bad input

Each bad input is a CI case with one planted line appended, run on the
binary of the 3052425 export:

    { cat tests/cases/tb/ci/home_checksum.case; echo "plant_status_clear 0x4000000"; } >bad.case
    <build directory>/testbench/nodes3/Vtb_top --case bad.case

| Case | Planted line | Result | Failing check |
|---|---|---|---|
| home_checksum | `plant_status_clear 0x4000000` | 10 passed, 1 failed | node 1 status 00001e00001, model 00005e00001 |
| home_count | `plant_status_clear 0x2000000` | 10 passed, 1 failed | node 0 status 00001e00001, model 00003e00001 |
| bank_overflow | `plant_status_clear 0x80` | 7 passed, 1 failed | node 1 status 00001e00001, model 00001e00081 |
| bank_overflow | `plant_status_clear 0x3ffffffffff` | 7 passed, 1 failed | node 1 complete with 154 misses against the whole halo |
| bank_overflow | `plant_halo_drop 0` | 2 passed, 6 failed | node 1 face -x overflowed: 1023 records delivered, bank of 1024 |
| home_checksum | `plant_halo_drop 1` | 2 passed, 9 failed | face +x: 1 of the model's 19 records missing (node 2, step 1) |
| home_checksum | `plant_close_clear 1` | 11 passed, 14 failed | node 2 face -x close incomplete bit 0, model 1 |
| bank_overflow | `plant_close_clear 1` | 8 passed, 4 failed | node 1 face +y close incomplete bit 0, model 1 |

The two `plant_halo_drop` runs also fail the trailer count and checksum
check, which is older. The whole-face and full-bank messages come from the
new checks. The close record's count and checksum comparison had no planted
input at 3052425. It was seen failing at commit b290830, which adds the
`plant_close_count` key and changes nothing else, on the binary of the
b290830 export below:

| Case | Planted line | Result | Failing check |
|---|---|---|---|
| home_checksum | `plant_close_count 1` | 11 passed, 18 failed | node 0 face -x close count 14 checksum 7d608b76, model 13 7d608b76 |

Commit d9984fc adds `tb/top/run_planted.py` and `make tb-planted`, which
run the eight planted inputs above and require each to fail with its own
message. Run on the binary of the b290830 export (the harness is the same):

    python3 tb/top/run_planted.py --binary <build directory>/testbench/nodes3/Vtb_top --work-dir <build directory>/planted --jobs 5

    caught home_count with 'plant_status_clear 0x2000000' (exit 1)
    ...
    caught home_checksum with 'plant_close_count 1' (exit 1)
    8 caught, 0 missed

It took 74 s. The runner's own miss was seen with a planted line that
changes nothing (`plant_status_clear 0x40000000000`, a bit above the
trailer's 42): home_count then passed 11 checks and the runner's check
returned not caught.

## Rerun at b290830

From a clean export of b290830, with the same command, the self-test passed
and all 20 cases passed with the same check counts. The machine was loaded
(load average near 29 on 15 cores), so the build took 127 s, the cases
278 s and the whole command 6 min 55 s, with 25 min of CPU time against
23 min at 3052425. The longest cases were core_reset_output (208 s) and
core_reset (190 s).

## Rerun at 67541db

From a clean export of 67541db, the last testbench commit, with the same
command: the self-test caught its planted corruption and all 20 cases passed
with the same check counts. The build took 104 s, the cases 162 s and the
whole command 4 min 40 s (23 min of CPU time). bank_overflow took 50 s,
home_checksum and home_count 32 s each.

## Failures on the way

The first bank_overflow run failed the brute-force comparison and reported
126 extras on node 1, because the fault-free relay used the 1,024-record
bank and so was not the whole halo. The fault-free relay now has banks
without limit.

## Not checked at 67541db

The home ECC error (bit 27) and the loss of compute bus alignment (bit 30)
had no case, and the host-port cases for R-1 and R-4 were not built yet.

## CI at ebf4bc7, with the host port and snapshot cases

`.ci/run` from a clean clone of ebf4bc7 with an empty HOME, on a machine
that was also running four place-and-route seeds and six full-size
testbench jobs: `make test` passed every target in 19 min 31 s of wall time
(125 min of CPU time). `make tb-test` passed 29 of 29 cases, among them
host_registers (59 checks), width_change (47), core_reset_host (17),
reference_loss (25), snapshot_halo (29), snapshot_reopen (8), home_faults
(21), home_ecc_data (15), reset_rgmii_rx, reset_rgmii_tx and reset_ctrl, with
an empty expected-failure list. The home ECC error (bit 27) and the loss of
compute bus alignment (bit 30) now have their cases (home_faults and
home_ecc_data). An earlier `.ci/run` of 654cd96 failed only on planted fault
9, whose line the output port's pick change had renamed
(`runs/2026-12-20-mutants.md`), and one of 40eb9f5 failed in the crossing
check's self-test, which looked for the FIFO's read data flops under their
old name.
