# Release checks: line coverage, four-state run, netlist smoke test

Three release checks of the product requirements were run for the first
time: line coverage of the RTL by the top-level testbench, a four-state run
of the whole top level in Icarus, and the testbench's smoke test on the
synthesized netlist. Coverage met its target. The four-state check cannot
run on the RTL as written, and the netlist smoke test failed because the
installed yosys library has no working block RAM model.

| Check | Target | Result |
|---|---|---|
| Line coverage, top-level testbench alone | 90 % of RTL lines | 93.1 % (4,067 of 4,368), met |
| Line coverage with the unit testbenches | none | 97.2 % (4,245 of 4,368) |
| Four-state run of `halo_top` (Icarus 13) | no unknown control output after reset | not run: Icarus rejects six RTL files and `halo_top` (five files since 33459bd) |
| The same on a copy with the rejected constructs rewritten | | passed, planted fault caught |
| Smoke test on the synthesized netlist | the case passes | failed: no face closes, no host reply. Cause found (the yosys DP16KD model is empty), whole netlist not rerun |

The design, testbench and cases were those of commit 2f12f10, exported with
`git archive`. The coverage cases ran with the release scripts of 2f12f10,
and the report, the unit testbenches and the four-state targets with those
of 99d256b copied over the export, so the RTL is the same in every part.
The netlist was synthesized from commit 9beb0f5, five commits earlier (see
below).

## Line coverage

Commands, in the export, the second with the scripts of 99d256b:

    make coverage RELEASE_JOBS=2
    make coverage RELEASE_JOBS=2 COVERAGE_OPTIONS=--reuse

The three-node torus was built with `--coverage-line`, a bound module wrote
each case's counts from a `final` block, and the 28 CI cases ran in 27 min
48 s with two jobs. A line counts as hit when a line or branch point of
Verilator that names it was hit in any node. 26 cases passed. core_reset_host
failed one check (a snapshot request that the case expects to be refused
with status 3 got status 0) and reset_rgmii_rx failed as its expected-failure entry
says. Their counts are included.

