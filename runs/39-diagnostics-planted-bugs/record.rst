Planted bugs on the link bring-up diagnostics
=============================================

Five planted bugs, P18 to P22, were drawn on the lines that the link bring-up
diagnostics added or rewrote since release 1.1 (``5168fbe``), one in each of
``host_link_rx``, ``credit_rx``, ``clock_monitor``, ``register_bus`` and
``usb_bridge``. The table was committed in ``601cbd0`` before any of them was
run. ``make planted`` was then run on the table before and after the new
rows. The RTL is that of ``0f0436f`` in both runs.

Draw
----

The draw takes the lines changed since the release and keeps only those whose
last change is one of the four diagnostics RTL commits (``009a2e9``,
``175e04c``, ``d3d7eee`` and ``f23659a``), through the new ``--changed-by``
option. That leaves out the credit aligner's flags in flops (``4f72d0c`` and
``56b2d3f``), which are closure-margin work, and the simulation-only checks of
the gray clock counters (``529f7f6``). Of the 171 changed lines of the five
files that fit an operator, 149 were left to draw from.

::

  D="--changed-since 5168fbe --changed-by 009a2e9 --changed-by 175e04c --changed-by d3d7eee --changed-by f23659a"
  scripts/plant_bugs.py draw --seed 1 --check test-ci $D rtl/link/host_link_rx.sv rtl/link/credit_rx.sv rtl/control/clock_monitor.sv
  scripts/plant_bugs.py draw --seed 1 --check unit-control-diag $D rtl/control/register_bus.sv
  scripts/plant_bugs.py draw --seed 1 --check unit-control $D rtl/control/usb_bridge.sv

As the table's rules set, each file gives one row, and the script picks the
operator, the first of its fixed list that fits the drawn line. The check of
each row was chosen before the draw. The receivers and the clock monitor take
the CI list, because only the top-level cases read their diagnostics, and the
two control files take the unit tests of the diagnostic read and of the USB
bridge.

