Routed crossing check on the whole design
=========================================

``make cdc-routed`` had never passed on the design with the trace, SDRAM, USB
and register units. On seed 1 of the release RTL (commit ``dffe029``), routed
afresh, it failed with 16 failures of two kinds::

  backend_tx.frame_fifo.read_reset_sync  reset_sync  0  -  -  FAIL, not found in the routed design
  FAIL routed crossing in no listed crossing: domain_in_reset[6] (sdram_clk) -> trace.initialised_in_usb.first_TRELLIS_FF_DI_Q[0].LSR (usb_clk), 0.984 ns

Cause
-----

Every failure was in the check's matching, not in the design. Synthesis
merges reset synchronizers that have the same clock net and the same reset
input, because their flops are identical, and the merge cascades through the
synchronizers that the merged ones reset. The 49 ``reset_sync`` instances
became 32 pairs of flops. A merged pair keeps the cell name of one instance
and the net name of another. ``backend_tx.frame_fifo.read_reset_sync``, for
example, is the cell whose output net is
``backend_tx.frame_reset_core_sync.stages[0]``. The check matched routed paths
by net names, so the nine instances whose names survived only on cells were
not found.

The seven unmatched paths all end on the LSR input of a synchronizer's second
stage, whose output net Yosys had renamed after a neighbouring cell. The
second stage of ``trace.sdram_in_usb``, for example, drives a net called
``trace.initialised_in_usb.first_TRELLIS_FF_DI_Q[0]``. Neither that name nor
the source's matched a listed crossing.

=============================================================== ================================================== ===============
Routed destination (net name)                                   Flop                                               Clock
=============================================================== ================================================== ===============
``usb.response_crossing.source_reset_sync.stages_..._Q[0]``     second stage of ``usb.response_crossing``'s
                                                                ``source_reset_sync`` (merged)                     usb_clk
``trace.initialised_in_usb.first_TRELLIS_FF_DI_Q[0]``           second stage of ``trace.sdram_in_usb`` (merged)    usb_clk
``trace.request_sync.source_reset_sync.stages_..._Q[1]``        second stage of ``trace.request_sync``'s
                                                                ``source_reset_sync`` (merged)                     sdram_clk
``trace.record_fifo.write_reset_sync.stages_..._Q[1]``          second stage of ``trace.record_fifo``'s
                                                                ``write_reset_sync`` (merged)                      sdram_clk
``trace.record_fifo.read_pointer_sync.reset_LUT4_Z_C[0]``       second stage of ``trace.record_fifo``'s
                                                                ``read_reset_sync``                                core_clk
``trace.readout_fifo.read_side_reset_LUT4_Z_C[0]`` (two paths)  second stage of ``trace.readout_fifo``'s
                                                                ``write_reset_sync``                               usb_clk
=============================================================== ================================================== ===============

In the routed design every LSR input that is fed from another clock belongs to
one of the 32 pairs, so no flop is released by a reset of another domain
without a synchronizer of its own clock, and the RTL was not changed. The old
fallback matched a renamed flop by its source's name and called every
candidate merged. It marked 17 instances as merged, among them
``trace.core_in_sdram``, ``trace.usb_in_sdram`` and
``trace.record_fifo.read_reset_sync``, which have flops of their own.

Fix
---

``scripts/cdc_check.py`` now finds reset synchronizers in the routed cells by
their structure and names each from the netlist names on its cells and
output nets. The structural step groups the netlist instances by clock net
and by the structure of the reset input. A routed synchronizer stands for
its whole group, but only when all the names that it carries are in one
group, its clock is the group's and its routed resets come from the group's
source domains. A reset from another clock into any other flop fails. The
routed tables of ``doc/clocking.rst`` now list each merged synchronizer once
with every instance it stands for, and the table of nextpnr's clock pairs is
generated with them.

The planted faults are now caught only by a failure line of their own. The
old plants counted any failure, so on this design they passed on the
existing failures, and the slowed gray pointer (9 ns) did not exceed the
10 ns bound of the path that it slowed. It is now slowed to 20 ns.

========================================== ====================== ======================
Figure (seed 1)                            Before                 After
========================================== ====================== ======================
listed crossings not found                 9                      0
routed crossings in no listed crossing     7                      0
instances reported as merged               17, by source name     29 in 12 routed pairs
planted routed faults caught by their line 1 of 2                 4 of 4
result                                     FAIL, 16 failures      PASS
========================================== ====================== ======================

The other three seeds of the same run, checked against the same netlist,
pass as well, with the same 32 routed synchronizers and every planted fault
caught. Their worst paths against the bounds:

====== ================= ================= ================= ==============
Seed   Worst level       Worst gray        Worst held data   Least margin
====== ================= ================= ================= ==============
1      2.60 ns of 8 ns   1.71 ns of 8 ns   1.87 ns of 16 ns  5.40 ns
2      2.73 ns of 8 ns   1.76 ns of 8 ns   1.87 ns of 16 ns  5.28 ns
3      2.50 ns of 8 ns   1.62 ns of 8 ns   1.85 ns of 16 ns  5.50 ns
4      2.23 ns of 8 ns   1.67 ns of 10 ns  1.96 ns of 40 ns  5.77 ns
====== ================= ================= ================= ==============

Failures on bad inputs
----------------------

Besides the four planted faults, a copy of seed 1's routed design in which
the second stage of ``trace.sdram_in_usb`` took its reset from another net
failed::

  trace.sdram_in_usb  reset_sync  sdram_clk  0  -  -  FAIL, not found in the routed design
  FAIL routed crossing asynchronous reset from another clock into a flop that is no reset synchronizer: domain_in_reset[6] (sdram_clk) -> trace.sdram_in_usb.stages[0].LSR (usb_clk, cell trace.sdram_in_usb.stages_TRELLIS_FF_Q), 0.984 ns

The first copy tried gave the stage the reset net of ``trace.sdram_in_core``,
which is the same ``sdram_reset`` net, and rightly passed.

Not checked
-----------

The reset-domain crossings in which a flop cleared by another domain's
synchronized reset feeds logic that is not reset with it are outside both
checks (see "Known gaps" in the clock and reset plan). Reset inputs are
grouped by structure, not by logic equivalence.
