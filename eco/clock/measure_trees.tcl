# clk_core trees by gate at one corner: cells, loads, padding and flop arrivals
# env: DB, CORNER (ss, tt or ff), SPEF, SDC, SRAM_LIBS, REPORT (a TSV, one row a tree), EDITS (optional)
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

# optional what-if sizes, a line each: resize INSTANCE MASTER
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
set dbu [$block getDbUnitsPerMicron]

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc slew {pin} {
  return [get_property [get_pins $pin] slew_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sky130_fd_sc_hd__clkbuf* $master] || [string match sky130_fd_sc_hd__clkinv* $master] \
    || [string match sky130_fd_sc_hd__buf* $master] || [string match sky130_fd_sc_hd__clkdly* $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set file [open $::env(REPORT) w]
puts $file [join {corner gate gate_cell tap tap_distance flops pads pad_cells root root_cell root_net leaves leaf_cells \
  leaf_nets leaf_flops_min leaf_flops_max gate_in gate_out last_pad_in root_in root_out leaf_out_min leaf_out_max \
  flop_min flop_mid flop_max flop_mean clk_slew_max root_span leaf_span_max} \t]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__sdlclkp* $master]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} continue
  set tap [driver_of $clk_net]
  set tap_name [expr {$tap eq "" ? "-" : [$tap getName]}]
  set tap_distance [expr {$tap eq "" ? 0 : [distance [location $tap] [location $inst]]}]

  # padding: single-load buffers between the gate and the first buffer that fans out
  set net $gclk
  set pads {}
  set root ""
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![clock_buffer [lindex $loads 0]]} break
    set next [lindex $loads 0]
    set next_net [output_net $next]
    set fanout 0
    foreach iterm [$next_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr fanout
      }
    }
    if {[string match *_root [$next getName]] || $fanout > 1} {
      set root $next
      break
    }
    lappend pads $next
    set net $next_net
  }
  if {$root eq ""} {
    # an SRAM branch: gate, trims and the pin buffer
    continue
  }

  set root_net [output_net $root]
  set leaves {}
  set flop_pins {}
  set leaf_counts {}
  set leaf_spans {}
  set leaf_outs {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set leaf [$iterm getInst]
    if {![clock_buffer $leaf]} {
      # a flop on the root net itself
      lappend flop_pins "[$leaf getName]/CLK"
      continue
    }
    lappend leaves $leaf
    set count 0
    set span 0.0
    foreach load [[output_net $leaf] getITerms] {
      if {![$load isInputSignal]} continue
      lappend flop_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
      set span [expr {max($span, [distance [location $leaf] [location [$load getInst]]])}]
      incr count
    }
    lappend leaf_counts $count
    lappend leaf_spans $span
    lappend leaf_outs [arrival "[$leaf getName]/X"]
  }
  set root_span 0.0
  foreach leaf $leaves {
    set root_span [expr {max($root_span, [distance [location $root] [location $leaf]])}]
  }
  set arrivals {}
  set slews {}
  foreach pin $flop_pins {
    lappend arrivals [arrival $pin]
    lappend slews [slew $pin]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set pad_cells [lmap pad $pads {string map {sky130_fd_sc_hd__ {}} [[$pad getMaster] getName]}]
  set leaf_cells [lsort -unique [lmap leaf $leaves {string map {sky130_fd_sc_hd__ {}} [[$leaf getMaster] getName]}]]
  set row [list $corner [$inst getName] [string map {sky130_fd_sc_hd__ {}} $master] $tap_name [format %.1f $tap_distance] \
    [llength $flop_pins] [llength $pads] [expr {[llength $pad_cells] ? [join $pad_cells ,] : "-"}] \
    [$root getName] [string map {sky130_fd_sc_hd__ {}} [[$root getMaster] getName]] [$root_net getName] \
    [llength $leaves] [join $leaf_cells ,] [join [lmap leaf $leaves {[output_net $leaf] getName}] ,] \
    [tcl::mathfunc::min {*}$leaf_counts] [tcl::mathfunc::max {*}$leaf_counts] \
    [format %.4f [arrival "[$inst getName]/CLK"]] [format %.4f [arrival "[$inst getName]/GCLK"]] \
    [expr {[llength $pads] ? [format %.4f [arrival "[[lindex $pads end] getName]/A"]] : "-"}] \
    [format %.4f [arrival "[$root getName]/A"]] [format %.4f [arrival "[$root getName]/X"]] \
    [format %.4f [tcl::mathfunc::min {*}$leaf_outs]] [format %.4f [tcl::mathfunc::max {*}$leaf_outs]] \
    [format %.4f $low] [format %.4f [expr {($low + $high) / 2.0}]] [format %.4f $high] [format %.4f $mean] \
    [format %.4f [tcl::mathfunc::max {*}$slews]] [format %.1f $root_span] [format %.1f [tcl::mathfunc::max {*}$leaf_spans]]]
  puts $file [join $row \t]
}
close $file
puts "measure_trees $corner: [exec wc -l < $::env(REPORT)] lines in $::env(REPORT)"
