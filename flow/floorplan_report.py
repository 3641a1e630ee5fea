#!/usr/bin/env python3
# Floorplan report

import argparse
import collections
import copy
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinplan  # noqa: E402

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DOC_PATH = os.path.join(ROOT, "doc", "floorplan.rst")

BEL = re.compile(r"^X(\d+)/Y(\d+)/([A-Za-z0-9_.]+)$")

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")
CLOCK_TYPES = ("EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF", "DCCA", "DCSC")
IO_LOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
PAD_TYPES = ("TRELLIS_IO",)

TOP = "top level"
TOOL = "tool-made"

# units in the order of the instance names of the microarchitecture
UNIT_ORDER = [
    "link_a_rx", "link_a_tx", "link_b_rx", "link_b_tx", "credit", "backend_tx",
    "core.port_a", "core.port_b", "core.drain", "trace", "registers", "usb", "usb_pins",
    "clocks", TOP, TOOL,
]

# interfaces by top-level port name
INTERFACES = [
    ("port_a_rx_", "port A receive"),
    ("port_a_tx_", "port A transmit"),
    ("port_b_rx_", "port B receive"),
    ("port_b_tx_", "port B transmit"),
    ("backend_tx_", "back end transmit"),
    ("backend_credit_", "back end credit"),
    ("sdram_", "SDRAM"),
    ("usb_", "USB bridge"),
    ("osc_", "oscillator"),
]

QUADRANTS = ("UL", "UR", "LL", "LR")

# DP16KD sites sit on these tiles, 208 of them on the LFE5U-85F
EBR_TILES = {"MIB_EBR0", "MIB_EBR2", "MIB_EBR4", "MIB_EBR6", "EBR_CMUX_UR", "EBR_CMUX_LR"}
EBR_SITES = 208

# Constant and clock nets reach most of a unit, so they say nothing about
# where a tool-made cell belongs.
NEIGHBOUR_FANOUT_LIMIT = 64


class ReportError(Exception):
    pass


def log(message):
    print("floorplan: " + message, flush=True)


def load_device():
    with open(os.path.join(DATABASE, "tilegrid.json")) as handle:
        tiles = json.load(handle)
    with open(os.path.join(DATABASE, "iodb.json")) as handle:
        iodb = json.load(handle)
    columns = rows = 0
    spine_column = None
    spine_rows = []
    plc = set()
    ebr = set()
    for name in tiles:
        match = re.search(r"R(\d+)C(\d+):(\S+)$", name)
        if not match:
            continue
        row, column, kind = int(match.group(1)), int(match.group(2)), match.group(3)
        rows, columns = max(rows, row + 1), max(columns, column + 1)
        if kind == "CMUX_UL_0":
            spine_column = column
            spine_rows.append(row)
        if kind == "CMUX_LL_0":
            spine_rows.append(row)
        if kind.startswith("PLC"):
            plc.add((column, row))
        if kind in EBR_TILES:
            ebr.add((column, row))
    if len(ebr) != EBR_SITES:
        raise ReportError("the tile grid gives %d DP16KD sites, not %d" % (len(ebr), EBR_SITES))
    if spine_column is None or len(spine_rows) != 2:
        raise ReportError("no clock spine (CMUX_UL_0 and CMUX_LL_0) in the tile grid")
    banks = {}
    for pio in iodb["pio_metadata"]:
        banks[(pio["col"], pio["row"], pio["pio"])] = pio["bank"]
    return {
        "columns": columns,
        "rows": rows,
        "split_x": spine_column,
        "split_y": sum(spine_rows) // 2,
        "plc": plc,
        "ebr": ebr,
        "banks": banks,
    }


def quadrant(device, x, y):
    upper = y <= device["split_y"]
    left = x <= device["split_x"]
    return ("U" if upper else "L") + ("L" if left else "R")


def load_design(path):
    log("reading " + path)
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError("cannot read %s: %s" % (path, error))
    modules = design.get("modules") if isinstance(design, dict) else None
    if not modules:
        raise ReportError("%s has no modules" % path)
    tops = [module for module in modules.values() if module.get("cells")]
    if len(tops) != 1:
        raise ReportError("%s has %d modules with cells, one was expected" % (path, len(tops)))
    return tops[0]


