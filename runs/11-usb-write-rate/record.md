# USB bridge write rate, second attempt

The bridge launches a write strobe at most every second clock, so a trace
readout reaches 29.6 MB/s in the control unit test and 29.9 MB/s when the
host drains faster than the bridge writes. The SDRAM budget allows for about
40 MB/s of readout. This run tried again to write one byte per clock while
`usb_txe_n` is low, and it did not reach the rate.

## Attempt

The write side was given a four-byte replay queue (`full-rate-attempt.diff`,
against `rtl/control/usb_bridge.sv` of commit `50ade02`). Bytes leave the
head of the queue only when taken, and a launch pointer runs up to two bytes
ahead of it. A strobe is launched on every clock while `usb_txe_n` is seen
low. A byte counts as taken only where the registered `usb_txe_n` of the
edge at which it was on the pins is low. A refusal rewinds the launch pointer
to the head, and the outcome of the strobe that left before the rewind is
ignored. The stream word is reloaded in the clock that hands out its last
byte, so the queue is fed one byte per clock.

With `usb_txe_n` held low the attempt wrote 59.6 MB/s, and with `usb_txe_n`
high for two edges at each of 64 phases of a burst every readout was whole.
A refusal at a single edge broke every readout, from the first strobe of the
response on. An edge trace of one readout with `usb_txe_n` high at one edge
shows the cause (the chip's edge counter, the pins as the chip samples them):

```
edge 36110 WR# 0 TXE# 0 data 60
edge 36111 WR# 0 TXE# 1 data 02
edge 36112 WR# 0 TXE# 0 data ef
edge 36114 WR# 0 TXE# 0 data 02
edge 36115 WR# 0 TXE# 0 data ef
```

Byte 0x02 is refused at edge 36111, and byte 0xEF, launched before the
refusal was sampled, is taken at edge 36112. After the rewind the host
receives 0x60, 0xEF, 0x02, 0xEF, so 0xEF arrives early and twice.

## Cause

The strobe and byte for edge n+1 leave the I/O registers at edge n, which is
also the edge at which `usb_txe_n` of edge n is sampled. With strobes at edges
n and n+1, a refusal at edge n alone needs the refused byte at n+1, and a byte
taken at n needs the next byte there. The bridge cannot tell the two cases
apart when it launches, and no counting or rewind rule can take back a byte
that the chip has accepted. A bridge with registered flags and strobes can
therefore never launch strobes at two edges in a row against a chip that may
raise `usb_txe_n` at one edge, so its ceiling is one byte every two clocks
(30 MB/s at 60 MHz). The earlier attempt (`runs/07-usb-write-rate`) failed
for the same reason. The chip model raises `usb_txe_n` for one edge whenever
its buffer fills, which the data sheet does not rule out, so the model was left as it is.

One byte per clock needs the decision for edge n+1 to see `usb_txe_n` of
edge n. That means either a path from the `usb_txe_n` pad through the fabric
into the `usb_wr_n` and data output registers within one clock, which
nextpnr does not time and the timing budget does not cover, or a PLL on
`usb_clock` that cancels the insertion delay and samples `usb_txe_n` later
in the clock. Both change the timing budget, and the second the clock plan,
so either needs a review first.

## Result

The bridge keeps one strobe every two clocks, and the RTL is unchanged. The
control test gained the checks that the attempt needed, and they stay.

* `usb_txe_n` is raised for exactly one edge, then for two, at each of the
  first 64 edges of a five-record readout, counted from the first write
  strobe. Every readout must be whole and every pulse must have its width.
* The rate of a 256-record readout with `usb_txe_n` held low is printed.
* `make unit-control-rate` checks that rate against 40 MB/s. It fails, and it
  is kept out of `make unit` and CI for that reason.
* The USB domain reset in the control test is now asserted 1 ns after an
  edge. The added readouts moved it into the chip's setup window, where the
  model reported `input setup: OE# changed less than 7500 ps before CLKOUT`,
  because the reset sets the strobes asynchronously. The interface document
  now states this.

| Figure | Before | After | Attempt, not kept |
|---|---|---|---|
| `make unit-control` | 37 passed, 0 failed | 40 passed, 0 failed | 18 passed, 22 failed |
| 64-record readout, host at 25 ns a byte | 29.6 MB/s | 29.6 MB/s | failed |
| 256-record readout, `usb_txe_n` held low | not measured | 29.9 MB/s | 59.6 MB/s |
| `make unit-control-rate` (40 MB/s) | not run | 1 passed, 1 failed | 2 passed, 0 failed |
| One-edge sweep, whole readouts | not run | 64 of 64 | 0 of 64 |
| Two-edge sweep, whole readouts | not run | 64 of 64 | 64 of 64 (run alone) |
| `usb_bridge` out of context, `usb_clk` (target 80 MHz) | 164.12 MHz | 164.12 MHz | 166.22 MHz |
| `usb_bridge_ooc`, I/O registers as flops | 143.12 MHz | 143.12 MHz | not run |

The out-of-context runs were `flow/ooc.sh usb_bridge usb_clk 80 core_clk 67`
and the same with `OOC_EXTRA_SOURCES=tb/unit/control/usb_bridge_ooc.sv` for
`usb_bridge_ooc`, seed 1, before the merge with `main`, which changed none of
the bridge's sources. The attempt's sweeps alone were run in a copy of
the tree with a testbench hook that is not committed, with `+write_rate`.

A fault that counts a byte taken while `usb_txe_n` is high (`byte_sent`
without `!txe_sample`) was planted in a copy of the tree. The one-edge sweep
caught it: `FAIL usb_txe_n high for one edge at each of 64 phases of a
burst: 64 readouts not whole`. Run alone on a fresh bridge, both sweeps fail
from phase 0 with it. It is now the `byte_taken_txe_high` row of
`tb/unit/trace/plant.sh`, which catches all six of its faults.

A Murphi model of the write side (`model/usb_write.m`, run by `make model`)
checks the kept rule against every `usb_txe_n` pattern, not only single
pulses: 553 states, no error, liveness proved. Its three planted bugs (a
strobe on every clock, a byte counted taken while `usb_txe_n` is high, the
`usb_txe_n` gate removed) are each caught (`make model-check-bugs`).

## Checks on the merged tree

| Check | Result |
|---|---|
| `make lint` | Verilator 0 errors, `read_slang` clean |
| `make cdc` | 125 crossings, 0 failing, 6 of 6 planted faults caught |
| `make unit-control` | 40 passed, 0 failed |
| `make unit-control-rate` | 1 passed, 1 failed (29.9 MB/s against 40 MB/s) |
| `make unit-models` | 150 passed, 0 failed |
| `make fourstate` | 7 passed, 0 failed |
| `tb/fourstate/planted_x.sh` | 3 of 3 caught |
| `tb/unit/trace/plant.sh` | 6 of 6 caught before the merge, 5 of 6 after it |
| `model/run_models.py models --only usb_write` | pass, 553 states |
| `model/run_models.py bugs --only usb_write` | 3 of 3 caught |
| `tb/run_tests.py trace_readout_live reset_core smoke_a` | 3 passed, 0 failed |

On the merged tree `tb/unit/trace/plant.sh` counts `trcd_short` as missed.
The fault is detected, but by the assertion that `main` added to
`sdram_controller` (`Assertion failed ... access flag of bank 0`), which
stops the trace test before the named check prints its FAIL line. That
plant belongs to the trace unit and was left as it is. The USB plant
`byte_taken_txe_high` is caught before and after the merge.

`tb/fourstate/planted_x.sh` first built none of its plants, because its
source list had no `rtl/trace` files and elaboration stopped on the missing
`trace_unit` (0 of 3, each `does not build`). The list now matches the
four-state build. The other three protocol models, `make unit` as a whole
and CI were not rerun, and synthesis, packing and place and route were not
run for this change, which leaves the RTL as it was.

## Not checked

* The sweep covers the first 64 edges of one readout shape with a fast host.
  Refusals from a full buffer are covered by the existing paused and timed
  readouts, and by the model, which leaves out everything ahead of the
  two-byte queue.
* The attempt's replay queue was not modelled, only its RTL was simulated.
* The attempt was not run at the top level, and its four-state run was not
  made.
* No path from the `usb_txe_n` pad to the output registers, and no PLL on
  `usb_clock`, was built or timed.
