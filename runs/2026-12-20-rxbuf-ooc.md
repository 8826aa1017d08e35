# Receive buffer timing: read grant, link decode and memory ports

The whole device missed core at cc9229c on paths inside the receive
buffers: the read arbitration into the memory address (`last_grant`,
`in_flight`, `queue_count`, 9.8 to 14.2 ns) and the decode of the taken
link record (`is_begin`, `home_recent`, `far_ahead`). Both feed registers
that sit at the buffer's block RAMs, which the placer spreads over half the
die, so routing made up four fifths of each path. These runs time the x
buffer (FACE = 0, READERS = 5, the largest) with its cell bins, out of
context at 133 MHz, inside the wrapper that registers every port.

Command for the final row: `make ooc-rxbuf` at commit 33459bd, which calls
`scripts/ooc.sh -P FACE=0 -P READERS=5 receive_buffer_ooc_ports OUT 133 SEED`
for seeds 1, 2 and 3 side by side (nextpnr-ecp5 --85k --package CABGA554
--speed 8 --out-of-context --freq 133). The before row is the same script
on the receive buffer, bins and wrapper of 5f6a337, which are unchanged
since cc9229c. The middle rows ran the same script on copies of the working
tree between commits.

## Results

| Tree | Change | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|
| 5f6a337 (as cc9229c) | before | 140.73 | 142.73 | 140.00 | 3,918 | 3,592 |
| cc71922 | grant registered ahead of the address, snapshot port | 133.28 | 141.84 | 132.35 | 3,933 | |
| working tree | link decode from one flop a bank | 145.67 | 142.82 | 140.71 | 3,777 | |
| working tree | memory write registered, pending-step matches | 132.52 | 142.29 | 139.14 | 3,781 | 3,911 |
| 7502523 | step gap by OR, round robin by mask | 140.29 | 144.68 | 146.56 | 3,643 | |
| 33459bd | no collision logic on the memories | 141.66 | 141.58 | 147.47 | 3,480 | 3,576 |

Fmax in MHz against 133 MHz. Every row keeps 16 DP16KD. The cc71922 row
missed on seeds 1 and 3 in the link decode (`take_valid` through
`is_begin` and `home_recent` into the bank registers, 7.50 and 7.56 ns),
which the next rows cut.

Out of context the buffer is placed compactly, so its Fmax moved little.
The change that matters on the whole device is the structure of the paths
that reach the block RAMs. The table below counts the cells in series
(LUT4, PFUMX and L6MUX21, carry chains left out) in `synth_ecp5` netlists
of the same wrapper, with a small script over the JSON netlist that is not
committed.

| Path | 5f6a337 | 33459bd |
|---|---|---|
| read arbitration registers to the memory address | 11 | none, the address comes from registers through one multiplexer |
| read arbitration registers to any register | 12 | 9 |
| link decode and step registers to the bank registers | 10 | 8 |
| block RAM read data to the fabric copy `memory_word` | 1 | none |

## Causes and fixes

The round robin read every reader's queue count, credit and phase, picked a
reader and multiplexed its index into the address register, all in one
cycle. The grant is now registered (`issue_grant`), each reader keeps a
copy of the index it was granted (`issue_address`), and the address is
chosen from those registers alone. The rotating priority keeps the readers
after the last grant as a mask instead of comparing an index, and the
snapshot port's hold masks the grant at the end. This adds a cycle from
grant to queue, so a reader alone now gets one atom in three cycles instead
of two in five.

The link decode started from the record's kind, compared the step with the
bank's last step and with `far_ahead`, and reached the bank registers in
up to ten levels. The kind, the "begin or open of a new step for this bank"
tests and the timeout and pending-step comparisons are now formed as the
record and step controls are registered, each against the value the bank
or pending register will hold after that edge, so the decode starts from
one flop a bank. The two-steps-ahead test reads the sign and an OR of the
step gap instead of a compare chain behind the subtraction.

Yosys added collision logic to the record memory and the three bin
memories, because their reads and writes share a clock. It delayed each
write by a cycle through flops and put a match flag and a LUT on every read
bit to return the delayed write data, so the block RAM output reached
`memory_word` through a LUT. The memory write is now registered in the RTL
(`store_valid`, `store_address`, `store_record`), and no read needs the
collision logic:
a reader or snapshot read of a place below the fill comes cycles after the
write, and the bin engine reads each place several cycles after writing
it. The memories carry `no_rw_check`, which takes the LUT off each block RAM
output and saved 167 LUT4 and 332 FF on the x buffer and 205 LUT4 and 338
FF on the z buffer (`synth_ecp5` of the wrapper, before and after).

## Critical paths

Before, 5f6a337:

```
seed 1  7.11 ns  link_up_q -> is_begin -> far_ahead -> bank open -> protocol_event -> bank_status LSR, 1.90 ns logic, 5.20 ns routing
seed 2  7.01 ns  binning.table_memory DOB (4.26 ns clock to out) -> LUT -> binning.entry
seed 3  7.14 ns  reader_phase -> request -> grant_index -> in_flight, 2.10 ns logic, 5.04 ns routing
```

After, 33459bd:

```
seed 1  7.06 ns  queue_count -> request -> grant -> more, 1.61 ns logic, 5.45 ns routing
seed 2  7.06 ns  binning.freed -> next_write -> pending (bin engine), 2.15 ns logic, 4.91 ns routing
seed 3  6.78 ns  bank_closed -> reader_phase -> control_record LSR, 1.40 ns logic, 5.38 ns routing
```

No remaining path runs from the arbitration or the link decode into a block
RAM pin, and the worst paths end at flops beside the reader logic.

## Top-level testbench

`make tb-test TB_JOBS=3` on the working tree at a1351fb, which held other
units' uncommitted changes as well, ran 28 cases: 26 passed, among them
`snapshot_halo` and `snapshot_reopen`, which read the receive buffers
through the snapshot read port and the bins. `reset_rgmii_rx` failed as
listed in the expected failures, and `core_reset_host` failed on a
snapshot request sent while core was in reset, which was answered with
status 0 instead of 3. That request goes through the register bridge and
the snapshot unit's register port, not through a receive buffer.

## Not checked

The whole device was not placed and routed with these changes, so whether
core now meets 100 MHz there is not known. A full run takes about 55
minutes. The lone reader's lower rate (one atom in three cycles) was not
timed at full size. The mutant row of `tests/cases/mutants/table.tsv` that
names the line `if (pend_valid[b] && pend_step[b] == timeout_number)` no
longer finds it, because the comparison moved into `timeout_pend_match`.
The same mutation there (`!=` in the `timeout_step == pend_step[b]` term)
was built by hand and failed the receive buffer testbench with 141 errors.
