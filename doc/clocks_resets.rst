Clocks and resets
=================

Three PLLs make every internal clock. PLL_C runs from the local 25 MHz
oscillator and gives core, ctrl and the RGMII transmit clock, so the node
keeps its core, its registers and its host port when the torus reference is
missing. PLL_L and PLL_R run from the chassis reference, one per side, and
give each side the 300 MHz edge clock and the 150 MHz geared clock shared by
the side's three links. The two remaining clocks come in on pins: the
compute device's forwarded bus clock and the PHY's receive clock.

Clock plan
----------

=========== ========= =================================== ==============================================
Clock       Frequency Source                              Users
=========== ========= =================================== ==============================================
local_osc   25 MHz    oscillator on ball C2               PLL_C
torus_ref_l 25 MHz    chassis reference on ball W2        PLL_L, reference monitor divider
torus_ref_r 25 MHz    chassis reference on ball W25       PLL_R, reference monitor divider
core        100 MHz   PLL_C CLKOP                         home store, filters, receive buffers, output
                                                          port, compute bus ports, core side of the link
                                                          ports
ctrl        50 MHz    PLL_C CLKOS2                        supervisor, registers, host port
rgmii_tx    125 MHz   PLL_C CLKOS                         host port transmit
eclk_l      300 MHz   PLL_L CLKOP through ECLKSYNC0_BK6   IDDRX2F and ODDRX2F of faces 0, 2 and 4
eclk_r      300 MHz   PLL_R CLKOP through ECLKSYNC0_BK3   IDDRX2F and ODDRX2F of faces 1, 3 and 5
sclk_l      150 MHz   CLKDIV0 left, eclk_l divided by 2   link ports of faces 0, 2 and 4
sclk_r      150 MHz   CLKDIV0 right, eclk_r divided by 2  link ports of faces 1, 3 and 5
cd_rx       100 MHz   compute device, ball D13 (PCLKT1_0) compute bus input capture
rgmii_rx    125 MHz   PHY, ball A12 (PCLKT0_0)            host port receive
=========== ========= =================================== ==============================================

The constraint file gives the frequency of every clock input, and nextpnr
derives the PLL and divider outputs from the PLL settings. ``make pins-pnr``
shows the derived figures for the committed wrapper: 100.0, 125.0 and
50.0 MHz from PLL_C, 300.0 MHz on eclk_l and eclk_r, and 150.0 MHz on sclk_l
and sclk_r.

PLL settings
------------

Every PLL compares at 25 MHz (CLKI_DIV 1) and uses internal feedback from
CLKOP, so the VCO runs at CLKOP times the CLKOP divider. Both VCO figures lie
inside the 400 to 800 MHz range.

======= ================ ========= ====== ======================================
PLL     Site             CLKFB_DIV VCO    Outputs (divider)
======= ================ ========= ====== ======================================
PLL_C   EHXPLL_UL        4         500    CLKOP 100 MHz (5), CLKOS 125 MHz (4),
                                   MHz    CLKOS2 50 MHz (10)
PLL_L   EHXPLL_LL        12        600    CLKOP 300 MHz (2)
                                   MHz
PLL_R   EHXPLL_LR        12        600    CLKOP 300 MHz (2)
                                   MHz
======= ================ ========= ====== ======================================

The sites are fixed by BEL attributes in ``rtl/ctrl/clock_gen.sv`` and are
listed with the edge clock sites in :doc:`pinout`.

Every PLL carries the loop settings that the Trellis ``ecppll`` tool writes
for its clocks, and PLL_L and PLL_R enable their reset input. nextpnr takes
the loop settings from attributes of the instance and writes 0 for any that
is missing, and it leaves PLLRST_ENA disabled unless the instance sets it,
in which case RST has no effect in the device. PLL_C's RST is tied low.

