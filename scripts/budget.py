#!/usr/bin/env python3
# External interface timing budgets
#
# Usage: scripts/budget.py [--check FILE | --write FILE] [--probe DIR]

import argparse
import json
import os
import re
import sys

# Sources, cited in the tables by their key
DATA_SHEET = "DS"
TIMING_MODEL = "TM"
ROUTED = "RT"
PROBE = "PR"
SDRAM_SHEET = "SD"
USB_SHEET = "FT"
ASSUMED = "A"
ESTIMATE = "E"
DESIGN = "D"

# Routed delays of the whole design, worst over every SDRAM and USB pin of
# seeds 1 to 4, checked against a routed run with scripts/budget_routed.py
ROUTED_FIGURES = {
    "sdram/pll_to_dcca": 0.150,
    "sdram/iol_to_pad": 0.100,
    "sdram/tsreg_to_pad": 0.050,
    "sdram/pad_to_iol": 0.050,
    "sdram/clock_pad_route": 0.250,
    "usb/pad_to_dcca": 0.250,
    "usb/iol_to_pad": 0.100,
    "usb/pad_to_iol": 0.050,
    "usb/delay_to_iol": 0.100,
    "usb/enable_logic": 1,
}

# Allowances for the fabric routes of the USB bank. The write decision runs
# from the usb_txe_n DELAYF to every register that it feeds: the worst routed
# delay plus the register's setup time, and the least routed delay less its
# hold time. The data bus enable runs from usb_drive to the output enables of
# the data pads, through general routing that moves with every placement, and
# its two-clock paths keep more than 12 ns of slack at this allowance. The
# routed whole design is checked against them like the figures above.
DECISION_FIGURES = {
    "usb/txe_decision": 3.500,
    "usb/txe_decision_hold": 0.500,
    "usb/enable_route": 4.000,
}

# Figures that a routed design must not go below
LOWER_BOUNDS = ("usb/txe_decision_hold",)

# Figures of the routed probe for placements that the design does not use,
# checked against a fresh probe run with --probe
PROBE_FIGURES = {
    "bank4/usb_pad_to_dcca": 1.998,
    "bank1/usb_pad_to_dcca": 0.250,
    "bank4/usb_pad_to_ireg": 0.050,
    "bank4/usb_oreg_to_pad": 0.100,
    "bank4/sdram_pll_to_clock_pad": 3.305,
    "bank4/sdram_pll_to_dcca": 0.150,
    "bank4/sdram_pad_to_ireg": 0.050,
    "bank4/cell_input_buffer": 0.970,
    "bank4/cell_input_buffer_min": 0.921,
    "bank4/cell_output_buffer": 2.193,
    "bank4/cell_output_buffer_min": 1.819,
    "bank4/cell_oreg_clock_to_out": 1.018,
    "bank4/cell_ireg_setup": 0.317,
    "bank4/cell_ireg_hold": 0.258,
    "decision/usb_txe_decision": 2.349,
    "decision/usb_txe_decision_hold": 0.761,
}

# speed grade 8 timing model, in ns
INPUT_BUFFER = 0.970
INPUT_BUFFER_MIN = 0.921
OUTPUT_BUFFER = 2.193
OUTPUT_BUFFER_MIN = 1.819
OUTPUT_ENABLE = 2.542
OREG_CLOCK_TO_OUT = 1.018
ODDRX1F_CLOCK_TO_OUT = 0.743
IREG_SETUP = 0.317
IREG_HOLD = 0.258
FLOP_CLOCK_TO_OUT = 0.395
LUT_DELAY = 0.180

# I/O cell routing of the whole design
SDRAM_IOL_TO_PAD = ROUTED_FIGURES["sdram/iol_to_pad"]
SDRAM_PAD_TO_IOL = ROUTED_FIGURES["sdram/pad_to_iol"]
SDRAM_PLL_TO_DCCA = ROUTED_FIGURES["sdram/pll_to_dcca"]
USB_IOL_TO_PAD = ROUTED_FIGURES["usb/iol_to_pad"]
USB_PAD_TO_IOL = ROUTED_FIGURES["usb/pad_to_iol"]
USB_DELAY_TO_IOL = ROUTED_FIGURES["usb/delay_to_iol"]


def ps(value):
    return "%d ps" % round(value)


