Reset-domain crossings removed from the consumers
=================================================

The reset-domain table in ``doc/clocking.rst`` had nine boundaries marked
"No". Each was a FIFO or handshake output that another domain's reset cleared
through a ``reset_sync``, and so changed between two edges of the consumer's
clock, while several consumer flops that the reset does not clear sampled it.
The flops could then take different values of one input. No simulation shows
this, because the simulated synchronizers assert between edges, so the fixes
were judged from the RTL and the structural check.

Fix
---

Every consumed output now comes from a register of the consumer's clock that
the crossing's reset does not clear, or, for a reset read as data, from a
two-flop ``sync_level``. The wrapper options are off by default, so the other
instances are unchanged.

* ``backend_link_tx`` reads the frame path reset as data only through
  ``frame_reset_level_sync``, and takes no beat into the frame FIFO while that
  level is high, so ``discarding`` and ``writing_frame`` see every accepted beat
  on the same side of the reset.
* The frame FIFO and both TLP FIFOs use ``READY_REGISTER``, so ``frame_ready``
  and ``tx_ready`` come from flops that only the core reset clears. The
  drain's skid buffer, ``core_in_tlp`` and the status counts of both ports
  read those flops.
* ``credit.count_sync`` uses ``CAPTURE_REGISTER``. ``count_arrived`` and the
  counts follow one registered capture decision a clock later, and ``held``
  has no reset, so the drain's ``ack_target``, ``noted_restarts`` and the
  credit counts always load one whole word that was sent.
* The record FIFO takes only the core reset on its write side and only the
  SDRAM reset on its read side, with ``READY_REGISTER`` and
  ``OUTPUT_REGISTER``. The output register loads the entry at ``skid_head``
  whenever it is free, and a core reset no longer moves ``skid_head``, so only
  its valid flop samples the reset and the ring takes a record whole or not at
  all. ``trace.core_in_sdram`` is gone, because the FIFO's own
  ``write_reset_sync`` now does its work.

``scripts/cdc_check.py`` accepts a registered capture decision as the enable of
held data, following it back one flop to ``request_sync.second``. A planted
fault (``frame-ready-unregistered``) turns the frame FIFO's ready register off,
and the check reports the boundaries that come back::

  cdc: FAIL reset crossing not in doc/clocking.rst: ``backend_tx.frame_fifo.read_reset_sync`` from ``backend_tx.frame_fifo`` (core_clk) to ``core``
  cdc: planted frame-ready-unregistered: caught, ``backend_tx.frame_fifo.read_reset_sync`` from ``backend_tx.frame_fifo`` (core_clk) to ``backend_tx`` is not listed

Result
------

::

  cdc: 55 reset-domain crossings (8238 flop pairs), each listed in doc/clocking.rst as an unmet check: 0 not tolerated, 4 not shown either way, 5 tolerated only because of the reset sources
  cdc: planted 9 faults, 9 caught

=============================== ====== ======
Reset-domain rows               Before After
=============================== ====== ======
Listed                          64     55
"No"                            9      0
"Not shown"                     8      4
"Yes, by the reset sources"     5      5
Other "Yes"                     42     46
=============================== ====== ======

Out of context, with ``make timing-backend`` (seed 1, two threads) and
``flow/ooc.sh`` for the record FIFO wrapper, against a third above each clock.
"Before" is the same run on the tree before the fix.

=================================== ======= ========= ======== =============
Unit, clock                         Target  Before    After    LUT4 after
=================================== ======= ========= ======== =============
``backend_link_tx``, ``core_clk``   67      193.84    198.37   2083
``backend_link_tx``, ``tx_clk``     167     155.06    152.58
``drain_arbiter``, ``core_clk``     67      88.04     88.04    3689
``credit_rx``, ``credit_clk``       167     193.65    185.91   527
``credit_rx``, ``core_clk``         67      436.11    576.04
``record_fifo_ooc``, ``core_clk``   67      not run   269.18   461
``record_fifo_ooc``, ``sdram_clk``  133     not run   274.73
``host_link_tx``, ``slow_clock``    167     175.8     165.6    1988
``host_link_tx``, ``core_clk``      67      210.9     215.6
``host_link_rx``, ``pad_clock``     167     185.3     185.3    2192
``host_link_rx``, ``core_clk``      67      156.7     156.7
=================================== ======= ========= ======== =============

The host link units were timed with ``make timing-host-link``. The first
version of the handshake change rewrote the direct capture as well, which
left ``host_link_rx`` logically the same but gave it 15 fewer LUTs and a
placement that reached only 164.6 MHz on ``pad_clock``. The direct capture
is now the original code, and ``host_link_rx`` comes out as before.

What failed or went unchecked
-----------------------------

``backend_link_tx`` misses 167 MHz on ``tx_clk`` before and after the fix.
The fix adds no ``tx_clk`` logic, and the worst path runs from the frame
FIFO's pop to ``head_sop`` on the transmit side. ``host_link_tx`` now misses
167 MHz on ``slow_clock`` (165.6 MHz). Its worst path starts at
``current_byte`` in the link-side sequencer, which the fix does not touch,
and is 1.48 ns of logic and 4.56 ns of routing, so the registered ready of
the TLP FIFO moved the placement rather than the logic. Both misses are
open.

The single flop that now samples each change (the ready flops,
``output_valid`` and ``capture_held``) can go metastable, and no MTBF was
computed for it. The routed crossing delays (``make cdc-routed``) and the rate
runs of ``tests/full.list`` were not run, so the routed table in
``doc/clocking.rst`` still lists ``trace.core_in_sdram``. The four rows marked
"Not shown" were not followed.

``make lint``, ``make cdc`` and the 38 cases of ``tests/ci.list`` pass on the
tree merged with main. ``make unit`` passed in full on the first merge, and
``make unit-backend`` again after the second, which changed the drain. The drain's new skid assertion fired at 610 ns of the drain unit
test when ``skid_head`` was planted to miss the pop of an end beat.
