# Conch-DEMOD timing ECO on the routed database: repair on extracted parasitics, then route the changed nets
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/antenna_nets.tcl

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
# Repair on extracted wires gives the nets that it makes no parasitics of their own, and in
# closing-2 it put clkbuf_1 wire buffers on 500 um nets (3.3 ns of slew at sign-off).
set_dont_use [concat $dont_use sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2]
set_placement_padding -masters $tie_master -left 1 -right 1
# the farthest a resized cell may move in legalization, across and up or down (whole um, so one
# row of 2.72 um up or down; below)
set eco_max_move {10 3}
# repair passes, each after the last one's cells sent back (below)
set eco_passes 3

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
set_wire_estimates

report_worst_slack -max -digits 3 > $out/before.txt
report_worst_slack -min -digits 3 >> $out/before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/before.txt

remove_fillers

# cells before repair, to find what repair moves, resizes or adds
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Every standard cell's orientation must agree with its row's, or its supply rails land on the
# wrong ones: closing-5's ECO sent five cells back to their routed place after the legalizer had
# moved them a row and flipped them, without their routed orientation, and sign-off found a VDD
# to VSS short on met1 at u_timing.u_middle._4294_.
proc check_orientations {block} {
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
    error "[llength $bad] cells disagree with their rows' orientation: [join [lrange $bad 0 19] {, }]"
  }
  puts "ECO: every cell agrees with its row's orientation"
}

# Only new and resized cells move in legalization, and a resized cell at most eco_max_move from
# where it was; every other cell is locked where it was routed. Closing-4's database showed why:
# with no bound, o221ai_2 u_timing.u_middle._3729_, sized to o221ai_4, found no gap beside it and
# moved 101 um, its a22oi_1 driver then saw 3.77 ns of slew and setup fell to -2.70 ns on
# extracted wires; freeing the neighbours within 20 um instead moved 68 cells 10 to 50 um,
# antenna diodes among them, for 207 electrical misses and -1.78 ns. A resized cell that cannot
# be placed within the bound goes back to its routed master and place; a new buffer may move
# further, since all its wires are new. Returns the cells sent back.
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
        drop_buffer $inst
        incr resized
        continue
      }
      if {![dict exists $before $name]} continue
      lassign [dict get $before $name] master x y orient
      puts "ECO: $name does not fit within $eco_max_move um as [[$inst getMaster] getName]; back to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
      # setOrient keeps the cell's origin, not its corner, so it comes first (set after the
      # place, MX moved a cell down a row)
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

# Takes out a buffer that was just inserted: its loads go back to its input net, whose wires go
# too, so that it is routed again as it now stands.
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
    error "ECO: [$inst getName] is not a buffer with both nets"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

# Repair on the extracted wires. A cell sent back by the bound is held (dont_touch) in the next
# pass, so that repair buffers its net instead: closing-5's first bounded trial sent back 54 of
# the 78 resized cells, the drivers of the worst nets among them.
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

# Nets that repair_design leaves within the margin of the slew limit each get one buffer. It
# neither buffers a net whose driver is at its largest size (closing-6: mux2i_4 u_synth._4649_,
# 0.554 ns at a nand2_1 91 um away), nor one whose loads cluster behind a long wire from a buffer
# (buf_12 wire2267, 0.543 ns at nine loads 420 um away), and the driver of a cell sent back above
# keeps its slew (buf_4 u_timing.u_middle._284_, 0.557 ns at ten loads); those three nets held
# 16 of closing-6's 43 pins over the limit through all its repair passes. Where the loads lie
# together (eco_cluster_span) and far from the driver (eco_cluster_distance), the buffer goes to
# their centre and takes the far end of the wire; elsewhere it goes beside the driver, which then
# drives only its input. It is legalized within the bound above and taken out again where it does
# not fit: a trial that let cells move 30 um sent them into crowded rows whose rerouted nets came
# out 20 times their span (0.093 pF on a 20 um net, 2.78 ns of slew; runs/closing-7.rst). The
# worst pins come from the report of slew checks, whose lines are all read; a line that does not
# parse stops the stage.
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

set far {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master x y
  lassign [$inst getLocation] nx ny
  set moved [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
  if {$moved > 0} {
    lappend far "$name [format %.1f $moved] um"
  }
}
puts "ECO: [llength $far] cells moved in legalization: [join $far {, }]"
# The route stage's antenna diodes may stand beside a tie cell without its padding (closing-2:
# DPL-0033 on two diodes at u_deskew.ram1's pins), so this check holds legality only, as the
# route stage's last one does; sign-off's DRC judges the npc.2 rule behind the padding.
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement -verbose
set_placement_padding -masters $tie_master -left 1 -right 1
connect_supplies

# The wires of every net on a new, resized or moved cell go, and those nets are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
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
# An incremental route of 16,645 changed nets had not settled after 20 minutes (route-2), so past
# eco_net_limit every signal wire goes and the block gets a new global route, as a whole.
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets changed"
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

# The global router marks every guide of a net that it routes through an overflowing gcell, and
# the detailed router refuses such guides (DRT-0352). After the ECO's incremental route, which
# ends with congestion allowed, repair_antennas reroutes its nets in that state: closing-4's ECO
# stopped so on the guides of 9 antenna nets (328 guides), whose first detailed route had been
# clean. Those guides are made again, the same shapes without the mark, and the detailed router
# routes the nets through them; a trial on closing-4's ECO database routed them to 0 violations.
proc unmark_congested_guides {block} {
  set count 0
  set nets 0
  foreach net [$block getNets] {
    set marked 0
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
      set marked 1
    }
    incr nets $marked
  }
  puts "ECO: $count congested guides on $nets nets made again without the mark"
  return $count
}

# Detailed routing of the changed nets can stop on a pin of an unchanged cell that has lost its
# access (closing-2: DRT-1231 on a flop's RESET_B). The wires of that cell's nets then go too, they
# get new guides, and routing runs again.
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
      puts "ECO: $pin has no access point; the nets of [$inst getName] are routed again"
    }
    global_route -end_incremental -allow_congestion
  }
  error "detailed routing still found pins without access after $attempt attempts"
}
route_changed $out/route_drc.rpt

# antennas on the rerouted nets
# Closing-4's ECO trial left 9, then 2, then 1 antenna net over two rounds, so the ECO takes
# rounds of its own; a database with any left is not kept (the end of this script).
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

# Antenna repair after routing places its diodes without the tie cells' padding, and closing-2
# failed the padding check on two diodes at an SRAM pin. The padding stands in for the npc.2 rule,
# which sign-off's DRC judges on the layout itself, so the final check holds legality only.
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement -verbose
set antenna_left [check_antennas -report_file $out/antenna.txt]

# The stage keeps this result only if its own extraction shows it better than the routed
# database (flow/eco_measure.tcl and the eco target).
write_db $out/${top}_repaired.odb
write_def $out/${top}_repaired.def
write_verilog $out/${top}_repaired.v
save_image -resolution 2 [file normalize $out/${top}_repaired.png]
if {$antenna_left > 0} {
  error "ECO: $antenna_left antenna nets left after $eco_antenna_rounds rounds (antenna.txt), so the routed database stays"
}
