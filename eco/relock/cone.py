#!/usr/bin/env python3
"""Changed logic cone for a functional ECO

Takes the fan-in cone of the changed registers from the resynthesized netlist, and ends it wherever the routed
layout already holds a net with the same function, so that only logic the layout lacks is added. Functions are
compared by simulating both netlists' combinational logic on the same random values of the registers, macro
outputs and input ports that they share (register names match; gate and net names do not). A net of the new
netlist whose complement the layout holds takes a new inverter. The choice stands or falls with the sign-off's
equivalence check of the patched layout against the new netlist.
"""

import argparse
import gzip
import json
import random
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
INLINE = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(.+?)\s*;\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")
PATTERNS = 4096
# wire length in database units that an inverter is worth when a complement is chosen over the net itself
INVERTER_COST = 20000


def net_name(text):
    """A netlist's net reference as a plain name: escapes dropped, bit selects kept."""
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        return name + rest.strip()
    return text.replace(" ", "")


def read_directions(lef_paths):
    """Pin directions of every cell in the LEF files."""
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(liberty_paths):
    """The output functions of the combinational cells, as Python expressions over their input pins."""
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            if "ff (" in body or "latch (" in body or "clock_gating" in body:
                continue
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*?)"
                                   r"\bfunction\s*:\s*\"([^\"]+)\"", body):
                expression = pin.group(3).strip()
                if expression in ("0", "1"):
                    expression = "MASK" if expression == "1" else "0"
                expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions.setdefault(cell.group(1), {})[pin.group(1)] = expression
    return functions


