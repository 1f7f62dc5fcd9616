#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import glob
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import KIT, write_cell_models  # noqa: E402

SCRIPT = "scripts/four_state_check.py"
ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "four_state" / "xcheck_tb.sv"


def say(text):
    print(f"four_state_check: {text}", flush=True)


def sram_models(masters):
    models = [KIT / "sg13g2_sram" / "verilog" / f"{master}.v" for master in sorted(masters)]
    if models:
        models.append(KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return models


def rtl_files(design_file):
    design = json.loads(Path(design_file).read_text())
    files = []
    for entry in design["files"]:
        matches = sorted(glob.glob(str(ROOT / entry)))
        if not matches:
            raise FileNotFoundError(f"{entry} of {design_file} matches no file")
        files.extend(Path(match) for match in matches)
    masters = [macro["name"] for macro in design.get("macros", []) if macro["name"].startswith("RM_IHPSG13")]
    return files, masters


def netlist_masters(paths):
    masters = set()
    for path in paths:
        masters.update(re.findall(r"^\s*(RM_IHPSG13\w+)\s", Path(path).read_text(errors="replace"), re.M))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of rata_bp is unknown after reset.")
    parser.add_argument("--design", default=str(ROOT / "designs" / "rata_bp.json"),
                        help="design description whose files are the RTL")
    parser.add_argument("--rtl", action="append", default=[], help="RTL file to use instead of the design's")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate netlist of the top or of a partition, instead of the RTL")
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command, with {files} for the file list and {top} for the bench's top")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    defines = work / "defines.vh"
    defines.write_text(f"// Written by {SCRIPT}\n`define FUNCTIONAL\n")

    # Collect the sources
    # The RTL needs the cell models too, because its clock gate wrapper instantiates a kit cell.
    cells = work / "cells.v"
    write_cell_models(KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", cells)
    cell_models = [cells, KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
    try:
        if arguments.netlist:
            sources = [Path(path).resolve() for path in arguments.netlist]
            missing = [path for path in sources if not path.exists()]
            if missing:
                raise FileNotFoundError(f"no netlist {missing[0]}")
            sources += cell_models + sram_models(netlist_masters(arguments.netlist))
            kind = "netlist " + ", ".join(arguments.netlist)
        elif arguments.rtl:
            sources = [Path(path).resolve() for path in arguments.rtl] + cell_models
            kind = "RTL " + ", ".join(arguments.rtl)
        else:
            sources, masters = rtl_files(arguments.design)
            sources += cell_models + sram_models(masters)
            kind = f"RTL of {arguments.design}"
        for path in sources:
            if not Path(path).exists():
                raise FileNotFoundError(f"no source {path}")
    except FileNotFoundError as error:
        say(f"FAIL: {error}")
        return 1
    say(f"{len(sources)} sources, {kind}")

    # Simulate from an unknown start
    list_file = work / "xcheck.f"
    list_file.write_text("\n".join(str(path) for path in [defines, BENCH] + sources) + "\n")
    command = arguments.simulator.format(files=shlex.quote(str(list_file)), top="xcheck_tb")
    say(f"simulating: {command}")
    started = time.time()
    try:
        result = subprocess.run(command, shell=True, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        say(f"FAIL: the simulation ran past {arguments.timeout} s")
        return 1
    log = work / "xcheck.log"
    log.write_text(result.stdout)
    say(f"simulation took {time.time() - started:.0f} s, log {log}")
    errors = 0
    for line in result.stdout.splitlines():
        if line.startswith("xcheck_tb:"):
            say(line.strip())
        elif "error" in line.lower():
            errors += 1
            if errors <= 10:
                say(line.strip())

    # Judge the run
    passed = re.search(r"^xcheck_tb: PASS$", result.stdout, re.M) is not None
    if result.returncode != 0 or not passed:
        say(f"FAIL: the simulator exited with {result.returncode}" + ("" if passed else " and the bench did not pass"))
        return 1
    say("PASS: no control output is unknown after reset, and the registers read back known values")
    return 0


if __name__ == "__main__":
    sys.exit(main())