def ns(value):
    return "%.2f ns" % value


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(header[c]).ljust(widths[c]) for c in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(row[c]).ljust(widths[c]) for c in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# eye budget of a trained receive lane
def eye_rows(unit_interval, items):
    margin = unit_interval - sum(value for _, value, _ in items)
    rows = [("Unit interval, 500 Mb/s", ps(unit_interval), "specification")]
    rows += [(name, ps(value), source) for name, value, source in items]
    rows.append(("Eye left at the sampling point", ps(margin), "sum"))
    rows.append(("Margin either side of the trained centre", ps(margin / 2), "sum"))
    return rows, margin


# host link receive, per lane
def host_receive():
    unit_interval = 2000.0
    items = [
        ("Bridge data jitter against its forwarded clock", 150.0, ASSUMED),
        ("Forwarded clock duty-cycle distortion", 100.0, ASSUMED),
        ("Cable and board intersymbol interference and crosstalk", 200.0, ASSUMED),
        ("IDDRX2F sampling window, tSU_GDDRX2 + tHO_GDDRX2 (0.320 + 0.320 ns)", 640.0, DATA_SHEET),
        ("Delay step quantization, one 25 ps tap", 25.0, DESIGN),
        ("Drift of data delay against clock path after training", 100.0, ESTIMATE),
    ]
    rows, margin = eye_rows(unit_interval, items)

    # delay range against the unit interval
    taps = 128
    step = 25.0
    delay_range = (taps - 1) * step
    passing = unit_interval - sum(v for n, v, s in items if s in (ASSUMED, DATA_SHEET))
    needed = unit_interval + passing
    range_rows = [
        ("DELAYF range, 127 steps of 25 ps", ps(delay_range), DESIGN),
        ("Passing window seen by the eye search", ps(passing), "sum"),
        ("Range for a window with a failing tap on both sides", ps(needed), "sum"),
        ("Range margin", ps(delay_range - needed), "sum"),
        ("Worst centre of a window cut by the last tap", ps((delay_range - unit_interval) / 2), "sum"),
        ("Bridge lane-to-lane skew (static, per-lane delay and lane alignment)", "below 2000 ps", ASSUMED),
        ("Skew accepted by nibble and lane alignment", "8000 ps", "specification"),
    ]
    results = {"host_receive_margin_ps": margin, "host_receive_range_margin_ps": delay_range - needed}
    return {"host_receive": table(("Item", "Value", "Source"), rows),
            "host_receive_range": table(("Item", "Value", "Source"), range_rows)}, results


# host link and back-end transmit
def transmit():
    unit_interval = 2000.0
    skew = 160.0
    board = 100.0
    rows = [
        ("Unit interval, 500 Mb/s", ps(unit_interval), "specification"),
        ("Data transition before the forwarded clock edge, tDIB_GDDRX2", ps(skew), DATA_SHEET),
        ("Data transition after the forwarded clock edge, tDIA_GDDRX2", ps(skew), DATA_SHEET),
        ("ODDRX2F edge clock to output, spread over process", "973 to 977 ps", TIMING_MODEL),
        ("Data-valid window at the engine's pins", ps(unit_interval - 2 * skew), "sum"),
        ("Pair-to-pair trace mismatch, engine pin to receiver pin", ps(board), ASSUMED),
        ("Data-valid window at the receiver's pins", ps(unit_interval - 2 * skew - board), "sum"),
    ]
    return {"transmit": table(("Item", "Value", "Source"), rows)}, {
        "transmit_window_ps": unit_interval - 2 * skew - board}


# credit receive
def credit_receive():
    unit_interval = 2000.0
    items = [
        ("Flash-board data jitter against its forwarded clock", 150.0, ASSUMED),
        ("Forwarded clock duty-cycle distortion", 100.0, ASSUMED),
        ("Cable and board intersymbol interference", 200.0, ASSUMED),
        ("PLL_LL output jitter, not common to the data", 200.0, ESTIMATE),
        ("IDDRX2F sampling window, tSU_GDDRX2 + tHO_GDDRX2", 640.0, DATA_SHEET),
        ("Delay step quantization", 25.0, DESIGN),
        ("Drift of PLL phase and data delay after training", 150.0, ESTIMATE),
    ]
    rows, margin = eye_rows(unit_interval, items)
    return {"credit_receive": table(("Item", "Value", "Source"), rows)}, {"credit_margin_ps": margin}


