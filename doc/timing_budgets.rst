External interface timing budgets
=================================

Every external interface of the engine has a timing budget here. The three
LVDS links are source synchronous at 500 Mb/s a lane and are budgeted in
picoseconds against one unit interval (UI). The SDRAM and the USB FIFO bridge
are single-data-rate buses at 3.3 V and are budgeted in nanoseconds against
their clock period. Each figure names its source, and figures that belong to
a board, a cable or a part that the engine does not control are marked
assumed. A bring-up must confirm every assumed figure.

The tables are written by ``scripts/budget.py``, which holds every figure
and computes every sum. Run ``scripts/budget.py --write doc/timing_budgets.rst``
after you change a figure, and ``scripts/budget.py --check
doc/timing_budgets.rst`` to confirm that the tables match the script. The
figures marked RT are the routed delays of the whole design, and ``make
budget-routed`` fails when a new place and route no longer matches them (see
Routed figures below).

Sources
-------

====== ===================================================================================
Mark   Source
====== ===================================================================================
DS     ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, generic
       DDRX2 figures at 400 MHz as quoted in the ECP5 and ECP5-5G High-Speed I/O Interface
       technical note, section on timing analysis of high-speed interfaces
TM     Speed grade 8 cell delays of the device timing database that nextpnr uses (Project
       Trellis), cells PIO, IOLOGIC and SLICE
RT     Routed whole design, nextpnr-ecp5 0.11.1, RTL of commit e47a34c, worst over the
       SDRAM and USB pins and seeds 1 to 4
PR     Routed probe, nextpnr-ecp5 0.11.1, seed 1
SD     IS42S32160B 16M x 32 512Mb Synchronous DRAM data sheet, Key Timing Parameters,
       grade -7
FT     FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC data sheet,
       version 2.1, Table 4.1, FT245 Synchronous FIFO Interface Signal Timings
D      Design figure of this engine (the DELAYF step that the receivers and the
       testbench assume)
A      Assumed, set by a board, cable or part outside the engine
E      Estimate, no published figure was found
====== ===================================================================================

The open timing model gives the global clock network no delay, so no figure
in this document covers the insertion delay from a DCCA to the registers that
it clocks. Where that delay matters, the budget is given as a function of it
and states the range of insertion delay over which it closes. It does not
matter on the LVDS links, because each lane is trained against its own edge
clock.

Host link receive
-----------------

Each inbound lane is sampled by an IDDRX2F on the 250 MHz edge clock that
the bridge forwards edge aligned with its data. Every lane passes through its
own DELAYF, and the eye search of the specification moves the sampling point
to the centre of the lane's eye. The static skew between lanes therefore
uses no part of the eye. Only the dynamic items below close it.

.. budget table host_receive

=================================================================== ======= =============
Item                                                                Value   Source
=================================================================== ======= =============
Unit interval, 500 Mb/s                                             2000 ps specification
Bridge data jitter against its forwarded clock                      150 ps  A
Forwarded clock duty-cycle distortion                               100 ps  A
Cable and board intersymbol interference and crosstalk              200 ps  A
IDDRX2F sampling window, tSU_GDDRX2 + tHO_GDDRX2 (0.320 + 0.320 ns) 640 ps  DS
Delay step quantization, one 25 ps tap                              25 ps   D
Drift of data delay against clock path after training               100 ps  E
Eye left at the sampling point                                      785 ps  sum
Margin either side of the trained centre                            392 ps  sum
=================================================================== ======= =============

.. end budget table

The sampling window is the data sheet's figure for a centred generic DDRX2
input at 800 Mb/s, which is the nearest published case. The device timing
model gives the IDDRX2F alone a window of 382 ps (284 ps setup, 98 ps
hold), so the data sheet figure leaves room for the edge clock tree. Note
that the eye search runs only while a link trains. Drift after training is
not tracked, and its 100 ps is an estimate.

The delay range must let the search find a whole passing window wherever
the lane's bit edges fall. Starting just inside one window, the search has to
cross the rest of it, a failing region and the next window, which is one UI
plus one passing window.