=== ============================== ============== ======================================================= =====================
Row Line                           Operator       Planted                                                 Check
=== ============================== ============== ======================================================= =====================
P18 ``host_link_rx.sv`` 329        swap-equality  ``if (state_valid != 3'b111)``                          ``test-ci``
P19 ``credit_rx.sv`` 503           assign-zero    ``answer_pending <= '0;``                               ``test-ci``
P20 ``clock_monitor.sv`` 74        assign-zero    ``window_timer <= '0;`` (reset value)                   ``test-ci``
P21 ``register_bus.sv`` 264        plus-to-minus  ``diag_request = {read_number - 4'd1, wait_request}``   ``unit-control-diag``
P22 ``usb_bridge.sv`` 203          assign-zero    ``response_held <= '0;``                                ``unit-control``
=== ============================== ============== ======================================================= =====================

Runs
----

Both runs used ``make planted PLANTED_JOBS=4 PLANTED_CASE_JOBS=1``, four rows
at once with one case or test each, to stay within four processes on a
machine that others shared (load average 10 to 27 during the runs). The run
after the new rows also set ``PLANTED_TIMEOUT=7200``, so that a row that
escapes could run the whole CI list one case at a time. CI runs every row at
once with six cases each. That setting was not run, so every time below
belongs to this setting alone.

The run after the new rows was stopped after 1,452 s, when the 18 rows other
than P18 and P20 had ended and at one case at a time these two would have
needed about another hour. By then P18 had passed 11 of the 54 cases, every
diagnostics case among them, and P20 the first seven diagnostics cases. P18 and P20 were then run again alone,
two at a time with two cases each (``scripts/plant_bugs.py run --only P18
P20 --jobs 2 --case-jobs 2 --timeout 7200``).

=========================== ============ ================ ===============
Run                         Rows run     Caught           Wall
=========================== ============ ================ ===============
before the new rows         15           15               922 s
after the new rows          20           18, two stopped  stopped at 1,452 s
P18 and P20 alone           2            none, 2 reported 795 s
rest of the list, P18, P20  2            none             1,563 s
=========================== ============ ================ ===============

=== ===================== ====== ============
Row Check                 Before After
=== ===================== ====== ============
P02 ``test-ci``           608 s  703 s
P03 ``test-ci``           168 s  188 s
P04 ``pins-check``        0 s    0 s
P05 ``test-ci``           226 s  240 s
P06 ``unit-trace``        11 s   7 s
P07 ``unit-trace``        12 s   8 s
P08 ``unit-trace``        20 s   17 s
P10 ``test-ci``           880 s  1,067 s
P11 ``test-ci``           172 s  206 s
P12 ``unit-backend``      68 s   79 s
P13 ``unit-control``      110 s  123 s
P14 ``unit-control``      17 s   23 s
P15 ``unit-context``      53 s   74 s
P16 ``unit-tagloop``      84 s   116 s
P17 ``unit-tagloop``      203 s  255 s
P18 ``test-ci``                  792 s, alone
P19 ``test-ci``                  302 s
P20 ``test-ci``                  795 s, alone
P21 ``unit-control-diag``        8 s
P22 ``unit-control``             120 s
=== ===================== ====== ============

Outcomes
--------

P19 was caught by ``diag_stuck_lane``, the first case run. With the credit
receiver's answer never pending, the end-of-run read of credit lane 0 ended
with status ``0x03``::

  [228050382 ps] tb: ERROR LANE_RESULT of credit lane 0 answered status 0x03

P21 was caught by ``unit-control-diag`` in its first group, because every
request left with a read number two below the one that the bus then waited
for, so no answer matched::

  FAIL every receiver, lane and register answered with its own value and read number (34 wrong)

P22 was caught by ``unit-control``, where every response carried tag, error
and data 0, so the first register read already failed.

``make planted`` reported P18 and P20 caught, but neither was. Both passed
the first 17 cases, the eight diagnostics cases among them, and then failed
``credit_lock_runs`` on the credit lane's eye prediction::

  [18/54] FAIL credit_lock_runs seed 41: end of run: credit lane 0 (skew 0 ps): window 108 to 127, predicted 3 to 77 within 1 tap

Neither row touches the credit receiver, and ``credit_lock_runs`` fails in
the same way on the unplanted RTL of ``0f0436f`` (``tb/run_tests.py
credit_lock_runs``, 47.9 s). ``make test-ci`` therefore fails on
``0f0436f``, and every ``test-ci`` row that reaches that case is reported
caught. The other ``test-ci`` rows failed earlier cases or, for P10, the
flash model's own check in ``credit_lock_runs`` (``back end sent bcccccccccc
to leave training after a run of 1 good credit messages, 4 needed``), so
their catches stand.

The 36 cases that the stop had left were then run in both copies without
stopping (``tb/run_tests.py --no-build --jobs 2``, 1,563 and 1,556 s). In
each, 30 passed and six failed, with the same cases and messages in both
copies, and all six fail in the same way on the unplanted RTL:

=========================== =====================================================================
Case                        Failure, planted copies and unplanted RTL alike
=========================== =====================================================================
``restart_flash_buffers``   end of run: credit lane 0: ``LANE_RESULT`` 0x00000000 has valid clear
``restart_sequence``        the same
``reset_core``              the same
``bit_bucket_core_restart`` the same
``backend_credit_lost``     credit lane 0 window 7 to 77, predicted 3 to 77 within 1 tap
``backend_replay_failing``  flash: only 2 of 3 requested payload bit flips were made
=========================== =====================================================================

So no case sees P18 or P20, and both escaped. They are noted in the table as
missed, which ``make planted`` reports and does not run, and they stay in as
listed misses. Together with ``credit_lock_runs``, seven of the 54 cases of
the CI list fail on ``0f0436f``: four with no valid credit lane result after
a core reset, two on the credit lane's eye prediction, and one in the flash
model's bit flips. A likely cause of the first four is that the credit
receiver keeps its lock through a core reset, which clears its results, and
so starts no attempt that would publish new ones. This was not confirmed.

P18 changes only the lane mask that an attempt failing its check step
(step 4) at a status word reports in ``TRAINING_STATUS``. Three valid states
that differ are no longer marked, and invalid states are judged by their
equality instead. No case or unit test makes an attempt fail at step 4, nor
at step 1 or 3, so no test reads those masks. P18 is not equivalent.

P20 starts the clock monitor's window timer at 0 instead of 1,999, so the
first window ends in the first clock after the core reset and every later
reading arrives one core clock later, over a window one clock later. Every
reading still lies within the specification's one count, and no check fixes
the clock of a reading, so no test can see it. P20 is not equivalent either.

Both rows run again on the merged tree
--------------------------------------

After the testbench fixes merged in ``f7f6d35``, the CI list passes 54 of 54
on the unplanted tree (the clean-clone ``.ci/run`` of ``f7f6d35``). P18 and
P20 were then run on a copy of ``f7f6d35`` with their "missed" notes taken
out of the table (``scripts/plant_bugs.py run --only P18 P20 --jobs 2
--case-jobs 4``). Neither was caught by any of the 54 cases::

  P18: MISSED by 'test-ci' (1398 s)
  P20: MISSED by 'test-ci' (1407 s)

So both escapes are confirmed on a CI list that passes, and the notes stand.

What this means for CI time
---------------------------

In this setting the old table took 922 s, set by P10, and the three new
rows that were caught took at most 302 s each, so they do not lengthen the
run. A ``test-ci`` row now runs the eight diagnostics cases first, because
``tests/case_times.tsv`` has no time for them and the runner starts cases
without a time first. P10, which ``credit_lock_runs`` catches, therefore
took 880 s and 1,067 s here. In ``runs/37-release-checks``, with every row at
once and six cases each, the whole ``make planted`` took 219 s.

An escaped ``test-ci`` row runs the whole CI list in its own copy. In CI,
with six cases at once, that is about as long as ``make test-ci`` itself, and
it adds a second CI list of simulation load beside it. While
``credit_lock_runs`` fails, such a row stops there instead and is reported
caught, as P18 and P20 were. Rows noted as missed
in the table are not run again, so P18 and P20 cost no CI time once their
notes are in.

Checks of the checks
--------------------

``make planted`` does not run a check on the unplanted tree, so a check that
already fails catches every row that uses it. On the RTL of ``0f0436f`` the
following were run without a plant:

================================= ======================================================
Check                             Result
================================= ======================================================
``make unit-control-diag``        25 passed, 0 failed
``make unit-control``             59 passed, 0 failed
``credit_rx`` of ``unit-backend`` 7 passed, 2 failed
``credit_lock_runs``              failed, credit lane window 108 to 127 against 3 to 77
six cases listed above            failed, each as in the planted copies
``make cdc``                      passed, planted 9 faults, 9 caught
================================= ======================================================

The two ``credit_rx`` failures are the attempt count against the sweeps::

  error at 205700000: TRAINING_STATUS counts 2 attempts after 5 sweeps from tap 0
  error at 493780000: TRAINING_STATUS counts 4 attempts after 7 sweeps from tap 0

``make unit-backend`` therefore fails on the unplanted tree, and any row
checked by it is caught by its exit code alone. P12's log shows its own
failures in the drain arbiter and replay tests as well, so its catch stands.
The testbench counts a sweep for every clock in which ``train_state`` is 0,
and since ``175e04c`` the receiver waits in that state until its diagnostics
reset ends, so the count of three extra sweeps is likely the testbench's and
not the receiver's. This was not confirmed. ``diag_credit_pll_loss``, which
the testbench notes list as failing its last check, passed in every planted
copy that ran it, among them those of P18 and P20, whose RTL differs from
``0f0436f`` only in the host receiver or the clock monitor.

What was not run
----------------

``make planted`` was not run with CI's setting, and no whole ``make ci`` or
clean-clone ``.ci/run`` was run. ``make planted-equiv`` was not run on P18 or
P20, because neither is claimed equivalent. P20 was instead compared with the
original ``clock_monitor`` in a scratch Icarus testbench, not committed, with
a steady receive clock of 125 MHz. The readings differ in 2,001 of the first
8,000 core clocks, from the first reading to the second, and agree after it.
