# Conch-DEMOD trim ECO on the slew ECO's database, for the nets still within 1% of the slew
# limit. A driver is sized up together with the drivers of the inputs that the larger cell would
# take over the margin. Where no size serves, the loads far beyond the rest move to a buffer on
# the way to them, so that the driver no longer carries their wire.
set eco_label "trim ECO"
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/eco_room.tcl

# the slew ECO's reach and move limits
set slew_reach 10
set slew_rows 2
set buffer_reach 20
set buffer_rows 4
set slew_move_limit 12
set buffer_move_limit 30
# A load is far beyond the rest at twice the median load's distance from the driver, and at
# least far_load_distance um.
set far_load_distance 100
set far_buffer sky130_fd_sc_hd__buf_8
set far_step 20
# the rows' pitch and first row, to put a buffer on a row
set first_row [lindex [$block getRows] 0]
set row_origin [[$first_row getBBox] yMin]
set row_height [expr {[[$first_row getBBox] yMax] - [[$first_row getBBox] yMin]}]
foreach row [$block getRows] {
  set row_origin [expr {min($row_origin, [[$row getBBox] yMin])}]
}
set target_share [expr {1.0 - $slew_margin / 100.0}]
# Only the nets within 1% of the limit are taken, since every change reroutes the nets of the
# cells it moves, and those can come out worse.
set trim_share 0.99

report_worst_slack -max -digits 3 > $out/before.txt
report_worst_slack -min -digits 3 >> $out/before.txt

remove_fillers
set before [cell_places $block]
room_build $block
# from here the global router follows every change, so moved and new cells get new guides
global_route -start_incremental

set nets [slew_report_nets $out/slew_before.txt $trim_share]
puts "trim ECO: [llength $nets] nets within 1% of their limit or over it"

# Sizes the driver of net up, with the drivers of those of its input nets that the larger cell
# takes over the target; each such input driver's own inputs may not rise over the target or
# their present slew, whichever is higher. Returns the changes, a list of {instance old new}, or
# {} with every master as it was.
proc size_with_inputs {driver net target} {
  set old [get_name [get_lib_cells -of_objects $driver]]
  foreach size [larger_sizes $old] {
    replace_cell $driver $size
    if {[net_slew $net] > $target} continue
    set changes [list [list $driver $old $size]]
    set ok 1
    foreach input [input_nets $driver] {
      if {[net_slew $input] <= $target} continue
      set input_drivers [get_pins -quiet -of_objects $input -filter "direction==output"]
      if {[llength $input_drivers] != 1} {
        set ok 0
        break
      }
      set input_driver [[lindex $input_drivers 0] instance]
      set input_inst [sta::sta_to_db_inst $input_driver]
      if {$input_inst eq [sta::sta_to_db_inst $driver] || [[$input_inst getMaster] isBlock] ||
          [$input_inst isDoNotTouch] || ![room_movable $input_inst]} {
        set ok 0
        break
      }
      set input_old [get_name [get_lib_cells -of_objects $input_driver]]
      set before [dict create]
      foreach second [input_nets $input_driver] {
        dict set before [get_full_name $second] [net_slew $second]
      }
      set found 0
      foreach input_size [larger_sizes $input_old] {
        replace_cell $input_driver $input_size
        set fits [expr {[net_slew $input] <= $target}]
        foreach second [input_nets $input_driver] {
          if {[net_slew $second] > max($target, [dict get $before [get_full_name $second]])} {
            set fits 0
          }
        }
        if {$fits} {
          lappend changes [list $input_driver $input_old $input_size]
          set found 1
          break
        }
      }
      if {!$found} {
        replace_cell $input_driver $input_old
        set ok 0
        break
      }
    }
    if {$ok} {
      return $changes
    }
    foreach change [lreverse [lrange $changes 1 end]] {
      replace_cell [lindex $change 0] [lindex $change 1]
    }
  }
  replace_cell $driver $old
  return {}
}

