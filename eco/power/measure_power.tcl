# Conch-DEMOD power ECO: power of every cell at tt under the workload
# The session reads sign-off's typical parasitics, port loads, SRAM views and the activity that it
# simulated, and no SDC, as sign-off's power check does. Each EDITS file is a step of what-if sizes
# (resize INSTANCE MASTER), and each step's table holds the steps before it.
# env: DB, SPEF, PORTS, ACTIVITY, SRAM_LIBS, OUT, EDITS (optional)
source [file dirname [info script]]/../../flow/settings.tcl

read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS)
namespace eval ::so {}
source $::env(ACTIVITY)

# first cell upstream with a name of the design's hierarchy, through the flow's buffers
proc source_of {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set name [get_full_name $inst]
    if {[string match u_* $name]} {
      return $name
    }
    set driver {}
    foreach pin [get_pins -of_objects $inst -filter {direction == input}] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach candidate [get_pins -quiet -of_objects $net -filter {direction == output}] {
        set driver [$candidate instance]
      }
      if {$driver eq ""} {
        foreach port [get_ports -quiet -of_objects $net] {
          return [get_full_name $port]
        }
      }
      break
    }
    if {$driver eq ""} {
      return -
    }
    set inst $driver
  }
  return -
}

proc write_table {file_name sources} {
  set table [open $file_name w]
  puts $table "instance\tcell\tsource\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] [dict get $sources $name] \
      {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}

set sources [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  dict set sources $name [string map {\\ {}} [source_of $inst]]
}
write_table $::env(OUT)/released.tsv $sources

if {[info exists ::env(EDITS)]} {
  foreach step $::env(EDITS) {
    set edits [open $step]
    while {[gets $edits line] >= 0} {
      if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
      lassign $line verb name master
      if {$verb ne "resize"} {
        error "measure power: unknown edit in $step: $line"
      }
      replace_cell [get_cells $name] $master
    }
    close $edits
    write_table $::env(OUT)/[file rootname [file tail $step]].tsv $sources
  }
}
