# Timing figures and pin positions quoted in doc/integration.rst, for one mode at one corner
# env: DB, CORNER (ss, tt or ff), MODE (func or shift), SDC, SRAM_LIBS, REPORT, and SPEF (optional; else estimates)
source [file dirname [info script]]/settings.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
file delete -force $report
set corner_libs [dict create \
  ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

proc load_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    return "extracted $::env(SPEF)"
  }
  set_wire_estimates
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global-route estimates"
  }
  estimate_parasitics -placement
  return "placement estimates"
}

# worst path of a group as a report line: name, slack, startpoint, endpoint
proc worst_path {name delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "$name: no constrained path"
  }
  set slack [get_property $worst slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "$name: slack $slack"
  }
  return [format "%s %.3f %s %s" $name $slack [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

# least, mean, most and spread of the arrivals at clock pins, as report lines
proc arrivals {name pins} {
  if {[llength $pins] == 0} {
    error "$name: no registers"
  }
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "$name: [get_full_name $pin] has no clock arrival"
    }
    lappend values $arrival
  }
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list \
    [format "%s_least_%s %.3f" $name $::corner $least] \
    [format "%s_mean_%s %.3f" $name $::corner $mean] \
    [format "%s_most_%s %.3f" $name $::corner $most] \
    [format "%s_spread_%s %.3f" $name $::corner [expr {$most - $least}]]]
}

# clock pins of the given cells among the flops of a clock, by instance name
proc clock_pins_of {name cells flop_pins} {
  set pins {}
  foreach cell $cells {
    set instance [get_full_name $cell]
    if {[dict exists $flop_pins $instance]} {
      lappend pins [dict get $flop_pins $instance]
    }
  }
  if {[llength $pins] == 0} {
    error "$name: no registers"
  }
  return $pins
}

read_db $::env(DB)
read_liberty [dict get $corner_libs $corner]
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}

# Parasitics go in before the SDC too, so that its mean-arrival reference register is picked on
# the routed tree as in sign-off. They are read again after it, because a load set after them is
# timed wrongly until then.
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set parasitics [load_parasitics]

set lines {}
lappend lines "mode $mode"
lappend lines "corner $corner"
lappend lines "database $::env(DB)"
lappend lines "constraints $::env(SDC)"
lappend lines "parasitics $parasitics"

