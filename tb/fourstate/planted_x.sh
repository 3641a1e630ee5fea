#!/bin/sh
# Planted unknown values for the four-state test

set -u

build=${FOURSTATE_BUILD:-build/fourstate}/planted
rtl="rtl/pkg/engine_pkg.sv \$(ls rtl/lib/*.sv rtl/ecp5/*.sv rtl/link/*.sv rtl/core/*.sv rtl/trace/*.sv rtl/control/*.sv rtl/top/*.sv)"
bench="tb/cells/ecp5_cells.sv tb/fourstate/training_driver.sv tb/fourstate/fourstate_tb.sv"
passed=0
failed=0

# Edit one source in a copy of the tree, run the test on it and expect the pin in its failure line.
# plant <name> <source> <sed expression> <pin named in the failure line>
plant() {
  compile="iverilog -g2012 -s fourstate_tb -o build/fourstate.vvp $rtl $bench"
  run="vvp -n build/fourstate.vvp +run_us=100"
  if [ -n "${PLANT_LISTING:-}" ]; then
    printf '%s\t%s\t%s\t%s\t\n' fourstate "$compile" "$run" "^FAIL fourstate seed 0: $4"
    return
  fi
  if python3 scripts/plant.py "$1" --prefix "planted x" --work "$build/$1" --file "$2" --sed "$3" \
       --build "$compile" --run "$run" --timeout 1800 --expect "^FAIL fourstate seed 0: $4"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Run the test once on the unplanted tree, and plant nothing if it fails there.
if [ -z "${PLANT_LISTING:-}" ]; then
  mkdir -p "$build"
  PLANT_LISTING=1 sh "$0" > "$build/checks.tsv" || exit 1
  python3 scripts/plant_baseline.py --prefix "planted x: baseline" --work "$build/baseline" \
    --checks "$build/checks.tsv" --timeout 1800 || exit 1
fi

plant backend_training_count rtl/link/backend_link_tx.sv "/^      training_count <= '0;\$/d" backend_tx_data
plant usb_oe_from_bus rtl/ecp5/usb_io.sv \
  "s/      oe_out   <= !output_enable_next;/      oe_out   <= !output_enable_next ^ data_in[0];/" usb_oe_n
plant usb_data_enable rtl/top/fetch_engine_top.sv \
  "s/assign usb_data = usb_drive ? usb_data_out : 'z;/assign usb_data = usb_data_out;/" "sdram_dq or usb_data enable"

[ -n "${PLANT_LISTING:-}" ] && exit 0
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
