# Conch-DEMOD power ECO: slack and slew of every cell at one corner in one mode
# One corner a session, on sign-off's parasitics, with the scan enable held as sign-off's mode
# holds it. Setup slack is the worst over the cell's pins, and so is hold slack. The slew is the
# worst at every pin of every net of the cell, which an ECO that resizes the cell routes again. A
# cell is a clock cell where a clock reaches one of its outputs, as sign-off counts the clock
# network.
# A plan's sizes (EDITS) can be put in first, to time the plan on the released wires.
# env: DB, CORNER (ss, tt or ff), SDC, SPEF, SRAM_LIBS, REPORT, EDITS (optional)
source [file dirname [info script]]/../../flow/settings.tcl

set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__[dict get $corner_names $::env(CORNER)].lib
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance pF -resistance kOhm

if {[info exists ::env(EDITS)] && $::env(EDITS) ne ""} {
  set edits [open $::env(EDITS)]
  while {[gets $edits line] >= 0} {
    if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
    lassign $line verb name master
    if {$verb ne "resize"} {
      error "measure timing: unknown edit in $::env(EDITS): $line"
    }
    replace_cell [get_cells $name] $master
  }
  close $edits
}

puts "worst setup [format %.4f [sta::worst_slack -max]] hold [format %.4f [sta::worst_slack -min]]"

proc worst {values} {
  set result {}
  foreach value $values {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} continue
    if {$result eq "" || $value < $result} {
      set result $value
    }
  }
  return [expr {$result eq "" ? "-" : [format %.4f $result]}]
}

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

set table [open $::env(REPORT) w]
puts $table "instance\tcell\tsetup_ns\thold_ns\tslew_ns\tclock\tregister"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match *tapvpwrvgnd* $cell] || [string match *fill* $cell] || [string match *decap* $cell]} continue
  set setup {}
  set hold {}
  set slew 0.0
  set clock 0
  foreach pin [get_pins -of_objects $inst] {
    lappend setup [get_property $pin slack_max]
    lappend hold [get_property $pin slack_min]
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
      set clock 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load_pin [get_pins -quiet -of_objects $net] {
      set slew [expr {max($slew, [get_property $load_pin slew_max])}]
    }
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell [worst $setup] [worst $hold] \
    [format %.4f $slew] $clock [dict exists $registers [get_full_name $inst]]] \t]
}
close $table
