# Release checks: netlist smoke test, line coverage, protocol models

These checks ran on the release RTL of commit 47618b4 (netlist smoke test)
and on the release testbench of commit 8d434f2 with the coverage build
option of b9bb2a3 (coverage). No RTL file changed after 47618b4. The
machine ran the release place and route and the 27-node torus at the same
time, at a load average of 11 to 40 on 15 cores.

## Netlist smoke test of the whole image

Command `make netlist-smoke RELEASE_JOBS=3` at 47618b4: synthesis with
`flow/synth.sh`, `write_verilog -noattr`, a Verilator build of
`tb/release/netlist_top.sv` with the project's DP16KD, PDPW16KD and
MULT18X18D models read ahead of the yosys cell library, and the case
`tests/cases/release/netlist_smoke.case` (one node looped back, two steps of
40 to 80 atoms, limit 200 µs). The netlist is the one image of every node:
the node number comes from the straps, which the testbench leaves open
(node 0).

| Stage | Figure |
|---|---|
| Synthesis | 44,573 LUT4, 57,209 TRELLIS_FF, 186 DP16KD, 9 PDPW16KD, 30 MULT18X18D, about 8 min |
| Netlist as Verilog | 61 MB |
| Verilation and C++ build at -O0 | 48 min with three jobs |
| Run of the case | 43 s |

    PASS reference model: relay equals brute force on all 1 nodes of step 1 at width 838861
    PASS node 0 step 0 (1): complete 00000000000, 120 records, exact, latency 5.4 us [exact]
    PASS node 0 step 1 (2): complete 00000000000, 93 records, exact, latency 5.0 us [exact]
    netlist_smoke: 3 passed, 0 failed

A dry run of the same target at 021408e, before the closure work and the
straps, passed the same three checks. The case has no domain resets, timed
drops or home faults, because the netlist's top level has no taps for them.

## Line coverage

Command `make coverage RELEASE_JOBS=3` at 8d434f2: the three-node
testbench built with `--coverage-line`, all 31 CI cases (every one passed,
phy_management 38 checks in 805 s, node_straps 28 checks), merged with the
unit testbenches.

The first run stopped at the host port unit testbench: Verilator 5.046 with
line coverage split a fork of `tb_host.sv` away from its sync variable, and
the generated C++ did not compile (`'__Vfork_2__sync' was not declared in
this scope`). That run finished without the host port bench (top level
94.1 %, with the unit benches 97.1 %). Commit b9bb2a3 builds the unit
benches with `--output-split-cfuncs 0`, and
`make coverage RELEASE_JOBS=2 COVERAGE_OPTIONS=--reuse` then built and ran
the host port bench and reused the case results:

| Figure | Lines | Covered | Share |
|---|---|---|---|
| top-level testbench alone | 4,572 | 4,304 | 94.1 % |
| with the unit testbenches | 4,572 | 4,450 | 97.3 % |
| `host_mdio`, top level | 38 | 38 | 100 % |

The files under 90 % from the top level are `snapshot_unit.sv` (86.4 %),
`link_rx_frame.sv` (89.5 %), `receive_buffer.sv` (89.8 %) and
`link_clock_control.sv` (89.8 %). Verilator gives no line points to the
package files, `store_secded.sv`, `clock_gen.sv`, `host_rgmii_io.sv` and
`host_word_ram.sv`, so they are outside the figure.

## Protocol models

`make model` ran at b4c5e53, whose model files are those of the release
(`runs/2026-12-21-murphi-models.md`): link 18,312,104 states, link pipeline
6,082,064 states, stage close 9,460,031 states, no error and no deadlock.
The link port's timing changes merged after it (`runs/2026-12-21-link-closure.md`)
move no cycle in which a protocol state is read or written, and the
pipeline model's three counterexample cases passed on the merged link RTL
(`make link-pipeline-cases link-pipeline-plant` at 63b6d9a, every planted
fault caught). The models were not run again at the release commit.
