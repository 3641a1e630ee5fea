Planted bugs: a baseline on the unplanted tree, and catches by failure lines
============================================================================

Cause
-----

``make planted`` ran each row's check on a planted copy and counted any
nonzero exit as a catch. It never ran a check on the unplanted tree, so a
check that already failed there counted every row of it as caught. The unit
benches' planted faults had the same gap in a smaller form. ``--failures`` in
``scripts/plant.py`` counted a run as caught unless its last tally read
``0 failed``, so a run with no tally at all (a crash, a missing binary, a
simulator stopped by an assertion) was a catch.

The first baseline run showed a real case. ``pins-check`` failed in every
unplanted copy, because the copies held no ``doc/`` folder and the check
compares ``doc/pinout.rst`` with the plan::

  baseline pins-check: FAIL on the unplanted tree (exit 2, 0 s), log .../baseline/pins-check/run.log
      pinplan: constraints/fetch_engine.lpf matches
      pinplan: FAIL doc/pinout.rst differs from the plan
  planted bugs: FAIL, pins-check fails on the unplanted tree, so a row of it cannot be judged; 1 of 1 rows stopped or not run

(the last line as the script then printed it).
So P04 had counted as caught whatever its constraint line held. With
``doc/`` in the copies the baseline passes and P04 is caught by the line it
changes (``pinplan: FAIL constraints/fetch_engine.lpf differs from the
plan``).

Fix
---

``scripts/plant_bugs.py run`` first runs every check that the selected rows
use, once, on an unplanted copy of its own, and starts each row as soon as
its own check has passed there. A check that fails there stops the run,
ends the rows and baselines still running, and names the check. The checks
run under a lock in ``build/stamps/`` and leave a stamp of the content they
passed on (``scripts/check_stamp.py``). ``make ci`` and ``make unit`` run
these checks through ``stamped-`` targets, which take the same lock and do
not run a check again on content that it passed or failed on, so in one
``make ci`` each check runs once, whichever of the baseline and the make
target reaches the lock first. The baseline runs the longest cases first, as ``make test-ci`` does,
and not at the first failure, because a passing run is the usual case.

A run is now caught only by a line that the check prints on a failure: a
testbench ``FAIL`` line or an assertion error for the unit benches and
``scripts/plant.py --failures``, the testbench's own ``FAIL <case> seed <n>``
line or an assertion error in the case logs for a ``test-ci`` row, and a
broken rule or a constraint file that differs from the plan for a
``pins-check`` row. A line of make or of the case runner, such as a build
failure, ``no PASS or FAIL line`` or the wall-clock limit, is never a catch,
and a time-out is a miss in every verdict. The host link faults, which had no
time limit, get 600 s each.

Checks seen to fail
-------------------

A scratch copy of the tree whose ``flow/pinplan.py`` kills itself, with
``scripts/plant_bugs.py run --only P04 P16 --jobs 2 --case-jobs 1``::

  baseline: 2 checks on the unplanted tree: pins-check unit-tagloop
  baseline pins-check: FAIL on the unplanted tree (exit 2, 0 s), log .../scratch/crash/build/planted/baseline/pins-check/run.log
      pinplan: reading the database
      make: *** [Makefile:46: pins-check] Killed
  baseline unit-tagloop: stopped, FAIL
  planted bugs: FAIL, pins-check fails on the unplanted tree, so no row of it can be judged, and the run was stopped with 0 of 2 rows caught

The same copy, with the P04 row run alone through ``plant_bugs.check`` and
no baseline, before and after the change::

  old: planted bug P04: caught (exit 2)
  new: planted bug P04: not caught (no failure line, exit 2, make: *** [Makefile:46: pins-check] Killed), FAIL

``scripts/plant.py`` in the form that ``tb/unit/tagloop/plant.sh`` calls it,
on a copy with a tag loop fault and no testbench binary::

  old: plant: missing_binary: caught (no result line)
  new: plant: missing_binary: not caught (no failure line, exit 127, /bin/sh: 1: build/sim/Vtagloop_tb: not found), FAIL

A simulator killed after a passing tally, a run stopped at its time limit
after a ``FAIL`` line, and a killed run under ``--expect`` were each
reported ``not caught``.

The tag loop fault ``retire_on_link_loss_edge``, whose log has no tally and
which the old verdict therefore counted as caught, was run again with the
new verdict. It is still caught, now by the group's own line, before the
issuer's table assertion stops the run::

  plant: retire_on_link_loss_edge: caught (FAIL model retire_on_link_loss_edge: live tag while the link is down (time 16072110000))

