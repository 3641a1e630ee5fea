#!/bin/sh
# Netlist for the crossing check
#
# Usage: flow/cdc_netlist.sh <output json> <source file>...
# The package must come first in the source list. The netlist is elaborated
# and flattened but not mapped, so every register keeps its name and every
# memory its clocks.

set -eu

output=$1
shift
mkdir -p "$(dirname "$output")"
cells=/usr/local/share/yosys/ecp5/cells_bb.v

echo "cdc: elaborating $# source files into $output"
TMPDIR=/tmp yosys -q -l "${output%.json}.log" -p "
  read_slang -v $cells --empty-blackboxes $* --top fetch_engine_top;
  flatten;
  proc;
  opt_clean;
  memory_collect;
  opt_dff -nosdff;
  opt_clean;
  write_json $output
"
