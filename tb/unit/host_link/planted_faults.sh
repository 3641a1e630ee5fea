#!/bin/bash
# Planted faults in the host link units

set -u

build=${PLANT_BUILD:-build/link2/unit/planted}
jobs=${PLANT_JOBS:-4}
flags="--binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ps/1ps \
       -Itb/unit/common"
common="rtl/pkg/engine_pkg.sv rtl/link/host_link_crc.sv tb/unit/host_link/ecp5_stand_ins.sv"
if [ -z "${PLANT_LISTING:-}" ]; then
  rm -rf "$build/results"
  mkdir -p "$build/results"
fi

# Edit one source in a copy of the tree, run the unit test on it and look for
# the expected line. Up to $jobs faults run at once, each printing its lines
# when it ends.
# plant <name> <source> <sed expression> <testbench top> <expected line>
plant() {
  case $4 in
    host_link_rx_tb) unit=rtl/link/host_link_rx.sv ;;
    host_link_tx_tb) unit=rtl/link/host_link_tx.sv ;;
    *)               unit= ;;
  esac
  compile="verilator $flags -Mdir build/obj --top-module $4 -o simulation $common rtl/lib/*.sv $unit tb/unit/host_link/$4.sv"
  if [ -n "${PLANT_LISTING:-}" ]; then
    printf '%s\t%s\t%s\t%s\t\n' "$4" "$compile" build/obj/simulation "$5"
    return
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  (
    python3 scripts/plant.py "$1" --work "$build/$1" --file "$2" --sed "$3" \
      --build "$compile" --run "build/obj/simulation" --timeout 600 --expect "$5" > "$build/results/$1.log" 2>&1
    echo $? > "$build/results/$1.status"
    cat "$build/results/$1.log"
  ) &
}

# Run each testbench that the faults name once on the unplanted tree, and
# plant nothing if one fails there.
if [ -z "${PLANT_LISTING:-}" ]; then
  PLANT_LISTING=1 bash "$0" > "$build/checks.tsv" || exit 1
  python3 scripts/plant_baseline.py --work "$build/baseline" --checks "$build/checks.tsv" --jobs "$jobs" \
    --timeout 600 || exit 1
fi

plant whole_tlp_publish rtl/link/host_link_rx.sv \
  's/publish_gray    <= to_gray(publish_pointer + 1.b1);/publish_gray    <= to_gray(commit_pointer);/; s/publish_pointer <= publish_pointer + 1.b1;/publish_pointer <= commit_pointer;/' \
  host_link_rx_tb 'published pointer moved'

plant loss_ignores_verdict rtl/link/host_link_rx.sv \
  's/ && !tlp_end && !check_end;/ \&\& !tlp_end;/' \
  host_link_rx_tb 'FAIL: no beat published or committed after the link loss'

plant state_as_nibble rtl/link/host_link_rx.sv \
  's/assign receiver_state = {2.b00, state_up, state_aligned};/assign receiver_state = {state_up, state_up, state_aligned, state_aligned};/' \
  host_link_rx_tb 'receiver state moved'

plant stale_flags_trusted rtl/link/host_link_tx.sv \
  's/status_stale <= 1.b1;/status_stale <= 1'"'"'b0;/' \
  host_link_tx_tb 'FAIL: training blocks carry 0x0 while the receiver flags are stale'

plant long_dwell rtl/link/host_link_rx.sv \
  's/localparam int DWELL_CLOCKS  = 32;/localparam int DWELL_CLOCKS  = 64;/' \
  host_link_rx_tb 'FAIL: 4 trainings, each below 50 us'

plant full_sweep rtl/link/host_link_rx.sv \
  's/            if (window_found == 8.hFF) begin/            if (1'"'"'b0) begin/' \
  host_link_rx_tb 'FAIL: sweep stops once every window is found'

plant binary_write_pointer rtl/lib/async_fifo.sv \
  's/write_gray   <= to_gray(write_binary + 1.b1);/write_gray   <= write_binary + 1'"'"'b1;/' \
  async_fifo_tb 'write pointer moved'

plant binary_read_pointer rtl/lib/async_fifo.sv \
  's/read_gray   <= to_gray(read_binary + 1.b1);/read_gray   <= read_binary + 1'"'"'b1;/' \
  async_fifo_tb 'read pointer moved'

plant small_receive_fifo rtl/link/host_link_rx.sv \
  "s/POINTER_BITS'(RX_FIFO_BEATS - 1)/POINTER_BITS'(RX_FIFO_BEATS - 101)/" \
  host_link_rx_tb 'FAIL: overflow keeps 51 whole TLPs'

plant tail_not_dropped rtl/link/host_link_tx.sv \
  's/discarding    <= core_in_tlp;/discarding    <= 1'"'"'b0;/' \
  host_link_tx_tb 'FAIL: no decode errors across the loss'

plant loss_between_tlps tb/unit/host_link/host_link_tx_tb.sv \
  's/while (!driver_mid_tlp)/while (driver_mid_tlp)/' \
  host_link_tx_tb 'FAIL: one TLP cut by the loss'

