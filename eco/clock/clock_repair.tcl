# Conch-DEMOD clock ECO: hold and setup repair on the clock ECO's own extraction, where the trees'
# new arrivals leave a path short; new guides for what changed, which eco/lock/lock_route.tcl
# routes. The clock network is held, and a released cell that repair sized goes back to its
# routed master, so only new buffers are added.
# env: as flow/eco_common.tcl
set eco_label "clock repair"
source [file dirname [info script]]/../../flow/eco_common.tcl

remove_fillers
set before [cell_places $block]
global_route -start_incremental

# clock nets and the cells that drive them
set clock_nets {}
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  if {[llength [get_property $pin clocks]] == 0} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set dnet [sta::sta_to_db_net $net]
  if {![$dnet isDoNotTouch]} {
    $dnet setDoNotTouch 1
    lappend clock_nets $dnet
  }
}
puts "$eco_label: [llength $clock_nets] clock nets held"

proc report_slack {label} {
  global eco_label out
  set file [open $out/slack_$label.txt w]
  foreach corner {ss ff} {
    puts $file [format "%s setup %.4f hold %.4f" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts $file [format "setup endpoints under 0: %d, hold endpoints under 0: %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  close $file
  puts "$eco_label: $label\n[exec cat $out/slack_$label.txt]"
}
report_slack before
report_checks -path_delay min -group_path_count 20 -format end -digits 4 > $out/hold_before.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 4 > $out/setup_before.txt

# Hold first, with delay cells, which take the fewest cells for a given delay; then setup, where
# one is still short, without them.
set delay_cells [get_lib_cells {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf4s*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -skip_buffer_removal
if {[sta::worst_slack -max] < $setup_margin} {
  set_dont_use $delay_cells
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  unset_dont_use $delay_cells
}

# A released cell that repair sized goes back to its routed master.
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set master [lindex [dict get $before $name] 0]
  if {[[$inst getMaster] getName] ne $master} {
    puts "$eco_label: $name back from [[$inst getMaster] getName] to $master"
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr reverted
  }
}
report_slack after
report_checks -path_delay min -group_path_count 20 -format end -digits 4 > $out/hold_after.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 4 > $out/setup_after.txt

foreach net $clock_nets {
  $net setDoNotTouch 0
}

# new cells into free sites, the rest locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_orientations $block
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement -verbose
set_placement_padding -masters $tie_master -left 1 -right 1
connect_supplies

set changed [changed_nets $block $before]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

set file [open $out/new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file

# routed by eco/lock/lock_route.tcl in sessions of its own
write_db $out/pre_route.odb
