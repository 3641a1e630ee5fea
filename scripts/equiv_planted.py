#!/usr/bin/env python3
# Equivalence proofs of planted bugs

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time

import plant
import plant_bugs

CELLS = "/usr/local/share/yosys/ecp5/cells_bb.v"
PROVEN = re.compile(r"Of those cells (\d+) are proven and (\d+) are unproven")


def rtl_sources(root, replaced=None, replacement=None):
    """Give the RTL sources as the flow reads them, package first, with one file replaced."""
    files = ["rtl/pkg/engine_pkg.sv"] + sorted(
        os.path.join(folder, name)
        for folder in (os.path.join("rtl", sub) for sub in sorted(os.listdir(os.path.join(root, "rtl"))))
        if folder != "rtl/pkg" and os.path.isdir(os.path.join(root, folder))
        for name in os.listdir(os.path.join(root, folder)) if name.endswith(".sv"))
    return [replacement if path == replaced else os.path.join(root, path) for path in files]


def module_of(path):
    match = re.search(r"^module\s+(\w+)", open(path).read(), re.MULTILINE)
    if not match:
        raise plant.NotPlanted(f"no module in {path}")
    return match.group(1)


def run(command, log_path, timeout, stop, cwd=None):
    """Run a command with its output in a log, and give its exit code, or None on a time-out or a stop."""
    deadline = time.time() + timeout
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                   env=dict(os.environ, TMPDIR="/tmp"), start_new_session=True)
        while time.time() < deadline and not stop.is_set():
            try:
                return process.wait(timeout=1)
            except subprocess.TimeoutExpired:
                pass
        # Stop the whole group, because sby leaves its solvers running.
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


def elaborate(module, sources, name):
    """Give the Yosys commands that read one version, flatten it and keep it as name."""
    return "\n".join([
        f"read_slang -v {CELLS} --empty-blackboxes {' '.join(sources)} --top {module}",
        f"prep -flatten -top {module}",
        "memory_map",
        "opt -fast",
        "async2sync",
        f"rename {module} {name}",
        f"design -stash {name}",
    ])


def equiv_proof(module, gold, gate, work, timeout, steps, stop):
    """Prove the two versions equivalent with matched registers, by Yosys equiv_induct."""
    script = os.path.join(work, "equiv.ys")
    if os.path.exists(os.path.join(work, "equiv_status.txt")):
        os.remove(os.path.join(work, "equiv_status.txt"))
    with open(script, "w") as handle:
        handle.write("\n".join([
            elaborate(module, gold, "gold"),
            elaborate(module, gate, "gate"),
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "equiv_make gold gate equiv",
            "hierarchy -top equiv",
            "equiv_struct",
            "equiv_simple",
            f"equiv_induct -seq {steps}",
            "tee -o " + os.path.join(work, "equiv_status.txt") + " equiv_status",
            "equiv_status -assert",
        ]) + "\n")
    log = os.path.join(work, "equiv.log")
    started = time.time()
    code = run(["yosys", "-q", "-l", log, script], os.path.join(work, "equiv.out"), timeout, stop)
    seconds = time.time() - started
    status = open(os.path.join(work, "equiv_status.txt")).read() if os.path.exists(
        os.path.join(work, "equiv_status.txt")) else ""
    counts = PROVEN.findall(status)
    if code is None and stop.is_set():
        return "stopped", f"equiv_induct: stopped after {seconds:.0f} s, because the bounded search decided"
    if code is None:
        return "timeout", f"equiv_induct: no result within {timeout} s"
    if not counts:
        return "error", f"equiv_induct: no equiv_status result (exit {code}, log {log})"
    proven, unproven = (int(value) for value in counts[-1])
    line = f"equiv_induct -seq {steps}: {proven} $equiv cells proven, {unproven} unproven ({seconds:.0f} s)"
    if code == 0 and unproven == 0 and "Equivalence successfully proven!" in status:
        return "proved", line
    return "unproven", line


