# Conch-DEMOD GDS: the routed DEF merged with the cell and SRAM layouts, run by klayout -zz -r
import os
import sys

import pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
platform = os.path.join(flow_home, "platforms", "sky130hd")

# technology: the platform's layer map and LEF/DEF reader settings, with absolute LEF paths
# because the reader looks for relative ones beside the DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
                    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")] + sram_lefs.split()
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != top_name:
    sys.exit(f"gds: DEF top cell is {top.name if top else 'missing'}, not {top_name}")

# cell and SRAM layouts replace the LEF abstracts of the same name
abstracts = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
             and not cell.name.startswith("VIA_")}
sources = [os.path.join(platform, "gds", "sky130_fd_sc_hd.gds")] + sram_gds.split()
for path in sources:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in abstracts:
            continue
        target = abstracts.pop(cell.name)
        target.clear()
        mapping = pya.CellMapping()
        mapping.for_single_cell_full(layout, target.cell_index(), library, cell.cell_index())
        target.copy_tree_shapes(cell, mapping)
used = sorted(name for name, cell in abstracts.items() if cell.parent_cells() > 0)
if used:
    sys.exit(f"gds: no layout for {len(used)} cells, for example {used[:5]}")

# no time stamp in the header, so that equal layouts give equal files
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: wrote {gds_file}")
