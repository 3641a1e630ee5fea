#!/usr/bin/env python3
# Interface document check

import argparse
import re
import sys

SPECIFICATION = "doc/specification.rst"
INTERFACE = "doc/interface.rst"
TOP = "rtl/top/fetch_engine_top.sv"
PINOUT = "doc/pinout.rst"

UNDERLINE = re.compile(r"^([=\-~^\"'`#*+.:_])\1{2,}\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")
PORT_TOKEN = re.compile(r"``(\w+)(?:\[(\d+):(\d+)\])?``")
PIN_TOKEN = re.compile(r"``(\w+)(?:\[\d+\])?``")
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}


class CheckError(Exception):
    pass


def headings(text):
    """Return the section titles of an RST text as paths from the top."""
    lines = text.split("\n")
    levels = []
    stack = []
    found = []
    for index in range(1, len(lines)):
        match = UNDERLINE.match(lines[index])
        title = lines[index - 1].strip()
        if not match or not title or UNDERLINE.match(lines[index - 1]):
            continue
        if len(lines[index].rstrip()) < len(title):
            continue
        character = match.group(1)
        if character not in levels:
            levels.append(character)
        level = levels.index(character)
        stack = stack[:level] + [title]
        found.append(tuple(stack))
    return found


def citations(text):
    """Return the italic section names of an RST text, literals left out."""
    text = re.sub(r"``.*?``", lambda match: " " * len(match.group(0)), text, flags=re.S)
    found = []
    for match in re.finditer(r"(?<![*\w])\*(?!\*)([^*]+?)(?<!\s)\*(?![*\w])", text):
        if "\n\n" in match.group(1):
            raise CheckError("unclosed italics near line %d" % (text[:match.start()].count("\n") + 1))
        found.append(" ".join(match.group(1).split()))
    return found


def resolve(name, paths):
    """Return the one section path that an italic name points to."""
    parts = [part.strip() for part in name.split(" / ")]
    matches = [path for path in paths if len(path) >= len(parts) and list(path[-len(parts):]) == parts]
    if not matches:
        raise CheckError("*%s* names no section of the specification" % name)
    if len(matches) > 1:
        raise CheckError("*%s* names %d sections of the specification, give the parent too" % (name, len(matches)))
    return matches[0]


def simple_tables(text):
    """Return every RST simple table as its header cells and rows of cells."""
    lines = text.split("\n")
    tables = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not re.match(r"^=+( +=+)+\s*$", line):
            index += 1
            continue
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", line)]
        borders = [index]
        end = index + 1
        while end < len(lines) and len(borders) < 3:
            if lines[end].rstrip() == line.rstrip():
                borders.append(end)
            elif not lines[end].strip():
                break
            end += 1
        if len(borders) < 3:
            index += 1
            continue

        def cells(text_line):
            result = []
            for number, (start, stop) in enumerate(spans):
                stop = len(text_line) if number == len(spans) - 1 else stop
                result.append(text_line[start:stop].strip())
            return result

        header = cells(lines[borders[0] + 1])
        rows = []
        for text_line in lines[borders[1] + 1:borders[2]]:
            if not text_line.strip():
                continue
            row = cells(text_line)
            if row[0] == "" and rows:
                rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], row)]
            else:
                rows.append(row)
        tables.append((header, rows))
        index = borders[2] + 1
    return tables


def find_table(text, first_columns, where):
    for header, rows in simple_tables(text):
        if header[:len(first_columns)] == first_columns:
            if not rows:
                raise CheckError("%s: the %s table has no rows" % (where, " / ".join(first_columns)))
            return rows
    raise CheckError("%s: no table headed %s" % (where, ", ".join(first_columns)))


def top_ports(text):
    body = text[text.index("module fetch_engine_top"):]
    body = body[body.index(") (") + 3:body.index(");")]
    ports = {}
    for line in body.split("\n"):
        line = line.split("//")[0]
        if not line.strip():
            continue
        match = PORT.match(line)
        if not match:
            raise CheckError("%s: port line not understood: %s" % (TOP, line.strip()))
        direction, msb, lsb, name = match.groups()
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (DIRECTIONS[direction], width)
    if not ports:
        raise CheckError("%s: no ports found" % TOP)
    return ports


