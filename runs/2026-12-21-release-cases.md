# Release cases: PHY management, aimed register reads, node straps

Commits on the branch of this work, from 757cae8 (aimed register reads) and
87c1d1f (PHY management model and case). The RTL is that of 40eb9f5, the
RTL of the final place and route, except where the node strap section says
otherwise. The machine had a load average of 28 to 46 on 15 cores during
every run below, so wall times are about three times those of a quiet
machine.

## PHY management from the top level

The top-level testbench drove neither `phy_reset_n` nor MDIO, so
`host_mdio` was reached only by the host port's unit testbench. A PHY
management model (`tb/top/phy_management.sv`) now sits on every node's MDC,
MDIO and reset pins: a clause 22 slave at PHY address 1 with a pull-up,
which drives its bits 300 ns after MDC rises and answers nothing while the
reset pin is low. The harness compares every frame with the
`mdio_command` writes that succeeded, checks the power-on hold in ctrl
cycles and the MDC period, halves, setup and hold, and checks the reset
pin's level at the replies that ask for it (`doc/verification.rst`, PHY
management model).

The case `phy_management` (1 × 1 × 1) runs one step, removes the torus
reference to stop the link clocks, and simulates 10.7 ms, so that the
10 ms power-on hold ends inside it. Command
`build/testbench/nodes3/Vtb_top --case tests/cases/tb/ci/phy_management.case`
on the build of 87c1d1f's sources: 37 checks passed and one failed, in
11 min 52 s of wall time (8 min 35 s of CPU).

    node 0: phy_reset_n high, 500002 ctrl cycles after the ctrl reset
    PASS host 0: reply tag 9: status 1, 0 words, 2.8 us
    PASS node 0: MDIO frame write PHY 1 register 4 data 0de1, answered by the PHY, as commanded
    PASS node 0: MDIO frame read PHY 1 register 4 data 0de1, answered by the PHY, as commanded
    PASS host 0: reply tag 14: status 0, 1 words, 2.8 us, data 00000de1
    PASS node 0: MDIO frame read PHY 7 register 2 data ffff, not answered, as commanded
    node 0: phy_reset_n low, 523565 ctrl cycles after the ctrl reset
    PASS node 0: MDIO frame read PHY 1 register 4 data 01e1, answered by the PHY, as commanded
    PASS node 0: power-on hold of 500002 ctrl cycles, phy_reset_n rose at 10000.745 us

| Check | Result |
|---|---|
| power-on hold | 500,002 ctrl cycles, pin rose at 10,000.7 µs |
| pin during the hold, with phy_control written 1 and then 0 | low |
| MDIO read during the hold | 0xFFFF, the PHY in reset does not answer |
| write of register 4, then read back | 0x0DE1 |
| read of read-only register 2 | 0x4248 |
| mdio_command while a transaction runs (twice) | status 1, no frame |
| mdio_status right after a command | bit 31 set |
| read of absent PHY 7 | 0xFFFF |
| phy_control 1, then 0 | pin low, then high, register 4 back at 0x01E1 |
| MDC period, low half, setup, hold | 480.0, 240.0, 240.0 and 240.0 ns |
| MDC high half | 220.0 to 240.0 ns, failed |

The failed check is a real difference between the design and the host
port section, which gives every bit of a frame a low and a high half of
240 ns. MDC is high for 220 ns in the last bit of a frame, one ctrl cycle
short, because MDC falls with busy one cycle before the bit would end. It
is still above the 160 ns minimum of clause 22, and a PHY samples the last
bit on its rising edge, so no frame is harmed. The case is listed in
`tests/cases/tb/expected_failures.txt` with that reason. Either the RTL or
the host port section should change, and neither was changed here.

The case is the longest of the CI list by far, so `mk/tb.mk` starts it
first and allows every case 1,800 s.

### Planted inputs of the new checks

Each check of the PHY management model and harness was run once with a bad
input planted in what it sees (`plant_phy`), on the coverage build of
87c1d1f's testbench, one run at a time:
`tb/top/run_planted.py --only phy_management --jobs 1`. The two plants that
need the end of the power-on hold ran the whole case (about 17 min each),
the others stop at 400 µs. All nine were caught by their own check.

