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
# Speed grades and the suffix of their constraint files. Mode shift runs the
# tester clock in every grade, so its working constraints are one file.
GRADES = {"125": "", "133": "_133"}
SHARED_MODES = ["shift"]
CORNERS = ["slow", "typ", "fast"]
TIMED_CORNERS = ["slow", "fast"]
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
CELL_CORNER = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNER = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
# Allow 10 ps between the hand-off and the working SDC, a fifth of the hold
# uncertainty. The hand-off reference is picked over three corners and the
# working one at the timed corner alone, so on a balanced tree their latencies
# differ by a few ps.
TOLERANCE_NS = 0.010
SESSION_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff.tcl")
VIEWS_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff_views.tcl")

# Allow 30 ps between a Liberty arc and the same path timed on the layout,
# the bar that a gap between the flow and sign-off must stay under. Both
# sides extract the same wires with the same rules, and views written with the
# technology LEF's vias agree to 13 ps, all of it on inputs with long wires,
# whose slew the model's tables follow less closely. Views written with the
# vias at a tenth of their resistance are 0.11 to 0.22 ns off.
VIEW_TOLERANCE_NS = 0.030
# Drive every input with one transition on both sides, because the model's
# tables are indexed by it.
VIEW_INPUT_TRANSITION_NS = 0.1
# Give every clock one waveform, so that each port path is captured one
# period after its launch whatever clocks launch and capture it.
VIEW_PERIOD_NS = 100.0
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
# Exit status when the views differ and nothing else failed
EXIT_VIEWS = 3




def folder_suffix(args, level):
    """Suffix of a level's build folder: release 1.5 keeps the partition of release 1.4"""
    if level == "bp_partition" and args.part_folder_suffix is not None:
        return args.part_folder_suffix
    return args.folder_suffix

def package_files(level):
    names = [f"{level}.gds", f"{level}.v", f"{level}.lef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}_rc.spef" for corner in CORNERS]
    names += [f"{level}{suffix}.{mode}.sdc" for suffix in GRADES.values() for mode in MODES]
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


def run_session(args, level, mode, corner, kind, sdc, grade="125"):
    """Time one level, mode and corner with one SDC; return the figures and the problems."""
    tag = f"{level} {grade} {mode} {corner} {kind}"
    log = os.path.join(args.work, f"{level}{GRADES[grade]}.{mode}.{corner}.{kind}.log")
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


def cut_resistances(lef):
    """Resistance in ohm of every cut layer of a technology LEF."""
    layers = {}
    name = kind = None
    with open(lef) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            # A layer is defined by a LAYER line without a semicolon, where a
            # via only names one
            if words[:1] == ["LAYER"] and len(words) == 2 and name is None:
                name, kind = words[1], None
            elif name is None:
                continue
            elif words[:1] == ["END"] and words[1:2] == [name]:
                if kind == "CUT":
                    layers.setdefault(name, None)
                name = None
            elif words[:1] == ["TYPE"] and len(words) >= 2:
                kind = words[1]
                if kind == "CUT":
                    layers[name] = None
            elif words[:1] == ["RESISTANCE"] and kind == "CUT":
                if len(words) < 3 or words[2] != ";" or not re.fullmatch(r"[0-9.eE+-]+", words[1]):
                    raise ValueError(f"{lef}: cannot read the resistance of cut layer {name}: {line.strip()}")
                layers[name] = float(words[1])
    missing = [layer for layer, value in layers.items() if value is None]
    if not layers:
        raise ValueError(f"{lef}: no cut layers")
    if missing:
        raise ValueError(f"{lef}: no resistance for the cut layers {', '.join(missing)}")
    return layers


def module_ports(netlist, level):
    """Port declarations of one module of a netlist, as (direction, range, name)."""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(level), text, re.S | re.M)
    if not match:
        raise ValueError(f"{netlist}: no module {level}")
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", match.group(1), re.M)
    if not ports:
        raise ValueError(f"{netlist}: module {level} declares no ports")
    return [(direction, bits.strip(), name) for direction, bits, name in ports]


