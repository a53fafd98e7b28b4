# Power at tt under the workload's activity, by group and by kind of clock cell
# The session reads the sign-off run's typical parasitics, its port loads and the activity that it
# simulated, and no SDC, as sign-off's power check does. Each EDITS file is a step of what-if sizes
# (resize INSTANCE MASTER) or cells taken out of the count (drop INSTANCE), reported after the
# steps before it.
# env: DB, SPEF, PORTS, ACTIVITY, SRAM_LIBS, REPORT, EDITS (optional, files separated by spaces)
source [file dirname [info script]]/../../flow/settings.tcl

read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS)
namespace eval ::so {}
source $::env(ACTIVITY)

# kinds by the names that flow/cts.tcl and its balance give
proc clock_kind {name cell} {
  foreach {pattern kind} {
    clk_core_trunk* trunk clk_core_west* trunk clk_core_east* trunk clk_core_tap* tap
    clk_core_delay* balance clk_eco_pad* balance clk_core_trim* trim clk_reg_delay* clk_reg_delay
    clk_reg* clk_reg_tree *_leaf_* leaf *_root* root clk_core_u_*_gate sram_gate clk_core_u_* sram_buffer clk_core_free_* free_gate
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  if {[string match *sdlclkp* $cell]} {
    return gate
  }
  return other
}

# the clock network: every cell with an output that carries a clock
set clock_cells [dict create]
set sta_clock [create_clock -name power_clock -period 12.121 [get_ports clk_core]]
create_clock -name power_reg_clock -period 40.0 [get_ports clk_reg]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [get_full_name [$pin instance]] 1
  }
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set dropped [dict create]

proc report_step {file label} {
  global clock_cells registers dropped
  set groups [dict create clock 0.0 sequential 0.0 combinational 0.0 macro 0.0]
  set kinds [dict create]
  set counts [dict create]
  foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {[dict exists $dropped $name]} continue
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    if {[dict exists $clock_cells $name]} {
      dict set groups clock [expr {[dict get $groups clock] + $total}]
      set kind [clock_kind [string map {\\ {}} $name] $cell]
      dict incr counts $kind
      if {![dict exists $kinds $kind]} {
        dict set kinds $kind {0.0 0.0 0.0}
      }
      lassign [dict get $kinds $kind] sum_internal sum_switching sum_total
      dict set kinds $kind [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
        [expr {$sum_total + $total}]]
    } elseif {[dict exists $registers $name]} {
      dict set groups sequential [expr {[dict get $groups sequential] + $total}]
    } elseif {[string match sky130_sram* $cell]} {
      dict set groups macro [expr {[dict get $groups macro] + $total}]
    } else {
      dict set groups combinational [expr {[dict get $groups combinational] + $total}]
    }
  }
  set sum 0.0
  dict for {group watts} $groups {
    puts $file [format "%s\tgroup\t%s\t%.4f" $label $group [expr {$watts * 1e3}]]
    set sum [expr {$sum + $watts}]
  }
  puts $file [format "%s\tgroup\ttotal\t%.4f" $label [expr {$sum * 1e3}]]
  dict for {kind values} $kinds {
    lassign $values internal switching total
    puts $file [format "%s\tkind\t%s\t%d\t%.4f\t%.4f\t%.4f" $label $kind [dict get $counts $kind] \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]
  }
  flush $file
}

set file [open $::env(REPORT) w]
puts $file "# step, group or kind, name, (count, internal mW, switching mW), total mW"
report_step $file released
if {[info exists ::env(EDITS)]} {
  foreach step $::env(EDITS) {
    set edits [open $step]
    while {[gets $edits line] >= 0} {
      if {[llength $line] == 0} continue
      lassign $line verb name master
      switch $verb {
        resize { replace_cell [get_cells $name] $master }
        drop { dict set dropped $name 1 }
        default { error "unknown edit: $line" }
      }
    }
    close $edits
    report_step $file [file rootname [file tail $step]]
  }
}
close $file
puts [exec cat $::env(REPORT)]
