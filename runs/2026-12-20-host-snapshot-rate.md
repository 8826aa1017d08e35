# Snapshot stream rate of the host port

The packer used to have one datagram buffer, so it filled a datagram and
then waited for the transmitter to send it before it took the next record.
A snapshot then streamed at about 4.2 M records/s, and a whole halo of a
uniformly dense node (3,298 records) kept the snapshot unit reading its
receive banks until about 535 µs after the snapshot began, past the bank
reopen at 500 µs into the step.

The packer now has two buffers of 512 × 32 (`host_word_ram`, one
PDPW16KD each). A closed datagram is handed to the transmitter as soon as
the other buffer has been sent, and the packer goes on filling the other
one. The transmit MAC and the datagram format are unchanged. A begin record
now waits until the last datagram of the snapshot before it has been sent,
because the destination registers feed the transmitter.

## Commands

At commit 73880a1, from an empty build folder:

    make host-test host-planted     # in CI
    make host-rate-fault            # outside CI, 62 s with the build
    make ooc-host                   # outside CI, seeds 1 to 3 side by side

The whole-halo stage of `tb/unit/host/tb_host.sv` asks for a snapshot with
a plain write to 0x0080, streams a begin record, 3,298 atom records and an
end record from a source that never stalls, checks every datagram and
record, and then measures the rate as the records of every data datagram
but the first over the time between the ends of the first and the last
data datagram on the wire. The check `snapshot_rate` fails below
8.0 M records/s, the line rate of 8.43 M records/s (1,482 byte times for
100 records) less 5 %.

```
tb_host: busy snapshot and snapshot by a plain write checked
tb_host: snapshot rate 8.301 M records/s, 3198 records in 385.24 us
tb_host: whole halo of 3298 records sent in 410.02 us, all but 1024 taken after 273.73 us
tb_host: receive, ctrl and transmit resets during frames checked
tb_host: MDIO write and read checked
tb_host: PASS
```

The measured rate is the packer's own: a full datagram takes 100 × 15 + 6
= 1,506 cycles to fill and 1,497 to send, and 100 records in 1,506 cycles
of 8 ns are 8.300 M records/s. The whole halo leaves 410.0 µs after its
begin record is taken, and all but the last 1,024 records (the snapshot
unit's own buffer) are taken after 273.7 µs. A snapshot that starts 100 to
125 µs into a step therefore ends its bank read 374 to 399 µs into it.

## Before and after

| Tree | Buffers | Rate | Whole halo sent | All but 1,024 taken | Bank read ends, start at 125 µs |
|---|---|---|---|---|---|
| 73880a1 with the fault below | 2, filled in turn | 4.178 M records/s | 790.3 µs | 535.3 µs | 660 µs, after the reopen |
| 73880a1 | 2, one fills while the other is sent | 8.301 M records/s | 410.0 µs | 273.7 µs | 399 µs |

The first row was not measured on b83f882 itself, whose testbench has no
whole-halo stage. It comes from the planted fault below, which gives the
new RTL the old order of filling and sending, so it stands for the single
buffer.

| Cost, commits b83f882 → 73880a1 | LUT4 | FF | EBR |
|---|---|---|---|
| packer alone, `synth_ecp5` | 450 → 475 | 682 → 696 | 1 → 2 |
| whole port out of context, seed 1 | 3,705 → 3,713 | 2,960 → 2,974 | 3 → 4 |

LUT4 counts include carry cells counted as two. The port now uses the
4 EBR that the requirements estimate for it.

## The check seen to fail

`make host-rate-fault` copies `rtl/host/` and lets the packer take an atom
record only while no datagram is offered, so each buffer is filled only
after the other has been sent. The testbench failed as it should:

```
host-rate-fault: building with each buffer filled only after the other was sent
tb_host: snapshot rate 4.178 M records/s, 3198 records in 765.50 us
tb_host: whole halo of 3298 records sent in 790.28 us, all but 1024 taken after 535.26 us
tb_host: FAIL snapshot_rate: 4.178 M records/s over 3198 records, bound 8.0
host-rate-fault: the testbench caught the planted fault
```

In `make host-planted` the input planted for `snapshot_rate` is a stream
source that pauses 20 cycles after every record of the whole halo:

```
host-planted: snapshot_rate caught: tb_host: FAIL snapshot_rate: 5.954 M records/s over 3198 records, bound 8.0
```

## Timing

`make ooc-host` at 73880a1 met every target on seeds 1 to 3:

| Seed | rgmii_rx (167) | rgmii_tx (167) | ctrl (67) | Worst rgmii_tx path | Logic / routing |
|---|---|---|---|---|---|
| 1 | 224.42 MHz | 187.27 MHz | 125.44 MHz | prepare step into a checksum term | 1.49 / 3.85 ns |
| 2 | 206.91 MHz | 170.01 MHz | 120.48 MHz | phase counter into itself | 1.67 / 4.21 ns |
| 3 | 204.79 MHz | 192.01 MHz | 123.96 MHz | phase counter into itself | 1.67 / 3.54 ns |

None of the worst paths passes through the packer or the buffer choice on
the transmitter's read data. Seed 2 keeps only 3 MHz of margin, on a
path of the transmit MAC that is mostly routing. The same flow on
b83f882, seed 1 only, gave 199.24 MHz on rgmii_tx.

## Test time

`make host-test host-planted` from an empty build folder took 1 min 48 s
on b83f882 and 1 min 28 s on 4fc25c6, on the shared
machine. The whole-halo stage adds 0.6 s to each of the 26 runs of the
testbench (2.5 s against 1.9 s), and `host-planted` now runs its 25
planted inputs three at a time. With one `bogus` plant added to the list
`host-planted` reported `bogus NOT caught` and failed.

## Top level

On the working tree at ba4939d, which held other units' uncommitted
changes as well, `make tb-host-port` passed as before (`host_port_resets`
failed as listed in the expected failures). `make tb-test TB_JOBS=3` ran 28
cases: 26 passed, among them `snapshot_halo` and `snapshot_reopen`,
`reset_rgmii_rx` failed as listed, and `core_reset_host` failed on a
snapshot request answered with status 0 instead of 3, as it already did
before this change (receive buffer timing run record). Two full-size cases
were run on eight nodes, and both failed only on the whole-halo snapshot's
expected outcome:

```
FAIL  dense_face_last_2x2x2 (36 passed, 1 failed, 1664 s)
      failed: host 0: snapshot tag 1 of step 1: outcome 0, 3289 atoms in 34 datagrams, 503.7 us, kind 2, 3289 in the model; outcome 0, expected 1
FAIL  dense_x_slowest_2x2x2 (36 passed, 1 failed, 1615 s)
      failed: host 0: snapshot tag 1 of step 1: outcome 0, 3289 atoms in 34 datagrams, 504.0 us, kind 2, 3289 in the model; outcome 0, expected 1
```

The snapshot now ends before the banks reopen and holds every record of
the model, while these cases still expect the reopen (outcome 1) of the
slower stream. The other four full-size dense cases were not run.

## Not checked

The stream rate with replies between the datagrams was not measured, and
each reply delays the stream by its own frame time. The snapshot unit's
own reading rate and latency are not part of the times above. The
snapshot stage of 251 records with burst reads in between still checks
that replies go out between the datagrams.
