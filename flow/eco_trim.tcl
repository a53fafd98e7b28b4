# Conch-DEMOD trim ECO on the slew ECO's database: the nets still over the slew limit on its
# extraction get one of two fixes that the slew ECO does not make. A driver is sized up together
# with the drivers of those of its inputs that the larger cell would take over the margin: on
# closing-8, a311oi_2 in place of a311oi_1 u_carrier._934_ brings its net from 0.509 to 0.381 ns
# on the extracted wires but the net into its C1 pin from 0.434 to 0.563 ns, and with its driver,
# nor4_1 u_carrier._933_, sized to nor4_2 that net reads 0.408 ns. Where no size serves, the loads
# far beyond the rest go to a buffer at the nearest of the other loads, so that the driver no
# longer carries their wire: on closing-8, buf_8 wire2793 drives 24 antenna diodes within 80 um
# and the din0[29] pins of u_deskew.ram3 (63 um) and ram1 (323 um), at 0.502 and 0.503 ns, with no
# room for a larger cell or a buffer beside it. Room is made as in the slew ECO
# (flow/eco_room.tcl), and the changed nets are routed again in the same way.
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/antenna_nets.tcl
source [file dirname [info script]]/eco_room.tcl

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
set_dont_use [concat $dont_use sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2]

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
set_wire_estimates

# How far, in um along a row and in rows up or down, a resized cell or a pushed neighbour may move,
# how far a new buffer may go, and the most that one fix may move its cell and the neighbours it
# pushes, summed: the slew ECO's bounds (flow/eco_slew.tcl gives their reasons).
set slew_reach 10
set slew_rows 2
set buffer_reach 20
set buffer_rows 4
set slew_move_limit 12
set buffer_move_limit 30
# A load lies far beyond the rest when it is twice the median load's distance from the driver,
# and at least this far, in um; the buffer that takes such loads.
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
# every pin of a repaired net stays this far under its limit, as slew_margin (percent) says
set target_share [expr {1.0 - $slew_margin / 100.0}]
# The nets taken are those within 1% of their limit, no more: every change reroutes the nets of
# the cells it moves, and the slew ECO's second round on closing-8, which changed 19 drivers,
# left 21 misses on rerouted nets in place of 4.
set trim_share 0.99

report_worst_slack -max -digits 3 > $out/before.txt
report_worst_slack -min -digits 3 >> $out/before.txt

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
room_build $block
# The global router follows every change from here, so that the moved and new cells' nets get new
# guides when it ends.
global_route -start_incremental

