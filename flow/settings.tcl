# Conch-DEMOD flow settings by stage

# platform
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib
set lib_slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_dir $pdk_root/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set sram_lefs {}
foreach master $sram_masters { lappend sram_lefs $sram_dir/lef/$master.lef }
set site unithd
set row_height 2.72
set site_width 0.46
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1

# Probe and low-power cells carry metal on every layer or need a second supply.
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# synthesis
set top conch_demod
# Every flop must have a scan twin, so plain flops are limited to the families that have one.
set synth_dont_use {
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_*
}
set synth_driver sky130_fd_sc_hd__buf_2
set synth_load_ff 5

# Area mapping leaves the Gardner detector about 0.9 ns short at ss before any wire, and the
# matched filter's group adder about as short on routed wires, so both are mapped for delay. The
# other units are mapped for area and then buffered and sized, which leaves them inside the
# 9.7 ns budget of a stage on routed wires.
set abc_delay_modules {gardner_detector$* matched_filter$*}
set abc_delay_required_ps 8000
set abc_area_script "+strash;dch;map,-a;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# floorplan outline
# The outline is held since RTL freeze, where it gave the synthesized cells the starting 46%
# utilization. Synthesis has since shrunk the cells, so utilization may only fall below that.
set utilization 0.46
set die_aspect 2.0
set die_outline {2208.90 1104.45}
set core_margin_x 10.12
set core_margin_y 10.88

# Global routing cells are 15 met2 pitches (6.9 um). SRAM top edges are kept just above a cell line.
set gcell_pitch 6.9
set macro_top_offset {0.8 1.5}

# macros: instance pattern, orientation, edge, end, order from that end
set macro_halo 10.0
set macro_gap 60.0
set macro_plan {
  {*u_deskew*ram0*       R180 south west 0}
  {*u_deskew*ram1*       R180 south west 1}
  {*u_deskew*ram2*       MY   north west 0}
  {*u_deskew*ram3*       MY   north west 1}
  {*u_symbuf*ram0*       MX   south east 0}
  {*u_symbuf*ram1*       R0   north east 0}
}

# Soft blockages reach this far past the macros' inner edges into the band.
set channel_mouth 20.0

# pins: edge and port patterns; west and east pins stay in the band between the macros
set pin_hor_layer met3
set pin_ver_layer met2
set pin_sides {
  west  {clk_core rst_core_n smp_valid smp_data* smp_tag*}
  east  {sym_valid sym_data*}
  north {clk_reg rst_reg_n reg_* scan_* test_mode}
}

# power grid
set supply_layers {met4 met5}
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap5_width 1.6
set strap5_pitch 27.2
set supply_pin_length 4.0

# Soft regions by column: west band, middle section and east band. A cell joins the region of the
# first pattern that matches its name.
set region_names {west middle east}
set region_patterns {
  u_deskew.*              west
  u_synth.*               west
  u_timing.u_detector.*   east
  u_timing.*              middle
  u_bridge.*              middle
  u_cfg.*                 middle
  u_carrier.*             east
  u_symbuf.*              east
}
# The plan starts each region near 50%, but at twice the planned cell count every region sits
# near 60%. A region is held to the placer's own target density instead, so that the check
# still catches a region that the placer had to overfill.
set region_density_limit 0.66

# Clock trunk corridor along the middle of the band, kept free for the trunk and its taps.
set trunk_width 20.0

# placement
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
# About 65% of the free rows hold cells once the flops have their scan twins.
set place_density 0.66
set sram_output_buffer sky130_fd_sc_hd__buf_4
# Port 1's select pins lie on the core's edge, 400 um around the macro from their buffers, which
# a buf_2 cannot drive within the slew limit.
set sram_input_buffer sky130_fd_sc_hd__buf_8
set signal_layers {met1 met4}
set clock_layers {met3 met4}

# Wire estimates before extraction. The technology LEF gives about 0.08 fF/um on every layer,
# where extraction with the sign-off rules at ss gives 0.17 to 0.22 fF/um, so estimates took
# slews and delays at well under half their routed value. The capacitance, in pF/um, is fitted
# to an extraction of a routed run by flow/fit_layer_rc.py (12,398 nets, r2 0.983); the resistance,
# in kohm/um, is the LEF's sheet resistance over the minimum width.
set layer_rc {
  met1 1.8586e-04 8.929e-04
  met2 1.7350e-04 8.929e-04
  met3 2.1803e-04 1.567e-04
  met4 2.0457e-04 1.567e-04
}
proc set_wire_estimates {} {
  foreach {layer capacitance resistance} $::layer_rc {
    set_layer_rc -layer $layer -capacitance $capacitance -resistance $resistance
  }
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
}

# scan: synchronizer first stages by name, which must be followed in their chain by the stage
# they feed; database names escape the brackets
set sync_first_stages {{(^|\.)u_\w+_sync\.meta\$} {(^|\.)u_\w+_reset\w*\.stage\\\[0\\\]}}

