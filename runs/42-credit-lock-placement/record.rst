Credit lock synchronizer placement
==================================

The back-end symbol sequencer reads the credit receiver's lock through
``backend_tx.locked_sync``, a two-flop ``sync_level`` from ``core_clk`` into
``tx_left_clk``. In release 1.2 (``runs/40-release-1.2``, the same RTL as
round 4 of ``runs/36-closure-margin``) the worst ``tx_left_clk`` path of
every seed starts at that synchronizer's second flop, and on seeds 1 and 4 it
misses the closure bar of 131.25 MHz (128.02 and 129.02 MHz). This record
reads from the routed placement why the placer put the synchronizer toward
the core, gives the constraint that now keeps it beside the sequencer, and
compares one whole-design round before and after.

Where the synchronizer sat
--------------------------

The figures come from ``routed.json`` of the four release 1.2 seeds. Cell
names there are made by Yosys's ``autoname`` pass from neighbouring nets,
so the two flops were taken from the net between them
(``backend_tx.locked_sync.first``, an RTL name), and every other cell from
its connection to them.

==== ============= ============= ============= ========= =========== ================= ================
Seed First flop    Second flop   Five loads    Farthest  Lock source Lock's 36 loads   Link reset flop
==== ============= ============= ============= ========= =========== ================= ================
1    X49/Y48       X49/Y48       X4-7, Y67-73  67 tiles  X56/Y29     X56-64, Y24-40    X44/Y43
2    X34/Y40       X34/Y43       X7-8, Y73-76  60 tiles  X47/Y26     X42-67, Y12-37    X4/Y39
3    X18/Y28       X13/Y37       X7-10, Y52-65 34 tiles  X43/Y19     X44-65, Y19-28    X3/Y36
4    X16/Y37       X16/Y37       X8-11, Y79-81 52 tiles  X33/Y18     X35-44, Y16-30    X6/Y38
==== ============= ============= ============= ========= =========== ================= ================

Farthest is the Manhattan distance from the second flop to its farthest
load. The worst ``tx_left_clk`` path of seeds 1 and 4, from ``report.json``::

  seed 1  clk-to-q 0.395  locked_sync second flop (49,48)
          routing  3.073  -> backend_tx.head_sop_LUT4_B (6,67)
          7.811 ns in all, 6.16 ns routing, 7 LUTs, ends at (4,72)
  seed 4  clk-to-q 0.395  locked_sync second flop (16,37)
          routing  2.567  -> backend_tx.head_sop_LUT4_B (11,79)
          7.751 ns in all, 6.28 ns routing, 6 LUTs, ends at (11,73)

Nets on the two flops
~~~~~~~~~~~~~~~~~~~~~

Each flop has four nets.

* Clock. Both take ``$glbnet$tx_left_clk`` from the global buffer at X3/Y46.
  A global net takes no part in the placer's wirelength, so it pulls
  nowhere.
* Reset. Both take ``backend_tx.link_reset`` on LSR, which reaches 120 other
  back-end flops and the I/O logic of the twelve back-end output pairs, X0-16
  and Y37-92 on seed 4 with its mean at (6,80). Its driver, the second flop
  of ``backend_tx.link_reset_sync``, sits at the left edge on seeds 2 to 4
  (X3-6, Y36-39), so there the reset net pulls the pair outward, not in. On
  seed 1 that driver is itself at X44/Y43, drawn toward the domain reset's
  own synchronizer at X63/Y18, and it sits beside the pair without pulling
  it either way.
* Data in. The first flop's input is ``credit_locked``, a flop of
  ``credit_rx`` (line 580) in ``core_clk``. The same net reaches 35 other
  loads, the drain arbiter's stall logic, the clock monitor's lock
  synchronizer and ``credit_rx`` itself, all in the core (X33-67, Y12-40).
  This is the net that pulls the pair inward.
* Data out. The first flop drives only the second. The second drives five
  LUTs of the sequencer and nothing else, so no other load pulls it.

