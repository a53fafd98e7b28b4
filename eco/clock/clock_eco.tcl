# Conch-DEMOD clock ECO: the plan of eco/clock/plan.py carried out on 1.1's routed database, and
# new guides for the clock nets that changed; eco/lock/lock_route.tcl routes them.
# env: as flow/eco_common.tcl, and PLAN
set eco_label "clock eco"
source [file dirname [info script]]/../../flow/eco_common.tcl

remove_fillers
set before [cell_places $block]
global_route -start_incremental
set db [ord::get_db]

# The plan writes names without the database's escapes before bus brackets.
proc find_inst {name} {
  global block eco_label
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "$eco_label: the plan names $name, which is not a cell of the block"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no input net"
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {int($x / [llength $insts])}] [expr {int($y / [llength $insts])}]]
}

# The trunk, the SRAM branches and the clk_reg delay cells are dont_touch. The marks are lifted
# for the edits and put back on every cell and net that remains.
set held_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_insts [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets [$net getName]
  }
}

set plan [open $::env(PLAN)]
set lines [split [string trim [read $plan]] \n]
close $plan
set counts [dict create remove 0 resize 0 pad 0 split 0 rule 0]
set pad_index 0
set moved_gates [dict create]
set data_nets [dict create]

foreach line $lines {
  set words [split $line]
  set verb [lindex $words 0]
  switch $verb {
    remove {
      # A balance, trim or delay buffer goes, its loads onto its input net, which is routed again.
      set inst [find_inst [lindex $words 1]]
      drop_buffer $inst 1
    }
    resize {
      # A smaller cell of the same family keeps the place of the larger one.
      lassign [lrange $words 1 end] name master
      set inst [find_inst $name]
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} {
        error "$eco_label: no master $master"
      }
      $inst swapMaster $cell
    }
    pad {
      # Balance buffers stand beside the gate, between it and the roots.
      lassign [lrange $words 1 end] name count master
      set gate [find_inst $name]
      set net [[$gate findITerm GCLK] getNet]
      lassign [$gate getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        set buffer_name clk_eco_pad_$pad_index
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $master -buffer_name $buffer_name \
          -net_name ${buffer_name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr pad_index
      }
    }
    split {
      # The root's leaves are halved along the longer side of their spread. The half away from the
      # root moves to a new root of the same cell at its centre, on the same gate net.
      set root [find_inst [lindex $words 1]]
      set leaves {}
      foreach iterm [[output_net $root] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend leaves [$iterm getInst]
        }
      }
      set xs [lmap leaf $leaves {lindex [$leaf getLocation] 0}]
      set ys [lmap leaf $leaves {lindex [$leaf getLocation] 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
      }} $axis] $leaves]
      set half [expr {[llength $sorted] / 2}]
      set first [lrange $sorted 0 [expr {$half - 1}]]
      set second [lrange $sorted $half end]
      lassign [$root getLocation] rx ry
      lassign [centroid $first] fx fy
      lassign [centroid $second] sx sy
      if {abs($fx - $rx) + abs($fy - $ry) < abs($sx - $rx) + abs($sy - $ry)} {
        set moved $second
        set place [list $sx $sy]
      } else {
        set moved $first
        set place [list $fx $fy]
      }
      set name [$root getName]_1
      set new_root [odb::dbInst_create $block [$root getMaster] $name]
      $new_root setLocation {*}$place
      $new_root setOrient R0
      $new_root setPlacementStatus PLACED
      [$new_root findITerm A] connect [input_net $root]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$new_root findITerm X] connect $net
      foreach leaf $moved {
        set iterm [$leaf findITerm A]
        $iterm disconnect
        $iterm connect $net
      }
      puts "$eco_label: $name takes [llength $moved] of the [llength $leaves] leaves of [$root getName]"
    }
    move {
      # A gate far from its roots goes to their centre. Its enable and scan enable nets are
      # routed again with it.
      set gate [find_inst [lindex $words 1]]
      set roots {}
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend roots [$iterm getInst]
        }
      }
      lassign [$gate getLocation] gx gy
      $gate setLocation {*}[centroid $roots]
      $gate setPlacementStatus PLACED
      dict set moved_gates [$gate getName] 1
      foreach pin {GATE SCE} {
        dict set data_nets [[[$gate findITerm $pin] getNet] getName] 1
      }
      puts "$eco_label: [$gate getName] moves from [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] to the centre of its [llength $roots] roots"
    }
    rule {
      lassign [lrange $words 1 end] pin rule_name
      set inst [find_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
      set rule [$block findNonDefaultRule $rule_name]
      if {$rule eq "NULL"} {
        error "$eco_label: no routing rule $rule_name"
      }
      $net setNonDefaultRule $rule
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "$eco_label: [$net getName] takes the rule $rule_name and is routed again"
    }
    default {
      error "$eco_label: plan line not understood: $line"
    }
  }
  dict incr counts $verb
}
# insert_buffer appends a number to the names it is given, so new cells are found by name.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
puts "$eco_label: [dict get $counts remove] cells removed, [dict get $counts resize] resized, [llength $added] added"

foreach name $held_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# Every net of a changed or new clock cell is a clock net.
foreach name $added {
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setSigType CLOCK
    }
  }
}

# new cells into free sites, the rest locked where they stand
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![dict exists $moved_gates [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Only clock nets may change. Each one is marked as such, so that it keeps the clock layers.
set changed [changed_nets $block $before]
dict for {name net} $changed {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  if {[dict exists $data_nets $name]} {
    puts "$eco_label: $name, an enable of a moved gate, is routed again"
  } elseif {!([llength $driver] == 1 && [llength [get_property $driver clocks]] > 0) && !($ports in {clk_core clk_reg})} {
    error "$eco_label: $name is changed but carries no clock"
  } else {
    $net setSigType CLOCK
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

set file [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $file $name
}
close $file

# routed by eco/lock/lock_route.tcl in sessions of its own
write_db $out/pre_route.odb
