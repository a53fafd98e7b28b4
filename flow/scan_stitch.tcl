# Stitches the scan flops into eight chains by location; sourced after global placement
# Chain 0 takes every clk_reg flop and chains 1 to 7 split the clk_core flops in strips of equal
# count from west to east. Each chain runs in columns, down and up, so it starts and ends near the
# north edge where its scan pins are. A synchronizer's first stage is always followed in its chain
# by the stage that it feeds, so no chain ends on one and its output drives only that stage.

proc scan_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# flops by domain
set scan_flops {clk_core {} clk_reg {}}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set root [scan_clock_root $clock_net]
  if {![dict exists $scan_flops $root]} {
    error "scan flop [$inst getName] is clocked from '$root', not from clk_core or clk_reg"
  }
  dict lappend scan_flops $root $inst
}

# synchronizer first stages, each bound to the flop that it feeds
set follower [dict create]
foreach inst [concat [dict get $scan_flops clk_core] [dict get $scan_flops clk_reg]] {
  set name [$inst getName]
  set first 0
  foreach pattern $sync_first_stages {
    if {[regexp $pattern $name]} {
      set first 1
    }
  }
  if {!$first} continue
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
    lappend loads $iterm
  }
  if {[llength $loads] != 1} {
    error "synchronizer first stage $name drives more than its next stage"
  }
  dict set follower $inst [[lindex $loads 0] getInst]
}
set followed [dict create]
dict for {first next} $follower {
  dict set followed $next $first
}
puts "scan synchronizer first stages: [dict size $follower]"

# orders flops in columns of the given width, down and up in turn
proc scan_order {insts x_min columns width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, max(0, int(($x - $x_min) / $width)))}]
    set key [expr {$column % 2 == 0 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# A chain unit is a flop, or a first stage with the flop that it feeds; units are placed where
# the first flop of the unit is.
proc scan_units {insts} {
  upvar followed followed follower follower
  set units {}
  foreach inst $insts {
    if {[dict exists $followed $inst]} continue
    lappend units $inst
  }
  return $units
}

proc scan_expand {units} {
  upvar follower follower
  set flops {}
  foreach inst $units {
    lappend flops $inst
    if {[dict exists $follower $inst]} {
      lappend flops [dict get $follower $inst]
    }
  }
  return $flops
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set column_um 40.0
set chains {}

# chain 0, clk_reg
set units [scan_units [dict get $scan_flops clk_reg]]
set x_min [$core xMax]
set x_max [$core xMin]
foreach inst $units {
  lassign [$inst getLocation] x y
  set x_min [expr {min($x_min, $x)}]
  set x_max [expr {max($x_max, $x)}]
}
set columns [expr {max(2, 2 * int(ceil(($x_max - $x_min) / (2.0 * $column_um * $dbu))))}]
set width [expr {max(1.0, double($x_max - $x_min + 1) / $columns)}]
lappend chains [scan_expand [scan_order $units $x_min $columns $width]]

# chains 1 to 7, clk_core in strips of equal count
set units {}
foreach inst [scan_units [dict get $scan_flops clk_core]] {
  lappend units [list [lindex [$inst getLocation] 0] $inst]
}
set units [lsort -integer -index 0 $units]
set flop_total [llength [dict get $scan_flops clk_core]]
set strips {}
set strip {}
set strip_flops 0
set strip_index 1
foreach item $units {
  set inst [lindex $item 1]
  lappend strip $inst
  incr strip_flops [expr {[dict exists $follower $inst] ? 2 : 1}]
  if {$strip_index < 7 && $strip_flops >= $strip_index * $flop_total / 7.0} {
    lappend strips $strip
    set strip {}
    incr strip_index
  }
}
lappend strips $strip
foreach strip $strips {
  set x_min [lindex [[lindex $strip 0] getLocation] 0]
  set x_max [lindex [[lindex $strip end] getLocation] 0]
  set columns [expr {max(2, 2 * int(ceil(($x_max - $x_min) / (2.0 * $column_um * $dbu))))}]
  set width [expr {max(1.0, double($x_max - $x_min + 1) / $columns)}]
  lappend chains [scan_expand [scan_order $strip $x_min $columns $width]]
}
if {[llength $chains] != 8} {
  error "scan stitching made [llength $chains] chains, not 8"
}

# stitch
# scan_out is tied low until the chains reach it, so its tie connection goes first.
proc scan_q_net {inst} {
  upvar block block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# A tie net that no longer drives anything goes, and so does its cell once both outputs are free.
proc scan_drop_tie {net} {
  if {[llength [$net getBTerms]] > 0} return
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} return
  foreach iterm $iterms {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach pin {HI LO} {
      set other [$tie findITerm $pin]
      if {$other ne "NULL" && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

# Each chain reaches its scan_out through an AND with test_mode, so the pins stay low in
# functional mode instead of following a functional flop.
set scan_out_gate sky130_fd_sc_hd__and2_1
set test_mode_net [[$block findBTerm test_mode] getNet]

set chain_file [open $out/scan_chains.txt w]
set index 0
foreach chain $chains {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan port of chain $index is missing"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $net
  }
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [scan_q_net $inst]
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    scan_drop_tie $old_net
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$index"]
  lassign [[lindex $chain end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  set out_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $out_net
  $out_port connect $out_net
  puts $chain_file "chain $index [llength $chain] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $chain {
    puts $chain_file "  [$inst getName]"
  }
  puts "scan chain $index: [llength $chain] flops"
  incr index
}
close $chain_file
