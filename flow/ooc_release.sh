#!/bin/bash
# Out-of-context timing of the release units

set -u

seeds=${OOC_SEEDS:-1 2 3}
output=build/flow/ooc_release
mkdir -p "$output"

# start every unit and seed side by side, one core each
pids=()
names=()
for seed in $seeds; do
  echo "ooc-release: port_engine at 67 MHz, seed $seed"
  OOC_SEED=$seed flow/ooc.sh port_engine clock 67 > "$output/port_engine_seed$seed.log" 2>&1 &
  pids+=($!)
  names+=("port_engine_seed$seed")
  echo "ooc-release: host_link_rx and host_link_tx at 167 MHz, seed $seed"
  OOC_SEED=$seed tb/unit/host_link/ooc.sh host_link_rx host_link_tx > "$output/host_link_seed$seed.log" 2>&1 &
  pids+=($!)
  names+=("host_link_seed$seed")
done

# collect each run's verdict and clock lines
failed=""
for index in "${!pids[@]}"; do
  log="$output/${names[$index]}.log"
  wait "${pids[$index]}"
  status=$?
  grep -E "^ooc: (synthesizing|[a-z_]+: [0-9.]+ MHz)" "$log" | sed "s/^/  ${names[$index]}: /"
  verdict=$(grep -cE "^ooc: (PASS|port_engine PASS)$" "$log")
  if [ $status -ne 0 ] || [ "$verdict" -ne 1 ]; then
    echo "ooc-release: ${names[$index]} FAIL (exit $status), log $log"
    failed="$failed ${names[$index]}"
  fi
done

if [ -n "$failed" ]; then
  echo "ooc-release: FAIL,$failed"
  exit 1
fi
echo "ooc-release: PASS on seeds $seeds"
