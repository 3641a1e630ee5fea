Six faults seen at the pins
===========================

Six faults of ``53534f2`` were reproduced at the device pins, each against a
sentence of the specification or the interface document. This record gives
the cause of each, the change, the tests that fail on ``53534f2`` and pass on
the changed tree, and the cost out of context. The changes were merged in
``ba73868`` (resets), ``ec5525e`` (completions) and ``c76b446`` (walker),
and the testbench in ``baf7421`` and ``93f2773``, with the merge fix
``ae00179``.

Causes and changes
------------------

======================================== ====================================================== ======================================================
Fault                                    Cause                                                  Change
======================================== ====================================================== ======================================================
A retired descriptor fetch hangs the     The reorder unit reported the done of a retired fetch  The first late piece of a quarantined descriptor tag
walker (link loss, receive reset,        only from its scan of the tag table, and a late piece  reports the done, failed, unless the scan already has.
timeout)                                 could free the tag before the scan reached it          A per-tag flag with the generation keeps it to one
A list fetched for a PRP1 off its        ``fetch_start`` started the list fetch in the first    The list fetch waits for ``pointer1_checked``, set in
doubleword                               ``ENTRY`` clock, before ``CHECK`` judged PRP1           ``CHECK``
A Length field that differs from the     The reorder unit counted a piece's bytes from its      The receiver passes each TLP's payload doublewords
payload strands the tag                  Length field and compared the payload only at the      from its token (``rx_payload_dwords``), the reorder
                                         last beat                                              unit counts that, and a differing Length field is
                                                                                                malformed in the header clock
The transmitter's reset assertion fires  The assertion forbade the beat that the TLP FIFO's     The assertion passes a beat at the first ``core_clk``
on the allowed beat                      registered ready takes at the first ``core_clk`` edge  edge after the reset asserts and fails at any later
                                         after the link reset asserts                           edge
A new back-end frame leaves before the   The replay was queued only at the frame path's         ``frame_path_reset`` is now the level that gates the
replay after a ``tx_left_clk`` reset     release, and a frame begun before or during the reset  FIFO input. While it is high the drain arbiter starts
                                         was still written whole after it                       no frame, empties its read pipeline and skid buffer,
                                                                                                drops the frame being read out and queues the replay
A completion in its tag's timeout clock  The reorder unit judged a header from a lookup that    The issuer registers ``lookup_header_state``, the
is taken                                 applied only the earlier clock's retirement            state after the header clock's own timeout or link
                                                                                                loss, found a clock early
======================================== ====================================================== ======================================================

The other crossings of the specification's table of reset crossings were
checked against their assertions. The back-end frame FIFO and the trace
record FIFO have only the FIFO's internal push and pop checks, which the lost
beat never reaches, and the credit message check already allows a message in
the first clock after the reset. No other assertion was changed. The
reset-domain crossing of the old ``frame_path_released`` edge is gone, so
``make cdc`` lists 60 reset-domain crossings instead of 61.

The SGL path had no counterpart of the list fetch fault: a segment fetch
starts only from a Segment descriptor that has passed its decode. A
receive-domain ``SOFT_RESET`` reaches the core as a fall of the link, so it
takes the link-loss routes of the first and last faults.

Tests
-----

Each top-level case below was written from the specification and the fault's
description, without sight of the change, and was run on ``53534f2`` and on
the merged tree.

================================== ======== ============================================================ ==================
Case                               List     Failure on ``53534f2``                                       Merged tree
================================== ======== ============================================================ ==================
``walk_list_fetch_loss``           full     time limit, the second command never walked (3 of 3 seeds)   pass
``walk_segment_fetch_loss``        full     the same (3 of 3)                                            pass
``walk_list_fetch_reset``          full     the same (3 of 3)                                            pass
``walk_list_fetch_timeout``        full     the same on 2 of 3 seeds                                     pass
``error_prp1_misaligned_list``     CI       MRd for a command whose PRP1 is not DW aligned (3 of 3)      pass
``error_length_field``             CI       31 tags and 312 credit beats free after the status (3 of 3)  pass
``error_timeout_meets_completion`` full     a tag timed out after its read was done (3 of 3)             pass
``reset_tx_small_reads``           full     assertion "beat accepted while the link side is in reset"    pass       
                                            (3 of 3)
``reset_tx_left_replay``           full     frame N+2 first after the reset while frame N was            pass       
                                            unacknowledged (6 of 6)
================================== ======== ============================================================ ==================

Each has a short variant in the CI list. Those of the two timeout cases and
of ``reset_tx_small_reads`` miss the fault on their own seeds, because a
completion meets its timeout clock in about one read of a hundred and a beat
meets the reset edge only on some draws. ``error_bad_pointer`` failed on
``53534f2`` too once the host model refused any MRd for a command with a bad
PRP1, because its seed draws such a command with a list.

The unit benches gained a test of each fault: the walker bench runs bad-PRP1
commands with a list behind them, the tag loop bench sweeps a descriptor
fetch's late piece over 0 to 39 clocks after a link loss and a timeout and
has a ``header`` group for the Length field and for pieces in the retirement
clock, ``tb_drain_arbiter`` and ``tb_backend_replay`` reset the frame path
late in a frame, and ``host_link_tx_tb`` resets the transmitter before four
written beats. On ``53534f2`` the walker bench failed 45 checks, the tag
loop's directed group 94 and its header group 22, and the drain bench sent
frame N+2 first in 5 of 6 rounds. Planted faults were added to
``tb/unit/tagloop/plant.sh`` (four) and ``tb/unit/host_link/planted_faults.sh``
(one), each caught. No row of ``tests/planted_bugs.tsv`` anchors a changed
line.

Cost
----

Synthesis of the merged tree gives 38,851 LUT4 and 26,574 flip-flops against
38,860 and 26,486 at ``53534f2``. ``make ooc-release`` on the merged tree
(``c76b446``) passed on seeds 1 to 3 (MHz)::

  port_engine_seed1: ooc: clock: 68.88 MHz against 67.00 MHz, PASS
  port_engine_seed2: ooc: clock: 70.30 MHz against 67.00 MHz, PASS
  port_engine_seed3: ooc: clock: 75.49 MHz against 67.00 MHz, PASS
  host_link_seed1: ooc: pad_clock: 175.9 MHz against 167 MHz, PASS
  host_link_seed2: ooc: pad_clock: 187.3 MHz against 167 MHz, PASS
  host_link_seed3: ooc: pad_clock: 178.4 MHz against 167 MHz, PASS

``port_engine`` gave 73.69, 71.89 and 74.57 MHz at ``53534f2``. With the
walker change alone seed 3 fell to 65.73 MHz on the issuer's 29-bit tick
compare into the timeout scan, an existing path, so the tick's end is now
decided a clock ahead in a flop (``tick_end``), with a simulation check
against the compare. The drain arbiter alone at 67 MHz gives 97.61, 96.79
and 96.50 MHz against 97.13, 90.14 and 98.61.

Not checked
-----------

Training frees a quarantined tag without a piece, and the done of a retired
descriptor fetch then relies on the scan having passed the tag first. The
receive side must drain and train again before that, at least 11 taps of 45
receive clocks, against 32 clocks for the scan, but no assertion checks it.
A read's last piece judged in the clock before a link loss is taken, and
its tag is still retired while its update is written, so its command ends
with SC 0x22 although all its bytes arrived. The specification does not
settle that case. ``make model`` was not run: ``tag_pipeline.m`` already
counts a header met by its timeout toward the quarantined tag, but does not
model whether the piece is taken, and ``backend_messages.m`` has no frame
path reset.