Two more faults of ``tb/unit/tagloop/plant.sh``, one judged by any failure
line of its group and one by its expected line, were caught as before::

  plant: no_quarantine_timeout: caught (FAIL model no_quarantine_timeout: retrain one further timeout later (time 122131000))
  plant: fill_not_zero: caught (FAIL data and fill in one unit: fill row 150 of slot 0 writes 4a000010 in lane 0 (time 27990000))

Stamps
------

After the baseline had passed ``pins-check`` on a copy, ``make
stamped-pins-check`` in the tree took its stamp, and with the lock held by
another process it waited and then took it::

  pins-check: passed on this content already (planted-bug baseline, build/planted_p04/baseline/pins-check/run.log), not run again
  pins-check: waiting for the run of pins-check that holds its lock

In the scratch copy with the broken pin plan check, a second ``make
stamped-pins-check`` failed without running the check::

  pins-check: FAIL on this content already (make pins-check at 09:48:23 UTC, 0 s), not run again; remove build/stamps/pins-check.fail to run it again

``make stamped-unit-control`` on the tree built the control testbench in the
calling make, ran the test (59 passed, 0 failed) and wrote its stamp, and a
second call took the stamp.

Rows on the tree
----------------

``scripts/plant_bugs.py run --only P02 P16 --case-jobs 2 --jobs 1 --timeout
5400`` on ``1bbbfa5``'s scripts (the baseline then still stopped at a first
failure, so it ran the shortest cases first) took 2,812 s::

  baseline test-ci: passed (2212 s)
  baseline unit-tagloop: passed (145 s)
  planted bug P02: caught (FAIL bit_bucket_bad seed 75: scoreboard: frame port 1 CID 0x0000 unit 0 belongs to no command)
  P02: caught by 'test-ci' (503 s)
  planted bug P16: caught (FAIL random traffic, 4 DW addresses: fill row 225 of slot 0 writes c43eb832 in lane 1 (time 150090000))
  P16: caught by 'unit-tagloop' (97 s)
  2 passed, 0 failed

The CI list passed 54 of 54 in the ``test-ci`` baseline, in 151 s of
testbench build and 2,061 s of cases on two processes. P02 was caught by
the 11th case, 26.4 s into it, and not by ``error_poison`` as in
``runs/13-ci-time``. The other rows were not run.

CI time
-------

No ``make ci`` was run. The time was estimated with ``ci_model.py`` in this
folder, which shares 15 cores evenly among the running threads, starts make's
recipes four at a time in the order of the ``ci`` target, and takes each
stage's CPU time and threads from ``runs/13-ci-time``, each case's time from
``tests/case_times.tsv`` (60 s for the eight cases without one), and the case
and second that catch each ``test-ci`` row from ``runs/13-ci-time``, from
``runs/39-diagnostics-planted-bugs`` for P19 and from this run for P02 (the
whole case where the second is not known, for P03 and P19). After the
change the stamped
targets hold their make slot until the baseline's stamp is written, and the
rows wait for their check's baseline. The model's time of the old order is
scaled to the 1,049 s measured on ``2673f48`` (``runs/40-release-1.2``), and
the new times by the same factor.

================================================ ========== ==========
Figure (model)                                   Before     After
================================================ ========== ==========
``test-ci`` ends, or its baseline                866 s      851 s
``make planted`` ends                            474 s      1,146 s
Whole CI, model                                  989 s      1,146 s
Whole CI, scaled to the measured 1,049 s         17.5 min   20.3 min
================================================ ========== ==========

The rows of ``test-ci`` now start only when the whole CI list has passed,
and each then builds its own testbench before its first case. The longest
tail is P10, whose catching case ``credit_lock_runs`` comes eighth in the
shortest-first order. Rows started beside their baselines and judged only
after them would give 19.4 minutes in the same model. That variant was not
built, because a row would then run before its check was known to pass. The
model leaves out memory and cache contention, and its stage times are those
of ``runs/13-ci-time``, taken on older RTL.

What failed or went unchecked
-----------------------------

* ``make ci`` and ``make planted`` on all rows were not run, so the CI time
  above is a model figure.
* Only P02, P04 and P16 ran as rows. The other fifteen rows were not run
  with the new verdicts.
* Of the tag loop faults, ``retire_on_link_loss_edge``,
  ``no_quarantine_timeout`` and ``fill_not_zero`` were run with the new
  verdict. The SGL, host link, diagnostics, reset probe, four-state and
  model plant scripts use the changed ``scripts/plant.py`` but were not run.
