# Host port resets of one domain, and rgmii_tx timing

## Receive reset

The top-level cases `reset_rgmii_rx` and `host_port_resets` lost a request
whose first preamble byte was in the first rgmii_rx cycle after a reset of
that domain alone. The host model cuts the frame on the wire at the
release and starts the next one at once, so RX_DV stays high from the cut
frame into the new preamble. The receive MAC came out of reset waiting for
a gap and never saw one, so it skipped the whole request. The capture
registers are not reset, so the first bytes the MAC sees after the release
are still bytes of the cut frame.

At eb01e56 the MAC comes out of reset in a hunt that skips every byte until
two 0x55 bytes and 0xD5 in a row, and a gap ends the hunt. A cut frame's
tail is then guarded by its FCS, as argued in the host port section
"Domain resets". The unit testbench has two new cases: a receive reset in
mid-frame followed by a request whose preamble starts in the first cycle
after the release (check `rx_release`), and a receive reset in a frame
whose tail holds 0x55 0x55 0x55 0xD5 at word 150 (check `rx_tail`), which
must be dropped and counted as one bad FCS.

The new testbench at eb01e56 against the port as it was at 73880a1:

```
tb_host: FAIL reply_missing: rx_release: no reply
tb_host: FAIL rx_release: the request in the first cycle after the receive reset was not answered
tb_host: FAIL counters: request at the receive release: frames received 46, expected 47
```

## Transmit reset

A reply cut by an rgmii_tx reset was already sent again whole, and the
host port section now specifies it. A new case resets rgmii_tx at each of
the ten cycles after a reply's last entry (check `tx_frame_end`). The
transmitter at 73880a1 acknowledged a frame at its last entry, three cycles
before its last byte reached the output register, so a reset in that gap
cut the frame after the engine had taken the acknowledge:

```
tb_host: FAIL tx_frame_end: reset 1 cycles after the reply's last entry: 0 whole replies, 1 cut frames
tb_host: FAIL tx_frame_end: reset 2 cycles after the reply's last entry: 0 whole replies, 1 cut frames
```

At 1132bda the acknowledge waits until the last byte is in the output
register. A reset 4 or 5 cycles after the last entry now sends the whole
reply twice, which the testbench accepts and prints.

A reset of rgmii_tx during a snapshot used to leave the host without an end
datagram, because the packer lost the snapshot and the snapshot unit drops
the rest of its records. At 5b28570 (end taken from a first-cycle flag at
ca87ad0) the packer keeps an open flag, the destination and the counts of
datagrams that left whole through the reset, and ends the snapshot with an
end datagram of outcome 2. The new case (check `tx_snapshot`) resets
rgmii_tx during the third datagram of a 600-record snapshot, checks the
data datagrams, the single end datagram and its total, and then runs a
33-record snapshot that must end complete. With the packer of 73880a1:

```
tb_host: FAIL tx_snapshot: 0 end datagrams for the snapshot cut by a transmit reset
```

## Unit runs

`make host-test host-planted HOST_BUILD=build/hostrx/ci` at a56b9f3 (RTL as
at 1132bda) from an empty folder passed in 1 min 19 s with three cores.
The new lines of the run:

```
tb_host: request in the first cycle after a receive reset and a cut frame's tail checked
tb_host: reset 4 cycles after a reply's end sent it twice
tb_host: reset 5 cycles after a reply's end sent it twice
tb_host: transmit reset at each of 10 cycles around the end of a reply checked
tb_host: transmit reset during a snapshot checked, 200 records in 2 datagrams before the end
tb_host: PASS
```

All 29 planted inputs were caught, the four new ones as follows:

| Check | Planted bad input | First failure line |
|---|---|---|
| rx_release | the request after the release sent with a bad FCS | the request in the first cycle after the receive reset was not answered |
| rx_tail | the cut frame's tail replaced by 0x55 0x55 0xD5 and a request with a good FCS | unexpected reply |
| tx_frame_end | the tag of the reply after a reset 2 cycles after its end flipped | reset 2 cycles after the reply's last entry: 0 whole replies, 1 cut frames |
| tx_snapshot | the outcome of the end datagram after the reset read as 1 | end datagram after a transmit reset has outcome 1 and total 200 after 200 |

