#!/usr/bin/env python3
"""SRAM retention through scan test"""

import argparse
import hashlib
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import (KIT, Failure, Graph, flatten, read_model_ports, read_verilog,  # noqa: E402
                            trace_chains, verilog_name, write_cell_models, write_flat)

SCRIPT = "scripts/retention_sim.py"
BENCH = Path(__file__).resolve().parent.parent / "tests" / "retention" / "retention_tb.sv"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"

MACRO = re.compile(r"RM_IHPSG13_\w+")
CORE = "i_SRAM_1P_behavioral_bm_bist"
BENCH_PORTS = ("clk", "apb_pclk", "rst_n", "apb_presetn", "test_mode", "scan_en", "scan_in", "scan_out")
BENCH_WIDTH = 8
TESTER_PERIOD = 40.0
CORE_PERIOD = 8.0
APB_PERIOD = 20.0
SHOWN = 8


def say(text):
    print(f"retention_sim: {text}", flush=True)


def fill_word(index, address, width):
    digest = hashlib.blake2b(f"{index}:{address}".encode(), digest_size=8).digest()
    return int.from_bytes(digest, "big") & ((1 << width) - 1)


def span_width(span):
    return abs(span[0] - span[1]) + 1


def find_macros(flat, models):
    macros = []
    for master, name, _ in flat.instances:
        if not MACRO.fullmatch(master):
            continue
        ports = models[master]
        if "A_ADDR" not in ports or "A_DIN" not in ports or ports["A_ADDR"][1] is None or ports["A_DIN"][1] is None:
            raise Failure(f"the model of {master} has no A_ADDR or A_DIN bus")
        macros.append({"master": master, "name": name,
                       "depth": 1 << span_width(ports["A_ADDR"][1]), "width": span_width(ports["A_DIN"][1])})
    return sorted(macros, key=lambda macro: macro["name"])


def check_model_paths(masters):
    """Fail early where the kit's models no longer hold the array that the backdoor reaches."""
    core = SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    if not re.search(r"\breg\b[^;]*\bmemory\b", core.read_text(errors="replace")):
        raise Failure(f"{core} declares no array 'memory'")
    for master in masters:
        if CORE not in (SRAM_MODELS / f"{master}.v").read_text(errors="replace"):
            raise Failure(f"the model of {master} has no instance {CORE}")


