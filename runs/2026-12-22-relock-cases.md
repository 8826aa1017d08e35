# Link clock restart cases

The link clock controller of 3eb0a79 restarts a side's clocks without a PLL
reset when the PLL keeps or regains LOCK, where the controller of 511e56c
reset the PLL for 1.02 ms on every restart. Three top-level cases now check
the restart against the bounds of the specification, and four existing
cases were retimed for the shorter relock. Every run used the working tree
of d28df56 (the RTL of 3eb0a79 and the PLL model with `needs_reset`) with
the new testbench. The old column is the same build with the controller of
511e56c put in place of `rtl/ctrl/link_clock_control.sv`. The machine ran a
place and route job on four cores at the same time, so the wall times are
those of a loaded machine.

## Testbench

A reference event can now stop one side (`event reference ... side=right`),
and without `side` it stops both as before. An `event needs_reset` sets the
register of that name in the PLL model of one side. A `relock` line names an
event or an oscillator stop, a node and a side, and a bound. Each link of
that side must go down after the anchor starts and be up at both ends
within the bound of the anchor's end, and the log gives the time of each
link. With `pll_reset=no` the side's PLL may not see RST rise after the
anchor starts, and with `pll_reset=yes` it must see a pulse of at least
1 ms that rises no earlier than the 300 µs wait allows. The 2 × 2 × 2 case
needs the eight-node build and runs in its own target, `make tb-test-8`,
which is in `make test`.

## New cases

| Case | Torus | Stimulus | Required |
|---|---|---|---|
| reference_side_2x2x2 | 2 × 2 × 2 | node 3's right reference lost for 40 µs in step 0 | node 3's +x, +y and +z links and their far ends up within 500 µs of the return, no RST on PLL_R, step 5 exact |
| oscillator_relock | 1 × 1 × 1 | local oscillator stopped for 20 µs, references running | every link up within 500 µs of the restart, no RST on either link PLL, step 4 exact |
| pll_needs_reset | 1 × 1 × 1 | left reference lost for 10 µs, PLL_L left needing its reset | links up within 1,550 µs of the return, an RST pulse of at least 1 ms on PLL_L, none on PLL_R, step 2 incomplete, step 3 exact |

The bound of pll_needs_reset is derived in the case: 62 µs for the
reference monitor, 300 µs of wait, 1,020 µs of reset, 2.6 µs for the hold,
the lock, the steady count and the release, and the retrain budget of
116 µs make 1,500.6 µs.

Commands, new controller:

    make build/relock-tb/nodes3/Vtb_top build/relock-tb/nodes8/Vtb_top TB_DIR=build/relock-tb TB_JOBS=6
    make tb-test tb-test-8 TB_DIR=build/relock-tb TB_JOBS=6

Old controller, with `RTL_FILES` given in full on the command line with the
copied file in place of the tree's:

    git show 511e56c:rtl/ctrl/link_clock_control.sv > build/relock-tb-old/link_clock_control.sv
    make build/relock-tb-old/nodes3/Vtb_top build/relock-tb-old/nodes8/Vtb_top \
      TB_DIR=build/relock-tb-old TB_JOBS=6 RTL_FILES="..."
    build/relock-tb-old/nodes8/Vtb_top --case tests/cases/tb/ci/reference_side_2x2x2.case
    build/relock-tb-old/nodes3/Vtb_top --case tests/cases/tb/ci/oscillator_relock.case

| Case | 3eb0a79 | 511e56c |
|---|---|---|
| reference_side_2x2x2 | 53 passed, links up 128.9 to 129.0 µs after the return | 12 failed |
| oscillator_relock | 11 passed, links up 101.2 µs after the restart | 6 failed |
| pll_needs_reset | 13 passed, links up 1,435.9 µs after the return, RST from 587.8 to 1,607.8 µs (1,020.0 µs) | 1 failed |

