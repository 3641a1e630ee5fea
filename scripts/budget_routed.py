#!/usr/bin/env python3
# SDRAM and USB budgets against the routed design
#
# Usage: scripts/budget_routed.py --routed ROUTED_JSON --delays DELAYS_JSON
#        [--lpf constraints/fetch_engine.lpf] [--summary FILE] [--plant]

import argparse
import copy
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import budget  # noqa: E402

TOLERANCE = 0.010
TIMING_DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
LOCATE = re.compile(r'^LOCATE COMP "((?:sdram|usb)_\w+(?:\[\d+\])?)" SITE "(\w+)";')
PIN = re.compile(r"^(\w+?)(?:\[(\d+)\])?$")
BEL = re.compile(r"^X(\d+)/Y(\d+)/(?:PIO|S?IOLOGIC)([A-D])$")
IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")

# Registers that the budgets place in the I/O cell of each pin, whether its
# input passes the DELAYF, and whether its output enable comes from the fabric
SDRAM_OUTPUTS = ("sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_ba", "sdram_address",
                 "sdram_dqm")
USB_OUTPUTS = ("usb_rd_n", "usb_wr_n", "usb_oe_n")
USB_INPUTS = ("usb_rxf_n",)

# TXE# leaves its DELAYF for the fabric and reaches the WR# output register
# through the write decision
DECISION_PIN = "usb_txe_n"
DECISION_OUTPUT = "usb_wr_n"
DECISION_DEPTH = 4
LUT_PORTS = ("A", "B", "C", "D")
FLOP_PINS = {"DI": "DI0", "M": "M0", "CE": "CE", "LSR": "LSR"}


def expected(port):
    if port == "sdram_clock":
        return {"oddr"}
    if port in SDRAM_OUTPUTS or port in USB_OUTPUTS:
        return {"oreg"}
    if port == "sdram_dq":
        return {"oreg", "tsreg", "ireg"}
    if port == "usb_data":
        return {"oreg", "ireg", "delay", "enable"}
    if port in USB_INPUTS:
        return {"ireg", "delay"}
    if port == DECISION_PIN:
        return {"delay", "decision"}
    if port == "usb_clock":
        return {"clock"}
    return None


class Design:
    """Cells, nets and routed delays of the routed design."""

    def __init__(self, routed, delays):
        top = routed["modules"]["top"]
        self.ports = top["ports"]
        self.cells = top["cells"]
        self.drivers = {}
        self.users = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))
        self.by_bel = {cell["attributes"].get("NEXTPNR_BEL"): name for name, cell in self.cells.items()}
        self.delays = {}
        for route in delays["routes"]:
            key = (route["driver"], route["driver_port"], route["user"], route["user_port"])
            self.delays[key] = route["delay_ns"]

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def type(self, cell):
        return self.cells[cell]["type"]

    def delay(self, driver, user):
        return self.delays.get(driver + user)

    def copy(self):
        other = copy.copy(self)
        other.cells = dict(self.cells)
        other.users = dict(self.users)
        other.delays = dict(self.delays)
        other.by_bel = dict(self.by_bel)
        return other

    def own(self, name):
        self.cells[name] = copy.deepcopy(self.cells[name])
        return self.cells[name]


def load_pins(lpf):
    pins = []
    with open(lpf) as handle:
        for line in handle:
            match = LOCATE.match(line.strip())
            if match:
                pins.append((match.group(1), match.group(2)))
    return pins


class Check:
    def __init__(self, quiet):
        self.quiet = quiet
        self.errors = []
        self.figures = {}

    def say(self, text):
        if not self.quiet:
            print("budget-routed: " + text)

    def fail(self, text):
        self.errors.append(text)
        self.say("FAIL " + text)

    def take(self, key, pin, value):
        if value is None:
            self.fail("%s: no routed delay for %s" % (pin, key))
            return
        if key not in self.figures or value > self.figures[key][0]:
            self.figures[key] = (value, pin)

    def take_least(self, key, pin, value):
        if key not in self.figures or value < self.figures[key][0]:
            self.figures[key] = (value, pin)


