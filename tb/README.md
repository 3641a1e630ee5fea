# Top-level testbench

The testbench drives the device pins of `fetch_engine_top` under Verilator 5
and checks the engine against models written from the specification alone.
Two bridge models (`bridge_a`, `bridge_b`) serialize the host links with their
own drifting clocks and per-lane skew, a flash model (`flash`) receives the
back-end frames and returns credit, and a host memory model (`host`) holds the
commands' PRP lists, SGL segments and data and answers every memory read. A
scoreboard (`score`) compares the back-end stream of every command byte for
byte with the data that the host model placed, and checks every status entry.
The ECP5 I/O and clock cells are replaced by the models in `tb/cells`.

## Running

You run the cases with the runner, which builds the Verilator model once into
`build/tb/obj` and runs up to six cases in parallel. A case with
`trace_ring_records` other than the design's 4,194,304 needs a model built
with that ring, which the runner builds into `build/tb/obj_ring<n>` (log
`build/tb/build_ring<n>.log`) when one of its cases asks for it:

```
python3 tb/run_tests.py --list tests/ci.list
python3 tb/run_tests.py smoke_a r3_prp1_offset
python3 tb/run_tests.py --seed 77 tests/cases/smoke_both.case
```

The make targets in `tb/tb.mk` wrap these commands.

| Target | Action |
|---|---|
| `tb-build` | build `build/tb/obj/Vtb_top` |
| `test-ci` | run `tests/ci.list` |
| `test-full` | run `tests/full.list`, the long runs at the stated rates |
| `test-unit-host` | run the host model and scoreboard against a reference walker, without the RTL |
| `fourstate` | run the top level under Icarus and check every output pin after reset |

Each case writes its log to `build/tb/logs/<case>.log` (`<case>_<seed>.log`
with a seed). The runner prints one line per case as it finishes and ends with
`N passed, N failed`. It exits nonzero on any failing case and on any case
that did not end with its own `PASS` line, so a crash, a wall-clock time-out
(`--timeout`, 1800 s by default) or a build failure counts as a failure.
With `--stop-on-fail` the runner starts no more cases after the first
failure and ends the running ones, and each case stopped or not started
counts as failed. `make test-ci TB_STOP_ON_FAIL=1` passes it, and the planted
bug runs use it so that a caught row ends early.

The runner orders the cases by their wall times in `tests/case_times.tsv`
(`--times`). Cases that have no time there start first, in list order, and
the others follow longest first, so that no long case is left to run alone
at the end. With `--stop-on-fail` they follow shortest first instead,
because there the run ends at the first failure. `--record-times` writes the
wall time of every passing case into the table and keeps the other rows. A
line of the table that does not parse stops the runner before it builds.

With `--probes` the runner binds the stall probes of `tb/probes` into a
model of its own (`obj_probes`), so give it its own `--build-dir`. The probes
only read the design's signals. At the end of the run each port that issued
reads prints, over the core clocks in which it held a command, how often the
walker was busy, held by the issuer or waiting for descriptors (at a command
start, at a new segment or inside a segment, with the fetch in flight, queued
or not started), the mean time from a descriptor fetch's hand-over to its
done, and what stopped the issuer's request stage (tag, credit, MRd queue,
write-buffer slot, link) and the transmit merge. Each host transmitter prints
its words by kind (TLP tokens, TLP words, flow control, idle).

```
python3 tb/run_tests.py --probes --build-dir build/tb_probes full_a_sgl_48
```

A simulation ends with one line `PASS <case> seed <n>` or
`FAIL <case> seed <n>: <reason>`, followed by `N passed, N failed` for the
checks that it made. A failing run also prints the command that reproduces it.
Every random choice of the testbench and the models comes from the seed, so
the same case file and seed give the same run.

## Case files

A case file lives in `tests/cases/<name>.case`. Its first line is `# title`.
Every further line is a `key value` pair, and a line that starts with `#` is a
comment. An unknown key or a value that does not parse fails the run.

| Key | Default | Meaning |
|---|---|---|
| `seed` | 1 | seed, replaced by `+seed=<n>` or `--seed` |
| `ports` | `a` | `a`, `b` or `both` |
| `commands` | 8 | commands on each port in use |
| `min_units`, `max_units` | 1, 4 | units per command drawn from this range, 1 to 1024 |
| `prp_offset` | `random` | PRP1 at a random doubleword offset of its page, `zero`, or this byte offset of its page (a multiple of 4 below 4096) for every command |
| `list_chain` | 0 | 1 gives every command at least three PRP entries, so PRP2 is a list pointer, and 2 gives it at least 514 units, so its list chains to a second page |
| `prp1` | | PRP1 of the first command of the run |
| `split` | `mixed` | completions split at 64-byte or 128-byte host boundaries, or either at random |
| `min_delay_ns`, `max_delay_ns` | 100, 2000 | delay of each completion, drawn evenly |
| `reorder` | 1 | 0 keeps completions in issue order, 1 shuffles them across all outstanding reads |
| `poison_rate` | 0 | share of reads with one poisoned completion |
| `bad_status_rate` | 0 | share of reads with one completion of status UR or CA |
| `drop_rate` | 0 | share of reads with one completion never sent |
| `late_after_timeout` | 0 | 1 sends a dropped completion 1.125 to 1.375 completion timeouts after the read |
| `cpl_timeout_us` | 64 | the engine's completion timeout, used to time late completions, and when given written to `CPL_TIMEOUT` over USB (in core clocks at 50 MHz) once the links are up and before the first command |
| `bad_pointer_rate` | 0 | share of commands with one bad PRP pointer or SGL descriptor |
| `bad_pointer_kind` | `any` | `chain` spoils a chain pointer of every bad command whose list chains, `any` does so half the time |
| `oversize_rate` | 0 | share of reads with one completion of 132 bytes, above the maximum payload size |
| `duplicate_piece_rate` | 0 | share of split data reads with one piece sent twice while another piece of the read is held back until after the copy |
| `overlap_piece_rate` | 0 | share of data reads of three or more pieces with one extra piece that repeats a received block and brings the block of a piece not yet sent |
| `split_piece_rate` | 0 | share of data reads with one piece cut in two inside a 64-byte block, at the read's first, a middle or its last piece, or inside its only piece |
| `sgl` | 0 | 1 gives every command an SGL |
| `sgl_cycle` | 0 | 1 gives every SGL command a segment that points back to itself |
| `sgl_block_bytes` | | `min:max`, every SGL data block has a length drawn evenly from this range in doublewords (the last block of a command is cut to fit), with no limit on the blocks of a command |
| `sgl_late_tail_us` | 0 | gives every good SGL command a last segment of its own with one 4-byte block beyond the command's length (SC 0x0F), whose fetch is answered this much later |
| `bit_bucket_rate` | 0 | share of SGL blocks drawn as Bit Buckets, see Bit Buckets |
| `bit_bucket_bad_rate` | 0 | share of good SGL commands given one bad Bit Bucket |
| `bit_bucket_bad_kind` | `any` | `misaligned` inserts a Bit Bucket of a length that is not a doubleword multiple anywhere in the list (SC 0x0D), `past_end` adds one of 4 to 256 bytes after the last descriptor (SC 0x0F), `any` draws either |
| `sgl_layout` | | fixed SGL layouts, separated by `/`, that the commands of each port take in turn. A layout lists `d:bytes` for a data block and `b:bytes` for a Bit Bucket and must add up to whole units. A layout of one descriptor is the command's own descriptor, and the others go into one segment |
| `sgl_control` | | value written to `SGL_CONTROL` over USB before the first command and again after each core restart |
| `sgl_control_writes` | | list of `time_us:value` written to `SGL_CONTROL` while traffic runs |
| `poison_data_only` | 0 | 1 keeps `poison_rate` off the list and segment fetches and poisons the first piece of a chosen read, so that the abort follows the read by a fixed time |
| `status_data_only` | 0 | 1 does the same for `bad_status_rate` and cuts the status piece to one doubleword, so that it holds the reorder's write port for one clock |
| `delay_sweep_ns` | | `first:last`, every data completion of a port's `n`-th command is due a fixed delay after its read, swept evenly from first to last over the commands |
| `expect_status_codes` | | list of `code:count`, fewest commands that must end with each status code |
| `expect_fill_abort_hits` | 0 | fewest aborts that must come in the window of a fill's end, see Write-port check |
| `expect_queued_fills` | 0 | fewest fill pieces starting inside a row whose first row is written 64 clocks or more after the issuer presented them |
| `expect_fill_at_events` | 0 | fewest ports whose `FILL_BYTES` count moved within 1 us before a link loss of the port or a domain reset |
| `credit_stall` | 0 | 1 withholds back-end credit for 2 to 20 us after every 5 to 40 us |
| `flash_buffers`, `free_delay_ns` | 16, 2000 | unit buffers of the flash side and the time to free one |
| `flash_busy_buffers` | 0 | unit buffers that the flash side holds for itself from power-up. The credit probe of each `credit_rx_clk` reset frees one, so give as many as the case has `credit_rx_clk` resets, because a buffer still held at the end fails the run |
| `credit_lane_loss` | | list of `time_us:duration_ns` at which the credit lane stops |
| `link_loss` | | list of `port:time_us:mode`, for example `a:150:0 b:250:1` |
| `link_loss_duration_ns` | 5000 | how long a mode 0 link loss stops the forwarded clock |
| `domain_reset` | | list of `domain:time_us[:mode]` that reset one clock domain, for example `core_clk:160 tx_right_clk:300:pin` |
| `domain_reset_duration_ns` | 5000 | how long a `pin` domain reset stops its clock |
| `ppm_a`, `ppm_b` | 150, -220 | bridge clock offsets |
| `drift_ppm` | 20 | bound of each bridge's random drift |
| `osc_ppm` | 30 | offset of `osc_right` against `osc_left` |
| `flash_ppm` | 80 | offset of the credit clock |
| `lane_skew_ps` | | per-lane bridge skew drawn from 0 to this value (below 2000) with the seeded `$urandom`, as before the diagnostics |
| `lane_skew` | `random` | `random` draws each lane's skew from 0 to 1949 ps from the seed, `fixed` keeps the bridge model's 180 ps a lane plus 90 ps on port B, see Link diagnostics |
| `lane_skew_a`, `lane_skew_b` | | eight skews in ps for lanes 0 to 7 of that bridge, each 0 to 1949, in place of the drawn ones |
| `jitter_ps` | 100 | jitter bound of every bridge lane and of the credit lane, 0 to 900 ps, see Jitter. `+jitter_ps=<n>` on the simulation's command line replaces it |
| `lane_jitter` | | list of `port:lane:ps`, a bound of 0 to 900 ps for one bridge lane in place of `jitter_ps` |
| `stuck_lane` | | `port:lane:level` holds one lane of a bridge at 0 or 1 from the start |
| `diag_case` | | one of the directed diagnostics cases of Link diagnostics |
| `expect_first_read` | | `address:bytes` that the first data read of the run must have |
| `expect_reads_in_flight` | | fewest 512-byte reads that must be seen in flight at once on each port |
| `expect_commands_queued` | | fewest commands sent and not yet freed that must be seen at once on each port |
| `expect_chain_reads` | | fewest list fetches, over both ports, that must include a chain pointer |
| `target_mbps` | | lowest total back-end throughput that passes |
| `window` | 48 | commands built ahead of their status on each port |
| `progress_every` | 16 | status entries between progress lines |
| `timeout_us` | 2000 | simulated time limit of the run |
| `link_up_timeout_us` | 400 | simulated time by which the links must be up |
| `drain_us` | 60 | simulated time allowed for the back end, late completions and a forced retrain to settle (up to six times this) |
| `trace_readout` | 1 | 1 reads the whole trace ring over USB at the end of the run and compares it with the events, 0 checks only the trace registers and the writer rate |
| `trace_readouts_during` | 0 | readouts of the new part of the ring while the traffic runs |
| `trace_readout_every_us` | 100 | time between those readouts |
| `trace_ring_records` | 4194304 | records of the trace ring, see Trace ring wrap |
| `expect_trace_wraps` | 0 | fewest ring wraps that `TRACE_WRAPS` must count at the end |
| `trace_overwrite_unread` | 0 | 1 checks every readout record by record against the ring as it was when read, and lets the writer overwrite records before they are read, see Readouts overtaken by the writer |
| `trace_lap_at_us` | 0 | from this time on, the next readout waits until the writer is `trace_lap_records` ahead, and the host stops reading during it (implies `trace_overwrite_unread`) |
| `trace_lap_records` | three quarters of the ring | records of that readout |
| `trace_lap_pause_us` | 0 | how long the host stops reading, from the time 16 records of that readout have moved |
| `expect_lapped_records` | 0 | fewest records of that readout that must come from a later pass of the writer. At least one must come from the reader's own pass |
| `expect_wrapped_markers` | 0 | fewest drop markers read over USB at stream positions of one ring or more, see Drop markers in a wrapped ring |
| `expect_refreshes` | | fewest SDRAM refreshes that `SDRAM_STATUS` must count at the end |
| `flash_expected` | random | the number that the flash side expects before the first restart frame |
| `flash_restarts` | random | the flash side's restart count before the first restart frame |
| `flip_frame` | | list of data frames, counted on the wire from 1, that get one payload bit flipped |
| `flip_rate` | 0 | share of data frames on the wire that get one payload bit flipped |
| `lose_start` | | list of data frames, counted on the wire from 1, whose start symbol is destroyed |
| `corrupt_abort` | | list of abort frames, counted on the wire from 1, whose header gets one bit flipped |
| `reject_repeat` | | `frame:times`, the data frame at that count on the wire and its copies are rejected this many times |
| `ack_hold` | | list of `time_us:duration_us` during which the acknowledgement field stays where it was |
| `credit_drop` | | list of `time_us:count`, that many credit messages from that time on fail their CRC-8 |
| `credit_short_runs_us` | 0 | for this long after the flash side first aligns, every fourth credit message fails its CRC-8 |
| `expect_duplicates` | 0 | fewest duplicate frames that the flash side must discard |
| `expect_rejections` | 0 | fewest rejections that the flash side must count |
| `expect_training_blocks` | 0 | fewest back-end training blocks after the first restart frame |
| `max_timeout_replays` | | most replays that may start without a new rejection count |
| `expect_timeout_replays` | 0 | fewest replays that must start without a new rejection count |
| `expect_abort_units` | | the largest count of units sent in an accepted abort frame must be this |
| `expect_aborts` | 0 | fewest abort frames that the flash side must accept |
| `expect_aborts_after_last` | 0 | fewest accepted abort frames whose command's last data frame the flash side had already acknowledged |
| `max_frames_per_unit` | | data frames on the wire must stay below this many times the units delivered |
| `round_case` | | runs the port's commands in rounds of two, see Directed rounds |
| `rounds` | 0 | rounds of a `round_case`, which sets `commands` to twice this |
| `fetch_delay_ns` | | `first:last`, every descriptor fetch is answered this long after its MRd, drawn evenly |
| `last_piece_delay_ns` | | `first:last`, the last piece of every data read is sent this long after its MRd, drawn evenly |
| `late_empty_ns` | | `first:last`, the last two pieces of every data read of two or more pieces are sent this long after its MRd, drawn evenly, back to back with a successful completion without data between them, see Host memory model. Not with `last_piece_delay_ns` |
| `expect_retired_fetches` | 0 | fewest descriptor fetches of a round case that a link loss must retire |
| `expect_late_timeouts` | 0 | fewest reads that must time out before their late piece arrives |
| `expect_timeout_meets` | 0 | fewest timeouts met by their late piece within 2 core clocks |
| `expect_empty_meets` | 0 | fewest reads with a completion without data whose last piece is dropped one or two core clocks after the malformed event of that completion, see Timeout check |

The link loss modes are those of the bridge model: 0 stops the forwarded
clock, 1 corrupts the CRC of the next TLP, 2 sends a bad token, and 3 sends
one training pattern between two TLPs after the link is up.

## Domain resets

A `domain_reset` entry names a domain by its clock, in the bit order of
`SOFT_RESET`: `core_clk`, `port_a_rx_clk`, `port_b_rx_clk`, `tx_left_clk`,
`tx_right_clk`, `credit_rx_clk`, `sdram_clk` and `usb_clk`. Mode `soft`, the
default, writes the domain's bit to `SOFT_RESET` over the USB chip model,
which holds the domain in reset for 16 `usb_clk` cycles. For `usb_clk` the
testbench queues a read of `ID` right after the write, so that RXF# is low
when the domain leaves reset. Mode `pin` stops the reset source at the pins for
`domain_reset_duration_ns`, and exists only where a domain has a source of its
own:

| Domain | Source stopped |
|---|---|
| `port_a_rx_clk`, `port_b_rx_clk` | the bridge's forwarded clock (link loss mode 0) |
| `tx_right_clk` | `osc_right`, so PLL_UR loses lock |
| `credit_rx_clk` | `backend_credit_clock`, so PLL_LL loses lock |

Stopping `osc_left` would reset `core_clk`, `tx_left_clk`, `sdram_clk` and
`usb_clk` together, so those domains are reset only by `soft`. The PLL model
of `tb/cells` drops its lock three input periods after its input stops and
locks again 32 stable input cycles after it returns.

For every entry the testbench checks that the domain's bit of
`domain_in_reset` (the `RESET_STATUS` levels) rises within 20 us and falls
again within 100 us, and then probes the first access across the domain's
boundary. Each probe samples on the falling edge of the clock that takes the
access, so it sees what the next rising edge takes, and it fails the run if
the access is not taken in that clock or does not come within
`link_up_timeout_us`.

