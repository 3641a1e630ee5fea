Floorplan
=========

The fetch engine fills 65% of the LUTs of the LFE5U-85F. Five placement
regions hold each port engine on its own half of the die, the back end in the
lower left, the SDRAM controller with the trace ring on the top edge and the
USB data pads' enable LUTs beside their pads, and the two flops of the credit
lock's synchronizer into the back-end transmit clock are bound to one slice.
nextpnr places the rest of the logic freely. The I/O cells and the clock cells
sit at dedicated sites, and of those the constraints fix only the three PLLs.
This document gives where every interface, clock cell and unit sits on the
placement proposed for release, so that you can read a timing report or a
placement picture against it.

The figures are those of seed 1 of the release 1.6 run
(``runs/71-release-1.6``), on the netlist of ``9913f6d`` with its five
regions. The tables between the ``floorplan table`` markers are written by
``flow/floorplan_report.py`` from that run's ``routed.json``.

Device grid
-----------

Sites are given as nextpnr names them, ``X<column>/Y<row>/<site>``. The grid
has 127 columns (X0 to X126) and 96 rows (Y0 to Y95). Y0 is the top edge and
X0 the left edge, so the row of a left or right I/O site is the ``R`` number of
its PIO in the pin plan. The logic tiles (PLC) fill X2 to X124 and Y2 to Y93
except the DSP rows Y10, Y34 and Y58 and the block RAM rows Y22, Y46, Y70
and Y82.

The die is split into four clock quadrants by the centre clock spine. In the
tables a cell is in the left half up to X67 and in the upper half up to Y46.

Interfaces and banks
--------------------

Port A and the back end share the left edge, port B has the right edge, and
the SDRAM, the USB bridge and the two oscillator copies use the top edge. Bank
4 on the bottom edge is not used. The balls of every port are in
``doc/pinout.rst``. The table below is built from the plan of
``flow/pinplan.py``, and every pad of the routed design is checked against
that plan (ball, site and interface) when it is written.

.. floorplan table interfaces

================= ===== ===== ===== ========
Interface         Side  Banks Ports Standard
================= ===== ===== ===== ========
port A receive    left  7     9     LVDS
port A transmit   left  7     3     LVDS
port B receive    right 2     9     LVDS
port B transmit   right 2     3     LVDS
back end transmit left  6     12    LVDS
back end credit   left  6     2     LVDS
SDRAM             top   0, 1  56    LVCMOS33
USB bridge        top   1     14    LVCMOS33
oscillator        top   0, 1  2     LVCMOS33
================= ===== ===== ===== ========

.. end floorplan table

Clock cells
-----------

``constraints/clock_sites.py`` fixes each PLL at the corner of its dedicated
input ball. nextpnr places the edge clock cells and the dividers itself from
the banks that they drive, and inserts a global buffer (DCCA) for every clock
that reaches the fabric. The left transmit edge clock reaches bank 6 and bank
7 through their shared edge clock path, so no ECLKBRIDGECS is used. No DCSC
is used. The clock cells and the I/O logic had the same sites on all four
release seeds.

.. floorplan table clock_cells

