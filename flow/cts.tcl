# Conch-DEMOD clock trees: clk_core trunk and taps, local trees, then setup and hold repair
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl

set out $::env(STAGE_DIR)
set sram_libs $::env(SRAM_LIBS)
file mkdir $out

# design and corners
read_db $::env(PLACE_DB)
define_corners ss ff
read_liberty -corner ss $lib_slow
read_liberty -corner ff $lib_fast
foreach lib $sram_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
set_thread_count $threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_placement_padding -masters $tie_master -left 1 -right 1

# root sinks of clk_core
# The pin reaches ungated flops, clock gates and SRAM clock pins. A gate weighs as much as the
# flops behind it when the sinks are split among the taps.
set root_net [[$block findBTerm clk_core] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if {[$master isBlock]} {
    set box [$iterm getBBox]
    lappend sinks [list [$box xCenter] [$box yCenter] 1 macro $iterm]
  } elseif {[string match sky130_fd_sc_hd__sdlclkp* [$master getName]]} {
    set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    lappend sinks [list $x $y [expr {$loads - 1}] gate $iterm]
  } elseif {[string match sky130_fd_sc_hd__sdf* [$master getName]]} {
    lappend sinks [list $x $y 1 flop $iterm]
  } else {
    error "clk_core reaches [$inst getName] ([$master getName]), which is no clock sink"
  }
}
puts "clk_core root sinks: [llength $sinks]"

# taps
# Sinks are halved by weight, west from east first and then across the longer side, so the eight
# clusters carry similar loads.
proc weighted_split {items} {
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  set total 0
  foreach item $items {
    lassign $item x y weight
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    incr total $weight
  }
  return [list [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}] $total]
}

proc bisect {items levels {axis ""}} {
  if {$levels == 0} {
    return [list $items]
  }
  lassign [weighted_split $items] longer total
  if {$axis eq ""} {
    set axis $longer
  }
  set sorted [lsort -real -index $axis $items]
  set first {}
  set second {}
  set sum 0
  foreach item $sorted {
    if {$sum < $total / 2.0} {
      lappend first $item
    } else {
      lappend second $item
    }
    incr sum [lindex $item 2]
  }
  return [concat [bisect $first [expr {$levels - 1}]] [bisect $second [expr {$levels - 1}]]]
}
set clusters [bisect $sinks $clock_tap_levels 0]

proc nearest_site {items x y} {
  set best ""
  foreach item $items {
    set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $item 0] [lindex $item 1]]
    }
  }
  return [lrange $best 1 2]
}

proc centroid {items} {
  set sx 0.0
  set sy 0.0
  set sw 0.0
  foreach item $items {
    lassign $item x y weight
    set sx [expr {$sx + $x * $weight}]
    set sy [expr {$sy + $y * $weight}]
    set sw [expr {$sw + $weight}]
  }
  return [list [expr {int($sx / $sw)}] [expr {int($sy / $sw)}]]
}

