"""Prints LOCK_THR's reset value as the reference netlist's registers give it (PN0 or PN1 in each
register's type): python3 eco/lock/lock_thr_reset.py REFERENCE.v"""
import re
import sys

bits = {}
for match in re.finditer(r"\\u_cfg\.lock_thr\[(\d+)\]\$_DFFE?_PN([01])P?_", open(sys.argv[1]).read()):
    bits[int(match.group(1))] = int(match.group(2))
if sorted(bits) != list(range(12)):
    raise SystemExit(f"lock_thr_reset: the reference netlist has LOCK_THR bits {sorted(bits)}, not 0 to 11")
print(f"12'h{sum(value << bit for bit, value in bits.items()):03X}")