def parse_cells(module):
    known = set(LOGIC_TYPES + CLOCK_TYPES + IO_LOGIC_TYPES + PAD_TYPES)
    cells = {}
    for name, cell in module["cells"].items():
        kind = cell.get("type")
        if kind not in known:
            raise ReportError("cell %s has the unknown type %s" % (name, kind))
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise ReportError("cell %s (%s) is not placed" % (name, kind))
        match = BEL.match(bel)
        if not match:
            raise ReportError("cell %s has the unparsed site %s" % (name, bel))
        cells[name] = {
            "type": kind,
            "bel": bel,
            "x": int(match.group(1)),
            "y": int(match.group(2)),
            "site": match.group(3),
            "params": cell.get("parameters", {}),
            "attributes": cell.get("attributes", {}),
            "connections": cell.get("connections", {}),
        }
    if not cells:
        raise ReportError("no placed cells")
    return cells


def name_unit(name):
    if name.startswith("$"):
        return TOOL
    head = name.split("$")[0]
    parts = head.split(".")
    if len(parts) == 1:
        return TOP
    if parts[0] == "core" and len(parts) > 2:
        return "core." + parts[1]
    return parts[0]


def assign_units(cells):
    units = {name: name_unit(name) for name in cells}

    # map nets to cells
    nets = collections.defaultdict(list)
    for name, cell in cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    nets[bit].append(name)
    # A tool-made cell takes the unit of most of its neighbours. Carry chains
    # of tool-made cells are resolved one link per pass.
    resolved = 0
    while True:
        found = {}
        for name, unit in units.items():
            if unit != TOOL:
                continue
            if name.startswith("$gbuf$") and name_unit(name[len("$gbuf$"):]) != TOOL:
                found[name] = name_unit(name[len("$gbuf$"):])
                continue
            votes = collections.Counter()
            for bits in cells[name]["connections"].values():
                for bit in bits:
                    members = nets.get(bit, []) if isinstance(bit, int) else []
                    if len(members) > NEIGHBOUR_FANOUT_LIMIT:
                        continue
                    for other in members:
                        if other != name and units[other] != TOOL:
                            votes[units[other]] += 1
            if votes:
                found[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not found:
            return units, resolved
        units.update(found)
        resolved += len(found)


def unit_table(device, cells, units):
    stats = collections.OrderedDict()
    for name, cell in cells.items():
        if cell["type"] not in LOGIC_TYPES:
            continue
        unit = units[name]
        entry = stats.setdefault(unit, {
            "counts": collections.Counter(), "quadrants": collections.Counter(),
            "x0": cell["x"], "x1": cell["x"], "y0": cell["y"], "y1": cell["y"],
        })
        entry["counts"][cell["type"]] += 1
        entry["quadrants"][quadrant(device, cell["x"], cell["y"])] += 1
        entry["x0"] = min(entry["x0"], cell["x"])
        entry["x1"] = max(entry["x1"], cell["x"])
        entry["y0"] = min(entry["y0"], cell["y"])
        entry["y1"] = max(entry["y1"], cell["y"])
    order = [unit for unit in UNIT_ORDER if unit in stats]
    order += sorted(unit for unit in stats if unit not in UNIT_ORDER)
    return [(unit, stats[unit]) for unit in order]


def interface_of_port(port):
    for prefix, interface in INTERFACES:
        if port.startswith(prefix):
            return interface
    raise ReportError("port %s belongs to no known interface" % port)


def interface_table(device, cells):
    """Interfaces of the pin plan, each pad checked against the routed design."""
    try:
        balls, sites = pinplan.load_device()
        pins, _ = pinplan.build_plan(balls, sites)
    except (OSError, KeyError, pinplan.PlanError) as error:
        raise ReportError("pin plan: %s" % error)
    planned = {pin["ball"]["ball"]: pin for pin in pins}
    placed = {}
    for name, cell in cells.items():
        if cell["type"] not in PAD_TYPES:
            continue
        ball = cell["attributes"].get("LOC")
        if ball not in planned:
            raise ReportError("pad %s is on ball %s, which the pin plan does not use" % (name, ball))
        pin = planned[ball]
        port = name.split("$")[0]
        if "." in port:
            mismatch = interface_of(cells, name) != interface_of_port(pin["port"])
        else:
            mismatch = port != pin["port"]
        if mismatch:
            raise ReportError("pad %s on ball %s is not the plan's %s" % (name, ball, pin["port"]))
        record = pin["ball"]
        if (cell["x"], cell["y"]) != (record["col"], record["row"]):
            raise ReportError("pad %s is at X%d/Y%d, the plan puts ball %s at X%d/Y%d"
                              % (name, cell["x"], cell["y"], ball, record["col"], record["row"]))
        placed[ball] = cell
    missing = sorted(pin["port"] for ball, pin in planned.items() if ball not in placed)
    if missing:
        raise ReportError("planned ports without a placed pad: " + ", ".join(missing))
    groups = collections.OrderedDict()
    for ball, pin in planned.items():
        cell = placed[ball]
        key = (interface_of_port(pin["port"]), side_of(device, cell["x"], cell["y"]))
        entry = groups.setdefault(key, {"banks": set(), "ports": 0, "standards": set()})
        entry["banks"].add(pin["ball"]["bank"])
        entry["ports"] += 1
        entry["standards"].add(pin["standard"])
    order = [interface for _, interface in INTERFACES]
    rows = []
    for (interface, side), entry in sorted(groups.items(), key=lambda item: order.index(item[0][0])):
        rows.append((interface, side, ", ".join(str(bank) for bank in sorted(entry["banks"])),
                     entry["ports"], ", ".join(sorted(entry["standards"]))))
    return rows


def interface_of(cells, pad_name):
    # A pad inside the hierarchy keeps its port name in hdlname only
    port = pad_name.split("$")[0]
    if "." in port:
        port = cells[pad_name]["attributes"].get("hdlname", port).split()[-1]
    return interface_of_port(port)


def io_logic_mode(cell):
    params = cell["params"]
    connected = {port for port, bits in cell["connections"].items() if bits}
    parts = []
    if cell["type"] == "IOLOGIC":
        mode = params.get("MODE", "")
        if mode == "IDDRXN":
            parts.append(params.get("IDDRXN.MODE", "IDDRX?") + "F")
        elif mode == "ODDRXN":
            parts.append(params.get("ODDRXN.MODE", "ODDRX?") + "F")
        else:
            raise ReportError("IOLOGIC %s has the unexpected mode %s" % (cell["bel"], mode))
        if {"MOVE", "LOADN", "DIRECTION"} & connected:
            parts.append("DELAYF")
    elif params.get("MODE") == "IDDRX1_ODDRX1":
        if "RXDATA0" in connected:
            parts.append("IDDRX1F")
        if "TXDATA0" in connected:
            parts.append("ODDRX1F")
    else:
        if params.get("MODE") != "IREG_OREG":
            raise ReportError("SIOLOGIC %s has the unexpected mode %s" % (cell["bel"], params.get("MODE")))
        if "FF.INREGMODE" in params:
            parts.append("input FF")
        if "OUTREG.OUTREGMODE" in params:
            parts.append("output FF")
        if "TSREG.OUTREGMODE" in params:
            parts.append("tristate FF")
        delay = params.get("DELAY.DEL_VALUE", "0").strip()
        if delay and int(delay, 2):
            parts.append("delay %d" % int(delay, 2))
    if not parts:
        raise ReportError("I/O logic %s uses nothing" % cell["bel"])
    return " + ".join(parts)


def side_of(device, x, y):
    if x == 0:
        return "left"
    if x == device["columns"] - 1:
        return "right"
    if y == 0:
        return "top"
    if y == device["rows"] - 1:
        return "bottom"
    raise ReportError("I/O site X%d/Y%d is on no edge" % (x, y))


def span(values, word):
    values = sorted(set(values))
    if len(values) == 1:
        return "%s %d" % (word, values[0])
    return "%ss %d to %d" % (word, values[0], values[-1])


def io_table(device, cells):
    pads = {}
    for name, cell in cells.items():
        if cell["type"] in PAD_TYPES:
            match = re.match(r"PIO([A-D])$", cell["site"])
            if not match:
                raise ReportError("pad %s has the unparsed site %s" % (name, cell["bel"]))
            pads[(cell["x"], cell["y"], match.group(1))] = name
    groups = collections.OrderedDict()
    for name, cell in sorted(cells.items(), key=lambda item: (item[1]["x"], item[1]["y"], item[1]["site"])):
        if cell["type"] not in IO_LOGIC_TYPES:
            continue
        match = re.match(r"S?IOLOGIC([A-D])$", cell["site"])
        if not match:
            raise ReportError("I/O logic %s has the unparsed site %s" % (name, cell["bel"]))
        key = (cell["x"], cell["y"], match.group(1))
        if key not in pads:
            raise ReportError("I/O logic %s at %s has no pad beside it" % (name, cell["bel"]))
        if key not in device["banks"]:
            raise ReportError("I/O logic %s at %s is in no bank" % (name, cell["bel"]))
        interface = interface_of(cells, pads[key])
        side = side_of(device, cell["x"], cell["y"])
        group = (interface, device["banks"][key], side, io_logic_mode(cell))
        groups.setdefault(group, []).append(cell)
    order = [interface for _, interface in INTERFACES]
    rows = []
    for (interface, bank, side, mode), members in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), item[0][1], item[0][3])):
        if side in ("left", "right"):
            sites = "X%d, %s" % (members[0]["x"], span([cell["y"] for cell in members], "row"))
        else:
            sites = "Y%d, %s" % (members[0]["y"], span([cell["x"] for cell in members], "column"))
        rows.append((interface, bank, side, mode, len(members), sites))
    return rows


