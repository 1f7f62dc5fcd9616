#!/usr/bin/env python3
"""Netlist edits for equivalence"""

import argparse
import re
import sys


class Failure(Exception):
    pass


def say(text):
    print(f"equiv_netlist: {text}", flush=True)


# Remove an output from the top module
def remove_output(text, top, port):
    header = re.search(rf"^(module\s+{re.escape(top)}\s*\()(.*?)(\)\s*;)", text, re.M | re.S)
    if not header:
        raise Failure(f"no module {top}")
    name = re.escape(port)
    ports, count = re.subn(rf"\s*,\s*{name}\b|\b{name}\s*,\s*", "", header.group(2), count=1)
    if count == 0:
        raise Failure(f"port {port} is not in the header of module {top}")
    text = text[:header.start(2)] + ports + text[header.end(2):]

    body_start = header.start(2) + len(ports) + len(header.group(3))
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        raise Failure(f"module {top} has no endmodule")
    body = text[body_start:body_end]
    body, count = re.subn(rf"^([ \t]*)output(\s+(?:\[[^\]]*\]\s*)?{name}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
    if count == 0:
        raise Failure(f"module {top} has no output declaration of {port}")
    return text[:body_start] + body + text[body_end:]


# Tie partition scan inputs to 0
def tie_partition_scan_inputs(text):
    def tie(match):
        bits = match.group(1).split(",")
        if any(":" in bit for bit in bits):
            raise Failure(f"cannot count the bits of .scan_in({{{match.group(1).strip()}}})")
        return f".scan_in({len(bits)}'b{'0' * len(bits)})"

    text, count = re.subn(r"\.scan_in\(\{([^}]*)\}\)", tie, text)
    if count == 0:
        raise Failure("no .scan_in({...}) connection to tie")
    return text, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or reference")
    parser.add_argument("-o", "--output", help="file to write, by default the netlist itself")
    parser.add_argument("--top", help="top module name")
    parser.add_argument("--remove-output", metavar="PORT", help="output port to take off the top module")
    parser.add_argument("--tie-partition-scan-inputs", action="store_true",
                        help="tie every .scan_in({...}) connection to 0")
    args = parser.parse_args()
    if args.remove_output and not args.top:
        parser.error("--remove-output needs --top")
    if not args.remove_output and not args.tie_partition_scan_inputs:
        parser.error("no edit given")
    output = args.output or args.netlist

    try:
        with open(args.netlist, encoding="utf-8", newline="") as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"equiv_netlist: FAIL: cannot read {args.netlist}: {error.strerror}")

    try:
        if args.remove_output:
            text = remove_output(text, args.top, args.remove_output)
            say(f"removed output {args.remove_output} from module {args.top}")
        if args.tie_partition_scan_inputs:
            text, count = tie_partition_scan_inputs(text)
            say(f"tied {count} partition scan inputs in {output}")
    except Failure as failure:
        sys.exit(f"equiv_netlist: FAIL: {args.netlist}: {failure}")

    with open(output, "w", encoding="utf-8", newline="") as handle:
        handle.write(text)
    say(f"wrote {output}")


if __name__ == "__main__":
    main()
