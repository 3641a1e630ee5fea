#!/bin/sh
# Out-of-context timing of one module
#
# Usage: flow/ooc.sh <module> <clock port> <MHz> [<clock port> <MHz>]...
# Extra sources (stand-ins, for example) can be added in OOC_EXTRA_SOURCES, and
# OOC_SEED picks the placer seed (default 1).

set -eu

if [ $# -lt 3 ] || [ $(( ($# - 1) % 2 )) -ne 0 ]; then
  echo "usage: flow/ooc.sh <module> <clock port> <MHz> [<clock port> <MHz>]..." >&2
  exit 2
fi

module=$1
shift
seed=${OOC_SEED:-1}
output=build/flow/ooc/$module
if [ "$seed" != 1 ]; then
  output=$output/seed$seed
fi
mkdir -p "$output"

# collect the sources, package first
sources="rtl/pkg/engine_pkg.sv $(ls rtl/*/*.sv | grep -v '^rtl/pkg/' | tr '\n' ' ') $(echo ${OOC_EXTRA_SOURCES:-} | tr '\n' ' ')"

# write one clock constraint per clock port
: > "$output/clocks.sdc"
while [ $# -gt 0 ]; do
  period=$(python3 -c "print(f'{1000.0 / float(\"$2\"):.3f}')")
  echo "create_clock -period $period -name $1 [get_ports $1]" >> "$output/clocks.sdc"
  echo "ooc: $module clock $1 at $2 MHz ($period ns), seed $seed"
  shift 2
done

echo "ooc: synthesizing $module"
TMPDIR=/tmp yosys -q -l "$output/synth.log" -p "
  read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v --empty-blackboxes $sources --top $module;
  synth_ecp5 -nowidelut -top $module -json $output/$module.json;
  tee -q -o $output/utilisation.txt stat
"

echo "ooc: placing and routing $module"
rm -f "$output/report.json" "$output/paths.txt"
status=0
OOC_PATHS="$output/paths.txt" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$output/$module.json" \
  --sdc "$output/clocks.sdc" \
  --out-of-context \
  --placer static \
  --seed "$seed" \
  --report "$output/report.json" \
  --post-route scripts/ooc_paths.py \
  -q -l "$output/nextpnr.log" || status=$?

# report every clock against its target
python3 - "$output/report.json" "$output/clocks.sdc" <<'PYTHON' || status=1
import json
import re
import sys

report = json.load(open(sys.argv[1]))
periods = re.findall(r"-period ([0-9.]+) -name (\S+)", open(sys.argv[2]).read())
targets = {port: 1000.0 / float(period) for period, port in periods}
failures = 0
for port, target in targets.items():
    nets = [name for name in report["fmax"] if name in (port, "$glbnet$" + port)]
    if not nets:
        print(f"ooc: {port}: no timed paths, FAIL")
        failures += 1
        continue
    achieved = report["fmax"][nets[0]]["achieved"]
    result = "PASS" if achieved >= target - 0.01 else "FAIL"
    failures += result == "FAIL"
    print(f"ooc: {port}: {achieved:.2f} MHz against {target:.2f} MHz, {result}")
usage = report["utilization"]
for cell_type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
    print(f"ooc: {cell_type} {usage[cell_type]['used']}")
sys.exit(1 if failures else 0)
PYTHON

# list the slowest paths by their start flops
if [ -s "$output/paths.txt" ]; then
  echo "ooc: slowest paths in $output/paths.txt"
else
  echo "ooc: no path list written"
  status=1
fi

if [ $status -ne 0 ]; then
  echo "ooc: $module FAIL"
else
  echo "ooc: $module PASS"
fi
exit $status