def clock_table(cells):
    rows = []
    for name, cell in cells.items():
        if cell["type"] in CLOCK_TYPES:
            rows.append((CLOCK_TYPES.index(cell["type"]), cell["type"], cell["bel"], name))
    rows.sort(key=lambda row: (row[0], row[2]))
    return [row[1:] for row in rows]


def rst_table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in text) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule])


def render_tables(device, cells, units):
    blocks = {}
    blocks["interfaces"] = rst_table(("Interface", "Side", "Banks", "Ports", "Standard"),
                                     interface_table(device, cells))
    blocks["clock_cells"] = rst_table(
        ("Cell type", "Site", "Instance"),
        [(kind, "``%s``" % bel, "``%s``" % name) for kind, bel, name in clock_table(cells)])
    blocks["io_logic"] = rst_table(
        ("Interface", "Bank", "Side", "Use", "Cells", "Sites"),
        io_table(device, cells))
    # The DSP columns appear only when a unit uses one.
    table = unit_table(device, cells, units)
    kinds = [kind for kind in LOGIC_TYPES
             if kind in LOGIC_TYPES[:4] or any(entry["counts"][kind] for _, entry in table)]
    rows = []
    for unit, entry in table:
        counts = entry["counts"]
        total = sum(counts.values())
        shares = ["%.0f" % (100.0 * entry["quadrants"][name] / total) for name in QUADRANTS]
        label = unit if unit in (TOP, TOOL) else "``%s``" % unit
        rows.append([label] + [counts[kind] for kind in kinds]
                    + ["X%d-%d, Y%d-%d" % (entry["x0"], entry["x1"], entry["y0"], entry["y1"])] + shares)
    header = ["Unit"] + [kind.replace("TRELLIS_", "") for kind in kinds] + ["Box"]
    blocks["units"] = rst_table(header + ["%s %%" % name for name in QUADRANTS], rows)
    return blocks


