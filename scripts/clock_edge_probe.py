#!/usr/bin/env python3
"""Clock edge probe of the testbench"""

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from bench_runs import file_list  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PROBE = ROOT / "tests" / "probe" / "clock_edge_probe.sv"
TOP = "rata_bp_tb"
WRITERS = 16

CLOCK_LINE = re.compile(r"^PROBE clock changes (\d+) rises (\d+) falls (\d+) lost_changes (\d+) lost_falls (\d+)$")
SAMPLE_LINE = re.compile(r"^PROBE samples window (\S+) (\S+) changes (\d+) silent (\d+)$")
WRITES_LINE = re.compile(r"^PROBE writes (\S+) total (\d+) lost (\d+) window(.*)$")
WAKE_LINE = re.compile(r"^PROBE (\S+) ns @\(clk\) woke, clk (\S)$")
FALL_LINE = re.compile(r"^PROBE (\S+) ns negedge clk woke$")
SAMPLED_LINE = re.compile(r"^PROBE (\S+) ns sampled clk (\S), at (\S+) ns (\S), (\d+) wake-ups")
WRITE_LINE = re.compile(r"^PROBE (\S+) ns write (\S+) address (\d+)$")
LOST_LINE = re.compile(r"^PROBE (\S+) ns LOST (.*)$")
BENCH_NOTE = re.compile(r"^\s*\d+\.\d+ ns  ")


class Failure(Exception):
    pass


def say(text):
    print(f"clock_edge_probe: {text}", flush=True)


def read_command(path):
    """Folder and words of one of sign-off's command files."""
    match = re.match(r"^cd (\S+) && (.+)$", path.read_text().strip(), re.S)
    if not match:
        raise Failure(f"{path} is not 'cd FOLDER && COMMAND'")
    return Path(match.group(1)), shlex.split(match.group(2))


def inside(path, folder):
    try:
        Path(path).resolve().relative_to(folder)
        return True
    except ValueError:
        return False


