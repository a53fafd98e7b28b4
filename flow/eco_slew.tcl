# Conch-DEMOD slew ECO on the ECO stage's database. Each net within the slew margin gets the
# smallest larger driver that brings it under on the extracted parasitics, or, beside a driver
# at its largest size, a buffer. Room comes from pushing the neighbours along their rows
# (flow/eco_room.tcl), since the rows beside these drivers are full.
set eco_label "slew ECO"
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/eco_room.tcl

# reach along a row in um, and rows up or down, of a resized driver or a pushed neighbour
set slew_reach 10
set slew_rows 2
# a new buffer's input net is short wherever it stands
set buffer_reach 20
set buffer_rows 4
# Most that one fix may move its cell and the neighbours it pushes, summed, in um. Cells moved
# further came out with far slower nets once routed again.
set slew_move_limit 12
set buffer_move_limit 30
# buffer beside a driver at its largest size: buf_8, or one size up from a large buffer
proc slew_buffer_for {master} {
  if {[regexp {^sky130_fd_sc_hd__(?:clk)?buf_(\d+)$} $master -> size] && $size >= 6} {
    return [expr {$size >= 8 ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__buf_12"}]
  }
  return sky130_fd_sc_hd__buf_8
}
set target_share [expr {1.0 - $slew_margin / 100.0}]

report_worst_slack -max -digits 3 > $out/before.txt
report_worst_slack -min -digits 3 >> $out/before.txt

remove_fillers
set before [cell_places $block]
room_build $block
# from here the global router follows every change, so moved and new cells get new guides
global_route -start_incremental

set nets [slew_report_nets $out/slew_before.txt $target_share]
puts "slew ECO: [llength $nets] nets over [expr {round((1.0 - $target_share) * 100)}]% under their limit"

set resized 0
set buffered 0
set left {}
foreach entry $nets {
  lassign $entry net_name slew limit
  set net [get_nets $net_name]
  set target [expr {$limit * $target_share}]
  set dnet [sta::sta_to_db_net $net]
  if {[$dnet isSpecial] || [$dnet isDoNotTouch] || [llength [$dnet getBTerms]] > 0} {
    puts "slew ECO: $net_name ([format %.3f $slew] ns) is special, held or on a port; left"
    lappend left $net_name
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    puts "slew ECO: $net_name has no single driving cell; left"
    lappend left $net_name
    continue
  }
  set driver_pin [lindex $drivers 0]
  set driver [$driver_pin instance]
  set dinst [sta::sta_to_db_inst $driver]
  set old_master [[$dinst getMaster] getName]
  if {[[$dinst getMaster] isBlock] || [$dinst isDoNotTouch] || ![room_movable $dinst]} {
    puts "slew ECO: $net_name is driven by [$dinst getName], which may not change; left"
    lappend left $net_name
    continue
  }
  set old_box [$dinst getBBox]
  set old_location [$dinst getLocation]
  set old_orient [$dinst getOrient]
  # smallest larger size that keeps this net and the cell's input nets under the margin
  set chosen {}
  foreach size [larger_sizes $old_master] {
    replace_cell $driver $size
    set worst [net_slew $net]
    foreach input [input_nets $driver] {
      set worst [expr {max($worst, [net_slew $input])}]
    }
    if {$worst <= $target} {
      set chosen $size
      break
    }
  }
  if {$chosen ne ""} {
    set moved [room_place $dinst $slew_reach $slew_rows $slew_reach $slew_move_limit]
    if {$moved >= 0} {
      puts "slew ECO: $net_name [format %.3f $slew] ns: [$dinst getName] $old_master to $chosen ([format %.3f [net_slew $net]] ns), moved $moved um with its neighbours"
      incr resized
      continue
    }
    puts "slew ECO: $net_name: no room within $slew_reach um for [$dinst getName] as $chosen"
  }
  replace_cell $driver $old_master
  $dinst setOrient $old_orient
  $dinst setLocation {*}$old_location
  # a buffer beside the driver, taking every load
  set known [dict create]
  set location [list [expr {([$old_box xMin] + [$old_box xMax]) / 2.0 / $dbu}] [expr {[$old_box yMin] / double($dbu)}]]
  set slew_buffer [slew_buffer_for $old_master]
  insert_buffer -buffer_cell $slew_buffer -net $net -load_pins $loads -location $location \
    -buffer_name eco_slew_fix -net_name eco_slew_fix_net
  set buffer_pin [lindex [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"] 0]
  set buffer [sta::sta_to_db_inst [$buffer_pin instance]]
  if {$buffer eq $dinst || [[$buffer getMaster] getName] ne $slew_buffer} {
    error "slew ECO: no new buffer drives [get_full_name [lindex $loads 0]] after insert_buffer on $net_name"
  }
  room_add $buffer
  set moved [room_place $buffer $buffer_reach $buffer_rows $slew_reach $buffer_move_limit]
  if {$moved < 0} {
    puts "slew ECO: $net_name [format %.3f $slew] ns: no room within $buffer_reach um for a buffer beside [$dinst getName]; left"
    room_forget $buffer [[$buffer getBBox] yMin]
    drop_buffer $buffer
    lappend left $net_name
    continue
  }
  puts "slew ECO: $net_name [format %.3f $slew] ns: [$buffer getName] beside [$dinst getName] ($old_master), [llength $loads] loads, moved $moved um with its neighbours"
  incr buffered
}
puts "slew ECO: $resized drivers sized up, $buffered buffers added, [llength $left] nets left: [join $left {, }]"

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
