# GDS cell check

import argparse
import os
import struct
import sys

import klayout.db as db

KIT_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
KIT_FILES = ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")

# GDS record types
HEADER = 0x00
STRNAME = 0x06
ENDLIB = 0x04
RECORD = struct.Struct(">HB")


def note(text):
    print(f"gds cells check: {text}", flush=True)


def counted(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def kit_folder():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7")
    return os.path.join(platform, "gds")


# Count the structure names in the file's records
# KLayout refuses a file that defines a structure twice, so the records are walked without it.
def structure_names(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if len(data) < 4 or RECORD.unpack_from(data, 0) != (6, HEADER):
        raise ValueError("no GDS header record")
    names = {}
    position = 0
    while position + 4 <= len(data):
        length, kind = RECORD.unpack_from(data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"broken record at byte {position}")
        if kind == STRNAME:
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            names[name] = names.get(name, 0) + 1
        position += length
        if kind == ENDLIB:
            return names
    raise ValueError("no end of library record")


def shape_counts(path):
    layout = db.Layout()
    layout.read(path)
    layers = list(layout.layer_indexes())
    return {cell.name: sum(cell.shapes(layer).size() for layer in layers)
            for cell in layout.each_cell() if not cell.is_ghost_cell()}


def main():
    parser = argparse.ArgumentParser(description="Check a GDS for doubled cells and for kit cells that differ "
                                                 "from the kit's own.")
    parser.add_argument("gds", help="stream to check")
    parser.add_argument("--kit", nargs="+", help="the kit's GDS files (default: the R, L and SL libraries)")
    arguments = parser.parse_args()
    kit_files = arguments.kit or [os.path.join(kit_folder(), name) for name in KIT_FILES]
    faults = []

    # Walk the records
    note(f"reading {arguments.gds}")
    try:
        names = structure_names(arguments.gds)
    except (OSError, ValueError, struct.error) as error:
        print(f"cannot read {arguments.gds}: {error}")
        note("failed, 1 fault")
        return 1
    for name, count in sorted(names.items()):
        if count > 1:
            faults.append(f"cell {name} appears {count} times")
    for fault in faults:
        print(fault)
    if faults:
        note(f"failed, {counted(len(faults), 'fault')} in {counted(len(names), 'cell')} (shape counts not compared)")
        return 1

    # Read the stream and the kit
    try:
        counts = shape_counts(arguments.gds)
    except (OSError, RuntimeError) as error:
        print(f"cannot read {arguments.gds}: {error}")
        note("failed, 1 fault")
        return 1
    kit = {}
    for path in kit_files:
        try:
            kit.update(shape_counts(path))
        except (OSError, RuntimeError) as error:
            print(f"cannot read the kit's {path}: {error}")
            note("failed, 1 fault")
            return 1
    note(f"{counted(len(names), 'cell')}, {counted(len(kit), 'kit cell')} in {counted(len(kit_files), 'file')}")

    # Compare the kit cells
    kit_cells = sorted(name for name in counts if name.endswith(KIT_SUFFIXES))
    for name in kit_cells:
        if name not in kit:
            faults.append(f"{name} is not in the kit")
        elif counts[name] != kit[name]:
            faults.append(f"{name} has {counts[name]} shapes, the kit's has {kit[name]}")
    for fault in faults:
        print(fault)
    if faults:
        note(f"failed, {counted(len(faults), 'fault')} in {counted(len(kit_cells), 'kit cell')} of "
             f"{counted(len(names), 'cell')}")
        return 1
    note(f"passed, {counted(len(names), 'cell')} once each, {counted(len(kit_cells), 'kit cell')} as in the kit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
