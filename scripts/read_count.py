#!/usr/bin/env python3
"""Read counts of the view SRAMs"""

import argparse
import json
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
SCRIPT = "scripts/read_count.py"

PARTITIONS = 4
PAIRS = 2
SIDES = ("even", "odd")
PARTITION_MODULE = "bp_partition"
MONITOR = "read_count_monitor"
PREFIX = "read_count:"
COUNT_LINE = re.compile(rf"^{PREFIX} (\S+) requested (\d+) issued (\d+) writes (\d+) unknown (\d+)$")
NOTE_LINE = re.compile(r"^\s*\d+\.\d+ ns  ")


class Failure(Exception):
    pass


def say(text):
    print(f"read_count: {text}", flush=True)


def sram_names():
    return [f"u_part{part}.g_pair[{pair}].u_{side}"
            for part in range(PARTITIONS) for pair in range(PAIRS) for side in SIDES]


def find_dut(bench, top):
    found = re.findall(rf"^\s*{top}\s+(\w+)\s*\(", bench.read_text(errors="replace"), re.M)
    if len(found) != 1:
        raise Failure(f"{bench} holds {len(found)} instances of {top}, not one")
    return found[0]


def check_netlists(netlists, top):
    """Fail early on a netlist whose partitions or view SRAM names differ from those the monitor reaches."""
    texts = {Path(netlist): Path(netlist).read_text(errors="replace") for netlist in netlists}
    holders = [path for path, text in texts.items() if re.search(rf"^module {PARTITION_MODULE}\b", text, re.M)]
    if len(holders) != 1:
        raise Failure(f"{len(holders)} of the netlists define module {PARTITION_MODULE}, not one")
    partition = texts[holders[0]]
    tops = [text for text in texts.values() if re.search(rf"^module {top}\b", text, re.M)]
    if len(tops) != 1:
        raise Failure(f"{len(tops)} of the netlists define module {top}, not one")
    for part in range(PARTITIONS):
        if not re.search(rf"^\s*{PARTITION_MODULE}\s+u_part{part}\s*\(", tops[0], re.M):
            raise Failure(f"module {top} has no instance u_part{part} of {PARTITION_MODULE}")
    for pair in range(PAIRS):
        for side in SIDES:
            wrapper = f"u_store.g_pair[{pair}].u_{side}"
            for name in (f"{wrapper}.u_macro", f"{wrapper}.request_men", f"{wrapper}.request_wen"):
                if f"\\{name} " not in partition:
                    raise Failure(f"{holders[0]} has no \\{name}")


def wrapper_path(bench_top, dut, name, flat):
    part, pair, side = name.split(".")
    if flat:
        return f"{bench_top}.{dut}.{part}.\\u_store.{pair}.{side}"
    return f"{bench_top}.{dut}.{part}.u_store.{pair}.{side}"


def write_monitor(path, bench_top, dut, flat):
    names = sram_names()
    lines = [f"// Written by {SCRIPT}", "",
             f"module {MONITOR};", "",
             f"  longint requested [{len(names)}];",
             f"  longint issued [{len(names)}];",
             f"  longint writes [{len(names)}];",
             f"  longint unknown [{len(names)}];"]

    # Count at each rising edge of the macro clock, the falling edge of clk
    # In the netlists the wrapper is flattened into the partition, so its nets are escaped names that end with a space.
    for index, name in enumerate(names):
        wrapper = wrapper_path(bench_top, dut, name, flat)
        end = " " if flat else ""
        men, wen = f"{wrapper}.request_men{end}", f"{wrapper}.request_wen{end}"
        macro = f"{wrapper}.u_macro{end}"
        lines += ["",
                  f"  // {name}",
                  f"  always @(posedge {macro}.A_CLK) begin",
                  f"    if (({men} & ~{wen}) === 1'b1) requested[{index}]++;",
                  f"    if (({macro}.A_MEN & ~{macro}.A_WEN) === 1'b1) issued[{index}]++;",
                  f"    if (({macro}.A_MEN & {macro}.A_WEN) === 1'b1) writes[{index}]++;",
                  f"    if ($isunknown({{{men}, {wen}, {macro}.A_MEN, {macro}.A_WEN}})) unknown[{index}]++;",
                  "  end"]

    # Report once the bench ends
    lines += ["", "  final begin"]
    for index, name in enumerate(names):
        lines.append(f"    $display(\"{PREFIX} {name} requested %0d issued %0d writes %0d unknown %0d\", "
                     f"requested[{index}], issued[{index}], writes[{index}], unknown[{index}]);")
    lines += ["  end", "", "endmodule", "", f"bind {bench_top} {MONITOR} u_read_count ();"]
    path.write_text("\n".join(lines) + "\n")


