Closure margin of release 1.3
=============================

Release 1.2 met the requirements' closure rule on the committed seed and two
others, but missed ``core_clk`` on seed 4 (49.24 MHz) and the
specification's closure margin, every clock at least 5% above its target on
all four seeds, on three seed and clock pairs (``runs/40-release-1.2``).
Three changes were made for it, each with its own record:

* the drain arbiter's replay number and frames left are held in flops loaded
  a clock ahead (``runs/46-drain-replay-timing``),
* the tag loop's byte count and lower-address checks are made in the issuer
  a clock before the header clock (``runs/47-tag-loop-range-check``),
* the credit lock's synchronizer into ``tx_left_clk`` is kept beside the
  back-end sequencer (``runs/42-credit-lock-placement``).

This record gives the two whole-design rounds that tried them together.
Each round is one ``make synth`` and ``make pnr-seeds`` (static placer,
seeds 1 to 4 side by side) on a merge of the three branches, with
``make margin-check`` read from the four summaries. The figures in MHz
come from each seed's ``summary.txt``.

Round 1, a region for the lock synchronizer
-------------------------------------------

A merge of the drain arbiter change (``4dba0d2``), the tag loop change
(``62fa28c``) and the credit lock region (``9ba94b9``) on ``0e5a1c4``,
without the eye search change, gave 37,691 LUT4 and 25,890 flip-flops in synthesis. Seeds 1, 2 and 4 routed in
about 20 minutes and cleared the bar on every clock. Seed 3 stayed in the
static placer's last legalisation::

  Info: overlap: COMB=9.8%, FF=1.8%, RAM=0.0%, MUL=0.0%
  Info: Strict legalising 49325 cells...

for 33 minutes, where the other seeds left it at once, and it was stopped.
The same netlist and seed without the pre-placement script legalised at
once and routed, which puts the stall on the region. nextpnr's strict
legaliser searches for a site at a growing radius around the solver's
position of a cell and takes only sites inside the cell's region, and the
two flops share a slice with nothing else of their clock and reset, so a
small, full box beside the back end can leave it searching without end on
one placement. The txlock round of ``runs/42-credit-lock-placement`` had
legalised all four seeds with the same box on the release 1.2 netlist, so
the stall depends on the placement and would have come back on some later
netlist. ``869c7a0`` binds the two flops to one slice (X7/Y72, ``SLICEA``
flops 0 and 1) before placement instead, among the sequencer's loads of the
release 1.2 seeds. Both share the transmit clock and the back-end link
reset, so the slice is legal, and a bound cell is fixed for the placer and
never legalised.

=============== ====== ======== ======== ========= ======== ========
Clock (MHz)     Bar    Seed 1   Seed 2   Seed 3    Seed 3   Seed 4
                                         (region)  (none)
=============== ====== ======== ======== ========= ======== ========
core_clk        52.5   60.96    60.91    stopped   61.18    56.99
sdram_clk       105    139.30   134.84   stopped   116.47   131.82
usb_clk         63     124.50   113.46   stopped   120.08   121.79
port_a_rx_clk   131.25 144.99   140.71   stopped   152.79   153.05
port_b_rx_clk   131.25 137.89   144.28   stopped   145.73   134.54
credit_rx_clk   131.25 155.18   162.50   stopped   144.32   161.71
tx_left_clk     131.25 157.28   158.40   stopped   143.49   162.00
tx_right_clk    131.25 160.64   149.03   stopped   155.35   159.36
=============== ====== ======== ======== ========= ======== ========

Round 2, the flops bound to one slice
-------------------------------------

Round 2 is a merge of ``869c7a0`` (the eye search change of
``runs/41-eye-search-cost``, the credit lock's fixed slice) with the drain
arbiter (``300fd37``) and tag loop (``4340c4e``) branches. Its RTL and
constraints equal those of ``38b53a7``, the release 1.3 candidate. Synthesis gave 38,413 LUT4, 26,242 flip-flops and 53 DP16KD. The
four seeds took 12 minutes side by side and every one passed its report
with no hold violation. Every clock clears its bar on every seed, so
``make margin-check`` has no miss:

=============== ======= ====== ======== ======== ======== ========
Clock (MHz)     Target  Bar    Seed 1   Seed 2   Seed 3   Seed 4
=============== ======= ====== ======== ======== ======== ========
core_clk        50      52.5   56.79    62.28    61.73    59.51
sdram_clk       100     105    110.19   128.88   118.13   131.48
usb_clk         60      63     110.39   116.80   106.51   106.59
port_a_rx_clk   125     131.25 151.98   143.91   144.82   150.90
port_b_rx_clk   125     131.25 149.70   159.16   149.70   154.46
credit_rx_clk   125     131.25 151.01   147.17   158.98   158.70
tx_left_clk     125     131.25 154.32   162.42   156.20   151.65
tx_right_clk    125     131.25 149.41   152.86   158.35   157.04
=============== ======= ====== ======== ======== ======== ========

Against release 1.2 the lowest ``core_clk`` rose from 49.24 to 56.79 MHz
(+8.2% above the bar of 52.5 MHz) and the lowest ``tx_left_clk`` from 128.02
to 151.65 MHz. No replay arithmetic and no path from the issuer's lookup
registers is among the worst ``core_clk`` paths. Those are now the drain
arbiter's withdrawal into a command context's withdrawal on seeds 1 and 2
(17.609 and 16.057 ns, 14.5 and 13.0 ns of it routing), the drain
arbiter's release index on seed 3 (16.200 ns) and a command context's abort
slot into the issuer's read sizing on seed 4 (16.805 ns)::

  seed 1  17.609 ns, 33 steps, 14.514 ns routing
          from core.drain.port_side[0].withdraw_target (98,76)
          to   core.port_a.commands.withdraw_valid_q (54,75)

The worst ``tx_left_clk`` paths lie inside port A's transmitter and the
back-end transmitter's queue beside the left edge (6.157 to 6.594 ns), and
the two synchronizer flops sit at X7/Y72 on every seed.
``placement-round2-seed4.png`` is seed 4 of round 2, drawn by
``flow/placement_png.py``.

What was not checked
--------------------

Round 2 ran no routed checks, MTBF or bitstream. Those, and the margin
check itself, run in the release 1.3 ``make full``, whose record gives the
release figures. The fixed slice rests on the sequencer's placement of the
release 1.2 seeds. If the back end's pins or logic move, the site must be
checked again (``doc/floorplan.rst``).