| Domain | First access | Taken in the first clock when |
|---|---|---|
| `core_clk` | the first TLP that each port in use presents to the core | `rx_ready` is high in the clock of the first `rx_valid`, on a header beat |
| `port_a_rx_clk`, `port_b_rx_clk` | the bridge's first token after the link trains again | the receiver opens the TLP on the word right after the lane marker and status word that end the bridge's last training block, with no framing error |
| `tx_left_clk`, `tx_right_clk` | the port transmitter's first word after its training blocks | that word is the flow-control token |
| `credit_rx_clk` | the credit message that completes the receiver's lock | the fields of that message are the receiver's fields in the clock that it locks |
| `usb_clk` | the read of `ID` queued during the reset | the I/O register takes RXF# low at the first `usb_clk` edge and OE# falls at the second, and the read returns `0x4E56_4D04` with status 0 |
| `sdram_clk` | the SDRAM controller's first command after its power-up wait (`SDRAM_POWER_UP_CLOCKS`, 2000 clocks in the testbench) | the chip stays deselected for exactly the wait, and PRECHARGE ALL with A10 high is taken by the I/O register at the first `sdram_clk` edge after it, edge 2001 after the release |

The testbench waits for each entry's time before it calls the task that
injects it. Verilator shares the arguments of that task between its forked
calls, so an entry that waited inside it took the domain of the last entry of
the list, and a case listing two domains reset the last one twice. No case of
the CI list named two domains until the diagnostics cases.

`make reset-probe-faults` (`tb/reset_probe_faults.py`) runs one reset case on
an edited copy of the tree for each planted fault and passes only if the
run's log shows the expected failure. It first runs each of the five cases
once on one unplanted build and plants nothing if one fails there. It takes
about two minutes a fault and is not part of CI.

| Fault | Case | Caught by |
|---|---|---|
| an idle word between the bridge's last training block and its first token | `reset_port_b_rx` | the receive probe |
| an idle word before the transmitter's first flow-control token | `reset_tx_right` | the transmit probe |
| the credit count never taken into the receiver | `reset_credit_rx` | the credit probe |
| the count taken one message after the lock | `reset_credit_rx` | the credit probe, through the busy buffer freed during alignment |
| two `RESET_STATUS` bits swapped | `reset_tx_right` | the `RESET_STATUS` check |
| the restart state sent after a transmit reset | `reset_tx_right` | the bridge's restart count, or the host model when the engine fetches for a command that the bridge failed |
| the core refusing a TLP beat while it holds none | `reset_core` | the core probe |
| the SDRAM power-up wait one clock long | `reset_sdram_clk` | the SDRAM probe |

The credit probe compares the message fields, which seldom change while
the credit receiver trains again. A receiver that takes the count one message
after the lock still holds the fields of a message from its eye search, and
those equal the lock message's fields whenever no count moved in between. With
`flash_busy_buffers` set, the probe therefore has the flash side free one of
its busy buffers in the clock in which the receiver starts its final message
alignment (`dut.credit.train_state` enters `TRAIN_ALIGN`). Every message from
then on carries a freed count one higher than any message before, so the lock
message differs from the messages of the eye search. The probe fails the run
if no busy buffer was left to free or if the lock message does not carry the
new count. `reset_credit_rx` holds two busy buffers, one for each of its
resets, and the fault is caught on the first reset (the receiver locked with
`0x000f002005` while the lock message carried `0x0010002005`).

A `tx_left_clk` entry probes port A's transmitter. The back-end
transmitter shares the domain, and its first frame after the reset is checked
only by the flash model and the scoreboard.

### Transmit reset rounds

A case with `reset_rounds` resets `tx_left_clk` or `tx_right_clk` through
`SOFT_RESET` many times while traffic runs (`tb/tb_reset_rounds.svh`). Each
reset goes through the same task as a `domain_reset` entry, so the
`RESET_STATUS` check and the transmit probe apply to it. The rounds start
with the first command, and the run fails if the traffic ends before all of
them were made.

| Key | Default | Meaning |
|---|---|---|
| `reset_rounds` | | list of `domain:count`, with `tx_left_clk` or `tx_right_clk` |
| `reset_round_gap_us` | `5:20` | `min:max`, random wait before each reset once its domain may be reset |
| `reset_round_aim` | `reads` | `reads` resets a domain only while its port's link is up with reads at the host, and `frames` places each reset at a random symbol of a back-end data frame |
| `mrrs` | | value written to `MRRS` over USB after `CPL_TIMEOUT`, which the host model then takes as the limit of every data read |
| `expect_reset_beats` | 0 | fewest resets at which the core wrote a TLP beat at the first `core_clk` edge after the transmitter's link reset asserted |
| `expect_cut_frames` | 0 | fewest `tx_left_clk` resets that cut a data frame on the wire |

The testbench samples `a_tx_valid` and `a_tx_ready` (`b_` for port B) on
every falling edge of `core_clk`, and counts a beat when the first rising
edge after `tx_left_reset` (`tx_right_reset`) rises takes one. The Resets
table of the specification says that this beat is taken and lost. A reset
of a port whose link was up must be followed by a link loss and a relink at
the bridge within `link_up_timeout_us`.

With `frames`, a round waits for the start symbol of a data frame at the
flash model, draws a point evenly over the frame's 5,984 ns, and writes
`SOFT_RESET` that long after the start less the latency of the previous
write, from the call to the rise of `tx_left_reset` (about 330 ns). A point
within the latency lands in the next frame when that one follows at once.
The run prints where each reset asserted, as the flash model sees the wire a
few symbols late, and counts the resets in each third of a frame.

At every `tx_left_reset` after the first restart frame, the flash model
checks the first data or abort frame after the reset ends. When a frame up to
the newest one was not acknowledged by a credit message that left before
that frame started, the engine cannot have known it acknowledged, so the
frame must start a replay (a new replay field). Where the replay starts is
checked by the rules above. Otherwise the run fails with
`frame N is the first frame after the tx_left_clk reset at T us and is not a
replay`. A reset counts as cutting a data frame when the model saw a data
frame cut between the reset and that first frame.

The transmitter's forwarded clock stops while its domain is in reset. The
flash model and the bridge model take a clock with no sample for 20 ns as
stopped. The flash model then ends the frame on the wire as cut, keeps its
lane deskew and takes the word phase again from the next lane marker, and
sends credit messages meanwhile, so the credit receiver keeps its lock. It
aligns again from the start if no marker comes within 2 us. Without this the
model read the rest of a cut frame as payload and aligned again 2.4 us later,
so the credit receiver lost its lock and searched its eye again for about
80 us. The bridge model takes the stopped clock as a link loss, and counts an
outbound edge near its sampling point only once the clock has run for 20 ns
after it, because the edges of an asynchronous reset at the stop are not the
link's timing.

In every run without dropped completions or late SGL tails, a command that
was active at a link loss and ends with SC 0x22 must have sent no MRd after
the last relink before its status, because a failed command sends no
further MRd and no TLP queued before a loss leaves after the relink. A
command that failed at one loss and got its status only after a second
relink is checked against the second relink alone.

| Case | List | Drives | Checks besides the usual |
|---|---|---|---|
| `reset_tx_small_reads` | full, seeds 41 to 43 | `MRRS` 16 and one-unit commands on both ports, 30 resets of each transmit domain while reads are at the host | at least one beat written at the first edge, a relink after every reset, no stale MRd |
| `reset_tx_small_reads_short` | CI | the same with 4 resets of each domain | a relink after every reset, no stale MRd |
| `reset_tx_left_replay` | full, seeds 52 to 54 | four-unit commands on port B, 60 `tx_left_clk` resets at random points of data frames | a replay first after every reset that left frames unacknowledged, at least 30 resets that cut a data frame |
| `reset_tx_left_replay_short` | CI | the same with 10 resets | as above, at least 4 resets that cut a data frame |

## Core restart

After a core reset the engine sends state `0x5` in its training blocks until
each link is up. The bridge model then fails every command that it has sent
without a status, hands their CIDs to the scoreboard, and counts commands,
slots and status entries from zero, so a command queued but not yet sent is
sent afterwards with a new number. The scoreboard accepts exactly one end per
command, a status entry or a failure by the bridge, and fails the run on a
status for a command that the bridge has failed. Each bridge counts the
restarts that it sees, power-up included, and the run fails unless each port
in use saw one more than the case's `core_clk` resets.

## Flash model

The flash model (`tb/models/flash_model.sv`) deserializes the eleven back-end
lanes and sends the 64-bit credit message on its own clock. It holds the next
number that it expects and treats every frame by the rules of the
specification's section on acknowledgement and replay. Only accepted data and
abort frames reach the scoreboard, so the stream check stays byte for byte.
Every accepted data frame holds one of `flash_buffers` unit buffers for half to
one and a half times `free_delay_ns`, and the freed count of the credit
message counts the buffers as they free. A restart frame with a good CRC
counts as a restart, discards the buffers of every command whose last unit or
abort frame has not arrived, and starts the freed count again from the
buffers that are then free. An abort frame that follows a command's last
data frame discards the complete command, and its count of units sent must
equal the command's units. Before the first restart frame the flash side
expects a random number and reports a random restart count, so the engine
cannot rely on either.

The model reads every frame as the engine sent it, before any fault that it
injects itself, and fails the run on any of these breaches:

* a frame before the first restart frame, or before a credit message with an
  advanced restart count has left the flash side,
* a new data frame beyond the freed count of the last credit message that
  left whole (replayed frames are not counted),
* a frame number that is not one above the previous frame's within one
  value of the start symbol's replay field, or a new frame more than one
  above the last new one,
* a replay (a change of the replay field) that starts after the oldest frame
  that the flash side has not accepted,
* a replayed frame whose header or CRC differs from its first copy,
* a fifth replay in a row without the expected number moving that has fewer
  than two training blocks before it,
* a unit index out of order within a command, or an abort frame whose count
  of units sent differs from the units accepted,
* a CRC error, a training symbol inside a frame, or a symbol outside a frame
  that the model did not cause,
* an end of training (the first idle or start symbol after a training block)
  before four consecutive good credit messages could have reached the engine.

The last check keeps the last 64 credit messages as sent, each with the time
at which its last bit left and whether it was good. A message counts as bad
when its CRC-8 was spoiled, when the credit lane or the credit clock was
stopped during it, or when the testbench reset `credit_rx_clk` through
`SOFT_RESET` during it. When the back end leaves training at time `t`, the run
of good messages whose last bit left by `t - 28 ns` must be at least four long.
The bound is derived as follows.

| Step | Delay at least |
|---|---|
| the fourth message of the run is decoded, at the earliest when its last bit is in | 0 |
| `credit.locked_sync` brings the lock into `core_clk` through two flops | 20 ns, one `core_clk` period |
| `backend_tx.locked_sync` brings it into `tx_left_clk` through two flops | 8 ns, one transmit clock |
| the training block on the wire finishes whole | 0 |

The observed time is later than the launch at the engine's pins by the
model's deserializer and its 8 ns poll, so the check errs on the lenient
side by up to about 12 ns. A message takes 128 ns, so a receiver that
locked after three messages is caught whenever the run is short.

In the ordinary cases the flash side sends good messages during the whole
eye search of the credit receiver, and every end of training in the CI list
followed a run of at least 63 good messages, which is as far as the record
reaches. The receiver restarts its
message count when it enters alignment, which the flash side cannot see, so
there the check cannot tell a receiver that locks after three messages from
a correct one. `credit_short_runs_us` therefore spoils every fourth message
for a while after the flash side first aligns. During that time only a
receiver that locks early can lock, and it fails the check. Case
`credit_lock_runs` of the CI list uses it.

A status entry is checked against the flash side as it arrives at the bridge
model. A success needs every unit of the command accepted and a credit message
that left whole with an acknowledgement past its last frame. An error status
of a command that sent units needs its abort frame accepted and acknowledged
in the same way.

Faults are injected only where a case asks for them. A flipped payload bit or
a corrupted abort header makes the frame fail its CRC. A destroyed start
symbol hides the whole frame, so only the engine's acknowledgement timeout
recovers it. A forced rejection treats a good frame as a bad one. An
acknowledgement hold freezes the acknowledgement field, and the
acknowledged-command check with it, while the flash side goes on accepting,
so a hold longer than `ACK_TIMEOUT` makes the engine replay frames that were
accepted. A requested fault that never found its frame or message fails the
run at its end.

With `+flash_verbose` on the simulation's command line, the flash model
prints a note for every accepted frame, rejection, replay, alignment and
clock stop.

## Host memory model

Every command gets its own pages, drawn at random below the command window
and anywhere in a 48-bit space above 4 GB, so reads use both the 3 DW and the
4 DW MRd form. Data doubleword `i` of command `k` is a hash of the seed, `k`
and `i`, so the scoreboard knows the expected stream without storing it. PRP
data pages are scattered, and PRP lists follow the specification's layout,
chaining to a new list page after 511 entries when more than one entry is
left, so a 4 MB command with PRP1 at a doubleword offset needs three list
pages. A bad chain pointer has some of its bits 11:0 set. The model keeps
every data word of a live command, so long commands need a small `window`. An
SGL command has up to 48 data blocks of random doubleword-aligned length and
address, spread over up to 15 segments. With `sgl_block_bytes` every block
length is drawn from the case's range and a command has as many blocks as
its length needs, still over up to 15 segments. The run prints the blocks
and their average length. A command's memory is freed when its
status arrives.

The model fails the run on any MRd that breaks these rules:

* Fmt `000` or `001` and Type `00000`, with the 4 DW form only for addresses
  above 4 GB, and TC, TD, EP, Attr and the reserved bits of DW0 all zero,
* the port's requester ID, First DW BE `0xF`, and Last DW BE `0xF`, or `0x0`
  for a 1 DW read,
* a tag index that has no read outstanding,
* a doubleword-aligned address, at most 512 bytes, and no 4 KB page crossing,
* only memory of a live command of the same port, within one PRP entry or SGL
  data block, one unit, and the command's length, or within one descriptor
  region,
* the worst-case completion credit of all reads outstanding at the host, at
  most 352 beats.

Each read is cut into completions at 64-byte or 128-byte host boundaries, and
every completion gets its own delay. An oversized completion (`oversize_rate`)
is one piece stretched to 132 bytes with a true byte count and lower address.
The next piece of the read then starts where the stretched one ends, so it
starts inside a block and breaks the split rule too, unless the stretch
happens to end on a 64-byte boundary (a stretched first piece of a read that
starts 60 bytes into a block). A piece sent twice
(`duplicate_piece_rate`) is an exact copy, due 50 to 400 ns after the
original, and another piece of the same read is held back until 100 to 400 ns
after the copy. Three times in four that piece has the copy's length when the
read has one, so that the copy makes up the missing bytes exactly. The copy
is not part of the read's credit reservation, and a read with another
injected error gets no copy.

An overlapping piece (`overlap_piece_rate`) is built from three pieces of the
read: an old piece, a new piece of one block that lies next to it, and a third
piece at least as long as the old piece's block next to the new one. The
extra piece carries that block and all of the new piece, with a true byte
count and lower address, so it is at most 128 bytes. It is due 50 to 400 ns
after the old piece, and the new piece and then the third piece are held back
until 100 to 400 ns after the one before. When the extra piece arrives, the
bytes remaining still include the new and the third piece, so it fits them.
It overlaps the old piece's block and fails the command with SC 0x04, and it
records its blocks, so the new piece that follows is a repeat. The third
piece keeps the read open until after both, and the read completes on the
completer's own last piece, with no timeout, no drop and no retrain. Like the
copy, the extra piece is not part of the credit reservation, and a read with
another injected error or a copy gets none. With `reorder 1` the pieces of all
outstanding reads leave in the order of their delays. When a port's bridge
sees its link go down, the model forgets the port's pending completions and
outstanding reads, and drops every MRd that the bridge received before the
loss, as the specification's link-loss rules say. It answers every MRd that
arrives after the relink, so an MRd queued before the loss and sent after the
relink is answered, and it fails the run once its tag index is granted again.

A piece split inside a block (`split_piece_rate`) is made by cutting one piece
of a data read at a doubleword that is not on a 64-byte boundary. The piece is
the read's first, a middle one (reads of three or more pieces) or its last, in
turn, or the only piece of a one-piece read, and the cut is drawn evenly over
the piece's doublewords off a boundary. When the place in turn has no such
piece (no middle piece, or a piece of one doubleword or of two across a
boundary), the next place is taken and the turn stays, so the three places
come in turn wherever the pieces allow. A read with no place to cut is left
whole. The first half ends inside a block and the second starts inside it, so
both are malformed, and each gets its own delay. Neither records a block, so
the two halves count all their bytes and the read completes on its own pieces
with no timeout. The extra header is not part of the credit reservation, and a
read with another injected error, a stretched piece, a copy or an overlapping
piece is not split. The run prints how many cuts fell at each place.

With `late_empty_ns`, a data read of two or more pieces keeps its last two
pieces back and sends them together at the drawn time, with a completion
without data between them (Fmt `000`, Length 0, status successful), which
carries the byte count and lower address of the last piece. It is malformed
for its missing data alone, so its command fails with SC 0x04 when it is
taken before the tag's timeout. The three TLPs are queued in one clock, and
the piece in front keeps the reorder busy while the other two arrive, so
their headers reach the reorder back to back. It judges them two core clocks
apart, because it takes no beat in the clock after a completion that ends in
its header beat. A read of one
piece is answered like any other, so that no more than eight reads of a
port wait at once and no quarantine forces a retrain. The completion without
data is not part of the credit reservation, and a read with another injected
error gets none.

### Bit Buckets

