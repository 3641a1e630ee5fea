#!/bin/sh
# Proof of the reorder's early finish owner flag
#
# Usage: scripts/reorder_proof.sh [--plant]
#
# Proves by temporal induction that the owner flag loaded with a finish event
# equals the slot's command compare and the command's failure flag whenever
# the event places (assertion finish_owner_check). The reorder's other
# assertions are removed first. The write buffer's memory is cut to a free
# value, because no slot state depends on it. With --plant the proof must also fail on three
# copies of the reorder, each without one of the flag's load-clock terms.

set -eu

output=build/reorder_proof
mkdir -p "$output"

prove() {
  name=$1
  source=$2
  cat > "$output/$name.ys" <<EOF
read_slang --no-synthesis-define rtl/pkg/engine_pkg.sv rtl/lib/ram_block.sv rtl/lib/ram_distributed.sv $source --top completion_reorder
hierarchy -top completion_reorder
select -assert-count 1 t:\$check n:finish_owner_check %i
delete t:\$check n:finish_owner_check %d
proc
flatten
memory -nomap
cutpoint t:\$mem_v2 r:SIZE>=1024 %i
memory_map
opt -fast
async2sync
dffunmap
sat -tempinduct -prove-asserts -seq 2 -maxsteps 4 -verify
EOF
  if yosys -q -l "$output/$name.log" "$output/$name.ys" > /dev/null 2>&1; then
    echo "reorder-proof: $name: proved"
    return 0
  fi
  if grep -q "proof did fail" "$output/$name.log"; then
    echo "reorder-proof: $name: counterexample found"
  elif grep -q "Assertion failed: selection" "$output/$name.log"; then
    echo "reorder-proof: $name: no assertion finish_owner_check"
  else
    echo "reorder-proof: $name: no result, see $output/$name.log"
  fi
  return 1
}

# prove the flag on the design
echo "reorder-proof: proving the finish owner flag of completion_reorder"
prove design rtl/core/completion_reorder.sv || { echo "reorder-proof: FAIL"; exit 1; }

if [ "${1:-}" != "--plant" ]; then
  echo "reorder-proof: PASS"
  exit 0
fi

# drop one load-clock term in each copy
plant() {
  name=$1
  pattern=$2
  copy="$output/$name.sv"
  sed "$pattern" rtl/core/completion_reorder.sv > "$copy"
  if cmp -s "$copy" rtl/core/completion_reorder.sv; then
    echo "reorder-proof: planted $name: line not found"
    return 1
  fi
  if prove "$name" "$copy"; then
    echo "reorder-proof: planted $name: MISSED"
    return 1
  fi
  if ! grep -q "proof did fail" "$output/$name.log"; then
    echo "reorder-proof: planted $name: MISSED, the proof did not run"
    return 1
  fi
  echo "reorder-proof: planted $name: caught"
}

missed=0
plant no_allocation 's/(finish_slot_taken ? slot_allocate_command == current_command/(1'"'"'b0 ? slot_allocate_command == current_command/' || missed=$((missed + 1))
plant no_clear 's/&& (finish_command_cleared$/\&\& (1'"'"'b0/' || missed=$((missed + 1))
plant no_header_failure 's/|| !(command_failed\[current_command\] || finish_command_failing));/|| !command_failed[current_command]);/' || missed=$((missed + 1))

if [ $missed -ne 0 ]; then
  echo "reorder-proof: FAIL, $missed of 3 planted faults missed"
  exit 1
fi
echo "reorder-proof: 3 of 3 planted faults caught"
echo "reorder-proof: PASS"
