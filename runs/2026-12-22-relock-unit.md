# Link clock restart in the supervisor unit testbench

The link clock control of 3eb0a79 restarts a side without a PLL reset when
the PLL keeps or regains LOCK, and resets only a PLL that has no steady LOCK
within 300 µs. tb_supervisor still checked the old rule, a 1.02 ms reset on
every restart, and failed on `left link PLL held in reset` and `left link
PLL reset lasts at least 1.02 ms`. Its reference-loss part is replaced by
checks of the restart rules in `doc/clocks_resets.rst` (Start-up, Relock
time), and the PLL model testbench now covers `needs_reset`. The runs below
used the rtl tree of 3eb0a79 and the PLL model of d28df56, which are also
those of b101b42.

## Commands

    make supervisor pll-model pll-reset ctrl-fault \
      TOP_BUILD=build/relock-unit/top CTRL_BUILD=build/relock-unit/ctrl

`make pll-model` and `make pll-reset` passed. `make supervisor` passed its
Verilator run and then stopped at the Icarus build, and `make ctrl-fault`
failed on the supervisor faults, both for the two RTL faults described
under Open below. With those two lines mended in a copy of
`link_clock_control.sv` (an explicit `state_t'()` cast on line 84 and
`state = IDLE` in its initial block), `make supervisor` passed in Verilator
and in Icarus with the same figures to within 0.02 µs, and every planted
fault was caught.

| tb_supervisor in Verilator | Old checks | New checks |
|---|---|---|
| Result | 2 failed: `left link PLL held in reset`, `left link PLL reset lasts at least 1.02 ms (42.04 us)` | 125 passed |
| Left side back after a short reference loss | checked against 1.025 ms | 41.95 µs, checked against 64.92 µs |

## Restart checks and figures

Every bound is derived from the 20 ns ctrl cycle. The reference monitor
needs two good windows of 20.48 µs, or three when the return cuts a window
short, so at most 62 µs. The hold, the steady count and the divider and
edge clock steps add 16 + 64 + 8 + 8 cycles (1.92 µs), and 1 µs covers the
synchronizers and output flops. After RST falls the model locks after 18
reference edges (0.72 µs).

The reference was present 39.92 µs after the 40 µs loss ended, under the
41 µs that the specification gives as the shortest check. A window in which
the reference returns still counts as good when it loses no more than 8
toggles (1.28 µs), so the shortest check is about 39.7 µs. The lower bound
of 40.96 µs on sclk holds, because the restart steps add 1.92 µs.

| Case | Check | Bound | Measured |
|---|---|---|---|
| First start | RST from configuration to its release, released after present | 16 cycles to 16 cycles + 1 µs | 0.36 µs, both sides |
| Left reference stopped for 40 µs | clocks stopped, no RST on either PLL, core, ctrl and right side running | | no RST |
| | sclk_l back after the return | 40.96 to 64.92 µs | 41.95 µs |
| Reference stopped, PLL needs its reset | present after the return | 62 µs | 50.38 µs |
| | RST after present | 300 to 301.32 µs | 300.36 µs |
| | RST pulse | 1,020 to 1,021 µs | 1,020.02 µs |
| | sclk_l back after RST falls | 3.32 µs | 2.37 µs (1,373.11 µs after the return) |
| Reset of ctrl alone, both PLLs locked | no RST, no LOCK drop | | none |
| | sclk_l and sclk_r back after ctrl leaves reset | 40.96 to 43.88 µs | 42.99 µs, both |
| LOCK drop, PLL needs its reset, PLL_C stopped for 5 µs 200 µs into the pulse | RST after LOCK drops | 300 to 301.32 µs | 300.41 µs |
| | sclk_r back after ctrl leaves reset | 40.96 to 43.88 µs | 42.99 µs |
| | RST falls after ctrl leaves reset | 1,020 to 1,021 µs | 1,020.04 µs (pulse 1,225.74 µs) |
| | sclk_l back after RST falls | 3.32 µs | 2.37 µs |

Every RST pulse after the first start is also checked at its falling edge to
last at least 1.02 ms, ahead of the model's own stop. The whole run is 3.2
ms of simulated time, 3 s in Verilator and 50 s in Icarus (14 s before).

## Planted faults

Each fault is a sed expression on a copy of `rtl/ctrl/link_clock_control.sv`
in `tb/unit/ctrl/plant_faults.sh`, run in Icarus on the copy with the two
lines mended. First failing lines:

