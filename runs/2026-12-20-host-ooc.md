# Out-of-context timing of the host port

Command `make ooc-host`: `scripts/ooc.sh --clock rgmii_rx_clk=167 --clock
rgmii_tx_clk=167 --clock ctrl_clk=67 host_port build/host-s2/ooc/seedN 167 N
...` for seeds 1 to 3 side by side. The targets are a third above each
clock: 167 MHz for both RGMII clocks (125 MHz) and 67 MHz for ctrl (50 MHz).
nextpnr cannot place IDDRX1F and ODDRX1F out of context, so `host_rgmii_io`
is replaced by `tb/unit/host/host_rgmii_io_fabric.sv`, which takes each
receive edge in a fabric flop and folds both transmit halves into one flop.
Paths through the DDR cells themselves and the unit's ports are not timed.

## Result, commit f6f9a35

| Seed | rgmii_rx (167) | rgmii_tx (167) | ctrl (67) | Worst rgmii_tx path | Logic / routing |
|---|---|---|---|---|---|
| 1 | 221.98 MHz | 195.85 MHz | 122.14 MHz | prepare step into the header shift register load | 1.12 / 3.99 ns |
| 2 | 204.08 MHz | 187.65 MHz | 121.46 MHz | snapshot datagram length into the buffer write register | 1.60 / 3.73 ns |
| 3 | 214.64 MHz | 189.07 MHz | 125.69 MHz | payload length into the phase counter | 1.48 / 3.81 ns |

Every clock meets its target on every seed, and `ooc.sh` returned 0 on
all three. Utilization is the same on every seed: 3,653 TRELLIS_COMB
(carry cells included), 2,960 TRELLIS_FF, 3 DP16KD (the receive frame FIFO
inferred, the reply memory and the snapshot buffer as PDPW16KD with the
output register on), no LUTRAM, no multiplier.

The worst rgmii_rx paths run from the frame checks (`had_error`,
`to_broadcast`) into the FIFO's speculative pointer, 4.5 to 4.9 ns. The
worst ctrl paths are the frame FIFO's block RAM output (4.26 ns clock to
output, no output register) into the engine's byte count, 8.0 to 8.2 ns of
the 14.9 ns period.

## Before and after

| Run | Tree | rgmii_rx seeds 1 / 2 / 3 | rgmii_tx seeds 1 / 2 / 3 | Change |
|---|---|---|---|---|
| 1 | 8c1c4f8 | 180.54 / 171.79 / 166.17 | 133.28 / 130.09 / 133.30 | first build, inferred block RAMs |
| 2 | a9ee4f1 without the lengths | 171.35 / 194.21 / 179.15 | 150.58 / 149.01 / 157.46 | a fabric register after each block RAM read, FIFO write port registered, minimum length from a flag |
| 3 | a9ee4f1 | 163.16 / 187.06 / 176.71 | 165.59 / 153.19 / 163.77 | IPv4 and UDP lengths registered before the checksum |
| 4 | 39134e9 | 217.72 / 204.58 / 188.43 | 153.35 / 152.39 / 157.06 | reply and snapshot buffers on PDPW16KD with OUTREG, frame judged a cycle after its end, checksum terms registered |
| 5 | f02c360 | 217.63 / 201.98 / 221.14 | 171.44 / 139.88 / 166.03 | snapshot stream through a one-record input register |
| 6 | bb7940a | 238.21 / 201.57 / 193.72 | 190.04 / 182.55 / 191.24 | snapshot buffer write port registered, record shifter loaded outside its serial state, empty flag |
| 7 | 4f06dc0 | 218.34 / 207.30 / 228.10 | 183.12 / 153.82 / 181.55 | frame dropped on a FIFO clear, engine told of the clear (no change in rgmii_tx logic) |
| 8 | 208d6e1 | 205.72 / 205.89 / 211.86 | 184.40 / 162.18 / 172.32 | snapshot header index and end choice set outside the handshake |
| 9 | f6f9a35 | 221.98 / 204.08 / 214.64 | 195.85 / 187.65 / 189.07 | snapshot destination copied a cycle after its begin record |
| 10 | 73880a1 | 224.42 / 206.91 / 204.79 | 187.27 / 170.01 / 192.01 | second snapshot buffer, one fills while the other is sent |
| 11 | 1132bda | 216.50 / 219.59 / 196.70 | 198.18 / 208.33 / 196.89 | phase end and header load from flags, memory word registered before the byte select, reset handling in the packer and the transmitter |

