"""Scan chain tables and netlist copies for the netlist simulations"""

import argparse
import json
import re
import sys

CELL_PATTERN = re.compile(r"^[ \t]*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\((.*?)\);",
                          re.MULTILINE | re.DOTALL)
PIN_PATTERN = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
PASSING_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")


def fail(message):
    print(f"chains.py: {message}", file=sys.stderr)
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def chain_facts(chain, source):
    """Length, clock and end-to-end inversion of one chain, after checking the record against itself"""
    flops = [element for element in chain["elements"] if element["kind"] == "flop"]
    inverters = [element for element in chain["elements"] if element["kind"] == "inverter"]
    lockups = [element for element in chain["elements"] if element["kind"] not in ("flop", "inverter", "buffer")]
    name = f"{source} chain {chain['index']}"
    if chain["length"] != len(flops):
        fail(f"{name}: length {chain['length']} but {len(flops)} flops listed")
    if len(lockups) != chain.get("lockups", 0):
        fail(f"{name}: {chain.get('lockups', 0)} lockups recorded but {len(lockups)} listed")

    # Check the polarity that each flop records
    # Every flop inverts, so the k-th flop holds the inverse of the bit that entered when k is odd.
    for position, flop in enumerate(flops):
        if flop["inverted"] != (position % 2 == 0):
            fail(f"{name}: flop {position} ({flop['instance']}) records the wrong polarity")
    clocks = {flop["clock"] for flop in flops}
    if clocks != {chain["clock"]}:
        fail(f"{name}: chain clock {chain['clock']} but flops on {sorted(clocks)}")
    inverting = (len(flops) + len(inverters)) % 2 == 1
    return chain["length"], chain["clock"], inverting


def write_table(arguments):
    record = load(arguments.chains)
    block = load(arguments.block) if arguments.block else None
    facts = {}
    for chain in record["chains"]:
        facts[chain["index"]] = chain_facts(chain, record["design"]) + (f"own chain of {record['design']}",)

    # Take the blocks' chains from the block's own record
    for entry in record.get("block_chains", []):
        if block is None or entry["block"] != block["design"]:
            fail(f"chain {entry['index']} passes through {entry['block']}, whose record was not given")
        inner = [chain for chain in block["chains"] if chain["index"] == entry["block_chain"]]
        if len(inner) != 1:
            fail(f"chain {entry['index']}: {entry['block']} has no chain {entry['block_chain']}")
        facts[entry["index"]] = chain_facts(inner[0], block["design"]) + (
            f"{entry['instance']} chain {entry['block_chain']}",)

    if sorted(facts) != list(range(len(facts))):
        fail(f"chain indices are not 0 to {len(facts) - 1}")
    if arguments.count is not None and len(facts) != arguments.count:
        fail(f"{len(facts)} chains recorded, {arguments.count} expected")

    # Write one line a chain: bit 31 ring clock, bit 30 inverting, bits 27:0 length
    with open(arguments.out, "w") as handle:
        for index in sorted(facts):
            length, clock, inverting, origin = facts[index]
            if index == arguments.wrong_length:
                length += 1
                print(f"chain {index}: expected length raised to {length} on purpose")
            word = (clock == "ring_clk") << 31 | inverting << 30 | length
            handle.write(f"{word:08x}\n")
            print(f"chain {index:2d}: {clock:8s} length {length:5d}{' inverting' if inverting else ''}  {origin}")


def read_netlist(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def cells_of(text):
    cells = {}
    for match in CELL_PATTERN.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN_PATTERN.findall(match.group(3))}
        cells[match.group(2).strip()] = (match.group(1), pins, match.span(3))
    return cells


def instance_name(name):
    return name if not re.search(r"[^A-Za-z0-9_]", name) else "\\" + name


def rewire(text, cells, instance, pin, net):
    """Text with one pin of one instance connected to another net"""
    span = cells[instance][2]
    body = text[span[0]:span[1]]
    new_body, count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, lambda _: f".{pin}({net} )", body)
    if count != 1:
        fail(f"{instance} has no single pin {pin}")
    return text[:span[0]] + new_body + text[span[1]:]


def write_bypass(arguments):
    """Copy of a netlist in which one flop of a chain is left out of the shift path"""
    record = load(arguments.chains)
    text = read_netlist(arguments.netlist)
    cells = cells_of(text)
    chain = [chain for chain in record["chains"] if chain["index"] == arguments.chain]
    if len(chain) != 1:
        fail(f"no chain {arguments.chain} in {arguments.chains}")
    flops = [instance_name(element["instance"]) for element in chain[0]["elements"] if element["kind"] == "flop"]
    position = len(flops) // 2
    skipped, following = flops[position], flops[position + 1]
    for instance in (skipped, following):
        if instance not in cells:
            fail(f"{instance} is not in {arguments.netlist}")
    text = rewire(text, cells, following, "SI", cells[skipped][1]["SI"])
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"chain {arguments.chain}: flop {position} ({skipped}) bypassed, {following} shifts from its input")


def write_hold(arguments):
    """Copy of a netlist in which the flop behind an output keeps its own value and so never resets"""
    text = read_netlist(arguments.netlist)
    cells = cells_of(text)
    drivers = {}
    for name, (cell, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    net = arguments.port
    path = []
    while True:
        if net not in drivers:
            fail(f"no cell drives {net} on the way back from {arguments.port}")
        name = drivers[net]
        cell, pins, _ = cells[name]
        path.append(name)
        if cell.startswith("SDF"):
            break
        if not PASSING_CELLS.match(cell):
            fail(f"{arguments.port} is driven through {cell} {name}, not from a flop")
        net = pins["A"]
    flop = path[-1]
    text = rewire(text, cells, flop, "D", cells[flop][1]["QN"])
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{arguments.port}: flop {flop} now loads its own output (path {' <- '.join(path)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table", help="chain table for scan_shift_tb")
    table.add_argument("chains", help="scan_chains.json of the level")
    table.add_argument("--block", help="scan_chains.json of the block whose chains pass through the level")
    table.add_argument("--count", type=int, help="number of chains the level must have")
    table.add_argument("--wrong-length", type=int, help="chain whose expected length is raised by one")
    table.add_argument("--out", required=True)
    table.set_defaults(run=write_table)

    bypass = commands.add_parser("bypass", help="netlist copy with one flop left out of a chain")
    bypass.add_argument("netlist")
    bypass.add_argument("chains", help="scan_chains.json of the netlist")
    bypass.add_argument("--chain", type=int, default=0)
    bypass.add_argument("--out", required=True)
    bypass.set_defaults(run=write_bypass)

    hold = commands.add_parser("hold", help="netlist copy whose flop behind an output never resets")
    hold.add_argument("netlist")
    hold.add_argument("--port", required=True)
    hold.add_argument("--out", required=True)
    hold.set_defaults(run=write_hold)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
