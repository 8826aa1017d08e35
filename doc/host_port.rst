Gigabit host port
=================

The host port (``rtl/host/host_port.sv``) connects the node to the host over
a gigabit Ethernet PHY on RGMII. It answers ARP for the node's IPv4
address, carries the register protocol of the interface section "Host
protocol" over UDP port 18498, streams snapshots to the host that asked for
them, and drives the PHY's MDIO and reset pins. The protocol itself is
specified in that section and is not repeated here.

The port runs in three clocks. The receive MAC runs on the PHY's receive
clock (rgmii_rx, 125 MHz, ball A12), the transmit MAC and the snapshot
packer on rgmii_tx (125 MHz from PLL_C), and the protocol engine, the
register bus master and the MDIO master on ctrl (50 MHz). Received frames
reach ctrl through a frame FIFO, and replies reach the transmitter through
a dual-clock reply memory and a four-phase handshake.

Ports
-----

============================ ====== ========== =============================================
Port                         Dir    Clock      Use
============================ ====== ========== =============================================
ctrl_clk, ctrl_rst           in     ctrl       engine, bus master, MDIO, counters
rgmii_rx_clk, rgmii_rx_rst   in     rgmii_rx   RXC from the PHY and its reset
rgmii_rxd[3:0], rgmii_rx_ctl in     rgmii_rx   RGMII receive pins
rgmii_tx_clk, rgmii_tx_rst   in     rgmii_tx   transmit clock from PLL_C and its reset
rgmii_txc                    out    rgmii_tx   forwarded TXC, edge-aligned
rgmii_txd[3:0], rgmii_tx_ctl out    rgmii_tx   RGMII transmit pins
phy_mdc                      out    ctrl       MDC, 2.08 MHz
mdio_out, mdio_enable        out    ctrl       MDIO drive, the top level makes the tristate
mdio_in                      in     (none)     MDIO pin, synchronized inside
phy_reset_n                  out    ctrl       PHY reset, low for the power-on hold
mdio_start                   in     ctrl       one-cycle pulse, starts a frame
mdio_read                    in     ctrl       1 read, 0 write
mdio_phy[4:0]                in     ctrl       PHY address
mdio_register[4:0]           in     ctrl       register address
mdio_write_data[15:0]        in     ctrl       data of a write
mdio_busy                    out    ctrl       high from mdio_start to the frame's end
mdio_read_data[15:0]         out    ctrl       data of the last read, valid when not busy
phy_reset_request            in     ctrl       level, holds the PHY in reset
node_ip[31:0]                in     ctrl       node IPv4 address, from the registers
node_number[10:0]            in     ctrl       node number, static once captured
bus_request, bus_write       out    ctrl       register bus master, one request at a time
bus_address[15:0]            out    ctrl       byte address
bus_write_data[31:0]         out    ctrl       write data
bus_response, bus_error      in     ctrl       one response for each request
bus_read_data[31:0]          in     ctrl       read data
snap_valid, snap_ready       in/out rgmii_tx   snapshot stream, snap_ready is a register
snap_record                  in     rgmii_tx   108-bit record
host_stat_*                  out    ctrl       counter events, one cycle each (see Counters)
============================ ====== ========== =============================================

The parameters are ``PHY_RESET_CYCLES`` (ctrl cycles of the power-on PHY
reset, 500,000 for 10 ms) and ``MDC_HALF_PERIOD`` (ctrl cycles of each MDC
half, 12). Every node runs the same image.

The MAC address is 02:42:48:41 followed by node_number in the last 11 bits.
The receive and transmit MACs each keep their own copy of node_number, which
is loaded on every cycle while that domain is in reset and held otherwise.
The register block holds both RGMII domains in reset until it has captured
node_number and never changes it afterwards, so the copies always equal it
once the MACs run. The crossing and its bound are listed in
:doc:`clocks_resets` (crossing 32).