BEGIN = re.compile(r"^\.\. floorplan table (\w+)$")
END = ".. end floorplan table"


def splice(text, blocks, check):
    lines = text.split("\n")
    output = []
    seen = set()
    errors = []
    index = 0
    while index < len(lines):
        line = lines[index]
        output.append(line)
        index += 1
        match = BEGIN.match(line)
        if not match:
            continue
        name = match.group(1)
        if name not in blocks:
            errors.append("unknown table " + name)
            continue
        seen.add(name)
        end = index
        while end < len(lines) and lines[end] != END:
            end += 1
        if end == len(lines):
            errors.append("table %s has no end marker" % name)
            break
        current = "\n".join(lines[index:end]).strip("\n")
        if check and current != blocks[name]:
            errors.append("table %s differs from the routed design" % name)
        output.extend(["", blocks[name], ""])
        output.append(lines[end])
        index = end + 1
    for name in sorted(set(blocks) - seen):
        errors.append("table %s is missing" % name)
    return "\n".join(output), errors


def parse_box(text):
    match = re.match(r"^([\w.]+)=(\d+),(\d+),(\d+),(\d+)$", text)
    if not match:
        raise argparse.ArgumentTypeError("a box is UNIT=X0,Y0,X1,Y1, not " + text)
    return match.group(1), tuple(int(match.group(index)) for index in range(2, 6))


