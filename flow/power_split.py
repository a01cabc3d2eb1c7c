#!/usr/bin/env python3
import argparse
import json
import sys

ROWS = [("clock tree", "clock_power_mw"), ("registers", "sequential_power_mw"),
        ("logic", "combinational_power_mw"), ("macros", "macro_power_mw"), ("total", "power_mw")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=report.json of a sign-off run")
    options = parser.parse_args()

    columns = []
    for run in options.runs:
        label, _, path = run.partition("=")
        try:
            figures = json.load(open(path))["figures"]
            columns.append((label, [float(figures[key]) for _, key in ROWS]))
        except (OSError, ValueError, KeyError, TypeError) as error:
            sys.exit(f"FAIL power-split: {path}: {error!r}")

    # The parts must add up to the total, or a figure is missing or read wrongly.
    for label, values in columns:
        if abs(sum(values[:-1]) - values[-1]) > 0.01:
            sys.exit(f"FAIL power-split: {label}: parts add up to {sum(values[:-1]):.2f} mW, total {values[-1]:.2f} mW")

    width = max(10, *(len(label) for label, _ in columns))
    rule = "  ".join(["=" * 10] + ["=" * width] * len(columns))
    print(rule)
    print("  ".join([f"{'mW':10}"] + [f"{label:>{width}}" for label, _ in columns]))
    print(rule)
    for index, (name, _) in enumerate(ROWS):
        print("  ".join([f"{name:10}"] + [f"{values[index]:>{width}.2f}" for _, values in columns]))
    print(rule)


if __name__ == "__main__":
    main()
