# Power breakdown by unit and class

import argparse
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGNS = {"tile": "rtu_tile", "top": "rtu"}
TILE_CELL = "rtu_tile"
SRAM_CELL = "fakeram_256x64"
CORNERS = ("TT", "SS", "FF")
TOLERANCE_PCT = 0.5

# Standard cell libraries of a corner
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("RVT", "LVT", "SLVT")

# Per-instance table that scripts/power_breakdown.tcl writes
TABLE_COLUMNS = ["instance", "cell", "kind", "clock_network", "internal_w", "switching_w", "leakage_w", "total_w",
                 "clock_pin_w"]
POWER_COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
# Some cells' internal power tables hold negative energies, at FF above all, so only these must not be negative.
NONNEGATIVE_COLUMNS = {"switching_w", "leakage_w"}
KINDS = {"flop", "clock_gate", "buffer", "inverter", "logic", "macro", "physical", "unlinked"}

# Classes in report order
CLASSES = [
    ("clock_tree", "clock tree buffers and clock gates"),
    ("flop_clock_pins", "flops' clock pins"),
    ("flop_data", "flop data"),
    ("logic", "combinational logic"),
    ("repeaters", "repeaters and buffers on long nets"),
    ("sram_liberty", "SRAM reads and writes, Liberty"),
    ("sram_allowance", "SRAM reads and writes, allowance"),
    ("tiles", "hardened tiles"),
    ("physical", "fill, tap and decap cells"),
]
CLASS_NAMES = dict(CLASSES)

# Instance names that the layout gives
CLOCK_TREE_NAMES = re.compile(r"^(clkbuf|clkinv|clkload)_")
REPEATER_NAMES = re.compile(r"^(rebuffer|input|output|split|wire|place|max_|hold|load_slew|scan_enable_level"
                            r"|scan_chain\d+_end)")

REPORT_SECTIONS = ["Power by class", "Power by unit, first level", "Power by unit, second level",
                   "Ten largest contributors"]


class Failure(Exception):
    pass


def progress(text):
    print(f"power_breakdown: {text}", flush=True)


# Read a JSON report and one figure of it
def read_figure(path, name, what):
    if not path.is_file():
        raise Failure(f"missing file {path} ({what})")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot parse {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"missing report section: {path} has no 'figures'")
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise Failure(f"missing report section: {path} has no figure {name}")
    return float(value), report


# Tell whether a sign-off report counts the tiles with their own run's figure
def tiles_at_run_figure(report):
    notes = (report.get("checks", {}).get("power", {}) or {}).get("notes") or []
    return any(TILE_CELL in note and "counts with" in note for note in notes)


# Read the allowance of a macro from the limits
def macro_allowance(path, cell):
    if not path.is_file():
        raise Failure(f"missing file {path} (limits)")
    try:
        limits = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot parse {path}: {error}")
    value = limits.get("power", {}).get("macro_mw", {}).get(cell)
    if not isinstance(value, (int, float)):
        raise Failure(f"missing limits entry: {path} gives no [power] macro_mw.{cell}")
    return float(value)


# Find the standard cell libraries of a corner
# The typical file names each set; the other corners take the same name with their corner, or the one file of that
# set and corner when its date differs.
def corner_libraries(lib_dir, corner):
    libraries = []
    notes = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            pattern = f"asap7sc7p5t_{group}_{threshold}_%s_nldm_*.lib*"
            typical = sorted(lib_dir.glob(pattern % "TT"))
            if len(typical) != 1:
                raise Failure(f"missing file: {len(typical)} typical libraries match {lib_dir}/{pattern % 'TT'}")
            if corner == "TT":
                libraries.append(typical[0])
                continue
            same = lib_dir / typical[0].name.replace("_TT_", f"_{corner}_")
            if same.is_file():
                libraries.append(same)
                continue
            others = sorted(lib_dir.glob(pattern % corner))
            if len(others) != 1:
                raise Failure(f"missing file: no {corner} library for {typical[0].name} "
                              f"({len(others)} files match {pattern % corner})")
            libraries.append(others[0])
            notes.append(f"{others[0].name} stands for {typical[0].name}, with another date")
    return libraries, notes


