# Removes the gates that tie cells hold constant; sourced by the placement stage
# Synthesis maps each unit alone, so constants that reach a unit through its ports survive as
# gates on tied nets, some buffered into wide nets that repair_design leaves over the slew limit.
# Every gate whose output the tie cells hold constant goes, its loads move to one tie net of that
# value, and repair_tie_fanout then gives each pin a tie cell of its own.
set tie_nets [dict create]
set constant_inst [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] constant_tie]
set core [$block getCoreArea]
$constant_inst setLocation [$core xCenter] [$core yCenter]
$constant_inst setPlacementStatus PLACED
foreach {value pin} {1 HI 0 LO} {
  set net [odb::dbNet_create $block constant_$pin]
  [$constant_inst findITerm $pin] connect $net
  dict set tie_nets $value $net
}
set pending {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_master} continue
  foreach pin {HI LO} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
}
set visited [dict create]
set constant_cells 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $visited $inst] || ![$iterm isInputSignal]} continue
    dict set visited $inst 1
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match *clkp* [$master getName]]} continue
    set outputs {}
    set constant 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set value [sta::pin_sim_logic_value [get_pins "[$inst getName]/[[$output getMTerm] getName]"]]
      if {$value ni {0 1} || [llength [[$output getNet] getBTerms]] > 0} {
        set constant 0
      }
      lappend outputs $output $value
    }
    if {!$constant || [llength $outputs] == 0} continue
    foreach {output value} $outputs {
      set old [$output getNet]
      set target [dict get $tie_nets $value]
      foreach load [$old getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $target
      }
      if {$target ni $pending} {
        lappend pending $target
      }
      odb::dbNet_destroy $old
    }
    odb::dbInst_destroy $inst
    incr constant_cells
  }
}
puts "constant cells removed: $constant_cells"
