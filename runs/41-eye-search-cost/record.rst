Cost and timing of the eye search position rule
===============================================

The host receivers now judge a tap by the block positions of its
differences and skip windows below the minimum width (specification, *Eye
search*). This record gives the out-of-context timing of ``host_link_rx``
and the synthesis cost of the change, against the base ``f60312c``, whose
RTL equals release 1.2 (``d090e30``).

Commands
--------

::

  OOC_SEED=n tb/unit/host_link/ooc.sh host_link_rx      # n = 1, 2, 3
  make synth

``make ooc MODULE=host_link_rx CLOCK=pad_clock MHZ=167`` cannot time this
module. Packing stops on both the base and the change with
``ERROR: DELAYF 'lanes[7].receiver.delay' must be connected directly to top
level input or output``, because the lane cells are then not at the pads.
The unit script replaces the lanes with stand-ins and times ``pad_clock`` at
167 MHz and ``core_clk`` at 67 MHz.

Out of context
--------------

The first version of the change (``429415f``) compared a 7-bit window length
and kept the rejected window in registers of its own. It missed 167 MHz on
seeds 1 and 3 with paths from the training state into the enables of the
judging registers::

  ERROR: Max frequency for clock 'pad_clock': 155.26 MHz (FAIL at 167.00 MHz)

The second version (``2ad7ede``) counts the passing run up to the minimum
width, folds the take and note decisions into four flags per lane that are
formed while the tap stands still, and keeps the widest rejected window in
``window_centre`` and ``window_end``.

========================= ========= ========= ========= ======= ============
``pad_clock`` (MHz)       Seed 1    Seed 2    Seed 3    LUT4    Flip-flops
========================= ========= ========= ========= ======= ============
Base ``f60312c``          176.5     173.1     160.8     1,847   2,025
First version ``429415f`` 155.3     169.4     154.7     not run 2,345
Second version            167.7     171.3     171.0     2,312   2,201
========================= ========= ========= ========= ======= ============

The LUT4 and flip-flop columns are the unit's synthesis alone, from the same
script. The first version was only placed and routed, where it packed into
3,598 LUTs against 3,350 for the second. ``core_clk`` stayed between 127.6
and 144.2 MHz against 67 MHz in every run. Note that the base itself misses
167 MHz on seed 3, and the change passes on all three seeds, with 0.7 MHz to
spare on seed 1.

Whole design
------------

=============== ============ ============ =========
Cells           ``f60312c``  ``2ad7ede``  Change
=============== ============ ============ =========
LUT4            37,985       38,364       +379
Flip-flops      25,960       26,248       +288
=============== ============ ============ =========

The base figures equal those of release 1.2. No place and route of the
whole design was run on the change.
