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

# ENABLES
# Each new clock enable of revision E as it is written in the level's copy: the text before it, the enable
# expression, the text after it, and for a generate loop the loop variable and the instances to mutate. The issue
# queue's upper enable also feeds the lower rows' enables, so it is mutated at its gate's pin.
ENABLES = {
    "desc": ("tpf_regs.sv", "assign desc_open = ", "(write_access && desc_area) || !rst_n", ";", None, [None]),
    "read": ("tpf_regs.sv", "assign read_open = ", "access && !cfg_write", ";", None, [None]),
    "counter_upper": ("tpf_regs.sv", "assign upper_open = ",
                      "low_sum[8] || (counter_clear && (counter_index == 4'(index))) || !rst_n", ";", "index", [0, 1]),
    "stream_valid": ("tpf_stream_pred.sv", "assign valid_open = ", "(q3_valid && !entry_valid[q3_sidx]) || !rst_n", ";",
                     None, [None]),
    "stream_epoch": ("tpf_stream_pred.sv", "assign epoch_open = ", "redirect_valid || !rst_n", ";", None, [None]),
    "victim": ("tpf_dup_filter.sv", "assign victim_open = ",
               "(f3_alloc && f3_evict_valid && (f3_set[5:3] == 3'(group))) || !rst_n", ";", "group", [0, 7]),
    "line_valid": ("tpf_stage_tags.sv", "assign valid_open = ",
                   "(alloc_clr_valid && (alloc_row[7:4] == 4'(group)))\n"
                   "                     || (fill_set_valid && (fill_row[7:4] == 4'(group))) || !rst_n || inv_pulse", ";",
                   "group", [0, 15]),
    "age_upper": ("tpf_issue_queue.sv", ".en      (", "upper_take", "),", None, [None]),
    "age_lower": ("tpf_issue_queue.sv", ".en      (", "alloc_take[first] || upper_take", "),", "first", [0, 7]),
}

# Terms dropped from an enable, by kind
TERMS = [
    ("desc", "no reset", " || !rst_n"),
    ("counter_upper", "no reset", " || !rst_n"),
    ("counter_upper", "no carry", "low_sum[8] || "),
    ("counter_upper", "no clear", " || (counter_clear && (counter_index == 4'(index)))"),
    ("stream_valid", "no reset", " || !rst_n"),
    ("stream_epoch", "no reset", " || !rst_n"),
    ("victim", "no reset", " || !rst_n"),
    ("line_valid", "no reset", " || !rst_n"),
    ("line_valid", "no invalidate", " || inv_pulse"),
    ("age_lower", "no upper take", " || upper_take"),
]

# An enable held at 1 loads its registers under their own conditions in every cycle, as revision B1 does, so it
# must be proved to change no output. Every other mutant must be killed by the bench.
EXPECTED = {"open": "proved", "shut": "killed"}
REFERENCE = "unmutated"


# MUTANT LIST
# A mutant of one instance of a generate loop keeps the other instances through a compare on the loop variable.
class Mutant:
    def __init__(self, name, kind, file, old, new):
        self.name = name
        self.kind = kind
        self.file = file
        self.unit = Path(file).stem
        self.old = old
        self.new = new
        self.expected = EXPECTED.get(kind, "killed")


def build_mutants():
    mutants = []
    for label, (file, before, expression, after, variable, instances) in ENABLES.items():
        changes = [("open", "1'b1"), ("shut", "1'b0")]
        for enable, kind, term in TERMS:
            if enable == label:
                if expression.count(term) != 1:
                    sys.exit(f"FAIL e0-enable-mutants: term '{term}' is not once in the {label} enable")
                changes.append((kind, expression.replace(term, "")))
        for instance in instances:
            for kind, changed in changes:
                if variable is None:
                    name = f"{label}_{kind.replace(' ', '_')}"
                    new = changed
                else:
                    name = f"{label}_{instance}_{kind.replace(' ', '_')}"
                    new = f"({variable} == {instance}) ? ({changed}) : ({expression})"
                mutants.append(Mutant(name, kind, file, before + expression + after, before + new + after))
    return mutants