====================== ======== ======== ========
Setting                PLL_C    PLL_L    PLL_R
====================== ======== ======== ========
ICP_CURRENT            12       12       12
LPF_RESISTOR           8        8        8
MFG_ENABLE_FILTEROPAMP 1        1        1
MFG_GMCREF_SEL         2        2        2
PLLRST_ENA             DISABLED ENABLED  ENABLED
====================== ======== ======== ========

Start-up
--------

At power-up every domain is in reset. When PLL_C locks, ctrl, core and cd_rx
leave reset, each on its own clock. In its first cycle out of reset ctrl
captures the node number from the straps (see :doc:`interface`), and both
RGMII domains are held in reset until that cycle, so they leave reset one
ctrl cycle after ctrl. The reference
monitors then watch the two torus references. A monitor divides its reference
by 8 in the reference's own domain and counts the toggles of that level in
ctrl over windows of 1,024 ctrl cycles (20.48 µs). It expects 128 toggles
and accepts 120 to 136. The reference is present after two good windows in a
row, and it is lost at once on a bad window or when no toggle arrives for 64
ctrl cycles (1.28 µs, eight times the expected gap).

Each side's link clocks then start in this order:

#. The link PLL leaves reset, with the edge clock stopped and the divider in
   reset. After configuration the PLL is held in reset until its reference is
   present, and it is released at once, because it has not run yet.
#. LOCK must stay high for 64 ctrl cycles. A PLL that has not locked within
   760,000 ctrl cycles (15.2 ms) is reset and tried again.
#. The divider leaves reset while the edge clock is still stopped.
#. Eight ctrl cycles later the edge clock starts, so eclk and sclk start
   together and sclk keeps a fixed phase to eclk for the X2 gearing.
#. The side's sclk reset is released on sclk.

If the reference goes missing or LOCK drops, the side stops its edge clock,
resets its divider and asserts its sclk reset at once, but it does not reset
its PLL. Once the reference is present again, the side waits up to 15,000 ctrl
cycles (300 µs) for 64 cycles of steady LOCK and then releases its clocks as
in steps 3 to 5. Only a PLL that has not locked within that wait is reset. Its
RST is then held for 51,000 ctrl cycles (1.02 ms), and longer while the
reference is missing, and the lock attempt that follows lasts up to 15.2 ms
as in step 2.

A reset of ctrl stops both sides' clocks in the same way and never raises a
PLL's RST. After it, each side waits for steady LOCK as above, so a PLL that
kept its lock is back without a reset. A reset pulse that was under way when
ctrl was reset is held for the full 51,000 cycles again from the release of
ctrl's reset, so no pulse is cut short.

Relock time
~~~~~~~~~~~

A side whose PLL keeps its lock, or regains it by itself within the wait,
has its links up again within two timesteps (500 µs at 4,000 steps a
second) of its reference's return:

================================= =========== =================================
Step                              Time        Derivation
================================= =========== =================================
reference check                   61.4 µs     two good windows of 20.48 µs
                                              after a window that the return
                                              cut short
hold                              0.3 µs      16 ctrl cycles
wait for steady lock              300 µs      15,000 ctrl cycles at most
divider, edge clock, sclk reset   0.4 µs      8 + 8 ctrl cycles, the flops
                                              between and the sclk reset
                                              synchronizer
link training                     116 µs      retrain budget in :doc:`link`
total                             478 µs      against 500 µs
================================= =========== =================================

After a reset of ctrl whose link PLLs kept their lock, the reference check
is two windows (41.0 µs) from the release of ctrl's reset, and steady LOCK
takes 1.3 µs, so the links are up within 159 µs of the release.

Two cases remain outside the two timesteps, both because of figures that are
assumed. The reset and the lock attempt are sized for the PLL's shortest RST
pulse of 1 ms and its longest lock time of 15 ms, which should come from the
sysCLOCK PLL timing table of the ECP5 and ECP5-5G Family Data Sheet, and that
table was not at hand to confirm them.

