# Routed delay behind every synchronizer's first flop
#
# Usage: SYNC_DELAYS=<output json> nextpnr-ecp5 <device options> --json <routed json>
#        --no-pack --no-place --no-route --run scripts/sync_slack.py

import json
import os
import re

LOGIC_DEPTH = 16
FIRST_FLOP = re.compile(r"(\.first\b|\.first_|\.stages\b|\.stages_|ready_held|output_valid|capture_held)")
ENDPOINT_PORTS = ("DI", "M", "CE", "LSR")
CARRY_PORTS = ("FCI", "CIN")
WRITE_PORTS = re.compile(r"^(WCK|WRE|WD\d*|WAD\d*)$")
WRAPPER_SOURCE = re.compile(r"rtl/lib/(async_fifo|sync_handshake|sync_level|reset_sync)\.sv:")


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
        # a LUT RAM write port ends the path, because its read side is timed apart
        if cell.type == "TRELLIS_COMB" and depth > 0 and not WRITE_PORTS.match(user.port):
            # a carry input adds no LUT level
            step = 0 if user.port in CARRY_PORTS else 1
            candidate = (route, step, f"{cell.name}.{user.port}")
            for out in driven_nets(cell):
                more, levels, end = worst_after(out, depth - 1)
                if end is not None and route + more + LUT_NS * (levels + step) > candidate[0] + LUT_NS * candidate[1]:
                    candidate = (route + more, levels + step, end)
        if best[2] is None or candidate[0] + LUT_NS * candidate[1] > best[0] + LUT_NS * best[1]:
            best = candidate
    memo[key] = best
    return best


def source_of(cell):
    for key, value in cell.attrs:
        if str(key) == "src":
            return value.as_string() if hasattr(value, "as_string") else str(value)
    return ""


# Take every flop of the wrappers, because synthesis renames some of them,
# and any other whose name looks like a first stage.
flops = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    q_net = port_net(cell, "Q")
    if q_net is None:
        continue
    source = source_of(cell)
    if not (FIRST_FLOP.search(name) or FIRST_FLOP.search(q_net.name) or WRAPPER_SOURCE.search(source)):
        continue
    clock = port_net(cell, "CLK")
    data = port_net(cell, "DI") or port_net(cell, "M")
    enable = port_net(cell, "CE")
    driver = data.driver.cell if data is not None else None
    driver_clock = port_net(driver, "CLK") if driver is not None and driver.type == "TRELLIS_FF" else None
    route, levels, end = worst_after(q_net, LOGIC_DEPTH)
    flops.append({"cell": name, "net": q_net.name, "source": source.split("|")[0],
                  "clock": clock.name if clock is not None else None,
                  "data_driver": driver.name if driver is not None else None,
                  "data_driver_type": driver.type if driver is not None else None,
                  "data_driver_clock": driver_clock.name if driver_clock is not None else None,
                  "enabled": enable is not None and enable.driver.cell is not None,
                  "route": route, "logic": levels, "end": end})

with open(os.environ["SYNC_DELAYS"], "w") as handle:
    json.dump({"flops": flops}, handle, indent=1)
print(f"sync_slack: {len(flops)} first flops of synchronizers and registered outputs")
