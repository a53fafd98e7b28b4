# Conch-DEMOD release 1.2 sign-off: the clock power and insertion ECO on release 1.1's routed
# database, with the same locked limits. The function is 1.1's, so the design, its patched sources
# and the reference synthesis are 1.1's. Paths under build/clock are made by make from the frozen
# sources and scripts and the ECO scripts in eco/clock.
include = ["signoff/conch_demod.limits.toml", "signoff/conch_demod.sources.toml"]
name = "conch_demod-clock"
design = "build/lock/design.json"
patience = 4

[files]
synth = "build/lock/synth/conch_demod.v"
odb = "build/clock/repair/conch_demod.odb"
gds = "build/clock/gds/conch_demod.gds"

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

# The ECO starts from 1.1's routed database. It keeps the pins, their order, the outline and the
# place of every released cell but one. The clock cells that the plan takes out are the only
# released cells removed: the balance buffers of the trees, the SRAM trim buffers and clk_reg
# delay cells. The gate of the split tree is the only one moved, to the centre of its two roots.
[frozen]
start = "build/lock/repair/conch_demod.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["clk_core_delay_*", "clk_core_trim_*", "clk_reg_delay_*", "u_synth.u_stage1_gate.u_cell"]
reason = "the plan takes these balance, trim and delay buffers out of the clock network, and moves the split tree's gate to its roots"

# The ECO's size, derived in doc/eco_clock.rst before the run of record: at most two balance
# buffers a tree and one new root for the split tree, with room for repair buffers and antenna
# diodes; at most every balance, trim and clk_reg delay cell taken out; at most every leaf and
# root resized; no released cell moved but the split tree's gate; the clock nets below the gates,
# the SRAM branches, clk_reg's root chain and the repair's nets routed again; and at least 1 mW
# saved in the workload, all of it in the clock network.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 134

[[goal]]
figure = "cells_resized"
max = 346

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 700

[[goal]]
figure = "power_mw"
max = 161.0

[[goal]]
figure = "clock_power_mw"
max = 10.06
