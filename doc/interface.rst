Ports and registers
===================

This section describes what you see at the pins and in the registers of the
node FPGA, and what happens when two requests meet on one address or
resource. The record and step formats are in :doc:`specification`, the balls
and I/O standards in :doc:`pinout`, and the link frames in :doc:`link`.

Top-level ports
---------------

================= ===== ====== ==================================================
Port              Dir   Width  Function
================= ===== ====== ==================================================
torus_ref_l       in    1      25 MHz chassis reference for the left link PLL
torus_ref_r       in    1      25 MHz chassis reference for the right link PLL
local_osc         in    1      25 MHz local oscillator for core, ctrl and RGMII
link_tx_data      out   12     LVDS data pairs, index face·2 + lane, 600 Mb/s
link_tx_clk       out   6      LVDS forwarded clock pairs, one a face, 300 MHz
link_rx_data      in    12     LVDS data pairs from the neighbors
link_rx_clk       in    6      LVDS forwarded clock pairs from the neighbors
cable_present_n   in    6      low when a cable is plugged in on the face
cd_rx_clk         in    1      compute bus input clock, 100 MHz
cd_rx_data        in    36     compute bus input data
cd_tx_clk         out   1      compute bus output clock, 100 MHz
cd_tx_data        out   36     compute bus output data
rgmii_rxc         in    1      RGMII receive clock, 125 MHz
rgmii_rxd         in    4      RGMII receive data
rgmii_rx_ctl      in    1      RGMII receive control
rgmii_txc         out   1      RGMII transmit clock, 125 MHz
rgmii_txd         out   4      RGMII transmit data
rgmii_tx_ctl      out   1      RGMII transmit control
phy_mdc           out   1      PHY management clock
phy_mdio          inout 1      PHY management data
phy_reset_n       out   1      PHY reset, low active
led_n             out   4      status LEDs, low active
================= ===== ====== ==================================================

Faces are numbered 0 to 5 for -x, +x, -y, +y, -z and +z.

Compute bus behaviour
---------------------

The input direction is never stalled. The FPGA accepts one record per
three-beat slot and drops, and counts, every record that arrives while slot
alignment is not locked. A step begin record opens the step in the home bank
of the step's parity, and the step end record closes the write-back. The
output direction sends, for each step in step order, the step begin record,
the halo atom records and the trailer.

============================== ================================================
Situation                      Outcome
============================== ================================================
input record before lock       dropped and counted, bus alignment status bit set
                               for the step if the step is open
step end count or checksum     trailer bits 25 or 26 and bit 0 set, every close
differs                        of the step carries the incomplete bit
atom outside [0, L) on an axis dropped and counted, home status incomplete
step begin while a step is     the open write-back ends as incomplete (count
being written                  mismatch) and the new step opens
write-back after a core reset  dropped until the next step begin, the open
                               step's trailer has bits 28 and 0 set
============================== ================================================

Registers
---------

The registers sit in the ctrl clock domain at 32-bit byte addresses and are
reached by the host port. Until the host port is built, each register holds
its reset value. An access to an address that is not listed, or a write to a
read-only register, completes with an error status. A register access into a
domain whose clock is stopped or held in reset completes with an error status
after a bounded time.

======= ================= ====== ============ ===========================================
Address Register          Access Reset        Function
======= ================= ====== ============ ===========================================
0x00    identity          RO     0x48414C4F   reads "HALO"
0x04    width_next        RW     838,861      halo width R for the step given by
                                              width_step, 1 to L/2 - 1
0x08    width_step        RW     0            step number at which width_next becomes
                                              active
0x0C    width_armed       RW     0            1 makes the change take effect at the
                                              begin of step width_step, cleared by
                                              hardware when it has
0x10    watchdog_time     RW     200          µs from a step's begin to the forced close
                                              of every face still open
0x14    starve_limit      RW     4,096        core cycles without send credit before a
                                              filter drops its face's records
0x18    reset_hold        RW     0            holds core, cd_rx, sclk_l, sclk_r and
                                              rgmii in reset, bits 0 to 4
0x1C    clock_status      RO                  bit 0 PLL_C locked, bits 1 and 2 torus
                                              reference present left and right, bits 3
                                              and 4 link clocks up left and right, bits
                                              8 to 13 cable present per face
0x20    step_status       RO                  bits 15 to 0 open step, bit 16 trailer
                                              pending
0x24    link_status       RO                  bits 5 to 0 link up per face, bits 13 to 8
                                              peer ready per face
0x28    timeouts          RO     0            faces closed by the watchdog
======= ================= ====== ============ ===========================================

The link statistics, the step log of broken steps, the filter and store
counters and the snapshot buffer are reached through the register bus unit,
which is not built yet.

Requests that meet
------------------

============================== ================================================
Requests                       Outcome
============================== ================================================
two faces close in one cycle   both are recorded in that cycle. The output
                               port sends the trailer once every face has
                               closed, whatever the order of the closes
a write to halo_width_next     takes effect only at the armed step's begin.
during a step                  The open step keeps its width. A node that
                               applies a different width from a neighbor marks
                               that face incomplete
a record for a step two ahead  dropped, counted as a protocol error, and the
of the oldest open bank        face's oldest open step ends incomplete if that
                               face has not yet closed it
a neighbor one step ahead      its records go to the other bank of the face and
                               are delivered after the current step's trailer
a link drop before a face's    that face is broken for the oldest open step and
close                          the next one, every bank of the face that opens
                               while the link is down opens broken, and every
                               later-stage face that draws from it closes
                               incomplete
