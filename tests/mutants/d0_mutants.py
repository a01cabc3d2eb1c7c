#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# MUTANTS
# Each mutant replaces one text, which must occur exactly once, in one file of the copy's rtl folder.
MUTANTS = [
    # pair select before the D4 registers
    ("pair_select_low", "tpf_stage_banks.sv",
     "read_pair <= dr_row[8];", "read_pair <= 1'b0;"),
    ("pair_select_high", "tpf_stage_banks.sv",
     "read_pair <= dr_row[8];", "read_pair <= 1'b1;"),
    ("pair_select_inverted", "tpf_stage_banks.sv",
     "read_pair <= dr_row[8];", "read_pair <= ~dr_row[8];"),
    ("pair_select_unregistered", "tpf_stage_banks.sv",
     "read_data <= pair_rdata[read_pair][half];", "read_data <= pair_rdata[dr_row[8]][half];"),

    # row bit 8 at the banks
    ("row8_enable_inverted", "tpf_stage_banks.sv",
     "assign pair_access = access & (row[8] == 1'(pair));",
     "assign pair_access = access & (row[8] != 1'(pair));"),
    ("row8_enable_low", "tpf_stage_banks.sv",
     "assign pair_access = access & (row[8] == 1'(pair));",
     "assign pair_access = access & (1'b0 == 1'(pair));"),
    ("row8_write_inverted", "tpf_stage_banks.sv",
     "assign row = dr_valid ? dr_row : bw_row;",
     "assign row = dr_valid ? dr_row : {~bw_row[8], bw_row[7:0]};"),
    ("row8_read_inverted", "tpf_stage_banks.sv",
     "assign row = dr_valid ? dr_row : bw_row;",
     "assign row = dr_valid ? {~dr_row[8], dr_row[7:0]} : bw_row;"),
    ("row8_demand_inverted", "tpf_demand.sv",
     "assign dr_row = {d2_set, d2_way};",
     "assign dr_row = {~d2_set[6], d2_set[5:0], d2_way};"),

    # prefetch copy tag half
    ("prefetch_half_inverted", "tpf_stage_tags.sv",
     "prefetch_rdata[pf_tag_rd_half];", "prefetch_rdata[~pf_tag_rd_half];"),
    ("prefetch_half_low", "tpf_stage_tags.sv",
     "prefetch_rdata[pf_tag_rd_half];", "prefetch_rdata[1'b0];"),
    ("prefetch_half_high", "tpf_stage_tags.sv",
     "prefetch_rdata[pf_tag_rd_half];", "prefetch_rdata[1'b1];"),
    ("prefetch_half_unregistered", "tpf_stage_tags.sv",
     "prefetch_rdata[pf_tag_rd_half];", "prefetch_rdata[pf_tag_set[6]];"),
    ("prefetch_half_enable_inverted", "tpf_stage_tags.sv",
     "assign prefetch_half = (pf_tag_set[6] == 1'(half));",
     "assign prefetch_half = (pf_tag_set[6] != 1'(half));"),

    # demand copy tag half
    ("demand_half_inverted", "tpf_stage_tags.sv",
     "demand_rdata[dt_rd_half];", "demand_rdata[~dt_rd_half];"),
    ("demand_half_low", "tpf_stage_tags.sv",
     "demand_rdata[dt_rd_half];", "demand_rdata[1'b0];"),
    ("demand_half_high", "tpf_stage_tags.sv",
     "demand_rdata[dt_rd_half];", "demand_rdata[1'b1];"),
    ("demand_half_unregistered", "tpf_stage_tags.sv",
     "demand_rdata[dt_rd_half];", "demand_rdata[dt_set[6]];"),
    ("demand_half_enable_inverted", "tpf_stage_tags.sv",
     "assign demand_half = (dt_set[6] == 1'(half));",
     "assign demand_half = (dt_set[6] != 1'(half));"),
]

REFERENCE = "unmutated"


# RUN LIST
# A run is known by its +test= value and numbered by its place in the level's list, as the bench's logs are.
def parse_runs(text):
    runs = {}
    entries = [entry.split() for entry in text.split(";") if entry.split()]
    for number, arguments in enumerate(entries, 1):
        tests = [argument[len("+test="):] for argument in arguments if argument.startswith("+test=")]
        if len(tests) != 1:
            sys.exit(f"FAIL d0-mutants: run {number} has no single +test= ({' '.join(arguments)})")
        if tests[0] in runs:
            sys.exit(f"FAIL d0-mutants: runs {runs[tests[0]][0]} and {number} are both +test={tests[0]}")
        runs[tests[0]] = (number, arguments)
    return runs


def bench_files(root):
    files = sorted((root / "rtl").glob("*.sv"))
    files += sorted((root / "tb" / "macros").glob("*.v"))
    files += sorted((root / "tb" / "cells").glob("*.v"))
    files += [root / "tb" / name for name in ("tpf_tb_pkg.sv", "tpf_tb_l2.sv", "tpf_tb.sv")]
    return files


# COPY AND MUTATE
def prepare(source, folder, mutant):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source, folder)
    if mutant is not None:
        _, name, old, new = mutant
        path = folder / "rtl" / name
        if not path.is_file():
            return f"no file rtl/{name}"
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            return f"text found {count} times in rtl/{name}: {old}"
        path.write_text(text.replace(old, new))
    (folder / "files.f").write_text("".join(f"{path.resolve()}\n" for path in bench_files(folder)))
    return None