================ ============== ======================================================================
Module           Clock          Function
================ ============== ======================================================================
host_rgmii_io    both RGMII     IDDRX1F and ODDRX1F of the eleven RGMII pins
host_mac_rx      rgmii_rx       byte assembly, preamble and SFD, FCS and length checks, address filter
host_rx_fifo     rgmii_rx, ctrl frame FIFO of 2,048 bytes with commit and discard
host_engine      ctrl           ARP, IPv4 and UDP checks, requests, bus master, stored reply
host_word_ram    two clocks     512 words of 32 bits on one PDPW16KD, output register on
host_snapshot    rgmii_tx       snapshot records into data and end datagrams, two buffers
host_mac_tx      rgmii_tx       frame choice, headers, IPv4 checksum, preamble, padding, FCS, gap
host_mdio        ctrl           MDIO frames
host_event_count rgmii_rx, ctrl counter event crossing by Gray count
host_crc_step    none           CRC-32 of one byte
================ ============== ======================================================================

Receive
-------

Each RGMII pin is captured by an IDDRX1F on RXC without an added delay.
The rising edge gives RXD bits 3:0 and RX_DV, the falling edge RXD bits 7:4
and RX_DV xor RX_ER, and the pair is registered as one byte a cycle.

After a gap (RX_DV low) the receive MAC looks for a preamble. It accepts any
number of 0x55 bytes and then 0xD5, and any other byte makes it wait for the
next gap, so it never starts in the middle of a frame. The first cycles
after an rgmii_rx reset are the exception, described under Domain resets. Every byte after the SFD is counted, run through the
CRC and written into the frame FIFO. The first six bytes are compared with
the node's MAC address and with the broadcast address. In the cycle after
RX_DV falls the frame is judged from registered checks, in this order:

============================================= =========================== ===========
Frame                                         Outcome                     Counter
============================================= =========================== ===========
shorter than 64 bytes with its FCS            discarded                   runt
longer than 1,518 bytes with its FCS          discarded                   long
RX_ER in any byte, or CRC residue not         discarded                   bad FCS
0xDEBB20E3
to another unicast address                    discarded                   none
good, but the FIFO filled during it           discarded                   FIFO drop
good                                          committed to the FIFO       frames received
============================================= =========================== ===========

A long frame stops being written at byte 1,518. The MAC looks for the next
preamble only after the judging cycle, so an SFD in that cycle is missed
and its frame is lost. With the standard gap of 12 bytes and a preamble
before the SFD this cannot happen.

Frame FIFO
~~~~~~~~~~

The FIFO holds 2,048 bytes in one block RAM. Each frame is stored as its
length (two bytes, without the FCS) followed by its bytes and its FCS. The
write side writes bytes at a speculative pointer that starts two places past
the committed pointer. A good frame writes its length into the two reserved
places in the two cycles after its end and then moves the committed pointer
to the speculative one. A discarded or overflowed frame only moves the
speculative pointer back. The reader therefore never sees part of a frame,
and a frame that does not fit is dropped whole and counted.

The committed pointer can jump by a whole frame, so it is not sent across
as it is. A published copy follows it one entry a cycle, and its Gray code
crosses to ctrl through two flops. A frame of n bytes adds n + 2 entries and
takes at least n + 20 cycles on the wire, so the published copy keeps up at
line rate. The read pointer crosses back in Gray code the same way. Either
reset clears both sides, as in the library FIFO. A clear also marks the
frame being written as overflowed, so the tail of a frame cut by a ctrl
reset is dropped (and counted as a FIFO drop) instead of being committed
under the whole frame's length. The next SFD starts afresh. On the read
side the clear tells the engine, which stops reading the frame it was in
at the next byte it needs. A request that still needs bytes then ends
without a reply, and one whose bytes were all read finishes and replies.

Protocol engine
---------------

The engine reads the FIFO one byte a ctrl cycle. It keeps the first 42
bytes of each frame (Ethernet and IPv4 and UDP headers, or Ethernet and
ARP), sums the IPv4 header as it passes, and decides:

* An ARP request for ``node_ip`` is answered with an ARP reply and counted.
* An IPv4 frame whose version and header length are not 4 and 5, whose
  total length is below 20 or beyond the frame, which has MF set or a
  fragment offset, or whose header checksum is wrong is dropped and counted
  as an IPv4 header error. DF and the reserved flag are ignored.
* An IPv4 frame to another address, of another protocol or to another UDP
  port is dropped silently.
* A UDP datagram to port 18498 is a request. Its UDP length must be at
  least 8 and fit in the IPv4 total length, or the request is malformed.

