# Conch-DEMOD scan shift mode

# clk_scan, 20 MHz from the tester on both clock pins
create_clock -name clk_scan -period 50.0 [get_ports {clk_core clk_reg}]
set_clock_uncertainty -setup 0.36 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Test mode bypasses the reset synchronizers and is held for the whole test. scan_en stays free,
# so that both shift and capture cycles are timed.
set_case_analysis 1 [get_ports test_mode]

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
set scan_edge [at_mean_arrival clk_scan]

# scan, north edge
set_input_delay {*}$scan_edge -max 18.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan_edge -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_edge -max 18.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.0 [get_ports {scan_out[*]}]

# The tester drives and strobes the functional ports on the scan clock during capture, with the
# functional budgets.
set_input_delay {*}$scan_edge -max 4.8 [get_ports {smp_valid smp_data[*] smp_tag[*]}]
set_input_delay {*}$scan_edge -min 0.0 [get_ports {smp_valid smp_data[*] smp_tag[*]}]
set_output_delay {*}$scan_edge -max 5.5 [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$scan_edge -min 0.0 [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$scan_edge -max 18.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$scan_edge -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$scan_edge -max 18.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$scan_edge -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# resets
# With the synchronizers bypassed the reset pins drive every flop's asynchronous reset directly.
# The tester changes them only between patterns, so they are bounded from the pin like an
# asynchronous input, and the zero input delay only marks them as inputs with a budget.
set_input_delay 0.0 -clock clk_scan [get_ports {rst_core_n rst_reg_n}]
set_max_delay -ignore_clock_latency 12.0 -from [get_ports {rst_core_n rst_reg_n}]
# The tester never releases a reset next to a scan clock edge, so there is no hold relation.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
