#!/usr/bin/env python3
# Routed I/O probe for the timing budgets
#
# Usage: scripts/budget_probe.py [--out build/budget/probe] [--variant bank4|bank1 ...]

import argparse
import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import budget_routed  # noqa: E402

TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# Each variant places the USB bridge on one set of balls. bank1 is the
# fallback of the pin plan: usb_clock on PCLKT1_0 and the spare balls of
# bank 1, with the freed SDRAM clock enable ball for the last output.
USB_BALLS = {
    "bank4": {
        "usb_clock": "AA22",
        "usb_data[0]": "AA23", "usb_data[1]": "AB24", "usb_data[2]": "AA24",
        "usb_data[3]": "AB25", "usb_data[4]": "AA25", "usb_data[5]": "AE25",
        "usb_data[6]": "AD25", "usb_data[7]": "AF25",
        "usb_rxf_n": "AE26", "usb_txe_n": "AD26",
        "usb_rd_n": "AC26", "usb_wr_n": "AB26", "usb_oe_n": "AA26",
    },
    "bank1": {
        "usb_clock": "D13",
        "usb_data[0]": "A14", "usb_data[1]": "A15", "usb_data[2]": "B13",
        "usb_data[3]": "B14", "usb_data[4]": "B16", "usb_data[5]": "C13",
        "usb_data[6]": "C14", "usb_data[7]": "D14",
        "usb_rxf_n": "D16", "usb_txe_n": "E13",
        "usb_rd_n": "E14", "usb_wr_n": "E16", "usb_oe_n": "A13",
    },
}

# The decision variant is bank1 with the write strobe decided from TXE# of
# the current edge, through its input delay and the fabric, as usb_bridge
# does it
USB_BALLS["decision"] = dict(USB_BALLS["bank1"])

# SDRAM pins of the pin plan, a few from each end of banks 0 and 1
SDRAM_BALLS = {
    "osc_left": "A2",
    "sdram_clock": "A12",
    "sdram_cs_n": "C10",
    "sdram_address_0": "C11",
    "sdram_address_12": "C18",
    "sdram_dq_0": "A3",
    "sdram_dq_31": "A25",
}

PROBE_TOP = """\
// Timing budget I/O probe

module budget_probe (
  input  logic       osc_left,
  output logic       sdram_clock,
  output logic       sdram_cs_n,
  output logic       sdram_address_0,
  output logic       sdram_address_12,
  inout  wire        sdram_dq_0,
  inout  wire        sdram_dq_31,
  input  logic       usb_clock,
  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n
);

  logic [3:0] upper_left_clock;
  logic       locked;
  logic       sdram_clk;
  logic       usb_clk;

  // same PLL_UL settings as clock_reset
  pll #(
    .INPUT_DIVIDER       (1),
    .FEEDBACK_DIVIDER    (10),
    .OUTPUT_DIVIDER_0    (2),
    .OUTPUT_DIVIDER_1    (5),
    .OUTPUT_DIVIDER_2    (10),
    .OUTPUT_DIVIDER_3    (5),
    .OUTPUT_PHASE_3      (2),
    .OUTPUT_FINE_PHASE_3 (4)
  ) upper_left (
    .clock_in  (osc_left),
    .reset     (1'b0),
    .clock_out (upper_left_clock),
    .locked    (locked)
  );

  global_buffer sdram_buffer (
    .clock_in  (upper_left_clock[1]),
    .enable    (1'b1),
    .clock_out (sdram_clk)
  );

  global_buffer usb_buffer (
    .clock_in  (usb_clock),
    .enable    (1'b1),
    .clock_out (usb_clk)
  );

  assign sdram_clock = upper_left_clock[3];

  // SDRAM registers, all in the I/O cells
  (* syn_useioff *) logic sdram_cs_q, sdram_address_0_q, sdram_address_12_q;
  (* syn_useioff *) logic dq_0_out, dq_31_out;
  (* syn_useioff *) logic dq_0_in, dq_31_in;
  logic [3:0] sdram_count;

  // nextpnr does not pack an output enable register into the I/O cell, so
  // the enables stay in the fabric. The budgets take their figures from
  // the timing database instead.
  logic       dq_0_release, dq_31_release;

  always_ff @(posedge sdram_clk) begin
    sdram_count        <= sdram_count + 4'd1;
    sdram_cs_q         <= sdram_count[0] ^ dq_0_in;
    sdram_address_0_q  <= sdram_count[1] ^ dq_31_in;
    sdram_address_12_q <= sdram_count[2] & locked;
    dq_0_out           <= sdram_count[3];
    dq_31_out          <= sdram_count[2];
    dq_0_release       <= sdram_count[1];
    dq_31_release      <= sdram_count[0];
    dq_0_in            <= sdram_dq_0;
    dq_31_in           <= sdram_dq_31;
  end

  assign sdram_cs_n       = sdram_cs_q;
  assign sdram_address_0  = sdram_address_0_q;
  assign sdram_address_12 = sdram_address_12_q;
  assign sdram_dq_0       = dq_0_release ? 1'bz : dq_0_out;
  assign sdram_dq_31      = dq_31_release ? 1'bz : dq_31_out;

  // USB registers, all in the I/O cells
  (* syn_useioff *) logic [7:0] data_in, data_out;
  logic [7:0] data_release;
  (* syn_useioff *) logic       rxf_q, txe_q, rd_q, wr_q, oe_q;

  always_ff @(posedge usb_clk) begin
    data_in     <= usb_data;
    rxf_q       <= usb_rxf_n;
    txe_q       <= usb_txe_n;
    data_out    <= data_in + 8'd1;
    data_release <= {8{txe_q}};
    rd_q        <= rxf_q;
    wr_q        <= txe_q | rxf_q;
    oe_q        <= ^data_in;
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : usb_pad
    assign usb_data[bit_index] = data_release[bit_index] ? 1'bz : data_out[bit_index];
  end

  assign usb_rd_n = rd_q;
  assign usb_wr_n = wr_q;
  assign usb_oe_n = oe_q;

endmodule
"""

