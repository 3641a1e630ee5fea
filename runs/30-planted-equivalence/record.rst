Planted bugs P01 and P09 on their module alone, and per-module cell counts
==========================================================================

The README had argued that two planted bugs were equivalent, without proving
it. These were P01 in ``command_context`` and P09 in ``drain_arbiter``. Each
mutant was made with the edit of ``scripts/plant_bugs.py`` and then compared
with the original module by ``make planted-equiv`` (``scripts/equiv_planted.py``).
Both versions are read with ``read_slang`` from the full RTL source list, and
then flattened and memory-mapped. Module parameters keep their defaults. Two
searches then run side by side, and the first one to decide stops the other.

* ``equiv_make``, ``equiv_struct``, ``equiv_simple`` and ``equiv_induct -seq 4``,
  then ``equiv_status -assert``. Registers are matched by name, so a full
  proof covers every reachable state, provided that both versions start with
  equal register contents. The time limit is 1800 s.
* A ``miter -equiv`` of the two versions, checked by SymbiYosys BMC
  (smtbmc with yices) to depth 24 from reset. Reset is asserted in the first
  clock, and every register starts at 0 in both copies. The time limit is
  1800 s. A failure prints the inputs and the differing outputs clock by clock.

The check passes only when ``equiv_status -assert`` reports every ``$equiv``
cell proven. A difference, a time-out or a missing result fails it. The RTL
is that of ``2650a4a``, and the scripts are those of ``cb789fa``.

Results
-------

=== ================== ======================================================= ==============
Row Module             Outcome                                                 Verdict
=== ================== ======================================================= ==============
P01 command_context    BMC: outputs differ in clock 7 after reset (56 s)       not equivalent
P09 drain_arbiter      equiv_induct: 7612 ``$equiv`` cells proven, 0 unproven  equivalent,
                       (432 s)                                                 proved
=== ================== ======================================================= ==============

::

  P09: equiv_induct -seq 4: 7612 $equiv cells proven, 0 unproven (432 s)
  P09: sby bmc depth 24: stopped after 427 s, because equiv_induct decided
  P09: equivalent, proved

P09 writes stage 2 into index 3 of arrays declared with three entries, and
``read_slang`` drops those writes. The proof therefore holds for the design
as Yosys elaborates it, which is also the front end of the synthesized
netlist. The simulators were not checked. P09 stays in the table as an
equivalent row.

P01 is not equivalent at the module's ports::

  P01: sby bmc depth 24: FAIL, outputs differ (56 s)
    input  cmd_valid                1 1 1 1 1 1 0 0
    input  issuer_error_valid       0 0 0 0 1 0 0 0
    input  reset                    1 0 0 0 0 0 0 0
    input  walk_ready               0 0 0 1 0 1 0 0
    output withdraw_valid           differs from step 7: original 0, mutant 1
      original 0 0 0 0 0 0 0 0
      mutant   0 0 0 0 0 0 0 1

In that trace a command is taken into slot 0 in clock 1 and walked in clock 3.
The issuer reports an error for slot 0 in clock 4 (``issuer_error_command``
is 0), and ``command_busy`` stays 0 throughout. Slot 0 is aborted in clock 5.
In clock 6 the slot reaches the drain state while its own
``command_abort_valid`` pulse is out. The mutant counts the slot as drained
in that clock and raises ``withdraw_valid`` in clock 7. Reading the
internal signals of the trace shows that the original counts the slot as
drained in clock 7, one clock later. The inverted compare also holds back
every other drained slot in any clock that carries another slot's abort
pulse. This is the one-clock shift that the README's argument describes.

Whether the shift can be seen at the top level was not proved. In the
engine, ``command_busy`` comes from the issuer and the walker only, and the
reorder unit acts on the pulse in the same clock. No test in the lists
checks when a withdrawal starts. The ``unit-context`` testbench
(``context_tb``) keeps a slot busy until the clock after its abort pulse, so
it cannot see the early withdrawal. Two checks in that testbench could catch
P01. The first is a case in which the aborted slot's busy bit is already low
at the pulse, where the withdrawal must not start before the second clock
after the pulse. The second requires that a drained, idle slot be withdrawn
in the next clock even when another slot's pulse is out. Neither check was
written. The table and its equivalence note for P01 were left unchanged.

Planted failure of the check
----------------------------

The check was run on two rows that are known not to be equivalent.
P05 (``command_context``, ``link_up_seen`` loaded with 0, caught by
``test-ci``) fails with a trace::

  P05: sby bmc depth 24: FAIL, outputs differ (19 s)
    output status_valid             differs from step 5: original 1, mutant 0
  P05: equiv_induct: stopped after 31 s, because the bounded search decided
  P05: not equivalent, FAIL
  0 passed, 1 failed (P05)

P12 (``drain_arbiter``, caught by ``unit-backend``) changes ``replay_busy``,
which every use gates with ``running``. Reading the RTL shows that it cannot
differ before the restart handshake's 512-clock settle ends. Both searches ran out of time, with
limits of 1200 s each, and the check failed::

  P12: equiv_induct: no result within 1200 s
  P12: sby bmc depth 24: no result within 1200 s
  P12: undecided, argued, not proved, FAIL

That P12 run used the script as it stood before ``cb789fa``, which now calls
the verdict "undecided" and gives the last step that the BMC cleared. On
``drain_arbiter`` the BMC had cleared steps 0 to 11 after 6 minutes and then
stayed on step 12.

Per-module cell counts
----------------------

``make module-luts`` (``scripts/module_luts.py``) synthesizes each module
alone. It takes the Yosys commands of ``flow/synth.sh`` from that file and
puts the module in place of ``fetch_engine_top``, so ``synth_ecp5 -nowidelut``
and every other setting stay those of the whole design. The modules keep
their default parameters, which are those of port A's instances
(``command_context`` with ``PORT`` 0 and ``prp_sgl_walker`` with
``LIST_ENTRIES`` 512). Port B's ``command_context`` differs only in the port
constant of its status payload, and it was not synthesized. The script fails
when synthesis fails, when the stat report has no LUT4 or flip-flop count, or
when its listed cells do not add up to its total. It was seen to fail on a
module that does not exist and on ``sync_level``, which has no LUT4.

Cell counts of Yosys ``stat``, with the RTL of ``2650a4a`` and the script of ``cb789fa``:

==================== ===== ===== =============== ====== ========== =====
Module               LUT4  CCU2C TRELLIS_DPR16X4 DP16KD TRELLIS_FF Cells
==================== ===== ===== =============== ====== ========== =====
command_context      3,874 173   112             0      1,166      5,325
prp_sgl_walker       1,394 251   0               4      1,234      2,883
read_issuer          4,127 356   62              0      1,751      6,296
completion_reorder   2,017 164   25              16     1,289      3,511
==================== ===== ===== =============== ====== ========== =====

These are synthesis counts before packing. nextpnr's LUT4 figure for the
whole design also counts carry and RAM halves, so it cannot be compared with
them. A module synthesized alone keeps logic that constant inputs would
remove in the design.

What failed or went unchecked
-----------------------------

``make planted-equiv`` fails, because P01 is not equivalent at its module's
ports. The P01 result was not followed up at the top level or at the
``port_engine`` level. A miter of ``port_engine`` would have to memory-map
the walker's and reorder unit's block RAMs, and it was not tried. The P09
proof assumes equal starting register contents, and its bounded search from
reset was stopped once the proof closed. The BMC does not reach the
``drain_arbiter`` states that follow the 512-clock settle.