# Copy a macro's library with its clock-to-output arcs made combinational
# With such arcs the timer takes the macro for a register, which changes the power it finds on the macro's outputs
# and the nets they drive: the SRAMs' switching drops to none. Sign-off's power check reads its macros this way too,
# so the copies keep the two in step; no timing is asked for here.
def macro_library(source, folder):
    if not source.is_file():
        raise Failure(f"missing file {source}")
    text = source.read_text()
    text, count = re.subn(r"(timing_type\s*:\s*)(rising_edge|falling_edge)\b", r"\1combinational", text)
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / source.name
    copy.write_text(text)
    progress(f"{source.name}: {count} clock-to-output arcs made combinational in {copy}")
    return copy


# Run the Tcl side on a sign-off folder
def run_openroad(environment, log_path):
    command = ["openroad", "-exit", "-no_splash", "-threads", "1", str(ROOT / "scripts" / "power_breakdown.tcl")]
    progress(f"running {' '.join(command)}, log in {log_path}")
    finished = False
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        except OSError as error:
            raise Failure(f"cannot start openroad: {error}")
        for line in process.stdout:
            log.write(line)
            if line.startswith("power_breakdown:"):
                print("  " + line.rstrip(), flush=True)
                finished = finished or line.strip() == "power_breakdown: finished"
            elif line.startswith(("Error", "[ERROR")):
                print("  " + line.rstrip(), flush=True)
        status = process.wait()
    if status != 0:
        raise Failure(f"openroad failed with exit status {status}; see {log_path}")
    if not finished:
        raise Failure(f"openroad stopped before its last step; see {log_path}")


# Read the per-instance table
def read_table(path):
    if not path.is_file():
        raise Failure(f"missing file {path} (per-instance table)")
    meta = {}
    rows = []
    names = set()
    header = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                meta[key] = value
                continue
            fields = line.split("\t")
            if not header:
                if fields != TABLE_COLUMNS:
                    raise Failure(f"cannot parse {where}: the header is not {' '.join(TABLE_COLUMNS)}")
                header = True
                continue
            if len(fields) != len(TABLE_COLUMNS):
                raise Failure(f"cannot parse {where}: {len(fields)} fields, not {len(TABLE_COLUMNS)}")
            row = dict(zip(TABLE_COLUMNS, fields))
            if not row["instance"] or not row["cell"]:
                raise Failure(f"cannot parse {where}: no instance or cell name")
            if row["instance"] in names:
                raise Failure(f"cannot parse {where}: instance {row['instance']} is listed twice")
            names.add(row["instance"])
            if row["clock_network"] not in ("0", "1"):
                raise Failure(f"cannot parse {where}: clock_network '{row['clock_network']}' is not 0 or 1")
            for column in POWER_COLUMNS + ["clock_pin_w"]:
                if column == "clock_pin_w" and row["kind"] != "flop":
                    if row[column]:
                        raise Failure(f"cannot parse {where}: {row['kind']} {row['instance']} has a clock pin power")
                    row[column] = 0.0
                    continue
                try:
                    row[column] = float(row[column])
                except ValueError:
                    raise Failure(f"cannot parse {where}: {column} '{row[column]}' is not a number")
                if not math.isfinite(row[column]) or (column in NONNEGATIVE_COLUMNS and row[column] < 0):
                    raise Failure(f"cannot parse {where}: {column} {row[column]} is not a power")
            row["line"] = number
            rows.append(row)
    if not header:
        raise Failure(f"empty table: {path} has no header")
    if not rows:
        raise Failure(f"empty table: {path} lists no instance")
    return meta, rows


# Split an instance name into its hierarchy
def hierarchy(name):
    parts = []
    depth = 0
    current = ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts[:-1]


# Name the two units of an instance
def units(name):
    levels = hierarchy(name)
    first = levels[0] if levels else "(top level)"
    second = ".".join(levels[:2]) if levels else first
    return first, second