=============== ========================== =======================================
Cell type       Site                       Instance
=============== ========================== =======================================
EHXPLLL         ``X1/Y4/EHXPLL_UL``        ``clocks.upper_left.pll``
EHXPLLL         ``X125/Y4/EHXPLL_UR``      ``clocks.upper_right.pll``
EHXPLLL         ``X2/Y94/EHXPLL_LL``       ``clocks.lower_left.pll``
CLKDIVF         ``X0/Y46/CLKDIV0``         ``clocks.tx_left_divider.divider``
CLKDIVF         ``X0/Y46/CLKDIV1``         ``link_a_rx.divider.divider``
CLKDIVF         ``X126/Y46/CLKDIV0``       ``clocks.tx_right_divider.divider``
CLKDIVF         ``X126/Y46/CLKDIV1``       ``link_b_rx.divider.divider``
ECLKSYNCB       ``X0/Y46/ECLKSYNC1_BK7``   ``link_a_rx.divider.sync``
ECLKSYNCB       ``X0/Y47/ECLKSYNC0_BK6``   ``clocks.tx_left_divider.sync``
ECLKSYNCB       ``X0/Y47/ECLKSYNC1_BK6``   ``clocks.credit_edge_sync.sync``
ECLKSYNCB       ``X126/Y46/ECLKSYNC0_BK2`` ``clocks.tx_right_divider.sync``
ECLKSYNCB       ``X126/Y46/ECLKSYNC1_BK2`` ``link_b_rx.divider.sync``
TRELLIS_ECLKBUF ``X0/Y46/ECLKBUF0``        ``tx_left_edge$eclk7_0$buffer``
TRELLIS_ECLKBUF ``X0/Y46/ECLKBUF1``        ``link_a_rx.edge_clock$eclk7_1$buffer``
TRELLIS_ECLKBUF ``X0/Y47/ECLKBUF0``        ``tx_left_edge$eclk6_0$buffer``
TRELLIS_ECLKBUF ``X0/Y47/ECLKBUF1``        ``credit_rx_edge$eclk6_1$buffer``
TRELLIS_ECLKBUF ``X126/Y46/ECLKBUF0``      ``tx_right_edge$eclk2_0$buffer``
TRELLIS_ECLKBUF ``X126/Y46/ECLKBUF1``      ``link_b_rx.edge_clock$eclk2_1$buffer``
DCCA            ``X123/Y46/RDCC1``         ``$gbuf$link_b_rx.link_clock``
DCCA            ``X123/Y46/RDCC4``         ``$gbuf$tx_right_clk``
DCCA            ``X3/Y46/LDCC1``           ``$gbuf$link_a_rx.link_clock``
DCCA            ``X3/Y46/LDCC4``           ``$gbuf$tx_left_clk``
DCCA            ``X3/Y46/LDCC6``           ``clocks.credit_buffer.buffer``
DCCA            ``X67/Y0/TDCC1``           ``clocks.usb_buffer.buffer``
DCCA            ``X67/Y0/TDCC3``           ``clocks.sdram_buffer.buffer``
DCCA            ``X67/Y0/TDCC6``           ``clocks.core_buffer.buffer``
=============== ========================== =======================================

.. end floorplan table

I/O logic
---------

Every host link and back end lane is geared 4:1 in its own I/O cell (IDDRX2F
on the receive side with its DELAYF, ODDRX2F on the transmit side), and every
SDRAM and USB signal has its register in its I/O cell. The USB inputs carry a
fixed input delay of 127 steps (``doc/timing_budgets.rst``). The DELAYF, IDDR
and ODDR primitives are packed into the IOLOGIC or SIOLOGIC site of their pad,
so each row below counts sites.

.. floorplan table io_logic

================= ==== ===== ================================== ===== ======================
Interface         Bank Side  Use                                Cells Sites
================= ==== ===== ================================== ===== ======================
port A receive    7    left  IDDRX2F + DELAYF                   8     X0, rows 11 to 44
port A transmit   7    left  ODDRX2F                            3     X0, rows 35 to 41
port B receive    2    right IDDRX2F + DELAYF                   8     X126, rows 11 to 44
port B transmit   2    right ODDRX2F                            3     X126, rows 35 to 41
back end transmit 6    left  ODDRX2F                            12    X0, rows 47 to 92
back end credit   6    left  IDDRX2F + DELAYF                   1     X0, row 89
SDRAM             0    top   ODDRX1F                            1     Y0, column 65
SDRAM             0    top   input FF + output FF + tristate FF 16    Y0, columns 4 to 49
SDRAM             0    top   output FF                          14    Y0, columns 49 to 65
SDRAM             1    top   input FF + output FF + tristate FF 16    Y0, columns 103 to 121
SDRAM             1    top   output FF                          9     Y0, columns 85 to 103
USB bridge        1    top   delay 127                          1     Y0, column 80
USB bridge        1    top   input FF + delay 127               1     Y0, column 78
USB bridge        1    top   input FF + output FF + delay 127   8     Y0, columns 69 to 78
USB bridge        1    top   output FF                          3     Y0, columns 80 to 83
================= ==== ===== ================================== ===== ======================