# RUN LIST
# A run is numbered by its place in the level's list, as the bench's logs are. The extra bench's runs follow the
# locked bench's, numbered on, and keep their own simulator command and file list.
def parse_runs(text, first=1, bench="locked"):
    runs = []
    for number, arguments in enumerate((entry.split() for entry in text.split(";") if entry.split()), first):
        tests = [argument[len("+test="):] for argument in arguments if argument.startswith("+test=")]
        if len(tests) != 1:
            sys.exit(f"FAIL e0-enable-mutants: run {number} has no single +test= ({' '.join(arguments)})")
        runs.append((number, tests[0], arguments, bench))
    return runs


def start_options(starts, arguments):
    line = " ".join(arguments)
    for pattern, options in starts:
        found = re.search(pattern, line)
        if found:
            return shlex.split(found.expand(options))
    return []


def bench_files(root):
    files = sorted((root / "rtl").glob("*.sv"))
    files += sorted((root / "tb" / "macros").glob("*.v"))
    files += sorted((root / "tb" / "cells").glob("*.v"))
    files += [root / "tb" / name for name in ("tpf_tb_pkg.sv", "tpf_tb_l2.sv", "tpf_tb.sv")]
    return files


# A relative file of the extra bench is taken from the copy, so that it sees the copy's bench package.
def extra_bench_files(root, extra):
    files = sorted((root / "rtl").glob("*.sv"))
    files += sorted((root / "tb" / "macros").glob("*.v"))
    files += sorted((root / "tb" / "cells").glob("*.v"))
    files += [Path(name) if Path(name).is_absolute() else root / name for name in extra]
    return files


# COPY AND MUTATE
# The text must occur exactly once in the copy's file, or the mutant is an error and the check stops.
def prepare(source, folder, mutant, extra):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source, folder)
    if mutant is not None:
        path = folder / "rtl" / mutant.file
        if not path.is_file():
            return f"no file rtl/{mutant.file}"
        text = path.read_text()
        count = text.count(mutant.old)
        if count != 1:
            return f"text found {count} times in rtl/{mutant.file}: {mutant.old}"
        path.write_text(text.replace(mutant.old, mutant.new))
    missing = [str(path) for path in bench_files(folder) if not path.is_file()]
    if missing:
        return f"missing {', '.join(missing)}"
    (folder / "files.f").write_text("".join(f"{path.resolve()}\n" for path in bench_files(folder)))
    if extra:
        missing = [str(path) for path in extra_bench_files(folder, extra) if not path.is_file()]
        if missing:
            return f"missing {', '.join(missing)}"
        (folder / "extra.f").write_text("".join(f"{path.resolve()}\n" for path in extra_bench_files(folder, extra)))
    return None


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


# ONE BENCH RUN
# A run that never printed the bench's RUN line did not start, which is an error and never a kill.
def simulate(templates, folder, run, options, timeout):
    number, _, arguments, bench = run
    listing = {"locked": "files.f", "extra": "extra.f"}[bench]
    command = []
    for token in shlex.split(templates[bench]):
        if token == "{arguments}":
            command += arguments
        elif token == "{start}":
            command += options
        else:
            command.append(token.replace("{files}", str((folder / listing).resolve())))
    log = folder / f"run{number}.log"
    status = execute(command, folder, log, timeout)
    lines = log.read_text(errors="replace").splitlines()
    if not any(line.startswith("RUN ") for line in lines):
        return "not run", f"no RUN line ({log})"
    if status is None:
        return "failed", f"hung past {timeout} s"
    last = [line for line in lines if not line.startswith("- ")][-1:]
    if status == 0 and last == ["BENCH PASS"] and not any("BENCH FAIL" in line or "%Error" in line for line in lines):
        return "passed", ""
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    return "failed", failure or f"exit {status}, no BENCH FAIL line"


