#!/usr/bin/env python3
# Clock-domain crossing check

import argparse
import json
import os
import re
import sys
from collections import defaultdict

# Clock domains of the plan, matched against the net names on the clock
# path, with the specification's frequency in MHz.
DOMAINS = [
    ("core_clk", r"^clocks\.core_clk$", 50.0),
    ("sdram_clk", r"^clocks\.sdram_clk$", 100.0),
    ("usb_clk", r"^clocks\.usb_clk$", 60.0),
    ("port_a_rx_clk", r"^link_a_rx\.link_clock$", 125.0),
    ("port_a_rx_edge", r"^link_a_rx\.edge_clock$", 250.0),
    ("port_b_rx_clk", r"^link_b_rx\.link_clock$", 125.0),
    ("port_b_rx_edge", r"^link_b_rx\.edge_clock$", 250.0),
    ("credit_rx_clk", r"^clocks\.credit_rx_clk$", 125.0),
    ("credit_rx_edge", r"^clocks\.credit_rx_edge$", 250.0),
    ("tx_left_clk", r"^clocks\.tx_left_clk$", 125.0),
    ("tx_left_edge", r"^clocks\.tx_left_edge$", 250.0),
    ("tx_right_clk", r"^clocks\.tx_right_clk$", 125.0),
    ("tx_right_edge", r"^clocks\.tx_right_edge$", 250.0),
]
FREQUENCY = {name: mhz for name, _, mhz in DOMAINS}

# Multi-bit sync_level instances and why their bits may be taken apart.
# Every other multi-bit level crossing fails, because its bits can land in
# different destination clocks.
CODED_LEVELS = {
    ("async_fifo", "read_pointer_sync"): "gray pointer, one bit per read clock",
    ("async_fifo", "write_pointer_sync"): "gray pointer, one bit per write clock",
    ("host_link_rx", "publish_sync"): "gray pointer, published one beat per receive clock",
    ("host_link_rx", "fetch_pointer_sync"): "gray pointer, one bit per core clock",
    ("host_link_rx", "status_sync"): "independent levels, a one-hot loss cause set two receive clocks before "
                                     "link_up falls, and a 4-bit gray overflow count",
    ("host_link_tx", "control_sync"): "two independent levels",
    ("host_link_tx", "state_sync"): "two flags that step in the order 00, 01, 11, 10",
    ("backend_link_tx", "frames_sync"): "gray pointer counting whole frames",
    ("usb_bridge", "reset_status_sync"): "independent reset levels, one per domain",
    ("clock_monitor", "port_a_count_sync"): "gray clock counter, one bit per receive clock",
    ("clock_monitor", "port_b_count_sync"): "gray clock counter, one bit per receive clock",
    ("clock_monitor", "credit_count_sync"): "gray clock counter, one bit per credit clock",
    ("clock_monitor", "lock_sync"): "independent PLL lock levels, one per PLL",
}

# Input pads launched by an external chip on one of the planned clocks. Their
# capture is timed by the interface's timing budget, not by a synchronizer.
SYNCHRONOUS_PADS = {
    "usb_data": "usb_clk",
    "usb_rxf_n": "usb_clk",
    "usb_txe_n": "usb_clk",
    "sdram_dq": "sdram_clk",
}

# I/O cell registers: clock, data and enable inputs, and the asynchronous
# set or clear
IO_REGISTERS = {
    "OFS1P3BX": ("SCLK", "D", "SP", "PD"),
    "OFS1P3DX": ("SCLK", "D", "SP", "CD"),
    "IFS1P3DX": ("SCLK", "D", "SP", "CD"),
}

# Clock cells: what passes a clock through and what starts a new one
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO")}
CLOCK_ROOTS = {"EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"), "CLKDIVF": ("CDIVX",)}

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe"}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}
COMMUTATIVE = {"$and", "$or", "$xor", "$xnor", "$logic_and", "$logic_or"}
SINGLE_BIT = {"$and": "$and", "$logic_and": "$and", "$or": "$or", "$logic_or": "$or", "$not": "$not",
              "$logic_not": "$not", "$xor": "$xor", "$xnor": "$xnor"}


class CheckError(Exception):
    pass


def module_of(cell):
    source = cell.get("attributes", {}).get("src", "")
    match = re.match(r"^(?:.*/)?(\w+)\.sv:", source)
    return match.group(1) if match else ""


def parameter_int(cell, name, default=0):
    value = cell.get("parameters", {}).get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    return int(value, 2) if set(value) <= {"0", "1"} else default


def parameter_bit(cell, name, index):
    value = cell.get("parameters", {}).get(name, "0")
    if isinstance(value, int):
        return (value >> index) & 1
    return int(value[-1 - index]) if index < len(value) else 0


# Give a cell of a module that Yosys flattened (one with an inout port,
# which read_slang keeps as a module) the name that read_slang gives it.
def flat_name(name):
    if name.startswith("$flatten\\"):
        name = name[len("$flatten\\"):]
        if "$driver$" in name:
            prefix, register = name.split("$driver$", 1)
            name = f"$driver${prefix}{register}"
    return name