# Runs inside nextpnr after routing and lists the routed delay of every
# net to every one of its users.
DECISION_EDITS = [
    ("  (* syn_useioff *) logic       rxf_q, txe_q, rd_q, wr_q, oe_q;\n",
     "  (* syn_useioff *) logic       rxf_q, rd_q, wr_q, oe_q;\n"
     "  logic       txe_q;\n"
     "  logic       txe_delayed;\n"
     "  logic       write_candidate;\n\n"
     "  input_delay txe_delay (.pad(usb_txe_n), .delayed(txe_delayed));\n"),
    ("    txe_q       <= usb_txe_n;\n",
     "    txe_q       <= txe_delayed;\n"
     "    write_candidate <= rxf_q ^ data_in[0];\n"),
    ("    wr_q        <= txe_q | rxf_q;\n",
     "    wr_q        <= !(write_candidate && !txe_delayed);\n"),
]


def probe_top(variant):
    text = PROBE_TOP
    if variant == "decision":
        for original, replacement in DECISION_EDITS:
            if text.count(original) != 1:
                raise RuntimeError("decision probe edit not found: " + original.strip())
            text = text.replace(original, replacement)
    return text


POST_ROUTE = """\
import json
records = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    for user in net.users:
        records.append({
            "net": name,
            "driver": driver.cell.name, "driver_type": driver.cell.type, "driver_port": driver.port,
            "user": user.cell.name, "user_type": user.cell.type, "user_port": user.port,
            "user_bel": str(user.cell.bel),
            "delay_ns": ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)),
        })
with open("route_delays.json", "w") as handle:
    json.dump(records, handle, indent=1)
print("budget_probe: wrote %d routed delays" % len(records))
"""


def write_lpf(path, balls):
    lines = ["# Timing budget probe pins"]
    for port, ball in balls.items():
        lines.append('LOCATE COMP "%s" SITE "%s";' % (port, ball))
        if port in ("osc_left", "usb_clock", "usb_rxf_n", "usb_txe_n"):
            lines.append('IOBUF PORT "%s" IO_TYPE=LVCMOS33;' % port)
        else:
            lines.append('IOBUF PORT "%s" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;' % port)
    lines.append('FREQUENCY PORT "osc_left" 25 MHZ;')
    lines.append('FREQUENCY PORT "usb_clock" 60 MHZ;')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, cwd, log_name):
    print("budget_probe: " + " ".join(command[:2]) + " ... (log " + os.path.join(cwd, log_name) + ")")
    with open(os.path.join(cwd, log_name), "w") as log:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"), timeout=1500)
    if result.returncode != 0:
        raise RuntimeError("%s failed with code %d, see %s" % (command[0], result.returncode,
                                                               os.path.join(cwd, log_name)))


