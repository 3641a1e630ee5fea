#!/bin/sh
# Out-of-context timing of the host link units

set -u

seed=${OOC_SEED:-1}
output=build/link2/ooc
if [ "$seed" != 1 ]; then
  output=$output/seed$seed
fi
mkdir -p "$output"
sources="rtl/pkg/engine_pkg.sv rtl/link/host_link_crc.sv $(ls rtl/lib/*.sv | tr '\n' ' ') tb/unit/host_link/ooc_lanes.sv"
failures=0

# Synthesize, place and route one unit, and check each clock against its target.
# run_unit <module> <link clock port>
run_unit() {
  unit=$1
  link_clock=$2
  work=$output/$unit
  mkdir -p "$work"

  # a third above 125 MHz on the link clock, and 67 MHz on the core clock
  cat > "$work/clocks.sdc" <<SDC
create_clock -period 5.988 -name $link_clock [get_ports $link_clock]
create_clock -period 14.925 -name core_clk [get_ports core_clk]
SDC

  echo "ooc: synthesizing $unit"
  if ! TMPDIR=/tmp yosys -q -l "$work/synth.log" -p "
      read_slang -D SYNTHESIS $sources rtl/link/$unit.sv --top $unit;
      synth_ecp5 -nowidelut -top $unit -json $work/$unit.json;
      tee -q -o $work/utilisation.txt stat
    "; then
    echo "ooc: $unit synthesis failed, FAIL"
    failures=$((failures + 1))
    return
  fi

  echo "ooc: placing and routing $unit, seed $seed"
  rm -f "$work/report.json"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" --threads 2 \
    --json "$work/$unit.json" --sdc "$work/clocks.sdc" --report "$work/report.json" \
    -q -l "$work/nextpnr.log"
  echo "ooc: nextpnr exit status $?"

  if ! python3 - "$work/report.json" "$link_clock" <<'PYTHON'; then
import json
import sys

report = json.load(open(sys.argv[1]))
targets = {sys.argv[2]: 167.0, "core_clk": 67.0}
failures = 0
for clock, target in targets.items():
    nets = [name for name in report["fmax"] if name in (clock, "$glbnet$" + clock)]
    if not nets:
        print(f"ooc: {clock}: no timed paths, FAIL")
        failures += 1
        continue
    achieved = report["fmax"][nets[0]]["achieved"]
    result = "PASS" if achieved >= target else "FAIL"
    failures += result == "FAIL"
    print(f"ooc: {clock}: {achieved:.1f} MHz against {target:.0f} MHz, {result}")
usage = report["utilization"]
print("ooc: " + ", ".join(f"{cell} {usage[cell]['used']}" for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")))
sys.exit(1 if failures else 0)
PYTHON
    failures=$((failures + 1))
  fi

  # name the two ends of each clock's worst path
  for clock in "$link_clock" core_clk; do
    sed -n "/Critical path report for clock '$clock'/,/ns logic/p" "$work/nextpnr.log" \
      | grep -E "Source|ns logic" | sed -n '1p;$p;' | sed "s/^Info: */ooc: $clock worst path: /"
    sed -n "/Critical path report for clock '$clock'/,/ns logic/p" "$work/nextpnr.log" \
      | grep -E "^Info: +rtl/" | sort | uniq -c | sort -rn | head -3 | sed "s/^/ooc: $clock path through: /"
  done
}

units=${*:-host_link_rx host_link_tx}
for unit in $units; do
  case $unit in
    host_link_rx) run_unit host_link_rx pad_clock ;;
    host_link_tx) run_unit host_link_tx slow_clock ;;
    *) echo "ooc: unknown unit $unit, FAIL"; failures=$((failures + 1)) ;;
  esac
done

if [ "$failures" -ne 0 ]; then
  echo "ooc: $failures unit(s) FAIL"
  exit 1
fi
echo "ooc: PASS"