| Plant | First failing check |
|---|---|
| hold | `FAIL node 0: power-on hold of 501002 ctrl cycles, ... expected 500000 to 500003` |
| contention | `FAIL node 0: MDIO: turnaround bit 2 of a read is not the PHY's 0`, then `data bit 15 reads 0 while the PHY drives 1` |
| frame | `FAIL node 0: MDIO frame read PHY 1 register 2 data ffff, not answered, commanded read PHY 1 register 3 data 0000` |
| timing | `FAIL node 0: MDC over 64 rising edges: period 480.0 to 481.0 ns, ...; period not 480 ns` |
| level | `FAIL host 0: reply tag 1: ... phy_reset_n high; phy_reset_n should be low` |
| preamble | `FAIL node 0: MDIO: a frame starts after 9 preamble ones, clause 22 needs 32` |
| start | `FAIL node 0: MDIO: start field 00, expected 01` |
| opcode | `FAIL node 0: MDIO: opcode 00` |
| turnaround | `FAIL node 0: MDIO: MDIO low in the first turnaround bit of a read, the master still drives it` |

The check of every bit's high half needed no plant, because it fails on
the design. The ARP check now fails an ARP reply to a request that must go
unanswered, which it passed before. On the build of d5e5702, a one-line case
that asks node 0 for its own address with `silent=1` failed as it must:

    FAIL host 0: ARP reply 10.66.0.10 is at 02:42:48:41:00:00, to a request that must get no reply

On the same build a two-node case sent node 0 an ARP request for node 1's
address, a read to node 0's MAC with node 1's IPv4 address and a read to
node 1's MAC and address (`ip_of`, `mac_of`). None was answered, and
host_frames_received counted 4, the ARP requests, the first read and the
read of the counter itself, so the frame to the other MAC was not counted.

## Line coverage

`make coverage RELEASE_JOBS=3 COVERAGE_OPTIONS="--timeout 3600"`, started
on the tree of 87c1d1f (RTL of 40eb9f5), about an hour in all. Every CI case
ran with coverage, and all passed except phy_management's listed check
(1,030 s with coverage). The same case files were then judged without
phy_management from the same coverage files
(`tb/release/coverage_run.py --reuse`), which gives the figure before the
case on the same RTL:

| File | Lines | Top level, without phy_management | Top level, all CI cases | With unit benches |
|---|---|---|---|---|
| host_mdio.sv | 39 | 14 (35.9 %) | 39 (100.0 %) | 100.0 % |
| register_block.sv | 132 | 113 (85.6 %) | 125 (94.7 %) | 100.0 % |
| host_port.sv | 10 | 9 (90.0 %) | 10 (100.0 %) | 100.0 % |
| all RTL | 4,543 | 4,237 (93.3 %) | 4,275 (94.1 %) | 4,419 (97.3 %) |

    coverage: the top-level testbench reaches 94.1% of RTL lines, target 90% met

Six files get no line points from Verilator and are outside the figure
(the two packages, `store_secded.sv`, `clock_gen.sv`, `host_rgmii_io.sv`
and `host_word_ram.sv`), as before. The figure is for the RTL before the
node straps and the closure changes that reached the main line during this
work, and it was not run again after them.

## Register reads aimed at the counter scanner

The register testbench caught the `scanner-race` plant of `make ctrl-fault`
(a host counter read that does not wait for the scanner) only by chance:
its 400 reads of one counting counter met the scanner 5 or 6 times. A
directed step now holds every statistics input high, so every counter
counts every cycle, and aims 64 reads at the scanner. Each read names the
counter that the scanner takes in the core cycle in which the read reaches
the core registers, predicted from the scanner's position and the bridge
crossing time of the read before. A monitor counts the reads whose first
chance to issue falls in the cycle after the scanner took the same counter,
and each read must lie between the model's values before and after it. A
read that does not wait there misses a whole scan of about 150 events.

This fault is not a row of the planted-fault table
(`tests/cases/mutants/table.tsv`), which `scripts/mutants.py` draws from
its operator list, and none of those operators removes the wait. It is a
plant of `tb/unit/ctrl/plant_faults.sh`, which now expects the directed
check to fail. Icarus runs of the testbench at 757cae8 with other core
clock half periods (`+core_half_ps`), on the design and on the plant:

| Core half period (ps) | Design: aimed reads that met the scanner | Plant: aimed reads outside the model | Plant: the 400 reads |
|---|---|---|---|
| 4,960 | 61 of 64, pass | 64 of 64 | 5 did not rise |
| 4,975 | 61 of 64, pass | 59 of 64 | 5 did not rise |
| 4,985 | 63 of 64, pass | 63 of 64 | 5 did not rise |
| 4,993 (default) | 64 of 64, pass | 64 of 64 | 5 did not rise |
| 4,999 | 63 of 64, pass | 63 of 64 | 5 did not rise |
| 5,003 | 64 of 64, pass | 63 of 64 | 5 did not rise |
| 5,010 | 63 of 64, pass | 64 of 64 | 5 did not rise |
| 5,025 | 60 of 64, pass | 64 of 64 | 5 did not rise |

