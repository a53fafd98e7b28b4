# Conch-DEMOD functional mode

# clk_core, 82.5 MHz from the payload clock tree
create_clock -name clk_core -period 12.121 [get_ports clk_core]
set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_reg, 25 MHz register port clock
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.36 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# Functional mode holds the scan enables and the reset bypass off, so the scan muxes and the
# test path around the reset synchronizers are not timed here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clk_core and clk_reg are asynchronous. Their crossings pass through sync_2ff or are held stable by
# the request/acknowledge handshake, so they are bounded to one core period and need no hold check.
set_max_delay -ignore_clock_latency 12.0 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Same handshake as above, in the other direction.
set_max_delay -ignore_clock_latency 12.0 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# A synchronized crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Same as above, in the other direction.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports {smp_valid smp_data[*] smp_tag[*]}]
set_load 0.040 [get_ports {sym_valid sym_data[*]}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have only a typical view, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# slew
# The SRAM Liberty limits address and mask pins to 40 ps, which no cell meets at ss. Their setup and
# hold tables are flat in slew, so they are held instead to the 0.5 ns that the same view gives its
# data pins, and so is every other pin.
set_max_transition 0.5 [current_design]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# sample bus, west edge
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 4.8 [get_ports {smp_valid smp_data[*] smp_tag[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {smp_valid smp_data[*] smp_tag[*]}]

# symbol bus, east edge
set_output_delay {*}$core_edge -max 5.5 [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {sym_valid sym_data[*]}]

# register port, north edge
set reg_edge [at_mean_arrival clk_reg]
set_input_delay {*}$reg_edge -max 18.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_edge -max 18.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# resets
# Both reset pins are asserted asynchronously and only reach reset_sync flops in this mode. They
# are bounded to one core period from the pin instead of timed against a clock, and the zero input
# delay only marks them as inputs with a budget.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency 12.0 -from [get_ports {rst_core_n rst_reg_n}]
# The synchronizers take the release, so the reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# scan
# Functional mode holds the scan inputs too, since they reach only the scan muxes that scan_en keeps
# closed.
set_case_analysis 0 [get_ports {scan_in[*]}]
