Port engine regions
===================

On release 1.3 seed 2 and on seed 3 of the finish owner change the
``core_clk`` figure was set by one port engine split across the die, with
routes of 3.7 to 4.7 ns between its parts (``runs/60-core-clock-seed-2-cause``,
``runs/61-core-clock-slot-path``). This record holds each engine on its own
half with placement regions, and compares four seeds with and without them
on one netlist, that of ``e5ee193`` (38,431 LUT4, 26,240 flip-flops), with
the regions and flow of ``4c9447d``.

Regions
-------

``constraints/port_engine_regions.py`` runs before placement, after the
credit lock site, and constrains every logic cell by its name's prefix:

============= ============================================= =============== ========= ====
Region        Cells named                                   Box             LUT sites Fill
============= ============================================= =============== ========= ====
port_a_engine ``core.port_a.``                              X18-67, Y11-68  21,600    70%
port_b_engine ``core.port_b.``                              X68-124, Y42-93 21,888    70%
back_end      ``core.drain.``, ``backend_tx.``, ``credit.`` X2-67, Y69-93   12,144    47%
============= ============================================= =============== ========= ====

Fill is the units' own LUT cells of the release 1.3 floorplan over the box's
LUT sites. Port A's box leaves
the left edge to its link and the top rows to the trace unit, and port B's
box leaves the upper right to its link, the trace unit, the register bus and
the USB bridge. A LUT and the flop on its output, a carry chain, and a LUT
RAM with its write port must share a slice, so the script joins such cells
and leaves a group free when its names ask for two regions. On this netlist
20 cells were left free, and 20,786, 21,502 and 9,642 cells were
constrained. The two credit lock flops are bound before the script runs and
are skipped.

A first round held the port engines only. Port A's box then covered the
upper left where the credit receiver had lain, and the receiver was split
between X32-37/Y73-78 and X69-75/Y16-24. ``credit_rx_clk`` missed its
125 MHz target on seed 2 (124.12 MHz, 3.75 ns from ``credit.locked`` at
X38/Y69 to X71/Y21) and the bar on seed 3, so the lower-left region was
added, as the plan describes.

Each place and route with regions ran with a time limit (``PNR_TIME_LIMIT``, 5,400 s by
default in ``flow/pnr.sh``). No run stalled in the strict legaliser. In the
first round the limit was set to 2,700 s and stopped all four seeds in the
router, under a load average of about 33 on 15 cores, and the round was run
again with 5,400 s. Its seed 1 was still in the router after 73 minutes
(326,000 iterations, 2,300 wires overused, no log line for the last 8
minutes) and was stopped by hand, after the round with all three regions had
finished.

Results
-------

Each round is ``make pnr-seeds`` on the same netlist, four seeds side by
side. Without regions is the round of ``runs/61-core-clock-slot-path``.
The regions round took 32 to 40 minutes. Figures in MHz:

=============== ====== ============================= ============================= ============================= =============================
Clock           Bar    Seed 1                        Seed 2                        Seed 3                        Seed 4
                       none, engines, all            none, engines, all            none, engines, all            none, engines, all
=============== ====== ============================= ============================= ============================= =============================
core_clk        55     59.92, stopped, **64.24**     59.92, 59.18, **64.91**       54.48, 59.79, **59.74**       61.58, 60.91, **61.63**
sdram_clk       105    141.22, stopped, **121.36**   137.95, 144.05, **119.92**    139.53, 139.98, **119.12**    128.55, 141.20, **105.81**
usb_clk         63     117.38, stopped, **106.89**   114.92, 119.23, **111.50**    119.36, 108.35, **110.45**    119.01, 110.23, **121.89**
port_a_rx_clk   131.25 145.75, stopped, **145.48**   137.48, 144.36, **143.62**    143.68, 140.63, **147.12**    149.05, 147.12, **147.15**
port_b_rx_clk   131.25 147.36, stopped, **146.56**   147.30, 144.59, **158.45**    147.12, 152.14, **159.29**    158.05, 155.93, **150.78**
credit_rx_clk   131.25 156.54, stopped, **165.62**   156.86, 124.12, **165.43**    162.81, 129.65, **179.28**    153.12, 140.73, **158.68**
tx_left_clk     131.25 162.13, stopped, **159.95**   156.64, 158.03, **161.50**    136.39, 159.46, **159.34**    162.58, 148.19, **152.81**
tx_right_clk    131.25 162.63, stopped, **163.53**   158.03, 168.78, **160.88**    155.18, 152.35, **153.42**    159.95, 164.99, **155.45**
=============== ====== ============================= ============================= ============================= =============================

With all three regions every seed passed its report with hold clean, and
``flow/margin_check.py`` on the four seeds passed::

  core_clk            50.0   55.00     64.24 +28.5%     64.91 +29.8%     59.74 +19.5%     61.63 +23.3%
  sdram_clk          100.0  105.00    121.36 +21.4%    119.92 +19.9%    119.12 +19.1%     105.81 +5.8%
  margin-check: PASS on seed1 seed2 seed3 seed4

The lowest ``core_clk`` rises from 54.48 to 59.74 MHz, and seeds 1 to 3 gain
4.3 to 5.3 MHz. Seed 1 uses 54,529 LUT4 (65.2%), 26,101 flip-flops, 1,247
LUT RAM cells and 53 DP16KD, as without regions. The regions are adopted in
``flow/pnr.sh``, and ``make pack`` runs the script on every netlist, so a
unit that no longer matches its prefix fails there.

The deciding ``core_clk`` path of every seed is now inside port A's walker,
from ``fetch_index`` to ``fetch_remaining`` (the list fetch sizing, the
slowest family of ``port_engine`` out of context), within X18-22:

==== ====== ===== ===== ===============
Seed ns     Logic Route Tiles
==== ====== ===== ===== ===============
1    15.566 5.14  10.04 X18-20, Y28-64
2    15.405 4.55  10.46 X18-21, Y23-60
3    16.738 4.49  11.86 X18-21, Y32-53
4    16.227 5.19  10.64 X18-22, Y36-56
==== ====== ===== ===== ===============

``flow/floorplan_report.py --spread`` on seed 3 puts port A's issuer,
command contexts and reorder at medians X33/Y20, X57/Y32 and X34/Y42, and
port B's at X113/Y53, X89/Y83 and X82/Y71. ``placement-seed3.png`` shows
seed 3 with the three boxes, port A magenta, port B teal and the credit
receiver brown.

Not checked
-----------

``sdram_clk`` loses 18 to 23 MHz on every seed and keeps its 5% bar on seed
4 by 0.81 MHz (105.81 MHz). ``usb_clk`` loses up to 10.5 MHz. Neither was
looked into. Why the engines-only round's seed 1 routed so slowly was not looked into
either. No routed checks, MTBF or bitstream were run on
the regions round, and the regions rest on the cell names of this netlist
(``doc/floorplan.rst``).
