Duplicate completion check out of context
=========================================

``completion_reorder`` now records, for each tag, the 64-byte host blocks
that its good completions have brought, and fails a completion that carries a
byte of a recorded block. The check was timed alone with ``make ooc`` (nextpnr,
seed 1, LFE5U-85F, CABGA554, speed grade 8) at 67 MHz, a third above
``core_clk``, on the tree before the change (commit ``8661193``) and on two
versions of the record. Because a module timed alone leaves the paths from
its input ports untimed, and the new logic starts at ``cpl_data``, the whole
``port_engine`` was also timed before and after::

  make ooc MODULE=completion_reorder CLOCK=clock MHZ=67
  make ooc MODULE=port_engine CLOCK=clock MHZ=67

Cause and fix
-------------

The first version kept the record in 32 registers of nine bits, cleared
through a new grant port from the issuer. It met 67 MHz with room, but it
added 1,088 LUTs to each port, because every one of the 288 flops needed its
own set and clear logic and the read by the arriving tag index became nine
32-to-1 multiplexers built from LUT4s.

The record is now a LUT RAM of 32 rows through ``ram_distributed``, each row
holding the generation that wrote it and the nine block bits. A row counts
only when its generation matches the completion's, so no grant port is
needed, and the reorder's table scan clears the row of every free tag. The
header clock writes the row, the scan writes only in clocks without a header,
so the single write port is never contended. The block mask, the row read
and the overlap flags are computed from the arriving header beat and
registered with it, so the header clock adds only one registered input to
its malformed check.

Result
------

======================================= ====== ====== ============ ========== ===========
Run                                     Target Fmax   LUT (COMB)   Flip-flops LUT RAM (W)
======================================= ====== ====== ============ ========== ===========
``completion_reorder``, before          67     97.79  2310         1262       19
``completion_reorder``, register record 67     100.04 3398         1561       19
``completion_reorder``, LUT RAM record  67     102.54 2621         1282       25
``port_engine``, before                 67     64.91  14424        5578       224
``port_engine``, LUT RAM record         67     64.16  14856        5598       230
======================================= ====== ====== ============ ========== ===========

::

  ooc: completion_reorder: clock: 102.54 MHz against 67.00 MHz, PASS
  ooc: port_engine: clock: 64.16 MHz against 67.00 MHz, FAIL

The worst ``port_engine`` path before the change runs from the issuer's
``extent_held`` to the command context's abort pick, and after it from the
issuer's timeout scan index to its registered lookup state. Neither touches
the reorder, so the 0.75 MHz between the runs is placement. Every path of
the new check therefore meets 64.16 MHz out of context.

What failed or was not run
--------------------------

``port_engine`` misses 67 MHz out of context before and after the change, on
paths in the issuer and the command context. The whole design was not placed
and routed with the change, so its effect on the routed ``core_clk`` paths
that end in ``port_*.reorder`` is not measured. Only seed 1 was run.
