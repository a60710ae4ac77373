"""Functional patch between two synthesized netlists of the top"""

import argparse
import gzip
import hashlib
import re
import sys

sys.setrecursionlimit(200000)

CELL_PATTERN = re.compile(r"^[ \t]*([A-Za-z0-9_]+)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\((.*?)\);",
                          re.MULTILINE | re.DOTALL)
PIN_PATTERN = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\\\S+\s|[^()\s{}]+|\{[^}]*\})\s*\)")
PORT_PATTERN = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"eco_patch.py: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """Name without the escape and its closing space"""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def macro_directions(lef_files):
    """Pin directions of the macros, from their abstracts"""
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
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
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def cell_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions over their input pins"""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if not re.fullmatch(r"[A-Za-z0-9_!*+() ]*", text):
                        fail(f"{path}: cannot read the function of {cell}/{pin}: {text}")
                    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "0", expression))
                    functions.setdefault(cell, {})[pin] = compile(f"({expression}) & mask", cell, "eval")
    if not functions:
        fail("no cell functions read")
    return functions


def leaf_value(name, width):
    """Random value of a port or boundary pin, the same in both netlists"""
    value = 0
    block = 0
    while value.bit_length() < width:
        value = (value << 256) | int(hashlib.sha256(f"{name}/{block}".encode()).hexdigest(), 16)
        block += 1
    return value & ((1 << width) - 1)