On the old controller both sides' PLLs are reset at once, so the links are
still down when the cases end:

    failed: relock of node 3 right side: node 3 face +x and node 2 face -x: down since 111.683 us, and the case ended at 341.320 us, 189.8 us after the reference's return at 151.500 us, before the bound of 500.0 us
    failed: node 3 PLL_R: RST raised at 111.663 us, -39.8 us after the reference's return at 151.500 us, where no PLL reset may follow
    failed: node 3 step 5 (6): incomplete 00000000055, 48 records, exact, latency 4.6 us [exact]; status 00000000055 where complete expected; ...
    failed: relock of node 0 both sides: node 0 face -x and node 0 face +x: down since 170.103 us, and the case ended at 362.660 us, 192.7 us after the oscillator's restart at 170.000 us, before the bound of 500.0 us
    failed: node 0 PLL_L: RST raised at 170.083 us, 0.1 us after the oscillator's restart at 170.000 us, where no PLL reset may follow

To measure the old relock, each case was run again with its last step moved
past it (`step_plan step=5 at=1250` and `step_plan step=4 at=1400`). The
links then came up 1,040.2 µs after the reference's return and 1,080.6 µs
after the oscillator's restart, against 500 µs. pll_needs_reset is not
required to fail on the old controller. It fails one check there, because
RST rises 0.2 µs after the loss, before the wait, and its links come up
after 1,070.3 µs.

## Retimed cases

The links come back in about 100 µs, so the cases that waited for the
1.02 ms reset now end sooner. Each keeps its checks, and each still requires
the steps begun after the relock to be exact. The first exact step begins
at least 180 µs after the return or release (62 µs monitor, 1.6 µs steady
count and release, 116 µs retrain budget). reference_loss and reset_ctrl
gained a `relock` line with `pll_reset=no`.

| Case | Steps | Links up | First exact step after the relock | Simulated | Wall time before | Wall time now |
|---|---|---|---|---|---|---|
| reference_loss | 21 to 6 | 326.9 µs (105.2 µs after the return) | 5, 420 µs | 426.9 µs | 297 s | 112 s |
| reset_ctrl | 34 to 8 | 270.0 µs (112.8 µs after ctrl's release) | 7, 365 µs | 372.7 µs | 299 s | 98 s |
| pll_core_loss | 3 | 238.4 µs | 1, 320 µs | 538.0 µs | 226 s | 63 s |
| pll_core_loss_long | 3 | 247.4 µs | 1, 330 µs | 556.2 µs | 241 s | 80 s |

The earlier wall times are those that `doc/verification.rst` gives for the old
cases on the old controller (three jobs).

## CI cost

| Item | Wall time | CPU time |
|---|---|---|
| three-node build | 189 s | 773 s |
| eight-node build, new in CI | 425 s | 1,732 s |
| `make tb-test`, 45 cases with six jobs | 588 s | 3,258 s |
| `make tb-test-8`, reference_side_2x2x2 | 458 s | 458 s |
| oscillator_relock, pll_needs_reset | 50 s, 227 s | the same |

All 45 cases of `make tb-test` passed, and phy_management (516 s) set its
wall time. The eight-node build and its case take about 15 min of wall time
and 37 min of CPU time, against about 13 min for the three-node build and
`make tb-test`. The four retimed cases save about 700 s of CPU time.

## Planted inputs

`make tb-planted TB_DIR=build/relock-tb TB_JOBS=6` caught all 29 planted
inputs in 8 min 37 s, among them three new ones for the `relock` check: a
bound of 20 µs, `pll_reset=yes` where no reset follows, and a case limit
before the bound.

    caught oscillator_relock with 'relock oscillator=0 within=20' (exit 1)
    caught oscillator_relock with 'relock oscillator=0 within=500 pll_reset=yes' (exit 1)
    caught pll_needs_reset with 'limit_us 1000' (exit 1)
    29 caught, 0 missed

The first two fail with these lines:

    FAIL relock of node 0 both sides: node 0 face -x and node 0 face +x: down since 170.103 us, not up within 20.0 us of the oscillator's restart at 170.000 us (up 101.2 us after it)
    FAIL node 0 PLL_L: no RST pulse after 150.000 us, LOCK fell 0 times after 150.000 us

## Not checked

`make coverage` runs every case of `tests/cases/tb/ci` on the three-node
build, which cannot run reference_side_2x2x2, so it was not run. The
old-controller runs covered the two cases that must fail there and
pll_needs_reset, not the retimed cases.
