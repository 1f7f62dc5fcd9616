#!/usr/bin/env python3
"""Testbench runs at a clock period"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def say(text):
    print(f"bench_runs: {text}", flush=True)


def file_list(bench_list, sources, netlists):
    """The bench's file list, with RTL and bench paths in the source folder, or netlists for the RTL."""
    lines = []
    for raw in bench_list.read_text().splitlines():
        line = raw.strip()
        if not line or line.startswith("//"):
            continue
        line = os.path.expandvars(line)
        if "$" in line:
            raise ValueError(f"{bench_list}: cannot expand '{raw}'")
        words = line.split()
        if words[0] == "-y" and words[1] == "rtl":
            if not netlists:
                lines.append(f"-y {sources / 'rtl'}")
        elif words[0] == "+libext+.sv":
            if not netlists:
                lines.append(line)
        elif line.startswith("rtl/"):
            if not netlists:
                lines.append(str(sources / line))
        elif line.startswith("tb/"):
            lines.append(str(sources / line))
        else:
            lines.append(line)
    for netlist in netlists:
        lines.append(str(Path(netlist).resolve()))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench's top")
    parser.add_argument("--design", required=True, help="design description that names the clock and the runs")
    parser.add_argument("--sources", default=str(ROOT / "build" / "sram_idle"),
                        help="folder with the rtl/ and tb/ of the bench's file list")
    parser.add_argument("--netlist", action="append", default=[], help="gate netlist in place of the RTL (repeat)")
    parser.add_argument("--patch", help="apply this patch, with paths from the project's root, to a copy of the sources")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run (repeat); default all")
    parser.add_argument("--work", required=True, help="folder for the file list and the logs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds one run may take")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    design = json.loads(Path(arguments.design).read_text())
    period = design["clocks"][0]["period_ns"]
    runs = arguments.run or [plusargs.lstrip("+") for plusargs in design["bench"]["plusargs"]]
    top = design["bench"]["top"]
    sources = Path(os.path.abspath(arguments.sources))

    # Patch a copy of the sources
    if arguments.patch:
        relative = Path(os.path.relpath(sources, ROOT))
        if relative.parts[0] == "..":
            say(f"FAIL: {sources} is not inside the project")
            return 1
        copy = work / "sources"
        shutil.copytree(sources, copy)
        strip = len(relative.parts) + 1
        result = subprocess.run(["patch", f"-p{strip}", "-d", str(copy), "--forward", "--no-backup-if-mismatch",
                                 "-i", str(Path(arguments.patch).resolve())],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            say(f"FAIL: {arguments.patch} does not apply to {relative}: {result.stdout.strip()}")
            return 1
        say(f"applied {arguments.patch} to a copy of {relative}")
        sources = copy

    try:
        lines = file_list(ROOT / "tb" / "bench.f", sources, arguments.netlist)
    except ValueError as error:
        say(f"FAIL: {error}")
        return 1
    for line in lines:
        path = line.split()[-1]
        if not line.startswith("+") and not Path(path).exists():
            say(f"FAIL: no {path}")
            return 1
    list_file = work / "bench.f"
    list_file.write_text("+define+FUNCTIONAL\n" + "\n".join(lines) + "\n")
    kind = ", ".join(arguments.netlist) if arguments.netlist else f"the RTL in {sources}"
    say(f"{len(runs)} runs of {top} at {period} ns on {kind}")

    failed = []
    for run in runs:
        plusargs = [f"+{word}" for word in run.split(",")] + [f"+period_ns={period}"]
        command = arguments.simulator.format(files=shlex.quote(str(list_file)), top=top) + " " + " ".join(plusargs)
        name = run.replace("=", "_").replace(",", "_")
        log = work / f"{name}.log"
        started = time.time()
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=arguments.timeout)
            output, status = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            output, status = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
                else (expired.stdout or ""), None
        log.write_text(f"# {command}\n{output}")
        verdicts = re.findall(r"^BENCH (PASS|FAIL).*$", output, re.M)
        passed = status == 0 and verdicts and verdicts[-1] == "PASS" and "FAIL" not in verdicts
        took = time.time() - started
        if passed:
            say(f"{run}: BENCH PASS in {took:.0f} s")
        else:
            reason = "timed out" if status is None else f"exit {status}, verdicts {verdicts or 'none'}"
            errors = [line.strip() for line in output.splitlines() if "ERROR" in line or "BENCH FAIL" in line]
            say(f"{run}: failed ({reason}) in {took:.0f} s, log {log}")
            for line in errors[:3]:
                say(f"  {line}")
            failed.append(run)
    if failed:
        say(f"FAIL: {len(failed)} of {len(runs)} runs failed: {', '.join(failed)}")
        return 1
    say(f"PASS: {len(runs)} runs at {period} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