The request header (12 bytes) is then compared with the last executed
request. Equal opcode, tag, source address and source port send the stored
reply again without any bus access. Otherwise the request is checked
(opcode, word count, payload length, address alignment) and executed. A
request that fails the check is answered with status 2 from a scratch area
of the reply memory, so the stored reply is kept. A snapshot request whose
control write is refused is stored with status 3, like any executed request.

Reads write each word into the reply memory as it arrives. Writes take
their word from the FIFO just before each bus access, so a burst write
never holds more than one word. The statistics read is a burst of 96 reads
from 0x1000. A burst stops at its first bus error, and a word address above
0xFFFF counts as a bus error without a bus access. The engine has no bus
time-out of its own and relies on the register bus answering every request.

When the reply header is written the engine hands the reply to the
transmitter and waits until the frame has left, so the reply memory is
never rewritten under the transmitter. Frames keep arriving into the FIFO
meanwhile.

Snapshot hand-over
~~~~~~~~~~~~~~~~~~

After a successful write to the snapshot control register (0x0080, from a
snapshot request or a plain write), the engine passes the requester's MAC,
IP address, UDP port and tag to the snapshot packer and waits for the
acknowledge before it replies. The packer keeps them as the pending
destination, and the next begin record on the stream takes it and copies
it a cycle later. A begin record that arrives before its destination waits
on the stream, and a destination offered while a begin record is about to
take the pending one waits for that copy. A ctrl reset between an accepted
control write and its hand-over leaves that snapshot's begin record
waiting, and the next requester whose control write is accepted then
receives it. A refused
control write passes nothing, so a snapshot that has started but whose
begin record has not yet arrived keeps its own requester.

Transmit
--------

The transmitter sends a reply when the engine offers one and otherwise the
next snapshot datagram, so replies go out between datagrams. For each frame
it captures the destination, sums the IPv4 header over 13 cycles (length,
identification, flags with DF set, TTL 64, UDP, both addresses), loads the
42 header bytes into a shift register and sends:

=============== ==================================================
Part            Bytes
=============== ==================================================
preamble, SFD   7 of 0x55, then 0xD5
header          42, Ethernet, IPv4 and UDP, or Ethernet and ARP
payload         from the reply memory or the snapshot buffer
padding         zeros up to 60 bytes without the FCS
FCS             4
gap             12 idle cycles, then the 13-cycle sum of the next frame
=============== ==================================================

The UDP checksum is sent as zero. The identification field counts IPv4
frames. The byte stream passes a four-stage pipeline (address, block RAM
output register, word register, CRC) before the ODDRX1F registers. A frame
is acknowledged to the engine or to the packer only when its last FCS byte
is in the output register, five cycles after its last entry, so a reset
never cuts a frame that has been acknowledged. TXD bits 3:0 and TX_EN
leave on the rising half of TXC and bits 7:4 and TX_EN xor TX_ER (always
TX_EN) on the falling half. TXC is an ODDRX1F with D0 high and D1 low, so it
leaves edge-aligned with the data.

Snapshot datagrams
~~~~~~~~~~~~~~~~~~

The packer takes the stream through a one-record input register, so
``snap_ready`` is a register and the stream moves at most one record every
other cycle. A begin record takes the pending destination and the step
number. Atom records are written 14 bytes each, one byte a cycle, after a
16-byte header place in one of two 512-word buffers. At 100 records, or at
the end record with at least one record waiting, the data datagram is
closed: its last part word and its header are written, and it is offered to
the transmitter as soon as the other buffer has been sent. The packer then
fills the other buffer while the transmitter sends this one. The end record
gives an end datagram with the outcome from its two lowest status bits and
the count of atom records sent. An atom or end record with no begin before
it is dropped.

The destination registers feed the transmitter directly, so a begin record
waits until the last datagram of the snapshot before it has been sent. This
delays a snapshot that follows another by at most one datagram (12 µs).

Snapshot rate
~~~~~~~~~~~~~

The packer takes a record in one cycle and writes its 14 bytes in the next
14. Closing a datagram takes one cycle for the last part word, four for the
header and one to hand it over, so a full datagram takes 100 × 15 + 6 =
1,506 rgmii_tx cycles to fill. The transmitter takes 1,497 cycles to send
it:

