#!/usr/bin/env python3
"""Clock ECO plan from the measurements of eco/clock/measure_clock.tcl.

Every clk_core tree loses its balance buffers and takes, among sizes that hold the clock-pin slew,
the cheapest that put its latest flop at ss within the balance window below the target, with
balance buffers back only where the smaller sizes do not reach the window. The target is the
latest flop of the slowest tree in its fastest sizes. SRAM pins keep the trim buffers that hold
their planned offsets from the new mean flop arrival, and clk_reg loses the root delay cells that
would put it after clk_core's new mean.
"""
import argparse
import itertools
import statistics
import sys

CORNERS = ("ss", "tt", "ff")

# sizes tried in place of the released clkbuf_16 leaves and roots
SMALL_LEAF = "sky130_fd_sc_hd__clkbuf_8"
SMALL_ROOT = "sky130_fd_sc_hd__clkbuf_8"
PAD_BUFFER = "sky130_fd_sc_hd__clkbuf_4"

# A leaf may shrink while its flops' clock slew at tt stays under this, 20 ps inside the 150 ps
# limit for the routing that its new pin positions need. A root may shrink while its leaves'
# input slew at tt does too.
LEAF_SLEW_CAP = 0.130
ROOT_SLEW_CAP = 0.130

# Each tree's latest flop at ss lands within this window below the target.
BALANCE_WINDOW = 0.15

# A root with more leaves than this is split in two.
SPLIT_LEAVES = 8

# planned SRAM clock offsets from the mean flop arrival (doc/clock_schedule.rst)
SRAM_OFFSETS = {"ss": -0.40, "tt": -0.22, "ff": -0.15}

# clk_reg's mean at ss is brought just below clk_core's, within this
REG_MATCH = 0.10

CONFIGURATIONS = ("both", "leaves", "roots", "released")


def read(path):
    data = {"tree": {}, "leaf": {}, "sram": {}, "mean": {}, "reg_delay": []}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "tree":
                (_, gate, gate_cell, chain, chain_arrivals, root, root_cell, leaves, flops, gate_in, gate_out,
                 root_in, root_out, low, high, mean, gate_xy, root_xy, root_nets, pad_cells) = fields
                data["tree"][gate] = {
                    "gate_cell": gate_cell, "pads": [] if chain == "-" else chain.split(","),
                    "pad_inputs": [] if chain_arrivals == "-" else [float(v) for v in chain_arrivals.split(",")],
                    "roots": root.split(","), "root_cell": root_cell, "leaves": int(leaves), "flops": int(flops),
                    "gate_in": float(gate_in), "gate_out": float(gate_out), "root_in": float(root_in),
                    "root_out": float(root_out), "low": float(low), "high": float(high), "mean": float(mean)}
            elif kind == "leaf":
                _, leaf, gate, cell, flops, leaf_in, leaf_in_slew, low, high, slew, xy, net = fields
                data["leaf"][leaf] = {"gate": gate, "cell": cell, "flops": int(flops), "in_slew": float(leaf_in_slew),
                                      "low": float(low), "high": float(high), "slew": float(slew)}
            elif kind == "sram":
                _, pin, gate, chain, chain_arrivals, gate_in, gate_out, arrival, slew, xy = fields
                data["sram"][pin] = {"gate": gate, "chain": chain.split(","),
                                     "inputs": [float(v) for v in chain_arrivals.split(",")],
                                     "gate_out": float(gate_out), "arrival": float(arrival)}
            elif kind == "mean":
                _, clock, count, mean, low, high = fields
                data["mean"][clock] = {"count": int(count), "mean": float(mean), "low": float(low), "high": float(high)}
            elif kind == "reg_delay":
                _, cell, master, a, x = fields
                data["reg_delay"].append({"cell": cell, "master": master, "delay": float(x) - float(a)})
            else:
                sys.exit(f"plan: {path}: line not understood: {line.strip()}")
    if not data["tree"] or len(data["sram"]) != 12 or set(data["mean"]) != {"clk_core", "clk_reg"}:
        sys.exit(f"plan: {path} lacks trees, the 12 SRAM branches or the mean arrivals")
    return data


