# Slowest paths of a routed module
#
# Usage: OOC_PATHS=<output text> [OOC_PATH_COUNT=n] [OOC_PATH_STEPS=n] [OOC_PATH_CLOCK=net]
#        nextpnr-ecp5 ... --post-route scripts/ooc_paths.py

import os
import re
import sys

# Take the timing model of the synchronizer check, up to its own report, so
# that both read the same arcs and routed delays.
model = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sync_slack.py")
if not os.path.isfile(model):
    model = os.path.join("scripts", "sync_slack.py")
source = open(model).read()
exec(source[:source.index("sys.setrecursionlimit")])
sys.setrecursionlimit(100000)

count = int(os.environ.get("OOC_PATH_COUNT", "10"))
detailed = int(os.environ.get("OOC_PATH_STEPS", "3"))
output = os.environ["OOC_PATHS"]
clock_filter = os.environ.get("OOC_PATH_CLOCK", "")


def rtl_line(name):
    found = source_of(ctx.cells[name]) if name in ctx.cells else ""
    lines = re.findall(r"rtl/\w+/(\w+\.sv):(\d+)", found)
    return ", ".join(sorted({f"{file}:{line}" for file, line in lines})[:3]) or "-"


# Time every flop's slowest path to its own clock's endpoints. OOC_PATH_CLOCK
# keeps only the flops of one clock net.
paths = []
failures = []
for name, cell in cells.items():
    if cell["type"] != "TRELLIS_FF" or "Q" not in cell["ports"] or "CLK" not in cell["ports"]:
        continue
    if clock_filter and cell["ports"]["CLK"][1] != clock_filter:
        continue
    try:
        found = path_from(name)
    except KeyError as error:
        failures.append(f"{name}: {error}")
        continue
    if found is not None:
        paths.append((found["path"], name, found))

paths.sort(key=lambda item: -item[0])
with open(output, "w") as handle:
    for rank, (delay, name, found) in enumerate(paths[:count], 1):
        end = found["end"].rsplit(".", 1)[0]
        handle.write(f"{rank:2d} {delay:6.2f} ns {found['cells']:2d} cells "
                     f"{found['logic']:5.2f} logic {found['route']:5.2f} route, clock {cells[name]['ports']['CLK'][1]}\n"
                     f"   from {name} ({rtl_line(name)})\n"
                     f"   to   {found['end']} ({rtl_line(end)})\n")
        if rank <= detailed:
            for step in found["steps"]:
                handle.write(f"     {step} ({rtl_line(step.rsplit('.', 1)[0])})\n")
    for failure in failures:
        handle.write(f"not timed: {failure}\n")
print(f"ooc_paths: {len(paths)} flops timed, {len(failures)} not timed, slowest {paths[0][0]:.2f} ns"
      if paths else "ooc_paths: no timed flop")
if failures or not paths:
    raise SystemExit("ooc_paths: FAIL")
