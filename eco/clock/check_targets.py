#!/usr/bin/env python3
"""Release 1.2's own clock targets, read from the reports of flow/check_clocks.tcl at ss, tt and ff.

flow/check_clocks.tcl holds the specification's limits (3.5 ns of insertion, 0.6 ns of skew, 0.2 ns
around each SRAM pin's planned offset). This release tightens the insertion at ss to the plan's
3.3 ns budget, and every report must show a clean check at its corner.
"""
import re
import sys

INSERTION_SS_NS = 3.3
SKEW_NS = 0.6
PLANNED_SKEW_NS = 0.3


def main(paths):
    if len(paths) != 3:
        sys.exit("usage: check_targets.py CLOCKS_SS CLOCKS_TT CLOCKS_FF")
    misses = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"check_targets: {error}")
        corner = re.search(r"^corner (\w+), parasitics from extracted", text, re.M)
        insertion = re.search(r"^insertion: worst ([\d.]+) ns at (\S+)", text, re.M)
        skew = re.search(r"^clk_core: (\d+) unscheduled sinks, .* skew ([\d.]+) ", text, re.M)
        verdict = re.search(r"^clock check (\w+): (\d+) misses$", text, re.M)
        if not (corner and insertion and skew and verdict):
            sys.exit(f"check_targets: {path} lacks the corner on extracted parasitics, insertion, clk_core skew "
                     "or the check's verdict")
        name = corner.group(1)
        if verdict.group(1) != name:
            sys.exit(f"check_targets: {path} gives corner {name} and a verdict for {verdict.group(1)}")
        worst = float(insertion.group(1))
        spread = float(skew.group(2))
        line = f"{name}: insertion {worst:.3f} ns at {insertion.group(2)}, clk_core skew {spread:.3f} ns"
        if name == "ss":
            line += f" (target {INSERTION_SS_NS} ns)"
            if worst > INSERTION_SS_NS:
                misses.append(f"insertion {worst:.3f} ns at ss over the target {INSERTION_SS_NS} ns")
        if spread > SKEW_NS:
            misses.append(f"clk_core skew {spread:.3f} ns at {name} over {SKEW_NS} ns")
        elif spread > PLANNED_SKEW_NS:
            line += f"; over the planned {PLANNED_SKEW_NS} ns"
        if int(verdict.group(2)):
            misses.append(f"flow/check_clocks.tcl found {verdict.group(2)} misses at {name}")
        print(line)
    for miss in misses:
        print(f"MISS {miss}")
    print(f"release clock targets: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
