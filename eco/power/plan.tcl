# Conch-DEMOD power ECO: the plan, a smaller size for every data cell whose paths, slews and
# neighbours' hold allow it
# Rounds of batch resizing, each to a lower slack threshold. A round takes every cell with the
# round's slack on its own pins down to the smallest size of its family that its output slew
# allows, times the whole block again, and moves each cell of the round that leaves setup at ss,
# hold at ff or slew at ss outside the plan's floors, on its own pins, the pins of its output net or
# the drivers of its input nets, one size back up. A cell that is back at its size is not tried
# again. The released extraction stands for the wires, which move little, since a smaller cell
# keeps its origin. Clock cells and the cells on the SRAMs' and the ports' nets are held, and so are
# the cells that EXCLUDE lists.
# env: ROUTED_DB, SPEF_SS, SPEF_FF, SDC, SRAM_LIBS, PLAN, EXCLUDE (optional)
source [file dirname [info script]]/../../flow/settings.tcl

set setup_floor 0.35
set hold_floor 0.12
set slew_ceiling 0.40
set rounds {3.0 2.0 1.5 1.0 0.7 0.5}
# A smaller cell's output slew is taken to grow with the ratio of the sizes, which overstates it
# where the wire or the input slew sets most of it, so the aim stands above the ceiling and the
# timing after each round decides.
set slew_aim 0.55

read_db $::env(ROUTED_DB)
define_corners ss ff
read_liberty -corner ss $lib_slow
read_liberty -corner ff $lib_fast
foreach lib $::env(SRAM_LIBS) {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The scan enable is left free, so that shift and capture paths through the scan muxes are timed
# with the functional ones.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
foreach {corner spef} [list ss $::env(SPEF_SS) ff $::env(SPEF_FF)] {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
puts [format "plan: released setup %.4f hold %.4f" [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

proc pin_setup {pin} {
  set value [get_property $pin slack_max]
  return [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : 1e3}]
}
proc pin_hold {pin} {
  set value [get_property $pin slack_min]
  return [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : 1e3}]
}

# held nets: clocks, and the nets of SRAM pins and top ports
set held_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set held_cells [get_full_name [$pin instance]] clock
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      dict set held_cells [[$other getInst] getName] sram
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    dict set held_cells [[$iterm getInst] getName] port
  }
}

# smaller sizes of a cell's own family, smallest first
proc smaller_sizes {master_name} {
  global dont_use
  if {![regexp {^(.*_)(\d+)$} $master_name -> family size]} {
    return {}
  }
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet ${family}*] {
    set name [get_name $lib_cell]
    set rest [string range $name [string length $family] end]
    if {![string is digit -strict $rest] || $rest >= $size} continue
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

set excluded [dict create]
if {[info exists ::env(EXCLUDE)] && [file exists $::env(EXCLUDE)]} {
  set file [open $::env(EXCLUDE)]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set excluded $name 1
    }
  }
  close $file
}

# candidates, largest cells first
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$inst getName]
  if {[dict exists $held_cells $name] || [dict exists $excluded $name] || [$inst isDoNotTouch]} continue
  set master_name [$master getName]
  if {[regexp {diode|conb|fill|tap|decap|dlclkp|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf} $master_name]} continue
  set sizes [smaller_sizes $master_name]
  if {[llength $sizes] == 0} continue
  # A mirrored flop of another width would move its clock pin off the clock wire.
  if {[$inst getOrient] in {MY R180} && [regexp {__s?df} $master_name]} {
    continue
  }
  lappend candidates [list $name $master_name [$master getWidth]]
}
set candidates [lsort -integer -decreasing -index 2 $candidates]
puts "plan: [llength $candidates] cells to try, [dict size $held_cells] held"

# the pins whose paths a cell's size moves: its own, its output nets' and its input drivers'
proc watched_pins {inst} {
  set own [get_pins -of_objects $inst]
  set outputs {}
  set drivers {}
  foreach pin $own {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[get_property $pin direction] eq "output"} {
      foreach load [get_pins -quiet -of_objects $net] {
        lappend outputs $load
      }
    } else {
      foreach driver [get_pins -quiet -of_objects $net -filter {direction == output}] {
        lappend drivers $driver
      }
    }
  }
  return [list $own $outputs $drivers]
}

