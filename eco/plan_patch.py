#!/usr/bin/env python3
"""Plans the logic difference of release 1.1 on the routed 1.0 top.

The planner simulates three netlists from the same random register, port and
macro-output values: the patched RTL in Yosys's generic cells (for signals by
their RTL names), the patched synthesis, and the routed 1.0 netlist. A net of
the patched synthesis whose values equal those of a 1.0 net is taken from the
1.0 netlist, so the patch holds only what 1.0 lacks. Equal values on random
stimulus are a match, not a proof, and sign-off's equivalence check against
the patched synthesis is what proves the result.

Usage: eco/plan_patch.py GENERIC_JSON SYNTH_V ROUTED_V LIBERTY_DIR OUT_JSON
"""

import collections
import glob
import gzip
import json
import random
import re
import sys

VECTORS = 8192
MASK = (1 << VECTORS) - 1
ACTIVITY = 64
SEED = 11

# The changed registers of 1.1: the new flag, whose whole next-state cone is
# new logic, and the two read-data bits that take a term at their mux output
FLAG = "u_regs.limit_q"
READ_BITS = {3: "u_cdc.fabric_rdata[3]", 4: "u_cdc.fabric_rdata[4]"}
PREFIX = "eco1_"


def fail(text):
    sys.exit(f"plan_patch: FAIL {text}")


# Liberty ------------------------------------------------------------------

def read_liberty(folder):
    cells = {}
    paths = sorted(glob.glob(f"{folder}/asap7sc7p5t_*_[RL]VT_SS_*.lib*"))
    if not paths:
        fail(f"no ASAP7 Liberty in {folder}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", chunk))
            pins = {}
            for pin, body in re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", chunk, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                pins[pin] = (direction.group(1) if direction else None, function.group(1) if function else None)
            cells[name] = {"sequential": sequential or name.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")), "pins": pins}
    return cells


def compile_function(text):
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"~\s*(\w+)", r"(MASK ^ \1)", expression)
    expression = re.sub(r"~\s*\(", "MASK ^ (", expression)
    names = sorted(set(re.findall(r"\b[A-Z]\w*\b", expression)) - {"MASK"})
    return names, compile(expression.strip(), text, "eval")


# Netlists -----------------------------------------------------------------

class Netlist:
    """A flat netlist: cells with pin-to-net maps, and each net's driver."""

    def __init__(self):
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = []
        self.aliases = {}


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_verilog(path, liberty, macros):
    netlist = Netlist()
    text = open(path).read()
    body = text[text.index("module"):]
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = clean(name)
            if direction != "input":
                continue
            if width:
                high, low = map(int, width[1:-1].split(":"))
                netlist.inputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                netlist.inputs.append(name)
    for left, right in re.findall(r"^\s*assign\s+(\S+(?: \[\d+\])?)\s*=\s*(\S+(?: \[\d+\])?)\s*;", body, re.M):
        netlist.aliases[clean(left).replace(" ", "")] = clean(right).replace(" ", "")
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for kind, name, pins in pattern.findall(body):
        if kind in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net.startswith("{"):
                # A macro's bus, most significant bit first
                bits = [clean(bit).replace(" ", "") for bit in re.split(r",(?![^\[]*\])", net.strip("{} \n"))]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = clean(net).replace(" ", "")
        name = clean(name)
        netlist.cells[name] = (kind, connections)
        library = liberty.get(kind)
        for pin, net in connections.items():
            if library is None and macros.get(kind, {}).get(pin.split("[")[0]) == "output":
                netlist.driver[net] = (name, pin)
            elif library and library["pins"].get(pin, (None,))[0] == "output":
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


def register_name(instance):
    return instance.split("$")[0]


# Simulation ---------------------------------------------------------------