| File | Lines | Hit, top level | Hit with unit benches |
|---|---|---|---|
| rtl/core/cbus_rx_port.sv | 53 | 50 (94.3 %) | 53 (100.0 %) |
| rtl/core/cbus_tx_port.sv | 22 | 22 (100.0 %) | 22 (100.0 %) |
| rtl/core/core_registers.sv | 238 | 220 (92.4 %) | 231 (97.1 %) |
| rtl/core/filter_queue.sv | 21 | 21 (100.0 %) | 21 (100.0 %) |
| rtl/core/home_store.sv | 311 | 281 (90.4 %) | 310 (99.7 %) |
| rtl/core/output_port.sv | 260 | 239 (91.9 %) | 260 (100.0 %) |
| rtl/core/receive_buffer.sv | 324 | 291 (89.8 %) | 309 (95.4 %) |
| rtl/core/rxbuf_bins.sv | 135 | 130 (96.3 %) | 130 (96.3 %) |
| rtl/core/snapshot_stream.sv | 40 | 33 (82.5 %) | 39 (97.5 %) |
| rtl/core/snapshot_unit.sv | 371 | 321 (86.5 %) | 350 (94.3 %) |
| rtl/core/stage_filter.sv | 290 | 277 (95.5 %) | 277 (95.5 %) |
| rtl/ctrl/event_crossing.sv | 24 | 24 (100.0 %) | 24 (100.0 %) |
| rtl/ctrl/link_clock_control.sv | 59 | 53 (89.8 %) | 53 (89.8 %) |
| rtl/ctrl/reference_monitor.sv | 30 | 30 (100.0 %) | 30 (100.0 %) |
| rtl/ctrl/register_block.sv | 132 | 113 (85.6 %) | 132 (100.0 %) |
| rtl/ctrl/register_bridge.sv | 74 | 74 (100.0 %) | 74 (100.0 %) |
| rtl/ctrl/supervisor.sv | 88 | 88 (100.0 %) | 88 (100.0 %) |
| rtl/host/host_crc_step.sv | 4 | 4 (100.0 %) | 4 (100.0 %) |
| rtl/host/host_engine.sv | 264 | 251 (95.1 %) | 257 (97.3 %) |
| rtl/host/host_event_count.sv | 19 | 19 (100.0 %) | 19 (100.0 %) |
| rtl/host/host_mac_rx.sv | 59 | 57 (96.6 %) | 57 (96.6 %) |
| rtl/host/host_mac_tx.sv | 206 | 202 (98.1 %) | 202 (98.1 %) |
| rtl/host/host_mdio.sv | 39 | 14 (35.9 %) | 39 (100.0 %) |
| rtl/host/host_port.sv | 10 | 9 (90.0 %) | 10 (100.0 %) |
| rtl/host/host_rx_fifo.sv | 74 | 73 (98.6 %) | 74 (100.0 %) |
| rtl/host/host_snapshot.sv | 145 | 143 (98.6 %) | 143 (98.6 %) |
| rtl/lib/async_fifo.sv | 41 | 41 (100.0 %) | 41 (100.0 %) |
| rtl/lib/pulse_sync.sv | 8 | 8 (100.0 %) | 8 (100.0 %) |
| rtl/lib/reset_sync.sv | 3 | 3 (100.0 %) | 3 (100.0 %) |
| rtl/lib/sync_bit.sv | 3 | 3 (100.0 %) | 3 (100.0 %) |
| rtl/link/link_crc.sv | 4 | 4 (100.0 %) | 4 (100.0 %) |
| rtl/link/link_events.sv | 14 | 14 (100.0 %) | 14 (100.0 %) |
| rtl/link/link_phy.sv | 2 | 2 (100.0 %) | 2 (100.0 %) |
| rtl/link/link_port.sv | 22 | 22 (100.0 %) | 22 (100.0 %) |
| rtl/link/link_protocol.sv | 282 | 272 (96.5 %) | 276 (97.9 %) |
| rtl/link/link_rx_fifo.sv | 51 | 51 (100.0 %) | 51 (100.0 %) |
| rtl/link/link_rx_frame.sv | 106 | 94 (88.7 %) | 96 (90.6 %) |
| rtl/link/link_tap.sv | 22 | 22 (100.0 %) | 22 (100.0 %) |
| rtl/link/link_train.sv | 314 | 298 (94.9 %) | 301 (95.9 %) |
| rtl/link/link_tx_frame.sv | 152 | 142 (93.4 %) | 142 (93.4 %) |
| rtl/top/halo_top.sv | 37 | 37 (100.0 %) | 37 (100.0 %) |
| rtl/top/stream_slice.sv | 15 | 15 (100.0 %) | 15 (100.0 %) |
| total | 4,368 | 4,067 (93.1 %) | 4,245 (97.2 %) |

Verilator gives no line points to continuous assignments, instances and
package functions, so store_secded.sv, clock_gen.sv, ctrl_pkg.sv,
halo_pkg.sv, host_rgmii_io.sv and host_word_ram.sv are outside the figure.
No line was excluded (`tb/release/coverage_exclusions.txt` is empty).

The first report counted only Verilator's line points and left out its
branch points, which carry the lines inside each arm of an `if` or `case`.
Counting both changed the figure little:

| Report | RTL lines | Hit by the top level |
|---|---|---|
| line points only (script of 2f12f10) | 2,075 | 1,930 (93.0 %) |
| line and branch points | 4,368 | 4,067 (93.1 %) |

Files under 90 % with the top-level testbench alone, and what the cases do
not reach:

| File | Top level | Lines not reached |
|---|---|---|
| host_mdio.sv | 35.9 % | every MDIO frame: no case starts an MDIO access |
| snapshot_stream.sv | 82.5 % | the end record of a stream cut by a core reset |
| register_block.sv | 85.6 % | writes and reads of watchdog_time, starve_limit, reset_hold, link_enable, phy_control, node_ip and the MDIO registers |
| snapshot_unit.sv | 86.5 % | reads of the status, count, closed and begun registers, refused writes, the abort register |
| link_rx_frame.sv | 88.7 % | the `body_beats` case for every count, which probably became a table in Verilator (not checked) |
| receive_buffer.sv | 89.8 % | protocol errors: a begin with no end before it, a step two ahead |
| link_clock_control.sv | 89.8 % | loss of the reference or PLL lock during the release and start waits |

