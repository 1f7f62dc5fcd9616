#!/usr/bin/env python3
"""Hand-off package digest"""

import argparse
import hashlib
import os
import struct
import sys

# GDS records whose data begins with two dates: BGNLIB and BGNSTR
DATED_RECORDS = {0x0102, 0x0502}
DATE_BYTES = 24


def fail(message):
    print(f"package_digest: FAIL: {message}")
    sys.exit(1)


def gds_digest(path):
    """MD5 of a GDS stream with the dates of its library and structures blanked."""
    digest = hashlib.md5()
    dated = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            fail(f"{path}: record header cut short at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            fail(f"{path}: record of {length} bytes at byte {position} does not fit the file")
        record = data[position:position + length]

        # Blank the modification and access dates, which the writer takes from the clock
        if kind in DATED_RECORDS:
            if length < 4 + DATE_BYTES:
                fail(f"{path}: dated record at byte {position} holds no dates")
            record = record[:4] + bytes(DATE_BYTES) + record[4 + DATE_BYTES:]
            dated += 1
        digest.update(record)
        position += length

        # Stop at ENDLIB; what follows is padding
        if kind == 0x0400:
            break
    else:
        fail(f"{path}: no ENDLIB record")
    return digest.hexdigest(), dated


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)[0]
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def package_lines(package, suffixes):
    lines = {}
    for folder, _, files in os.walk(package):
        for file in files:
            name = os.path.relpath(os.path.join(folder, file), package)
            if name.endswith(tuple(suffixes)):
                lines[name] = file_digest(os.path.join(package, name))
    if not lines:
        fail(f"no file of {', '.join(suffixes)} in {package}")
    return lines


def read_list(path):
    lines = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 32:
                fail(f"{path}:{number}: line not understood: {line.rstrip()}")
            lines[fields[1]] = fields[0]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("package", help="the hand-off folder")
    parser.add_argument("--suffix", action="append",
                        help="file suffix to digest (repeat); default the layout, netlist, view and constraint files")
    parser.add_argument("--write", help="write the digest list to this file")
    parser.add_argument("--against", help="fail unless the package matches this digest list")
    args = parser.parse_args()
    suffixes = args.suffix or [".gds", ".v", ".lef", ".lib", ".spef", ".sdc"]

    print(f"package_digest: reading {args.package}")
    lines = package_lines(args.package, suffixes)
    text = "".join(f"{digest}  {name}\n" for name, digest in sorted(lines.items()))
    print(text, end="")
    if args.write:
        with open(args.write, "w") as handle:
            handle.write("# Written by scripts/package_digest.py: MD5 of each file, GDS with its dates blanked\n")
            handle.write(text)
        print(f"package_digest: {len(lines)} files written to {args.write}")

    # Compare with a list
    if args.against:
        expected = read_list(args.against)
        problems = [f"{name} differs" for name in sorted(set(lines) & set(expected)) if lines[name] != expected[name]]
        problems += [f"{name} is not in the package" for name in sorted(set(expected) - set(lines))]
        problems += [f"{name} is not in {args.against}" for name in sorted(set(lines) - set(expected))]
        if problems:
            fail(f"{len(problems)} of {len(expected)} files against {args.against}: " + "; ".join(problems))
        print(f"package_digest: PASS, {len(lines)} files equal to {args.against}")


if __name__ == "__main__":
    main()