# SDRAM at 100 MHz
SDRAM_PERIOD = 10.0
SDRAM_ACCESS_CL3 = 5.4
SDRAM_ACCESS_CL2 = 6.5
SDRAM_OUTPUT_HOLD = 2.5
SDRAM_SETUP = 1.5
SDRAM_HOLD = 0.8
BOARD_CLOCK = 0.5
BOARD_SIGNAL = 0.5
BOARD_MISMATCH = 0.1


def sdram_paths(phase_ns, insertion, access, forwarded_by_ddr):
    """Slacks of the SDRAM write and read paths, in ns.

    Times are taken from the PLL output edge that launches a command. The
    command leaves through the sdram_clk global net and an output register,
    the SDRAM clock either through the PLL's shifted output and general
    routing, or through an ODDRX1F in its own I/O cell.
    """
    pll_to_dcca = SDRAM_PLL_TO_DCCA
    command_at_pin = pll_to_dcca + insertion + OREG_CLOCK_TO_OUT + SDRAM_IOL_TO_PAD
    if forwarded_by_ddr:
        clock_at_pin = phase_ns + pll_to_dcca + insertion + ODDRX1F_CLOCK_TO_OUT + SDRAM_IOL_TO_PAD
    else:
        clock_at_pin = phase_ns + PROBE_FIGURES["bank4/sdram_pll_to_clock_pad"]

    # both outputs pass through the same kind of output buffer
    lead = clock_at_pin - command_at_pin
    write_setup = lead - BOARD_MISMATCH - SDRAM_SETUP
    write_hold = SDRAM_PERIOD - lead - BOARD_MISMATCH - SDRAM_HOLD

    # read data at the engine's pins, against the best capture edge. Setup
    # takes the slow buffers and hold the fast ones.
    valid_from = clock_at_pin + OUTPUT_BUFFER + BOARD_CLOCK + access + BOARD_SIGNAL
    valid_to = (clock_at_pin + OUTPUT_BUFFER_MIN + BOARD_CLOCK + SDRAM_PERIOD + SDRAM_OUTPUT_HOLD
                + BOARD_SIGNAL - BOARD_MISMATCH)
    best = None
    for edge in range(1, 6):
        capture = edge * SDRAM_PERIOD + pll_to_dcca + insertion - SDRAM_PAD_TO_IOL
        setup = capture - INPUT_BUFFER - IREG_SETUP - valid_from
        hold = valid_to - (capture - INPUT_BUFFER_MIN) - IREG_HOLD
        if best is None or min(setup, hold) > min(best[1], best[2]):
            best = (edge, setup, hold)
    return {"write_setup": write_setup, "write_hold": write_hold, "read_edge": best[0],
            "read_setup": best[1], "read_hold": best[2]}


SDRAM_INSERTIONS = (0.0, 1.0, 2.0, 3.0)