set resized 0
set buffered 0
set left {}
foreach entry $nets {
  lassign $entry net_name slew limit
  set net [get_nets $net_name]
  set target [expr {$limit * $target_share}]
  set dnet [sta::sta_to_db_net $net]
  if {[$dnet isSpecial] || [$dnet isDoNotTouch] || [llength [$dnet getBTerms]] > 0} {
    puts "trim ECO: $net_name ([format %.3f $slew] ns) is special, held or on a port; left"
    lappend left $net_name
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    puts "trim ECO: $net_name has no single driving cell; left"
    lappend left $net_name
    continue
  }
  set driver [[lindex $drivers 0] instance]
  set dinst [sta::sta_to_db_inst $driver]
  if {[[$dinst getMaster] isBlock] || [$dinst isDoNotTouch] || ![room_movable $dinst]} {
    puts "trim ECO: $net_name is driven by [$dinst getName], which may not change; left"
    lappend left $net_name
    continue
  }
  set dbox [$dinst getBBox]
  set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2.0 / $dbu}]
  set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2.0 / $dbu}]

  # a larger driver, with the drivers of its inputs where needed, each given room
  set changes [size_with_inputs $driver $net $target]
  if {[llength $changes] > 0} {
    set placed 1
    set report {}
    foreach change $changes {
      lassign $change cell old new
      set moved [room_place [sta::sta_to_db_inst $cell] $slew_reach $slew_rows $slew_reach $slew_move_limit]
      if {$moved < 0} {
        set placed 0
        break
      }
      lappend report "[get_full_name $cell] $old to $new, moved $moved um"
    }
    if {$placed} {
      puts "trim ECO: $net_name [format %.3f $slew] ns to [format %.3f [net_slew $net]] ns: [join $report {; }]"
      incr resized [llength $changes]
      continue
    }
    # A cell that found no room goes back to its old size; one already placed keeps its new
    # place, which is legal for the smaller cell too.
    foreach change $changes {
      replace_cell [lindex $change 0] [lindex $change 1]
    }
    puts "trim ECO: $net_name: no room within $slew_reach um for [join [lmap change $changes {get_full_name [lindex $change 0]}] { and }] at the larger sizes"
  }

  # the far loads to a buffer at the nearest of the others
  set distances {}
  foreach pin $loads {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set pin_box [[sta::sta_to_db_pin $pin] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    lappend distances [list $pin [expr {abs($px - $dx) + abs($py - $dy)}] $px $py]
  }
  set sorted [lsort -real -index 1 $distances]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
  set threshold [expr {max(2.0 * $median, $far_load_distance)}]
  set far {}
  set near {}
  foreach entry $sorted {
    if {[lindex $entry 1] > $threshold} {
      lappend far $entry
    } else {
      lappend near $entry
    }
  }
  if {[llength $far] == 0 || [llength $near] == 0} {
    puts "trim ECO: $net_name [format %.3f $slew] ns: no size serves and no load lies far beyond the rest; left"
    lappend left $net_name
    continue
  }
  set fx [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far]}]
  set fy [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 3}]] / [llength $far]}]
  set best {}
  foreach entry $near {
    set d [expr {abs([lindex $entry 2] - $fx) + abs([lindex $entry 3] - $fy)}]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d [lindex $entry 2] [lindex $entry 3]]
    }
  }
  set far_pins [lmap entry $far {lindex $entry 0}]
  insert_buffer -buffer_cell $far_buffer -net $net -load_pins $far_pins \
    -location [list [format %.3f [lindex $best 1]] [format %.3f [lindex $best 2]]] \
    -buffer_name eco_trim_far -net_name eco_trim_far_net
  set buffer_pin [lindex [get_pins -of_objects [get_nets -of_objects [lindex $far_pins 0]] -filter "direction==output"] 0]
  set buffer [sta::sta_to_db_inst [$buffer_pin instance]]
  if {$buffer eq $dinst || [[$buffer getMaster] getName] ne $far_buffer} {
    error "trim ECO: no new buffer drives [get_full_name [lindex $far_pins 0]] after insert_buffer on $net_name"
  }
  room_add $buffer
  # Room is sought at the nearest other load first, then at steps of far_step um along the way to
  # the far loads, up to half of it, since the buffer splits the wire wherever it stands there.
  set steps [expr {int(ceil(([lindex $best 0] / 2.0) / $far_step))}]
  set moved -1
  for {set step 0} {$step <= $steps && $moved < 0} {incr step} {
    set share [expr {$steps == 0 ? 0.0 : 0.5 * $step / double($steps)}]
    set x [expr {[lindex $best 1] + ($fx - [lindex $best 1]) * $share}]
    set y [expr {[lindex $best 2] + ($fy - [lindex $best 2]) * $share}]
    set row_y [expr {$row_origin + int(round(($y * $dbu - $row_origin) / double($row_height))) * $row_height}]
    if {![dict exists $room_rows $row_y]} continue
    set box [$buffer getBBox]
    room_forget $buffer [$box yMin]
    lassign [$buffer getLocation] lx ly
    $buffer setLocation [expr {$lx + int(round($x * $dbu)) - ([$box xMin] + [$box xMax]) / 2}] [expr {$ly + $row_y - [$box yMin]}]
    room_add $buffer
    set moved [room_place $buffer $buffer_reach $buffer_rows $slew_reach $buffer_move_limit]
  }
  if {$moved < 0} {
    puts "trim ECO: $net_name [format %.3f $slew] ns: no room within $buffer_reach um of the way to its far loads; left"
    room_forget $buffer [[$buffer getBBox] yMin]
    drop_buffer $buffer
    lappend left $net_name
    continue
  }
  puts "trim ECO: $net_name [format %.3f $slew] ns: [$buffer getName] takes [llength $far_pins] loads beyond [format %.0f $threshold] um ([join [lmap pin $far_pins {get_full_name $pin}] {, }]), moved $moved um with its neighbours"
  incr buffered
}
puts "trim ECO: $resized cells sized up, $buffered buffers added, [llength $left] nets left: [join $left {, }]"

check_orientations $block
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement -verbose
set_placement_padding -masters $tie_master -left 1 -right 1

set changed [changed_nets $block $before]
connect_supplies
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

eco_finish
