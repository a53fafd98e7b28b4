# Conch-DEMOD release 1.1 sign-off: the carrier lock ECO on release 1.0.1's routed database, with
# the same locked limits as the base configuration. Paths under build/lock are made by make from
# the frozen sources and the patches in eco/lock.
include = ["signoff/conch_demod.limits.toml", "signoff/conch_demod.sources.toml"]
name = "conch_demod-lock"
design = "build/lock/design.json"
patience = 4

[files]
synth = "build/lock/synth/conch_demod.v"
odb = "build/lock/repair/conch_demod.odb"
gds = "build/lock/gds/conch_demod.gds"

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

# The ECO starts from 1.0.1's routed database. It moves and removes no cell of it, keeps the pins,
# their order and the outline, and adds to the clock tree only the new registers' clock pins.
[frozen]
start = "build/trim/conch_demod.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_carrier.u_lock.*", "u_cfg.lock_thr*", "u_cfg.cr_unlock*"]
reason = "the 45 new registers hang on existing leaves of the clock tree"

# The ECO's size, derived in doc/eco_lock.rst: the patch's cells, its input buffers and room for
# repair and antenna diodes; no released cell removed, resized or moved; each added cell's own
# net plus at most 300 released nets routed again.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
