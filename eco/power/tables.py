#!/usr/bin/env python3
"""Power and slack tables of the power ECO, before it (doc/eco_power_measure.rst) and after it
(doc/eco_power_tables.rst)."""
import argparse
import csv
import json
import re
import sys
from collections import defaultdict

UNITS = [
    (r"u_deskew", "deskew", ""),
    (r"u_synth\.g_branch", "synthesis bank", "branches"),
    (r"u_synth", "synthesis bank", "inverse DFT and stage 1"),
    (r"u_timing\.u_filter", "timing recovery", "matched filter"),
    (r"u_timing\.u_(basis|time|middle)", "timing recovery", "interpolator"),
    (r"u_timing", "timing recovery", "Gardner detector and loop"),
    (r"u_carrier", "carrier recovery", ""),
    (r"u_symbuf", "symbol buffer", ""),
    (r"u_(bridge|cfg)", "register port", ""),
    (r"u_(core|reg)_reset", "resets", ""),
]

# buffers that the flow's stages added, by the names that each stage gives
ADDED = [
    (r"wire\d+$|load_slew\d+$|max_cap\d+$", "design repair (wire length, slew, capacitance)"),
    (r"rebuffer\d+$|split\d+$", "setup repair"),
    (r"hold\d+$", "hold repair"),
    (r"input\d+$|output\d+$", "port buffers"),
    (r"u_\w+_macro_\w+_buffer\d+$", "SRAM pin buffers"),
    (r"eco_slew|eco_lock_slew", "slew ECO"),
    (r"eco_trim", "trim ECO"),
]

BANDS = [(None, 0.3, "under 0.3"), (0.3, 1.0, "0.3 to 1"), (1.0, 3.0, "1 to 3"), (3.0, None, "3 and over")]
SLEW_BANDS = [(None, 0.25, "under 0.25"), (0.25, 0.4, "0.25 to 0.4"), (0.4, None, "0.4 and over")]


def read_tsv(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"tables: {error}")
    if not rows:
        sys.exit(f"tables: {path} has no rows")
    return {row["instance"]: row for row in rows}


def synth_masters(netlist):
    masters = {}
    pattern = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                masters[match.group(2).lstrip("\\")] = match.group(1)
    if not masters:
        sys.exit(f"tables: no cells read from {netlist}")
    return masters


def unit_of(name):
    for pattern, unit, part in UNITS:
        if re.match(pattern + r"[._\[]", name):
            return unit, part
    if name in ("-", ""):
        return "other", ""
    return "input ports", ""


def drive(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match.group(1)) if match else None


def family(cell):
    return re.sub(r"_\d+$", "", cell.replace("sky130_fd_sc_hd__", ""))


def band(value, bands):
    for low, high, label in bands:
        if (low is None or value >= low) and (high is None or value < high):
            return label
    raise ValueError(value)


def slack(row):
    value = row["setup_ns"]
    return float(value) if value != "-" else float("inf")


def classify(power, timing, masters):
    """Group, kind, unit and slack of every cell with power."""
    cells = []
    for name, row in power.items():
        cell = row["cell"]
        if re.search(r"fill|tapvpwrvgnd|decap", cell):
            continue
        func = timing["func_ss"].get(name)
        if func is None:
            sys.exit(f"tables: {name} has power but no timing")
        if cell.startswith("sky130_sram"):
            group, kind = "macro", "SRAMs"
        elif func["clock"] == "1":
            group, kind = "clock", "clock network"
        elif func["register"] == "1":
            group, kind = "sequential", "registers"
        else:
            group = "combinational"
            kind = None
            if "diode" in cell or "conb" in cell:
                kind = "ties and diodes"
            elif name not in masters and name.startswith("u_") and "." in name:
                kind = "logic of the lock ECO"
            elif name not in masters:
                for pattern, label in ADDED:
                    if re.search(pattern, name):
                        kind = "added: " + label
                        break
                if kind is None:
                    kind = "added: other"
            else:
                before = drive(masters[name])
                after = drive(cell)
                if family(masters[name]).replace("clk", "") != family(cell).replace("clk", "") \
                        or before is None or after is None:
                    kind = "logic, other function than synthesis"
                elif after > before:
                    kind = "logic sized up"
                elif after < before:
                    kind = "logic sized down"
                else:
                    kind = "logic at its synthesized size"
        source = name if name.startswith("u_") and "." in name else row["source"]
        unit, part = unit_of(source if group != "clock" else "-")
        if group == "clock":
            unit, part = "clock network", ""
        elif group == "macro":
            unit, part = "SRAMs (typical view)", ""
        setups = [slack(timing[run][name]) for run in ("func_ss", "shift_ss")]
        holds = [float(timing[run][name]["hold_ns"]) for run in ("func_ff", "shift_ff")
                 if timing[run][name]["hold_ns"] != "-"]
        cells.append({
            "name": name, "cell": cell, "group": group, "kind": kind, "unit": unit, "part": part,
            "internal": float(row["internal_w"]) * 1e3, "switching": float(row["switching_w"]) * 1e3,
            "leakage": float(row["leakage_w"]) * 1e3, "total": float(row["total_w"]) * 1e3,
            "setup": min(setups), "hold": min(holds) if holds else float("inf"),
            "slew": float(func["slew_ns"]), "drive": drive(cell),
        })
    return cells


