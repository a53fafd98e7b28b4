# Conch-DEMOD lock ECO: detailed route of the changed nets, antennas and fill, from the database
# that eco/lock/lock_eco.tcl leaves with new guides.
# A detailed route that stops on a pin without an access point (DRT-1231) leaves the session in a
# state from which a second detailed route reroutes the whole block. So the pin goes into
# BLOCKED and the session ends with status 3; the next session starts again from the same
# database and first takes the wires off every net of the cells listed there.
# env: STAGE_DIR, PRE_ROUTE_DB, BLOCKED, THREADS
source [file dirname [info script]]/../../flow/settings.tcl
source [file dirname [info script]]/../../flow/backend.tcl
source [file dirname [info script]]/../../flow/antenna_nets.tcl

set out $::env(STAGE_DIR)
set blocked_file $::env(BLOCKED)
read_db $::env(PRE_ROUTE_DB)
set_thread_count $threads
set block [ord::get_db_block]

# nets of the cells that an earlier session found without access
set blocked {}
if {[file exists $blocked_file]} {
  set file [open $blocked_file]
  set blocked [split [string trim [read $file]] \n]
  close $file
}
if {[llength $blocked] > 0} {
  global_route -start_incremental
  foreach pin $blocked {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "lock route: $pin names no cell of the block"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "lock route: the nets of [$inst getName] are routed again, for $pin"
  }
  global_route -end_incremental -allow_congestion
}

# Guides that the global router marks congested are made again without the mark, which the
# detailed router otherwise refuses (DRT-0352).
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
  puts "lock route: $count congested guides made again without the mark"
  return $count
}

# Clock nets keep their wires, since the trunk's rule and the tree's balance would not survive a
# new route, and so do supplies and the nets into the SRAMs.
proc clearable {net} {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

# nets named by the markers of a detailed route's violation report
proc violation_nets {report} {
  global block
  set nets [dict create]
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # words, not a Tcl list, which would drop the backslashes of bus bits
      foreach source [regexp -all -inline {\S+} $sources] {
        regsub {^(net|inst|iterm|bterm|obs|obstruction):} $source {} name
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          if {[clearable $net]} {
            dict set nets $net 1
          }
          continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [clearable $net]} {
            dict set nets $net 1
          }
        }
      }
    }
  }
  close $file
  return [list $count [dict keys $nets]]
}

# Violations that the router leaves take the wires off every net that their markers name, and
# those nets are routed again, at most twice.
proc route {report} {
  global out droute_iterations block blocked blocked_file
  for {set clearing 0} {$clearing < 3} {incr clearing} {
    set log [route_once $report]
    set counts [regexp -all -inline {Number of violations = (\d+)} [exec cat $log]]
    if {[llength $counts] == 0} {
      error "lock route: no violation count in $log"
    }
    if {![file exists $report]} {
      if {[lindex $counts end] != 0} {
        error "lock route: [lindex $counts end] violations and no report $report"
      }
      return
    }
    lassign [violation_nets $report] count nets
    puts "lock route: $count violations left, on [llength $nets] nets"
    if {$count == 0} {
      return
    }
    if {$clearing == 2 || [llength $nets] == 0} break
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
  }
  error "lock route: $count violations left after clearing their nets twice ($report)"
}

proc route_once {report} {
  global out droute_iterations block blocked blocked_file
  for {set attempt 0} {$attempt < 2} {incr attempt} {
    set log $out/droute_[file rootname [file tail $report]]_$attempt.log
    if {![catch {tee -file $log [list detailed_route -output_drc $report -droute_end_iter $droute_iterations -verbose 1]} message]} {
      return $log
    }
    if {[regexp {DRT-0352} [exec cat $log]] && [unmark_congested_guides $block] > 0} continue
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [exec cat $log]]
    if {[llength $pins] == 0} {
      error "lock route: detailed routing stopped: $message"
    }
    set file [open $blocked_file a]
    foreach {match pin} $pins {
      if {$pin in $blocked} {
        error "lock route: $pin still has no access point once its cell's nets were routed again"
      }
      puts $file $pin
      puts "lock route: $pin has no access point; the next session routes its cell's nets again"
    }
    close $file
    exit 3
  }
  error "lock route: detailed routing stopped on congested guides twice"
}
route $out/route_drc.rpt

# Antenna repair on the rerouted nets, in rounds; a database with any antenna left is not kept.
set antenna_rounds 4
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  set held [release_nets]
  repair_antennas $diode_master -ratio_margin $antenna_margin
  hold_nets $held
  connect_supplies
  route $out/route_drc_$round.rpt
}

filler_placement $fill_masters
connect_supplies
# legality only: diodes stand without the tie cells' padding, and sign-off's DRC judges npc.2
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement -verbose
set antenna_left [check_antennas -report_file $out/antenna.txt]
if {$antenna_left > 0} {
  error "lock route: $antenna_left antenna nets left after $antenna_rounds rounds (antenna.txt)"
}

write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
save_image -resolution 2 [file normalize $out/$top.png]
