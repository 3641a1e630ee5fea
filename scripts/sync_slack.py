# Timed paths behind every synchronizer's first flop
#
# Usage: SYNC_DELAYS=<output json> [SYNC_REPORT=<report json>] nextpnr-ecp5 <device options>
#        --json <routed json> --no-pack --no-place --no-route --run scripts/sync_slack.py

import json
import os
import re
import shutil
import sys

FIRST_FLOP = re.compile(r"(\.first\b|\.first_|\.stages\b|\.stages_|ready_held|output_valid|capture_held)")
WRAPPER_SOURCE = re.compile(r"rtl/lib/(async_fifo|sync_handshake|sync_level|reset_sync)\.sv:")
SPEED = os.environ.get("SYNC_SPEED", "8")

# Scale every route delay by this factor. Only the planted fault of
# scripts/mtbf_plant.py sets it, to show that the comparison with the timer
# fails on a model that disagrees.
ROUTE_SCALE = float(os.environ.get("SYNC_ROUTE_SCALE", "1"))

errors = []


# Find the Trellis database next to ecppack unless TRELLIS_DB names it.
def database_file():
    root = os.environ.get("TRELLIS_DB")
    if root is None:
        tool = shutil.which("ecppack")
        if tool is None:
            raise SystemExit("sync_slack: FAIL, neither TRELLIS_DB nor ecppack found")
        root = os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(tool))), "share", "trellis", "database")
    path = os.path.join(root, "ECP5", "timing", f"speed_{SPEED}", "cells.json")
    if not os.path.isfile(path):
        raise SystemExit(f"sync_slack: FAIL, no timing database at {path}")
    return path


# Read the cell arcs and setup times in ps. Like nextpnr's chip database, an
# arc takes the smaller of its rising and falling maxima, and the first entry
# of a pin wins.
def load_database(path):
    with open(path) as handle:
        raw = json.load(handle)
    rename = {"RAD0": "D0", "RAD1": "B0", "RAD2": "C0", "RAD3": "A0"}
    delays = {}
    setups = {}
    for cell, entries in raw.items():
        arcs = delays.setdefault(cell, {})
        checks = setups.setdefault(cell, {})
        for entry in entries:
            if entry["type"] == "IOPath":
                source = entry["from_pin"][1] if isinstance(entry["from_pin"], list) else entry["from_pin"]
                source = rename.get(source, source)
                sink = rename.get(entry["to_pin"], entry["to_pin"])
                arcs.setdefault((source, sink), min(entry["rising"][2], entry["falling"][2]))
            elif entry["type"] == "SetupHold" and not isinstance(entry["pin"], list):
                checks.setdefault((entry["clock"][1], entry["pin"]), entry["setup"][2])
    return delays, setups


# Split the slice's arcs into one LUT's, as nextpnr does for its split cells.
def split_slice(delays):
    logic = delays["SLOGICB"]
    carry = delays["SCCU2C"]
    comb = {}
    carry0 = {}
    carry1 = {}
    for pin in "ABCD":
        comb[(pin, "F")] = logic[(pin + "0", "F0")]
        comb[(pin, "OFX")] = logic[(pin + "0", "OFX0")]
        carry0[(pin, "F")] = carry[(pin + "0", "F0")]
        carry0[(pin, "FCO")] = carry[(pin + "0", "FCO")]
        carry1[(pin, "F")] = carry[(pin + "1", "F1")]
        carry1[(pin, "FCO")] = carry[(pin + "1", "FCO")]
    comb[("M", "OFX")] = logic[("M0", "OFX0")]
    comb[("F1", "OFX")] = logic[("A1", "OFX0")] - logic[("A1", "F1")]
    comb[("FXA", "OFX")] = logic[("FXA", "OFX1")]
    comb[("FXB", "OFX")] = logic[("FXB", "OFX1")]
    carry0[("FCI", "F")] = carry[("FCI", "F0")]
    carry0[("FCI", "FCO")] = carry[("FCI", "FCO")]
    carry1[("FCI", "F")] = carry[("FCI", "F1")] - carry[("FCI", "FCO")]
    carry1[("FCI", "FCO")] = 0
    return {"comb": comb, "carry0": carry0, "carry1": carry1}


DELAYS, SETUPS = load_database(database_file())
SLICE = split_slice(DELAYS)
RAM_WRITE_ARCS = {("A0", "WADO3"), ("A1", "WDO1"), ("B0", "WADO1"), ("B1", "WDO3"),
                  ("C0", "WADO2"), ("C1", "WDO0"), ("D0", "WADO0"), ("D1", "WDO2")}
