# Conch-DEMOD release 1.3 sign-off: the data-path power ECO on release 1.2's routed database, with
# the same locked limits. The function is 1.1's, so the design, its patched sources and the
# reference synthesis are 1.1's. Paths under build/power are made by make from the frozen sources
# and scripts and the ECO scripts in eco/power.
include = ["signoff/conch_demod.limits.toml", "signoff/conch_demod.sources.toml"]
name = "conch_demod-power"
design = "build/lock/design.json"
patience = 4

[files]
synth = "build/lock/synth/conch_demod.v"
odb = "build/power/repair/conch_demod.odb"
gds = "build/power/gds/conch_demod.gds"

# The layout reads run-time copies of the SRAM LEFs with a gate area on each input, which the
# kit's leave out, so that antenna repair protects the nets into the macros.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.cfg_req"]
reason = "register request into clk_core through u_cfg.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.cfg_ack"]
reason = "register acknowledge into clk_reg through u_bridge.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.cfg_write", "u_bridge.cfg_addr", "u_bridge.cfg_wdata"]
reason = "held from accept until the acknowledge returns; clk_core uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.cfg_rdata"]
reason = "loaded before cfg_ack rises and held; clk_reg captures it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through reset_sync in each domain that they clear"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives every flop's reset, and it changes the resets only between patterns"

# scan, added at layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; scan_in is unread and scan_out tied low in the RTL"

# The SRAM Liberty limits the address and mask pins to a 40 ps transition, which no
# sky130_fd_sc_hd cell meets at ss. The macros' setup and hold tables are flat in input
# slew, so these pins are held to the SDC's 0.5 ns limit instead. The flow reads a
# run-time copy of the Liberty without the 40 ps line.
[[timing.macro_pin]]
name = ["u_deskew.ram*.macro/addr0*", "u_deskew.ram*.macro/addr1*", "u_deskew.ram*.macro/wmask0*",
        "u_symbuf.ram*.macro/addr0*", "u_symbuf.ram*.macro/addr1*", "u_symbuf.ram*.macro/wmask0*"]
reason = "a 40 ps pin limit that no standard cell meets at ss; the macro's timing tables are flat in slew, so the SDC's 0.5 ns limit holds"

[[coverage.exclude]]
module = "timing_loop"
text = ["{integral_sum[24], {23{~integral_sum[24]}}}"]
reason = "the timing integrator cannot overflow 24 bits: the anti-windup hold lets it rise only while the last period sum was below 2^20 and fall only while that sum was not negative, and TR_PERIOD (unsigned), the proportional term and each increment are 16 bits, so the integrator and its sum stay between -2^18 and 2^21"

# die outline at RTL freeze, from the floorplan at 46% utilization, held from here on
[[goal]]
figure = "die_width_um"
max = 2208.90

[[goal]]
figure = "die_height_um"
max = 1104.45

# The ECO starts from 1.2's routed database and only resizes cells, each at its origin, so the
# netlist may differ from 1.2's by sizes and repair buffers alone, and nothing else is released.
[frozen]
start = "build/clock/repair/conch_demod.odb"
keep = ["logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the plan resizes data-path cells in place and removes none"

# The ECO's size and its saving, derived in doc/eco_power.rst before the run of record: repair
# buffers and antenna diodes only (the diodes counted on the first trial's route), nothing removed or moved, the plan's resized cells, the nets of
# those cells with 5% for clearing and repair, and the predicted saving less 0.5 mW of error.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 4057

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10100

[[goal]]
figure = "power_mw"
max = 159.17

[[goal]]
figure = "combinational_power_mw"
max = 46.74

[[goal]]
figure = "sequential_power_mw"
max = 20.95

[[goal]]
figure = "clock_power_mw"
max = 9.64
