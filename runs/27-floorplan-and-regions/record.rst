Floorplan report and transmitter regions
========================================

``flow/floorplan_report.py`` reads a routed design and gives the sites of the
clock cells and of the I/O logic by interface and bank, and each unit's cell
counts, box and quadrant shares. It wrote the tables of ``doc/floorplan.rst``
from seed 1 of ``d8d5bab`` (the routed runs of ``runs/25-release``). With
``--box`` it also counts a unit's cells in and out of a box, the other cells
that share the box, and the cells that tie the unit to cells of another name.
That option was used here to find why the transmitter regions of
``1c05132`` could no longer be legalised.

Cause
-----

The regions script of ``1c05132`` constrained every logic cell whose name
began with ``link_a_tx.``, ``link_b_tx.`` or ``backend_tx.`` to that
transmitter's box. Synthesis names a cell after a neighbouring net, so the
name does not always follow the hierarchy. On the netlist of ``d8d5bab``
five LUTs named ``link_a_tx.*`` drive the data input of flops named
``backend_tx.frame_fifo.write_reset_seen_*``, whose source is
``host_link_tx.sv``. nextpnr keeps every LUT in one slice position with the
flop whose data input it drives (all 14,540 such flops of seed 1 sit beside
their LUT), so each of the five pairs had to sit in the port A box (X0-44, Y0-30) and in the
back-end box (X0-40, Y56-94) at once, and no site does both. The LUT that
HeAP gave up on in ``runs/25-release`` is one of them::

  floorplan: box link_a_tx LUT and flop pair tied to a cell named backend_tx: 5
  floorplan: box backend_tx LUT and flop pair tied to a cell named link_a_tx: 5

HeAP stops after a number of attempts per cell, while the static placer's
strict legaliser has no such limit and kept searching. At ``1c05132`` the
transmitter's netlist was different and no pair straddled two boxes.

Capacity was not the cause. The port A box holds 1,161 logic tiles (9,288
LUT and 9,288 flop sites) and 19 DP16KD sites. On seed 1 without regions it
held all 1,800 COMB cells of ``link_a_tx`` and 3,079 COMB cells of other
units, 53% of its LUT sites. The back-end box (1,365 tiles, 34 DP16KD sites)
held 2,035 of the 2,070 COMB cells of ``backend_tx`` and 3,503 others. Each
box also holds a PLL and some I/O cells, which the regions did not
constrain. The carry chains of the transmitters end in cells that nextpnr adds
(20, 20 and 14 links), which the script left unconstrained, so no chain was
held by two boxes. Note that the port A box ends at Y30
although its own three ODDRX2F sit at Y35 to Y41, and the back-end box starts
at Y56 although three of its ODDRX2F sit at Y47 to Y53.

Each box was then tried alone and in pairs with HeAP on seed 1, with
``--placer-heap-cell-placement-timeout 5000000`` (nextpnr printed a limit of
10,000 attempts per cell), the netlist of ``d8d5bab`` and the constraints of
``e272d6d``. Only the runs that held both the port A box and the back-end box
failed, each on the same LUT::

  ERROR: Unable to find legal placement for cell 'link_a_tx.tlp_fifo.pop_LUT4_D_Z_..._LUT4_Z_73'
  of type 'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.

==================================== =====================================================
Boxes                                HeAP on seed 1
==================================== =====================================================
port A                               legalised 11 times, then stopped
port B                               legalised twice, then stopped
back end                             legalised 15 times, then stopped
port B and back end                  analytic placement done (17 passes), then stopped
port A and back end                  failed after 163 s
all three                            failed after 163 s
all three, straddling pairs freed    legalised twice, then stopped
==================================== =====================================================

A first fix that freed only the pairs whose LUT has no other load caught two
of the five pairs, and HeAP then failed on a third
(``link_a_tx.buffer_read_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_1``), which also
feeds two other cells. The fix therefore frees every LUT and flop pair whose
names fall in two different boxes, five on this netlist.

Transmitters without regions
----------------------------

``flow/floorplan_report.py --box`` on the four release runs counts the cells
of each transmitter that lie outside the box that once held it (COMB, FF,
RAMW, DP16KD):

============================= ============ =============== =============== ===============
Unit and box                  Seed 1       Seed 2          Seed 3          Seed 4
============================= ============ =============== =============== ===============
``link_a_tx``, X0-44, Y0-30   0, 1, 0, 0   0, 3, 0, 0      0, 3, 0, 0      0, 3, 0, 0
``link_b_tx``, X81-125, Y0-30 0, 2, 0, 0   0, 2, 0, 0      0, 2, 0, 0      0, 0, 0, 0
``backend_tx``, X0-40, Y56-94 35, 29, 0, 0 257, 327, 15, 4 818, 662, 26, 4 608, 544, 21, 4
============================= ============ =============== =============== ===============

The host port transmitters already lie in their boxes. The flops outside are
the first stages of ``state_sync`` and one flop named ``link_a_tx.tlp_fifo.*``,
up to 13 rows below the box. The back-end transmitter spreads upwards on seeds
2 to 4, its block RAMs included, but ``tx_left_clk`` still meets there.

The worst ``tx_left_clk`` path of each release seed, from the report of each
run:

