#!/bin/sh
# Planted faults for the domain-reset checks of the top-level testbench

set -u

work=${RESET_FAULT_BUILD:-build/reset_faults}
jobs=${RESET_FAULT_JOBS:-3}
only="$*"
passed=0
failed=0

# Run one case on a copy of the tree with one source edited, and look for the expected line
# in the runner's output or the case's log.
# plant <name> <source> <sed expression> <case> <expected line, extended regular expression>
plant() {
  if [ -n "$only" ] && ! echo " $only " | grep -q " $1 "; then
    return
  fi
  if python3 scripts/plant.py "$1" --work "$work/$1" --file "$2" --sed "$3" --copy rtl tb tests \
       --run "python3 tb/run_tests.py --build-dir build --build-jobs $jobs --jobs 1 $4; cat build/logs/$4.log" \
       --timeout 1800 --expect "$5"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

plant idle_before_first_token tb/models/bridge_model.sv \
  's/            transmit_state = TX_TRAFFIC;/            transmit_state = TX_TRAFFIC; transmit_pending.push_back(IDLE);/' \
  reset_port_b_rx 'first token after the receive reset not taken right after training'

plant idle_before_flow_control rtl/link/host_link_tx.sv \
  's/                fc_sent    <= ~fc_counts;/                fc_sent    <= fc_counts; fc_timer <= 11'"'"'d0;/' \
  reset_tx_right 'is not the flow-control token'

plant count_never_taken rtl/link/credit_rx.sv \
  's/good_run >= 3.(LOCK_GOOD - 1)/good_run >= 3'"'"'(LOCK_GOOD + 2)/' \
  reset_credit_rx 'credit receiver locked with fields'

# Known miss: a count taken one message after the lock is not seen, because
# the freed count seldom changes while the credit receiver trains again.
plant count_after_lock rtl/link/credit_rx.sv \
  's/good_run >= 3.(LOCK_GOOD - 1)/good_run >= 3'"'"'(LOCK_GOOD)/' \
  reset_credit_rx 'credit receiver locked with fields'

plant status_bits_swapped rtl/top/clock_reset.sv \
  's/credit_rx_reset, tx_right_reset, tx_left_reset,/credit_rx_reset, tx_left_reset, tx_right_reset,/' \
  reset_tx_right 'RESET_STATUS bit 4 never set'

plant restart_on_transmit_reset rtl/link/host_link_tx.sv \
  's/    .reset_in  (core_reset),/    .reset_in  (core_reset | slow_reset),/' \
  reset_tx_right 'engine restarts, expected|after the bridge failed it|of no live command'

plant first_beat_refused rtl/core/port_dispatch.sv \
  's/assign rx_ready   = held != 2.d2;/assign rx_ready   = held != 2'"'"'d2 \&\& held != 2'"'"'d0;/' \
  reset_core 'first TLP after the core restart not taken'

plant power_up_one_clock_long rtl/trace/sdram_controller.sv \
  's/if (power_up_count == 15.(POWER_UP_CLOCKS - 1))/if (power_up_count == 15'"'"'(POWER_UP_CLOCKS))/' \
  reset_sdram_clk 'sdram_clk: first command'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