With `bit_bucket_rate` set, each SGL block is drawn as a Bit Bucket (type
0x1) at that rate, and a quarter of that rate is the share of commands that
are one Bit Bucket, half of them in the command's own descriptor. A Bit
Bucket is drawn in one of six shapes: zero length, 1 to 16 doublewords,
more than one unit and up to three, from its offset across the next unit
end, to the next unit end and then a whole unit (or one or two whole units
from a unit start), and a pair of adjacent Bit Buckets. Every shape is cut at
the command's end. A block that would end the command is a Bit Bucket at the
same rate, and at half the rate a zero-length Bit Bucket follows the last
block. The run prints how many of each shape, first and last ones included,
it drew.

A Bit Bucket's address is ignored by the engine, so the model draws it at
random, half the time as any 64-bit value and otherwise in pages of its own
(up to 64 KB long). Those pages hold no data, and a read that touches one
fails the run as a read of a Bit Bucket. The scoreboard expects zeros for the
bytes of every Bit Bucket in the command's stream. With `bad_pointer_rate`, a
spoiled Bit Bucket gets a length that is not a doubleword multiple instead of
a misaligned address, because its address is never checked.

`sgl_layout` replaces the random draw with fixed layouts, and
`delay_sweep_ns` gives the data reads of each command one fixed completion
delay, so that the time of an abort can be swept against a fill.

## Expected status

A command must end with exactly one status entry, and the scoreboard accepts
these codes:

| Command | Status accepted |
|---|---|
| no injected error | success, with every unit exact and in order |
| a poisoned, bad-status or oversized completion, a piece sent twice, an overlapping piece or a piece split inside a block | SC 0x04 |
| a dropped completion, late or not | SC 0x22 |
| a bad PRP pointer, chain pointers included | SC 0x13 |
| an unknown SGL descriptor type | SC 0x11 |
| a misaligned SGL segment, or a segment chain over the limit | SC 0x0D |
| SGL data blocks that do not add up to the command | SC 0x0F |
| a misaligned SGL data block | SC 0x0D or SC 0x13 |
| an SGL Bit Bucket, zero length included, in a walk whose command-started record shows the enable cleared | SC 0x11, never success |
| a Bit Bucket of a length that is not a doubleword multiple | SC 0x0D |
| a Bit Bucket beyond the command's length | SC 0x0F |
| sent before a link loss of its port and without status then | also SC 0x22, or success |
| sent before a core restart and without status then | failed by the bridge, and no status |

A command with two injected errors may end with the code of either. A
failing command may have sent some units, and the flash side must then see
them in order followed by one abort frame whose count of units sent is the
number of units accepted. A failing command that sent no unit must send no
abort frame. An abort frame may also follow the command's last data frame,
when the walk fails the command after every unit has left, and then counts
every unit of the command. A success must follow the acknowledgement of the command's last
frame, and an error after units were sent the acknowledgement of its abort
frame.

## End-of-run checks

When every command has its status, credit stalls end, and the testbench waits
for the back end to drain. It then reads these counters by hierarchical name:

| Signal | Expected |
|---|---|
| `dut.core.port_a.issuer.tags_free`, `dut.core.port_b.issuer.tags_free` | 32 |
| `dut.core.port_a.issuer.quarantined`, `dut.core.port_b.issuer.quarantined` | 0 |
| `dut.core.port_a.issuer.credit_free`, `dut.core.port_b.issuer.credit_free` | 352 |
| `dut.core.port_a.reorder.slots_free`, `dut.core.port_b.reorder.slots_free` | 8 |
| `dut.core.drain.credit_held` | the flash side's buffer count |

It also checks that the flash side holds no unit buffer, that no frame
failed its CRC unless the model made it fail, that the flash side expects the
number after the last new frame and the last credit message acknowledges it,
that every requested back-end fault was injected, that the host has no read
outstanding, and that each bridge counted as many status entries as the
scoreboard. If one of these names does not exist in the RTL, the build fails.
A case with `duplicate_piece_rate` must have sent at least one piece twice,
one with `overlap_piece_rate` at least one overlapping piece, and one with
`split_piece_rate` at least one piece split inside a block.
A case without `link_loss`, `domain_reset`, dropped completions,
`sgl_late_tail_us` or the losses of a round case must end with no host link lost, because only a
quarantined tag makes the engine force a retrain.

The back-end line gives the data frames on the wire against the units
delivered, the rejections counted, the duplicates, the replays and those that
started without a new rejection count (on the acknowledgement timeout), and
the training blocks after the first restart frame. The `expect_*` and `max_*`
keys of the back end fail the run when these counts miss their bounds.

When the time limit is reached, the testbench prints these counters, each
port's `commands_active`, the bridges' flow-control counts and the flash
side's alignment, to show where traffic stopped.

The testbench then reads the same figures over the USB chip model, and a
read that times out or is not answered with status 0 fails the run:

| Register | Expected |
|---|---|
| `TAGS_FREE_A`, `TAGS_FREE_B` | 32 |
| `CREDIT_FREE_A`, `CREDIT_FREE_B` | 352 |
| `SLOTS_FREE` | `0x0808` |
| `COMMANDS_ACTIVE`, `FRAMES_UNACKED` | 0 |
| `LINK_LOSS_A`, `LINK_LOSS_B` | the link losses that the testbench saw at each bridge since the link came up after the last core restart, because a core restart clears every count and is no link loss |
| `DROPPED_CPL_A`, `DROPPED_CPL_B` | 0 when no completion was sent late and no link was lost, the late pieces of the timed-out reads with `fetch_delay_ns` or `last_piece_delay_ns`, else only printed |
| `ID` | `0x4E56_4D04` |
| `SGL_CONTROL` | the value last written, with `sgl_control` set |
| `FILL_BYTES_A`, `FILL_BYTES_B` | see Bit Bucket enable and fill count |

The throughput line gives the back-end payload of each port over the time
from the first command to the last frame. With `target_mbps` set, a lower
total fails the run. The payload is counted in whole units as the flash side
accepts them, so the zeros of Bit Buckets count as payload delivered to the
back end although no host read brought them.

## Directed rounds

With `round_case` set, each port sends its commands in rounds of two and
waits for both statuses before the next round. The first command meets the
case's event and the second needs no descriptor (one unit, PRP1 page
aligned, or an SGL command whose own descriptor holds its data). The
testbench builds the commands with a fixed shape through the host model
(`forced_units`, `forced_offset` and `wrong_length`, by command key).

| `round_case` | First command | Event | Checked in each round |
|---|---|---|---|
| `list_fetch_loss` | PRP, 2 units, PRP1 at page offset `0x100`, a 16-byte list | the list fetch is answered by one CplD, and the bridge sends a training pattern right behind its last doubleword after 0 to 3 idle words, in turn | the link was lost, the first command fails with SC 0x22 when its fetch had no read-done event by the loss, and the second command succeeds when the host took none of its reads before the loss |
| `segment_fetch_loss` | SGL, two 4 KB blocks in one segment | as above, behind the segment fetch | as above |
| `list_fetch_reset` | as `list_fetch_loss` | the list fetch is held, a `SOFT_RESET` of the port's receive domain is written, and the fetch is answered 100 to 400 ns after the write begins, swept over the rounds | as above, and the domain-reset probes |
| `list_fetch_timeout` | as `list_fetch_loss` | with `fetch_delay_ns`, the list fetch answered near its timeout | the timeout check below, and the second command succeeds |
| `misaligned_prp1` | PRP, 2 to 4 units, PRP1 at page offset `0x101` to `0x103`, so PRP2 is a list pointer | none | SC 0x13, and the host fails the run on any MRd of the command |
| `length_field` | PRP, one unit, whose first read's second piece carries 64 bytes with a Length field of 15 or 17 doublewords, in turn | none | SC 0x04, then `TAGS_FREE` 32 and `CREDIT_FREE` 352 over USB before the second command is sent |

The host model fails the run on any MRd of a command whose PRP1 is not
doubleword aligned, in every case, because the interface document allows no
MRd for such a command. A wrong Length field counts as one malformed
completion in the trace comparison. At the end a round case fails unless
every round ran, every requested training pattern was sent, every Length
field was spoiled and checked, and at least `expect_retired_fetches`
fetches had no read-done event by the loss.

### Timeout check

With `fetch_delay_ns` or `last_piece_delay_ns`, the testbench matches every
read-done, timeout and dropped event of the trace input with the read that
the host took last for that tag index before the event, and fails the run
when its tag differs. For each read:

* a read with a timeout event has no read-done event, before or after it,
  and exactly one dropped event for each late piece,
* a read without a timeout event has no dropped event,
* a command with a timed-out read ends with SC 0x22, and one without with
  success,
* `DROPPED_CPL_A` and `DROPPED_CPL_B` equal the late pieces of the timed-out
  reads of the port.

With `late_empty_ns` the malformed events are matched to the reads as
well, and a read with a completion without data is checked by these rules
instead:

* a read with a timeout event has no read-done event, and either one
  malformed event (the completion without data, taken before the timeout)
  and one dropped event (the last piece), or no malformed event and two or
  three dropped events (the completion without data, the last piece and the
  piece ahead of them when it came after the timeout),
* a read without a timeout event has no dropped event and exactly one
  malformed event,
* a command ends with the code of the first of its reads' malformed and
  timeout events, either code when they are within 2 clocks,
* `DROPPED_CPL_A` and `DROPPED_CPL_B` equal the dropped events of the
  timed-out reads of the port.

A dropped event of a read that had no timeout event and no link loss is the
fault that the two `error_timeout_meets_empty_completion` cases look for:
the last piece judged in its tag's timeout clock right behind the completion
without data, dropped and counted while the tag was never timed out and was
then freed by those bytes. The reorder unit takes no beat in the clock after
a completion that ends in its header beat, so the last piece is judged one or
two clocks after the completion without data. The run prints every read whose
last piece is dropped one or two clocks after its completion without data was
found malformed, and `expect_empty_meets` fails the run when too few did. A
read whose timeout is held off in that clock and whose piece is taken against
the live tag shows no such read, because a failed command's read writes no
read-done record, so this count sees only the meets that time out.

A completion that arrives in the clock of its tag's timeout, or later, is
therefore dropped and counted, and its bytes release the quarantined tag,
because the run must also end with no link lost and every tag and credit
back. The run prints, for each timed-out read, the core clocks from the
timeout event to the event of its late piece, and counts a meet when that is
2 clocks or less. `expect_late_timeouts` and `expect_timeout_meets` make the
check fail when too few reads met their timeout.

### Round cases

| Case | List | Rounds | Wall on `53534f2` | Fails on `53534f2` |
|---|---|---|---|---|
| `walk_list_fetch_loss` | full | 4 | 53 to 71 s | seeds 21, 2 and 3: time limit with the second command of round 0 or 1 never walked |
| `walk_list_fetch_loss_short` | CI | 2 | 29 s | seed 21, as above |
| `walk_segment_fetch_loss` | full | 4 | 49 to 73 s | seeds 22, 2 and 3: time limit with the second command of round 0, 1 or 2 never walked |
| `walk_segment_fetch_loss_short` | CI | 2 | 32 s | seed 22, as above |
| `walk_list_fetch_reset` | full | 12 | 168 to 172 s | seeds 23, 2 and 3: time limit with the second command of round 0 or 1 never walked |
| `walk_list_fetch_reset_short` | CI | 4 | 67 s | seed 23: time limit with the second command of round 1 never walked |
| `walk_list_fetch_timeout` | full | 16 | 115 to 173 s | seeds 24 and 2 (rounds 5 and 3), time limit. Seed 3 passed |
| `walk_list_fetch_timeout_short` | CI | 4 | 45 s | passed with seed 24 |
| `error_prp1_misaligned_list` | CI | 4 | 6 to 8 s | seeds 25, 2 and 3: the host model sees the list fetch of round 0 |
| `error_length_field` | CI | 4 | 11 to 12 s | seeds 26, 2 and 3: 31 tags and 312 credit beats free after the status of round 0 |
| `error_timeout_meets_completion` | full | 24 commands a port, both ports | 109 to 151 s | seeds 27, 2 and 3: 2, 5 and 3 of 384 reads timed out and were then taken as done |
| `error_timeout_meets_completion_short` | CI | 8 commands | 51 s | passed with seed 27 |

The wall times are those of the failing runs, three at a time, and a
failing round case runs on to its time limit. No run of these cases has
passed yet, so the wall time of a whole passing run is not known. The short
cases of the CI list take the first rounds of the full ones. The timeout and
meet cases hit only on some draws, so their short cases passed on
`53534f2`, and the check of a meet is asked for in the full case alone.

The two cases of a completion without data fail on `7462be4`, whose reorder
unit judged the next header in the clock after such a completion, and pass
on `6f1361c`. The short case's seed was chosen by running seeds 1 to 20 of
it on the testbench of `9913f6d` with the mended RTL, where 11 of the 20
seeds dropped one to three last pieces two clocks after their completion
without data, each with a timeout event, and seeds 1 to 6 with the RTL of
`7462be4`, where seeds 1, 4 and 5 failed as above. With
`expect_empty_meets 1` the case passes seed 1 on the mended RTL, fails it on
the RTL of `7462be4`, and fails seed 4 of the mended RTL, which shows no
such meet, on the fewest meets asked for.

| Case | List | Size | Fails on `7462be4` | Passes on `6f1361c` |
|---|---|---|---|---|
| `error_timeout_meets_empty_completion` | full | 100 commands a port, both ports | seed 31 (596 s): 7 of 1,588 reads met their timeout clock, each with a dropped event and no timeout event | seeds 31, 2 and 3 (667 to 692 s), with 9, 7 and 8 last pieces dropped two clocks after their completion without data, each with a timeout event |
| `error_timeout_meets_empty_completion_short` | CI | 10 commands a port, both ports | seed 1: 1 of 160 reads, as above | seed 1, with 2 last pieces dropped two clocks after their completion without data, each with a timeout event, and at least 1 asked for |

`make test-ci TB_JOBS=3 TB_BUILD_JOBS=3` on `53534f2` with these cases ran
70 cases in 2092 s of simulation wall time: 64 passed and 6 failed. Five of
the failures are the new cases above. The sixth is `error_bad_pointer`
(seed 14), whose random bad-pointer command has PRP1 not DW aligned and a
list, and whose list fetch the host model now refuses, the same fault as
`error_prp1_misaligned_list`.

The testbench reads the diagnostics registers over the USB chip model, like
every other register, and predicts each lane's eye search from the bridge
model and the cell models of `tb/cells`.

### Lane skew

Each bridge lane gets its own skew, drawn from 0 to 1949 ps from the case
seed. The draw uses a generator of its own, but that does not keep the other
random choices of a case. The IDDRX2F cell model takes a random bit from the
shared `$urandom` stream for every edge inside its window, and the eye
searches of the three receivers meet thousands of such edges before the
first command is built (10,759 to 11,384 in `runs/43-prp-chain-rate`). The
commands, their PRP shapes and every later draw therefore move with the
skews, and also with any RTL change that moves the training, so compare the
rates of two trees only on the same command stream. The limit keeps 50 ps
below the specification's assumed skew of 1 UI. `lane_skew fixed` keeps the
old pattern of 180 ps a lane plus 90 ps on port B, `lane_skew_ps` keeps the
old draw from the seeded `$urandom`, and `lane_skew_a` or `lane_skew_b` sets
all eight skews of one bridge. Every run prints the skews.

### Jitter

The bridge model (`tb/models/bridge_model.sv`) shifts every edge of every
lane on its own, and the flash model (`tb/models/flash_model.sv`) does the
same on the credit lane, within one bound, 100 ps unless the case sets
`jitter_ps` or `lane_jitter`. Half of the edges, drawn at random, are shifted
by `-(bound - 10) ps` and the others by `+(bound - 10) ps`, and every edge
then gets a further shift drawn evenly from -10 to +10 ps. A bound below
10 ps is drawn evenly within the bound alone. The cell models of `tb/cells`
are unchanged.

The forwarded clock (the credit clock on the credit lane) is delayed by the
largest bound of its lanes, and each lane edge by that delay plus its skew
and its shift, so that no delay goes negative and the phase of an edge
against its clock is the skew plus the shift. Each edge waits in a process
of its own, because a lane delay can then exceed one UI. The jitter draws use
a generator of each model's own, seeded from the case seed. The credit lane
has no skew and takes the same bound as the bridge lanes, because the
external interface timing budgets give the flash board the same data jitter
as the bridge.

A bound of `J` leaves an eye of `2000 - 120 - 2J` ps in which a tap passes
every dwell, 1680 ps at the default and 910 ps, the link budget's narrowest
passing window, at 485 ps (`diag_budget_eye`). The even part of the shift
reaches 20 ps further towards each edge, so the tap in that zone passes some
dwells and fails others, and a lane set there takes bit errors in traffic.
The even part is kept below one tap so that at most one tap at each edge can
go either way.

### Eye prediction and tolerance

The bridge changes its clock and lanes at the same instant, the clock reaches
IDDRX2F through cell models with no delay, and a data edge reaches the
sampling flops `skew + shift + 25 ps x tap` after its clock edge. IDDRX2F
gives a random bit for an edge less than 60 ps before a sampling edge or at
most 60 ps after it. Take `phase` as the edge's unshifted delay modulo the bit
time. The check sorts every tap of a lane into one of three classes:

| Class | Phase | Dwell |
|---|---|---|
| passes | in (60 + J, UI - 60 - J] | no shifted edge reaches the sampling zone |
| either | in (60 + J - 20, 60 + J] or (UI - 60 - J, UI - 60 - J + 20] | only the even part of the shift reaches it |
| fails | elsewhere | half of the edges or more reach it, and a dwell passes with a probability below 10^-8 |

A tap is also taken as either when its class differs between nine bit times
and skews, the bridge's offset less the drift bound, the offset and the
offset plus the drift bound, each with the skew 1 ps lower, equal and higher.
These cover the model's phase error:

