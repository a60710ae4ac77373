# Threshold mix of a layout's netlist

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeram_256x64", "rtu_tile"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


# Count the instances of each module by master
def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = words[1].split("(")[0]
                modules[current] = Counter()
                continue
            if words[0] == "endmodule":
                current = None
                continue
            match = INSTANCE.match(line)
            if match and current is not None and match.group(1) not in KEYWORDS:
                modules[current][match.group(1)] += 1
    return modules


# Share of SLVT cells among the counted ones
def share(counts):
    total = sum(counts.values())
    return total, (100.0 * counts["SL"] / total if total else 0.0)


def judge(path, limit):
    modules = read_netlist(path)
    passes = 0
    failures = 0
    if not modules:
        print(f"cell_mix: FAIL  {path}: no module found")
        return 0, 1
    for module, masters in modules.items():
        logic = Counter()
        physical = Counter()
        macros = Counter()
        unknown = Counter()
        for master, count in masters.items():
            found = STANDARD.search(master)
            if master in MACROS:
                macros[master] += count
            elif not found:
                unknown[master] += count
            elif PHYSICAL.match(master):
                physical[found.group(1)] += count
            else:
                logic[found.group(1)] += count
        print(f"cell_mix: {module} in {path}")
        if unknown:
            print(f"cell_mix: FAIL  {module}: masters of no known kind: {', '.join(sorted(unknown))}")
            failures += 1
            continue
        macro_text = ", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "none"
        print(f"cell_mix:   macros left out: {macro_text}")
        total, logic_share = share(logic)
        if total == 0:
            print(f"cell_mix: FAIL  {module}: no standard cell found")
            failures += 1
            continue
        mix = ", ".join(f"{NAMES[vt]} {logic[vt]}" for vt in ("R", "L", "SL", "SRAM") if logic[vt])
        physical_mix = ", ".join(f"{NAMES[vt]} {physical[vt]}" for vt in ("R", "L", "SL", "SRAM") if physical[vt])
        everything = logic + physical
        all_total, all_share = share(everything)
        print(f"cell_mix:   logic cells {total}: {mix}")
        print(f"cell_mix:   tap, fill and decap cells {sum(physical.values())}: {physical_mix or 'none'}")
        print(f"cell_mix:   SLVT share with tap, fill and decap cells counted: {all_share:.2f}% of {all_total}")
        verdict = "PASS" if logic_share <= limit else "FAIL"
        print(f"cell_mix: {verdict}  {module}: SLVT share {logic_share:.2f}% of {total} logic cells, limit {limit:g}%")
        if verdict == "FAIL":
            failures += 1
        else:
            passes += 1
    return passes, failures


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each module of a netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # Judge each netlist
    # Tap, fill and decap cells carry no logic and the limit was set on the synthesized netlist, which has none,
    # so they are left out of the judged share and reported beside it.
    passes = 0
    failures = 0
    for path in arguments.netlists:
        try:
            passed, failed = judge(path, arguments.limit)
        except OSError as error:
            print(f"cell_mix: FAIL  {path}: {error.strerror}")
            passed, failed = 0, 1
        passes += passed
        failures += failed
    print(f"cell_mix: {passes} passed, {failures} failed")
    return 1 if failures or not passes else 0


if __name__ == "__main__":
    sys.exit(main())
