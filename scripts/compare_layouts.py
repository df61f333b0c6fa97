#!/usr/bin/env python3
# Layout comparison of two builds

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# Routed results of each level, compared byte for byte, and the GDS with their time stamps left out
LEVELS = {"partition": "xfr_partition", "top": "tanana_xfr"}
EXACT = ("final.def", "final.v", "final.spef")
GDS = "final.gds"

# Record types whose data are modification and access times
TIMESTAMPED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


class CannotCompare(Exception):
    pass


def gds_records(path):
    """Yield each record of a GDS stream as its type and data."""
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise CannotCompare(f"{path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise CannotCompare(f"{path} has a record of length {length} at byte {offset}")
        yield kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x04:
            return
    raise CannotCompare(f"{path} has no ENDLIB record")


def gds_digest(path):
    """Return the sha256 of a GDS stream with the times of its library and structures zeroed, and their count."""
    digest = hashlib.sha256()
    stamps = 0
    for kind, data in gds_records(path):
        if kind in TIMESTAMPED:
            data = bytes(len(data))
            stamps += 1
        digest.update(struct.pack(">BH", kind, len(data)))
        digest.update(data)
    return digest.hexdigest(), stamps


def file_digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare the routed layouts of two build folders")
    parser.add_argument("reference", type=Path, help="build folder of the reference run")
    parser.add_argument("candidate", type=Path, help="build folder to compare with it")
    arguments = parser.parse_args()

    differing = []
    try:
        for level, design in LEVELS.items():
            for name in EXACT + (GDS,):
                files = [folder / level / name for folder in (arguments.reference, arguments.candidate)]
                for path in files:
                    if not path.is_file() or path.stat().st_size == 0:
                        raise CannotCompare(f"{path} is missing or empty")
                if name == GDS:
                    (first, first_stamps), (second, second_stamps) = (gds_digest(path) for path in files)
                    how = f"time stamps of {first_stamps} records left out"
                else:
                    first, second = (file_digest(path) for path in files)
                    how = "byte for byte"
                verdict = "equal" if first == second else "DIFFERENT"
                print(f"Layout comparison: {design} {name}: {verdict}, {how}, sha256 {first[:16]} and {second[:16]}")
                if first != second:
                    differing.append(f"{design} {name}")
    except CannotCompare as error:
        print(f"Layout comparison: FAIL: {error}")
        return 1
    if differing:
        print(f"Layout comparison: FAIL: {', '.join(differing)} differ")
        return 1
    print("Layout comparison: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
