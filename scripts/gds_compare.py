"""Compare two streams record by record, leaving out the dates of the library and its cells"""

import argparse
import hashlib
import struct
import sys

# Record types whose data is a date pair: the library's BGNLIB and each cell's BGNSTR
DATED = {0x01, 0x05}


def fail(message):
    print(f"gds_compare.py: {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    """Hash of every record of a stream, with dates left out, and the count of records"""
    summary = hashlib.sha256()
    records = 0
    try:
        handle = open(path, "rb")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        while True:
            header = handle.read(4)
            if not header:
                break
            if len(header) < 4:
                fail(f"{path}: cut off inside a record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                fail(f"{path}: record {records} has length {length}")
            data = handle.read(length - 4)
            if len(data) < length - 4:
                fail(f"{path}: cut off inside record {records}")
            summary.update(header)
            if (kind >> 8) not in DATED:
                summary.update(data)
            records += 1
            if kind >> 8 == 0x04:
                break
    if records == 0:
        fail(f"{path}: no records")
    return summary.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    first, first_count = digest(arguments.first)
    second, second_count = digest(arguments.second)
    print(f"{arguments.first}: {first_count} records, {first[:16]}")
    print(f"{arguments.second}: {second_count} records, {second[:16]}")
    if first != second:
        print("the streams differ beyond their dates")
        sys.exit(1)
    print("the streams are equal but for their dates")


if __name__ == "__main__":
    main()