* A link PLL that does not lock again without its reset brings its side back
  after the reference check, the 300 µs wait, the 1.02 ms reset, its lock
  time and the link training. That is about 1.5 ms when the PLL locks at
  once after its reset and 16.5 ms with the longest lock time.
* When the local oscillator stops, ctrl and core stay in reset until PLL_C
  locks again, so the 159 µs above count from PLL_C's lock. With the longest
  lock time of 15 ms the links are up about 15.2 ms after the oscillator
  restarts.

A link that loses its clock pair or its framing retrains without touching
its side's clocks and stays within the 116 µs of :doc:`link`.

The PLL model (``sim/ecp5/EHXPLLL.v``) takes RST only when PLLRST_ENA is
ENABLED, and it stops the simulation on an RST pulse shorter than 1 ms on a
PLL that has run. It locks after 16 steady reference edges, which is within
the device's range and keeps simulations short, or after the full 15 ms
when its SIM_LOCK_EDGES parameter is 0. It locks again by itself when its
input returns after a loss. A testbench can set its needs_reset register to
model a PLL that does not, which stops its outputs and holds LOCK low until
the next RST pulse.

Resets
------

Every domain has one reset, asserted asynchronously and released
synchronously by a two-flop reset synchronizer clocked by the domain's own
clock. A register bit (reset_hold) holds each of five domains in reset alone,
for tests and for recovery by the host. The host writes reset_hold through
the host port, which bit 4 holds in reset, so bit 4 clears itself after a
fixed hold (see the register in :doc:`interface`). The hold is far longer
than the two edges of each RGMII clock that its reset synchronizer needs to
release. Every other bit holds its domain until the host clears it.

========= ============================================= ==========================
Domain    Asserted by                                   reset_hold bit
========= ============================================= ==========================
ctrl      PLL_C not locked                              none
core      PLL_C not locked, hold bit                    0
cd_rx     PLL_C not locked, hold bit                    1
sclk_l    left link clocks not running, hold bit        2
sclk_r    right link clocks not running, hold bit       3
rgmii_tx  PLL_C not locked, hold bit, node number not   4
          yet captured
rgmii_rx  PLL_C not locked, hold bit, node number not   4
          yet captured
========= ============================================= ==========================

A loss of lock of PLL_C resets ctrl and core together with core's copy of
the ctrl settings (halo width, width step, armed flag and starve limit).
That copy has a reset synchronizer of its own on core, which PLL_C's lock
releases and reset_hold does not assert. After the lock returns, the home
store therefore starts from the register reset values (width 838,861)
before the first settings handshake arrives.

The left link clocks are not running while the left reference is missing,
while PLL_L is unlocked, during its start-up and while ctrl is in reset. The
same holds for the right side.

A reset of one domain alone has the following effect, and no port accepts a
transfer while the logic behind it is in reset.

core
  The home store, filters, receive buffers and output port restart empty.
  Write-back records are dropped until the next step begin. Every link port
  reports not ready in band, so each neighbor treats that face as down for the
  step and closes its own later stages incomplete. The compute bus input FIFO
  is cleared as a unit and drops records until core is back. ctrl keeps the
  open step number and a trailer-pending flag, so after the reset the output
  port receives a recover request and sends that step's trailer with bits 0
  and 28 set. The halo width and starve limit settings in core keep their
  values through the reset, so the steps after it use the width_next that
  the host last wrote unless a change is armed.
ctrl
  The registers return to their reset values, the open step and its watchdog
  are forgotten, and both sides' link clocks restart, which resets sclk_l and
  sclk_r and retrains all six links. The node number is kept, so the RGMII
  domains are not held and the MAC address does not change. Core keeps running and still sends the
  trailer of the open step once its faces close. A reset of ctrl alone has
  no register bit, because the bit would reset itself. In silicon ctrl is only
  reset together with every local domain when PLL_C loses lock, and a
  testbench forces the reset synchronizer input of ctrl.