| Source | Phase error |
|---|---|
| the bridge's bit time differs from 2000 ps by its offset and drift, and the phase of tap 127 is taken up to 2.6 bit times (5124 ps) from its clock edge | 2.6 x 2000 ps x (offset + drift), 0.9 ps at 150 + 20 ppm, 1.8 ps at 300 + 50 ppm |
| the bridge model and the simulator round every edge to 1 ps | 1 ps |

The prediction then runs the specification's eye search over every choice of
the either taps, with the minimum width of 11 taps on the host lanes and
none on the credit lane, and keeps each distinct result. A lane passes when
its window is one of them, its set tap is the centre of its own window,
rounded either way, and its set tap lies within one tap of the predicted
centre, the centre of the taps of its window that always pass.

The one-tap tolerance follows from the width of the either zone. The zone of
an edge is 20 ps of shift plus about 2 ps of spread between the nine
predictions, less than the 25 ps tap, so at most one tap at each edge of the
eye can go either way, and the check fails the run when two neighbouring
taps do. The found window's first tap is therefore the first tap that always
passes or the one below it, and its last tap the last that always passes or
the one above it. Its centre lies within half a tap of the predicted centre,
and the set tap, rounded either way, within one tap. A status change during
the search cannot widen this, because the specification's position rule
passes a tap that differs at two positions only.

The credit lane's phase is `25 ps x tap` plus its shift, because PLL_LL's
edge clock is phase aligned to the forwarded credit clock in the PLL model.
At the default bound its window is 7 to 73 with 6 and 74 going either way,
and its set tap 40.

### End-of-run checks

After the end-of-run register checks, every run reads:

| Register | Expected |
|---|---|
| `LANE_RESULT` of every lane of each receiver whose link is up | valid, transition seen, no window and too narrow flags clear, reserved bits 0, a window that the prediction allows, its set tap within one tap of the predicted centre, rotation and one-clock bits 0 on the credit lane |
| `TRAINING_STATUS` of both host receivers that are up | at least one attempt |
| `LANE_RESULT` of credit lanes 1 to 7, and of receiver 3 with `DIAG_SELECT` written `0xFFFF_FFFF` | 0 with status 0, and `DIAG_SELECT` reads back `0xFFFF_FFFF` |
| `RX_CLOCK_A_KHZ`, `RX_CLOCK_B_KHZ`, `CREDIT_CLOCK_KHZ` | 250,000 x (1 + offset x 10^-6) within 50 + 250,000 x drift x 10^-6 + 1 kHz, read at least 90 us after the last stopped clock or core reset of the case |
| `PLL_LOCK` | 7 |
| `LINK_LOSS_A`, `LINK_LOSS_B` modulo 256 | the sum of the port's four `LOSS_CAUSES_x` fields and its two `LOSS_RETRAINS` fields, modulo 256 |

The frequency tolerance is one count of the 40 us window (50 kHz) plus the
bridge's drift bound, about the offset that the case sets, so port A reads
250,038 kHz within 56 kHz and the credit clock 250,020 kHz within 51 kHz by
default. The credit receiver's attempt count is checked only in
`diag_credit_pll_loss` and in its unit test. After a core reset the credit
receiver trains again only after a loss of its own, so when it has made no
attempt since the reset its lane and `TRAINING_STATUS` must read 0.

### Directed cases

Each case sets `diag_case`, which runs beside the case's traffic and is
awaited before the end-of-run checks. A read that is to end without an answer
must end with status `0x03` and data 0 no later than 1 us after the time of
an `ID` read, which leaves 32 core clocks (640 ns) and the response's bytes.

| Case | Wall | Checks |
|---|---|---|
| `diag_stuck_lane` | 28 s | port A lane 3 held at 0 while port B runs: after 150 us `TRAINING_STATUS` shows step 2 with mask `0x08` and at least two attempts, lane 3 reads valid with no transition, window 0 to 127 and set tap 63, the other lanes their predicted windows, and `LINK_LOSS_A` stays 0 |
| `diag_clock_stop` | 73 s | port A's forwarded clock stopped for 100 us at 60 us: 85 us later `RX_CLOCK_A_KHZ` reads 0, `RX_CLOCK_B_KHZ` its rate and `PLL_LOCK` 7, a lane read and a training-status read of port A end with status `0x03`, and port B ends commands while the clock is stopped |
| `diag_slow_clock` | 66 s | port A's forwarded clock at 10 MHz: a read of lane 3 ends with `0x03`, then a select of lane 5 and its read are queued at once and the clock is restored when the select is answered; the read returns lane 5's value as read before, and `DIAG_READS` moves by one timeout, one discarded answer and two read numbers. After a forced retrain, a lane read and a `TRAINING_STATUS` read are queued at once and port A's clock is held from the lane read's arrival until two clocks after the second read's. The lane read ends with `0x03`, its late answer must be discarded while the second read waits for the request side (seen at the register bus), the second read returns its own value, and `DIAG_READS` again moves by one timeout, one discarded answer and two read numbers. After another forced retrain, six rounds queue the same two reads with port A's bit time at 50 to 75 ns and restore the clock when the second read arrives: every lane read ends with `0x03`, every `TRAINING_STATUS` read ends with `0x03` or its own value, at least one gets its own value, and in at least one round a late answer must arrive after the second read has launched, so that only its read number rejects it. A forced retrain then gives a clean eye search for the end-of-run checks |
| `diag_credit_pll_loss` | 25 s | the credit clock stopped for 5 us, so PLL_LL loses lock: `PLL_LOCK` reads 3 and a credit lane read `0x03`, the lane result read as soon as `PLL_LOCK` is 7 again equals the one before, the retrain's result matches the prediction, the attempts grow, `CREDIT_LOSSES` moves by one in its clock-stopped field alone, and the attempts before the loss are at least one with a valid result |
| `diag_loss_causes` | 93 s | a TLP CRC error, a bad token, a training word, a stopped clock, a `SOFT_RESET` of the receive domain and a forced retrain through `CONTROL`, each on both ports once both links are up: each bridge sees one loss per cause, and each of the twelve cause fields reads 1 and each `LINK_LOSS_x` 6 |
| `diag_read_while_training` | 32 s | port A's lane skews moved by 400 ps towards the wider side of each eye and a retrain forced: every lane read during the training returns the old or the new result of its lane, the new results match the new skews, and the attempts grow |
| `diag_reset_reads` | 41 s | `SOFT_RESET` of `credit_rx_clk`, `port_a_rx_clk` and `port_b_rx_clk` in turn, each followed at once by twelve queued lane reads: every read answers status 0 with the held result, and `CREDIT_LOSSES` or `LOSS_RETRAINS` moves by one in the reset's field |
| `diag_training_failures` | 78 s | training fails on port A and port B while neither carries traffic, each fault held until two attempts have started: port A lane 6 driven with random bits gives step 1 with mask `0x40` and the lane reads `0x9800_0000`, lane 5 held at 1 gives step 2 with mask `0x20` and the lane reads window 0 to 127, set tap 63 and no transition, and lane 2 two receive clocks late (16 ns more skew) gives step 3 with mask `0x04`, or `0xFB` when the step starts between the other lanes' marker and lane 2's. Port A is then retrained through `CONTROL`, because the return of lane 2's skew lands inside an eye search and can fail the tap under test. On port B the bridge inverts bits of every training block: lane 1 of the status word moved to another valid state gives step 4 with mask `0x07`, lane 1 at no valid state and lane 6 at `0xD` mask `0x42`, and lane 4 of the third training pattern at 0 mask `0x10`. Every other lane reads its predicted window, with no rotation after a step 1 failure and no one-clock bit before step 3 has ended. At the same time the credit lane is held at 0 while its clock runs, which gives step 2 with mask `0x01` and a flat lane result, and then the credit clock is stopped for 5 us in the middle of a clock window, see below. Both ports then come up and carry their commands |
| `diag_counter_wrap` | 80 s | 257 rounds of a lane read on port A's clock slowed to 10 MHz and a read after the clock is restored: every slow read ends with `0x03` and every next read with a valid result, and `DIAG_READS` moves by 257 timeouts and 257 discarded answers modulo 256 and 514 read numbers modulo 16. `RX_CLOCK_B_KHZ` and `CREDIT_CLOCK_KHZ` are read every 20 us from 470 to 600 us, across the wrap of their 16-bit gray counters at 524 us |
| `diag_status_in_eye` | 38 s | port A's bridge reports state `0x0` until lane 0 of port A dwells on tap 80, which lies inside the eye of every lane (skews 910 to 1090 ps), and then `0x3`: the change must be sent while lanes 0 to 2 sit on that tap, and every lane of port A must then read a predicted window |
| `diag_status_at_edge` | 28 s | the same change two taps below the last tap of the window that lanes 0 to 2 share, with no jitter and skews whose zone edges lie 15 ps from every tap, so that the prediction has no tap that can go either way and every window is checked exactly |
| `diag_status_twice` | 36 s | the change of `diag_status_in_eye`, and the bridge's own check fails two blocks later, so lanes 0 to 2 see `0x3` and then `0x0` in the same dwell |
| `diag_narrow_lane` | 45 s | port A lane 5 with a bound of 850 ps, whose eye of 180 ps is narrower than 11 taps: after 150 us `TRAINING_STATUS` shows step 1 with mask `0x20` and at least two attempts, lane 5 reads valid, no window, too narrow, transition seen, set tap 0 and the widest rejected window of the prediction, the other lanes their predicted windows, and the link stays down |
| `diag_eye_10_taps` | 33 s | port A lane 5 with an eye of exactly 10 taps, one below the minimum width, and no tap of port A that can go either way: the checks of `diag_narrow_lane`, with the first of two rejected windows of the same width read back, see Eyes at the minimum width |
| `diag_eye_11_taps` | 33 s | port A lane 5 with an eye of exactly 11 taps and no tap of port A that can go either way: `TRAINING_STATUS` shows no failed step, lane 5 reads the predicted window with its set tap exactly on the predicted centre, the other lanes their predicted windows, and port A carries its commands |
| `diag_budget_eye` | 66 s | no directed part. A bound of 485 ps leaves every lane the link budget's narrowest window of 910 ps, and the end-of-run checks must find every lane of both ports and the credit lane on its predicted window |

The wall times are those of one run of each case with four cases at a time,
and three at a time for the status change, narrow lane and budget eye
cases, and that of `diag_training_failures` of the CI list run with two at a
time (`runs/48-diagnostics-coverage`). The two eye width cases were run two
at a time (`runs/57-minimum-window-boundary`).

The status change cases follow the DELAYF tap of port A's lane 0 through the
RTL hierarchy, so the netlist smoke test cannot run them. They release the
bridge's state 14 receive clocks after lane 0 reaches the tap, one clock into
its dwell, and the bridge sends the new state with its next status word,
within eight clocks. On the receiver of release 1.2, which fails a tap on any
difference, each of the three cuts the window of lanes 0 to 2 at that tap
(runs/44-eye-search-status-change).

The frequency read around a PLL loss places the clock monitor's windows
every 2,000 core clocks from the core reset, as the specification's first
window after a core reset implies, and counts the edges of `credit_rx_clk`
in each window. The credit clock is stopped 15 us into a window, so both
ends of that window see a running clock. `PLL_LOCK` must read 3 and
`CREDIT_CLOCK_KHZ` the window before 2 us after the stop. Every reading
taken over the next three windows, except within 100 core clocks of a window
end, must then lie within two counts (100 kHz) of the edges of the window
that it holds. One count is the specification's own tolerance, and the
other allows for the synchronizers, which move the monitor's windows by a
few core clocks against the testbench's.

The slowed clock is 10 MHz, not the 5 MHz of the specification's example.
The core's stop detection watches bit 2 of a receive-domain counter, which
changes every four receive clocks, so with a 2.5 MHz receive clock (a 5 MHz
forwarded clock) it sees no change for 80 core clocks and takes the clock as
stopped, and the port then retrains at the slow rate. With 10 MHz it sees a
change every 40 core clocks. Either rate loses the link, because every lane
then takes its bit one UI sooner than its deskew expects, but the eye search
at 10 MHz lasts about 1 ms, so no attempt ends during the few microseconds of
the reads. The round trip at 10 MHz still exceeds 32 core clocks.

`diag_reset_reads` places its reads by the USB byte timing, at about one read
every 0.6 us, so one of them is the first to arrive after each release, but
not in the first receive clock. A read whose request reaches the receive
domain in its first clock after the release is therefore not shown at the top
level. The diagnostics side of each receiver is not in that reset, which the
unit test of the credit receiver shows by a read answered during its reset.

The 8-bit cause counts wrap only in `unit-host-link-rx`, after 255 is
deposited into each of them, and `LINK_LOSS_x` and the 16-bit attempt counts
are not taken through their wrap. A wrap without a deposit needs 256 link
losses of each cause or 65,536 attempts. The sum rule is checked at every
end of run, and `DIAG_READS` and the gray counters wrap in
`diag_counter_wrap` without any deposit. The unit test reads which causes
were present at a fall from the receiver's own signals (`clock_stopped`,
`soft_reset_seen`, `loss_cause_seen` and the retrain request), so it shows
the order for the three neighbouring pairs that it makes meet, and no other
pair meets in a test.

`diag_training_failures` holds each fault in every training block, so the
check step fails at the first damaged word after the marker, and a failure
after some clean words of the check is not shown. Its frequency check
places the windows within a few core clocks and allows two counts, so a
window one core clock late, as planted bug P20 makes it, is not caught.
Lanes 0 to 2 of each port are checked with the relaxed rule of a status
change when the bridge's state changed after the fault was raised.

### Eyes at the minimum width

`diag_eye_10_taps` and `diag_eye_11_taps` (both with `diag_case
minimum_width`) narrow port A lane 5 to an eye one tap below the minimum
width and to one exactly at it. Every other lane has no jitter and a skew
that is a multiple of 25 ps, so its zone edges at phases of 60 ps and
UI - 60 ps lie 10 ps from every tap.

With a bound of `J` ps, a tap of phase `p` (skew plus 25 ps a tap, modulo the
bit time) always passes for `p` in (60 + J, UI - 60 - J], can go either way in
the 20 ps on each side of that span, and fails beyond. Taps lie 25 ps apart,
so a 20 ps zone fits between two taps with 5 ps to spare, and in the two
cases every tap of lane 5 lies at least 1.7 ps from a zone edge (tap 114 of
`diag_eye_11_taps`, at 850.3 ps). Port A's bit time is 1999.7 ps
(+150 ppm), so a tap's phase rises by 0.3 ps for each bit time that its
delay spans.

| | `diag_eye_10_taps` | `diag_eye_11_taps` |
|---|---|---|
| Lane 5 skew and bound | 1937 ps, 825 ps | 0 ps, 812 ps |
| Taps that always pass, by phase | (885, 1114.7] ps | (872, 1127.7] ps |
| Zones that can go either way | (865, 885] and (1114.7, 1134.7] ps | (852, 872] and (1127.7, 1147.7] ps |
| Last failing and first passing tap | 37 (862.3 ps) and 38 (887.3 ps) | 34 (850 ps) and 35 (875 ps) |
| Last passing and first failing tap | 47 (1112.3 ps) and 48 (1137.3 ps) | 45 (1125 ps) and 46 (1150 ps) |
| Eye | 38 to 47, 10 taps | 35 to 45, 11 taps, centre 40 |
| Second eye, one bit time later | 118 to 127 | 115 to 125 |

The prediction's nine bit times and skews move a phase by at most 1.1 ps
(1 ps of rounding and the 20 ppm drift bound over 2.6 bit times), so no tap
of port A can go either way. The case fails before training when one can, or
when lane 5's eye is not 10 or 11 taps. In the simulation a data edge lies
exactly `skew + shift + 25 ps x tap` after its own clock edge, and the next
sampling edge 1999 or 2000 ps after that clock edge, so the edges of the
table hold with at least 1 ps to spare.

`diag_eye_10_taps` runs port B alone, because both of lane 5's windows are
rejected and port A fails step 1 on every attempt. The lane result must give
the first of the two (38 to 47), which is the rule for rejected windows of
one width. The second ends at the last tap, so the receiver's width test of
a window at the last tap is reached too. A window of exactly the minimum
that ends at the last tap is not reached, because an eye that narrow repeats
80 taps earlier, where it is taken first.

`diag_eye_11_taps` runs its commands on port A, whose lane 5 samples at
tap 40, where every edge stays 127 ps outside the sampling zone. A receiver
minimum of 10 makes `diag_eye_10_taps` fail, and one of 12 makes
`diag_eye_11_taps` fail (`runs/57-minimum-window-boundary`).

### Unit tests

