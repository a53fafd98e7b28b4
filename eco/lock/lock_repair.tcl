# Conch-DEMOD lock ECO: repair of the patch's nets on the routed lock database's own extraction,
# then new guides for what changed; eco/lock/lock_route.tcl routes them.
# env: as flow/eco_common.tcl, and NEW_CELLS_IN, NEW_CELLS_OUT
set eco_label "lock repair"
source [file dirname [info script]]/../../flow/eco_common.tcl

remove_fillers
set before [cell_places $block]
global_route -start_incremental

# the cells that the ECO added, as lock_eco.tcl listed them
set new_names [dict create]
set file [open $::env(NEW_CELLS_IN)]
while {[gets $file name] >= 0} {
  if {[$block findInst $name] eq "NULL"} {
    error "$eco_label: listed cell $name is not in the database"
  }
  dict set new_names $name 1
}
close $file
puts "$eco_label: [dict size $new_names] cells of the ECO"

# Only the ECO's signal nets may change. Clock nets are held with the rest, and so is every
# released cell that is not on one of those nets.
set touched [dict create]
foreach name [dict keys $new_names] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $touched $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst isDoNotTouch]} continue
  set on_touched 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $touched [$iterm getNet]]} {
      set on_touched 1
      break
    }
  }
  if {!$on_touched} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
puts "$eco_label: [dict size $touched] nets open to repair"

# one pass, with the rewiring moves off and delay cells kept out of slew and setup repair
set delay_cells [get_lib_cells {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf4s*}]
set_dont_use $delay_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -skip_buffer_removal

# A released cell that repair sized goes back to its routed master, since it could not stay where
# it is routed, and is held, so that a second pass buffers its net instead. That pass ends where it
# meets a held load (RSZ-3006).
proc revert_resized {} {
  global block before new_names eco_label held_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict exists $new_names $name]} continue
    set master [lindex [dict get $before $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      puts "$eco_label: $name back from [[$inst getMaster] getName] to $master, and held"
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}
revert_resized
set_dont_use $delay_cells
if {[catch {repair_design -slew_margin $slew_margin -cap_margin $cap_margin} message]} {
  puts "$eco_label: second pass stopped: $message"
}
unset_dont_use $delay_cells
revert_resized

# Third pass. repair_design leaves a net over the margin where the slow edge comes from its
# driver's input slew rather than its load: on lock record 1, u_cfg.eco_lock_75 (o21ai_4, its
# largest size) had 0.41 ns on A2 and drove 0.042 pF of wire to u_cfg.cfg_rdata[5] at 0.517 ns
# on this stage's extraction, and sign-off measured 0.514 ns against 0.5 ns. Each patch net still
# over the margin gets a buffer beside its driver that takes every load, so that the driver sees
# only the buffer's input; buf_8, as beside a driver at its largest size in 1.0's slew stage.
# Released nets are held and are left as they are.
set slew_buffer sky130_fd_sc_hd__buf_8
set target_share [expr {1.0 - $slew_margin / 100.0}]
set slew_buffers 0
foreach entry [slew_report_nets $out/slew_after_repair.txt $target_share] {
  lassign $entry net_name slew limit
  set net [get_nets $net_name]
  set dnet [sta::sta_to_db_net $net]
  if {[$dnet isDoNotTouch] || [$dnet isSpecial]} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $drivers] != 1 || [llength $loads] == 0 || [llength [$dnet getBTerms]] > 0} {
    error "$eco_label: patch net $net_name ([format %.3f $slew] ns) has no single driving cell"
  }
  set dinst [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
  set box [$dinst getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]]
  insert_buffer -buffer_cell $slew_buffer -net $net -load_pins $loads -location $location \
    -buffer_name eco_lock_slew -net_name eco_lock_slew_net
  set buffer_pin [lindex [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"] 0]
  set buffer [sta::sta_to_db_inst [$buffer_pin instance]]
  if {$buffer eq $dinst || [[$buffer getMaster] getName] ne $slew_buffer} {
    error "$eco_label: no new buffer drives [get_full_name [lindex $loads 0]] after insert_buffer on $net_name"
  }
  puts "$eco_label: $net_name [format %.3f $slew] ns (limit $limit): [$buffer getName] beside [$dinst getName] ([[$dinst getMaster] getName]), [llength $loads] loads"
  incr slew_buffers
}
puts "$eco_label: third pass, $slew_buffers buffers beside drivers"

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# new and resized cells of the ECO into free sites, the rest locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $new_names $name] && [$inst getPlacementStatus] eq "PLACED"} {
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

set file [open $::env(NEW_CELLS_OUT) w]
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || ![dict exists $before [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file

# routed by eco/lock/lock_route.tcl in sessions of its own
write_db $out/pre_route.odb