.. budget table host_receive_range

==================================================================== ============= =============
Item                                                                 Value         Source
==================================================================== ============= =============
DELAYF range, 127 steps of 25 ps                                     3175 ps       D
Passing window seen by the eye search                                910 ps        sum
Range for a window with a failing tap on both sides                  2910 ps       sum
Range margin                                                         265 ps        sum
Worst centre of a window cut by the last tap                         588 ps        sum
Bridge lane-to-lane skew (static, per-lane delay and lane alignment) below 2000 ps A
Skew accepted by nibble and lane alignment                           8000 ps       specification
==================================================================== ============= =============

.. end budget table

If the eye is wider than the range allows, the search takes the window that
ends at the last tap. That window starts within one UI of tap 0, so its centre
still lies at least 588 ps inside the eye. The DELAYF step size was not found
in the data sheet. If the real step is below 23 ps, the range margin above is
lost and only the cut-window rule remains.

Host link and back-end transmit
-------------------------------

Every transmitted lane and its forwarded clock leave through ODDRX2F cells
on the same edge clock, and the clock lane sends the pattern ``0101``, so the
clock is edge aligned with the data. Port A's clock and lanes all sit in
bank 7, port B's in bank 2 and the back end's twelve outputs in bank 6, so
each interface stays within one bank. PLL jitter is common to a lane and its
clock and does not close the eye at a source-synchronous receiver.

.. budget table transmit

============================================================ ============= =============
Item                                                         Value         Source
============================================================ ============= =============
Unit interval, 500 Mb/s                                      2000 ps       specification
Data transition before the forwarded clock edge, tDIB_GDDRX2 160 ps        DS
Data transition after the forwarded clock edge, tDIA_GDDRX2  160 ps        DS
ODDRX2F edge clock to output, spread over process            973 to 977 ps TM
Data-valid window at the engine's pins                       1680 ps       sum
Pair-to-pair trace mismatch, engine pin to receiver pin      100 ps        A
Data-valid window at the receiver's pins                     1580 ps       sum
============================================================ ============= =============

.. end budget table

The receiving board must do the following:

* terminate every pair with 100 ohm at its receiver, because the engine's
  outputs have no termination,
* treat the interface as edge aligned and move its sampling point by about
  half a UI, either with a fixed clock delay or by training each lane on the
  training blocks that the engine sends,
* for the back end, deskew the eleven lanes itself, with the lane marker of
  the training block, because the engine adds no per-lane delay on its
  outputs,
* fit its own sampling window, jitter and drift into the 1580 ps left.

Credit receive
--------------

The credit clock enters PLL_LL on its dedicated input pair, and the credit
lane is sampled by an IDDRX2F on the PLL's 250 MHz output. The PLL sets an
arbitrary but fixed phase between lane and clock, which the lane's eye search
absorbs. Its output jitter, however, is not common to the data and closes the
eye. No data sheet figure for that jitter was found, so 200 ps is an
estimate. A lost credit message costs no credit, because the count is
cumulative, so this link tolerates a higher error rate than the host links.

.. budget table credit_receive

=================================================== ======= =============
Item                                                Value   Source
=================================================== ======= =============
Unit interval, 500 Mb/s                             2000 ps specification
Flash-board data jitter against its forwarded clock 150 ps  A
Forwarded clock duty-cycle distortion               100 ps  A
Cable and board intersymbol interference            200 ps  A
PLL_LL output jitter, not common to the data        200 ps  E
IDDRX2F sampling window, tSU_GDDRX2 + tHO_GDDRX2    640 ps  DS
Delay step quantization                             25 ps   D
Drift of PLL phase and data delay after training    150 ps  E
Eye left at the sampling point                      535 ps  sum
Margin either side of the trained centre            268 ps  sum
=================================================== ======= =============

.. end budget table

SDRAM
-----

