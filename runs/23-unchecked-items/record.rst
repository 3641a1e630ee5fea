Checks for four unchecked items
===============================

The known-issues list named four things that no check covered: the trace's
count of units acknowledged at a command's end, the saturation of
``SGL_SEGMENT_LIMIT`` at 511, the planted reset-probe fault
``count_after_lock``, and the register bus, with 56.5% line coverage. This run
added a check for each, taking the expected values from the specification
and the interface description, and ran them on the RTL of ``5a85961``, which
the later commits leave unchanged. No RTL file was changed.

Trace count of units acknowledged
---------------------------------

The top-level testbench now compares the second field of every command-ended
event with the data frames of that command that the flash model accepted and
acknowledged by the clock of the event. The ring comparison already matches
every record with its event, so the records carry the checked value too.

::

  trace: 0 command-ended events of successful and 8 of failed commands (8 with units acknowledged) carry the units acknowledged, 0 wrong, largest 4 units
  trace: 0 command-ended events of successful and 1 of failed commands carry the units acknowledged, 0 wrong, largest 1024 units
  PASS t5_abort_1024_units seed 1

Credit probe
------------

The credit receiver's fields seldom change while it trains again, so a
receiver that takes the count one message after its lock still holds the
fields of a message from its eye search, and those equal the lock message.
The flash model can now hold buffers for itself from power-up
(``flash_busy_buffers``). In each ``credit_rx_clk`` reset the probe frees one
of them in the clock in which the receiver starts its final message
alignment, so the lock message carries a freed count that no earlier message
had, and the probe fails the run if it does not. ``reset_credit_rx`` holds two
busy buffers.

::

  [179819113 ps] tb: credit receiver aligning, flash side freed a busy buffer (freed count 0x0010)
  [180259080 ps] tb: credit receiver took the fields 0x0010002005 of the message that locked it

Segment limit and register bus
------------------------------

The specification did not state the saturation, so its register section now
says that a ``SGL_SEGMENT_LIMIT`` above 511 acts as 511. The SGL unit bench
walks chains of exactly the bound's segments and one more at five register
values. The register bus unit test now covers the whole register table. Its
check that the trace registers read 0 while the SDRAM is not initialised
fails on the RTL, because the ring counts the start record as written once
the SDRAM controller holds it in its request register during the power-up
wait.

::

  FAIL trace registers read 0 while SDRAM_STATUS shows the SDRAM not initialised TRACE_WRITE_POINTER=0x00000001/00 TRACE_RECORDS=0x00000001/00 (SDRAM_STATUS 0x00000000 read last)

That check runs in ``make unit-control-trace-init``, outside ``make unit``,
because planted bugs P13 and P14 are judged by ``unit-control`` and a target
that fails on the clean tree would report them caught whatever they do.

Result
------

================================================ ============================= ==========================================
Check                                            Before                        After
================================================ ============================= ==========================================
command-ended units in the CI list               not checked                   609 events (533 successful, 76 failed, 21 of them with units sent), 0 wrong
command-ended units of 1024-unit commands        not checked                   1024 in ``t5_abort_1024_units`` (1971 s) and ``prp_chain_4mb`` (2911 s)
``count_after_lock``                             not caught                    caught, lock with ``0x000f002005`` against ``0x0010002005``
``reset_credit_rx``                              pass                          pass (97 s alone, 105 s in the list)
``SGL_SEGMENT_LIMIT`` above 511                  not tested                    15 of 15 (``context-sgl-saturation``)
``make context-sgl-planted``                     22 of 22                      23 of 23
``register_bus`` lines, register bus unit test   69 of 72 (95.8%)              72 of 72
``unit-control``                                 40 of 40                      53 of 53
``unit-control-trace-init``                      not present                   fails, 3 of 4
================================================ ============================= ==========================================

The CI list passed 38 of 38 with the stronger checks, before and after the
merge of ``376a1de``, with four cases and four compiler jobs at a time (864 s
and 858 s of simulation). The two 1024-unit cases ran on the commit that
added the count check, before the busy-buffer change, which touches only the
credit probe and one case file.

Checks seen to fail on a bad input, each in a copy of the tree:

* a command-ended count of the command's units instead of those acknowledged
  failed ``error_poison`` (``gives 2 units acknowledged, the flash side
  acknowledged 0 of 2``),
* a count cut to 10 bits failed ``t5_abort_1024_units`` (``gives 0 units
  acknowledged, the flash side acknowledged 1024 of 1024``),
* ``count_after_lock`` and ``count_never_taken`` of ``make
  reset-probe-faults`` failed ``reset_credit_rx``,
* a walker that truncates ``SGL_SEGMENT_LIMIT`` to 9 bits failed the
  saturation test (row ``limit_truncated``),
* a ``CONTROL`` register whose retrain bits never clear and a
  ``BACKEND_REJECTIONS`` read that returns the replay count failed
  ``unit-control``, and planted bugs P13 and P14 were caught by the extended
  ``unit-control``.

``make coverage`` (CI list, four cases at a time) still gives 91.5% of 2,201
lines, and ``register_bus`` 35 of its 62 lines (56.5%), because it measures
the top-level testbench alone. The unit bench's own build counts 72 lines in
``register_bus``, so the two figures are not of the same line set.

After the merge of ``7a3cec9``, which changed no RTL and no file of these
checks, ``make unit-context``, ``make unit-control``, ``reset_credit_rx``,
``error_poison`` and ``abort_after_last_ack`` passed again, and ``make
unit-control-trace-init`` failed as before. ``make unit`` passed in full
before that merge.

The merge of ``c562cf9`` brought a trace ring whose size is a parameter,
which leaves the ring's accounting of a burst unchanged. After it the CI list
passed 38 of 38 again (700 s on four processes, the same 609 command-ended
events, none wrong), ``make unit-control`` (53 of 53), ``make
unit-control-rate``, ``make unit-context`` and ``make unit-trace`` passed,
and ``make unit-control-trace-init`` failed with the same line.

Not run: the other six faults of ``make reset-probe-faults``, ``make
planted`` beyond P13 and P14, the rest of ``make ci`` (lint, synthesis,
packing, crossing checks) and the rest of the full list.

Fix after this record
---------------------

Commit ``2348745`` makes the SDRAM controller take no request until the SDRAM is
initialised (review C3). ``make unit-control-trace-init`` then passed 4 of 4,
``unit-control`` 53 of 53 and ``unit-trace`` 23 of 23, and the target joined
``make unit``.