cd_rx
  Capture and slot alignment restart. The input FIFO is cleared as a unit, so
  core sees no record until both sides are up. Records of the open step are
  lost, and its step end shows a count mismatch (trailer bits 0 and 25).
sclk_l, sclk_r
  The link logic of the side's three faces restarts, and those links go down.
  Their neighbors see loss of framing and retrain. In core, each face of the
  side whose close record had not arrived closes as broken, and the filters
  of those faces drop and close incomplete. The link FIFOs are cleared as a
  unit. The faces retrain without host action.
rgmii_tx, rgmii_rx
  The host port's MAC restarts once the hold of bit 4 ends, and it answers
  again from then on. The reply to the write that set the bit leaves after
  the hold, because a reply that a transmit reset cuts is sent again whole.
  Registers and every other domain are untouched.

Reset copies of a face
~~~~~~~~~~~~~~~~~~~~~~

Each face takes its core reset and its side's sclk reset from its own flops
in ``halo_top``. A copy is set asynchronously by the domain's reset and
cleared on the next edge of the domain's clock, so the assertion stays
asynchronous and the release comes one cycle after the domain's
synchronizer releases. The face's receive buffer, filter and stream slices
use one core copy, and the link port's core side uses a second, so that
each copy is placed by the logic it drives. The link port's sclk side uses
the sclk copy. The home store, output port and compute bus ports use the
core reset itself and leave reset one cycle before the faces, which every
stream between them absorbs through its ready.

The copies carry the ``keep`` attribute. Without it synthesis merges the
identical flops of the six faces into one, and with them every reset
synchronizer of the crossing FIFOs of one side's three link ports, whose
outputs then cross the die. The step open and watchdog close events and the
starve limit reach each face through kept registers of the face for the
same reason, one core cycle later than before. On the routed runs of commit
62ba8ea, the six receive buffers shared one set of step registers and one
of them started the longest core path on seeds 1 and 4.

Stream slices
-------------

Every record stream that runs from one core unit into another passes
through a stream slice (``rtl/top/stream_slice.sv``), a two-entry skid
buffer whose valid, data and ready outputs all come from flops. No valid,
record or ready path therefore runs from one unit into another in a single
core cycle. The slices sit at these boundaries:

================================== ======= ====================================
Boundary                           Slices  Note
================================== ======= ====================================
link port receive to buffer        6       buffer's link_up delayed one cycle
home broadcast to filter           6       one a filter, filled together
buffer reader to filter            12
buffer reader to output port       6
filter send to link port           6
output port to compute bus output  1
================================== ======= ====================================

A slice passes one record a cycle, keeps the order of its stream and holds
a record until the far side takes it. In reset it holds no record, and its
ready is low in reset and in the first cycle after it.

The home store offers a broadcast record only when every filter's slice is
ready and counts it as taken at once, so the six broadcast slices always
load the same record in the same cycle. Each filter's ready now reaches the
home store through its slice's ready flop.

The receive buffer is always ready outside reset, so its slice is built
without the skid register (``BACKPRESSURE`` 0) as a plain register with the
same ready behaviour, and a simulation check stops if the buffer ever
stalls it. The buffer's ``link_up`` is delayed by one
cycle through a flop to match, and the buffer registers it again with each
record it takes, so every record reaches the buffer's decode on the same
side of a link drop or rise as the link port put it. A drop or a rise
reaches the buffer's bank decode two core cycles after the link port's
``link_up`` changes, a cycle later than at the release. The filters and the
registers see the undelayed ``link_up``.

Each slice adds one core cycle to its stream. A z-stage record that a
neighbor relays through all three stages passes eleven slices on its way
from the home store to the compute bus: two in the node that sends it
(broadcast and send), three in each of the two nodes that relay it
(receive, reader and send), and three in the node that keeps it (receive,
reader and compute bus output). That adds 110 ns against the
specification's 150 µs halo latency. The output port raises trailer_sent when it loads the trailer into its output register, so
the pulse now leads the trailer's arrival at the compute bus output port by
one more cycle.