The per-line list of every file is written to `missed.txt` in the coverage
folder. The unit testbenches (tb_async_fifo, tb_pulse_sync,
tb_receive_buffer, tb_output_port, tb_cbus, tb_snapshot_unit, tb_home_store,
tb_host, tb_registers, tb_supervisor and tb_link with seed 1), rebuilt with
line coverage from their own fragments' sources, all passed. With them every
file but link_clock_control.sv (89.8 %) is at 90 % or more, and MDIO,
the registers and the snapshot status reads are reached. The filter bench
has its own C++ main, which writes no coverage file, so it was left out.
The report with the unit benches took 3 min 22 s, reusing the case results.

## Four-state run

Commands, in the export:

    make four-state
    make four-state-rewritten

`tb/release/four_state_tb.sv` drives the 25 MHz oscillator and reference,
the idle sync pattern on the compute bus, idle RGMII receive, loops every
link back to the node's own opposite port with 3 ns of delay, and pulls up
MDIO. From 2 µs after the last of the seven domain resets ends, for 5 µs, it
fails on any unknown or floating value of every output port, the seven
domain resets, the three PLL locks, link_up, peer_ready and the valid of
every stream between units, with each face's resets and valids, 100
signals in all.

Icarus 13 does not compile the RTL:

    rtl/core/home_store.sv:154: syntax error
    rtl/core/home_store.sv:618: syntax error
    rtl/core/receive_buffer.sv:223: syntax error
    rtl/core/receive_buffer.sv:378: error: Malformed conditional expression.

Behind these, once each was rewritten in a copy, Icarus also rejected:

| File and line | Construct |
|---|---|
| home_store.sv:154, receive_buffer.sv:223, 378 | bit select on a function call (`rec_step(x)[0]`) |
| home_store.sv:618 | initializer on an unpacked array declaration |
| home_store.sv:652, receive_buffer.sv:431, rxbuf_bins.sv:270, host_engine.sv:455, 477 | enum assigned from a conditional of two enum constants ("requires an explicit cast") |
| snapshot_unit.sv:353, 584, 603 | whole unpacked array assignment |
| stage_filter.sv:144 | `break` in a function loop (internal error of Icarus) |
| halo_top.sv:652, 653 | a slice of an unpacked array on a port |

`make four-state` therefore fails. `tb/release/icarus_rewrite.py` writes a
copy with each of these constructs rewritten into an equivalent form, and
on that copy the check passed:

    four_state: resets released at 44450000 ps
    four_state: checking from 46450000 ps
    four_state: PASSED, no unknown output or watched signal for 5000000 ps after reset

The planted fault removes the reset of the LED heartbeat counter in that
copy, and the check failed as it must:

    four_state: FAIL 46450000 ps led_n is X (4 bits)
    four_state: FAILED, 1 unknown values

The target takes about 1 min and is in CI. Since commit 33459bd the
filter's function has no `break`, so its rewrite is skipped, and the target
passed on the checkout at eb16d35 as well (14 of 15 rewrites applied, RTL
without uncommitted changes). Two earlier bad inputs were
tried by hand and were not caught, which shows what the check cannot see.
With the compute bus data pins left floating, nothing watched went unknown,
because the slot aligner never locks on unknown data and an `if` on an
unknown condition takes its else branch in Icarus. With core_rst forced
unknown in the window, only core_rst itself was flagged. An unknown that
stays inside a unit is not seen.

## Netlist smoke test

Commands: yosys as `flow/synth.sh` runs it, on the export of 9beb0f5, with
`write_verilog -noattr` added, then a Verilator build of
`tb/release/netlist_top.sv` and the run of
`tests/cases/release/netlist_smoke.case` (one node looped back, two steps of
40 to 80 atoms, limit 200 µs). `make netlist-smoke` holds the same steps.

| Stage | Figure |
|---|---|
| Synthesis | about 9 min, 46,859 LUT4, 55,831 TRELLIS_FF, 186 DP16KD, 8 PDPW16KD, 30 MULT18X18D |
| Netlist as Verilog | 54 MB |
| Verilation | about 10 min, 4.4 GB |
| C++ compile | 400 MB of C++ in 266 files, 40 min with three jobs at -O0 (106 min of CPU) |
| Run of the case | 43 s |

A first compile at -Os put all files into one unit and was stopped after it
had run for several minutes on the first file, and one file alone took 61 s
at -Os, which is why the target compiles at -O0 file by file.

The case failed:

    FAIL node 0 step 0 (1): incomplete 0000007e001, 0 records, exact, latency 25.6 us [exact]; status 0000007e001 where complete expected; halo 0 duplicates, 120 misses, 0 extras
    FAIL node 0 step 1 (2): no trailer by 200.0 us
    netlist_smoke: 1 passed, 2 failed

