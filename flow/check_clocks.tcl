# Clock insertion, skew and schedule at one corner, on a database with a built tree
# Every register clock pin and SRAM clock pin is a sink. The SRAM pins are the scheduled sinks: each
# one's arrival less the mean flop arrival must lie within 0.2 ns of its planned offset in
# doc/clock_schedule.rst. The rest must lie within 0.6 ns of each other in each clock, and no sink
# may arrive later than 3.5 ns. At ss the taps must be reached within 1.9 ns.
# env: DB, CORNER (ss, tt or ff), REPORT, and SPEF (optional; else global-route or placement estimates)
source [file dirname [info script]]/settings.tcl

set corner $::env(CORNER)
set report $::env(REPORT)
set corner_libs [dict create \
  ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
set insertion_limit 3.5
set skew_limit 0.6
set schedule_tolerance 0.2
# the plan's share of the insertion to the outputs of the four quarter taps at ss (doc/plan.rst)
set tap_budget 1.9

# planned offsets: rows of the schedule table, instance and one column a corner
set schedule [dict create]
set doc [open [file dirname [info script]]/../doc/clock_schedule.rst]
# Only the table headed "Sink" is read, from its header to its closing border: the measured table
# further on has rows under the same pin names. A pin planned twice, a second plan table, or a
# table that does not close stops the check.
set columns {}
set state before
set borders 0
foreach line [split [read $doc] "\n"] {
  if {[regexp {^Sink\s+} $line]} {
    if {$state ne "before"} {
      error "doc/clock_schedule.rst has a second table headed Sink"
    }
    set columns [lrange $line 1 end]
    set state header
    continue
  }
  if {$state eq "before" || $state eq "done"} continue
  if {[regexp {^=+(\s+=+)+\s*$} $line]} {
    incr borders
    if {$borders == 2} {
      set state done
    }
    continue
  }
  if {[regexp {^(u_\S+\.macro/clk[01])\s+(.*)$} $line -> name rest]} {
    if {[dict exists $schedule $name]} {
      error "doc/clock_schedule.rst plans $name twice"
    }
    foreach column $columns value [lrange $rest 0 [expr {[llength $columns] - 1}]] {
      if {![string is double -strict $value]} {
        error "doc/clock_schedule.rst: planned $column offset of $name is not a number: $value"
      }
      dict set schedule $name $column $value
    }
  } else {
    error "doc/clock_schedule.rst: line not understood in the plan table: $line"
  }
}
close $doc
if {$state ne "done"} {
  error "doc/clock_schedule.rst: the plan table headed Sink is missing or does not close"
}
if {[lsort $columns] ne {ff ss tt}} {
  error "doc/clock_schedule.rst: the plan table's corners are '$columns', not ss, tt and ff"
}
if {[dict size $schedule] != 12} {
  error "doc/clock_schedule.rst plans [dict size $schedule] SRAM clock pins, expected 12"
}

read_db $::env(DB)
read_liberty [dict get $corner_libs $corner]
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} elseif {[grt::have_routes]} {
  set_wire_estimates
  estimate_parasitics -global_routing
  set parasitics "global-route estimates"
} else {
  set_wire_estimates
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match sky130_fd_sc_hd__sdf* [get_property $cell ref_name]]} continue
  lappend sinks $pin
}
foreach pin [get_pins -hierarchical */clk0] {
  lappend sinks $pin
}
foreach pin [get_pins -hierarchical */clk1] {
  lappend sinks $pin
}
if {[llength $sinks] < 4000} {
  error "only [llength $sinks] clock sinks found"
}

set misses {}
set arrivals [dict create]
set worst_insertion 0.0
set worst_sink ""
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend misses "$name has [llength $clocks] clocks"
    continue
  }
  set clock [get_name $clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    lappend misses "$name has no arrival"
    continue
  }
  if {$arrival > $worst_insertion} {
    set worst_insertion $arrival
    set worst_sink $name
  }
  if {[dict exists $schedule $name]} {
    dict lappend arrivals scheduled [list $name $arrival]
  } else {
    dict lappend arrivals $clock $arrival
  }
}

set lines {}
lappend lines "corner $corner, parasitics from $parasitics"
lappend lines [format "insertion: worst %.3f ns at %s (limit %.1f)" $worst_insertion $worst_sink $insertion_limit]
if {$worst_insertion > $insertion_limit} {
  lappend misses [format "insertion %.3f ns at %s over %.1f" $worst_insertion $worst_sink $insertion_limit]
}
set taps [concat [get_pins -quiet clk_core_tap_*/X] [get_pins -quiet clk_core_tap_*/Y]]
if {[llength $taps] == 0} {
  lappend misses "no tap buffers clk_core_tap_*"
} else {
  set tap_arrivals [lmap pin $taps {get_property $pin arrival_max_rise}]
  set tap_worst [tcl::mathfunc::max {*}$tap_arrivals]
  lappend lines [format "taps: %d, arrival %.3f to %.3f ns (budget %.1f at ss)" [llength $taps] \
    [tcl::mathfunc::min {*}$tap_arrivals] $tap_worst $tap_budget]
  if {$corner eq "ss" && $tap_worst > $tap_budget} {
    lappend misses [format "tap arrival %.3f ns over %.1f" $tap_worst $tap_budget]
  }
}
set means [dict create]
foreach clock {clk_core clk_reg} {
  if {![dict exists $arrivals $clock]} {
    lappend misses "no unscheduled sinks on $clock"
    continue
  }
  set values [dict get $arrivals $clock]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  dict set means $clock $mean
  lappend lines [format "%s: %d unscheduled sinks, arrival %.3f to %.3f ns, mean %.3f, skew %.3f (limit %.1f)" \
    $clock [llength $values] $low $high $mean [expr {$high - $low}] $skew_limit]
  if {$high - $low > $skew_limit} {
    lappend misses [format "%s skew %.3f ns over %.1f" $clock [expr {$high - $low}] $skew_limit]
  }
}
set scheduled [expr {[dict exists $arrivals scheduled] ? [dict get $arrivals scheduled] : {}}]
if {[llength $scheduled] != 12} {
  lappend misses "[llength $scheduled] scheduled SRAM clock pins found, expected 12"
}
foreach item $scheduled {
  lassign $item name arrival
  if {![dict exists $schedule $name $corner]} {
    lappend misses "no planned $corner arrival for $name"
    continue
  }
  if {![dict exists $means clk_core]} continue
  set planned_offset [dict get $schedule $name $corner]
  set offset [expr {$arrival - [dict get $means clk_core]}]
  lappend lines [format "%s: arrival %.3f ns, offset from the mean flop arrival %.3f (planned %.3f)" \
    $name $arrival $offset $planned_offset]
  if {abs($offset - $planned_offset) > $schedule_tolerance} {
    lappend misses [format "%s offset %.3f ns, planned %.3f" $name $offset $planned_offset]
  }
}

set file [open $report w]
foreach line $lines {
  puts $file $line
}
foreach text $misses {
  puts $file "MISS $text"
}
puts $file "clock check $corner: [llength $misses] misses"
close $file
puts [exec cat $report]
if {[llength $misses] > 0} {
  exit 1
}
