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


# Cut the net at one pin of an instance of the top module
# The pin is driven from a new input of the top instead, which both designs of
# a proof get alike, so that the proof leaves out what drives that pin and
# still compares everything that the pin drives.
def cut_pin(text, top, spec, index):
    instance, _, pin = spec.rpartition("/")
    if not instance or not pin:
        raise Failure(f"--cut-pin {spec}: give INSTANCE/PIN")
    header = re.search(rf"^(module\s+{re.escape(top)}\s*\()(.*?)(\)\s*;)", text, re.M | re.S)
    if not header:
        raise Failure(f"no module {top}")
    body_end = text.find("endmodule", header.end())
    name = instance[1:] if instance.startswith("\\") else instance
    matches = [match for match in re.finditer(rf"(?:\\{re.escape(name)}\s|\b{re.escape(name)}\b)\s*\(", text)
               if header.end() < match.start() < body_end]
    if len(matches) != 1:
        raise Failure(f"--cut-pin {spec}: {len(matches)} instances named {instance} in module {top}")
    start = matches[0].end()
    connection = re.compile(rf"\.{re.escape(pin)}\s*\(").search(text, start)
    if not connection:
        raise Failure(f"--cut-pin {spec}: instance {instance} has no connection to pin {pin}")
    depth, position = 1, connection.end()
    while depth:
        if position >= body_end:
            raise Failure(f"--cut-pin {spec}: the connection of pin {pin} does not end")
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    # The instance's own port list ends at the first ');' after its start.
    if text.find(");", start) < connection.start():
        raise Failure(f"--cut-pin {spec}: pin {pin} is not a pin of instance {instance}")
    port = f"cut_{index}"
    driven = text[connection.end():position - 1].strip()
    text = text[:connection.end()] + port + text[position - 1:]
    text = text[:header.end(2)] + f", {port}" + text[header.end(2):header.end()] + f"\n  input {port};" + \
        text[header.end():]
    return text, driven


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or reference")
    parser.add_argument("-o", "--output", help="file to write, by default the netlist itself")
    parser.add_argument("--top", help="top module name")
    parser.add_argument("--remove-output", metavar="PORT", help="output port to take off the top module")
    parser.add_argument("--tie-partition-scan-inputs", action="store_true",
                        help="tie every .scan_in({...}) connection to 0")
    parser.add_argument("--cut-pin", action="append", default=[], metavar="INSTANCE/PIN",
                        help="drive this pin of an instance of the top from a new input cut_N instead")
    args = parser.parse_args()
    if (args.remove_output or args.cut_pin) and not args.top:
        parser.error("--remove-output and --cut-pin need --top")
    if not args.remove_output and not args.tie_partition_scan_inputs and not args.cut_pin:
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
        for index, spec in enumerate(args.cut_pin):
            text, driven = cut_pin(text, args.top, spec, index)
            say(f"cut {spec}: it was driven by {driven}, now by input cut_{index}")
    except Failure as failure:
        sys.exit(f"equiv_netlist: FAIL: {args.netlist}: {failure}")

    with open(output, "w", encoding="utf-8", newline="") as handle:
        handle.write(text)
    say(f"wrote {output}")


if __name__ == "__main__":
    main()