.. end floorplan table

Unit placement
--------------

A unit is the instance below ``fetch_engine_top`` whose name begins the cell
name, as listed under "Instance names" in ``doc/microarchitecture.rst``.
Counts are nextpnr cells: COMB is one LUT4 half of a slice (carry and LUT RAM
halves included), FF one flop, RAMW the write port of one LUT RAM slice and
DP16KD one block RAM. The box is the smallest rectangle that holds every
logic cell of the unit, and the quadrant shares are of those cells.

.. floorplan table units

===================== ===== ==== ==== ====== =============== ==== ==== ==== ====
Unit                  COMB  FF   RAMW DP16KD Box             UL % UR % LL % LR %
===================== ===== ==== ==== ====== =============== ==== ==== ==== ====
``link_a_rx``         3476  2327 36   4      X2-103, Y2-78   94   1    5    0
``link_a_tx``         1749  1011 98   0      X2-33, Y25-93   0    0    100  0
``link_b_rx``         3452  2330 36   4      X55-124, Y2-77  0    90   1    9
``link_b_tx``         1760  1035 98   0      X90-116, Y15-41 0    100  0    0
``credit``            770   640  0    0      X29-71, Y63-93  0    0    100  0
``backend_tx``        2094  1256 33   4      X2-65, Y69-92   0    0    100  0
``core.port_a``       15319 5817 236  20     X17-74, Y11-73  63   0    37   0
``core.port_b``       15316 6087 236  20     X48-124, Y41-93 0    11   0    89
``core.drain``        2755  1287 113  0      X26-71, Y60-93  0    0    100  0
``trace``             7898  3489 367  1      X15-118, Y2-86  28   50   15   6
``registers``         106   508  0    0      X52-94, Y15-77  1    10   71   18
``usb``               229   445  0    0      X40-92, Y3-76   1    98   0    1
``usb_pins``          46    26   0    0      X79-83, Y5-11   0    100  0    0
``clocks``            8     17   0    0      X17-124, Y21-76 12   4    80   4
top level             13    6    0    0      X33-102, Y2-69  5    84   11   0
tool-made             2     0    0    0      X53-68, Y2-9    50   50   0    0
``credit_reset_sync`` 0     1    0    0      X58-58, Y80-80  0    0    100  0
``monitor``           52    153  0    0      X45-84, Y51-78  0    0    69   31
===================== ===== ==== ==== ====== =============== ==== ==== ==== ====

.. end floorplan table

Port A's engine lies in its region on the left (X18-67, Y11-68) and port
B's in its region on the right (X68-124, Y42-93). The few cells outside a
region's box are cells that share a slice with another unit's cell and were
left free. The drain arbiter, ``backend_tx`` and ``credit`` lie in the lower
left beside bank 6. ``link_a_tx`` and ``link_b_tx`` each lie at their own
edge, ``link_a_tx`` now below its output pairs (rows 35 to 41) and
``link_b_tx`` around them. ``link_b_rx`` has 90% of its cells in the quadrant
of its pins and ``link_a_rx`` 95%. The SDRAM controller and the trace ring
lie in their box on the top edge, and the rest of the trace unit fills the
space that the regions leave, along the top edge and down the middle of the
die.

Two limits apply when you read the unit table. First, synthesis flattens the
hierarchy and names a cell after a net next to it, so a few cells carry the
name of a neighbouring unit. On seed 1 of release 1.1, for example, 15 flops named
``backend_tx.*`` come from the source of ``host_link_tx``. Second, nextpnr
adds a LUT cell at each end of a carry chain (``$nextpnr_CCU2C_*``), and the
script counts each such cell with the unit of most of its neighbours. The two
cells it cannot place in a unit are listed as tool-made.

Placement picture
-----------------

.. image:: floorplan-seed1.png
   :alt: Placed cells of seed 1 on the device grid

