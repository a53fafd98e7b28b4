# Conch-DEMOD ECO stage on the routed database: repair on extracted parasitics, one buffer on
# each net left near the slew limit, then the changed nets routed again
set eco_label ECO
source [file dirname [info script]]/eco_common.tcl

set_placement_padding -masters $tie_master -left 1 -right 1
# legalization bound for a resized cell, across and up or down, in whole um (one row up or down)
set eco_max_move {10 3}
set eco_passes 3

report_worst_slack -max -digits 3 > $out/before.txt
report_worst_slack -min -digits 3 >> $out/before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/before.txt

remove_fillers
set before [cell_places $block]

# Only new and resized cells move in legalization, a resized one at most eco_max_move. Without a
# bound a resized cell can land tens of microns away in these full rows, and its routed nets
# then come out far slower than repair estimated. A resized cell that does not fit goes back to
# its routed master and place. Returns the cells sent back.
proc bounded_legalize {before {droppable {}}} {
  upvar out out block block eco_max_move eco_max_move pass pass
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set reverted {}
  for {set round 0} {1} {incr round} {
    set log $out/legalize_bound_${pass}_$round.log
    if {![catch {tee -file $log [list detailed_placement -max_displacement $eco_max_move]} message]} {
      break
    }
    set failed [regexp -all -inline -line {DPL-0035\]\s+(\S+)} [exec cat $log]]
    if {[llength $failed] == 0 || $round >= 4} {
      error "ECO legalization within $eco_max_move um failed: $message"
    }
    set resized 0
    foreach {match name} $failed {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO legalization named $name, which is not in the block"
      }
      if {$name in $droppable} {
        puts "ECO: $name does not fit within $eco_max_move um; taken out again"
        drop_buffer $inst 1
        incr resized
        continue
      }
      if {![dict exists $before $name]} continue
      lassign [dict get $before $name] master x y orient
      puts "ECO: $name does not fit within $eco_max_move um as [[$inst getMaster] getName]; back to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
      # setOrient keeps the origin, not the corner, so it goes before setLocation
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      lappend reverted $inst
      incr resized
    }
    if {$resized == 0} {
      # only new buffers are left out: they are placed without the bound
      legalize
      break
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $reverted
}

# Repair passes. A cell sent back by the bound is held in the next pass, so that repair buffers
# its net instead.
global_route -start_incremental
set held {}
for {set pass 0} {$pass < $eco_passes} {incr pass} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  if {$pass == 0} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  }
  set reverted [bounded_legalize $before]
  puts "ECO: pass $pass sent [llength $reverted] resized cells back to their routed masters"
  if {[llength $reverted] == 0} break
  foreach inst $reverted {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# One buf_6 on each net that repair leaves within the slew margin, which repair_design does not
# buffer where the driver is at its largest size or the loads sit behind a long wire. Loads that
# lie together (eco_cluster_span) and far from the driver (eco_cluster_distance) get the buffer
# at their centre; elsewhere it goes beside the driver. A buffer that does not fit within the
# bound is taken out again.
set eco_cluster_span 80
set eco_cluster_distance 150
proc buffer_slow_nets {} {
  upvar block block dbu dbu slew_margin slew_margin out out eco_cluster_span span eco_cluster_distance distance
  set report $out/slew_left.txt
  report_check_types -max_slew -max_count 2000 -digits 4 > $report
  set nets [dict create]
  set lines 0
  foreach line [split [exec cat $report] \n] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)$} $line -> name limit slew slack]} {
      error "ECO: slew report line not understood: $line"
    }
    incr lines
    if {$slack >= $limit * $slew_margin / 100.0} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "ECO: the slew report names $name, which is not a pin of the block"
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  if {$lines == 0} {
    error "ECO: the slew report ($report) lists no pin"
  }
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  set added {}
  dict for {name net} $nets {
    set dnet [sta::sta_to_db_net $net]
    if {[$dnet isSpecial] || [$dnet isDoNotTouch] || [llength [$dnet getBTerms]] > 0} {
      puts "ECO: slew on $name, a net that takes no buffer (special, held or on a port)"
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $drivers] != 1 || [llength $loads] == 0} {
      puts "ECO: slew on $name, a net without one driving cell and its loads"
      continue
    }
    set driver [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
    set xs {}
    set ys {}
    foreach pin $loads {
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$driver getLocation] dx dy
    set dx [expr {$dx / double($dbu)}]
    set dy [expr {$dy / double($dbu)}]
    set load_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$load_span <= $span && abs($cx - $dx) + abs($cy - $dy) >= $distance} {
      set x $cx
      set y $cy
      set where "at its loads"
    } else {
      set x $dx
      set y $dy
      set where "beside [$driver getName]"
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net $net -load_pins $loads \
      -location [list [format %.3f $x] [format %.3f $y]] -buffer_name eco_slew -net_name eco_slew_net
    set buffer [sta::sta_to_db_inst [[lindex [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"] 0] instance]]
    if {[dict exists $known [$buffer getName]] || [[$buffer getMaster] getName] ne "sky130_fd_sc_hd__buf_6"} {
      error "ECO: no new buffer drives [get_full_name [lindex $loads 0]] after insert_buffer on $name"
    }
    puts "ECO: buf_6 [$buffer getName] on $name ([llength $loads] loads), $where"
    lappend added [$buffer getName]
  }
  return $added
}
set pass slew
set added [buffer_slow_nets]
puts "ECO: [llength $added] nets near the slew limit buffered"
if {[llength $added] > 0} {
  set reverted [bounded_legalize $before $added]
  if {[llength $reverted] > 0} {
    error "ECO: the slew buffers' legalization sent resized cells back: [lmap inst $reverted {$inst getName}]"
  }
}
check_orientations $block

# Legality only here: antenna diodes from the route stage may stand beside a tie cell without
# its padding, which sign-off's DRC judges as npc.2.
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement -verbose
set_placement_padding -masters $tie_master -left 1 -right 1
connect_supplies

# Past eco_net_limit changed nets an incremental route does not settle, so every signal wire
# goes and the block gets a new global route.
set changed [changed_nets $block $before]
if {[dict size $changed] <= $eco_net_limit} {
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: incremental route of [dict size $changed] nets"
} else {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "ECO: over $eco_net_limit changed nets, $rerouted nets routed again from a new global route"
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 -verbose
}
global_route -end_incremental -allow_congestion

# kept only where flow/eco_choose.sh finds it better on its own extraction
eco_finish
