# Filter source merge and send queue timing

On the whole device at cc9229c (run 1 of the closure record) one core path
ran inside a z filter from `step_open` to the registered source grant
through ten LUT levels (10.73 ns). Out of context the filter met 133 MHz
with 20 to 30 MHz to spare, so these runs show the structure of the merge
and the filter's own margin rather than the whole-device figure.

Command: `make ooc-filter` at commit 33459bd, which runs `scripts/ooc.sh`
on the z filter (FACE = 5, SOURCES = 4) bare and inside
`tb/unit/filter/filter_ooc_ports.sv`, seeds 1, 2 and 3 side by side, at
133 MHz. The before rows are the same script on the filter of 5f6a337,
unchanged since e64a098.

## Results

| Tree | Ports | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | FF |
|---|---|---|---|---|---|---|
| 5f6a337 | bare | 164.31 | 161.81 | 163.29 | 1,765 | 1,907 |
| 5f6a337 | registered | 161.16 | 154.94 | 153.52 | 1,738 | 2,622 |
| 33459bd | bare | 166.22 | 168.89 | 171.59 | 1,590 | 1,658 |
| 33459bd | registered | 164.34 | 172.24 | 168.52 | 1,585 | 2,342 |

Fmax in MHz. Both trees use 3 DP16KD and 9 MULT18X18D. `synth_ecp5` of the
bare z filter gives 1,165 LUT4 before and 973 after.

Cells in series into the grant register, counting LUT4, PFUMX and L6MUX21
in the `synth_ecp5` netlist of the bare z filter (a small script over the
JSON netlist, not committed):

| From | 5f6a337 | 33459bd |
|---|---|---|
| `step_open` | 9 | 6 |
| any register | 9 | 6 |

## Causes and fixes

The next grant was searched from the binary grant index, with the granted
source excluded when its head record was an end, through a modulo scan of
the candidates and a final choice between staying and moving. The search
now runs on the one-hot grant, and each candidate's term is an AND of the
grant bit, its own valid and open bits and the absence of an eligible
source between it and the grant. The granted source is left out of the
search altogether, because as the last candidate it could only keep the
grant where it is, which the fallback does anyway, so its end record no
longer reaches the grant. The filter test passes on all eight seeds in the
same number of cycles as before (32,530 on seed 7, 32,914 on seed 8), as
expected of an unchanged grant sequence.

Every path of the before runs ended at the send queue's head register
behind a LUT on the block RAM output (4.10 to 4.26 ns clock to out, 6.09 to
6.51 ns in all). The LUT was yosys's collision logic for a read and write
of one address in a cycle, which the queue never does (a read needs a
stored record and a write a free place). With `no_rw_check` on the queue
memory the RAM drives the head register directly, and the filter lost 173
LUT4 and 227 FF.

## Critical paths after

```
bare seed 1        6.02 ns  stage3_term -> MULT18X18D -> stage4_low (3.07 ns in the multiplier)
bare seed 3        5.83 ns  queue block RAM DOB (4.26 ns) -> head_data, no LUT
registered seed 1  6.09 ns  stage1_begin -> stage1_record -> periodic shift -> stage2_distance
registered seed 3  5.93 ns  stage1_valid -> reserved_next -> room
```

## Not checked

The whole device was not placed and routed with this filter. The x and y
filters were not placed out of context.