Every address, command, mask and data register sits in its I/O cell and is
clocked by ``sdram_clk`` (PLL_UL CLKOS through a DCCA). The RTL forwards the
SDRAM clock from an ODDRX1F in the ``sdram_clock`` I/O cell, clocked by
``sdram_clk`` with D0 low and D1 high, so it lags by 180 degrees (the ODDRX1F
rows below). Each data pin also has its output-enable register in its I/O
cell. The PLL output rows are kept for the earlier CLKOS3 forwarding, which
the RTL no longer uses. The budget uses CAS latency 3. At CAS latency 2 the
access time grows by 1.1 ns and every read setup slack below shrinks by the
same amount.

.. budget table sdram_figures

============================================================ ================== =============
Item                                                         Value              Source
============================================================ ================== =============
Clock period                                                 10.00 ns           specification
tAC, access time from clock, CAS latency 3                   5.40 ns            SD
tAC, access time from clock, CAS latency 2 at 100 MHz        6.50 ns            SD
tOH, output data hold                                        2.50 ns            A
tIS, address, command and data setup                         1.50 ns            A
tIH, address, command and data hold                          0.80 ns            A
PLL CLKOS to the sdram_clk DCCA                              0.15 ns            RT
PLL CLKOS to the sdram_clock pad, routing only               0.25 ns            RT
PLL CLKOS3 to the sdram_clock pad, general routing, not used 3.31 ns            PR
Global clock insertion, DCCA to I/O register                 0 to 3 ns          E
Output register, clock to IOLDO                              1.02 ns            TM
ODDRX1F, clock to IOLDO                                      0.74 ns            TM
Output and output-enable register to pad                     0.10 ns, 0.05 ns   RT
Pad to input register                                        0.05 ns            RT
LVCMOS33 output buffer                                       1.82 ns to 2.19 ns TM
LVCMOS33 input buffer                                        0.92 ns to 0.97 ns TM
Input register setup and hold                                0.32 ns, 0.26 ns   TM
Board trace, clock and each signal                           0.50 ns            A
Board trace mismatch, clock to any signal                    0.10 ns            A
============================================================ ================== =============

.. end budget table

The retrieved text of the SDRAM data sheet gives only its key timing
parameters. tOH, tIS and tIH are the values that every 3.3 V SDR SDRAM of
this speed class lists, and they are marked assumed until the chosen part's
own AC table is checked.

The write path is met when the SDRAM clock rises between tIS after the
command changes at the SDRAM and tIH before it changes again. The read path
takes the SDRAM's data on the ``sdram_clk`` edge that gives the larger of the
two slacks. The read edge column counts from the ``sdram_clk`` edge whose
shifted copy clocks the data out of the SDRAM. With CAS latency 3 the SDRAM
drives word 0 after the shifted edge two clocks after the one that samples the
READ, so read edge 2 is the fourth ``sdram_clk`` edge after the one that
launched the READ command, which is where the controller takes it
(``READ_CAPTURE_EDGE``).

.. budget table sdram_slack

======================= ========= =========== ========== ========= ========== =========
SDRAM clock             Insertion Write setup Write hold Read edge Read setup Read hold
======================= ========= =========== ========== ========= ========== =========
PLL output, 180 degrees 0.00 ns   5.44 ns     2.06 ns    2         1.91 ns    4.09 ns
PLL output, 180 degrees 1.00 ns   4.44 ns     3.06 ns    2         2.91 ns    3.09 ns
PLL output, 180 degrees 2.00 ns   3.44 ns     4.06 ns    2         3.91 ns    2.09 ns
PLL output, 180 degrees 3.00 ns   2.44 ns     5.06 ns    2         4.91 ns    1.09 ns
ODDRX1F, 180 degrees    0.00 ns   3.13 ns     4.38 ns    2         4.23 ns    1.78 ns
ODDRX1F, 180 degrees    1.00 ns   3.12 ns     4.38 ns    2         4.23 ns    1.78 ns
ODDRX1F, 180 degrees    2.00 ns   3.12 ns     4.38 ns    2         4.23 ns    1.78 ns
ODDRX1F, 180 degrees    3.00 ns   3.13 ns     4.38 ns    2         4.23 ns    1.78 ns
======================= ========= =========== ========== ========= ========== =========