The pair therefore lies on a line between the core cluster of the lock and
the sequencer on the left edge. Moving it along that line lengthens one net
by what it shortens the other, so wirelength alone does not choose a point.
The route into the first flop is a crossing between unrelated clocks, which
the timer reports but does not constrain, so it carries no timing weight, and
the path out of the second flop is only critical once it is long. The
left edge is crowded by the back end and port A's transmitter, and the
static placer's spreading left the light pair where the density was lower,
toward the core. The log does not show the spreading forces, so this last
point is read from the positions and not from the tool. The copy flop of
round 5 in ``runs/36-closure-margin`` had the same two nets, one from the
core and one to the sequencer, and it was placed away from its loads too.

Fix
---

``constraints/credit_lock_site.py``, run by nextpnr-ecp5 before placement
(``--pre-place`` in ``flow/pnr.sh``), constrains both flops to a region of
columns X4-X9 and rows Y67-Y76, around the sequencer of the release seeds
(its state flops lie at means of (5,69), (6,72), (8,63) and (9,81) on seeds
1 to 4). It finds the flops as the driver and the one load of
``backend_tx.locked_sync.first`` and fails unless that gives exactly two
flops, so a renamed or restructured synchronizer stops the run instead of
leaving the pair free. ``make pack`` now also packs the design and runs the
script (``flow/pre_place_check.py``), so that CI sees such a change without
a place and route. ``flow/flow.mk`` hashes the script into the inputs of
each seed and of the pack.

A region was chosen over the other two ways:

* A fixed site pins both flops to one tile. The sequencer moves by 18 rows
  between seeds, so one site is far from it on some seed, and a region
  leaves the placer free to settle the pair within the box.
* No change of the RTL was found that holds a plain flop beside the LUTs
  that read it. Another flop in front of the loads has the same two nets as
  the synchronizer, and the copy flop of round 5 moved away as well.

The region holds two cells, so the legaliser has almost nothing to do. The
earlier region for a whole transmitter (``runs/27-floorplan-and-regions``)
took its cells by name and caught cells of other units. This one takes
exactly the two flops by their net.

The lock now travels from the core to the left edge before the first flop.
That route is bounded by one transmit period (8 ns) in the routed crossing
check, and the second flop still follows the first within the box.

After
-----

One round of ``make pnr-seeds`` on ``b366698`` (static placer, seeds 1 to 4
side by side), after ``make synth``. The netlist was synthesized again in
this worktree and is byte for byte the netlist of release 1.2. Place and
route took 16 min 8 s (08:48:59 to 09:05:07 UTC) and passed on all four
seeds, with no hold violation on any.

=============== ====== ======= ======== ======== ======== ========
Clock (MHz)     Bar    Tree    Seed 1   Seed 2   Seed 3   Seed 4
=============== ====== ======= ======== ======== ======== ========
core_clk        52.5   Before  61.82    64.56    63.07    *49.24*
core_clk        52.5   After   62.75    61.47    58.69    *50.66*
sdram_clk       105    Before  129.47   131.32   127.99   122.50
sdram_clk       105    After   128.02   119.63   130.16   122.97
usb_clk         63     Before  117.91   118.25   124.80   117.44
usb_clk         63     After   120.89   118.84   117.37   112.28
port_a_rx_clk   131.25 Before  154.97   151.03   148.70   154.58
port_a_rx_clk   131.25 After   146.26   146.89   154.25   155.57
port_b_rx_clk   131.25 Before  133.92   150.90   154.92   157.90
port_b_rx_clk   131.25 After   163.48   161.13   155.42   152.51
credit_rx_clk   131.25 Before  159.85   154.68   154.32   147.58
credit_rx_clk   131.25 After   162.02   150.15   158.35   158.03
tx_left_clk     131.25 Before  *128.02* 135.70   147.56   *129.02*
tx_left_clk     131.25 After   156.67   158.86   151.19   149.72
tx_right_clk    131.25 Before  162.28   152.91   157.31   164.99
tx_right_clk    131.25 After   152.67   166.11   166.75   161.81
=============== ====== ======= ======== ======== ======== ========

