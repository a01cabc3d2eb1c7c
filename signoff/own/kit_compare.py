#!/usr/bin/env python3
import argparse
import collections
import filecmp
import gzip
import multiprocessing
import os
import re
import sys

CAPACITANCE_RATIO = 1.15
TOLERANCE = 1e-6
SCALED_LAYERS = {f"M{number}" for number in range(1, 8)}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
SLVT_CLASSES = (("SDF", "SLVT scan flops"), ("DFF", "SLVT flops"), ("DHL", "SLVT latches"), ("DLL", "SLVT latches"),
                ("ICG", "SLVT clock gates"))

CELL_START = re.compile(r"^[ \t]*cell\s*\(\s*\"?([^\s\"()]+)\"?\s*\)\s*\{", re.MULTILINE)
BRACE = re.compile(r"[{}]")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


class KitError(Exception):
    pass


def ratio_ok(installed, revised, ratio):
    if installed == 0.0:
        return revised == 0.0
    return abs(revised / installed - ratio) <= TOLERANCE * ratio


# BANNED CELLS
# Every cell of an SLVT sequential library (SEQ and the DFFHQN*V*X flops) counts as banned, whatever its name.
def banned_class(name, library):
    flavour = FLAVOUR.search(name)
    if flavour is None:
        return None
    if "xp33" in name:
        return f"xp33 {FLAVOURS[flavour.group(1)]}"
    if flavour.group(1) != "SL":
        return None
    for prefix, label in SLVT_CLASSES:
        if name.startswith(prefix):
            return label
    if re.match(r"asap7sc7p5t_(SEQ|DFFHQN\w*)_SLVT_", library):
        return "other SLVT sequential"
    return None