def write_wrapper(top_module, chains, macros, work, path):
    missing = [name for name in BENCH_PORTS if name not in top_module.directions]
    if missing:
        raise Failure(f"{top_module.name} has no port {', '.join(missing)}")
    lines = [f"// Written by {SCRIPT}", "",
             "module retention_dut (",
             "  input clk,",
             "  input apb_pclk,",
             "  input rst_n,",
             "  input apb_presetn,",
             "  input test_mode,",
             "  input scan_en,",
             f"  input [{BENCH_WIDTH - 1}:0] scan_in,",
             f"  output [{BENCH_WIDTH - 1}:0] scan_out",
             ");"]

    # Tie every other input low, so there is no APB or stream traffic
    connections = []
    for name in top_module.port_order:
        span = top_module.ranges.get(name)
        width = 1 if span is None else span_width(span)
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name}[{chains - 1}:0])")
        elif name in BENCH_PORTS:
            connections.append(f".{name}({name})")
        elif top_module.directions.get(name) == "input":
            connections.append(f".{verilog_name(name)}({width}'d0)")
        else:
            connections.append(f".{verilog_name(name)}()")
    lines.append("  retention_flat u_flat (\n    " + ",\n    ".join(connections) + "\n  );")
    if chains < BENCH_WIDTH:
        lines.append(f"  assign scan_out[{BENCH_WIDTH - 1}:{chains}] = '0;")

    # Count macro clock edges at which the model cannot tell whether a write happens
    # The kit's model neither writes nor flags an unknown enable or address, so such an edge could hide a write.
    lines += ["", f"  int unknown_writes [{len(macros)}];"]
    for index, macro in enumerate(macros):
        pins = f"u_flat.{verilog_name(macro['name'])}."
        lines += [f"  always @(posedge {pins}A_CLK)",
                  f"    if ({pins}A_MEN !== 1'b0 && {pins}A_WEN !== 1'b0 && $isunknown({{{pins}A_MEN, {pins}A_WEN, {pins}A_ADDR}}))",
                  f"      unknown_writes[{index}]++;"]

    # Fill and dump each macro's array by backdoor
    for task, call, folder in (("fill_memories", "$readmemh", "fill"), ("dump_memories", "$writememh", "dump")):
        lines += ["", f"  task automatic {task}();"]
        for index, macro in enumerate(macros):
            target = f"u_flat.{verilog_name(macro['name'])}.{CORE}.memory"
            lines.append(f"    {call}(\"{work / folder / f'{index:02d}.mem'}\", {target});")
        if task == "dump_memories":
            lines.append(f"    for (int index = 0; index < {len(macros)}; index++)")
            lines.append("      $display(\"UNKNOWN_WRITES %0d %0d\", index, unknown_writes[index]);")
        lines.append("  endtask")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run_simulation(template, work, files, timeout):
    list_file = work / "retention.f"
    list_file.write_text("\n".join(str(path) for path in files) + "\n")
    command = template.format(files=shlex.quote(str(list_file)), top="retention_tb")
    say(f"simulating: {command}")
    started = time.time()
    log = work / "retention_sim.log"

    # Pass the bench's progress through as it runs
    process = subprocess.Popen(command, shell=True, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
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
            if line.startswith("retention_tb:"):
                say(line.strip())
        process.wait()
    finally:
        timer.cancel()
    log.write_text("".join(output))
    say(f"simulation took {time.time() - started:.0f} s, log {log}")
    if expired.is_set():
        raise Failure(f"the simulation ran past {timeout} s")
    if process.returncode != 0:
        tail = "".join(output[-15:]).rstrip()
        raise Failure(f"the simulator exited with {process.returncode}:\n{tail}")
    if not any(line.strip() == "retention_tb: done" for line in output):
        raise Failure("the bench did not reach its end")
    return "".join(output)


def read_dump(path, depth):
    if not path.exists():
        raise Failure(f"the bench wrote no {path}")
    words = {}
    address = 0
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        for item in line.split("//")[0].split():
            if re.fullmatch(r"@[0-9a-fA-F]+", item):
                address = int(item[1:], 16)
                continue
            if not re.fullmatch(r"[0-9a-fA-FxXzZ_]+", item):
                raise Failure(f"{path}:{number}: cannot read '{item}'")
            words[address] = item.replace("_", "").lower()
            address += 1
    if sorted(words) != list(range(depth)):
        raise Failure(f"{path} holds {len(words)} words, not exactly the addresses 0 to {depth - 1}")
    return words


def unknown_writes(output, count):
    found = {int(index): int(edges) for index, edges in re.findall(r"^UNKNOWN_WRITES (\d+) (\d+)\s*$", output, re.M)}
    if sorted(found) != list(range(count)):
        raise Failure(f"the bench gave unknown write counts for {len(found)} of {count} macros")
    return found


def compare(macros, work):
    rows = []
    mismatches = []
    for index, macro in enumerate(macros):
        words = read_dump(work / "dump" / f"{index:02d}.mem", macro["depth"])
        digits = (macro["width"] + 3) // 4
        changed = unknown = 0
        for address in range(macro["depth"]):
            expected = format(fill_word(index, address, macro["width"]), f"0{digits}x")
            found = words[address].rjust(digits, "0")
            if re.search(r"[xz]", found):
                unknown += 1
            elif int(found, 16) == int(expected, 16):
                continue
            else:
                changed += 1
            mismatches.append((macro["name"], address, expected, found))
        rows.append((index, macro, changed, unknown))
    return rows, mismatches


def main():
    parser = argparse.ArgumentParser(description="Check that scan test leaves every SRAM of a netlist as it was.")
    parser.add_argument("inputs", nargs="+", help="netlists of the level and its partitions")
    parser.add_argument("--top", required=True, help="top module of the level")
    parser.add_argument("--chains", type=int, required=True, help="scan chains of the level")
    parser.add_argument("--macros", type=int, required=True, help="SRAM macros that the level must hold")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench's top")
    parser.add_argument("--work", required=True, help="folder for the generated bench, the dumps and the log")
    parser.add_argument("--loads", type=int, default=4, help="scan loads, with a capture pulse between loads")
    parser.add_argument("--reset-cycles", type=int, default=8, help="core clocks with the resets held after test")
    parser.add_argument("--run-cycles", type=int, default=200, help="core clocks run after the reset release")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    arguments = parser.parse_args()

    try:
        work = Path(arguments.work).resolve()
        work.mkdir(parents=True, exist_ok=True)

        # Read the netlists
        modules = {}
        for path in arguments.inputs:
            if not Path(path).exists():
                raise Failure(f"no input {path}")
            say(f"reading {path}")
            modules.update(read_verilog(path))
        if arguments.top not in modules:
            raise Failure(f"no module {arguments.top} in the inputs")
        top_module = modules[arguments.top]

        # Read the models
        cell_source = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
        primitives = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
        used = {master for module in modules.values() for master, _, _ in module.instances}
        masters = sorted(master for master in used - set(modules) if MACRO.fullmatch(master))
        macro_models = [SRAM_MODELS / f"{master}.v" for master in masters]
        macro_models.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        for path in [cell_source, primitives] + macro_models:
            if not path.exists():
                raise Failure(f"no model {path}")
        check_model_paths(masters)
        models = read_model_ports([cell_source] + macro_models)

        # Flatten and find the macros by master
        flat = flatten(modules, arguments.top, models)
        say(f"{len(flat.instances)} leaf instances after flattening {arguments.top}")
        macros = find_macros(flat, models)
        for master in masters:
            count = sum(macro["master"] == master for macro in macros)
            say(f"{count} x {master}")
        if len(macros) != arguments.macros:
            raise Failure(f"found {len(macros)} SRAM macros, not {arguments.macros}")

        # Trace the chains for the load length
        traced, _, clocks, problems = trace_chains(Graph(flat, models), arguments.chains)
        if problems:
            raise Failure("the chains cannot be traced:\n" + "\n".join(problems))
        if not clocks <= {"clk", "apb_pclk"}:
            raise Failure(f"the chains are clocked by {', '.join(sorted(clocks))}, not by clk and apb_pclk alone")
        shift_cycles = max(len(chain["members"]) for chain in traced)
        say(f"{arguments.chains} chains, the longest holds {shift_cycles} flip-flops, so each load shifts "
            f"{shift_cycles} cycles")

        # Write the fill words and the scan pattern
        for folder in ("fill", "dump"):
            (work / folder).mkdir(exist_ok=True)
            for old in (work / folder).glob("*.mem"):
                old.unlink()
        for index, macro in enumerate(macros):
            digits = (macro["width"] + 3) // 4
            words = (format(fill_word(index, address, macro["width"]), f"0{digits}x") for address in range(macro["depth"]))
            (work / "fill" / f"{index:02d}.mem").write_text(
                f"// Written by {SCRIPT} for {macro['name']}\n" + "\n".join(words) + "\n")
        generator = random.Random(arguments.seed)
        pattern_rows = arguments.loads * shift_cycles
        pattern_file = work / "scan_pattern.mem"
        pattern_file.write_text(f"// Written by {SCRIPT}\n" + "".join(
            "".join(str(generator.randint(0, 1)) for _ in range(BENCH_WIDTH)) + "\n" for _ in range(pattern_rows)))

        # Write the bench inputs
        (work / "retention_setup.sv").write_text(
            f"// Written by {SCRIPT}\n\n`timescale 1ns/10ps\n\npackage retention_setup;\n"
            f"  localparam int MACROS = {len(macros)};\n"
            f"  localparam int LOADS = {arguments.loads};\n"
            f"  localparam int SHIFT_CYCLES = {shift_cycles};\n"
            f"  localparam int RESET_CYCLES = {arguments.reset_cycles};\n"
            f"  localparam int RUN_CYCLES = {arguments.run_cycles};\n"
            f"  localparam realtime TESTER_PERIOD = {TESTER_PERIOD};\n"
            f"  localparam realtime CORE_PERIOD = {CORE_PERIOD};\n"
            f"  localparam realtime APB_PERIOD = {APB_PERIOD};\n"
            f"  localparam string PATTERN = \"{pattern_file}\";\n"
            "endpackage\n")
        flat_file = work / "retention_flat.v"
        write_flat(flat, models, top_module, flat_file, arguments.inputs)
        body = flat_file.read_text().split("\n", 1)[1]
        body = body.replace("module scan_flat (", "module retention_flat (", 1)
        flat_file.write_text(f"// Written by {SCRIPT} from {', '.join(arguments.inputs)}\n{body}")
        write_wrapper(top_module, arguments.chains, macros, work, work / "retention_dut.v")
        write_cell_models(cell_source, work / "cells.v")
        (work / "defines.vh").write_text(f"// Written by {SCRIPT}\n`define FUNCTIONAL\n")
        say(f"fill words written for {len(macros)} macros, {arguments.loads} loads of seed {arguments.seed}")

        # Simulate
        files = [work / "defines.vh", work / "retention_setup.sv", BENCH, work / "retention_dut.v",
                 flat_file, work / "cells.v", primitives] + macro_models
        output = run_simulation(arguments.simulator, work, files, arguments.timeout)

        # Compare every word with its fill
        edges = unknown_writes(output, len(macros))
        rows, mismatches = compare(macros, work)
        width = max(len(macro["name"]) for macro in macros)
        say(f"{'macro':<5}  {'instance':<{width}}  {'master':<31}  {'words':>5}  {'changed':>7}  {'unknown':>7}  "
            "unknown writes")
        for index, macro, changed, unknown in rows:
            say(f"{index:<5}  {macro['name']:<{width}}  {macro['master']:<31}  {macro['depth']:>5}  "
                f"{changed:>7}  {unknown:>7}  {edges[index]:>14}")
        changed_total = sum(row[2] for row in rows)
        unknown_total = sum(row[3] for row in rows)
        edges_total = sum(edges.values())
        words_total = sum(macro["depth"] for macro in macros)
        say(f"{changed_total} of {words_total} words changed and {unknown_total} unknown, in "
            f"{sum(1 for row in rows if row[2] or row[3])} of {len(macros)} macros")
        for name, address, expected, found in mismatches[:SHOWN]:
            say(f"{name} word {address}: filled {expected}, found {found}")
        problems = []
        if mismatches:
            problems.append(f"scan test changed {changed_total} words and left {unknown_total} unknown")
        if edges_total:
            problems.append(f"{edges_total} macro clock edges had an unknown enable or address, "
                            "at which the model may have skipped a write")
        if problems:
            raise Failure("\n".join(problems))
    except Failure as failure:
        for line in str(failure).splitlines():
            say(f"FAIL: {line}")
        return 1
    say(f"PASS: all {len(macros)} SRAMs of {arguments.top} hold their {words_total} words through scan test")
    return 0


if __name__ == "__main__":
    sys.exit(main())