.. end budget table

The 180 degree phase works. With the present structure every slack stays
above 1 ns for an insertion delay up to 3 ns. The sweep below steps the
phase of CLKOS3 in eighths of the period and takes the worst slack over an
insertion delay of 0 and 2 ns. 180 degrees is the best of these phases, so no
other phase is proposed.

.. budget table sdram_phase

=============== =========== ========== =========== ========
Phase (degrees) Write setup Write hold Read, worst Worst
=============== =========== ========== =========== ========
0               -1.56 ns    7.06 ns    -1.09 ns    -1.56 ns
45              -0.31 ns    5.81 ns    -1.66 ns    -1.66 ns
90              0.94 ns     4.56 ns    -0.41 ns    -0.41 ns
135             2.19 ns     3.31 ns    0.84 ns     0.84 ns
180             3.44 ns     2.06 ns    1.91 ns     1.91 ns
225             4.69 ns     0.81 ns    0.66 ns     0.66 ns
270             5.94 ns     -0.44 ns   -0.59 ns    -0.59 ns
315             7.19 ns     -1.69 ns   -1.84 ns    -1.84 ns
=============== =========== ========== =========== ========

.. end budget table

The CLKOS3 forwarding reached its pad through 3.3 ns of general routing,
which nextpnr neither times nor holds fixed between runs, and a change of
that route by more than 2 ns used up the write hold slack at low insertion
delay. The ODDRX1F forwarding keeps 180 degrees, frees CLKOS3, and makes every
slack independent of the insertion delay, as the ODDRX1F rows show.

USB synchronous FIFO
--------------------

The bridge drives CLKOUT at 60 MHz and samples RD#, OE#, WR# and the data
on its rising edge. Bank 4 has no clock-capable input, so ``usb_clock``
reaches its DCCA through general routing. The routed probe measures that
route at 2.00 ns from ball AA22, and the whole design routes the PCLKT1_0
ball D13 of bank 1 to its DCCA in 0.25 ns on every seed. Every USB output
and input register is in its I/O cell (``usb_io``), and the inputs pass a
DELAYF at tap 127. There are two exceptions. The output enable of the data
bus comes from the ``usb_drive`` flop of the bridge through one LUT and
general routing to the pads. TXE# leaves its DELAYF for the fabric
unregistered, because the WR# output register takes TXE# of the edge that
is just ending (see the write decision below), and its registered copy is a
fabric flop. The figures of both paths change with every place and route.

.. budget table usb_figures

======================================================================== ================== ======
Item                                                                     Value              Source
======================================================================== ================== ======
t1, CLKOUT period                                                        16.67 ns           FT
t2, CLKOUT high period                                                   7.50 ns to 9.17 ns FT
t4, t5, t11, CLKOUT to RXF#, data and TXE# valid                         0 to 9.00 ns       FT
t7, t9, t12, t14, OE#, RD#, data and WR# setup                           7.50 ns            FT
t8, t10, t13, t15, hold of the same                                      0.00 ns            FT
Board trace, CLKOUT and each signal                                      0.25 ns            A
usb_clock pad to DCCA, bank 4 ball AA22, general routing                 2.00 ns            PR
usb_clock pad to DCCA, bank 1 ball D13 (PCLKT1_0)                        0.25 ns            RT
Global clock insertion, DCCA to I/O register                             not modelled       E
Output register, clock to IOLDO                                          1.02 ns            TM
Output register to pad                                                   0.10 ns            RT
LVCMOS33 output buffer                                                   1.82 ns to 2.19 ns TM
LVCMOS33 output enable and release                                       2.54 ns            TM
LVCMOS33 input buffer                                                    0.92 ns to 0.97 ns TM
Pad to DELAYF, DELAYF to input register                                  0.05 ns, 0.10 ns   RT
Input register setup and hold                                            0.32 ns, 0.26 ns   TM
Input delay, 127 DELAYF steps                                            3.17 ns            D
usb_drive flop, clock to output, and one LUT                             0.40 ns, 0.18 ns   TM
usb_drive to the data pads' output enable, general routing, allowance    4.00 ns            D
TXE# DELAYF to the registers it feeds, worst delay plus setup, allowance 3.50 ns            D
TXE# DELAYF to the registers it feeds, least delay less hold, allowance  0.50 ns            D
The same two figures in the routed probe                                 2.35 ns, 0.76 ns   PR
======================================================================== ================== ======