def eligible(args):
    small = read(args.small_leaves_tt)
    leaves = sorted(name for name, leaf in small["leaf"].items() if leaf["slew"] <= LEAF_SLEW_CAP)
    print(f"plan: {len(leaves)} of {len(small['leaf'])} leaves stay under {LEAF_SLEW_CAP} ns at tt as {SMALL_LEAF}")
    with open(args.leaves_edits, "w") as handle:
        for leaf in leaves:
            handle.write(f"resize {leaf} {SMALL_LEAF}\n")
    with open(args.both_edits, "w") as handle:
        for leaf in leaves:
            handle.write(f"resize {leaf} {SMALL_LEAF}\n")
        for tree in small["tree"].values():
            for root in tree["roots"]:
                handle.write(f"resize {root} {SMALL_ROOT}\n")
    with open(args.roots_edits, "w") as handle:
        for tree in small["tree"].values():
            for root in tree["roots"]:
                handle.write(f"resize {root} {SMALL_ROOT}\n")


def pad_step(data):
    steps = [(t["pad_inputs"][-1] - t["gate_out"]) / (len(t["pads"]) - 1)
             for t in data["tree"].values() if len(t["pads"]) >= 2]
    return statistics.median(steps)


def padding(tree, step):
    if not tree["pads"]:
        return 0.0
    return tree["pad_inputs"][-1] - tree["gate_out"] + step


