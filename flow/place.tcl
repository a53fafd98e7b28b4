# Conch-DEMOD placement: scan flops, global placement, repair, detailed placement
source [file dirname [info script]]/settings.tcl

set out $::env(STAGE_DIR)
set sram_libs $::env(SRAM_LIBS)
file mkdir $out

# design and corners
read_db $::env(FLOORPLAN_DB)
define_corners ss ff
read_liberty -corner ss $lib_slow
read_liberty -corner ff $lib_fast
foreach lib $sram_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
set_thread_count $threads
set block [ord::get_db_block]

# scan flops
source [file dirname [info script]]/scan_swap.tcl
global_connect

# constraints and parasitics
# The flow leaves scan_en, test_mode and scan_in free, which the functional mode holds, so that
# their nets are buffered like any other and shift paths get hold repair. Sign-off holds them by
# mode.
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# global placement
# conb_1 next to some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters $tie_master -left 1 -right 1

source [file dirname [info script]]/seed_regions.tcl
global_placement -skip_initial_place -density $place_density

# scan chains
source [file dirname [info script]]/scan_stitch.tcl

# constants
source [file dirname [info script]]/constants.tcl
repair_tie_fanout -separation 1 $tie_master/LO
repair_tie_fanout -separation 1 $tie_master/HI

# ports
buffer_ports

# SRAM read data
set dbu [$block getDbUnitsPerMicron]
# The macros' outputs allow a fanout of 4 and 30 fF, so each read data net gets a buffer at its pin.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} continue
    set box [$iterm getBBox]
    set name [string map {. _ \\ "" \[ _ \] _} "[$inst getName]_[[$iterm getMTerm] getName]"]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $sram_output_buffer -buffer_name ${name}_buffer \
      -net_name ${name}_buffered -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    incr sram_buffers
  }
}
puts "SRAM output buffers: $sram_buffers"

# SRAM selects
# The macros' input gates are small, so a long net into a select or write enable breaks the
# antenna ratio even with a diode. A buffer at each of these pins keeps the gate's own wire short.
set select_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(csb|web)[01]$} $pin] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    set name [string map {. _ \\ ""} "[$inst getName]_$pin"]
    insert_buffer -load_pins [get_pins "[$inst getName]/$pin"] -buffer_cell $sram_input_buffer \
      -buffer_name ${name}_buffer -net_name ${name}_buffered \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    incr select_buffers
  }
}
puts "SRAM select buffers: $select_buffers"

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
write_db $out/$top.odb
write_verilog $out/$top.v

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $out/setup.txt
report_tns -digits 3 >> $out/setup.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/setup.txt
report_worst_slack -min -digits 3 > $out/hold.txt
report_tns -min -digits 3 >> $out/hold.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

set dbu [$block getDbUnitsPerMicron]
set cells 0
set taps 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
  }
  if {[string match sky130_fd_sc_hd__*buf_* [$master getName]]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set file [open $out/place.txt w]
puts $file "cells $cells"
puts $file "buffers $buffers"
puts $file "taps $taps"
puts $file "scan_flops $swapped"
puts $file "cell_area_um2 [format %.0f $cell_area]"
puts $file "utilization [format %.4f [expr {$cell_area / ($core_area - $macro_area)}]]"
puts $file "setup_wns_ss [format %.3f [sta::worst_slack -max -corner ss]]"
puts $file "setup_tns_ss [format %.3f [sta::total_negative_slack -max -corner ss]]"
puts $file "hold_wns_ff [format %.3f [sta::worst_slack -min -corner ff]]"
puts $file "hold_tns_ff [format %.3f [sta::total_negative_slack -min -corner ff]]"
close $file
puts [exec cat $out/place.txt]

save_image -resolution 2 [file normalize $out/$top.png]