.. end budget table

The slacks below are for zero insertion delay. Each nanosecond of insertion
delay takes a nanosecond from the output setup slack and from the input hold
slacks, and adds one to the others, so the last column gives the range of
insertion delay over which each path closes.

.. budget table usb_slack

========= ======================================= =========== ========== ====================
Placement Path                                    Setup slack Hold slack Closes for insertion
========= ======================================= =========== ========== ====================
bank 4    outputs, rising edge                    2.39 ns     6.36 ns    below 2.39 ns
bank 4    inputs, rising edge, 3.175 ns delay     5.78 ns     1.27 ns    below 1.27 ns
bank 4    inputs, falling edge                    -0.12 ns    5.50 ns    0.12 ns to 5.50 ns
bank 1    outputs, rising edge                    4.14 ns     4.61 ns    below 4.14 ns
bank 1    inputs, rising edge, 3.175 ns delay     4.03 ns     3.02 ns    below 3.02 ns
bank 1    inputs, falling edge                    -1.87 ns    7.24 ns    1.87 ns to 7.24 ns
bank 1    data bus driven, two clocks             17.00 ns    -          below 17.00 ns
bank 1    data bus released before OE# falls      12.44 ns    -          any
bank 1    TXE# to the write decision, rising edge 1.15 ns     3.43 ns    0.00 ns to 3.43 ns
========= ======================================= =========== ========== ====================

.. end budget table

The output path is the limit. Every output leaves from an I/O register whose
clock has crossed the input buffer, the route to the DCCA and the global
network, and the bridge wants the output 7.5 ns before its next edge. In
bank 4 that leaves 2.39 ns for the global network's insertion delay, and in
bank 1 it leaves 4.14 ns. The inputs cannot be taken on the rising edge
without an input delay in either bank, because the bridge may change its
outputs 0 ns after CLKOUT while the engine's clock arrives later. In bank 4
they must be taken on the falling edge of ``usb_clk``, and in bank 1 on the
rising edge through a DELAYF set to its last tap (or on the falling edge if
the insertion delay proves to be above 1.9 ns).

Bank 4 therefore closes only if the insertion delay of the global network is
between 0.12 ns and 2.39 ns, and the open tools give no figure for it. Bank 1
closes for any insertion delay below 4.14 ns. The general routing from AA22
costs 1.75 ns of the output budget, 42% of what bank 1 would leave. This
budget cannot show that bank 4 absorbs that delay, so the bridge has moved
to the bank 1 balls beside PCLKT1_0, with the SDRAM clock enable tied high on
the board, as the pin plan records. Bank 4 could only have stayed if the
insertion delay had been bounded below about 1.9 ns (0.5 ns of margin), or by
feeding ``usb_clock`` to the unused PLL_LR with feedback from the global
network, which cancels the insertion delay at the cost of a PLL lock in the
USB domain's reset.

The write decision is a pad-to-register path inside ``usb_clk``. TXE# for
an edge is valid from 9 ns after the CLKOUT edge before it, crosses the board,
the input buffer and the DELAYF, and reaches the WR# output register and the
fabric flop that keeps its registered copy through the fabric. Both registers
must take it at that edge, so the path needs setup against the next edge and
hold against the edge that launched it. The DELAYF at tap 127 adds 3.175 ns
to both, which costs setup slack that the path does not need and gives it
the hold margin that a route through the fabric cannot promise. nextpnr
does not time a path from an input pad, so the budget uses two allowances
for the fabric part, the worst routed delay plus setup (3.50 ns) and the
least routed delay less hold (0.50 ns), and ``make budget-routed`` holds every
place and route to them. With these allowances the path closes for an
insertion delay from 0 to 3.43 ns, which contains the 0 to 3.02 ns over which
the other bank 1 paths close. The routed probe gives 2.35 ns and 0.76 ns.
Unlike the input rows above, the flag is counted across the board once.