def simulate(command, log, timeout):
    """Run the simulator, pass the bench's notes through, and return its output and exit status."""
    process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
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
            if NOTE_LINE.match(line) or line.startswith("BENCH "):
                say(f"  {line.strip()}")
        process.wait()
    finally:
        timer.cancel()
    log.write_text(f"# {command}\n" + "".join(output))
    return "".join(output), None if expired.is_set() else process.returncode


def read_counts(output):
    counts = {}
    unparsed = []
    for line in output.splitlines():
        if not line.startswith(PREFIX):
            continue
        match = COUNT_LINE.match(line.strip())
        if not match:
            unparsed.append(line.strip())
            continue
        name = match.group(1)
        if name in counts:
            unparsed.append(line.strip())
            continue
        counts[name] = dict(zip(("requested", "issued", "writes", "unknown"), map(int, match.groups()[1:])))
    return counts, unparsed


def share(requested, issued):
    return 100.0 * (requested - issued) / requested if requested else 0.0


def table(counts):
    rows = [f"{'SRAM':26} {'requested':>10} {'issued':>10} {'skipped':>10} {'skipped %':>9} "
            f"{'writes':>8} {'unknown':>8}"]
    total = {"requested": 0, "issued": 0, "writes": 0, "unknown": 0}
    for name in sram_names():
        if name not in counts:
            rows.append(f"{name:26} {'missing':>10}")
            continue
        count = counts[name]
        for key in total:
            total[key] += count[key]
        rows.append(f"{name:26} {count['requested']:10d} {count['issued']:10d} "
                    f"{count['requested'] - count['issued']:10d} {share(count['requested'], count['issued']):9.1f} "
                    f"{count['writes']:8d} {count['unknown']:8d}")
    rows.append(f"{'total':26} {total['requested']:10d} {total['issued']:10d} "
                f"{total['requested'] - total['issued']:10d} {share(total['requested'], total['issued']):9.1f} "
                f"{total['writes']:8d} {total['unknown']:8d}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Count the reads that the view SRAMs skip in a run of the bench.")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench's top")
    parser.add_argument("--design", default=str(ROOT / "designs" / "rata_bp.json"),
                        help="design description that names the clock and the bench")
    parser.add_argument("--sources", default=str(ROOT / "build" / "read_skip"),
                        help="folder with the rtl/ and tb/ of the bench's file list")
    parser.add_argument("--netlist", action="append", default=[], help="gate netlist in place of the RTL (repeat)")
    parser.add_argument("--run", default="test=workload", help="plusargs of the run")
    parser.add_argument("--threshold", type=float, default=65.0,
                        help="smallest share of skipped reads, in percent, for every view SRAM")
    parser.add_argument("--work", required=True, help="folder for the file list, the monitor and the log")
    parser.add_argument("--report", help="text report; default read_count.txt in the work folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds the run may take")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    report = Path(arguments.report).resolve() if arguments.report else work / "read_count.txt"
    design = json.loads(Path(arguments.design).read_text())
    period = design["clocks"][0]["period_ns"]
    bench_top = design["bench"]["top"]
    sources = Path(os.path.abspath(arguments.sources))
    flat = bool(arguments.netlist)

    # Find the names that the monitor reaches
    try:
        dut = find_dut(sources / "tb" / f"{bench_top}.sv", design["top"])
        if flat:
            check_netlists(arguments.netlist, design["top"])
        lines = file_list(ROOT / "tb" / "bench.f", sources, arguments.netlist)
    except (Failure, ValueError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    for line in lines:
        path = line.split()[-1]
        if not line.startswith("+") and not Path(path).exists():
            say(f"FAIL: no {path}")
            return 1

    # Write the monitor and the file list
    monitor = work / f"{MONITOR}.sv"
    write_monitor(monitor, bench_top, dut, flat)
    list_file = work / "bench.f"
    list_file.write_text("+define+FUNCTIONAL\n" + "\n".join(lines + [str(monitor)]) + "\n")
    kind = ", ".join(arguments.netlist) if flat else f"the RTL in {sources}"
    say(f"{arguments.run} of {bench_top} at {period} ns on {kind}")

    # Run the bench
    plusargs = [f"+{word}" for word in arguments.run.split(",")] + [f"+period_ns={period}"]
    command = arguments.simulator.format(files=shlex.quote(str(list_file)), top=bench_top) + " " + " ".join(plusargs)
    log = work / (arguments.run.replace("=", "_").replace(",", "_") + ".log")
    say(f"simulating: {command}")
    started = time.time()
    output, status = simulate(command, log, arguments.timeout)
    took = time.time() - started
    say(f"simulation took {took:.0f} s, log {log}")

    # Judge the run
    problems = []
    if status is None:
        problems.append(f"the run took more than {arguments.timeout} s")
    elif status != 0:
        problems.append(f"the simulator exited with {status}")
        problems += [f"  {line.strip()}" for line in output.splitlines() if "error" in line.lower()][:5]
    verdicts = re.findall(r"^BENCH (PASS|FAIL).*$", output, re.M)
    if not verdicts or verdicts[-1] != "PASS" or "FAIL" in verdicts:
        problems.append(f"the bench's verdicts are {verdicts or 'none'}, not BENCH PASS")
    counts, unparsed = read_counts(output)
    for line in unparsed:
        problems.append(f"cannot read '{line}'")
    missing = [name for name in sram_names() if name not in counts]
    if missing:
        problems.append(f"no counts for {len(missing)} of {len(sram_names())} view SRAMs: {', '.join(missing)}")
    strangers = [name for name in counts if name not in sram_names()]
    if strangers:
        problems.append(f"counts of unknown SRAMs: {', '.join(strangers)}")
    idle = [name for name in sram_names() if name in counts and counts[name]["requested"] == 0]
    if idle:
        problems.append(f"no reads requested by {len(idle)} view SRAMs: {', '.join(idle)}")

    # Hold every SRAM to the threshold
    low = []
    if not problems:
        for name in sram_names():
            skipped = share(counts[name]["requested"], counts[name]["issued"])
            if skipped < arguments.threshold:
                low.append(f"{name} skips {skipped:.1f} % of its reads, below {arguments.threshold:.1f} %")

    # Write the report
    rows = table(counts)
    verdict = "PASS" if not problems and not low else "FAIL"
    text = [f"Read counts of the view SRAMs, {arguments.run} at {period} ns",
            f"Design: {kind}",
            f"Log: {log}",
            f"Simulation: {took:.0f} s, bench verdict {verdicts[-1] if verdicts else 'none'}",
            f"Threshold: {arguments.threshold:.1f} % of the reads requested skipped by every view SRAM",
            "",
            "Unknown counts the edges at which the request registers or the macro's enables hold x. The edge at",
            "time 0, where the macro clock leaves x, is one of them.",
            ""] + rows + [""] + problems + low + [f"Verdict: {verdict}"]
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(text) + "\n")
    for row in rows:
        say(row)
    for line in problems:
        say(f"cannot judge the run: {line}")
    for line in low:
        say(line)
    say(f"report {report}")
    if problems:
        say("FAIL: the run cannot be judged")
        return 1
    if low:
        say(f"FAIL: {len(low)} of {len(sram_names())} view SRAMs skip less than {arguments.threshold:.1f} % of reads")
        return 1
    say(f"PASS: every view SRAM skips at least {arguments.threshold:.1f} % of its reads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
