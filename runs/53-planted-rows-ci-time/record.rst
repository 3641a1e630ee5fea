CI time of the planted rows
===========================

The planted-bug baseline (``runs/45-planted-baseline``) starts a ``test-ci``
row only once the CI list has passed on the unplanted tree. In the
clean-clone ``.ci/run`` of ``32fcfef`` (1,488 s, ``runs/50-release-1.3``) the
CI list's own run took 858 s (a 230 s build and 628 s of cases), and the
nine ``test-ci`` rows then took up to 629 s more: each row first built its
own testbench, then ran the list shortest first until a case failed, nine
rows of six cases each on 15 cores. P10's catching case,
``credit_lock_runs``, sits in the middle of that order. This record gives
three changes to that tail and a clean-clone ``.ci/run`` of each, under
``env -i`` with an empty HOME and nothing else on the machine.

Changes
-------

1. ``b473011``: a ``test-ci`` row builds its testbenches (``make
   test-ci-build``) before its check has passed on the unplanted tree and runs
   the list on them afterwards (``TB_NO_BUILD=1``), starting with the case
   that caught it in the run that wrote ``tests/planted_first_cases.tsv``
   (``TB_FIRST``, ``--first`` of ``tb/run_tests.py``). The table is written by
   ``make planted-record-first``, which caught 21 of 21 rows and recorded the
   case of the nine ``test-ci`` rows. A row whose case no longer catches it
   runs on through the list shortest first, so a stale table costs time, not
   a verdict. A table line that names no ``test-ci`` row, or a case that the
   CI list does not hold, stops the run; both were seen to fail on a planted
   table line (``P10 names no_such_case`` and ``P04 is no test-ci row``), and
   ``--first no_such_case`` stops ``tb/run_tests.py`` with ``0 passed,
   1 failed``.
2. ``e414ea8``: the rows' builds at ``nice`` 10.
3. ``001cee1``: a row's build starts once the unplanted tree's testbench is
   written, so that the nine row builds overlap the CI list's cases rather
   than its build.

Clean-clone CI
--------------

=========== ======= ========== ========== =================== ===============
Commit      CI      List build List cases Last row after list Rows
=========== ======= ========== ========== =================== ===============
``32fcfef`` 1,488 s 230 s      628 s      629 s (P10)         21 of 21 caught
``b473011`` 1,203 s 466 s      645 s      91 s (P24)          21 of 21 caught
``e414ea8`` 1,276 s 495 s      687 s      94 s (P23, P24)     21 of 21 caught
``001cee1`` 1,217 s 315 s      820 s      82 s (P23)          21 of 21 caught
=========== ======= ========== ========== =================== ===============

"Last row after list" is the time from the CI list's own pass to the last
row's verdict. Each run passed, with the CI list 60 of 60.

The first change took the rows' tail from 629 s to 91 s. The nine row builds
beside the CI list's own build then stretched that build from 230 s to
466 s, and at ``nice`` 10 to 495 s, so the second change did not help. The
third moved the row builds beside the list's cases, whose run grew from 645
to 820 s instead. In each run the CI list's own build and cases, about 1,110
to 1,180 s beside the unit tests, synthesis and the other CI stages, are the
longest chain, and no change to the planted rows shortens them.

The catching case was the recorded one for seven of the nine rows in the
first run and for eight in the other two.
P11 was caught by ``diag_credit_pll_loss``, ``diag_loss_causes`` and
``diag_slow_clock`` in the three runs, and P03 once by
``diag_credit_pll_loss``: a shorter case that runs beside the recorded one
failed first.

The three changes left the CI at 1,203 to 1,276 s, against the 20 minutes
(1,200 s) aimed at, and the README keeps it as an open item with that
figure. The commit that lands keeps all three.