The data bus enable has two clocks in each direction. The bridge raises
``usb_drive`` at least one clock before it launches WR#, and the chip takes
the first byte at the edge after that, so the bus must be driven 7.5 ns before
the second edge after ``usb_drive`` rises. When the engine turns the bus
around, OE# falls one clock after ``usb_drive``, so the bus must be released
at the chip before the earliest OE# fall there. Both the release and the OE#
fall come from the same clock edge, so the insertion delay cancels. The chip's
own turn-off time after OE# rises is not budgeted.

Routed figures
--------------

The figures marked RT are routed delays of the whole design, the worst over
every SDRAM and USB pin of the pin plan and over seeds 1 to 4. Run ``make
budget-routed SEED=n`` after place and route to tie the budgets to the result
in ``build/flow/seed<n>/routed.json``. nextpnr loads the routed design without
packing, placing or routing it again and runs ``scripts/budget_routed_delays.py``,
which asks it for the routed delay of every connection that reaches an I/O
cell, a DCCA or a PLL, and of every connection of the logic that a DELAYF
output feeds directly (the write decision), up to four LUTs deep. That delay is
the sum of the timing database's wire and
switch delays along the route that the router bound, which is the figure that
nextpnr's timing analysis takes for a routed connection. For the write
decision the script adds each LUT's delay from the timing database, for the
input that the route uses, and the setup and hold time of each register at
the end, and takes the worst over those registers.
``scripts/budget_routed.py`` then reads the routed JSON and fails in the
following cases:

* a pin's ball differs from the pin plan (``constraints/fetch_engine.lpf``),
* an output, output-enable or input register that the budget places in the
  I/O cell is not in the IOLOGIC beside the pad, or the pad is driven from the
  fabric, or the USB input register does not sit behind the DELAYF at the
  budget's tap,
* the I/O registers of one bus are not all on one DCCA fed from the expected
  source (PLL CLKOS for ``sdram_clk``, the ``usb_clock`` pad for ``usb_clk``),
* a pad reaches the fabric through general routing that no budget figure
  covers,
* a routed figure is missing, or is worse than the budget's figure by more
  than 10 ps, or the routed global clock delay lies outside the insertion
  range over which the budget closes,
* the path from the ``usb_txe_n`` DELAYF cannot be followed through LUTs to
  registers whose setup and hold the timing database gives, or does not
  reach the ``usb_wr_n`` output register,
* a cell delay marked TM differs from the timing database.

With ``--plant`` (which the make target passes) the script also runs itself
on copies of the design and figures that have an SDRAM output register moved
to the fabric, a USB IOLOGIC missing, one routed delay missing, one budget
figure 20 ps below the routed one, the write decision allowance 20 ps below
the routed figure, the routed delays from the ``usb_txe_n`` DELAYF missing
and one cell delay changed, and fails unless each of them is caught. The target fails when the routed JSON is
missing. If a new routing gives a worse figure, copy the figure from
``build/budget/routed/summary.json`` into ``ROUTED_FIGURES`` of
``scripts/budget.py`` and rewrite this document.

The figures marked PR come from a small routed design,
``scripts/budget_probe.py``, that places only the USB and SDRAM I/O registers,
their clocks and the real PLL on the balls of the pin plan. They are kept for
the two placements that the design does not use (``usb_clock`` on bank 4 and
the SDRAM clock forwarded from CLKOS3), for which no routed whole design
exists. Its ``decision`` variant adds a write decision like the bridge's, one
LUT from the ``usb_txe_n`` DELAYF to the WR# register and a fabric flop, and
gives the probe's figures of that path. ``scripts/budget.py --probe build/budget/probe`` fails if a fresh
probe run gives a figure that differs from the one the budget uses by more
than 10 ps. Every figure that both designs give (PLL to DCCA, I/O cell to pad,
pad to I/O cell and ``usb_clock`` from D13 to its DCCA) is the same in both.

