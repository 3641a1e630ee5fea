Release checks in make full
===========================

``make full`` gains five stages after release 1.1. ``margin-check`` applies
the specification's closure margin to the four place-and-route seeds, and
``reset-probe-faults``, ``netlist-planted``, ``unit-tagloop-planted`` and
``context-sgl-planted`` run the planted faults that had been run by hand
beside the release runs. ``module-luts`` now judges the walker unit against
its growth bar. The RTL is that of ``f22df33``, unchanged by this work. No
``make full`` was run with the new stages. Each new check was run on the
build folders kept from the ``make full`` runs of release 1.0
(``runs/32-release-1.0``) and release 1.1 (``runs/33-release-1.1``), on
written inputs, and alone on this tree.

Closure margin
--------------

The specification's section "Closure margin" asks every clock to reach at
least 5% above its target on all four seeds, each seed passing its own
place-and-route report. ``flow/margin_check.py`` reads each seed's
``report.json`` and fails on a clock below the margin, on a missing or
unreadable report, on a clock missing from a report, on a seed without its
``summary.txt`` and on fewer than four seeds. On the seeds of release 1.1 it
fails on ``tx_left_clk`` on every seed::

  domain            target   least            seed1            seed2            seed3            seed4
  core_clk            50.0   52.50     58.16 +16.3%     56.90 +13.8%      53.22 +6.4%      53.44 +6.9%
  credit_rx_clk      125.0  131.25    143.82 +15.1%    152.37 +21.9%     132.33 +5.9%     134.55 +7.6%
  tx_left_clk        125.0  131.25     129.25 +3.4%     125.36 +0.3%     129.42 +3.5%     129.17 +3.3%
  margin-check: FAIL tx_left_clk seed1: 129.25 MHz, +3.4% against 125 MHz, below 131.25 MHz
  margin-check: FAIL tx_left_clk seed2: 125.36 MHz, +0.3% against 125 MHz, below 131.25 MHz
  margin-check: FAIL tx_left_clk seed3: 129.42 MHz, +3.5% against 125 MHz, below 131.25 MHz
  margin-check: FAIL tx_left_clk seed4: 129.17 MHz, +3.3% against 125 MHz, below 131.25 MHz
  margin-check: FAIL, 4 misses

On the seeds of release 1.0 it fails twice::

  margin-check: FAIL credit_rx_clk seed3: 130.16 MHz, +4.1% against 125 MHz, below 131.25 MHz
  margin-check: FAIL tx_left_clk seed1: 130.68 MHz, +4.5% against 125 MHz, below 131.25 MHz
  margin-check: FAIL, 2 misses

No place and route of either release passes the margin, so the check was seen
to pass only on written reports. ``make margin-check-plant``, which ``make
ci`` runs, writes four seed folders for each case below and checks that the
verdict is the expected one. It takes under a second.

========================================= ======== =====================================================
Case                                      Verdict  First failure line
========================================= ======== =====================================================
Every clock 10% above its target          PASS
``core_clk`` exactly 52.5 MHz on seed 1   PASS
``tx_left_clk`` at 131.24 MHz on seed 2   FAIL     ``tx_left_clk seed2: 131.24 MHz, +5.0% against 125 MHz``
``tx_left_clk`` at 125.36 MHz on seed 2   FAIL     ``tx_left_clk seed2: 125.36 MHz, +0.3% against 125 MHz``
``usb_clk`` missing from seed 3's report  FAIL     ``usb_clk seed3: no clock net in the report``
Seed 4 without ``report.json``            FAIL     ``seed4: .../report.json cannot be read``
Seed 2 without ``summary.txt``            FAIL     ``seed2: .../summary.txt missing``
Three seeds only                          FAIL     ``3 seeds given, the rule needs 4``
========================================= ======== =====================================================

Growth bar
----------

``scripts/module_luts.py`` holds release 1.0's counts, ``command_context``
3,874 and ``prp_sgl_walker`` 1,583 LUT4, and fails the stage when the sum
reaches 110% of 5,457, that is 6,003 LUT4. ``make module-luts`` on this tree
took 37 s::

  module-luts: walker unit 5322 LUT4 (3874 + 1448), -2.5% against 5457, fails at 6003: PASS

``--counts`` judges an earlier summary without synthesis, and ``--baseline``
gives another baseline. On release 1.0's and 1.1's summaries the bar passes
at 5,457 and 5,322 LUT4. With a planted baseline of 4,800 it fails::

  module-luts: baseline 4800 LUT4 given, not release 1.0's 5457
  module-luts: walker unit 5322 LUT4 (3874 + 1448), +10.9% against 4800, fails at 5280: FAIL