class Netlist:
    """One flat module as Yosys or OpenROAD writes it."""

    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.drivers = {}
        self.loads = {}
        self.read(path)
        for name, (master, pins) in self.cells.items():
            cell_directions = directions.get(master)
            if cell_directions is None:
                sys.exit(f"cone: no LEF gives the pins of {master} ({name})")
            for pin, net in pins.items():
                if cell_directions.get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.drivers[port] = ("port", port)

    def read(self, path):
        current = None
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            index += 1
            port = PORT.match(line)
            if port:
                width = port.group(2)
                for name in [net_name(name) for name in port.group(3).split(",")]:
                    bits = [name]
                    if width:
                        high, low = [int(value) for value in width.strip()[1:-1].split(":")]
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    (self.inputs if port.group(1) == "input" else self.outputs).update(bits)
                continue
            assign = ASSIGN.match(line)
            if assign:
                self.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            cell = CELL.match(line)
            if cell and cell.group(1) not in ("module", "input", "output", "wire", "assign"):
                current = (cell.group(1), net_name(cell.group(2)), {})
                continue
            # OpenROAD writes a cell's pins on the line of its name
            if current is None and re.match(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\(\.", line):
                text = line
                while not text.rstrip().endswith(");"):
                    text += lines[index]
                    index += 1
                master, rest = text.split(None, 1)
                if rest.startswith("\\"):
                    name, _, rest = rest[1:].partition(" ")
                else:
                    name, _, rest = rest.partition(" ")
                    name, _, tail = name.partition("(")
                    rest = "(" + tail + rest
                pins = {pin: net_name(net) for pin, net in INLINE.findall(rest) if net.strip()}
                self.cells[net_name(name)] = (master, pins)
                continue
            if current is not None:
                pin = PIN.match(line)
                if pin and pin.group(2).strip():
                    current[2][pin.group(1)] = net_name(pin.group(2))
                elif line.strip() == ");":
                    self.cells[current[1]] = (current[0], current[2])
                    current = None

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


class Simulator:
    """Random simulation of a netlist's combinational logic from its registers, macros and input ports."""

    def __init__(self, netlist, functions, values, held):
        self.netlist = netlist
        self.functions = functions
        self.values = values
        self.held = held
        self.cache = {}
        self.mask = (1 << PATTERNS) - 1

    def source_value(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(PATTERNS)
        return self.values[key]

    def value(self, net):
        net = self.netlist.resolve(net)
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.cache:
                pending.pop()
                continue
            if re.fullmatch(r"\d*'[bh]([01])", current):
                self.cache[current] = self.mask if current.endswith("1") else 0
                pending.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.cache[current] = 0
                pending.pop()
                continue
            instance, pin = driver
            if instance == "port":
                base = current.split("[")[0]
                self.cache[current] = self.held[base] if base in self.held else self.source_value(("port", current))
                pending.pop()
                continue
            master, pins = self.netlist.cells[instance]
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                self.cache[current] = self.source_value(("cell", instance, pin))
                pending.pop()
                continue
            inputs = [self.netlist.resolve(net) for input_pin, net in pins.items() if input_pin != pin]
            missing = [input_net for input_net in inputs if input_net not in self.cache]
            if missing:
                pending.extend(missing)
                continue
            scope = {input_pin: self.cache[self.netlist.resolve(net)] for input_pin, net in pins.items()
                     if input_pin != pin}
            scope["MASK"] = self.mask
            self.cache[current] = eval(expression, {}, scope) & self.mask
            pending.pop()
        return self.cache[net]


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_source(master, functions, pin):
    return functions.get(master, {}).get(pin) is None


def read_places(def_path):
    """Placed instances of a DEF, by name."""
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match and not match.group(2).startswith(("FILLER", "TAPCELL")):
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="the resynthesized netlist")
    parser.add_argument("--layout", required=True, help="the routed layout's netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout's DEF, for its places")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the cells' pin directions")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files with the cells' functions")
    parser.add_argument("--register", action="append", required=True, help="a changed register, by instance name")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--inverter", required=True, help="the inverter cell for a complemented match")
    parser.add_argument("--prefix", default="eco", help="prefix of the new gates' and nets' names")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="JSON file of the cone")
    args = parser.parse_args()

    random.seed(args.seed)
    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    print(f"cone: {len(functions)} combinational cells from Liberty")
    synth = Netlist(args.synth, directions)
    layout = Netlist(args.layout, directions)
    places = read_places(args.def_path)
    mask = (1 << PATTERNS) - 1
    held = {}
    for entry in args.hold:
        port, value = entry.split("=")
        held[port] = mask if value == "1" else 0

    # Registers, macro outputs and ports take the same random values in both netlists.
    values = {}
    synth_sim = Simulator(synth, functions, values, held)
    layout_sim = Simulator(layout, functions, values, held)

    # the layout's nets by function, the changed registers' old inputs aside
    old_inputs = {register: layout.resolve(layout.cells[register][1]["D"]) for register in args.register}
    signatures = {}
    for net in sorted(set(layout.drivers)):
        if net in old_inputs.values():
            continue
        signatures.setdefault(layout_sim.value(net), []).append(net)
    print(f"cone: {len(signatures)} distinct functions among {len(layout.drivers)} layout nets")

    # Of several layout nets with one function, take the one whose driver stands nearest the changed registers.
    centre = [sum(places[register][axis] for register in args.register) / len(args.register) for axis in (0, 1)]

    def distance(net):
        driver = layout.drivers[net]
        if driver[0] == "port":
            return 10 ** 9
        x, y = places.get(driver[0], (10 ** 9, 10 ** 9))
        return abs(x - centre[0]) + abs(y - centre[1])

    def matchable(signature):
        ones = bin(signature).count("1")
        return 16 <= ones <= PATTERNS - 16

    gates = {}
    boundary = {}
    inverted = {}
    outputs = {register: synth.resolve(synth.cells[register][1]["D"]) for register in args.register}
    pending = list(outputs.values())
    while pending:
        net = synth.resolve(pending.pop())
        if net in gates or net in boundary or net in inverted:
            continue
        signature = synth_sim.value(net)
        direct = signatures.get(signature, []) if matchable(signature) else []
        complement = signatures.get(signature ^ mask, []) if matchable(signature) else []
        driver = synth.drivers.get(net)
        if driver is None:
            sys.exit(f"cone: net {net} has no driver in the resynthesized netlist")
        instance, pin = driver
        source = instance == "port" or is_source(synth.cells[instance][0], functions, pin)
        # A complement nearer by more than an inverter's worth of wire wins over a far net of the same function.
        best_direct = min(direct, key=distance) if direct else None
        best_complement = min(complement, key=distance) if complement else None
        if best_complement is not None and (best_direct is None
                                            or distance(best_complement) + INVERTER_COST < distance(best_direct)):
            inverted[net] = best_complement
            continue
        if best_direct is not None:
            boundary[net] = {"net": best_direct, "by": f"same function as layout net {best_direct}"}
            continue
        if source:
            sys.exit(f"cone: {instance}/{pin} feeds the cone but the layout has no net with its value")
        gates[net] = instance
        master, pins = synth.cells[instance]
        for input_pin, input_net in pins.items():
            if input_pin != pin:
                pending.append(input_net)

    # name the new gates and inner nets
    new_nets = sorted(gates) + sorted(inverted)
    inner = {net: f"{args.prefix}_net_{index}" for index, net in enumerate(new_nets)}

    def mapped(net):
        net = synth.resolve(net)
        return inner[net] if net in inner else boundary[net]["net"]

    cells = []
    for index, net in enumerate(sorted(gates)):
        master, pins = synth.cells[gates[net]]
        cells.append({"name": f"{args.prefix}_cell_{index}", "master": master, "from": gates[net],
                      "pins": {pin: mapped(pin_net) for pin, pin_net in sorted(pins.items())}})
    for index, net in enumerate(sorted(inverted)):
        cells.append({"name": f"{args.prefix}_inverter_{index}", "master": args.inverter, "from": "complement",
                      "pins": {"A": inverted[net], "Y": inner[net]}})

    result = {
        "registers": {register: {"net": mapped(net), "old_net": old_inputs[register]}
                      for register, net in outputs.items()},
        "cells": cells,
        "boundary": {net: entry for net, entry in sorted(boundary.items())},
        "inverted": {inner[net]: layout_net for net, layout_net in sorted(inverted.items())},
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=2)
        handle.write("\n")
    print(f"cone: {len(cells)} gates from {len(boundary)} boundary nets into {len(outputs)} registers")
    for net, entry in sorted(boundary.items()):
        print(f"cone: boundary {net} -> {entry['net']} ({entry['by']})")
    for cell in cells:
        print(f"cone: gate {cell['name']} {cell['master']} {cell['pins']}")


if __name__ == "__main__":
    main()