================================ ======
Step                             Cycles
================================ ======
choice of frame                  1
header sum and load              14
preamble and SFD                 8
Ethernet, IPv4 and UDP header    42
datagram header and 100 records  1,416
FCS                              4
gap                              12
total                            1,497
================================ ======

The packer is therefore the slower side, and a snapshot streams at 100
records in 1,506 cycles of 8 ns, 8.30 M records/s. The line itself carries
at most 8.43 M records/s, because 100 records take 1,482 byte times with
the preamble, headers, FCS and the standard gap, so the stream reaches
98.5 % of the line rate. A reply sent between two datagrams delays the
stream by its own frame time.

A whole halo of a uniformly dense node (3,298 records) fills 33 data
datagrams and an end datagram, and the end datagram is sent 410 µs after
the begin record is taken. The snapshot unit holds 1,024 records in its own
buffer, so it finishes reading the receive banks once the packer has taken
all but the last 1,024, which is 273.7 µs after the begin record. A
snapshot that starts
at a step's trailer, 100 to 125 µs into the step, therefore finishes its
bank read 374 to 399 µs into the step, at least 101 µs before the banks
reopen at the begin of step n + 2 (500 µs). To meet the reopen from the
later start, the packer must take those 2,274 records in 375 µs, so the
stream needs at least 6.06 M records/s. The unit testbench at commit
73880a1 (``make host-test``) measured 8.301 M records/s and the two times
above. They leave out the snapshot unit's own reading and latency.

MDIO and PHY reset
------------------

``phy_reset_n`` is low from ctrl reset until ``PHY_RESET_CYCLES`` ctrl cycles
have passed, and low again while ``phy_reset_request`` is high. An MDIO frame
is 32 preamble ones, start, opcode, PHY and register address, turnaround and
16 data bits, MSB first. MDC is low for the first half of each bit and high
for the second (2.08 MHz with the default). The master changes MDIO as MDC
falls. For a read it releases MDIO from the turnaround on and samples each
data bit just before MDC rises, 460 ns after the previous rising edge,
against the 300 ns that a PHY may take to drive it. ``mdio_start`` while busy
is ignored.

Counters
--------

Each counter event is a one-cycle pulse in ctrl, counted in the registers.

============================== =========== ================================
Output                         Source      Event
============================== =========== ================================
host_stat_frame_received       rgmii_rx    frame committed to the FIFO
host_stat_bad_fcs              rgmii_rx    bad FCS or RX_ER
host_stat_runt                 rgmii_rx    runt
host_stat_long                 rgmii_rx    long frame
host_stat_fifo_drop            rgmii_rx    good frame dropped for a full FIFO
host_stat_ipv4_error           ctrl        IPv4 header error
host_stat_arp_answered         ctrl        ARP reply queued
host_stat_request_executed     ctrl        request executed and stored
host_stat_request_resent       ctrl        stored reply sent again
============================== =========== ================================

The receive events cross without merging. Each has a 4-bit counter in
rgmii_rx whose Gray code crosses through two flops a bit. The ctrl side
gives one pulse a cycle while its own copy trails the crossed count. A
frame gives at most one event and frames end at least three rgmii_rx
cycles apart (24 ns), so each counter rises at most 42 M times a second
against 50 M pulses a second in ctrl, and the 15 events of headroom are
never used up. Neither count is reset, so a reset of either side alone
loses nothing that the other side had counted.

Clock crossings
---------------

===================================== ========= ========= ======================= ======================
Crossing                              From      To        Method                  Bound
===================================== ========= ========= ======================= ======================
frame FIFO published pointer          rgmii_rx  ctrl      Gray, two flops         8 ns (rgmii_rx)
frame FIFO read pointer               ctrl      rgmii_rx  Gray, two flops         8 ns (rgmii_rx)
frame FIFO memory                     rgmii_rx  ctrl      block RAM, two clocks   none in the fabric
receive counter events, ×5            rgmii_rx  ctrl      Gray count, two flops   8 ns (rgmii_rx)
reply word and request                ctrl      rgmii_tx  four-phase handshake    8 ns (rgmii_tx) on
                                                          with held word          the held word
