# Conch-DEMOD sign-off limits, from the block implementation specification

kind = "block"
kit = "sky130hd"

# ceiling at twice the planned 37,000 cells
cells = 74000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power is an estimate
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 10.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0

# clk_core to clk_reg crossings settle within one core period
[timing]
max_delay_ns = 12.0

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

# west edge sample bus, channelizer abuts; the budgets hold in both modes
[[timing.port]]
name = "smp_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# east edge symbol bus, decoder across a channel
[[timing.port]]
name = "sym_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 40

# north edge register port
[[timing.port]]
name = "reg_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# north edge scan, shift only
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# clocks, resets and the rest
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# throughput, one symbol per cycle
[[goal]]
figure = "bench_symbols_per_kcycle"
min = 995

# four 256x32 and two 512x32 SRAMs
[[goal]]
figure = "macro_area_um2"
min = 1331000
max = 1333000

# 2:1 outline, long axis west to east
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01

# outline fixed at RTL freeze: 2208.90 x 1104.45 um from 46% utilization
[[goal]]
figure = "die_area_um2"
min = 2439000
max = 2440300
