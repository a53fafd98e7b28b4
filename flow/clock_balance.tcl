# Conch-DEMOD tree balance and clk_reg match, sourced after the trees are built
# needs: block, dbu, parasitics (placement, or global_routing inside an incremental route),
# balance_report

# tree balance
# The builder balances each local tree alone, and a tree of a hundred flops is about half a
# nanosecond faster than one of six hundred. Buffers between the gate and the root of each early
# tree bring its middle arrival at ss to that of the latest tree, one buffer a round.
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sky130_fd_sc_hd__sdf* $master]} {
        lappend sinks "[$inst getName]/CLK"
      } elseif {[string match sky130_fd_sc_hd__clkbuf* $master] || [string match sky130_fd_sc_hd__clkinv* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Placement estimates are made again after each change; an incremental global route updates the
# changed nets itself.
proc update_parasitics {parasitics} {
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
}

proc mean_arrival {clock} {
  set values {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match sky130_fd_sc_hd__sdf* [get_property $cell ref_name]]} continue
    if {[get_name [get_property $pin clocks]] ne $clock} continue
    lappend values [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {$net ne "NULL" && [llength $clocks] == 1 && [get_name $clocks] eq "clk_core"} {
    lappend gate_nets [$net getName]
  }
}

set balance_file [open $balance_report w]
set delay_count [llength [get_cells -quiet clk_core_delay_*]]
set added_total 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  update_parasitics $parasitics
  set middles [dict create]
  foreach name $gate_nets {
    set arrivals {}
    foreach pin [tree_sinks [$block findNet $name]] {
      lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
    if {[llength $arrivals] == 0} continue
    dict set middles $name [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  }
  # The target stays that of the first round, so that a tree pushed past it does not raise it.
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $middles]]
  }
  set added 0
  dict for {name middle} $middles {
    if {$target - $middle < $balance_threshold} continue
    set gate_net [$block findNet $name]
    set driver ""
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] x y
    set net_name "[string map {\\ "" \[ _ \] _ . _} $name]_delay_$delay_count"
    insert_buffer -net [get_nets $name] -buffer_cell $balance_buffer -buffer_name clk_core_delay_$delay_count \
      -net_name $net_name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts $balance_file [format "round %d (%s): %s middle %.3f ns, %.3f before the latest, one buffer" \
      $round $parasitics $name $middle [expr {$target - $middle}]]
    incr delay_count
    incr added
  }
  incr added_total $added
  if {$added == 0} break
}
puts $balance_file "tree balance ($parasitics): $added_total buffers added"

# SRAM schedule
# A buffer goes ahead of each SRAM clock pin's own buffer where the pin runs more than half a
# buffer earlier than its planned offset from the mean flop arrival at ss. In front of the pin, a
# trim would have to drive the 400 um to port 1's pins itself.
set trim_count [llength [get_cells -quiet clk_core_trim_*]]
for {set round 0} {$round < $balance_rounds} {incr round} {
  set core_mean [mean_arrival clk_core]
  set added 0
  foreach pin [concat [get_pins -hierarchical */clk0] [get_pins -hierarchical */clk1]] {
    set name [get_full_name $pin]
    set offset [expr {[get_property $pin arrival_max_rise] - $core_mean}]
    puts $balance_file [format "round %d (%s): %s offset %.3f ns, planned %.3f" $round $parasitics $name $offset $sram_clock_offset]
    if {$offset > $sram_clock_offset - $sram_trim_threshold} continue
    set macro [$block findInst [get_name [get_cells -of_objects $pin]]]
    set driver ""
    foreach iterm [[[$macro findITerm [get_property $pin lib_pin_name]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] x y
    unset_dont_touch [get_cells [$driver getName]]
    insert_buffer -load_pins [get_pins [$driver getName]/A] -buffer_cell $balance_buffer \
      -buffer_name clk_core_trim_$trim_count -net_name clk_core_trim_${trim_count}_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set_dont_touch [get_cells [$driver getName]]
    incr trim_count
    incr added
  }
  if {$added == 0} break
  update_parasitics $parasitics
}

# clk_reg match
# In shift mode one scan clock drives both trees, and clk_reg's registers would arrive about 3 ns
# ahead of clk_core's: crossings miss hold and the port registers spread past the limit. Delay
# cells at the root of the clk_reg tree bring its mean arrival at ss to just below clk_core's:
# whole delay cells while a whole cell more still leaves it below, then balance buffers of about
# 0.2 ns. Closing-3's route stage, rounding to the nearest whole cell, put clk_reg 0.44 ns after
# clk_core.
set reg_port_net [[$block findBTerm clk_reg] getNet]
foreach inst [$block getInsts] {
  if {[string match clk_reg_delay_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
set core_mean [mean_arrival clk_core]
set reg_count [llength [get_cells -quiet clk_reg_delay_*]]
set pin_box [[lindex [[$block findBTerm clk_reg] getBPins] 0] getBBox]
set reg_location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {([$pin_box yMin] - 20000) / double($dbu)}]]
foreach {cell step} [list $reg_clock_delay $reg_clock_step $balance_buffer $balance_step] {
  set last_mean ""
  for {set count 0} {$count < $reg_clock_cells} {incr count} {
    set reg_mean [mean_arrival clk_reg]
    if {$last_mean ne ""} {
      set step [expr {$reg_mean - $last_mean}]
    }
    set last_mean $reg_mean
    puts $balance_file [format "clk_reg mean %.3f ns, clk_core mean %.3f ns at ss, %d delay cells" \
      $reg_mean $core_mean $reg_count]
    if {$core_mean - $reg_mean < $step} break
    insert_buffer -net [get_nets [$reg_port_net getName]] -buffer_cell $cell \
      -buffer_name clk_reg_delay_$reg_count -net_name clk_reg_delay_${reg_count}_net -location $reg_location
    incr reg_count
    update_parasitics $parasitics
  }
}
close $balance_file
puts [exec cat $balance_report]

# The delay cells stay as they are through repair.
foreach inst [$block getInsts] {
  if {[string match clk_reg_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
