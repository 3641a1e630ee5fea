Core clock, the reorder's slot path
===================================

Release 1.3 seed 2 reached 52.55 MHz on one path family of port A's
reorder: the byte count of a finishing completion into ``slot_state``,
which read the slot state and the command flags in one clock while the
placer had put the two groups 85 columns apart
(``runs/60-core-clock-seed-2-cause``). ``scripts/routed_paths.py`` on that
run finds five flops of ``core_clk`` whose slowest path is above 18.18 ns
(55 MHz), all of this family, from the finish stage and from
``slot_command[0..3]`` (18.22 to 19.03 ns).

Change
------

``finish_counts`` no longer reads ``slot_command[finish_slot]`` and
``command_failed[finish_command]``. A flop ``finish_owner`` is loaded with
the finish event instead, from the same terms for ``current_slot`` and
``current_command`` in the load clock, corrected for what that clock still
changes: an allocation into the slot, the clear of the command's failure
flag by its first unit, and a header that fails the command. An abort or a
length error in the load clock already clears ``finish_place``. The slot
update now takes one flop from the command side, not a compare across the
die.

``finish_owner_check`` asserts in simulation that the flop equals the direct
form whenever the finish event places, and ``make reorder-proof`` proves the
assertion by induction (two steps, 13 s) on the reorder with its write buffer
cut to a free value. Each of three planted copies, one without each
load-clock term, gave a counterexample::

  reorder-proof: design: proved
  reorder-proof: planted no_allocation: caught
  reorder-proof: planted no_clear: caught
  reorder-proof: planted no_header_failure: caught
  reorder-proof: 3 of 3 planted faults caught

``unit-tagloop`` now builds with ``--assert``. With the header-failure term
removed it stopped in its faults group on the assertion, but it never
reached the allocation or clear terms, which only the proof catches. ``make
lint`` (56 warnings as before), ``unit-tagloop`` (7 groups), ``unit-context``
(8 groups) and eight top-level cases passed: ``smoke_a``, ``smoke_both`` and
six drawn from the CI list with Python's ``random.sample`` and seed 61
(``backend_credit_lost``, ``error_bad_pointer``, ``backend_four_replays``,
``error_duplicate_completion``, ``diag_counter_wrap``,
``reset_port_a_rx``).

Synthesis gives 38,431 LUT4 and 26,240 flip-flops against 38,458 and 26,242
at ``9279721``. ``make ooc MODULE=port_engine CLOCK=clock MHZ=67`` gives
71.60, 73.40 and 73.66 MHz on seeds 1 to 3 (release 1.3: 71.83, 70.95 and
74.62), with 15,347 COMB cells and 5,970 flops.

Whole design
------------

``make synth`` and ``make pnr-seeds`` on ``e5ee193``, four seeds side by
side beside another round and other work (load average about 33 on 15
cores), took 50 to 54 minutes. Every seed passed its report with hold
clean. Figures in MHz, release 1.3 in brackets:

=============== ======= ====== ================ ================ ================ ================
Clock           Target  Bar    Seed 1           Seed 2           Seed 3           Seed 4
=============== ======= ====== ================ ================ ================ ================
core_clk        50      55     59.92 (58.62)    59.92 (52.55)    54.48 (63.47)    61.58 (61.20)
sdram_clk       100     105    141.22 (138.70)  137.95 (140.08)  139.53 (124.52)  128.55 (143.91)
usb_clk         60      63     117.38 (121.60)  114.92 (121.45)  119.36 (124.42)  119.01 (114.06)
port_a_rx_clk   125     131.25 145.75 (153.66)  137.48 (155.21)  143.68 (138.24)  149.05 (157.80)
port_b_rx_clk   125     131.25 147.36 (141.06)  147.30 (155.69)  147.12 (142.61)  158.05 (134.84)
credit_rx_clk   125     131.25 156.54 (160.08)  156.86 (154.70)  162.81 (157.33)  153.12 (161.92)
tx_left_clk     125     131.25 162.13 (160.08)  156.64 (158.28)  136.39 (158.50)  162.58 (153.96)
tx_right_clk    125     131.25 162.63 (166.42)  158.03 (164.10)  155.18 (160.31)  159.95 (161.16)
=============== ======= ====== ================ ================ ================ ================

Seed 1 uses 54,529 LUT4 (65.2%), 26,101 flip-flops, 1,247 LUT RAM cells and
53 DP16KD. ``make margin-check`` fails on one seed::

  margin-check: FAIL core_clk seed3: 54.48 MHz, +9.0% against 50 MHz, below 55.00 MHz

The slot path family is gone from the slowest paths of every seed. The
deciding ``core_clk`` path of each seed, from its report:

==== ====== ============================================================ ===== ===== ===============
Seed ns     Path                                                         Logic Route Tiles
==== ====== ============================================================ ===== ===== ===============
1    16.689 ``registers`` trace enable into a trace store's write enable 3.89  12.40 X30-82, Y8-60
2    16.689 ``core.drain`` skid head into its send port choice           2.34  13.95 X35-93, Y45-91
3    18.355 core reset into port A's issuer ``lookup_fault_read``        2.18  15.78 X29-105, Y11-83
4    16.238 ``core.drain`` send port choice into itself                  2.70  13.14 X18-69, Y43-67
==== ====== ============================================================ ===== ===== ===============

Seed 3 fails on one path, and ``scripts/routed_paths.py`` finds no other
flop of that seed above 18.18 ns (the next, port A's issuer
``lookup_remaining``, is 17.66 ns). The path runs from the core reset's flop
at X88/Y11 to port A's reorder (``scan_next``, X29/Y51), which forms the tag
table's lookup index, to the index select in port A's issuer at X105/Y83,
and back to the issuer's lookup table and range check at X48/Y60: three
routes across the die of 4.61, 4.70 and 3.69 ns. It is the split of
``runs/60-core-clock-seed-2-cause`` again on another seed.
``flow/floorplan_report.py --spread`` puts port A's issuer at a median of
X105/Y78 (38% in the left half) and port B's issuer at X29/Y72, each across
the die from the rest of its engine. ``placement-seed3.png`` shows it, port
A magenta and port B teal.

Not checked
-----------

The round ran no routed checks, MTBF or bitstream. The RTL change was not
run through the full list or ``make coverage``. The proof covers the flag
against its direct form, not the rest of the slot update.