def box_report(device, cells, units, unit, box):
    x0, y0, x1, y1 = box
    inside = lambda cell: x0 <= cell["x"] <= x1 and y0 <= cell["y"] <= y1
    own_in = collections.Counter()
    own_out = collections.Counter()
    others = collections.Counter()
    fixed = collections.Counter()
    for name, cell in cells.items():
        if cell["type"] in LOGIC_TYPES:
            if units[name] == unit:
                (own_in if inside(cell) else own_out)[cell["type"]] += 1
            elif inside(cell):
                others[cell["type"]] += 1
        elif inside(cell):
            fixed[cell["type"]] += 1
    tiles = sum(1 for (x, y) in device["plc"] if x0 <= x <= x1 and y0 <= y <= y1)
    ebr = sum(1 for (x, y) in device["ebr"] if x0 <= x <= x1 and y0 <= y <= y1)
    if not sum(own_in.values()) + sum(own_out.values()):
        raise ReportError("unit %s has no logic cells" % unit)
    log("box %s X%d-%d, Y%d-%d: %d PLC tiles (%d COMB, %d FF and %d RAMW sites), %d DP16KD sites"
        % (unit, x0, x1, y0, y1, tiles, 8 * tiles, 8 * tiles, tiles, ebr))
    for kind in LOGIC_TYPES:
        if own_in[kind] or own_out[kind] or others[kind]:
            log("box %s %-12s own inside %6d, own outside %5d, other units inside %6d"
                % (unit, kind, own_in[kind], own_out[kind], others[kind]))
    for kind in sorted(fixed):
        log("box %s %-12s fixed-site cells inside %d" % (unit, kind, fixed[kind]))

    # cells of the unit that are tied to fixed sites outside the box
    nets = collections.defaultdict(set)
    for name, cell in cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    nets[bit].add(name)
    tied = collections.Counter()
    for name, cell in cells.items():
        if units[name] != unit or cell["type"] not in LOGIC_TYPES:
            continue
        for bits in cell["connections"].values():
            for bit in bits:
                if not isinstance(bit, int) or len(nets[bit]) > NEIGHBOUR_FANOUT_LIMIT:
                    continue
                for other in nets[bit]:
                    target = cells[other]
                    if target["type"] in IO_LOGIC_TYPES + PAD_TYPES and not inside(target):
                        tied[target["type"]] += 1
    for kind in sorted(tied):
        log("box %s connections to %s outside the box %d" % (unit, kind, tied[kind]))

    # LUT and flop pairs, carry links and LUT RAM ports tied to another name
    ties = collections.Counter()
    for name, cell in cells.items():
        links = []
        if cell["type"] == "TRELLIS_COMB":
            output = cell["connections"].get("F", [])
            if output and isinstance(output[0], int):
                links += [("LUT and flop pair", other) for other in nets[output[0]]
                          if cells[other]["type"] == "TRELLIS_FF"
                          and output[0] in cells[other]["connections"].get("DI", [])]
        for port, kind in (("FCO", "carry link"), ("WDO0", "LUT RAM write port")):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    links += [(kind, other) for other in nets[bit] if other != name]
        for kind, other in links:
            first, second = name_unit(name), name_unit(other)
            if first != second and unit in (first, second):
                ties[(kind, second if first == unit else first)] += 1
    for (kind, other), count in sorted(ties.items()):
        log("box %s %s tied to a cell named %s: %d" % (unit, kind, other, count))
    return own_out


def plant(device, module, args):
    """Run the report on broken copies of the design and document; each must fail."""
    caught = 0
    faults = []

    def broken_cell(change, kind=None):
        copied = dict(module)
        copied["cells"] = dict(module["cells"])
        name = sorted(name for name, cell in copied["cells"].items() if kind in (None, cell["type"]))[0]
        cell = copy.deepcopy(copied["cells"][name])
        change(cell)
        copied["cells"][name] = cell
        return copied

    faults.append(("unparsed site", broken_cell(lambda cell: cell["attributes"].__setitem__("NEXTPNR_BEL", "X3/SLICEA"))))
    faults.append(("unplaced cell", broken_cell(lambda cell: cell["attributes"].pop("NEXTPNR_BEL"))))
    faults.append(("unknown cell type", broken_cell(lambda cell: cell.__setitem__("type", "TRELLIS_SLICE"))))
    faults.append(("no cells", dict(module, cells={})))
    faults.append(("pad off its planned ball", broken_cell(
        lambda cell: cell["attributes"].__setitem__("LOC", "N6"), "TRELLIS_IO")))
    for label, broken in faults:
        try:
            cells = parse_cells(broken)
            units, _ = assign_units(cells)
            render_tables(device, cells, units)
        except ReportError as error:
            log("planted %s: caught (%s)" % (label, error))
            caught += 1
        else:
            log("planted %s: NOT caught" % label)

    # a changed figure in the document
    cells = parse_cells(module)
    units, _ = assign_units(cells)
    blocks = render_tables(device, cells, units)
    with open(args.doc) as handle:
        text = handle.read()
    good, _ = splice(text, blocks, False)
    bad = good.replace("``clocks.upper_left.pll``", "``clocks.upper_right.pll``", 1)
    _, errors = splice(bad, blocks, True)
    if bad != good and errors:
        log("planted changed document figure: caught (%s)" % errors[0])
        caught += 1
    else:
        log("planted changed document figure: NOT caught")
    total = len(faults) + 1
    log("planted faults caught %d of %d" % (caught, total))
    return caught == total


