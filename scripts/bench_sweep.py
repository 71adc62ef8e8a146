#!/usr/bin/env python3
"""Seed sweep of the self-checking testbench on one or more RTL copies."""

import argparse
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# verilator options of the sign-off's bench check
VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench",
    "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
]
COMPILE_OPTIONS = ["OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]
SIMULATOR_SEED = "+verilator+seed+1"

# The RTL instantiates these two kit cells. They are modelled from their
# Liberty functions, as in the sign-off, because the kit's own models drive
# their logic from the timing checks' delayed nets, which Verilator leaves
# undriven.
CELL_MODELS = """\
module AO22x1_ASAP7_75t_R(output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

SIMULATOR_NOTE = re.compile(r"^- ")
SIMULATOR_ERROR = re.compile(r"%Error|Assertion failed")
BENCH_ERROR = re.compile(r"^BENCH ERROR at cycle (\d+) ")
CLIENT_MISMATCH = re.compile(r"client event ([0-9a-f]{32}) ([0-9a-f]{32}): expected ([0-9a-f]{16}), "
                             r"seen ([0-9a-f]{16}) \(([^)]*)\)")
EXCHANGE_MISMATCH = re.compile(r"exchange event ([0-9a-f]{32}): expected ([0-9a-f]{16}), seen ([0-9a-f]{16})")
TRACE = re.compile(r"^trace cycle (\d+) (\w+)(?: (\S+))?(?: (\S+))?")

# report and event codes of the bench
ACCEPTED = 1
REPLACE_SENT = 3
ERROR_REPORT = 0xF
STATE = 4
STALE = 5
C_REPLACE = 2

# cycles between a stale answer and the acceptance that took its slot again
RESERVE_WINDOW = 16

KINDS = {
    "split_replace": "split cancel-replace across a BIST run",
    "reset_sequence_zero": "reset test: order before the reset has sequence 0 (G15)",
    "stale_sequence_zero": "stale answer of sequence 0 reported as a state error",
    "timeout": "time-out",
}


def load_config(path):
    config = tomllib.loads(path.read_text())
    macros = []
    for included in config.get("include", []):
        macros += load_config(ROOT / included)[1]
    macros += config.get("macro", [])
    return config, macros


def checksum(paths):
    return "".join(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}\n" for path in paths)


def plusarg_value(plusargs, name):
    for word in plusargs.split():
        if word.startswith(f"+{name}="):
            return word.split("=", 1)[1]
    return None


def build_bench(copy, config_path, out, jobs):
    config, macros = load_config(config_path)
    design = json.loads((ROOT / config["design"]).read_text())
    bench = design["bench"]
    build = out / copy / "build"
    build.mkdir(parents=True, exist_ok=True)

    # SRAM models from the checkout, then the kit cells
    models = build / "models.sv"
    text = ["/* verilator coverage_off */"]
    for macro in macros:
        for model in macro.get("model", []):
            text += ["`default_nettype wire", "`timescale 1ns/1ps", f'`include "{ROOT / model}"']
    text += ["`default_nettype wire", "`timescale 1ns/1ps", CELL_MODELS]
    models.write_text("\n".join(text))

    sources = [ROOT / name for name in design["files"] + bench["files"]]
    folders = [ROOT / name for name in design.get("inc", []) + bench.get("inc", [])]
    folders += [(ROOT / name).parent for name in bench["files"] + design["files"]] + [ROOT]
    includes = [f"-I{folder}" for folder in dict.fromkeys(folders)]
    verilate = ["verilator", *VERILATOR_OPTIONS, "--Mdir", str(build / "obj"), "--top-module", bench["top"],
                *includes, str(models), *map(str, sources)]
    compile_bench = ["make", "-s", "-C", str(build / "obj"), "-f", "Vbench.mk", "-j", str(jobs), *COMPILE_OPTIONS]

    # The copies are remade by other make runs, so the sources read are
    # recorded and checked again once Verilator has read them.
    read = sources + [ROOT / model for macro in macros for model in macro.get("model", [])]
    read += sorted(path for folder in dict.fromkeys(folders[:-1]) for path in folder.glob("*.svh"))
    checksums = checksum(read)
    (build / "sources.sha256").write_text(checksums)

    for name, command in (("build", verilate), ("compile", compile_bench)):
        log = build / f"{name}.log"
        (build / f"{name}.log.cmd").write_text(" ".join(command) + "\n")
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            sys.exit(f"bench-sweep: FAIL {copy}: {name} of the bench, see {log}")
        if name == "build" and checksum(read) != checksums:
            sys.exit(f"bench-sweep: FAIL {copy}: sources changed during the build, see {build / 'sources.sha256'}")
    print(f"bench-sweep: {copy}: built {bench['top']} from {config['design']}", flush=True)
    return build / "obj" / "bench", bench["plusargs"], design["clocks"][0]["period_ns"]


def simulate(binary, plusargs, seed, period_ns, log, timeout):
    command = [*RUN_LIMITS, str(binary), SIMULATOR_SEED, *plusargs.split(), f"+seed={seed}",
               f"+period_ns={period_ns}"]
    Path(f"{log}.cmd").write_text(f"cd {ROOT} && {' '.join(command)}\n")
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            timed_out = True
    return process.returncode, timed_out


def judge(log, returncode, timed_out, timeout):
    lines = Path(log).read_text(errors="replace").splitlines()
    bench_lines = [line for line in lines if line.strip() and not SIMULATOR_NOTE.match(line)]
    errors = [line for line in lines if BENCH_ERROR.match(line)]
    passed = (not timed_out and returncode == 0 and bench_lines and bench_lines[-1] == "BENCH PASS"
              and not any(line.startswith("BENCH FAIL") or SIMULATOR_ERROR.search(line) for line in lines))
    if errors:
        first = errors[0]
    elif timed_out:
        first = f"no end after {timeout} s"
    else:
        problems = [line for line in lines if SIMULATOR_ERROR.search(line) or line.startswith("BENCH FAIL")]
        first = problems[0] if problems else f"last line: {bench_lines[-1] if bench_lines else 'none'}, exit {returncode}"
    return passed, errors, first


def trace_of(run, binary, timeout):
    log = run["log"].with_suffix(".trace.log")
    simulate(binary, run["plusargs"] + " +trace", run["seed"], run["period_ns"], log, timeout)
    lines = log.read_text(errors="replace").splitlines()
    if run["errors"][0] not in lines:
        return None
    return [TRACE.match(line).groups() for line in lines if TRACE.match(line)]


def split_replace(first, second, trace):
    # One transfer is seen per cycle, and the reopen is seen a cycle before the
    # first transfer after it. A second beat in that cycle therefore had its
    # first beat taken before the run.
    forget = None
    for cycle, what, beat, other_beat in trace:
        if what == "forget":
            forget = int(cycle)
        elif what == "client" and (beat, other_beat) == (first, second):
            return forget is not None and int(cycle) == forget + 1
    return False


def reserved_again(slot, error_cycle, trace):
    for cycle, what, seen, _ in trace:
        if what == "report" and abs(int(cycle) - error_cycle) <= RESERVE_WINDOW:
            report = int(seen, 16)
            if report >> 60 in (ACCEPTED, REPLACE_SENT) and report >> 50 & 0x3FF == slot:
                return True
    return False


def describe(text):
    text = re.sub(r"^BENCH ERROR at cycle \d+ \(\d+ ps\): ", "", text)
    text = re.sub(r"\b[0-9a-f]{8,}\b", "X", text)
    return "other: " + re.sub(r"\d+", "N", text)


def classify(run, binary, timeout):
    if run["timed_out"]:
        return "timeout"
    if not run["errors"]:
        return describe(run["first"])
    line = run["errors"][0]
    if "order before the reset has sequence 0" in line:
        return "reset_sequence_zero"

    # split cancel-replace, checked in the trace
    client = CLIENT_MISMATCH.search(line)
    if client and int(client.group(1), 16) >> 125 == C_REPLACE:
        trace = trace_of(run, binary, timeout)
        if trace is None:
            return "other: trace run differs"
        if split_replace(client.group(1), client.group(2), trace):
            return "split_replace"

    # STATE for STALE on sequence 0, checked in the trace
    exchange = EXCHANGE_MISMATCH.search(line)
    if exchange:
        expected, seen = int(exchange.group(2), 16), int(exchange.group(3), 16)
        handle = int(exchange.group(1), 16) >> 64 & 0xFFFF
        if (expected >> 56 == ERROR_REPORT << 4 | STALE and seen >> 56 == ERROR_REPORT << 4 | STATE
                and handle & 0x3F == 0):
            trace = trace_of(run, binary, timeout)
            if trace is None:
                return "other: trace run differs"
            if reserved_again(handle >> 6, int(BENCH_ERROR.match(line).group(1)), trace):
                return "stale_sequence_zero"
    return describe(line)


def seeds_from(text):
    seeds = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        seeds += range(int(low), int(high or low) + 1)
    return seeds


def main():
    parser = argparse.ArgumentParser(description="run every test of the testbench over a range of seeds")
    parser.add_argument("copies", nargs="+", metavar="NAME=CONFIG",
                        help="a name for the RTL copy and its sign-off configuration")
    parser.add_argument("--seeds", default="1-30")
    parser.add_argument("--period-ns", help="core clock period, by default the first clock of design.json")
    parser.add_argument("--jobs", type=int, default=6, help="processes at a time")
    parser.add_argument("--timeout", type=float, default=60, help="seconds for one run")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "sweep")
    arguments = parser.parse_args()
    started = time.monotonic()

    # the copies are built side by side within the same number of processes
    copies = dict(entry.partition("=")[::2] for entry in arguments.copies)
    build_jobs = max(1, arguments.jobs // len(copies))
    with ThreadPoolExecutor(max_workers=len(copies)) as pool:
        built = pool.map(lambda copy: build_bench(copy, ROOT / copies[copy], arguments.out, build_jobs), copies)
        benches = dict(zip(copies, built))

    runs = []
    for copy, (binary, plusargs_list, period_ns) in benches.items():
        logs = arguments.out / copy / "runs"
        logs.mkdir(parents=True, exist_ok=True)
        for old in logs.glob("*.log*"):
            old.unlink()
        for plusargs in plusargs_list:
            test = plusarg_value(plusargs, "test")
            for seed in seeds_from(arguments.seeds):
                runs.append({"copy": copy, "test": test, "seed": seed, "plusargs": plusargs,
                             "period_ns": arguments.period_ns or period_ns, "log": logs / f"{test}.seed{seed}.log"})

    def execute(run):
        binary = benches[run["copy"]][0]
        returncode, run["timed_out"] = simulate(binary, run["plusargs"], run["seed"], run["period_ns"], run["log"],
                                                arguments.timeout)
        run["passed"], run["errors"], run["first"] = judge(run["log"], returncode, run["timed_out"],
                                                           arguments.timeout)
        run["kind"] = "" if run["passed"] else classify(run, binary, arguments.timeout)
        return run

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        finished = list(pool.map(execute, runs))

    # table of every run
    table = arguments.out / "sweep.tsv"
    with open(table, "w") as output:
        output.write("copy\ttest\tseed\tverdict\tfirst_error\tkind\tlog\n")
        for run in finished:
            verdict = "pass" if run["passed"] else "fail"
            first = "" if run["passed"] else run["first"].replace("\t", " ")
            output.write(f"{run['copy']}\t{run['test']}\t{run['seed']}\t{verdict}\t{first}\t{run['kind']}\t"
                         f"{run['log']}\n")

    # summary per copy
    for copy in benches:
        own = [run for run in finished if run["copy"] == copy]
        failed = [run for run in own if not run["passed"]]
        print(f"bench-sweep: {copy}: {len(own)} runs, {len(failed)} failed")
        by_kind = defaultdict(list)
        for run in failed:
            by_kind[run["kind"]].append(run)
        for kind, kind_runs in sorted(by_kind.items()):
            places = ", ".join(f"{run['test']}/{run['seed']}" for run in kind_runs)
            print(f"  {len(kind_runs):3d}  {KINDS.get(kind, kind)}: {places}")
            print(f"       {kind_runs[0]['first']}")
    total = len(finished)
    failures = sum(not run["passed"] for run in finished)
    print(f"bench-sweep: table in {table}, {time.monotonic() - started:.0f} s")
    print(f"bench-sweep: {total - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
