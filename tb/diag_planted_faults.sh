#!/bin/bash
# Planted faults for the link diagnostics checks

set -u

build=${PLANT_BUILD:-build/diag_planted}
jobs=${PLANT_JOBS:-2}
planted=0
if [ -z "${PLANT_LISTING:-}" ]; then
  rm -rf "$build/results"
  mkdir -p "$build/results"
fi

# Edit one file of a copy of the tree, run one top-level case or the register
# bus unit test on it, and look for the expected line.
# plant <name> <file> <original> <replacement> <case or unit> <expected line>
plant() {
  check=$5
  if [ "$5" = unit ]; then
    check=diag_read_tb
    build_command="verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -Irtl/pkg \
      -Itb/unit/common --top-module diag_read_tb -Mdir build/obj rtl/pkg/engine_pkg.sv rtl/control/register_bus.sv \
      tb/unit/control/diag_receiver_model.sv tb/unit/control/diag_read_tb.sv"
    run_command="build/obj/Vdiag_read_tb"
  else
    build_command="python3 tb/run_tests.py --build-only --build-jobs 2"
    run_command="python3 tb/run_tests.py --no-build $5; cat build/tb/logs/$5.log"
  fi
  if [ -n "${PLANT_LISTING:-}" ]; then
    printf '%s\t%s\t%s\t%s\t\n' "$check" "$build_command" "$run_command" "$6"
    return
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  planted=$((planted + 1))
  echo "planted fault $1: started in $5 at $(date -u +%H:%M:%S)"
  (
    python3 scripts/plant.py "$1" "$3" "$4" --work "$build/$1" --file "$2" --copy rtl tb tests \
      --build "$build_command" --run "$run_command" --timeout 900 --expect "$6" \
      > "$build/results/$1.log" 2>&1
    echo $? > "$build/results/$1.status"
    tail -n 3 "$build/results/$1.log"
  ) &
}

# Run each case and the unit test that the faults name once on the unplanted
# tree, and plant nothing if one fails there.
if [ -z "${PLANT_LISTING:-}" ]; then
  PLANT_LISTING=1 bash "$0" > "$build/checks.tsv" || exit 1
  python3 scripts/plant_baseline.py --work "$build/baseline" --checks "$build/checks.tsv" --copy rtl tb tests \
    --jobs "$jobs" --timeout 900 || exit 1
fi

# register bus, in its unit test
plant wait_22_clocks rtl/control/register_bus.sv \
  'localparam int DIAG_WAIT_CLOCKS = 30;' 'localparam int DIAG_WAIT_CLOCKS = 20;' \
  unit '^FAIL an unanswered read ends'
plant no_read_number rtl/control/register_bus.sv \
  '&& wait_receiver == 2'"'"'(receiver) && diag_answer[receiver][35:32] == read_number;' \
  '&& wait_receiver == 2'"'"'(receiver);' \
  unit '^FAIL (the read after a timeout|a read meeting an old read number)'
plant timeouts_saturate rtl/control/register_bus.sv \
  'diag_timeouts    <= diag_timeouts + 8'"'"'d1;' \
  'diag_timeouts    <= diag_timeouts == 8'"'"'hFF ? 8'"'"'hFF : diag_timeouts + 8'"'"'d1;' \
  unit '^FAIL 257 timeouts wrap'

# top level
plant first_tap_off rtl/link/host_link_rx.sv \
  '{window_centre[lane], window_end[lane], window_start[lane]}' \
  '{window_centre[lane], window_end[lane], 7'"'"'(window_start[lane] + 7'"'"'d2)}' \
  smoke_a 'ERROR .*window [0-9]+ to [0-9]+, predicted '
plant khz_times_49 rtl/control/clock_monitor.sv \
  '+ (22'"'"'(difference[clock]) << 1);' '+ 22'"'"'(difference[clock]);' \
  smoke_a 'ERROR .*clock reads .* kHz, expected'
plant stop_counted_as_reset rtl/link/host_link_rx.sv \
  'if (clock_stopped)           fall_cause <= CAUSE_STOP;' 'if (clock_stopped)           fall_cause <= CAUSE_RESET;' \
  diag_loss_causes 'ERROR .*causes after one of each'
plant credit_diagnostics_reset rtl/link/credit_rx.sv \
  '.reset_in  (core_reset),' '.reset_in  (core_reset | credit_reset),' \
  diag_credit_pll_loss 'ERROR .*after PLL_LL locked again'
plant transition_always_set rtl/link/host_link_rx.sv \
  '!window_found[lane], transition_seen[lane],' '!window_found[lane], 1'"'"'b1,' \
  diag_stuck_lane 'ERROR .*stuck lane 3: LANE_RESULT'
plant late_answer_taken rtl/control/register_bus.sv \
  '&& wait_receiver == 2'"'"'(receiver) && diag_answer[receiver][35:32] == read_number;' \
  '&& wait_receiver == 2'"'"'(receiver);' \
  diag_slow_clock 'ERROR (lane 5 read after the timed-out lane 3 read|TRAINING_STATUS read behind the (timed-out )?lane read)'
plant retrains_swapped rtl/control/register_bus.sv \
  '{link_diagnostics.loss_retrains[1], link_diagnostics.loss_retrains[0]}' \
  '{link_diagnostics.loss_retrains[0], link_diagnostics.loss_retrains[1]}' \
  diag_read_while_training 'ERROR .*causes add up to'
plant pll_bits_rotated rtl/control/register_bus.sv \
  '{29'"'"'h0, link_diagnostics.pll_locked}' '{29'"'"'h0, link_diagnostics.pll_locked[0], link_diagnostics.pll_locked[2:1]}' \
  diag_credit_pll_loss 'ERROR .*PLL_LOCK reads'

[ -n "${PLANT_LISTING:-}" ] && exit 0

# count a fault without a status as missed
wait
caught=0
for log in "$build"/results/*.log; do
  name=$(basename "$log" .log)
  if [ "$(cat "$build/results/$name.status" 2>/dev/null)" = 0 ]; then
    caught=$((caught + 1))
  else
    echo "missed: $name"
  fi
done
missed=$((planted - caught))
echo "$planted faults, $missed missed"
[ "$missed" = 0 ]
