# Home store ECC runs

The data-bit form of the home ECC tap (`fault=ecc_data`) gave trailer bit 26
(home checksum) instead of bit 27 (home ECC), and the host read 0 from
ecc_uncorrectable. The home store was not at fault. The testbench had two
faults, each of which alone explains one symptom.

## Cause

The harness inverted index bits 0 and 1 of the chosen atom in the write-back
that the compute device model sends, after the step end count and checksum
had been fixed. The home store therefore received a wrong atom with a good
ECC word and a step end whose checksum did not match, and it set bit 26 as
the specification requires. The variant was meant to leave the bus intact
and change only the stored word.

The tap polls the harness for its target every 20 ns, and each poll while
the tap is not armed wrote the target's address and mask straight into the
tap's own variables, with a zero mask when nothing was handed over. The
data-bit tap disarms at the falling edge before the write and applies its
mask one falling edge later, after the write has landed. A poll in that
10 ns window cleared the mask, so the tap inverted nothing. The check-bit
form applies its mask at once and was not affected.

A build of `b2525ae` with the bus left intact but the old poll, and with
display lines in the tap (`home_ecc_data`, node 1, store word 0x02e):

    DBG 150980001 node 1 poll: armed=1 address=46 mask=00000000000000000000000000003000
    DBG 152775969 node 1 tap first edge: mask=00000000000000000000000000003000
    DBG 152780001 node 1 poll: armed=0 address=-1 mask=00000000000000000000000000000000
    DBG 152785968 node 1 tap second edge: mask=00000000000000000000000000000000

In an earlier probe of `b54d11f` the stored word read the same before and
after the tap's assignment, and the broadcast read it with a zero syndrome
and no parity error. A run at `be7394f` had shown
bits 26 and 27 together and the uncorrupted atom delivered, which fits a
poll that happened to fall outside the window and a restored index in a
word whose check bits belonged to the corrupted atom.

Both paths of the home store were read. A record is one 116-bit word (108
data bits, seven check bits, overall parity) in `memory_even` or
`memory_odd`, which the broadcast and the snapshot port both read through
the same registered copies. No path bypasses the decoder, and the cell index
holds only pointers. The unit bench `make core-bench-tb_home_store` (from
the export of `b2525ae`, into `build/ecc/unit`) passed, including its
double error in data bits 3 and 90 of one stored word.

## Fix

The harness leaves the write-back as it is and gives the model the atom with
index bits 0 and 1 inverted, which is what the store passes on. The tap polls
into spare variables and takes a target only when one is handed over. The
data-bit tap now reports the plant only when the stored word changed by
exactly its mask before the reader passed that index, so a tap that flips
nothing fails the case with "the store corruption was never placed". The new
CI case `home_ecc_data` uses the data-bit tap and reads ecc_uncorrectable
before and after the step. Commits `bb8ad3f` (tap, harness, case) and
`0b8b384` (description of the tap).

## Runs

Each build was `make BUILD=... TB_JOBS=3 tb-build` in a `git archive`
export, about 3.5 minutes. Cases were run with
`Vtb_top --case tests/cases/tb/ci/home_ecc_data.case`.

| Build | home_ecc_data | Node 1 trailer of step 1 | ecc_uncorrectable |
|---|---|---|---|
| `b54d11f`, tap as committed (display lines added) | 13 passed, 2 failed | `00005e00001` (bit 26) | 0 |
| `b2525ae` with bus intact and old poll (planted) | 11 passed, 19 failed | `00000000000` | 0 |
| `b2525ae` with the fix | 15 passed, 0 failed | `00009e00001` (bits 27, 0) | 1 |
| `0b8b384`, clean export | 15 passed, 0 failed | `00009e00001` (bits 27, 0) | 1 |

    PASS node 1 step 1 (2): incomplete 00009e00001, 175 records, subset of 175, latency 6.1 us [model 00009e00001]
    PASS host 1: reply tag 2: status 0, 1 words, 3.0 us, data 00000001
    PASS close records: 18 compared with the model

The planted build also failed every close record of the step, the halo check
(the model's atom with the inverted index missing and the intact one extra)
and the tap's own check:

    FAIL node 1 step 1: the store corruption was never placed

With `plant_status_clear 0x8000000` added to the case, the fixed binary
failed the trailer check as it should:

    FAIL node 1 step 1 (2): incomplete 00001e00001, ... [model 00009e00001]; status 00001e00001, model 00009e00001 under mask 3ffffffffff

From the clean export of `0b8b384`, all 29 CI cases through
`tb/top/run_cases.py --jobs 3` passed in 10.5 min, home_faults with 21
checks. reset_rgmii_rx passed too, against the expected-failure list, so the
runner exited with status 1 for that case alone.

## Not run or not checked

The planted status clear for home_ecc_data was run by hand and is not in
`tb/top/run_planted.py`. The data-bit tap inverts only index bits 0 and 1 of
one atom in the middle of one write-back. A double error read through the
snapshot path at the top level was not tried, and the eight-node build was
not run.
