#!/usr/bin/env python3
"""Release 1.3's own targets, read from its sign-off report, its clock checks and its slew tables.

The ECO may spend at most a third of 1.2's setup margin and must keep hold, so setup at ss must be
at least 0.10 ns and hold at ff at least 0.05 ns in both modes. No pin of a net that the ECO
touches may exceed 0.475 ns of slew. The port skew, the clock-pin slew and every clock figure of
flow/check_clocks.tcl (insertion, clk_core and clk_reg skew and mean, each SRAM pin's arrival)
must stay within 10 ps of release 1.2's clock record 1, whose clock reports are the reference.
"""
import argparse
import csv
import json
import re
import sys

SETUP_SS_NS = 0.10
HOLD_FF_NS = 0.05
SLEW_NS = 0.475
WITHIN_NS = 0.010
# release 1.2, clock record 1
PORT_SKEW_NS = 0.118644
CLOCK_SLEW_PS = 134.034


def fail(message):
    sys.exit(f"check_targets: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(error)


def clock_figures(path):
    """Every arrival figure of a flow/check_clocks.tcl report, by name."""
    text = read(path)
    corner = re.search(r"^corner (\w+), parasitics from extracted", text, re.M)
    verdict = re.search(r"^clock check (\w+): (\d+) misses$", text, re.M)
    if not corner or not verdict:
        fail(f"{path} lacks the corner on extracted parasitics or the check's verdict")
    figures = {}
    for line in text.splitlines():
        if match := re.match(r"insertion: worst ([\d.]+) ns", line):
            figures["insertion"] = float(match.group(1))
        elif match := re.match(r"(clk_core|clk_reg): \d+ unscheduled sinks, arrival [\d.]+ to [\d.]+ ns, "
                               r"mean ([\d.]+), skew ([\d.]+)", line):
            figures[f"{match.group(1)} mean"] = float(match.group(2))
            figures[f"{match.group(1)} skew"] = float(match.group(3))
        elif match := re.match(r"(\S+/clk\d): arrival ([\d.]+) ns, offset from the mean flop arrival ([-\d.]+)", line):
            figures[f"{match.group(1)} offset"] = float(match.group(3))
    if "insertion" not in figures or "clk_core skew" not in figures or len(figures) < 17:
        fail(f"{path} gives {len(figures)} clock figures, fewer than the 17 expected")
    return corner.group(1), int(verdict.group(2)), figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off report.json of release 1.3")
    parser.add_argument("--clocks", nargs=3, required=True, help="release 1.3's clock reports at ss, tt and ff")
    parser.add_argument("--reference", nargs=3, required=True, help="release 1.2's clock reports at ss, tt and ff")
    parser.add_argument("--plan", required=True, help="the ECO's plan")
    parser.add_argument("--slews", nargs="+", required=True, help="eco/power/measure_timing.tcl tables at ss")
    args = parser.parse_args()
    misses = []

    try:
        figures = json.loads(read(args.report))["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{args.report}: {error}")
    for mode in ("func", "shift"):
        for kind, corner, floor in (("setup", "ss_100C_1v60", SETUP_SS_NS), ("hold", "ff_n40C_1v95", HOLD_FF_NS)):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if key not in figures:
                fail(f"{args.report} has no {key}")
            print(f"{kind} {mode} {corner}: {figures[key]:+.4f} ns (target {floor:+.2f})")
            if figures[key] < floor:
                misses.append(f"{kind} {mode} at {corner} {figures[key]:+.4f} ns under {floor:+.2f}")
    for key, reference, scale, unit in (("port_skew_ns", PORT_SKEW_NS, 1.0, "ns"),
                                        ("clock_slew_ps", CLOCK_SLEW_PS, 1e-3, "ps")):
        if key not in figures:
            fail(f"{args.report} has no {key}")
        change = (figures[key] - reference) * scale
        print(f"{key}: {figures[key]:.4f} {unit}, {change * 1e3:+.1f} ps from 1.2")
        if abs(change) > WITHIN_NS:
            misses.append(f"{key} moved {change * 1e3:+.1f} ps from 1.2")

    for path, reference_path in zip(args.clocks, args.reference):
        corner, clock_misses, now = clock_figures(path)
        reference_corner, _, before = clock_figures(reference_path)
        if corner != reference_corner:
            fail(f"{path} is at {corner} and {reference_path} at {reference_corner}")
        if clock_misses:
            misses.append(f"flow/check_clocks.tcl found {clock_misses} misses at {corner}")
        if set(now) != set(before):
            fail(f"{path} and {reference_path} give different clock figures")
        worst = max(now, key=lambda name: abs(now[name] - before[name]))
        print(f"clocks {corner}: {len(now)} figures, largest move {(now[worst] - before[worst]) * 1e3:+.1f} ps ({worst})")
        for name in now:
            if abs(now[name] - before[name]) > WITHIN_NS + 1e-9:
                misses.append(f"{name} at {corner} moved {(now[name] - before[name]) * 1e3:+.1f} ps from 1.2")

    resized = [line.split()[1].replace("\\", "") for line in read(args.plan).splitlines() if line.startswith("resize ")]
    if not resized:
        fail(f"{args.plan} resizes no cell")
    for path in args.slews:
        try:
            with open(path) as handle:
                rows = {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}
        except OSError as error:
            fail(error)
        absent = [name for name in resized if name not in rows]
        if absent:
            fail(f"{path} lacks {len(absent)} resized cells, first {absent[0]}")
        worst = max(resized, key=lambda name: float(rows[name]["slew_ns"]))
        print(f"slew on the resized cells' nets ({path}): worst {float(rows[worst]['slew_ns']):.4f} ns at {worst}")
        for name in resized:
            if float(rows[name]["slew_ns"]) > SLEW_NS:
                misses.append(f"slew {rows[name]['slew_ns']} ns on a net of {name} ({path})")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"release power targets: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
