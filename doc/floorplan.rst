Floorplan
=========

The floorplan fixes every block RAM to a site and leaves the logic to the
placer. The block RAMs of each link port are placed on the sites nearest its
bank, and those of the face's receive buffer on the next sites inward in the
same row. Each filter's send queue is placed beside the link's transmit
side, the host port's block RAMs and the snapshot buffer on the top block
RAM row below the RGMII pins, and the home store and the core registers'
counter memory on the rest of that row. nextpnr's static placer keeps every
fixed cell where it is and pulls the logic around it to it, so each link
port's receive FIFO, framer and protocol stay beside the link pins, each
buffer's read logic gathers around its own block RAMs, each queue's read
control stays with its head register, and the rgmii_tx and rgmii_rx logic
stays beside bank 0. ``flow/floorplan.py`` does this before placement
(nextpnr's ``--pre-place``) by giving each block RAM a ``BEL`` attribute.

Block RAM rows
--------------

The die has block RAM rows 22, 46, 70 and 82, each with 52 sites from column
4 to column 120, and multiplier rows 10, 34 and 58. Faces 0, 2 and 4 (-x,
-y, -z) are on bank 6 (left edge) and faces 1, 3 and 5 (+x, +y, +z) on bank 3
(right edge). The block RAMs of the netlists at commit be92c35 and at the
release commit 413b357 are placed alike, as
follows (columns in parentheses):

=== ============================= ============= =============================
Row Left half                     Middle        Right half
=== ============================= ============= =============================
22  face 0 queue (4 to 8), home   host port and home slices 0 to 8 (64 to
    index (13 to 22), home slices snapshot      105), core counters (107,
    9 to 12 (24 to 40)            buffer (42 to 109), face 1 queue (116 to
                                  62)           120)
46  face 0 link (4 to 13), face 2 free (58 to   face 1 buffer (69 to 102),
    queue (15 to 19), face 0      64)           face 3 queue (105 to 109),
    buffer (22 to 55)                           face 1 link (111 to 120)
70  face 2 link (4 to 13), face 4 free (60,     face 3 buffer (64 to 102),
    queue (15 to 19), face 2      62)           face 5 queue (105 to 109),
    buffer (22 to 58)                           face 3 link (111 to 120)
82  face 4 link (4 to 13), face 4 free (58 to   face 5 buffer (69 to 109),
    buffer (15 to 55)             64)           face 5 link (111 to 120)
=== ============================= ============= =============================

A link port has five block RAMs (four in its receive FIFO and one in its
protocol), a receive buffer 16 (faces 0 and 1), 17 (faces 2 and 3) or 19
(faces 4 and 5), and a filter queue three. The script takes these counts
from the netlist and fills each face's row from the bank inward: the link
port first, then the queue of the face one stage later on the same side,
then the buffer. A run that outgrows its half of the row goes on past the
middle, and the script says so in its output. The groups on row 22 have
fixed columns. The script stops the run when a row is full, when a planned
site is missing or taken, or when the netlist lacks a group or has a
different count of block RAMs in it. Each run writes the sites that it used
to ``floorplan.txt`` beside its report, and ``flow/pnr.sh`` prints them. The
script's last line gives the count of fixed block RAMs and lists any that
are left to the placer.

Filter queues
-------------

Each filter's send queue holds 512 records of 108 bits in three block RAMs
side by side. The queue reads a record ahead into its head register, and
its read enable depends in the same cycle on the head record, the send
slice's ``in_ready``, ``link_up``, ``peer_ready`` and the filter's drop mode
(``head_pop`` in ``rtl/core/stage_filter.sv``, ``read_enable`` in
``rtl/core/filter_queue.sv``). Every block RAM pin connects to the filter's
own logic: 108 data nets from the filter's last pipeline stage on the write
side, 108 nets into the head register on the read side, and the queue's
addresses and enables. The link port is reached only through registers
(the send slice and the synchronizers of ``link_up`` and ``peer_ready``).

By net count the queue belongs with the filter, but the routed runs show
that the placer puts the head register with the send slice, next to the
link's transmit FIFO, whatever the site of the queue's block RAMs. With the
y and z queues fixed at the inner ends of the buffer runs, each head
register sat 27 to 40 columns from its block RAMs, and the read enable path
spanned that distance. The queues are therefore placed at the transmit end:

==== ===== ========= ========== ================================= =========
Face Stage Queue row Columns    Neighbours in the row             Link pins
==== ===== ========= ========== ================================= =========
0    -x    22        4 to 8     home index                        47 to 53
1    +x    22        116 to 120 core counters                     47 to 53
2    -y    46        15 to 19   face 0 link and buffer            71 to 77
3    +y    46        105 to 109 face 1 link and buffer            71 to 77
4    -z    70        15 to 19   face 2 link and buffer            83 to 89
5    +z    70        105 to 109 face 3 link and buffer            83 to 89
==== ===== ========= ========== ================================= =========

The link ports' core sides do not sit on their pins' rows. On seed 1 of
the first queue plan (see the results below) the transmit FIFO and send
slice of an x face sat at rows 25 to 38, of a y face at rows 50 to 63 and of
a z face at rows 73 to 89, pulled up by the core logic in the top half. Each
queue therefore goes on the nearest block RAM row above its own link's
transmit side, at the die edge of its side.
Row 82 could not take the z queues in any case, because the z faces' link
ports and buffers leave only four of its sites. A queue's three block RAMs
hold 36 bits of every record each, so they are never split between rows.

Host port and snapshot buffer
-----------------------------

The RGMII pins are on bank 0, on the top edge from column 54 (``rgmii_txd``
and ``rgmii_tx_ctl`` at columns 54 to 58) to column 65 (``rgmii_rxc`` and
``rgmii_rx_ctl``), and row 22 is the block RAM row nearest them. The ten
block RAMs that the two RGMII clocks read or write (``u_host.u_rx_fifo``,
``u_host.u_reply_ram``, the two buffers of ``u_host.u_snapshot`` and
``u_snapshot.stream.buffer``) take the sites of row 22 from column 42 to 62,
in the order of the data flow:

================ ===== ========= =====================
Block RAMs       Count Columns   Write side, read side
================ ===== ========= =====================
frame FIFO       1     62        rgmii_rx, ctrl
reply RAM        1     60        ctrl, rgmii_tx
datagram buffers 2     55, 58    rgmii_tx, rgmii_tx
snapshot buffer  6     42 to 53  core, rgmii_tx
================ ===== ========= =====================

The frame FIFO is nearest the receive pins, the transmit RAMs are next to
the transmit pins, and the snapshot buffer, whose write side is core, is
furthest out. The script stops the run if a group has more or fewer block
RAMs than it has columns, so you must extend the column list when one of
these memories grows.

Home store and core counters
----------------------------

The home store has two step banks of 13 block RAMs each (one 9-bit slice
of the record in each) and a cell index of five (``cell_next`` and
``cell_table``). Both banks take the same write data, and the broadcast
reader's output multiplexer picks between the same slice of each, so slice
``k`` of the even bank is placed beside slice ``k`` of the odd bank. The 36
sites of row 22 outside the host group and the x queues take the home store
and the core registers' counter memory:

=================== ===== ============ =================================
Block RAMs          Count Columns      Reason
=================== ===== ============ =================================
home cell index     5     13 to 22     the right half is full
home slices 9 to 12 8     24 to 40     left of the host group, next to
                                       the cell index
home slices 0 to 8  18    64 to 105    right of the host group, beside
                                       most of the home store logic
core counters       2     107, 109     below the register logic
=================== ===== ============ =================================

Left to the placer, these block RAMs were spread over rows 22, 46 and 70
(one bank from column 40 to 120 of row 22 and into the middle of rows 46
and 70), and the home store's open request path limited core on two seeds.
The script stops the run when either bank lacks a slice or the cell index
has other than five block RAMs.

Reasons
-------

The top-level closure runs showed these placements, which the floorplan
removes:

* Every sclk path of every seed ran inside a link port's receive framer. The
  receive FIFO's block RAMs were placed wherever EBR sites were free, 50 to
  70 rows from the link's pins, and the framer's ``gather`` register went
  with them, so the framer's reset and enable crossed the die at 150 MHz.
* Every core path of the later runs lay inside one receive buffer, from its
  read arbitration to the memory address, with up to 11.2 ns of routing,
  because the buffer's block RAMs and its read logic were spread over half
  the die.
* At commit 40eb9f5 the ten host and snapshot block RAMs were placed freely
  along row 22 from column 4 to 105, and the rgmii logic followed them. On
  seed 3 the frame FIFO's block RAM was at column 105, 40 columns from the
  receive pins, so the receive MAC sat between column 96 and 111 and its
  byte register spanned the distance from the input registers at column 60.
  On seed 1 the snapshot buffer ran from column 4 to 82 and one RAM was on
  row 46.
* At commit 1fd1b4b the worst core path of seed 2 ran in face 5's filter
  queue, from its head register through ``head_pop`` into the read enable
  of a queue block RAM placed 60 columns away (4.5 ns on that net).

Rectangular regions (``ctx.createRectangularRegion`` and
``ctx.constrainCellToRegion``) were tried first, sized from the cell counts
of each link port and buffer at a fill of 0.70. The static placer does not
see regions while it spreads the cells, and its strict legaliser then looks
for a site in the region of each cell by random tries around the cell's
spread position. On the netlist of commit cc9229c it was still legalising
after 17 minutes on two seeds, where the whole place and route of an
unconstrained seed takes 21 to 28 minutes, and the heap placer with the same
regions did not finish its second iteration in 23 minutes, so the regions
were dropped.

Placement
---------

.. image:: floorplan.png
   :alt: Placement of the image with the fixed block RAM runs outlined

The picture is a generated file, drawn by ``scripts/placement_png.py`` with
``--floorplan`` from the routed netlist of seed 1 of the final run at
commit 413b357 (``make full``, ``runs/2026-12-21-final-closure-full.md``,
which gives the legend of each unit's colour). Each tile is four by four
pixels, row 0 at the top, and the white outlines mark the 26 fixed block
RAM runs: the host port, snapshot buffer, home store, core counters and x
queues on row 22, and each face's link, receive buffer and queue RAMs beside
its bank.

Results
-------

On the netlist of commit cc9229c, the floorplan raised core from 88.07 to
101.81 MHz and sclk_l from 107.86 to 150.88 MHz on seed 1, and core from 76.34
to 110.46 MHz and sclk_l from 135.19 to 151.17 MHz on seed 3. sclk_r rose
from 111.19 to 136.76 and from 145.52 to 147.51 MHz and still misses 150 MHz.
The floorplan trial record gives the figures and the paths that remain.

On commit 5b09f6e, with the host port, the snapshot unit and buffers of 16 to
19 block RAMs, the image fills 75 % of the LUTs and 93 % of the block RAMs.
Two of four seeds routed (core 83.79 and 64.69 MHz, sclk_l 126.37 and 147.30,
sclk_r 142.94 and 140.49), and the full run record with the floorplan gives
their paths. The worst core path of seed 3 crosses the die twice through the
output port's pick, which is combinational between the read slices of all
faces, because the read slices of faces 4 and 5 now sit at the bottom of the
die. The output port has since taken that pick from registers
(``runs/2026-12-21-output-port-registered.md``).

The other two seeds stalled in the static placer's legalisation, and so did
the same two seeds without the floorplan. The cause was the count of small
(clock, LSR) groups, not the floorplan, and the synthesis rule that keeps
the LSR pin for reset nets only removed it (``runs/2026-12-21-control-sets.md``).

With the host port and snapshot buffer RAMs fixed on row 22 (commit
1fd1b4b), the rgmii clocks met on every seed with at least 43 % margin and
the link clocks with at least 3 %, while core missed on every seed (83.47
to 96.35 MHz, ``runs/2026-12-21-closure-merge.md``). At the release commit
47618b4 only seed 2 legalised (core 82.04 MHz, every other clock met), and
seeds 1, 3 and 4 stalled (``runs/2026-12-21-release-full.md``).

The release netlist of commit be92c35 stalled in the static placer's strict
legalisation on every seed, with the unchanged floorplan and with the first
queue plan alike (seeds 1 and 2 of the latter were stopped after 14 minutes
of legalisation). The queue plans were therefore compared on the netlist of
commit f04cf99, the release RTL synthesized with the LSR pin kept for reset
nets only, which legalised in a few minutes on every seed tried. Each run
below is ``PNR_FLOORPLAN=flow/floorplan.py flow/pnr.sh route OUTDIR
halo_top.json constraints/halo_top.lpf SEED`` with ``flow/floorplan.py`` of
the named commit: be92c35 (no queue fixed), 07abc74 (the first queue plan,
y and z queues at the inner ends of the buffer runs of rows 46 and 70, home
store free) and 3d7c297 (the plan described above, which seed 4 ran from
d8f2417, where only a comment changed). Figures are in MHz, missed targets
in bold:

======== ====== ========== ========= ======= ========= ======= ======= =========
Clock    Target Seed 1     Seed 1    Seed 1  Seed 3    Seed 3  Seed 4  Seed 4
                be92c35    07abc74   3d7c297 be92c35   07abc74 be92c35 3d7c297
======== ====== ========== ========= ======= ========= ======= ======= =========
core     100    **95.24**  **98.72** 107.41  **97.52** 108.28  100.90  **90.50**
sclk_l   150    170.53     156.54    168.07  161.79    164.53  175.84  167.81
sclk_r   150    **143.93** 180.15    163.24  169.81    152.93  165.73  160.15
cd_rx    100    146.24     162.60    164.80  163.40    157.90  163.00  161.06
ctrl     50     105.59     85.77     105.85  113.37    101.61  111.23  107.46
rgmii_tx 125    186.95     176.65    186.32  192.60    151.84  189.21  186.01
rgmii_rx 125    188.68     183.12    193.46  202.92    178.67  191.61  207.56
======== ====== ========== ========= ======= ========= ======= ======= =========

No routed run had a hold violation, and the crossing check passed on seeds
1 and 4 of 3d7c297. Seed 3 of 3d7c297 legalised but did not finish routing.
Its router slowed from about 2 s to 100 to 300 s for each thousand arcs at
about 310,000 arcs with 82,000 wires still overused, and the run was stopped
after 69 minutes at 322,000 arcs. Seed 2 was not run on this netlist. The
worst core path of each run and the latest arrival at a queue's read enable
(the ``CEB`` pins of its block RAMs, from the detailed net timings) were:

========= ==== ======================================================= ==========
Floorplan Seed Worst core path                                         Queue
                                                                       enable
========= ==== ======================================================= ==========
be92c35   1    10.50 ns (8.83 ns routing), home store ``take_valid``   8.09 ns,
               through ``open_request`` and ``bank_busy`` into         face 5
               ``order_lost``, from column 66 to column 15
be92c35   3    10.25 ns (8.60 ns), the same home store path into       7.76 ns,
               ``tail_break``                                          face 5
07abc74   1    10.13 ns (7.76 ns), output port ``last_control``        8.17 ns,
               through ``control_pick`` into ``held_current``          face 2
07abc74   3    9.23 ns (7.07 ns), face 2 filter ``dropping`` at        7.91 ns,
               (69,20) into the queue's ``read_enable`` at (21,45)     face 2
3d7c297   1    9.31 ns (7.66 ns), snapshot unit ``source`` through     6.66 ns,
               ``bins_ready`` into ``pick_empty``                      face 2
3d7c297   3    not routed
be92c35   4    9.91 ns (7.73 ns), output port ``last_control`` into    7.33 ns,
               ``held_current``                                        face 4
3d7c297   4    11.05 ns (9.74 ns), snapshot unit ``source`` through    7.02 ns,
               ``bins_ready`` and the answer multiplexers into         face 4
               ``atom_record``, between rows 33 and 75
========= ==== ======================================================= ==========

With the unchanged floorplan the queue block RAMs of faces 1, 4 and 5 were
split between two rows on seed 3, the y queues were on row 22 with their
head registers 30 rows below them, and the home store's banks were spread
over rows 22, 46 and 70. The first queue plan kept each queue's block RAMs
together and all but two of the home store's block RAMs on row 22, yet the
head registers went to the send slices, 27 to 40 columns from the y and z
queues' block RAMs. With the final plan on seeds 1 and 4 every head
register sits within about ten tiles of its block RAMs, and no queue or home
store path limits core.

The queue and home store placement did what it was meant to do on every
routed seed, but core did not follow it on every seed. It rose by 12.17 MHz
on seed 1 and fell by 10.40 MHz on seed 4, where the snapshot unit's answer
path, which reads the home store on row 22 and the receive buffers' bins on
rows 46 to 82, now sits stretched between them. The first plan rose on both
of its seeds (by 3.48 and 10.76 MHz). Core moves by several MHz between
seeds, so three seeds show no margin either way. The filter's
``dropping`` flop and the link port's ``link_up`` and ``peer_ready``
synchronizers also feed the core registers, so the placer can still put
them far from the queue that uses them in the same cycle, as on seed 3 of
the first plan. Removing that distance needs a change in the filter, which
a floorplan cannot make.

The second plan went into the release with the snapshot unit's answer
merge, which takes the stretched answer path off the snapshot unit's source
register. On the RTL of commit bd2300d with only the link port, receive
buffer, host and snapshot buffer RAMs fixed, the home store's 31 block RAMs
spread over rows 22, 46 and 70, its step order limited core on every seed,
and seed 4 missed (95.06 to 104.82 MHz). With the second plan on the same
RTL (commit 413b357) every clock met on all four seeds with hold clean,
core at 112.32 to 116.77 MHz, and no queue, home store or snapshot answer
path was left among the core paths (``runs/2026-12-21-final-closure-full.md``).