The registered decisions of the receive buffers and the output port add a
few cycles more. A receive buffer passes an atom one cycle later and a close
two cycles later than the release RTL (commit be92c35), and a step's close
passes at most three buffers on its way to the trailer. The output port
takes one cycle more for an atom, two more for a begin or a trailer, and
three more for a trailer whose home end comes last. The trailer of a step
therefore reaches the compute bus at most about a dozen core cycles
(120 ns) later than at the release. The differences were measured on each
unit alone at commits be92c35 and 7d2f61a, with testbenches that are not
kept in the repository, and the sum is derived. The full-size runs named
in the README include these changes, while the event model of
:doc:`budgets` works in whole records, not core cycles.

Watchdog and recovery
---------------------

The step begin of the home store crosses into ctrl, which records the open
step, sets the trailer-pending flag and starts the watchdog. The trailer of
the output port crosses back and clears the flag. When watchdog_time
microseconds pass first, ctrl sends a close for that step into core, and
every receive buffer still open for it closes as timed out, so the compute
device always gets a trailer. The watchdog counts from the moment the begin
reaches ctrl, which is at most ten core cycles after the home store's begin.
A begin for a new step while the previous trailer is still owed closes the
previous step at once.

The begin crossing keeps only the newest begin while a handshake is busy,
so a compute device that begins steps faster than the crossing can leave a
step that ctrl never sees and never times out. A close for step s therefore
reaches every receive bank and pending step of s or an earlier step, judged
modulo 2^16 within half the number range. A dropped step always has a
later step in ctrl, and the output port sends the trailers in step order,
so that later step's watchdog, or the begin after it, closes the dropped
step as well.

A lost-step trailer of the output port (see :doc:`core_units`, Lost steps)
stands for steps whose begins the port refused, so no trailer of their own
ever closes their faces. The trailer crossing carries a mark for it, and a
lost-step trailer for ctrl's open step sends a close for that step at once,
which reaches the earlier lost steps too and counts in timeouts. A
lost-step trailer for an older step is closed as above by the later step.

The close reaches every stage filter too, through the same registers of
each face as the receive buffer. A filter that has not yet closed the step
drops its records for the rest of that step, and for the step itself if it
has not begun it yet, and closes it incomplete (see :doc:`filter`). A filter
whose link takes records slowly therefore holds neither the home broadcast
nor the receive banks of the earlier stages past the close, and the trailer
then waits only for the records still to be delivered to the compute
device.

Supervisor registers
--------------------

The supervisor's settings and status are registers of the ctrl domain. Their
addresses, reset values and the outcome of a host write that meets a step
are given in :doc:`interface`. The supervisor takes the link enable and
forced retrain bits from there and passes them to each link port, which
synchronizes them into its own sclk.

Clock crossings
---------------

Every crossing in the design is listed below with its kind and the bound
that the routed delays must meet. A bound of one period means the routed
delay of each bit, from the launch flop to the first capturing flop, must be
less than one period of the clock named. A single-bit level behind a
two-flop synchronizer needs no bound, and the asynchronous assertion of a
reset needs none either.

==== =========================== ========= ========= ============================= =================================
No.  Signal                      From      To        Kind                          Bound on routed delay
==== =========================== ========= ========= ============================= =================================
1    compute bus records         cd_rx     core      async FIFO, Gray pointers,    pointer bits 10 ns (core),
                                                     16 records                    memory to read register 10 ns
2    slot alignment lock         cd_rx     core      two-flop synchronizer         none
3    slot error events           cd_rx     core      Gray count, one two-flop      10 ns (core) on every bit
                                                     synchronizer per bit
