Reset-domain rows followed to the end, and synchronizer MTBF
============================================================

Four rows of the reset-domain table in ``doc/clocking.rst`` were marked "Not
shown": ``state_up`` of each receiver and ``restart_pending`` of each host
transmitter, both flops that only the core reset clears and that sample flops
which the link reset clears. The registered FIFO and handshake outputs were
known to keep one word or one clock at the other side's reset, which the
specification did not say, and no MTBF had been computed for any
synchronizer. No RTL was changed.

Receiver flags and restart flag
-------------------------------

``state_up`` can only be caught by the link reset in the clock in which it
would rise. With the receive clock running, the link reset follows a loss in
which ``LOST`` has already cleared ``aligned`` and the flags, so the race
needs a stopped clock that returns in the few core clocks before the reset.
The flags can then step 01, 11, 10, 00 or 01, 00, 10, 00, and the
transmitter can take 01 to 10 in one step. ``host_link_tx`` decodes each code
on its own, and its sender cannot leave training, because ``UP_BLOCKS`` also
needs the core's ``link_up``. At most one status word carries 0xF, as it
would for a receiver that came up a clock before the reset.

``restart_pending`` stays set only when a transmitter reset arrives in the
first clock of ``UP_BLOCKS`` after a core restart. No 0xF has left by then,
so the bridge has sent nothing since it last saw 0x5, and announcing the
restart again fails no command. The real hazard would be 0x5 after a 0xF,
which would fail commands that the engine still holds.

``host_link_tx_tb`` now sweeps the three flag sequences over all 32 phases
of a training block with the core's link down, and resets the transmitter in
the first clock of ``UP_BLOCKS`` and again after a 0xF::

  [303006 ns] pass: the sender stays in training through 96 flag sequences with the link down (0 clocks out of it)
  [303006 ns] pass: a status word carries 0xF only where the flags showed 11 for a clock (1, 0, 0 of 32)
  [310533 ns] pass: the relink after that reset is announced as a restart again
  [317895 ns] pass: no status word carries 0x5 after a 0xF without a core reset between (0)

Two faults planted in ``tb/unit/host_link/planted_faults.sh`` fail these
checks: ``UP_BLOCKS`` entered without the core's link-up level (8 clocks out
of training), and the restart flag cleared only in ``TRAFFIC`` (8 status
words with 0x5 after a 0xF).

Registered outputs
------------------

``registered_outputs_tb`` resets one side of a FIFO and a handshake at a
fixed point between two edges, with and without the options::

  pass: registered FIFO: exactly one word taken at the first write edge of a read reset, and lost (1 taken, 1 lost)
  pass: registered FIFO: exactly the word in the output register survives a write reset and is delivered (word 30, 1 delivered)
  pass: registered handshake: the word 392 decided before a source reset is presented at the first edge after it, whole (edge 1, word 392, 0 more in reset)

Three planted faults fail it: the ready flop and the output register cleared
by the other side's reset (each of which would restore the general rule), and
the capture's valid taken before its register. The specification's "Resets"
section now gives the outcome for each instance.

MTBF
----

Seed 1 of ``1c05132`` was placed and routed again (the RTL is unchanged
since) and reproduced the release figures exactly (``core_clk`` 58.18 MHz,
``tx_left_clk`` 140.43 MHz, 49,927 LUT4, no hold violation).
``make cdc-routed`` passed on it with 4 of 4 planted faults caught, and its
tables in ``doc/clocking.rst`` replace those of ``dffe029``.

``make mtbf`` takes the slowest routed path out of every first flop with
nextpnr (``scripts/sync_slack.py``) and computes the MTBF per class with an
assumed ``tau`` of 50 ps and ``T0`` of 1 ns (``scripts/mtbf.py``)::

  mtbf: 1393 first flops, clock to output 0.395 ns, setup 0.287 ns, LUT 0.355 ns, tau 50 ps and T0 1e-09 s assumed
  mtbf: Gray pointer: 120 flops, worst link_a_rx.fetch_pointer_sync.first_TRELLIS_FF_Q in port_a_rx_clk, t_r 6.40 ns, 31.25 M/s
  mtbf: One flop sampling another domain's reset change: 9 flops, worst core.drain.frame_path_reset_last_TRELLIS_FF_DI_Q_TRELLIS_FF_Q in core_clk, t_r 3.49 ns, 1.00 M/s
  mtbf: planted slow first stage: caught
  mtbf: PASS

======================================== =========== =============== ==============
Class                                    t_r (ns)    MTBF (years)    Tau limit (ps)
======================================== =========== =============== ==============
Two-flop level                           6.11        2.2e+40         165
Gray pointer                             6.40        2.5e+41         153
Handshake request and acknowledge        6.79        1.4e+45         173
One flop sampling a reset change         3.49        1.2e+18         100
Reset synchronizer release               5.88        2.8e+38         159
======================================== =========== =============== ==============

The first version of the route script counted a LUT RAM write port as a path
through the RAM and gave a registered ready a resolution time of -0.75 ns in a
clock that meets 58 MHz. Its paths now stop at a write port. The frame FIFO's
output register has the shortest path of all (1.39 ns in ``tx_left_clk``) and
is not counted, because every core reset that it samples also clears it.
Without a routed seed ``make mtbf`` fails::

  mtbf: FAIL, no build/flow/seed1/routed.json

What failed or went unchecked
-----------------------------

``tau`` and ``T0`` are assumed, and so are the bounds of one reset or event
level a microsecond. The route script counts every LUT as one report delay
and follows at most 16 cells, which is a model of the path, not nextpnr's own
timing of it. The races themselves are not simulated. Only seed 1 was routed
for this record. A receive clock that returns in the few core clocks before
its link reset can let one status word carry 0xF, so the bridge may count one
link loss more than the engine; no case covers that window.