def io_cell(design, port, index):
    bits = design.ports.get(port, {}).get("bits")
    if bits is None or index >= len(bits):
        return None
    pad_net = bits[index]
    for cell, cell_port in design.users.get(pad_net, []) + [design.drivers.get(pad_net, (None, None))]:
        if cell is not None and cell_port == "B" and design.type(cell) == "TRELLIS_IO":
            return cell
    return None


def iologic_of(design, pio):
    match = BEL.match(design.cells[pio]["attributes"].get("NEXTPNR_BEL", ""))
    if not match:
        return None
    x, y, letter = match.groups()
    for kind in IOLOGIC_TYPES:
        name = design.by_bel.get("X%s/Y%s/%s%s" % (x, y, kind, letter))
        if name is not None:
            return name
    return None


def connected(design, driver, user):
    net = design.net(*driver)
    return net is not None and net == design.net(*user)


# output, tristate and input registers of one pin
def check_registers(design, check, pin, pio, iol, wanted, clocks):
    pio_parameters = design.cells[pio]["parameters"]
    parameters = design.cells[iol]["parameters"] if iol else {}
    side = pin.split("_")[0]

    def need(condition, text):
        if not condition:
            check.fail("%s: %s" % (pin, text))
        return condition

    if wanted & {"oreg", "oddr", "tsreg", "ireg"}:
        if not need(iol is not None, "no IOLOGIC next to its pad, so its I/O registers are in the fabric"):
            return
        clock = design.net(iol, "CLK")
        need(clock is not None, "its IOLOGIC has no clock")
        clocks.setdefault(side, {}).setdefault(clock, []).append(pin)
        check.take(side + "/insertion", pin, design.delay(design.drivers.get(clock, (None, None)), (iol, "CLK")))

    if "oreg" in wanted:
        placed = need(parameters.get("OUTREG.OUTREGMODE") == "FF", "output register is not in its IOLOGIC")
        placed &= need(pio_parameters.get("DATAMUX_OREG") == "IOLDO"
                       and connected(design, (iol, "IOLDO"), (pio, "IOLDO")),
                       "its pad is not driven by the IOLOGIC output register")
        need(design.net(pio, "I") is None, "its pad is driven from the fabric")
        if placed:
            check.take(side + "/iol_to_pad", pin, design.delay((iol, "IOLDO"), (pio, "IOLDO")))
    if "oddr" in wanted:
        placed = need("ODDRX1" in parameters.get("MODE", ""), "ODDRX1F is not in its IOLOGIC")
        placed &= need(pio_parameters.get("DATAMUX_ODDR") == "IOLDO"
                       and connected(design, (iol, "IOLDO"), (pio, "IOLDO")),
                       "its pad is not driven by the ODDRX1F")
        need(design.net(pio, "I") is None, "its pad is driven from the fabric")
        if placed:
            check.take(side + "/iol_to_pad", pin, design.delay((iol, "IOLDO"), (pio, "IOLDO")))
            check.take("sdram/clock_iol_to_pad", pin, design.delay((iol, "IOLDO"), (pio, "IOLDO")))
    if "tsreg" in wanted:
        placed = need(parameters.get("TSREG.OUTREGMODE") == "FF", "output-enable register is not in its IOLOGIC")
        placed &= need(pio_parameters.get("TRIMUX_TSREG") == "IOLTO"
                       and connected(design, (iol, "IOLTO"), (pio, "IOLTO")),
                       "its output enable does not come from the IOLOGIC register")
        need(design.net(pio, "T") is None, "its output enable is driven from the fabric")
        if placed:
            check.take(side + "/tsreg_to_pad", pin, design.delay((iol, "IOLTO"), (pio, "IOLTO")))
    if "ireg" in wanted:
        placed = need(parameters.get("FF.INREGMODE") == "FF" and design.net(iol, "INFF") is not None,
                      "input register is not in its IOLOGIC")
        placed &= need(connected(design, (pio, "O"), (iol, "PADDI")),
                       "its IOLOGIC does not take the pad")
        if placed:
            check.take(side + "/pad_to_iol", pin, design.delay((pio, "O"), (iol, "PADDI")))
    if "decision" in wanted:
        if not need(iol is not None, "no IOLOGIC next to its pad, so it has no DELAYF"):
            return
        steps = int(parameters.get("DELAY.DEL_VALUE", "0") or "0", 2)
        need(steps == budget.USB_DELAY_STEPS and design.net(iol, "INDD") is not None,
             "does not reach the fabric through a DELAYF at %d steps (found %d)" % (budget.USB_DELAY_STEPS, steps))
        if need(connected(design, (pio, "O"), (iol, "PADDI")), "its IOLOGIC does not take the pad"):
            check.take(side + "/pad_to_iol", pin, design.delay((pio, "O"), (iol, "PADDI")))
        check_decision(design, check, pin, iol)
    elif "delay" in wanted and iol is not None:
        steps = int(parameters.get("DELAY.DEL_VALUE", "0") or "0", 2)
        if need(steps == budget.USB_DELAY_STEPS and connected(design, (iol, "INDD"), (iol, "DI")),
                "input register is not behind a DELAYF at %d steps (found %d)" % (budget.USB_DELAY_STEPS, steps)):
            check.take(side + "/delay_to_iol", pin, design.delay((iol, "INDD"), (iol, "DI")))
    elif "ireg" in wanted and iol is not None:
        need(design.net(iol, "DI") is None, "input passes a delay that the budget does not have")