`make host-fault host-rate-fault HOST_BUILD=build/hostrx` at a56b9f3 still
caught both planted faults (resend executed again, 4.171 M records/s
against 8.0).

## Top-level runs

Both binaries were built with `make BUILD=build/hostrx TB_JOBS=2
build/hostrx/testbench/nodes3/Vtb_top build/hostrx/testbench/host_port/Vtb_top`
from the shared tree with the host RTL at 1132bda, which also held other
units' uncommitted changes, and run with `tb/top/run_cases.py --expected
tests/cases/tb/expected_failures.txt`:

| Case | Binary | Result |
|---|---|---|
| reset_rgmii_rx | three nodes | unexpected pass, 9 checks, 26 s |
| host_port_resets | host port bench | unexpected pass, 14 checks |
| host_port | host port bench | pass, 30 checks |
| reset_rgmii_tx, reset_rgmii, host_registers | three nodes | pass, 9, 13 and 59 checks |
| snapshot_halo, snapshot_reopen | three nodes | pass, 29 and 8 checks |

```
[   152.522 us] host 0: frame on the wire cut at the rgmii_rx release
[   152.522 us] host 0: sends tag 3, 64 bytes in the first cycle after the release: ...
[   155.283 us] PASS host 0: reply tag 3: status 0, 1 words, 2.8 us, data 48414c4f
```

The two cases were then taken off the expected failures (f706785). All 29
CI cases in `tests/cases/tb/ci` then passed on the same three-node binary
with the new list, three at a time in 11 min 36 s. Core units changed in
the shared tree after that build, so the run covers the host port at
1132bda and not the newest top level.

## rgmii_tx timing

`make ooc-host HOST_BUILD=build/hostrx`, seeds 1 to 3, targets 167 MHz on
both RGMII clocks and 67 MHz on ctrl. The worst path of seed 2 before the
change, rerun at 26fa894:

```
clk-to-q 0.40 u_mac_tx.phase_left[7] -> 7 LUT levels -> u_mac_tx.phase_left[1], 1.67 ns logic, 4.22 ns routing
```

Each transmit phase ended on an 11-bit compare of the phase counter, which
then chose the counter's next load. The phase now ends on a flag set a
cycle ahead (b2525ae). The later runs moved the limiter through the packer
and the transmitter, and each step took one path off:

| Tree | rgmii_tx seeds 1 / 2 / 3 (MHz) | Change | Worst rgmii_tx path after it |
|---|---|---|---|
| 73880a1 | 187.27 / 170.01 / 192.01 | before | phase counter compare into its load |
| b2525ae | 173.73 / 177.18 / 192.42 | phase end flag, kept snapshot state | destination copy into the sent counts, snapshot buffer output into the byte select |
| 9a61c7d | 180.70 / 194.21 / 186.19 | memory word registered before the byte select, sent counts cleared at the end datagram | prepare step into the 336-bit header load |
| a9b678c | 175.10 / 205.80 / 175.99 | header load from a flag | kept snapshot state in the stream's take logic |
| ca87ad0 | 208.33 / 195.69 / 199.80 | cut snapshot ended from a first-cycle flag | packer buffer write data |
| 1132bda | 198.18 / 208.33 / 196.89 | acknowledge at the last output byte | packer buffer write data, packer state |

At 1132bda every seed met every target: rgmii_rx 216.50 / 219.59 / 196.70
MHz, ctrl 122.40 / 122.90 / 124.55 MHz. The port takes 3,774 TRELLIS_COMB,
3,093 TRELLIS_FF and 4 DP16KD, against 3,713, 2,974 and 4 at 73880a1. The
added pipeline stage delays each transmitted frame by one cycle, and the
snapshot stream still measures 8.301 M records/s.

## Not done or not checked

The snapshot unit's buffer read in core, a block RAM output (4.26 ns) into
a fabric register, is outside the host port and was not changed. The
kept snapshot registers rely on their configuration value, which the
simulations give through initializers, and no netlist run has checked
them. The DDR cells and the crossings are not timed out of context, as
before.
