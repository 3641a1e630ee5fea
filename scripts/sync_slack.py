# Routed delay behind every synchronizer's first flop
#
# Usage: SYNC_DELAYS=<output json> nextpnr-ecp5 <device options> --json <routed json>
#        --no-pack --no-place --no-route --run scripts/sync_slack.py

import json
import os
import re

LOGIC_DEPTH = 8
FIRST_FLOP = re.compile(r"(\.first\b|\.first_|\.stages\b|\.stages_|ready_held|output_valid|capture_held)")
ENDPOINT_PORTS = ("DI", "M", "CE", "LSR")


def route_delay(net, user):
    delay = ctx.getNetinfoRouteDelay(net, user)
    return (delay.maxDelay() if hasattr(delay, "maxDelay") else delay) / 1000.0


def port_net(cell, name):
    for port_name, port in cell.ports:
        if port_name == name and port.net is not None:
            return port.net
    return None


# nets that a cell drives
def driven_nets(cell):
    nets = []
    for port_name, port in cell.ports:
        net = port.net
        if net is not None and net.driver.cell is not None and net.driver.cell.name == cell.name \
           and net.driver.port == port_name:
            nets.append(net)
    return nets


# Give the route delay, LUT count and end of the slowest path from a net to
# any timed input, each LUT counted as one level of LUT_NS.
LUT_NS = float(os.environ.get("SYNC_LUT_NS", "0.4"))
memo = {}


def worst_after(net, depth):
    key = (net.name, depth)
    if key in memo:
        return memo[key]
    best = (0.0, 0, None)
    for user in net.users:
        route = route_delay(net, user)
        cell = user.cell
        candidate = (route, 0, f"{cell.name}.{user.port}")
        if cell.type == "TRELLIS_FF" and user.port not in ENDPOINT_PORTS:
            continue
        if cell.type == "TRELLIS_COMB" and depth > 0:
            candidate = (route, 1, f"{cell.name}.{user.port}")
            for out in driven_nets(cell):
                more, levels, end = worst_after(out, depth - 1)
                if end is not None and route + more + LUT_NS * (levels + 1) > candidate[0] + LUT_NS * candidate[1]:
                    candidate = (route + more, levels + 1, end)
        if best[2] is None or candidate[0] + LUT_NS * candidate[1] > best[0] + LUT_NS * best[1]:
            best = candidate
    memo[key] = best
    return best


flops = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    q_net = port_net(cell, "Q")
    if q_net is None:
        continue
    if not (FIRST_FLOP.search(name) or FIRST_FLOP.search(q_net.name)):
        continue
    clock = port_net(cell, "CLK")
    route, levels, end = worst_after(q_net, LOGIC_DEPTH)
    flops.append({"cell": name, "net": q_net.name, "clock": clock.name if clock is not None else None,
                  "route": route, "logic": levels, "end": end})

with open(os.environ["SYNC_DELAYS"], "w") as handle:
    json.dump({"flops": flops}, handle, indent=1)
print(f"sync_slack: {len(flops)} first flops of synchronizers and registered outputs")