# timing database, loaded once
_database = {}


def database():
    if "cells" not in _database:
        with open(TIMING_DATABASE) as handle:
            _database["cells"] = json.load(handle)
    return _database["cells"]


def lut_delay(port):
    cells = database()
    found = [entry["rising"][2] / 1000.0 for entry in cells["SLOGICB"]
             if entry["type"] == "IOPath" and entry["from_pin"] in (port + "0", port + "1")
             and entry["to_pin"] in ("F0", "F1")]
    return max(found) if found else None


def endpoint_setup_hold(kind, port):
    cells = database()
    if kind == "TRELLIS_FF" and port in FLOP_PINS:
        entries, pin = cells["SLOGICB"], FLOP_PINS[port]
    elif kind in IOLOGIC_TYPES and port == "TXDATA0":
        entries, pin = cells["IOLOGIC:MODE=OREG"], "TXDATA0"
    else:
        return None
    for entry in entries:
        if entry["type"] == "SetupHold" and entry.get("pin") == pin:
            return entry["setup"][2] / 1000.0, entry["hold"][2] / 1000.0
    return None


def follow_decision(start, fanout, kind, outputs):
    """Routed delay from an unregistered input to every register it feeds.

    fanout(cell, port) lists (user, user port, routed delay) of the net on
    that port, kind(cell) gives a cell's type and outputs(cell) the output
    ports it uses. Gives the endpoints as (cell, port, arrival, setup, hold)
    and the reasons why a path could not be followed.
    """
    endpoints = []
    errors = []
    stack = [(start, 0.0, DECISION_DEPTH)]
    while stack:
        (cell, port), arrival, depth = stack.pop()
        loads = fanout(cell, port)
        if not loads:
            errors.append("%s.%s drives nothing" % (cell, port))
        for user, user_port, delay in loads:
            if delay is None:
                errors.append("no routed delay from %s.%s to %s.%s" % (cell, port, user, user_port))
                continue
            user_kind = kind(user)
            if user_kind == "TRELLIS_COMB":
                used = set(outputs(user))
                cell_delay = lut_delay(user_port) if user_port in LUT_PORTS else None
                if depth == 0 or cell_delay is None or used != {"F"}:
                    errors.append("%s.%s is not a LUT input that can be followed (outputs %s, depth left %d)"
                                  % (user, user_port, ", ".join(sorted(used)) or "none", depth))
                    continue
                stack.append(((user, "F"), arrival + delay + cell_delay, depth - 1))
                continue
            timing = endpoint_setup_hold(user_kind, user_port)
            if timing is None:
                errors.append("%s.%s (%s) is no register input that the budget covers" % (user, user_port, user_kind))
                continue
            endpoints.append((user, user_port, arrival + delay, timing[0], timing[1]))
    return endpoints, errors


