"""Lists the cells of the synthesized netlist patch for the ECO script, with the names they take
in the block: python3 eco/lock/patch_cells.py lock_patch.json > cells.txt

  port NAME BIT       a port bit of the patch, which the ECO ties to a net of the block
  net BIT NAME        a net of the patch
  cell NAME MASTER PIN BIT ...
"""
import json
import sys

design = json.load(open(sys.argv[1]))
module = design["modules"]["lock_patch"]


def block_name(name, is_cell):
    # carrier_lock sits in carrier_recovery; the configuration side's new gates get names that
    # no cell of cfg_regs has
    scope, _, rest = name.partition(".")
    if not rest:
        return None
    if scope == "u_lock":
        return f"u_carrier.u_lock.{rest}"
    if scope == "u_cfg":
        if rest.startswith("_") and rest.endswith("_"):
            return f"u_cfg.eco_lock{rest.rstrip('_')}" if is_cell else None
        return f"u_cfg.{rest}"
    raise SystemExit(f"patch_cells: {name} lies outside u_lock and u_cfg")


port_bits = {}
for name, port in module["ports"].items():
    bits = port["bits"]
    for index, bit in enumerate(bits):
        label = name if len(bits) == 1 else f"{name}[{index}]"
        if not isinstance(bit, int):
            raise SystemExit(f"patch_cells: port {label} is tied to {bit}")
        port_bits[bit] = label
        print(f"port {label} {bit} {port['direction']}")

# a net takes the name of a register or wire inside the patch where it has one
names = {}
for name, net in sorted(module["netnames"].items()):
    if net["hide_name"] or "." not in name:
        continue
    for index, bit in enumerate(net["bits"]):
        if not isinstance(bit, int) or bit in port_bits or bit in names:
            continue
        mapped = block_name(name if len(net["bits"]) == 1 else f"{name}[{index}]", False)
        if mapped is not None:
            names[bit] = mapped

cells = []
used = set()
for name, cell in sorted(module["cells"].items()):
    pins = []
    for pin, bits in sorted(cell["connections"].items()):
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise SystemExit(f"patch_cells: {name}/{pin} is {bits}, not one net")
        pins.append(f"{pin} {bits[0]}")
        used.add(bits[0])
    cells.append(f"cell {block_name(name, True)} {cell['type']} {' '.join(pins)}")

for bit in sorted(used - set(port_bits)):
    print(f"net {bit} {names.get(bit, f'eco_lock_n{bit}')}")
print("\n".join(cells))
