#!/usr/bin/env python3
"""Wire capacitance per um of each routing layer, fitted to an extracted design.

usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef

Each routed net's extracted capacitance is fitted by least squares to its wire length on met1 to
met4, over the nets with at least 30 um of wire. Prints one set_layer_rc line per layer, in pF/um,
for flow/settings.tcl.
"""
import re
import sys

import numpy as np

LAYERS = ['met1', 'met2', 'met3', 'met4']
SEGMENT = re.compile(r'(?:ROUTED|NEW)\s+(\S+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*[^\s(]*\s*)+)')
POINT = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)')


def wire_lengths(path):
    lengths = {}
    units = None
    with open(path) as source:
        for line in source:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('NETS '):
                break
        else:
            sys.exit(f'{path}: no NETS section')
        if units is None:
            sys.exit(f'{path}: no UNITS DISTANCE MICRONS')
        name = None
        for line in source:
            if line.startswith('END NETS'):
                return lengths
            text = line.strip()
            if text.startswith('- '):
                name = text.split()[1].replace('\\', '')
                lengths[name] = [0.0] * len(LAYERS)
            for match in SEGMENT.finditer(text):
                if match.group(1) not in LAYERS:
                    continue
                layer = LAYERS.index(match.group(1))
                last = None
                for x, y in POINT.findall(match.group(2)):
                    x = last[0] if x == '*' else int(x)
                    y = last[1] if y == '*' else int(y)
                    if last is not None:
                        lengths[name][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
    sys.exit(f'{path}: NETS section does not end')


def net_capacitance(path):
    names = {}
    capacitance = {}
    in_map = False
    with open(path) as source:
        for line in source:
            if line.startswith('*C_UNIT') and line.split()[1:] != ['1', 'PF']:
                sys.exit(f'{path}: capacitance unit is not 1 PF')
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace('\\', '')
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                fields = line.split()
                capacitance[names.get(fields[1], fields[1])] = float(fields[2])
    return capacitance


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths = wire_lengths(sys.argv[1])
    capacitance = net_capacitance(sys.argv[2])
    rows = [(lengths[name], capacitance[name]) for name in lengths
            if name in capacitance and sum(lengths[name]) >= 30.0]
    if len(rows) < 1000:
        sys.exit(f'only {len(rows)} nets matched between the DEF and the SPEF')
    length = np.array([row[0] for row in rows])
    total = np.array([row[1] for row in rows])
    per_um, *_ = np.linalg.lstsq(length, total, rcond=None)
    fitted = length @ per_um
    r2 = 1.0 - np.sum((total - fitted) ** 2) / np.sum((total - total.mean()) ** 2)
    if r2 < 0.9 or np.any(per_um <= 0):
        sys.exit(f'poor fit over {len(rows)} nets: r2 {r2:.3f}, pF/um {per_um}')
    print(f'# {len(rows)} nets, r2 {r2:.3f}')
    for layer, value in zip(LAYERS, per_um):
        print(f'{layer} {value:.4e}')


if __name__ == '__main__':
    main()
