# Conch-DEMOD release 1.4 sign-off: the timing loop and register bridge mends, laid out as a new run
# of the flow from the mended sources, with the same locked limits as the base configuration. Paths
# under build/mend are made by make from the frozen sources, release 1.1's patches (eco/lock) and
# this release's patches (eco/mend).
include = ["signoff/conch_demod.limits.toml", "signoff/conch_demod.sources.toml"]
name = "conch_demod-mend"
design = "build/mend/design.json"
patience = 4

[files]
synth = "build/mend/synth/conch_demod.v"
odb = "build/mend/fix/conch_demod.odb"
gds = "build/mend/gds/conch_demod.gds"

# The layout reads run-time copies of the SRAM LEFs with a gate area on each input, which the
# kit's leave out, so that antenna repair protects the nets into the macros.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/mend/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/mend/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
reason = "both resets assert asynchronously and release through reset_sync in each domain that they clear; the clk_reg copy of rst_core_n takes its assertion through the same two flops as its release"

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

# Yosys names the matched filter's pre-add registers differently in this synthesis: fold[0] and
# fold[1] with 180 bits each, where the RTL's fold[0] to fold[3] have 90. The same names then stand
# for different registers, so they are not paired by name, and what they feed rests on the random
# runs. equiv proves the final netlist against the synthesized one with these names.
[[retimed]]
registers = ["u_timing.u_filter.fold*"]
reason = "synthesis renames the pre-add registers of the matched filter as two arrays of 180 bits in place of the RTL's four of 90, so the names pair different registers"

[[coverage.exclude]]
module = "timing_loop"
text = ["{integral_sum[24], {23{~integral_sum[24]}}}"]
reason = "the timing integrator cannot overflow 24 bits: the anti-windup hold lets it rise only while the last guard sum TR_PERIOD + I was below 2^20 and fall only while that sum was not negative, and TR_PERIOD is unsigned with each increment within 16 bits, so the integrator stays between -2^17 and 2^21"

# die outline at RTL freeze, from the floorplan at 46% utilization, held from here on
[[goal]]
figure = "die_width_um"
max = 2208.90

[[goal]]
figure = "die_height_um"
max = 1104.45
