#!/usr/bin/env python3
"""Checks a power ECO plan timed in both modes, and prints the resized cells that miss its floors.

The floors are plan.tcl's: setup 0.35 ns at ss and hold 0.12 ns at ff on the resized cell's own
pins, and 0.40 ns of slew at ss on every pin of its nets where the released database was faster.
Exit 0 when no cell misses, 1 when some
do, and 2 when a table is missing or short.
"""
import csv
import sys

SETUP_FLOOR_NS = 0.35
HOLD_FLOOR_NS = 0.12
SLEW_CEILING_NS = 0.40
RUNS = ("func_ss", "func_ff", "shift_ss", "shift_ff")


def fail(message):
    print(f"check_plan: {message}", file=sys.stderr)
    sys.exit(2)


def number(text):
    return float("inf") if text == "-" else float(text)


def main(plan_path, folder, attempt):
    try:
        with open(plan_path) as handle:
            resized = [line.split()[1].replace("\\", "") for line in handle if line.startswith("resize ")]
        tables = {}
        released = {}
        for run in RUNS:
            with open(f"{folder}/{run}_{attempt}.tsv") as handle:
                tables[run] = {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}
            with open(f"{folder}/{run}_released.tsv") as handle:
                released[run] = {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}
    except OSError as error:
        fail(error)
    missing = [name for name in resized for run in RUNS if name not in tables[run] or name not in released[run]]
    if missing:
        fail(f"{len(missing)} resized cells have no timing, first {missing[0]}")
    misses = []
    for name in resized:
        reasons = []
        for run in RUNS:
            row = tables[run][name]
            if run.endswith("_ss"):
                if number(row["setup_ns"]) < SETUP_FLOOR_NS:
                    reasons.append(f"setup {row['setup_ns']} in {run}")
                before = number(released[run][name]["slew_ns"])
                if number(row["slew_ns"]) > SLEW_CEILING_NS and number(row["slew_ns"]) > before + 0.002:
                    reasons.append(f"slew {row['slew_ns']} in {run}")
            elif number(row["hold_ns"]) < HOLD_FLOOR_NS:
                reasons.append(f"hold {row['hold_ns']} in {run}")
        if reasons:
            misses.append(name)
            print(f"check_plan: {name}: {', '.join(reasons)}", file=sys.stderr)
    for name in misses:
        print(name)
    print(f"check_plan: {len(resized)} resized, {len(misses)} miss the floors", file=sys.stderr)
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        fail("usage: check_plan.py PLAN FOLDER ATTEMPT")
    sys.exit(main(*sys.argv[1:]))