def sdram():
    insertions = SDRAM_INSERTIONS
    rows = []
    for forwarded_by_ddr, label in ((False, "PLL output, 180 degrees"), (True, "ODDRX1F, 180 degrees")):
        for insertion in insertions:
            paths = sdram_paths(5.0, insertion, SDRAM_ACCESS_CL3, forwarded_by_ddr)
            rows.append((label, ns(insertion), ns(paths["write_setup"]), ns(paths["write_hold"]),
                         "%d" % paths["read_edge"], ns(paths["read_setup"]), ns(paths["read_hold"])))
    slack_table = table(("SDRAM clock", "Insertion", "Write setup", "Write hold", "Read edge",
                         "Read setup", "Read hold"), rows)

    # phase sweep of the current structure in eighths of the period
    sweep = []
    worst_180 = None
    for eighth in range(8):
        phase = eighth * SDRAM_PERIOD / 8
        low = sdram_paths(phase, 0.0, SDRAM_ACCESS_CL3, False)
        high = sdram_paths(phase, 2.0, SDRAM_ACCESS_CL3, False)
        worst = min(low["write_setup"], low["write_hold"], high["write_setup"], high["write_hold"],
                    low["read_setup"], low["read_hold"], high["read_setup"], high["read_hold"])
        if eighth == 4:
            worst_180 = worst
        sweep.append(("%d" % (eighth * 45), ns(min(low["write_setup"], high["write_setup"])),
                      ns(min(low["write_hold"], high["write_hold"])),
                      ns(min(low["read_setup"], low["read_hold"], high["read_setup"], high["read_hold"])),
                      ns(worst)))
    sweep_table = table(("Phase (degrees)", "Write setup", "Write hold", "Read, worst", "Worst"), sweep)

    figures = [
        ("Clock period", ns(SDRAM_PERIOD), "specification"),
        ("tAC, access time from clock, CAS latency 3", ns(SDRAM_ACCESS_CL3), SDRAM_SHEET),
        ("tAC, access time from clock, CAS latency 2 at 100 MHz", ns(SDRAM_ACCESS_CL2), SDRAM_SHEET),
        ("tOH, output data hold", ns(SDRAM_OUTPUT_HOLD), ASSUMED),
        ("tIS, address, command and data setup", ns(SDRAM_SETUP), ASSUMED),
        ("tIH, address, command and data hold", ns(SDRAM_HOLD), ASSUMED),
        ("PLL CLKOS to the sdram_clk DCCA", ns(SDRAM_PLL_TO_DCCA), ROUTED),
        ("PLL CLKOS to the sdram_clock pad, routing only",
         ns(ROUTED_FIGURES["sdram/clock_pad_route"]), ROUTED),
        ("PLL CLKOS3 to the sdram_clock pad, general routing, not used",
         ns(PROBE_FIGURES["bank4/sdram_pll_to_clock_pad"]), PROBE),
        ("Global clock insertion, DCCA to I/O register", "0 to 3 ns", ESTIMATE),
        ("Output register, clock to IOLDO", ns(OREG_CLOCK_TO_OUT), TIMING_MODEL),
        ("ODDRX1F, clock to IOLDO", ns(ODDRX1F_CLOCK_TO_OUT), TIMING_MODEL),
        ("Output and output-enable register to pad",
         "%s, %s" % (ns(SDRAM_IOL_TO_PAD), ns(ROUTED_FIGURES["sdram/tsreg_to_pad"])), ROUTED),
        ("Pad to input register", ns(SDRAM_PAD_TO_IOL), ROUTED),
        ("LVCMOS33 output buffer", "%s to %s" % (ns(OUTPUT_BUFFER_MIN), ns(OUTPUT_BUFFER)), TIMING_MODEL),
        ("LVCMOS33 input buffer", "%s to %s" % (ns(INPUT_BUFFER_MIN), ns(INPUT_BUFFER)), TIMING_MODEL),
        ("Input register setup and hold", "%s, %s" % (ns(IREG_SETUP), ns(IREG_HOLD)), TIMING_MODEL),
        ("Board trace, clock and each signal", ns(BOARD_CLOCK), ASSUMED),
        ("Board trace mismatch, clock to any signal", ns(BOARD_MISMATCH), ASSUMED),
    ]
    return {"sdram_figures": table(("Item", "Value", "Source"), figures),
            "sdram_slack": slack_table, "sdram_phase": sweep_table}, {"sdram_worst_180_ns": worst_180}


# USB synchronous FIFO at 60 MHz
USB_PERIOD = 16.67
USB_HIGH_MIN = 7.5
USB_HIGH_MAX = 9.17
USB_OUTPUT_VALID = 9.0
USB_INPUT_SETUP = 7.5
USB_INPUT_HOLD = 0.0
USB_BOARD = 0.25


USB_DELAY_STEPS = 127
USB_DELAY = USB_DELAY_STEPS * 25 / 1000.0
USB_CLOCK_BALL = "D13"


