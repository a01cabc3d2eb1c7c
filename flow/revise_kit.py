#!/usr/bin/env python3
import argparse
import gzip
import multiprocessing
import os
import re
import shutil
import sys

CAPACITANCE_SCALE = 1.15
SCALED_LAYERS = {f"M{number}" for number in range(1, 8)}
SLVT_SUFFIX = "_ASAP7_75t_SL"

CELL_START = re.compile(r"^[ \t]*cell\s*\(\s*\"?([^\s\"()]+)\"?\s*\)\s*\{", re.MULTILINE)
BRACE = re.compile(r"[{}]")
SEQUENTIAL = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell\s*:",
                        re.MULTILINE)


def scaled(number):
    return f"{float(number) * CAPACITANCE_SCALE:.9g}"


# The xp33 cells of the SRAM flavour go as well, because the ban covers every Vt.
def is_banned(name, body):
    if "xp33" in name:
        return True
    return name.endswith(SLVT_SUFFIX) and SEQUENTIAL.search(body) is not None


# LIBERTY
def cell_spans(text):
    end = 0
    for match in CELL_START.finditer(text):
        if match.start() < end:
            raise ValueError(f"cell {match.group(1)} starts inside another cell")
        depth = 0
        for brace in BRACE.finditer(text, match.end() - 1):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        if depth != 0:
            raise ValueError(f"cell {match.group(1)} is not closed")
        end = brace.end() + (1 if text.startswith("\n", brace.end()) else 0)
        yield match.group(1), match.start(), end


def revise_liberty(job):
    source, target = job
    with open(source, "rb") as handle:
        data = handle.read()
    text = (gzip.decompress(data) if source.endswith(".gz") else data).decode()

    pieces, removed, position = [], [], 0
    for name, start, end in cell_spans(text):
        if is_banned(name, text[start:end]):
            pieces.append(text[position:start])
            removed.append(name)
            position = end
    pieces.append(text[position:])
    if not removed:
        return source, target, removed

    # The gzip header carries no date, so an unchanged kit rebuilds to the same bytes.
    data = "".join(pieces).encode()
    if target.endswith(".gz"):
        data = gzip.compress(data, compresslevel=6, mtime=0)
    with open(target, "wb") as handle:
        handle.write(data)
    return source, target, removed


# LAYER RC AND EXTRACTION RULES
def revise_layer_rc(source, target):
    lines = ["# Revised kit: capacitance of M1 to M7 and of the wire estimates scaled by 1.15\n"]
    for line in open(source):
        words = line.split()
        layer_line = words[:2] == ["set_layer_rc", "-layer"] and words[2] in SCALED_LAYERS
        if layer_line or words[:1] == ["set_wire_rc"]:
            line = re.sub(r"(-capacitance\s+)(\S+)", lambda match: match.group(1) + scaled(match.group(2)), line)
        lines.append(line)
    with open(target, "w") as handle:
        handle.writelines(lines)


# A row gives the spacing, coupling and fringe capacitance, and resistance. RESOVER rows hold two spacings and a
# resistance instead, so they are copied as they stand.
def revise_rules(source, target):
    lines, metal, resistance_only = [], None, False
    for line in open(source):
        words = line.split()
        if words[:1] == ["Metal"]:
            metal = int(words[1])
            resistance_only = words[2] == "RESOVER"
        elif len(words) == 4 and f"M{metal}" in SCALED_LAYERS and not resistance_only and words[0][0].isdigit():
            line = " ".join([words[0], scaled(words[1]), scaled(words[2]), words[3]]) + "\n"
        lines.append(line)
    with open(target, "w") as handle:
        handle.writelines(lines)


# The installed technology LEF gives no capacitance. Stop if a kit ever does, rather than leave it unscaled.
def check_tech_lef(path):
    for number, line in enumerate(open(path), 1):
        if line.split()[:1] in (["CAPACITANCE"], ["EDGECAPACITANCE"]):
            sys.exit(f"{path}:{number}: the technology LEF gives capacitance, which this script does not scale")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="installed ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="revised platform folder, rebuilt from scratch")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    source = os.path.abspath(options.source)

    if os.path.lexists(options.out):
        shutil.rmtree(options.out)

    # MIRROR
    liberty_jobs, layer_rc = [], None
    for folder, _, files in os.walk(source):
        relative = os.path.relpath(folder, source)
        os.makedirs(os.path.join(options.out, relative), exist_ok=True)
        for name in sorted(files):
            installed = os.path.join(folder, name)
            revised = os.path.normpath(os.path.join(options.out, relative, name))
            if os.path.islink(installed) and not os.path.isabs(os.readlink(installed)):
                os.symlink(os.readlink(installed), revised)
            elif relative.startswith("lib") and re.search(r"\.lib(\.gz)?$", name):
                liberty_jobs.append((installed, revised))
            elif relative == "." and name == "setRC.tcl":
                layer_rc = (installed, revised)
            elif relative == "." and name == "rcx_patterns.rules":
                revise_rules(installed, revised)
                print(f"{os.path.relpath(revised, options.out)}: coupling and fringe capacitance of M1 to M7 x1.15")
            else:
                if relative == "lef" and "tech" in name:
                    check_tech_lef(installed)
                os.symlink(installed, revised)

    # LIBERTY
    removed_total = 0
    with multiprocessing.Pool(options.threads) as pool:
        for installed, revised, removed in pool.imap(revise_liberty, liberty_jobs):
            if removed:
                removed_total += len(removed)
                print(f"{os.path.relpath(revised, options.out)}: {len(removed)} removed")
            else:
                os.symlink(installed, revised)

    # setRC.tcl comes last, and make takes it as the sign of a complete kit.
    if layer_rc is None:
        sys.exit(f"no setRC.tcl in {source}")
    revise_layer_rc(*layer_rc)
    print("setRC.tcl: capacitance of M1 to M7 and of the signal and clock wire estimates x1.15")
    print(f"revised kit in {options.out}: {removed_total} cells removed from {len(liberty_jobs)} Liberty files")


if __name__ == "__main__":
    main()