# ONE RUN
# A run that never printed the bench's RUN line did not start, which is an error and never a kill.
def simulate(template, folder, run, timeout):
    number, arguments = run
    command = []
    for token in shlex.split(template):
        if token == "{arguments}":
            command += arguments
        else:
            command.append(token.replace("{files}", str((folder / "files.f").resolve())))
    log = folder / f"run{number}.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    started = any(line.startswith("RUN ") for line in lines)
    if not started:
        return "not run", seconds, f"no RUN line ({log})"
    if status is None:
        return "failed", seconds, f"hung past {timeout} s"
    last = [line for line in lines if not line.startswith("- ")][-1:]
    if status == 0 and last == ["BENCH PASS"] and not any("BENCH FAIL" in line or "%Error" in line for line in lines):
        return "passed", seconds, ""
    return "failed", seconds, summary(lines, status)


# The bench's last line names the failing tests of a list with their error counts.
def summary(lines, status):
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if failure is None:
        return f"exit {status}, no BENCH FAIL line"
    listed = re.match(r"BENCH FAIL (\d+) errors(?:, in (.*))?$", failure)
    if listed is None:
        return failure
    if listed.group(2) is None:
        return f"{listed.group(1)} errors"
    parts = []
    for test, count, stopped in re.findall(r"(\w+) \((\d+) errors(, stopped)?\)", listed.group(2)):
        parts.append(f"{test} {count}" + (" stopped" if stopped else ""))
    return ", ".join(parts) or listed.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--runs", required=True, help="the level's bench runs, separated by semicolons")
    parser.add_argument("--select", required=True, help="+test= values of the runs to use, separated by semicolons")
    parser.add_argument("--simulate", required=True, help="command with {files} and {arguments}")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("--mutant", nargs=4, action="append", metavar=("NAME", "FILE", "OLD", "NEW"),
                        help="run this mutant instead of the list")
    options = parser.parse_args()

    runs = parse_runs(options.runs)
    selected = [key.strip() for key in options.select.split(";") if key.strip()]
    missing = [key for key in selected if key not in runs]
    if missing or not selected:
        sys.exit(f"FAIL d0-mutants: runs not in the level's list: {', '.join(missing) or 'none selected'}")
    mutants = [tuple(mutant) for mutant in options.mutant] if options.mutant else MUTANTS
    names = [REFERENCE] + [mutant[0] for mutant in mutants]
    if len(set(names)) != len(names):
        sys.exit("FAIL d0-mutants: mutant names repeat")

    # COPIES
    start = time.monotonic()
    options.work.mkdir(parents=True, exist_ok=True)
    problems = {}
    for mutant in [None] + mutants:
        name = REFERENCE if mutant is None else mutant[0]
        problem = prepare(options.source, options.work / name, mutant)
        if problem:
            problems[name] = problem

    # RUNS
    # Every selected run goes on every copy, so that the lines show all the runs that kill a mutant.
    tasks = [(name, key) for name in names if name not in problems for key in selected]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {task: pool.submit(simulate, options.simulate, options.work / task[0], runs[task[1]], options.timeout)
                   for task in tasks}
    results = {task: future.result() for task, future in futures.items()}

    # VERDICTS
    status = 0
    reference = [(key,) + results[(REFERENCE, key)] for key in selected]
    for key, verdict, seconds, detail in reference:
        line = f"{verdict:9} {REFERENCE}: run {runs[key][0]} ({key}) in {seconds:.1f} s"
        print(line + (f", {detail}" if detail else ""))
    reference_failed = [key for key, verdict, _, _ in reference if verdict != "passed"]

    caught = []
    survived = []
    broken = []
    for mutant in mutants:
        name, file = mutant[0], mutant[1]
        if name in problems:
            broken.append(name)
            print(f"error     {name}: {problems[name]}")
            continue
        outcome = [(runs[key][0],) + results[(name, key)] for key in selected]
        not_run = [f"run {number} {detail}" for number, verdict, _, detail in outcome if verdict == "not run"]
        killers = [f"run {number} {detail}" for number, verdict, _, detail in outcome if verdict == "failed"]
        if not_run:
            broken.append(name)
            print(f"error     {name} ({file}): {'; '.join(not_run)}")
        elif killers:
            caught.append(name)
            print(f"caught    {name} ({file}): {'; '.join(killers)}")
        else:
            survived.append(name)
            print(f"survived  {name} ({file}): passed runs {', '.join(str(runs[key][0]) for key in selected)}")

    seconds = time.monotonic() - start
    total = len(mutants)
    if reference_failed:
        status = 1
        print(f"FAIL d0-mutants: the unmutated copy fails {', '.join(reference_failed)} ({options.work / REFERENCE})")
    elif survived or broken:
        status = 1
        parts = []
        if survived:
            parts.append(f"{len(survived)} survived ({', '.join(survived)})")
        if broken:
            parts.append(f"{len(broken)} not applied or not run ({', '.join(broken)})")
        print(f"FAIL d0-mutants: {len(caught)} of {total} caught, {', '.join(parts)}, {seconds:.0f} s")
    else:
        print(f"PASS d0-mutants: {total} of {total} caught, {len(selected)} runs each, {seconds:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