| Target | Testbench | Checks |
|---|---|---|
| `unit-host-link-rx` | `tb/unit/host_link/host_link_rx_tb.sv` | the lane results after the first training against the lane stand-in's 300 ps window, the attempt count, reads of every lane while the link retrains after a skew change (old or new results only, and no old result after any new one, so every lane is published in one clock), the new results, and lane 4 held at 0: step 2, mask `0x10`, window 0 to 127, set tap 63, no transition. Then link-loss causes at one fall: a retrain request in the clock in which the core sees a CRC error's cause, a soft reset raised as the link side latches a CRC error's cause, and a held clock with a soft reset raised when the stop detection has counted 63 to 66 idle clocks, each moved until both causes are present in the core's last clock with the link up, must count only the first of the specification's order. Last, 255 is deposited in all six cause counts, and a token error, a CRC error, a training word, a held clock, a retrain request and a soft reset, one at a time, must each move only their own count, to 0. A flow-control word that fails its CRC, a status word of state `0x5` and one of state `0x0` after link up must then count as a CRC error, a token error and a training word |
| `unit-backend` (`credit_rx`) | `tb/unit/backend/tb_credit_rx.sv` | the lane result's fields with its set tap at the lane model's tap, the attempts against the sweeps from tap 0, the result read during a credit-domain reset, the attempts after it, one `CREDIT_LOSSES` count for a lock lost by messages, by a credit reset alone, by PLL_LL's lock and by `SOFT_RESET` bit 5, and every diagnostic cleared by a core reset |
| `unit-control-diag` | `tb/unit/control/diag_read_tb.sv` | `register_bus` against three stand-in receivers (`diag_receiver_model.sv`): every receiver, lane and register answered with its own value and read number, an access with no answer ends with `access_error` and data 0 exactly 32 clocks after it arrives, a late answer during the next read is discarded and counted, a read behind a busy request side waits and still gets its own answer, answers of another receiver or with an old read number are discarded, other accesses answer in the next clock and launch nothing, credit lanes 1 to 7 and receiver 3 read 0 at once, 257 timeouts wrap the 8-bit count, and the cancel that a USB reset raises: after the request launched the access gives no response, its answer is discarded and no timeout is counted, and while the access waits for a busy request side it sends no request and counts nothing; the next read gets its own answer in both cases |
| `unit-control` | `tb/unit/control/control_tb.sv` | the diagnostics registers in the register map with a distinct value in every field, and through the USB bridge a read with no answer ending with status `0x03` within 1 us of an `ID` read, followed by normal reads, and a USB reset while a `LANE_RESULT` read waits for an answer due after 25 core clocks: no response byte reaches the host, `DIAG_READS` counts the late answer as discarded and no timeout, and the next read gets its own lane |

### Planted faults

`tb/diag_planted_faults.sh` plants one fault at a time in a copy of the tree
with `scripts/plant.py` and runs the case or unit test that must catch it.
`make diag-planted` runs it (`DIAG_PLANT_JOBS`, 2 by default), and the full
run includes it, but CI does not. Each top-level fault builds the testbench
again. A unit fault is caught by its `FAIL` line and a top-level fault by an
`ERROR` line of the named check. The script fails when a fault is not caught,
when its original text is not found exactly once, when a fault gives no
status, and before any fault when one of its checks fails on the unplanted
tree (Planted faults, Unplanted run).

| Fault | Check | Result |
|---|---|---|
| the diagnostic wait ends after 22 clocks | `unit-control-diag` | caught, `FAIL an unanswered read ends with access_error 1 and 0x00000000 after 22 clocks` |
| the register bus takes an answer without comparing its read number | `unit-control-diag` | caught, `FAIL the read after a timeout returns 0xc0000003, its own lane 5 is 0xc0000005` |
| the timeout count saturates at 255 | `unit-control-diag` | caught, `FAIL 257 timeouts wrap the timeout count` |
| the first tap of every host lane result 2 taps high | `smoke_a` | caught, port A lane 3 window 64 to 127 against 62 to 127 |
| the clock frequency taken as 49 kHz a count | `smoke_a` | caught, port A clock reads 245,049 kHz against 250,038 |
| a stopped clock counted as a receive-domain reset | `diag_loss_causes` | caught, port A clock stopped 0 and receive reset 2 |
| the credit diagnostics reset driven by the credit-domain reset too | `diag_credit_pll_loss` | caught, credit `LANE_RESULT` reads 0 after PLL_LL locked again |
| the transition bit always set | `diag_stuck_lane` | caught, stuck lane 3 reads `0x883f7f00` |
| the register bus takes an answer without comparing its read number | `diag_slow_clock` | caught, `TRAINING_STATUS` read at a bit time of 70 ns answered with a lane result |
| the two ports' fields of `LOSS_RETRAINS` swapped | `diag_read_while_training` | caught, `LINK_LOSS_A` reads 1 and its causes add up to 0 |
| the bits of `PLL_LOCK` rotated | `diag_credit_pll_loss` | caught, `PLL_LOCK` reads 5 with the credit clock stopped |

The result lines are those of a run before the jitter was added (`make
diag-planted DIAG_PLANT_JOBS=3`, 8 min 41 s), which caught all eleven. The
run before that one missed two. The original text of `khz_times_49` had been
rewritten to 22 bits, so the fault was not planted, and `late_answer_taken`
escaped the clock hold, which was then joined by the bit-time sweep.

With the jitter testbench, the run of the release 1.3 candidate counted 9 of
11 (`runs/50-release-1.3`). `transition_always_set` was not planted, because
its lane result line had gained the too-narrow bit, and `first_tap_off`
failed with the eye check's new window message, which the script did not
expect. Both faults now follow those lines, and the release 1.3 run caught
all eleven (`runs/51-release-1.3`). Its result lines were not kept, so the
line of `first_tap_off` above still gives the check's message from before
the jitter.

Every end-of-run diagnostics check also failed on the RTL before the
diagnostics, whose registers read 0.

### Known misses

The diagnostics checks have these weaknesses. None of them is counted as a
pass of what it leaves out.

The window check allows each tap that can go either way to pass or fail, so
an RTL error that moves a window edge by one tap onto such a tap is not
caught. At the default bound about 22 ps of every 25 put a tap of an edge
there. Only
`diag_status_at_edge`, `diag_eye_10_taps` and `diag_eye_11_taps` check every
window edge of port A exactly. The status case runs without jitter, because
a zone of 20 ps with a margin of 3 ps on each side does not fit between two
taps. The eye width cases narrow one lane with a bound whose zones lie 1.7 ps
or more from every tap, and no case checks the edges of lanes at the default
bound exactly. The planted fault
`first_tap_off` moves the first tap by two, which one tap that can go either
way cannot hide, and `make diag-planted` caught it with the jitter testbench
in the release 1.3 run (`runs/51-release-1.3`).

The jitter is a model of bounded jitter with most of its weight at the bound,
not of a measured bridge. Its even part of 20 ps is narrower than a real
random jitter tail, so a tap two taps outside the eye never passes, and a
lane set one tap inside its window never takes an error. The testbench shows
no case in which a lane is set on a tap that can go either way, so the bit
errors of such a lane are not shown in traffic.

The minimum width of 11 taps is copied into the check from the
specification, and the check shares the specification's reading of a run
from tap 0, so a wrong minimum or a wrong reading in both would not be seen.
`diag_narrow_lane` and `diag_budget_eye` place their eyes well away from 11
taps (7 or 8 and 36 or 37 taps). A receiver minimum of 10 or 12 is caught by
`diag_eye_10_taps` or `diag_eye_11_taps` (`runs/57-minimum-window-boundary`),
with one eye placement each, on lane 5 of port A alone.

The credit lane's window is also accepted anywhere inside one run of taps
that can pass, with one edge within one tap of the run's own edge, when
credit messages were spoiled (`credit_drop`, `credit_short_runs_us`) before
the back end last left training, because the credit receiver keeps its own
rule and a spoiled message can fail a tap of its eye search. The flag is set
by any spoiled message since the previous training exit, also one that came
while the lane was locked, so it can relax the check of a clean sweep that
followed. The host lanes have no such rule.

When a case resets the core and the credit receiver makes no attempt after
it, the end-of-run check expects the credit lane and its `TRAINING_STATUS`
to read 0, and the credit window is not checked in that run. The credit
window is checked in every run without a core reset and in
`diag_credit_pll_loss`.

The late-answer parts of `diag_slow_clock` need the RTL hierarchy, so the
netlist smoke test cannot run them. `DIAG_READS` counts a discarded answer
whenever it arrives, so the case watches the register bus's discard to show
when the late answer came. The clock hold shows only the launch gate. While
the first request's handshake is busy the next read does not launch, and the
late answer, which arrives before that handshake frees, is discarded without
its read number. With the hold alone, the planted fault `late_answer_taken`
escaped (532 checks passed). The bit-time sweep reaches the read number only
in a narrow phase, one round of six on seeds 43, 5 and 77 (70 ns) and three
on seed 1234. The case fails if no round reaches it, but a change of the
handshake's latency or of the link timing can leave the sweep without such a
round. The read number is also covered by `unit-control-diag`.

`backend_replay_failing` and `bit_bucket_core_restart` keep the bridges' old
fixed skew. With the skew drawn from the seed, their traffic timing moved, so
the third payload flip of `backend_replay_failing` fell on a frame that was
never sent and the core reset of `bit_bucket_core_restart` no longer came
within 1 us of a fill. Their faults are placed by frame number and time, and
any change of the link timing can move them off their targets again.

The planted top-level faults of `tb/diag_planted_faults.sh` are judged by an
`ERROR` line of the case's log that names the check, and the runner's exit
status is not used.

## Bit Bucket enable and fill count

The testbench takes the Bit Bucket enable that each walk sampled from bit 1
of DW3 of its command-started event (code 0x01) at the trace unit's input.
The scoreboard then expects SC 0x11 for a command with a Bit Bucket whose
walk sampled the bit cleared, and its other outcomes otherwise. A command
with a Bit Bucket that succeeds or ends with SC 0x11 without such an event
fails the run, and so does a second event for one command.

Every `SGL_CONTROL` write is read back. The testbench keeps each change of
the enable from the start of its write until 100 ns after the write's
response, and a core reset as a change to 0 from the reset until its
release. A walk that starts outside these windows must have sampled the bit
in force, and one that starts inside may show either value. DW3 must also
carry the SGL bit of the command and zeros in bits 31:2. The run prints the
walks by sampled value and those that started while a change settled.

At the end `FILL_BYTES_A` and `FILL_BYTES_B` are compared with the Bit Bucket
bytes of the commands whose walks sampled the enable set after the last core
restart. When every one of those commands on the port succeeded, the count
must be exact. Otherwise a failed command may have written any part of its
fills before the abort, so the count must lie between the bytes of the
successful commands and those of all of them, and the run prints both bounds.

## Write-port check

Block RAM starts at zero and a fill often follows a fill, so the stream
comparison misses a fill row that is never written, and also one written too
wide when a completion writes the same doubleword again afterwards. On both
ports the testbench therefore follows the write port of each reorder's
`buffer` (`write_enable` and `write_address`), the slot allocation
(`slot_allocate` with `slot_allocate_index`, `_command` and `_unit`), the
hand-off (`unit_valid && unit_ready` with `unit_slot`, `unit_command` and
`unit_index`) and the command abort (`command_abort_valid`,
`command_abort_slot`). It samples on the falling edge of `core_clk` and
takes the rows of a clock before its hand-off and its allocation. A core
reset clears what it knows. These are failures, counted in every case:

* a unit handed off with a doubleword of its slot not written, or written
  twice, since the slot was allocated to it,
* a hand-off whose command or unit differs from the slot's allocation,
* a row written to a slot that was never allocated or whose unit has been
  handed off and not allocated again,
* a slot allocated again while a command that has not been aborted still
  fills it,
* a unit handed off in a clock after its command's abort,
* a row written to a slot of an aborted command in a clock after the abort,
* a slot allocated, handed off, returned as aborted or released by the drain
  while another owner holds it. The testbench follows the owner of each slot
  (the pool, the reorder or the drain) through these four events, taking the
  return of an aborted slot from the reorder's `head_dead` and `head_slot`
  and the release from `slot_release_valid` and `slot_release_index`.

A unit of a failing command that is never handed off is not checked. The run
also fails when the check saw fewer hand-offs on a port than the flash side
accepted units. The line `write port:` gives the hand-offs and rows of each
port.

Three probes of the same clocks measure the timing that the Bit Bucket cases
need. An abort counts as a hit in the window of a fill's end when a unit of
the command has its last row written in the abort clock (the row is in the
write stage), or is complete and not handed off by the end of the abort
clock. A unit handed off in the abort clock itself is no hit. The run
prints each hit, and fails unless the slot of every hit returns to the pool.
A slot that completed up to 4 clocks before the abort is counted as near.
A fill piece that starts inside a row (`fill_offset` not a multiple of 4) is
timed from the clock in which the issuer first presents it (`fill_valid`) to
the first row written with the lane of its first doubleword. At each link
loss and domain reset the run prints how long ago the port's `fill_bytes`
last moved.

## Trace comparison

The testbench records every valid entry of `dut.trace_events` in each core
clock while `TRACE_CONTROL` enables the trace, with the capture's timestamp of
that clock, and sorts the events into three source groups: port A, port B and
the back end. When the run has drained, it waits until `TRACE_RECORDS` stops
changing and reads `TRACE_RECORDS`, `TRACE_WRITE_POINTER`, `TRACE_WRAPS`,
`TRACE_DROPPED` and `SDRAM_STATUS` over USB. With `trace_readout 1` it reads
the ring up to the write pointer in readouts of 256 records, and checks:

* record 0 is the start record and no other start record follows,
* every event record equals, all 16 bytes, the next event of its source group
  in the order seen, where the events that it skips count as not recorded,
* each drop marker's total equals the sum of the markers so far,
* the events not recorded equal the markers' total and `TRACE_DROPPED`, and
  the event records plus `TRACE_DROPPED` equal the events seen,
* `TRACE_WRAPS` times the ring plus `TRACE_WRITE_POINTER` equals
  `TRACE_RECORDS` and the records read, at the end over USB and in every
  core clock on the register copies (`dut.trace_wraps`,
  `dut.trace_write_pointer`, `dut.trace_records`),
* `TRACE_WRAPS` is at least `expect_trace_wraps`.

The events are also checked against the models: the command-ended events of
each port equal the status entries of the scoreboard and its link-down events
the losses that the bridge saw. Every command-ended event's count of units
acknowledged (DW3) must equal the data frames of that command, port and CID
that the flash model accepted and acknowledged in a credit message by the
clock of the event, counted over the command's units. The status is queued
only after the last data or abort frame has been acknowledged, so the count is
final then. This holds for successful and failed commands alike, and for a
1024-unit command the count needs all 11 bits. The line `trace: N
command-ended events of successful and M of failed commands carry the units
acknowledged` gives the counts and the largest value, and the run fails if
fewer events were checked than status entries arrived. Without any injected error or link loss, the
read-done events of each port equal the reads that the host answered, and
without a link loss the poisoned, unsuccessful and timeout events equal the
injected poisoned, bad-status and dropped completions. The malformed events
equal the oversized pieces, plus one for each oversized piece whose next
piece starts inside a block, plus the pieces sent twice, plus two for every
overlapping piece (the extra piece and the new piece that it repeats), plus
two for every split piece (its two halves). A stretched read may also draw
a poisoned, bad-status or dropped piece, and these counts then no longer
hold, so no case combines `oversize_rate` with those rates.
With `fetch_delay_ns`, `last_piece_delay_ns` or `late_empty_ns` the timeout
events are checked read by read instead (Directed rounds), and the read-done
count is not compared. With `late_empty_ns` so are the malformed events. With no dropped completion the timeout events must therefore be 0, so a tag
that waits after its completer's last piece fails the run there, and a
forced retrain fails it by the link-loss check above.

A core restart starts the trace again. The ring keeps what was written, the
capture writes a new start record when the core leaves reset, its timestamps
count from the restart, and `TRACE_DROPPED` starts from 0. Events queued or
crossing to the SDRAM side at the reset are lost uncounted. The ring must
hold one start record more than the core restarts, and the checks above apply
to the records after the last start record and the events seen since the
last restart. The records before it must be events seen before the restart,
in order within their source group, but gaps there are not counted. The
writer spacing is timed in core clocks that do not restart. With a core
restart, the command-ended events may exceed the status entries by up to the
commands that the bridges failed, because a status posted just before the
reset can be lost with the status queue, and the link-down events exclude
the losses that the bridges saw during the restart.

## Trace ring wrap

The testbench numbers the records from the start of the ring, so that record
`i` lies at ring index `i mod n` for a ring of `n` records. It reads the
write position as `TRACE_WRAPS` times `n` plus `TRACE_WRITE_POINTER`, and
reads `TRACE_WRAPS` again after the pointer, repeating all three reads until
both values of `TRACE_WRAPS` agree, because a wrap between two reads would
put the pointer a whole ring off. Each readout takes at most 256 records and
at most a quarter of the ring, from where the last one stopped up to that
position. The testbench applies the specification's rule for a whole
readout (Trace, Ring). A readout that starts at record `i` is whole when the write position read
after it, plus 16 records, is at most `i + n`. The 16 records cover what the
writer adds at its peak (one record every five core clocks) during the 1 us
by which the register copies may lag the ring. A readout that breaks the
rule, or a writer more than `n` records ahead of the reader, fails the run.
When capture has stopped after a wrap, the testbench reads the whole ring
again from the write pointer, oldest record first, and checks that it holds
exactly the last `n` records read during the run, so the `TRACE_RECORDS`
less `n` older records are the ones overwritten.

The design's ring is far too large to wrap in a simulation, so a case with
`trace_ring_records` runs the top level with a smaller ring, through the
`TRACE_RING_RECORDS` parameter of `tb_top` and `fetch_engine_top`, and the
testbench fails the run when the case and the built model disagree. The
case `trace_ring_wrap` (full list) uses a ring of 256 records and
readouts every 5 us while both ports run, and asks for at least 10 wraps.
It is not in the CI list, because it needs a second build of the model,
which takes about three minutes, and runs for about five. The cases
`trace_reader_lapped` and `trace_drop_wrapped` below use the same build.
They took 125 to 160 s and 51 to 74 s of wall time with three other jobs
running. The second would fit the CI list by its own time, but it is kept in
the full list, because it would add the second build to CI and to every
planted-bug copy that runs the CI list.

## Readouts overtaken by the writer

