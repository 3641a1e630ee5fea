Cost of the link bring-up diagnostics
=====================================

The link bring-up diagnostics add lane results, failed steps, attempt
counts and a read responder to each receiver, link-loss and credit-loss
cause counters, the clock monitor, and the waiting diagnostic read of the
register bus. Their stated cost is a few hundred flip-flops per receiver and
well under 2,000 LUTs in all. This record gives what ``make synth`` and
``scripts/module_luts.py`` report for commit ``f23659a`` against release 1.1
(``5168fbe``, whose synthesis figures are in ``runs/33-release-1.1``). No
place and route was run on the change.

Whole design
------------

=============== ============ ============ =========
Cells           Release 1.1  ``f23659a``  Change
=============== ============ ============ =========
LUT4            35,892       37,805       +1,913
Flip-flops      24,013       25,733       +1,720
=============== ============ ============ =========

Units
-----

Each module was synthesized alone with the whole-design commands. The
release 1.1 column is the same script run on a copy of ``f22df33``, whose
RTL differs from ``5168fbe`` only in the issuer.

================= =========== ========== ========= ========
Module            LUT4 before LUT4 after FF before FF after
================= =========== ========== ========= ========
``host_link_rx``  1,310       1,991      1,635     2,177
``credit_rx``     442         567        420       684
``register_bus``  722         1,552      417       484
``usb_bridge``    353         355        511       514
``clock_monitor`` none        148        none      278
================= =========== ========== ========= ========

The module figures were taken one commit earlier, before the frequencies
were cut from 32 to 22 bits, which the whole-design figures include.

Result
------

The LUT growth of 1,913 is under the 2,000 of the plan, but not well under
it. The two host receivers take 681 LUT4 and 542 flip-flops each, and the
register bus 830 LUT4, most of it in the twelve new inputs of its read
multiplexer and the answer match. The flip-flop growth of a host receiver,
542, is above a few hundred: the published lane table takes 208 of them,
the two handshakes and the waiting answer about 130, and the working copy,
the counters and the latched causes the rest. No attempt was made to cut
either figure further.
