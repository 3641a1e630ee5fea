Netlist smoke test on the SDRAM data pads
=========================================

The netlist smoke test had not built since the SDRAM controller and its I/O
cells reached the top level. It last passed at commit ``a0d613e``, when the
SDRAM data bus was still tied off. On the synthesized netlist of the release
RTL, Verilator stopped on every SDRAM data pad::

  %Error-UNSUPPORTED: .../fetch_engine_netlist.v:691766:6: Unsupported: tristate in top-level IO: 'T'
  691766 |     .T(\trace.pins.data[0].release_out )

Cause and fix
-------------

``synth_ecp5`` maps each BB instance of ``sdram_io`` to a TRELLIS_IO cell
with ``DIR`` ``"BIDIR"``. The Yosys simulation model of TRELLIS_IO tests
``T === 1'bz`` to pull an open enable low, and Verilator takes that test for
a tristate port on ``T``, which it cannot resolve through the flattened
netlist. A two-cell test showed the same error with the Yosys model and a
clean run with the testbench's BB model in its place.

``scripts/netlist_sim.py`` now checks that every TRELLIS_IO cell is
bidirectional and writes it back as BB (``setparam -type BB -unset DIR``)
before the netlist is written as Verilog, so the pads use the same cell model
as RTL runs. The RTL did not change. The testbench also takes the SDRAM
model's ``controller_drive`` and the USB chip model's ``engine_drive`` from
the netlist nets ``\trace.pins.data[0].release_out`` and ``usb_drive``,
which had been tied low in netlist runs, so both bus checks now run.

Results
-------

The first pass used the netlist of commit ``1da2673``, the second that of the
merge ``2d9f68d``, whose SDRAM controller decides commands from flags, the
third that of ``4280321``, after the merges that changed the SDRAM timer
flags and the chip models' rule reports, and the fourth that of ``8d4452a``,
whose USB bridge writes a byte on every clock. Each build used two compiler
jobs on a shared machine.

=================== ========================= ===================== ===================== ===================== =====================
Item                Before (``50ade02``)      ``1da2673``           ``2d9f68d``           ``4280321``           ``8d4452a``
=================== ========================= ===================== ===================== ===================== =====================
Verilator build     fails after 97 s, 32 pads 820 s                 1015 s                848 s                 682 s
``smoke_a`` seed 1  not run                   pass, 236 us in 34 s  pass, 236 us in 45 s  pass, 236 us in 28 s  pass, 230 us in 31 s
``smoke_both`` 2    not run                   pass, 328 us in 51 s  pass, 328 us in 67 s  pass, 328 us in 49 s  pass, 322 us in 41 s
=================== ========================= ===================== ===================== ===================== =====================

The whole ``make netlist-smoke NETLIST_CASES="smoke_a smoke_both"`` took
17 min 30 s of wall time at ``8d4452a``, synthesis included. After the merge ``f2f095e`` (the duplicate-completion check and the
1024-unit abort), ``smoke_a`` alone passed again (230 us in 32 s), and
``smoke_both`` was not run on that netlist.

Because a netlist keeps the full SDRAM power-up wait of 200 us, both cases
send most of their traffic before the SDRAM is initialised, and most trace
events are dropped. ``smoke_a`` left 37 records in the ring with
``TRACE_DROPPED`` at 35, ``smoke_both`` 40 records with 188. The tag, credit
and slot counts read back over USB matched, and the USB chip model saw no
violation::

  usb: 11 requests, 11 responses, 33 bytes to the engine, 66 from it, 0 write stalls, 0 violations
  trace: 40 records, 188 events dropped, 0 events seen, 21 SDRAM refreshes
  PASS smoke_both seed 2

Planted faults
--------------

``scripts/netlist_plant.py`` (the recipe of ``make netlist-planted``, run
without its ``netlist-smoke`` prerequisite) planted each fault in its own copy
of the netlist of ``2d9f68d``:

=================== ============================================== ========================================== ======
Fault               Edit                                           First failing line                         Wall
=================== ============================================== ========================================== ======
missing_netlist     no netlist file                                netlist does not exist                     0 s
pad_output_only     ``DIR`` of the ``sdram_dq[3]`` pad ``OUTPUT``  cell has DIR 'OUTPUT'                      3 s
cell_without_model  the ODDRX1F retyped as OSHX2A                  no simulation model for OSHX2A             2 s
release_net_unnamed net name of ``data[0].release_out`` deleted    Verilator cannot find that name            28 s
time_limit          unchanged binary, 20 s wall-clock limit        ``smoke_a``: wall-clock limit reached      20 s
read_strobe_low     ``usb_rd_n`` left undriven                     ``usb: RD# without OE#`` at clock 1        934 s
pad_never_driven    ``T`` of the ``sdram_dq[31]`` pad tied high    record 0 has code 0x7e                     812 s
=================== ============================================== ========================================== ======

The first form of ``read_strobe_low`` tied the port bits of ``usb_rd_n`` low
in the JSON netlist. Yosys connected the port again through its net name, so
the fault did not reach the netlist, the smoke test passed, and the script
reported the fault as not caught. The script now moves the driving flop's output to a new
net instead.

Not checked
-----------

Only ``smoke_a`` and ``smoke_both`` were run on the netlist. The trace
records are not compared with the engine's events, domain resets cannot be
injected, and the SDRAM model's contention check follows only the release
register of ``sdram_dq[0]``, so contention on another data pin shows only as
wrong data. ``make netlist-planted`` itself was not run as one target.