Step 0 was closed with every face timed out (trailer bits 13 to 18) when
step 1 began, and step 1 never got a trailer. The output port itself worked
(the device locked to its slots and decoded a trailer). A second case,
`tests/cases/release/netlist_status.case`, asks for ARP and register reads
over the host port of the netlist. The netlist never answered the ARP
request, so neither the host port nor the register reads could tell whether
the links came up.

Both cases pass on the RTL of the same commit 9beb0f5, built with
`make build/testbench/nodes3/Vtb_top TB_JOBS=1` in the export, so the
netlist does not behave as its RTL:

| Case | RTL of 9beb0f5 | Netlist of 9beb0f5 |
|---|---|---|
| netlist_smoke | 3 passed, trailers complete with 120 and 93 records, latency 5.3 and 5.0 µs | 1 passed, 2 failed |
| netlist_status | 10 passed, clock_status 0x3F1F, link_status 0x3F3F | ARP and all five reads unanswered |

### Cause

The host port alone was synthesized the same way (read_slang with
NODE_ID 0 and PHY_RESET_CYCLES 100, synth_ecp5, 23 s) and run on the host
port bench of the torus testbench (`tests/cases/tb/selftest/host_port.case`,
with the parameter override taken out of a copy of `tb_host_port.sv`).
It failed the same way: probes showed the resets ending and one frame
counted as received for each request, and then neither a bus request nor a
transmitted frame. Its received frames go through a 9-bit block RAM that
synthesis inferred as a DP16KD, and the DP16KD of the installed
`cells_sim.v` declares its ports and parameters and nothing else, so its
outputs are never driven. Every inferred block RAM of the image (186
DP16KD) read unknown in the netlist run.

`tb/release/bram_model.py` now writes a DP16KD model for the modes that
synth_ecp5 uses (equal widths on both ports, byte enables on the low address
bits, port A writing and port B reading at 36), read ahead of `cells_sim.v`.
With it the host port netlist passed:

| Host port netlist, host_port case | Result |
|---|---|
| with the DP16KD of `cells_sim.v` | ARP and every request unanswered |
| with the written DP16KD model | 30 passed, 0 failed |

`make bram-model-check` (23 s, in CI) synthesizes a 36, an 18, a 9 and a
4 bit memory, each onto one DP16KD, and compares the netlist with the RTL
for 19,995 cycles of random traffic over 64 words:

    bram_check: PASSED, 19995 cycles of four block RAM widths

With the empty DP16KD of `cells_sim.v` read first instead, it failed as it
must:

    bram_check: FAIL cycle 25 rtl 7d396754a 00000 14a 0 netlist 000000000 00000 000 0
    bram_check: FAILED, 19916 mismatching cycles

Byte enables narrower than a word, an output register and a read on the
writing port are not exercised by it. In Icarus the same comparison shows
377 cycles in which the RTL memory reads unknown from a word never written
while the model reads zero, so the check runs in Verilator only.

The whole netlist was not built again with the model, which takes about
50 minutes, so the smoke test of the image stays failed until that run.

The synthesis log has no warning other than 78 "asynchronous load value
missing" from read_slang, all for temporaries of an `always_ff` in
link_train.sv:271 and link_protocol.sv:423, which hold no state.

## Not run or unchecked

- The smoke test of the whole netlist with the DP16KD model, and the
  netlist on any other case.
- Toggle, branch-arm and expression coverage. Only lines were counted.

## Four-state run on the RTL as written

The constructs that Icarus 13 refused were rewritten in their own files
(receive buffer, bins and snapshot unit at 00ad933, 2c6956b, 002c899, the
home store at 3ee3341 and the host engine at the next commit), each in a
form with the same logic. `make four-state` now compiles the RTL as written
and is in CI, and the rewriting copy and its script were dropped. At
9cca59b, 33 s:

    four_state: resets released at 44450000 ps
    four_state: checking from 46450000 ps
    four_state: PASSED, no unknown output or watched signal for 5000000 ps after reset
    four_state: FAIL 46450000 ps led_n is X (4 bits)
    four_state: FAILED, 1 unknown values
    four-state: passed, and the planted fault was caught

The second pair of lines is the planted copy whose LED heartbeat loses its
reset, which must fail on led_n.