Figures below the bar are marked. ``tx_left_clk`` clears the bar on every
seed, by 14% at worst (149.72 MHz on seed 4). Its worst path is no longer in
the back end on any seed. On all four it lies inside port A's transmitter,
in the loader (``host_link_tx.sv`` line 277) or the sender (line 451)::

  seed 1  6.383 ns, 4.73 routing, 7 LUTs, link_a_tx.staged (30,7) to a loader flop (25,3)
  seed 2  6.295 ns, 4.46 routing, 8 LUTs, counts_crossing data (6,11) to a sender flop (6,6)
  seed 3  6.614 ns, 4.78 routing, 8 LUTs, loader flop (16,4) to loader flop (17,4)
  seed 4  6.679 ns, 4.84 routing, 8 LUTs, sender flop (4,12) to sender flop (3,15)

The synchronizer sits in its box on every seed, and its second flop is within
18 tiles of all five loads. The lock's routed crossing into the first flop
comes from ``make routed-checks``, against its bound of one transmit period
(8 ns):

==== ============= ============= ============== ========= ==============
Seed First flop    Second flop   Five loads     Farthest  Lock crossing
==== ============= ============= ============== ========= ==============
1    X6/Y75        X6/Y75        X8-10, Y75-77  6 tiles   5.243 ns
2    X4/Y69        X6/Y75        X5-8, Y75-81   7 tiles   4.288 ns
3    X9/Y67        X8/Y67        X8, Y59-63     8 tiles   4.443 ns
4    X7/Y68        X7/Y68        X10-11, Y69-83 18 tiles  4.378 ns
==== ============= ============= ============== ========= ==============

``make margin-check`` (0.1 s) now fails on one miss only, the ``core_clk``
of seed 4, which this change did not aim at::

  margin-check: FAIL core_clk seed4: 50.66 MHz, +1.3% against 50 MHz, below 52.50 MHz
  margin-check: FAIL, 1 misses

That path is the drain arbiter's, from line 537 at (35,31) to line 780 at
(105,69), 19.741 ns with 15.79 ns of routing, the kind that the closure
margin record describes. Seed 4 now meets its 50 MHz target, so its place
and route report passes, but by placement alone.

Checks
------

``make routed-checks`` passed on all four seeds of this round: 133
crossings with routed delays and none failing on each, the planted crossing
faults caught, and the I/O budget check on 70 pins. The lock's crossing is
longer than before, because the lock now crosses the die before its first
flop. The older seed 1 of ``d8d5bab`` gave 2.198 ns (``doc/clocking.rst``),
and this round gives 4.288 to 5.243 ns, inside the bound on every seed.

``make pack`` now packs the design a second time with
``flow/pre_place_check.py``. With the script's net name changed to
``backend_tx.lock_sync.first`` for one run it failed as it should::

  RuntimeError: credit_lock_site: no net backend_tx.lock_sync.first
  ERROR: Error occurred while executing Python script flow/pre_place_check.py
  pack: FAIL

With the committed script it passed, and both flops were found.

``make mtbf-seeds`` passed on all four seeds. Its path model
(``scripts/sync_slack.py``), which agreed with the timer on every reported
path, also gives the lock's own paths. The slowest path from the second flop
ends at a ``queue_head`` flop through six LUTs, against 7.811 and 7.751 ns
on seeds 1 and 4 before:

==== ===================== ==========================
Seed First to second flop  Second flop to its slowest
==== ===================== ==========================
1    0.705 ns              5.546 ns
2    1.177 ns              5.034 ns
3    0.764 ns              5.410 ns
4    1.112 ns              6.168 ns
==== ===================== ==========================

The weakest two-flop synchronizer is now ``link_b_tx.state_sync`` on every
seed, with 5.88 to 6.32 ns of settling time.
``make lint``, ``make cdc``, ``make unit-backend`` (40 of 40 in its four
tests) and ``make pins-check`` passed on the tree of this record.

What failed or went unchecked
-----------------------------

``core_clk`` on seed 4 still misses the bar, so the closure rule is not met.
Only one round was run, so the figures come from one placement per seed,
and the next-worst ``tx_left_clk`` paths are not known beyond the worst. The
placer's reasons are read from the positions, since nextpnr reports no
forces. ``make test-ci`` and the bitstream were not run on this round, and
the constraint changes no RTL.

Later change
------------

The region of this record stalled the static placer's strict legaliser on
one seed of a later netlist, and ``869c7a0`` binds the two flops to one slice
at X7/Y72 instead (``runs/49-closure-margin-1.3``).