IOLOGIC_UNTIMED = {"CLK", "ECLK", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"}
# cells that end or start unclocked paths for the timer, and cells that it
# passes through or ignores
UNCLOCKED = {"TRELLIS_IO", "DTR", "USRMCLK", "SEDGA", "GSR", "JTAGG", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS",
             "DDRDLL"}
UNTIMED = {"TRELLIS_RAMW", "DCCA", "DCSC", "EHXPLLL", "ALU54B", "TRELLIS_ECLKBUF", "OSCG", "PCSCLKDIV", "EXTREFB"}


def route_delay(net, user):
    delay = ctx.getNetinfoRouteDelay(net, user)
    delay = delay.maxDelay() if hasattr(delay, "maxDelay") else delay
    return int(round(delay * ROUTE_SCALE))


def params_of(cell):
    found = {}
    for item in cell.params:
        value = item.second
        found[str(item.first)] = (value.as_string() if hasattr(value, "as_string") else str(value)).strip()
    return found


def source_of(cell):
    for item in cell.attrs:
        if str(item.first) == "src":
            value = item.second
            return value.as_string() if hasattr(value, "as_string") else str(value)
    return ""


# Copy the netlist out of nextpnr once, because every access through the
# bindings is slow.
cells = {}
for name, cell in ctx.cells:
    ports = {}
    for port_name, port in cell.ports:
        if port.net is not None:
            ports[port_name] = (str(port.type).endswith("PORT_OUT"), port.net.name)
    z = ctx.getBelLocation(cell.bel).z if cell.bel is not None else None
    cells[name] = {"type": cell.type, "params": params_of(cell), "ports": ports, "z": z}

loads = {}
for net_name, net in ctx.nets:
    entries = []
    for user in net.users:
        entries.append((user.cell.name, user.port, route_delay(net, user)))
    loads[net_name] = entries


def clock_edge(cell, mux):
    return "negedge" if cell["params"].get(mux, "CLK") == "INV" else "posedge"


def ram_half(port):
    letter = port.rstrip("0123456789")[-1:]
    if letter not in ("A", "B"):
        raise KeyError(f"RAM port {port}")
    return "CLK" + letter


def ram_clock_port(cell, port):
    # A pseudo dual-port RAM takes its read side on CLKB and its write side on CLKA.
    if cell["params"].get("DATA_WIDTH_A", "") == "36":
        outputs = cell["ports"].get(port, (False, None))[0]
        if outputs or port in ("OCEB", "CEB") or re.match(r"^ADB([5-9]|1[0-3])$", port):
            return "CLKB"
        return "CLKA"
    return ram_half(port)


def ram_timing(cell):
    return (f"DP16KD:REGMODE_A={cell['params'].get('REGMODE_A', 'NOREG')},"
            f"REGMODE_B={cell['params'].get('REGMODE_B', 'NOREG')}")


# Give (clock net, edge, setup) when a cell input is a clocked endpoint,
# "async" when the timer ends an unclocked path there, and None otherwise.
def endpoint(name, port):
    cell = cells[name]
    kind = cell["type"]
    ports = cell["ports"]
    if kind == "TRELLIS_FF":
        if port in ("DI", "CE", "LSR", "M"):
            pin = {"DI": "DI0", "M": "M0"}.get(port, port)
            return ports["CLK"][1], clock_edge(cell, "CLKMUX"), SETUPS["SLOGICB"][("CLK", pin)]
        return None
    if kind == "TRELLIS_COMB":
        if port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
            pin = "WD0" if port == "WD" else port
            return ports["WCK"][1], clock_edge(cell, "WCKMUX"), SETUPS["SDPRAME"][("WCK", pin)]
        return None
    if kind in ("IOLOGIC", "SIOLOGIC"):
        if port in IOLOGIC_UNTIMED:
            return None
        return ports["CLK"][1], "posedge", 100
    if kind == "DP16KD":
        if port in ("CLKA", "CLKB"):
            return None
        clock = ram_clock_port(cell, port)
        edge = clock_edge(cell, clock + "MUX")
        return ports[clock][1], edge, SETUPS[ram_timing(cell)][(ram_half(port), port)]
    if kind == "DQSBUFM":
        if port in ("READ0", "READ1"):
            return ports["SCLK"][1], "posedge", 500
        return "async"
    if kind in UNCLOCKED:
        return "async"
    if kind in UNTIMED:
        return None
    raise KeyError(f"cell type {kind} of {name} is not modelled")


# Give every arc through a cell from one input as (output port, net, delay).
def arcs(name, port):
    cell = cells[name]
    kind = cell["type"]
    outputs = [(other, net) for other, (output, net) in cell["ports"].items() if output]
    found = []
    if kind == "TRELLIS_COMB":
        if port not in ("A", "B", "C", "D", "M", "F1", "FXA", "FXB", "FCI"):
            return found
        table = SLICE["comb"]
        if cell["params"].get("MODE") == "CCU2":
            table = SLICE["carry1" if (cell["z"] >> 2) % 2 else "carry0"]
        for other, net in outputs:
            if (port, other) in table:
                found.append((other, net, table[(port, other)]))
    elif kind == "TRELLIS_RAMW":
        for other, net in outputs:
            if (port, other) in RAM_WRITE_ARCS:
                found.append((other, net, 0))
    elif kind == "DCCA" and port == "CLKI" or kind == "DCSC" and port in ("CLK0", "CLK1"):
        found = [(other, net, 0) for other, net in outputs]
    elif kind == "MULT18X18D":
        raise KeyError(f"multiplier {name} on a synchronizer path is not modelled")
    return found


def clock_to_out(name):
    cell = cells[name]
    if cell["type"] == "TRELLIS_FF":
        return DELAYS["SLOGICB"][("CLK", "Q0")]
    if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
        return 500
    raise KeyError(f"no clock-to-output for {cell['type']} {name}")


# Give the slowest timed path from a net to an endpoint clocked by the same
# clock and edge, as (delay, endpoint, cells, route, logic, setup, steps),
# with the route and arc delays of the timer. Endpoints of other clocks are
# crossings and are left to the crossing check.
memo = {}
busy = set()


def slowest(net, clock):
    key = (net, clock)
    if key in memo:
        return memo[key]
    if key in busy:
        raise KeyError(f"combinational loop through {net}")
    busy.add(key)
    best = None
    for name, port, route in loads.get(net, []):
        found = endpoint(name, port)
        if isinstance(found, tuple) and (found[0], found[1]) == clock:
            candidate = (route + found[2], f"{name}.{port}", 0, route, 0, found[2], [(name, port, route, None)])
            if best is None or candidate[0] > best[0]:
                best = candidate
        for _, out_net, delay in arcs(name, port):
            after = slowest(out_net, clock)
            if after is None:
                continue
            candidate = (route + delay + after[0], after[1], after[2] + 1, route + after[3], delay + after[4],
                         after[5], [(name, port, route, delay)] + after[6])
            if best is None or candidate[0] > best[0]:
                best = candidate
    busy.discard(key)
    memo[key] = best
    return best


def flop_clock(name):
    cell = cells[name]
    return cell["ports"]["CLK"][1], clock_edge(cell, "CLKMUX")


def path_from(name):
    """Give the slowest path from a flop's clock edge to its own clock's endpoints."""
    cell = cells[name]
    net = cell["ports"]["Q"][1]
    after = slowest(net, flop_clock(name))
    if after is None:
        return None
    start = clock_to_out(name)
    return {"path": (start + after[0]) / 1000.0, "clock_to_out": start / 1000.0, "route": after[3] / 1000.0,
            "logic": after[4] / 1000.0, "setup": after[5] / 1000.0, "cells": after[2], "end": after[1],
            "steps": [f"{step[0]}.{step[1]}" for step in after[6]]}


sys.setrecursionlimit(100000)

# Take every flop of the wrappers, because synthesis renames some of them,
# and any other whose name looks like a first stage.
flops = []
for name, cell in cells.items():
    if cell["type"] != "TRELLIS_FF" or "Q" not in cell["ports"]:
        continue
    q_net = cell["ports"]["Q"][1]
    source = source_of(ctx.cells[name])
    if not (FIRST_FLOP.search(name) or FIRST_FLOP.search(q_net) or WRAPPER_SOURCE.search(source)):
        continue
    ports = cell["ports"]
    data = ports.get("DI") or ports.get("M")
    flops.append({"cell": name, "net": q_net, "source": source.split("|")[0],
                  "clock": ports["CLK"][1] if "CLK" in ports else None,
                  "edge": clock_edge(cell, "CLKMUX"), "data_net": data[1] if data else None,
                  "enabled": "CE" in ports})

# driver of every net, for the first stage's data input
drivers = {}
for name, cell in cells.items():
    for port_name, (output, net) in cell["ports"].items():
        if output:
            drivers[net] = (name, port_name)

for flop in flops:
    driver = drivers.get(flop.pop("data_net"))
    driver_cell = cells[driver[0]] if driver else None
    flop["data_driver"] = driver[0] if driver else None
    flop["data_driver_type"] = driver_cell["type"] if driver_cell else None
    flop["data_driver_clock"] = (driver_cell["ports"].get("CLK", (None, None))[1]
                                 if driver_cell and driver_cell["type"] == "TRELLIS_FF" else None)
    # count an enable only when a cell drives it
    if flop["enabled"]:
        enable = drivers.get(cells[flop["cell"]]["ports"]["CE"][1])
        flop["enabled"] = enable is not None
    try:
        found = path_from(flop["cell"])
    except KeyError as error:
        errors.append(f"{flop['cell']}: {error}")
        found = None
    flop["timed"] = found

# slowest path of every clock from any flop, to compare with the timer's
domains = {}
for name, cell in cells.items():
    if cell["type"] != "TRELLIS_FF" or "Q" not in cell["ports"] or "CLK" not in cell["ports"]:
        continue
    try:
        found = path_from(name)
    except KeyError as error:
        errors.append(f"{name}: {error}")
        continue
    if found is None:
        continue
    clock, edge = flop_clock(name)
    key = f"{edge} {clock}"
    if key not in domains or found["path"] > domains[key]["path"]:
        domains[key] = {"path": found["path"], "start": name, "end": found["end"]}


# Recompute every step of the timer's reported paths from the model.
def model_step(step):
    kind = step["type"]
    source = step["from"]
    sink = step["to"]
    if kind == "clk-to-q":
        return clock_to_out(source["cell"])
    # an unclocked startpoint, such as an input pad, starts at 0
    if kind == "source":
        if cells[source["cell"]]["type"] not in UNCLOCKED:
            raise KeyError(f"{source['cell']} is no unclocked startpoint")
        return 0
    if kind == "routing":
        for name, port, route in loads.get(step["net"], []):
            if name == sink["cell"] and port == sink["port"]:
                return route
        raise KeyError(f"no load {sink['cell']}.{sink['port']} on {step['net']}")
    if kind == "logic":
        for other, _, delay in arcs(source["cell"], source["port"]):
            if other == sink["port"]:
                return delay
        raise KeyError(f"no arc {source['port']} to {sink['port']} in {source['cell']}")
    if kind == "setup":
        found = endpoint(sink["cell"], sink["port"])
        if not isinstance(found, tuple):
            raise KeyError(f"{sink['cell']}.{sink['port']} is no clocked endpoint")
        return found[2]
    raise KeyError(f"step type '{kind}'")


checked = []
report_file = os.environ.get("SYNC_REPORT")
if report_file:
    with open(report_file) as handle:
        report = json.load(handle)
    for index, critical in enumerate(report.get("critical_paths", [])):
        timer = 0.0
        model = 0
        steps = []
        for step in critical["path"]:
            timer += float(step["delay"])
            try:
                delay = model_step(step)
            except KeyError as error:
                errors.append(f"critical path {index} ({critical['from']} to {critical['to']}): {error}")
                delay = None
            steps.append({"type": step["type"], "cell": step["to"]["cell"], "port": step["to"]["port"],
                          "timer": float(step["delay"]), "model": None if delay is None else delay / 1000.0})
            model += delay or 0
        entry = {"from": critical["from"], "to": critical["to"], "timer": timer, "model_steps": model / 1000.0,
                 "start": critical["path"][0]["from"]["cell"], "steps": steps}
        start = cells.get(entry["start"])
        if critical["from"] == critical["to"] and start is not None and start["type"] == "TRELLIS_FF":
            try:
                found = path_from(entry["start"])
                entry["model_from_start"] = found["path"] if found else None
            except KeyError as error:
                errors.append(f"{entry['start']}: {error}")
        checked.append(entry)

with open(os.environ["SYNC_DELAYS"], "w") as handle:
    json.dump({"flops": flops, "domains": domains, "report_paths": checked, "errors": errors,
               "route_scale": ROUTE_SCALE, "database": database_file()}, handle, indent=1)
print(f"sync_slack: {len(flops)} first flops of synchronizers and registered outputs, "
      f"{len(domains)} clocks, {len(checked)} reported paths recomputed, {len(errors)} errors")
