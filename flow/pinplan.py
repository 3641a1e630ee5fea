#!/usr/bin/env python3
# Pin plan generator

import argparse
import json
import os
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LPF_PATH = os.path.join(ROOT, "constraints", "fetch_engine.lpf")
DOC_PATH = os.path.join(ROOT, "doc", "pinout.rst")

LVDS_BANKS = {2, 3, 6, 7}
LVCMOS_BANKS = {0, 1, 4}

# Each LVDS entry gives the port, its direction and the site of the pair as
# (bank, row or column, first PIO letter). The true ball is always placed on
# the first PIO of the pair.
PORT_A_SITES = [
    ("port_a_rx_clock", "in", 44, "C"),
    ("port_a_rx_data[0]", "in", 44, "A"),
    ("port_a_rx_data[1]", "in", 41, "C"),
    ("port_a_rx_data[2]", "in", 38, "C"),
    ("port_a_rx_data[3]", "in", 35, "C"),
    ("port_a_rx_data[4]", "in", 20, "C"),
    ("port_a_rx_data[5]", "in", 17, "C"),
    ("port_a_rx_data[6]", "in", 14, "C"),
    ("port_a_rx_data[7]", "in", 11, "C"),
    ("port_a_tx_clock", "out", 38, "A"),
    ("port_a_tx_data[0]", "out", 41, "A"),
    ("port_a_tx_data[1]", "out", 35, "A"),
]

BACKEND_SITES = [
    ("backend_tx_clock", "out", 71, "A"),
    ("backend_tx_data[0]", "out", 47, "A"),
    ("backend_tx_data[1]", "out", 50, "A"),
    ("backend_tx_data[2]", "out", 53, "A"),
    ("backend_tx_data[3]", "out", 56, "A"),
    ("backend_tx_data[4]", "out", 74, "A"),
    ("backend_tx_data[5]", "out", 77, "A"),
    ("backend_tx_data[6]", "out", 80, "A"),
    ("backend_tx_data[7]", "out", 83, "A"),
    ("backend_tx_data[8]", "out", 86, "A"),
    ("backend_tx_data[9]", "out", 89, "A"),
    ("backend_tx_data[10]", "out", 92, "A"),
    ("backend_credit_clock", "in", 92, "C"),
    ("backend_credit_data", "in", 89, "C"),
]

LVDS_PLAN = (
    [(7,) + site for site in PORT_A_SITES]
    + [(6,) + site for site in BACKEND_SITES]
    + [(2, name.replace("port_a", "port_b"), direction, row, letter)
       for name, direction, row, letter in PORT_A_SITES]
)

# Special functions that a port must land on
REQUIRED_FUNCTION = {
    "port_a_rx_clock": "PCLKT7_0",
    "port_b_rx_clock": "PCLKT2_0",
    "backend_credit_clock": "LLC_GPLL0T_IN",
    "osc_left": "ULC_GPLL1T_IN",
    "usb_clock": "PCLKT1_0",
    "osc_right": "URC_GPLL1T_IN",
}

OSCILLATORS = [("osc_left", "A2"), ("osc_right", "A24")]

# The USB bridge takes the 14 bank 1 balls beside PCLKT1_0, because its clock
# needs a clock-capable input (see the timing budgets). Bank 4 has none.
USB_RESERVE_COLUMNS = [69, 71, 74, 76, 78, 80, 83]

SDRAM_BANK0 = (
    [f"sdram_dq[{bit}]" for bit in range(16)]
    + ["sdram_dqm[0]", "sdram_dqm[1]", "sdram_we_n", "sdram_cas_n",
       "sdram_ras_n", "sdram_cs_n", "sdram_ba[0]", "sdram_ba[1]",
       "sdram_address[10]", "sdram_address[0]", "sdram_address[1]",
       "sdram_address[2]", "sdram_address[3]", "sdram_clock", "sdram_address[12]"]
)
SDRAM_BANK1 = (
    [f"sdram_address[{bit}]" for bit in range(4, 10)]
    + ["sdram_address[11]", "sdram_dqm[2]", "sdram_dqm[3]"]
    + [f"sdram_dq[{bit}]" for bit in range(16, 32)]
)

USB_PORTS = (
    ["usb_clock"] + [f"usb_data[{bit}]" for bit in range(8)]
    + ["usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n"]
)