# write decision from the usb_txe_n DELAYF through the fabric
def decision(records):
    starts = {r["driver"] for r in records if r["driver_type"] in ("IOLOGIC", "SIOLOGIC")
              and r["driver_port"] == "INDD" and r["driver"].startswith("usb_txe_n")}
    if len(starts) != 1:
        raise RuntimeError("no single usb_txe_n DELAYF that feeds the fabric")
    kinds = {r["user"]: r["user_type"] for r in records}
    kinds.update({r["driver"]: r["driver_type"] for r in records})

    def fanout(cell, port):
        return [(r["user"], r["user_port"], r["delay_ns"]) for r in records
                if r["driver"] == cell and r["driver_port"] == port]

    def outputs(cell):
        return sorted({r["driver_port"] for r in records if r["driver"] == cell})

    endpoints, errors = budget_routed.follow_decision((starts.pop(), "INDD"), fanout, kinds.get, outputs)
    if errors:
        raise RuntimeError("write decision: " + "; ".join(errors))
    if not any(cell.startswith("usb_wr_n") and port == "TXDATA0" for cell, port, _, _, _ in endpoints):
        raise RuntimeError("write decision does not reach the usb_wr_n output register")
    for cell, port, arrival, setup, hold in sorted(endpoints):
        print("  decision to %s.%s: %.3f ns routed, setup %.3f ns, hold %.3f ns" % (cell, port, arrival, setup, hold))
    (late, _), (early, _) = budget_routed.decision_figures(endpoints)
    return {"usb_txe_decision": late, "usb_txe_decision_hold": early}


def summarize(records, cells):
    # pick the paths that the budgets use
    def delays(predicate):
        return sorted(r["delay_ns"] for r in records if predicate(r))

    def one(label, predicate):
        found = delays(predicate)
        if not found:
            raise RuntimeError("no routed path for " + label)
        return {"min": found[0], "max": found[-1], "count": len(found)}

    pio = {entry.get("from_pin", "") + ">" + entry.get("to_pin", ""): entry
           for entry in cells["PIO:IOTYPE=LVCMOS33"] if entry["type"] == "IOPath"}
    ireg = cells["IOLOGIC:MODE=IREG"]
    oreg = cells["IOLOGIC:MODE=OREG"]
    tsreg = cells["IOLOGIC:MODE=TSREG"]

    def setup_hold(entries, pin):
        for entry in entries:
            if entry["type"] == "SetupHold" and entry.get("pin") == pin:
                return entry["setup"][2] / 1000.0, entry["hold"][2] / 1000.0
        raise RuntimeError("no setup figure for " + pin)

    def clock_to_out(entries, pin):
        for entry in entries:
            if entry["type"] == "IOPath" and entry["to_pin"] == pin:
                return entry["rising"][2] / 1000.0
        raise RuntimeError("no clock-to-output figure for " + pin)

    iologic = ("IOLOGIC", "SIOLOGIC")
    is_iologic_clock = lambda r: r["user_type"] in iologic and r["user_port"] == "CLK"
    usb_iologic = lambda r: is_iologic_clock(r) and r["user"].startswith("usb_")
    sdram_iologic = lambda r: is_iologic_clock(r) and r["user"].startswith("sdram_")

    ireg_setup, ireg_hold = setup_hold(ireg, "DI")
    summary = {
        "usb_pad_to_dcca": one("usb_clock pad to DCCA",
                               lambda r: r["driver"].startswith("usb_clock") and r["user_type"] == "DCCA"
                               and r["user_port"] == "CLKI"),
        "usb_dcca_to_io": one("usb_clk to the USB I/O registers",
                              lambda r: r["driver_type"] == "DCCA" and usb_iologic(r)),
        "usb_pad_to_ireg": one("USB input pads to their registers",
                               lambda r: r["user_type"] in iologic and r["user_port"] == "PADDI"
                               and r["user"].startswith("usb_")),
        "usb_oreg_to_pad": one("USB output registers to their pads",
                               lambda r: r["driver_type"] in iologic and r["user_type"] == "TRELLIS_IO"
                               and r["user"].startswith("usb_")),
        "sdram_pll_to_dcca": one("PLL CLKOS to the sdram_clk DCCA",
                                 lambda r: r["driver_type"] == "EHXPLLL" and r["driver_port"] == "CLKOS"
                                 and r["user_type"] == "DCCA" and r["user_port"] == "CLKI"),
        "sdram_dcca_to_io": one("sdram_clk to the SDRAM I/O registers",
                                lambda r: r["driver_type"] == "DCCA" and sdram_iologic(r)),
        "sdram_pll_to_clock_pad": one("PLL CLKOS3 to the sdram_clock pad",
                                      lambda r: r["driver_type"] == "EHXPLLL" and r["driver_port"] == "CLKOS3"),
        "sdram_pad_to_ireg": one("SDRAM input pads to their registers",
                                 lambda r: r["user_type"] in iologic and r["user_port"] == "PADDI"
                                 and r["user"].startswith("sdram_")),
        "cell_input_buffer": pio["PAD>PADDI"]["rising"][2] / 1000.0,
        "cell_output_buffer": pio["PADDO>PAD"]["rising"][2] / 1000.0,
        "cell_output_enable": pio["PADDT>PAD"]["rising"][2] / 1000.0,
        "cell_input_buffer_min": pio["PAD>PADDI"]["rising"][0] / 1000.0,
        "cell_output_buffer_min": pio["PADDO>PAD"]["rising"][0] / 1000.0,
        "cell_ireg_setup": ireg_setup,
        "cell_ireg_hold": ireg_hold,
        "cell_oreg_clock_to_out": clock_to_out(oreg, "IOLDO"),
        "cell_tsreg_clock_to_out": clock_to_out(tsreg, "IOLTO"),
    }
    return summary