proc add_cell {master name x y} {
  upvar block block db db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets take the name of their driver with _net, since a netlist cannot give a net and a cell one name.
proc add_net {name} {
  upvar block block
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}

set tap_nets {}
set sram_pins {}
set free_nets {}
set gated_nets {}
set tap_sites {}
set index 0
set plan [open $out/taps.txt w]
foreach cluster $clusters {
  lassign [nearest_site $cluster {*}[centroid $cluster]] x y
  # The cluster's gates share a net until the quarter's tap takes them over.
  set tap_net [add_net clk_core_cluster_$index]
  lappend tap_nets $tap_net
  lappend tap_sites [list $x $y]

  set free {}
  set counts {flop 0 gate 0 macro 0 weight 0}
  foreach item $cluster {
    lassign $item sx sy weight kind iterm
    dict incr counts $kind
    dict incr counts weight $weight
    if {$kind eq "flop"} {
      lappend free $item
      continue
    }
    $iterm disconnect
    if {$kind eq "macro"} {
      lappend sram_pins [list $iterm $tap_net $sx $sy]
      continue
    }
    $iterm connect $tap_net
    if {$kind eq "gate"} {
      lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }

  # ungated flops pass through an always-open gate, so every flop sees one gate delay
  if {[llength $free] > 0} {
    lassign [nearest_site $free {*}[centroid $free]] fx fy
    set gate [add_cell sky130_fd_sc_hd__sdlclkp_4 clk_core_free_$index $fx $fy]
    set tie [add_cell $tie_master clk_core_free_tie_$index $fx $fy]
    set high [odb::dbNet_create $block clk_core_free_high_$index]
    set low [odb::dbNet_create $block clk_core_free_low_$index]
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    [$gate findITerm GATE] connect $high
    [$gate findITerm SCE] connect $low
    [$gate findITerm CLK] connect $tap_net
    set free_net [add_net clk_core_free_$index]
    [$gate findITerm GCLK] connect $free_net
    foreach item $free {
      set iterm [lindex $item 4]
      $iterm disconnect
      $iterm connect $free_net
    }
    lappend free_nets [$free_net getName]
  }
  puts $plan [format "tap %d at %.1f %.1f: %d flops free, %d gates, %d SRAM pins, weight %d" $index \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $counts flop] [dict get $counts gate] \
    [dict get $counts macro] [dict get $counts weight]]
  incr index
}

# SRAM clock pins
# The SRAM branch is built like a flop branch, so that it tracks the flops across corners: an
# always-open gate per clock pin on its tap, then a buffer of the tree's own kind ahead of the pin.
# That is shallower than any flop's tree, and the balance step trims each pin to the schedule's
# offset. Gate and buffer stand together outside the macro's halo, straight out from the pin. With
# one gate a macro, placed on the first pin, a gate can stand 870 um from its port 0 clock and
# miss the schedule by most of a nanosecond. Port 1's
# clock pins lie on the core's edge, so their cells go to the nearest free site instead.
proc beside_pin {macro x y} {
  upvar dbu dbu macro_halo halo block block
  set box [$macro getBBox]
  set core [$block getCoreArea]
  set reach [expr {int(($halo + 5.0) * $dbu)}]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set targets [list [list [expr {[$box xMin] - $reach}] $y] [list [expr {[$box xMax] + $reach}] $y] \
    [list $x [expr {[$box yMin] - $reach}]] [list $x [expr {[$box yMax] + $reach}]]]
  lassign [lindex $targets [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]] tx ty
  if {$tx > [$core xMin] && $tx < [$core xMax] && $ty > [$core yMin] && $ty < [$core yMax]} {
    return [list $tx $ty]
  }
  return [list $x $y]
}
set sram_cells {}
foreach item $sram_pins {
  lassign $item iterm net x y
  set macro [$iterm getInst]
  lassign [beside_pin $macro $x $y] x y
  set name [string map {. _} "[$macro getName]_[[$iterm getMTerm] getName]"]
  set gate [add_cell sky130_fd_sc_hd__sdlclkp_4 clk_core_${name}_gate $x $y]
  set tie [add_cell $tie_master clk_core_${name}_tie $x $y]
  set high [odb::dbNet_create $block clk_core_${name}_high]
  set low [odb::dbNet_create $block clk_core_${name}_low]
  [$tie findITerm HI] connect $high
  [$tie findITerm LO] connect $low
  [$gate findITerm GATE] connect $high
  [$gate findITerm SCE] connect $low
  [$gate findITerm CLK] connect $net
  set net [add_net clk_core_${name}_gate]
  [$gate findITerm GCLK] connect $net
  lappend sram_cells $gate $tie
  for {set stage 0} {$stage < $sram_clock_stages} {incr stage} {
    set buffer [add_cell $sram_clock_buffer clk_core_${name}_$stage $x $y]
    [$buffer findITerm A] connect $net
    set net [add_net clk_core_${name}_$stage]
    [$buffer findITerm X] connect $net
    lappend sram_cells $buffer
  }
  $iterm connect $net
}

# trunk
# Inverters from the pin: one beside the pin, repeaters at most trunk_step apart to the die
# centre, then to a node at the centre of each half's taps and on to a sub-node for each quarter.
# An inverter drives the trunk's long wires in about half the delay of a buffer of the same
# size. Every run to a tap holds an even number of them.
set die [$block getDieArea]
set center_x [$die xCenter]
set center_y [$die yCenter]
set step [expr {int($trunk_step * $dbu)}]
set trunk_cells {}
set trunk_nets [list [$root_net getName]]

proc trunk_run {from_net x0 y0 x1 y1 prefix} {
  upvar block block db db step step clock_trunk_cell cell trunk_cells cells trunk_nets nets
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set net $from_net
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
    set inst [add_cell $cell ${prefix}_$i $x $y]
    [$inst findITerm A] connect $net
    set net [add_net ${prefix}_$i]
    [$inst findITerm Y] connect $net
    lappend cells $inst
    lappend nets [$net getName]
  }
  return [list $net $count]
}

set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core [$block getCoreArea]
set start_x [$core xMin]
set start_y [$pin_box yCenter]
set first [add_cell $clock_trunk_cell clk_core_trunk_0 $start_x $start_y]
[$first findITerm A] connect $root_net
set net [add_net clk_core_trunk_0]
[$first findITerm Y] connect $net
lappend trunk_cells $first
lappend trunk_nets [$net getName]
lassign [trunk_run $net $start_x $start_y $center_x $center_y clk_core_trunk] center_net stages
set stages [expr {$stages + 1}]