CLOCKS = [
    ("osc_left", "PORT", 25.0),
    ("osc_right", "PORT", 25.0),
    ("port_a_rx_clock", "PORT", 250.0),
    ("port_b_rx_clock", "PORT", 250.0),
    ("backend_credit_clock", "PORT", 250.0),
    ("usb_clock", "PORT", 60.0),
    ("core_clk", "NET", 50.0),
    ("sdram_clk", "NET", 100.0),
    ("tx_left_clk", "NET", 125.0),
    ("tx_right_clk", "NET", 125.0),
    ("credit_rx_clk", "NET", 125.0),
]


# Clocks of domains that have no logic yet. nextpnr ignores a constraint on a
# net that does not exist, and the pack check fails on that, so these are
# written as comments. Every domain has logic now, at least its reset
# synchronizer, which RESET_STATUS reads.
PENDING_CLOCKS = {}


def frequency_line(kind, name, mhz):
    line = f'FREQUENCY {kind} "{name}" {mhz:g} MHZ;'
    if name in PENDING_CLOCKS:
        return f"# {line} not applied: {PENDING_CLOCKS[name]}"
    return line


class PlanError(Exception):
    pass


def load_device():
    with open(DATABASE) as handle:
        database = json.load(handle)
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry
                for entry in database["pio_metadata"]}
    balls = {}
    sites = {}
    for ball, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        entry = metadata.get(key)
        if entry is None:
            raise PlanError(f"ball {ball} has no PIO metadata")
        record = {
            "ball": ball,
            "row": key[0],
            "col": key[1],
            "pio": key[2],
            "bank": entry["bank"],
            "function": entry.get("function", ""),
        }
        balls[ball] = record
        sites[key] = record
    return balls, sites


def edge_position(record):
    return record["row"] if record["bank"] in LVDS_BANKS else record["col"]


def find_pair(sites, bank, position, letter):
    candidates = [record for record in sites.values()
                  if record["bank"] == bank and record["pio"] == letter
                  and edge_position(record) == position]
    if len(candidates) != 1:
        raise PlanError(f"no PIO {letter} at position {position} of bank {bank}")
    true_ball = candidates[0]
    partner = chr(ord(letter) + 1)
    key = (true_ball["row"], true_ball["col"], partner)
    if key not in sites:
        raise PlanError(f"ball {true_ball['ball']} has no {partner} partner")
    return true_ball, sites[key]


def build_plan(balls, sites):
    pins = []

    # place the LVDS pairs
    for bank, port, direction, position, letter in LVDS_PLAN:
        true_ball, complement = find_pair(sites, bank, position, letter)
        pins.append({
            "port": port, "direction": direction, "standard": "LVDS",
            "ball": true_ball, "complement": complement,
            "termination": "100 ohm" if direction == "in" else "none",
        })

    # place the oscillators
    for port, ball in OSCILLATORS:
        pins.append({"port": port, "direction": "in", "standard": "LVCMOS33",
                     "ball": balls[ball], "complement": None, "termination": "none"})

    # fill the top banks with the SDRAM
    taken = {pin["ball"]["ball"] for pin in pins}
    reserved = set()
    for record in balls.values():
        if record["bank"] == 1 and record["col"] in USB_RESERVE_COLUMNS:
            reserved.add(record["ball"])
    for bank, ports in ((0, SDRAM_BANK0), (1, SDRAM_BANK1)):
        free = sorted((record for record in balls.values()
                       if record["bank"] == bank and record["ball"] not in taken
                       and record["ball"] not in reserved),
                      key=lambda record: (record["col"], record["pio"]))
        if len(free) < len(ports):
            raise PlanError(f"bank {bank} has {len(free)} free balls for {len(ports)} SDRAM pins")
        for port, record in zip(ports, free):
            direction = "inout" if port.startswith("sdram_dq[") else "out"
            pins.append({"port": port, "direction": direction, "standard": "LVCMOS33",
                         "ball": record, "complement": None, "termination": "none"})

    # place the USB bridge on the reserved bank 1 balls, its clock on PCLKT1_0
    free = sorted((balls[ball] for ball in reserved),
                  key=lambda record: (record["function"] != REQUIRED_FUNCTION["usb_clock"],
                                      record["col"], record["pio"]))
    if len(free) < len(USB_PORTS):
        raise PlanError(f"bank 1 has {len(free)} reserved balls for {len(USB_PORTS)} USB pins")
    for port, record in zip(USB_PORTS, free):
        if port.startswith("usb_data["):
            direction = "inout"
        elif port in ("usb_clock", "usb_rxf_n", "usb_txe_n"):
            direction = "in"
        else:
            direction = "out"
        pins.append({"port": port, "direction": direction, "standard": "LVCMOS33",
                     "ball": record, "complement": None, "termination": "none"})

    spare = sorted(reserved - {pin["ball"]["ball"] for pin in pins})
    return pins, spare