``make module-luts-plant``, which ``make ci`` runs, judges release 1.0's
counts (pass), 6,002 LUT4 (pass), 6,003 LUT4 (fail) and a summary without
the walker (fail). The cause of the walker's drop at release 1.1 is given in
``runs/33-release-1.1``.

Planted-fault stages
--------------------

Each target was run with its own ``make`` on this tree, with ``build/`` a
link to an empty folder. Two chains ran side by side, the synthesis and
``netlist-planted`` in one and the three others one after another in the
other. The second ``netlist-planted`` run, which leaves out the smoke test,
ran beside the last two. The machine's load from this and other work stood
between 10 and 19, so no figure is that of an idle machine.

======================== ======== ============ ==================================================
Target                   Wall     Result       Note
======================== ======== ============ ==================================================
``synth``                215 s    pass         needed by ``netlist-planted``
``netlist-planted``      1,754 s  7 of 7       with ``netlist-smoke`` before it (build 583 s)
``netlist-planted``      1,122 s  7 of 7       ``NETLIST_PLANTED_AFTER=`` as in ``make full``
``context-sgl-planted``  823 s    33 of 33
``unit-tagloop-planted`` 2,234 s  22 of 22
``reset-probe-faults``   529 s    8 of 8
======================== ======== ============ ==================================================

In ``make full`` the netlist faults wait for the ``netlist-smoke`` stage and
reuse its build instead of running it again, because both would otherwise
write ``build/netlist``. The other three work in copies of the tree of their
own and need nothing of the other stages, so they start with the first
stages. Two of the netlist faults take most of that stage's time, because
each builds the testbench around its own netlist (509 and 565 s). From
these figures the netlist chain of ``make full`` (synthesis, smoke test and
netlist faults) needs about 33 minutes and the tag-loop faults about 37, on
a par with the 39 minutes of the whole release 1.1 run, so ``make full`` is
likely to take longer than before.

``scripts/full_summary.py`` takes each new stage's closing line as its
verdict: ``margin-check: PASS``, ``N caught, 0 missed`` for the netlist
faults, ``plant: N caught, 0 missed`` for the tag loop, ``N passed, 0 failed``
for the probe and SGL faults, and ``module-luts: walker unit ... PASS``. A
count of zero does not match. The script was run on a folder made of release
1.1's stage logs, the margin check's log on release 1.1's seeds and the logs
of the runs above. It gave ``margin-check FAIL (exit 1)`` with the four
failure lines, every other stage PASS and ``full: FAIL, margin-check``. With
the SGL log's closing line changed to ``0 passed, 0 failed`` and the probe
stage's status file removed, it gave ``FAIL (exit 0 but no verdict line)``
and ``NOT RUN`` for them.

Each script was run once on a copy of the tree in which one fault's anchor
had been rewritten, and each failed:

======================= ===================================================== ==================================================
Script                  Anchor rewritten in the copy                          Output
======================= ===================================================== ==================================================
``reset_probe_faults``  ``transmit_state = TX_TRAFFIC;`` with two spaces      ``the edit did not apply, FAIL``, ``0 passed,
                                                                              1 failed``, exit 1
``netlist_plant``       cell ``trace.pins.data[3].pad`` renamed in the JSON   ``not planted, no cell trace.pins.data[3].pad``,
                                                                              ``0 caught, 1 missed``, exit 1
``tagloop/plant.sh``    ``2'b00`` written ``2'h0`` in ``expected_end``        ``text to replace found 0 times, not once, FAIL``,
                                                                              ``plant: 0 caught, 1 missed``, exit 1
``sgl_planted_faults``  ``unit_space`` written with a cast                    ``text to replace found 0 times, not once, FAIL``,
                                                                              ``0 passed, 1 failed``, exit 1
======================= ===================================================== ==================================================

The two shell scripts passed with ``0 passed, 0 failed`` when given the name
of a fault that they do not have. Each now fails a run that planted nothing.

Planted bug P09
---------------

P09 is proved equivalent (``runs/30-planted-equivalence``) and stays in the
table. P12, on the same file and checked by the same ``unit-backend``, was
drawn in its place in ``6c68fc5``, when P09 was first argued equivalent, so
no further row was drawn. The table's note for P09 now names P12.

What was not run
----------------

After the changes, ``make planted`` caught the 15 rows that it runs, P12
among them, in 219 s, and reported P01 as a listed miss and P09 as
equivalent. ``make doc-check``, ``make margin-check-plant`` and ``make
module-luts-plant`` passed. The rest of ``make ci`` and a clean-clone
``.ci/run`` were not run.

No ``make full`` was run with the new stages, so their order and load in it
were not measured. ``make model`` and the planted faults of the other unit
benches are still not stages of it. The margin check has not passed on the
place and route of any release.
