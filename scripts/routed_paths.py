# Slowest paths of one clock in a routed design
#
# Usage: ROUTED_PATHS=<output text> [ROUTED_CLOCK=core_clk] [ROUTED_COUNT=n] [ROUTED_FROM=<regex>]
#        nextpnr-ecp5 <device options> --json <routed json> --no-pack --no-place --no-route
#        --run scripts/routed_paths.py
#
# The whole-design report names only the worst path of each clock. This lists
# the slowest path from every flop of one clock, ranked, and gives each step,
# with its placement, of the paths from the flops whose name matches
# ROUTED_FROM.

import os
import re
import sys

# Take the timing model of the synchronizer check, up to its own report.
model = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sync_slack.py")
if not os.path.isfile(model):
    model = os.path.join("scripts", "sync_slack.py")
source = open(model).read()
exec(source[:source.index("sys.setrecursionlimit")])
sys.setrecursionlimit(100000)

output = os.environ["ROUTED_PATHS"]
clock_name = os.environ.get("ROUTED_CLOCK", "core_clk")
count = int(os.environ.get("ROUTED_COUNT", "60"))
detailed = re.compile(os.environ["ROUTED_FROM"]) if os.environ.get("ROUTED_FROM") else None


def rtl_line(name):
    found = source_of(ctx.cells[name]) if name in ctx.cells else ""
    lines = re.findall(r"rtl/\w+/(\w+\.sv):(\d+)", found)
    return ", ".join(sorted({f"{file}:{line}" for file, line in lines})[:3]) or "-"


def place(name):
    cell = ctx.cells[name] if name in ctx.cells else None
    if cell is None or cell.bel is None:
        return "-"
    location = ctx.getBelLocation(cell.bel)
    return f"X{location.x} Y{location.y}"


# time every flop of the clock to its own clock's endpoints
paths = []
for name, cell in cells.items():
    if cell["type"] != "TRELLIS_FF" or "Q" not in cell["ports"] or "CLK" not in cell["ports"]:
        continue
    if cell["ports"]["CLK"][1].split("$")[-1] != clock_name:
        continue
    found = path_from(name)
    if found is not None:
        paths.append((found["path"], name, found))

paths.sort(key=lambda item: -item[0])
matched = 0
with open(output, "w") as handle:
    for rank, (delay, name, found) in enumerate(paths[:count], 1):
        handle.write(f"{rank:3d} {delay:6.2f} ns {found['logic']:5.2f} logic {found['route']:5.2f} route\n"
                     f"    from {name} ({rtl_line(name)})\n"
                     f"    to   {found['end']} ({rtl_line(found['end'].rsplit('.', 1)[0])})\n")
    for rank, (delay, name, found) in enumerate(paths, 1):
        if detailed is None or not detailed.search(name):
            continue
        matched += 1
        handle.write(f"\nrank {rank}, {delay:.2f} ns, from {name} ({rtl_line(name)}) at {place(name)}\n")
        for step in found["steps"]:
            step_cell = step.rsplit(".", 1)[0]
            handle.write(f"    {place(step_cell):10s} {step} ({rtl_line(step_cell)})\n")

print(f"routed_paths: {len(paths)} flops of {clock_name} timed, slowest "
      f"{paths[0][0]:.2f} ns, {matched} detailed" if paths else f"routed_paths: no flop of {clock_name} timed")
if not paths or (detailed is not None and matched == 0):
    raise SystemExit("routed_paths: FAIL")