| Fault | Change | Failing check |
|---|---|---|
| lock-wait-long | WAIT_CYCLES 14,999 to 59,999 | `FAIL left link PLL RST by 301.32 us after present (1200.36 us)` |
| lock-wait-short | WAIT_CYCLES 14,999 to 999 | `FAIL no left link PLL RST within the 300 us wait (RST 20.36 us after present)` |
| reset-every-return | every return goes through RESET, the old rule | `FAIL left side back after the short reference loss`, then `no link PLL RST for a short reference loss` |
| reset-while-idle | RST raised whenever the side waits for its reference | `FAIL left link PLL RST pulse at least 1.02 ms (0.34 us)` |
| ctrl-reset-cuts-pulse | a reset of ctrl drops a pulse under way | `FAIL left link PLL RST pulse at least 1.02 ms through a reset of ctrl (205.70 us)` |
| ctrl-reset-starts-pulse | a reset of ctrl starts a pulse | `FAIL both sides back after the reset of ctrl`, then `no link PLL RST at a reset of ctrl` |
| ctrl-reset-keeps-count | the pulse count survives a reset of ctrl | `FAIL left RST held 1.02 ms from the release of ctrl's reset (819.34 us, pulse 1025.02 us)` |

The register faults and the two earlier supervisor faults were caught as
before (`plant: every fault caught`, 3 min 1 s).

On the committed RTL the run ends with:

    plant: retrain-disabled did not build
    plant: width-requested did not build
    plant: lock-wait-long did not build
    plant: lock-wait-short did not build
    plant: reset-every-return did not build
    plant: reset-while-idle did not build
    plant: ctrl-reset-cuts-pulse failed, but not on "left link PLL RST pulse at least 1.02 ms through a reset of ctrl"
    plant: ctrl-reset-starts-pulse failed, but not on "no link PLL RST at a reset of ctrl"
    plant: ctrl-reset-keeps-count did not build
    plant: FAILED

The two faults that replace line 84 build, and then stop at the first start
with `FAIL left link PLL in reset from configuration until its first
release at 42040000 ps` (the second RTL fault below).

## PLL model

`make pll-model` sets `needs_reset` on a link PLL and on a PLL with the link
settings and PLLRST_ENA DISABLED while the input runs. LOCK drops within
100 ns, both outputs give 0 edges in 50 µs, a 1.02 ms RST pulse brings the
link PLL back within 2 µs at 3,000 edges in 10 µs, and the disabled one
stays unlocked with 0 edges. The planted disabled link reset now also fails
`FAIL link PLL with needs_reset locks again within 2 us after its RST
pulse`, and a new plant enabling the reset of the plain PLL fails `FAIL
PLLRST_ENA DISABLED with needs_reset stays unlocked after RST`. A copy of
the model that ignores `needs_reset` fails four checks, among them `FAIL
with needs_reset LOCK stays low and the outputs stop for 50 us (15000 and
15000 edges)`. One Icarus run of the testbench takes 15 s, against 6 s
before.

## Two RTL faults found, and the runs at d2b0ec6

Two lines of `rtl/ctrl/link_clock_control.sv` at 3eb0a79 kept the Icarus
runs from passing, so `make supervisor` and `make ctrl-fault` failed there.
The Icarus build of the whole top level for `make four-state` stopped on
the same line.

- The reset branch assigned a conditional of two enum values to `state`,
  which Icarus 13 refuses (`This assignment requires an explicit cast`).
- `state` had no initial value. In a four-state run the first ctrl edge
  comes while ctrl's reset synchronizer output is still unknown, so RST was
  driven unknown and kept that value through ctrl's reset, from 0.14 to
  0.74 µs. The PLL model counted that as running, and the release at 42 µs
  stopped the run as a 41.3 µs pulse. With only the cast added the run
  failed `left link PLL in reset from configuration until its first
  release`.

Commit d2b0ec6 adds the cast and powers `state` up in IDLE. On it,

    make supervisor TOP_BUILD=<folder>
    make ctrl-fault CTRL_BUILD=<folder>
    make pll-model TOP_BUILD=<folder>

passed: tb_supervisor in Verilator and in Icarus, its planted core-reset
fault caught, `plant: every fault caught` for all 23 faults, and every
pll-model plant caught.

The top-level lint then refused d2b0ec6, because the controller read its
own PLL reset output back as a synchronous input while the PLL model takes
it as an asynchronous reset (Verilator's SYNCASYNCNET). Commit c6c94b6
decides a ctrl reset's restart from the state instead (RESET stays, any
other state goes to IDLE), and the two planted faults on that line follow
its new form. On c6c94b6,

    make supervisor ctrl-fault four-state TOP_BUILD=<folder> \
      CTRL_BUILD=<folder> RELEASE_DIR=<folder>

passed: tb_supervisor in Verilator and in Icarus, `plant: every fault
caught`, and the four-state run of the whole top level with its planted
fault caught.

## Not exercised

The right side's RST pulse, a reference loss during an RST pulse and a LOCK
drop during the lock attempt after a reset are not exercised by this
testbench.
