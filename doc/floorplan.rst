Floorplan
=========

The block RAMs of each link port are placed on the block RAM sites nearest
its bank, and those of the face's receive buffer on the next sites inward in
the same row. The host port's block RAMs and the snapshot buffer are placed
on the top block RAM row below the RGMII pins. nextpnr's static placer keeps
every fixed cell where it is and pulls the logic around it to it, so each
link port's receive FIFO, framer and protocol stay beside the link pins, each
buffer's read logic gathers around its own block RAMs, and the rgmii_tx and
rgmii_rx logic stays beside bank 0. ``flow/floorplan.py`` does this before
placement (nextpnr's ``--pre-place``) by giving each of these block RAMs a
``BEL`` attribute. Every other cell, including the other block RAMs, is
placed freely.

Block RAM rows
--------------

The die has block RAM rows 22, 46, 70 and 82, each with 52 sites from column
4 to column 120. Faces 0, 2 and 4 are on bank 6 (left edge) and faces 1, 3
and 5 on bank 3 (right edge). Each pair of faces uses the row beside its
link pins:

===== ========= ============== ============================================
Faces Link pins Block RAM row  Sites at commit 5b09f6e, left and right face
===== ========= ============== ============================================
0, 1  47 to 53  46             link port x 4 to 13 and x 111 to 120,
                               buffer (16) x 15 to 49 and x 75 to 109
2, 3  71 to 77  70             link port as above,
                               buffer (17) x 15 to 51 and x 73 to 109
4, 5  83 to 89  82             link port as above,
                               buffer (19) x 15 to 55 and x 69 to 109
===== ========= ============== ============================================

A link port has five block RAMs (four in its receive FIFO and one in its
protocol). A receive buffer had twelve at commit cc9229c and has 16 to 19 at
5b09f6e, so the faces take 42 to 48 of the 52 sites of their row, and row 22
and the rest take the other 60 block RAMs (filters, home store, core
registers, host port and snapshot buffer). Ten of these, the host port's and
the snapshot buffer's, are fixed on row 22 as described below. The script takes the counts from the netlist and fills
each row from both banks inward, the link port first. A face whose RAMs
outgrow its half of the row goes on past the middle, and the script says so
in its output, and it stops the run only when the row is full. Each run
writes the sites that it used to ``floorplan.txt`` beside its report, and
``flow/pnr.sh`` prints them.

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
these memories grows. The other 42 sites of row 22 stay free for the home
store, the filters' queues and the core registers.

Reasons
-------

The top-level closure runs showed two placements that the floorplan removes:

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
``--floorplan`` from the routed netlist of seed 2 of the release run at
commit 47618b4 (``make full``, ``runs/2026-12-21-release-full.md``). Each
tile is four by four pixels, row 0 at the top, and the white outlines mark
the fixed block RAM runs: the host port and snapshot buffer on row 22 below
the RGMII pins, and each face's link and receive buffer RAMs beside its
bank.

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
die. That path must be registered in the output port.

The other two seeds stalled in the static placer's legalisation, and so did
the same two seeds without the floorplan, so at this fill you should expect
some seeds of a full run to be stopped by ``PNR_TIMEOUT``.

With the host port and snapshot buffer RAMs fixed on row 22 (commit
1fd1b4b), the rgmii clocks met on every seed with at least 43 % margin and
the link clocks with at least 3 %, while core missed on every seed (83.47
to 96.35 MHz, ``runs/2026-12-21-closure-merge.md``). At the release commit
47618b4 only seed 2 legalised (core 82.04 MHz, every other clock met), and
seeds 1, 3 and 4 stalled (``runs/2026-12-21-release-full.md``). The core
paths of both runs cross the die between a unit and the one that reads its
decision, which the next floorplan should shorten by fixing the filter queue
RAMs beside their filters.