def check_plan(pins):
    errors = []
    used = {}
    for pin in pins:
        for record in (pin["ball"], pin["complement"]):
            if record is None:
                continue
            if record["ball"] in used:
                errors.append(f"{record['ball']} used by {used[record['ball']]} and {pin['port']}")
            used[record["ball"]] = pin["port"]

    for pin in pins:
        port, ball = pin["port"], pin["ball"]
        bank = ball["bank"]
        if pin["standard"] == "LVDS":
            if bank not in LVDS_BANKS:
                errors.append(f"{port}: LVDS on bank {bank}")
            if pin["direction"] == "out" and ball["pio"] != "A":
                errors.append(f"{port}: LVDS output on PIO {ball['pio']}, needs an A/B pair")
            if ball["pio"] not in ("A", "C"):
                errors.append(f"{port}: true ball on PIO {ball['pio']}")
        elif bank not in LVCMOS_BANKS:
            errors.append(f"{port}: LVCMOS33 on bank {bank}")
        required = REQUIRED_FUNCTION.get(port)
        if required is not None and ball["function"] != required:
            errors.append(f"{port}: on {ball['ball']} ({ball['function'] or 'no function'}), needs {required}")

    expected_banks = {"port_a_": 7, "port_b_": 2, "backend_": 6, "usb_": 1}
    for pin in pins:
        for prefix, bank in expected_banks.items():
            if pin["port"].startswith(prefix) and pin["ball"]["bank"] != bank:
                errors.append(f"{pin['port']}: bank {pin['ball']['bank']}, planned bank {bank}")
        if pin["port"].startswith("sdram_") and pin["ball"]["bank"] not in (0, 1):
            errors.append(f"{pin['port']}: bank {pin['ball']['bank']}, planned top banks")

    expected_ports = (
        ["osc_left", "osc_right", "port_a_rx_clock", "port_a_tx_clock",
         "port_b_rx_clock", "port_b_tx_clock", "backend_tx_clock",
         "backend_credit_clock", "backend_credit_data", "sdram_clock",
         "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
        + [f"{port}_rx_data[{bit}]" for port in ("port_a", "port_b") for bit in range(8)]
        + [f"{port}_tx_data[{bit}]" for port in ("port_a", "port_b") for bit in range(2)]
        + [f"backend_tx_data[{bit}]" for bit in range(11)]
        + [f"sdram_ba[{bit}]" for bit in range(2)]
        + [f"sdram_address[{bit}]" for bit in range(13)]
        + [f"sdram_dq[{bit}]" for bit in range(32)]
        + [f"sdram_dqm[{bit}]" for bit in range(4)]
        + USB_PORTS
    )
    placed = [pin["port"] for pin in pins]
    for port in expected_ports:
        if placed.count(port) != 1:
            errors.append(f"{port}: placed {placed.count(port)} times")
    for port in placed:
        if port not in expected_ports:
            errors.append(f"{port}: not a device pin")

    lvds = [pin for pin in pins if pin["standard"] == "LVDS"]
    outputs = [pin for pin in lvds if pin["direction"] == "out"]
    if len(lvds) != 38 or len(outputs) != 18:
        errors.append(f"{len(lvds)} LVDS pairs with {len(outputs)} outputs, planned 38 with 18")
    return errors


def generator_note():
    return "flow/pinplan.py from the Trellis database for the LFE5U-85F, package " + PACKAGE


def render_lpf(pins):
    lines = [
        "# Fetch engine constraints",
        f"# Generated by {generator_note()}. Edit the script, not this file.",
        "",
    ]

    # clocks
    lines.append("# board clocks")
    for name, kind, mhz in CLOCKS:
        if kind == "PORT" and name.startswith("osc"):
            lines.append(frequency_line("PORT", name, mhz))
    lines += ["", "# forwarded and bridge clocks"]
    for name, kind, mhz in CLOCKS:
        if kind == "PORT" and not name.startswith("osc"):
            lines.append(frequency_line("PORT", name, mhz))
    lines += ["", "# PLL output nets"]
    for name, kind, mhz in CLOCKS:
        if kind == "NET":
            lines.append(frequency_line("NET", name, mhz))

    groups = [
        ("oscillators", ("osc",)),
        ("port A", ("port_a_",)),
        ("back end", ("backend_",)),
        ("port B", ("port_b_",)),
        ("SDRAM", ("sdram_",)),
        ("USB FIFO bridge", ("usb_",)),
    ]
    for title, prefixes in groups:
        selected = [pin for pin in pins if pin["port"].startswith(prefixes)]

        # name the banks from the balls placed, not by hand
        banks = sorted({pin["ball"]["bank"] for pin in selected})
        if title != "oscillators":
            title += ", bank" + ("s " if len(banks) > 1 else " ") + " and ".join(str(bank) for bank in banks)
        lines += ["", f"# {title}"]
        for pin in selected:
            lines.append(f'LOCATE COMP "{pin["port"]}" SITE "{pin["ball"]["ball"]}";')
            settings = f"IO_TYPE={pin['standard']}"
            if pin["standard"] == "LVDS" and pin["direction"] == "in":
                settings += " DIFFRESISTOR=100"
            if pin["standard"] == "LVCMOS33" and pin["direction"] != "in":
                settings += " DRIVE=8 SLEWRATE=FAST"
            lines.append(f'IOBUF PORT "{pin["port"]}" {settings};')
    return "\n".join(lines) + "\n"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def render_doc(pins, spare):
    lines = [
        "Pin and bank plan",
        "=================",
        "",
        f".. Generated by {generator_note()}.",
        "   Edit the script and run it again, not this file.",
        "",
        "The fetch engine uses the LFE5U-85F in the 554-ball package. The two host",
        "ports sit on opposite sides of the device, so each bridge cable lands on one",
        "edge. Port A and the back end share the left side (banks 7 and 6) and port B",
        "has the right side (bank 2). These three banks run at 2.5 V and carry only",
        "LVDS pairs. The SDRAM, the two oscillator copies and the USB FIFO bridge use",
        "the top banks 0 and 1 at 3.3 V. Bank 4 at the bottom is not used.",
        "",
        "The pinout is frozen, and every pin, bank, I/O standard and clock site is",
        "accepted by place and route. It departs from the requirements in one point.",
        "They place the SDRAM and the USB bridge on the top and bottom edges, but the",
        "USB bridge sits on the top edge beside the SDRAM. Bank 4 has no",
        "clock-capable input, and the timing budgets (USB synchronous FIFO) cannot",
        "show that ``usb_clock`` reaches its global buffer through general routing",
        "from bank 4 within the bridge's timing. The bridge therefore uses the 14",
        "balls of bank 1 beside PCLKT1_0, which takes ``usb_clock``.",
        "",
        "The SDRAM clock enable is not a pin, so the board must tie the SDRAM's CKE",
        "high. The controller never uses power-down or self refresh, the only",
        "commands that take CKE low.",
        "",
        "Rules",
        "-----",
        "",
        "True LVDS outputs exist only on the A/B pairs of the left and right banks, so",
        "every output pair is placed on an A/B pair and the inputs fill the C/D pairs.",
        "Port A needs eight input pairs beside its clock pair, one more than the seven",
        "free C/D pairs of bank 7, so its lane 0 takes the A/B pair beside the clock",
        "(PCLKT7_1). Port B mirrors this on bank 2. Bank 6 has exactly 12 A/B pairs,",
        "and they carry the back-end clock and its 11 lanes. Every LVDS input is",
        "terminated on the die with 100 ohm across the pair (``DIFFRESISTOR=100``).",
        "",
        "Each top-level LVDS port is the true ball of its pair. The complement ball is",
        "taken by the I/O cell and must not carry anything else.",
        "",
        "Clock sites",
        "-----------",
        "",
    ]
    lines += table(
        ["Clock", "Source", "Sites", "Drives"],
        [
            ["``port_a_rx_clock``", "N6/N5 (PCLKT7_0)", "ECLKSYNC1_BK7, CLKDIV1 left, bank 7 ECLK1", "``port_a_rx_clk``"],
            ["``osc_left``", "A2 (ULC_GPLL1T_IN)", "EHXPLL_UL", "250, 100 and 50 MHz"],
            ["PLL_UL 250 MHz", "EHXPLL_UL CLKOP", "ECLKSYNC0_BK6, CLKDIV0 left, bank 6 and 7 ECLK0", "``tx_left_clk``"],
            ["``backend_credit_clock``", "W2/W3 (LLC_GPLL0T_IN)", "EHXPLL_LL, ECLKSYNC1_BK6, bank 6 ECLK1", "``credit_rx_clk``"],
            ["``port_b_rx_clock``", "N21/N22 (PCLKT2_0)", "ECLKSYNC1_BK2, CLKDIV1 right, bank 2 ECLK1", "``port_b_rx_clk``"],
            ["``osc_right``", "A24 (URC_GPLL1T_IN)", "EHXPLL_UR, ECLKSYNC0_BK2, CLKDIV0 right, bank 2 ECLK0", "``tx_right_clk``"],
            ["``usb_clock``", "D13 (PCLKT1_0)", "DCCA", "``usb_clk``"],
        ],
    )
    lines += [
        "",
        "These are the sites of the first routed run. nextpnr hands out the two",
        "edge clocks of a bank in the order that it meets them and places every",
        "ECLKSYNCB and CLKDIVF itself, so the transmit clock of the left side took",
        "ECLK0 and the port A receive clock ECLK1. The left transmit ECLKSYNCB sits in",
        "bank 6 and reaches bank 7 through the edge clock path between the two banks,",
        "so no ECLKBRIDGECS is needed. The credit clock has its own ECLKSYNCB in",
        "bank 6. Without it the router took the PLL_LL output through the bank 7 edge",
        "clock path and left the port A receive clock unroutable. All four CLKDIVF are",
        "used. The PLLs are fixed at their corners by ``constraints/clock_sites.py``.",
        "Each port engine is held on its own half of the die and the back end in the",
        "lower left beside bank 6 by ``constraints/port_engine_regions.py``, and the",
        "two flops of the credit lock's synchronizer into the back-end transmit clock",
        "are fixed, in one slice that ``constraints/credit_lock_site.py`` chooses",
        "beside the back-end sequencer (``doc/floorplan.rst``). Boxes that kept each",
        "transmitter beside its pins could not be legalised by either placer once the",
        "transmitter changed, and the transmit clocks met without them",
        "(``runs/25-release``).",
    ]
    lines += [
        "",
        "",
        "LVDS pairs",
        "----------",
        "",
    ]
    rows = []
    for pin in pins:
        if pin["standard"] != "LVDS":
            continue
        ball, complement = pin["ball"], pin["complement"]
        site = f"R{ball['row']}C{ball['col']}"
        rows.append([f"``{pin['port']}``", pin["direction"], ball["ball"], complement["ball"],
                     str(ball["bank"]), f"{ball['pio']}/{complement['pio']}", site,
                     ball["function"] or "", "LVDS", pin["termination"]])
    lines += table(["Port", "Dir", "P", "N", "Bank", "PIO", "Site", "Function",
                    "Standard", "Termination"], rows)
    lines += ["", "Single-ended pins", "-----------------", ""]
    rows = []
    for pin in pins:
        if pin["standard"] == "LVDS":
            continue
        ball = pin["ball"]
        drive = "8 mA, fast" if pin["direction"] != "in" else ""
        rows.append([f"``{pin['port']}``", pin["direction"], ball["ball"], str(ball["bank"]),
                     f"R{ball['row']}C{ball['col']}{ball['pio']}", ball["function"] or "",
                     pin["standard"], drive])
    lines += table(["Port", "Dir", "Ball", "Bank", "PIO", "Function", "Standard", "Drive"], rows)
    if spare:
        lines += ["", "Spare balls", "-----------", "",
                  "These reserved bank 1 balls are unused: " + ", ".join(spare) + ".", ""]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Generate the pin plan")
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    arguments = parser.parse_args()

    print(f"pinplan: reading {DATABASE}")
    try:
        balls, sites = load_device()
        pins, spare = build_plan(balls, sites)
    except (OSError, KeyError, PlanError) as error:
        print(f"pinplan: FAIL {error}")
        return 1
    print(f"pinplan: {len(pins)} ports placed, {len(spare)} spare balls kept")

    errors = check_plan(pins)
    for error in errors:
        print(f"pinplan: rule broken: {error}")
    if errors:
        print(f"pinplan: FAIL {len(errors)} rule(s) broken")
        return 1
    print("pinplan: every rule holds")

    outputs = {LPF_PATH: render_lpf(pins), DOC_PATH: render_doc(pins, spare)}
    status = 0
    for path, text in outputs.items():
        if arguments.check:
            try:
                with open(path) as handle:
                    current = handle.read()
            except OSError:
                current = None
            if current != text:
                print(f"pinplan: FAIL {os.path.relpath(path, ROOT)} differs from the plan")
                status = 1
            else:
                print(f"pinplan: {os.path.relpath(path, ROOT)} matches")
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"pinplan: wrote {os.path.relpath(path, ROOT)}")
    print("pinplan: PASS" if status == 0 else "pinplan: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