The writer never waits for a readout. When it overtakes one, the outcome is
the one that the interface document gives (Requests that meet): a record
already fetched from the SDRAM keeps its old contents, and a later one is
sent as the ring holds it when read. With `trace_overwrite_unread 1`, or
with `trace_lap_at_us`, the testbench checks every readout against that
rule record by record. It logs every record that the capture hands to the
SDRAM side, numbered like the ring, and for each read burst that the ring
accepts for the readout it notes how many records the ring has committed
(`dut.trace.ring.records`). The SDRAM controller runs its accesses in the
order in which it accepts them, so record `k` of a readout from position `p`
must equal the newest committed record at the ring index of `p + k`. That is
record `p + k` itself while the writer has not come round to it, and a record
one or more passes later once it has.

Each readout is then judged by the whole-readout rule of the previous
section. A readout that the rule calls whole must hold no record of a later
pass, and no record may come from before `p + k` or from beyond the write
position read after the readout. The records of the reader's own pass go into
the trace comparison. Those that the writer overwrote first, and those that
it overwrites before the next readout can start, are taken from the hand-off
log, so that the comparison with the events still sees every record. Such
records are checked through the capture only, not through the SDRAM, and the
line `trace: N readouts checked against the ring at each read` counts them.

In every case, each record read over USB is also compared with the record
that the capture handed at the same position (`trace: N records read over USB
compared with the capture's hand-off`). A core reset can lose records in the
crossing FIFO, and an SDRAM reset or a clear starts the ring again, so the
comparison stops at the first of them. On commit `8f73539` the CI list passed
46 of 46 with this comparison, and its four cases with a core restart
(`reset_core`, `restart_sequence`, `restart_flash_buffers` and
`bit_bucket_core_restart`) compared no record.

`trace_reader_lapped` (full list) reads the ring every 5 us with both ports
running. At 500 us it waits until the writer is 192 records ahead of the
reader, asks for those 192 records, and stops the host for 200 us once 16 of
them have moved. The readout fetches about 150 records before its buffers are
full, and the writer passes the rest before they are fetched. In seed 65 the
readout of records 800 to 991 sent records 800 to 951 and then records 1208
to 1247, one pass later, and the write position read after it was 1449
(`TRACE_WRAPS` 5, `TRACE_WRITE_POINTER` 169), which the rule calls not whole.
The case asks for at least 32 records of a later pass.

Note that the interface document bounds the time at which a record is
fetched only by the byte on the pins (at most 256 records ahead), so at the
USB pins alone the records of a lapped readout are not determined. The
testbench takes the fetch from the ring's read bursts. The bound itself is not
checked, because no readout of these cases is longer than the ring of 256
records.

## Drop markers in a wrapped ring

The queue drops events only when they come faster than the writer takes
them for long enough to fill its 16 entries. `trace_drop_wrapped` (full list)
gives both ports SGL commands in a fixed turn of five commands of one 16 KB
data block and three commands whose first 512 bytes are 128 blocks of 4 bytes.
Every small block is a read of its own with a read-done event, and on both
ports together those events come faster than one record every five core
clocks. The first commands wrap the ring of 256 records before the small
blocks begin. The reader falls behind during the small blocks, so the case
sets `trace_overwrite_unread`.

Whenever the ring holds drop markers and has kept every record since
power-up (no core restart and no SDRAM reset), the testbench checks them
against the events that the ring lacks:

* the event records are the events seen in the order in which they enter the
  queue across all sources (Rate limit and drops), with the dropped events
  left out,
* the markers count the left-out events in that order, each marker at least
  one of them, and every left-out event is counted,
* an event record lies between any two markers,
* every event that a marker counts occurred no later than the clock in the
  marker's DW0.

The specification does not give the number of clocks from a drop to the
marker that counts it, so an event dropped in the clocks just before a marker
is written may be counted by the next one, and no lower bound is checked. The
line `trace: N drop markers count ...` gives the largest distance from a
marker back to the first event that it counts (11 clocks in seed 66), and the
next line the markers read over USB at stream positions of one ring or more.
In seed 66, 114 events were dropped under 50 markers, all after the first
wrap. Eleven of the markers were read over USB in a wrapped ring, the first at
stream position 398 (ring index 142), and the case asks for at least
eight. No marker is among the last 256 records that the testbench reads again
at the end.

Each of these checks was seen to fail once on a bad input, in a scratch copy
of the tree or with a changed case file, none of them kept:

| Bad input | Case | Failure |
|---|---|---|
| each record of a readout expected as the ring held it at the readout's first burst | `trace_reader_lapped` | `40 of 192 records of the readout from 800 differ from the ring as it was when read` |
| the whole-readout rule given 1,024 records more | `trace_reader_lapped` | `the write position 1449 read after the readout from 800 calls it whole, but 40 of its records were overwritten` |
| `expect_lapped_records 100` | `trace_reader_lapped` | `the lapped readout sent 152 records of the reader's pass and 40 of later passes, expected at least 1 and 100` |
| the hand-off log holding record 100 inverted | `trace_readout_live` | `1 records read over USB differ from the records that the capture handed` |
| a drop marker's DW0 written 12 clocks early (`trace_capture`) | `trace_drop_wrapped` | `the drop markers count 114 events, the ring lacks 114, 114 markers or events out of place` |
| a marker allowed right after a marker (`trace_capture`) | `trace_drop_wrapped` | `the drop markers count 137 events, the ring lacks 137, 54 markers or events out of place` |
| `expect_wrapped_markers 1000` | `trace_drop_wrapped` | `11 drop markers read over USB lie in a wrapped ring, expected at least 1000` |

The two changes to `trace_capture` fail no other check of the testbench.

When the capture sees the `sdram_clk` domain go down
(`dut.trace.sdram_up_seen` falls), the ring is empty afterwards and records
already handed to the SDRAM side are lost uncounted. The testbench therefore
drops from its expectations every event already handed over, keeps the
events still queued and those that follow, empties what it has read of the
ring, notes `TRACE_DROPPED` at that clock as the base of the markers' totals,
and calls `sdram.expect_reinitialise()`. The ring must then begin with the
start record, and every check above applies to the events after the cut. The
comparisons with the models still count every event seen, those lost with
the ring included.

The testbench also times every record that the capture hands to the SDRAM
side. Two records less than five core clocks apart, or an average writer rate
above 160 MB/s from the first event to the last record, fail the run. The
line `trace: ... records/s` gives the rate and the ring depth in seconds at it.

Note that the comparison takes the expected events from the engine's own
trace event ports. It checks capture, queue, drops, ring and readout exactly,
but it checks the events themselves only through the counts above. Where
a drop lies among the records is checked only as Drop markers in a wrapped
ring describes, and only in a ring kept since power-up. A readout costs about 0.55 us of simulated time per record, so a
case that records thousands of events sets `trace_readout 0`.

## Measured runs

The CI list was run twice on two processes, all 18 cases passing both times.
The cases took 486 s in total (245 s on two processes) on the first run and
618 s (312 s) on the second, on a fresh clone with the machine shared and a
longer link training. The simulation runs at 11 to 13 us of simulated time a
second. The list was not timed on six processes. The longest cases are
`prp_lists` (59 to 70 s), `r11_credit_budget` (47 to 64 s) and
`error_link_loss` (35 to 48 s).

With the back-end acknowledgement and replay merged with the main branch,
the CI list of 26 cases was run on two processes (358 s of wall time). 25
passed, and `backend_replay_failing` failed its own bound because no failing
command had sent a unit. Its commands were then made longer than the eight
write-buffer slots, and it passed on its own. The back-end cases gave these
counts on seed 1 before that merge (`backend_replay_failing` after it):

| Case | Units | Frames on the wire | Rejections | Duplicates | Replays (timeout) | Wall |
|---|---|---|---|---|---|---|
| `s3_payload_bit_flip` | 9 | 12 | 1 | 0 | 1 (0) | 24 s |
| `backend_lost_start` | 3 | 4 | 0 | 0 | 1 (1) | 26 s |
| `backend_abort_corrupt` | 14, 2 aborts | 14 | 1 | 0 | 1 (0) | 34 s |
| `backend_credit_lost` | 23 | 23 | 0 | 0 | 0 (0) | 44 s |
| `t3_rejection_full_fifo` | 32 | 40 | 2 | 0 | 2 (0) | 44 s |
| `backend_replay_failing` | 47, 3 aborts | 62 | 4 | 0 | 4 (0) | 53 s |
| `backend_four_replays` | 9 | 28 | 5 | 0 | 5 (0) | 39 s |
| `t1_duplicate_frames` (full list) | 104 | 112 | 0 | 8 | 1 (1) | 90 s |

`backend_four_replays` saw its two training blocks before the fifth replay,
and `backend_credit_lost` about 1,400 training blocks while the credit
receiver searched its eye again.

`t5_abort_1024_units` first failed with an abort frame of 1023 units, and
raising the completion timeout did not change that. The cause was the
walker, which held back the extent that completes an SGL command until the
end of its list, so a command that failed on its late last segment never
sent its last unit. The walker now sends that extent at once and keeps the
command busy until the list ends, and the drain arbiter keeps a command's
count of units sent until the next command of its slot starts. The case then
passed, and with `expect_abort_units 1023` it failed on that count.

| Case | Units sent | Abort frame | Status | Simulated | Wall |
|---|---|---|---|---|---|
| `t5_abort_1024_units`, walker holding the last extent | 1023 (4092 KB) | not printed before the stop, 1023 units in the first run | SC 0x0F | 10.4 ms to the status | over 1800 s, stopped |
| `t5_abort_1024_units`, last extent sent at once | 1024, all acknowledged | 1024 units | SC 0x0F | 16 ms | 2092 s |
| `abort_after_last_ack` | 20 in 8 commands | 8, each after its last unit was acknowledged | SC 0x0F | 0.78 ms | 112 s |

The release run of `d451f8e` failed the case again, with one abort frame of
1021 units and none after an acknowledged last unit. The early segment
fetch reads the Last Segment descriptor when the walk enters the segment
before, about 1.3 ms before the data ends, so a tail answered 300 us after
its fetch failed the command while units were still on their way. The tail
is now answered 3 ms late, with a completion timeout of 5 ms.

The wall times were taken on a loaded machine (about 7 us simulated per
second). `t5_abort_1024_units` needs more than the runner's default limit of
1800 s there, and `test-full` allows 21600 s. `abort_after_last_ack` failed,
as it should, on a drain arbiter that forgets the count at the last unit's
acknowledgement (a command ended with an error status after 3 of 3 units and
no abort frame).

The full-rate runs give these figures:

| Case | Commands | Frames | Throughput | Target | Simulated | Wall |
|---|---|---|---|---|---|---|
| `full_a_400` | 200 | 855 | 433.4 MB/s | 400 MB/s | 8.1 ms | 717 s |
| `full_b_400` | 200 | 895 | 433.8 MB/s | 400 MB/s | 8.5 ms | 625 s |
| `full_both_640` | 400 | 1753 | 672.6 MB/s (349.5 and 323.0) | 640 MB/s | 10.7 ms | 994 s |
| `full_mixed` | 400 | 965 | 643.6 MB/s, no target | | 6.1 ms | 501 s |

The small-block SGL cases measure a rate without a target. With the walker
that fetches the next segment early (commit `f642d73`), three cases at a time
on a loaded machine, they gave:

| Case | Units | Data blocks (average) | Segments | Reads (descriptor) | Most reads in flight | Throughput | Span | Wall |
|---|---|---|---|---|---|---|---|---|
| `full_a_sgl_48` | 93 | 7,972 (47.8 bytes) | 342 | 8,639 (538) | 12 | 205.3 MB/s | 1.86 ms | 253 s |
| `full_a_sgl_32` | 100 | 12,850 (31.9 bytes) | 355 | 13,693 (704) | 11 | 162.8 MB/s | 2.52 ms | 341 s |
| `full_a_sgl_416` | 110 | 1,107 (407.0 bytes) | 329 | 1,957 (333) | 11 | 322.8 MB/s | 1.40 ms | 199 s |

At `f90c99c`, before that walker, the first two gave 184.6 and 147.4 MB/s.

`trace_ring_wrap` wrapped its ring of 256 records 12 times (3,205 records,
2,949 of them overwritten) with both ports at 669 MB/s, and took 281 s. A
readout's first record was at most 40 records behind the writer, against the
limit of 240.

In `full_mixed`, 106 poisoned or bad-status completions and 34 late ones,
bad pointers and three link losses ended 137 commands with an error status
and sent 64 abort frames, and every outcome was accepted.

The four-state run passes, see below.

### Bit Bucket cases

| Case | List | Covers |
|---|---|---|
| `sgl_bit_bucket` | CI | every Bit Bucket shape among random SGL blocks on both ports, with `SGL_CONTROL` bits 31:1 set |
| `bit_bucket_behind_fill` | CI | a 20-byte block then a 4076-byte Bit Bucket whose fill queues behind the fill of a 16 KB Bit Bucket, at least one piece waiting 64 clocks |
| `bit_bucket_control` | CI | `SGL_CONTROL` cleared and set four times while commands with Bit Buckets are committed, outcomes from the command-started records |
| `bit_bucket_bad` | CI | misaligned Bit Buckets (SC 0x0D), Bit Buckets past the end (SC 0x0F) and the enable cleared (SC 0x11), each code at least once |
| `bit_bucket_abort_fill` | CI | a 4 KB Bit Bucket then a 4 KB block whose reads are each answered by one UR or CA completion of one doubleword, the delay swept over 80 commands so that the abort meets the end of the fill, at least one abort in the window |
| `bit_bucket_link_loss` | CI | three link losses while fills run |
| `bit_bucket_core_restart` | CI | a core restart while fills run, with `SGL_CONTROL` written again after it |
| `bit_bucket_4mb` | full | a 4 MB command whose own descriptor is one Bit Bucket, between two SGL commands with data |
| `full_both_sgl_bb_640` | full | both ports at 640 MB/s with SGL blocks of 512 to 4096 bytes and Bit Buckets |
| `full_a_sgl_bb_400` | full | port A at 400 MB/s with the same mix |

Faults planted by hand in copies of the design, each run with
`scripts/plant.py`:

| Fault | Case | Result |
|---|---|---|
| the first row of a fill piece written with all four lanes enabled, its bytes counted from the right lanes | `bit_bucket_behind_fill` | caught by the write-port check: a unit handed off with one doubleword written twice |
| a fill row counted in an aborted slot, so that it can complete the unit and have it handed off after the abort | `bit_bucket_abort_fill` | caught in the first command, whose abort left one fill row: a row of slot 0 written 1 clock after the abort. With that check removed from the copy, the same command fails as unit 0 handed off 3 clocks after its command's abort. An abort in the window does not show this fault, because the row in the write stage is counted in the abort clock and the abort's mark still wins |
| the abort not marking a slot whose fill row is counted in the abort clock, so that the count completes the unit | `bit_bucket_abort_fill` | caught at the first hit (command 12): unit 0 handed off 4 clocks after its command's abort |
| a slot returned to the pool at its hand-off while the drain holds it | `smoke_a` | caught by the owner check: slot 0 allocated while the drain owns it. `bit_bucket_abort_fill` passes with it, because it runs one command at a time and the drain releases each slot before it is allocated again |
| a Bit Bucket of 4 MB or more handed on uncut, its length cut to 13 bits | `bit_bucket_4mb` | caught, but by the walker's own assertion that a fill extent stays in its unit (a fill extent of 0 bytes), which stops the run. Without it the unit never completes and the case fails at its time limit |

The full-rate runs with Bit Buckets gave these figures:

| Case | Commands | Units | Bit Bucket bytes | Throughput | Target | Simulated | Wall |
|---|---|---|---|---|---|---|---|
| `full_both_sgl_bb_640` | 240, 216 with Bit Buckets | 1,092 | 1,750,484 | 675.2 MB/s (350.0 and 325.2) | 640 MB/s | 6.6 ms | 949 s |
| `bit_bucket_4mb` | 3 | 1,028 | 4,198,400 | 676.1 MB/s | none | 6.2 ms | 518 s |

`full_a_sgl_bb_400` was not run with these. In release 1.3 it gave
538.2 MB/s on port A (`runs/51-release-1.3`).

`make test-ci TB_JOBS=4` ran the 46 cases of the CI list in 594 s of wall
time, the build included, and all 46 passed.

`bit_bucket_abort_fill` answers each data read with one UR or CA completion
of one doubleword. The abort follows that completion's header by 3 core
clocks, and its single payload beat holds the write port for the clock after
the header only, so the fill can place its last row in the clock before the
abort. A poisoned 128-byte completion holds the port for the 8 clocks after
its header, so the fill's last row comes 2 clocks before the abort at the
latest and the window is never reached.

The sweep was set from a trial over 3800 to 4800 ns. The fill rows written at
the abort grow by one row per 20 ns of delay, with a scatter of up to five
rows between neighbouring commands, and the hits came between 4356 and
4429 ns. Above about 4430 ns the unit was complete and handed off before the
abort. The case sweeps 4340 to 4440 ns in steps of 1.25 ns and gave 17 hits
in 80 commands, each with the last row in the write stage, and every one of
their slots returned to the pool once. No hit had the unit complete and not
handed off, because the payload beat keeps the fill out of the clock that
would give it. The case ran in 121 s.

## SDRAM and USB chip models

`tb/models/sdram_model.sv` is a 16M x 32 SDR SDRAM on the device pins
(`sdram` in `tb_top`), and `tb/models/usb_chip_model.sv` is the USB FIFO
bridge chip on the USB pins (`chip`). The top-level testbench shortens the
SDRAM power-up wait to 2000 clocks (20 us) through the parameter
`SDRAM_POWER_UP_CLOCKS` of `fetch_engine_top`, in the testbench only, and a
netlist run keeps the full 20000 clocks. No extra clock delay is placed in
`tb_top`, because the model's own `CLOCK_DELAY_PS` of 3.3 ns is the board's
clock path on which the controller's fourth read edge relies.

