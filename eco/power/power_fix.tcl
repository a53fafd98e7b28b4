# Conch-DEMOD power ECO: the last slew misses on the routed database. The driver of a net with a
# pin over the aim on the routed wires goes back to its released size if the plan resized it, and
# one size up at its origin if not (a net that the ECO routed again and made slower). Its nets are
# then routed again by eco/lock/lock_route.tcl.
# env: as flow/eco_common.tcl, and PLAN
set eco_label "power fix"
source [file dirname [info script]]/../../flow/eco_common.tcl

set slew_target 0.475
# a little under the target, since the fix's own extraction is not sign-off's
set slew_aim 0.46

remove_fillers
set before [cell_places $block]
global_route -start_incremental

set released [dict create]
set plan [open $::env(PLAN)]
while {[gets $plan line] >= 0} {
  if {[llength $line] == 0 || [string index $line 0] eq "#"} continue
  lassign [regexp -all -inline {\S+} $line] verb name planned master
  dict set released $name $master
}
close $plan

# drivers of the nets that the ECO routed again (every net of a resized cell) with a pin over the
# aim at ss, in the functional mode with scan free
set reverted {}
set masters [dict create]
set touched [dict create]
dict for {name master} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$eco_label: $name of the plan is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set touched [$net getName] $net
  }
}
dict for {net_name net} $touched {
  set worst 0.0
  set worst_pin {}
  set sta_net [get_nets -quiet $net_name]
  if {[llength $sta_net] != 1} {
    error "$eco_label: the timer finds [llength $sta_net] nets named $net_name"
  }
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  if {$worst <= $slew_aim} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$inst in $reverted} continue
    if {[dict exists $released $name]} {
      set master [dict get $released $name]
    } else {
      set master [lindex [larger_sizes [[$inst getMaster] getName]] 0]
      if {$master eq ""} {
        puts [format "%s: %s at %.4f ns, and its driver %s has no larger size; it stays" $eco_label \
          [get_full_name $worst_pin] $worst $name]
        continue
      }
    }
    puts [format "%s: %s at %.4f ns, %s goes from %s to %s" $eco_label [get_full_name $worst_pin] $worst $name \
      [[$inst getMaster] getName] $master]
    lappend reverted $inst
    dict set masters $name $master
  }
}
foreach inst $reverted {
  $inst swapMaster [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
}
puts "$eco_label: [llength $reverted] cells resized"

# A larger cell takes the sites to its right again. Cells that the ECO's route placed there
# (antenna diodes) move to free sites; every released cell stays locked.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" \
      && ![string match ANTENNA_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $reverted {
  set place [dict get $before [$inst getName]]
  if {[$inst getLocation] ne [lrange $place 1 2]} {
    error "$eco_label: [$inst getName] moved"
  }
}
check_orientations $block
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement -verbose
set_placement_padding -masters $tie_master -left 1 -right 1
connect_supplies

set changed [changed_nets $block $before]
set rerouted [dict create]
foreach inst $reverted {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $changed {
  if {[$net getSigType] ne "CLOCK"} {
    dict set rerouted $name $net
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
