# Crossing check and hold check of the full flow

## The 6.63 ns core to sclk_l crossing

Seed 3 of the second closure run (commit 9b94a84) passed the crossing check
with core to sclk_l at 6.63 ns against its 6.67 ns bound. The path in the
report is not a pointer bit. It is the asynchronous assertion of face 4's core
reset into the read-side hold synchronizer of the link port's token FIFO:

```
clk-to-q  0.40  g_face[4].face_rst_TRELLIS_FF_Q              (105,42)
routing   4.97  net g_face[4].face_rst                       -> (29,76)
logic     0.18  g_face[4].u_link.u_rx_fifo.any_rst_LUT4_Z
routing   0.38  net g_face[4].u_link.u_rx_fifo.any_rst
logic     0.18  g_face[4].u_link.u_token_fifo.rd_hold_sync.arst_LUT4_Z
routing   0.24  -> g_face[4].u_link.u_token_fifo.rd_hold_sync.chain_TRELLIS_FF_Q.LSR (28,75)
setup     0.29
```

Seed 4 had the same path at 6.66 ns (reset copy at (70,11), synchronizer at
(41,88)). The reset copy sat by the receive buffer, which it also reset, and
the synchronizer sat by the link, so the reset crossed the die. Such a path
needs no bound, because the synchronizer releases the reset on its own clock.

The pointer bits were never near the bound. From the routed netlists, the
Gray pointer flop and the first synchronizer flop of every crossing FIFO
(214 bits in 9b94a84, 220 in cc9229c) are at most 18 tiles apart on seed 3
of 9b94a84, 10 on seed 4 of 9b94a84 and 12 on seed 3 of cc9229c (Manhattan
distance of the two flops, read with a one-off script). nextpnr lists one
path per domain pair, so the reset path hid every pointer path of the pair
from the old check.

The cause of the long reset path was fixed in the top level at cc9229c,
where each link port's core side got its own kept reset copy
(`g_face[f].link_core_rst`), and core to sclk_l fell to 2.90 ns on seed 3 of
that run. The crossing FIFO (`rtl/lib/async_fifo.sv`) needed no change.

## Corrected crossing check

`scripts/crossing_check.py` now reads the detailed net timings of the report
(`--detailed-timing-report`, added to the route stage) and the routed netlist.
It finds every register input that is reached from another clock, and it
bounds each of them instead of the one path per pair. An asynchronous set or
reset of a reset synchronizer stage (a flop fed by a constant or by an
earlier flop of its own chain, on the same clock and reset) is listed without
a bound, and an asynchronous reset from another domain into any other flop
fails. Without the detailed timings it falls back on the listed paths and
fails every pair whose listed path ends at a reset, because that path hides
the pair's data crossings.

On the old report of seed 3 of 9b94a84, the check now fails on that account:

```
$ python3 scripts/crossing_check.py build/closure/run2/flow/full/seed3/report.json \
      build/closure/run2/flow/full/seed3/routed.json
crossing_check: error: core -> sclk_l worst path (6.63 ns) ends at the reset of
  g_face[4].u_link.u_token_fifo.rd_hold_sync.chain_TRELLIS_FF_Q, so its data paths are not in the report
crossing_check: FAILED, 8 errors, 12 domain pairs with data crossings
```

`make check-selftest` (commit 99874d2, 22 s) routes a small unit
(`tests/cases/flow/crossing_unit.sv`, out of context) with a crossing FIFO
from core_clk to sclk_l in distributed RAM, one back to core_clk deep enough
for block RAM and a level synchronizer, then checks it and four broken
copies of its report or netlist:

```
check-selftest: crossing FIFOs: accepted, reset assertions and block RAM read port recognized
check-selftest: crossing, pointer bit over its bound: refused (endpoints exceed 6.67 ns, worst 7.25 ns)
check-selftest: crossing, reset into a flop that is not a synchronizer: refused (which is not a reset synchronizer)
check-selftest: crossing, crossing not in the plan: refused (core -> rgmii_tx)
check-selftest: crossing, worst path of each pair only: refused (so its data paths are not in the report)
check-selftest: passed
```

On the good unit the check reports:

```
crossing_check: ok core -> sclk_l 2 reset assertions into synchronizers, worst 1.54 ns at return_crossing.wr_hold_sync.chain_TRELLIS_FF_Q.LSR, no bound
crossing_check: ok core -> sclk_l 121 endpoints, worst 2.08 ns within 6.67 ns, at crossing.rd_data_TRELLIS_FF_Q_86.DI
crossing_check: ok sclk_l -> core 2 reset assertions into synchronizers, worst 1.43 ns at return_crossing.rd_hold_sync.chain_TRELLIS_FF_Q.LSR, no bound
crossing_check: ok sclk_l -> core 12 endpoints, worst 1.18 ns within 6.67 ns, at crossing.rd_gray_meta_TRELLIS_FF_Q_1.M
crossing_check: passed, 2 domain pairs with data crossings
```

Into sclk_l, the 121 endpoints are the first FIFO's five write pointer bits,
its 108 read data flops behind the distributed RAM (whose read mixes the
write clock with the read address), the level and the second FIFO's seven
read pointer bits. Into core, the 12 are the first FIFO's five read pointer
bits and the second's seven write pointer bits. At 36 bits a block RAM is
pseudo dual port and both halves of its output belong to the read port; a
first version of the check took one half from the write clock, counted 108
core flops behind the link's receive FIFO as sclk crossings and failed them
at up to 7.22 ns on the floorplan trial, so the self-test now requires
exactly these 12. `make pins-pnr` still needs the check to refuse the stub's
rgmii_tx to ctrl path as not listed, which it does on the stub report of the
closure runs (run by hand, the target itself was not run).

## Hold

nextpnr-ecp5 0.11 analyses hold after routing on every register input whose
clocks are the same or related. It prints `N Hold/min time violations
(showing 10 worst paths):` and an `ERROR: Hold/min time violation for ...`
block per violation only when there is one, and it gives no hold slack
otherwise, neither in the log nor in the JSON report. The report check can
therefore give no positive hold figure. It now counts hold as clean only
when the timing report after routing is in the log, fails when that report
is missing, and fails on a violation or on a count that does not match the
listed violations.

`make check-selftest` routes `tests/cases/flow/hold_unit.sv`, where a flop
on a clock gated through a LUT feeds a flop on the ungated clock. nextpnr
(exit status 1) reports:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge gated_clk' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -0.18 -0.18 Net  (86,41) -> (87,41)
Info:   clk-skew -1.79 -1.97 Net  (86,41) -> (87,41)
Info:   clk-to-q  0.33 -1.64 Source late_source_TRELLIS_FF_Q.Q
Info:    routing  0.38 -1.26 Net late_source (86,41) -> (87,41)
Info:       hold -0.23 -1.49 Source early_sink_TRELLIS_FF_Q.M
```

and the report check on that run fails with `check: 1 hold violations`
(besides the clocks of the plan that the unit lacks), as the self-test
requires. Two more broken copies of the good report are refused: a hold
block without nextpnr's count line, and a log without the timing report after
routing.

## Not checked

The full-image runs before this change have no detailed net timings, so
their pointer delays are known only as placement distances. The host port's
crossings (rgmii_rx to ctrl, ctrl to rgmii_tx and the snapshot stream into
rgmii_tx) have no bounds in the clock and reset plan yet, so the check fails
them as not listed once the host port lands, until the plan gives them.