def check_citations(specification, interface, errors, notes):
    paths = headings(specification)
    if len(paths) < 10:
        raise CheckError("%s: only %d headings found" % (SPECIFICATION, len(paths)))
    names = citations(interface)
    if not names:
        raise CheckError("%s: no section of the specification is named" % INTERFACE)
    for name in sorted(set(names)):
        try:
            resolve(name, paths)
        except CheckError as error:
            errors.append(str(error))
    notes.append("%d section names, %d distinct, against %d headings" % (len(names), len(set(names)), len(paths)))


def check_registers(specification, interface, errors, notes):
    expected = {}
    for row in find_table(specification, ["Offset", "Name", "Access", "Reset"], SPECIFICATION):
        expected[row[0]] = (row[1], row[2], row[3] or "none")
    found = {}
    for row in find_table(interface, ["Offset", "Name", "Access", "Reset"], INTERFACE):
        if row[0] in found:
            errors.append("register %s listed twice in %s" % (row[0], INTERFACE))
        found[row[0]] = (row[1], row[2], row[3] or "none")
        if not row[4]:
            errors.append("register %s has no description in %s" % (row[0], INTERFACE))
    for offset in sorted(set(expected) | set(found)):
        if offset not in found:
            errors.append("register %s %s is missing from %s" % (offset, expected[offset][0], INTERFACE))
        elif offset not in expected:
            errors.append("register %s %s is not in the specification" % (offset, found[offset][0]))
        elif found[offset] != expected[offset]:
            errors.append("register %s: %s says %s, the specification %s"
                          % (offset, INTERFACE, " ".join(found[offset]), " ".join(expected[offset])))
    notes.append("%d registers in the specification, %d in the interface document" % (len(expected), len(found)))


def pin_standards(pinout):
    """Return the I/O standard of every port of the pin plan, as the interface document writes it."""
    standards = {}
    for columns, extra in ((["Port", "Dir", "P"], -1), (["Port", "Dir", "Ball"], -1)):
        for row in find_table(pinout, columns, PINOUT):
            match = PIN_TOKEN.fullmatch(row[0])
            if not match:
                raise CheckError("%s: pin row not understood: %s" % (PINOUT, " ".join(row)))
            standard, detail = row[-2], row[extra]
            if standard == "LVDS":
                text = "LVDS, 100 ohm on die" if detail == "100 ohm" else "LVDS"
            else:
                text = standard + (", " + detail if detail else "")
            standards.setdefault(match.group(1), set()).add(text)
    return standards


def check_ports(interface, specification, top, pinout, errors, notes):
    ports = top_ports(top)
    standards = pin_standards(pinout)

    # interface port groups
    seen = {}
    groups = []
    for row in find_table(interface, ["Group", "Ports", "Dir"], INTERFACE):
        groups.append(row[0])
        tokens = PORT_TOKEN.findall(row[1])
        if not tokens:
            errors.append("port group %s names no port" % row[0])
        for name, msb, lsb in tokens:
            width = int(msb) - int(lsb) + 1 if msb else 1
            if name in seen:
                errors.append("port %s is listed twice in %s" % (name, INTERFACE))
            seen[name] = (row[2], width)
            if standards.get(name) != {row[3]}:
                errors.append("port %s: %s says %s, the pin plan %s"
                              % (name, INTERFACE, row[3], ", ".join(sorted(standards.get(name, {"nothing"})))))
    for name in sorted(set(ports) | set(seen)):
        if name not in seen:
            errors.append("port %s is missing from %s" % (name, INTERFACE))
        elif name not in ports:
            errors.append("port %s of %s is not a top-level port" % (name, INTERFACE))
        elif seen[name] != ports[name]:
            errors.append("port %s: %s says %s, %d bits, the RTL %s, %d bits"
                          % ((name, INTERFACE) + seen[name] + ports[name]))

    # every group has its reset behaviour and rules
    described = [row[0] for row in find_table(interface, ["Group", "Outputs in reset", "Rules"], INTERFACE)]
    for group in groups:
        if group not in described:
            errors.append("port group %s has no reset behaviour and rules in %s" % (group, INTERFACE))
    for group in described:
        if group not in groups:
            errors.append("reset row %s is no port group of %s" % (group, INTERFACE))

    # the specification's device pins
    listed = {}
    for row in find_table(specification, ["Port", "Bits", "Direction"], SPECIFICATION):
        match = PORT_TOKEN.fullmatch(row[0])
        if not match or not row[1].isdigit():
            errors.append("device pin row not understood: %s" % " ".join(row))
            continue
        listed[match.group(1)] = (row[2], int(row[1]))
    for name in sorted(set(ports) | set(listed)):
        if listed.get(name) != ports.get(name):
            errors.append("device pin %s: the specification says %s, the RTL %s" % (name, listed.get(name), ports.get(name)))
    notes.append("%d top-level ports, %d in the interface document, %d in the specification"
          % (len(ports), len(seen), len(listed)))


