"""Hand-off views of a level"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
from collections import Counter

CORNERS = ("ss", "tt", "ff")


class ViewError(Exception):
    pass


def note(text):
    print(f"views: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing {path}")
    return path


def copy(source, target):
    shutil.copyfile(need(source), target)
    note(f"wrote {target}")


# Stream with its blocks merged
def cell_content(layout, cell):
    """Shapes of each layer and instances of each cell under a cell, by cell name"""
    content = {}
    for index in list(cell.called_cells()) + [cell.cell_index()]:
        child = layout.cell(index)
        for layer in layout.layer_indexes():
            shapes = child.shapes(layer)
            if shapes.size():
                content[(child.name, str(layout.get_info(layer)))] = Counter(shape.to_s() for shape in shapes.each())
        instances = Counter(f"{instance.cell.name} {instance.trans}" for instance in child.each_inst())
        if instances:
            content[(child.name, "instances")] = instances
    return content


def check_stream(design, stream, blocks, empty_allowed):
    import klayout.db as db

    layout = db.Layout()
    layout.read(need(stream))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise ViewError(f"{stream}: top cells {tops}, expected {design} alone")
    top = layout.cell(design)
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty())
    unexpected = [name for name in empty if name not in empty_allowed]
    if unexpected:
        raise ViewError(f"{stream}: cells without a layout: {', '.join(unexpected[:10])}")
    if empty:
        note(f"{stream}: {', '.join(empty)} has no layout in the kit and stays empty")

    # Compare each block's cells with the block's own stream
    doubled = []
    for block, block_stream in blocks:
        merged = layout.cell(block)
        if merged is None or merged.cell_index() not in top.called_cells():
            raise ViewError(f"{stream}: no cell {block} under {design}")
        own = db.Layout()
        own.read(need(block_stream))
        if own.dbu != layout.dbu:
            raise ViewError(f"{block_stream}: database unit {own.dbu}, {stream} has {layout.dbu}")
        own_top = own.cell(block)
        if own_top is None:
            raise ViewError(f"{block_stream}: no cell {block}")
        if merged.bbox() != own_top.bbox():
            raise ViewError(f"{stream}: {block} spans {merged.bbox()}, its own stream {own_top.bbox()}")
        expected = cell_content(own, own_top)
        found = cell_content(layout, merged)
        copied = {}
        for key in sorted(set(expected) | set(found)):
            if set(expected.get(key, {})) != set(found.get(key, {})):
                raise ViewError(f"{stream}: {block} differs from {block_stream} in {key[0]} on {key[1]}")
            for item, count in expected[key].items():
                if found[key][item] % count:
                    raise ViewError(f"{stream}: {block} holds a shape of {key[0]} on {key[1]} {found[key][item]} "
                                    f"times, {block_stream} {count} times")
                if found[key][item] != count:
                    copied[key[0]] = max(copied.get(key[0], 0), found[key][item] // count)
        if copied:
            note(f"{stream}: {len(copied)} cells under {block} hold each of their shapes up to "
                 f"{max(copied.values())} times where {block_stream} holds it once, first {min(copied)}")
            doubled.append((block, len(copied), max(copied.values())))
        instances = sum(1 for instance in top.each_inst() if instance.cell.name == block)
        note(f"{stream}: {block} merged from {block_stream}, {len(expected)} cell layers with the same shapes, "
             f"{instances} placements")
    return doubled


# Scan chains
def chain_elements(chain, prefix=""):
    elements = []
    for element in chain["elements"]:
        entry = {"instance": prefix + element["instance"], "kind": element["kind"]}
        if element["kind"] == "flop":
            entry["inverted"] = element["inverted"]
        elements.append(entry)
    flops = sum(1 for element in elements if element["kind"] == "flop")
    if flops != chain["length"]:
        raise ViewError(f"chain {chain['index']}: {flops} flops listed, length {chain['length']}")
    return elements


def load_chains(path):
    try:
        with open(need(path)) as handle:
            return json.load(handle)
    except ValueError as error:
        raise ViewError(f"cannot read {path}: {error}")


def write_chains(design, record_path, block_records, target):
    record = load_chains(record_path)
    if record.get("design") != design:
        raise ViewError(f"{record_path} describes {record.get('design')}, not {design}")
    blocks = {}
    for path in block_records:
        block = load_chains(path)
        blocks[block["design"]] = block
    chains = []
    for chain in record["chains"]:
        chains.append({"index": chain["index"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                       "clock": chain["clock"], "length": chain["length"], "lockups": chain["lockups"],
                       "elements": chain_elements(chain)})

    # Chains that run through a block, with the block's own order and polarity
    for entry in record.get("block_chains", []):
        block = blocks.get(entry["block"])
        if block is None:
            raise ViewError(f"chain {entry['index']} passes through {entry['block']}, whose record was not given")
        inner = [chain for chain in block["chains"] if chain["index"] == entry["block_chain"]]
        if len(inner) != 1:
            raise ViewError(f"chain {entry['index']}: {entry['block']} has no chain {entry['block_chain']}")
        chain = inner[0]
        chains.append({"index": entry["index"], "scan_in": entry["scan_in"], "scan_out": entry["scan_out"],
                       "clock": chain["clock"], "length": chain["length"], "lockups": chain["lockups"],
                       "through": f"{entry['instance']} chain {chain['index']}",
                       "elements": chain_elements(chain, entry["instance"] + "/")})
    chains.sort(key=lambda chain: chain["index"])
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        raise ViewError(f"{record_path}: chain indices are not 0 to {len(chains) - 1}")
    view = {"design": design, "scan_enable": record["scan_enable"],
            "note": "Elements are in shift order from scan_in, with the scan enable high. Each scan flop's only "
                    "output is QN, the inverse of its scan input, and inverted tells whether a flop's QN shows the "
                    "inverse of the bit that entered the chain. A chain with an odd number of flops ends on an "
                    "inverter, so scan_out gives back scan_in unchanged, as many cycles later as the chain has "
                    "flops. A chain with through runs inside that instance of a block.",
            "chains": chains}

    # Write one element a line
    head = json.dumps({key: value for key, value in view.items() if key != "chains"}, indent=1)[:-2]
    blocks = []
    for chain in chains:
        fields = json.dumps({key: value for key, value in chain.items() if key != "elements"})[:-1]
        elements = ",\n   ".join(json.dumps(element) for element in chain["elements"])
        blocks.append(f"  {fields}, \"elements\": [\n   {elements}\n  ]}}")
    with open(target, "w") as handle:
        handle.write(head + ',\n "chains": [\n' + ",\n".join(blocks) + "\n ]\n}\n")
    note(f"wrote {target}, {len(chains)} chains")


# Extraction corners of the kit's rules
def rc_corners(rules):
    with open(need(rules)) as handle:
        models = re.findall(r"^DensityModel\s+(\d+)", handle.read(), re.MULTILINE)
    if not models:
        raise ViewError(f"{rules} holds no extraction model")
    return models


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=FOLDER",
                        help="a hardened block and its build folder")
    parser.add_argument("--empty", action="append", default=[], metavar="CELL",
                        help="a cell that the kit ships without a layout")
    parser.add_argument("--read-by-parent", metavar="FOLDER",
                        help="the folder whose abstract and timing views the level above was built with")
    arguments = parser.parse_args()
    design = arguments.design
    build = arguments.build
    out = arguments.out
    notes = []
    try:
        blocks = []
        for entry in arguments.block:
            name, _, folder = entry.partition("=")
            blocks.append((name, folder))

        # Stream
        block_streams = [(name, os.path.join(folder, "finish.gds")) for name, folder in blocks]
        doubled = check_stream(design, os.path.join(build, "finish.gds"), block_streams, arguments.empty)
        copy(os.path.join(build, "finish.gds"), os.path.join(out, f"{design}.gds"))
        for name, _ in blocks:
            notes.append(f"{design}.gds holds the layout of {name} as its own stream gives it.")
        for block, cells, copies in doubled:
            notes.append(f"The kit's cells come both from the kit's stream and from {block}'s, so the {cells} cells "
                         f"that {block} uses hold each of their shapes {copies} times in {design}.gds, as exact "
                         f"copies.")
        if arguments.empty:
            notes.append(f"{', '.join(arguments.empty)} has no layout in the kit, and its cell in {design}.gds "
                         f"is empty.")

        # Netlists
        copy(os.path.join(build, "finish.v"), os.path.join(out, f"{design}.v"))
        copy(os.path.join(build, "finish_power.v"), os.path.join(out, f"{design}_power.v"))

        # Parasitics
        models = rc_corners(arguments.rules)
        if len(models) != 1:
            raise ViewError(f"{arguments.rules} holds {len(models)} RC corners: extract each corner on its own")
        for corner in CORNERS:
            copy(os.path.join(build, "finish.spef"), os.path.join(out, f"{design}_{corner}.spef"))
        notes.append(f"The kit's extraction rules hold one RC corner ({os.path.basename(arguments.rules)}, model "
                     f"{models[0]} alone), so {', '.join(f'{design}_{corner}.spef' for corner in CORNERS)} are one "
                     f"extraction of the final layout under each corner's name.")

        # Scan chains
        write_chains(design, os.path.join(build, "scan_chains.json"),
                     [os.path.join(folder, "scan_chains.json") for _, folder in blocks],
                     os.path.join(out, f"{design}_scan.json"))

        # Views written by the abstract and constraint sessions
        timing = [f"{design}.lef"] + [f"{design}_{corner}.lib" for corner in CORNERS]
        constraints = [f"{design}_func.sdc", f"{design}_shift.sdc"]
        for name in timing + constraints:
            need(os.path.join(out, name))
        notes.append(f"Each {design}_CORNER.lib was written in a session with only that corner's libraries and "
                     f"with the clock ports undriven.")
        notes.append(f"{', '.join(constraints)} are the mode constraints as read on the routed netlist, with the "
                     f"port budgets' reference register named. Times are in ps and loads in fF.")

        # The views that the level above read
        if arguments.read_by_parent:
            for name in timing:
                built = os.path.join(arguments.read_by_parent, name)
                if sha256(need(built)) != sha256(os.path.join(out, name)):
                    raise ViewError(f"{os.path.join(out, name)} differs from {built}, which the level above read")
            note(f"{', '.join(timing)} are the same as in {arguments.read_by_parent}, which the level above read")
            notes.append("The level above was built with these abstract and timing views.")

        # Manifest, written last
        files = sorted(name for name in os.listdir(out) if os.path.isfile(os.path.join(out, name))
                       and name != "MANIFEST")
        with open(os.path.join(out, "MANIFEST"), "w") as handle:
            handle.write(f"Hand-off views of {design}, from {os.path.join(build, 'finish.odb')}\n\n")
            for name in files:
                handle.write(f"{sha256(os.path.join(out, name))}  {name}\n")
            handle.write("\n" + "\n".join(notes) + "\n")
        note(f"wrote {os.path.join(out, 'MANIFEST')}, {len(files)} files")
    except (ViewError, OSError) as error:
        note(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