reply memory                          ctrl      rgmii_tx  block RAM, two clocks   none in the fabric
reply acknowledge                     rgmii_tx  ctrl      two flops               none
snapshot destination and request      ctrl      rgmii_tx  four-phase handshake    8 ns (rgmii_tx) on
                                                          with held word          the held word
snapshot acknowledge                  rgmii_tx  ctrl      two flops               none
node number, ×2                       ctrl      rgmii_rx, static value, copied    8 ns (rgmii_rx,
                                                rgmii_tx  while the MAC is in     rgmii_tx)
                                                          reset
===================================== ========= ========= ======================= ======================

The held words are written before their request rises and are taken at
least two destination cycles after the synchronized request rises, so a
bound of one destination period keeps a full cycle of margin. The engine
starts a new handshake only after the old acknowledge has fallen. A reset
of the transmitter alone drops its acknowledge, and the reply or
destination still requested is taken again after the reset (see Domain
resets). rgmii_rx and rgmii_tx have no path between them.

Domain resets
-------------

Each of the port's three clocks has its own reset, and a reset of one
domain alone behaves as follows.

=========== ==================================================================
Reset       Effect
=========== ==================================================================
rgmii_rx    The frame arriving is lost, and a request that the engine was
            reading from the FIFO ends without a reply. A frame whose
            preamble starts in the first cycle after the release is received.
rgmii_tx    The frame on the wire is cut. A reply that it cut is sent again,
            whole, after the reset. A snapshot that was streaming ends with an
            end datagram of outcome 2.
ctrl        The frame being written into the FIFO is dropped and counted as a
            FIFO drop, and a request being executed ends without a reply
            unless all of its bytes had been read (see Frame FIFO). The
            node number is kept, so the MACs keep their address.
=========== ==================================================================

Receive reset
~~~~~~~~~~~~~

A reset of rgmii_rx puts the MAC into a hunt in which it does not wait for
a gap. The capture registers are not reset, so the first bytes after the
release can still be bytes of the cut frame, and the next frame may follow
them with RX_DV high throughout. In the hunt, the MAC skips every byte until
it sees two 0x55 bytes in a row and then 0xD5, and a gap ends the hunt.

A cut frame's tail is never committed, and the FCS is the guard. A tail is
taken as a frame only if it holds 0x55, 0x55, 0xD5 and the bytes after them,
which end with the cut frame's own FCS, leave the CRC residue 0xDEBB20E3.
For a fixed byte string the CRC register moves by an invertible affine map
of its state, so that check passes exactly when the CRC state after the
bytes before the false SFD equals the start value 0xFFFFFFFF. For data that
was not built for it, the chance is 2^-32 for each false SFD in a tail,
which is the chance that any corrupted frame on the line has of passing its
FCS. The tail must also be at least 64 bytes long and carry the node's or
the broadcast address, and a request in it must pass the IPv4 header
checksum. A tail that does hold a false SFD ends with the cut frame and is
counted, normally as a bad FCS.

The frame FIFO is cleared with the MAC. Its write side leaves the clear at
most two ctrl and two rgmii_rx cycles (56 ns) after the release, and the
first byte after the SFD of a preamble that starts in the first cycle after
the release reaches it 11 rgmii_rx cycles (92 ns) after the release.

Transmit reset
~~~~~~~~~~~~~~

The reply memory and the reply request are on the ctrl side, so they
survive a reset of rgmii_tx. The transmitter's acknowledge is reset, and
the engine keeps its request up until it sees an acknowledge. A reply
whose last byte had not reached the output register is therefore sent
again whole after the reset. A reset in the cycles between that byte and
the engine seeing the acknowledge sends a whole reply twice, which the
host must accept as it accepts the stored reply of a resent request.

The snapshot packer keeps an open flag, the destination, tag and step, and
the number of datagrams and atom records that have left whole. These
registers have no reset and are zero after configuration. In the first
cycle after an rgmii_tx reset, a packer with a snapshot open sends an end
datagram with outcome 2, the total of records in the data datagrams that
left whole, and the sequence number that follows them. The datagram cut on
the wire and the one being filled are lost. The snapshot unit drops the
rest of that snapshot at the same reset, and a record that still arrives
without a begin record is dropped. ``snap_ready`` is low while rgmii_tx is
in reset. A snapshot whose end datagram was cut also ends with outcome 2,
although all its records may have arrived.