a link drop after a face's     the face stays complete. The drop breaks only
close                          steps whose close had not arrived
a snapshot during a            the snapshot reads the newest step whose bank
write-back                     has closed, tagged with its step number. The
                               write-back's bank is not read
a snapshot whose bank reopens  the reply ends with an error status. A snapshot
before it has been read        therefore starts when its bank's step closes
two readers of one receive     the readers are served in a fixed round-robin
buffer in one cycle            order, and each keeps the arrival order of the
                               face's records. The order between readers is
                               free
records of several faces for   the output port serves the faces round robin.
the output port                The order between faces is free, and within a
                               face it is the arrival order
a reset of core alone          the trailer of the open step is sent after the
                               reset with bits 28 and 0 set
a reset of one side of a       both pointers are cleared before either side
crossing FIFO                  resumes, and the peer sees not ready
============================== ================================================

Host protocol
-------------

The host reaches the registers and the snapshots over UDP on the gigabit
host port. Each node answers on its own MAC and IPv4 address. A node built
with ``NODE_ID`` n (0 to 239) has the MAC address 02:42:48:41:00:n and, after
reset, the IPv4 address 10.66.0.(n + 10), which the host can change through
the ``node_ip`` register. The port answers ARP requests for that address and
takes UDP datagrams to port 18498 (0x4842). Replies go to the MAC, IP and UDP
port that the request came from, from port 18498.

The port takes Ethernet II frames without a VLAN tag, and IPv4 packets
without options or fragments. The IPv4 header checksum is checked on receive
and set on transmit. The UDP checksum is ignored on receive and sent as zero.

========================================= ==========================================
Frame                                     Outcome
========================================= ==========================================
to another unicast MAC address            ignored, not counted
shorter than 64 bytes with its FCS        dropped, counted as a runt
longer than 1,518 bytes with its FCS      dropped, counted as long
bad FCS, or RX_ER asserted in the frame   dropped, counted as bad FCS
IPv4 with options, fragments or a bad     dropped, counted as an IPv4 header error
header checksum
IPv4 to another address, or not UDP to    dropped silently
port 18498
arriving while the receive FIFO is full   dropped whole, counted as a FIFO drop
========================================= ==========================================

Requests and replies
~~~~~~~~~~~~~~~~~~~~

Every field is big-endian. A request is one UDP datagram with this payload.

======= ==================================================================
Bytes   Field
======= ==================================================================
0       opcode: 0x01 read, 0x02 write, 0x03 burst read, 0x04 burst write,
        0x05 statistics read, 0x06 snapshot request
1       zero
2-3     tag, chosen by the host
4-5     word count: 1 for read and write, 1 to 256 for bursts, 0 for a
        statistics read, 3 for a snapshot request
6-7     zero
8-11    byte address, a multiple of 4, ignored by statistics read and
        snapshot request
12-     write data, one 32-bit word after another (write and burst write),
        or the snapshot control, cell range low and cell range high words
======= ==================================================================

The reply has the same header and carries read data after it.

======= ==================================================================
Bytes   Field
======= ==================================================================
0       the request's opcode with bit 7 set
1       status: 0 done, 1 bus error, 2 malformed request, 3 snapshot busy
2-3     tag of the request
4-5     words done before the end or the first bus error
6-7     zero
8-11    address of the request
12-     read data (read, burst read and statistics read)
======= ==================================================================

A burst moves its address up by 4 for each word and stops at its first bus
error, so the word count of the reply points at the failing word. A request
with an unknown opcode, a word count outside its range, a payload shorter
than its word count needs, or an unaligned address is not executed and is
answered with status 2. A statistics read returns the per-face counter block
from 0x1000 to 0x117F (96 words) in address order, and each counter is
sampled when its word is read.

A snapshot request writes the cell range low word to 0x0084, the cell range
high word to 0x0088 and then the control word to 0x0080. The control write
starts the snapshot, and the reply comes when the snapshot has been accepted,
not when it has been sent. A plain write to 0x0080 starts a snapshot as well,
and its stream goes to the writer with that request's tag.

Lost replies
~~~~~~~~~~~~

The port keeps the opcode, tag, source IP address and UDP port of the last
request it executed, and that request's whole reply. A request that matches
all four is not executed again. Its stored reply is sent again instead. Any
other request is executed. A host that resends a request whose reply was
lost therefore keeps its tag, and a host that polls one register must change
the tag each time to get a fresh value. This makes a resent write, counter
clear or snapshot request take effect exactly once.

Snapshot datagrams
~~~~~~~~~~~~~~~~~~

A snapshot streams to the host that requested it as data datagrams and one
end datagram. Register replies can go out between them.

======= ==================================================================
Bytes   Field
======= ==================================================================
0       0x86 data, 0x87 end
1       end: outcome (0 complete, 1 bank reopened before the read ended,
        2 aborted, 3 no closed step), data: zero
2-3     tag of the snapshot request
4-5     records in this datagram, at most 100 (end: zero)
6-7     datagram sequence number within the snapshot, from 0
8-9     step number
10-11   zero
12-15   end: atom records sent in the whole snapshot, data: zero
16-     records, 14 bytes each, the 108-bit record right-aligned in 112 bits
======= ==================================================================

A snapshot request while another snapshot is streaming is answered with
status 3 and changes nothing. The records, their order and the outcome of
each snapshot kind are given in the snapshot section below.
