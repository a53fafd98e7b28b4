# Conch-DEMOD: the ECO stages' common start and procedures, sourced by flow/eco.tcl,
# flow/eco_slew.tcl and flow/eco_trim.tcl after they set eco_label
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/antenna_nets.tcl

set out $::env(STAGE_DIR)
set sram_libs $::env(SRAM_LIBS)
file mkdir $out

# routed database, both corners, extracted parasitics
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
# Repair on extracted wires gives the nets it makes no parasitics, and then picks the smallest
# buffers for long wires, so those are kept out.
set_dont_use [concat $dont_use sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2]

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
set_wire_estimates

# master, place and orientation of every cell
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# A cell flipped against its row lands its rails on the wrong supplies, and check_placement does
# not flag it.
proc check_orientations {block} {
  global eco_label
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
    error "$eco_label: [llength $bad] cells disagree with their rows' orientation: [join [lrange $bad 0 19] {, }]"
  }
  puts "$eco_label: every cell agrees with its row's orientation"
}

# Takes out a buffer that was just inserted, its loads back on its input net. With
# reroute_input, the input net's wires go too, so that it is routed again as it now stands.
proc drop_buffer {inst {reroute_input 0}} {
  global eco_label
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
    error "$eco_label: [$inst getName] is not a buffer with both nets"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {$reroute_input && [$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

# worst slew over the pins of a net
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

# larger sizes of a cell's family that are not dont_use, smallest first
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

# nets into a cell's inputs, which a larger cell loads more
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

# Nets with a pin above share of its slew limit, worst first, as {net slew limit}. Every line of
# the report must parse. The SRAM pins whose 40 ps limit the SDC replaces are left out.
proc slew_report_nets {report share} {
  global eco_label
  report_check_types -max_slew -max_count 5000 -digits 4 > $report
  set nets {}
  set seen [dict create]
  set lines 0
  foreach line [split [exec cat $report] \n] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)$} $line -> name limit slew slack]} {
      error "$eco_label: slew report line not understood: $line"
    }
    incr lines
    if {[string match *.macro/* $name] && $limit < 0.05} continue
    if {$slew <= $limit * $share} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "$eco_label: the slew report names $name, which is not a pin of the block"
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1
    lappend nets [list $net_name $slew $limit]
  }
  if {$lines == 0} {
    error "$eco_label: the slew report ($report) lists no pin"
  }
  return $nets
}

# Nets on a new, resized or moved cell, and nets left without wires; the moved and resized cells
# are printed with their distance.
proc changed_nets {block before} {
  global eco_label dbu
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
  puts "$eco_label: [llength $far] cells moved or resized: [join $far {, }]"
  puts "$eco_label: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets routed again"
  return $changed
}

# The global router marks every guide of a net that it routes through an overflowing gcell, and
# the detailed router refuses such guides (DRT-0352). The same shapes are made again unmarked.
proc unmark_congested_guides {block} {
  global eco_label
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
  puts "$eco_label: $count congested guides on $nets nets made again without the mark"
  return $count
}

# Detailed routing of the changed nets can stop on a pin of an unchanged cell without an access
# point (DRT-1231). That cell's nets then lose their wires and get new guides, and routing runs
# again.
proc route_changed {report} {
  global eco_label out droute_iterations block
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set log $out/droute_attempt_$attempt.log
    if {![catch {tee -file $log [list detailed_route -output_drc $report -droute_end_iter $droute_iterations -verbose 1]} message]} {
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
      puts "$eco_label: $pin has no access point; the nets of [$inst getName] are routed again"
    }
    global_route -end_incremental -allow_congestion
  }
  error "detailed routing still found pins without access after $attempt attempts"
}

# Detailed route, antenna rounds, fill, and the repaired database. Rerouted nets can break the
# antenna rule again, so antennas get rounds of their own, and a database with any left is not
# kept. Antenna diodes are placed without the tie cells' padding, which stands in for npc.2 and
# is judged by sign-off's DRC, so the last placement check holds legality only.
proc eco_finish {} {
  global eco_label out top tie_master diode_master antenna_margin fill_masters
  route_changed $out/route_drc.rpt
  set antenna_rounds 4
  for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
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
    error "$eco_label: $antenna_left antenna nets left after $antenna_rounds rounds (antenna.txt), so the database it was given stays"
  }
}