Pinout confirmation
-------------------

============================= ======================================================================
Interface                     Result
============================= ======================================================================
Host link receive, both ports confirms banks 7 and 2, 392 ps either side of the trained centre
Host link transmit            confirms banks 7 and 2, 1580 ps window at the bridge's pins
Back-end transmit             confirms bank 6, 1580 ps window at the flash board's pins
Credit receive                confirms the PLL_LL input pair, 268 ps either side of the centre
SDRAM                         confirms banks 0 and 1 at 180 degrees, 1.09 ns worst slack up to 3 ns insertion
USB FIFO bridge               does not confirm bank 4, confirms bank 1 for any insertion delay below 3.02 ns
============================= ======================================================================

The LVDS and SDRAM budgets confirm the pin plan. The USB budget did not
confirm bank 4, so the bridge moved to bank 1, where the budget closes. With
that one change the pinout is frozen.

What was not checked
--------------------

* No figure here was measured on a board. The LVDS budgets rest on assumed
  bridge, flash-board and cable figures.
* The global clock insertion delay is not modelled by the open tools and was
  not found in a published table, so the SDRAM and USB budgets give ranges.
* The data sheet's DDRX2 figures are for 800 Mb/s and are applied at
  500 Mb/s unchanged. The DELAYF step size and the PLL output jitter were not
  found in the data sheet.
* The SDRAM's tOH, tIS and tIH were not read from the 16M x 32 part's own
  AC table.
* The routed figures are nextpnr's routed delays, which give the global
  clock network no delay. ``make budget-routed`` therefore shows only that
  the routed insertion delay (0 ns) lies in the budgets' range, not what the
  real insertion delay is. The fixed delay of a DELAYF at tap 0 is not in the
  timing model either.
* nextpnr gives one delay for each routed connection, and the hold slacks
  use the same routed figures as the setup slacks. A shorter delay at a fast
  corner is not covered. On the USB input registers that is at most the
  0.15 ns of I/O cell routing, but the write decision's hold rests on up to
  a few nanoseconds of fabric routing and LUTs. At 3.02 ns of insertion delay
  it keeps 0.41 ns of hold slack, so a fast corner that shortens its least
  path by more than that is not covered.
* The routed figures were taken from RTL commit e47a34c. ``make
  budget-routed`` passes against them on seed 1 of commit 1c05132, the
  release placement. A later place and route must pass it again.
* The USB output-enable route was a routed figure of 2.42 ns until the
  release run of ``d451f8e`` routed it in 2.45 ns on seed 1 and 2.50 ns on
  seed 3. It is general routing that moves with every placement, so it is
  now an allowance of 4.00 ns, which leaves the two enable paths 17.00 ns
  and 12.44 ns of slack. The LUT on that route is one that nextpnr's packer
  adds in front of each pad's tristate input, and no timed path ends at the
  pad, so the placer does not bound its place. On one seed of release 1.5 it
  lay 25 columns from its pad and the route took 4.164 ns
  (``runs/69-release-1.5``), so a placement region now holds the eight LUTs
  beside their pads (``doc/floorplan.rst``, ``usb_enables``), and the route
  takes 2.775 ns at worst on the four seeds of ``runs/71-release-1.6``.
* The figures marked PR come from a probe routed on one seed on an otherwise
  empty device, for placements that the design does not use.
* Output-enable turnaround on the SDRAM data bus is not budgeted.
* The write decision allowances were checked against the routed whole
  design on seed 1 of commit 1c05132 only (2.48 ns against 3.50 ns, and
  1.02 ns against 0.50 ns for hold).
* The input rows of the USB table count the board trace twice in the
  arrival of the chip's outputs, which makes their hold slack 0.25 ns too
  large. The write decision row counts it once.