def plan(args):
    runs = {}
    for label in CONFIGURATIONS:
        for corner in CORNERS:
            runs[label, corner] = read(getattr(args, f"{label}_{corner}"))
    released = {corner: runs["released", corner] for corner in CORNERS}
    steps = {corner: pad_step(released[corner]) for corner in CORNERS}
    small = read(args.small_leaves_tt)
    small_leaves = {name for name, leaf in small["leaf"].items() if leaf["slew"] <= LEAF_SLEW_CAP}

    trees = released["ss"]["tree"]
    split = {gate for gate, tree in trees.items() if tree["leaves"] > SPLIT_LEAVES}

    def allowed(label, gate):
        if label in ("both", "roots"):
            root_leaves = [leaf for leaf in runs[label, "tt"]["leaf"].values() if leaf["gate"] == gate]
            return max(leaf["in_slew"] for leaf in root_leaves) <= ROOT_SLEW_CAP
        return True

    def bare(label, gate, corner, key="high"):
        return runs[label, corner]["tree"][gate][key] - padding(released[corner]["tree"][gate], steps[corner])

    target = 0.0
    for gate in trees:
        if gate in split:
            continue
        fastest = min(bare(label, gate, "ss") for label in CONFIGURATIONS if allowed(label, gate))
        if fastest > target:
            target, target_tree = fastest, gate

    choices = {}
    for gate in sorted(trees):
        best = None
        for label in CONFIGURATIONS:
            if not allowed(label, gate):
                continue
            base = bare(label, gate, "ss")
            count = 0 if gate in split else max(0, int((target - base) / steps["ss"] + 1e-6))
            latest = base + count * steps["ss"]
            if best is None or latest > best[2] + 0.001:
                best = (label, count, latest)
            if latest >= target - BALANCE_WINDOW:
                break
        choices[gate] = best[:2]

    # predicted arrivals, and each tree's move of its mean
    shifts = {corner: {} for corner in CORNERS}
    predicted = []
    for gate in sorted(trees):
        label, count = choices[gate]
        row = [gate, label, str(count)]
        for corner in CORNERS:
            run = runs[label, corner]["tree"][gate]
            move = count * steps[corner] - padding(released[corner]["tree"][gate], steps[corner])
            if gate in split:
                # A new root halves the load and the gate moves to its roots. The arrival is only
                # known once routed, so the plan takes the released tree to the target.
                base = released[corner]["tree"][gate]
                move = (target - trees[gate]["high"]) * steps[corner] / steps["ss"]
                run = {"low": base["low"], "high": base["high"], "mean": base["mean"]}
                row += [f"{run['low'] + move:.3f}*", f"{run['high'] + move:.3f}*"]
            else:
                row += [f"{run['low'] + move:.3f}", f"{run['high'] + move:.3f}"]
            shifts[corner][gate] = run["mean"] + move - released[corner]["tree"][gate]["mean"]
        row.append(f"{trees[gate]['high']:.3f}")
        predicted.append(row)

    core = {}
    for corner in CORNERS:
        tree_data = released[corner]["tree"]
        total = sum(tree["flops"] for tree in tree_data.values())
        moved = sum(tree_data[gate]["flops"] * shifts[corner][gate] for gate in tree_data)
        core[corner] = (released[corner]["mean"]["clk_core"]["mean"], moved / total)

    removes, pads, resizes, splits, rules = [], [], [], [], []
    for gate in sorted(trees):
        label, count = choices[gate]
        tree = trees[gate]
        removes += tree["pads"]
        if count:
            pads.append(f"pad {gate} {count} {PAD_BUFFER}")
        if label in ("both", "roots"):
            resizes += [f"resize {root} {SMALL_ROOT}" for root in tree["roots"]]
        if label in ("both", "leaves"):
            for leaf, data in sorted(released["ss"]["leaf"].items()):
                if data["gate"] == gate and leaf in small_leaves:
                    resizes.append(f"resize {leaf} {SMALL_LEAF}")
        if gate in split:
            splits.append(f"split {tree['roots'][0]}")
            splits.append(f"move {gate}")

    # SRAM pins
    sram_rows = []
    for pin in sorted(released["ss"]["sram"]):
        best = None
        trims = released["ss"]["sram"][pin]["chain"][:-1]
        for keep in range(len(trims) + 1):
            offsets = []
            for corner in CORNERS:
                branch = released[corner]["sram"][pin]
                arrival = branch["arrival"]
                if trims:
                    step = (branch["inputs"][-1] - branch["gate_out"]) / len(trims)
                    arrival -= (len(trims) - keep) * step
                offsets.append(arrival - core[corner][0] - core[corner][1])
            worst = max(abs(offset - SRAM_OFFSETS[corner]) for offset, corner in zip(offsets, CORNERS))
            if best is None or worst < best[1] - 1e-6:
                best = (keep, worst, offsets)
        keep, worst, offsets = best
        removes += trims[keep:]
        sram_rows.append([pin, "trims", f"{keep} of {len(trims)}"] + [f"{value:.3f}" for value in offsets])

    # clk_reg root delay cells
    reg_mean = released["ss"]["mean"]["clk_reg"]["mean"]
    core_new = core["ss"][0] + core["ss"][1]
    chain = released["ss"]["reg_delay"]
    best = None
    for size in range(len(chain) + 1):
        for subset in itertools.combinations(chain, size):
            new = reg_mean - sum(cell["delay"] for cell in subset)
            error = abs(new - (core_new - REG_MATCH / 2))
            if new <= core_new + 0.005 and (best is None or error < best[0] - 1e-6):
                best = (error, subset, new)
    if best is None:
        sys.exit("plan: no set of clk_reg delay cells brings clk_reg before clk_core")
    _, subset, reg_new = best
    removes += [cell["cell"] for cell in subset]
    rules.append("rule clkbuf_0_clk_reg/A clock_trunk")

    with open(args.plan, "w") as handle:
        for line in [f"remove {name}" for name in removes] + resizes + pads + splits + rules:
            handle.write(line + "\n")

    with open(args.predicted, "w") as handle:
        handle.write(f"# target {target:.3f} ns at ss, set by {target_tree}; balance window {BALANCE_WINDOW}\n")
        handle.write("# balance buffer step " + ", ".join(f"{steps[c]:.3f} at {c}" for c in CORNERS) + "\n")
        for corner in CORNERS:
            handle.write(f"# clk_core mean at {corner}: {core[corner][0]:.3f}, moves {core[corner][1]:+.3f}\n")
        handle.write(f"# clk_reg mean at ss: {reg_mean:.3f} to {reg_new:.3f}, removing "
                     + (", ".join(cell["cell"] for cell in subset) or "nothing") + "\n")
        handle.write("\t".join(["tree", "sizes", "pads", "ss_min", "ss_max", "tt_min", "tt_max", "ff_min", "ff_max",
                                "released_ss_max"]) + "\n")
        for row in predicted + sram_rows:
            handle.write("\t".join(row) + "\n")
    print(open(args.predicted).read())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="step", required=True)
    first = sub.add_parser("eligible")
    first.add_argument("--small-leaves-tt", required=True)
    first.add_argument("--leaves-edits", required=True)
    first.add_argument("--both-edits", required=True)
    first.add_argument("--roots-edits", required=True)
    second = sub.add_parser("plan")
    second.add_argument("--small-leaves-tt", required=True)
    for label in CONFIGURATIONS:
        for corner in CORNERS:
            second.add_argument(f"--{label}-{corner}", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--predicted", required=True)
    args = parser.parse_args()
    if args.step == "eligible":
        eligible(args)
    else:
        plan(args)


if __name__ == "__main__":
    main()
