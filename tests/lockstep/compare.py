#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TRACE_MODULE = Path(__file__).resolve().parent / "tpf_port_trace.sv"


# RUN LIST
# Runs are numbered by their place in the level's list, as the bench's logs are.
def parse_runs(text):
    entries = [entry.split() for entry in text.split(";") if entry.split()]
    return list(enumerate(entries, 1))


def bench_files(root):
    files = sorted((root / "rtl").glob("*.sv"))
    files += sorted((root / "tb" / "macros").glob("*.v"))
    files += sorted((root / "tb" / "cells").glob("*.v"))
    files += [root / "tb" / name for name in ("tpf_tb_pkg.sv", "tpf_tb_l2.sv", "tpf_tb.sv")]
    return files + [TRACE_MODULE]


def expand(template, values, lists):
    command = []
    for token in shlex.split(template):
        if token in lists:
            command += lists[token]
        else:
            for key, value in values.items():
                token = token.replace(key, str(value))
            command.append(token)
    return command


def execute(command, folder, log, timeout):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as problem:
            handle.write(f"{problem}\n")
            return -1
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


# COPIES
class Copy:
    def __init__(self, label, source, work):
        self.label = label
        self.source = source.resolve()
        self.work = (work / label).resolve()
        self.build = self.work / "build"

    def prepare(self):
        missing = [str(path) for path in bench_files(self.source) if not path.is_file()]
        if missing:
            return f"missing {', '.join(missing)}"
        self.work.mkdir(parents=True, exist_ok=True)
        for old in self.work.glob("run*"):
            old.unlink()
        (self.work / "files.f").write_text("".join(f"{path}\n" for path in bench_files(self.source)))
        return None

    def values(self):
        return {"{files}": self.work / "files.f", "{build}": self.build, "{source}": self.source}


def build(template, copy, timeout):
    copy.build.mkdir(parents=True, exist_ok=True)
    log = copy.work / "build.log"
    status = execute(expand(template, copy.values(), {}), copy.source, log, timeout)
    if status != 0:
        return f"build {'timed out' if status is None else f'exit {status}'} ({log})"
    return None


# ONE RUN
# The bench runs from the copy's root, as make bench runs it, and must end with its own pass line.
def simulate(template, copy, name, arguments, options, timeout):
    trace = copy.work / f"{name}.trace"
    log = copy.work / f"{name}.log"
    values = dict(copy.values(), **{"{trace}": trace})
    command = expand(template, values, {"{arguments}": arguments, "{options}": options})
    start = time.monotonic()
    status = execute(command, copy.source, log, timeout)
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    if status is None:
        return trace, seconds, f"{copy.label} hung past {timeout} s ({log})"
    if not any(line.startswith("RUN ") for line in lines):
        return trace, seconds, f"{copy.label} did not start ({log})"
    last = [line for line in lines if not line.startswith("- ")][-1:]
    if status != 0 or last != ["BENCH PASS"] or any("BENCH FAIL" in line or "%Error" in line for line in lines):
        return trace, seconds, f"{copy.label} bench failed, exit {status} ({log})"
    return trace, seconds, None


# TRACES
# A trace holds one line a clock edge, on core_clk and apb_pclk. Each clock is compared on its own, because two
# edges at the same instant may be written in either order, and the earliest difference of the two is reported.
def read_trace(path):
    columns = {}
    streams = {}
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            columns[words[1]] = words[2:]
            continue
        if words[0] not in columns or len(words) != len(columns[words[0]]) + 1:
            raise ValueError(f"unparsed line in {path}: {line[:120]}")
        streams.setdefault(words[0], []).append(words[1:])
    if "core" not in streams:
        raise ValueError(f"no core_clk edge in {path}")
    return columns, streams