def decision_figures(endpoints):
    """Worst delay plus setup and least delay less hold over the endpoints."""
    late = max(endpoints, key=lambda item: item[2] + item[3])
    early = min(endpoints, key=lambda item: item[2] - item[4])
    return (late[2] + late[3], late), (early[2] - early[4], early)


# write decision from the TXE# delay through the fabric
def check_decision(design, check, pin, iol):
    def fanout(cell, port):
        net = design.net(cell, port)
        if net is None:
            return []
        return [(user, user_port, design.delay((cell, port), (user, user_port)))
                for user, user_port in design.users.get(net, [])]

    def outputs(cell):
        directions = design.cells[cell].get("port_directions", {})
        return [port for port, bits in design.cells[cell]["connections"].items()
                if directions.get(port) == "output" and any(isinstance(bit, int) for bit in bits)]

    endpoints, errors = follow_decision((iol, "INDD"), fanout, design.type, outputs)
    for error in errors:
        check.fail("%s: write decision %s" % (pin, error))
    output_pio = io_cell(design, DECISION_OUTPUT, 0)
    output_iol = iologic_of(design, output_pio) if output_pio else None
    if output_iol is None or not any(cell == output_iol and port == "TXDATA0" for cell, port, _, _, _ in endpoints):
        check.fail("%s: does not reach the %s output register through the fabric" % (pin, DECISION_OUTPUT))
    if not endpoints:
        return
    (late, late_end), (early, early_end) = decision_figures(endpoints)
    for cell, port, arrival, setup, hold in sorted(endpoints):
        check.say("%s: to %s.%s %.3f ns routed, setup %.3f ns, hold %.3f ns" % (pin, cell, port, arrival, setup, hold))
    check.take("usb/txe_decision", "%s.%s" % late_end[:2], late)
    check.take_least("usb/txe_decision_hold", "%s.%s" % early_end[:2], early)


# general routing between the pad and the fabric
def check_fabric_paths(design, check, pin, pio, iol, wanted):
    pad_output = design.net(pio, "O")
    for user, port in design.users.get(pad_output, []) if pad_output is not None else []:
        kind = design.type(user)
        if (user, port) == (iol, "PADDI"):
            continue
        if "clock" in wanted and kind == "DCCA" and port == "CLKI":
            check.take("usb/pad_to_dcca", pin, design.delay((pio, "O"), (user, port)))
            continue
        check.fail("%s: pad reaches %s.%s through general routing, which no budget figure covers"
                   % (pin, user, port))

    for port in ("I", "T"):
        net = design.net(pio, port)
        if net is None:
            continue
        if port == "T" and "enable" in wanted:
            route, logic, source = enable_path(design, (pio, "T"))
            if source is None:
                check.fail("%s: output enable path from the fabric could not be followed to a register" % pin)
                continue
            check.say("%s: output enable from %s through %d LUT, %.3f ns of general routing"
                      % (pin, source, logic, route if route is not None else -1))
            check.take("usb/enable_route", pin, route)
            check.take("usb/enable_logic", pin, logic)
            continue
        driver = design.drivers.get(net, (None, None))
        check.fail("%s: pad pin %s is driven from %s through general routing, which no budget figure covers"
                   % (pin, port, driver[0]))


# general routing of an output enable back to its register
def enable_path(design, user, depth=4):
    net = design.net(*user)
    driver = design.drivers.get(net)
    if driver is None or depth == 0:
        return None, 0, None
    here = design.delay(driver, user)
    kind = design.type(driver[0])
    if kind == "TRELLIS_FF":
        return here, 0, driver[0]
    if kind != "TRELLIS_COMB":
        return None, 0, None
    worst = (None, 0, None)
    for port in ("A", "B", "C", "D"):
        if design.net(driver[0], port) is None:
            continue
        route, logic, source = enable_path(design, (driver[0], port), depth - 1)
        if source is None or route is None or here is None:
            return None, 0, None
        if worst[0] is None or route > worst[0]:
            worst = (route, logic, source)
    if worst[2] is None:
        return None, 0, None
    return worst[0] + here, worst[1] + 1, worst[2]


