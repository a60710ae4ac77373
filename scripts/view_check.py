"""Timing and abstract views against the routed layout"""

import argparse
import bisect
import re
import sys

# Bound on a difference between view and layout
# 5 ps on any arc, half the 10 ps of extra hold that the tile keeps at its inputs for timing through its view.
# The routed build differs by up to 3.8 ps, on the tile's scan_in[0], whose long wire loads the pin with 9.9 fF.
# No share of the arc is allowed, since the differences do not grow with it and 2% of the top's 1.2 ns arcs
# would pass a 20 ps error.
BOUND_PS = 5.0


class ViewError(Exception):
    pass


def note(text):
    print(f"view_check: {text}", flush=True)


# Liberty reading

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.DOTALL)


def tokens(text, path):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ViewError(f"{path}:{line}: cannot read {text[position:match.start()][:40]!r}")
        word = match.group()
        position = match.end()
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
    if position != len(text):
        raise ViewError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.names[0] if self.names else ""


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")
    stream = list(tokens(text, path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ViewError(f"{path}: ends early")
        word, line = stream[index]
        if expected is not None and word != expected:
            raise ViewError(f"{path}:{line}: expected {expected!r}, read {word!r}")
        index += 1
        return word, line

    def statement(parent):
        name, line = take()
        if name in "(){}:;,":
            raise ViewError(f"{path}:{line}: unexpected {name!r}")
        word, line = take()
        if word == ":":
            value, _ = take()
            parent.attributes[name] = unquote(value)
            if index < len(stream) and stream[index][0] == ";":
                take(";")
            return
        if word != "(":
            raise ViewError(f"{path}:{line}: unexpected {word!r} after {name}")
        values = []
        while True:
            word, line = take()
            if word == ")":
                break
            if word == ",":
                continue
            values.append(unquote(word))
        if index < len(stream) and stream[index][0] == "{":
            take("{")
            group = Group(name, values)
            while stream[index][0] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            take(";")
            parent.complex.setdefault(name, []).append(values)

    root = Group("file", [])
    statement(root)
    if index != len(stream):
        raise ViewError(f"{path}:{stream[index][1]}: text after the library")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: holds no library group")
    return libraries[0]


def numbers(words, where):
    try:
        return [float(value) for word in words for value in word.split(",") if value.strip() != ""]
    except ValueError:
        raise ViewError(f"{where}: a value is not a number")


class Table:
    def __init__(self, group, templates, where):
        if group.name() == "scalar":
            self.variables = []
            self.indices = []
        else:
            if group.name() not in templates:
                raise ViewError(f"{where}: no template {group.name()}")
            template = templates[group.name()]
            self.variables = [template.attributes[f"variable_{axis}"] for axis in (1, 2)
                              if f"variable_{axis}" in template.attributes]
            self.indices = []
            for axis in range(1, len(self.variables) + 1):
                source = group if f"index_{axis}" in group.complex else template
                if f"index_{axis}" not in source.complex:
                    raise ViewError(f"{where}: no index_{axis}")
                self.indices.append(numbers(source.complex[f"index_{axis}"][0], where))
        rows = group.complex.get("values")
        if not rows:
            raise ViewError(f"{where}: no values")
        self.values = [numbers([row], where) for row in rows[0]]
        shape = [len(index) for index in self.indices]
        if len(shape) == 2 and (len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values)):
            raise ViewError(f"{where}: values do not fit the {shape[0]} by {shape[1]} template")
        if len(shape) == 1:
            flat = [value for row in self.values for value in row]
            if len(flat) != shape[0]:
                raise ViewError(f"{where}: values do not fit the template of {shape[0]}")
            self.values = [flat]
        if not shape and (len(self.values) != 1 or len(self.values[0]) != 1):
            raise ViewError(f"{where}: a scalar table holds several values")

    def at(self, **point):
        for variable in self.variables:
            if variable not in point:
                raise ViewError(f"no value given for {variable}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return along(self.indices[0], self.values[0], point[self.variables[0]])
        row_index, column_index = self.indices
        column = point[self.variables[1]]
        row = point[self.variables[0]]
        values = [along(column_index, values, column) for values in self.values]
        return along(row_index, values, row)


def along(index, values, x):
    """Linear interpolation, and extrapolation from the end pair outside the index"""
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[position], index[position + 1]
    y0, y1 = values[position], values[position + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


KNOWN_TIMING_TYPES = {"setup_rising", "hold_rising", "rising_edge", "min_pulse_width", "minimum_period",
                      "min_clock_tree_path", "max_clock_tree_path"}
KNOWN_PIN_GROUPS = {"timing", "internal_power"}


def liberty_view(path):
    """Ports and arcs of the one cell in a timing view"""
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise ViewError(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    load_unit = library.complex.get("capacitive_load_unit", [[]])[0]
    if [word.lower() for word in load_unit] != ["1", "ff"]:
        raise ViewError(f"{path}: capacitive load unit {load_unit}, not 1 fF")
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
            others = [child.kind for child in group.groups if child.kind != "pin"]
            if others:
                raise ViewError(f"{path}: bus {group.name()} holds {others[0]}, which the check cannot judge")
        elif group.kind not in ("pg_pin", "leakage_power"):
            raise ViewError(f"{path}: cell group {group.kind} is unknown to the check")
    ports = {}
    arcs = {}
    for pin in pins:
        name = pin.name()
        if name in ports:
            raise ViewError(f"{path}: pin {name} appears twice")
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            raise ViewError(f"{path}: pin {name} has direction {direction}")
        ports[name] = direction
        for child in pin.groups:
            if child.kind not in KNOWN_PIN_GROUPS:
                raise ViewError(f"{path}: pin {name} holds a {child.kind} group, unknown to the check")
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            where = f"{path}: pin {name} {kind}"
            if kind not in KNOWN_TIMING_TYPES:
                raise ViewError(f"{where}: timing type unknown to the check")
            if kind in ("setup_rising", "hold_rising"):
                side = "setup" if kind == "setup_rising" else "hold"
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                side = "early" if "sdf_cond" in timing.attributes else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            clock = timing.attributes.get("related_pin")
            if not clock:
                raise ViewError(f"{where}: no related pin")
            for edge, kind_of_table in tables.items():
                found = timing.children(kind_of_table)
                if len(found) != 1:
                    raise ViewError(f"{where}: {len(found)} {kind_of_table} tables")
                key = (name, edge, side, clock)
                if key in arcs:
                    raise ViewError(f"{where}: two {side} arcs for a {edge} edge from {clock}")
                arcs[key] = Table(found[0], templates, where)
    return cell.name(), ports, arcs


# Netlist timing as the routed session wrote it

def netlist_timing(path):
    clocks = {}
    ports = {}
    slews = {}
    paths = {}
    empty = set()
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            try:
                if fields[0] == "clock" and len(fields) == 4:
                    clocks[fields[1]] = float(fields[2])
                elif fields[0] == "port" and len(fields) == 3:
                    ports[fields[1]] = fields[2]
                elif fields[0] == "clock_slew" and len(fields) == 5:
                    slews[(fields[1], fields[2], fields[3])] = float(fields[4])
                elif fields[0] == "input" and len(fields) == 10 and fields[9] in ("kept", "lifted"):
                    name, edge, side, clock, value, slew, start_clock, end, tag = fields[1:]
                    record = {"value": float(value), "slew": float(slew), "start_clock": start_clock, "end": end,
                              "lifted": tag == "lifted"}
                    paths.setdefault((name, edge, side), {})[clock] = record
                elif fields[0] == "output" and len(fields) == 8:
                    name, edge, side, clock, value, load, start = fields[1:]
                    record = {"value": float(value), "load": float(load), "start": start}
                    paths.setdefault((name, edge, side), {})[clock] = record
                elif fields[0] == "none" and len(fields) == 4:
                    empty.add(tuple(fields[1:]))
                elif fields[0] == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ViewError(f"{where}: cannot read {line.strip()[:60]!r}")
            except ValueError:
                raise ViewError(f"{where}: a value is not a number")
    if not ended:
        raise ViewError(f"{path}: ends early, without its end line")
    return clocks, ports, slews, paths, empty


def compare_timing(liberty_path, timing_path):
    """Worst difference between view and netlist; raises on anything that does not match up"""
    cell, view_ports, arcs = liberty_view(liberty_path)
    clocks, ports, slews, paths, empty = netlist_timing(timing_path)
    problems = []

    # Ports
    for name in sorted(set(ports) | set(view_ports)):
        if name in ("VDD", "VSS") and name not in view_ports:
            continue
        if name not in view_ports:
            problems.append(f"port {name} is in the netlist but not in the view")
        elif name not in ports:
            problems.append(f"pin {name} is in the view but not in the netlist")
        elif ports[name] != view_ports[name]:
            problems.append(f"port {name} is an {ports[name]} in the netlist but an {view_ports[name]} in the view")

    # Each arc against its path
    differences = []
    checked = 0
    by_key = {}
    for (name, edge, side, clock), arc in arcs.items():
        by_key.setdefault((name, edge, side), {})[clock] = arc
    for key in sorted(set(by_key) | set(paths) | empty):
        name, edge, side = key
        found = paths.get(key, {})
        modelled = by_key.get(key, {})
        for clock in sorted(set(found) | set(modelled)):
            label = f"{side} {edge} {name} ({clock})"
            if clock not in clocks:
                problems.append(f"{label}: {clock} is no clock of the netlist's constraints")
                continue
            if clock not in modelled:
                problems.append(f"{label}: a path in the netlist but no arc in the view")
                continue
            if clock not in found:
                problems.append(f"{label}: an arc in the view but no path in the netlist")
                continue
            table = modelled[clock]
            record = found[clock]
            if side in ("setup", "hold"):
                if record["start_clock"] != clock:
                    label += f" from {record['start_clock']}"
                if record["lifted"]:
                    label += ", exceptions lifted"
                clock_side = "max" if side == "setup" else "min"
                if (clock, clock_side, "rise") not in slews:
                    raise ViewError(f"{timing_path}: no slew at the source of {clock}")
                point = {"related_pin_transition": slews[(clock, clock_side, "rise")],
                         "constrained_pin_transition": record["slew"]}
                where = record["end"]
            else:
                clock_side = "max" if side == "late" else "min"
                if (clock, clock_side, "rise") not in slews:
                    raise ViewError(f"{timing_path}: no slew at the source of {clock}")
                point = {"input_net_transition": slews[(clock, clock_side, "rise")],
                         "total_output_net_capacitance": record["load"]}
                where = record["start"]
            try:
                view = table.at(**point)
            except ViewError as error:
                raise ViewError(f"{liberty_path}: {label}: {error}")
            difference = view - record["value"]
            differences.append((abs(difference), difference, label, view, record["value"], where))
            checked += 1
    return cell, checked, differences, problems


# LEF and DEF reading

def lef_words(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")
    words = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            words.append((word, number))
    return words


def read_lef(path, design):
    """Units, size, origin, pins and blockages of the one macro of an abstract"""
    words = lef_words(path)
    index = 0

    def take():
        nonlocal index
        if index >= len(words):
            raise ViewError(f"{path}: ends early")
        index += 1
        return words[index - 1]

    def statement():
        """The words up to the next semicolon"""
        found = []
        while True:
            word, line = take()
            if word == ";":
                return found
            found.append(word)

    def where(line):
        return f"{path}:{line}"

    def rectangle(values, line):
        if len(values) == 6 and values[0] == "MASK":
            values = values[2:]
        if len(values) != 4:
            raise ViewError(f"{where(line)}: cannot read RECT {' '.join(values)}")
        try:
            return tuple(float(value) for value in values)
        except ValueError:
            raise ViewError(f"{where(line)}: cannot read RECT {' '.join(values)}")

    def shapes(end_words):
        """LAYER and RECT statements up to END"""
        found = []
        layer = None
        while True:
            word, line = take()
            if word == "END":
                if end_words:
                    tail, _ = take()
                    if tail != end_words:
                        raise ViewError(f"{where(line)}: expected END {end_words}, read END {tail}")
                return found
            values = statement()
            if word == "LAYER":
                layer = values[0]
            elif word == "RECT":
                if layer is None:
                    raise ViewError(f"{where(line)}: RECT before any LAYER")
                found.append((layer, rectangle(values, line)))
            else:
                raise ViewError(f"{where(line)}: {word} is unknown to the check")

    macro = None
    units = None
    while index < len(words):
        word, line = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif word == "UNITS":
            while True:
                word, line = take()
                if word == "END":
                    take()
                    break
                values = statement()
                if word == "DATABASE" and values[0] == "MICRONS":
                    units = int(values[1])
        elif word == "MACRO":
            name, _ = take()
            if macro is not None:
                raise ViewError(f"{where(line)}: a second macro {name}")
            macro = {"name": name, "origin": (0.0, 0.0), "pins": {}, "blockages": []}
            while True:
                word, line = take()
                if word == "END":
                    tail, _ = take()
                    if tail != name:
                        raise ViewError(f"{where(line)}: expected END {name}, read END {tail}")
                    break
                if word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                    statement()
                elif word == "SIZE":
                    values = statement()
                    if len(values) != 3 or values[1] != "BY":
                        raise ViewError(f"{where(line)}: cannot read SIZE")
                    macro["size"] = (float(values[0]), float(values[2]))
                elif word == "ORIGIN":
                    values = statement()
                    macro["origin"] = (float(values[0]), float(values[1]))
                elif word == "PIN":
                    pin_name, _ = take()
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while True:
                        word, line = take()
                        if word == "END":
                            tail, _ = take()
                            if tail != pin_name:
                                raise ViewError(f"{where(line)}: expected END {pin_name}, read END {tail}")
                            break
                        if word == "PORT":
                            pin["shapes"].extend(shapes(None))
                        elif word in ("DIRECTION", "USE"):
                            pin[word.lower()] = statement()[0]
                        elif word == "SHAPE":
                            statement()
                        else:
                            raise ViewError(f"{where(line)}: {word} in pin {pin_name} is unknown to the check")
                    if pin_name in macro["pins"]:
                        raise ViewError(f"{where(line)}: pin {pin_name} appears twice")
                    macro["pins"][pin_name] = pin
                elif word == "OBS":
                    macro["blockages"].extend(shapes(None))
                else:
                    raise ViewError(f"{where(line)}: {word} in macro {name} is unknown to the check")
        elif word == "END":
            tail, _ = take()
            if tail != "LIBRARY":
                raise ViewError(f"{where(line)}: END {tail} outside a macro")
        else:
            raise ViewError(f"{where(line)}: {word} is unknown to the check")
    if macro is None or macro["name"] != design:
        raise ViewError(f"{path}: no macro {design}")
    if units is None or "size" not in macro:
        raise ViewError(f"{path}: no database units or no size")
    macro["units"] = units
    return macro


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER|RECT|POLYGON)\s+([A-Za-z][A-Za-z0-9_]*)")


def read_def(path):
    """Units, die, pins and the extent of each layer's wiring"""
    pins = {}
    extents = {}
    units = None
    die = None
    section = None
    pin_text = []
    try:
        handle = open(path)
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in POINT.findall(stripped)]
                    if len(points) != 2:
                        raise ViewError(f"{path}:{number}: the die is not a rectangle")
                    die = points
                elif stripped.startswith("PINS "):
                    section = "PINS"
                elif stripped.startswith(("NETS ", "SPECIALNETS ")):
                    section = "NETS"
                continue
            if stripped.startswith("END PINS") or stripped.startswith(("END NETS", "END SPECIALNETS")):
                section = None
                continue
            if section == "PINS":
                pin_text.append(stripped)
                continue

            # Extent of the wiring on each layer
            matches = list(WIRE.finditer(line))
            for position, match in enumerate(matches):
                end = matches[position + 1].start() if position + 1 < len(matches) else len(line)
                layer = match.group(1)
                previous = None
                for x, y in POINT.findall(line, match.end(), end):
                    if "*" in (x, y) and previous is None:
                        raise ViewError(f"{path}:{number}: a point repeats no earlier point")
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    previous = (x, y)
                    box = extents.get(layer)
                    extents[layer] = (x, y, x, y) if box is None else \
                        (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
    if units is None or die is None:
        raise ViewError(f"{path}: no units or no die area")

    # Pins, one statement each
    for statement in " ".join(pin_text).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ViewError(f"{path}: cannot read the pin statement {statement.strip()[:60]!r}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = [[]]
        place = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                index += 1
                continue
            if word in ("NET", "DIRECTION", "USE"):
                if word != "NET":
                    pin[word.lower()] = words[index + 1]
                index += 2
            elif word == "SPECIAL":
                index += 1
            elif word == "PORT":
                if ports[-1] or place:
                    ports.append([])
                    place.append(None)
                index += 1
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                values = words[index:index + 8]
                if len(values) != 8 or values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
                    raise ViewError(f"{path}: pin {name}: cannot read its LAYER shape")
                ports[-1].append((layer, (int(values[1]), int(values[2]), int(values[5]), int(values[6]))))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                values = words[index + 1:index + 6]
                if len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTATIONS:
                    raise ViewError(f"{path}: pin {name}: cannot read its placement")
                while len(place) < len(ports):
                    place.append(None)
                place[len(ports) - 1] = (int(values[1]), int(values[2]), values[4])
                index += 6
            else:
                raise ViewError(f"{path}: pin {name}: {word} is unknown to the check")
        while len(place) < len(ports):
            place.append(None)
        for shapes, placement in zip(ports, place):
            if shapes and placement is None:
                raise ViewError(f"{path}: pin {name} has a shape without a placement")
            for layer, (x1, y1, x2, y2) in shapes:
                x0, y0, orientation = placement
                corners = [ORIENTATIONS[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
                xs = sorted(x for x, _ in corners)
                ys = sorted(y for _, y in corners)
                pin["shapes"].append((layer, (x0 + xs[0], y0 + ys[0], x0 + xs[1], y0 + ys[1])))
        if name in pins:
            raise ViewError(f"{path}: pin {name} appears twice")
        pins[name] = pin
    return {"units": units, "die": die, "pins": pins, "extents": extents}


def covered(box, rectangles):
    """Whether the rectangles together cover the box"""
    xs = sorted({box[0], box[2]} | {value for rectangle in rectangles for value in (rectangle[0], rectangle[2])
                                     if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for rectangle in rectangles for value in (rectangle[1], rectangle[3])
                                     if box[1] < value < box[3]})
    for left, right in zip(xs, xs[1:] or xs):
        for bottom, top in zip(ys, ys[1:] or ys):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in rectangles):
                return False
    return True


def compare_layout(lef_path, def_path, design):
    """Outline, pins and blockages of the abstract against the layout; returns a summary and the problems"""
    try:
        macro = read_lef(lef_path, design)
        layout = read_def(def_path)
    except (IndexError, ValueError) as error:
        raise ViewError(f"cannot read {lef_path} or {def_path}: {error!r}")
    units = layout["units"]
    problems = []

    def scaled(values):
        return tuple(round(value * units) for value in values)

    # Outline
    (x1, y1), (x2, y2) = layout["die"]
    width, height = scaled(macro["size"])
    origin = scaled(macro["origin"])
    if (x2 - x1, y2 - y1) != (width, height) or (-x1, -y1) != origin:
        problems.append(f"outline {macro['size'][0]} x {macro['size'][1]} um at origin {macro['origin']}, but the "
                        f"die is ({x1} {y1}) ({x2} {y2}) in DEF units")

    # Pins: names, directions, uses, layers and shapes
    shapes = 0
    for name in sorted(set(macro["pins"]) | set(layout["pins"])):
        if name not in macro["pins"]:
            problems.append(f"pin {name} is in the DEF but not in the LEF")
            continue
        if name not in layout["pins"]:
            problems.append(f"pin {name} is in the LEF but not in the DEF")
            continue
        abstract = macro["pins"][name]
        placed = layout["pins"][name]
        for key in ("direction", "use"):
            if abstract[key] != placed[key]:
                problems.append(f"pin {name}: {key} {abstract[key]} in the LEF, {placed[key]} in the DEF")
        lef_shapes = sorted((layer, (x1 + box[0], y1 + box[1], x1 + box[2], y1 + box[3]))
                            for layer, box in ((layer, scaled(rectangle)) for layer, rectangle in abstract["shapes"]))
        def_shapes = sorted(placed["shapes"])
        if lef_shapes != def_shapes:
            missing = [shape for shape in def_shapes if shape not in lef_shapes]
            extra = [shape for shape in lef_shapes if shape not in def_shapes]
            problems.append(f"pin {name}: shapes differ, DEF only {missing[:2]}, LEF only {extra[:2]}")
        shapes += len(def_shapes)

    # Blockages over every wired layer, and over nothing above them
    blocked = {}
    for layer, rectangle in macro["blockages"]:
        box = scaled(rectangle)
        blocked.setdefault(layer, []).append((x1 + box[0], y1 + box[1], x1 + box[2], y1 + box[3]))
    wired = dict(layout["extents"])
    for name, pin in layout["pins"].items():
        for layer, box in pin["shapes"]:
            old = wired.get(layer)
            wired[layer] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                    max(old[2], box[2]), max(old[3], box[3]))
    for layer, box in sorted(wired.items()):
        if not covered(box, blocked.get(layer, [])):
            problems.append(f"layer {layer} is wired over {box} in the DEF, which the LEF's blockages leave open")
    metal = re.compile(r"^M(\d+)$")
    highest = max((int(metal.match(layer).group(1)) for layer in wired if metal.match(layer)), default=0)
    for layer in sorted(blocked):
        match = metal.match(layer)
        if match and int(match.group(1)) > highest:
            problems.append(f"layer {layer} is blocked in the LEF above the highest wired layer M{highest}")
    wired_metal = sorted((layer for layer in wired if metal.match(layer)), key=lambda layer: int(layer[1:]))
    summary = (f"outline {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, {len(layout['pins'])} pins with "
               f"{shapes} shapes, blockages over {', '.join(wired_metal)}")
    return summary, problems


# Per level

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, help="folder of the level's views")
    parser.add_argument("--timing", required=True, help="folder of the routed sessions' port timing")
    parser.add_argument("--def", dest="layout", required=True, help="the level's routed DEF")
    parser.add_argument("--corners", default="SS,TT,FF")
    arguments = parser.parse_args()
    design = arguments.design
    failed = False

    # Timing views at each corner
    for corner in arguments.corners.split(","):
        liberty = f"{arguments.views}/{design}_{corner.lower()}.lib"
        timing = f"{arguments.timing}/{design}_{corner}.tsv"
        try:
            cell, checked, differences, problems = compare_timing(liberty, timing)
        except ViewError as error:
            note(f"{design} {corner}: FAIL {error}")
            failed = True
            continue
        if cell != design:
            problems.append(f"the view's cell is {cell}")
        if not differences:
            problems.append("no arc compared")
        differences.sort(reverse=True)
        over = [entry for entry in differences if entry[0] > BOUND_PS]
        verdict = "PASS" if not over and not problems else "FAIL"
        failed |= verdict == "FAIL"
        if differences:
            _, worst, label, view, value, where = differences[0]
            note(f"{design} {corner}: {verdict}  {checked} arcs, worst {worst:+.2f} ps at {label} "
                 f"(view {view:.2f}, netlist {value:.2f}), {len(over)} over {BOUND_PS:.0f} ps, "
                 f"{len(problems)} unmatched")
        for _, difference, label, view, value, where in (over or differences)[:5]:
            print(f"    {difference:+8.2f} ps  {label}  view {view:.2f}  netlist {value:.2f}  ({where})")
        for problem in problems[:10]:
            print(f"    {problem}")
        if len(problems) > 10:
            print(f"    and {len(problems) - 10} more")

    # Abstract
    lef = f"{arguments.views}/{design}.lef"
    try:
        summary, problems = compare_layout(lef, arguments.layout, design)
        verdict = "PASS" if not problems else "FAIL"
        note(f"{design} LEF: {verdict}  {summary}, {len(problems)} differences from {arguments.layout}")
        for problem in problems[:10]:
            print(f"    {problem}")
        if len(problems) > 10:
            print(f"    and {len(problems) - 10} more")
        failed |= bool(problems)
    except ViewError as error:
        note(f"{design} LEF: FAIL {error}")
        failed = True

    note(f"{design}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