4    link transmit records, ×6   core      sclk      async FIFO, Gray pointers,    6.67 ns (sclk) on pointer and
                                                     16 records                    memory paths
5    link receive records, ×6    sclk      core      async FIFO, Gray pointers,    6.67 ns (sclk) on pointer and
                                                     64 records, written through   memory paths
                                                     a write register, read into
                                                     a landing register
6    link receive tokens, ×6     core      sclk      async FIFO, Gray pointers,    6.67 ns (sclk) on pointer and
                                                     16 entries of one bit         memory paths
7    core reset seen by the      core      sclk      two-flop synchronizer         none
     link, ×6
8    link up, peer ready, ×6     sclk      core      two-flop synchronizer         none
9    frame, CRC error,           sclk      core      3-bit Gray count a kind,      6.67 ns (sclk) on every bit
     retransmit and retrain                          two flops a bit
     events, ×6
10   step begin, its number and  core      ctrl      four-phase handshake          20 ns (ctrl) on the held word
     width
11   trailer sent and its step   core      ctrl      four-phase handshake, 16 bits 20 ns (ctrl) on the held word
12   watchdog close              ctrl      core      four-phase handshake, 16 bits 10 ns (core) on the held word
13   recover request             ctrl      core      four-phase handshake, 16 bits 10 ns (core) on the held word
14   halo width, width step,     ctrl      core      four-phase handshake, 61 bits 10 ns (core) on the held word
     armed, starve limit                             repeated without pause
15   link up, peer ready, ×6     core      ctrl      two-flop synchronizer         none
16   cable present, ×6           pins      ctrl      two-flop synchronizer         none
17   PLL_C lock                  PLL_C     ctrl      two-flop synchronizer         none
18   PLL_L and PLL_R lock        PLL       ctrl      two-flop synchronizer         none
19   reference divided by 8, ×2  torus_ref ctrl      two-flop synchronizer         none
20   domain reset requests       ctrl, PLL every     asynchronous assertion,       none
                                           domain    synchronous release
21   edge clock stop, divider    ctrl      eclk      ECLKSYNCB and CLKDIVF         none
     reset, link PLL reset                           inputs, applied while the
                                                     edge clock is stopped
22   host frame FIFO pointers    rgmii_rx  ctrl      Gray pointers both ways,      8 ns (rgmii_rx) on pointer bits
                                 and back            block RAM between clocks
23   host receive counter        rgmii_rx  ctrl      Gray count a kind, two flops  8 ns (rgmii_rx) on every bit
     events, ×5                                      a bit
24   host reply and snapshot     ctrl      rgmii_tx  four-phase handshake with     8 ns (rgmii_tx) on the held word
     destination                                     held word, block RAM reply
25   host reply and snapshot     rgmii_tx  ctrl      two-flop synchronizer         none
     acknowledges
26   register bridge request     ctrl      core      request and acknowledge       10 ns (core) on the held word
                                                     handshake with a tag and a
                                                     held word
27   register bridge answer      core      ctrl      request and acknowledge       20 ns (ctrl) on the held word
                                                     handshake with a tag and a
                                                     held word
28   snapshot buffer, 1,024      core      rgmii_tx  async FIFO, Gray pointers     8 ns (rgmii_tx) on pointer bits
     records                                         both ways, block RAM          both ways
29   snapshot delivered          rgmii_tx  core      pulse synchronizer            none
30   link enable, ×6             ctrl      sclk      two-flop synchronizer         none
31   forced retrain, ×6          ctrl      sclk      pulse synchronizer            none
32   node number, 11 bits, ×2    ctrl      rgmii_rx, static value, copied while  8 ns (rgmii_rx, rgmii_tx) on
                                           rgmii_tx  the destination is in reset   every bit
==== =========================== ========= ========= ============================= =================================

Each crossing FIFO also carries its read pointer back to the write side,
under the same bound as its write pointer.

