# Level stream merge

import os
import sys
import time

import klayout.db as db

NAMES = ("design", "def_file", "technology", "streams", "memories", "out_file")
USAGE = ("usage: klayout -zz -r gds_merge.py -rd def_file=DEF -rd technology=LYT -rd streams='GDS ...' "
         "-rd out_file=GDS [-rd memories='MACRO ...'] [-rd design=TOP]\n"
         "   or: python3 gds_merge.py def_file=DEF technology=LYT streams='GDS ...' out_file=GDS ...")
START = time.time()


def note(text):
    print(f"[gds_merge] {time.time() - START:6.1f} s  {text}", flush=True)


def fail(text):
    print(f"[gds_merge] error: {text}", flush=True)
    sys.exit(1)


# Take KLayout's -rd values or name=value words
def read_arguments():
    values = {name: str(globals().get(name, "")) for name in NAMES}
    for word in sys.argv[1:]:
        name, equals, value = word.partition("=")
        if not equals or name not in NAMES:
            fail(f"unknown argument '{word}'\n{USAGE}")
        values[name] = value
    for name in ("def_file", "technology", "streams", "out_file"):
        if not values[name]:
            fail(f"no {name}\n{USAGE}")
    values["streams"] = values["streams"].split()
    values["memories"] = set(values["memories"].split())
    return values


# Set the DEF reader up from the technology file
def reader_options(technology_file, def_file):
    if not os.path.isfile(technology_file):
        fail(f"no technology file {technology_file}")
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # Resolve the LEF paths, which count from the DEF's folder
    def_folder = os.path.dirname(os.path.abspath(def_file))
    lefs = []
    for lef in config.lef_files:
        path = os.path.normpath(os.path.join(def_folder, lef))
        if not os.path.isfile(path):
            fail(f"no LEF {path} (listed as {lef} in {technology_file})")
        lefs.append(path)
    config.lef_files = lefs

    # The reader would also take every LEF beside the DEF, and the level's own abstract lies there.
    config.read_lef_with_def = False

    # Leave every macro a placeholder for its stream, never LEF shapes
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return technology, options, lefs


# Name a file by its folder and its own name
def label(path):
    path = os.path.abspath(path)
    return os.path.join(os.path.basename(os.path.dirname(path)), os.path.basename(path))


