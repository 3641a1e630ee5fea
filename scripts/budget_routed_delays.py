# Routed delays of the I/O paths
#
# Usage: BUDGET_DELAYS=<output json> nextpnr-ecp5 <device options> --json <routed json>
#        --no-pack --no-place --no-route --run scripts/budget_routed_delays.py

import json
import os

IO_CELLS = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")
CLOCK_SOURCES = ("EHXPLLL", "DCCA")
LOGIC_DEPTH = 4


def route_delay(net, user):
    delay = ctx.getNetinfoRouteDelay(net, user)
    return (delay.maxDelay() if hasattr(delay, "maxDelay") else delay) / 1000.0


def record(name, net, user):
    driver = net.driver
    return {"net": name,
            "driver": driver.cell.name if driver.cell is not None else None,
            "driver_type": driver.cell.type if driver.cell is not None else None,
            "driver_port": driver.port,
            "user": user.cell.name, "user_type": user.cell.type, "user_port": user.port,
            "delay_ns": route_delay(net, user)}


# Keep every load of an I/O cell, a PLL or a DCCA input, and every load
# driven by an I/O cell or a PLL. Global clock nets are kept only where they
# reach an I/O cell, because they reach every flop.
routes = []
fabric_inputs = []
for name, net in ctx.nets:
    driver = net.driver.cell
    driver_type = driver.type if driver is not None else None
    for user in net.users:
        user_type = user.cell.type
        wanted = (user_type in IO_CELLS or user_type in CLOCK_SOURCES
                  or driver_type in IO_CELLS or driver_type == "EHXPLLL")
        if not wanted:
            continue
        routes.append(record(name, net, user))
        if user_type == "TRELLIS_IO" and driver_type == "TRELLIS_COMB":
            fabric_inputs.append(driver)

# Follow logic that drives a pad without a register back to its flops, so
# that every general-routing step of such a path has a delay.
seen = set()
frontier = [(cell, LOGIC_DEPTH) for cell in fabric_inputs]
while frontier:
    cell, depth = frontier.pop()
    if cell.name in seen or depth == 0:
        continue
    seen.add(cell.name)
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None:
            continue
        for user in net.users:
            if user.cell.name == cell.name and user.port == port_name:
                routes.append(record(net.name, net, user))
        if net.driver.cell.type == "TRELLIS_COMB":
            frontier.append((net.driver.cell, depth - 1))

# Follow every delayed input that enters the fabric unregistered forward
# through its logic, so that each step to the registers it feeds has a delay.
frontier = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is not None and driver.cell.type in IO_CELLS and driver.port == "INDD":
        for user in net.users:
            if user.cell.type == "TRELLIS_COMB":
                frontier.append((user.cell, LOGIC_DEPTH))
seen = set()
while frontier:
    cell, depth = frontier.pop()
    if cell.name in seen or depth == 0:
        continue
    seen.add(cell.name)
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None or net.driver.cell.name != cell.name:
            continue
        for user in net.users:
            routes.append(record(net.name, net, user))
            if user.cell.type == "TRELLIS_COMB":
                frontier.append((user.cell, depth - 1))

with open(os.environ["BUDGET_DELAYS"], "w") as handle:
    json.dump({"routes": routes}, handle, indent=0)
print(f"budget_routed_delays: {len(routes)} routed connections of I/O paths")