`tb/models/sdram_model.sv` is a 16M x 32 SDR SDRAM. It
stores words sparsely, indexed by word address `{row, bank, column}`, so word
`w` of the specification's SDRAM mapping is index `w`. It takes commands on
`sdram_clock` delayed by `CLOCK_DELAY_PS` and checks every figure of the
specification's SDRAM table and every command rule: the power-up wait, the
initialisation order and mode register, tRCD, tRP, tRAS minimum and maximum,
tRC, tRFC, tRRD, tWR, tMRD, the refresh interval after initialisation, READ
or WRITE only to an open row, ACTIVE only on a precharged bank, AUTO REFRESH
and LOAD MODE REGISTER only with every bank precharged, bursts of eight that
are cut, a WRITE whose data meets read data, DQ driven by both sides, and X
or Z on a command or address pin while CS# is low. Each broken rule prints a
line `<time> sdram ERROR <rule>: <detail>` and counts in `errors`. DQM masks
write bytes at once and read bytes two clocks later. Read word 0 is driven
from tAC to tOH after the edge CAS latency 3 after the READ, plus the clock
and return delays, which are the SDRAM timing budget's figures:

| Parameter | Default | Meaning |
|---|---|---|
| `CLOCK_DELAY_PS` | 3300 | `sdram_clock` pin to the SDRAM |
| `ACCESS_TIME_PS`, `HOLD_TIME_PS` | 5400, 2500 | tAC and tOH of the part |
| `RETURN_DELAY_PS` | 1500 | read data back to the controller's pins |

With these figures and the 180 degree `sdram_clock`, a controller takes read
word 0 on the fourth `sdram_clk` edge after the edge that puts the READ on
the pins. Between tOH and tAC the model drives a wrong value (the inverted
word under Verilator, X under Icarus), so a controller that samples on
another edge fails its data checks. Connect `controller_drive` to the
controller's DQ output enable where you can reach it, because Verilator
cannot show two drivers on one wire. Call `expect_reinitialise()` when you
reset the controller's domain: the refresh interval and tRAS maximum are then
not checked until the controller has loaded the mode register again, which
it must do within the power-up wait plus four refresh intervals.
`read_word`, `write_word`, `stored_word` and `word_present` give a test
direct access to the contents.

`tb/models/usb_chip_model.sv` is the FT232H-class chip in synchronous 245
FIFO mode. It drives `usb_clock` (period, offset, frequency offset and edge
jitter are parameters), `usb_rxf_n`, `usb_txe_n` and `usb_data` while it
sees OE# low, and changes its outputs `OUTPUT_DELAY_PS` after the rising
edge. The timing parameters are the figures of the FT232H data sheet, Table
4.1. It fails the run on RD# without OE# low at that and the previous edge,
WR# with OE# low, the engine driving the bus without an idle clock at each
turnaround, both sides driving the bus, RD# or WR# low more than two edges
after RXF# or TXE# rose (two edges allow for registered flags and strobes,
and `WRITE_REACTION_EDGES`, set to one edge in both USB testbenches, holds
WR# to one edge after TXE#),
an engine output that changes within the 7.5 ns setup time, and unknown
strobes or write data. The host side has `register_write`,
`register_read`, `trace_readout`, `unknown_request`, `send_bytes`,
`pause_reading` (TXE# high for a time), `purge` and a receive buffer size
(`receive_buffer_bytes`). Every byte that reaches the host is checked
against the responses of the requests in flight, in request order, and an
unexpected byte is an error. Connect `engine_drive` to the bridge's data
output enable.

Both models report broken rules through `tb/models/chip_rules.svh`, which
gives `errors`, `first_error`, `last_error`, `broke(rule)`, `stop_on_error`
and `verbose`, so a build that contains either model needs `-Itb/models`.

`make unit-models` runs the self-tests of both models. Each rule is broken
once by a stand-in controller or bridge and must be reported, and legal
traffic must pass. The SDRAM self-test also runs under Icarus, because only a
four-state simulator can put X on a pin.

## Trace and control unit tests

`make unit-trace` runs `tb/unit/trace/trace_tb.sv`: `trace_unit` with the
SDRAM model on its pins, an event generator on `trace_events` and the
readout port driven directly. It checks that records hold the events in
order with a constant timestamp offset, that at the rate limit every event
is in a record or counted in a marker and that records are written at one
per five core clocks, that readouts (stalled or not, during capture, across
the end of the ring) equal the SDRAM contents, that refresh keeps every rule
under capture, and that an SDRAM domain reset empties the ring, which then
starts with the `0xFE` record and a marker.

`make unit-control` runs `tb/unit/control/control_tb.sv`: `usb_bridge`,
`register_bus` and `trace_unit` with the USB chip and SDRAM models, wired as
at the top level. It checks every register's reset value, access type and
write-back against the specification's register table, that every written
setting reaches `engine_config`, that the `CONTROL` retrain bits and the
`TRACE_CONTROL` clear give one-clock pulses and read back as 0, that every
counter register shows its engine count in the table's layout, at all ones and
after a wrap to 0, that the trace registers read 0 and ignore writes while the
SDRAM is not initialised, that each `SOFT_RESET` bit resets its own domain
and no other (one bit at a time and five together), that `RESET_STATUS` shows
exactly the bit of a domain held in reset, and that `TRACE_RECORDS` equals
`TRACE_WRITE_POINTER` after capture, a disabled trace records and counts
nothing, enabling it adds one start record, and a clear leaves the pointer and
`TRACE_RECORDS` at 1, `TRACE_WRAPS` and `TRACE_DROPPED` at 0 and the start
record at record 0. It also checks unmapped offsets, request order when a register read meets a
readout, a readout paused by the host, status `0x01` during a core reset and
an access in the first core clock after it, status `0x02` before the SDRAM is
initialised, a readout cut by an SDRAM reset, USB domain resets in a request
and in a response, `SOFT_RESET` pulse lengths and `RESET_STATUS`. It raises
`usb_txe_n` for exactly one edge, and then for two, at each of the first 64
edges of a five-record readout, counted from the first write strobe, and
checks that every readout is whole and every pulse has its width. It prints
the rate of a 256-record readout with `usb_txe_n` held low.

`make unit-control-trace-init` runs the same testbench with
`+trace_before_initialisation`, which checks that the trace registers read 0
while `SDRAM_STATUS` shows the SDRAM not initialised. It is a separate run
because it reads the registers through the whole power-up wait.

Measured with Verilator's line coverage on this testbench alone (both runs,
with and without `+write_rate`), `register_bus` has 72 of 72 lines covered.
`make coverage` measures the top-level testbench only, so its figure for
`register_bus` does not include this test.

`make unit-control-rate` runs the same testbench with `+write_rate`. It
captures records, reads 256 of them with `usb_txe_n` held low (a host that
drains faster than the bridge writes), and passes only if the readout is
whole and reaches 40 MB/s from the request to the last byte at the host. It
is part of `make unit`.

The unit test keeps the design's ring of 4,194,304 records, so there only
the readout's wrap from the last record to record 0 is tested, from words
loaded into the model. The ring is filled and wrapped at the top level by
`trace_ring_wrap`, see Trace ring wrap.
`tb/unit/trace/plant.sh` plants one fault each in copies of the trace
capture, SDRAM controller, register bus and USB bridge, and passes only if
the named check of each test fails.

## Four-state test

`make fourstate` builds the RTL, the cell models and `tb/fourstate` with
`iverilog -g2012` into `build/fourstate` (`FOURSTATE_BUILD`). The bridge model
uses function output arguments, which Icarus 13 rejects, so `training_driver`
trains each host link on its own: it sends training blocks, reports state
`0x3` after 4 us, finds the engine's status word in the outbound bit stream,
and then closes training and sends idle words and flow-control words. The
credit lane repeats the message for 16 free buffers.

Checking starts when every domain reset has been released, and each of the
six domain resets must have been asserted before that. Every output pin and
output enable is then checked 1 ps after each change and every 100 ns, until
both host links are up and the back end has left training, and for 20 us
after. No pin may be X or Z, `sdram_dq` and `usb_data` must stay released,
and the SDRAM and USB control pins must sit at their idle levels. A host link
counts as up when the driver has closed training and has seen the engine's
idle word, and the back end when all eleven lanes carry the idle symbol.

| Event | Simulated time |
|---|---|
| every domain reset released | 1.4 us |
| both host links up | 30 us |
| back end idle | 57 us |
| end of run | 77 us, about 50 s of wall time |

`tb/fourstate/planted_x.sh` plants an unreset register in the back-end
transmitter, a USB output enable that depends on the released data bus, and
a USB data bus that is always driven, each in a copy of the RTL, and passes
only if each of them fails the run with the pin it affects.

## Netlist smoke test

`make netlist-smoke` runs the top-level testbench on the synthesized netlist
that `make synth` writes to `build/flow/synth/fetch_engine.json`. It first
runs `make netlist-model-check`, which compares the block RAM model against a
reference array in every mode that the netlist uses, and then
`scripts/netlist_sim.py`, which copies the netlist into `build/netlist`
(`NETLIST_BUILD`), lists every cell type with the file of its model, writes
the netlist as Verilog with Yosys and builds `tb_top` around it with
`NETLIST` defined. The cases of `NETLIST_CASES` (`smoke_a` by default) run
one after another, and each must end with its own `PASS` line:

```
make netlist-smoke NETLIST_CASES="smoke_a smoke_both"
python3 scripts/netlist_sim.py --no-build smoke_both
```

| Cells | Model |
|---|---|
| LUT4, TRELLIS_FF, TRELLIS_DPR16X4, CCU2C | the simulation models that Yosys installs |
| DP16KD | `tb/netlist/dp16kd.sv`, because Yosys gives only a shell |
| `$_TBUF_` (the USB data bus) | `tb/netlist/tbuf.sv` |
| TRELLIS_IO (the SDRAM data pads) | written back as BB and simulated with `tb/cells` |
| I/O, clock and PLL cells | `tb/cells`, as in RTL runs |

`synth_ecp5` turns every BB instance into a TRELLIS_IO cell with `DIR`
`"BIDIR"`. The Yosys model of that cell compares `T` with Z, which Verilator
rejects (`Unsupported: tristate in top-level IO`), so the script checks that
every TRELLIS_IO cell is bidirectional and writes it as BB. The pad then
resolves `sdram_dq` against the SDRAM model in the same way as in RTL runs.

A netlist run differs from an RTL run in these ways:

- The SDRAM power-up wait keeps its full 20000 clocks, so the short cases end
  their traffic before the SDRAM is initialised, and most trace events are
  dropped and counted in `TRACE_DROPPED`.
- The flattened netlist has no `dut.core` or `dut.trace` hierarchy. Tags,
  credits and slots are checked only over USB, the trace ring is read out
  and its start record checked but not compared with the events, and a
  domain reset in a case file fails the run.
- The SDRAM model takes its `controller_drive` from the netlist net
  `\trace.pins.data[0].release_out `, and the USB chip model its
  `engine_drive` from `usb_drive`, so both bus checks run. A netlist that
  lacks either name does not build.
- Every explicit X of the netlist simulates as 0 (`--x-assign 0`), so a run
  repeats exactly.

The test fails with a nonzero exit status when the netlist is
missing or does not parse, a cell type has no model, a TRELLIS_IO cell is not
bidirectional, the testbench does not build, or a case ends without its
`PASS` line (a crash or the `--timeout` wall-clock limit, 7200 s by
default). `make netlist-planted` runs the smoke test on faults planted in
copies of the netlist by `scripts/netlist_plant.py` and passes only if each
fault fails it with the expected line. It first takes `smoke_a` of the
unplanted netlist from the build of `make netlist-smoke`, when that build
holds the same netlist and its log passed after it was built, or runs it
there, and plants nothing if it fails:

| Fault | Expected failure |
|---|---|
| `missing_netlist`, no netlist file | the netlist does not exist |
| `pad_output_only`, one SDRAM data pad with `DIR` `"OUTPUT"` | the cell has DIR `'OUTPUT'` |
| `cell_without_model`, the ODDRX1F retyped as OSHX2A | no simulation model for OSHX2A |
| `release_net_unnamed`, the net name of `data[0].release_out` deleted | the testbench does not build, because that name is missing |
| `time_limit`, the unchanged binary with a 20 s limit | `smoke_a` reaches the wall-clock limit |
| `read_strobe_low`, `usb_rd_n` disconnected and tied low | `smoke_a` fails |
| `pad_never_driven`, `T` of the `sdram_dq[31]` pad tied high | `smoke_a` fails |

On commit `8d4452a` the build took 682 s with two compiler jobs, `smoke_a`
seed 1 passed with 230 us simulated in 31 s, and `smoke_both` seed 2 with
322 us in 41 s. `make netlist-planted` takes about 30 minutes, because two
of its faults build the testbench again, and every fault was caught on the
netlist of `2d9f68d` (`runs/17-netlist-smoke`).

## Unit tests

`make unit` runs the unit testbenches under `tb/unit`, each area from its own
`unit.mk`. Every testbench includes `tb/unit/common/unit_harness.svh` in its
module body, so the harness runs in the testbench's own time unit and counts
into the testbench's own `passed` and `failed`. You build with
`-Itb/unit/common`.

| Routine | Action |
|---|---|
| `tally(condition, pass_line, fail_line)` | counts one check and prints the line of its outcome, nothing for an empty pass line |
| `fail_check(line)` | counts one failure and prints its line |
| `check(condition, name)` | prints `PASS name` or `FAIL name` |
| `check_at(condition, name)` | prints `[t ns] pass: name` or `[t ns] FAIL: name` |
| `finish_test()` | prints `N passed, N failed` and ends the simulation |
| `abandon_test(line)` | counts one failure, prints its line and ends, for a time limit or a hang |
| `group_check(condition, message)` | counts one error of the open group and prints the first ten with their time |
| `close_group(name)` | counts the open group as one check, `PASS name` or `FAIL name (N errors)` |

A testbench with another line format wraps `tally` in its own routine. The
make targets pass a unit test only on its closing `N passed, 0 failed` line,
so a crash or a missing line fails it. The walker and SGL testbenches also
share the walker's signals and their reset and abort routines in
`tb/unit/context/walker_bench.svh`.

`context-sgl-saturation`, part of `make unit-context`, runs the SGL testbench
with `+saturation`. For each `SGL_SEGMENT_LIMIT` value of `0xFFFF_FFFF`,
`0x8000_0010`, `0x200`, `0x1FF` and `0x1FE`, the bound is the value, or 511
above 511, as the specification states. A good chain of exactly the bound's
segments must complete, a chain one segment longer must end with SC 0x0D with
no fetch past the bound's segments, and a segment that points to itself must
be fetched exactly the bound's number of times before SC 0x0D. Each command
prints one `limit:` line. A walker that truncates the register to its 9-bit
count instead of saturating it fails (row `limit_truncated` of
`tb/unit/context/sgl_planted_faults.sh`, whose `0x8000_0010` chain of 511
segments ends with SC 0x0D). The drain arbiter and back-end replay
testbenches share the drain arbiter's core-side signals, the unit payload and
the write-buffer model in `tb/unit/backend/drain_bench.svh`.

### Overlapping completion pieces

The `overlap` group of `make unit-tagloop` runs `read_issuer` and
`completion_reorder` with a 1600-clock completion timeout. In each directed
test, command 0 issues one read whose completions are sent in a fixed order,
40 clocks apart, while command 1 moves a whole 4 KB unit on the same port. The
testbench follows the read's bytes remaining and block record by the
specification. At every header of the read that the reorder judges, the tag
entry that it looks up must be live with the model's bytes remaining until
the read is complete, and free after it. A piece is located by its byte count,
also when its lower address is wrong.

The specification fits a piece by its bytes in blocks not yet recorded. The
testbench was written against an earlier statement, which subtracted a piece
only when its whole payload fitted, and it runs both models: the tag must
follow one of the two through the whole test. The last test below separates
them. There the completer's piece of blocks 1 and 2 arrives last with 64
bytes remaining, so under the earlier rule its 128-byte payload does not fit
and the tag would wait for a timeout. In every test the tag must be free 20
clocks after the last piece, which rejects the earlier rule in that test.

| Test | Read | Pieces in order, bytes of the read | Bytes remaining after each, whole payload |
|---|---|---|---|
| nine-block read, then 64-byte pieces | 512 at `0xE0_0004` | 0-59, 0-123, then 60-123 to 508-511 in 64-byte pieces | 452, 388, 388, 324, 260, 196, 132, 68, 4, 0 |
| nine-block read, then 128-byte pieces | 512 at `0xE0_0004` | 0-59, 0-123, 60-187, 188-315, 316-443, 444-511 | 452, 388, 324, 196, 68, 0 |
| overlap ahead of 128-byte pieces | 512 at `0xE0_0004` | 124-251, 0-59, 60-187, 188-315, 316-443, 444-511 | 384, 324, 260, 196, 68, 0 |
| overlap ahead of 64-byte pieces | 512 at `0xE0_0004` | 124-251, then 0-59 to 508-511 | 384, 324, 260, 260, 260, 196, 132, 68, 4, 0 |
| new blocks at both ends | 120 at `0xE1_0038` | 8-71, 0-119, 0-7, 72-119 | 56, 56, 48, 0 |
| exact repeat | 512 at `0xE0_0004` | 0-59, 60-123, 0-59, then 124-187 to 508-511 | 452, 388, 388, 324, 260, 196, 132, 68, 4, 0 |
| overlap larger than the bytes remaining | 512 at `0xE0_0004` | 0-59 to 380-443, 380-507, 444-507, 508-511 | 452, 388, 324, 260, 196, 132, 68, 68, 4, 0 |
| overlap with a wrong lower address | 512 at `0xE0_0004` | as the first test, with 0-123 at lower address `0x00` | 452, 388, 324, 260, 196, 132, 68, 4, 4, 0 |
| completer's partly repeated piece last | 512 at `0xE0_0004` | 0-59, 188-315, 124-251, 316-443, 444-511, 60-187 | 452, 324, 260, 132, 64, 64 (never 0) |

