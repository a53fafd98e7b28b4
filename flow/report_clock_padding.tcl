# Conch-DEMOD clk_core insertion by branch at one corner: how much of each register's clock
# arrival is balance padding (the clock tree stage's clk_core_delay_* buffers), and which branch
# sets the latest arrival
# env: DB, CORNER (ss, tt or ff), SPEF, SDC, SRAM_LIBS, REPORT
source [file dirname [info script]]/settings.tcl

set corner $::env(CORNER)
set corner_libs [dict create \
  ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
read_db $::env(DB)
read_liberty [dict get $corner_libs $corner]
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# the cells of a clock pin's branch, from the pin back to the clk_core port
proc branch {pin} {
  set cells {}
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return $cells
    }
    set cell [get_cells -of_objects $driver]
    set cells [linsert $cells 0 $cell]
    set input [get_pins -quiet -of_objects $cell -filter "direction==input && (name==A || name==CLK)"]
    if {[llength $input] != 1} {
      return $cells
    }
    set net [get_nets -of_objects $input]
  }
  error "clock branch of [get_full_name $pin] deeper than 64 cells"
}

proc cell_delay {cell} {
  set input [get_pins -of_objects $cell -filter "direction==input && (name==A || name==CLK)"]
  set output [get_pins -of_objects $cell -filter "direction==output"]
  return [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
}

set latest {}
set padding_total 0.0
set padded 0
set count 0
set delay_of [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match sky130_fd_sc_hd__sdf* [get_property $cell ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} continue
  set arrival [get_property $pin arrival_max_rise]
  set padding 0.0
  set pads {}
  foreach stage [branch $pin] {
    set name [get_full_name $stage]
    if {![string match clk_core_delay_* $name]} continue
    if {![dict exists $delay_of $name]} {
      dict set delay_of $name [cell_delay $stage]
    }
    set padding [expr {$padding + [dict get $delay_of $name]}]
    lappend pads $name
  }
  incr count
  set padding_total [expr {$padding_total + $padding}]
  if {[llength $pads] > 0} {
    incr padded
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $pin $padding $pads]
  }
}
if {$count == 0} {
  error "no clk_core register clock pins found"
}

set file [open $::env(REPORT) w]
puts $file "corner $corner, parasitics $::env(SPEF)"
puts $file [format "clk_core registers: %d, %d behind balance padding, mean padding %.3f ns" \
  $count $padded [expr {$padding_total / $count}]]
puts $file "balance buffers: [dict size $delay_of]"
lassign $latest arrival pin padding pads
puts $file [format "latest: %s at %.3f ns, of which %.3f ns in %d balance buffers" \
  [get_full_name $pin] $arrival $padding [llength $pads]]
puts $file "branch of the latest:"
foreach stage [branch $pin] {
  set output [get_pins -of_objects $stage -filter "direction==output"]
  puts $file [format "  %-40s %-32s out %.3f ns" [get_full_name $stage] [get_property $stage ref_name] \
    [get_property $output arrival_max_rise]]
}
close $file
puts [exec cat $::env(REPORT)]