def usb_paths(pad_to_dcca, insertion, input_delay):
    clock_at_register = USB_BOARD + INPUT_BUFFER + pad_to_dcca + insertion
    clock_at_register_min = USB_BOARD + INPUT_BUFFER_MIN + pad_to_dcca + insertion

    # outputs launched on the rising edge, taken by the bridge on the next one
    output_arrival = clock_at_register + OREG_CLOCK_TO_OUT + USB_IOL_TO_PAD + OUTPUT_BUFFER + USB_BOARD
    output_setup = USB_PERIOD - USB_INPUT_SETUP - output_arrival
    output_hold = (clock_at_register_min + OREG_CLOCK_TO_OUT + USB_IOL_TO_PAD + OUTPUT_BUFFER_MIN
                   + USB_BOARD) - USB_INPUT_HOLD

    # inputs taken on the rising edge through an input delay
    data_late = (USB_BOARD + USB_OUTPUT_VALID + USB_BOARD + INPUT_BUFFER + USB_PAD_TO_IOL + input_delay
                 + USB_DELAY_TO_IOL)
    data_early = USB_BOARD + USB_BOARD + INPUT_BUFFER_MIN + USB_PAD_TO_IOL + input_delay + USB_DELAY_TO_IOL
    rise_setup = USB_PERIOD + clock_at_register - IREG_SETUP - data_late
    rise_hold = data_early - clock_at_register - IREG_HOLD

    # inputs taken on the falling edge without delay
    data_late = USB_BOARD + USB_OUTPUT_VALID + USB_BOARD + INPUT_BUFFER + USB_PAD_TO_IOL
    data_early = USB_BOARD + USB_BOARD + INPUT_BUFFER_MIN + USB_PAD_TO_IOL
    fall_setup = USB_HIGH_MIN + clock_at_register - IREG_SETUP - data_late
    fall_hold = USB_PERIOD + data_early - (USB_HIGH_MAX + clock_at_register) - IREG_HOLD

    # Data bus enable from the usb_drive flop through the fabric. The bridge
    # takes the first byte two edges after drive rises, and OE# falls at the
    # chip no earlier than one clock after drive falls.
    enable_logic = ROUTED_FIGURES["usb/enable_logic"] * LUT_DELAY
    enable_arrival = (clock_at_register + FLOP_CLOCK_TO_OUT + enable_logic + DECISION_FIGURES["usb/enable_route"]
                      + OUTPUT_ENABLE + USB_BOARD)
    enable_setup = 2 * USB_PERIOD - USB_INPUT_SETUP - enable_arrival
    output_enable_fall = USB_PERIOD + output_hold + USB_INPUT_HOLD
    release = output_enable_fall - enable_arrival

    # TXE# from its DELAYF through the fabric into the WR# register and the
    # registered copy, taken at the edge that it belongs to. The flag
    # crosses the board once, CLKOUT once.
    flag_late = USB_OUTPUT_VALID + USB_BOARD + INPUT_BUFFER + USB_PAD_TO_IOL + input_delay
    flag_early = USB_BOARD + INPUT_BUFFER_MIN + USB_PAD_TO_IOL + input_delay
    decision_setup = (USB_PERIOD + clock_at_register_min - flag_late
                      - DECISION_FIGURES["usb/txe_decision"])
    decision_hold = flag_early + DECISION_FIGURES["usb/txe_decision_hold"] - clock_at_register
    return {"output_setup": output_setup, "output_hold": output_hold, "rise_setup": rise_setup,
            "rise_hold": rise_hold, "fall_setup": fall_setup, "fall_hold": fall_hold,
            "enable_setup": enable_setup, "release": release, "decision_setup": decision_setup,
            "decision_hold": decision_hold}


def usb_limits():
    """Insertion delay below which every path that the design uses closes."""
    zero = usb_paths(ROUTED_FIGURES["usb/pad_to_dcca"], 0.0, USB_DELAY)
    return min(zero["output_setup"], zero["rise_hold"], zero["enable_setup"], zero["decision_hold"])


def usb_earlier_limit():
    """Insertion delay below which the paths other than the decision close."""
    zero = usb_paths(ROUTED_FIGURES["usb/pad_to_dcca"], 0.0, USB_DELAY)
    return min(zero["output_setup"], zero["rise_hold"], zero["enable_setup"])