RGMII timing
------------

Both directions rely on the PHY's internal delays (RGMII-ID). The PHY
delays RXC against RXD and RX_CTL so that the data is centered on RXC at
its pins, and it delays TXC inside itself, so the FPGA sends TXC and TXD
edge-aligned. Neither the FPGA nor the board adds a delay. Every PHY figure
below is assumed from the RGMII v2.0 integrated-delay figures, because no
PHY data sheet has been chosen. The FPGA figures are also assumed, because
the device data sheet's DDR I/O tables are not on this machine, and they
must be replaced by the GDDRX1 rows of the data sheet for the -8 grade. The
board figure is a layout rule to be met.

Receive, each half period of 4.0 ns:

=========================================== ========== =========================
Item                                        Value      Source
=========================================== ========== =========================
PHY data valid before RXC at its pins       1.2 ns     assumed (PHY, RGMII v2.0)
PHY data valid after RXC at its pins        1.2 ns     assumed (PHY, RGMII v2.0)
board skew between RXC and RXD, RX_CTL      ±0.1 ns    assumed (layout rule)
IDDRX1F setup at the pins, RXC on a PCLK    0.5 ns     assumed (FPGA)
pin and primary clock
IDDRX1F hold at the pins                    0.5 ns     assumed (FPGA)
setup margin, 1.2 - 0.1 - 0.5               0.6 ns
hold margin, 1.2 - 0.1 - 0.5                0.6 ns
=========================================== ========== =========================

Transmit, each half period of 4.0 ns:

=========================================== ========== =========================
Item                                        Value      Source
=========================================== ========== =========================
skew the PHY accepts between TXC and TXD    ±0.5 ns    assumed (PHY, RGMII v2.0
at its pins, internal delay on                         TskewT)
ODDRX1F skew between TXC and TXD pins,      ±0.2 ns    assumed (FPGA)
same bank and clock
board skew between TXC and TXD, TX_CTL      ±0.1 ns    assumed (layout rule)
margin, 0.5 - 0.2 - 0.1                     ±0.2 ns
=========================================== ========== =========================

The receive capture depends on the clock insertion delay from the PCLK
ball to the IDDRX1F being inside the data sheet's centered-interface
figures, which nextpnr does not check for these pins. The PHY's internal
delays must be enabled by its strapping or through MDIO before traffic.

Resources
---------

The whole port, placed out of context at commit 1132bda (``make
ooc-host``), takes 3,774 LUT4 (carry cells counted as two), 3,093 flip-flops
and 4 EBR. The requirements estimate 3,500 LUT4 and 4 EBR for the port, so
the logic is 7.8 % over its estimate. The parts below come from synthesizing
each module alone with ``synth_ecp5``, at commit f6f9a35 and for the
snapshot packer at 73880a1, so they add up to slightly more than the whole
and leave out the transmit and reset changes since then (61 LUT4 and 119
flip-flops for the whole port).

================================ ======= ======= =====
Part                             LUT4    FF      EBR
================================ ======= ======= =====
protocol engine                  1,355   1,072   0
transmit MAC                     1,183   699     0
snapshot packer and buffers      475     696     2
receive frame FIFO               276     193     1
receive MAC                      142     68      0
MDIO master                      129     99      0
counter crossings, 5             115     100     0
reply memory                     0       0       1
================================ ======= ======= =====

Each EBR is one block of 18 kbit: the frame FIFO is
2,048 × 8, and the reply memory and each snapshot buffer are 512 × 32 on a
PDPW16KD. The reply memory keeps the stored reply in words 0 to 258 and the
scratch reply of a malformed request in words 384 to 386.

The second snapshot buffer costs one EBR, 25 LUT4 and 14 flip-flops, from
the packer synthesized alone at commits b83f882 (450 LUT4, 682 flip-flops)
and 73880a1. Placed out of context on seed 1, the whole port went from
3,705 to 3,713 LUT4, from 2,960 to 2,974 flip-flops and from 3 to 4 EBR
between the same two commits.

Timing
------