def probe(variant, output, rtl_dir):
    work = os.path.join(output, variant)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    # write the probe design and its pins
    with open(os.path.join(work, "budget_probe.sv"), "w") as handle:
        handle.write(probe_top(variant))
    balls = dict(SDRAM_BALLS)
    balls.update(USB_BALLS[variant])
    write_lpf(os.path.join(work, "budget_probe.lpf"), balls)
    with open(os.path.join(work, "post_route.py"), "w") as handle:
        handle.write(POST_ROUTE)

    # synthesize and route on the real device
    sources = [os.path.join(rtl_dir, "ecp5", name) for name in ("pll.sv", "global_buffer.sv", "input_delay.sv")]
    sources.append("budget_probe.sv")
    run(["yosys", "-q", "-p",
         "read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v --empty-blackboxes "
         + " ".join(sources) + " --top budget_probe; "
         "synth_ecp5 -nowidelut -top budget_probe -json budget_probe.json"], work, "yosys.log")
    run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
         "--json", "budget_probe.json", "--lpf", "budget_probe.lpf", "--seed", "1",
         "--post-route", "post_route.py", "--report", "report.json", "-l", "nextpnr.log", "-q"],
        work, "nextpnr.out")

    # check that every register went into an I/O cell
    with open(os.path.join(work, "nextpnr.log")) as handle:
        log_text = handle.read()
    if "Failed to pack" in log_text or "ERROR" in log_text:
        raise RuntimeError("nextpnr reported an error, see " + os.path.join(work, "nextpnr.log"))

    with open(os.path.join(work, "route_delays.json")) as handle:
        records = json.load(handle)
    with open(TIMING_DB) as handle:
        cells = json.load(handle)
    summary = summarize(records, cells)
    if variant == "decision":
        summary.update(decision(records))
    with open(os.path.join(work, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    for key in sorted(summary):
        value = summary[key]
        if isinstance(value, dict):
            print("  %-24s %.3f to %.3f ns over %d paths" % (key, value["min"], value["max"], value["count"]))
        else:
            print("  %-24s %.3f ns" % (key, value))
    return summary


def main():
    parser = argparse.ArgumentParser(description="Route a small I/O probe and list its delays")
    parser.add_argument("--out", default="build/budget/probe")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--variant", action="append", choices=sorted(USB_BALLS))
    args = parser.parse_args()

    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            print("budget_probe: FAIL, %s not found" % tool)
            return 1
    if not os.path.isfile(TIMING_DB):
        print("budget_probe: FAIL, no timing database at " + TIMING_DB)
        return 1

    status = 0
    for variant in args.variant or sorted(USB_BALLS):
        print("budget_probe: variant " + variant)
        try:
            probe(variant, os.path.abspath(args.out), os.path.abspath(args.rtl))
        except (RuntimeError, OSError, KeyError, subprocess.TimeoutExpired) as error:
            print("budget_probe: FAIL, %s: %s" % (variant, error))
            status = 1
    print("budget_probe: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
