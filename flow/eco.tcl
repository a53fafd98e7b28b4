# Conch-DEMOD repair on the routed database with extracted parasitics, then routing again
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl

set out $::env(STAGE_DIR)
set sram_libs $::env(SRAM_LIBS)
file mkdir $out

read_db $::env(ROUTED_DB)
define_corners ss ff
read_liberty -corner ss $lib_slow
read_liberty -corner ff $lib_fast
foreach lib $sram_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
set_thread_count $threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use
set_placement_padding -masters $tie_master -left 1 -right 1

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3

report_worst_slack -max -digits 3 > $out/before.txt
report_worst_slack -min -digits 3 >> $out/before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/before.txt

remove_fillers

# supplies of the clock tree's dont_touch cells, which global_connect skipped in the tree stage
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# clk_reg balance
# In shift mode one scan clock drives both trees, and clk_reg's registers arrived about 3 ns
# ahead of clk_core's: crossings missed hold and the port registers spread past the limit.
# Delay cells at the root of the clk_reg tree bring its mean arrival at ss to the nearest that
# whole cells allow below clk_core's.
proc mean_arrival {clock} {
  set values {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match sky130_fd_sc_hd__sdf* [get_property $cell ref_name]]} continue
    if {[get_name [get_property $pin clocks]] ne $clock} continue
    lappend values [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set reg_port_net [[$block findBTerm clk_reg] getNet]
set core_mean [mean_arrival clk_core]
set balance_file [open $out/reg_clock.txt w]
set step 0.0
set last_mean 0.0
for {set count 0} {$count < $reg_clock_cells} {incr count} {
  set reg_mean [mean_arrival clk_reg]
  if {$count > 0} {
    set step [expr {$reg_mean - $last_mean}]
  }
  set last_mean $reg_mean
  puts $balance_file [format "%d cells: clk_reg mean %.3f ns, clk_core mean %.3f ns at ss" $count $reg_mean $core_mean]
  if {$core_mean - $reg_mean < $step / 2.0} break
  set pin_box [[lindex [[$block findBTerm clk_reg] getBPins] 0] getBBox]
  insert_buffer -net [get_nets [$reg_port_net getName]] -buffer_cell $reg_clock_delay \
    -buffer_name clk_reg_delay_$count -net_name clk_reg_delay_${count}_net \
    -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {([$pin_box yMin] - 20000) / double($dbu)}]]
  set_dont_touch [get_cells clk_reg_delay_$count]
}
close $balance_file
puts [exec cat $out/reg_clock.txt]

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose

# routing again
# A third of the nets change, and an incremental global route of that many did not settle in
# 30 minutes, so every signal wire goes and the block is routed again from a new global route.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}
repair_antennas $diode_master -iterations 5 -ratio_margin 30
foreach net $held {
  $net setDoNotTouch 1
}
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1

# antennas on the rerouted nets
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $diode_master -ratio_margin 30
  detailed_route -output_drc $out/route_drc_$round.rpt -droute_end_iter $droute_iterations -verbose 1
}
foreach net $held {
  $net setDoNotTouch 1
}

filler_placement $fill_masters
global_connect
check_placement -verbose
check_antennas -report_file $out/antenna.txt

write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
save_image -resolution 2 [file normalize $out/$top.png]
