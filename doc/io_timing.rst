External interface timing
=========================

Every external interface of the node is captured or launched in the I/O
logic next to its pins: the RGMII pins by IDDRX1F and ODDRX1F, the compute
bus input by input registers (IREG) and its output by ODDRX1F, and the torus
links by DELAYF with IDDRX2F and by ODDRX2F on the side's edge clock.
nextpnr times none of these pin paths, so each interface has a timing
budget. ``scripts/io_budget.py`` computes every budget from three kinds of
figure and fails when a margin is negative:

================= ==============================================================
Source            Figures
================= ==============================================================
database          the Trellis timing database of speed grade 8
                  (``timing/speed_8/cells.json``): setup, hold and clock to
                  output of IREG, IDDRX1F, ODDRX1F, IDDRX2F and ODDRX2F, and the
                  pad buffer delays of LVCMOS18 and LVDS
routed            the routed delays that nextpnr writes with ``--sdf`` for the
                  committed seed, and the input delay taps, I/O logic modes and
                  sites of the routed netlist
assumed           every figure of the PHY, the compute device, the board and the
                  cables, and every device figure that neither source gives
================= ==============================================================

Each row of a budget names its source. A figure marked assumed must be
replaced when the PHY, the compute device or the data sheet figures are
known. The assumed figures are kept in one table at the top of the script,
and the budgets are computed again with ``make full`` or the command under
`Running the budgets`_.

Routed figures
--------------

nextpnr 0.11 gives the I/O paths fixed delays: 50 ps from a pad to its I/O
logic, 250 ps from a clock pad to its DCCA, 100 ps through an input delay
(INDD to DI), 100 ps from the I/O logic to its pad and 100 ps from an edge
clock synchronizer to its buffer. It counts the DCCA and every primary clock
and edge clock net as zero, so the insertion delay of the primary clock
network is not a routed figure, and the budgets carry it as an assumed
range of 0.5 to 1.5 ns. The middle of that range, 1.0 ns, follows from the
59 taps that nextpnr writes for the factory zero-hold mode of the input
delay. At the assumed 25 ps a tap that is 1.475 ns, which makes the hold
time at the pins zero when the clock path exceeds the data path by 1.475 ns
less the 0.258 ns IREG hold time. The routed pad delays account for 0.2 ns
of the remaining 1.217 ns. nextpnr also writes its own placeholder timing
for the I/O logic cells (100 ps setup, 500 ps clock to output), which the
budgets do not use.

Pads of one die share a process corner, so the script takes the database's
minimum figures together and its maximum figures together, and it takes each
end of every assumed range with each corner.

Budgets
-------

The figures below come from ``scripts/io_budget.py`` on seed 1 of the whole
image at commit 9df062a, placed and routed by ``flow/pnr.sh route`` with
``--sdf`` (``runs/2026-12-21-io-timing.md``). All values are in ns. The
release run at commit 47618b4 gave the same figures on seed 2, the only
seed that routed (``runs/2026-12-21-release-full.md``), and so did seed 1
of the release 1.1 run at commit 413b357
(``runs/2026-12-21-final-closure-full.md``), because nextpnr's I/O arcs are
fixed figures.

RGMII receive
~~~~~~~~~~~~~

rgmii_rxc enters on PCLKT0_0 (ball A12) and reaches the IDDRX1F of each data
pin through the primary clock network, while RXD and RX_CTL reach their
IDDRX1F through the pad alone. The window that the IDDRX1F needs at the pins
therefore moves late by the clock path less the data path, 1.2 ns at
nominal delays. The PHY runs with its internal delay on and centres the data
on RXC at its pins. Without an input delay the hold margin was -0.797 ns on
the final run of 40eb9f5, so the IDDRX1F could take the next nibble.

Each receive pin now passes a DELAYG of 39 taps (0.975 ns at the assumed
step), the count that nextpnr writes for the factory centred mode
(``SCLK_CENTERED``). The data path then gains the 0.975 ns and the 100 ps
of the input delay arc. The taps are given as ``USER_DEFINED`` with
``DEL_VALUE`` 39, because read_slang writes ``DEL_VALUE`` on every DELAYG
and nextpnr takes it over the factory mode's count. With the factory mode
alone the routed netlist carried 0 taps, and the budget of that routing
failed on the hold margin as before.

