# Conch-DEMOD hand-off netlists and LEF abstract from the routed database
source [file dirname [info script]]/settings.tcl

set out $::env(STAGE_DIR)
file mkdir $out

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

# netlists
# The netlist without supplies leaves out the fill and tap cells, which have neither a function
# nor a signal pin. Antenna diodes stay in, since their pins load the nets and the SPEF names them.
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v

# abstract
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# obstructions
# The abstract blocks each layer only from the block's lowest shape upward, and on met5 it also
# covers the supply pins, where the top's straps must land. Each layer is blocked over the whole
# outline instead, and the supply pin layer only between the pin strips at the west and east edges.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west_strip 0
set east_strip 0
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pin_layers [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set west_strip [expr {max($west_strip, [$box xMax] - [$die xMin])}]
      } elseif {[$box xMax] == [$die xMax]} {
        set east_strip [expr {max($east_strip, [$die xMax] - [$box xMin])}]
      } else {
        error "[$bterm getName] has a pin off the west and east edges"
      }
    }
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set lef [open $out/$top.lef]
set text [read $lef]
close $lef
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> written]} {
  error "no OBS section in $out/$top.lef"
}
set outline "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set between "[um [expr {[$die xMin] + $west_strip}]] [um [$die yMin]] [um [expr {[$die xMax] - $east_strip}]] [um [$die yMax]]"
set obstructions "\n  OBS\n"
foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} $written] {
  set rect [expr {$layer in $supply_pin_layers ? $between : $outline}]
  append obstructions "    LAYER $layer ;\n      RECT $rect ;\n"
}
append obstructions "  END\n"
regsub {\n  OBS\n.*?\n  END\n} $text $obstructions text
set lef [open $out/$top.lef w]
puts -nonewline $lef $text
close $lef