def checked(specification, interface, top, pinout, notes=None):
    errors = []
    notes = [] if notes is None else notes
    try:
        check_citations(specification, interface, errors, notes)
        check_registers(specification, interface, errors, notes)
        check_ports(interface, specification, top, pinout, errors, notes)
    except CheckError as error:
        errors.append(str(error))
    return errors


# Planted faults, each a change of one input that the check must reject
def plant(text, old, new, label):
    if old not in text:
        raise CheckError("planted fault %s: %r not found" % (label, old))
    return text.replace(old, new, 1)


def planted_faults(specification, interface, top, pinout):
    return [
        ("title not in the specification", specification, plant(interface, "*Link loss*", "*Link losses*", "title"), top, pinout),
        ("title that two sections share", specification, plant(interface, "*SDRAM / Commands*", "*Commands*", "shared"), top, pinout),
        ("specification section renamed", plant(specification, "Credit message\n~~~~~~~~~~~~~~",
                                                "Credit messages\n~~~~~~~~~~~~~~~", "renamed"), interface, top, pinout),
        ("register reset value", specification, plant(interface, "``0x0000_0C80``", "``0x0000_0C81``", "reset"), top, pinout),
        ("register left out", specification, re.sub(r"\n0x090  ``TRACE_DROPPED``.*", "", interface), top, pinout),
        ("port direction", specification, interface, plant(top, "output logic        usb_oe_n", "input  logic        usb_oe_n", "port"), pinout),
        ("port left out", specification, plant(interface, "``usb_rxf_n``, ``usb_txe_n``", "``usb_rxf_n``".ljust(28), "left"), top, pinout),
        ("standard against the pin plan", specification, interface, top,
         plant(pinout, "``usb_rd_n``          out   E16  1    R0C80B                LVCMOS33 8 mA, fast",
               "``usb_rd_n``          out   E16  1    R0C80B                LVCMOS33 4 mA, fast", "standard")),
        ("group without rules", specification, plant(interface, "Credit lane         none", "Credit receiver     none", "group"), top, pinout),
    ]


def main():
    parser = argparse.ArgumentParser(description="Check the interface document against the specification, the top level and the pin plan")
    parser.add_argument("--specification", default=SPECIFICATION)
    parser.add_argument("--interface", default=INTERFACE)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--pinout", default=PINOUT)
    parser.add_argument("--plant", action="store_true", help="also check that each planted fault is caught")
    arguments = parser.parse_args()

    texts = []
    for path in (arguments.specification, arguments.interface, arguments.top, arguments.pinout):
        try:
            with open(path) as source:
                texts.append(source.read())
        except OSError as error:
            print("doc-check: FAIL, " + str(error))
            return 1

    notes = []
    errors = checked(*texts, notes)
    for note in notes:
        print("doc-check: " + note)
    for error in errors:
        print("doc-check: " + error)
    failed = bool(errors)

    # A fault is caught by any error, so none is judged on documents that
    # already fail.
    if arguments.plant and failed:
        print("doc-check: FAIL, the check fails on the unplanted documents, so no planted fault was judged")
    elif arguments.plant:
        try:
            faults = planted_faults(*texts)
        except CheckError as error:
            print("doc-check: FAIL, " + str(error))
            return 1
        caught = 0
        for label, *inputs in faults:
            found = checked(*inputs)
            if found:
                caught += 1
                print("doc-check: planted %-32s caught: %s" % (label, found[0]))
            else:
                print("doc-check: planted %-32s MISSED" % label)
        print("doc-check: %d of %d planted faults caught" % (caught, len(faults)))
        failed = failed or caught != len(faults)

    print("doc-check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
