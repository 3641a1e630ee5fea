USB bridge write strobe and write rate
======================================

The control unit test (``make unit-control``) failed on the USB pins with 625
violations, the first one ``WR# while TXE# high: WR# low with TXE# high for 3
edges (clock 36496)``. During a host pause the bridge kept launching a write
strobe on every second clock, because ``write_strobe_next`` never looked at
``txe_sample``. It also wrote at most one byte every two clocks, below the
40 MB/s of readout that the SDRAM budget allows for.

Full-rate attempt
-----------------

A launch path with a four-byte queue and a replay of the two bytes in
flight was tried first. It launched a strobe on every clock while it saw
``usb_txe_n`` low, counted a byte only at an edge with both strobe and flag
low, rewound to the refused byte on a refusal and ignored the outcome of the
strobe already launched behind it. The control test then failed 17 of its 37
checks, starting with ``FAIL paused readout of 200 records during capture
equals the SDRAM (469 stalls)``. A monitor added to the testbench for that
run counted ``refused 839, reordered 836``: in 836 of 839 refusals
``usb_txe_n`` was high at a single edge, and the chip took the byte launched
for the next edge ahead of the refused one.

The chip model raises ``usb_txe_n`` for one edge whenever its buffer is full
and the host drains it byte by byte (the control test uses a 256-byte buffer
and a host that takes a byte every 25 ns). The data sheet gives no minimum
high time for TXE#. With the flag sampled in the I/O cell and the strobe
launched from the I/O cell, the strobe for edge n+1 leaves before TXE# of
edge n is known, so two strobes in a row can always be split by a one-edge
refusal. No launch rule with registered flags and strobes writes more than
one byte every two clocks without that risk.

Fix
---

The bridge keeps one strobe every two clocks and no longer launches a write
strobe while it sees ``usb_txe_n`` high, so ``usb_wr_n`` rises at most two
edges after TXE#. The read strobe had the same fault in a gap inside a
request (the model reported ``RD# low with RXF# high for 3 edges`` once the
write side was fixed) and is now held in the same way. A refused read moves
nothing, so reads stay at one byte per clock.

============================================= ============================ =================
Figure                                        Before                       After
============================================= ============================ =================
``make unit-control``                         36 passed, 1 failed          37 passed, 0 failed
USB pin violations                            625                          0
Refused strobes up to the paused readout      600                          1
64-record readout, request to last host byte  not printed                  1026 bytes in 34.65 us, 29.6 MB/s
``usb_bridge`` out of context, ``usb_clk``    not run                      164.12 MHz (target 80)
``usb_bridge_ooc``, I/O registers as flops    not run                      143.12 MHz (target 80)
============================================= ============================ =================

The out-of-context figures are from the tree merged with ``main``, seed 1,
with ``core_clk`` at 67 MHz as well (386.40 and 359.45 MHz). Before the
merge, which changed ``sync_handshake``, the same runs gave 145.58 and
171.00 MHz. The commands were::

  flow/ooc.sh usb_bridge usb_clk 80 core_clk 67
  OOC_EXTRA_SOURCES=tb/unit/control/usb_bridge_ooc.sv flow/ooc.sh usb_bridge_ooc usb_clk 80 core_clk 67

Three faults planted in copies of the tree were each caught by the control
test: a byte counted as taken while TXE# was high (17 checks failed, first
the paused readout), the strobe launched on every clock (every check from
the first readout on failed), and the TXE# gate removed (599 violations,
``WR# low with TXE# high for 3 edges``).

Not done
--------

The trace readout stays at about 30 MB/s, under the 40 MB/s that the SDRAM
budget allows for. One byte per clock needs either a path from the TXE# pad
through the fabric to the WR# and data output registers inside one clock,
which the timing budget does not cover and nextpnr does not time, or a chip
that keeps TXE# high for at least two edges. Neither was built.

Four-state run
--------------

``make fourstate`` did not build under Icarus 13, which rejects a bit or
part select after a variable index in ``credit_rx`` and ``drain_arbiter``
(eight elaboration errors). Both were rewritten without changing their
logic (``make unit-backend`` passes, ``credit_rx`` times at 189.25 MHz
against 167 MHz out of context). The run then failed one of its seven
checks, ``the back end did not leave training``, because the four-state
bench still repeated the earlier 32-bit credit message. With the
specification's 64-bit message (freed count 16, check value 0x32) it passes
7 of 7, with the back end idle at 78 us. ``tb/fourstate/planted_x.sh``
catches all three of its planted unknown values, ``usb_data_enable``
included, since that plant now edits the driven bus line.

Checks on the merged tree
-------------------------

================================= ===============================================
Check                             Result
================================= ===============================================
``make lint``                     Verilator 0 errors, ``read_slang`` clean
``make unit-control``             37 passed, 0 failed
``make unit-models``              150 passed, 0 failed
``make unit-backend``             all tests passed
``make cdc``                      100 crossings, 0 failing, 6 of 6 planted faults caught
``make fourstate``                7 passed, 0 failed
``tb/fourstate/planted_x.sh``     3 passed, 0 failed
================================= ===============================================

``tests/ci.list`` through ``tb/run_tests.py`` passed 34 of 34 on the merged
tree. ``make unit`` as a whole passed before the merge and was not rerun
after it. Synthesis, packing and place and route were not run for this
change.