ctrl met 67 MHz in every run (117.9 to 130.7 MHz). Run 10 takes 3,713
TRELLIS_COMB, 2,974 TRELLIS_FF and 4 DP16KD, and its worst rgmii_tx paths
are in the transmit MAC (prepare step, phase counter), not in the packer.
Seed 2 of run 10 keeps only 3 MHz of margin, so the next change in
rgmii_tx logic must be checked on all three seeds. Run 2 was measured on
an uncommitted state, a9ee4f1 without the registered lengths. Runs 4 and 5
were measured on the RTL that was then committed as 39134e9 (before a
lint-only change in that commit) and f02c360.

Run 11 and the runs between it and run 10 are recorded in "Host port
resets of one domain, and rgmii_tx timing". Its worst rgmii_tx
paths are in the snapshot packer's buffer write, and none is in the
transmit MAC.

## Causes and fixes

Run 1 ended every rgmii_tx seed in a block RAM read:

```
clk-to-q 4.26 u_reply_ram.memory.0.0.DOB12 -> u_mac_tx.stage_byte, 2.06 ns logic, 3.48 ns routing
```

yosys maps the inferred memories with REGMODE NOREG, whose 4.26 ns clock
to output leaves too little of a 6.0 ns period. A fabric register right
after the RAM (run 2) still left 5.9 to 6.5 ns on that one route. The reply
memory and the snapshot buffer were then moved onto an instantiated
PDPW16KD with REGMODE OUTREG (`host_word_ram`), the form the link port's
replay buffer uses, and the snapshot buffer became 32 bits wide with a
word written every fourth byte. The receive frame FIFO keeps its inferred
RAM, because its read side runs on ctrl.

Runs 3 to 5 moved the worst path to the snapshot packer's stream handshake,
where `fill`, the record kind and `snap_valid` decided the enable of about
150 flops:

```
clk-to-q 0.40 u_snapshot.fill -> ... snap_ready ... -> u_snapshot.datagram_valid, 6 LUT levels, 4.4 ns routing
```

The record now waits in an input register with its kind decoded, and
`snap_ready` is that register's empty flag. The record shifter loads from
the input register in every cycle outside its serial state, the
datagram's empty state is a flag, and the buffer's write port is
registered (run 6).

Run 7 changed no rgmii_tx logic and still lost seed 2 (153.82 MHz) on the
same handshake, through the destination registers:

```
clk-to-q 0.40 u_snapshot.held_begin -> armed -> ... -> u_snapshot.state, 1.42 ns logic, 4.74 ns routing
```

The begin record's take enabled about 150 destination flops. The
destination is now copied in the cycle after the take from a flop of its
own, and a new destination waits while a begin record is about to use the
pending one (runs 8 and 9). Placement alone moves a seed by 20 to 30 MHz
here, so the 20 MHz of margin left on seed 2 is not large.

On the receive side, the frame end used to feed the CRC compare, the
commit and the FIFO's write address mux in one cycle (6.0 ns on seed 3 of
run 1). The frame is now judged in the cycle after RX_DV falls from a
registered CRC compare, and the FIFO's write port is registered.

## Not checked

The DDR cells, the RGMII pins and the crossings between the three clocks
are not timed out of context. The crossings and their bounds are listed in
the host port section, and the crossing check does not yet list the host
port's pairs.
