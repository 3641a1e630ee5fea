#!/usr/bin/env python3
# Planted faults for the domain-reset checks

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import plant  # noqa: E402

# name, file, sed expression, case, expected line of the runner's output or the case's log
FAULTS = [
    ("idle_before_first_token", "tb/models/bridge_model.sv",
     "s/            transmit_state = TX_TRAFFIC;/            transmit_state = TX_TRAFFIC; transmit_pending.push_back(IDLE);/",
     "reset_port_b_rx", "first token after the receive reset not taken right after training"),
    ("idle_before_flow_control", "rtl/link/host_link_tx.sv",
     "s/                fc_sent    <= ~fc_counts;/                fc_sent    <= fc_counts; fc_timer <= 11'd0; fc_timer_due <= 1'b0;/",
     "reset_tx_right", "is not the flow-control token"),
    # The flags held a clock ahead change with their simulation checks, so
    # that the probe, not the flag check, has to see each fault.
    ("count_never_taken", "rtl/link/credit_rx.sv",
     "s/\\(4.d14 \\&\\& \\|message_due \\&\\& \\)good_run >= 3.(LOCK_GOOD - 1)/\\1good_run >= 3'(LOCK_GOOD + 2)/",
     "reset_credit_rx", "credit receiver locked with fields"),
    # caught because the case's busy flash buffer is freed during alignment
    ("count_after_lock", "rtl/link/credit_rx.sv",
     "s/\\(4.d14 \\&\\& \\|message_due \\&\\& \\)good_run >= 3.(LOCK_GOOD - 1)/\\1good_run >= 3'(LOCK_GOOD)/",
     "reset_credit_rx", "credit receiver locked with fields"),
    ("status_bits_swapped", "rtl/top/clock_reset.sv",
     "s/credit_rx_reset, tx_right_reset, tx_left_reset,/credit_rx_reset, tx_left_reset, tx_right_reset,/",
     "reset_tx_right", "RESET_STATUS bit 4 never set"),
    ("restart_on_transmit_reset", "rtl/link/host_link_tx.sv",
     "s/    .reset_in  (core_reset),/    .reset_in  (core_reset | slow_reset),/",
     "reset_tx_right", "engine restarts, expected|after the bridge failed it|of no live command"),
    ("first_beat_refused", "rtl/core/port_dispatch.sv",
     r"s/assign rx_ready   = held != 2.d2;/assign rx_ready   = held != 2'd2 \&\& held != 2'd0;/",
     "reset_core", "first TLP after the core restart not taken"),
    ("power_up_one_clock_long", "rtl/trace/sdram_controller.sv",
     "s/if (power_up_count == 15.(POWER_UP_CLOCKS - 1))/if (power_up_count == 15'(POWER_UP_CLOCKS))/",
     "reset_sdram_clk", "sdram_clk: first command"),
]


def main():
    parser = argparse.ArgumentParser(description="Plant each fault in a copy of the tree and run its reset case.")
    parser.add_argument("names", nargs="*", help="faults to run, all of them if none is given")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset_faults"), help="folder of the copies")
    parser.add_argument("--build-jobs", type=int, default=3, help="compiler jobs of each testbench build")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each case")
    parser.add_argument("--jobs", type=int, default=3, help="cases run at once on the unplanted tree")
    arguments = parser.parse_args()

    unknown = set(arguments.names) - {fault[0] for fault in FAULTS}
    if unknown:
        parser.error(f"no fault named {', '.join(sorted(unknown))}")
    selected = [fault for fault in FAULTS if not arguments.names or fault[0] in arguments.names]

    # Run each case once on the unplanted tree, on one build, and plant
    # nothing if one fails there.
    os.chdir(ROOT)
    cases = list(dict.fromkeys(fault[3] for fault in selected))
    build = (f"python3 tb/run_tests.py --build-dir build --build-jobs {arguments.build_jobs} --build-only"
             f" {' '.join(cases)}")
    checks = [(case, build, f"python3 tb/run_tests.py --build-dir build --no-build --jobs 1 {case};"
                            f" cat build/logs/{case}.log", [expected], [])
              for _, _, _, case, expected in selected]
    if plant.baseline(checks, os.path.join(os.path.abspath(arguments.work), "baseline"), ("rtl", "tb", "tests"),
                      jobs=arguments.jobs, timeout=arguments.timeout):
        print(f"0 passed, {len(selected)} failed")
        return 1

    # Plant each fault in its own copy and run its case there
    caught = 0
    for name, path, expression, case, expected in selected:
        run = (f"python3 tb/run_tests.py --build-dir build --build-jobs {arguments.build_jobs} --jobs 1 {case};"
               f" cat build/logs/{case}.log")
        if plant.plant(name, os.path.join(os.path.abspath(arguments.work), name), path, plant.sed_edit(expression),
                       run, "match", expected, timeout=arguments.timeout, folders=("rtl", "tb", "tests")):
            caught += 1

    print(f"{caught} passed, {len(selected) - caught} failed")
    return 0 if caught == len(selected) else 1


if __name__ == "__main__":
    sys.exit(main())