set eighth [expr {[llength $tap_sites] / 8}]
set half 0
foreach side {west east} {
  set first_tap [expr {4 * $eighth * $half}]
  set last_tap [expr {$first_tap + 4 * $eighth - 1}]
  set node [centroid [lmap site [lrange $tap_sites $first_tap $last_tap] {list {*}$site 1}]]
  lassign [trunk_run $center_net $center_x $center_y {*}$node clk_core_$side] node_net node_stages
  foreach part {0 1 2 3} {
    set first_sub [expr {$first_tap + $eighth * $part}]
    set last_sub [expr {$first_sub + $eighth - 1}]
    set sub [centroid [lmap site [lrange $tap_sites $first_sub $last_sub] {list {*}$site 1}]]
    lassign [trunk_run $node_net {*}$node {*}$sub clk_core_tap_${side}_$part] sub_net sub_stages
    set inversions [expr {$stages + $node_stages + $sub_stages}]
    if {$inversions % 2} {
      error "the trunk to the $side taps has $inversions inverters: trunk_step must give an even count"
    }
    foreach cluster_net [lrange $tap_nets $first_sub $last_sub] {
      foreach iterm [$cluster_net getITerms] {
        $iterm disconnect
        $iterm connect $sub_net
      }
      odb::dbNet_destroy $cluster_net
    }
  }
  incr half
}
close $plan
puts [exec cat $out/taps.txt]
puts "trunk: [llength $trunk_cells] inverters"

# The trunk keeps double spacing and is left alone by repair. Its wires are short enough in delay at
# single width, and double width would add capacitance where the drivers are bound by it.
create_ndr -name clock_trunk -spacing {met3 *2 met4 *2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
detailed_placement
set trunk_cells [concat $trunk_cells $sram_cells]
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set_dont_touch [get_nets $trunk_nets]

# local trees below the gates
# Every gate drives the same two levels: a root buffer at the middle of its flops, and a leaf
# buffer for each cluster of at most local_leaf_size flops, the clusters halved by count along the
# longer side. Trees of 26 and of 300 flops then differ only in the root's load, not in depth, so
# they track across corners and need little balance. The tree builder, given the gates' nets,
# made one to four levels by size under a root buffer of its own, and the balance then put up to
# four buffers ahead of the shallow trees, for 4 ns of insertion at ss.
proc local_tree {net_name} {
  upvar block block db db local_leaf_size leaf_size local_tree_buffer buffer
  set net [$block findNet $net_name]
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
      error "$net_name reaches [$inst getName] ([[$inst getMaster] getName]), which is no flop"
    }
    set box [$iterm getBBox]
    lappend items [list [$box xCenter] [$box yCenter] 1 flop $iterm]
  }
  set levels 0
  while {[llength $items] > $leaf_size * (1 << $levels)} {
    incr levels
  }
  set base [string map {\\ "" \[ _ \] _ . _} $net_name]
  lassign [centroid $items] x y
  set root [add_cell $buffer ${base}_root $x $y]
  [$root findITerm A] connect $net
  set root_net [add_net ${base}_root]
  [$root findITerm X] connect $root_net
  set index 0
  foreach cluster [bisect $items $levels] {
    lassign [centroid $cluster] x y
    set leaf [add_cell $buffer ${base}_leaf_$index $x $y]
    [$leaf findITerm A] connect $root_net
    set leaf_net [add_net ${base}_leaf_$index]
    [$leaf findITerm X] connect $leaf_net
    foreach item $cluster {
      set iterm [lindex $item 4]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr index
  }
  return [list [llength $items] $index]
}
set local_file [open $out/local_trees.txt w]
foreach name [concat $gated_nets $free_nets] {
  lassign [local_tree $name] flops leaves
  puts $local_file [format "%s: %d flops, %d leaves" $name $flops $leaves]
}
close $local_file
detailed_placement

# a plain tree for clk_reg, which drives about 150 flops in one corner
set reg_net [[[$block findBTerm clk_reg] getNet] getName]
clock_tree_synthesis -clk_nets $reg_net \
  -root_buf $clock_tap_buffer -buf_list $clock_tree_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none -dont_use_dummy_load \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]

# tree balance and the clk_reg match, on placement estimates; the route stage judges them again
set parasitics placement
set balance_report $out/balance.txt
source [file dirname [info script]]/clock_balance.tcl
detailed_placement
write_db $out/${top}_tree.odb

# constraints again, now that the port budgets can follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# repair
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
report_clock_skew -digits 3 > $out/skew_before_repair.txt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
connect_supplies
write_db $out/${top}_func.odb

# reports
estimate_parasitics -placement
report_clock_skew -digits 3 > $out/skew.txt
report_clock_latency -include_internal_latency -digits 3 >> $out/skew.txt
report_worst_slack -max -digits 3 > $out/setup.txt
report_tns -digits 3 >> $out/setup.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/setup.txt
report_worst_slack -min -digits 3 > $out/hold.txt
report_tns -min -digits 3 >> $out/hold.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/hold.txt

set file [open $out/cts.txt w]
puts $file "setup_wns_ss [format %.3f [sta::worst_slack -max -corner ss]]"
puts $file "setup_tns_ss [format %.3f [sta::total_negative_slack -max -corner ss]]"
puts $file "hold_wns_ff [format %.3f [sta::worst_slack -min -corner ff]]"
puts $file "hold_tns_ff [format %.3f [sta::total_negative_slack -min -corner ff]]"
close $file
puts [exec cat $out/cts.txt]
save_image -resolution 2 [file normalize $out/$top.png]