def write_wrapper(netlist, level, path):
    """One instance of the level's Liberty cell, with every pin on a port of the same name."""
    ports = module_ports(netlist, level)
    names = [name for _, _, name in ports]
    lines = [f"// Generated by scripts/check_handoff.py from the ports of {level} in {netlist}",
             f"module {level}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    lines.append(f"  {level} u_{level} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def boundary_lines(sdc):
    """Clock ports and the case analysis, loads and derates of a hand-off SDC."""
    clocks = []
    kept = []
    with open(sdc) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("create_clock"):
                match = re.fullmatch(r"create_clock\s+-name\s+(\w+)\s+-period\s+[0-9.]+\s+\[get_ports\s+\{?(\w+)\}?\]", line)
                if not match:
                    raise ValueError(f"{sdc}:{number}: cannot read '{line}'")
                clocks.append((match.group(1), match.group(2)))
            elif re.match(r"(set_case_analysis|set_load|set_timing_derate)\b", line):
                kept.append(line)
    if not clocks:
        raise ValueError(f"{sdc}: no create_clock")
    return clocks, kept


def write_boundary(sdc, path):
    """Boundary of both sessions: clocks at their ports, one input transition, zero I/O delays."""
    # The level's derates hold on both sides, as they do around the model at
    # sign-off. The model has them in its setup and hold checks already, and
    # its clock-to-output delays take them from the timer.
    clocks, kept = boundary_lines(sdc)
    lines = [f"# Generated by scripts/check_handoff.py from {sdc}", ""]
    for name, port in clocks:
        lines.append(f"create_clock -name {name} -period {VIEW_PERIOD_NS} [get_ports {port}]")
    lines.append(f"set_input_transition {VIEW_INPUT_TRANSITION_NS} [all_inputs]")
    lines += kept
    lines.append(f"set_input_delay 0 -clock {clocks[0][0]} [all_inputs -no_clocks]")
    lines.append(f"set_output_delay 0 -clock {clocks[0][0]} [all_outputs]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [port for _, port in clocks]


def write_view_sdc(sdc, path):
    """The hand-off SDC without its driving cells, as the flow writes the views."""
    with open(sdc) as handle:
        lines = handle.read().splitlines()
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/check_handoff.py from {sdc}, without set_driving_cell\n")
        for line in lines:
            if not re.match(r"\s*set_driving_cell\b", line):
                handle.write(line + "\n")


def run_views_session(args, tag, step, log, settings, figures=True):
    """Run one session of check_handoff_views.tcl; return its port figures and the problems."""
    env = dict(os.environ)
    env.update({"THREADS": str(args.threads)})
    env.update(settings)
    print(f"check_handoff: {tag}: {step}", flush=True)
    try:
        result = subprocess.run(shlex.split(args.pnr) + [VIEWS_SCRIPT], env=env, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return {}, [f"{tag}: the session took more than {args.timeout} s"]
    except OSError as error:
        return {}, [f"{tag}: cannot run {args.pnr}: {error}"]
    with open(log, "w") as handle:
        handle.write(result.stdout)

    # Read the port figures
    # Any error fails, and any warning while the boundary is read, because an
    # object that it names may be missing. Other warnings are counted only.
    ports = {}
    problems = []
    done = False
    reading = False
    others = 0
    for line in result.stdout.splitlines():
        warning = re.match(r"\[WARNING\b", line)
        if line.startswith("check_handoff_views: reading "):
            reading = True
        elif line.startswith("check_handoff_views: read "):
            reading = False
        if re.match(r"\[ERROR\b", line) or re.match(r"Error\b", line) or (warning and reading):
            problems.append(f"{tag}: {line.strip()}")
        elif warning:
            others += 1
        elif line.startswith("check_handoff_views: FAIL: "):
            problems.append(f"{tag}: {line[len('check_handoff_views: FAIL: '):]}")
        elif line.startswith("check_handoff_views: port "):
            words = line.split()
            numbers = words[4:]
            if (len(words) != 8 or words[2] not in ("input", "output")
                    or not all(re.fullmatch(r"-?[0-9]+\.[0-9]+|none", word) for word in numbers)):
                problems.append(f"{tag}: cannot read '{line}'")
                continue
            ports[words[3]] = (words[2], [None if word == "none" else float(word) for word in numbers])
        elif line == "check_handoff_views: done":
            done = True
    if others:
        print(f"check_handoff: note: {others} warning{'' if others == 1 else 's'} in {log}")
    if result.returncode != 0:
        problems.append(f"{tag}: the session ended with status {result.returncode}, see {log}")
    elif not done or (figures and not ports):
        problems.append(f"{tag}: the session gave no port figures, see {log}")
    for problem in problems[:5]:
        print(f"check_handoff: {problem}")
    return ports, problems


def remove_spefs(spef):
    """Delete a session's scaled extraction and the nominal one it came from."""
    for path in (spef, f"{os.path.splitext(spef)[0]}_nominal.spef"):
        if os.path.exists(path):
            os.remove(path)


# Arcs of each port, in the order of the session's figures
INPUT_ARCS = ["setup rise", "setup fall", "hold rise", "hold fall"]
OUTPUT_ARCS = ["output max rise", "output max fall", "output min rise", "output min fall"]


def port_arcs(ports, clocks):
    """Setup and hold requirements at the inputs and clock-to-output times, by port and arc."""
    arcs = {}
    for name, (direction, figures) in ports.items():
        if name in clocks:
            continue
        if direction == "input":
            # Setup needs the data a period minus the slack before the edge,
            # and hold needs it the negated slack after it.
            values = [VIEW_PERIOD_NS - figures[0] if figures[0] is not None else None,
                      VIEW_PERIOD_NS - figures[1] if figures[1] is not None else None,
                      -figures[2] if figures[2] is not None else None,
                      -figures[3] if figures[3] is not None else None]
            names = INPUT_ARCS
        else:
            values = figures
            names = OUTPUT_ARCS
        for arc, value in zip(names, values):
            if value is not None:
                arcs[(name, arc)] = value
    return arcs


def check_views(args, level, corner):
    """Compare one level's Liberty at one corner with its routed layout; return rows and problems."""
    work = os.path.join(args.work, "views")
    os.makedirs(work, exist_ok=True)
    stem = os.path.join(work, f"{level}_{corner}")
    liberty = args.liberty or os.path.join(args.package, level, f"{level}_{corner}.lib")
    netlist = os.path.join(args.package, level, f"{level}.v")
    sdc = os.path.join(args.package, level, f"{level}.func.sdc")
    odb = os.path.join(args.layout, level + folder_suffix(args, level), "8_final.odb")
    tech_lef = os.path.join(args.kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
    tag = f"views {level} {corner}"
    problems = [f"{tag}: no {path}" for path in (liberty, netlist, sdc, odb, tech_lef, args.rules) if not os.path.isfile(path)]
    if problems:
        return None, problems
    try:
        cuts = cut_resistances(tech_lef)
        write_wrapper(netlist, level, f"{stem}_wrapper.v")
        clocks = write_boundary(sdc, f"{stem}_boundary.sdc")
    except ValueError as error:
        return None, [f"{tag}: {error}"]

    # Time the Liberty cell alone
    # Both sides are timed by the same timer under the same boundary, so that
    # a difference can come only from the model or the wires it was written
    # from. Reading the tables directly would mean redoing the timer's
    # interpolation and derates by hand.
    model, found = run_views_session(args, f"{tag} liberty", f"timing {liberty} in a wrapper", f"{stem}_liberty.log", {
        "ROLE": "liberty", "LEVEL": level, "LIBS": liberty,
        "WRAPPER": f"{stem}_wrapper.v", "BOUNDARY": f"{stem}_boundary.sdc"})
    problems += found

    # Time the routed layout on its own extraction
    spef = f"{stem}.spef"
    layout, found = run_views_session(args, f"{tag} layout", f"extracting and timing {odb}", f"{stem}_layout.log", {
        "ROLE": "layout", "LEVEL": level, "LIBS": " ".join(session_libs(args, level, corner)),
        "ODB": odb, "RULES": args.rules, "SPEF": spef, "CAPACITANCE_SCALE": str(CAPACITANCE_SCALE[corner]),
        "CUT_RESISTANCE": " ".join(f"{name} {value}" for name, value in cuts.items()),
        "BOUNDARY": f"{stem}_boundary.sdc"})
    problems += found
    remove_spefs(spef)
    if problems:
        return None, problems

    # Compare every arc that the Liberty has
    ours = port_arcs(model, clocks)
    theirs = port_arcs(layout, clocks)
    missing = sorted(set(model) ^ set(layout))
    problems += [f"{tag}: the {'layout' if name in model else 'Liberty'} has no port {name}" for name in missing]
    rows = []
    for key, value in ours.items():
        if key[0] in missing:
            continue
        if key not in theirs:
            problems.append(f"{tag}: the layout has no path for {key[0]} {key[1]}")
            continue
        rows.append((abs(value - theirs[key]), key[0], key[1], value, theirs[key]))
    if not rows:
        problems.append(f"{tag}: no arcs to compare")
        return None, problems
    rows.sort(key=lambda row: (-row[0], row[1], row[2]))
    unmodelled = len(set(theirs) - set(ours))
    return {"rows": rows, "unmodelled": unmodelled}, problems


def report_views(args, results):
    """Print and write the worst differences; return the problems."""
    problems = []
    lines = ["# Written by scripts/check_handoff.py",
             f"# Liberty against the routed layout in ns, within {args.views_tolerance} ns. Setup and hold are"
             " requirements at the inputs, and output times are clock-to-output."]
    header = f"{'level':13s} {'corner':6s} {'port':24s} {'arc':16s} {'liberty':>9s} {'layout':>9s} {'difference':>10s}"
    path = os.path.join(args.work, "views", "views.txt")
    for (level, corner), result in results:
        rows = result["rows"]
        worst = rows[0]
        beyond = [row for row in rows if row[0] > args.views_tolerance + 1e-9]
        table = [header]
        for row in rows[:max(args.views_rows, len(beyond))]:
            table.append(f"{level:13s} {corner:6s} {row[1]:24s} {row[2]:16s} {row[3]:9.4f} {row[4]:9.4f} {row[3] - row[4]:+10.4f}")
        verdict = "within" if not beyond else f"{len(beyond)} beyond"
        summary = (f"views {level} {corner}: {len(rows)} arcs, worst {worst[0]:.4f} ns at {worst[1]} {worst[2]}, "
                   f"{verdict} {args.views_tolerance} ns, {result['unmodelled']} layout arcs without a Liberty arc")
        lines += [""] + table + [summary]
        for line in table[:args.views_rows + 1] + [summary]:
            print(f"check_handoff: {line}")
        if beyond:
            problems.append(f"{summary}, all listed in {path}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"check_handoff: views table written to {path}")
    return problems


def write_platform_view(args, level, corner, path):
    """A view of the layout with the platform's via resistance, as release 1.0's flow wrote it."""
    work = os.path.join(args.work, "views")
    os.makedirs(work, exist_ok=True)
    stem = os.path.join(work, f"{level}_{corner}_platform")
    sdc = os.path.join(args.package, level, f"{level}.func.sdc")
    odb = os.path.join(args.layout, level + folder_suffix(args, level), "8_final.odb")
    for needed in (sdc, odb, args.rules, args.platform_rc):
        if not os.path.isfile(needed):
            sys.exit(f"check_handoff: no {needed}")
    write_view_sdc(sdc, f"{stem}.sdc")
    _, problems = run_views_session(args, f"view {level} {corner}", f"writing {path} with the vias of {args.platform_rc}",
                                    f"{stem}.log", {
        "ROLE": "view", "LEVEL": level, "CORNER": corner, "LIBS": " ".join(session_libs(args, level, corner)),
        "ODB": odb, "RULES": args.rules, "SPEF": f"{stem}.spef", "CAPACITANCE_SCALE": str(CAPACITANCE_SCALE[corner]),
        "PLATFORM_RC": args.platform_rc, "SDC": f"{stem}.sdc", "VIEW": path}, figures=False)
    remove_spefs(f"{stem}.spef")
    if problems or not os.path.isfile(path):
        sys.exit(f"check_handoff: FAIL, no view written, see {stem}.log")
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(f"/* Generated by scripts/check_handoff.py from {odb} with the vias of {args.platform_rc} */\n")
        handle.write(text)
    print(f"check_handoff: wrote {path}")


def working_sdc(args, level, grade, mode):
    """The working constraints of a level, grade and mode."""
    suffix = "" if mode in SHARED_MODES else GRADES[grade]
    return os.path.join(args.constraints, f"{level}{suffix}.{mode}.sdc")


def check_sdc(args, levels, grades, modes, rows):
    """The package's files, and each hand-off SDC timed against the working one."""
    # Check the package's files
    problems = check_package(args.package)
    print(f"check_handoff: package {args.package}, {len(problems)} file problems")
    for problem in problems:
        print(f"check_handoff: {problem}")

    # Time each SDC against the working one
    for level, grade, mode in [(level, grade, mode) for level in levels for grade in grades for mode in modes]:
        handoff = args.sdc or os.path.join(args.package, level, f"{level}{GRADES[grade]}.{mode}.sdc")
        working = working_sdc(args, level, grade, mode)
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
                figures[kind], found = run_session(args, level, mode, corner, kind, sdc, grade)
                problems += found
            rows.append((level, grade, mode, corner, figures))

    # Compare setup at the slow corner and hold at the fast one
    # Sign-off binds them there. The other two slacks need only be non-negative,
    # because there the working SDC's reference suits a corner that does not bind.
    header = (f"{'level':13s} {'grade':5s} {'mode':6s} {'corner':7s} {'setup':>8s} {'working':>8s} {'hold':>8s} {'working':>8s}"
              "  reference pins (hand-off; working)")
    lines = ["# Written by scripts/check_handoff.py",
             "# Slack in ns, hand-off SDC then working SDC; setup is judged at slow and hold at fast.", header]
    for level, grade, mode, corner, figures in rows:
        handoff, working = figures["handoff"], figures["working"]
        cells = []
        for check in ("setup", "hold"):
            for side in (handoff, working):
                cells.append(f"{side[check]:8.4f}" if check in side else f"{'none':>8s}")
            if check not in handoff or check not in working:
                continue
            if handoff[check] < 0:
                problems.append(f"{level} {grade} {mode} {corner}: {check} slack {handoff[check]:.4f} ns with the hand-off SDC")
            judged = (check, corner) in (("setup", "slow"), ("hold", "fast"))
            if judged and abs(handoff[check] - working[check]) > args.tolerance + 1e-9:
                problems.append(f"{level} {grade} {mode} {corner}: {check} slack {handoff[check]:.4f} ns against "
                                f"{working[check]:.4f} ns with the working SDC, more than {args.tolerance} ns apart")
        pins = []
        for name in sorted(set(handoff.get("references", {})) | set(working.get("references", {}))):
            ours = handoff.get("references", {}).get(name, "none")
            theirs = working.get("references", {}).get(name, "none")
            pins.append(f"{name} {ours}" + ("" if ours == theirs else f"; {theirs}"))
        lines.append(f"{level:13s} {grade:5s} {mode:6s} {corner:7s} {' '.join(cells)}  {', '.join(pins)}")
    for line in lines[2:]:
        print(f"check_handoff: {line}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"check_handoff: table written to {args.report}")

    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True, help="the hand-off folder")
    parser.add_argument("--kit", required=True, help="the ihp-sg13g2 folder of the PDK")
    parser.add_argument("--pnr", required=True, help="command that runs one router script and exits")
    parser.add_argument("--constraints", default="constraints", help="folder of the working SDC files")
    parser.add_argument("--only", action="append", choices=["sdc", "views"],
                        help="run only the file and SDC checks, or only the Liberty against the layout (repeat); default both")
    parser.add_argument("--level", action="append", choices=LEVELS, help="level to check (repeat); default both")
    parser.add_argument("--mode", action="append", choices=MODES, help="mode to time (repeat); default both")
    parser.add_argument("--grade", action="append", choices=list(GRADES), help="speed grade to time (repeat); default all")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="corner of the views to check (repeat); default all")
    parser.add_argument("--sdc", help="time this file in place of the package's SDC of the one level and mode")
    parser.add_argument("--liberty", help="compare this file in place of the package's Liberty of the one level and corner")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS, help="largest slack difference to the working SDC, ns")
    parser.add_argument("--layout", help="build folder that holds LEVEL/8_final.odb")
    parser.add_argument("--folder-suffix", default="",
                        help="suffix of the level folders in --layout (_sram_idle for the layouts of release 1.2)")
    parser.add_argument("--part-folder-suffix",
                        help="suffix of the partition's folder, where it differs (_read_skip for release 1.5)")
    parser.add_argument("--rules", help="extraction rules of the platform")
    parser.add_argument("--platform-rc", help="the platform's wire and via resistance script, for --write-view")
    parser.add_argument("--write-view", metavar="FILE",
                        help="write a view of the one level and corner with the platform's via resistance, and stop")
    parser.add_argument("--views-tolerance", type=float, default=VIEW_TOLERANCE_NS,
                        help="largest difference of a Liberty arc to the layout, ns")
    parser.add_argument("--views-rows", type=int, default=5, help="worst arcs listed for each level and corner")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one session")
    parser.add_argument("--work", required=True, help="folder for the session logs")
    parser.add_argument("--report", help="write the slack table to this file")
    args = parser.parse_args()
    levels = args.level or LEVELS
    modes = args.mode or MODES
    grades = args.grade or list(GRADES)
    corners = args.corner or CORNERS
    checks = args.only or ["sdc", "views"]
    if args.sdc and (len(levels) != 1 or len(modes) != 1 or len(grades) != 1):
        sys.exit("check_handoff: --sdc needs exactly one --level, one --mode and one --grade")
    if (args.liberty or args.write_view) and (len(levels) != 1 or len(corners) != 1):
        sys.exit("check_handoff: --liberty and --write-view need exactly one --level and one --corner")
    if ("views" in checks or args.write_view) and not (args.layout and args.rules):
        sys.exit("check_handoff: the views need --layout and --rules")
    if args.write_view and not args.platform_rc:
        sys.exit("check_handoff: --write-view needs --platform-rc")
    os.makedirs(args.work, exist_ok=True)

    # Write a view with the platform's vias
    if args.write_view:
        write_platform_view(args, levels[0], corners[0], args.write_view)
        return

    # Check the package's files and constraints
    problems = []
    rows = []
    if "sdc" in checks:
        problems += check_sdc(args, levels, grades, modes, rows)

    # Compare each Liberty with its routed layout
    view_results = []
    view_problems = []
    if "views" in checks:
        for level in levels:
            for corner in corners:
                result, found = check_views(args, level, corner)
                problems += found
                if result:
                    view_results.append(((level, corner), result))
        if view_results:
            view_problems = report_views(args, view_results)

    if problems or view_problems:
        print(f"check_handoff: FAIL, {len(problems) + len(view_problems)} problems:")
        for problem in problems + view_problems:
            print(f"  {problem}")
        # Exit with a status of its own when the views differ and nothing else
        # failed, so that the bad view's test cannot pass on another fault.
        sys.exit(EXIT_VIEWS if view_problems and not problems else 1)
    verdicts = []
    if "sdc" in checks:
        verdicts.append(f"{len(rows)} sessions with each kind of SDC, within {args.tolerance} ns of the working one")
    if "views" in checks:
        verdicts.append(f"{len(view_results)} views within {args.views_tolerance} ns of the layout")
    print(f"check_handoff: PASS, {', and '.join(verdicts)}")


if __name__ == "__main__":
    main()
