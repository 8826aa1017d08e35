# Release 1.1 checks: netlist smoke test, line coverage, CI

These checks ran on commit 19836f9 (netlist smoke test and coverage, in
the main checkout) and on a fresh clone of 1ba2bf7 (CI). The RTL of both
is that of 7d2f61a, the commit whose whole-device run met every clock
(`runs/2026-12-21-closure-full.md`). 1ba2bf7 differs from 19836f9 in a
planted fault's text and run records only. The machine ran the final
place and route and the full-size torus cases at the same time, at a load
average of 20 to 37 on 15 cores, so the times below are long.

## Netlist smoke test of the whole image

Command `make netlist-smoke` at 19836f9: synthesis with `flow/synth.sh`
and its reset rule, `write_verilog -noattr`, a Verilator build of
`tb/release/netlist_top.sv` with the project's DP16KD, PDPW16KD and
MULT18X18D models, and the case `tests/cases/release/netlist_smoke.case`
(one node looped back, two steps).

| Stage | Figure |
|---|---|
| Synthesis | 49,693 LUT4, 58,728 TRELLIS_FF, 186 DP16KD, 9 PDPW16KD, 30 MULT18X18D, 14 min |
| Control sets | 99 (clock, LSR) groups, 50 of fewer than 8 flops, no synchronous LSR net outside `*_rst` |
| Netlist as Verilog | 65 MB |

    PASS reference model: relay equals brute force on all 1 nodes of step 1 at width 838861
    PASS node 0 step 0 (1): complete 00000000000, 120 records, exact, latency 5.5 us [exact]
    PASS node 0 step 1 (2): complete 00000000000, 93 records, exact, latency 5.1 us [exact]
    netlist_smoke: 3 passed, 0 failed

This is the only run of the whole image's netlist with the reset rule in
simulation. It shows that the rule's LUT logic relays two steps exactly;
it has no domain resets, timed drops or home faults, because the netlist's
top level has no taps for them.

## Line coverage

Command `make coverage` at 19836f9: the three-node testbench built with
`--coverage-line`, all 31 CI cases (every one passed, phy_management 38
checks in 1,171 s), merged with the unit testbenches.

| Figure | Lines | Covered | Share |
|---|---|---|---|
| top-level testbench alone | 4,612 | 4,348 | 94.3 % |
| with the unit testbenches | 4,612 | 4,490 | 97.4 % |

The files under 90 % from the top level are `snapshot_unit.sv` (86.4 %),
`link_rx_frame.sv` (89.5 %) and `link_clock_control.sv` (89.8 %). The
receive buffer rose from 89.8 to 90.1 % and the output port is at 94.4 %
(100 % with its unit bench). Verilator gives no line points to
`store_secded.sv`, `clock_gen.sv`, `ctrl_pkg.sv`, `halo_pkg.sv`,
`host_rgmii_io.sv` and `host_word_ram.sv`, so they are outside the count,
as in release 1.0.

## CI

`.ci/run` on a fresh clone of 1ba2bf7 with an empty HOME
(`env -i PATH=... HOME=/tmp/ci-empty-home .ci/run`):

    make test: all checks passed (core-test core-fault ctrl-test ctrl-fault filter-test
    filter-fault filter-xcheck rxbuf-planted synth pack check-selftest ooc-selftest
    control-sets-selftest host-lsr host-test host-planted io-budget-check link-test
    link-controls model-test model-plant latency-model link-pipeline-cases
    link-pipeline-plant mutants output-test output-plant output-ready output-ready-plant
    four-state bram-model-check lint tb-selftest tb-host-port tb-test pins pins-pnr
    pll-model supervisor stream-slice)
    ci rc 0, 1560 s

The run took 26 min on the loaded machine (21 min 12 s for release 1.0 at
a load of 10 to 15). The top-level testbench passed all 31 CI cases and
the planted-fault table caught all 14 live rows. The new targets are
`control-sets-selftest` (about 12 s) and the longer `output-plant` (13
plants instead of 6, about 3.5 min at four jobs). `make snapshot-fault`,
which is not in CI, was run by hand at 1ba2bf7 and caught every fault,
after its reset-end plant was pointed at the stream's new `abort_emit`.
