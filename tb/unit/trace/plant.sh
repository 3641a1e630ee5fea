#!/bin/sh
# Planted faults for the trace and control unit tests
#
# Each fault is one text replacement in a copy of the tree's rtl and tb
# folders. A fault counts as caught only when the named check of its test
# reports FAIL.

set -u

build=${PLANT_BUILD:-build/trace/planted}
mkdir -p "$build"
caught=0
missed=0

# name, test (trace or control), file, expected FAIL text, original, replacement
plant() {
  name=$1 test=$2 file=$3 expect=$4 original=$5 replacement=$6
  upper=$(echo "$test" | tr a-z A-Z)
  if [ -n "${PLANT_LISTING:-}" ]; then
    printf '%s\t\t%s\t%s\t%s\n' "unit-$test" "make -f tb/unit/$test/unit.mk unit-$test ${upper}_BUILD=build" \
      "^FAIL .*$expect" build/run.log
    return
  fi
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl tb "$work/"
  python3 - "$work/$file" "$original" "$replacement" <<'PYTHON' || { echo "plant: $name: text not found, FAIL"; missed=$((missed + 1)); return; }
import sys
path, original, replacement = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, replacement))
PYTHON
  echo "plant: $name: building and running unit-$test"
  (cd "$work" && make -f "tb/unit/$test/unit.mk" "unit-$test" "${upper}_BUILD=build" > make.log 2>&1)
  if grep -q "^FAIL .*$expect" "$work/build/run.log" 2>/dev/null; then
    echo "plant: $name: caught by \"$(grep -m 1 "^FAIL .*$expect" "$work/build/run.log")\""
    caught=$((caught + 1))
  else
    echo "plant: $name: MISSED"
    missed=$((missed + 1))
  fi
}

# Run each test that the faults name once on the unplanted tree, and plant
# nothing if one fails there.
if [ -z "${PLANT_LISTING:-}" ]; then
  PLANT_LISTING=1 sh "$0" > "$build/checks.tsv" || exit 1
  python3 scripts/plant_baseline.py --prefix "plant: baseline" --work "$build/baseline" --checks "$build/checks.tsv" \
    --jobs 2 || exit 1
fi

plant rate_four trace rtl/trace/trace_capture.sv "flood writes" \
  "spacing <= 3'(RECORD_CLOCKS - 1);" "spacing <= 3'(RECORD_CLOCKS - 2);"
plant trcd_short trace rtl/trace/sdram_controller.sv "no SDRAM violation" \
  "localparam int T_RCD   = 2;" "localparam int T_RCD   = 1;"
plant read_to_write_short trace rtl/trace/sdram_controller.sv "no SDRAM violation" \
  "localparam int READ_TO_WRITE = 13;" "localparam int READ_TO_WRITE = 9;"
plant mrrs_reset control rtl/control/register_bus.sv "every register reads its reset value" \
  "mrrs              <= 32'(MRRS_BYTES);" "mrrs              <= 32'(MRRS_BYTES) + 1;"
plant byte_taken_txe_high control rtl/control/usb_bridge.sv "usb_txe_n high for one edge" \
  "assign byte_sent  = write_seen && !txe_sample;" "assign byte_sent  = write_seen;"
plant decision_registered_txe control rtl/control/usb_bridge.sv "usb_txe_n high for one edge" \
  "assign write_strobe_next = write_candidate && !txe_level;" "assign write_strobe_next = write_candidate && !txe_sample;"
plant core_reset_status control rtl/control/usb_bridge.sv "read while the core is in reset" \
  "response <= {opcode | 8'h80, STATUS_CORE_RESET, 32'h0};" "response <= {opcode | 8'h80, STATUS_DONE, 32'h0};"

[ -n "${PLANT_LISTING:-}" ] && exit 0
echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
