Top-level verification
======================

The top-level testbench builds a torus of real ``halo_top`` instances in
Verilator, drives every node from its own compute device model and its own
host, joins the nodes with channel models, and checks every node's halo and
trailer against the reference model (:doc:`reference_model`). It is written
from the specification. It touches the design only at the top-level ports,
except for the reset taps, link probes and home store tap described under
`Reaching inside the top level`_.

Structure
---------

The SystemVerilog top ``tb_top`` holds ``NODES`` instances of ``halo_top``
(three for CI, eight and 27 for full-size runs). The torus shape is read
from the case file at run time, so one three-node build runs 1 × 1 × 1,
3 × 1 × 1, 1 × 3 × 1 and 1 × 1 × 3. Nodes that the shape does not use get
no clocks and cost almost no simulation time. The C++ harness parses the
case, generates the home atoms, runs the compute device models, judges every
trailer and reports. The two halves talk through DPI functions.

=========================== ==================================================
File                        Contents
=========================== ==================================================
tb/top/tb_top.sv            torus top, clocks, link wiring, case script polling
tb/top/tb_clock.sv          oscillator with a fixed offset and a slow wander
tb/top/link_channel.sv      channel model of one link direction
tb/top/cd_device.sv         compute bus pins of the compute device model
tb/top/host_phy.sv          RGMII pins of the host's PHY
tb/top/phy_management.sv    the PHY's MDIO, MDC and reset pins
tb/top/reset_taps.svh       per-domain reset taps into ``halo_top``
tb/top/link_probes.svh      link receive probes and link state reports
tb/top/home_taps.svh        home store tap that plants a double ECC error
tb/top/training_taps.svh    training frame loss and the checks of rules 12 and 14
tb/top/oscillator_taps.svh  local oscillator stop
tb/top/tb_harness.cpp       compute device model, event script, checking
tb/top/tb_host.cpp          host model: frames, register protocol, snapshots
tb/top/tb_phy.cpp           PHY management checks
tb/top/tb_case.cpp          case file parser
tb/top/tb_main.cpp          Verilator main loop and DPI functions
tb/top/run_cases.py         case runner and expected-failure handling
tb/top/tb_selftest.sv       self-test top for the harness pieces
tb/top/tb_loopback_node.cpp small node model that answers the self-test's host
tb/top/tb_host_port.sv      bench of the host model against ``host_port`` alone
tb/top/plant_face_swap.py   writes the face-swapped copy of ``halo_top``
tb/top/run_planted.py       planted bad inputs for the fault cases' checks
tests/cases/tb/             case files and the expected-failure list
=========================== ==================================================

Clocks
~~~~~~

Each node has its own 25 MHz local oscillator, 100 MHz compute device clock
and 125 MHz PHY receive clock. Each oscillator has a fixed offset drawn from
±50 ppm and a sinusoidal wander of ±5 ppm with a period near 200 µs. Edge
times are kept in a real accumulator because the offsets are far below the
1 ps time step. The 25 MHz torus reference is common to all nodes, so the
links are mesochronous, and it feeds both ``torus_ref_l`` and
``torus_ref_r``. A case can stop it for one node.

Channel model
~~~~~~~~~~~~~

One channel model sits in front of every receiving face and carries the two
data pairs and the forwarded clock pair of the neighbor's opposite face. Each
pair has the cable delay (3 ns), its own skew of -150, -75, 0, 75 or 150 ps,
and a sinusoidal phase drift common to the link (±30 ps over 150 µs by
default). Bit flips are one unit interval (1,667 ps) wide and strike the data
pairs at random times, at a set rate per bit. A drop holds all three pairs of
both directions of the cable static for a set time.

Every link has the same cable delay and drift, and the skews take only five
values, so edges of different links fall in the same time step. Verilator
evaluates its triggers once a time step, and a distinct delay per pair made
the simulation nearly four times slower. The skew between the pairs of one
link, which the link's deskew must remove, is still random.

Every edge is delayed by a forked process. Verilator blocks a process for the
length of an intra-assignment delay, so ``q <= #d a`` drops every edge that
arrives while an earlier one is still in flight when d is longer than a
unit interval.

Compute device model
~~~~~~~~~~~~~~~~~~~~

The device side follows the compute bus section of the specification. Data
change on the falling edge of the forwarded clock, a record takes three
beats, and idle slots carry the sync pattern. The device sends at least four
idle slots before every step begin, then the step begin, the home atoms in
the case's write-back order with random stalls (idle slots) between them, and
a step end with the atom count and step checksum. Each node starts a step at
the case's step time plus a fixed offset below 1 µs.

The receiving side samples ``cd_tx_data`` on the rising edge of
``cd_tx_clk``, locks to the slot phase after two idle slots at the same
phase, and loses lock on a slot that begins with kind 0 and is not an exact
idle slot. It collects the step begin, the halo atoms and the trailer. A
loss of lock is a failure except within 2 µs of a reset of that node's core.

Host model
~~~~~~~~~~

Every node has a host behind its own PHY model. The PHY has its own 125 MHz
oscillator with the offset and wander of the other clocks. It models the
internal delay of an RGMII-ID PHY in both directions. RXD and RX_CTL change
on the edges of the PHY's clock, and RGMII_RXC reaches the FPGA a quarter
period (2 ns) later, so the FPGA samples the middle of each half cycle. On
the transmit side the PHY samples TXD and TX_CTL 2 ns after each edge of
RGMII_TXC, which the FPGA launches edge-aligned with the data. Bits 3:0 and
the valid bit travel on the rising half, bits 7:4 and valid xor error on the
falling half. The RGMII side of the PHY ignores ``phy_reset_n`` and passes
frames during the 10 ms power-on hold, because nearly every case ends
before the hold does. Only the management side below obeys the reset.

The host has the MAC address 02:10:20:30:40:01, the IPv4 address 10.66.0.1
and UDP port 0xC000 + n towards node n. Node n is strapped to node number
n unless the case gives it another (``node_number``), and it answers on the
MAC and IPv4 address that follow from its number (see "Node number" in
:doc:`interface`). The host builds every frame itself:
preamble and SFD, Ethernet II header, IPv4 header with its checksum, UDP
header with a zero checksum, the request of :doc:`interface`, padding to 60
bytes and the FCS, then a gap of 12 bytes. The CRC-32 (of "123456789") and
the IPv4 header checksum (of a common textbook header) are checked against
their known answers at the start of every case with a host line.

Every frame from a node is checked for its preamble, FCS, error symbols,
length (64 to 1,518 bytes), the MAC, IPv4 and UDP addresses and ports of the
reply rule, a good IPv4 header checksum, a zero UDP checksum and consistent
lengths. A reply must carry the request's opcode with bit 7 set, its tag,
its address, bytes 6 and 7 zero, the expected status and a word count and
payload length that agree with each other. Snapshot data and end datagrams
have their own opcodes (0x90 and 0x91), so they are never taken for replies.

The host sends its requests one at a time in the order of the case file. A
request goes out at its time or when the previous one is finished, and a
request is finished by its reply, by its time-out (a failure) or, for a
frame that must be dropped, by a quiet time without a reply. A resend
repeats the last request frame without a planted fault, byte for byte, and
its reply must equal the first reply byte for byte. A reply that arrives for
a request that is not waiting is a failure, except one reply to the request
whose reply a reset of the transmit side cut, which the port may send again
and which is then judged as that request's reply.