================================================== ============== ==================
Item                                               Value          Source
================================================== ============== ==================
rgmii_rxc pad to PADDI, LVCMOS18                   1.145 to 1.237 database
rgmii_rxc pad to the IDDRX1F clock                 0.250          routed
primary clock network insertion                    0.5 to 1.5     assumed (device)
data pad to PADDI, LVCMOS18                        1.145 to 1.237 database
data pad to the IDDRX1F, input delay arc included  0.150          routed
input delay, 39 taps                               0.975          routed, step assumed
IDDRX1F setup and hold of DI to CLK                0.305, 0.197   database
setup needed at the pins, worst corner             0.680          derived
hold needed at the pins, worst corner              0.822          derived
PHY data valid before and after RXC at its pins    1.2            assumed (PHY)
board skew between RXC and RXD                     0.1            assumed (board)
setup margin                                       0.420          derived
hold margin                                        0.278          derived
================================================== ============== ==================

The PHY figures are the minimum receive setup and hold of RGMII 2.0 with
internal delay, because no PHY has been chosen. The PHY's internal delays
must be enabled by its strapping or through MDIO before traffic.

RGMII transmit
~~~~~~~~~~~~~~

TXC and TXD leave from ODDRX1F on rgmii_tx in bank 0, edge-aligned, and the
PHY adds its internal delay to TXC. The clock and data paths use the same
cell, pad type and routed arcs, so only the skew of the primary clock
network between I/O registers of one bank (0.1 ns, assumed) and the board
skew (0.1 ns, assumed) remain. Against the 0.5 ns skew that the PHY accepts
each way (assumed, RGMII 2.0 with internal delay) the margin is 0.300 ns.

Compute bus input
~~~~~~~~~~~~~~~~~

cd_rx_clk enters on PCLKT1_0 (ball D13) and clocks all 36 input registers
of bank 1 through the primary clock network at 100 MHz. The compute device
is assumed to launch each beat on the falling edge of its clock with 0.5 ns
of skew, so each bit is valid 4.5 ns before and after the rising edge at
its pins. The capture window moves late by 1.2 ns, as in the RGMII
receive, and the bit period leaves room for it without an input delay.

================================================== ============== ==================
Item                                               Value          Source
================================================== ============== ==================
IREG setup and hold of DI to CLK                   0.317, 0.258   database
setup needed at the pins, worst corner             -0.383         derived
hold needed at the pins, worst corner              1.958          derived
data valid before and after the rising edge        4.5            assumed (compute device)
board skew between clock and data                  0.2            assumed (board)
setup margin                                       4.683          derived
hold margin                                        2.342          derived
================================================== ============== ==================

Compute bus output
~~~~~~~~~~~~~~~~~~

The 36 output bits leave from ODDRX1F on core in banks 0 (19 bits), 1 (3
bits) and 4 (14 bits), and cd_tx_clk leaves from an ODDRX1F in bank 0 that
is low for the first half of each cycle, so its rising edge sits in the
middle of each bit. The routed core clock delay to every output register of
the three banks is the same 0.150 ns (the PLL output to its DCCA), so the
routed skew between the banks is zero and the skew between them is the
assumed 0.3 ns of the primary clock network.

================================================== ============== ==================
Item                                               Value          Source
================================================== ============== ==================
ODDRX1F clock to output                            0.739 to 0.743 database
skew between banks 0, 1 and 4, routed and database 0.000          routed, database
primary clock skew between banks                   0.3            assumed (device)
half period of core less its duty cycle error      4.9            assumed (device)
board skew between clock and data                  0.2            assumed (board)
data valid before the rising edge at the device    4.4            derived
data valid after the rising edge at the device     4.4            derived
compute device setup and hold                      1.0, 1.0       assumed (compute device)
setup margin                                       3.400          derived
hold margin                                        3.400          derived
================================================== ============== ==================

Torus links
~~~~~~~~~~~

Each transmit pair, data and forwarded clock alike, leaves from an ODDRX2F
on the side's edge clock in the same bank, with the same cell, pad type and
routed arcs. The lane to clock skew at the pins is therefore the edge clock
skew across the bank (0.05 ns, assumed). The receiver trains every pair on
its own, so a static skew of up to 127 taps (3.2 ns) is removed.

At 600 Mb/s each bit lasts 1.667 ns. The receiver samples every pair with
its own edge clock through a trained DELAYF, so the static skews of the
cable, the pads and the edge clock are trained out, and the eye must cover
the terms that training does not remove:

