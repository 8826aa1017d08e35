# Output port pop from a flop

On the whole-device run at 5b09f6e (seed 3, see the record of the full run
with the floorplan) the worst core path was 15.46 ns. It left face 4's read
slice, passed a LUT of the output port's pick and ended at face 0's read
slice, crossing the die twice:

```
clk-to-q 0.40  g_face[4].g_read_slice[0].u_read_slice.out_valid_TRELLIS_FF_Q      [68, 85]
routing  3.78  -> u_output.pick_valid_LUT4_C                                      [85, 26]
logic    0.18  u_output.control_allowed_TRELLIS_FF_Q_2_DI_LUT4_Z_D_PFUMX_C0_Z_LUT4_Z
routing  0.49  -> g_face[0].g_read_slice[4].u_read_slice.out_valid_..._LUT4_Z      [85, 26]
routing  3.81  -> g_face[0].g_read_slice[4].u_read_slice.out_valid_..._L6MUX21     [73, 91]
routing  4.25  -> ...                                                             [89, 19]
setup    0.00  g_face[0].g_read_slice[4].u_read_slice.out_valid_..._TRELLIS_FF_Q   [87, 24]
```

(from `report.json` of that seed).

## Cause

In the RTL the pop of face f was `face_valid[f]` and the grant registers, so
logically it did not depend on any other face. Synthesized alone at b3a47e6,
the cone of every `face_ready` bit holds only its own `face_valid` and
flops, but each bit is driven by a PFUMX rather than a flop. Flattened with
the read slices, synthesis merged LUTs of the port into the slices'
next-state logic (the path above runs through `u_output` cells into face
0's `out_valid`), and the placer kept them beside the port, so one core
cycle ran from one slice through the port into another. The report does not
show which term was shared. The port's read-back of `face_ready` in
`head_settled` was one candidate, and the fix removes every term of the pop
from the port's logic.

## Fix

Commit d142d1b loads `face_ready` from a flop with the next cycle's atom and
control grants. The port reads its own pops back from the grant registers
and never from `face_ready`, because a read-back of the pop in the port is a
term that a slice could share again. The valid is no longer gated into the
pop, since a slice ignores a ready while its output is empty. The pop
reaches the slices in the same cycle as before, so the pipeline, the round
robin and the rate of one record per three-beat slot are unchanged. The
pick itself still reads every slice's valid and head record in the cycle
before the grant. That is a single crossing into the port's registers, and
the valid bits were not registered first.

`make output-ready` synthesizes the port alone and fails unless every
`face_ready` bit comes from a flop output and feeds nothing inside the port.
On the RTL of b3a47e6 it failed as it must:

```
output-ready: ERROR: face_ready[0] driven by PFUMX face_ready_PFUMX_Z_1 pin Z, not a flop
output-ready: ERROR: face_ready[5] also feeds LUT4 head_settled_TRELLIS_FF_Q_5_DI_LUT4_Z pin C inside the port
output-ready: FAILED, 12 errors on 6 bits
```

`make output-ready-plant` puts the read-back into a copy of the new RTL and
requires the check to refuse it:

```
output-ready-plant:   output-ready: ERROR: face_ready[0] also feeds LUT4 head_settled_TRELLIS_FF_Q_DI_LUT4_Z pin B inside the port
output-ready-plant: the read-back was refused
```

## Results

Out of context, `make ooc-core CORE_OOC_UNITS=output_port_ooc_ports
CORE_SEED=n` with `BUILD` set to a folder of each run:

| Commit | LUT4 | FF | DPR16X4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| b3a47e6 (before) | 1,751 | 2,040 | 13 | 137.49 | 140.17 | 144.61 |
| d142d1b (after) | 1,737 | 2,042 | 13 | 138.47 | 140.43 | 144.03 |

Fmax is in MHz against 133 MHz. The before run was made on a tree taken a
few commits after b3a47e6, whose output port, wrapper and package equal
those of b3a47e6. The wrapper registers every port, so these figures do not
show the path between the slices and the port.

| Check at d142d1b | Result |
|---|---|
| `make output-test OUTPUT_SEEDS="1 2 3 4"` | passed, 79 to 130 trailers, 78 to 182 drops, no idle cycle with work |
| `make core-bench-tb_output_port` | passed, 3,252 atoms, 79 trailers |
| `make output-plant` | all 6 plants caught |
| `make output-ready`, `make output-ready-plant` | passed, plant refused |
| `make core-lint` | passed |

The three-node testbench was built from the tree of b3a47e6 with the output
port of d142d1b, using the Verilator line of the
top-level testbench (`--Mdir build/outputt/nodes3`, three jobs, 278 s) and
ran the CI cases with `python3 tb/top/run_cases.py --expected
tests/cases/tb/expected_failures.txt --jobs 3 --binary
build/outputt/nodes3/Vtb_top tests/cases/tb/ci/*.case` in 11 min 36 s. All
29 cases passed their checks:

```
XPASS reset_rgmii_rx (9 passed, 0 failed, 25 s)
unexpected pass reset_rgmii_rx: remove it from the expected-failure list
29 passed, 0 failed
```

The command still ended with status 1, because the tree was taken at
b3a47e6, whose expected-failure list still held `reset_rgmii_rx`. Commit
f706785 took it off the list after the host port fix. The same case also
passes on a three-node build of the RTL before this change (output port as
at b3a47e6, `--Mdir build/outputt/nodes3-before`), together with
`core_reset_output`:

```
PASS  reset_rgmii_rx (9 passed, 0 failed, 27 s)
PASS  core_reset_output (6 passed, 0 failed, 167 s)
```

## Not checked

No whole-device run was made on d142d1b, so the length of the new worst
core path and of the pick's single crossing on the full die is not known.
`make output-ready` checks the port alone. It shows that no term of the pop
is left to share, but not how the flattened design is placed.