# worst setup and hold on the cell's own pins, worst hold at its drivers, worst slew on its nets
proc margins {inst} {
  lassign [watched_pins $inst] own outputs drivers
  set setup 1e3
  set hold 1e3
  set slew 0.0
  foreach pin $own {
    set setup [expr {min($setup, [pin_setup $pin])}]
    set hold [expr {min($hold, [pin_hold $pin])}]
  }
  foreach pin $outputs {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  foreach pin $drivers {
    set hold [expr {min($hold, [pin_hold $pin])}]
  }
  return [list $setup $hold $slew]
}

proc fits {inst} {
  global setup_floor hold_floor slew_ceiling
  lassign [margins $inst] setup hold slew
  return [expr {$setup >= $setup_floor && $hold >= $hold_floor && $slew <= $slew_ceiling}]
}

proc size_of {master_name} {
  regexp {_(\d+)$} $master_name -> size
  return $size
}

# The checkers run at the plan's slew ceiling in place of the SDC's limit. A pin they name that was
# not over before, or is slower than it was, counts against the cells that drive it, up to three
# levels back, since a smaller cell slows the edges of the stages after it too.
set_max_transition $slew_ceiling [current_design]

proc checker_pins {} {
  set pins [dict create]
  set report $::env(PLAN).checks
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $report
  set file [open $report]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name value]} {
      dict set pins [string map {\\ {}} $pin_name] $value
    }
  }
  return $pins
}

proc checker_cells {released_pins} {
  set cells [dict create]
  dict for {pin_name value} [checker_pins] {
    if {[dict exists $released_pins $pin_name] && $value <= [dict get $released_pins $pin_name] + 0.002} continue
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pins] == 0} {
      error "plan: the checkers name $pin_name, which is no pin of the block"
    }
    for {set level 0} {$level < 4 && [llength $pins]} {incr level} {
      set drivers {}
      foreach pin $pins {
        set inst [$pin instance]
        dict set cells [get_full_name $inst] 1
        foreach input [get_pins -quiet -of_objects $inst -filter {direction == input}] {
          set net [get_nets -quiet -of_objects $input]
          if {$net eq ""} continue
          foreach driver [get_pins -quiet -of_objects $net -filter {direction == output}] {
            lappend drivers $driver
          }
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [get_property $pin direction] eq "input"} {
          foreach driver [get_pins -quiet -of_objects $net -filter {direction == output}] {
            lappend drivers $driver
          }
        }
      }
      set pins $drivers
    }
  }
  return $cells
}
set released_pins [checker_pins]
puts "plan: [dict size $released_pins] pins over the checkers' limits before"

set current [dict create]
foreach candidate $candidates {
  lassign $candidate name master_name
  dict set current $name $master_name
}
set released $current
set stopped [dict create]
set start [clock seconds]

foreach threshold $rounds {
  # every cell's margins first, then every change, so that the block is timed once
  set chosen [dict create]
  foreach candidate $candidates {
    lassign $candidate name
    if {[dict exists $stopped $name]} continue
    set master_name [dict get $current $name]
    set sizes [smaller_sizes $master_name]
    if {[llength $sizes] == 0} continue
    lassign [margins [get_cells $name]] setup hold slew
    if {$setup < $threshold || $hold < $hold_floor || $slew > $slew_aim} continue
    set size [size_of $master_name]
    foreach smaller $sizes {
      if {$slew * $size / [size_of $smaller] <= $slew_aim} {
        dict set chosen $name $smaller
        break
      }
    }
  }
  set changed [dict create]
  dict for {name smaller} $chosen {
    dict set changed $name [dict get $current $name]
    replace_cell [get_cells $name] $smaller
    dict set current $name $smaller
  }
  puts [format "plan: round at %.1f ns, %d cells taken down, setup %.4f hold %.4f" $threshold [dict size $changed] \
    [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

  # one size back up for what the floors or the checkers refuse, until nothing is refused
  for {set pass 0} {$pass < 12} {incr pass} {
    set checked [checker_cells $released_pins]
    set refused {}
    dict for {name before} $changed {
      set inst [get_cells $name]
      set full [get_full_name $inst]
      if {[dict exists $checked $full] || ![fits $inst]} {
        lappend refused $name
      }
    }
    if {[llength $refused] == 0} break
    set back 0
    foreach name $refused {
      set before [dict get $changed $name]
      set up $before
      foreach size [smaller_sizes $before] {
        if {[size_of $size] > [size_of [dict get $current $name]]} {
          set up $size
          break
        }
      }
      replace_cell [get_cells $name] $up
      dict set current $name $up
      if {$up eq $before} {
        dict unset changed $name
        dict set stopped $name 1
        incr back
      }
    }
    puts [format "plan: pass %d, %d refused, %d of them back at their size, setup %.4f hold %.4f" $pass \
      [llength $refused] $back \
      [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]
  }
  if {$pass == 12} {
    error "plan: cells still refused after 12 passes at $threshold ns"
  }
  puts "plan: round at $threshold ns keeps [dict size $changed] cells, [expr {[clock seconds] - $start}] s"
}

set plan [open $::env(PLAN) w]
puts $plan "# resize, instance, planned master, released master"
set resized 0
dict for {name master_name} $current {
  if {$master_name ne [dict get $released $name]} {
    puts $plan "resize $name $master_name [dict get $released $name]"
    incr resized
  }
}
close $plan
puts [format "plan: %d cells resized, setup %.4f hold %.4f" $resized [sta::worst_slack -max -corner ss] \
  [sta::worst_slack -min -corner ff]]
