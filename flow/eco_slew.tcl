# Conch-DEMOD slew ECO on the ECO stage's database: each net whose slew its extraction puts within
# the margin of the limit gets a larger driver, or, where the driver is at its largest size, a
# buffer beside it; the cell keeps its place or moves a few sites, and its neighbours are pushed
# along the row to make room (flow/eco_room.tcl). Then the changed nets are routed again.
#
# Why: the ECO stage's repair on extracted wires left closing-7 with 43 pins over the 0.5 ns limit
# at ss on ten nets. It sizes up or buffers only where the legalizer finds free sites within 10 um,
# and beside these drivers the rows are full (no free site within 10 um of u_timing.u_middle._284_,
# u_synth._4649_ or u_synth._3166_); its buffers that found no room were taken out again. A larger
# driver leaves its net's wires as they are, so the extracted parasitics tell its slew before the
# change is routed; the size chosen is the smallest that brings every pin of the net under the
# margin on those parasitics.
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

# How far, in um along a row and in rows up or down, a resized driver or a pushed neighbour may
# move. Taps stand every 14 um on each row and no push passes one, so a full row between two taps
# has no room to give: the first trial on closing-7's database, on the driver's row and the rows
# beside it, found none for 26 of 59 nets.
set slew_reach 10
set slew_rows 2
# A new buffer's input net is short wherever it stands, so it may go further; the neighbours it
# pushes move no more than slew_reach.
set buffer_reach 20
set buffer_rows 4
# The most that a fix may move its cell and the neighbours it pushes, summed, in um. The first
# routed round on closing-7's ECO database took its misses from 43 to 17, but 9 of the 17 were on
# cells that a fix had moved far: nor2_2 u_timing.u_time._2718_ (22.5 um, 2.22 ns routed, and
# -1.42 ns of setup), the buffer beside u_timing.u_time._2709_ (33.2 um, 1.10 ns) and xor2_4
# u_synth._2994_ (13.8 um, 0.53 ns). Of the rest, four were on the output of a flop pushed 4.6 um
# (0.71 ns) and four on two nets that found no room (runs/closing-8.rst).
set slew_move_limit 12
set buffer_move_limit 30
# The buffer for a driver at its largest size: buf_8, or, beside a buffer of size 6 or more, the
# next size up.
proc slew_buffer_for {master} {
  if {[regexp {^sky130_fd_sc_hd__(?:clk)?buf_(\d+)$} $master -> size] && $size >= 6} {
    return [expr {$size >= 8 ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__buf_12"}]
  }
  return sky130_fd_sc_hd__buf_8
}
# every pin of a repaired net stays this far under its limit, as slew_margin (percent) says
set target_share [expr {1.0 - $slew_margin / 100.0}]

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
    error "slew ECO: slew report line not understood: $line"
  }
  incr lines
  if {[string match *.macro/* $name] && $limit < 0.05} continue
  if {$slew <= $limit * $target_share} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "slew ECO: the slew report names $name, which is not a pin of the block"
  }
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} continue
  dict set seen $net_name 1
  lappend nets [list $net_name $slew $limit]
}
if {$lines == 0} {
  error "slew ECO: the slew report ($report) lists no pin"
}
puts "slew ECO: [llength $nets] nets over [expr {round((1.0 - $target_share) * 100)}]% under their limit"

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
    error "slew ECO: [$inst getName] is not a buffer with both nets"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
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
  # the smallest larger size that brings the net and the nets into the cell under the margin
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
  # a buffer beside the driver takes every load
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
  error "slew ECO: [llength $bad] cells disagree with their rows' orientation: [join [lrange $bad 0 19] {, }]"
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
puts "slew ECO: [llength $far] cells moved or resized: [join $far {, }]"
puts "slew ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets routed again"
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
  puts "slew ECO: $count congested guides made again without the mark"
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
      puts "slew ECO: $pin has no access point; the nets of [$inst getName] are routed again"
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
  error "slew ECO: $antenna_left antenna nets left after $eco_antenna_rounds rounds (antenna.txt), so the database it was given stays"
}