``doc/floorplan-seed1.png`` is generated by ``flow/placement_png.py`` from the
same run and is committed as generated. Each tile is shaded by the number of
cells placed in it. Logic is blue, block RAM red, I/O cells green and clock
cells orange. Unused tiles keep a pale tint of their kind, grey for logic.

Credit lock site
----------------

``constraints/credit_lock_site.py`` fixes both flops of
``backend_tx.locked_sync`` in the slice at X7/Y72 (``SLICEA``, both flops),
beside the back-end symbol sequencer that reads the lock. Without it the placer put the
pair toward the core, where the lock comes from, and the route from the
second flop to the sequencer set the ``tx_left_clk`` margin on seeds 1 and 4
(``runs/42-credit-lock-placement``). The script finds the flops from the net
between them, which keeps its RTL name, so it is safe from the naming
problem below, and ``make pack`` runs it on every netlist. If the sequencer
moves, for example after a change to the back end's pins, move the site with
it and check the figures of that record again. A region of X4-X9 and
Y67-Y76 was tried first, and with it the static placer's strict legaliser
did not finish one seed of four in 33 minutes, where the same seed without
it legalised at once (``runs/49-closure-margin-1.3``), so the flops are bound
to their sites before placement instead.

Port engine regions
-------------------

``constraints/port_engine_regions.py`` runs before placement, after the
credit lock site, and holds every logic cell whose name begins with a unit's
prefix in that unit's box:

