Synchronizer MTBF from the timer's own delays
=============================================

``make mtbf`` failed on seed 1 of the release RTL ``d8d5bab``
(``runs/25-release``). It gave the TLP FIFO's registered ready of port B
(``ready_held`` in ``core_clk``) a resolution time of -0.54 ns, while
nextpnr's timer put every ``core_clk`` path of the same run at 18.11 ns or
less. No RTL and no routed result changed for this record. The routed
designs of seeds 1 to 4 of ``runs/25-release`` were checked again with the
scripts of this branch.

Cause
-----

The old route script added the routed delays along a path and charged every
LUT on it the largest logic step of the report, 0.355 ns. That step is a
carry input's arc to the carry output (``A0`` to ``FCO``). A LUT's arc to its
output is 0.180 ns in nextpnr's speed grade 8 data, so the script overstated
the 16-LUT path of that flop by 16 × 0.175 = 2.80 ns. It also charged the
setup of a reset input (0.287 ns) at every endpoint, where a data or enable
input has none in the database.

Fix
---

``scripts/sync_slack.py`` now times every path out of a first flop as the
timer does. It takes the routed delay of each connection from nextpnr, and
the cell arcs, clock-to-output and setup times from the Trellis database of
speed grade 8, split into single LUTs and carry halves as nextpnr's chip
database splits them. It follows every path to every clocked input of the
flop's own clock, without a depth limit. ``scripts/mtbf.py`` then fails
unless the model gives the timer's own figures, within 1 ps, for every step
of every path of the report and for the slowest path of every clock, and
unless no synchronizer path is longer than its clock's reported path. On all
four seeds every step agrees exactly, and so does every clock whose reported
path starts at a flop::

  mtbf: 274 steps of 36 reported paths recomputed
  mtbf: core_clk: timer 18.106 ns from core.port_b.tx_mux.tx_valid_TRELLIS_FF_Q, model 18.106 ns from the same flop, model's slowest flop path 18.106 ns
  mtbf: no reported slowest path of a clock starts at a counted first flop
  mtbf: One flop sampling another domain's reset change: 9 flops, worst core.port_b.tx_mux.tx_valid_LUT4_B_Z_TRELLIS_FF_Q in core_clk, t_r 2.26 ns (16 cells to core.port_b.commands.slot_state[23]_TRELLIS_FF_Q.LSR), ...
  mtbf: PASS

========= ================= ====================== ================================
Seed      Steps compared    Clocks compared        Slowest ``core_clk`` path (ns)
========= ================= ====================== ================================
1         274 of 36 paths   8, 7 equal             18.106
2         268 of 36 paths   8, all equal           17.356
3         270 of 36 paths   8, all equal           17.966
4         276 of 36 paths   8, all equal           16.815
========= ================= ====================== ================================

The ``usb_clk`` path of seed 1 starts at an I/O register, so its clock is
only checked to be no shorter than the model's slowest flop path (7.681 ns
against 7.886 ns). On no release seed does the timer's slowest path of a
clock start at a synchronizer, so the match on such a flop is shown only on
the planted design below.

The class of flops that sample another domain's reset change, before and
after, with the worst flop of the class (tau 50 ps and T0 1 ns assumed, as
before):

==== =============================== ============================================ ========================
Seed Before: t_r, class MTBF         After: worst flop, t_r, class MTBF           After: port B ready
==== =============================== ============================================ ========================
1    -0.54 ns, 1.4e-17 years, fails  port B ready, 2.26 ns, 2.9e+07 years          2.26 ns
2    1.64 ns, 1.1e+02 years          port A ready, 4.16 ns, 8.0e+23 years          4.27 ns
3    1.25 ns, 4.8e-02 years, fails   port A ready, 4.11 ns, 1.9e+23 years          4.13 ns
4    2.32 ns, 8.5e+07 years          record FIFO output, 4.98 ns, 5.1e+30 years    5.12 ns
==== =============================== ============================================ ========================

Before the fix the worst flop was the port B ready on every seed, and the
check also failed on seed 3. ``make mtbf-seeds`` now passes on all four
seeds. The two-flop classes gain 0.287 ns each, the setup that the old
script charged, and their tau limits are between 127 and 179 ps on every
seed. The table of the clocking plan is rewritten from seed 1.

Planted faults
--------------

``make mtbf`` now routes a small design out of context
(``tests/mtbf/mtbf_plant.sv``) in which a ``sync_level`` first stage drives
13 LUTs in series into a register at 125 MHz. The timer passes it at
145.77 MHz and starts its slowest path at the planted flop. The same design
is then timed with every route 10% short::

  mtbf-plant: the timer's slowest path of destination_clock starts at the first flop level_sync.first_TRELLIS_FF_Q: timer 6.860 ns, model 6.860 ns
  mtbf-plant: Two-flop level: MTBF 2.0e-03 years below 100 (worst level_sync.first_TRELLIS_FF_Q, t_r 1.14 ns)
  mtbf-plant: long path behind a first stage: caught
  mtbf-plant: routing step to invert.A of the path posedge destination_clock to posedge destination_clock: model 0.337, timer 0.374 ns
  mtbf-plant: model with routes 10% short: caught (17 disagreements)
  mtbf-plant: 2 of 2 planted faults caught

``scripts/mtbf.py`` also fails on a report without its ``critical_paths``
or ``fmax`` section, on a report without the ``core_clk`` path, on a
missing model output, on a model error (an unknown cell type
on a path), on one route step changed by 10 ps, and on a synchronizer path
set above its clock's reported path. These were tried once by hand on
edited copies of the seed 1 files.

What failed or went unchecked
-----------------------------

``tau``, ``T0`` and the rates of resets and event levels are still assumed.
The model inherits the timer's limits: the global clock network has no
delay, no derating is applied, and the database gives a flop's data and
enable inputs no setup time. Only flops, LUTs, carries and I/O registers
occur on the reported paths, so the model's handling of block RAM, LUT RAM
and DQS buffer inputs was taken from nextpnr's source and was not compared
with a report. A falling-edge flop on a synchronizer path fails the check,
because no clock of the design uses one. Inputs of other clocks and
unclocked endpoints, such as pads, are not part of a resolution time. The
lock level of the back end has its second stage 2.9 ns of routing away on
seed 1, because no placement constraint keeps synchronizer stages together.
The frame FIFO's output register, which is not counted, leaves 1.50 ns on
seed 3.