class Design:
    def __init__(self, path):
        with open(path) as handle:
            netlist = json.load(handle)
        tops = [name for name, module in netlist["modules"].items()
                if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
        if len(tops) != 1:
            raise CheckError(f"expected one top module in {path}, found {tops}")
        self.top = netlist["modules"][tops[0]]
        self.cells = {flat_name(name): cell for name, cell in self.top["cells"].items()}
        self.names = defaultdict(list)
        for name, net in self.top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append(name)
        self.ports = {}
        for name, port in self.top["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and port["direction"] in ("input", "inout"):
                    self.ports[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name

        # modules of the instances, from the registers that keep their names
        votes = defaultdict(lambda: defaultdict(int))
        for cell_name, cell in self.cells.items():
            module = module_of(cell)
            if cell_name.startswith("$driver$") and module:
                register = cell_name[len("$driver$"):]
                votes[register.rsplit(".", 1)[0] if "." in register else ""][module] += 1
        self.instance_module = {instance: max(counts, key=counts.get) for instance, counts in votes.items()}

        self.driver = {}
        self.readers = defaultdict(list)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {cell_name} of type {cell['type']} has no port directions")
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        if bit in self.driver:
                            raise CheckError(f"net bit {self.net_name(bit)} has two drivers")
                        self.driver[bit] = (cell_name, port, index)
                    else:
                        self.readers[bit].append((cell_name, port, index))

    def aliases(self, bit):
        # every name of a net bit, as nextpnr spells a bit of a bus
        if not isinstance(bit, int):
            return []
        names = []
        for name in sorted(self.names.get(bit, [])):
            bits = self.top["netnames"][name]["bits"]
            names.append(f"{name}[{bits.index(bit)}]" if len(bits) > 1 else name)
        return names

    def net_name(self, bit, source=None):
        if not isinstance(bit, int):
            return f"constant {bit}"
        public = sorted(name for name in self.names.get(bit, []) if not name.startswith("$"))
        candidates = public or sorted(self.names.get(bit, [])) or [f"net {bit}"]
        if source:
            # prefer the name in an instance of the register's own module
            module = re.sub(r"^(?:.*/)?(\w+)\.sv:.*$", r"\1", source)
            local = [name for name in candidates
                     if self.instance_module.get(name.rsplit(".", 1)[0] if "." in name else "") == module]
            candidates = local or candidates
        name = min(candidates, key=lambda text: (text.count("."), len(text), text))
        net = self.top["netnames"].get(name)
        if net and len(net["bits"]) > 1:
            return f"{name}[{net['bits'].index(bit)}]"
        return name


class Analysis:
    def __init__(self, design):
        self.design = design
        self.domains = {}
        self.domain_names = []
        self.domain_root = []
        self.domain_aliases = {}
        self.nodes = []
        self.sinks = []
        self.state_driver = {}
        self.async_read = {}
        self.controls = []
        self.problems = []
        self.flop_count = defaultdict(int)
        self.find_state()

    # clock domains
    def domain_of(self, bit, owner):
        design = self.design
        chain = []
        while True:
            if not isinstance(bit, int):
                raise CheckError(f"{owner}: clock is the constant {bit}")
            chain.append(bit)
            if bit in design.ports:
                root = ("pad", design.ports[bit])
                break
            if bit not in design.driver:
                raise CheckError(f"{owner}: clock net {design.net_name(bit)} has no driver")
            cell_name, port, _ = design.driver[bit]
            cell = design.cells[cell_name]
            kind = cell["type"]
            if kind in CLOCK_BUFFERS and port == CLOCK_BUFFERS[kind][1]:
                bit = cell["connections"][CLOCK_BUFFERS[kind][0]][0]
                continue
            if kind in CLOCK_ROOTS and port in CLOCK_ROOTS[kind]:
                root = (cell_name, port)
                break
            raise CheckError(f"{owner}: clock net {design.net_name(bit)} is driven by {kind} {cell_name}.{port}, "
                             "which is not a clock cell")
        if root not in self.domains:
            names = set()
            for step in chain:
                names.update(design.names.get(step, []))
            if root[0] != "pad":
                for index in range(len(design.cells[root[0]]["connections"][root[1]])):
                    names.update(design.names.get(design.cells[root[0]]["connections"][root[1]][index], []))
            matches = [domain for domain, pattern, _ in DOMAINS if any(re.match(pattern, name) for name in names)]
            if len(matches) != 1:
                raise CheckError(f"clock from {root[0]}.{root[1]} matches planned domains {matches}; "
                                 "every clock must be exactly one domain of the plan")
            if matches[0] in self.domain_names:
                raise CheckError(f"domain {matches[0]} has two roots")
            self.domains[root] = len(self.domain_names)
            self.domain_names.append(matches[0])
            self.domain_root.append(root)
            self.domain_aliases[self.domains[root]] = set()
        names = self.domain_aliases[self.domains[root]]
        for step in chain:
            names.update(design.names.get(step, []))
        return self.domains[root]

    def pseudo_domain(self, name):
        key = ("async", name)
        if key not in self.domains:
            self.domains[key] = len(self.domain_names)
            self.domain_names.append(name)
            self.domain_root.append(key)
        return self.domains[key]

    def add_node(self, name, kind, domain, cell_name, module):
        self.nodes.append({"name": name, "kind": kind, "domain": domain, "cell": cell_name, "module": module})
        return len(self.nodes) - 1

    def add_sink(self, node, domain, role, bits, cell_name, module, name):
        self.sinks.append({"node": node, "domain": domain, "role": role, "bits": bits,
                           "cell": cell_name, "module": module, "name": name})

    def find_state(self):
        design = self.design
        for cell_name, cell in design.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            module = module_of(cell)
            if kind in FLOP_TYPES:
                if parameter_int(cell, "CLK_POLARITY", 1) != 1:
                    self.problems.append(f"negative-edge flop {cell_name}")
                domain = self.domain_of(connections["CLK"][0], cell_name)
                register = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else None
                width = len(connections["Q"])
                for index, bit in enumerate(connections["Q"]):
                    if register:
                        label = f"{register}[{index}]" if width > 1 else register
                    else:
                        label = design.net_name(bit, cell.get("attributes", {}).get("src"))
                    node = self.add_node(label, "flop", domain, cell_name, module)
                    self.nodes[node]["bit"] = bit
                    self.flop_count[domain] += 1
                    self.state_driver[bit] = node
                    self.add_sink(node, domain, "D", [connections["D"][index]], cell_name, module, label)
                    for port in ("EN", "SRST", "ALOAD"):
                        if port in connections:
                            self.add_sink(node, domain, port, list(connections[port]), cell_name, module, label)
                    for port in ("ARST",):
                        if port in connections:
                            self.add_sink(node, domain, port, list(connections[port]), cell_name, module, label)
                    for port in ("SET", "CLR", "AD"):
                        if port in connections:
                            self.add_sink(node, domain, port, [connections[port][index]], cell_name, module, label)
            elif kind == "$mem_v2":
                self.add_memory(cell_name, cell, module)
            elif kind in ("IDDRX2F",):
                domain = self.domain_of(connections["SCLK"][0], cell_name)
                self.domain_of(connections["ECLK"][0], cell_name)
                for port in ("Q0", "Q1", "Q2", "Q3"):
                    for bit in connections.get(port, []):
                        if isinstance(bit, int):
                            node = self.add_node(f"{cell_name}.{port}", "gearbox", domain, cell_name, module)
                            self.state_driver[bit] = node
                for port in ("RST", "ALIGNWD"):
                    node = self.add_node(f"{cell_name}.{port}", "gearbox", domain, cell_name, module)
                    self.add_sink(node, domain, port, list(connections[port]), cell_name, module, f"{cell_name}.{port}")
            elif kind == "ODDRX2F":
                domain = self.domain_of(connections["SCLK"][0], cell_name)
                self.domain_of(connections["ECLK"][0], cell_name)
                node = self.add_node(f"{cell_name}", "gearbox", domain, cell_name, module)
                for port in ("D0", "D1", "D2", "D3", "RST"):
                    self.add_sink(node, domain, port, list(connections[port]), cell_name, module, f"{cell_name}.{port}")
            elif kind in IO_REGISTERS:
                clock, data, enable, clear = IO_REGISTERS[kind]
                domain = self.domain_of(connections[clock][0], cell_name)
                for bit in connections["Q"]:
                    label = design.net_name(bit, cell.get("attributes", {}).get("src"))
                    node = self.add_node(label, "flop", domain, cell_name, module)
                    self.nodes[node]["bit"] = bit
                    self.flop_count[domain] += 1
                    self.state_driver[bit] = node
                    self.add_sink(node, domain, "D", list(connections[data]), cell_name, module, label)
                    self.add_sink(node, domain, "EN", list(connections[enable]), cell_name, module, label)
                    self.add_sink(node, domain, "ARST", list(connections[clear]), cell_name, module, label)
            elif kind == "ODDRX1F":
                domain = self.domain_of(connections["SCLK"][0], cell_name)
                node = self.add_node(f"{cell_name}", "gearbox", domain, cell_name, module)
                for port in ("D0", "D1", "RST"):
                    self.add_sink(node, domain, port, list(connections[port]), cell_name, module, f"{cell_name}.{port}")
            elif kind == "BB":
                # The pad's input side is launched by the chip on the bus,
                # like an input port.
                pad = [bit for bit in connections["B"] if isinstance(bit, int)]
                name = design.ports.get(pad[0]) if pad else None
                if name is None:
                    raise CheckError(f"{cell_name}: BB pad is not a device port")
                clock = SYNCHRONOUS_PADS.get(name.split("[")[0])
                if clock is not None and clock in self.domain_names:
                    domain = self.domain_names.index(clock)
                else:
                    domain = self.pseudo_domain(f"pad {name}")
                for bit in connections["O"]:
                    if isinstance(bit, int):
                        self.state_driver[bit] = self.add_node(f"pad {name}", "pad", domain, cell_name, module)
            elif kind == "EHXPLLL":
                lock = self.pseudo_domain("PLL lock")
                for bit in connections.get("LOCK", []):
                    if isinstance(bit, int):
                        self.state_driver[bit] = self.add_node(f"{cell_name}.LOCK", "lock", lock, cell_name, module)
                for port in ("RST", "STDBY", "PHASESTEP", "PHASELOADREG", "PLLWAKESYNC", "ENCLKOP", "ENCLKOS",
                             "ENCLKOS2", "ENCLKOS3"):
                    self.controls.append((cell_name, kind, port, connections.get(port, [])))
            elif kind == "CLKDIVF":
                self.controls.append((cell_name, kind, "RST", connections["RST"]))
                self.controls.append((cell_name, kind, "ALIGNWD", connections["ALIGNWD"]))
            elif kind == "ECLKSYNCB":
                self.controls.append((cell_name, kind, "STOP", connections["STOP"]))
            elif kind == "DCCA":
                self.controls.append((cell_name, kind, "CE", connections["CE"]))
            elif kind == "DELAYF":
                for port in ("LOADN", "MOVE", "DIRECTION"):
                    self.controls.append((cell_name, kind, port, connections[port]))
                for bit in connections.get("CFLAG", []):
                    if isinstance(bit, int) and design.readers.get(bit):
                        self.state_driver[bit] = self.add_node(f"{cell_name}.CFLAG", "flag",
                                                               self.pseudo_domain("DELAYF flag"), cell_name, module)
            elif kind.startswith("$"):
                if kind in ("$dlatch", "$adlatch", "$dlatchsr", "$sr", "$fsm", "$mem", "$memrd", "$memwr",
                            "$memrd_v2", "$memwr_v2", "$meminit", "$meminit_v2", "$ff", "$anyseq", "$anyconst",
                            "$print", "$check", "$assert", "$assume") or kind.startswith("$_"):
                    raise CheckError(f"cell {cell_name} of type {kind} is not handled by this check")
            else:
                raise CheckError(f"cell {cell_name} of type {kind} is not handled by this check")

        for bit, name in self.design.ports.items():
            if bit not in self.state_driver and self.design.readers.get(bit):
                clock = SYNCHRONOUS_PADS.get(name.split("[")[0])
                if clock is not None and clock in self.domain_names:
                    domain = self.domain_names.index(clock)
                else:
                    domain = self.pseudo_domain(f"pad {name}")
                self.state_driver[bit] = self.add_node(f"pad {name}", "pad", domain, "", "")

    def add_memory(self, cell_name, cell, module):
        connections = cell["connections"]
        width = parameter_int(cell, "WIDTH")
        write_ports = parameter_int(cell, "WR_PORTS")
        read_ports = parameter_int(cell, "RD_PORTS")
        abits = parameter_int(cell, "ABITS")
        name = cell.get("attributes", {}).get("hdlname", cell_name).replace(" ", ".")
        write_domains = set()
        for port in range(write_ports):
            if not parameter_bit(cell, "WR_CLK_ENABLE", port) or not parameter_bit(cell, "WR_CLK_POLARITY", port):
                raise CheckError(f"memory {name} has a write port without a rising clock")
            write_domains.add(self.domain_of(connections["WR_CLK"][port], name))
        if len(write_domains) != 1:
            raise CheckError(f"memory {name} is written from {len(write_domains)} clock domains")
        domain = write_domains.pop()
        node = self.add_node(name, "memory", domain, cell_name, module)
        for port in range(write_ports):
            for signal in ("WR_EN", "WR_ADDR", "WR_DATA"):
                bits = connections[signal]
                size = len(bits) // write_ports
                self.add_sink(node, domain, signal, bits[port * size:(port + 1) * size], cell_name, module, name)
        for port in range(read_ports):
            data = connections["RD_DATA"][port * width:(port + 1) * width]
            address = connections["RD_ADDR"][port * abits:(port + 1) * abits]
            if parameter_bit(cell, "RD_CLK_ENABLE", port):
                read_domain = self.domain_of(connections["RD_CLK"][port], name)
                for index, bit in enumerate(data):
                    read_node = self.add_node(f"{name}.read{port}[{index}]", "flop", read_domain, cell_name, module)
                    self.state_driver[bit] = read_node
                    self.add_sink(read_node, read_domain, "RD_ADDR", list(address), cell_name, module, name)
                    self.add_sink(read_node, read_domain, "RD_DATA", [], cell_name, module, name)
                    self.async_read[("storage", read_node)] = node
                    self.add_sink(read_node, read_domain, "RD_EN", [connections["RD_EN"][port]], cell_name, module,
                                  name)
            else:
                for bit in data:
                    if isinstance(bit, int):
                        self.async_read[bit] = (node, address)

    # combinational fan-in of one net bit, as (input bits, cell, port kind)
    def fanin(self, bit):
        design = self.design
        if bit in self.async_read:
            node, address = self.async_read[bit]
            return address, "memory read", node
        cell_name, port, index = design.driver[bit]
        cell = design.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind == "DELAYF" and port == "Z":
            return connections["A"], cell_name, None
        if not kind.startswith("$"):
            raise CheckError(f"net {design.net_name(bit)} is driven by {kind} {cell_name}.{port}, "
                             "which is neither a flop nor logic")
        if kind in BITWISE:
            inputs = []
            for signal in ("A", "B"):
                if signal in connections:
                    bits = connections[signal]
                    signed = parameter_int(cell, f"{signal}_SIGNED")
                    if index < len(bits):
                        inputs.append(bits[index])
                    elif signed and bits:
                        inputs.append(bits[-1])
            return inputs, cell_name, None
        if kind == "$mux":
            return [connections["A"][index], connections["B"][index]] + connections["S"], cell_name, "select"
        if kind == "$bwmux":
            return [connections["A"][index], connections["B"][index], connections["S"][index]], cell_name, "select"
        if kind == "$pmux":
            width = len(connections["A"])
            choices = [connections["B"][offset + index] for offset in range(0, len(connections["B"]), width)]
            return [connections["A"][index]] + choices + connections["S"], cell_name, "select"
        inputs = []
        for signal, bits in connections.items():
            if cell["port_directions"][signal] == "input":
                inputs.extend(bits)
        return inputs, cell_name, None

    def select_bits(self, cell_name):
        cell = self.design.cells.get(cell_name)
        if cell is None or cell["type"] not in ("$mux", "$bwmux", "$pmux"):
            return []
        return list(cell["connections"]["S"])

    # Structural signature of a net bit down to flops, ports and constants.
    # Two bits with one signature are the same function of the same state,
    # which is what synthesis needs to merge the flops that they reset.
    def signature(self, bit, memo, depth=0):
        if not isinstance(bit, int):
            return ("constant", str(bit))
        if bit in memo:
            return memo[bit]
        if bit in self.state_driver:
            # A reset_sync stage is named by what it computes, so that merged
            # synchronizers also merge the ones that they reset.
            node = self.nodes[self.state_driver[bit]]
            cell = self.design.cells.get(node["cell"], {})
            if node["module"] == "reset_sync" and node["kind"] == "flop" and "ARST" in cell.get("connections", {}):
                connections = cell["connections"]
                result = ("reset_sync", connections["Q"].index(bit), connections["CLK"][0],
                          self.signature(connections["ARST"][0], memo, depth + 1))
            else:
                result = ("state", node["name"], node["cell"])
        elif bit not in self.design.driver or depth > 32:
            result = ("net", bit)
        else:
            cell_name, port, index = self.design.driver[bit]
            cell = self.design.cells[cell_name]
            kind = cell["type"]
            parameters = tuple(sorted((key, str(value)) for key, value in cell.get("parameters", {}).items()))
            if kind in SINGLE_BIT and all(len(bits) == 1 for bits in cell["connections"].values()):
                kind, parameters = SINGLE_BIT[kind], ()
            inputs = []
            for signal, bits in sorted(cell["connections"].items()):
                if cell["port_directions"][signal] == "input":
                    inputs.append((signal, tuple(self.signature(step, memo, depth + 1) for step in bits)))
            if kind in COMMUTATIVE and len(inputs) == 2:
                inputs = sorted(((None, value) for _, value in inputs), key=repr)
            result = (kind, parameters, port, index, tuple(inputs))
        memo[bit] = result
        return result

    # domains reaching each bit, as a bit mask
    def masks(self):
        memo = {}
        for sink in self.sinks:
            for bit in sink["bits"]:
                self.mask_of(bit, memo)
        return memo

    def mask_of(self, start, memo):
        if not isinstance(start, int):
            return 0
        if start in memo:
            return memo[start]
        stack = [(start, False)]
        on_stack = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            if bit in self.state_driver:
                memo[bit] = 1 << self.nodes[self.state_driver[bit]]["domain"]
                continue
            if bit not in self.design.driver and bit not in self.async_read:
                memo[bit] = 0
                continue
            inputs, _, extra = self.fanin(bit)
            inputs = [step for step in inputs if isinstance(step, int)]
            if not expanded:
                if bit in on_stack:
                    raise CheckError(f"combinational loop through {self.design.net_name(bit)}")
                on_stack.add(bit)
                stack.append((bit, True))
                for step in inputs:
                    if step not in memo:
                        if step in on_stack and step not in self.state_driver:
                            raise CheckError(f"combinational loop through {self.design.net_name(step)}")
                        stack.append((step, False))
            else:
                on_stack.discard(bit)
                mask = 0
                for step in inputs:
                    mask |= memo.get(step, 0)
                if isinstance(extra, int):
                    mask |= 1 << self.nodes[extra]["domain"]
                memo[bit] = mask
        return memo[start]

    # foreign sources behind one sink bit, with the cells on the way
    def trace(self, start, own_domain, memo):
        found = {}
        selects = set()
        seen = set()
        stack = [(start, 0, ())]
        while stack:
            bit, depth, cells = stack.pop()
            if not isinstance(bit, int) or (bit, cells[-1:] if cells else ()) in seen:
                continue
            seen.add((bit, cells[-1:] if cells else ()))
            if not memo.get(bit, 0) & ~(1 << own_domain):
                continue
            if bit in self.state_driver:
                node = self.state_driver[bit]
                if self.nodes[node]["domain"] != own_domain:
                    entry = found.setdefault(node, {"direct": True, "cells": set(), "bit": bit})
                    if cells:
                        entry["direct"] = False
                        entry["cells"].update(cells)
                continue
            inputs, cell_name, extra = self.fanin(bit)
            if isinstance(extra, int) and self.nodes[extra]["domain"] != own_domain:
                entry = found.setdefault(extra, {"direct": False, "cells": set(), "bit": None})
                entry["direct"] = False
                entry["cells"].update(cells + ("memory read",))
            if extra == "select":
                selects.update(self.select_bits(cell_name))
            for step in inputs:
                stack.append((step, depth + 1, cells + (cell_name,)))
        return found, selects

    # every source node in the cone of some bits
    def cone(self, bits, limit=20000):
        nodes = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack and len(seen) < limit:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.state_driver:
                nodes.add(self.state_driver[bit])
                continue
            if bit not in self.design.driver and bit not in self.async_read:
                continue
            inputs, _, extra = self.fanin(bit)
            if isinstance(extra, int):
                nodes.add(extra)
            stack.extend(step for step in inputs if isinstance(step, int))
        return nodes


# Reset-domain crossings. A flop that another reset clears can change at any
# point of its own clock period, so every flop that samples it and is not
# cleared by the same reset can take a value that is neither the old nor the
# new one.
OR_CELLS = {"$or", "$pos", "$buf"}
OR_REDUCTIONS = {"$logic_or", "$reduce_or", "$reduce_bool"}
LIBRARY_WRAPPERS = ("async_fifo", "sync_handshake")


class ResetAnalysis:
    def __init__(self, analysis):
        self.analysis = analysis
        self.design = analysis.design
        self.term_memo = {}
        self.signature_memo = {}
        self.cone_memo = {}
        self.closure_memo = {}
        self.reset_bits = {}
        for sink in analysis.sinks:
            if sink["role"] == "ARST":
                self.reset_bits.setdefault(sink["node"], []).extend(sink["bits"])
        for index, node in enumerate(analysis.nodes):
            cell = self.design.cells.get(node["cell"])
            if cell is None or node["kind"] != "gearbox":
                continue
            if cell["type"] == "IDDRX2F" and not node["name"].endswith((".RST", ".ALIGNWD")):
                self.reset_bits[index] = list(cell["connections"]["RST"])
            elif cell["type"] in ("ODDRX2F", "ODDRX1F"):
                self.reset_bits[index] = list(cell["connections"]["RST"])

    # OR terms of a reset net, down to the first state or other logic
    def terms(self, bit):
        if not isinstance(bit, int):
            return frozenset() if bit == "0" else frozenset([bit])
        if bit in self.term_memo:
            return self.term_memo[bit]
        result = frozenset([bit])
        analysis = self.analysis
        if bit not in analysis.state_driver and bit in self.design.driver and bit not in analysis.async_read:
            cell_name, _, index = self.design.driver[bit]
            cell = self.design.cells[cell_name]
            connections = cell["connections"]
            inputs = None
            if cell["type"] in OR_CELLS:
                inputs = [connections[port][index] for port in ("A", "B")
                          if port in connections and index < len(connections[port])]
            elif cell["type"] in OR_REDUCTIONS:
                inputs = [step for port in ("A", "B") if port in connections for step in connections[port]]
            if inputs is not None:
                result = frozenset().union(*(self.terms(step) for step in inputs))
        self.term_memo[bit] = result
        return result

    def key(self, bit):
        if not isinstance(bit, int):
            return ("constant", bit)
        return self.analysis.signature(bit, self.signature_memo)

    def synchronizer_input(self, bit):
        # the reset input of the reset_sync stage that drives a bit
        node = self.analysis.state_driver.get(bit) if isinstance(bit, int) else None
        if node is None:
            return None
        node = self.analysis.nodes[node]
        connections = self.design.cells.get(node["cell"], {}).get("connections", {})
        if node["module"] == "reset_sync" and "ARST" in connections:
            return connections["ARST"][0]
        return None

    def set_input(self, bit):
        # the asynchronous reset of a flop that it sets, when that flop is
        # itself used as a reset (usb.request_hold)
        node = self.analysis.state_driver.get(bit) if isinstance(bit, int) else None
        if node is None:
            return None
        if self.analysis.nodes[node]["module"] == "reset_sync":
            return None
        cell = self.design.cells.get(self.analysis.nodes[node]["cell"], {})
        connections = cell.get("connections", {})
        if cell.get("type") not in ("$adff", "$adffe") or "ARST" not in connections:
            return None
        if parameter_bit(cell, "ARST_VALUE", connections["Q"].index(bit)) != 1:
            return None
        return connections["ARST"][0]

    # every term whose assertion asserts a node's own reset
    def closure(self, node):
        bits = tuple(self.reset_bits.get(node, []))
        if bits in self.closure_memo:
            return self.closure_memo[bits]
        keys = set()
        stack = [term for bit in bits for term in self.terms(bit)]
        while stack:
            term = stack.pop()
            key = self.key(term)
            if key in keys:
                continue
            keys.add(key)
            source = self.synchronizer_input(term) or self.set_input(term)
            if source is not None:
                stack.extend(self.terms(source))
        self.closure_memo[bits] = frozenset(keys)
        return self.closure_memo[bits]

    def assertions(self, node):
        # Reset terms of a node. A flop that another reset sets and that is
        # used as a reset also asserts with that reset, asynchronously.
        found = set()
        stack = [term for bit in self.reset_bits.get(node, []) for term in self.terms(bit)]
        while stack:
            term = stack.pop()
            if term in found:
                continue
            found.add(term)
            source = self.set_input(term)
            if source is not None:
                stack.extend(self.terms(source))
        return found

    def covered(self, term, closure, depth=0):
        if self.key(term) in closure:
            return True
        source = self.synchronizer_input(term)
        if source is None or depth > 16:
            return False
        return all(self.covered(step, closure, depth + 1) for step in self.terms(source))

    def asynchronous(self, term, domain):
        # A flop of the consumer's own clock that is no reset synchronizer
        # asserts the reset on a clock edge, which is an ordinary timed path.
        if not isinstance(term, int):
            return False
        analysis = self.analysis
        if term in analysis.state_driver:
            nodes = [analysis.state_driver[term]]
        else:
            nodes = analysis.cone([term])
        return any(analysis.nodes[node]["module"] == "reset_sync" or analysis.nodes[node]["domain"] != domain
                   for node in nodes)

    def term_name(self, term):
        analysis = self.analysis
        if not isinstance(term, int):
            return f"constant {term}"
        if term in analysis.state_driver:
            node = analysis.nodes[analysis.state_driver[term]]
            if node["module"] == "reset_sync":
                return re.sub(r"\.stages(\[\d+\])?$", "", node["name"])
            return strip_index(node["name"])
        name = self.design.net_name(term)
        if not name.startswith("$"):
            return name
        sources = sorted({strip_index(analysis.nodes[node]["name"]) for node in analysis.cone([term])})
        return "logic of " + ", ".join(sources)

    # reset-bearing state behind a bit, down to the first state
    def sources(self, start):
        analysis = self.analysis
        memo = self.cone_memo
        if not isinstance(start, int):
            return frozenset()
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in memo:
                continue
            if bit in analysis.state_driver:
                node = analysis.state_driver[bit]
                memo[bit] = frozenset([node]) if node in self.reset_bits else frozenset()
                continue
            if bit not in self.design.driver and bit not in analysis.async_read:
                memo[bit] = frozenset()
                continue
            inputs, _, _ = analysis.fanin(bit)
            inputs = [step for step in inputs if isinstance(step, int)]
            if not expanded:
                stack.append((bit, True))
                stack.extend((step, False) for step in inputs if step not in memo)
            else:
                memo[bit] = frozenset().union(*(memo[step] for step in inputs))
        return memo[start]

    def pairs(self):
        # A -> B for every flop or memory B and every flop A of its own clock
        # in its fan-in whose reset has a term that B's reset lacks. A flop or
        # memory without a reset takes the terms common to every
        # reset-bearing flop in its fan-in, because it belongs to the logic
        # that loads it.
        analysis = self.analysis
        inputs = defaultdict(list)
        for sink in analysis.sinks:
            if sink["role"] not in ("ARST", "RST"):
                inputs[sink["node"]].extend(sink["bits"])
        found = []
        for consumer, bits in inputs.items():
            domain = analysis.nodes[consumer]["domain"]
            sources = set()
            for bit in bits:
                sources |= self.sources(bit)
            sources = [node for node in sources if analysis.nodes[node]["domain"] == domain and node != consumer]
            if not sources:
                continue
            if self.reset_bits.get(consumer):
                closure = self.closure(consumer)
            else:
                closure = frozenset.intersection(*(self.closure(node) for node in sources))
            for source in sources:
                terms = {term for term in self.assertions(source)
                         if not self.covered(term, closure) and self.asynchronous(term, domain)}
                if terms:
                    found.append((source, consumer, terms))
        return found


def boundary_group(analysis, node):
    # the FIFO or handshake around a register, or its unit
    name = strip_index(node["name"])
    path = name.split(".")
    modules = getattr(analysis, "module_cache", None)
    if modules is None:
        modules = analysis.module_cache = instance_modules(analysis)
    for length in range(1, len(path)):
        instance = ".".join(path[:length])
        if modules.get(instance) in LIBRARY_WRAPPERS:
            return instance
    for length in range(1, len(path)):
        instance = ".".join(path[:length])
        if modules.get(instance) in ("reset_sync", "sync_level"):
            return instance
    # Registers that Yosys names after a top-level net are grouped by the
    # module that holds them.
    return path[0] if len(path) > 1 else f"{node['module']} at the top level"


def reset_boundaries(analysis):
    resets = ResetAnalysis(analysis)
    pairs = resets.pairs()
    nodes = analysis.nodes
    boundaries = {}
    for source, consumer, terms in pairs:
        domain = analysis.domain_names[nodes[consumer]["domain"]]
        reset = tuple(sorted({resets.term_name(term) for term in terms}))
        source_group = boundary_group(analysis, nodes[source])
        consumer_group = boundary_group(analysis, nodes[consumer])
        key = (", ".join(reset), source_group, consumer_group)
        entry = boundaries.setdefault(key, {"domain": domain, "signals": set(), "consumer_resets": set(),
                                            "pairs": 0, "consumers": set()})
        signal = strip_index(nodes[source]["name"])
        if signal.startswith(source_group + "."):
            signal = signal[len(source_group) + 1:]
        entry["signals"].add(signal)
        consumer_terms = sorted({resets.term_name(term) for bit in resets.reset_bits.get(consumer, [])
                                 for term in resets.terms(bit)})
        entry["consumer_resets"].add(", ".join(consumer_terms) if consumer_terms else "none")
        entry["consumers"].add(strip_index(nodes[consumer]["name"]))
        entry["pairs"] += 1
    return len(pairs), boundaries


RESET_START = ".. reset crossing table start\n"
RESET_END = ".. reset crossing table end\n"
RESET_HEADINGS = ("Reset", "Source", "Signals", "Consumer", "Consumer reset", "Effect of a mis-sampled change",
                  "Tolerated")


def reset_rows(boundaries):
    rows = []
    for (reset, source, consumer), entry in sorted(boundaries.items()):
        rows.append([", ".join(f"``{name}``" for name in reset.split(", ")),
                     f"``{source}`` ({entry['domain']})",
                     ", ".join(f"``{signal}``" for signal in sorted(entry["signals"])),
                     f"``{consumer}``",
                     "; ".join(sorted(entry["consumer_resets"]))])
    return rows


def parse_reset_table(text):
    if RESET_START not in text or RESET_END not in text:
        raise CheckError("the document has no reset crossing table markers")
    body = text.split(RESET_START, 1)[1].split(RESET_END, 1)[0]
    rows = []
    for line in body.split("\n"):
        line = line.rstrip()
        if line in ("   * -", "     -"):
            line += " "
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            if not rows:
                raise CheckError(f"reset crossing table: cell outside a row: {line.strip()}")
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and line.strip():
            if not rows:
                raise CheckError(f"reset crossing table: text outside a row: {line.strip()}")
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
        elif line.strip() and not line.startswith(".. list-table::") and not line.strip().startswith(":"):
            raise CheckError(f"reset crossing table: unparsed line: {line.strip()}")
    if not rows or tuple(rows[0]) != RESET_HEADINGS:
        raise CheckError("reset crossing table: the heading row differs")
    for row in rows:
        if len(row) != len(RESET_HEADINGS):
            raise CheckError(f"reset crossing table: row of {len(row)} cells: {row[:2]}")
    return rows[1:]


def render_reset_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [list(RESET_HEADINGS)] + rows:
        lines.append("   * - " + row[0])
        for cell in row[1:]:
            lines.append("     - " + cell if cell else "     -")
    return "\n".join(lines) + "\n"


def check_reset_document(path, rows, update):
    # Generated columns must match the netlist. Effect and tolerance are
    # written by hand, kept on update and required on every row.
    with open(path) as handle:
        text = handle.read()
    listed = parse_reset_table(text)
    generated = len(RESET_HEADINGS) - 2
    written = {tuple(row[:2]) + (row[3],): row for row in listed}
    status = True
    wanted = []
    for row in rows:
        key = tuple(row[:2]) + (row[3],)
        old = written.pop(key, None)
        if old is None:
            print(f"cdc: FAIL reset crossing not in {path}: {row[0]} from {row[1]} to {row[3]}")
            status = False
            wanted.append(row + ["", ""])
            continue
        if old[:generated] != row:
            print(f"cdc: FAIL reset crossing row differs in {path}: {row[0]} from {row[1]} to {row[3]}")
            status = False
        if not old[generated] or not old[generated + 1]:
            print(f"cdc: FAIL reset crossing without its effect or tolerance in {path}: {row[0]} to {row[3]}")
            status = False
        wanted.append(row + old[generated:])
    for key in written:
        print(f"cdc: FAIL reset crossing listed in {path} but not in the netlist: {key[0]} from {key[1]} to {key[2]}")
        status = False
    if status:
        print(f"cdc: reset crossing table in {path} is current")
        return True
    if update:
        head, rest = text.split(RESET_START, 1)
        _, tail = rest.split(RESET_END, 1)
        with open(path, "w") as handle:
            handle.write(head + RESET_START + "\n" + render_reset_table(wanted) + "\n" + RESET_END + tail)
        print(f"cdc: rewrote the reset crossing table in {path}; fill in every empty effect and tolerance")
    return False


def instance_of(name, suffix):
    return name[:-len(suffix)] if name.endswith(suffix) else name


def strip_index(name):
    # drop every trailing index or part-select, so that the flops of a per-lane
    # block (window_found[3:3], rejected_width[3][2]) name their array
    return re.sub(r"(\[\d+(:\d+)?\])+$", "", name)


def classify(analysis):
    design = analysis.design
    nodes = analysis.nodes
    print("cdc: tracing the domains behind every flop and memory input")
    memo = analysis.masks()
    crossings = []
    failures = []
    sink_by_node = defaultdict(list)
    for sink in analysis.sinks:
        sink_by_node[sink["node"]].append(sink)
    node_bit = {node: bit for bit, node in analysis.state_driver.items()}

    for sink in analysis.sinks:
        own = sink["domain"]
        foreign = 0
        for bit in sink["bits"]:
            foreign |= memo.get(bit, 0) if isinstance(bit, int) else 0
        foreign &= ~(1 << own)
        if sink["role"] == "RD_DATA":
            storage = analysis.async_read[("storage", sink["node"])]
            if nodes[storage]["domain"] != own:
                foreign |= 1 << nodes[storage]["domain"]
        if not foreign:
            continue

        name = sink["name"]
        register = strip_index(name)
        module = sink["module"]
        sources = {}
        selects = set()
        for bit in sink["bits"]:
            found, bit_selects = analysis.trace(bit, own, memo)
            selects |= bit_selects
            for node, entry in found.items():
                merged = sources.setdefault(node, {"direct": True, "cells": set(), "bit": entry["bit"]})
                merged["direct"] = merged["direct"] and entry["direct"]
                merged["cells"] |= entry["cells"]
        if sink["role"] == "RD_DATA":
            sources[analysis.async_read[("storage", sink["node"])]] = {"direct": False, "cells": {"memory read"},
                                                                        "bit": None}
        if not sources:
            raise CheckError(f"{name}: foreign domain in the mask but no source found")

        for node, entry in sorted(sources.items()):
            source = nodes[node]
            record = {
                "source_domain": analysis.domain_names[source["domain"]],
                "destination_domain": analysis.domain_names[own],
                "source": source["name"],
                "destination": name,
                "role": sink["role"],
                "direct": entry["direct"],
                "source_aliases": design.aliases(node_bit.get(node)),
                "destination_aliases": design.aliases(node_bit.get(sink["node"])),
                "kind": None,
                "instance": None,
                "problem": None,
            }
            kind, instance, problem = judge(analysis, sink, source, entry, selects, sink_by_node, memo)
            record["kind"] = kind
            record["instance"] = instance
            record["problem"] = problem
            crossings.append(record)
            if problem:
                failures.append(record)
    return crossings, failures


def judge(analysis, sink, source, entry, selects, sink_by_node, memo):
    design = analysis.design
    nodes = analysis.nodes
    name = sink["name"]
    register = strip_index(name)
    module = sink["module"]
    role = sink["role"]

    # first stage of a two-flop synchronizer
    if module == "sync_level" and register.endswith(".first"):
        instance = instance_of(register, ".first")
        leaf = instance.rsplit(".", 1)[-1]
        if role != "D":
            return "level", instance, f"enters the synchronizer through its {role} input"
        if not entry["direct"]:
            cells = ", ".join(sorted(f"{cell_kind(design, cell)} {cell}" for cell in entry["cells"]))
            return "level", instance, f"logic ahead of the synchronizer ({cells}) from {source['name']}"
        problem = check_stages(analysis, sink)
        parent = parent_module(analysis, instance)
        if parent == "sync_handshake":
            kind = "handshake request" if leaf == "request_sync" else "handshake acknowledge"
        elif (parent, leaf) in CODED_LEVELS and "gray pointer" in CODED_LEVELS[(parent, leaf)]:
            kind = "gray pointer"
        else:
            kind = "level"
        width = synchronizer_width(analysis, instance)
        if width > 1 and parent != "sync_handshake" and (parent, leaf) not in CODED_LEVELS:
            problem = problem or f"{width}-bit level crossing with no coding argument"
        return kind, instance, problem

    # reset synchronizer, asserted asynchronously
    if module == "reset_sync" and register.endswith(".stages"):
        instance = instance_of(register, ".stages")
        if role != "ARST":
            return "reset_sync", instance, f"enters the reset synchronizer through its {role} input"
        return "reset_sync", instance, None

    # held data, captured after the request of its own handshake is synchronized
    if role == "D" and source["kind"] == "flop":
        handshake = strip_index(source["name"]).rsplit(".", 1)
        if len(handshake) != 2 or handshake[1] != "held" or parent_module(analysis, source["name"]) != "sync_handshake":
            return "unsynchronized", register, "data crossing with no synchronized enable"
        request = handshake[0] + ".request_sync.second"
        qualifiers = set()
        for other in sink_by_node[sink["node"]]:
            if other["role"] == "EN":
                qualifiers |= analysis.cone(other["bits"])
        qualifiers |= analysis.cone(list(selects))
        # follow the handshake's registered capture decision back one flop
        registered = handshake[0] + ".capture_registered.capture_held"
        for node in list(qualifiers):
            if strip_index(nodes[node]["name"]) == registered and nodes[node]["domain"] == sink["domain"]:
                for other in sink_by_node[node]:
                    if other["role"] == "D":
                        qualifiers |= analysis.cone(other["bits"])
        if not any(strip_index(nodes[node]["name"]) == request and nodes[node]["domain"] == sink["domain"]
                   for node in qualifiers):
            return "unsynchronized", register, "data crossing with no synchronized enable"
        problem = None
        if not entry["direct"] and not all(cell_kind(design, cell) in ("$mux", "$pmux") for cell in entry["cells"]):
            cells = ", ".join(sorted(entry["cells"]))
            problem = f"logic on held data ({cells})"
        return "held data", handshake[0], problem

    # storage of an asynchronous FIFO, read behind a synchronized pointer
    if source["kind"] == "memory":
        memory = source["name"]
        owner = fifo_owner(analysis, memory)
        if owner:
            return "FIFO storage", owner, None
        return "unsynchronized", memory, "memory read in another clock domain"

    return "unsynchronized", register, f"no synchronizer ({role} input)"


def fifo_owner(analysis, memory):
    # the innermost async_fifo around a memory, or the receiver's own FIFO
    path = memory.split(".")
    for length in range(len(path) - 1, 0, -1):
        instance = ".".join(path[:length])
        if parent_module(analysis, instance + ".x") == "async_fifo":
            return instance
        if path[length - 1] == "fifo_ram" and parent_module(analysis, instance) == "host_link_rx":
            return instance
    return None


def cell_kind(design, cell_name):
    cell = design.cells.get(cell_name)
    return cell["type"] if cell else cell_name


def parent_module(analysis, instance):
    cached = getattr(analysis, "module_cache", None)
    if cached is None:
        cached = analysis.module_cache = instance_modules(analysis)
    parent = instance.rsplit(".", 1)[0] if "." in instance else ""
    return cached.get(parent, "")


def instance_modules(analysis):
    # the module of an instance is the source file of the registers in it
    votes = defaultdict(lambda: defaultdict(set))
    for node in analysis.nodes:
        name = strip_index(node["name"])
        if "." in name and node["module"]:
            votes[name.rsplit(".", 1)[0]][node["module"]].add(name)
    votes = {instance: {module: len(names) for module, names in counts.items()} for instance, counts in votes.items()}
    return {instance: max(counts, key=counts.get) for instance, counts in votes.items()}


def synchronizer_width(analysis, instance):
    return sum(1 for node in analysis.nodes if strip_index(node["name"]) == instance + ".first")


def check_stages(analysis, sink):
    # the first stage feeds only the second, in the same clock
    design = analysis.design
    node = analysis.nodes[sink["node"]]
    cell = design.cells[node["cell"]]
    readers = design.readers.get(node["bit"], [])
    if len(readers) != 1:
        return f"first stage drives {len(readers)} inputs"
    reader_cell, port, index = readers[0]
    reader = design.cells[reader_cell]
    if reader["type"] not in FLOP_TYPES or port != "D":
        return f"first stage drives {reader['type']} {reader_cell}.{port}, not the second stage"
    second = analysis.state_driver.get(reader["connections"]["Q"][index])
    if second is None or not strip_index(analysis.nodes[second]["name"]).endswith(".second"):
        return f"first stage drives {reader_cell}, not the second stage"
    if reader["connections"]["CLK"] != cell["connections"]["CLK"]:
        return "second stage on another clock"
    return None


def reset_synchronizers(analysis):
    # Every reset_sync with its clock, the signature of its reset input and
    # the names of its flops. Instances with the same clock net and the same
    # reset signature are one group, because synthesis may merge them.
    design = analysis.design
    memo = {}
    found = []
    for cell_name, cell in design.cells.items():
        if cell["type"] not in FLOP_TYPES or module_of(cell) != "reset_sync" or not cell_name.endswith(".stages"):
            continue
        connections = cell["connections"]
        if "ARST" not in connections or len(connections["Q"]) != 2:
            raise CheckError(f"reset synchronizer {cell_name} is not two flops with an asynchronous reset")
        instance = flat_name(cell_name)[len("$driver$"):-len(".stages")]
        clock = connections["CLK"][0]
        reset = connections["ARST"][0]
        aliases = []
        for bit in connections["Q"]:
            aliases.append(design.aliases(bit))
        found.append({"instance": instance,
                      "domain": analysis.domain_names[analysis.domain_of(clock, cell_name)],
                      "clock": clock, "reset": repr(analysis.signature(reset, memo)),
                      "aliases": aliases})
    groups = defaultdict(list)
    for entry in found:
        groups[(entry["clock"], entry["reset"])].append(entry["instance"])
    for entry in found:
        entry["group"] = sorted(groups[(entry["clock"], entry["reset"])])
    found.sort(key=lambda entry: entry["instance"])
    return found


def summarize(crossings):
    groups = {}
    for record in crossings:
        key = (record["source_domain"], record["destination_domain"], record["instance"], record["kind"])
        group = groups.setdefault(key, {"destinations": set(), "sources": set(), "problems": set(), "paths": []})
        group["destinations"].add(record["destination"])
        group["sources"].add(record["source"])
        group["paths"].append((record["source"], record["destination"], record["direct"],
                               record["source_aliases"], record["destination_aliases"]))
        if record["problem"]:
            group["problems"].add(record["problem"])
    rows = []
    for (source, destination, instance, kind), group in groups.items():
        width = len(group["destinations"])
        if kind == "FIFO storage":
            width = None
        elif kind == "reset_sync":
            width = 1
        rows.append({"source_domain": source, "destination_domain": destination, "instance": instance,
                     "kind": kind, "width": width, "problems": sorted(group["problems"]),
                     "paths": sorted(group["paths"])})
    rows.sort(key=lambda row: (row["instance"], row["kind"], row["source_domain"]))
    return rows


def bound(row):
    # routed bound in ns from the kind and the two clocks
    source = FREQUENCY.get(row["source_domain"])
    destination = FREQUENCY.get(row["destination_domain"])
    if row["kind"] in ("gray pointer", "level", "handshake request", "handshake acknowledge"):
        if source and destination:
            return 1000.0 / max(source, destination)
    if row["kind"] == "held data" and destination:
        return 2000.0 / destination
    return None


def render_rst(rows):
    headings = ("Instance", "Synchronizer", "From", "To", "Bits", "Bound (ns)", "Check")
    table = []
    for row in rows:
        limit = bound(row)
        table.append(("``" + row["instance"] + "``", row["kind"], row["source_domain"], row["destination_domain"],
                      "" if row["width"] is None else str(row["width"]),
                      "" if limit is None else f"{limit:.1f}",
                      "FAIL" if row["problems"] else "pass"))
    columns = len(headings)
    widths = [max(len(headings[column]), *(len(line[column]) for line in table)) for column in range(columns)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(headings[column].ljust(widths[column]) for column in range(columns)).rstrip(), rule]
    for line in table:
        lines.append(" ".join(line[column].ljust(widths[column]) for column in range(columns)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


DOC_START = ".. crossing table start\n"
DOC_END = ".. crossing table end\n"


ROUTED_START = ".. routed table start\n"
ROUTED_END = ".. routed table end\n"
MERGED_START = ".. merged table start\n"
MERGED_END = ".. merged table end\n"
PAIRS_START = ".. clock pair table start\n"
PAIRS_END = ".. clock pair table end\n"


def replace_block(path, start, end, table):
    with open(path) as handle:
        text = handle.read()
    if start not in text or end not in text:
        raise CheckError(f"{path} has no '{start.strip()}' and '{end.strip()}' markers")
    head, rest = text.split(start, 1)
    _, tail = rest.split(end, 1)
    with open(path, "w") as handle:
        handle.write(head + start + "\n" + table + "\n" + end + tail)


def check_document(path, table, update):
    with open(path) as handle:
        text = handle.read()
    if DOC_START not in text or DOC_END not in text:
        raise CheckError(f"{path} has no crossing table markers")
    head, rest = text.split(DOC_START, 1)
    body, tail = rest.split(DOC_END, 1)
    wanted = "\n" + table + "\n"
    if body == wanted:
        print(f"cdc: crossing table in {path} is current")
        return True
    if update:
        with open(path, "w") as handle:
            handle.write(head + DOC_START + wanted + DOC_END + tail)
        print(f"cdc: rewrote the crossing table in {path}")
        return True
    print(f"cdc: FAIL crossing table in {path} differs from the netlist (rerun with --update-doc)")
    return False


def structural(arguments):
    print(f"cdc: reading {arguments.netlist}")
    design = Design(arguments.netlist)
    analysis = Analysis(design)
    for problem in analysis.problems:
        raise CheckError(problem)

    print("cdc: clock domains")
    print(f"  {'domain':<16} {'MHz':>6} {'flops':>7}  source")
    for index, name in enumerate(analysis.domain_names):
        root = analysis.domain_root[index]
        if root[0] == "async":
            continue
        source = f"{root[0]}.{root[1]}" if root[0] not in ("pad", "async") else f"{root[0]} {root[1]}"
        mhz = f"{FREQUENCY[name]:g}" if name in FREQUENCY else "-"
        print(f"  {name:<16} {mhz:>6} {analysis.flop_count.get(index, 0):>7}  {source}")
    missing = [name for name, _, _ in DOMAINS if name not in analysis.domain_names]
    if missing:
        print(f"cdc: note, no logic on {', '.join(missing)}")

    crossings, failures = classify(analysis)
    rows = summarize(crossings)

    print("cdc: crossings")
    print(f"  {'from':<15} {'to':<15} {'kind':<22} {'bits':>4}  instance")
    for row in rows:
        width = "-" if row["width"] is None else str(row["width"])
        status = "" if not row["problems"] else "   FAIL " + "; ".join(row["problems"])
        print(f"  {row['source_domain']:<15} {row['destination_domain']:<15} {row['kind']:<22} {width:>4}  "
              f"{row['instance']}{status}")

    print("cdc: clock cell controls")
    memo = {}
    delay_controls = defaultdict(int)
    for cell_name, kind, port, bits in analysis.controls:
        names = set()
        for bit in bits:
            if isinstance(bit, int):
                mask = analysis.mask_of(bit, memo)
                names.update(name for index, name in enumerate(analysis.domain_names) if mask >> index & 1)
        if not names:
            continue
        if kind == "DELAYF":
            delay_controls[", ".join(sorted(names))] += 1
            continue
        print(f"  {kind:<10} {cell_name + '.' + port:<36} from {', '.join(sorted(names))}")
    for names, count in sorted(delay_controls.items()):
        print(f"  {'DELAYF':<10} {str(count) + ' control inputs':<36} from {names}")

    synchronizers = reset_synchronizers(analysis)
    merged = [entry["group"] for entry in synchronizers if len(entry["group"]) > 1 and entry["group"][0] == entry["instance"]]
    print(f"cdc: {len(synchronizers)} reset synchronizers, {len(merged)} groups that synthesis may merge")
    for group in merged:
        print(f"  {', '.join(group)}")

    os.makedirs(arguments.out, exist_ok=True)
    result = {
        "domains": [{"name": name, "mhz": FREQUENCY.get(name),
                     "root": list(analysis.domain_root[index]),
                     "aliases": sorted(analysis.domain_aliases.get(index, [])),
                     "flops": analysis.flop_count.get(index, 0)}
                    for index, name in enumerate(analysis.domain_names)],
        "crossings": [dict(row, paths=[list(path) for path in row["paths"]]) for row in rows],
        "reset_synchronizers": synchronizers,
    }
    with open(os.path.join(arguments.out, "crossings.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    table = render_rst(rows)
    with open(os.path.join(arguments.out, "crossings.rst"), "w") as handle:
        handle.write(table)
    print(f"cdc: wrote {arguments.out}/crossings.json and crossings.rst")

    print("cdc: tracing reset-domain crossings")
    pair_count, boundaries = reset_boundaries(analysis)
    print(f"  {'domain':<15} {'pairs':>6}  reset -> consumer: source signals")
    for (reset, source, consumer), entry in sorted(boundaries.items()):
        print(f"  {entry['domain']:<15} {entry['pairs']:>6}  {reset} -> {consumer}: {source} "
              f"{', '.join(sorted(entry['signals']))}")
    reset_table = reset_rows(boundaries)
    with open(os.path.join(arguments.out, "reset_crossings.json"), "w") as handle:
        json.dump([{"reset": reset, "source": source, "consumer": consumer, "domain": entry["domain"],
                    "pairs": entry["pairs"], "signals": sorted(entry["signals"]),
                    "consumers": sorted(entry["consumers"]), "consumer_resets": sorted(entry["consumer_resets"])}
                   for (reset, source, consumer), entry in sorted(boundaries.items())], handle, indent=1)

    status = 0
    if failures:
        print(f"cdc: FAIL {len(failures)} crossing paths without an allowed synchronizer")
        status = 1
    if arguments.doc and not check_document(arguments.doc, table, arguments.update_doc):
        status = 1
    if arguments.doc:
        if check_reset_document(arguments.doc, reset_table, arguments.update_doc):
            with open(arguments.doc) as handle:
                listed = parse_reset_table(handle.read())
            unknown = sum(1 for row in listed if row[-1].startswith("Not shown"))
            hazards = sum(1 for row in listed if row[-1].startswith("No") and not row[-1].startswith("Not shown"))
            masked = sum(1 for row in listed if row[-1].startswith("Yes, by the reset sources only"))
            print(f"cdc: {len(boundaries)} reset-domain crossings ({pair_count} flop pairs), each listed in "
                  f"{arguments.doc} as an unmet check: {hazards} not tolerated, {unknown} not shown either way, "
                  f"{masked} tolerated only because of the reset sources")
        else:
            status = 1
    else:
        print(f"cdc: {len(boundaries)} reset-domain crossings ({pair_count} flop pairs), not compared with a document")
    kinds = defaultdict(int)
    for row in rows:
        kinds[row["kind"]] += 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"cdc: {len(rows)} crossings ({summary}), {sum(1 for row in rows if row['problems'])} failing")
    print("cdc: PASS" if status == 0 else "cdc: FAIL")
    return status


ROUTED_DESIGNS = {}


def load_routed(path):
    # The routed design is read once for the check and its planted copies.
    if path not in ROUTED_DESIGNS:
        with open(path) as handle:
            ROUTED_DESIGNS[path] = json.load(handle)
    return ROUTED_DESIGNS[path]



def path_figures(report, cell_types):
    """Give the largest flop clock-to-output, flop setup and LUT delay in the report's timed paths."""
    clock_to_out = setup = lut = 0.0
    for path in report["critical_paths"]:
        for step in path["path"]:
            cell = cell_types.get(step["from"]["cell"], "")
            if step["type"] == "clk-to-q" and cell == "TRELLIS_FF":
                clock_to_out = max(clock_to_out, float(step["delay"]))
            elif step["type"] == "setup" and cell_types.get(step["to"]["cell"], "") == "TRELLIS_FF":
                setup = max(setup, float(step["delay"]))
            elif step["type"] == "logic" and cell == "TRELLIS_COMB":
                lut = max(lut, float(step["delay"]))
    return clock_to_out, setup, lut

def routed_reset_synchronizers(design, listed, clock_domain):
    # Find every reset_sync in the routed cells: two flops from reset_sync.sv
    # with an asynchronous set, one clock and one reset net, the first loading
    # a constant 0 and driving only the second. Then name each from the
    # netlist names that its cells and nets carry.
    modules = [module for module in design["modules"].values() if module.get("cells")]
    if len(modules) != 1:
        raise CheckError(f"expected one module with cells in the routed design, found {len(modules)}")
    cells = modules[0]["cells"]
    net_names = defaultdict(list)
    for name, net in modules[0]["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            net_names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
    driver = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"][port] == "output":
                    driver[bit] = name
                else:
                    loads[bit].append((name, port))

    def stage(cell):
        parameters = cell["parameters"]
        sources = cell.get("attributes", {}).get("src", "").split("|")
        return (cell["type"] == "TRELLIS_FF" and parameters.get("REGSET") == "SET"
                and parameters.get("SRMODE") == "ASYNC" and parameters.get("CEMUX", "").strip() == "1"
                and any(re.match(r"^(?:.*/)?reset_sync\.sv:", source) for source in sources))

    def data_port(cell):
        return "DI" if cell["parameters"].get("SD", "").strip() == "1" else "M"

    def ground(bit):
        cell = cells.get(driver.get(bit))
        return (cell is not None and cell["type"] == "TRELLIS_COMB"
                and set(cell["parameters"].get("INITVAL", "1")) <= {"0"}
                and not any(cell["connections"].get(port) for port in "ABCD"))

    # netlist names of the listed reset synchronizers
    entries = {entry["instance"]: entry for entry in listed["reset_synchronizers"]}
    exact = defaultdict(set)
    stems = defaultdict(set)
    for instance, entry in entries.items():
        for aliases in entry["aliases"]:
            for alias in aliases:
                exact[alias].add(instance)
                stems[strip_index(alias)].add(instance)

    def instances_named(name):
        if name in exact:
            return exact[name]
        found = stems.get(strip_index(name), set())
        groups = {tuple(entries[instance]["group"]) for instance in found}
        return found if len(groups) == 1 else set()

    pairs = []
    problems = []
    for name, cell in sorted(cells.items()):
        if not stage(cell):
            continue
        connections = cell["connections"]
        data = connections.get(data_port(cell), [None])[0]
        if not ground(data):
            continue
        users = loads.get(connections["Q"][0], [])
        second_name = users[0][0] if len(users) == 1 else None
        second = cells.get(second_name)
        if (second is None or not stage(second) or users[0][1] != data_port(second)
                or any(second["connections"].get(port) != connections.get(port) for port in ("CLK", "LSR"))
                or any(second["parameters"].get(key) != cell["parameters"].get(key) for key in ("CLKMUX", "LSRMUX"))):
            continue
        names = set()
        for member in (name, second_name):
            names.update(net_names.get(cells[member]["connections"]["Q"][0], []))
            # A cell is named after the net on one of its ports. Only its own
            # output and data input, both inside the pair, name the pair.
            match = re.match(r"^(.*)_TRELLIS_FF_(Q|DI|M)(?:_\d+)?$", member)
            if match:
                names.add(match.group(1))
        claimed = set()
        for text in names:
            claimed |= instances_named(text)
        clock = net_names.get(connections["CLK"][0], ["?"])[0]
        domain = clock_domain.get(clock.replace("$glbnet$", ""))
        groups = sorted({tuple(entries[instance]["group"]) for instance in claimed})
        pair = {"cells": [name, second_name], "domain": domain, "group": [], "name": name,
                "claimed": sorted(claimed)}
        if len(groups) > 1:
            problems.append(f"routed reset synchronizer {name} carries the names of {', '.join(sorted(claimed))}, "
                            "whose clocks or resets differ in the netlist")
        elif groups:
            wrong = sorted(instance for instance in groups[0] if entries[instance]["domain"] != domain)
            if wrong:
                problems.append(f"routed reset synchronizer {name} is clocked by {domain}, but "
                                f"{', '.join(wrong)} runs on {entries[wrong[0]]['domain']}")
            else:
                pair["group"] = list(groups[0])
                pair["name"] = min(claimed)
        pairs.append(pair)
    print(f"cdc: {len(pairs)} reset synchronizers in the routed design, "
          f"{sum(1 for pair in pairs if len(pair['group']) > 1)} of them merged")
    return {"pairs": pairs, "problems": problems}


def render_merged(merged_lines):
    # one instance a line, the later ones on continuation lines of the row
    lines = []
    for cell, domain, group in sorted(merged_lines, key=lambda line: line[2]):
        for number, name in enumerate(group):
            text = f"``{name}``" + ("," if number < len(group) - 1 else "")
            lines.append((f"``{cell}``", domain, text) if number == 0 else ("", "", text))
    if not lines:
        return "No reset synchronizers were merged.\n"
    return render_table(("Routed first stage", "Clock", "Instances"), lines)


def render_table(headings, lines):
    if not lines:
        return "None.\n"
    widths = [max(len(headings[column]), *(len(line[column]) for line in lines)) for column in range(len(headings))]
    rule = " ".join("=" * width for width in widths)
    table = [rule, " ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    table += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    table.append(rule)
    return "\n".join(table) + "\n"


def routed(arguments):
    status = routed_check(arguments, None)
    if not arguments.plant:
        return status

    # Plant faults in copies of the measured paths and of the listed
    # crossings. Each must be reported by its own failure line, so that a
    # design that already fails does not count as a catch.
    with open(arguments.delays) as handle:
        measured = json.load(handle)
    with open(arguments.crossings) as handle:
        listed = json.load(handle)
    gray = [entry for entry in measured["paths"] if "pointer_sync.first" in (entry["destination_net"] or "")]
    if not gray:
        print("cdc: planted FAIL, no gray pointer path to slow down")
        return 1
    instance = gray[0]["destination_net"].split("pointer_sync.first")[0] + "pointer_sync"
    slow = json.loads(json.dumps(measured))
    for entry in slow["paths"]:
        if entry["destination_cell"] == gray[0]["destination_cell"] and entry["port"] == gray[0]["port"]:
            entry["route"] = 20.0
    stray = json.loads(json.dumps(measured))
    stray["paths"].append(dict(gray[0], destination_net="planted.stray", source_net="planted.source",
                               destination_cell="planted.stray_cell"))
    unsynchronized = json.loads(json.dumps(measured))
    unsynchronized["paths"].append(dict(gray[0], port="LSR", source_net="planted.reset"))
    plants = [("slow gray pointer", slow, None, re.escape(instance) + r"\s+gray pointer\s.*\sFAIL$"),
              ("stray crossing", stray, None, r"planted\.stray"),
              ("reset into a flop that is no synchronizer", unsynchronized, None, r"no reset synchronizer")]

    # Two names on one routed synchronizer, of which the netlist puts one on
    # another clock
    clock_domain = {alias: domain["name"] for domain in listed["domains"] for alias in domain.get("aliases", [])}
    import contextlib
    import io
    with contextlib.redirect_stdout(io.StringIO()):
        pairs = routed_reset_synchronizers(load_routed(arguments.routed), listed, clock_domain)["pairs"]
    shared = [pair for pair in pairs if len(pair["claimed"]) > 1]
    if not shared:
        print("cdc: planted FAIL, no routed reset synchronizer carries two names")
        return 1
    moved = shared[0]["claimed"][1]
    other = next(name for name, _, _ in DOMAINS if name != shared[0]["domain"])
    split = json.loads(json.dumps(listed))
    for entry in split["reset_synchronizers"]:
        if entry["instance"] == moved:
            entry["group"], entry["domain"] = [moved], other
        elif moved in entry["group"]:
            entry["group"].remove(moved)
    for row in split["crossings"]:
        if row["instance"] == moved:
            row["destination_domain"] = other
    plants.append((f"merged synchronizer across clocks ({moved} moved to {other})", measured, split,
                   r"carries the names of"))

    missed = 0
    for name, planted_delays, planted_listed, pattern in plants:
        print(f"cdc: planted {name}")
        capture = io.StringIO()
        with contextlib.redirect_stdout(capture):
            result = routed_check(arguments, planted_delays, planted_listed=planted_listed)
        reported = [line.strip() for line in capture.getvalue().splitlines()
                    if "FAIL" in line and re.search(pattern, line.strip())]
        if result == 0 or not reported:
            print(f"cdc: planted {name}: MISSED")
            missed += 1
        else:
            print(f"cdc: planted {name}: caught, {reported[0]}")
    print(f"cdc: planted {len(plants)} routed faults, {len(plants) - missed} caught")
    print("cdc: planted PASS" if missed == 0 else "cdc: planted FAIL")
    return 1 if status or missed else 0


def routed_check(arguments, planted_delays, planted_listed=None):
    if planted_listed is None:
        with open(arguments.crossings) as handle:
            listed = json.load(handle)
    else:
        listed = planted_listed
    if "reset_synchronizers" not in listed:
        raise CheckError(f"{arguments.crossings} lists no reset synchronizers; rerun the structural check")
    rows = listed["crossings"]
    clock_domain = {}
    for domain in listed["domains"]:
        for alias in domain.get("aliases", []):
            clock_domain[alias] = domain["name"]
    if planted_delays is None:
        with open(arguments.delays) as handle:
            measured = json.load(handle)
    else:
        measured = planted_delays
    with open(arguments.report) as handle:
        report = json.load(handle)
    for section in ("critical_paths", "fmax"):
        if section not in report:
            raise CheckError(f"section '{section}' missing from {arguments.report}")
    design = load_routed(arguments.routed)
    cell_types = {}
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            cell_types[name] = cell["type"]
    print(f"cdc: routed design {arguments.routed}, {len(cell_types)} cells")

    # flop and LUT figures from the timed paths of the same run
    clock_to_out, setup, lut = path_figures(report, cell_types)
    if clock_to_out == 0.0:
        raise CheckError("no flop clock-to-output step in the report's critical paths")
    print(f"cdc: flop clock to output {clock_to_out:.3f} ns, setup {setup:.3f} ns, LUT {lut:.3f} ns "
          "(largest in the report's paths)")

    # Reset synchronizers are found by their cells, because synthesis merges
    # identical ones and names their nets after any of them.
    synchronizers = routed_reset_synchronizers(design, listed, clock_domain)
    stage_of = {}
    for number, pair in enumerate(synchronizers["pairs"]):
        for cell in pair["cells"]:
            stage_of[cell] = number
    failures = 0
    for problem in synchronizers["problems"]:
        print(f"  FAIL {problem}")
        failures += 1

    # match every other routed path to a listed crossing by the names of its flops
    by_destination = defaultdict(set)
    by_source = defaultdict(set)
    reset_rows = defaultdict(list)
    for index, row in enumerate(rows):
        if row["kind"] == "reset_sync":
            reset_rows[(row["instance"], row["source_domain"])].append(index)
            continue
        for path in row["paths"]:
            for alias in [path[1]] + path[4]:
                by_destination[alias].add(index)
            for alias in [path[0]] + path[3]:
                by_source[alias].add(index)
    matched = defaultdict(list)
    unmatched = []
    pair_paths = defaultdict(lambda: defaultdict(list))
    for entry in measured["paths"]:
        source_domain = ("PLL lock" if entry.get("storage") == "lock"
                         else clock_domain.get((entry["source_clock"] or "").replace("$glbnet$", "")))
        destination = clock_domain.get((entry["destination_clock"] or "").replace("$glbnet$", ""))
        if entry["destination_cell"] in stage_of:
            number = stage_of[entry["destination_cell"]]
            if entry["port"] != "LSR":
                unmatched.append((entry, "enters a reset synchronizer through its " + entry["port"] + " input"))
                continue
            pair_paths[number][source_domain].append(entry)
            continue
        if entry["port"] == "LSR":
            unmatched.append((entry, "asynchronous reset from another clock into a flop that is no reset "
                                     "synchronizer"))
            continue
        candidates = by_destination.get(entry["destination_net"], set())
        if not candidates:
            # Synthesis renamed the flop, so take the crossing of its source
            # flop into the same clock, if there is exactly one.
            candidates = {index for index in by_source.get(entry["source_net"], set())
                          if rows[index]["destination_domain"] == destination}
            if len(candidates) > 1:
                candidates = {index for index in candidates if rows[index]["source_domain"] == source_domain}
            if len(candidates) > 1:
                candidates = set()
        if candidates:
            for index in candidates:
                matched[index].append(entry)
        else:
            unmatched.append((entry, "in no listed crossing"))

    # Each routed synchronizer serves every instance of its group, on the
    # clock and from the source domains that the netlist gives them.
    lines = []
    covered = set()
    merged_lines = []
    routed_reset_rows = []
    for number, pair in enumerate(synchronizers["pairs"]):
        sources = pair_paths.get(number, {})
        if not pair["group"]:
            for source_domain, entries in sources.items():
                for entry in entries:
                    unmatched.append((entry, "reset synchronizer with no listed instance"))
            continue
        listed_sources = sorted({rows[index]["source_domain"] for instance in pair["group"]
                                 for (name, domain), indexes in reset_rows.items() if name == instance
                                 for index in indexes})
        for source_domain, entries in sorted(sources.items(), key=lambda item: str(item[0])):
            indexes = [index for instance in pair["group"] for index in reset_rows.get((instance, source_domain), [])]
            if not indexes:
                for entry in entries:
                    unmatched.append((entry, f"reset from {source_domain}, which the netlist gives no instance of "
                                             f"{pair['name']}"))
                continue
            covered.update(indexes)
            worst = max(clock_to_out + entry["route"] + entry["logic"] * lut + setup for entry in entries)
            routed_reset_rows.append((pair["name"], source_domain, len(entries), worst, len(pair["group"]) > 1))
        missing = [domain for domain in listed_sources if domain not in sources]
        if missing:
            print(f"  FAIL reset synchronizer {pair['name']}: no routed reset from {', '.join(missing)}")
            failures += 1
        if len(pair["group"]) > 1:
            merged_lines.append((pair["cells"][0], pair["domain"], pair["group"]))

    print(f"  {'instance':<46} {'kind':<22} {'from':<14} {'paths':>5} {'worst':>7} {'bound':>7}  result")
    table_rows = []
    for index, row in enumerate(rows):
        if row["kind"] == "reset_sync":
            if index not in covered:
                table_rows.append((row["instance"], row["kind"], row["source_domain"], 0, None, None,
                                   "FAIL, not found in the routed design"))
            continue
        entries = matched.get(index, [])
        limit = bound(row)
        worst = None
        if entries:
            worst = max(clock_to_out + entry["route"] + entry["logic"] * lut + setup for entry in entries)
        if row["kind"] == "FIFO storage":
            result = "read behind its pointer"
        elif not entries:
            result = "FAIL, not found in the routed design"
        elif limit is None:
            result = "no bound"
        elif worst >= limit:
            result = "FAIL"
        else:
            result = "PASS"
        table_rows.append((row["instance"], row["kind"], row["source_domain"], len(entries), worst, limit, result))
    for name, source_domain, count, worst, merged in routed_reset_rows:
        table_rows.append((name, "reset_sync", source_domain, count, worst, None,
                           "merged, no bound" if merged else "no bound"))
    table_rows.sort(key=lambda line: (line[0], line[1], line[2]))
    for instance, kind, source_domain, count, worst, limit, result in table_rows:
        if "FAIL" in result:
            failures += 1
        worst_text = "-" if worst is None else f"{worst:.3f}"
        limit_text = "-" if limit is None else f"{limit:.3f}"
        print(f"  {instance:<46} {kind:<22} {source_domain:<14} {count:>5} {worst_text:>7} {limit_text:>7}  {result}")
        lines.append(("``" + instance + "``", kind, source_domain, str(count), worst_text.replace("-", ""),
                      limit_text.replace("-", ""), result.split(", not")[0]))
    for entry, reason in unmatched:
        print(f"  FAIL routed crossing {reason}: {entry['source_net']} ({entry['source_clock']}) -> "
              f"{entry['destination_net']}.{entry['port']} ({entry['destination_clock']}, cell "
              f"{entry['destination_cell']}), {entry['route']:.3f} ns")
        failures += 1
    print("cdc: merged reset synchronizers")
    for cell, domain, group in merged_lines:
        print(f"  {cell} ({domain}) stands for {', '.join(group)}")

    # every cross-clock path that nextpnr timed must end in a listed crossing
    endpoints = {}
    for index, entries in matched.items():
        for entry in entries:
            endpoints[entry["destination_cell"]] = f"``{rows[index]['instance']}`` ({rows[index]['kind']})"
    for number, sources in pair_paths.items():
        for entries in sources.values():
            for entry in entries:
                endpoints[entry["destination_cell"]] = f"``{synchronizers['pairs'][number]['name']}`` (reset_sync)"

    def clock_name(text):
        net = re.sub(r"^(posedge|negedge) ", "", text).replace("$glbnet$", "")
        return "unclocked" if net == "<async>" else clock_domain.get(net, net)

    print("cdc: cross-clock paths timed by nextpnr")
    cross = 0
    pair_lines = []
    for path in report["critical_paths"]:
        if path["from"] == path["to"] or not path["path"]:
            continue
        cross += 1
        end = path["path"][-1]["to"]["cell"]
        start = path["path"][0]["from"]["cell"]
        total = sum(float(step["delay"]) for step in path["path"])
        asynchronous = "<async>" in (path["from"], path["to"])
        if end in endpoints:
            verdict = "ends in a listed crossing"
            ending = endpoints[end]
        elif asynchronous:
            verdict = "pad or clock cell input, outside this check"
            ending = f"``{end}``, outside this check"
        else:
            verdict = "FAIL, ends in no listed crossing"
            ending = f"``{end}``, in no listed crossing"
            failures += 1
        print(f"  {path['from']} -> {path['to']}: {total:.3f} ns, {start} -> {end}, {verdict}")
        pair_lines.append((clock_name(path["from"]), clock_name(path["to"]), f"{total:.2f}", ending))
    if cross == 0:
        print("  none reported")

    print("cdc: clock cells as placed")
    for cell in sorted(measured["clock_cells"], key=lambda item: (item["type"], item["cell"])):
        print(f"  {cell['type']:<12} {cell['bel']:<24} {cell['cell']}")
    if not measured["clock_cells"]:
        print("cdc: FAIL no clock cells in the routed design")
        failures += 1

    table = render_table(("Instance", "Synchronizer", "From", "Paths", "Worst (ns)", "Bound (ns)", "Result"), lines)
    merged_table = render_merged(merged_lines)
    pairs_table = render_table(("From", "To", "Max (ns)", "Ends in"), sorted(pair_lines))
    if planted_delays is not None or planted_listed is not None:
        print("cdc-routed: PASS" if failures == 0 else "cdc-routed: FAIL")
        return 1 if failures else 0
    with open(os.path.join(arguments.out, "routed.rst"), "w") as handle:
        handle.write(table + "\n" + merged_table + "\n" + pairs_table)
    print(f"cdc: wrote {arguments.out}/routed.rst")
    if arguments.update_doc:
        replace_block(arguments.update_doc, ROUTED_START, ROUTED_END, table)
        replace_block(arguments.update_doc, MERGED_START, MERGED_END, merged_table)
        replace_block(arguments.update_doc, PAIRS_START, PAIRS_END, pairs_table)
        print(f"cdc: rewrote the routed tables in {arguments.update_doc}")
    print(f"cdc: {len(lines)} crossings with routed delays, {failures} failing")
    print("cdc-routed: PASS" if failures == 0 else "cdc-routed: FAIL")
    return 1 if failures else 0


# Planted crossings, each in a copy of the design: file, text, replacement,
# and the source and problem that the check must report.
PLANTED = [
    ("unsynchronized-level", "rtl/link/credit_rx.sv",
     "else            credit_locked <= locked_seen && count_known;",
     "else            credit_locked <= locked && count_known;",
     r"^credit\.locked$", r"no synchronized enable"),
    ("logic-ahead", "rtl/link/host_link_rx.sv",
     ".data_in  (stop_request),",
     ".data_in  (stop_request | retrain_request),",
     r"^core\.port_a\.issuer\.retrain_request$", r"logic ahead of the synchronizer"),
    ("held-data-unqualified", "rtl/lib/sync_handshake.sv",
     "      else if (request_seen && !acknowledge)\n        destination_data <= held;",
     "      else\n        destination_data <= held;",
     r"\.held\[\d+\]$", r"no synchronized enable"),
    ("tapped-first-stage", "rtl/lib/sync_level.sv",
     "assign data_out = second;",
     "assign data_out = second & first;",
     r".", r"first stage drives 2 inputs"),
    ("reset-without-synchronizer", "rtl/link/backend_link_tx.sv",
     "  reset_sync link_reset_sync (\n    .clock     (tx_clk),\n    .reset_in  (tx_reset),\n    .reset_out (link_reset)\n  );",
     "  assign link_reset = tx_reset | core_reset;",
     r"^clocks\.core_sync\.stages", r"no synchronizer \(ARST input\)"),
]


def planted_netlist(arguments, name, path, text, replacement):
    """Plant one edit in a copy of the RTL and elaborate it. Give the netlist, or None after a FAIL line."""
    import subprocess
    import plant
    work = os.path.join(arguments.work, name)
    plant.copy_tree(work, ["rtl"])
    try:
        plant.replace_edit([(text, replacement)])(work, path)
    except plant.NotPlanted as error:
        print(f"cdc: planted {name}: FAIL, {error} in {path}")
        return None
    sources = [os.path.join(work, source) for source in arguments.sources]
    netlist = os.path.join(work, "netlist.json")
    print(f"cdc: planted {name}: {path}")
    if subprocess.run(["flow/cdc_netlist.sh", netlist] + sources).returncode != 0:
        print(f"cdc: planted {name}: FAIL, the copy does not elaborate")
        return None
    return netlist


def planted(arguments):
    failures = 0
    for name, path, text, replacement, source_pattern, problem_pattern in PLANTED:
        netlist = planted_netlist(arguments, name, path, text, replacement)
        if netlist is None:
            failures += 1
            continue
        analysis = Analysis(Design(netlist))
        crossings, _ = classify(analysis)
        caught = [record for record in crossings if record["problem"]
                  and re.search(source_pattern, record["source"])
                  and re.search(problem_pattern, record["problem"])]
        if caught:
            record = caught[0]
            print(f"cdc: planted {name}: caught, {record['source']} -> {record['destination']}: {record['problem']}")
        else:
            print(f"cdc: planted {name}: MISSED")
            failures += 1

    # a crossing left out of the document
    document = os.path.join(arguments.work, "clocking.rst")
    with open(arguments.doc) as handle:
        lines = handle.read().split("\n")
    start = lines.index(DOC_START.strip())
    dropped = start + 5
    print(f"cdc: planted table-row: dropping '{lines[dropped].strip()}' from a copy of {arguments.doc}")
    with open(document, "w") as handle:
        handle.write("\n".join(lines[:dropped] + lines[dropped + 1:]))
    with open(os.path.join(arguments.out, "crossings.rst")) as handle:
        table = handle.read()
    if check_document(document, table, False):
        print("cdc: planted table-row: MISSED")
        failures += 1
    else:
        print("cdc: planted table-row: caught")

    # a new reset-domain crossing, and one left out of the document
    failures += planted_reset_crossings(arguments)

    total = len(PLANTED) + 1 + len(RESET_PLANTED) + 1
    print(f"cdc: planted {total} faults, {total - failures} caught")
    print("cdc: planted PASS" if failures == 0 else "cdc: planted FAIL")
    return 1 if failures else 0


# Planted reset-domain crossing: file, text, replacement, and the source of
# the boundary that the check must report as missing from the document.
RESET_PLANTED = [
    ("new-reset-crossing", "rtl/trace/trace_unit.sv",
     ".reset (sdram_reset), .data_in (!usb_down_sdram)",
     ".reset (sdram_reset || usb_down_sdram), .data_in (!usb_down_sdram)",
     r"trace\.usb_up_level"),
    ("frame-ready-unregistered", "rtl/link/backend_link_tx.sv",
     ".READY_REGISTER  (1'b1)",
     ".READY_REGISTER  (1'b0)",
     r"backend_tx\.frame_fifo"),
]


def listed_reset_keys(path):
    with open(path) as handle:
        return {tuple(row[:2]) + (row[3],) for row in parse_reset_table(handle.read())}


def planted_reset_crossings(arguments):
    failures = 0
    for name, path, text, replacement, source_pattern in RESET_PLANTED:
        netlist = planted_netlist(arguments, name, path, text, replacement)
        if netlist is None:
            failures += 1
            continue
        _, boundaries = reset_boundaries(Analysis(Design(netlist)))
        rows = reset_rows(boundaries)
        listed = listed_reset_keys(arguments.doc)
        new = [row for row in rows if tuple(row[:2]) + (row[3],) not in listed and re.search(source_pattern, row[1])]
        if new and not check_reset_document(arguments.doc, rows, False):
            print(f"cdc: planted {name}: caught, {new[0][0]} from {new[0][1]} to {new[0][3]} is not listed")
        else:
            print(f"cdc: planted {name}: MISSED")
            failures += 1

    # a listed boundary dropped from a copy of the document
    with open(os.path.join(arguments.out, "reset_crossings.json")) as handle:
        found = json.load(handle)
    boundaries = {(entry["reset"], entry["source"], entry["consumer"]):
                  dict(entry, signals=set(entry["signals"]), consumer_resets=set(entry["consumer_resets"]))
                  for entry in found}
    rows = reset_rows(boundaries)
    with open(arguments.doc) as handle:
        text = handle.read()
    head, rest = text.split(RESET_START, 1)
    body, tail = rest.split(RESET_END, 1)
    lines = body.split("\n")
    starts = [index for index, line in enumerate(lines) if line.startswith("   * - ")]
    if len(starts) < 3:
        print("cdc: planted reset-table-row: FAIL, the reset crossing table has no rows to drop")
        return failures + 1
    first, end = starts[1], starts[2]
    print(f"cdc: planted reset-table-row: dropping '{lines[first].strip()}' from a copy of {arguments.doc}")
    document = os.path.join(arguments.work, "clocking_reset.rst")
    with open(document, "w") as handle:
        handle.write(head + RESET_START + "\n".join(lines[:first] + lines[end:]) + RESET_END + tail)
    if check_reset_document(document, rows, False):
        print("cdc: planted reset-table-row: MISSED")
        failures += 1
    else:
        print("cdc: planted reset-table-row: caught")
    return failures


def main():
    parser = argparse.ArgumentParser(description="clock-domain crossing check")
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("structural", help="every crossing of the synthesized netlist")
    check.add_argument("netlist")
    check.add_argument("--out", default="build/cdc")
    check.add_argument("--doc", help="document whose crossing table must match")
    check.add_argument("--update-doc", action="store_true")
    bounds = sub.add_parser("routed", help="routed delay of every crossing against its bound")
    bounds.add_argument("--crossings", default="build/cdc/crossings.json")
    bounds.add_argument("--delays", default="build/cdc/delays.json")
    bounds.add_argument("--report", required=True)
    bounds.add_argument("--routed", required=True)
    bounds.add_argument("--out", default="build/cdc")
    bounds.add_argument("--update-doc", help="document whose routed table is rewritten")
    bounds.add_argument("--plant", action="store_true", help="also check that planted routed faults fail")
    plant = sub.add_parser("planted", help="plant faults in copies and check that each is caught")
    plant.add_argument("--work", default="build/cdc/planted")
    plant.add_argument("--out", default="build/cdc")
    plant.add_argument("--doc", default="doc/clocking.rst")
    plant.add_argument("sources", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "structural":
            return structural(arguments)
        if arguments.command == "planted":
            return planted(arguments)
        if arguments.command == "routed":
            return routed(arguments)
    except (CheckError, KeyError, ValueError, OSError, json.JSONDecodeError) as error:
        print(f"cdc: FAIL {type(error).__name__}: {error}")
        return 1
    return 1


if __name__ == "__main__":
    sys.exit(main())