def ports_of(rtlil, module):
    """Give (direction, width, name) of each port of a module in an RTLIL file."""
    ports = []
    inside = False
    for text in open(rtlil):
        words = text.split()
        if words[:2] == ["module", "\\" + module]:
            inside = True
        elif inside and words[:1] == ["end"]:
            break
        elif inside and words[:1] == ["wire"] and ("input" in words or "output" in words):
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            direction = "input" if "input" in words else "output"
            ports.append((direction, width, words[-1].lstrip("\\")))
    return ports


def wrapper(ports):
    """Give a top level that asserts reset in the first clock and keeps the miter's outputs."""
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    clocks = [name for width, name in inputs if re.fullmatch(r"in_(core_)?(clock|clk)", name)]
    resets = [name for width, name in inputs if re.fullmatch(r"in_(core_)?reset", name)]
    if len(clocks) != 1 or len(resets) != 1:
        raise plant.NotPlanted(f"expected one clock and one reset input, found {clocks} and {resets}")
    lines = ["module equiv_top ("]
    lines.append(",\n".join(f"  input [{width - 1}:0] {name}" for width, name in inputs))
    lines.append(");")
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
    lines += [
        "  reg first_clock = 1'b1;",
        f"  always @(posedge {clocks[0]}) first_clock <= 1'b0;",
        f"  always @* if (first_clock) assume ({resets[0]});",
        "  miter dut (",
        ",\n".join(f"    .{name}({name})" for direction, width, name in ports),
        "  );",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def read_vcd(path):
    """Give the top-level signals of a VCD trace as name -> list of values, one per step."""
    codes = {}
    depth = 0
    values = {}
    steps = []
    current = {}
    time_now = None
    for text in open(path):
        words = text.split()
        if not words:
            continue
        if words[0] == "$scope":
            depth += 1
        elif words[0] == "$upscope":
            depth -= 1
        elif words[0] == "$var" and depth == 1:
            codes.setdefault(words[3], []).append(words[4])
        elif words[0].startswith("#"):
            # Keep the values of whole steps, because smtbmc writes a falling clock between them.
            if time_now is not None and time_now % 10 == 0:
                steps.append(dict(current))
            time_now = int(words[0][1:])
        elif words[0][0] in "01xz" and len(words) == 1:
            for name in codes.get(words[0][1:], []):
                current[name] = int(words[0][0]) if words[0][0] in "01" else 0
        elif words[0][0] == "b" and len(words) == 2:
            bits = words[0][1:].replace("x", "0").replace("z", "0")
            for name in codes.get(words[1], []):
                current[name] = int(bits, 2)
    if time_now is not None and time_now % 10 == 0:
        steps.append(dict(current))
    for name in {name for names in codes.values() for name in names}:
        values[name] = [step.get(name, 0) for step in steps]
    return values


def describe_trace(path, widths):
    """Give the lines that show a counterexample: the inputs that move, and the outputs that differ."""
    values = read_vcd(path)
    if 1 not in values.get("trigger", []):
        return [f"trace {path}: no step with the miter's trigger set"]

    # cut the trace after the first difference, because smtbmc leaves the step after it free
    steps = values["trigger"].index(1) + 1
    values = {name: series[:steps] for name, series in values.items()}
    lines = [f"trace {path}, steps 0 to {steps - 1}, reset in step 0"]
    for name in sorted(values):
        # The clock input is left out, because every register steps once a step.
        if (name.startswith("in_") and any(values[name]) and widths.get(name, 0) <= 64
                and not re.search(r"(clock|clk)$", name)):
            shown = " ".join(f"{value:x}" for value in values[name])
            lines.append(f"  input  {name[3:]:<24} {shown}")
    for name in sorted(values):
        if name.startswith("gold_"):
            other = "gate_" + name[5:]
            if values.get(other) != values[name]:
                first = next(step for step, (left, right) in enumerate(zip(values[name], values[other]))
                             if left != right)
                lines.append(f"  output {name[5:]:<24} differs from step {first}: "
                             f"original {values[name][first]:x}, mutant {values[other][first]:x}")
                lines.append(f"    original {' '.join(f'{value:x}' for value in values[name])}")
                lines.append(f"    mutant   {' '.join(f'{value:x}' for value in values[other])}")
    return lines


def bounded_proof(module, gold, gate, work, timeout, depth, stop):
    """Search a miter of the two versions for an output difference within depth clocks of reset."""
    miter = os.path.join(work, "miter.il")
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as handle:
        handle.write("\n".join([
            elaborate(module, gold, "gold"),
            elaborate(module, gate, "gate"),
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "miter -equiv -flatten -make_outputs -make_assert gold gate miter",
            "hierarchy -top miter",
            # Start both copies from one state, because registers without a reset would otherwise
            # take different values in the two and differ before any input moves.
            "setundef -zero -init miter",
            f"write_rtlil {miter}",
        ]) + "\n")
    code = run(["yosys", "-q", "-l", os.path.join(work, "miter.log"), script],
               os.path.join(work, "miter.out"), timeout, stop)
    if code is None and stop.is_set():
        return "stopped", "miter: stopped, because equiv_induct decided"
    if code != 0:
        return "error", f"miter: yosys {'timed out' if code is None else f'exit {code}'}"
    ports = ports_of(miter, "miter")
    with open(os.path.join(work, "equiv_top.v"), "w") as handle:
        handle.write(wrapper(ports))
    with open(os.path.join(work, "bmc.sby"), "w") as handle:
        handle.write("\n".join([
            "[options]", "mode bmc", f"depth {depth}", f"timeout {timeout}", "",
            "[engines]", "smtbmc yices", "",
            "[script]", "read_rtlil miter.il", "read_verilog -formal equiv_top.v", "prep -top equiv_top", "",
            "[files]", miter, os.path.join(work, "equiv_top.v"), "",
        ]))
    started = time.time()
    code = run(["sby", "-f", "bmc.sby"], os.path.join(work, "bmc.out"), timeout + 120, stop, cwd=work)
    seconds = time.time() - started
    output = open(os.path.join(work, "bmc.out")).read()
    status = re.findall(r"DONE \((\w+), rc=\d+\)", output)
    summary = [line.split("summary: ", 1)[1] for line in output.splitlines() if "summary: " in line]
    note = "; ".join(summary[:3]) if summary else (status[-1] if status else "no result")
    if code is None and stop.is_set():
        return "stopped", f"sby bmc depth {depth}: stopped after {seconds:.0f} s, because equiv_induct decided"
    if code is None or "TIMEOUT" in status:
        reached = re.findall(r"Checking assertions in step (\d+)",
                             open(os.path.join(work, "bmc", "engine_0", "logfile.txt")).read()
                             if os.path.exists(os.path.join(work, "bmc", "engine_0", "logfile.txt")) else "")
        passed = f", no difference through step {int(reached[-1]) - 1}" if reached and int(reached[-1]) > 0 else ""
        return "timeout", f"sby bmc depth {depth}: no result within {timeout} s{passed}"
    if status[-1:] == ["PASS"]:
        return "bounded", f"sby bmc depth {depth}: no output difference within {depth} clocks ({seconds:.0f} s)"
    if status[-1:] == ["FAIL"]:
        traces = [os.path.join(root, name) for root, _, names in os.walk(os.path.join(work, "bmc"))
                  for name in names if name == "trace.vcd"]
        if not traces:
            return "error", f"sby bmc depth {depth}: FAIL without a trace"
        widths = {name: width for _, width, name in ports}
        lines = describe_trace(traces[0], widths)
        return "different", f"sby bmc depth {depth}: FAIL, outputs differ ({seconds:.0f} s)\n" + "\n".join(lines)
    return "error", f"sby bmc depth {depth}: {note} (exit {code})"


def prove(row, base, arguments):
    root = plant.ROOT
    work = os.path.join(base, row["id"])
    os.makedirs(work, exist_ok=True)
    plant.copy_tree(os.path.join(work, "mutant"), ["rtl"])
    try:
        print(f"{row['id']}: {plant_bugs.mutate(row)(os.path.join(work, 'mutant'), row['file'])}", flush=True)
        module = module_of(os.path.join(root, row["file"]))
    except plant.NotPlanted as error:
        print(f"{row['id']}: {error}, FAIL", flush=True)
        return "error"
    gold = rtl_sources(root)
    gate = rtl_sources(root, row["file"], os.path.join(work, "mutant", row["file"]))

    # Run the unbounded proof, with the registers of the two matched by name, beside a bounded
    # search from reset, and stop the other when one decides.
    print(f"{row['id']}: {module}, equiv_induct (limit {arguments.equiv_timeout} s) and a miter to depth "
          f"{arguments.depth} from reset (limit {arguments.bmc_timeout} s)", flush=True)
    stop = threading.Event()
    results = {}

    def stage(name, function, *extra):
        try:
            results[name] = function(module, gold, gate, work, *extra, stop)
        except (OSError, ValueError, IndexError, plant.NotPlanted) as error:
            results[name] = ("error", f"{name}: {error}")
        print("\n".join(f"{row['id']}: {text}" if index == 0 else text
                        for index, text in enumerate(results[name][1].split("\n"))), flush=True)
        if results[name][0] in ("proved", "different"):
            stop.set()

    threads = [threading.Thread(target=stage, args=("equiv", equiv_proof, arguments.equiv_timeout, arguments.steps)),
               threading.Thread(target=stage, args=("bmc", bounded_proof, arguments.bmc_timeout, arguments.depth))]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    outcomes = {outcome for outcome, _ in results.values()}
    if "different" in outcomes and "proved" in outcomes:
        verdict, outcome = "proof and trace disagree", "error"
    elif "proved" in outcomes:
        verdict, outcome = "equivalent, proved", "proved"
    elif "different" in outcomes:
        verdict, outcome = "not equivalent", "different"
    elif "error" in outcomes:
        verdict, outcome = "no result", "error"
    else:
        verdict, outcome = "undecided", "undecided"
    print(f"{row['id']}: {verdict}{'' if outcome == 'proved' else ', FAIL'}", flush=True)
    return outcome


def main():
    parser = argparse.ArgumentParser(description="Prove planted bugs equivalent to the original RTL, module alone.")
    parser.add_argument("--work", default="build/planted_equiv")
    parser.add_argument("--only", nargs="*", help="rows to prove, those noted equivalent if not given")
    parser.add_argument("--equiv-timeout", type=int, default=1800, help="seconds allowed for equiv_induct")
    parser.add_argument("--steps", type=int, default=4, help="steps of equiv_induct")
    parser.add_argument("--bmc-timeout", type=int, default=1800, help="seconds allowed for the bounded search")
    parser.add_argument("--depth", type=int, default=24, help="clocks from reset of the bounded search")
    arguments = parser.parse_args()

    os.chdir(plant.ROOT)
    rows = plant_bugs.read_table()
    wanted = arguments.only or sorted(plant_bugs.read_equivalent())
    selected = [row for row in rows if row["id"] in wanted]
    if not selected or len(selected) != len(wanted):
        sys.exit(f"equiv-planted: rows {wanted} not all in {plant_bugs.TABLE}")
    base = os.path.abspath(arguments.work)

    outcomes = {row["id"]: prove(row, base, arguments) for row in selected}
    proved = [name for name, outcome in outcomes.items() if outcome == "proved"]
    failed = [name for name, outcome in outcomes.items() if outcome != "proved"]
    print(f"{len(proved)} passed, {len(failed)} failed" + (f" ({' '.join(failed)})" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