================================================== ============== ==================
Item                                               Value          Source
================================================== ============== ==================
IDDRX2F setup and hold of DI to ECLK               0.284, 0.098   database
tap quantization, one step                         0.025          assumed (device)
data taps behind the clock tap, two steps          0.050          derived
drift in one tracking update, 107 ns at 10 ps/µs   0.001          assumed (cable)
jitter of both link PLLs                           0.200          assumed (device)
edge clock skew change between pairs               0.020          assumed (device)
transmitter duty cycle error and jitter            0.100          assumed (device)
intersymbol interference and crosstalk             0.250          assumed (cable)
pair drift against the clock pair                  0.030          assumed (cable)
eye left after every term                          0.609          derived
margin each side of the sampling point             0.304          derived
eye seen by the training scan                      0.735          derived
eye above the scan's 20-tap minimum                0.235          derived
DELAYF range above one bit and one eye             0.799          derived
================================================== ============== ==================

A tracking update moves the clock tap after 16 net votes, one a sclk cycle,
so the loop follows a phase drift of up to 25 ps in 107 ns (234 ps/µs). The
data taps follow with one tap of hysteresis, which the table counts with
one tap of dither.

The transfer between eclk and sclk inside IDDRX2F and ODDRX2F is not timed
by nextpnr. The database gives a setup and hold of zero between the two
clocks, and the CLKDIVF output reaches the I/O logic through the primary
clock network while eclk reaches it through the edge clock tree. The sclk
edge arrives 0.200 to 2.100 ns after the eclk edge that made it, with the
CLKDIVF delay (0.2 to 0.6 ns), the primary clock insertion and the edge
clock insertion (0.1 to 0.5 ns) assumed, which leaves 0.200 ns after that
edge and 1.233 ns before the next one.

Static inputs
~~~~~~~~~~~~~

The cable sense inputs, the node number straps (LVCMOS25 with pull-ups in
banks 7 and 2) and MDIO are read through two-flop synchronizers and change
only while the node is idle or far slower than any clock, so they need no
budget.

Testbench delays
----------------

The primitive models have no pad or clock network delay, so the top-level
testbench's PHY model (``tb/top/host_phy.sv``) applies the receive budget
at nominal delays. It delays RXC by 1.1 ns, the clock path less the data
path without the input delay's taps, and it drives noise on RXD and RX_CTL
outside the window in which the IDDRX1F samples correctly, 0.795 ns before
to 0.903 ns after each RXC edge at the pins. The DELAYG model applies the 39
taps, so every sample lands 0.125 ns after the RXC edge at the pins, inside
that window. With the delay removed the samples land 1.1 ns after the edge,
in the noise, and the host port bench (``make tb-host-port``) fails 26 of
the 30 checks of its ``host_port`` case.

Running the budgets
-------------------

``make full`` runs the script on the committed seed after the report and
crossing checks and fails when it fails. You can run it on any routed seed
that ``flow/pnr.sh route`` wrote::

    python3 scripts/io_budget.py --sdf build/flow/full/seed1/routed.sdf \
      --netlist build/flow/full/seed1/routed.json --out budget.md

The script stops with an error when the database lacks a cell type or mode
that a budget needs, when the SDF lacks a routed arc into an I/O logic cell
or clock buffer, when the routed netlist lacks a port's I/O cell or captures
a port in another mode than its budget expects, and on any SDF line that it
cannot parse. It fails after writing the budgets when any margin is
negative. nextpnr can also write the SDF of a routed netlist without placing
or routing it again::

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/halo_top.lpf \
      --json routed.json --no-pack --no-place --no-route --sdf routed.sdf

``make io-budget-check`` (in CI) runs the script on an excerpt of a routed
run in ``tests/cases/io_budget/``, which passes, and on copies of it with
the clock net of one RGMII pin removed from the SDF, an unparsed SDF line,
the IDDRX1F mode or the LVDS pad removed from the database, the RGMII
input delay removed from the netlist and one compute bus port removed from
the netlist. Each copy must fail for its own reason.

Limits
------

* The insertion delay of the primary clock network is inferred from a
  factory tap count and an assumed tap step. A data sheet figure for either
  moves the RGMII receive margins, whose smaller one is 0.278 ns.
* The database gives one figure for each pad type and no pin to pin
  variation on one die, so the budgets count no on-chip variation beyond
  the assumed clock skews.
* The budgets cover the pin paths only. The fabric paths behind the I/O
  logic are timed by nextpnr.
