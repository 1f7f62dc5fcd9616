#!/usr/bin/env python3
"""Hand-off package check"""

import argparse
import os
import re
import shlex
import subprocess
import sys

LEVELS = ["bp_partition", "rata_bp"]
MODES = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
TIMED_CORNERS = ["slow", "fast"]
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
CELL_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
# Allow 10 ps between the hand-off and the working SDC, a fifth of the hold
# uncertainty. The hand-off reference is picked over three corners and the
# working one at the timed corner alone, so on a balanced tree their latencies
# differ by a few ps.
TOLERANCE_NS = 0.010
SESSION_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff.tcl")



def package_files(level):
    names = [f"{level}.gds", f"{level}.v", f"{level}.lef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}_rc.spef" for corner in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    return [os.path.join(level, name) for name in names]


def check_package(package):
    """Missing, empty and unlisted files of the package."""
    expected = ["README.rst", os.path.join("scripts", "setup_kit.py"), os.path.join("scripts", "check_cells.py")]
    for level in LEVELS:
        expected += package_files(level)
    problems = []
    for name in expected:
        path = os.path.join(package, name)
        if not os.path.isfile(path):
            problems.append(f"the package has no {name}")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name} is empty")
    for folder, _, files in os.walk(package):
        for file in files:
            name = os.path.relpath(os.path.join(folder, file), package)
            if name not in expected:
                problems.append(f"the package holds {name}, which it does not list")
    return problems


def scan_sdc(path):
    """Lines of a hand-off SDC that reach outside the package."""
    problems = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if re.search(r"(^|[;\[])\s*(source|include)\b", line):
            problems.append(f"{path}:{number}: sources another file: {line.strip()}")
        if "at_mean_arrival" in line or "mean_clock_arrival" in line:
            problems.append(f"{path}:{number}: calls the sign-off command's port budget procedures: {line.strip()}")
    return problems


def session_libs(args, level, corner):
    cells = os.path.join(args.kit, "libs.ref", "sg13g2_stdcell", "lib")
    srams = os.path.join(args.kit, "libs.ref", "sg13g2_sram", "lib")
    libs = [os.path.join(cells, f"sg13g2_stdcell_{CELL_CORNER[corner]}.lib")]
    libs += [os.path.join(srams, f"{sram}_{SRAM_CORNER[corner]}.lib") for sram in SRAMS]
    if level == "rata_bp":
        libs.append(os.path.join(args.package, "bp_partition", f"bp_partition_{corner}.lib"))
    return libs