def usb():
    figures = [
        ("t1, CLKOUT period", ns(USB_PERIOD), USB_SHEET),
        ("t2, CLKOUT high period", "%s to %s" % (ns(USB_HIGH_MIN), ns(USB_HIGH_MAX)), USB_SHEET),
        ("t4, t5, t11, CLKOUT to RXF#, data and TXE# valid", "0 to 9.00 ns", USB_SHEET),
        ("t7, t9, t12, t14, OE#, RD#, data and WR# setup", ns(USB_INPUT_SETUP), USB_SHEET),
        ("t8, t10, t13, t15, hold of the same", ns(USB_INPUT_HOLD), USB_SHEET),
        ("Board trace, CLKOUT and each signal", ns(USB_BOARD), ASSUMED),
        ("usb_clock pad to DCCA, bank 4 ball AA22, general routing",
         ns(PROBE_FIGURES["bank4/usb_pad_to_dcca"]), PROBE),
        ("usb_clock pad to DCCA, bank 1 ball D13 (PCLKT1_0)", ns(ROUTED_FIGURES["usb/pad_to_dcca"]), ROUTED),
        ("Global clock insertion, DCCA to I/O register", "not modelled", ESTIMATE),
        ("Output register, clock to IOLDO", ns(OREG_CLOCK_TO_OUT), TIMING_MODEL),
        ("Output register to pad", ns(USB_IOL_TO_PAD), ROUTED),
        ("LVCMOS33 output buffer", "%s to %s" % (ns(OUTPUT_BUFFER_MIN), ns(OUTPUT_BUFFER)), TIMING_MODEL),
        ("LVCMOS33 output enable and release", ns(OUTPUT_ENABLE), TIMING_MODEL),
        ("LVCMOS33 input buffer", "%s to %s" % (ns(INPUT_BUFFER_MIN), ns(INPUT_BUFFER)), TIMING_MODEL),
        ("Pad to DELAYF, DELAYF to input register", "%s, %s" % (ns(USB_PAD_TO_IOL), ns(USB_DELAY_TO_IOL)),
         ROUTED),
        ("Input register setup and hold", "%s, %s" % (ns(IREG_SETUP), ns(IREG_HOLD)), TIMING_MODEL),
        ("Input delay, %d DELAYF steps" % USB_DELAY_STEPS, ns(USB_DELAY), DESIGN),
        ("usb_drive flop, clock to output, and one LUT", "%s, %s" % (ns(FLOP_CLOCK_TO_OUT), ns(LUT_DELAY)),
         TIMING_MODEL),
        ("usb_drive to the data pads' output enable, general routing, allowance",
         ns(DECISION_FIGURES["usb/enable_route"]), DESIGN),
        ("TXE# DELAYF to the registers it feeds, worst delay plus setup, allowance",
         ns(DECISION_FIGURES["usb/txe_decision"]), DESIGN),
        ("TXE# DELAYF to the registers it feeds, least delay less hold, allowance",
         ns(DECISION_FIGURES["usb/txe_decision_hold"]), DESIGN),
        ("The same two figures in the routed probe",
         "%s, %s" % (ns(PROBE_FIGURES["decision/usb_txe_decision"]),
                     ns(PROBE_FIGURES["decision/usb_txe_decision_hold"])), PROBE),
    ]
    rows = []
    limits = {}
    for bank, pad in (("4", PROBE_FIGURES["bank4/usb_pad_to_dcca"]), ("1", ROUTED_FIGURES["usb/pad_to_dcca"])):
        zero = usb_paths(pad, 0.0, USB_DELAY)
        # insertion at which each path runs out of slack
        output_limit = zero["output_setup"]
        rise_limit = zero["rise_hold"]
        fall_low = -zero["fall_setup"]
        fall_limit = zero["fall_hold"]
        limits[bank] = output_limit
        rows.append(("bank " + bank, "outputs, rising edge", ns(zero["output_setup"]), ns(zero["output_hold"]),
                     "below %s" % ns(output_limit)))
        rows.append(("bank " + bank, "inputs, rising edge, %.3f ns delay" % USB_DELAY, ns(zero["rise_setup"]),
                     ns(zero["rise_hold"]), "below %s" % ns(rise_limit)))
        rows.append(("bank " + bank, "inputs, falling edge", ns(zero["fall_setup"]), ns(zero["fall_hold"]),
                     "%s to %s" % (ns(max(fall_low, 0.0)), ns(fall_limit))))
    rows.append(("bank 1", "data bus driven, two clocks", ns(zero["enable_setup"]), "-",
                 "below %s" % ns(zero["enable_setup"])))
    rows.append(("bank 1", "data bus released before OE# falls", ns(zero["release"]), "-", "any"))
    decision_low = max(-zero["decision_setup"], 0.0)
    rows.append(("bank 1", "TXE# to the write decision, rising edge", ns(zero["decision_setup"]),
                 ns(zero["decision_hold"]), "%s to %s" % (ns(decision_low), ns(zero["decision_hold"]))))
    slack_table = table(("Placement", "Path", "Setup slack", "Hold slack", "Closes for insertion"), rows)
    return {"usb_figures": table(("Item", "Value", "Source"), figures), "usb_slack": slack_table}, {
        "usb_bank4_insertion_limit_ns": limits["4"], "usb_bank1_insertion_limit_ns": limits["1"],
        "usb_bank1_enable_setup_ns": zero["enable_setup"], "usb_bank1_release_ns": zero["release"],
        "usb_decision_setup_ns": zero["decision_setup"], "usb_decision_hold_ns": zero["decision_hold"]}