============= ============================================= =============== =========
Region        Cells named                                   Box             LUT sites
============= ============================================= =============== =========
port_a_engine ``core.port_a.``                              X18-67, Y11-68  21,600
port_b_engine ``core.port_b.``                              X68-124, Y42-93 21,888
back_end      ``core.drain.``, ``backend_tx.``, ``credit.`` X2-67, Y69-93   12,144
sdram_side    ``trace.controller.``, ``trace.ring.``        X44-91, Y2-10   3,072
usb_enables   ``usb_data[``                                 X66-82, Y1-3    272
============= ============================================= =============== =========

Each port engine fills about 70% of its box, and the back end about 47%.
Without the regions the placer split one port engine across the die on some
seeds, for example port A's command contexts at the lower right and its
slots at the left, and the ``core_clk`` paths between the parts set the
figure of those seeds (``runs/60-core-clock-seed-2-cause``,
``runs/61-core-clock-slot-path``). With the port boxes alone the credit
receiver was pushed out of the upper left and split, which is why it has a
box of its own with the drain arbiter and the back-end transmitter. The
gain and the cost are in ``runs/62-port-engine-regions``: the lowest
``core_clk`` of four seeds rose from 54.48 to 59.74 MHz, and ``sdram_clk``
fell by 18 to 23 MHz. On the merged tree of ``runs/63-merged-core-clock-round``
the lowest figures were 55.28 and 105.13 MHz, and the register bus's trace
enable into the trace stores, which lie along the top edge and in the column
between the two engine boxes, decided ``core_clk`` on every seed.

The SDRAM pins take columns 4 to 121 of the top edge, so without a box the
controller spreads along it. On the netlist of ``0082ab5`` without the
``sdram_side`` box, ``sdram_clk`` failed its 100 MHz target on one seed of
four (96.92 MHz) on a path over 45 columns, and with the box it meets its
target on all four (``runs/65-sdram-controller-region``). The trace ring
works in ``sdram_clk`` alone and feeds the controller's burst data. Outside
the box it spread from X25 to X96, and a path from the ring to the controller
and back missed the 105 MHz bar on one seed, so it shares the box
(``runs/67-trace-ring-region``). The rest of the trace unit stays outside.

The ``usb_enables`` box holds eight cells that the synthesis does not make:
nextpnr's packer puts one LUT in front of the output enable of each USB data
pad (``usb_data[n]$tr_io$invert_T``), which turns the netlist's output enable
into the I/O cell's tristate input. No timed path ends at a pad's enable, so
the placer does not pull these LUTs toward their pads, and on seed 3 of the
release 1.5 run three of them sat at X44/Y3, 25 columns from their pads, and
the enable route missed the I/O budget's 4.00 ns allowance
(``runs/69-release-1.5``). The box covers the tiles beside the data pads in
bank 1, and its two logic rows give 272 LUT sites for the eight cells
(``runs/70-usb-enable-lut-region``).

A LUT and the flop on its output, a carry chain and a LUT RAM with its write
port must share a slice. The script joins such cells and leaves a group free
when its names ask for two regions, so no cell is held by two boxes
(``runs/27-floorplan-and-regions`` shows what that does). Cells bound before
placement, the credit lock flops, are skipped. ``make pack`` runs the script
on every netlist, and it fails when a region gets no cell. Because the
static placer's strict legaliser has stalled on a region before,
``flow/pnr.sh`` stops a place and route after ``PNR_TIME_LIMIT`` seconds
(5,400 unless set) and the seed fails.

Transmitter regions
-------------------

The transmitters have no regions. Without regions the cells of
``link_a_tx`` and ``link_b_tx`` lie in the boxes that once held them (X0-44
and X81-125, Y0-30) on all four seeds of the release 1.0 run, every LUT and
LUT RAM cell and all but three flops of ``link_a_tx``, and on seeds 1, 3 and
4 of the release 1.1 run with at most four flops outside. On seed 2 of
release 1.1, 48 LUT cells, 35 flops and 8 LUT RAM cells of ``link_a_tx`` lie
outside its box, and ``tx_left_clk`` meets by 0.023 ns there (125.36 MHz), in
the transmitter's path from its TLP FIFO into its doubleword buffer. Whether
a region would have kept that seed's margin was not tried. The worst
``tx_left_clk`` path of the seeds of ``d8d5bab`` lay within 8 columns and 4
rows of tiles inside ``link_a_tx``, so no box could have shortened it. That
path was later cut at the transmitter's CRC step, and the worst
``tx_left_clk`` path of seed 2 is then the domain reset net
(``runs/34-transmit-path``).

Transmitter boxes are also unsafe on this netlist. A region has to take its
cells by name, and synthesis names some cells after a neighbouring unit's
nets. The boxes of ``1c05132`` gave five LUT and flop pairs two boxes at
once, which no placer can legalise. With those pairs left free, the port A
transmitter logic that carries ``backend_tx`` names is pulled into the
back-end box, and ``tx_left_clk`` fails on all four seeds (103.98 to
122.04 MHz). ``runs/27-floorplan-and-regions`` gives the figures. The
back-end region above also holds such cells, but its box reaches up to row
69 beside port A's transmit pins, ``link_a_tx`` lies just above and beside
it, and ``tx_left_clk`` gave 152.81 MHz or more on the four seeds of
``runs/62-port-engine-regions``.

If you add a region, check it first with ``--box`` on the routed runs
without regions. The report counts the unit's cells outside the box, the
cells of other units inside it, and every LUT and flop pair, carry link or
LUT RAM port that ties the unit to a cell of another name.

Keeping this document in step
-----------------------------

The tables belong to one routed run. After a new release run, rewrite them
from its seed 1 and update the commit named above::

  python3 flow/floorplan_report.py build/flow/seed1/routed.json --update-doc
  python3 flow/placement_png.py build/flow/seed1/routed.json doc/floorplan-seed1.png

To check that the document still matches a run, for example in a release
check, use::

  python3 flow/floorplan_report.py build/flow/seed1/routed.json --check

The script fails when a table differs from the run, when a cell has a type or
site that it cannot read, or when a pad disagrees with the pin plan.
``--box UNIT=X0,Y0,X1,Y1`` also counts a unit's cells in and out of a box
and the other cells that share it, ``--spread PREFIX`` gives where the logic
of each instance below a prefix lies, and ``--plant`` runs the script's own
planted faults. ``flow/placement_png.py --unit PREFIX --box X0,Y0,X1,Y1``
colours a unit's logic and outlines a box.
