# Node number straps

Commits: 9e4a3bf (straps, register, MAC copies, pin plan), 7b5404f (capture
waits for the strap synchronizer), 477cbab (testbench wiring), 1f1257b
(supervisor bench). Tools: Verilator 5.046, Icarus, yosys with read_slang,
nextpnr-ecp5 0.11.

Every node now runs one image. The board fits a resistor to ground on each
node_strap pin whose node number bit is 1, ctrl captures the eleven straps
once after configuration into `node_number` (0x00FC), and `node_mac_low` and
the reset `node_ip` follow from it. The host port copies node_number into
its rgmii_rx and rgmii_tx domains only while each is in reset, and the
register block holds both in reset until the capture, so the copies are
settled before either MAC runs. The crossing is number 32 of the clock and
reset plan, with the 8 ns bound that the check already applies from ctrl
into both RGMII domains.

## Pins

`make pins` and `make pins-pnr` passed at 9e4a3bf. The straps take plain
pins of the lower DQS group of banks 7 (F5, F4, H6, J6, K6, H4) and 2 (F22,
F23, H21, J21, K21), clear of the PLL input's group and of the VREF and PCLK
pins, each LVCMOS25 with PULLMODE=UP.

    pinplan: 149 port bits placed, every check passed
    pins: tests/cases/pins/strap_near_pll.lpf refused (node_strap[0]: ball F2 shares DQS group)
    pins: tests/cases/pins/strap_no_pullup.lpf refused (node_strap[7]: needs IO_TYPE=LVCMOS25 with PULLMODE=UP)
    clock site: EHXPLLL clocks.pll_core X1/Y4/EHXPLL_UL
    pins-pnr: passed

The six older bad plans were given the strap lines, so each still fails for
its own reason only.

## Every node captured 0

The first `make tb-test TB_JOBS=3`, on 9e4a3bf with the testbench wiring of
477cbab, passed 23 of 29 cases. The six that failed (home_ecc_data,
home_faults, host_registers, reference_loss, snapshot_halo, width_change)
all wait for a reply from node 1 or 2:

    [   272.020 us] FAIL host 1: no reply to tag 1 within 150 us: host node=1 step=0 at=2 arp

The cause was the first ctrl cycle. `reset_sync` has no power-up value, and
in simulation its asynchronous set acts on an edge of its input, so
Verilator, which starts every variable at 0, starts it released and sets it
only at the first clock edge. The capture ran in that first cycle, before
the strap synchronizer had been clocked, and every node took node number 0.
Node 0's addresses were right by chance. A first guess, that the reset tap's
force of `reset_hold` undid the RGMII hold, was tried in a second run and
changed nothing (the same cases failed before the run was stopped), so the
tap was left as it was. The register block now counts two ctrl cycles after
configuration before it captures (7b5404f), and `tb_registers` gives node
2,047 a reset that starts released for one cycle, which the planted fault
`capture-too-early` shows:

    plant: capture-too-early:   tb_registers: FAIL node_number reads 0 and 2,047 on the other blocks at 880000 ps
    plant: capture-too-early caught

After the fix the torus testbench was built once and run on the six failed
cases and then on the other 23 (`tb/top/run_cases.py --jobs 3`, the command
of `make tb-test` split in two), and all 29 passed.

| Run | Cases passed | Failed |
|---|---|---|
| before the fix | 23 of 29 | the six cases above, all on host accesses to node 1 or 2 |
| after the fix (7b5404f, 477cbab) | 29 of 29 | none |

    PASS  host_registers (59 passed, 0 failed, 97 s)
    PASS  reset_ctrl (23 passed, 0 failed, 103 s)
    23 passed, 0 failed

## Unit tests

`make ctrl-test` passes in Verilator and Icarus with 77 checks, among them
nodes 0, 1,234 and 2,047:

    tb_registers: ok   node_mac_low 484104d2 for node 1,234
    tb_registers: ok   node_mac_low 48410000 for node 0, 484107ff for node 2,047
    tb_registers: ok   node_ip of node 0 resets to 10.66.1.0
    tb_registers: ok   node_ip of node 2,047 resets to 10.66.8.255
    tb_registers: ok   node_number reads 1234, straps changed after the capture
    tb_registers: ok   the RGMII domains are not held by a reset of ctrl alone

`make host-test` passes with the node at 1,234, a frame to 02:42:48:41:00:D2
(which differs only in the byte of node_number[10:8]) ignored, and a change
to 2,047 that keeps the old MAC until both MAC domains are reset and answers
ARP and requests on the new one after:

    tb_host: node number change to 2,047 checked
    tb_host: PASS

Four planted faults in the register block (straps followed after the
capture, no RGMII hold, node_mac_low without bits 10:8, capture without the
wait) and the planted input `node_number` of the host bench (the MAC domains
not reset after the change) were each caught:

    tb_host: FAIL node_number: ARP reply for node 2,047 gives 0242484104d2 at 0a4208ff

## Other checks

