#!/bin/sh
# Planted unknown values for the four-state test

set -u

build=${FOURSTATE_BUILD:-build/fourstate}/planted
mkdir -p "$build"
rtl="rtl/pkg/engine_pkg.sv $(ls rtl/*/*.sv | grep -v '^rtl/pkg/')"
bench="tb/cells/ecp5_cells.sv tb/fourstate/training_driver.sv tb/fourstate/fourstate_tb.sv"
passed=0
failed=0

# Edit a copy of one source, run the test on it and expect the pin in its failure line.
# plant <name> <source> <sed expression> <pin named in the failure line>
plant() {
  name=$1
  source=$2
  expression=$3
  pin=$4
  work=$build/$name
  mkdir -p "$work"
  echo "planted x $name: $expression in $source"

  sed -e "$expression" "$source" > "$work/$(basename "$source")"
  if cmp -s "$source" "$work/$(basename "$source")"; then
    echo "planted x $name: the edit did not apply, FAIL"
    failed=$((failed + 1))
    return
  fi

  # take every source, with the edited copy in place of the original
  sources=""
  for file in $rtl; do
    if [ "$file" = "$source" ]; then
      sources="$sources $work/$(basename "$source")"
    else
      sources="$sources $file"
    fi
  done

  if ! iverilog -g2012 -s fourstate_tb -o "$work/fourstate.vvp" $sources $bench > "$work/build.log" 2>&1; then
    echo "planted x $name: does not build, FAIL"
    grep -v "sorry: constant selects" "$work/build.log" | head -5
    failed=$((failed + 1))
    return
  fi

  timeout 1800 vvp -n "$work/fourstate.vvp" +run_us=100 > "$work/run.log" 2>&1
  result=$(grep -E '^(PASS|FAIL) fourstate' "$work/run.log")
  echo "planted x $name: ${result:-no result line}"
  if echo "$result" | grep -q "^FAIL fourstate seed 0: $pin"; then
    echo "planted x $name: caught"
    passed=$((passed + 1))
  else
    echo "planted x $name: not caught, FAIL"
    failed=$((failed + 1))
  fi
}

plant backend_training_count rtl/link/backend_link_tx.sv "/^      training_count <= '0;\$/d" backend_tx_data
plant usb_oe_from_bus rtl/ecp5/usb_io.sv \
  "s/      oe_out   <= !output_enable_next;/      oe_out   <= !output_enable_next ^ data_in[0];/" usb_oe_n
plant usb_data_enable rtl/top/fetch_engine_top.sv \
  "s/assign usb_data = usb_drive ? usb_data_out : 'z;/assign usb_data = usb_data_out;/" "sdram_dq or usb_data enable"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