A pulse synchronizer passes a toggle through two flops, so two source pulses
closer than three destination cycles merge into one. It is used twice. A
forced retrain (31) comes from a host register write, and writes to one
register are microseconds apart. The snapshot delivered pulse (29) is sent
once a snapshot, and the snapshot unit starts no new snapshot before it has
taken the previous one. In simulation every pulse synchronizer stops the run
with an error naming its instance when a source pulse comes before the
destination has taken the previous one, so every testbench run checks the
spacing of both uses. Two writes to link_retrain while sclk is stopped would
trip that check in simulation, and in the device they give one retrain.

Crossings 4 to 9 belong to the link port and were read from its RTL
(``rtl/link/link_port.sv``). The link
ports' received data reach the edge clock through IDDRX2F and the trained
DELAYF, and the gearing between eclk and sclk is done by IDDRX2F, ODDRX2F and
CLKDIVF. These are related clocks and not fabric crossings, and nextpnr
does not time the transfer between them. Its budget is in :doc:`io_timing`. The compute bus
output is launched by ODDRX1F on core together with its forwarded clock, so
it has no crossing inside the FPGA.

``scripts/crossing_check.py`` reads the timing report that nextpnr writes
with ``--report`` and ``--detailed-timing-report`` for the routed top level,
together with the routed netlist, and checks every crossing endpoint, not
only the worst path of each pair of domains. A path into a pair's
destination must meet the tightest bound of the crossings of that pair in
the table above. A pair whose crossings need no bound must end on the first
flop of a synchronizer. The asynchronous assertion of a reset into a reset
synchronizer is recognized from the netlist and needs no bound, while an
asynchronous reset from another domain into any other flop fails. A pair
that is not listed fails. Run it with::

    make crossings REPORT=<report.json> NETLIST=<routed.json>

The figures of the whole image are in the run records named in the README.

The node number (32) needs no synchronizer because it never changes while
either RGMII domain runs. ctrl captures it once after configuration into
flops that no later reset clears, and the same flop that marks the capture
holds both RGMII domains in reset through their reset synchronizers until
then. Each domain's copy loads node_number on every cycle while its reset is
asserted and holds it afterwards. The synchronizer releases the reset on
the second destination edge after the hold falls, and the hold falls at the
same ctrl edge as node_number changes, so the last load comes at least one
destination period after the change. A routed delay under 8 ns on every bit
therefore gives a settled copy. The testbenches check the hold before the
capture, the copy's refusal to follow a change outside reset, and that a
reset of ctrl alone neither changes the number nor holds the RGMII domains.

In the handshakes the source holds the word in a register without reset,
raises the request, and lowers it only after the acknowledge returns. The
destination takes the word when the synchronized request rises, at least two
destination cycles after the word last changed, so a bound of one
destination period leaves a full cycle of margin. A reset of the source
alone drops the request but leaves the word steady, and the source starts
nothing new until the old acknowledge is gone, so no event is split or
invented. A reset of the destination alone can deliver the pending event a
second time, which is harmless for every event above.

What was run
------------

``make supervisor`` runs ``tb/unit/ctrl/tb_supervisor.sv`` in Verilator and,
four-state, in Icarus, with the PLL, ECLKSYNCB and CLKDIVF models: power-up
with no unknown control output after reset, the register reset values,
width staging, the watchdog at 10 µs, a step whose trailer comes in time, a
core reset with a trailer owed, each reset_hold bit alone, and four
restarts of the link clocks. No link trains in this testbench, so each
bound ends at the release of the side's sclk reset. The bounds are built
from the reference check (at most 62 µs), the hold, steady count, divider
and edge clock steps (96 ctrl cycles, 1.92 µs), 1 µs for the synchronizers
and the model's lock after 18 reference edges (0.72 µs).

