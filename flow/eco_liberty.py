#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
LIBRARY = re.compile(r'^(\s*library\s*\(\s*)"?([\w$.]+)"?(\s*\))')


def read_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as source:
        return source.readlines()


# Splits a Liberty file into its header, one block of lines for each cell, and the closing lines.
def split_cells(lines, path):
    head, cells, tail = [], {}, []
    name, block, depth = None, [], 0
    for line in lines:
        match = CELL.match(line)
        if name is None and match:
            name, block, depth = match.group(1), [], 0
        if name is None:
            (tail if cells else head).append(line)
            continue
        block.append(line)
        depth += line.count("{") - line.count("}")
        if depth <= 0:
            cells[name] = block
            name = None
    if name is not None:
        raise ValueError(f"{path}: cell {name} is not closed")
    return head, cells, tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--installed", required=True, help="Liberty folder of the installed kit")
    parser.add_argument("--revised", required=True, help="Liberty folder of the revised kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern", default="asap7sc7p5t_*_nldm_*.lib*")
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.lib"):
        old.unlink()

    # DROPPED CELLS
    # Each installed file whose revised twin lacks cells gives a file of those cells alone, under a library name
    # of its own, so that it can be read beside the revised files.
    total = 0
    for installed in sorted(pathlib.Path(options.installed).glob(options.pattern)):
        revised = pathlib.Path(options.revised) / installed.name
        if not revised.exists():
            print(f"FAIL eco-liberty: {revised} is missing")
            return 1
        try:
            head, cells, tail = split_cells(read_lines(installed), installed)
            kept = split_cells(read_lines(revised), revised)[1]
        except (OSError, ValueError) as error:
            print(f"FAIL eco-liberty: {error}")
            return 1
        dropped = [name for name in cells if name not in kept]
        if not dropped:
            continue
        stem = installed.name.split(".lib")[0]
        head = [LIBRARY.sub(lambda match: f"{match.group(1)}dropped_{stem}{match.group(3)}", line, count=1)
                for line in head]
        text = "".join(head + [line for name in dropped for line in cells[name]] + tail)
        (out / f"dropped_{stem}.lib").write_text(text)
        total += len(dropped)
        print(f"{installed.name}: {len(dropped)} cells dropped")
    print(f"{total} dropped cells written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