class Values:
    """Random values of sources. In each vector a bus is either uniform or
    all zeros or all ones with one or two bits flipped, so that decoders of
    its words see both outcomes."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.groups = {}
        self.values = {}

    def source(self, key):
        if key not in self.values:
            group, _, index = key.rpartition("[") if key.endswith("]") else (key, "", "")
            bit = int(index[:-1]) if index[:-1].isdigit() else 0
            if group not in self.groups:
                modes = []
                for _ in range(VECTORS):
                    mode = self.random.choice(("uniform", "uniform", "zeros", "ones"))
                    flips = {self.random.randrange(16) for _ in range(self.random.randrange(3))}
                    modes.append((mode, flips))
                self.groups[group] = modes
            bits = 0
            for vector, (mode, flips) in enumerate(self.groups[group]):
                if mode == "uniform":
                    high = self.random.random() < 0.5
                else:
                    high = (mode == "ones") != (bit % 16 in flips)
                if high:
                    bits |= 1 << vector
            self.values[key] = bits
        return self.values[key]


def simulate_cells(netlist, liberty, values, functions, scan_off):
    """Values of every net of a cell-level netlist."""
    known = {}
    for net in netlist.inputs:
        known[net] = 0 if net in scan_off else values.source(net)
    known["1'b0"] = 0
    known["1'b1"] = MASK
    for name, (kind, pins) in netlist.cells.items():
        library = liberty.get(kind)
        if library is None or library["sequential"]:
            for pin, net in pins.items():
                if library is None and netlist.driver.get(net) == (name, pin):
                    known[net] = values.source(f"{name}/{pin}")
                elif library is not None and library["pins"].get(pin, (None,))[0] == "output":
                    if pin == "QN":
                        known[net] = MASK ^ values.source(register_name(name))
                    elif pin == "Q":
                        known[net] = values.source(register_name(name))
                    else:
                        known[net] = values.source(f"{name}/{pin}")

    sys.setrecursionlimit(100000)

    def value(net):
        if net in known:
            return known[net]
        if net in netlist.aliases:
            known[net] = value(netlist.aliases[net])
            return known[net]
        if net not in netlist.driver:
            known[net] = values.source(f"undriven/{net}")
            return known[net]
        name, pin = netlist.driver[net]
        kind, pins = netlist.cells[name]
        if (kind, pin) not in functions:
            text = liberty[kind]["pins"][pin][1]
            if text is None:
                fail(f"{kind}/{pin} has no function")
            functions[(kind, pin)] = compile_function(text)
        names, code = functions[(kind, pin)]
        scope = {"MASK": MASK}
        for input_pin in names:
            scope[input_pin] = value(pins[input_pin])
        known[net] = eval(code, scope) & MASK
        return known[net]

    for net in list(netlist.driver):
        value(net)
    return known


def macro_ports(path):
    """Port directions of the macros and kit cells that the RTL instantiates."""
    design = json.load(open(path))
    return {name: {port: entry["direction"] for port, entry in module["ports"].items()}
            for name, module in design["modules"].items() if name != "ese_top"}


def simulate_generic(path, values):
    """Values of every named bit of Yosys's generic netlist of the RTL."""
    design = json.load(open(path))
    module = design["modules"]["ese_top"]
    names = {}
    for net, entry in module["netnames"].items():
        offset = entry.get("offset", 0)
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            position = offset + (len(bits) - 1 - index if entry.get("upto") else index)
            names.setdefault(bit, []).append(net if len(bits) == 1 else f"{net}[{position}]")
    known = {"0": 0, "1": MASK, "x": 0, "z": 0}
    for port, entry in module["ports"].items():
        if entry["direction"] == "input":
            for index, bit in enumerate(entry["bits"]):
                key = port if len(entry["bits"]) == 1 else f"{port}[{index}]"
                known[bit] = 0 if port == "scan_en" else values.source(key)
    driver = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if re.match(r"\$_(S?DFF|DLATCH|ALDFF|DFFSR)", kind):
            bit = cell["connections"]["Q"][0]
            register = sorted(names.get(bit, [f"{name}/Q"]), key=lambda text: (text.startswith("$"), len(text)))
            keys = [entry for entry in names.get(bit, []) if not entry.startswith("$")]
            known[bit] = values.source(keys[0]) if keys else values.source(register[0])
            for key in keys[1:]:
                values.values.setdefault(key, known[bit])
        elif kind.startswith("$_"):
            for pin in ("Y",):
                driver[cell["connections"][pin][0]] = cell
        else:
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for index, bit in enumerate(bits):
                        key = f"{clean(name)}/{port}" if len(bits) == 1 else f"{clean(name)}/{port}[{index}]"
                        known[bit] = values.source(key)

    sys.setrecursionlimit(100000)

    def value(bit):
        if bit in known:
            return known[bit]
        if bit not in driver:
            known[bit] = 0
            return 0
        cell = driver[bit]
        kind = cell["type"]
        pins = {pin: value(bits[0]) for pin, bits in cell["connections"].items() if pin != "Y"}
        if kind == "$_NOT_":
            result = MASK ^ pins["A"]
        elif kind == "$_AND_":
            result = pins["A"] & pins["B"]
        elif kind == "$_OR_":
            result = pins["A"] | pins["B"]
        elif kind == "$_XOR_":
            result = pins["A"] ^ pins["B"]
        elif kind == "$_XNOR_":
            result = MASK ^ pins["A"] ^ pins["B"]
        elif kind == "$_NAND_":
            result = MASK ^ (pins["A"] & pins["B"])
        elif kind == "$_NOR_":
            result = MASK ^ (pins["A"] | pins["B"])
        elif kind == "$_ANDNOT_":
            result = pins["A"] & (MASK ^ pins["B"])
        elif kind == "$_ORNOT_":
            result = pins["A"] | (MASK ^ pins["B"])
        elif kind == "$_MUX_":
            result = (pins["S"] & pins["B"]) | ((MASK ^ pins["S"]) & pins["A"])
        else:
            fail(f"generic cell {kind} is not simulated")
        known[bit] = result
        return result

    signals = {}
    for bit, entries in names.items():
        if isinstance(bit, int):
            for entry in entries:
                signals[entry] = value(bit)
    return signals