On the plant, every aimed read that met the scanner was wrong and no other
was. The design passes all 67 checks in Verilator and Icarus
(`make ctrl-test`), `make ctrl-fault` caught all 12 plants (2 min), and
`scripts/mutants.py run --ids 12,13 --jobs 1` caught both register rows of
the table with the new testbench (79 s and 73 s). That command still
reports FAILED, because a run of two rows cannot meet the rule of at least
three caught rows with one in the constraints.

    tb_registers: ok   64 reads aimed at the scanner meet it (64 did)
    plant: scanner-race:   tb_registers: FAIL every aimed read lies between the model's values before and after it (64 did not) at 207180000 ps

## Node number straps

After the straps reached the main line (merged here as e96a5a8), each
testbench node takes its straps from the case through `tb_node_strap`, the
node's own number unless a `node_number` line gives another, and the host
model addresses each node by the MAC and IPv4 address that follow from that
number. `node_straps` (2 × 1 × 1) straps node 0 as node 1,234 and node 1 as
node 2,047 in one build. Command `tb/top/run_cases.py --jobs 4 ...
node_straps.case host_registers.case loop_1x1x1.case` on the three-node
build of 9c88f27's sources: all three passed, node_straps with 28 checks in
49 s.

    PASS host 1: ARP reply 10.66.8.255 is at 02:42:48:41:07:ff
    PASS host 0: ARP reply 10.66.5.210 is at 02:42:48:41:04:d2
    PASS host 0: reply tag 4: status 0, 1 words, 2.8 us, data 484104d2
    PASS host 1: reply tag 5: status 0, 1 words, 2.8 us, data 0a4208ff
    PASS host 0: no reply to tag 8 within 20 us, as required: host node=0 step=0 at=20 read address=identity mac_of=1 ip_of=1 silent=1

| Node | Strapped as | node_number | node_mac_low | node_ip | Requests to the other's addresses |
|---|---|---|---|---|---|
| 0 | 1,234 | 0x4D2 | 0x484104D2 | 0x0A4205D2 | none of three answered |
| 1 | 2,047 | 0x7FF | 0x484107FF | 0x0A4208FF | none of three answered |

Both nodes counted 8 frames received, so the frame to the other node's MAC
was not counted. With node 1 strapped as 2,046 instead (one line added to a
copy of the case) the case failed its three register reads of node 1, for
example

    FAIL host 1: reply tag 2: status 0, 1 words, 2.8 us, data 000007fe; word 0 at 00fc is 000007fe, expected 000007ff

while ARP still passed, because the host model then asks for the address
of 2,046. The expected register words of the case are written out by hand
for that reason.

On the merged tree `make ctrl-test` passed with 77 checks in Verilator and
Icarus, the aimed reads again meeting the scanner 64 times of 64. On the same
three-node build phy_management gave the result it gave before the merge,
37 checks passed and the listed MDC high half failed, in 8 min 20 s of wall
time:

    PASS node 0: power-on hold of 500002 ctrl cycles, phy_reset_n rose at 10000.745 us
    FAIL node 0: MDC high for 220.0 to 240.0 ns of each bit, the shortest in frame bit 63, expected 240 ns

## Not run or not checked

- `make tb-test` as a whole was not run on the branch. All 30 CI cases
  passed in the coverage run of 87c1d1f's testbench on the RTL before the
  merge, and after the merge only node_straps, host_registers, loop_1x1x1
  and phy_management (see above) were run.
- The coverage figure is for the RTL before the merge of the straps and
  the closure changes, and was not measured again.
- `make tb-planted` was run for phy_management only (`--only`), and the
  other planted inputs were not run again.
- The RGMII side of the host's PHY model passes frames while the PHY is
  held in reset. The management model answers at PHY address 1 only, with
  six registers and clause 22 frames, and the PHY's internal delay setting
  through MDIO is not modelled.
- The pin's level at the start is checked in a two-state simulation, where
  an unknown cannot be seen. The four-state run covers the top level's
  outputs after reset.
- The power-on hold is counted from `ctrl_rst` and `ctrl_clk` inside
  `halo_top`, which the testbench reads by name.
- The aimed register reads use internal names of `core_registers`
  (`scan_phase`, `host_wait`, `op1_*`, `request_valid`), so renaming them
  breaks the register testbench's build.