# LIBERTY
def read_liberty(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
        if path.endswith(".gz"):
            data = gzip.decompress(data)
        return data.decode()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise KitError(f"{path}: {error}")


def split_cells(path):
    text = read_liberty(path)
    if not re.search(r"^\s*library\s*\(", text, re.MULTILINE):
        raise KitError(f"{path}: no library group")
    cells, gaps, position = [], [], 0
    for match in CELL_START.finditer(text):
        if match.start() < position:
            raise KitError(f"{path}: cell {match.group(1)} starts inside another cell")
        depth = 0
        for brace in BRACE.finditer(text, match.end() - 1):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        if depth != 0:
            raise KitError(f"{path}: cell {match.group(1)} is not closed")
        gaps.append(text[position:match.start()])
        cells.append((match.group(1), text[match.start():brace.end()]))
        position = brace.end()
    if text.count("{") != text.count("}") or text.rstrip()[-1:] != "}":
        raise KitError(f"{path}: library group not closed")
    gaps.append(text[position:])
    return cells, gaps


def compare_liberty(job):
    installed, revised = job
    library = os.path.basename(installed)
    try:
        if os.path.samefile(installed, revised):
            names = CELL_START.findall(read_liberty(installed))
            left = [name for name in names if banned_class(name, library)]
            if left:
                raise KitError(f"{revised}: links to the installed file, which holds {len(left)} banned cells")
            return installed, collections.Counter(), len(names), None

        before, before_gaps = split_cells(installed)
        after, after_gaps = split_cells(revised)
        removed = {name for name, _ in before} - {name for name, _ in after}
        problems = []
        added = {name for name, _ in after} - {name for name, _ in before}
        if added:
            problems.append(f"cells not in the installed file: {' '.join(sorted(added))}")
        extra = sorted(name for name in removed if not banned_class(name, library))
        if extra:
            problems.append(f"allowed cells removed: {' '.join(extra)}")
        left = sorted(name for name, _ in after if banned_class(name, library))
        if left:
            problems.append(f"banned cells left: {' '.join(left)}")
        kept = [cell for cell in before if cell[0] not in removed]
        changed = sorted(name for (name, body), cell in zip(kept, after) if cell != (name, body))
        if changed or len(kept) != len(after):
            problems.append(f"cells changed or reordered: {' '.join(changed[:5])}")
        if "".join(before_gaps).split() != "".join(after_gaps).split():
            problems.append("text outside the cells changed")
        if problems:
            raise KitError(f"{revised}: {'; '.join(problems)}")
        return installed, collections.Counter(banned_class(name, library) for name in removed), len(after), None
    except KitError as error:
        return installed, None, 0, str(error)
    except Exception as error:
        return installed, None, 0, f"{revised}: {type(error).__name__} {error}"


# LAYER RC
def read_layer_rc(path):
    values = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "set_layer_rc" and words[1:2] in (["-layer"], ["-via"]) and len(words) > 2:
            key, options = words[2], words[3:]
        elif words[0] == "set_wire_rc" and words[1:2] in (["-signal"], ["-clock"]):
            key, options = f"{words[1][1:]} wires", words[2:]
        else:
            raise KitError(f"{path}:{number}: line not understood")
        if len(options) % 2 or not options:
            raise KitError(f"{path}:{number}: line not understood")
        for option, value in zip(options[::2], options[1::2]):
            if option not in ("-resistance", "-capacitance"):
                raise KitError(f"{path}:{number}: option {option} not understood")
            values[(key, option[1:])] = float(value)
    return values


def compare_layer_rc(installed, revised):
    before, after = read_layer_rc(installed), read_layer_rc(revised)
    if before.keys() != after.keys():
        raise KitError(f"{revised}: entries differ from the installed file")
    counts, problems = collections.Counter(), []
    for (key, kind), value in before.items():
        scaled = kind == "capacitance" and (key in SCALED_LAYERS or key.endswith("wires"))
        ratio = CAPACITANCE_RATIO if scaled else 1.0
        counts[(kind, ratio)] += 1
        if not ratio_ok(value, after[(key, kind)], ratio):
            problems.append(f"{key} {kind} from {value:g} to {after[(key, kind)]:g}, ratio {ratio:.2f} expected")
    if problems:
        raise KitError(f"{revised}: ratios {', '.join(problems)}")
    return (f"setRC {counts[('capacitance', CAPACITANCE_RATIO)]} capacitances at 1.15 (M1 to M7, signal and clock "
            f"wires), {counts[('resistance', 1.0)]} resistances at 1.00")


# EXTRACTION RULES
def compare_rules(installed, revised):
    before, after = open(installed).read().splitlines(), open(revised).read().splitlines()
    if len(before) != len(after):
        raise KitError(f"{revised}: {len(after)} lines against {len(before)} installed")
    metal, resistance_only, counts, problems = None, False, collections.Counter(), []
    for number, (old, new) in enumerate(zip(before, after), 1):
        old_words, new_words = old.split(), new.split()
        if old_words[:1] == ["Metal"]:
            metal = int(old_words[1])
            resistance_only = old_words[2] == "RESOVER"
        numeric = len(old_words) == 4 and re.fullmatch(r"[0-9.eE+-]+", "".join(old_words)) is not None
        if not numeric:
            if old_words != new_words:
                raise KitError(f"{revised}:{number}: line differs from the installed one")
            continue
        if metal is None or len(new_words) != 4:
            raise KitError(f"{revised}:{number}: row not understood")
        old_values, new_values = [float(word) for word in old_words], [float(word) for word in new_words]
        scaled = not resistance_only and 1 <= metal <= 7
        checks = [(0, "geometry", 1.0), (3, "resistance", 1.0)]
        checks += [(column, "geometry" if resistance_only else "capacitance",
                    CAPACITANCE_RATIO if scaled else 1.0) for column in (1, 2)]
        for column, kind, ratio in checks:
            if not ratio_ok(old_values[column], new_values[column], ratio):
                problems.append(f"line {number}, M{metal} {kind} from {old_words[column]} to {new_words[column]}, "
                                f"ratio {ratio:.2f} expected")
            if kind != "geometry" and old_values[column] != 0.0:
                counts[(kind, ratio)] += 1
    if problems:
        raise KitError(f"{revised}: {len(problems)} figures off, first {problems[0]}")
    return (f"rules {counts[('capacitance', CAPACITANCE_RATIO)]} capacitances at 1.15 on M1 to M7, "
            f"{counts[('capacitance', 1.0)]} at 1.00 on M8 and above, "
            f"{counts[('resistance', 1.0)]} resistances at 1.00")


# TECHNOLOGY LEF
def read_lef_rc(path):
    values, layer = {}, None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and words[-1] != ";":
            layer = words[1]
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
        elif words[:1] in (["CAPACITANCE"], ["EDGECAPACITANCE"], ["RESISTANCE"]) and layer:
            values[(layer, words[0])] = float(words[-2])
    return values


def compare_tech_lef(installed, revised):
    before, after = read_lef_rc(installed), read_lef_rc(revised)
    if before.keys() != after.keys():
        raise KitError(f"{revised}: capacitance and resistance entries differ from the installed file")
    for (layer, kind), value in before.items():
        ratio = CAPACITANCE_RATIO if kind.endswith("CAPACITANCE") and layer in SCALED_LAYERS else 1.0
        if not ratio_ok(value, after[(layer, kind)], ratio):
            raise KitError(f"{revised}: {layer} {kind} from {value:g} to {after[(layer, kind)]:g}, "
                           f"ratio {ratio:.2f} expected")
    if not before:
        if not filecmp.cmp(installed, revised, shallow=False):
            raise KitError(f"{revised}: differs from the installed file, which gives no capacitance")
        return "technology LEF gives no capacitance and is unchanged"
    return f"technology LEF {len(before)} figures at their ratios"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--installed", required=True, help="installed ASAP7 platform folder")
    parser.add_argument("--revised", required=True, help="revised platform folder")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    problems, notes, liberty_jobs, other_files = [], [], [], 0
    seen = {"setRC.tcl": False, "rcx_patterns.rules": False, "tech LEF": False}

    # FILE TREE
    for folder, _, files in os.walk(options.installed):
        relative = os.path.relpath(folder, options.installed)
        for name in sorted(files):
            installed = os.path.join(folder, name)
            revised = os.path.normpath(os.path.join(options.revised, relative, name))
            try:
                if not os.path.isfile(revised):
                    raise KitError(f"{revised}: missing")
                # A copy of the kit may make the link absolute, so where it leads is compared rather than its text.
                if os.path.islink(installed) and not os.path.isabs(os.readlink(installed)):
                    sibling = os.path.join(os.path.dirname(revised), os.readlink(installed))
                    if not os.path.islink(revised) or os.path.realpath(revised) != os.path.realpath(sibling):
                        raise KitError(f"{revised}: should link to {os.readlink(installed)} like the installed file")
                    other_files += 1
                elif relative.startswith("lib") and re.search(r"\.lib(\.gz)?$", name):
                    liberty_jobs.append((installed, revised))
                elif relative == "." and name == "setRC.tcl":
                    seen[name] = True
                    notes.append(compare_layer_rc(installed, revised))
                elif relative == "." and name == "rcx_patterns.rules":
                    seen[name] = True
                    notes.append(compare_rules(installed, revised))
                elif relative == "lef" and "tech" in name:
                    seen["tech LEF"] = True
                    notes.append(compare_tech_lef(installed, revised))
                elif not filecmp.cmp(installed, revised, shallow=False):
                    raise KitError(f"{revised}: differs from the installed file")
                else:
                    other_files += 1
            except KitError as error:
                problems.append(str(error))
            except Exception as error:
                problems.append(f"{revised}: {type(error).__name__} {error}")
    for folder, _, files in os.walk(options.revised):
        relative = os.path.relpath(folder, options.revised)
        for name in files:
            if not os.path.lexists(os.path.join(options.installed, relative, name)):
                problems.append(f"{os.path.join(folder, name)}: not in the installed kit")
    problems += [f"no {name} in {options.installed}" for name, found in seen.items() if not found]

    # LIBERTY
    removed, kept = collections.Counter(), 0
    with multiprocessing.Pool(options.threads) as pool:
        for installed, classes, cells, error in pool.imap_unordered(compare_liberty, liberty_jobs):
            if error:
                problems.append(error)
            else:
                removed += classes
                kept += cells
    if not liberty_jobs:
        problems.append(f"no Liberty files in {options.installed}")

    # VERDICT
    if problems:
        for problem in problems:
            print(problem)
        print(f"FAIL kit-compare: {len(problems)} {'problem' if len(problems) == 1 else 'problems'}, "
              f"first {problems[0]}")
        return 1
    classes = ", ".join(f"{label} {count}" for label, count in sorted(removed.items()))
    print(f"PASS kit-compare: {len(liberty_jobs)} Liberty files, {sum(removed.values())} banned cells removed "
          f"({classes}), {kept} cells kept unchanged; {'; '.join(notes)}; {other_files} other files unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
