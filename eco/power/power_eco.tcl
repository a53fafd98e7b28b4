# Conch-DEMOD power ECO: the plan's smaller sizes on release 1.2's routed database, each cell at
# its origin, and new guides for the nets of the resized cells, which eco/lock/lock_route.tcl routes
# env: as flow/eco_common.tcl, and PLAN
set eco_label "power eco"
source [file dirname [info script]]/../../flow/eco_common.tcl

remove_fillers
set before [cell_places $block]
global_route -start_incremental

# the plan, checked against the released masters
set plan [open $::env(PLAN)]
set resized {}
while {[gets $plan line] >= 0} {
  if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
  lassign [regexp -all -inline {\S+} $line] verb name planned released
  if {$verb ne "resize"} {
    error "$eco_label: unknown step in the plan: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$eco_label: $name is not in the released database"
  }
  if {[[$inst getMaster] getName] ne $released} {
    error "$eco_label: $name is [[$inst getMaster] getName], not $released as planned"
  }
  set master [[ord::get_db] findMaster $planned]
  if {$master eq "NULL" || [$master getWidth] > [[$inst getMaster] getWidth]} {
    error "$eco_label: $planned does not fit in the place of $name"
  }
  $inst swapMaster $master
  lappend resized $inst
}
close $plan
puts "$eco_label: [llength $resized] cells resized"

# Every cell keeps its origin. The resized cells take no new site, so legalization only checks.
foreach inst $resized {
  set place [dict get $before [$inst getName]]
  if {[$inst getLocation] ne [lrange $place 1 2] || [$inst getOrient] ne [lindex $place 3]} {
    error "$eco_label: [$inst getName] moved"
  }
}
check_orientations $block
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement -verbose
set_placement_padding -masters $tie_master -left 1 -right 1
connect_supplies

proc report_slack {label} {
  global eco_label out
  set file [open $out/slack_$label.txt w]
  foreach corner {ss ff} {
    puts $file [format "%s setup %.4f hold %.4f" $corner [sta::worst_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  close $file
  puts "$eco_label: $label\n[exec cat $out/slack_$label.txt]"
}
report_slack planned
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/checks_planned.txt

# the signal nets of the resized cells, routed again
set rerouted [dict create]
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
puts "$eco_label: [dict size $rerouted] nets to route again"

write_db $out/pre_route.odb