def spread_report(device, cells, prefix):
    """Log where the logic of each instance one level below a prefix lies."""
    groups = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] not in LOGIC_TYPES or not name.startswith(prefix):
            continue
        instance = re.split(r"[.\[]|_TRELLIS|_LUT4|_CCU2|_DPR16X4", name[len(prefix):])[0]
        groups[instance].append((cell["x"], cell["y"]))
    if not groups:
        raise ReportError("no logic cells below " + prefix)
    log("spread below %s: instance, logic cells, median site, left half %%, upper half %%, X and Y of the middle 80%%"
        % prefix)
    for instance, sites in sorted(groups.items(), key=lambda item: -len(item[1])):
        if len(sites) < 100:
            continue
        columns = sorted(x for x, _ in sites)
        rows = sorted(y for _, y in sites)
        pick = lambda values, share: values[int(share * (len(values) - 1))]
        left = 100 * sum(1 for x in columns if x <= device["split_x"]) // len(sites)
        upper = 100 * sum(1 for y in rows if y <= device["split_y"]) // len(sites)
        log("spread %-28s %6d  X%d/Y%d  %3d %3d  X%d-%d, Y%d-%d"
            % (prefix + instance, len(sites), pick(columns, 0.5), pick(rows, 0.5), left, upper,
               pick(columns, 0.1), pick(columns, 0.9), pick(rows, 0.1), pick(rows, 0.9)))


def main():
    parser = argparse.ArgumentParser(description="Report the placement of a routed design by unit and interface")
    parser.add_argument("routed", help="routed.json written by nextpnr-ecp5")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--check", action="store_true", help="fail if the document's tables differ")
    mode.add_argument("--update-doc", action="store_true", help="rewrite the document's tables")
    parser.add_argument("--doc", default=DOC_PATH, help="document with the generated tables")
    parser.add_argument("--box", action="append", type=parse_box, default=[],
                        help="UNIT=X0,Y0,X1,Y1: count the unit's cells and other cells in a box")
    parser.add_argument("--spread", action="append", default=[],
                        help="PREFIX: where the logic of each instance one level below it lies")
    parser.add_argument("--plant", action="store_true", help="also run the planted faults")
    args = parser.parse_args()

    try:
        device = load_device()
        log("device %d columns by %d rows, clock quadrants split after column %d and row %d"
            % (device["columns"], device["rows"], device["split_x"], device["split_y"]))
        module = load_design(args.routed)
        cells = parse_cells(module)
        log("%d placed cells" % len(cells))
        units, resolved = assign_units(cells)
        log("%d tool-made cells given the unit of their neighbours" % resolved)
        blocks = render_tables(device, cells, units)
        for name in sorted(blocks):
            print("\n.. floorplan table %s\n\n%s\n" % (name, blocks[name]))
        for unit, box in args.box:
            box_report(device, cells, units, unit, box)
        for prefix in args.spread:
            spread_report(device, cells, prefix)
        errors = []
        if args.check or args.update_doc:
            with open(args.doc) as handle:
                text = handle.read()
            updated, errors = splice(text, blocks, args.check)
            if args.update_doc and not errors:
                with open(args.doc, "w") as handle:
                    handle.write(updated)
                log("wrote %d tables into %s" % (len(blocks), args.doc))
        if args.plant and not plant(device, module, args):
            errors.append("a planted fault was not caught")
    except (ReportError, OSError) as error:
        log("FAIL " + str(error))
        return 1
    for error in errors:
        log(error)
    log("FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
