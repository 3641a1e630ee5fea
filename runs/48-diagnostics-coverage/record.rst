Link diagnostics that no test reached
=====================================

Review rows D1 to D5 named parts of the link bring-up diagnostics that no
test checked. A new directed case and three unit-test groups now reach most
of them, and planted bug P18 is caught. The RTL is that of ``f60312c`` in
every run below, and the testbench that of the commit named in each run.

What was added
--------------

``diag_training_failures`` fails training on port A and port B while the
credit lane is held dead, and reads every failure through
``TRAINING_STATUS`` and ``LANE_RESULT``. The bridge model gained a mask of
bits inverted in each word of the training block, which is how the check
step is made to fail at a status word or a training pattern. The unit tests
gained a USB reset during a diagnostic read (``unit-control-diag`` at the
register bus, ``unit-control`` through the USB bridge) and link-loss causes
that meet at one fall, with a deposit of 255 into every cause count
(``unit-host-link-rx``).

The table gives what ``TRAINING_STATUS`` and the faulty lane read in the
run of ``diag_training_failures`` on ``7e07eb3``.

=================================================== ======================================= ================================
Fault                                               Read back in ``7e07eb3``                Specification
=================================================== ======================================= ================================
port A lane 6 driven with noise                     ``0x0003_4001``, lane 6 ``0x9800_0000`` step 1, mask ``0x40``
port A lane 5 held at 1                             ``0x0005_2002``, lane 5 ``0x803F_7F00`` step 2, mask ``0x20``, flat lane
port A lane 2 two receive clocks late               ``0x0007_0403``                         step 3, mask ``0x04``
port B status lanes 0 to 2 at two valid states      ``0x0003_0704``                         step 4, mask ``0x07``
port B status lane 1 at no valid state, lane 6 at D ``0x0005_4204``                         step 4, mask ``0x42``
port B third training pattern with lane 4 at 0      ``0x0007_1004``                         step 4, mask ``0x10``
credit lane held at 0, clock running                ``0x0003_0102``, lane ``0x803F_7F00``   step 2, mask ``0x01``, flat lane
=================================================== ======================================= ================================

The credit clock was then stopped for 5 us, 15 us into a clock window.
``CREDIT_CLOCK_KHZ`` read 250,050 kHz 2 us later, for 5,000 edges in the
window before, and 218,800 kHz for the window of the loss, in which the
testbench counted 4,377 edges of ``credit_rx_clk``. The case took 71 s alone
(641 us simulated).

Planted bugs
------------

P18 was run with its missed note taken out of the table::

  scripts/plant_bugs.py run --only P18 --case-jobs 2
  [8/55] FAIL diag_training_failures seed 49: port B status word with lane 1 at another valid state:
         port B TRAINING_STATUS 0x0003ff04, expected step 4 with mask 0x07 (15.2 s)
  P18: caught by 'test-ci' (388 s)

With the planted compare, three valid states that differ mark no lane, and
the empty mask is widened to all eight. The note was removed from the table.

P20 was planted by hand in a scratch copy (the reset value of the window
timer set to 0), and only ``diag_training_failures`` was run on it, because
``runs/39-diagnostics-planted-bugs`` already showed that the rest of the CI
list misses it. The case passed. The window of the loss read 218,850 kHz
against 218,800 kHz unplanted, both within two counts of the 4,377 edges that
the testbench counted, and the read just after the loss 250,000 kHz against
250,050 kHz. A reading one core clock late stays within the specification's
one count, so P20 stays listed as missed.

Checks of the checks
--------------------

Each new check was run once on a scratch copy with a fault in the RTL.

===================================================== ========================== ====================================================================================================
Fault                                                 Check                      Result
===================================================== ========================== ====================================================================================================
credit lane result with the transition bit always set ``diag_training_failures`` ``credit lane 0 LANE_RESULT 0x883f7f00, expected valid, no transition``
host lane result with the no-window bit never set     ``diag_training_failures`` ``LANE_RESULT 0x88000000, expected 0x98000000``
``CREDIT_CLOCK_KHZ`` cleared while PLL_LL is unlocked ``diag_training_failures`` ``CREDIT_CLOCK_KHZ reads 0 just after the PLL loss``
the register bus ignores the cancel                   ``unit-control-diag``      4 of 33 failed, among them ``a read cut by a USB reset after its launch gives no response (1 seen)``
the USB bridge never raises the cancel                ``unit-control``           ``a read cut by a USB reset counts no timeout and its answer is discarded``
receive-domain reset ranked above a stopped clock     ``unit-host-link-rx``      ``causes stop reset at one fall, expected one count of clock stopped``
cause counts that saturate at 255                     ``unit-host-link-rx``      all six single causes leave their counts at 255
a status word after link up taken as a token error    ``unit-host-link-rx``      ``a status word of state 0x0 after the first token counts as a training word``
===================================================== ========================== ====================================================================================================

The last two ``unit-host-link-rx`` faults were run on ``ac2a091`` and the
others of that test on ``74f80e2``, where the priority fault and the
saturation were planted together.

CI list
-------

The whole CI list was run once on ``ac2a091``, with two cases at a time
because of the machine's core budget, not the three of CI::

  make test-ci TB_JOBS=2 TB_BUILD_JOBS=2
  built in 176 s
  [9/55] PASS diag_training_failures seed 49 (78.3 s)
  simulation wall time 1974 s
  55 passed, 0 failed

The whole run took 35 min 50 s. ``diag_training_failures`` adds 78.3 s of
case time to the list, about 26 s of wall time at three cases at a time.
The unit-test groups were not timed on their own. All of
``host_link_rx_tb`` took 2.2 s of simulation wall time on ``ac2a091``.

What was not run
----------------

``make planted`` was not run on the whole table, and no ``make ci`` or
clean-clone ``.ci/run`` was run. P20 was run against ``diag_training_failures``
alone. ``make unit`` was not run as a whole. Of it, ``unit-host-link`` was run
on ``74f80e2`` (every test and all 25 planted host link faults passed),
``unit-host-link-rx`` again on ``ac2a091`` (74 of 74), and
``unit-control-diag`` (33 of 33) and ``unit-control`` (63 of 63) on
``a67d09d``. The netlist smoke test was not run, and the new case cannot run
on the netlist, because it needs the RTL hierarchy.