At 477cbab, `make four-state` passed with the node strapped as 1,234 and the
new check that ctrl and both RGMII copies hold 1,234 after reset, and its
planted fault was caught. `make tb-host-port` (2 of 2 cases), `make tb-
selftest` (2 of 2, 3 planted host faults and the planted flip caught), `make
host-planted` (30 of 30 planted inputs caught) and `make lint` passed. `make
ctrl-fault` caught all 16 register and supervisor faults. At 1f1257b `make
supervisor` first failed in Icarus on its power-up check that both RGMII
domains are out of reset when core is, which the capture hold now delays by
a ctrl cycle. The check now waits for them, and the target passes in
Verilator and Icarus with its planted fault caught. `scripts/mutants.py run
--ids 3,10,11,12,13` caught every row that plants in a file of this change
or is checked by a bench of it (3 in the constraints, 10 and 11 in the host
port, 12 and 13 in the register tests). No row's line is gone.

`make ooc-host` at 477cbab met every target on seeds 1 to 3 (MHz). The
earlier figures are those of 1132bda in the README, which also differs from
this commit in other host port changes, so the difference is not this
change's alone. The receive MAC now compares its address bytes against a
register copy rather than a constant.

| Clock (target) | 1132bda, seeds 1 / 2 / 3 | 477cbab, seeds 1 / 2 / 3 |
|---|---|---|
| rgmii_tx (167) | 198.2 / 208.3 / 196.9 | 198.85 / 207.00 / 204.79 |
| rgmii_rx (167) | 216.5 / 219.6 / 196.7 | 201.05 / 208.68 / 208.38 |
| ctrl (67) | 122.4 / 122.9 / 124.6 | 122.35 / 127.24 / 127.75 |

The host port uses 3,892 LUT4 and 3,115 FF out of context.

`make ooc-ctrl` at 477cbab met every target on seeds 1 to 3. The register
block and bridge reach 142.45 / 147.99 / 154.54 MHz on ctrl (target 67, the
README gives 164.1 / 158.3 / 153.4 for the earlier block) and 281.77 /
276.01 / 250.25 MHz on core (target 133), with 1,641 LUT4 and 1,257 FF. The
core registers are unchanged at 146.91 / 146.58 / 146.41 MHz.

## Whole image, seed 1

A run of `make full FLOW_OTHER_SEEDS=` on 9e4a3bf (seed 1 only, before the
capture wait, which adds two flops) synthesized in 15 min 21 s and was then
stopped by a SIGTERM from outside this work after 75 min of place and route.
The same netlist was routed again with `flow/pnr.sh route` (2,879 s), and
`scripts/crossing_check.py` and `flow/check_reports.py` were run on it by
hand. The crossing check passed on all 18 domain pairs. The node number
copies are the worst ctrl to rgmii_rx endpoints, 11 of them within 2.97 ns
against 8 ns, and the 11 rgmii_tx copies are within 2.06 ns. The capture
hold reaches the RGMII reset synchronizers and is taken as a reset assertion:

    crossing_check: ok ctrl -> rgmii_rx 23 endpoints, worst 2.97 ns within 8.00 ns, at u_host.rx_node_number_TRELLIS_FF_Q_5.M
    crossing_check: ok ctrl -> rgmii_tx 2 reset assertions into synchronizers, worst 2.07 ns at u_supervisor.rgmii_tx_reset.chain_TRELLIS_FF_Q.LSR, no bound
    crossing_check: passed, 18 domain pairs with data crossings

The seed missed core and sclk_r, with hold clean:

    check: summary core 77.00 ctrl 101.78 rgmii_tx 136.44 rgmii_rx 189.72 cd_rx 173.13 sclk_l 167.56 sclk_r 145.52 eclk_l none eclk_r none torus_ref_l 737.46 torus_ref_r 503.52, hold clean, FAILED
      core          12.99  10.61  g_face[1].u_buffer.bank_opened_TRELLIS_FF_Q  ->  g_face[1].u_buffer.binning.pending_TRELLIS_FF_Q

| Clock (target) | 40eb9f5 seed 1, README | 9e4a3bf seed 1 |
|---|---|---|
| core (100) | 97.82 | 77.00 |
| sclk_l (150) | 168.35 | 167.56 |
| sclk_r (150) | 154.30 | 145.52 |
| rgmii_tx (125) | 110.96 | 136.44 |
| rgmii_rx (125) | 168.44 | 189.72 |
| cd_rx (100) | 169.29 | 173.13 |
| ctrl (50) | 100.35 | 101.78 |

The core path is the receive buffer's bins path that already limits core in
the README, and no core logic changed, so the loss is placement of a
different netlist on the same seed. Only one seed was run, so this says
nothing about the committed seed and one other meeting every clock.

## What was not run or not checked

- The crossing check reads bounds only. It cannot see that each RGMII copy
  loads only while its domain is in reset, and that rule rests on the
  argument in the clock and reset plan and on the unit and four-state tests.
- The power-up value of `node_captured` and `strap_age` comes from the
  configuration loading each flop's REGSET value (yosys maps the `initial`
  zero to REGSET=RESET with GSR disabled), as the synchronizer chains already
  assume. No board was run.
- `make netlist-smoke`, `make coverage`, `make tb-full`, seeds 2 to 4 of
  `make full`, the whole-image route of 7b5404f and the rest of `make test`
  were not run.
- No new top-level strap case was written. The torus cases strap each node
  to its own number, so nodes 0 to 2 are covered at the top level, and node
  numbers with bits 10:8 set only in the unit benches.
