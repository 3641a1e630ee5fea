Trace and SDRAM units out of context
====================================

Each trace unit was placed and routed alone with ``make ooc`` (nextpnr,
seed 1, the LFE5U-85F in CABGA554, speed grade 8) at a third above its
clock: 67 MHz for the ``core_clk`` capture and 133 MHz for the
``sdram_clk`` units. Two wrappers in ``tb/unit/trace`` time what a single
unit leaves out. ``trace_capture_ooc`` gives the capture fourteen sources,
the ten of both ports and four for the back end, and ``sdram_side_ooc``
times the ring and the controller together, because the request path
between them runs through input ports when each is run alone, and those
ports are not timed. The wrappers are run with::

  OOC_EXTRA_SOURCES=tb/unit/trace/trace_capture_ooc.sv flow/ooc.sh trace_capture_ooc clock 67
  OOC_EXTRA_SOURCES=tb/unit/trace/sdram_side_ooc.sv flow/ooc.sh sdram_side_ooc clock 133

Cause and fix
-------------

With fourteen sources the capture missed 67 MHz (66.2 MHz). Its worst path
ranked the events of a clock against the free queue entries and then added
the drops to the 32-bit drop counts in the same clock. The drops of a clock
are now counted into a small register and added a clock later, and a drop
marker takes the drops still in that register with it.

The ring and the controller together reached only 109.1 MHz. The
controller's ready came from its command decision, so the ring's pointer,
wrap and record updates hung off the row compare and the bank timers. The
controller now takes each request into a register of its own, with ready a
flop, and the ring presents its write burst address from a register instead
of the fill pointer less one. The next request reaches the controller two
clocks after a READ or WRITE, early enough to open its row within the burst.

Result
------

============================= ====== ====== ====== ============ ========== ===========
Run                           Target Before After  LUT (COMB)   Flip-flops LUT RAM (W)
============================= ====== ====== ====== ============ ========== ===========
``sdram_controller``          133    139.04 143.74 658          756        0
``trace_ring``                133    173.46 164.50 662          473        16
``sdram_side_ooc``            133    109.06 142.71 1331         1223       16
``trace_capture``, 3 sources  67     99.08  119.43 1175         282        81
``trace_capture_ooc``, 14     67     66.21  85.12  4016         381        348
============================= ====== ====== ====== ============ ========== ===========

::

  ooc: sdram_side_ooc: clock: 142.71 MHz against 133.00 MHz, PASS
  ooc: trace_capture_ooc: clock: 85.12 MHz against 67.00 MHz, PASS

What remains
------------

The ring and the controller keep about 7% over 133 MHz, the least of the
trace units. ``trace_unit`` cannot be run out of context, because its I/O
registers must be packed into pin-constrained I/O cells, so the paths from
the fabric into the SDRAM I/O registers are timed only once the unit is
placed in the whole design. Synthesis of ``trace_unit`` with fourteen
sources gives 2,711 LUT4, 233 CCU2C, 438 TRELLIS_DPR16X4, 2,451 flip-flops
and one DP16KD. The capture's event stores, 16 events of 94 bits for each
source in LUT RAM, are most of it, so the unit exceeds the 4,000 LUT
estimate once LUT RAM is counted. No routed run of the whole design
contains the trace unit yet.