plant aligned_as_0x1 rtl/link/host_link_tx.sv \
  's/receiver_status <= STATE_ALIGNED;/receiver_status <= 4'"'"'h1;/' \
  host_link_tx_tb 'FAIL: status words carry only 0x0, 0x3, 0x5 and 0xF'

plant full_never_seen rtl/lib/async_fifo.sv \
  's/(write_gray != (read_gray_seen ^ FULL_MASK))/1'"'"'b1/' \
  async_fifo_tb 'FAIL: distributed: fills and holds at most'

plant short_skid rtl/lib/async_fifo.sv \
  's/localparam int SKID    = LATENCY + 1;/localparam int SKID    = LATENCY;/' \
  async_fifo_tb 'FAIL: block RAM: the slower side moves a word'

# The FIFO's own assertion stops this run before the bench's reset check.
plant ready_in_reset rtl/lib/async_fifo.sv \
  's/assign write_room = write_active \&\& /assign write_room = /' \
  async_fifo_tb 'write accepted while the read side is in reset'

plant one_sided_write_reset rtl/lib/async_fifo.sv \
  's/assign write_side_reset = write_reset | read_reset_seen;/assign write_side_reset = write_reset;/' \
  async_fifo_tb 'write accepted while the read side is in reset'

plant one_sided_read_reset rtl/lib/async_fifo.sv \
  's/assign read_side_reset  = read_reset | write_reset_seen;/assign read_side_reset  = read_reset;/' \
  async_fifo_tb 'read accepted while the write side is in reset'

# The testbench's passing line also reads "no load accepted while the
# destination is in reset", so only its FAIL line or the assertion counts.
plant load_into_reset rtl/lib/sync_handshake.sv \
  's/assign source_side_reset      = source_reset | destination_reset_seen;/assign source_side_reset      = source_reset;/' \
  sync_handshake_tb '(FAIL: no|sync_handshake [^ ]+:) load accepted while the destination is in reset'

plant capture_from_reset rtl/lib/sync_handshake.sv \
  's/assign destination_side_reset = destination_reset | source_reset_seen;/assign destination_side_reset = destination_reset;/' \
  sync_handshake_tb 'data captured while the source is in reset'

# A transient up code from the receiver during its link reset must not bring
# the sender up while the core holds the link down.
plant up_without_core_link rtl/link/host_link_tx.sv \
  's/receiver_status == STATE_UP \&\& up_seen \&\& !flush_seen/receiver_status == STATE_UP \&\& !flush_seen/' \
  host_link_tx_tb 'FAIL: the sender stays in training'

# The restart state must never follow a 0xF without a core reset between.
plant restart_cleared_late rtl/link/host_link_tx.sv \
  's/else if (send_state == UP_BLOCKS)$/else if (send_state == TRAFFIC)/' \
  host_link_tx_tb 'FAIL: no status word carries 0x5 after a 0xF'

# A held descriptor that is never released must meet the next push.
plant held_descriptor_kept rtl/link/host_link_tx.sv \
  's/      finished_valid <= descriptor_push;/      finished_valid <= descriptor_push || finished_valid;/' \
  host_link_tx_tb 'descriptor pushed while the last one is still held'

# Only the first core_clk edge of a link reset may take a beat. A core side
# that keeps writing into the reset must meet the transmitter's assertion.
plant beat_into_reset rtl/link/host_link_tx.sv \
  's/ && tx_valid && fifo_write_ready;/ \&\& tx_valid \&\& (fifo_write_ready || link_reset);/; s/!swallow_beat && fifo_write_ready) || swallow_beat;/!swallow_beat \&\& (fifo_write_ready || link_reset)) || swallow_beat;/' \
  host_link_tx_tb 'beat accepted while the link side is in reset'

# The registered outputs depart from the reset rule by exactly one word or
# one clock. Clearing a register by the other side's reset, or presenting the
# capture unregistered, changes that and must be seen.
plant ready_cleared_by_other_reset rtl/lib/async_fifo.sv \
  's/always_ff @(posedge write_clock or posedge write_reset)$/always_ff @(posedge write_clock or posedge write_side_reset)/; s/if (write_reset) ready_held <= 1.b0;/if (write_side_reset) ready_held <= 1'"'"'b0;/' \
  registered_outputs_tb 'FAIL: registered FIFO: exactly one word taken'

plant output_cleared_by_other_reset rtl/lib/async_fifo.sv \
  's/always_ff @(posedge read_clock or posedge read_reset)$/always_ff @(posedge read_clock or posedge read_side_reset)/; s/if (read_reset)      output_valid/if (read_side_reset) output_valid/' \
  registered_outputs_tb 'FAIL: registered FIFO: exactly the word in the output register'

plant capture_valid_unregistered rtl/lib/sync_handshake.sv \
  's/else                   destination_valid <= capture_held;/else                   destination_valid <= capture;/' \
  registered_outputs_tb 'FAIL: registered handshake: the word'

[ -n "${PLANT_LISTING:-}" ] && exit 0

# Count a fault whose run left no status as missed.
wait
passed=0
failed=0
for log in "$build"/results/*.log; do
  name=$(basename "$log" .log)
  if [ "$(cat "$build/results/$name.status" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "planted fault $name: not caught or not run"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