# Fold an instance name into a pattern
# Indices become [*], the flop suffix that synthesis appends goes, and the numbers that the layout and synthesis
# count their cells with become *.
def pattern(name):
    folded = re.sub(r"\[\d+\]", "[*]", name)
    folded = re.sub(r"\$_[A-Za-z0-9_]+$", "", folded)
    folded = re.sub(r"(?<=_)\d+(?=_|$)", "*", folded)
    folded = re.sub(r"(?<=[A-Za-z])\d+$", "*", folded)
    return folded


# Give each instance its class, or two for a flop
# A part is (class, internal, switching, leakage, total) in mW; the split is None where only the total is known.
def classify(row, tile_mw, allowance_mw):
    name, cell, kind = row["instance"], row["cell"], row["kind"]
    internal, switching, leakage, total = (row[column] * 1e3 for column in POWER_COLUMNS)
    whole = (internal, switching, leakage, total)
    if kind == "macro" and cell == TILE_CELL:
        return [("tiles", None, None, None, tile_mw)]
    if kind == "macro" and cell == SRAM_CELL:
        return [("sram_liberty", *whole), ("sram_allowance", None, None, None, allowance_mw)]
    if kind in ("macro", "unlinked") or kind not in KINDS:
        return None
    if kind == "physical":
        return [("physical", *whole)]
    if kind == "clock_gate" or row["clock_network"] == "1":
        return [("clock_tree", *whole)]
    if kind in ("buffer", "inverter") and CLOCK_TREE_NAMES.match(name):
        return [("clock_tree", *whole)]
    if kind == "flop":
        clock = row["clock_pin_w"] * 1e3
        return [("flop_clock_pins", clock, 0.0, 0.0, clock),
                ("flop_data", internal - clock, switching, leakage, total - clock)]
    if kind == "buffer" or (kind == "inverter" and REPEATER_NAMES.match(name)):
        return [("repeaters", *whole)]
    return [("logic", *whole)]


class Sum:
    def __init__(self):
        self.count = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.total = 0.0
        self.split = True

    def add(self, internal, switching, leakage, total, count=1):
        self.count += count
        self.total += total
        if internal is None:
            self.split = False
            return
        self.internal += internal
        self.switching += switching
        self.leakage += leakage


# Sum the classes, units and patterns
def aggregate(rows, tile_mw, allowance_mw):
    classes = {key: Sum() for key, _ in CLASSES}
    first_units = {}
    second_units = {}
    patterns = {}
    notes = {"buffers named as clock tree cells but not found on the clock network": 0,
             "flops whose clock part exceeds their internal power": 0,
             "instances with a negative internal power from their Liberty tables": 0}
    for row in rows:
        parts = classify(row, tile_mw, allowance_mw)
        if not parts:
            raise Failure(f"instance with no class: {row['instance']} (cell {row['cell']}, kind {row['kind']}, "
                          f"line {row['line']})")
        if row["kind"] in ("buffer", "inverter") and row["clock_network"] == "0" \
                and CLOCK_TREE_NAMES.match(row["instance"]):
            notes["buffers named as clock tree cells but not found on the clock network"] += 1
        if row["internal_w"] < 0:
            notes["instances with a negative internal power from their Liberty tables"] += 1
        if row["kind"] == "flop" and row["clock_pin_w"] > row["internal_w"] * 1.001:
            notes["flops whose clock part exceeds their internal power"] += 1
        first, second = units(row["instance"])
        for index, (key, internal, switching, leakage, total) in enumerate(parts):
            counted = 1 if index == 0 else 0
            classes[key].add(internal, switching, leakage, total, 1)
            patterns.setdefault((pattern(row["instance"]), key), Sum()).add(internal, switching, leakage, total)
            if key == "physical":
                continue
            first_units.setdefault(first, Sum()).add(internal, switching, leakage, total, counted)
            second_units.setdefault(second, Sum()).add(internal, switching, leakage, total, counted)
    return classes, first_units, second_units, patterns, notes


def milliwatts(value, split=True):
    return f"{value:10.4f}" if split else f"{'-':>10}"


