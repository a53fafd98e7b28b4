# Conch-DEMOD clock network at one corner: every clk_core tree below its gate (balance buffers,
# root, leaves, flops), the SRAM branches, the clk_reg root chain and the mean arrivals
# Sizes can be tried in place first (EDITS, a line each: resize INSTANCE MASTER); the nets keep
# their extracted wires.
# env: DB, CORNER (ss, tt or ff), SPEF, SDC, SRAM_LIBS, REPORT, EDITS (optional)
source [file dirname [info script]]/../../flow/settings.tcl

set corner $::env(CORNER)
set corner_libs [dict create \
  ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
read_db $::env(DB)
read_liberty [dict get $corner_libs $corner]
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(EDITS)] && $::env(EDITS) ne ""} {
  set edits [open $::env(EDITS)]
  while {[gets $edits line] >= 0} {
    if {[llength $line] == 0} continue
    lassign $line verb name master
    if {$verb ne "resize"} {
      error "unknown edit: $line"
    }
    replace_cell [get_cells $name] $master
  }
  close $edits
}

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    error "no arrival at $pin"
  }
  return $value
}

proc slew {pin} {
  return [get_property [get_pins $pin] slew_max_rise]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# input pins on a net, antenna diodes aside
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sky130_fd_sc_hd__diode* [[[$iterm getInst] getMaster] getName]]} {
      lappend result $iterm
    }
  }
  return $result
}

proc is_buffer {inst} {
  return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

set file [open $::env(REPORT) w]
puts $file "# corner $corner, parasitics $::env(SPEF)"
set tree_count 0
set branch_count 0
set flop_sum 0.0
set flop_count 0

foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} continue
  set gate [$inst getName]
  set net [[$inst findITerm GCLK] getNet]
  # balance buffers drive one buffer each, down to the roots, which drive the leaves
  set chain {}
  set roots {}
  while {1} {
    set net_loads [loads $net]
    if {[llength $net_loads] == 0 || ![is_buffer [[lindex $net_loads 0] getInst]]} break
    set next [[lindex $net_loads 0] getInst]
    set next_net [output_net $next]
    if {[llength $net_loads] > 1 || [llength [loads $next_net]] != 1 || [string match *_root* [$next getName]]} {
      set roots [lmap iterm $net_loads {$iterm getInst}]
      break
    }
    lappend chain $next
    set net $next_net
  }
  set chain_text [expr {[llength $chain] ? [join [lmap cell $chain {plain [$cell getName]}] ,] : "-"}]
  set chain_arrivals [expr {[llength $chain] ? [join [lmap cell $chain {format %.4f [arrival "[$cell getName]/A"]}] ,] : "-"}]
  set net_loads [loads $net]
  if {[llength $roots] == 0 && [llength $net_loads] == 1 && [[[[lindex $net_loads 0] getInst] getMaster] isBlock]} {
    set load [lindex $net_loads 0]
    set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    puts $file [join [list sram [plain $pin] [plain $gate] $chain_text $chain_arrivals \
      [format %.4f [arrival "$gate/CLK"]] [format %.4f [arrival "$gate/GCLK"]] [format %.4f [arrival $pin]] \
      [format %.4f [slew $pin]] [centre $inst]] \t]
    incr branch_count
    continue
  }
  if {[llength $roots] == 0} {
    error "no root found below $gate"
  }
  set root [lindex $roots 0]
  set leaf_names {}
  set tree_arrivals {}
  set leaf_pins {}
  foreach one $roots {
    if {![is_buffer $one]} {
      error "$gate reaches [$one getName], which is no root buffer"
    }
    set leaf_pins [concat $leaf_pins [loads [output_net $one]]]
  }
  foreach iterm $leaf_pins {
    set leaf [$iterm getInst]
    if {![is_buffer $leaf]} {
      error "[$root getName] drives [$leaf getName], which is no leaf buffer"
    }
    set arrivals {}
    set worst_slew 0.0
    foreach load [loads [output_net $leaf]] {
      set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
      lappend arrivals [arrival $pin]
      set worst_slew [expr {max($worst_slew, [slew $pin])}]
    }
    if {[llength $arrivals] == 0} {
      error "leaf [$leaf getName] drives no flop"
    }
    set tree_arrivals [concat $tree_arrivals $arrivals]
    lappend leaf_names [plain [$leaf getName]]
    puts $file [join [list leaf [plain [$leaf getName]] [plain $gate] [string map {sky130_fd_sc_hd__ {}} [[$leaf getMaster] getName]] \
      [llength $arrivals] [format %.4f [arrival "[$leaf getName]/A"]] [format %.4f [slew "[$leaf getName]/A"]] \
      [format %.4f [tcl::mathfunc::min {*}$arrivals]] [format %.4f [tcl::mathfunc::max {*}$arrivals]] \
      [format %.4f $worst_slew] [centre $leaf] [plain [[output_net $leaf] getName]]] \t]
  }
  set sum [tcl::mathop::+ {*}$tree_arrivals]
  set flop_sum [expr {$flop_sum + $sum}]
  incr flop_count [llength $tree_arrivals]
  puts $file [join [list tree [plain $gate] [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] \
    $chain_text $chain_arrivals [join [lmap one $roots {plain [$one getName]}] ,] [string map {sky130_fd_sc_hd__ {}} [[$root getMaster] getName]] \
    [llength $leaf_names] [llength $tree_arrivals] \
    [format %.4f [arrival "$gate/CLK"]] [format %.4f [arrival "$gate/GCLK"]] \
    [format %.4f [arrival "[$root getName]/A"]] [format %.4f [arrival "[$root getName]/X"]] \
    [format %.4f [tcl::mathfunc::min {*}$tree_arrivals]] [format %.4f [tcl::mathfunc::max {*}$tree_arrivals]] \
    [format %.4f [expr {$sum / [llength $tree_arrivals]}]] [centre $inst] [centre $root] \
    [join [lmap one $roots {plain [[output_net $one] getName]}] ,] \
    [expr {[llength $chain] ? [join [lmap cell $chain {string map {sky130_fd_sc_hd__ {}} [[$cell getMaster] getName]}] ,] : "-"}]] \t]
  incr tree_count
}
if {$tree_count == 0 || $branch_count != 12} {
  error "found $tree_count clk_core trees and $branch_count SRAM branches, expected trees and 12 branches"
}

# every register clock pin, as flow/check_clocks.tcl counts them
set means [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match sky130_fd_sc_hd__sdf* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set clock [get_name [get_property $pin clocks]]
  dict lappend means $clock [get_property $pin arrival_max_rise]
}
foreach clock {clk_core clk_reg} {
  set values [dict get $means $clock]
  puts $file [join [list mean $clock [llength $values] [format %.4f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
    [format %.4f [tcl::mathfunc::min {*}$values]] [format %.4f [tcl::mathfunc::max {*}$values]]] \t]
}

# the chain of delay cells at the clk_reg root
set net [[$block findBTerm clk_reg] getNet]
while {1} {
  set net_loads [loads $net]
  if {[llength $net_loads] != 1} break
  set cell [[lindex $net_loads 0] getInst]
  if {![string match clk_reg_delay_* [$cell getName]]} break
  puts $file [join [list reg_delay [$cell getName] [string map {sky130_fd_sc_hd__ {}} [[$cell getMaster] getName]] \
    [format %.4f [arrival "[$cell getName]/A"]] [format %.4f [arrival "[$cell getName]/X"]]] \t]
  set net [output_net $cell]
}
close $file
puts "measure_clock $corner: $tree_count trees, $branch_count SRAM branches in $::env(REPORT)"
