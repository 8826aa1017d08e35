# rgmii_tx and rgmii_rx closure on the whole device

The final whole-device run at 40eb9f5 missed rgmii_tx on seed 1 (110.96
MHz) and rgmii_rx on seed 3 (104.64 MHz). This record gives the causes as
read from the routed netlists of that run, the fixes at commits 5bc9b62 to
9a3b0d3, the check that keeps them (70b59b8), and the runs that checked
them.

## rgmii_tx, seed 1: a flop on its own reset

The limiting path of seed 1 in `report.json`:

```
clk-to-q  0.40  u_snapshot.stream.hold_valid_TRELLIS_FF_Q                 (22,65)
routing   3.77  net u_snapshot.stream.hold_valid                          -> (55,17)
logic     0.18  u_snapshot.stream.move_LUT4_Z
routing   0.17  net u_snapshot.stream.move
logic     0.18  u_snapshot.stream.hold_valid_TRELLIS_FF_Q_LSR_LUT4_Z
routing   4.03  net u_snapshot.stream.hold_valid_TRELLIS_FF_Q_LSR         -> (22,65)
setup     0.29
```

Synthesis had turned the clear of `hold_valid` (`move`, which contains
`hold_valid` itself) into the flop's LSR, ORed with `tx_rst`, and its set
condition into a CE of its own. A slice's two flops share their clock, LSR
and CE, so a flop with an LSR and a CE that no other flop has needs a slice
whose flops are both free. The routed netlist shows where it went: alone in
`X22/Y65/SLICEB`, beside a carry chain of face 4's filter, while its 113
loads (the CE of the 108 `hold_record` flops, the buffer's `mem_ready` and
the output logic) were between rows 12 and 25, except the LUT of its own CE
at (50,38). The same pattern placed
other lone flops far away on seed 1: `u_host.u_mac_tx.datagram_done` at
(38,90) and `u_host.u_snapshot.outcome` bit 1 at (69,84), each with an LSR
decoded from the state, 90 and 102 tiles from the median of their loads.

A scan of the routed netlist of seed 1 for flops whose LSR is driven by a
LUT fed from other flops (not resets) found these on rgmii_tx:

| Unit | Flops | LSR decoded from |
|---|---|---|
| snapshot stream | `hold_valid` | its own output, `snap_valid`, `snap_ready` |
| snapshot stream | 76 bits of `snap_record` | `abort_ready`, `snap_valid`, `snap_ready` (the constant fields of the aborted end) |
| snapshot stream | `out_end` | `hold_valid`, `abort_ready`, `stream_open` and others |
| packer | 48 bits of `sent_total`, `sent_sequence` | `end_sent`, `datagram_done` |
| packer | 12 bits of `record_shift` | the state |
| packer | `outcome`, `buffer_enable` | `open`, `resume`, the state |
| transmit MAC | `read_byte` (8), `read_entry`, `read_memory` | the state and phase |
| transmit MAC | `out_byte` (8) | `fcs_entry` |
| transmit MAC | `finish`, `datagram_done` | the phase, `finish` |

On rgmii_rx it found 48 flops of the receive MAC's frame checks (`crc`,
`count` and the flags) with an LSR decoded from the state, and
`preamble_run`, whose LSR was decoded from `rx_byte`.

Fix: each of these flops is written with `tx_rst` or the MAC's reset as its
only reset, and the clear is part of its next-state logic or a mask
(`value & {N{keep}}`, `value | {N{set}}`), which synthesis does not turn
into an LSR. The stream's valid flags are next-state expressions, and its
aborted end record is selected with masks. The packer's buffer address
(seven more flops, found by the check below) followed at 9a3b0d3.

`make host-lsr` keeps this. It synthesizes `host_port` and
`snapshot_stream` alone with `synth_ecp5` and runs
`tb/unit/host/lsr_check.py`, which fails on any flop of the rgmii clocks
whose LSR is reached, through logic or directly, from a flop that is not a
reset synchronizer stage (an `async_reg` flop with an asynchronous set). It
fails as well on a missing netlist, a missing clock port or a clock with no
flops. On the RTL of 021408e it failed as it should:

```
lsr_check: 1734 flops on rgmii_rx_clk, rgmii_tx_clk
lsr_check: rgmii_tx_clk: LSR u_mac_tx.datagram_done_TRELLIS_FF_Q_LSR of 1 flops
  (u_mac_tx.datagram_done_TRELLIS_FF_Q) is decoded from 1 flops (u_mac_tx.finish_TRELLIS_FF_Q_4)
...
lsr_check: FAILED, 140 flops have a decoded LSR
```