class Netlist:
    """One flat module: cells, pins, drivers and ports"""

    def __init__(self, path, macros):
        with open(path) as handle:
            text = handle.read()
        if len(re.findall(r"^\s*module\s", text, re.MULTILINE)) != 1:
            fail(f"{path}: expected one module")
        if re.search(r"^\s*assign\s", text, re.MULTILINE):
            fail(f"{path}: assign statements are not read")
        if re.search(r"\d+'[bh]", text):
            fail(f"{path}: constants on pins are not read")
        self.path = path
        self.ports = {}
        for direction, high, low, name in PORT_PATTERN.findall(text):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        for match in CELL_PATTERN.finditer(text):
            master = match.group(1)
            if master in KEYWORDS:
                continue
            name = plain(match.group(2))
            pins = {}
            for pin, net in PIN_PATTERN.findall(match.group(3)):
                if net.startswith("{"):
                    # A bus of a macro pin, most significant bit first
                    bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^\s,{}]+", net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = plain(net)
            self.cells[name] = (master, pins)
        if not self.cells:
            fail(f"{path}: no cells read")
        self.macros = macros
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
        self.memo = {}
        self.values = {}

    def is_output(self, master, pin):
        if master in self.macros:
            if pin not in self.macros[master]:
                fail(f"{self.path}: {master} has no pin {pin} in its abstract")
            return self.macros[master][pin] == "OUTPUT"
        return pin in CELL_OUTPUTS

    def is_boundary(self, name):
        master = self.cells[name][0]
        return master in self.macros or master.startswith(("DFF", "SDF", "ICG"))

    def signature(self, net):
        """Hash of the logic that drives a net, down to ports and boundary cells"""
        if net in self.memo:
            return self.memo[net]
        if net not in self.drivers:
            fail(f"{self.path}: net {net} has no driver")
        cell, pin = self.drivers[net]
        if cell == "port":
            text = f"port {pin}"
        elif self.is_boundary(cell):
            text = f"cell {cell} {pin}"
        else:
            master, pins = self.cells[cell]
            inputs = " ".join(f"{name}={self.signature(pins[name])}" for name in sorted(pins)
                              if not self.is_output(master, name))
            text = f"{master} {pin} ({inputs})"
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest

    def value(self, net, functions, width):
        """Simulated value of a net, for random leaf values"""
        if net in self.values:
            return self.values[net]
        if net not in self.drivers:
            fail(f"{self.path}: net {net} has no driver")
        cell, pin = self.drivers[net]
        if cell == "port":
            result = leaf_value(f"port {pin}", width)
        elif self.is_boundary(cell):
            result = leaf_value(f"cell {cell} {pin}", width)
        else:
            master, pins = self.cells[cell]
            if master not in functions or pin not in functions[master]:
                fail(f"{self.path}: no function for {master}/{pin}")
            inputs = {name: self.value(inner, functions, width) for name, inner in pins.items()
                      if not self.is_output(master, name)}
            result = eval(functions[master][pin], {}, {"v": inputs, "mask": (1 << width) - 1})
        self.values[net] = result
        return result

    def endpoints(self):
        """Every input pin of a boundary cell and every output port, with the net it reads"""
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_boundary(name):
                continue
            for pin, net in pins.items():
                if not self.is_output(master, pin):
                    found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found

    def cone(self, net, gates):
        """Add the combinational cells that drive a net to a set"""
        cell, _ = self.drivers[net]
        if cell == "port" or self.is_boundary(cell) or cell in gates:
            return
        gates.add(cell)
        master, pins = self.cells[cell]
        for pin, inner in pins.items():
            if not self.is_output(master, pin):
                self.cone(inner, gates)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a macro, repeated")
    parser.add_argument("--liberty", action="append", default=[], help="cell library, repeated")
    parser.add_argument("--width", type=int, default=2048, help="random patterns for each endpoint")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True, help="readable list of what changed")
    arguments = parser.parse_args()

    macros = macro_directions(arguments.lef)
    print(f"reading {arguments.base}")
    base = Netlist(arguments.base, macros)
    print(f"reading {arguments.new}")
    new = Netlist(arguments.new, macros)
    if base.ports != new.ports:
        fail("the two netlists have different ports")

    # Compare each endpoint's function
    # Synthesis of the patched RTL builds many unchanged cones differently, so each endpoint is compared by its
    # values under the same random values of ports and boundary pins in both netlists. The ECO's netlist is then
    # proved equal to the patched RTL, which catches a change that the patterns missed.
    functions = cell_functions(arguments.liberty)
    base_ends = base.endpoints()
    new_ends = new.endpoints()
    removed = sorted(set(base_ends) - set(new_ends))
    if removed:
        fail(f"{len(removed)} endpoints of the base are gone, first {removed[0]}")
    changed = []
    for end, net in sorted(new_ends.items()):
        if end not in base_ends or new.value(net, functions, arguments.width) != \
                base.value(base_ends[end], functions, arguments.width):
            changed.append(end)
    new_cells = sorted({cell for cell, _ in new_ends if cell != "port" and cell not in base.cells})
    changed_existing = [end for end in changed if end[0] != "port" and end[0] in base.cells]
    if any(end[0] == "port" for end in changed):
        fail("an output port's cone changed, which this patch does not handle")
    print(f"{len(new_ends)} endpoints, {len(changed)} changed, {len(new_cells)} new boundary cells")

    # Collect the new cones
    gates = set()
    for end in changed:
        gates_before = len(gates)
        new.cone(new_ends[end], gates)
    for cell in new_cells:
        master, pins = new.cells[cell]
        for pin, net in pins.items():
            if not new.is_output(master, pin):
                new.cone(net, gates)

    # Name the cells and nets of the patch
    # Gates get new names; boundary cells keep the register names of the source.
    gate_names = {cell: f"eco_{index}" for index, cell in enumerate(sorted(gates))}
    net_names = {}

    def reference(net):
        cell, pin = new.drivers[net]
        if cell == "port":
            return f"port {tcl_word(pin)}"
        if cell in gate_names:
            if net not in net_names:
                net_names[net] = f"eco_net_{len(net_names)}"
            return f"net {net_names[net]}"
        if cell in new_cells:
            if net not in net_names:
                net_names[net] = f"eco_net_{len(net_names)}"
            return f"net {net_names[net]}"
        return f"pin {tcl_word(cell)} {pin}"

    lines = ["# Generated by scripts/eco_patch.py from the base and patched netlists; do not edit"]
    lines.append("set eco_patch(gates) {")
    for cell in sorted(gates, key=lambda name: int(gate_names[name].split("_")[1])):
        master, pins = new.cells[cell]
        connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{gate_names[cell]} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_patch(boundary) {")
    for cell in new_cells:
        master, pins = new.cells[cell]
        connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl_word(cell)} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_patch(rewired) {")
    for cell, pin in changed_existing:
        lines.append(f"  {{{tcl_word(cell)} {pin} {{{reference(new_ends[(cell, pin)])}}}}}")
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Write the readable list
    with open(arguments.report, "w") as handle:
        handle.write(f"base netlist {arguments.base}\nnew netlist {arguments.new}\n")
        handle.write(f"endpoints {len(new_ends)}, changed {len(changed)}\n")
        handle.write(f"new boundary cells {len(new_cells)}\n")
        for cell in new_cells:
            handle.write(f"  new {new.cells[cell][0]} {cell}\n")
        handle.write(f"existing endpoints with a new cone {len(changed_existing)}\n")
        for cell, pin in changed_existing:
            handle.write(f"  changed {cell}/{pin}\n")
        handle.write(f"gates of the new cones {len(gates)}\n")
        masters = {}
        for cell in gates:
            masters[new.cells[cell][0]] = masters.get(new.cells[cell][0], 0) + 1
        for master in sorted(masters):
            handle.write(f"  {master} {masters[master]}\n")
    print(f"wrote {arguments.out}: {len(gates)} gates, {len(new_cells)} boundary cells, "
          f"{len(changed_existing)} rewired pins")


if __name__ == "__main__":
    main()
