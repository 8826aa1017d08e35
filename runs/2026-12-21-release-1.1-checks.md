# Release 1.1 checks: netlist smoke test, line coverage, CI

These checks ran on the release RTL: the netlist smoke test and coverage on
commit 413b357 (in a work tree of its own), `make test` on 413b357, and CI
on a fresh clone of ec84376, whose rtl, constraints, flow, testbench and
model trees are those of 413b357 (the commits between change documents and
run records only). The machine ran the final place and route and the
full-size cases at the same time, so the times below are long.

An earlier round of these checks on 19836f9, the RTL of 7d2f61a before the
home store, link training and snapshot unit changes, also passed (netlist
smoke test 49,693 LUT4; coverage 94.3 % of 4,612 lines and 97.4 % with the
unit benches; `.ci/run` on a clone of 1ba2bf7 in 1,560 s). It no longer
describes the release RTL.

## Netlist smoke test of the whole image

Command `make netlist-smoke` at 413b357: synthesis with `flow/synth.sh` and
its reset rule (build register 0, so the register block's constant differs
from the flow build's), `write_verilog -noattr`, a Verilator build of
`tb/release/netlist_top.sv` with the project's DP16KD, PDPW16KD and
MULT18X18D models, and the case `tests/cases/release/netlist_smoke.case`
(one node looped back, two steps).

| Stage | Figure |
|---|---|
| Synthesis | 49,698 LUT4, 58,882 TRELLIS_FF, 186 DP16KD, 9 PDPW16KD, 30 MULT18X18D, 5 min 27 s |
| Control sets | 99 (clock, LSR) groups, 50 of fewer than 8 flops, no synchronous LSR net outside `*_rst` |
| Netlist as Verilog | 66 MB |

    PASS reference model: relay equals brute force on all 1 nodes of step 1 at width 838861
    PASS node 0 step 0 (1): complete 00000000000, 120 records, exact, latency 5.5 us [exact]
    PASS node 0 step 1 (2): complete 00000000000, 93 records, exact, latency 5.1 us [exact]
    netlist_smoke: 3 passed, 0 failed, 39 s

This is the only simulation of the whole image's netlist with the reset
rule. It has no domain resets, timed drops or home faults, because the
netlist's top level has no taps for them.

## Line coverage

Command `make coverage` at 413b357: the three-node testbench built with
`--coverage-line`, all 31 CI cases (every one passed, phy_management 38
checks in 520 s), merged with the unit testbenches.

| Figure | Lines | Covered | Share |
|---|---|---|---|
| top-level testbench alone | 4,632 | 4,369 | 94.3 % |
| with the unit testbenches | 4,632 | 4,511 | 97.4 % |

The files under 90 % from the top level are `snapshot_unit.sv` (86.5 %,
94.3 % with its unit benches), `link_rx_frame.sv` (89.5 %) and
`link_clock_control.sv` (89.8 %). The changed units: `home_store.sv`
91.3 % (100 % with its unit bench), `link_train.sv` 95.1 % (96.6 %).
Verilator gives no line points to `store_secded.sv`, `clock_gen.sv`,
`ctrl_pkg.sv`, `halo_pkg.sv`, `host_rgmii_io.sv` and `host_word_ram.sv`, so
they are outside the count, as in release 1.0.

## make test and CI

`make -j6 test` at 413b357 in its work tree passed every target. `.ci/run`
on a fresh clone of ec84376 with an empty HOME
(`env -i PATH=/usr/local/bin:/usr/bin:/bin:/usr/sbin:/sbin HOME=/tmp/ci-empty-home bash .ci/run`):

    make test: all checks passed (core-test core-fault ctrl-test ctrl-fault filter-test
    filter-fault filter-xcheck rxbuf-planted synth pack check-selftest ooc-selftest
    control-sets-selftest host-lsr host-test host-planted io-budget-check link-test
    link-controls model-test model-plant latency-model link-pipeline-cases
    link-pipeline-plant mutants output-test output-plant output-ready output-ready-plant
    four-state bram-model-check lint tb-selftest tb-host-port tb-test pins pins-pnr
    pll-model supervisor stream-slice)
    ci rc 0, 1026 s

The top-level testbench passed all 31 CI cases and the planted-fault table
caught all 14 live rows. Row 14 (the snapshot unit's end-record wait) had
to be pointed at line 667 after the answer merge moved it; the first
`make test` of the merged tree reported it as gone and failed, as the table
requires. `make snapshot-fault`, which is not in CI, was run at ddb523f
(the release RTL) and caught every fault.
