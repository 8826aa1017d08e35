# Release 1.3 checks: CI, coverage, netlist smoke test, planted inputs

These checks ran on the link clock restart, whose rtl tree is that of
c6c94b6. The machine ran the place and route run, the full-size cases and
coverage at the same time, so the times are long.

## CI and make test

`.ci/run` on a fresh clone of d21061a (c6c94b6 with a run record added), run
as `env -i PATH=/usr/local/bin:/usr/bin:/bin:/usr/sbin:/sbin HOME=<empty
folder> bash .ci/run`, passed in 1,405 s. `make test` passed every target of
its list, among them the 45 three-node cases of `make tb-test`
(phy_management 38 checks in 603 s), the 2 × 2 × 2 case of `make tb-test-8`
(reference_side_2x2x2, 53 checks in 494 s), the planted-fault table (14
caught, 0 missed), `supervisor`, `ctrl-fault` (23 faults caught),
`pll-model`, `pll-reset`, `pll-attributes` and `four-state`.

An earlier `.ci/run` on a fresh clone of 37444a5 (the RTL of d2b0ec6)
failed after 487 s at the top-level lint:

    %Warning-SYNCASYNCNET: rtl/top/halo_top.sv:45:38: Signal flopped as both synchronous and async: 'halo_top.link_pll_reset_l'
    ...
    make: *** [mk/rtl.mk:12: lint] Error 1

The controller read its own PLL reset output back in its reset branch, while
the PLL takes that net as an asynchronous reset. Commit c6c94b6 decides the
restart from the controller's state instead, and the lint passes.

After the merge, `.ci/run` on a fresh clone of 1f99917 with an empty HOME
passed in 1,085 s with no other job on the machine, with all 45 three-node
cases, the 2 × 2 × 2 case and the self-test and host port cases passing.

## Line coverage

Command `make coverage RELEASE_JOBS=3` at c6c94b6's trees in a separate work
tree: the three-node testbench built with `--coverage-line`, the 45 CI cases
that run on it (every one passed; reference_side_2x2x2 needs the eight-node
build and is left out), merged with the unit testbenches.

| Figure | Lines | Covered | Share |
|---|---|---|---|
| top-level testbench alone | 4,739 | 4,536 | 95.7 % |
| with the unit testbenches | 4,739 | 4,619 | 97.5 % |

Release 1.2 reached 95.7 % of 4,726 lines alone and 97.4 % with the unit
testbenches. `link_clock_control.sv` reaches 90.0 % from the top level
(86.6 % at release 1.2) and 92.5 % with tb_supervisor. Its missed lines are
a reference lost during a PLL reset (top level only) and a reference or lock
lost while the side releases its divider or starts its edge clock. The files
under 90 % from the top level are `snapshot_unit.sv` (86.5 %, 94.3 % with
its unit benches) and `link_rx_frame.sv` (89.5 %, 91.2 %), as at release
1.2.

## Netlist smoke test of the whole image

Command `make netlist-smoke RELEASE_JOBS=4` at c6c94b6's trees: synthesis
with `flow/synth.sh` and its reset rule (build register 0, so the register
block's constant differs from the flow build's), `write_verilog -noattr`, a
Verilator build of `tb/release/netlist_top.sv` with the project's DP16KD,
PDPW16KD and MULT18X18D models, and the case
`tests/cases/release/netlist_smoke.case` (one node looped back, two steps).

| Stage | Figure |
|---|---|
| Synthesis | 50,051 LUT4, 59,321 TRELLIS_FF, 186 DP16KD, 9 PDPW16KD, 30 MULT18X18D, 4 min 50 s |
| Control sets | 101 (clock, LSR) groups, 51 of fewer than 8 flops, no synchronous LSR net outside `*_rst` |
| Netlist as Verilog | 68 MB |

    PASS reference model: relay equals brute force on all 1 nodes of step 1 at width 838861
    PASS node 0 step 0 (1): complete 00000000000, 120 records, exact, latency 5.5 us [exact]
    PASS node 0 step 1 (2): complete 00000000000, 93 records, exact, latency 5.1 us [exact]
    netlist_smoke: 3 passed, 0 failed, 23 s

The case has no domain resets and no reference loss, so it does not reach
the restart paths of the link clock controller.

## Planted inputs of the top-level checks

`make tb-planted TB_JOBS=4` in the clone of d21061a caught all 29 planted
bad inputs in 666 s (`29 caught, 0 missed`), among them the three of the
relock check:

    caught oscillator_relock with 'relock oscillator=0 within=20' (exit 1)
    caught oscillator_relock with 'relock oscillator=0 within=500 pll_reset=yes' (exit 1)
    caught pll_needs_reset with 'limit_us 1000' (exit 1)

## Supervisor and unit checks

`make supervisor ctrl-fault four-state` on c6c94b6 passed
(`runs/2026-12-22-relock-unit.md`).