# ONE UNIT PROOF
# The proof command may judge other units too, so only the line of the mutated unit decides.
def prove(template, patterns, folder, unit, timeout, root):
    work = folder / "proof"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    values = {"{source}": str(folder.resolve()), "{work}": str(work.resolve()), "{unit}": unit}
    command = []
    for token in shlex.split(template):
        for key, value in values.items():
            token = token.replace(key, value)
        command.append(token)
    log = folder / f"proof_{unit}.log"
    status = execute(command, root, log, timeout)
    if status is None:
        return "undecided", f"timed out past {timeout} s ({log})"
    text = log.read_text(errors="replace")
    proved, differs = (re.search(pattern.replace("{unit}", re.escape(unit)), text, re.MULTILINE)
                       for pattern in patterns)
    if proved and not differs:
        return "equivalent", ""
    if differs and not proved:
        return "differs", f"({log})"
    return "undecided", f"no verdict line for {unit} ({log})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--runs", required=True, help="the level's bench runs, separated by semicolons")
    parser.add_argument("--simulate", required=True, help="command with {files}, {start} and {arguments}")
    parser.add_argument("--start", nargs=2, action="append", default=[], metavar=("PATTERN", "OPTIONS"),
                        help="options for {start} of the first run pattern that matches, \\1 taken from the match")
    parser.add_argument("--prove", required=True, help="command with {source}, {work} and {unit}")
    parser.add_argument("--proved", required=True, help="line pattern of an equivalent unit, with {unit}")
    parser.add_argument("--differs", required=True, help="line pattern of a unit that is not equivalent, with {unit}")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("--proof-timeout", type=float, default=900)
    parser.add_argument("--only", help="mutant names to run, separated by commas")
    parser.add_argument("--extra-runs", default="", help="the extra bench's runs, separated by semicolons")
    parser.add_argument("--extra-simulate", help="command of the extra bench, with {files}, {start} and {arguments}")
    parser.add_argument("--extra-files", nargs="+", default=[], metavar="FILE",
                        help="the extra bench's files after the RTL and models, relative ones from the copy")
    parser.add_argument("--mutant", nargs=5, action="append", metavar=("NAME", "KIND", "FILE", "OLD", "NEW"),
                        help="run this mutant instead of the list")
    options = parser.parse_args()

    runs = parse_runs(options.runs)
    if not runs:
        sys.exit("FAIL e0-enable-mutants: no runs")
    extra = parse_runs(options.extra_runs, len(runs) + 1, "extra")
    if extra and not (options.extra_simulate and options.extra_files):
        sys.exit("FAIL e0-enable-mutants: extra runs need --extra-simulate and --extra-files")
    runs += extra
    templates = {"locked": options.simulate, "extra": options.extra_simulate}
    mutants = [Mutant(*fields) for fields in options.mutant] if options.mutant else build_mutants()
    if options.only:
        wanted = [name.strip() for name in options.only.split(",") if name.strip()]
        unknown = [name for name in wanted if name not in {mutant.name for mutant in mutants}]
        if unknown:
            sys.exit(f"FAIL e0-enable-mutants: no mutant {', '.join(unknown)}")
        mutants = [mutant for mutant in mutants if mutant.name in wanted]
    names = [REFERENCE] + [mutant.name for mutant in mutants]
    if len(set(names)) != len(names):
        sys.exit("FAIL e0-enable-mutants: mutant names repeat")

    # COPIES
    start = time.monotonic()
    root = Path.cwd()
    if options.work.exists():
        shutil.rmtree(options.work)
    options.work.mkdir(parents=True)
    problems = []
    for mutant in [None] + mutants:
        name = REFERENCE if mutant is None else mutant.name
        problem = prepare(options.source, options.work / name, mutant, options.extra_files if extra else [])
        if problem:
            problems.append(f"{name}: {problem}")
    if problems:
        print("\n".join(f"error {problem}" for problem in problems))
        print(f"FAIL e0-enable-mutants: {len(problems)} copies could not be made or mutated")
        return 1

    # RUNS AND PROOFS
    # Every run goes on every copy, so that the table names all the runs that kill a mutant. The unmutated copy's
    # units are proved too, so that a mutant's difference is its own.
    units = sorted({mutant.unit for mutant in mutants})
    patterns = (options.proved, options.differs)
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        simulations = {(name, run[0]): pool.submit(simulate, templates, options.work / name, run,
                                                  start_options(options.start, run[2]), options.timeout)
                       for name in names for run in runs}
        proofs = {(REFERENCE, unit): pool.submit(prove, options.prove, patterns, options.work / REFERENCE, unit,
                                                 options.proof_timeout, root) for unit in units}
        proofs.update({(mutant.name, mutant.unit): pool.submit(prove, options.prove, patterns,
                                                               options.work / mutant.name, mutant.unit,
                                                               options.proof_timeout, root)
                       for mutant in mutants})
    simulated = {key: future.result() for key, future in simulations.items()}
    proved = {key: future.result() for key, future in proofs.items()}

    # REFERENCE
    status = 0
    for number, test, _, _ in runs:
        verdict, detail = simulated[(REFERENCE, number)]
        if verdict != "passed":
            status = 1
            print(f"error {REFERENCE}: run {number} ({test}) {verdict} {detail}")
    for unit in units:
        verdict, detail = proved[(REFERENCE, unit)]
        if verdict != "equivalent":
            status = 1
            print(f"error {REFERENCE}: unit {unit} {verdict} {detail}")

    # VERDICTS
    rows = []
    failed = []
    for mutant in mutants:
        outcome = [(number, test) + simulated[(mutant.name, number)] for number, test, _, _ in runs]
        proof, proof_detail = proved[(mutant.name, mutant.unit)]
        not_run = [f"run {number} {detail}" for number, _, verdict, detail in outcome if verdict == "not run"]
        killers = [f"{number} ({test})" for number, test, verdict, _ in outcome if verdict == "failed"]
        proof_text = {"equivalent": "equivalent", "differs": "NOT-EQUIVALENT"}.get(proof, "undecided")
        good = False
        if not_run or proof == "undecided":
            result = f"ERROR {'; '.join(not_run) or 'proof ' + proof_detail}"
        elif mutant.expected == "proved":
            good = proof == "equivalent" and not killers
            if proof == "equivalent":
                result = "proved equivalent" + (f", yet killed by run {', '.join(killers)}" if killers else "")
            else:
                result = "NOT-EQUIVALENT" + (f", killed by run {', '.join(killers)}" if killers else ", survives")
        elif killers:
            good = proof == "differs"
            result = f"killed by run {', '.join(killers)}; proof {proof_text}"
        elif proof == "differs":
            result = "SURVIVOR, changes an output (NOT-EQUIVALENT)"
        else:
            result = "SURVIVOR, proved equivalent"
        if not good:
            failed.append(mutant.name)
        rows.append((mutant.name, mutant.kind, mutant.expected, result))

    widths = [max(len(row[column]) for row in rows + [("mutant", "class", "expected", "")]) for column in range(3)]
    print(f"{'mutant':{widths[0]}}  {'class':{widths[1]}}  {'expected':{widths[2]}}  result")
    for row in rows:
        print(f"{row[0]:{widths[0]}}  {row[1]:{widths[1]}}  {row[2]:{widths[2]}}  {row[3]}")

    seconds = time.monotonic() - start
    if status or failed:
        summary = f"{len(failed)} of {len(mutants)} not as expected" + (f" ({', '.join(failed)})" if failed else "")
        if status:
            summary += ", the unmutated copy fails"
        print(f"FAIL e0-enable-mutants: {summary}, {seconds:.0f} s")
        return 1
    print(f"PASS e0-enable-mutants: {len(mutants)} of {len(mutants)} as expected, {len(runs)} runs each, "
          f"{seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