def table(title, header, rows, out):
    out.append(title)
    out.append("-" * len(title))
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    for row in [header] + rows:
        out.append("   * - " + str(row[0]))
        for value in row[1:]:
            out.append("     - " + str(value))
    out.append("")


def sums(cells):
    return [len(cells), f"{sum(c['internal'] for c in cells):.2f}", f"{sum(c['switching'] for c in cells):.2f}",
            f"{sum(c['leakage'] for c in cells):.3f}", f"{sum(c['total'] for c in cells):.2f}"]


def measurement(cells, report, run, out):
    header = ["", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"]

    # by unit
    groups = defaultdict(list)
    for cell in cells:
        groups[(cell["unit"], cell["part"])].append(cell)
    order = [(u, p) for _, u, p in UNITS] + [("input ports", ""), ("other", ""), ("clock network", ""),
                                             ("SRAMs (typical view)", "")]
    rows = []
    for key in order:
        if key in groups:
            label = key[0] + (f", {key[1]}" if key[1] else "")
            rows.append([label] + sums(groups[key]))
    rows.append(["all cells"] + sums(cells))
    table(f"Power by unit ({run}, tt, workload)", ["unit"] + header[1:], rows, out)

    agreement(cells, report, run, out)

    # by kind
    kinds = defaultdict(list)
    for cell in cells:
        kinds[cell["kind"]].append(cell)
    rows = [[kind] + sums(members) for kind, members in sorted(kinds.items(), key=lambda item: -sum(
        c["total"] for c in item[1]))]
    table("Power by kind of cell", ["kind"] + header[1:], rows, out)

    # by drive strength, for the cells that an ECO may resize
    resizable = [c for c in cells if c["group"] == "combinational" and c["drive"] and "diode" not in c["cell"]
                 and "conb" not in c["cell"]]
    rows = []
    for strength in sorted({c["drive"] for c in resizable}):
        for added in (True, False):
            members = [c for c in resizable if c["drive"] == strength and c["kind"].startswith("added") == added]
            if members:
                rows.append([f"{strength}, {'added buffers' if added else 'logic'}"] + sums(members))
    for strength in sorted({c["drive"] for c in cells if c["group"] == "sequential" and c["drive"]}):
        members = [c for c in cells if c["group"] == "sequential" and c["drive"] == strength]
        rows.append([f"{strength}, registers"] + sums(members))
    table("Data-path power by drive strength", ["drive"] + header[1:], rows, out)

    # by slack and slew
    rows = []
    for _, _, label in BANDS:
        members = [c for c in resizable if band(c["setup"], BANDS) == label]
        above = [c for c in members if c["drive"] > 1]
        held = [c for c in above if c["hold"] < 0.1]
        rows.append([label, len(members), f"{sum(c['total'] for c in members):.2f}",
                     len(above), f"{sum(c['internal'] for c in above):.2f}", f"{sum(c['total'] for c in above):.2f}",
                     len(held)])
    table("Combinational cells by setup slack at ss, worse of both modes (ns)",
          ["slack", "cells", "total (mW)", "drive over 1", "their internal (mW)", "their total (mW)",
           "of those, hold under 0.1 ns at ff"], rows, out)

    rows = []
    for _, _, label in SLEW_BANDS:
        members = [c for c in resizable if c["drive"] > 1 and band(c["slew"], SLEW_BANDS) == label]
        rows.append([label, len(members), f"{sum(c['internal'] for c in members):.2f}",
                     f"{sum(c['total'] for c in members):.2f}"])
    table("Combinational cells with drive over 1 by the worst slew on their nets at ss, func (ns)",
          ["slew", "cells", "internal (mW)", "total (mW)"], rows, out)


def agreement(cells, report, run, out):
    with open(report) as handle:
        figures = json.load(handle)["figures"]
    own = {group: sum(c["total"] for c in cells if c["group"] == group)
           for group in ("clock", "sequential", "combinational", "macro")}
    macro_added = figures["macro_power_mw"] - own["macro"]
    rows = []
    for group, figure in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                          ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")):
        value = own[group] + (macro_added if group == "macro" else 0.0)
        rows.append([group, f"{value:.3f}", f"{figures[figure]:.3f}", f"{value - figures[figure]:+.3f}"])
    total = sum(own.values()) + macro_added
    rows.append(["power_mw", f"{total:.3f}", f"{figures['power_mw']:.3f}", f"{total - figures['power_mw']:+.3f}"])
    table(f"Agreement with sign-off ({run}, mW)", ["group", "project", "sign-off", "difference"], rows, out)
    out.append(f"The macro row adds sign-off's {macro_added:.1f} mW for the SRAMs' supply (10 mW a macro less "
               "their typical view), an estimate.")
    out.append("")



def compare(label, key, runs, out):
    """Total power by a key of the cells, one column a run, and the change from the first."""
    names = [name for name, _ in runs]
    sums = []
    for _, cells in runs:
        totals = defaultdict(float)
        for cell in cells:
            totals[key(cell)] += cell["total"]
        sums.append(totals)
    order = sorted(sums[0], key=lambda item: -sums[0][item])
    rows = []
    for item in order + [None]:
        values = [sum(totals.values()) if item is None else totals.get(item, 0.0) for totals in sums]
        rows.append([item or "all cells"] + [f"{value:.3f}" for value in values] +
                    [f"{value - values[0]:+.3f}" for value in values[1:]])
    table(label, [""] + [f"{name} (mW)" for name in names] + [f"{name} change" for name in names[1:]], rows, out)


def load(folder, masters, power_table="released"):
    power = read_tsv(f"{folder}/{power_table}.tsv")
    timing = {run: read_tsv(f"{folder}/{run}.tsv") for run in ("func_ss", "shift_ss", "func_ff", "shift_ff")}
    return classify(power, timing, masters)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--measure", required=True, help="eco/power/measure.sh folder of the released database")
    parser.add_argument("--predicted", help="the same with the plan's sizes put in")
    parser.add_argument("--final", help="eco/power/measure.sh folder of the ECO's database")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of release 1.0.1")
    parser.add_argument("--report", required=True, help="sign-off report.json of the released database")
    parser.add_argument("--final-report", help="sign-off report.json of the ECO's database")
    parser.add_argument("--run", required=True, help="name of the released database's sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    masters = synth_masters(args.netlist)
    cells = load(args.measure, masters)
    out = [".. Generated by eco/power/tables.py (make power_measure or make power_tables). Do not edit.", ""]

    if args.predicted or args.final:
        if not (args.predicted and args.final and args.final_report):
            sys.exit("tables: --predicted, --final and --final-report go together")
        runs = [("1.2", cells), ("predicted", load(args.predicted, masters, "plan")), ("1.3", load(args.final, masters))]
        compare("Power by unit, before and after", lambda c: c["unit"] + (f", {c['part']}" if c["part"] else ""),
                runs, out)
        compare("Power by kind of cell, before and after", lambda c: c["kind"], runs, out)
        compare("Power by group, before and after", lambda c: c["group"], runs, out)
        agreement(runs[2][1], args.final_report, "release 1.3", out)
    else:
        measurement(cells, args.report, args.run, out)

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"tables: {len(cells)} cells, {args.out}")


if __name__ == "__main__":
    main()