A request that starts a snapshot (opcode 0x06, or a write to 0x0080 that
succeeds) opens a stream for its tag. The data datagrams must carry
consecutive sequence numbers from 0, one step number, byte 1 and bytes 10 to
15 zero, and at most 100 records of 14 bytes each. The end datagram must
give the number of atom records received. A datagram for a tag without an
open stream is a failure, so a snapshot request that runs twice is caught. A
stream that has not ended within its time limit is a failure. A snapshot
with outcome 0 must hold exactly the records of its step that its kind
selects (see "Snapshots" in :doc:`interface`) as a multiset: the home atoms
as written back and in that order (kind 0), one face's received records
(kind 1), the node's whole halo with the faces in order (kind 2), or the
home or received atoms of a cell range (kinds 3 and 4, with each received
atom in the cell of its face's bins). For a step judged exact the records
come from the fault-free relay. For any other step they are the records
that the node delivered to its compute device, which the trailer check has
judged against the model. A snapshot with outcome 1 must hold a subset of
them without duplicates.

The host model also knows the halo width that each node applies to each
step. It records every successful write that sets ``width_armed`` with the
``width_next`` and ``width_step`` values last written to that node. An armed
width applies to the step of that number on that node when its reply came at
least 2 µs before the node's first write-back beat of the step, and not when
the request was sent after that beat. An arming between the two fails the
case, because the outcome is then left to the design. A later arming replaces
an earlier one that has not applied. A step in which every node uses the
same width is judged with that width. A step whose widths differ between
nodes is judged by the model, which marks the faces between them incomplete
with trailer bit 31. The close records of every step with a width other than
L/5 are compared with the model, width included.

PHY management model
~~~~~~~~~~~~~~~~~~~~

Every node's ``phy_mdc``, ``phy_mdio`` and ``phy_reset_n`` pins go to a PHY
management model, a clause 22 MDIO slave at PHY address 1 with a pull-up on
MDIO. It takes each bit on the rising edge of MDC and checks the frame: at
least 32 preamble ones, start 01, opcode 01 or 10, the write turnaround 10,
and in a read a released line (high) in the first turnaround bit. In a read
to address 1 it drives 0 in the second turnaround bit and then the 16 data
bits, each 300 ns after MDC rises, the latest that clause 22 allows, and
releases the line 300 ns after the last rising edge. While it drives, the
line must carry its own bit. Other addresses are not answered, so a read of
them gives 0xFFFF from the pull-up.

============ ============ ====== ==========================================
Register     Reset value  Access Use in the cases
============ ============ ====== ==========================================
0            0x1140       RW
1            0x796D       RO
2            0x4248       RO     read-only value to read back
3            0x4D10       RO
4            0x01E1       RW     written and read back, restored by a reset
9            0x0300       RW
others       0x0000       RO
============ ============ ====== ==========================================

While ``phy_reset_n`` is low the model answers nothing and its registers
return to their reset values. It reports every level of the pin to the
harness, with the ctrl cycles since ctrl left reset (taken from
``ctrl_clk`` and ``ctrl_rst`` inside ``halo_top``), and every frame with its
fields.

The harness checks the following, the last three only in a case with
``phy_checks 1``:

* every successful write to ``mdio_command`` gives exactly one frame with
  its opcode, PHY address, register and, for a write, data, and no other
  frame appears, so a refused command must not start one,
* the pin is low at the start,
* a host line with ``phy_reset`` finds the pin at that level when its reply
  arrives,
* the pin first rises 500,000 to 500,003 ctrl cycles after ctrl leaves
  reset, which is the power-on hold of ``PHY_RESET_CYCLES`` (10 ms) with
  three cycles for its registers,
* MDC has a period of 480 ns and high and low times of 240 ns, each within
  0.1 %, and every change of MDIO that the model did not make comes at least
  220 ns before the next rising edge of MDC and at least 220 ns after the
  last. The master changes MDIO as MDC falls, so both margins are an MDC
  half period, and a ctrl cycle is allowed for the registers,
* every commanded frame was seen by the end of the case.

Checking
~~~~~~~~

Every trailer is checked when it arrives. The count and checksum must match
the records delivered since the step begin (skipped for a trailer that
carries the core-reset bit, because the reset clears both). The halo is then
judged in one of three ways, chosen per step from the case's events.

================ ===============================================================
Judge            Rule
================ ===============================================================
exact            status zero and the halo equal to the model's relay as a
                 multiset, with no duplicates, misses or extras
model            the trailer status equal to the model's relay with the step's
                 faults on every bit the model defines. A complete trailer
                 needs the exact halo, an incomplete one a subset of the
                 fault-free halo with no duplicates
exact or flagged either exact, or incomplete with a subset of the fault-free
                 halo and no duplicates
================ ===============================================================

A face whose sender cannot close before the watchdog fires (because one of
the sender's own sources is held open by a neighbor whose core is in reset)
is still open when the receiver's watchdog fires, and which happens first
depends on the start skew of the two nodes. The reference model closes such a
face incomplete, so the testbench accepts either the timed-out bit or the
face-incomplete bit there, and requires one of them.

The fault-free relay is run with receive banks of unlimited size, so it is
the whole halo even for a step in which a bank overflows, and it is run on the
home atoms as the design receives them, so a corrupted atom is relayed as
corrupted. Three more checks apply to a step with a home fault or a clustered
population:

* every close record that a link port hands to core (seen by the link
  probes) must carry the model's incomplete bit and width, and its count and
  checksum where the sender's sources are exact. A lossy source leaves the
  order of arrival, and so which records a full bank kept, to the design,
* on an incomplete trailer, every record of a face that the model calls
  exact (nothing lost on the way and no lossy source upstream) must be
  delivered,
* on an incomplete trailer, a face that the model gives as overflowed must
  deliver exactly a full bank (1,024 records). The delivering face of a
  record is the last axis on which it lies outside the box, and its sign.

Steps without an event are judged exact. A step whose event is given to the
model is judged by the model, and the steps that follow an event for its
``settle`` count are judged exact or flagged, because the time a link or
domain takes to recover is not visible at the pins. The last step of a case
should be outside every settle window, so recovery is shown by an exact step.
The relay is compared with the brute-force search once per case, on the first
step checked. A trailer latency (first beat of the step begin to last beat of
the trailer) above the case's bound fails. A step without a trailer by the
case's time limit fails.

Each case run prints its events, every check as it happens and a progress
line every 25 µs of simulated time, and ends with ``<case>: N passed,
N failed``. It exits non-zero on any failure.

Home faults and clusters
~~~~~~~~~~~~~~~~~~~~~~~~

A home fault changes one atom of one node's write-back after the device has
fixed the step end count and checksum. The atom is the one in the -x slab
nearest x = 0.05 L. ``fault=flip`` inverts bit 21 of its x coordinate, which
moves it to about 0.55 L, out of the slab, so only the checksum differs.
``fault=drop`` leaves it out of the write-back and out of the checksum, so only
the count differs. The model gets the home status (``HOME_CHECKSUM`` or
``HOME_COUNT``) and the home atoms as sent, and the step is judged by the
model.

A cluster replaces one node's home atoms of one step with ``count`` atoms
within ``extent`` of one face, drawn by the model's cluster generator. The
model applies the 1,024-record bank to every face, so a step with a cluster
is judged by the model whether or not a bank overflows.

Reaching inside the top level
-----------------------------

Seven things cannot be done from the pins. ``tb/top/reset_taps.svh``,
``tb/top/link_probes.svh``, ``tb/top/home_taps.svh``,
``tb/top/training_taps.svh`` and ``tb/top/oscillator_taps.svh`` hold the
paths into ``halo_top`` that they use, and the link statistics are read at
the end of the run in ``tb_top.sv``.

Domain resets go through the reset_hold bits of the supervisor, which are
forced on the ``reset_hold`` net exactly as a host write would set them. The
reset is then asserted at once and released by the domain's own synchronizer
while traffic continues, so the first cycle after the reset carries traffic
on every port that has any. The bit for the RGMII domains resets rgmii_rx
and rgmii_tx together. ctrl has no hold bit, so ``ctrl_rst`` is forced and
released on a falling edge of ``ctrl_clk``. rgmii_rx and rgmii_tx alone are
reset the same way, through ``rgmii_rx_rst`` released on a falling edge of
``rgmii_rxc`` and ``rgmii_tx_rst`` on a falling edge of ``rgmii_tx_clk``. Each
tap forces the idle value before its release, because a released variable
keeps its forced value until its driver next assigns it, which for a
register can be never. The ctrl, rgmii_rx and rgmii_tx taps report the
release time to the host model, which can put a request's first byte into
the first receive cycle after it.

The home store tap plants an uncorrectable error in one stored word, the
atom in the middle of the step's write-back. It has two forms, and the case
event chooses one:

* ``fault=ecc`` waits for the falling clock edge before the home store writes
  the atom (``write_enable`` with ``write_address`` equal to the bank and
  index) and forces two of the seven check bits of the word being written
  (``write_check``, bits 0 and 6) inverted for exactly that write,
* ``fault=ecc_data`` lets the write land and, on the next falling edge,
  inverts data bits 12 and 13 (atom index bits 0 and 1) of that word in
  ``memory_even`` or ``memory_odd``, the memory that both the broadcast and
  the snapshot port read. The compute device sends the atom intact, so the
  bus count and checksum still match.

Both bit pairs lie in the one 116-bit word that holds the whole record with
its seven check bits and overall parity, so the stored word has a double
error. The broadcast reader must flag it and pass the atom on as stored. The
reader issues an atom at the earliest in the cycle after its write, so its
memory read falls on the rising edge after the data tap's falling edge and
sees the inverted bits. The data tap reports the plant to the harness only
when the stored word changed by exactly its mask before the reader passed
that index, and a plant that is never reported fails the case.

The tap takes its target from the harness by polling every 20 ns. Each poll
writes into spare variables, which are copied into the tap's address and
mask only when a target is handed over. A poll that wrote the mask directly
cleared it during the data tap's wait for the write, so the tap inverted
nothing (see the record of the home store ECC runs).

The credit tap in ``tb/top/link_probes.svh`` holds one face's
``token_room`` low inside its link port while a case's credit line holds it.
That flop gates both the receive crossing FIFO's read and ``rx_valid``, so
the receive buffer takes no record and none twice, and no frame token goes
back to the sender. It models a neighbor whose core reads its receive FIFO
slowly, which the channel model cannot do. The tap polls the harness every
20 ns and releases the flop, which its own register then drives again at
the next core clock.

Link probes watch the handshake at the core side of each link port
(``rx_valid``, ``rx_ready``, ``rx_record`` of ``g_face[f].u_link``). They time
the close records, so that a drop can be placed just after a face's close,
and they check that a drop meant to precede the close did. They also give
each link's record rate in the full-size runs, and on a step with a home
fault or a cluster they hand every close record to the close check. Changes
of ``link_up`` and ``peer_ready`` are logged.

At the end of a run every link's CRC error, retransmission and retrain
counts are printed next to the flips its channel delivered.

The training tap makes one receiving face lose every TS1 and TS2 for a set
time after the face first enters frame mode. At the end of each such frame
it forces ``rx_hold_ok`` of the face's ``link_protocol`` low, the flag with
which the protocol takes the frame's CRC verdict, so the deframer, the drift
tracking and the framing timeout still see a good frame. The force is made
again for every training frame, because the protocol's own load of the flag
replaced a forced value in Verilator, and before the release the tap puts
back the verdict of the frame held, which it copies from ``frame_ok``. The
tap counts the lost frames and the face's own training restarts, and the
case requires a lost TS1, a lost TS2 and one restart fewer than the training
restart times that fit into the loss (two in 60 µs).

In a case with a training loss the tap also checks two protocol rules on
every link. A restart that neither the start of frame mode nor an applied
TS1 caused is a restart by rule 12, and it must come at least 2,400 sclk
cycles (the training restart time) after the end's last progress: the start
of frame mode, its own last restart, an applied TS1 or an applied TS2 that
echoes its own id. A TS2 that echoes the end's own id must never be applied
while the end is in UP (rule 14). The tap reads ``own_id``, ``state``,
``rx_applying``, ``got_ts1``, ``got_ts2``, ``open_session`` and ``rx_hold``
of each ``link_protocol``, each before the edge that acts on it, and sees
the restart at the next edge as a change of ``own_id``.

The oscillator tap forces the node's ``local_osc`` input low while the case
stops it, so PLL_C loses lock and every local domain goes into reset, and
releases it when the oscillator runs again.

Cases
-----

The case files are in ``tests/cases/tb/ci/`` (``make tb-test``, and
``make tb-test-8`` for the cases named ``*_2x2x2``),
``tests/cases/tb/full/`` (``make tb-full-8``) and
``tests/cases/tb/full_3x3x3/`` (``make tb-full-27``). R is the register's
reset value (L/5) unless a case's host arms another width. The CI cases
write 40 to 120 atoms a node a step with random stalls and start their
first step at 120 µs, after every link of the three-node torus is up
(101.4 µs at commit 20e5374). Their step period is 25 to 60 µs, except in core_reset and
core_reset_output, whose period of 205 µs exceeds the 200 µs watchdog time
as in the product, in core_reset_host, whose host sets the watchdog to
50 µs for a period of 70 µs, and in bank_overflow, whose 1,100 records take
110 µs on one link at 10 M records/s. snapshot_reopen writes 1,000 atoms a
step on one node. The late-record, lost-step and slow-credit cases pace their
steps by the trailers or give steps their own times (see `Pacing and step
plans`_) and set the watchdog time and starve_limit through the host. The
training_loss cases start their first step at 200 µs, after the lost
training frames.

A loss of the torus reference, a reset of ctrl and a loss of PLL_C lock
stop the link clocks without a PLL reset when the link PLL keeps or
regains its lock (see "Relock time" in :doc:`clocks_resets`), and the links
come up again about 100 to 130 µs after the reference's return, ctrl's
release or the oscillator's restart. The first step that must be exact
begins at least 180 µs after that point (62 µs of reference check, 1.6 µs
of steady count and release, and the 116 µs retrain budget), and the steps
in between are judged exact or flagged. A ``relock`` line of a case names
the event or oscillator stop, a side and a bound. Each link of the side
must go down after the event starts and be up at both ends within the
bound of its end, and ``pll_reset=no`` or ``pll_reset=yes`` requires the
side's PLL to see no RST, or one pulse of at least 1 ms that rises no
earlier than the 300 µs wait allows. The figures below are from
``.ci/run`` on a fresh clone of d21061a (the RTL of c6c94b6), with other
runs on the machine.

====================== ===== ================== ============ ========== =========
Case                   Steps Links up after the First exact  Simulated  Wall time
                             return, release or step after
                             restart            the relock
====================== ===== ================== ============ ========== =========
reference_loss         6     105.2 µs           5, 420 µs    426.9 µs   120 s
reset_ctrl             8     112.8 µs           7, 365 µs    372.7 µs   95 s
pll_core_loss          3     101.4 µs           1, 320 µs    538.0 µs   83 s
pll_core_loss_long     3     101.4 µs           1, 330 µs    556.2 µs   87 s
reference_side_2x2x2   6     128.9 to 129.0 µs  5            341.3 µs   494 s
oscillator_relock      5     101.2 µs           4            364.9 µs   60 s
pll_needs_reset        4     1,435.9 µs         3            1,805.6 µs 207 s
====================== ===== ================== ============ ========== =========

=================== ========= ==================================================== ==========
Case                Torus     What it checks                                       Review row
=================== ========= ==================================================== ==========
loop_1x1x1          1 × 1 × 1 every link looped to the node's own opposite port,   \-
                              step numbers wrapping past 65535
torus_3x1x1         3 × 1 × 1 + and - ports reach different nodes on x             DR-7
torus_1x3x1         1 × 3 × 1 the same on y                                        DR-7
torus_1x1x3         1 × 1 × 3 the same on z                                        DR-7
crc_flips           3 × 1 × 1 bit flips at 2·10⁻⁵ a bit on every data pair force   \-
                              CRC errors and retransmissions (both counted and
                              required), every step exact
phase_drift         1 × 3 × 1 link phase drifting ±400 ps over 100 µs, every step  \-
                              exact
drop_before_close   3 × 1 × 1 x cable dropped for 10 µs, 1 µs into a step, flags   DR-2, DR-5
                              as the model gives them, exact again after relock
drop_after_close    3 × 1 × 1 x cable dropped for 10 µs, 0.1 µs after both         DR-5
                              directions closed, the step stays complete
core_reset          3 × 1 × 1 core of node 1 held in reset for 5 µs mid-step,      DR-2, DR-4,
                              neighbors' flags as the model gives them, the reset  R-3
                              node's trailer with bits 0 and 28, next step exact
core_reset_output   1 × 1 × 1 core reset three times, 20 ns apart in the step,      DR-4, R-3
                              while the output streams a halo of about 650
                              records, every delivered record in the halo, next
                              step exact
owed_trailer        3 × 1 × 1 core of node 1 reset with steps 40 µs apart, the     DR-2, R-3
                              next step's begin must close the step whose
                              trailer is owed, so every trailer comes within
                              45 µs
reference_loss      3 × 1 × 1 torus reference of node 1 stopped for 40 µs during   DR-3
                              the write-back, every trailer within the 200 µs
                              watchdog time and flagged as the model gives it,
                              exact again from step 5, after the relock, with
                              no PLL reset and the links up within 500 µs. The
                              host reads ctrl and core registers of node 1 and
                              its statistics while the reference is gone
                              (clock_status bits 1 to 4 low) and after the
                              relock (high)
late_records        2 × 1 × 1 node 1's write-back of step 1 paused for 50 µs after \-
                              30 of 100 atoms, so node 0's x faces time out in
                              steps 1 and 2 on a 20 µs watchdog, with every device
                              beginning a step after the trailer before. Node 1's
                              late records of step 1 must be dropped, so node 0's
                              step 3 is exact or has its x faces timed out, never
                              complete over a wrong halo
late_records_rule   2 × 1 × 1 the same with steps 10 µs apart and devices that     \-
                              begin by the compute bus rule, so each begin closes
                              the step before at once
lost_steps_1x1x1    1 × 1 × 1 1,200 atoms, then five steps of 0 to 4 atoms, each   \-
                              begun as soon as the write-back before has ended.
                              Every step gets its own trailer or the shared
                              lost-step trailer, and the later steps are exact
lost_steps_2x1x1    2 × 1 × 1 node 0's broadcast of 1,000 atoms held for 80 µs by  \-
                              a neighbor that returns no credit (starve_limit
                              1,000,000), and two steps begun at once behind it.
                              Every step gets its own trailer or the shared
                              lost-step trailer, and the steps begun later by the
                              rule are exact
lost_steps_jump     2 × 1 × 1 the same with the third step numbered five on, so a  \-
                              step lost in the home store may come back renumbered
                              with bit 29
slow_credit\_       1 × 3 × 1 node 1's -y face returns credit in a 1 µs window     DR-2
watchdog                      every 200 µs, starve_limit 1,000,000 and a watchdog
                              of 40 µs, with every device beginning a step after
                              the trailer before. Every trailer leaves within the
                              watchdog time and 2 µs, plus one bus slot for each
                              record delivered after it, and node 0's held steps
                              are incomplete
reset_ctrl          3 × 1 × 1 ctrl reset alone on node 0 while a host request      DR-4
                              arrives, which retrains all six links with no PLL
                              reset, every link up within 500 µs of ctrl's
                              release, later steps exact or flagged, last step
                              exact. The cut
                              request gets no reply, the request behind it is
                              answered from reset values
reset_sclk_l,       3 × 1 × 1 one side's link domain reset alone on node 0         DR-4
reset_sclk_r
reset_cd_rx         3 × 1 × 1 compute bus capture reset alone on node 0            DR-4
reset_rgmii         3 × 1 × 1 both RGMII domains reset on node 0 (one hold bit)    DR-4
home_checksum       3 × 1 × 1 node 1's device flips x bit 21 of one -x slab atom   R-2
                              after fixing the step checksum. Node 1's trailer
                              has bits 0 and 26, every face drawing on node 1
                              closes incomplete (reader bit 4, trailer bits 24
                              to 19) as the model gives it, the halo is the
                              relay of the atoms as sent, next step exact
home_count          3 × 1 × 1 node 0's device drops one -x slab atom from its      R-2
                              write-back and checksum, so the count alone
                              differs (trailer bit 25), otherwise as
                              home_checksum
bank_overflow       3 × 1 × 1 node 0 writes 1,100 atoms within 0.1 L of its +x     \-
                              face into node 1's -x bank of 1,024. That face is
                              overflowed (trailer bits 0 and 7), node 1's y and
                              z faces, fed from it, close incomplete, node 1
                              delivers a full bank from -x and no duplicate,
                              nodes 0 and 2 end complete, next step exact
training_loss       3 × 1 × 1 node 1's -x face loses every TS1 and TS2 from node 0 \-
                              for 60 µs after it enters frame mode, and restarts
                              its training every 16 µs meanwhile. No end may
                              restart training sooner than 2,400 sclk cycles
                              after its last progress, no matching TS2 may
                              reach an end in UP, every link comes up once and
                              stays up with no retrain, every step exact
training_loss\_     2 × 1 × 1 the same on node 0's +x face, whose neighbor is      \-
2x1x1                         also its -x neighbor
training_loss\_     1 × 3 × 1 the same on node 2's +y face                         \-
1x3x1
pll_core_loss       1 × 1 × 1 the host writes width_next = 12,345 without          \-
                              arming it, then the local oscillator stops for
                              12 µs after the first step. Once the links are up
                              again, every link begin and close record of the
                              later steps carries 838,861, both steps are exact
                              at that width, and width_next, width_armed and
                              width_active read 838,861, 0 and 838,861
pll_core_loss\_     1 × 1 × 1 the same with the oscillator stopped for 24 µs       \-
long
oscillator\_        1 × 1 × 1 local oscillator stopped for 20 µs between steps,    \-
relock                        references running. Every link up within 500 µs of
                              the restart, no RST on either link PLL, step 4
                              exact. Fails on the controller of release 1.2,
                              whose links came up after 1,081 µs
pll_needs\_         1 × 1 × 1 left reference lost for 10 µs and PLL_L left         \-
reset                         needing its reset. One RST pulse of at least 1 ms
                              on PLL_L after the 300 µs wait, none on PLL_R,
                              every link up within 1,550 µs of the return, step
                              2 incomplete, step 3 exact
reference\_side\_    2 × 2 × 2 node 3's right reference lost for 40 µs in a step.  \-
2x2x2                         Its +x, +y and +z links and their far ends on
                              nodes 2, 1 and 7 up within 500 µs of the return,
                              no RST on PLL_R, step 5 exact. Runs on the
                              eight-node build (``make tb-test-8``). Fails on
                              the controller of release 1.2, whose links came
                              up after 1,040 µs
dense_random_2x2x2  2 × 2 × 2 2,048 atoms a node in random order, no stalls,       DR-1, DR-6,
                              four steps 250 µs apart, latency against 150 µs,     R-4
                              link record rates. Node 0 takes a whole-halo
                              snapshot of step 1 that must end complete before
                              step 3 reopens its banks, and after the last
                              step a whole-halo snapshot that must equal the
                              model record by record. Statistics of node 1
                              against the link probes
dense_x_slowest\_   2 × 2 × 2 the same with x-slowest cell order, without the      DR-1, DR-6,
2x2x2                         snapshot after the last step                         R-4
dense_z_slowest\_   2 × 2 × 2 the same with z-slowest cell order                   DR-1, DR-6,
2x2x2                                                                              R-4
dense_face_last\_   2 × 2 × 2 the same with the -x face slab written last          DR-1, DR-6,
2x2x2                                                                              R-4
dense_py_last\_     2 × 2 × 2 the same with the +y face slab written last          DR-1, DR-6,
2x2x2                                                                              R-4
dense_pz_last\_     2 × 2 × 2 the same with the +z face slab written last          DR-1, DR-6,
2x2x2                                                                              R-4
core_reset_5x1x1    5 × 1 × 1 core of node 2 held in reset mid-step, nodes 0 and   DR-2
                              4 draw nothing from it and must end the step
                              complete
home_checksum\_     5 × 1 × 1 home_checksum on node 2, nodes 0 and 4 must end the  R-2
5x1x1                         step complete with the exact halo
dense_random\_      3 × 3 × 3 2,048 atoms a node in random order, no stalls, two   DR-1, DR-7
3x3x3                         steps 250 µs apart, latency against 150 µs, link
                              record rates, three clock groups
dense_z_slowest\_   3 × 3 × 3 the same with z-slowest cell order                   DR-1, DR-7
3x3x3
=================== ========= ==================================================== ==========

In a torus three nodes wide every node neighbors both others, so in the CI
cases DR-2's nodes that did not rely on the affected node show only per
face: the faces that did not draw on it close complete, as the model
requires. core_reset_5x1x1 in the full-size set has whole nodes that must
end the step complete. In the CI set bank_overflow has such nodes, because
only node 1's -x face overflows, so nodes 0 and 2 draw nothing from it and
must end the step complete.

No row of the design review covers overflow. bank_overflow checks the rule of
the product requirements that a node that overflows reports it and never
delivers a partial halo as complete.

Host cases
~~~~~~~~~~

These cases drive the host port of each node and judge every reply by the
request and reply rules of :doc:`interface`. Their steps are judged as in the
other cases. ``host_port`` and ``host_port_resets`` in
``tests/cases/tb/selftest/`` run the host model against ``host_port`` alone
(``make tb-host-port``), with a register file in place of the register bus.

=================== ========= ==================================================== ==========
Case                Torus     What it checks                                       Review row
=================== ========= ==================================================== ==========
host_registers      3 × 1 × 1 ARP and reads on each node's own MAC and IP, reads,  \-
                              writes and bursts of ctrl and core registers,
                              refused writes, unlisted addresses, an unaligned
                              address and a burst of 257 (status 1 and 2), a
                              resent read answered from the stored reply and
                              not executed (host_requests_executed moves by 1),
                              a resent counter clear that does not clear a bad
                              frame counted after it, bad FCS, RX_ER, runt,
                              long, bad IPv4 checksum, IPv4 options and another
                              MAC dropped and counted where the table says, a
                              UDP checksum ignored, statistics whose record
                              counts equal the link probes
width_change        3 × 1 × 1 nodes 0 and 2 arm L/10 for step 4 and node 1 for     R-1
                              step 5, one node at a time while steps run, so
                              step 4 is judged by the model with each node's
                              width (faces between different widths
                              incomplete, trailer bit 31) and steps 5 and 6 are
                              exact at L/10. Every node then arms 600,000 for
                              step 7, and a width written to node 2 during
                              step 7 without arming changes neither step 7 nor
                              step 8. width_active, width_in_use and
                              width_armed are read back
core_reset_host     1 × 1 × 1 core held in reset for 60 µs mid-step while the      DR-3
                              host reads: core registers and the statistics
                              answer with status 1 within the bridge time,
                              ctrl registers answer, the core counters restart
                              at zero after the reset. The watchdog is set to
                              50 µs through the host first
reset_rgmii_rx      1 × 1 × 1 rgmii_rx reset alone while a long request            DR-4
                              arrives. The cut request gets no reply, and a
                              request whose first byte is in the first cycle
                              after the release must be answered and counted
reset_rgmii_tx      1 × 1 × 1 rgmii_tx reset alone while a 96-word reply           DR-4
                              leaves, a request in the first receive cycle
                              after the release is answered, a statistics read
                              and its resend agree byte for byte
home_faults         3 × 1 × 1 an uncorrectable home ECC error on node 1 (trailer   R-2
                              bit 27) and a loss of compute bus alignment on
                              node 0 (trailer bit 30), each judged by the model
                              with the close records compared, and the
                              ecc_uncorrectable and slot_errors counters
home_ecc_data       3 × 1 × 1 two data bits of one stored home word inverted       R-2
                              after its write: trailer bits 27 and 0 on node 1,
                              judged by the model, and ecc_uncorrectable read
                              by the host as 0 before and 1 after
snapshot_halo       3 × 1 × 1 every snapshot kind against the model: the whole     \-
                              halo of a step taken with the wait bit, one face,
                              the home atoms in write-back order, a home cell
                              range and a halo cell range, and a snapshot
                              started by a plain write to the control register.
                              A resent snapshot request is answered from the
                              stored reply and streams once, a request while a
                              snapshot runs gets status 3, and the status
                              register shows the end
snapshot_reopen     1 × 1 × 1 a whole halo of about 1,600 records read with the    R-4
                              wait bit, steps 60 µs apart. Step 4 reopens the
                              banks of step 2 before the host port has taken
                              the records beyond the 1,024-record buffer, so
                              the stream must end with outcome 1 and hold only
                              records of step 2
phy_management      1 × 1 × 1 one step, then the torus reference is removed to the \-
                              end, which stops the link clocks for the 10 ms
                              power-on hold. During the hold phy_reset_n stays
                              low through phy_control writes of 1 and 0, and an
                              MDIO read gives 0xFFFF. After it the pin is high,
                              the host writes PHY register 4 and reads it back
                              and reads register 2, an MDIO read command while a
                              transaction runs gets status 1 and starts no
                              frame, an absent PHY reads 0xFFFF, and phy_control
                              holds the PHY in reset (pin low, a read gives
                              0xFFFF) and releases it (register 4 back at its
                              reset value)
node_straps         2 × 1 × 1 node 0 strapped as node 1,234 and node 1 as 2,047.   \-
                              Each answers ARP and reads of node_number,
                              node_mac_high, node_mac_low and node_ip on its own
                              MAC and IPv4 address (02:42:48:41:04:D2 at
                              10.66.5.210, 02:42:48:41:07:FF at 10.66.8.255).
                              Neither answers an ARP request for the other's
                              address, a read to its own MAC with the other's
                              IPv4 address or a read to the other's MAC and
                              address, and host_frames_received leaves the
                              frame to the other's MAC uncounted
reset_hold_rgmii    1 × 1 × 1 the host writes reset_hold = 0x10, whose reply       \-
                              may be lost. An ARP request, sent again every
                              10 µs, is answered within 95 µs of its first copy,
                              so within 100 µs of the write, a read of identity
                              is answered right after it, and reset_hold bit 4
                              reads 0
=================== ========= ==================================================== ==========

reference_loss and core_reset_host also request a snapshot, during the
reference loss (outcome 0, compared with what the node delivered in that
step) and during the core reset (status 3).

reset_rgmii keeps both RGMII domains on their shared hold bit. The host
cases add the register side of DR-3 and R-1 and the single RGMII domain
resets of DR-4, which the earlier cases could not reach.

Expected failures
-----------------

A case that fails because of the design stays in its folder and is listed
with its reason in ``tests/cases/tb/expected_failures.txt``. The runner
prints each listed failure with its reason and does not fail the target for
it. A listed case that passes fails the target until it is taken off the
list.

The list holds one case. phy_management fails one check of its 38: MDC is
high for 220 ns in the last bit of every MDIO frame, where the host port
section gives every bit a high half of 240 ns. The shortest high time is
still above the 160 ns of clause 22, and every other check of the case
passes (see the run record of the release cases).

The list was empty from commit 67541db until phy_management was added. Two
cases were on it earlier, and each left it when a run of a later commit
passed:

================== ============== ==============================================
Case               Passes since   Failure
================== ============== ==============================================
core_reset_output  99202e9        A reset of core cut the compute bus output
                                  slot, and the device received a record made of
                                  a halo record's first two beats and the first
                                  beat of the idle pattern (atom index 369609).
                                  The trailer flagged the step (bits 0 and 28).
owed_trailer       65c1b82        The next step's begin did not close a step
                                  whose trailer was owed, so the neighbors of a
                                  reset node sent that trailer only at the
                                  200 µs watchdog time. Which commit changed
                                  this was not traced.
================== ============== ==============================================

Running
-------

You build and run the three groups with make:

================ =================================================================
Target           What it does
================ =================================================================
tb-selftest      builds the harness without the design, loops the compute device
                 model back on itself, sends a PRBS through one channel, runs
                 the host model against a small node model, and requires each
                 of three faults planted in that node model (a bad FCS, a lost
                 reply, a wrong read word) to fail its check
tb-test          builds the three-node torus and runs every CI case, six at a
                 time (``TB_JOBS``, default 6, sets both the build jobs and the
                 cases run at once). phy_management starts first because it
                 simulates 10.7 ms, and every case may take 1,800 s. The
                 cases named ``*_2x2x2`` are left to tb-test-8
tb-test-8        builds the eight-node torus and runs the 2 × 2 × 2 CI cases
tb-planted       runs 29 CI fault, host and PHY management cases with a
                 planted bad input each (a trailer or close record bit
                 cleared, a close count changed, a delivered record lost, a
                 read word flipped, a snapshot record lost, a probe count
                 changed, the width arming ignored, one bad input for each
                 PHY management check, a link dropped after a training loss
                 and the RGMII domains held past the reply bound of
                 reset_hold_rgmii, and for the relock check a bound of
                 20 µs, a PLL reset required where none follows and a case
                 that ends before its bound), and requires each to fail with its own
                 check's message. Not part of CI
tb-full-8        builds the eight-node torus and runs the full-size cases in
                 ``tests/cases/tb/full/``
tb-full-27       builds the 27-node torus and runs the cases in
                 ``tests/cases/tb/full_3x3x3/`` (see `The 27-node torus`_)
tb-full          runs tb-full-8 and tb-full-27
tb-host-port     builds the host model against ``host_port`` alone and runs
                 ``host_port`` and ``host_port_resets`` (part of CI, about 25 s)
tb-faceswap      builds the three-node torus on a copy of ``halo_top`` whose -x
                 and +x link ports take each other's transmit stream, and
                 requires torus_3x1x1 to fail
================ =================================================================

To run one case by hand, with a different seed if you want one::

    make tb-build
    build/testbench/nodes3/Vtb_top --case tests/cases/tb/ci/torus_3x1x1.case --seed 5

Logs of the runner go to ``build/testbench/ci-logs/``,
``build/testbench/full-logs/`` and ``build/testbench/full-27-logs/``.

The 27-node torus
~~~~~~~~~~~~~~~~~

Only a torus three nodes wide on every axis gives every node six distinct
neighbors and brings its corner atoms over three hops from three different
nodes. ``make tb-full-27`` builds ``tb_top`` with ``NODES=27`` and runs the
cases of ``tests/cases/tb/full_3x3x3/``, each in its own process and
``TB_JOBS`` at once. ``TB_JOBS`` also sets the Verilator build jobs and the
number of C++ units, so run both cases with::

    make tb-full-27 TB_JOBS=5

The runner prints the newest progress line of every running case every five
minutes. When a case ends it prints the latency range over every node and
step, and ``summary.txt`` in the log folder gets one line a case, such as::

    PASS dense_random_3x3x3: 55 passed, 0 failed, 93.9 min, latency 95.9 to 103.5 us over 54 of 54 trailers (27 nodes, 2 steps), bound 150.0 us

``TB_FULL_27_LOGS`` moves the log folder, ``TB_FULL_27_CASES`` picks other
cases, and a case is stopped after ``TB_FULL_27_TIMEOUT`` seconds (21,600 by
default).

Verilator evaluates the triggers of every node in each time step in which
any edge falls. The 27 nodes have 13,824 trigger bits (clocks, asynchronous
resets, the testbench's event controls), a time step takes about four passes
over them, and it costs about 1 ms of CPU time however little happens in it.
With every node on its own oscillators the nodes put about 36,000 distinct
time steps into each simulated microsecond. A case then took about 19 s of
CPU time a simulated microsecond, or about 2.6 hours for the 500 µs of two
steps. perf gave 58 % of the samples to trigger evaluation and the act
region and 10 % to the NBA region, and none of the compute device, channel
or host models or the checks reached 1 %.

The 27-node cases therefore set ``clock_groups 3``. Nodes whose torus
coordinates have the same sum modulo 3 share their local oscillator, compute
device clock and PHY clock (offset, wander and phase), so the edges of a
group fall in the same time steps. This cuts the time steps before the links
train to about 4,200 a microsecond, and the CPU time of a whole case to
about 8 s a simulated microsecond (64 minutes a case), because the links add
about 5,600 time steps a microsecond that all groups share. Every check is
unchanged, but the stimulus is narrower. The 27 nodes see three sets of
clock phases instead of 27, while every node's own domains still drift
against each other and against the torus reference, and the two ends of
every link belong to different groups.

A case process holds about 85 MB. The build holds up to 12 GB with its C++
compilers and took 36 to 78 minutes on a loaded machine (see the run record
of the 3 × 3 × 3 torus).

Case files
~~~~~~~~~~

A case file holds one setting a line, ``#`` starts a comment, and any line
that does not parse stops the run with its file and line number.

==================== ================================================ ==========
Key                  Meaning                                          Default
==================== ================================================ ==========
torus                shape, such as 3x1x1                             1x1x1
steps                steps in the case                                3
atoms                home atoms a node a step, or a range             64
order                random, x_slowest, z_slowest or face_last, and   random, 0
                     for face_last the face whose slab goes last
first_step           number of the first step                         1
begin_us, period_us  first step begin and step period                 40, 30
limit_us             simulated time limit                             400
stall                chance of a stall after an atom, and its longest
                     length in slots                                  0.1, 4
flip_rate            bit flips a bit on every data pair               0
expect_retransmits   1 requires CRC errors and retransmissions        0
drift_ps             phase drift amplitude and period (µs)            30, 150
skew_ps, cable_ns    pair skew bound and cable delay                  150, 3
osc_ppm              oscillator offset bound                          50
wander_ppm           wander amplitude and period (µs)                 5, 200
latency_limit_us     bound on every trailer latency, 0 for none       0
clock_groups         nodes share oscillators by the sum of their      0
                     coordinates modulo this, 0 for none
link_rates           1 reports each link's record rate                0
seed                 random seed                                      1
loopback, plant_flip self-test only: read back the write-back, and    0, none
                     corrupt one atom of the first step
event                a drop, reference loss, reset or home fault      none
                     (below)
host                 a host request and its expected reply (below)    none
cluster              a clustered population (below)                   none
pace                 devices begin each step after a trailer (below)  none
step_plan            one step's begin, number, atoms and expected     none
                     trailers (below)
pause                one node's write-back held for a while (below)   none
credit               one face's credit return held (below)            none
plant_status_clear,  must fail: clear these trailer bits or close     0, 0,
plant_close_clear,   record bits, add to every close record's         0, none
plant_close_count,   count, or lose the first record a step from
plant_halo_drop      this face, before checking
plant_host           must fail: flip bit 0 of each node's first read  none
                     word (reply_data), lose a snapshot's first
                     record (snapshot_drop), add 1 to the probes'
                     record counts (probes), or ignore every width
                     arming (widths)
plant_node           self-test only: the node model sends a bad FCS,  none
                     loses its first reply, or flips a read word
node_number          a node and the number its straps give, 0 to      the node
                     2,047
phy_checks           1 checks the power-on hold and the MDC timing     0
                     of every node and requires a frame
plant_phy            must fail: add 1,000 cycles to the power-on      none
                     hold (hold), change the first commanded
                     register (frame), add 1 ns to the longest MDC
                     period (timing), invert the reset pin seen at
                     replies (level), or make the PHY management
                     model misjudge its own drive (contention), the
                     tenth preamble bit (preamble), the start
                     (start), the opcode (opcode) or the first
                     turnaround bit (turnaround) of the first frame
training_loss        a face that loses every TS1 and TS2 it receives  none
                     for a time after it enters frame mode (below).
                     Adds the checks of rules 12 and 14, and every
                     link must come up once and stay up with no
                     retrain
oscillator           a stop of one node's local oscillator (below)    none
record_widths        1 requires every link begin and close record     0
                     to carry the width that its sender applies to
                     the step
==================== ================================================ ==========

An event line reads ``event <drop|reference|reset> key=value ...`` with the
keys ``node``, ``face`` (drop), ``domain`` (reset: core, ctrl, sclk_l, sclk_r,
cd_rx, rgmii, rgmii_rx, rgmii_tx), ``step``, ``after`` (begin, close,
trailers, rx_frame or tx_frame), ``action`` (a host line, for the last two),
``at`` and ``for`` in µs, ``model`` (1 gives the fault to the reference
model), ``settle`` and ``trailer_within`` (µs). A home fault reads
``event home node=N step=S fault=<flip|drop> model=1`` and takes no time.

A cluster line reads ``cluster node=N step=S face=F count=C extent=E``, with
the extent in coordinate units (L = 4,194,304).

A training loss reads ``training_loss node=N face=F for=T``, with T in µs,
and node N's face F loses the frames from its neighbor. An oscillator stop
reads ``oscillator node=N step=S at=T for=F``, timed like a host line from
the scheduled begin of step S. The steps after it are judged exact, and
the compute device model may lose the output slot alignment until 5 µs
after the oscillator runs again.

Pacing and step plans
~~~~~~~~~~~~~~~~~~~~~

By default a device begins each step at its scheduled time, or when the
write-back before it has ended if that is later. A scheduled time is
``begin_us`` plus ``period_us`` a step, counted on from the last step plan
that sets one. The lines below change this and add checks. Every key is
optional unless named.

========== ======================================== ===========================
Line       Keys                                     Effect
========== ======================================== ===========================
pace       ``after`` (trailer or rule, needed),     the device begins step k
           ``node``, ``from`` (first step),         only ``gap`` µs (default
           ``gap``                                  0.2) after the trailer of
                                                    step k - 1 (trailer) or
                                                    k - 2 (rule, the compute
                                                    bus rule), and never before
                                                    its scheduled time
step_plan  ``step`` (needed), ``node``, ``at``,     the step's scheduled begin
           ``number``, ``atoms``, ``expect``,       (µs), its number (later
           ``flags``, ``within``, ``watchdog``,     steps count on from it),
           ``slack``                                its atom count or range
                                                    (``atoms=A,B``) and the
                                                    checks below
pause      ``node``, ``step``, ``after``, ``for``   the write-back of that step
                                                    stops for ``for`` µs once
                                                    ``after`` atoms are out
credit     ``node``, ``face``, ``from``, ``for``,   the face's receive FIFO
           ``period``, ``window``                   read and token return are
                                                    held from ``from`` µs for
                                                    ``for`` µs (to the end when
                                                    left out), released for the
                                                    last ``window`` µs (default
                                                    1) of every ``period``
========== ======================================== ===========================

A step plan with a node applies to that node only, and one without to every
node. ``expect=exact`` judges the step exact, ``either`` judges it exact or
flagged, and ``incomplete`` also requires the incomplete bit. ``flags`` is
the mask of the bits an incomplete trailer may carry. ``within`` bounds the
trailer latency in µs. ``watchdog=W`` bounds it to W + ``slack`` µs (default
2) plus 30 ns, one compute bus slot, for every halo record that arrived more
than W µs after the first beat of the step begin, because once the watchdog
has closed every face the records left in the banks go out at the bus rate.

A device that breaks the compute bus rule can get steps without a trailer
of their own. A trailer that arrives outside a step with bits 29 and 0 set
and count and checksum zero is taken as the output port's lost-step trailer.
It must name a step that the device began and that has no trailer, and it
ends every such step up to that one. A number that names no such step was
counted on by the home store for a lost step, and the trailer then ends
every step without a trailer whose write-back began at least 1 µs before
it, because the steps still queued in the output port get their own
trailers first. A begin record whose number is not that
of a step that the device began and that has no trailer stands for the
oldest such step, which the home store lost and numbered on from the step
before it. Its trailer must carry bits 29 and 0 and the count and checksum
of what was delivered, and its halo is not judged.

Host lines
~~~~~~~~~~

A host line reads ``host node=N step=S at=T OPERATION key=value ...``. The
time is T µs after the scheduled begin of step S, or after the last trailer
of step S on any node with ``after=trailers``. T may be negative.

============== ================================================================
Operation      Request
============== ================================================================
read           one word at ``address``
write          one word of ``data`` at ``address``
burst          ``count`` words from ``address``
burst_write    the words of ``data`` (comma-separated) from ``address``
statistics     the per-face counter block
snapshot       ``data=control,low,high``
resend         the last request frame without a planted fault, same tag
arp            an ARP request for the node's address
============== ================================================================

An address is a number or a register name of :doc:`interface`, such as
``width_armed`` or ``host_bad_fcs``.

================ ==============================================================
Key              Meaning
================ ==============================================================
status           expected reply status (default 0), ``any`` for none
expect           expected read words, comma-separated, ``*`` for any
mask             bits of every expected word that are compared
delta            the first read word minus the last value read from the same
                 address
tag              the request's tag instead of the node's next one
frame            a frame the node must drop: bad_fcs, rx_error, runt, long,
                 other_mac, ip_checksum or ip_options. No reply may come
                 within ``quiet`` µs (default 20)
udp_checksum     a UDP checksum to send instead of zero
within           reply time limit in µs (default 150)
nowait           the next request follows at once, and no reply may come
release          the number of a reset event. The frame goes out so that its
                 first preamble byte is in the first cycle after that reset
                 ends (for rgmii_rx, the frame on the wire is cut)
release_gap      idle bytes before that frame
probes           a statistics read compares every face's 48-bit record counts
                 (low words) with the records the link probes saw
phy_reset        the level (0 or 1) of ``phy_reset_n`` when the reply arrives
mac_of, ip_of    send to that node's MAC address, or to (or ask ARP for) that
                 node's IPv4 address, instead of this node's own
snapshot         ``none`` leaves the stream's records unjudged. By default
                 they are judged by the kind in the control word
outcome          expected outcome of the end datagram (default 0), ``any``
stream_within    time limit for the whole stream in µs (default 600)
reply            ``optional``: the request may reset the node's own host port,
                 so its reply may be missing or cut. The request ends with
                 its reply or after ``within`` µs, and a reply that comes
                 later is judged as its reply
retry            resend the request frame every this many µs until its reply
                 comes, within ``within`` µs of the first copy
================ ==============================================================

A reset event can be timed from a host frame with ``action=K after=rx_frame``
(the first preamble byte of host line K's request at the node's pins,
counting host lines from 0) or ``after=tx_frame`` (the node's first frame
after that request). Such a reset must hit the frame in mid-frame, or the
case fails. The reset domains rgmii_rx and rgmii_tx reset one RGMII domain
alone.

``event home node=N step=S fault=ecc model=1`` flips two check bits of one
home word of the step as it is written (the atom in the middle of the
write-back), and ``fault=align`` sends an idle slot with its last bit
inverted after that atom, followed by four idle slots. The model gets home
status bits 3 or 4. ``fault=ecc_data`` inverts two data bits (atom index bits
0 and 1) of that stored word on the falling edge after its write, and the
model relays the atom with those bits inverted. home_ecc_data uses it.

Results
-------

CI cases, from a clean export of commit 3052425, with
``make tb-selftest tb-test TB_JOBS=6`` and the build directory outside the
export: the self-test passed and caught its planted corruption, and all 20
cases passed. The Verilator build took 105 s, the cases 161 s, and the whole
command 4 min 37 s on six cores (23 min of CPU time).

=================== ====== ========= ======
Case                Checks Wall time Result
=================== ====== ========= ======
loop_1x1x1          5      21 s      pass
torus_3x1x1         10     25 s      pass
torus_1x3x1         10     31 s      pass
torus_1x1x3         10     30 s      pass
crc_flips           11     33 s      pass
phase_drift         13     32 s      pass
drop_before_close   13     48 s      pass
drop_after_close    13     45 s      pass
core_reset          10     97 s      pass
core_reset_output   6      105 s     pass
owed_trailer        13     41 s      pass
reference_loss      16     62 s      pass
reset_ctrl          19     50 s      pass
reset_sclk_l        16     42 s      pass
reset_sclk_r        16     42 s      pass
reset_cd_rx         13     38 s      pass
reset_rgmii         13     39 s      pass
home_checksum       11     32 s      pass
home_count          11     28 s      pass
bank_overflow       8      45 s      pass
=================== ====== ========= ======

The trailers of the fault steps in the three new cases:

============= ==== ================ ================================================
Case          Node Trailer status   Meaning
============= ==== ================ ================================================
home_checksum 1    ``00005e00001``  checksum mismatch (26), y and z faces fed by
                                    its own incomplete home (24 to 21)
home_checksum 0    ``00001f00001``  +x face draws on node 1 (20), y and z as above
home_checksum 2    ``00001e80001``  -x face draws on node 1 (19), y and z as above
home_count    0    ``00003e00001``  count mismatch (25), y and z faces (24 to 21)
bank_overflow 1    ``00001e00081``  -x overflowed (7) with 1,024 of 1,100 records
                                    delivered, y and z faces fed from it (24 to 21)
bank_overflow 0, 2 ``00000000000``  complete, exact halo of 1,007 and 80 records
============= ==== ================ ================================================

Each trailer equals the reference model's on every bit, every delivered halo
is the relay of the atoms as sent, and the next step is exact on every node.
Bits 24 to 21 are set on every incomplete node because its y and z faces
loop back to the node itself in a 3 × 1 × 1 torus and carry the incomplete x
receipts or home onward.
Each new check was seen to fail on a planted bad input (a trailer or close
record bit cleared, or one delivered record lost) on the same binary, except
the count and checksum comparison of the close records, which was seen to
fail at commit b290830 (``plant_close_count``). ``make tb-planted`` repeats
all eight planted runs. At commit 67541db the same command passed all 20
cases again in 4 min 40 s (104 s build, 162 s of cases). The same command at b290830
passed all 20 cases again with the same check counts, in 6 min 55 s on a
loaded machine (25 min of CPU time, core_reset_output 208 s).

Full-size cases, from a clean export of commit 551e6c2, with
``make tb-full TB_JOBS=3`` (6.7 min build, 23.4 min in all): all five passed
every check. The halo latency from the first write-back beat to the last
trailer beat, for halos of 3,177 to 3,385 records, against 150 µs:

===================== ==================== ==================================
Case                  Latency              Link record rate of the bottleneck
===================== ==================== ==================================
dense_random_2x2x2    96.5 to 102.6 µs     z faces 9.85 to 10.15 M/s
dense_x_slowest_2x2x2 97.0 to 103.3 µs     x faces 10.13 to 10.31 M/s
dense_z_slowest_2x2x2 117.5 to 125.0 µs    z faces 10.04 to 10.23 M/s
dense_face_last_2x2x2 96.9 to 102.7 µs     x faces up to 10.20 M/s
===================== ==================== ==================================

The link rate is the records of the step over the time from the first to the
last record at the receiving port. A span can include gaps in supply, so the
few z links of the random case that averaged 9.85 to 9.97 M/s do not settle
whether a saturated link reaches the 10.0 M records/s of the budget. In
core_reset_5x1x1, nodes 0 and 4 ended the reset step complete with the exact
halo, nodes 1 and 3 incomplete at the watchdog time as the model gives it,
and the next step was exact on every node.

home_checksum_5x1x1 was run alone from a clean export of commit 57d4b60 on the
eight-node build (5.5 min build with six jobs, 116 s run), and passed all 17
checks, one of which compared 30 close records with the model. Nodes 0 and 4 ended the fault step
complete with the exact halo, node 2 had ``00005e00001``, nodes 1 and 3 had
``00001f00001`` and ``00001e80001`` as the model gives them, and the next
step was exact on every node.

With the -x and +x transmit streams swapped in a copy of the top level
(``make tb-faceswap``), torus_3x1x1 reports 34 to 88 misses and 46 to 88
extras a node in every step, and loop_1x1x1 still passes.

Host cases on the integrated top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first runs with the host port were made on a shared machine with a load
average of 30 to 40 on 15 cores, from an export of commit 962b868 (top level
9d408de) with the testbench of commit 982b04b, so their wall times are not
comparable with those above. The record of the development runs (Top-level
testbench with the host model) gives the commands and log lines.

All 28 CI cases and the self-test passed except two, which are listed. In
reset_rgmii_rx a request whose first preamble byte is in the first rgmii_rx
cycle after a reset of rgmii_rx alone is neither answered nor counted, and
one idle byte before it is enough. The host port bench shows the same in
host_port_resets. In core_reset_host a snapshot request while core is held
in reset is answered with status 1, because the write of the cell range low
register fails first, where "Snapshots" in :doc:`interface` gives status 3.
``make tb-planted`` caught all 14 planted inputs. The same result came from
``make tb-selftest tb-host-port tb-test`` on a clean export of commit
dc722c8, in 17 min on the loaded machine (41 min of CPU time).

============ =========================================== =====================
Review row   Case and result                             Trailer or reply
============ =========================================== =====================
R-1          width_change, 47 checks, step 4 judged by   ``00081f80001`` on
             the model with widths 419,430, 838,861 and  node 1, bit 31 and the
             419,430                                     faces between widths
DR-3         reference_loss with host lines, 25 checks,  snapshot of 7 records,
             and core_reset_host, 16 of 17 checks        core reads status 1
                                                         after 23.3 µs, ctrl
                                                         reads in 2.8 µs, the
                                                         snapshot request
                                                         status 1 (listed)
R-4          snapshot_reopen, 8 checks                   outcome 1 after 1,335
                                                         of 1,665 records
DR-4         reset_ctrl, reset_rgmii_tx pass,            reset_rgmii_rx listed
             reset_rgmii_rx fails
R-2          home_faults, 21 checks                      ``00009e00001`` (bit
                                                         27), ``00041e00001``
                                                         (bit 30)
============ =========================================== =====================

Full-size cases, ``make tb-full`` on the eight-node build of commit 40eb9f5
(the RTL of the final place and route), six dense cases and two five-node
cases with six jobs on a loaded machine, each dense case 36 to 49 minutes:
all eight passed every check. Latency from the first write-back beat to the
last trailer beat over four steps and eight nodes, against 150 µs:

===================== =================
Case                  Latency
===================== =================
dense_random_2x2x2    96.7 to 102.8 µs
dense_x_slowest_2x2x2 97.2 to 103.5 µs
dense_z_slowest_2x2x2 117.0 to 125.2 µs
dense_face_last_2x2x2 96.9 to 102.8 µs
dense_py_last_2x2x2   102.4 to 107.3 µs
dense_pz_last_2x2x2   116.8 to 125.2 µs
===================== =================

In every dense case node 0's whole-halo snapshot of step 1, taken while the
steps ran 250 µs apart, ended complete with all 3,289 records of the model
in 34 datagrams, 503.5 to 521.9 µs after it was requested. After the last
step of dense_random_2x2x2 node 0's whole-halo snapshot of step 4 (3,303
records in 35 datagrams, 410.5 µs) equalled the model record by record.
The link record rates that set the pace were taken from the earlier run on
the export of dc722c8, before the link port's last timing changes, and were
not read again from this run: 9.8 to 10.1 M records/s on the +z and +y faces
and 8.3 to 8.5 M records/s on the -x faces of dense_face_last.

The 27-node cases, ``make tb-full-27 TB_JOBS=2`` on commit e3f6e1b (the RTL
of the final place and route with the ``NODE_ID`` parameter), on a shared
machine: both passed all 55 checks. The relay equalled the brute-force
search on all 27 nodes, and all 54 trailers of each case were complete with
the exact halo (3,171 to 3,428 records a node). All links were up with their
peers ready at 102.3 µs.

===================== ================== ========= =========================
Case                  Latency            Wall time z-face record rate
===================== ================== ========= =========================
dense_random_3x3x3    95.9 to 103.5 µs   93.9 min  9.83 to 10.17 M/s
dense_z_slowest_3x3x3 114.4 to 124.1 µs  97.0 min  10.03 to 10.27 M/s
===================== ================== ========= =========================

On the release RTL the eight-node build ran the four dense cases whose
orders the 27-node torus does not run (commit 8d434f2, RTL of 47618b4):
x-slowest 97.3 to 103.5 µs, -x slab last 96.9 to 102.9 µs, +y slab last
102.4 to 107.4 µs and +z slab last 116.9 to 125.1 µs, every check passed
and node 0's snapshot complete in each (``runs/2026-12-21-release-eight-node.md``).

On the release RTL (commit 8d434f2, RTL of 47618b4, every node one build
strapped to its own number, ``make tb-full-27 TB_JOBS=4``), both cases
passed all 55 checks again, with every trailer complete and every halo
exact, and no CRC error, retransmission or retrain on any link
(``runs/2026-12-21-release-torus.md``):

===================== ================== ========= =========================
Case                  Latency            Wall time z-face record rate
===================== ================== ========= =========================
dense_random_3x3x3    95.9 to 103.5 µs   71.0 min  9.82 to 10.15 M/s
dense_z_slowest_3x3x3 114.6 to 124.0 µs  73.5 min  10.01 to 10.26 M/s
===================== ================== ========= =========================

At release 1.1 (commit bd2300d, the rtl, testbench and model trees of the
release commit 413b357, ``make tb-full-27 TB_JOBS=2`` and ``make tb-full-8
TB_JOBS=4``) both 27-node cases and all eight cases of the eight-node build
passed every check, with every dense halo exact and no CRC error,
retransmission or retrain on any of the 162 links
(``runs/2026-12-21-release-1.1-torus.md``):

===================== ================== ========= =========================
Case                  Latency            Wall time z-face record rate
===================== ================== ========= =========================
dense_random_3x3x3    96.0 to 103.5 µs   62.1 min  9.83 to 10.15 M/s
dense_z_slowest_3x3x3 114.6 to 124.0 µs  64.6 min  10.04 to 10.25 M/s
===================== ================== ========= =========================

The eight-node cases gave 96.7 to 102.9 µs (random), 97.2 to 103.5 µs
(x slowest), 117.0 to 125.1 µs (z slowest), 97.0 to 102.9 µs (-x slab
last), 102.5 to 107.4 µs (+y slab last) and 116.9 to 125.1 µs (+z slab
last), with node 0's snapshot complete in each.

With ``fault=ecc_data`` in an early form of the tap (commit 84e1bf7 with the
testbench files of 01ae6fc), node 1's step ended with trailer bit 26 instead
of 27 and ecc_uncorrectable read 0. The cause was in the testbench. The
compute device model inverted the atom's index bits in the write-back itself,
after the step end's count and checksum were set, so the store received a
wrong atom with a good ECC word and rightly flagged the checksum, and a poll
of the tap could clear its mask between the two edges of the store write.
With both fixed (bb8ad3f), home_ecc_data gives ``00009e00001`` and an
ecc_uncorrectable count of 1 (``runs/2026-12-20-home-ecc.md``).

What was not run or is not checked:

* the x-slowest and face-slab-last orders, host snapshots and planted
  faults on the 27-node build,
* the +x, -y and -z slabs written last at full size,
* a snapshot with a core reset or an rgmii_tx reset during its stream at
  the top level (the snapshot unit and host port unit testbenches cover
  both),
* the full-size cases on the whole synthesized netlist, which runs only the
  smoke case (see Release checks).

The channel drift at which the links first slip and retrain was not searched
for. A drift of ±1,000 ps over 120 µs took every link down for more than
50 µs, which the design allows (a slip forces a retrain), so phase_drift uses
±400 ps.

Release checks
--------------

Three release checks run from ``mk/release.mk``, and their runs are in
``runs/2026-12-20-release-checks.md`` and, at the release,
``runs/2026-12-21-release-checks.md``.

``make coverage`` builds the three-node torus with ``--coverage-line``, runs
every CI case and the unit testbenches rebuilt with coverage, and fails when
the top-level testbench alone reaches fewer than 90 % of the RTL's lines. A
line counts when a Verilator line or branch point that names it was hit in
any node. Files with only assignments, instances or package functions get no
points and are named in the report. Exclusions, with their reasons, go in
``tb/release/coverage_exclusions.txt``, which is empty. At 2f12f10 the
top-level testbench alone reached 93.1 % (4,067 of 4,368 lines) and 97.2 %
with the unit testbenches. With phy_management, on the RTL of 40eb9f5
(testbench of 87c1d1f, ``make coverage RELEASE_JOBS=3
COVERAGE_OPTIONS="--timeout 3600"``), it reached 94.1 % (4,275 of 4,543
lines) alone and 97.3 % with the unit testbenches, and ``host_mdio`` went
from 35.9 % to 100 % (39 lines). On the release testbench of 8d434f2, with
the unit benches built by b9bb2a3 (``--output-split-cfuncs 0``, because
Verilator 5.046 did not compile the host port bench's coverage build
without it), all 31 cases passed and the top-level testbench alone reached
94.1 % (4,304 of 4,572 lines), 97.3 % with the unit testbenches
(``runs/2026-12-21-release-checks.md``). At release 1.1 (commit 413b357)
it reached 94.3 % (4,369 of 4,632 lines) alone and 97.4 % with the unit
testbenches (``runs/2026-12-21-release-1.1-checks.md``). At release 1.2
(commit e018801, 43 cases) it reached 95.7 % (4,522 of 4,726 lines) alone
and 97.4 % with the unit testbenches
(``runs/2026-12-22-release-1.2-checks.md``), and at release 1.3 (commit
c6c94b6, the 45 cases that run on three nodes) 95.7 % (4,536 of 4,739
lines) alone and 97.5 % with the unit testbenches
(``runs/2026-12-22-release-1.3-checks.md``). It runs outside CI, because
the cases take about half an hour with coverage.

``make four-state`` (in CI) runs ``halo_top`` in Icarus with the ``sim/ecp5``
models, an idle compute bus and RGMII, and every link looped back. It fails
on any unknown or floating output, domain reset, lock, link state or stream
valid from 2 µs to 7 µs after the last reset ends, and then requires a copy
whose LED heartbeat loses its reset to fail on ``led_n``.

``make netlist-smoke`` synthesizes with ``flow/synth.sh`` and runs
``tests/cases/release/netlist_smoke.case`` on a ports-only top. It uses
``cells_sim.v`` and ``simcells.v`` from the yosys share folder at run time,
behind a written ``DP16KD`` and ``MULT18X18D``, because the installed
``DP16KD`` model drives no output. ``make bram-model-check`` (in CI) keeps the
written ``DP16KD`` model equal to RTL memories. At the release RTL of
47618b4 the whole image's netlist passed the case's three checks (two
complete trailers with the exact halo), after a 48-minute build
(``runs/2026-12-21-release-checks.md``), and at release 1.1 (commit
413b357, 49,698 LUT4 with the reset rule) it passed them again
(``runs/2026-12-21-release-1.1-checks.md``), as it did at release 1.3
(commit c6c94b6, 50,051 LUT4, ``runs/2026-12-22-release-1.3-checks.md``).


PLL checks
----------

Two checks in CI cover the PLL reset and loop settings that
:doc:`clocks_resets` relies on.

``make pll-reset`` runs ``tb/unit/ctrl/tb_pll_reset.sv`` on the PLL model
in Icarus and Verilator. Two instances with the link PLL settings run from
one 25 MHz reference, and RST is held on both for the link clock control's
51,000 ctrl cycles (1.02 ms). The instance with ``PLLRST_ENA`` left at its
default (``DISABLED``) must stay locked throughout and give 306,000 rising
edges of its 300 MHz output in that time, one either way. The instance
with ``PLLRST_ENA`` set to ``ENABLED`` must lose lock while RST is held,
lock again within 760,000 ctrl cycles (15.2 ms) of RST falling, the length
of one lock attempt, and then give 3,000 edges in 10 µs.

``make pll-attributes`` runs ``scripts/pll_attributes.py`` on the netlist
of ``make synth``. Every EHXPLLL cell must carry the attributes
``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8, ``MFG_ENABLE_FILTEROPAMP`` 1 and
``MFG_GMCREF_SEL`` 2, the values that the Trellis ``ecppll`` tool writes,
because nextpnr-ecp5 takes them from the cell's attributes and writes 0 for
any that is missing. A cell whose RST is driven must have the parameter
``PLLRST_ENA`` set to ``ENABLED``, because nextpnr writes the default
``DISABLED`` into the PLL tile otherwise and the reset then does nothing in
the device. The netlist must hold the three PLLs of the clock plan. Before
it reads the image, the target requires the script to refuse a missing
netlist, a copy with one PLL cell renamed, a copy without ``ICP_CURRENT``
and a copy with the reset disabled, each with its own message.


Protocol models
---------------

The link protocol, the link port's pipeline and the stage-close protocol
are checked in Murphi by ``make model``, outside CI, and
:doc:`protocol_models` gives what each model covers and leaves out. The link
and stage-close models work at the level of messages. The pipeline model
follows ``link_protocol`` of commit 021408e cycle by cycle, with its receive
stages, its delayed select increment, its timeout gate, its build and its
slot count table. At b4c5e53 the three models passed with three verifier
threads on a loaded machine: link 18,312,104 states in 148 s, pipeline
6,082,064 states in 64 s and stage close 9,460,031 states in 198 s
(``runs/2026-12-21-murphi-models.md``). None found a fault in the RTL.

Each counterexample is kept as a scenario in ``tests/cases/protocol/``.
The link unit testbench replays the ``link_*`` scenarios at port level,
which reaches the same kind of situation but not the same cycles. The
pipeline scenarios that carry all five inputs are also replayed cycle by
cycle on ``link_protocol`` alone by ``make link-pipeline-cases`` (in CI),
which requires the block's ``base``, ``next``, ``pointer`` and ``limit`` to
follow the model's trace up to the failing step. ``make link-pipeline-plant``
(in CI) plants each model fault in a copy of the RTL and requires its case to
fail at the model's cycle (``runs/2026-12-21-murphi-planted-fault.md``).
The top-level testbench does not use the models.