The second model differs in three tests. With a fit by new bytes, the
overlap of 0-119 in the test with new blocks at both ends completes the read,
and the completer's pieces 0-7 and 72-119 then come to a free tag and must be
dropped and counted. The overlap of 380-507 leaves 4 bytes, and the last test
ends at 0.

Each test also checks that command 0 ends with SC 0x04 and hands off no
unit, that command 1 succeeds, that the drop counter rose only for pieces
that came to a free tag, that no tag timed out or was quarantined and no
retrain was requested for two timeouts after the last piece, and that all 32
tags, 352 credit beats and 8 slots are back.

The random test of the group runs 40 batches of one to four reads of 96 to
512 bytes at random doubleword addresses, beside a 4 KB command. Each read is
answered by the completer's own pieces, cut at 64- or 128-byte boundaries, in
a random order with one overlapping piece of two or three blocks at a random
place, 30 clocks apart. A draw is kept only when both models complete the read
exactly at its last piece, and up to 100 draws are made. A read with no kept
draw is answered by its own pieces in order and its command is aborted. The
closing line gives the reads with and without an overlapping piece.

### Completion shapes

The `legal`, `split` and `oversize` groups of `make unit-tagloop` follow
every read from its MRd by the specification's rules for a completion piece
(*Header fields*). A piece lies where its byte count puts it. It is split
inside a block when it neither starts at its read's first byte nor at a
64-byte host boundary, or neither ends at its read's last byte nor at a
boundary. A piece above 128 bytes or its byte count counts its whole
payload, and any other piece its bytes in blocks not yet recorded. Only a
piece that fits and is malformed for no reason other than an overlap
records its blocks. At every header the tag entry that the reorder looks up
must be live with the bytes remaining that this gives, or free once they
reach 0. The reorder's trace output is counted too: a malformed-completion
event for each piece that the rules call malformed, and a read-done event
for each read of a command that has not failed. So are the issuer's timeout
events, by tag.

In the `legal` group, command 0 moves one 4 KB unit made of the reads
below and a last extent that fills the unit, whose reads are answered by
the completer's own pieces. The planned pieces of a read go out in the order given, 40
clocks apart. Each test passes only if the command succeeds with its unit
exact byte for byte, no piece is malformed and no malformed event is seen,
every read gives one read-done event and frees its tag, nothing times out
or asks for a retrain within two timeouts, and every tag, credit beat and
slot returns.

| Test | Reads, bytes at address | Pieces in order, bytes of the read |
|---|---|---|
| doubleword offsets | 120 at `0x101_000C`, 512 at `0x102_0004`, 300 at `0x103_0024` | 0-119 in one piece, the nine 64-byte pieces last first, 220-299, 0-91, 92-219 |
| 1 DW reads | 4 at `0x104_0008`, `0x104_103C` and `0x104_2040`, 8 at `0x104_303C` | one piece each |
| short reads across a boundary | 40 at `0x105_0030`, 60 at `0x105_1008`, 12 at `0x105_27F8`, 56 at `0x105_3F9C` | one piece each |
| 128-byte pieces off a 128-byte boundary | 256 at `0x106_0040`, 200 at `0x106_1040`, 320 at `0x106_2010` | 128-255, 0-127, then 0-127, 128-199, then 176-303, 0-47, 304-319, 48-175 |
| last pieces sent first | 200 at `0x107_0000`, 100 at `0x107_1000`, 508 at `0x107_2000` | 192-199, 0-63, 64-191, then 64-99, 0-63, then 384-507 and the 128-byte pieces |
| lengths not a power of two | 12 at `0x108_0100`, 36 at `0x108_1004`, 196 at `0x108_2044`, 388 at `0x108_3000`, 452 at `0x108_4ABC` | one piece, one piece, 60-187, 188-195, 0-59, and the completer's own cut for the last two |

In the `split` and `oversize` groups, one read of command 0 is answered by
the pieces below in this order, 40 clocks apart, beside a healthy 4 KB
command 1, as in the overlap group. The bytes remaining after each piece
and the malformed pieces are worked out by hand and must equal the model's.
Command 0 must fail with SC 0x04 within four clocks of the acceptance of its
first malformed piece's header (the error, not a timeout), the read must
complete at its last piece and free its tag within 20 clocks, its malformed
events must equal its malformed pieces, and command 1 must succeed with no
malformed piece. No tag may time out or be quarantined and no retrain be
requested for two timeouts after the last piece, no completion may be
dropped, and every tag, credit beat and slot must return.

| Test | Read | Pieces in order, bytes of the read | Bytes remaining after each | Malformed |
|---|---|---|---|---|
| both halves of one block (`split_inside_block`) | 128 at `0x1000` | 0-31, 32-127 | 96, 0 | 2 |
| first piece ends inside a block | 256 at `0x111_2010` | 112-239, 0-79, 240-255, 80-111 | 128, 48, 32, 0 | 2 |
| middle pieces inside blocks 3 and 4 | 512 at `0x112_3004` | 0-59, 60-187, 188-199, 200-299, 300-315, 316-443, 444-507, 508-511 | 452, 324, 312, 212, 196, 68, 4, 0 | 3 |
| last piece first, starting inside a block | 200 at `0x113_4000` | 160-199, 0-127, 128-159 | 160, 32, 0 | 2 |
| only piece cut in its first block | 100 at `0x115_6010` | 0-39, 40-99 | 60, 0 | 2 |
| legal piece of a split piece's block | 160 at `0x114_5000` | 0-31, 0-63, 64-127 | 128, 64, 0 | 1 |
| payload 4 bytes over its byte count | 192 at `0x116_5010` | 112-191, 0-47, then 64 bytes with byte count 60 | 112, 64, 0 | 1 |
| 132 bytes over received blocks | 452 at `0x117_7000` | 0-127, 128-255, 0-131, 256-319 | 324, 196, 64, 0 | 1 |
| 192 bytes over received blocks | 512 at `0x118_8000` | 0-127, 128-255, 0-191, 256-319 | 384, 256, 64, 0 | 1 |
| stretched first piece, next inside a block | 512 at `0x119_9000` | 0-131, 132-255, 256-383, 384-511 | 380, 256, 128, 0 | 2 |
| stretched first piece ending on a boundary | 452 at `0x11A_A03C` | 0-131, 132-259, 260-387, 388-451 | 320, 192, 64, 0 | 1 |

Two more split tests follow the read block model's scenarios
`extra_split_piece` and `split_piece_repeated` (*Directed scenarios* in the
protocol models document), in which a split piece meets a piece that carries
some of the same bytes. The bytes remaining never reach 0, so these tests
differ from the rest of the group after the last piece. The tag must still
be live 20 clocks after it, and must then time out with exactly one timeout
event on the port, for its own tag. It must stay quarantined with its
credit (31 tags free, and 352 beats less the read's reservation) while
command 1 and a 4 KB command 2 issued during the quarantine succeed, and no
read of command 2 may be granted the quarantined index. Command 0 keeps
SC 0x04, because the timeout comes after its first error. The port must then
request a retrain with the tag still quarantined and no read live. After the
relink every tag, credit beat and slot must return, with no completion
dropped.

| Test | Read | Pieces in order, bytes of the read | Bytes remaining after each | Malformed |
|---|---|---|---|---|
| `extra_split_piece` | 64 at `0x1000` | 0-31 with byte count 64, 0-63 | 32, 32 | 2 |
| `split_piece_repeated` | 48 at `0x1000` | 32-47, 32-47, 0-31 | 32, 16, 16 | 3 |

In `split_piece_repeated` the completer's piece 0-31 (byte count 48) ends
inside its block too, so it is malformed as well as not fitting. Both
tests were seen to fail when they were built with the tag expected to be
free after its last piece and out of quarantine at the retrain request,
each on those two checks.

The test of a legal piece of a split piece's block shows that a split piece
records no block. Its legal piece 0-63 carries the split piece's block, and
is neither an overlap nor a repeat, so it counts 64 bytes. The read then completes with 128 bytes
counted by 64-127, and its last 32 bytes are never sent. Had the split piece
recorded its block, 0-63 would count nothing and the tag would wait.

The first oversize test is a piece whose payload exceeds its byte count by
less than the read's end gap (48 bytes), after the blocks from its place to
the read's end were received. The second and third carry only received
blocks. Each must count its whole payload, which completes the read, where a
count by new blocks would take it as a repeat and leave the tag waiting.
The last two are the top-level oversize fault's shape: a stretched piece is
followed by a piece that starts where it ends, which is malformed unless
that is a 64-byte boundary.

The model treats every piece of these groups as the specification reads,
and the hand-worked columns above check it, but the two share their reading
of the rules. The groups use only the reorder's and issuer's ports and the
names that the other groups already read (`issuer.live_map`,
`issuer.generation`, `reorder.header`), and the trace output
`trace_completion`.

### Completions in the timeout clock

The `header` group of `make unit-tagloop` also sweeps a completion without
data and the next piece of its tag across the tag's timeout clock. One read
of 64 bytes at `0x12B_0004` is answered by its first 60 bytes at once, and
later by a successful completion without data with byte count 4 and then the
last 4 bytes, sent back to back, whose headers the reorder judges one or two
clocks apart. A
second sweep puts a 128-byte piece in front of the two, a read of 192 bytes
at `0x12A_0004`, as a bridge sent them in the field. A first run with the
held pieces never sent gives the clock in which the tag is retired
(`issuer.retire_now`), and 29 runs then release the held pieces from 22
clocks before it to 6 after, so that the last header falls before, in and
after that clock. Each run must give the last two headers one or two clocks
apart and then the outcome below.

| Tag | Checked |
|---|---|
| timed out | the last header in the timeout clock or later, one timeout event in the clock found first, the tag quarantined with at most one tag quarantined, one dropped event and one `completions_dropped` count for every header in the timeout clock or later, a malformed event when the completion without data came before, and SC 0x04 then, otherwise SC 0x22 |
| not timed out | the last header before the timeout clock, or an update of the tag written in it, no dropped event and no count, one malformed event, never quarantined, and SC 0x04 |

Either way no read-done event is written, because the command has failed,
and the tag and its credit are free after the last piece with no relink. At
least one run must put the last header in the timeout clock and others
before and after it. On `7462be4` the run with the last header in the
timeout clock, right behind the completion without data, dropped and
counted the piece with no timeout and no quarantine, in both sweeps. On
`6f1361c` the two headers are two clocks apart, the header group passes, and
each sweep has one run with the last header in the timeout clock, timed out,
and one or two runs after it whose timeout was held off by the tag update.

## Planted faults

`scripts/plant.py` plants one fault. It copies `rtl` and `tb` (or the folders
given with `--copy`) into a fresh work folder, applies one sed expression
(`--sed`) or text replacements (each original text must occur exactly once),
runs the `--build` and `--run` commands inside the copy and prints `caught` or
`not caught`. It exits with 0 only when the fault was caught. A fault is
caught only by a line that the check prints on a failure, so an edit that
changes nothing, a build that fails, a missing binary, a crash and a run that
ends without such a line all count as missed. A run that reaches `--timeout`
is stopped with all its child processes and is missed as well, whatever its
log shows.

| Verdict | Caught when |
|---|---|
| `--expect REGEX` | a line of the run's log matches |
| `--failures`, the default | a line of the log starts with `FAIL` (after a `[N ns]` time stamp, if any) or is a Verilator assertion error (`%Error: ...: Assertion failed`) |
| `--failures REGEX` | a line matches REGEX or is a Verilator assertion error |

The Python scripts import it as a module. There, the verdict `failed-match`
also needs the run to exit nonzero, and further logs of the copy can be judged
with the run's output. `scripts/plant_bugs.py` judges a `test-ci` row by the
testbench's own `FAIL <case> seed <n>` line or an assertion error in the case
logs, never by a line of the case runner, a `pins-check` row by a broken rule
or a constraint file that differs from the plan, and a unit row by a `FAIL`
line or an assertion error in its output or logs.

### Unplanted run

A fault can only be judged by a check that passes without it. Every script
below therefore runs each check that its faults use once on an unplanted copy
of the tree before it plants anything, and stops with an error that names the
check if one fails there:

```
baseline <check>: FAIL on the unplanted tree (<reason>), log <path>
```

`baseline()` in `scripts/plant.py` does this for the scripts that call
`plant.py`. Checks that share a build command share one copy and one build,
so the baseline costs one build of each testbench and one run of each check.
A check passes there only when its run exits with 0, every tally reads
`0 failed` and the last one counts at least one pass, no line is a failure
line, and no line matches the expected line of any of its faults. The first
failure stops the other runs. A shell script lists its checks by running
itself with `PLANT_LISTING=1`, in which its `plant` function prints the
check's name, build and run commands and expected line instead of planting
(`scripts/plant_baseline.py` reads that list), so a fault added with `plant`
is covered without further change. A run with one fault name (for example
`tb/unit/tagloop/plant.sh no_block_check`) checks only that fault's check.

| Script | Check of a fault | Run on the unplanted tree first |
|---|---|---|
| `tb/unit/tagloop/plant.sh` | a tag loop test group (`make unit-tagloop-planted`) | each group that a fault names, on one build |
| `tb/unit/context/sgl_planted_faults.sh` | the SGL unit test (`make context-sgl-planted`) | the test with each set of run arguments that a fault uses (three), on one build |
| `tb/unit/host_link/planted_faults.sh` | the host link and FIFO unit tests (part of `make unit`) | each testbench that a fault names, `PLANT_JOBS` at a time |
| `tb/unit/trace/plant.sh` | the named check of `unit-trace` or `unit-control` | each of the two, in a copy of its own |
| `tb/fourstate/planted_x.sh` | the four-state run names the affected pin | the four-state run |
| `tb/diag_planted_faults.sh` | a top-level case or the register bus unit test (`make diag-planted`) | each case on one build of the testbench, and `diag_read_tb` |
| `tb/reset_probe_faults.py` | the top-level reset case of each fault shows the expected failure (`make reset-probe-faults`) | each case on one build of the testbench (`--jobs`, 3 cases at a time) |
| `scripts/netlist_plant.py` | the netlist smoke test with its expected line (`make netlist-planted`) | `smoke_a` on the unplanted netlist, taken from the build of `make netlist-smoke` when that build holds the same netlist and its log passed after it was built |
| `scripts/plant_bugs.py run` | the make target of each row of `tests/planted_bugs.tsv` (`make planted`) | each check, once, or its pass stamp for the same content |
| `scripts/cdc_check.py planted` | the crossing check of the copy's netlist (`make cdc`), which takes only the copy and the edit from `plant.py` and judges inside the script | the structural check, in the same make recipe, which runs no planted fault if it fails |
| `scripts/doc_check.py --plant` | any error of the document check on a copy of the texts (`make doc-check`) | the check on the unplanted texts, in the same run, which judges no planted fault if it fails |
| `model/run_models.py bugs` | the Murphi model run reports the expected invariant (`make model-check-bugs`) | none; `make model` runs the unplanted models on its own |

The checks that only read written reports or figures judge their planted
inputs in the same run as the unplanted one. `flow/margin_check.py --plant`
and `scripts/module_luts.py --plant` judge written inputs of which some must
pass. `scripts/mtbf_plant.py` builds a test design of its own and requires
the timer to agree on its unscaled routes before the shortened routes count.
`flow/floorplan_report.py --plant` stops before its faults when the routed
design does not parse. `scripts/cdc_check.py routed --plant` and
`scripts/budget_routed.py --plant` catch a fault only by an error that names
its own crossing, pin or figure, and fail when the unplanted check fails,
but still plant and count their faults then. `make unit-backend-reference`
runs the reference back end without a fault first and stops if it fails.

## Back-end replay test

`tb/unit/backend/tb_backend_replay.sv` runs the drain arbiter, the back-end
transmitter and the credit receiver together, with the top level's clocks,
against the flash model, and drives the drain arbiter's core side with a
write-buffer model. It is part of `make unit-backend`. In order, it loses the
first restart frame at power-up, flips a payload bit, destroys the start
symbol of a lone frame, rejects a frame behind a full frame FIFO, holds the
acknowledgement across a 26 us loss of credit lock, holds it for two
timeouts and the replay between them, rejects one frame five times, replays
while freed buffers are withheld, and corrupts an abort frame. The second
timeout replay must follow the first replay's start by at least the
timeout plus the replay's length less the two frames of the frame FIFO. Besides the flash model's own checks,
a slot may be released only after the frame that it carried was
acknowledged, and every unit must be accepted exactly once and byte for byte.

`make unit-backend-reference` runs the same test against
`tb/unit/backend/reference_backend.sv`, a behavioural back end written from
the specification, where it must pass, and then with each of six faults
planted in that reference, where it must fail:

| Planted fault | First failing test |
|---|---|
| replay newest first | rejection count replays oldest first |
| acknowledgement timer runs while out of lock | timer holds while the transmitter trains |
| replayed frames spend credit | timer holds during a replay (units stall) |
| no training after four replays | four replays without progress |
| slots released when sent | restart test (slot released before acknowledgement) |
| restart frame never sent again | restart frame sent again after the timeout |

Three faults were also planted by hand in copies of the drain arbiter and
each was caught: a timer that runs while the credit receiver is out of lock,
a timer that runs during a replay, and no training after four replays. The
hold while a replay is only queued is not exercised on its own, because a
queued replay waits at most one frame time.