# Lay out one table of sums
def table_lines(title, label, entries, grand_total, width):
    lines = [title, "-" * len(title),
             f"{label:<{width}} {'count':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} "
             f"{'share':>7}",
             f"{'':<{width}} {'':>7} {'mW':>10} {'mW':>10} {'mW':>10} {'mW':>10} {'%':>7}"]
    for name, entry in entries:
        share = 100.0 * entry.total / grand_total if grand_total else 0.0
        lines.append(f"{name:<{width}} {entry.count:>7} {milliwatts(entry.internal, entry.split)} "
                     f"{milliwatts(entry.switching, entry.split)} {milliwatts(entry.leakage, entry.split)} "
                     f"{milliwatts(entry.total)} {share:>7.2f}")
    return lines


def tsv_rows(section, entries, grand_total):
    for name, entry in entries:
        share = 100.0 * entry.total / grand_total if grand_total else 0.0
        split = [f"{value:.6f}" if entry.split else "" for value in (entry.internal, entry.switching, entry.leakage)]
        yield "\t".join([section, name, str(entry.count), *split, f"{entry.total:.6f}", f"{share:.3f}"])


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a level by unit and class")
    parser.add_argument("--level", choices=sorted(DESIGNS), required=True)
    parser.add_argument("--signoff", type=Path, help="sign-off output folder (default build/signoff/DESIGN)")
    parser.add_argument("--out", type=Path, help="output folder (default build/power/LEVEL_CORNER)")
    parser.add_argument("--corner", choices=CORNERS, default="TT")
    parser.add_argument("--tile-mw", type=float, help="power of one tile; at TT the tile's own run gives it")
    parser.add_argument("--tile-report", type=Path, default=ROOT / "build" / "signoff" / "rtu_tile" / "report.json",
                        help="the tile's sign-off report, for its power at TT")
    parser.add_argument("--tile-views", type=Path, default=ROOT / "build" / "rtu_tile",
                        help="folder of the tile's timing views for the top")
    parser.add_argument("--limits", type=Path,
                        help="limits with the macros' allowance (default signoff/DESIGN.limits.toml)")
    parser.add_argument("--report", type=Path, help="sign-off report (default SIGNOFF/report.json)")
    parser.add_argument("--lib-dir", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM")
    parser.add_argument("--table", type=Path, help="read this saved per-instance table instead of running openroad")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        status = breakdown(args)
    except Failure as failure:
        print(f"power_breakdown: error: {failure}", flush=True)
        status = 1
    except Exception as error:
        print(f"power_breakdown: error: crashed: {type(error).__name__}: {error}", flush=True)
        status = 2
    print(f"power_breakdown: {'done' if status == 0 else 'failed'} in {time.monotonic() - started:.0f} s", flush=True)
    return status


def breakdown(args):
    design = DESIGNS[args.level]
    signoff = (args.signoff or ROOT / "build" / "signoff" / design).absolute()
    out = (args.out or ROOT / "build" / "power" / f"{args.level}_{args.corner}").absolute()
    limits = args.limits or ROOT / "signoff" / f"{design}.limits.toml"
    report_path = args.report or signoff / "report.json"
    progress(f"{design} at {args.corner}, sign-off folder {signoff}, output in {out}")

    # Settle the tile figure and the SRAM allowance
    tile_mw = None
    tile_source = ""
    allowance_mw = 0.0
    if args.level == "top":
        if args.tile_mw is not None:
            tile_mw, tile_source = args.tile_mw, "given with --tile-mw"
        elif args.corner == "TT":
            tile_mw, _ = read_figure(args.tile_report, "power_mw", "the tile's sign-off report")
            tile_source = f"the tile's own run, {args.tile_report}"
        else:
            raise Failure(f"at {args.corner} the tiles need their figure at that corner: give --tile-mw")
        if not tile_mw > 0:
            raise Failure(f"the tile figure {tile_mw} mW is not a power")
        allowance_mw = macro_allowance(limits, SRAM_CELL)
        progress(f"each {TILE_CELL} counts {tile_mw:.4f} mW ({tile_source}), each {SRAM_CELL} its Liberty power "
                 f"and {allowance_mw} mW from {limits}")

    # Read the sign-off figure at TT
    signoff_mw = None
    signoff_report = None
    if args.corner == "TT":
        signoff_mw, signoff_report = read_figure(report_path, "power_mw", "the sign-off report")
        progress(f"sign-off figure power_mw {signoff_mw:.4f} mW in {report_path}")

    # Produce or read the per-instance table
    out.mkdir(parents=True, exist_ok=True)
    library_notes = []
    libraries = []
    if args.table:
        table_path = args.table
        progress(f"reading the saved table {table_path}")
    else:
        inputs = {"POWER_ODB": signoff / "layout" / "final.odb",
                  "POWER_SPEF": signoff / "parasitics" / "TT.spef",
                  "POWER_ACTIVITY": signoff / "activity" / "activity.tcl",
                  "POWER_LOADS": signoff / "power" / "ports.sdc"}
        for (key, path), what in zip(inputs.items(), ("layout database", "parasitics", "activity", "port loads")):
            if not path.is_file():
                raise Failure(f"missing file {path} ({what})")
        libraries, library_notes = corner_libraries(args.lib_dir, args.corner)
        if args.level == "top":
            sources = [args.lib_dir / f"{SRAM_CELL}.lib", args.tile_views / f"{TILE_CELL}_{args.corner.lower()}.lib"]
            libraries += [macro_library(source, out / "liberty") for source in sources]
            if args.corner != "TT":
                library_notes.append(f"{SRAM_CELL} has only its typical view, so its power here is an estimate")
        for path in libraries:
            if not path.is_file():
                raise Failure(f"missing file {path}")
        table_path = out / "instances.tsv"
        for note in library_notes:
            progress(note)
        environment = {key: str(path) for key, path in inputs.items()}
        environment.update(POWER_LIBS=" ".join(str(path) for path in libraries), POWER_TABLE=str(table_path),
                           POWER_CORNER=args.corner)
        table_path.unlink(missing_ok=True)
        run_openroad(environment, out / "openroad.log")
    meta, rows = read_table(table_path)
    progress(f"{len(rows)} instances in {table_path}")

    # Classify and sum
    classes, first_units, second_units, patterns, notes = aggregate(rows, tile_mw, allowance_mw)
    total = sum(entry.total for entry in classes.values())
    leakage = sum(entry.leakage for entry in classes.values())
    if not total > 0:
        raise Failure(f"empty table: the instances of {table_path} draw no power")

    # Compare with the sign-off figure
    # A whole sign-off run counts each tile with its own run's figure; a run of the power check alone counts the
    # tiles with their Liberty power, which is none. The comparison takes the tiles as the report says it did.
    check_lines = []
    if signoff_mw is not None:
        compared = total
        terms = "with the tiles as counted here"
        if args.level == "top" and not tiles_at_run_figure(signoff_report):
            tile_liberty = sum(row["total_w"] * 1e3 for row in rows
                               if row["kind"] == "macro" and row["cell"] == TILE_CELL)
            compared = total - classes["tiles"].total + tile_liberty
            terms = f"with the tiles at their Liberty power ({tile_liberty:.4f} mW), as that report counts them"
        difference = round(100.0 * (compared - signoff_mw) / signoff_mw, 3) + 0.0 if signoff_mw else math.inf
        check_lines.append(f"sign-off figure: {signoff_mw:.4f} mW; this breakdown {terms}: {compared:.4f} mW, "
                           f"{difference:+.3f}% (limit {TOLERANCE_PCT}%)")
        progress(check_lines[-1])
        if not abs(difference) <= TOLERANCE_PCT:
            raise Failure(f"total {compared:.4f} mW is off the sign-off figure {signoff_mw:.4f} mW by "
                          f"{difference:+.3f}%, more than {TOLERANCE_PCT}%")
    else:
        check_lines.append(f"no sign-off figure at {args.corner}: the total is only reported")

    # Lay out the report
    class_names = dict(CLASS_NAMES)
    if args.corner != "TT":
        class_names["sram_liberty"] += " (estimate)"
    class_entries = [(class_names[key], classes[key]) for key, _ in CLASSES if classes[key].count]
    first_entries = sorted(first_units.items(), key=lambda item: -item[1].total)
    second_entries = sorted(second_units.items(), key=lambda item: -item[1].total)
    top_entries = sorted(patterns.items(), key=lambda item: -item[1].total)[:10]
    for title, entries in (("class", class_entries), ("first-level unit", first_entries),
                           ("second-level unit", second_entries), ("contributor", top_entries)):
        if not entries:
            raise Failure(f"empty table: no {title}")

    lines = [f"Power breakdown of {design} at {args.corner}", ""]
    if not args.table:
        lines.append(f"sign-off folder: {signoff}")
        lines.append(f"libraries: {len(libraries)} files, {', '.join(path.name for path in libraries)}")
        lines.extend(f"note: {note}" for note in library_notes)
        lines.append("parasitics: TT extraction at every corner")
    lines.append(f"table: {table_path}, {len(rows)} instances")
    if "activity_pins" in meta:
        lines.append(f"activity: {meta['activity_pins']} pins from the sign-off activity file, "
                     f"{meta.get('activity_missing', '?')} connected pins without an entry")
    lines.append(f"flops' clock pins: {meta.get('clock_pin_method', 'method not stated in the table')}")
    if args.level == "top":
        lines.append(f"tiles: each {TILE_CELL} at {tile_mw:.4f} mW ({tile_source}); SRAMs: Liberty power and "
                     f"{allowance_mw} mW each from the limits")
    lines.append("repeaters: every buffer off the clock tree, and the inverters that the layout inserted; other "
                 "inverters count as logic")
    lines.append(f"total: {total:.4f} mW, of which leakage {leakage:.4f} mW "
                 f"({100.0 * leakage / total:.2f}%)" + ("; tiles and the SRAM allowance count in the total only"
                                                        if args.level == "top" else ""))
    lines.extend(check_lines)
    for name, count in notes.items():
        if count:
            lines.append(f"note: {name}: {count}")
    lines.append("")
    lines += table_lines(REPORT_SECTIONS[0], "class", class_entries, total, 40)
    lines.append(f"{'total':<40} {len(rows):>7} {'':>10} {'':>10} {milliwatts(leakage)} {milliwatts(total)} "
                 f"{100.0:>7.2f}")
    lines.append("")
    width = max(20, max(len(name) for name, _ in second_entries) + 1)
    lines += table_lines(REPORT_SECTIONS[1], "unit", first_entries, total, width)
    lines.append("")
    lines += table_lines(REPORT_SECTIONS[2], "unit", second_entries, total, width)
    lines.append("(fill, tap and decap cells are left out of the unit tables; cells without a hierarchy in their "
                 "names count as the top level)")
    lines.append("")
    title = REPORT_SECTIONS[3]
    lines += [title, "-" * len(title)]
    width = max(len(name) for (name, _), _ in top_entries) + 1
    lines.append(f"{'pattern':<{width}} {'count':>7} {'total mW':>10} {'share %':>8}  class")
    for (name, key), entry in top_entries:
        lines.append(f"{name:<{width}} {entry.count:>7} {entry.total:>10.4f} {100.0 * entry.total / total:>8.2f}  "
                     f"{class_names[key]}")
    text = "\n".join(lines) + "\n"
    for section in REPORT_SECTIONS:
        if f"\n{section}\n" not in text:
            raise Failure(f"missing report section: {section}")

    # Write the report and the table
    report_file = out / "power_breakdown.rpt"
    tsv_file = out / "power_breakdown.tsv"
    report_file.write_text(text)
    with open(tsv_file, "w") as tsv:
        tsv.write("\t".join(["section", "name", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                             "share_pct"]) + "\n")
        for section, entries in (("class", class_entries), ("unit1", first_entries), ("unit2", second_entries),
                                 ("top", [(f"{name} ({class_names[key]})", entry) for (name, key), entry
                                          in top_entries])):
            for line in tsv_rows(section, entries, total):
                tsv.write(line + "\n")
        tsv.write(f"total\t{design} {args.corner}\t{len(rows)}\t\t\t{leakage:.6f}\t{total:.6f}\t100.000\n")
    print(text, end="")
    progress(f"wrote {report_file} and {tsv_file}")
    progress(f"total {total:.4f} mW at {args.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