def run_session(args, level, mode, corner, kind, sdc):
    """Time one level, mode and corner with one SDC; return the figures and the problems."""
    tag = f"{level} {mode} {corner} {kind}"
    log = os.path.join(args.work, f"{level}.{mode}.{corner}.{kind}.log")
    env = dict(os.environ)
    env.update({
        "THREADS": str(args.threads),
        "LEVEL": level,
        "SDC": sdc,
        "NETLIST": os.path.join(args.package, level, f"{level}.v"),
        "SPEF": os.path.join(args.package, level, f"{level}_{corner}_rc.spef"),
        "LIBS": " ".join(session_libs(args, level, corner)),
    })
    print(f"check_handoff: timing {tag} with {sdc}", flush=True)
    try:
        result = subprocess.run(shlex.split(args.pnr) + [SESSION_SCRIPT], env=env, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return {}, [f"{tag}: the session took more than {args.timeout} s"]
    except OSError as error:
        return {}, [f"{tag}: cannot run {args.pnr}: {error}"]
    with open(log, "w") as handle:
        handle.write(result.stdout)

    # Judge the messages
    # Any error fails, and any warning while the hand-off SDC is read. Other
    # warnings come from the netlist and the models whatever the constraints,
    # and the working SDC times the tree as it is read, so they are counted only.
    figures = {"references": {}}
    problems = []
    done = False
    reading = False
    others = 0
    for line in result.stdout.splitlines():
        match = re.match(r"\[(WARNING|ERROR)\b", line)
        if line.startswith("check_handoff: reading "):
            reading = True
        elif line.startswith("check_handoff: read "):
            reading = False
        if (match and (match.group(1) == "ERROR" or (reading and kind == "handoff"))) or re.match(r"Error\b", line):
            problems.append(f"{tag}: {line.strip()}")
        elif match:
            others += 1
        elif line.startswith("check_handoff: FAIL: "):
            problems.append(f"{tag}: {line[len('check_handoff: FAIL: '):]}")
        elif line.startswith("check_handoff: slack "):
            words = line.split()
            if len(words) != 4 or not re.fullmatch(r"-?[0-9.]+", words[3]):
                problems.append(f"{tag}: cannot read '{line}'")
            else:
                figures[words[2]] = float(words[3])
        elif line.startswith("check_handoff: reference "):
            words = line.split(None, 3)
            figures["references"][words[2]] = words[3]
        elif line == "check_handoff: done":
            done = True
    if others:
        print(f"check_handoff: note: {others} warning{'' if others == 1 else 's'} outside the hand-off constraints, see {log}")
    if result.returncode != 0:
        problems.append(f"{tag}: the session ended with status {result.returncode}, see {log}")
    elif not done or "setup" not in figures or "hold" not in figures:
        problems.append(f"{tag}: the session gave no figures, see {log}")
    for problem in problems[:5]:
        print(f"check_handoff: {problem}")
    if len(problems) > 5:
        print(f"check_handoff: and {len(problems) - 5} more problems in {log}")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True, help="the hand-off folder")
    parser.add_argument("--kit", required=True, help="the ihp-sg13g2 folder of the PDK")
    parser.add_argument("--pnr", required=True, help="command that runs one router script and exits")
    parser.add_argument("--constraints", default="constraints", help="folder of the working SDC files")
    parser.add_argument("--level", action="append", choices=LEVELS, help="level to time (repeat); default both")
    parser.add_argument("--mode", action="append", choices=MODES, help="mode to time (repeat); default both")
    parser.add_argument("--sdc", help="time this file in place of the package's SDC of the one level and mode")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS, help="largest slack difference to the working SDC, ns")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one session")
    parser.add_argument("--work", required=True, help="folder for the session logs")
    parser.add_argument("--report", help="write the slack table to this file")
    args = parser.parse_args()
    levels = args.level or LEVELS
    modes = args.mode or MODES
    if args.sdc and (len(levels) != 1 or len(modes) != 1):
        sys.exit("check_handoff: --sdc needs exactly one --level and one --mode")
    os.makedirs(args.work, exist_ok=True)

    # Check the package's files
    problems = check_package(args.package)
    print(f"check_handoff: package {args.package}, {len(problems)} file problems")
    for problem in problems:
        print(f"check_handoff: {problem}")

    # Time each SDC against the working one
    rows = []
    for level in levels:
        for mode in modes:
            handoff = args.sdc or os.path.join(args.package, level, f"{level}.{mode}.sdc")
            working = os.path.join(args.constraints, f"{level}.{mode}.sdc")
            for path in (handoff, working):
                if not os.path.isfile(path):
                    problems.append(f"no {path}")
            if not os.path.isfile(handoff) or not os.path.isfile(working):
                continue
            found = scan_sdc(handoff)
            for problem in found:
                print(f"check_handoff: {problem}")
            problems += found
            for corner in TIMED_CORNERS:
                figures = {}
                for kind, sdc in (("handoff", handoff), ("working", working)):
                    figures[kind], found = run_session(args, level, mode, corner, kind, sdc)
                    problems += found
                rows.append((level, mode, corner, figures))

    # Compare setup at the slow corner and hold at the fast one
    # Sign-off binds them there. The other two slacks need only be non-negative,
    # because there the working SDC's reference suits a corner that does not bind.
    header = (f"{'level':13s} {'mode':6s} {'corner':7s} {'setup':>8s} {'working':>8s} {'hold':>8s} {'working':>8s}"
              "  reference pins (hand-off; working)")
    lines = ["# Written by scripts/check_handoff.py",
             "# Slack in ns, hand-off SDC then working SDC; setup is judged at slow and hold at fast.", header]
    for level, mode, corner, figures in rows:
        handoff, working = figures["handoff"], figures["working"]
        cells = []
        for check in ("setup", "hold"):
            for side in (handoff, working):
                cells.append(f"{side[check]:8.4f}" if check in side else f"{'none':>8s}")
            if check not in handoff or check not in working:
                continue
            if handoff[check] < 0:
                problems.append(f"{level} {mode} {corner}: {check} slack {handoff[check]:.4f} ns with the hand-off SDC")
            judged = (check, corner) in (("setup", "slow"), ("hold", "fast"))
            if judged and abs(handoff[check] - working[check]) > args.tolerance + 1e-9:
                problems.append(f"{level} {mode} {corner}: {check} slack {handoff[check]:.4f} ns against "
                                f"{working[check]:.4f} ns with the working SDC, more than {args.tolerance} ns apart")
        pins = []
        for name in sorted(set(handoff.get("references", {})) | set(working.get("references", {}))):
            ours = handoff.get("references", {}).get(name, "none")
            theirs = working.get("references", {}).get(name, "none")
            pins.append(f"{name} {ours}" + ("" if ours == theirs else f"; {theirs}"))
        lines.append(f"{level:13s} {mode:6s} {corner:7s} {' '.join(cells)}  {', '.join(pins)}")
    for line in lines[2:]:
        print(f"check_handoff: {line}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"check_handoff: table written to {args.report}")

    if problems:
        print(f"check_handoff: FAIL, {len(problems)} problems:")
        for problem in problems:
            print(f"  {problem}")
        sys.exit(1)
    print(f"check_handoff: PASS, {len(rows)} sessions with each kind of SDC, within {args.tolerance} ns of the working one")


if __name__ == "__main__":
    main()