# The nets to repair, worst first, from the report of slew checks, whose lines are all read; the
# SRAM pins whose 40 ps limit the SDC's 0.5 ns replaces are left out, as in flow/eco_measure.tcl.
set report $out/slew_before.txt
report_check_types -max_slew -max_count 5000 -digits 4 > $report
set nets {}
set seen [dict create]
set lines 0
foreach line [split [exec cat $report] \n] {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit|^-+$} $line]} continue
  if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)$} $line -> name limit slew slack]} {
    error "trim ECO: slew report line not understood: $line"
  }
  incr lines
  if {[string match *.macro/* $name] && $limit < 0.05} continue
  if {$slew <= $limit * $trim_share} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "trim ECO: the slew report names $name, which is not a pin of the block"
  }
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} continue
  dict set seen $net_name 1
  lappend nets [list $net_name $slew $limit]
}
if {$lines == 0} {
  error "trim ECO: the slew report ($report) lists no pin"
}
puts "trim ECO: [llength $nets] nets within 1% of their limit or over it"

# the worst slew over the pins of a net, and its limit's share
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# the larger sizes of a cell's family in the library, smallest first, that are not dont_use
proc larger_sizes {master_name} {
  global dont_use
  if {![regexp {^(.*_)(\d+)$} $master_name -> family size]} {
    return {}
  }
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet ${family}*] {
    set name [get_name $lib_cell]
    set rest [string range $name [string length $family] end]
    if {![string is digit -strict $rest] || $rest <= $size} continue
    set banned 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {!$banned} {
      lappend sizes [list $rest $name]
    }
  }
  set result {}
  foreach entry [lsort -integer -index 0 -unique $sizes] {
    lappend result [lindex $entry 1]
  }
  return $result
}

# The nets into a cell's inputs, which a larger cell loads more: their worst slew must stay under
# the margin too.
proc input_nets {inst} {
  set result {}
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend result $net
    }
  }
  return $result
}

# Takes out a buffer that was just inserted: its loads go back to its input net.
proc drop_buffer {inst} {
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input in {{} NULL} || $output in {{} NULL}} {
    error "trim ECO: [$inst getName] is not a buffer with both nets"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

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

# Every standard cell's orientation must agree with its row's (closing-5's VDD to VSS short).
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set bad {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set y [lindex [$inst getLocation] 1]
  if {![dict exists $rows $y]} {
    lappend bad "[$inst getName] (on no row)"
    continue
  }
  set row [dict get $rows $y]
  set orient [$inst getOrient]
  if {!(($row eq "R0" && $orient in {R0 MY}) || ($row eq "MX" && $orient in {MX R180}))} {
    lappend bad "[$inst getName] ($orient on a $row row)"
  }
}
if {[llength $bad] > 0} {
  error "trim ECO: [llength $bad] cells disagree with their rows' orientation: [join [lrange $bad 0 19] {, }]"
}
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement -verbose
set_placement_padding -masters $tie_master -left 1 -right 1

set far {}
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] nx ny
    lappend far "$name [format %.2f [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]] um"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set changed [$net getName] $net
  }
}
puts "trim ECO: [llength $far] cells moved or resized: [join $far {, }]"
puts "trim ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets routed again"
connect_supplies

dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# The detailed route and its retries are the ECO stage's (flow/eco.tcl): guides that the global
# router marks congested are made again without the mark, and a pin that loses its access point
# has its cell's nets routed again.
proc unmark_congested_guides {block} {
  set count 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set box [$guide getBox]
      set spec [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isConnectedToTerm] [$guide isJumper]]
      odb::dbGuide_destroy $guide
      lassign $spec layer via_layer x0 y0 x1 y1 term jumper
      set copy [odb::dbGuide_create $net $layer $via_layer [odb::Rect guide_box $x0 $y0 $x1 $y1] 0]
      $copy setIsConnectedToTerm $term
      $copy setIsJumper $jumper
      incr count
    }
  }
  puts "trim ECO: $count congested guides made again without the mark"
  return $count
}
proc route_changed {report} {
  upvar out out droute_iterations iterations block block
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set log $out/droute_attempt_$attempt.log
    if {![catch {tee -file $log [list detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1]} message]} {
      return
    }
    if {[regexp {DRT-0352} [exec cat $log]]} {
      if {[unmark_congested_guides $block] == 0} {
        error "detailed routing stopped on congested guides, but no guide is marked: $message"
      }
      continue
    }
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [exec cat $log]]
    if {[llength $pins] == 0} {
      error "detailed routing stopped: $message"
    }
    global_route -start_incremental
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed routing named $pin, whose cell is not in the block"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "trim ECO: $pin has no access point; the nets of [$inst getName] are routed again"
    }
    global_route -end_incremental -allow_congestion
  }
  error "detailed routing still found pins without access after $attempt attempts"
}
route_changed $out/route_drc.rpt

set eco_antenna_rounds 4
for {set round 0} {$round < $eco_antenna_rounds && [check_antennas]} {incr round} {
  set held [release_nets]
  repair_antennas $diode_master -ratio_margin $antenna_margin
  hold_nets $held
  connect_supplies
  route_changed $out/route_drc_$round.rpt
}

filler_placement $fill_masters
connect_supplies
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement -verbose
set antenna_left [check_antennas -report_file $out/antenna.txt]

write_db $out/${top}_repaired.odb
write_def $out/${top}_repaired.def
write_verilog $out/${top}_repaired.v
save_image -resolution 2 [file normalize $out/${top}_repaired.png]
if {$antenna_left > 0} {
  error "trim ECO: $antenna_left antenna nets left after $eco_antenna_rounds rounds (antenna.txt), so the database it was given stays"
}
