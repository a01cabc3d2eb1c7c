#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

SAMPLE = [
    "setRC.tcl",
    "rcx_patterns.rules",
    "lef/asap7_tech_1x_201209.lef",
    "lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
    "lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
]
INVBUF = "lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"
SEQ = "lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"


def replace_file(kit, relative, data):
    path = os.path.join(kit, relative)
    os.remove(path)
    with open(path, "wb") as handle:
        handle.write(data)


# BROKEN COPIES
def remove_allowed_cell(kit, installed):
    text = gzip.decompress(open(os.path.join(kit, INVBUF), "rb").read()).decode()
    start = re.search(r"^\s*cell\s*\(BUFx10_ASAP7_75t_L\)", text, re.MULTILINE).start()
    end = re.compile(r"^\s*cell\s*\(", re.MULTILINE).search(text, start + 1).start()
    replace_file(kit, INVBUF, gzip.compress((text[:start] + text[end:]).encode()))


def scale_m3_by_116(kit, installed):
    text = open(os.path.join(kit, "setRC.tcl")).read()
    value = re.search(r"-layer M3 .*-capacitance (\S+)", open(os.path.join(installed, "setRC.tcl")).read()).group(1)
    text = re.sub(r"(-layer M3 .*-capacitance )\S+", rf"\g<1>{float(value) * 1.16:.9g}", text)
    replace_file(kit, "setRC.tcl", text.encode())


def scale_rules_row_by_116(kit, installed):
    rows = open(os.path.join(installed, "rcx_patterns.rules")).read().splitlines(keepends=True)
    lines = open(os.path.join(kit, "rcx_patterns.rules")).read().splitlines(keepends=True)
    row = rows.index("Metal 5 OVER 4\n") + 2
    words = rows[row].split()
    lines[row] = f"{words[0]} {float(words[1]) * 1.16:.9g} {float(words[2]) * 1.15:.9g} {words[3]}\n"
    replace_file(kit, "rcx_patterns.rules", "".join(lines).encode())


def cut_liberty(kit, installed):
    data = open(os.path.join(kit, SEQ), "rb").read()
    replace_file(kit, SEQ, data[:len(data) // 2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="installed ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="scratch folder, emptied first")
    options = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(here)

    # SMALL INSTALLED KIT
    if os.path.lexists(options.out):
        shutil.rmtree(options.out)
    installed = os.path.join(options.out, "installed")
    for relative in SAMPLE:
        os.makedirs(os.path.dirname(os.path.join(installed, relative)), exist_ok=True)
        os.symlink(os.path.abspath(os.path.join(options.source, relative)), os.path.join(installed, relative))

    good = os.path.join(options.out, "good")
    subprocess.run([sys.executable, os.path.join(root, "flow", "revise_kit.py"), "--source", installed,
                    "--out", good], check=True, stdout=subprocess.DEVNULL)

    # CASES
    cases = [("revised kit", None, "PASS"), ("one allowed cell removed", remove_allowed_cell, "FAIL"),
             ("M3 capacitance at 1.16", scale_m3_by_116, "FAIL"),
             ("one M5 rules row at 1.16", scale_rules_row_by_116, "FAIL"),
             ("Liberty file cut in half", cut_liberty, "FAIL")]
    wrong = 0
    for name, breaker, expected in cases:
        kit = good
        if breaker:
            kit = os.path.join(options.out, breaker.__name__)
            shutil.copytree(good, kit, symlinks=True)
            breaker(kit, installed)
        run = subprocess.run([sys.executable, os.path.join(root, "signoff", "own", "kit_compare.py"),
                              "--installed", installed, "--revised", kit], capture_output=True, text=True)
        verdict = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else f"no output, exit {run.returncode}"
        passed = verdict.startswith("PASS") and run.returncode == 0
        as_expected = passed == (expected == "PASS") and verdict[:4] in ("PASS", "FAIL")
        wrong += not as_expected
        print(f"{'ok   ' if as_expected else 'WRONG'} {name}, {expected} expected: {verdict}")

    print(f"{len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