and on the stream of 021408e alone with 78 flops (`hold_valid`, `out_end`
and 76 bits of `snap_record`). At 70b59b8 both pass (1,735 flops on the
port's rgmii clocks, 439 on the stream's). The port's ctrl flops are not
checked: 18 of them still have a decoded LSR (the protocol engine's state,
whose LSR includes its own output, its statistics flags, the MDIO master
and the counter crossings' output pulses). ctrl runs at 50 MHz with about
twice that on the whole device, and they were left as they are.

The masks cost LUTs where the LSR was free: the host port went from 2,894
to 3,053 LUT4 (3,093 to 3,094 flip-flops) and the snapshot stream from 159
to 226 LUT4, synthesized alone at 021408e and at 1b17244 (de777ac for the
stream).

The stream's `buffer_ready`, which fed the buffer's read logic through
`core_down`, is now a flop loaded from the next hold and close flags. It
can be high in the cycle in which `core_down` rises, and it takes nothing
then, because the same core reset clears the buffer's output flags
asynchronously.

## rgmii_rx, seed 3: a displaced byte flop

The limiting path of seed 3:

```
clk-to-q  0.40  u_host.u_mac_rx.rx_byte_TRELLIS_FF_Q_3                    (42,91)
routing   6.11  net u_host.fifo_data[3]                                   -> (100,12)
logic     0.18  u_host.u_rx_fifo...chain_TRELLIS_FF_DI_Q_LUT4_Z_1_C_LUT4_Z
...       (four more LUTs of the preamble and state logic, 2.2 ns)
setup     0.00  u_host.u_mac_rx.state_TRELLIS_FF_Q_2                      (100,9)
```

The routed netlist rules out each pull that could have put `rx_byte[3]`
at (42,91):

| Candidate | What the netlist shows |
|---|---|
| a consumer far away | its six loads are at x 100 to 105, y 7 to 15 (CRC, address compare, FIFO data, preamble compare) |
| its driver | the IDDRX1F of `rgmii_rxd[3]` at (60,0), through the flop's M input |
| a fan-out | six loads, where the other seven bits have five to ten and sat at (61,8) and (72,4) |
| a control set | no LSR and no CE, shared with 34 other rgmii_rx flops |
| packing with its neighbours | its slice holds only LUTs of face 4's link training |

Nothing in the netlist ties the flop to the bottom of the die, and the
region between its driver and its loads (x 60 to 105, y 1 to 20) had 672
slices with both flops free. The flop was displaced by placement, not
pulled: the static placer starts every cell near the centre of the die and
legalises each one by a random search around its solved position, and a
flop with one input and six loads has little to hold it. The netlist cannot
show that step directly. What it does show is why the stretch was long:
the frame FIFO's block RAM was placed freely at (105,22), 40 columns from
the receive pins, so the MAC sat at x 96 to 111 and the byte register had
to span the distance from the input registers at x 60 to 65.

Fix: the floorplan now fixes the ten block RAMs of the host port and the
snapshot buffer on row 22 below the RGMII pins (x 42 to 62, frame FIFO at
62, `doc/floorplan.rst`), so that the receive MAC, the transmit MAC, the
packer and the stream's read side gather between their pins and their
RAMs. The preamble count no longer takes an LSR from `rx_byte`, so no
LSR net depends on the byte register.

## Unit checks

| Check | Result |
|---|---|
| `make host-test` at 1b17244 and 9a3b0d3 | PASS, snapshot rate 8.301 M records/s as before |
| `make host-planted` at 70b59b8 | every one of the 29 planted inputs caught by its check |
| `scripts/mutants.py run --ids 10,11,14` (the rows in these files) on the RTL of de777ac | all three caught; the run ends FAILED only because the subset has no constraints row |
| snapshot unit benches (`tb_snapshot_unit`, `tb_snapshot_home`, `tb_snapshot_receive`) at de777ac | PASS |
| top-level cases with the host model, 3 jobs (`tb/top/run_cases.py` on `host_registers`, `reset_rgmii`, `reset_rgmii_rx`, `reset_rgmii_tx`, `snapshot_halo`, `snapshot_reopen`, `core_reset_host`, `reference_loss`) on the RTL of 9a3b0d3 | 8 of 8 passed (169 checks) |
| `make tb-host-port` (the host model against `host_port` alone) on the RTL of 9a3b0d3 | 2 of 2 passed (44 checks) |
| `make ooc-host`, seeds 1 / 2 / 3, on the RTL of de777ac | rgmii_rx 206.23 / 192.53 / 204.33, rgmii_tx 208.33 / 199.16 / 194.86, ctrl 124.42 / 125.39 / 119.76 MHz, every target met |
| `make ooc-host`, seeds 1 / 2 / 3, at 9a3b0d3 | rgmii_rx 221.29 / 229.10 / 225.17, rgmii_tx 205.59 / 206.19 / 209.73, ctrl 120.06 / 117.12 / 117.03 MHz, every target met, 4,012 TRELLIS_COMB, 3,094 TRELLIS_FF, 4 DP16KD |
| snapshot unit out of context (`scripts/ooc.sh` as in `make ooc-snapshot`), seeds 1 / 2 / 3, at de777ac | core 138.95 / 146.16 / 136.43, rgmii_tx 179.31 / 182.18 / 173.61 MHz, every target met |

The host port out of context at 1132bda gave rgmii_rx 216.50 / 219.59 /
196.70 and rgmii_tx 198.18 / 208.33 / 196.89 MHz, and the snapshot unit at
f55b52b gave rgmii_tx 175.0 / 182.6 / 178.0 MHz. Between 5bc9b62 and
de777ac, `make ooc-snapshot` on seed 2 gave rgmii_tx 164.23 MHz, a miss,
from `core_down` through `buffer_ready` into the buffer's read address.
Registering `buffer_ready` (de777ac) removed that path. On seed 3
`make ooc-snapshot` stops at the home store, which gave 132.66 MHz against
133 MHz before the snapshot unit runs. The home store is not changed here,
so the snapshot unit was run on its own with the target's command.

## Not run

No whole-device run of these commits had finished when this record was
first written, so their effect on the whole device is not shown here. Of
the top-level testbench only the eight cases above ran, not the other 21
CI cases. The ctrl flops of the host
port with a decoded LSR (18) were neither changed nor checked.