# every register of a bus on one DCCA, fed from the expected source
def check_clocks(design, check, clocks):
    for side, nets in sorted(clocks.items()):
        if len(nets) != 1:
            check.fail("%s I/O registers sit on %d clock nets" % (side, len(nets)))
            continue
        net, pins = next(iter(nets.items()))
        dcca = design.drivers.get(net, (None, None))[0]
        if dcca is None or design.type(dcca) != "DCCA":
            check.fail("%s I/O registers are not clocked from a DCCA" % side)
            continue
        source_net = design.net(dcca, "CLKI")
        source = design.drivers.get(source_net, (None, None))
        if side == "sdram":
            if source[0] is None or design.type(source[0]) != "EHXPLLL" or source[1] != "CLKOS":
                check.fail("sdram_clk DCCA is not fed from a PLL CLKOS output")
                continue
            check.take("sdram/pll_to_dcca", dcca, design.delay(source, (dcca, "CLKI")))
        elif side == "usb":
            if source[0] is None or design.cells[source[0]]["attributes"].get("LOC") != budget.USB_CLOCK_BALL:
                check.fail("usb_clk DCCA is not fed from the usb_clock pad at %s" % budget.USB_CLOCK_BALL)
        check.say("%s: %d I/O registers on %s" % (side, len(pins), dcca))