if {$mode eq "func"} {
  # port groups
  set groups [dict create \
    smp_in [list -from [get_ports -quiet smp_*]] \
    sym_out [list -to [get_ports -quiet sym_*]] \
    reg_in [list -from [get_ports -quiet -filter "direction == input" reg_*]] \
    reg_out [list -to [get_ports -quiet -filter "direction == output" reg_*]]]
  dict for {group selection} $groups {
    if {[llength [lindex $selection 1]] == 0} {
      error "no ports in group $group"
    }
    lappend lines [worst_path port_setup_${group}_$corner max {*}$selection]
    lappend lines [worst_path port_hold_${group}_$corner min {*}$selection]
  }

  # SRAM read data and macro inputs
  set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
  if {[llength $macros] == 0} {
    error "no SRAM macros"
  }
  set flops {}
  foreach cell [all_registers -cells] {
    if {![string match sky130_sram_* [get_property $cell ref_name]]} {
      lappend flops $cell
    }
  }
  lappend lines "note sram figures rest on the typical-only SRAM Liberty and are estimates"
  lappend lines [worst_path sram_read_setup_$corner max -from $macros -to $flops]
  lappend lines [worst_path sram_input_setup_$corner max -to $macros]
  lappend lines [worst_path sram_input_hold_$corner min -to $macros]

  # register sets
  set flop_pins [dict create]
  foreach clock {clk_core clk_reg} {
    dict set flop_pins $clock {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match sky130_sram_* [get_property $cell ref_name]]} continue
      dict set flop_pins $clock [get_full_name $cell] $pin
    }
  }
  set core_pins [dict get $flop_pins clk_core]
  set reg_pins [dict get $flop_pins clk_reg]
  set sample_pins [clock_pins_of "sample bus registers" \
    [get_fanout -from [get_ports smp_*] -flat -only_cells -endpoints_only] $core_pins]
  set symbol_pins [clock_pins_of "symbol bus registers" \
    [get_fanin -to [get_ports sym_*] -flat -only_cells -startpoints_only] $core_pins]
  lappend lines "registers_clk_core_all [dict size $core_pins]"
  lappend lines "registers_clk_core_smp [llength $sample_pins]"
  lappend lines "registers_clk_core_sym [llength $symbol_pins]"
  lappend lines "registers_clk_reg [dict size $reg_pins]"

  # clock arrivals without derate
  # The derates go last, after every slack above. Arrivals count from the clock edge at the
  # source, so they hold the input driver's delay at the pin, as sign-off's mean arrival does.
  unset_timing_derate
  lappend lines {*}[arrivals arrival_clk_core_all [dict values $core_pins]]
  lappend lines {*}[arrivals arrival_clk_core_smp $sample_pins]
  lappend lines {*}[arrivals arrival_clk_core_sym $symbol_pins]
  lappend lines {*}[arrivals arrival_clk_reg [dict values $reg_pins]]
} else {
  # scan ports
  set scan_in [get_ports -quiet scan_in*]
  set scan_out [get_ports -quiet scan_out*]
  if {[llength $scan_in] == 0 || [llength $scan_out] == 0} {
    error "no scan_in or scan_out ports"
  }
  lappend lines [worst_path port_setup_scan_in_$corner max -from $scan_in]
  lappend lines [worst_path port_hold_scan_in_$corner min -from $scan_in]
  lappend lines [worst_path port_setup_scan_out_$corner max -to $scan_out]
  lappend lines [worst_path port_hold_scan_out_$corner min -to $scan_out]

  # registers by clock pin
  # In shift mode one clock drives both pins, so the two register sets are told apart by the
  # tree that reaches them.
  set registers [all_registers -cells]
  set trees [dict create]
  foreach port {clk_core clk_reg} {
    set reached [dict create]
    foreach cell [get_fanout -from [get_ports $port] -flat -only_cells] {
      dict set reached [get_full_name $cell] 1
    }
    set members {}
    foreach cell $registers {
      if {[dict exists $reached [get_full_name $cell]]} {
        lappend members $cell
      }
    }
    if {[llength $members] == 0} {
      error "no registers on the $port tree"
    }
    dict set trees $port $members
  }
  set core_registers [dict get $trees clk_core]
  set reg_registers [dict get $trees clk_reg]
  if {[llength $core_registers] + [llength $reg_registers] != [llength $registers]} {
    error "[llength $registers] registers, [llength $core_registers] on clk_core and [llength $reg_registers] on clk_reg"
  }
  lappend lines "registers_clk_core_tree [llength $core_registers]"
  lappend lines "registers_clk_reg_tree [llength $reg_registers]"

  # paths between the trees
  lappend lines [worst_path hold_scan_core_to_reg_$corner min -from $core_registers -to $reg_registers]
  lappend lines [worst_path hold_scan_reg_to_core_$corner min -from $reg_registers -to $core_registers]
}

# pins: layer, edge and centre in um, in the order of the pin table
set pin_order {
  clk_core smp_data smp_valid rst_core_n smp_tag
  sym_valid sym_data
  reg_addr reg_wdata reg_rdata reg_req reg_write rst_reg_n scan_en test_mode reg_ack scan_out clk_reg scan_in
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bterms [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit]} {
    error "pin $name has an unexpected name"
  }
  dict set bterms $base [expr {$bit eq "" ? -1 : $bit}] $bterm
}
foreach base [dict keys $bterms] {
  if {$base ni $pin_order} {
    error "pin $base is missing from the pin table order"
  }
}
foreach base $pin_order {
  if {![dict exists $bterms $base]} {
    error "no pin $base"
  }
  foreach bit [lsort -integer [dict keys [dict get $bterms $base]]] {
    set bterm [dict get $bterms $base $bit]
    set name [$bterm getName]
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE" || [llength [$bpin getBoxes]] == 0} {
      error "pin $name is not placed"
    }
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set box [$bpin getBBox]
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } else {
      error "pin $name lies on no edge"
    }
    lappend lines [format "pin_%s %s %s %.3f %.3f" $name $layer $edge \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [exec cat $report]