def simulate(command, cwd, log, timeout):
    """Run one simulation, pass its verdicts and the probe's findings through, and return output and status."""
    process = subprocess.Popen(command, shell=True, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    expired = threading.Event()

    def stop():
        expired.set()
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass

    timer = threading.Timer(timeout, stop)
    timer.start()
    output = []
    try:
        for line in process.stdout:
            output.append(line)
            if line.startswith("BENCH ") or " LOST " in line:
                say(f"  {line.rstrip()}")
        process.wait()
    finally:
        timer.cancel()
    log.write_text(f"# {command}\n" + "".join(output))
    return "".join(output), None if expired.is_set() else process.returncode


def read_probe(output):
    """The probe's counts, window events and losses."""
    found = {"clock": None, "samples": None, "writers": {}, "events": [], "sampled": [], "writes": [],
             "lost": [], "verdict": None, "errors": []}
    for raw in output.splitlines():
        line = raw.strip()
        if line.startswith("BENCH "):
            found["verdict"] = line
        elif "ERROR" in line and len(found["errors"]) < 3:
            found["errors"].append(line)
        if not line.startswith("PROBE "):
            continue
        if match := CLOCK_LINE.match(line):
            found["clock"] = dict(zip(("changes", "rises", "falls", "lost_changes", "lost_falls"),
                                      map(int, match.groups())))
        elif match := SAMPLE_LINE.match(line):
            found["samples"] = {"from": float(match.group(1)), "to": float(match.group(2)),
                                "changes": int(match.group(3)), "silent": int(match.group(4))}
        elif match := WRITES_LINE.match(line):
            window = {int(address): int(count) for address, count in
                      (item.split(":") for item in match.group(4).split())}
            found["writers"][match.group(1)] = {"total": int(match.group(2)), "lost": int(match.group(3)),
                                                "window": window}
        elif match := WAKE_LINE.match(line):
            found["events"].append((float(match.group(1)), f"@(clk) woke, clk {match.group(2)}"))
        elif match := FALL_LINE.match(line):
            found["events"].append((float(match.group(1)), "negedge clk woke"))
        elif match := SAMPLED_LINE.match(line):
            found["sampled"].append((float(match.group(3)), match.group(4), float(match.group(1)), match.group(2),
                                     int(match.group(5))))
        elif match := WRITE_LINE.match(line):
            found["writes"].append((float(match.group(1)), match.group(2), int(match.group(3))))
        elif match := LOST_LINE.match(line):
            found["lost"].append((float(match.group(1)), match.group(2)))
    return found


def judge(found, status):
    """Reasons why a run cannot be judged."""
    problems = []
    if status is None:
        problems.append("the run timed out")
    if found["clock"] is None:
        problems.append("no clock counts from the probe")
    elif found["clock"]["changes"] == 0:
        problems.append("the probe saw no change of clk")
    if found["samples"] is None:
        problems.append("no sample counts from the probe")
    elif found["samples"]["changes"] == 0:
        problems.append("clk never changed between the samples of the window")
    if len(found["writers"]) != WRITERS:
        problems.append(f"write counts of {len(found['writers'])} view SRAMs, not {WRITERS}")
    if found["verdict"] is None:
        problems.append("no BENCH verdict")
    return problems


def lost_edges(found):
    return [(moment, text) for moment, text in found["lost"] if not text.startswith("write ")]


def lost_writes(found):
    return [(moment, text) for moment, text in found["lost"] if text.startswith("write ")]


def describe(name, found, window, period):
    """Lines that tell what one run showed."""
    lines = [f"{name}: {found['verdict'] or 'no verdict'}"]
    lines += [f"  {error}" for error in found["errors"][:1]]
    clock = found["clock"] or {}
    lines.append(f"  clk over the whole run: {clock.get('changes', '?')} wake-ups of @(clk), "
                 f"{clock.get('rises', '?')} of posedge, {clock.get('falls', '?')} of negedge, "
                 f"{clock.get('lost_falls', '?')} falling edges lost, "
                 f"{clock.get('lost_changes', '?')} changes lost")
    lines.append(f"  window {window[0]:.3f} ns to {window[1]:.3f} ns, samples of clk every 0.5 ns:")
    rows = sorted([(moment, text) for moment, text in found["events"]] +
                  [(after, f"sampled clk {before_value} at {before:.3f} ns and {after_value} at {after:.3f} ns, "
                           f"{wakes} wake-ups between")
                   for before, before_value, after, after_value, wakes in found["sampled"]] +
                  [(moment, f"write {writer} address {address}") for moment, writer, address in found["writes"]])
    lines += [f"    {moment:14.3f} ns  {text}" for moment, text in rows]
    for moment, text in found["lost"]:
        lines.append(f"  LOST at {moment:.3f} ns: {text}")
    due = [rise + period / 2 for rise, _ in falling_gaps(found)]
    if due:
        lines.append("  falling edges of clk due but not seen: " + ", ".join(f"{moment:.3f} ns" for moment in due))
    window_counts = {}
    for writer, counts in found["writers"].items():
        for address, count in counts["window"].items():
            window_counts[f"{writer} {address}"] = count
    if window_counts:
        lines.append("  view store writes in the window: " +
                     ", ".join(f"{key} x{count}" for key, count in sorted(window_counts.items())))
    total = sum(counts["total"] for counts in found["writers"].values())
    lines.append(f"  view store writes over the run: {total}, lost {len(lost_writes(found))}")
    return lines


def falling_gaps(found):
    """Pairs of rising edges between which the falling edge went missing."""
    gaps = []
    for moment, text in found["lost"]:
        match = re.match(r"falling edge: posedge clk woke at (\S+) ns", text)
        if match:
            gaps.append((float(match.group(1)), moment))
    return gaps


def finding(result):
    """Plain sentences on what one run showed."""
    name, found, period = result["name"], result["found"], result["period"]
    if result["problems"]:
        return [f"{name} could not be judged: {'; '.join(result['problems'])}."]
    sentences = []
    rises = falling_gaps(found)
    silent = [(before, before_value, after, after_value)
              for before, before_value, after, after_value, wakes in found["sampled"] if wakes == 0]
    changes = [moment for moment, text in found["lost"] if text.startswith("change")]
    for rise, next_rise in rises:
        text = (f"{name} lost the falling edge of clk due at {rise + period / 2:.3f} ns. The posedge clk process "
                f"woke at {rise:.3f} ns and again at {next_rise:.3f} ns, with no negedge between.")
        if next_rise in changes:
            text += " @(clk) woke at both edges and saw clk 1 each time."
        for before, before_value, after, after_value in silent:
            if rise < before < next_rise:
                text += (f" Sampled by delays, clk was {before_value} at {before:.3f} ns and {after_value} at "
                         f"{after:.3f} ns, yet no process woke at that change.")
        sentences.append(text)
    others = [text for _, text in lost_edges(found) if not text.startswith("falling edge")]
    if not rises and others:
        sentences.append(f"{name} lost {len(others)} change(s) of clk without a lost falling edge: "
                         + "; ".join(others) + ".")
    if not rises and not others:
        sentences.append(f"{name} lost no edge of clk. Every change seen by sampling woke @(clk), and every "
                         f"posedge followed a negedge.")

    # Group the lost writes by address and staging edge
    groups = {}
    for _, text in lost_writes(found):
        match = re.match(r"write (\S+) address (\d+), staged at the rising edge of (\S+) ns", text)
        if match:
            groups.setdefault((int(match.group(2)), match.group(3)), []).append(match.group(1))
    for (address, staged), writers in sorted(groups.items()):
        sentences.append(f"  The write of address {address} staged at {staged} ns never reached "
                         f"{len(writers)} of the {WRITERS} view SRAMs ({', '.join(writers)}).")
    if not groups:
        sentences.append("  Every staged view store write reached its SRAM.")
    return sentences


def main():
    parser = argparse.ArgumentParser(description="Show whether a simulator loses an edge of the bench's clk.")
    parser.add_argument("--simulator", required=True,
                        help="the project's simulator command, with {files} for the file list and {top} for the top")
    parser.add_argument("--sources", default=str(ROOT / "build" / "read_skip"),
                        help="folder with the rtl/ and tb/ of the bench")
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff" / "bp_partition_read_skip_133"),
                        help="sign-off folder whose bench/*.cmd files give the Verilator build and run")
    parser.add_argument("--test", default="core_reset", help="bench test to run")
    parser.add_argument("--period", type=float, default=7.5, help="clk period of the failing run, ns")
    parser.add_argument("--control", type=float, default=7.6, help="clk period of the control run, ns")
    parser.add_argument("--from-ns", type=float, default=992360.0, help="start of the probe's window")
    parser.add_argument("--to-ns", type=float, default=992400.0, help="end of the probe's window")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs, at most 4")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "clock_edge_probe"),
                        help="work folder, emptied first")
    parser.add_argument("--reuse-build", action="store_true", help="keep a Verilator build already in the work folder")
    parser.add_argument("--report", help="text report; default clock_edge_probe.txt in the work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds one simulation may take")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    obj = work / "obj"
    inputs = work / "inputs"
    logs = work / "logs"
    report = Path(arguments.report).resolve() if arguments.report else work / "clock_edge_probe.txt"
    signoff = Path(arguments.signoff).resolve()
    bench_folder = signoff / "bench"
    sources = Path(os.path.abspath(arguments.sources))
    jobs = max(1, min(arguments.jobs, 4))

    # Empty the work folder
    keep = arguments.reuse_build and (obj / "bench").exists() and inputs.exists()
    if work.exists():
        for entry in work.iterdir():
            if keep and entry.name in ("obj", "inputs"):
                continue
            shutil.rmtree(entry) if entry.is_dir() else entry.unlink()
    logs.mkdir(parents=True, exist_ok=True)

    # Copy sign-off's build and its inputs
    try:
        _, verilator = read_command(bench_folder / "build.log.cmd")
        compile_folder, make = read_command(bench_folder / "compile.log.cmd")
        run_folder, run = read_command(bench_folder / f"run.test={arguments.test}.log.cmd")
    except (Failure, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    build = []
    for index, word in enumerate(verilator):
        if index > 0 and verilator[index - 1] == "--Mdir":
            build.append(str(obj))
        elif inside(word, signoff) and Path(word).is_file():
            copy = inputs / Path(word).resolve().relative_to(signoff)
            if not keep:
                copy.parent.mkdir(parents=True, exist_ok=True)
                shutil.copy2(word, copy)
            build.append(str(copy))
        else:
            build.append(word)
    stray = [word for word in build if str(signoff) in word or str(bench_folder) in word]
    if stray:
        say(f"FAIL: the build still reads sign-off's folder: {' '.join(stray)}")
        return 1
    if f"{sources}/tb/{TOP}.sv" not in build:
        say(f"FAIL: sign-off's build does not read {sources}/tb/{TOP}.sv")
        return 1
    build.append(str(PROBE))
    make = [f"-j{jobs}" if word.startswith("-j") and word != "-j" else word for word in make]
    if "-j" in make:
        make[make.index("-j") + 1] = str(jobs)
    binary = [word for word in run if word.endswith("/obj/bench")]
    if len(binary) != 1 or not inside(binary[0], signoff):
        say(f"FAIL: cannot find the bench binary in sign-off's run command: {' '.join(run)}")
        return 1
    if run_folder.resolve() != ROOT:
        say(f"FAIL: sign-off runs the bench in {run_folder}, not in {ROOT}")
        return 1

    # Build the bench with the probe
    build_seconds = 0.0
    if keep:
        say(f"reusing the build in {obj}")
    else:
        say(f"building {TOP} with the probe in {obj}")
        started = time.time()
        for name, words, folder in (("build", build, ROOT), ("compile", make, work)):
            command = " ".join(shlex.quote(word) for word in words)
            log = logs / f"{name}.log"
            say(f"{name}: {command}")
            with open(log, "w") as handle:
                handle.write(f"# cd {folder} && {command}\n")
                handle.flush()
                result = subprocess.run(words, cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
            if result.returncode != 0:
                say(f"FAIL: {name} exited with {result.returncode}, log {log}")
                for line in log.read_text(errors="replace").splitlines()[-10:]:
                    say(f"  {line}")
                return 1
        build_seconds = time.time() - started
        say(f"build took {build_seconds:.0f} s")
    if compile_folder.resolve() != bench_folder:
        say(f"note: sign-off compiles in {compile_folder}, expected {bench_folder}")

    # Write the file list for the project's simulator
    try:
        lines = file_list(ROOT / "tb" / "bench.f", sources, [])
    except ValueError as error:
        say(f"FAIL: {error}")
        return 1
    list_file = work / "bench.f"
    list_file.write_text("+define+FUNCTIONAL\n" + "\n".join(lines + [str(PROBE)]) + "\n")

    # Run the three configurations
    runs = [(f"Verilator at {arguments.period} ns", "verilator", arguments.period),
            (f"Verilator at {arguments.control} ns (control)", "verilator", arguments.control),
            (f"the project's simulator at {arguments.period} ns", "simulator", arguments.period)]
    results = []
    for name, kind, period in runs:
        window = (arguments.from_ns, arguments.to_ns)
        for attempt in range(2):
            probe = [f"+probe_from_ns={window[0]:.3f}", f"+probe_to_ns={window[1]:.3f}"]
            if kind == "verilator":
                words = [str(obj / "bench") if word == binary[0] else word for word in run]
                words = [f"+period_ns={period}" if word.startswith("+period_ns=") else word for word in words]
                command = " ".join(shlex.quote(word) for word in words + probe)
            else:
                command = (arguments.simulator.format(files=shlex.quote(str(list_file)), top=TOP) +
                           f" +test={arguments.test} +period_ns={period} " + " ".join(probe))
            label = f"{kind}_{period}".replace(".", "p") + ("" if attempt == 0 else "_moved")
            log = logs / f"{label}.log"
            say(f"{name}: {command}")
            started = time.time()
            output, status = simulate(command, ROOT, log, arguments.timeout)
            seconds = time.time() - started
            found = read_probe(output)
            problems = judge(found, status)
            say(f"{name}: {seconds:.0f} s, exit {status}, {found['verdict'] or 'no verdict'}, log {log}")

            # Move the window to a loss found outside it
            edges = lost_edges(found)
            outside = [moment for moment, _ in edges if not window[0] <= moment <= window[1]]
            inner = [moment for moment, _ in edges if window[0] <= moment <= window[1]]
            if attempt == 0 and outside and not inner and not problems:
                window = (max(0.0, round(outside[0] - 25.0)), round(outside[0] + 15.0))
                say(f"{name}: edge lost at {outside[0]:.3f} ns, outside the window; running again in "
                    f"{window[0]:.0f} ns to {window[1]:.0f} ns")
                continue
            break
        results.append({"name": name, "kind": kind, "period": period, "command": command, "seconds": seconds,
                        "status": status, "found": found, "problems": problems, "window": window, "log": log})
        for line in describe(name, found, window, period):
            say(line)
        for problem in problems:
            say(f"cannot judge {name}: {problem}")

    # State the finding
    findings = []
    for result in results:
        findings += finding(result)
    for line in findings:
        say(line)

    # Write the report
    text = [f"Clock edge probe, +test={arguments.test}",
            "",
            f"Sources: {sources}",
            f"Verilator build: sign-off's options from {bench_folder}/build.log.cmd, with {PROBE.relative_to(ROOT)}",
            f"Build: {'reused' if keep else f'{build_seconds:.0f} s'}, logs in {logs}",
            ""]
    for result in results:
        text += [f"$ {result['command']}",
                 f"Run time: {result['seconds']:.0f} s, exit {result['status']}, log {result['log']}"]
        text += describe(result["name"], result["found"], result["window"], result["period"])
        text += [f"  cannot judge: {problem}" for problem in result["problems"]]
        text.append("")
    text += ["Finding:"] + findings
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(text) + "\n")
    say(f"report {report}")

    unjudged = [result["name"] for result in results if result["problems"]]
    if unjudged:
        say(f"FAIL: could not judge {', '.join(unjudged)}")
        return 1
    say("PASS: every run was judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