# Matching -----------------------------------------------------------------

def index_values(known, netlist):
    by_value = collections.defaultdict(list)
    for net, bits in known.items():
        if net in netlist.driver or net in netlist.inputs:
            by_value[bits].append(net)
    return by_value


def best(nets, netlist):
    # Prefer a net driven by a cell over a port, and the shortest name
    return sorted(nets, key=lambda net: (net in netlist.inputs, len(net), net))[0]


def active(bits):
    ones = bin(bits).count("1")
    return min(ones, VECTORS - ones) >= ACTIVITY


def find(bits, routed_index, routed):
    """A 1.0 net with these values, as (net, inverted) or None. A net that
    the stimulus seldom moves is never taken as a match."""
    if not active(bits):
        return None
    if bits in routed_index:
        return best(routed_index[bits], routed), False
    if (MASK ^ bits) in routed_index:
        return best(routed_index[MASK ^ bits], routed), True
    return None


def main():
    if len(sys.argv) != 6:
        fail("usage: eco/plan_patch.py GENERIC_JSON SYNTH_V ROUTED_V LIBERTY_DIR OUT_JSON")
    generic_path, synth_path, routed_path, liberty_dir, out_path = sys.argv[1:]
    liberty = read_liberty(liberty_dir)
    values = Values(SEED)
    functions = {}

    generic = simulate_generic(generic_path, values)
    macros = macro_ports(generic_path)
    synth = read_verilog(synth_path, liberty, macros)
    routed = read_verilog(routed_path, liberty, macros)
    synth_values = simulate_cells(synth, liberty, values, functions, {"scan_en"})
    routed_values = simulate_cells(routed, liberty, values, functions, {"scan_en"})
    routed_index = index_values(routed_values, routed)

    cells = []
    nets = {}
    report = []

    def routed_net(bits, why):
        match = find(bits, routed_index, routed)
        if match is None:
            fail(f"no 1.0 net carries {why}")
        return match

    # Flag register and its next-state cone, copied from the patched
    # synthesis down to the nets that 1.0 already has
    flags = [name for name, (kind, pins) in synth.cells.items() if register_name(name) == FLAG]
    if len(flags) != 1:
        fail(f"the patched synthesis has {len(flags)} registers named {FLAG}")
    flag = flags[0]
    flag_kind, flag_pins = synth.cells[flag]
    flag_q = flag_pins["QN"]
    scan_master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", flag_kind)
    if scan_master == flag_kind:
        fail(f"{flag} is a {flag_kind}, which has no scan twin")
    cells.append({"name": flag, "master": scan_master, "pins": {"D": None, "QN": f"{PREFIX}flag_qn"},
                  "role": "flag"})
    nets[flag_q] = f"{PREFIX}flag_qn"

    copied = set()

    def take(net):
        """The routed net that carries synthesis net NET, copying cells as needed."""
        if net in nets:
            return nets[net]
        bits = synth_values[net]
        match = find(bits, routed_index, routed)
        if match is not None and not match[1]:
            nets[net] = match[0]
            report.append(f"reused {match[0]} for {net}")
            return match[0]
        if net not in synth.driver:
            fail(f"synthesis net {net} has no driver and no 1.0 equal")
        name, pin = synth.driver[net]
        kind, pins = synth.cells[name]
        if liberty[kind]["sequential"]:
            fail(f"synthesis net {net} comes from register {name}, which 1.0 lacks")
        if match is not None:
            # The inverse is in 1.0: one inverter instead of a copied cone
            new_net = f"{PREFIX}n{len(nets)}"
            nets[net] = new_net
            cells.append({"name": f"{PREFIX}u{len(cells)}", "master": "INVx1_ASAP7_75t_R",
                          "pins": {"A": match[0], "Y": new_net}, "role": "flag logic"})
            report.append(f"inverted {match[0]} for {net}")
            return new_net
        new_net = f"{PREFIX}n{len(nets)}"
        nets[net] = new_net
        connections = {}
        for input_pin, input_net in pins.items():
            if input_pin == pin:
                continue
            connections[input_pin] = take(input_net)
        connections[pin] = new_net
        copied.add(name)
        cells.append({"name": f"{PREFIX}u{len(cells)}", "master": kind, "pins": connections, "role": "flag logic",
                      "from": name})
        return new_net

    cells[0]["pins"]["D"] = take(flag_pins["D"])

    # Read bits: the term enters at the output of each bit's 1.0 mux
    answer = routed_net(generic["u_cdc.answer"], "u_cdc.answer")
    table_response = routed_net(generic["table_response"], "table_response")
    address = {}
    for bit in (2, 3, 4, 5, 6):
        address[bit] = routed_net(generic[f"u_cdc.core_addr[{bit}]"], f"u_cdc.core_addr[{bit}]")
    report.append(f"answer {answer}, table_response {table_response}")
    report.append("address " + ", ".join(f"[{bit}] {net}" for bit, net in address.items()))

    def literal(match, positive):
        """A net that is high when the matched signal is POSITIVE."""
        net, inverted = match
        if inverted == (not positive):
            return net
        new_net = f"{PREFIX}n{len(nets)}"
        nets[new_net] = new_net
        cells.append({"name": f"{PREFIX}u{len(cells)}", "master": "INVx1_ASAP7_75t_R",
                      "pins": {"A": net, "Y": new_net}, "role": "read term"})
        return new_net

    def gate(master, pins, role):
        new_net = f"{PREFIX}n{len(nets)}"
        nets[new_net] = new_net
        pins = dict(pins)
        pins["Y"] = new_net
        cells.append({"name": f"{PREFIX}u{len(cells)}", "master": master, "pins": pins, "role": role})
        return new_net

    # Register read of offset 0 or 2 (addr[6:4] and addr[2] low) that the
    # crossing answers and the table port doesn't. The register read word
    # decodes the offset alone, whatever the region, and only the table
    # response overrides it.
    select_a = gate("AND3x1_ASAP7_75t_R", {"A": literal(answer, True), "B": literal(table_response, False),
                                           "C": literal(address[6], False)}, "read term")
    select_b = gate("AND3x1_ASAP7_75t_R", {"A": literal(address[5], False), "B": literal(address[4], False),
                                           "C": literal(address[2], False)}, "read term")
    select = gate("AND2x2_ASAP7_75t_R", {"A": select_a, "B": select_b}, "read term")
    # Bit 3: LIMIT at offset 2 (addr[3] high). Bit 4: the revision's 1 at offset 0.
    term = {
        3: gate("AND3x1_ASAP7_75t_R", {"A": select, "B": literal(address[3], True),
                                       "C": gate("INVx1_ASAP7_75t_R", {"A": f"{PREFIX}flag_qn"}, "read term")},
                "read term"),
        4: gate("AND2x2_ASAP7_75t_R", {"A": select, "B": literal(address[3], False)}, "read term"),
    }
    rewires = []
    for bit, register in READ_BITS.items():
        found = [name for name in routed.cells if register_name(name) == register]
        if len(found) != 1:
            fail(f"the routed 1.0 top has {len(found)} registers named {register}")
        old = routed.cells[found[0]][1]["D"]
        new = gate("OR2x2_ASAP7_75t_R", {"A": old, "B": term[bit]}, "read term")
        rewires.append({"instance": found[0], "pin": "D", "net": new, "was": old})

    plan = {"flag": flag, "cells": cells, "rewires": rewires,
            "copied_from_synthesis": sorted(copied), "notes": report}
    with open(out_path, "w") as handle:
        json.dump(plan, handle, indent=1)
    roles = collections.Counter(cell["role"] for cell in cells)
    print(f"plan_patch: {len(cells)} cells ({', '.join(f'{count} {role}' for role, count in roles.items())}), "
          f"{len(rewires)} pins rewired")
    for line in report:
        print(f"plan_patch: {line}")


if __name__ == "__main__":
    main()
