#!/bin/sh
# Place and route on the device
#
# Usage: flow/pnr.sh <netlist> <output directory> <seed>

set -eu

netlist=$1
output=$2
seed=$3
mkdir -p "$output"

# The static placer's strict legaliser has stalled on a region before, so a
# run that passes the time limit is stopped and fails.
limit=${PNR_TIME_LIMIT:-5400}

echo "pnr: seed $seed, log in $output/nextpnr.log, stopped after $limit s"
timeout "$limit" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$netlist" \
  --lpf constraints/fetch_engine.lpf \
  --pre-pack constraints/clock_sites.py \
  --pre-place constraints/credit_lock_site.py \
  --pre-place constraints/port_engine_regions.py \
  --placer static \
  --seed "$seed" \
  --report "$output/report.json" \
  --write "$output/routed.json" \
  --textcfg "$output/fetch_engine.config" \
  -q -l "$output/nextpnr.log"
echo "pnr: seed $seed routed"