==== ====== ============================================================ ===== ===== =============
Seed MHz    Path                                                         Logic Route Tiles
==== ====== ============================================================ ===== ===== =============
1    136.33 ``link_a_tx`` TLP FIFO read to doubleword buffer, 21 steps   2.02  5.32  X20-26, Y3-6
2    137.76 the same, 21 steps                                           2.02  5.24  X10-16, Y3-6
3    128.85 the same, 19 steps                                           1.84  5.93  X12-19, Y2-4
4    132.89 ``backend_tx.clock_lane.reset`` to a lane's ODDRX2F, 3 steps 0.50  7.03  X0-85, Y14-92
==== ====== ============================================================ ===== ===== =============

Delays are in ns. The path that sets the 3% margin of seed 3 lies within 8
columns and 4 rows of tiles inside the port A box, so a box cannot shorten
it. Only seed 4's worst path crosses the die, from a reset flop left at
X85/Y14 to the lane at X0/Y92.

Regions with the pairs freed
----------------------------

The old boxes were then run with the five straddling pairs left free, with
the static placer on seeds 1 to 4, using the command of ``flow/pnr.sh`` with
``--pre-place`` by hand, one run per core and four at a time on a shared
machine. Every seed legalised within its first ten minutes, and each run took
23 to 26 minutes. ``flow/pnr_report.py`` judged each run. Each cell gives the
release run without regions, then the run with the boxes, in MHz:

=============== ======= ================ ================ ================ ================
Clock           Target  Seed 1           Seed 2           Seed 3           Seed 4
=============== ======= ================ ================ ================ ================
core_clk        50      55.23, 56.74     57.62, 58.21     55.66, 56.73     59.47, 58.23
sdram_clk       100     123.43, 136.76   126.60, 131.54   125.99, 132.33   125.14, 134.12
usb_clk         60      126.81, 129.90   117.18, 119.26   119.46, 112.01   111.58, 119.33
port_a_rx_clk   125     156.79, 146.35   158.60, 139.24   151.17, 153.37   159.72, 163.48
port_b_rx_clk   125     159.13, 154.80   159.26, 151.15   156.91, 156.47   168.35, 153.05
credit_rx_clk   125     136.87, 169.46   138.12, 159.29   138.62, 159.44   130.53, 155.18
tx_left_clk     125     136.33, 121.55   137.76, 103.98   128.85, 118.13   132.89, 122.04
tx_right_clk    125     146.22, 143.97   154.99, 136.48   153.49, 142.47   155.01, 137.65
=============== ======= ================ ================ ================ ================

With the boxes ``tx_left_clk`` fails on every seed, and hold has no violation
on any seed. On seeds 1, 2 and 4 the worst path leaves the port A box twice
for LUTs named ``backend_tx.frame_fifo.write_reset_seen_*``, which belong to
the port A transmitter but were placed in the back-end box. On seed 2::

  routing   1.62 link_a_tx.flush_seen_TRELLIS_FF_Q                        [17, 27] -> [17, 54]
  routing   1.93 backend_tx.frame_fifo.write_reset_seen_..._LUT4_D_Z      [17, 54] -> [11, 30]
  routing   1.77 link_a_tx.buffer_read_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_1  [11, 30] -> [9, 56]
  routing   1.83 backend_tx.frame_fifo.write_reset_seen_..._LUT4_B_Z_LUT4_Z [9, 56] -> [10, 27]

Seed 3's worst path stays in ``link_a_tx`` (X2-5, Y14-23) with 6.45 ns of
routing against 5.93 ns without the box. ``sdram_clk`` and ``credit_rx_clk``
were faster on every seed with the boxes, which was not looked into.

Decision
--------

No region is restored, and ``flow/pnr.sh`` is unchanged. The host port
transmitters already sit in their boxes without regions, the path that sets
the smallest ``tx_left_clk`` margin is local to ``link_a_tx``, and the boxes,
once made legal, lose ``tx_left_clk`` on all four seeds because a region can
only take cells by name. A region by the true hierarchy was not tried.
Synthesis flattens the design, only 126 cells keep an ``hdlname``, and LUTs
carry no source attribute, so the netlist does not give each cell its unit.

Floorplan report
----------------

``flow/floorplan_report.py`` reads the 75,292 cells of a routed run in about
8 s. On seed 1 of ``d8d5bab`` it wrote the four tables of
``doc/floorplan.rst``, and ``--check`` then passed. The clock cell, interface
and I/O logic tables were the same on all four release seeds and on the four
runs with boxes, so ``--check`` against any of the other seven failed on the
unit table alone::

  floorplan: table units differs from the routed design
  floorplan: FAIL

It failed on a routed design cut after 100,000 bytes (``cannot read ...:
Unterminated string``), and ``make floorplan-check`` failed without a routed
run (``cannot read build/flow/seed1/routed.json``). ``--plant`` caught 6 of 6
planted faults: a site it cannot parse, an unplaced cell, an unknown cell
type, a design without cells, a pad moved to another port's ball and a
changed figure in the document. ``flow/placement_png.py`` now draws the 69
SIOLOGIC cells that it skipped before, and the picture of seed 1 is
otherwise the same pixel for pixel.

Not run
-------

The regions were not run through ``make pnr-seeds``, and their runs wrote no
bitstream configuration. ``make cdc-routed`` and ``make budget-routed`` were
not run on the runs with boxes. The HeAP runs that legalised were stopped
before routing, so they give no timing. The old script with the
static placer was not run again. ``make synth`` was not run, and every run
used the netlist of ``d8d5bab`` from the release runs.
