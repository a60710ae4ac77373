"""Scan chain record of the ECO: the base's chains as a Tcl list, and the record with the new flops"""

import argparse
import json
import sys


def fail(message):
    print(f"eco_chains.py: {message}", file=sys.stderr)
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def tcl_word(text):
    if any(character in text for character in "{}\\"):
        fail(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def write_tcl(arguments):
    record = load(arguments.chains)
    lines = []
    for chain in record["chains"]:
        elements = " ".join(f"{{{tcl_word(element['instance'])} {element['kind']}}}" for element in chain["elements"])
        lines.append(f"{{{chain['index']} {chain['clock']} {{{elements}}}}}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} chains to {arguments.out}")


def write_record(arguments):
    record = load(arguments.chains)
    chains = {chain["index"]: chain for chain in record["chains"]}
    inserted = 0
    with open(arguments.insertions) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                fail(f"{arguments.insertions}:{number}: expected chain, element and flop")
            index, before, flop = int(words[0]), words[1], words[2]
            if index not in chains:
                fail(f"{arguments.insertions}:{number}: no chain {index}")
            chain = chains[index]
            names = [element["instance"] for element in chain["elements"]]
            if before not in names:
                fail(f"{arguments.insertions}:{number}: {before} is not in chain {index}")
            if flop in names:
                fail(f"{arguments.insertions}:{number}: {flop} is in chain {index} already")
            chain["elements"].insert(names.index(before), {
                "instance": flop, "kind": "flop", "clock": chain["clock"], "edge": "rising",
                "inverted": False, "first_stage": False})
            inserted += 1

    # Record each flop's polarity again
    # Every flop inverts, so the k-th flop from the scan input shows the inverse of the entering bit when k is even.
    for chain in record["chains"]:
        position = 0
        for element in chain["elements"]:
            if element["kind"] == "flop":
                element["inverted"] = position % 2 == 0
                position += 1
        chain["length"] = position
    record["note"] = record["note"] + " The ECO's new flops are listed where they were stitched in."
    with open(arguments.out, "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")
    print(f"wrote {arguments.out}: {inserted} flops added")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["tcl", "record"])
    parser.add_argument("--chains", required=True, help="the base's scan chain record")
    parser.add_argument("--insertions", help="lines of chain index, element before which a flop goes, and flop")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.mode == "tcl":
        write_tcl(arguments)
    else:
        if not arguments.insertions:
            fail("record needs --insertions")
        write_record(arguments)


if __name__ == "__main__":
    main()
