# Host port unit testbench and its planted inputs

Commands, at commit 4fc25c6 from an empty build folder:

    make host-test host-planted     # in CI, 1 min 28 s in all, 3 cores
    make host-fault                 # outside CI, 42 s at 04a9422
    make host-rate-fault            # outside CI, 62 s

The same two CI targets took 1 min 18 s at 04a9422 and 1 min 48 s at
b83f882 on the shared machine, before the planted runs went three at a
time.

`make host-test` lints `host_port` with `verilator -Wall`, elaborates it
with `read_slang`, builds `tb/unit/host/tb_host.sv` in Verilator 5.046 with
the IDDRX1F, ODDRX1F and PDPW16KD models and runs it (2.5 s). The run passed:

```
tb_host: PHY reset hold and request checked
tb_host: ARP checked
tb_host: single read and write checked
tb_host: bursts checked
tb_host: statistics read checked
tb_host: resent request checked
tb_host: malformed requests checked
tb_host: bad FCS, RX_ER, runt, long, IPv4 checksum and other-address frames checked
tb_host: 10 back-to-back frames at line rate checked
tb_host: FIFO overflow checked, 3 frames answered, 5 dropped
tb_host: snapshot of 251 records checked, 4 replies in between
tb_host: busy snapshot and snapshot by a plain write checked
tb_host: snapshot rate 8.301 M records/s, 3198 records in 385.24 us
tb_host: whole halo of 3298 records sent in 410.02 us, all but 1024 taken after 273.73 us
tb_host: receive, ctrl and transmit resets during frames checked
tb_host: MDIO write and read checked
tb_host: PASS
```

## Planted inputs

`make host-planted` reruns the same binary once for each check name with
`+plant=<name>`, three at a time, which spoils one input or observation
that only that check looks at, and requires a `FAIL <name>` line and no
`PASS`. All 25 were caught:

| Check | Planted bad input | First failure line |
|---|---|---|
| phy_reset | `phy_reset_request` held high from reset | PHY still in reset after its hold |
| domain_reset | the receive reset left out | the burst write went on after the receive reset |
| arp_reply | one byte of the ARP reply flipped | ARP reply fields |
| reply_missing | the first write sent to UDP port 18499 | write: no reply |
| reply_header | the tag of the write reply flipped | write: got op 82 status 0 tag 0100 ... |
| read_data | word 5 of the burst read flipped | burst word 5 |
| bus | the responder drops the write to 0x0024 | write did not reach the bus |
| resend | the resent write carries a new tag | resent request made 1 bus accesses |
| dropped_frame | the bad-FCS frame sent with a good FCS | unexpected reply |
| counters | one bad-FCS frame more than expected | dropped frames: bad FCS 3, expected 2 |
| line_rate | the ten requests sent with no gap | 0 of 10 back-to-back requests answered in order |
| fifo | one reply counted twice | 4 replies and 5 FIFO drops for 8 frames |
| snapshot | record 37 of the expected stream flipped | snapshot: record 37 differs |
| interleave | no register reads during the snapshot | 0 replies went out between the snapshot's datagrams |
| busy | second snapshot request sent after the first ended | a snapshot request while one streams is not answered busy |
| mdio | one data bit of the PHY model's read flipped | read of PHY register 3 gave 1803 |
| tx_preamble | first preamble byte of frame 3 changed | frame 3 has a bad preamble or SFD |
| tx_gap | gap before frame 4 taken as 11 bytes | gap of 11 bytes before frame 4 |
| tx_fcs | one byte of frame 3 flipped | frame 3 has a bad FCS |
| tx_length | frame 3 cut by 11 bytes | frame 3 is 53 bytes |
| tx_error | TX_CTL of one half byte inverted | TX_CTL differs between the halves of a byte |
| reply_frame | destination MAC of the datagrams flipped | datagram: destination MAC is not the host's |
| ip_checksum | checksum byte of the replies flipped | reply: bad IPv4 header or checksum |
| snapshot_rate | stream source pauses 20 cycles after each whole-halo record | 5.954 M records/s over 3198 records, bound 8.0 |
| timeout | the watchdog set to 1 ms | the sequence did not finish |

Some check names cover several conditions, and only one condition of each
was planted. The unaligned bus address and the second outstanding bus
request (bus), the source MAC, flags, ports and lengths of a reply
(reply_frame), and the counters other than bad FCS (counters) were not seen
to fail. Two mdio conditions (bad start pattern, master and PHY driving
together) and two snapshot conditions (datagram header, datagram length)
failed during development, for the testbench faults below, and were not
planted again.

## Planted fault

`make host-fault` copies `rtl/host/` and makes `resent` constant zero in the
engine, so a resent request is executed again. The testbench failed (42 s
with the build):

```
tb_host: FAIL resend: resent request made 1 bus accesses
tb_host: FAIL resend: resent write was executed again
tb_host: FAIL counters: resend: executed 11, expected 10
host-fault: the testbench caught the planted fault
```

`make host-rate-fault` gives the packer the order of a single buffer, and
the rate check failed at 4.178 M records/s. Its run is in the snapshot rate
run record.

## Reset of one side of the frame FIFO

The first RTL cleared the frame FIFO on either reset but left the frame
in progress alone on both sides. A receive reset while the engine was
reading a burst write's data left the engine counting down the old frame's
bytes in the new frames, so every later frame boundary was wrong. The
reset stages were added to the testbench, and on a copy of 4f06dc0 with
the two changes below taken out again by `sed` (the clear leaves the
overflow mark low, and the engine ignores the FIFO's flush) they failed:

```
tb_host: FAIL reply_missing: domain_reset: no reply
tb_host: FAIL reply_header: read after a receive reset: reply payload of 0 bytes
tb_host: FAIL counters: receive reset: executed 32, expected 33
```

In 4f06dc0 a clear marks the frame being written as overflowed, the next
SFD clears that mark, and the FIFO tells the engine, which stops reading
the cut frame. The same stages pass there.

## Faults found while the testbench was brought up

The first full run failed the snapshot checks because the reply to a
snapshot request (opcode 0x06 with bit 7 set) starts with 0x86, the same
byte as a snapshot data datagram. The protocol gives the two the same
first byte, and the host has to tell them apart by length (12 bytes
against at least 30). The monitor now does that, and the ambiguity is
reported as a weakness of the protocol.

The MDIO PHY model missed the first start bit and took its forked drive
index after the parent had cleared it, so it drove MDIO against the master.
The stream source set `snap_valid` on a clock edge after a random stall,
which let the port take a record twice once `snap_ready` became a register.
All three were faults of the testbench and were fixed there.

## Not run

A four-state run: Icarus 13 does not compile the testbench (queues of
queues, `ref` arguments), and a separate four-state testbench was not
written. A reset of rgmii_tx alone during a snapshot is not in the
sequence.
The DDR models follow the edge order of the RGMII standard, and their
latency is a choice of the models.