================================= ======================================== ====================
Restart                           Checks                                   sclk back within
================================= ======================================== ====================
left reference stopped for 40 µs  no RST on either PLL, core, ctrl and the 64.92 µs of the
                                  right side keep running                  return
left reference stopped, the PLL   RST 300 to 301.32 µs after the reference 3.32 µs of RST's
needs its reset                   is present, pulse 1,020 to 1,021 µs      fall
reset of ctrl alone, both link    no RST and no LOCK drop on either PLL    43.88 µs of ctrl's
PLLs locked                                                                release
left PLL needs its reset, PLL_C   the pulse is not cut, and RST falls      3.32 µs of RST's
lost 200 µs into the pulse        1,020 to 1,021 µs after ctrl's release   fall (left), 43.88 µs
                                                                           of ctrl's release
                                                                           (right)
================================= ======================================== ====================

Every RST pulse after the first start is also checked at its fall to last
at least 1.02 ms. ``make ctrl-fault`` plants seven faults in copies of
``rtl/ctrl/link_clock_control.sv`` (a wait four times too long or far too
short, a reset on every return of the reference, a reset while the side
waits for its reference, a reset of ctrl that cuts, starts or shortens a
pulse), and each must fail its own check.

``make pll-model`` checks the PLL model's output rates, lock and loss of
input in Icarus and Verilator. It then holds RST for 1.02 ms on a PLL with
PLLRST_ENA DISABLED, which must stay locked with its outputs running, and
on one with PLLRST_ENA ENABLED, which must lose lock and lock again. With
needs_reset set, LOCK must drop and the outputs stop while the input runs,
the PLL with its reset enabled must lock again within 2 µs of a 1.02 ms
pulse, and the one with its reset disabled must stay unlocked. A wrong
divider, a disabled reset on the second PLL, an enabled reset on the first
and a pulse of 500 µs are each planted once, and each must fail. ``make pll-reset`` runs
``tb/unit/ctrl/tb_pll_reset.sv`` on two PLLs with the link settings, one
with the reset disabled and one with it enabled, and requires the second
to lock again within the 760,000 ctrl cycles (15.2 ms) of a lock attempt.
With the model's lock after 16 steady edges it locks in 0.68 µs.
``make pll-attributes`` checks the synthesized image for the loop settings
and the reset enable of the table in `PLL settings`_.

``make pins-pnr`` runs the crossing check on the routed pin stub, which
contains an rgmii_tx to ctrl path on purpose, and requires the check to
refuse it. The crossing figures of the image's final routed run, on all
four seeds, are in the run record named in the README.

``make tb-test`` runs a reset of ctrl alone in mid-traffic (``reset_ctrl``),
a loss of the torus reference (``reference_loss``), a loss of PLL_C lock
(``pll_core_loss``, ``pll_core_loss_long`` and ``oscillator_relock``) and a
link PLL that needs its reset to lock again (``pll_needs_reset``), and
``make tb-test-8`` a loss of one side's reference on a 2 × 2 × 2 torus
(``reference_side_2x2x2``). Each of them requires the side's links up
within a bound, 500 µs where the PLL keeps or regains its lock and no RST
may reach it, and 1,550 µs where it needs its reset. The links came up 101
to 129 µs after the reference's return, ctrl's release or the oscillator's
restart, and 1,436 µs after the return for the PLL that needed its reset.
The step times of these cases are in :doc:`verification`.

``make stream-slice`` runs ``tb/unit/ctrl/tb_stream_slice.sv`` on the stream
slice in Icarus, in order, with random stalls on both sides and a reset in
mid-traffic, then on a copy whose skid register drops its record, which must
fail. It takes under one second. The slices and face copies in the image
were run through ``make tb-test`` (20 of 20 cases passed at commits 9b94a84,
which had a second receive slice on every face, and cc9229c).
The extra halo latency of the slices is derived above, and the full-size
runs named in the README include the slices. The routed timing of the slices is recorded in
``runs/2026-12-20-closure.md``.