def routed_limits():
    """Limits that a routed design is checked against, in ns."""
    limits = dict(ROUTED_FIGURES)
    limits.update(DECISION_FIGURES)
    limits["sdram/insertion"] = max(SDRAM_INSERTIONS)
    limits["usb/insertion"] = usb_limits()
    return limits


def generate():
    blocks = {}
    results = {}
    for build in (host_receive, transmit, credit_receive, sdram, usb):
        built, figures = build()
        blocks.update(built)
        results.update(figures)
    return blocks, results


BEGIN = re.compile(r"^\.\. budget table (\w+)$")


def splice(text, blocks, check):
    """Replace or compare every generated table of the document."""
    lines = text.split("\n")
    output = []
    seen = set()
    errors = []
    index = 0
    while index < len(lines):
        line = lines[index]
        output.append(line)
        match = BEGIN.match(line)
        index += 1
        if not match:
            continue
        name = match.group(1)
        if name not in blocks:
            errors.append("unknown table " + name)
            continue
        seen.add(name)
        end = index
        while end < len(lines) and lines[end] != ".. end budget table":
            end += 1
        if end == len(lines):
            errors.append("table %s has no end marker" % name)
            break
        current = "\n".join(lines[index:end]).strip("\n")
        if check and current != blocks[name]:
            errors.append("table %s differs from the generated one" % name)
        output.extend(["", blocks[name], ""])
        output.append(lines[end])
        index = end + 1
    for name in sorted(set(blocks) - seen):
        errors.append("table %s is missing" % name)
    return "\n".join(output), errors


def check_probe(directory):
    errors = []
    for key, value in sorted(PROBE_FIGURES.items()):
        variant, name = key.split("/")
        path = os.path.join(directory, variant, "summary.json")
        if not os.path.isfile(path):
            errors.append("no probe summary at " + path)
            continue
        with open(path) as handle:
            summary = json.load(handle)
        if name not in summary:
            errors.append("probe summary %s has no %s" % (path, name))
            continue
        measured = summary[name]
        measured = measured["max"] if isinstance(measured, dict) else measured
        status = "ok" if abs(measured - value) <= 0.010 else "DIFFERS"
        print("budget: probe %-32s %.3f ns, budget uses %.3f ns, %s" % (key, measured, value, status))
        if status != "ok":
            errors.append("probe figure %s is %.3f ns, the budget uses %.3f ns" % (key, measured, value))
    return errors


def main():
    parser = argparse.ArgumentParser(description="Compute the external interface timing budgets")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--check", metavar="FILE", help="fail if the document's tables differ")
    mode.add_argument("--write", metavar="FILE", help="rewrite the document's tables")
    parser.add_argument("--probe", metavar="DIR", help="compare the probe figures with a routed run")
    args = parser.parse_args()

    blocks, results = generate()
    for key in sorted(results):
        print("budget: %-32s %.3f" % (key, results[key]))

    errors = []
    if args.probe:
        errors += check_probe(args.probe)
    target = args.check or args.write
    if target:
        try:
            with open(target) as handle:
                text = handle.read()
        except OSError as error:
            print("budget: FAIL, " + str(error))
            return 1
        updated, splice_errors = splice(text, blocks, bool(args.check))
        errors += splice_errors
        if args.write and not splice_errors:
            with open(target, "w") as handle:
                handle.write(updated)
            print("budget: wrote %d tables into %s" % (len(blocks), target))
    elif not args.probe:
        for name in sorted(blocks):
            print("\n.. budget table %s\n\n%s\n" % (name, blocks[name]))

    for error in errors:
        print("budget: " + error)
    print("budget: " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