# cell delays of the budgets against the timing database
def check_cell_delays(check, path):
    with open(path) as handle:
        cells = json.load(handle)

    def path_delay(cell, source, sink, corner=2):
        found = [entry["rising"][corner] / 1000.0 for entry in cells[cell]
                 if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink]
        return max(found) if found else None

    def setup_hold(cell, pin):
        for entry in cells[cell]:
            if entry["type"] == "SetupHold" and entry.get("pin") == pin:
                return entry["setup"][2] / 1000.0, entry["hold"][2] / 1000.0
        return None, None

    pio = "PIO:IOTYPE=LVCMOS33"
    lut = max(path_delay("SLOGICB", pin + str(half), "F" + str(half)) for pin in "ABCD" for half in (0, 1))
    flop = max(path_delay("SLOGICB", "CLK", "Q0"), path_delay("SLOGICB", "CLK", "Q1"))
    pairs = [
        ("INPUT_BUFFER", budget.INPUT_BUFFER, path_delay(pio, "PAD", "PADDI")),
        ("INPUT_BUFFER_MIN", budget.INPUT_BUFFER_MIN, path_delay(pio, "PAD", "PADDI", 0)),
        ("OUTPUT_BUFFER", budget.OUTPUT_BUFFER, path_delay(pio, "PADDO", "PAD")),
        ("OUTPUT_BUFFER_MIN", budget.OUTPUT_BUFFER_MIN, path_delay(pio, "PADDO", "PAD", 0)),
        ("OUTPUT_ENABLE", budget.OUTPUT_ENABLE, path_delay(pio, "PADDT", "PAD")),
        ("OREG_CLOCK_TO_OUT", budget.OREG_CLOCK_TO_OUT, path_delay("IOLOGIC:MODE=OREG", "CLK", "IOLDO")),
        ("ODDRX1F_CLOCK_TO_OUT", budget.ODDRX1F_CLOCK_TO_OUT, path_delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")),
        ("IREG_SETUP", budget.IREG_SETUP, setup_hold("IOLOGIC:MODE=IREG", "DI")[0]),
        ("IREG_HOLD", budget.IREG_HOLD, setup_hold("IOLOGIC:MODE=IREG", "DI")[1]),
        ("FLOP_CLOCK_TO_OUT", budget.FLOP_CLOCK_TO_OUT, flop),
        ("LUT_DELAY", budget.LUT_DELAY, lut),
    ]
    for name, used, database in pairs:
        if database is None or abs(used - database) > 0.0005:
            check.fail("cell delay %s is %s ns in the timing database, the budget uses %.3f ns"
                       % (name, database, used))
    check.say("%d cell delays of the budget match the timing database" % len(pairs))


def run_check(design, pins, figures, quiet=False):
    check = Check(quiet)
    clocks = {}
    seen_ports = set()
    for pin, ball in pins:
        port, index = PIN.match(pin).groups()
        index = int(index or 0)
        seen_ports.add(port)
        wanted = expected(port)
        if wanted is None:
            check.fail("%s: no rule for this pin" % pin)
            continue
        pio = io_cell(design, port, index)
        if pio is None:
            check.fail("%s: no I/O cell in the routed design" % pin)
            continue
        location = design.cells[pio]["attributes"].get("LOC")
        if location != ball:
            check.fail("%s: placed at %s, the pin plan has %s" % (pin, location, ball))
        iol = iologic_of(design, pio)
        count = len(check.errors)
        check_registers(design, check, pin, pio, iol, wanted, clocks)
        check_fabric_paths(design, check, pin, pio, iol, wanted)
        if len(check.errors) == count:
            check.say("%-18s %-4s %s" % (pin, ball, ", ".join(sorted(wanted))))
    for port in sorted(design.ports):
        if port.startswith(("sdram_", "usb_")) and port not in seen_ports:
            check.fail("port %s is not in the pin plan" % port)
    check_clocks(design, check, clocks)

    # the SDRAM clock pad, from the PLL output, routing only
    parts = [check.figures.get(key) for key in ("sdram/pll_to_dcca", "sdram/insertion", "sdram/clock_iol_to_pad")]
    if all(parts):
        check.figures["sdram/clock_pad_route"] = (sum(part[0] for part in parts), "sdram_clock")

    compare(check, figures)
    return check


def usb_decision_low():
    zero = budget.usb_paths(budget.ROUTED_FIGURES["usb/pad_to_dcca"], 0.0, budget.USB_DELAY)
    return max(-zero["decision_setup"], 0.0)


def compare(check, figures):
    check.say("%-24s %9s %9s  %-18s %s" % ("figure", "routed", "budget", "worst pin", "result"))
    for key in sorted(figures):
        limit = figures[key]
        if key not in check.figures:
            check.fail("%s: figure not found in the routed design" % key)
            continue
        value, pin = check.figures[key]
        if key in budget.LOWER_BOUNDS:
            worse = value < limit - TOLERANCE
        else:
            worse = value > limit + (TOLERANCE if isinstance(limit, float) else 0)
        check.say("%-24s %9.3f %9.3f  %-18s %s" % (key, value, limit, pin, "WORSE" if worse else "ok")
                  if isinstance(limit, float) else
                  "%-24s %9d %9d  %-18s %s" % (key, value, limit, pin, "WORSE" if worse else "ok"))
        if worse:
            check.fail("%s is %.3f ns at %s, the budget uses %.3f ns" % (key, value, pin, limit))
        if key == "usb/insertion" and value < usb_decision_low():
            check.fail("usb/insertion is %.3f ns, below the %.3f ns at which the write decision meets setup"
                       % (value, usb_decision_low()))


# faults in copies of the design and figures that the check must catch
def plants(design, pins, figures, measured):
    def output_register_moved(target):
        pio = io_cell(target, "sdram_address", 3)
        iol = iologic_of(target, pio)
        fabric = target.net(iol, "TXDATA0")
        target.own(iol)["parameters"].pop("OUTREG.OUTREGMODE", None)
        target.cells[iol]["connections"]["IOLDO"] = []
        target.own(pio)["parameters"]["DATAMUX_OREG"] = "PADDO"
        target.cells[pio]["connections"]["I"] = [fabric]
        target.users[fabric] = target.users.get(fabric, []) + [(pio, "I")]
        return figures, "sdram_address[3]"

    def figure_lowered(target):
        lowered = dict(figures)
        lowered["sdram/pad_to_iol"] = measured.get("sdram/pad_to_iol", (figures["sdram/pad_to_iol"],))[0] - 0.020
        return lowered, "sdram/pad_to_iol"

    def delay_missing(target):
        pio = io_cell(target, "sdram_dq", 7)
        iol = iologic_of(target, pio)
        target.delays.pop((pio, "O", iol, "PADDI"), None)
        return figures, "sdram_dq[7]"

    def register_in_fabric(target):
        pio = io_cell(target, "usb_rxf_n", 0)
        iol = iologic_of(target, pio)
        del target.by_bel[target.cells[iol]["attributes"]["NEXTPNR_BEL"]]
        return figures, "usb_rxf_n"

    def decision_lowered(target):
        lowered = dict(figures)
        lowered["usb/txe_decision"] = measured.get("usb/txe_decision", (figures["usb/txe_decision"],))[0] - 0.020
        return lowered, "usb/txe_decision"

    def decision_delay_missing(target):
        pio = io_cell(target, DECISION_PIN, 0)
        iol = iologic_of(target, pio)
        net = target.net(iol, "INDD")
        for user, port in target.users.get(net, []):
            target.delays.pop((iol, "INDD", user, port), None)
        return figures, DECISION_PIN

    missed = 0
    for name, plant in (("SDRAM output register moved to the fabric", output_register_moved),
                        ("budget figure lowered below the routed one", figure_lowered),
                        ("routed delay missing", delay_missing),
                        ("USB IOLOGIC missing", register_in_fabric),
                        ("write decision figure lowered below the routed one", decision_lowered),
                        ("write decision routed delay missing", decision_delay_missing)):
        target = design.copy()
        try:
            planted_figures, marker = plant(target)
        except (KeyError, TypeError) as error:
            print("budget-routed: planted %s: could not be planted (%s)" % (name, error))
            missed += 1
            continue
        check = run_check(target, pins, planted_figures, quiet=True)
        caught = any(marker in error for error in check.errors)
        print("budget-routed: planted %s: %s" % (name, "caught" if caught else "MISSED"))
        for error in [error for error in check.errors if marker in error][:2] or check.errors[:2]:
            print("budget-routed:   " + error)
        missed += 0 if caught else 1
    return missed


def main():
    parser = argparse.ArgumentParser(description="Tie the SDRAM and USB budgets to the routed design")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--delays", required=True)
    parser.add_argument("--lpf", default="constraints/fetch_engine.lpf")
    parser.add_argument("--plant", action="store_true", help="also check that planted faults are caught")
    parser.add_argument("--summary", help="write the routed figures to this JSON file")
    args = parser.parse_args()

    for path in (args.routed, args.delays, args.lpf):
        if not os.path.isfile(path):
            print("budget-routed: FAIL, no " + path)
            return 1
    print("budget-routed: reading " + args.routed)
    with open(args.routed) as handle:
        routed = json.load(handle)
    with open(args.delays) as handle:
        delays = json.load(handle)
    try:
        design = Design(routed, delays)
    except (KeyError, TypeError) as error:
        print("budget-routed: FAIL, %s or %s is not a routed design and its delays (%s)"
              % (args.routed, args.delays, error))
        return 1
    pins = load_pins(args.lpf)
    if not pins:
        print("budget-routed: FAIL, no SDRAM or USB pins in " + args.lpf)
        return 1
    print("budget-routed: %d SDRAM and USB pins in the pin plan" % len(pins))

    check = run_check(design, pins, budget.routed_limits())
    if not os.path.isfile(TIMING_DATABASE):
        check.fail("no timing database at " + TIMING_DATABASE)
    else:
        check_cell_delays(check, TIMING_DATABASE)
    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump({key: {"value": value, "pin": pin} for key, (value, pin) in check.figures.items()},
                      handle, indent=1, sort_keys=True)

    missed = 0
    if args.plant:
        missed = plants(design, pins, budget.routed_limits(), check.figures)

        # a cell delay of the budget that the database does not give
        saved = budget.OUTPUT_ENABLE
        budget.OUTPUT_ENABLE = saved - 0.100
        planted = Check(quiet=True)
        check_cell_delays(planted, TIMING_DATABASE)
        budget.OUTPUT_ENABLE = saved
        caught = any("OUTPUT_ENABLE" in error for error in planted.errors)
        print("budget-routed: planted cell delay changed: %s" % ("caught" if caught else "MISSED"))
        for error in planted.errors[:1]:
            print("budget-routed:   " + error)
        missed += 0 if caught else 1
    if missed:
        print("budget-routed: %d planted faults missed" % missed)
    status = "FAIL" if check.errors or missed else "PASS"
    print("budget-routed: %s, %d pins, %d errors" % (status, len(pins), len(check.errors)))
    return 1 if status == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