At commit 9a3b0d3, ``make ooc-host`` met every target on seeds 1 to 3:
rgmii_rx 221.3 to 229.1 MHz and rgmii_tx 205.6 to 209.7 MHz against
167 MHz, and ctrl 117.0 to 120.1 MHz against 67 MHz. The worst rgmii_tx
paths are in the snapshot packer (its input register and send slot into
the state and the begin record's loads, and the record address into the
buffer write), and the worst rgmii_rx paths are in the frame FIFO's write
side and the CRC. The DDR cells are replaced by fabric flops in that run, and the
RGMII pins are covered only by the budget above. The out-of-context timing
run record gives the earlier runs and their paths.

No rgmii_rx or rgmii_tx flop of the port has an LSR decoded from the state
or the data. A clear or a constant load is written as next-state logic or
as a mask (``value & {N{keep}}``), because synthesis turns a constant
branch into the LSR of the flops it loads. Such an LSR gives its flops a
control set of their own, and on the whole device the placer then puts a
lone flop of that set wherever a slice has both flops free, up to 100 tiles
from its loads at commit 40eb9f5. The masks cost about 160 LUT4. On the whole
device the port's block RAMs are fixed beside the RGMII pins (see the
floorplan section). The rgmii closure run record gives the flops and the
figures.

Verification
------------

``make host-test`` runs ``tb/unit/host/tb_host.sv`` in Verilator with the
IDDRX1F, ODDRX1F and PDPW16KD models. The testbench drives RGMII as a PHY
with its own delay would, monitors the transmit pins, and has its own frame
builder and checker, a register bus responder with random latency, a
snapshot stream source with random stalls and an MDIO PHY model. It runs,
in order: the PHY reset hold and request, ARP for the node and for another
address, a single write and read, 64-word bursts, a 256-word burst read, a
burst that meets a bus error at its third word, a statistics read, a resent
write answered from the stored reply without a bus access, malformed
requests that leave the stored reply in place, a bad FCS, RX_ER, a runt, a
long frame, a bad IPv4 checksum, a frame to another MAC, to another IP
address and to another port, ten requests back to back at line rate, eight
burst writes that overflow the FIFO, a snapshot of 251 records with six
burst reads during it, a busy snapshot, a snapshot started by a plain
write, a whole-halo snapshot of 3,298 records from a stream that never
stalls, a receive reset while a burst write is read from the FIFO, a
receive reset in the middle of a frame followed by a request whose
preamble starts in the first cycle after the release, a receive reset in a
frame whose tail holds a false SFD, a ctrl reset while a frame arrives, a
transmit reset in the middle of a reply (which is then sent again whole), a
transmit reset at each of the ten cycles that follow a reply's last entry,
a transmit reset during a snapshot of 600 records followed by a snapshot
that must end complete, a change of node_number from 1,234 to 2,047 that
must not move the MAC address until both MAC domains are reset and must
move it after, and MDIO write and reads. The node is node 1,234 (MAC
02:42:48:41:04:D2), and the frame to another MAC differs from it only in
the byte that holds node_number[10:8]. Every transmitted frame is checked for its
preamble, FCS, length and gap, and every reply for its addresses, ports and
IPv4 checksum. The counters are compared after each stage.

The whole-halo snapshot also measures the stream rate, as the records of
every data datagram but the first divided by the time between the ends of
the first and the last data datagram on the wire. The check fails below
8.0 M records/s, which is the line rate of 8.43 M records/s less 5 %. A
packer with a single buffer (4.2 M records/s) or one that fills a record
in more than 15 cycles fails it. The testbench prints the rate, the time
the whole halo takes and the time until all but 1,024 records are taken.

``make host-planted`` runs the same testbench once for each check with a
bad input planted for it and requires that check to fail. ``make
host-fault`` builds the port with a resent request executed again and
requires the testbench to fail, and ``make host-rate-fault`` builds it with
each snapshot buffer filled only after the other has been sent and requires
the rate check to fail. The planted runs are recorded with their results
in the host unit run record, the snapshot rate run record and the run
record of the host port resets.

In the cases with a transmit reset, a frame that ends during the reset is
taken as whole only if its preamble, length and FCS are good, and the
snapshot stream source stops without its end record at the reset, as the
snapshot unit does.

Not covered: a four-state run, the IDDRX1F and ODDRX1F models against the
real cells (their edge and latency conventions are choices of the models),
and the PHY side of the RGMII timing above.