def compare(reference_path, candidate_path):
    try:
        reference_columns, reference = read_trace(reference_path)
        candidate_columns, candidate = read_trace(candidate_path)
    except (OSError, ValueError) as problem:
        return None, None, str(problem)
    if reference_columns != candidate_columns:
        return None, None, "the traces name different columns"
    edges = {}
    differences = []
    for clock in sorted(set(reference) | set(candidate)):
        names = reference_columns[clock]
        first = reference.get(clock, [])
        second = candidate.get(clock, [])
        for one, other in zip(first, second):
            if one != other:
                ports = [f"{name} {a} / {b}" for name, a, b in zip(names[2:], one[2:], other[2:]) if a != b]
                if one[1] != other[1]:
                    ports.insert(0, f"time {one[1]} / {other[1]} ps")
                differences.append((int(one[1]), f"{clock} cycle {one[0]} at {one[1]} ps: " + "; ".join(ports)))
                break
        else:
            if len(first) != len(second):
                shorter = min(first, second, key=len)
                end = int(shorter[-1][1]) if shorter else 0
                differences.append((end, f"{clock} edges {len(first)} / {len(second)}, equal up to the shorter"))
        edges[clock] = len(first)
    if differences:
        return None, min(differences)[1], None
    return edges, None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", nargs=2, required=True, metavar=("LABEL", "SOURCE"))
    parser.add_argument("--candidate", nargs=2, required=True, metavar=("LABEL", "SOURCE"))
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--runs", required=True, help="the level's bench runs, separated by semicolons")
    parser.add_argument("--simulate", required=True,
                        help="command with {files}, {build}, {trace}, {arguments} and {options}")
    parser.add_argument("--build", help="command run once a copy, with {files} and {build}")
    parser.add_argument("--also", nargs=2, action="append", default=[], metavar=("PATTERN", "OPTIONS"),
                        help="a run whose arguments match PATTERN runs again with OPTIONS, \\1 taken from the match")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("--build-timeout", type=float, default=1800)
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only if some run differs and every run and build completes")
    options = parser.parse_args()

    start = time.monotonic()
    reference = Copy(options.reference[0], Path(options.reference[1]), options.work)
    candidate = Copy(options.candidate[0], Path(options.candidate[1]), options.work)
    if reference.label == candidate.label:
        sys.exit("FAIL lockstep: the two copies need different labels")
    runs = parse_runs(options.runs)
    if not runs:
        sys.exit("FAIL lockstep: no runs")
    for copy in (reference, candidate):
        problem = copy.prepare()
        if problem:
            sys.exit(f"FAIL lockstep: {copy.label} {problem}")

    # BUILDS
    if options.build:
        with ThreadPoolExecutor(max_workers=2) as pool:
            problems = list(pool.map(lambda copy: build(options.build, copy, options.build_timeout),
                                     (reference, candidate)))
        problems = [problem for problem in problems if problem]
        if problems:
            print("\n".join(f"FAIL lockstep: {problem}" for problem in problems))
            return 1

    # RUNS
    # A run whose arguments match a pattern of --also gets a second variant, so that one list gives both starts.
    tasks = []
    for number, arguments in runs:
        tasks.append((f"run{number}", number, arguments, []))
        for pattern, extra in options.also:
            found = re.search(pattern, " ".join(arguments))
            if found:
                tasks.append((f"run{number}.also", number, arguments, shlex.split(found.expand(extra))))
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {(task[0], copy.label): pool.submit(simulate, options.simulate, copy, task[0], task[2], task[3],
                                                      options.timeout)
                   for task in tasks for copy in (reference, candidate)}
    results = {key: future.result() for key, future in futures.items()}

    # VERDICTS
    broken = 0
    differing = 0
    for name, number, arguments, extra in tasks:
        first_trace, first_seconds, first_problem = results[(name, reference.label)]
        second_trace, second_seconds, second_problem = results[(name, candidate.label)]
        label = f"run {number}{' ' + ' '.join(extra) if extra else ''} ({' '.join(arguments)})"
        seconds = f"{first_seconds:.1f} + {second_seconds:.1f} s"
        edges, difference, error = compare(first_trace, second_trace)
        problems = [problem for problem in (first_problem, second_problem, error) if problem]
        if difference is not None:
            print(f"differ {label}: {difference}" + (f" ({'; '.join(problems)})" if problems else ""))
            differing += 1
        elif problems:
            print(f"error  {label}: {'; '.join(problems)}")
            broken += 1
        else:
            counts = ", ".join(f"{count} {clock}" for clock, count in edges.items())
            print(f"equal  {label}: {counts} edges, {seconds}")

    seconds = time.monotonic() - start
    pair = f"{reference.label} against {candidate.label}"
    total = len(tasks)
    if options.expect_difference:
        if differing and not broken:
            print(f"PASS lockstep {pair}: {differing} of {total} runs differ as expected, {seconds:.0f} s")
            return 0
        print(f"FAIL lockstep {pair}: expected a difference, {differing} differ, {broken} did not complete, "
              f"{seconds:.0f} s")
        return 1
    if differing or broken:
        print(f"FAIL lockstep {pair}: {differing} of {total} runs differ, {broken} did not complete, {seconds:.0f} s")
        return 1
    print(f"PASS lockstep {pair}: {total} of {total} runs equal at every port and edge, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