def counted(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def layer_keys(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


# Compare a cell with its namesake in another layout
def same_cell(layout, cell, other_layout, other_cell):
    ours = layer_keys(layout)
    theirs = layer_keys(other_layout)
    for key in set(ours) | set(theirs):
        here = db.Region()
        there = db.Region()
        here_texts = []
        there_texts = []
        if key in ours:
            here = db.Region(cell.begin_shapes_rec(ours[key]))
            here_texts = sorted(str(text) for text in db.Texts(cell.begin_shapes_rec(ours[key])).each())
        if key in theirs:
            there = db.Region(other_cell.begin_shapes_rec(theirs[key]))
            there_texts = sorted(str(text) for text in db.Texts(other_cell.begin_shapes_rec(theirs[key])).each())
        if not (here ^ there).is_empty() or here_texts != there_texts:
            return False
    return True


# Read one stream into the level's layout
# Cells that already hold a layout keep it, and the stream's copies are skipped after a comparison, so that a
# kit cell in a block's stream is neither added a second time nor taken from a copy that has drifted.
def read_stream(layout, stream, technology, origins):
    if not os.path.isfile(stream):
        fail(f"no stream {stream}")
    scratch = db.Layout()
    scratch.read(stream, technology.load_layout_options)
    existing = {cell.name: cell for cell in layout.each_cell() if not cell.is_ghost_cell()}
    placeholders = {cell.cell_index() for cell in layout.each_cell() if cell.is_ghost_cell()}
    skipped = 0
    for cell in scratch.each_cell():
        kept = existing.get(cell.name)
        if kept is None or cell.is_ghost_cell():
            continue
        if not same_cell(layout, kept, scratch, cell):
            fail(f"{cell.name} in {stream} differs from the copy taken from {origins[kept.cell_index()]}")
        skipped += 1

    before = {cell.cell_index() for cell in layout.each_cell()}
    options = technology.load_layout_options
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(stream, options)
    filled = 0
    for cell in layout.each_cell():
        index = cell.cell_index()
        if index in placeholders and not cell.is_ghost_cell():
            origins[index] = label(stream)
            filled += 1
        elif index not in before:
            origins[index] = label(stream)
    added = sum(1 for cell in layout.each_cell() if cell.cell_index() not in before)
    note(f"{label(stream)}: {counted(filled, 'placed cell')} filled, {counted(added, 'cell')} added, "
         f"{counted(skipped, 'cell')} skipped as already present and identical")


def main():
    arguments = read_arguments()
    def_file = arguments["def_file"]
    if not os.path.isfile(def_file):
        fail(f"no DEF {def_file}")
    technology, options, lefs = reader_options(arguments["technology"], def_file)
    note(f"technology {arguments['technology']}, {len(lefs)} LEF files")

    # Read the DEF
    layout = db.Layout()
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{def_file} gave {len(tops)} top cells, not one")
    top = tops[0]
    if arguments["design"] and top.name != arguments["design"]:
        fail(f"{def_file} holds {top.name}, not {arguments['design']}")
    origins = {cell.cell_index(): label(def_file)
               for cell in layout.each_cell() if not cell.is_ghost_cell()}
    placeholders = sum(1 for cell in layout.each_cell() if cell.is_ghost_cell())
    note(f"read {def_file}: top {top.name}, {counted(len(origins), 'cell')} with shapes, "
         f"{counted(placeholders, 'placed cell')} to fill from the streams")

    # Take the cells' layouts from the streams
    for stream in arguments["streams"]:
        read_stream(layout, stream, technology, origins)

    # Drop the streams' unused cells
    used = set(top.called_cells()) | {top.cell_index()}
    unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
    layout.delete_cells(unused)
    note(f"dropped {counted(len(unused), 'unused cell')}, {counted(len(used), 'cell')} stay")

    # Check for missing and empty cells
    allowed = []
    faults = []
    for cell in layout.each_cell():
        if cell.is_ghost_cell() or cell.is_empty():
            if cell.name in arguments["memories"]:
                allowed.append(cell)
            else:
                faults.append(f"{cell.name} has no layout in any stream" if cell.is_ghost_cell()
                              else f"{cell.name} is empty")
    for fault in faults:
        print(f"[gds_merge] error: {fault}", flush=True)
    if faults:
        fail(f"{counted(len(faults), 'cell')} without a layout")

    # Leave the memories as references
    # The stream refers to each memory by name and holds no structure for it, as the macro has no layout to give.
    for cell in allowed:
        origins[cell.cell_index()] = "no file (memory left as a reference)"
        note(f"allowed without a layout: {cell.name} (memory)")

    # Count the cells taken from each file
    taken = {}
    for cell in layout.each_cell():
        source = origins[cell.cell_index()]
        taken[source] = taken.get(source, 0) + 1
    for source in [label(def_file)] + [label(stream) for stream in arguments["streams"]]:
        note(f"cells taken from {source}: {taken.pop(source, 0)}")
    for source, number in taken.items():
        note(f"cells taken from {source}: {number}")

    # Write the stream
    # A partial file must not stand for a finished merge, so the stream is written aside and then renamed.
    out_file = arguments["out_file"]
    partial = out_file + ".partial"
    save = technology.save_layout_options
    save.format = "GDS2"
    layout.write(partial, save)
    os.replace(partial, out_file)
    note(f"wrote {out_file} ({os.path.getsize(out_file) / 1e6:.1f} MB, {shape_count(layout, top)} shapes in "
         f"{top.name})")


main()
