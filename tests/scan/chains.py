#!/usr/bin/env python3
"""Reads a scan chain list against its netlist and writes the bench's chain include."""
import re
import sys
from collections import Counter

CHAINS = 8


class ChainError(Exception):
    pass


def read_chains(path):
    chains = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text:
                continue
            header = re.fullmatch(r"chain (\d+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", text)
            if header:
                index, length, port_in, port_out = (int(value) for value in header.groups())
                if index != len(chains) or port_in != index or port_out != index:
                    raise ChainError(f"{path}:{number}: chain {index} out of order or on other ports")
                chains.append({"length": length, "flops": []})
                continue
            if text.startswith("chain") or not chains or " " in text:
                raise ChainError(f"{path}:{number}: cannot parse '{text}'")
            # the database escapes brackets, the netlist writes the name as an escaped identifier
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", text))
    if len(chains) != CHAINS:
        raise ChainError(f"{path} lists {len(chains)} chains, not {CHAINS}")
    for index, chain in enumerate(chains):
        if chain["length"] == 0 or len(chain["flops"]) != chain["length"]:
            raise ChainError(f"chain {index} declares {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


def read_scan_flops(path):
    flops = set()
    cell = re.compile(r"^\s*(sky130_fd_sc_hd__sdf\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    top = False
    with open(path) as file:
        for line in file:
            if re.match(r"^\s*module\s+conch_demod\b", line):
                top = True
            match = cell.match(line)
            if match:
                flops.add(match.group(2).lstrip("\\"))
    if not top:
        raise ChainError(f"{path} has no module conch_demod")
    if not flops:
        raise ChainError(f"{path} has no scan flops")
    return flops


def write_include(path, chains):
    total = sum(chain["length"] for chain in chains)
    lines = [
        f"localparam integer FLOPS = {total};",
        f"localparam integer MAX_LENGTH = {max(chain['length'] for chain in chains)};",
        "",
        "integer chain_length [0:7];",
        "integer chain_first [0:7];",
        "string flop_name [0:FLOPS-1];",
        "logic [FLOPS-1:0] flop_state;",
        "",
        "initial begin",
    ]
    first = 0
    for index, chain in enumerate(chains):
        lines.append(f"  chain_length[{index}] = {chain['length']};")
        lines.append(f"  chain_first[{index}] = {first};")
        first += chain["length"]
    names = [name for chain in chains for name in chain["flops"]]
    for position, name in enumerate(names):
        quoted = name.replace("\\", "\\\\").replace('"', '\\"')
        lines.append(f'  flop_name[{position}] = "{quoted}";')
    lines.append("end")
    lines.append("")

    # Flops are read on demand, because a continuous probe on every Q slows the shift severalfold.
    lines.append("task automatic sample_flops;")
    for position, name in enumerate(names):
        lines.append(f"  flop_state[{position}] = dut.\\{name} .Q;")
    lines.append("endtask")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return total


def main():
    if len(sys.argv) != 4:
        print("usage: chains.py CHAINS NETLIST INCLUDE", file=sys.stderr)
        return 2
    chain_path, netlist_path, include_path = sys.argv[1:]
    try:
        chains = read_chains(chain_path)
        netlist_flops = read_scan_flops(netlist_path)
        listed = [name for chain in chains for name in chain["flops"]]
        repeated = sorted(name for name, count in Counter(listed).items() if count > 1)
        if repeated:
            raise ChainError(f"{len(repeated)} flops are listed twice, first {repeated[0]}")
        missing = sorted(set(listed) - netlist_flops)
        if missing:
            raise ChainError(f"{len(missing)} listed flops are not scan flops of the netlist, first {missing[0]}")
        unchained = sorted(netlist_flops - set(listed))
        if unchained:
            raise ChainError(f"{len(unchained)} scan flops of the netlist are on no chain, first {unchained[0]}")
        total = write_include(include_path, chains)
    except (OSError, ChainError) as error:
        print(f"SCAN FAIL: {error}")
        return 1
    print(" ".join(f"{index}:{chain['length']}" for index, chain in enumerate(chains)), f"total {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
