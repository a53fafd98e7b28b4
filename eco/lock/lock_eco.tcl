# Conch-DEMOD lock ECO on release 1.0.1's routed database. The synthesized patch (cells.txt from
# eco/lock/patch_cells.py) is tied to the nets of the released registers that it reads, placed in
# free sites beside them, stitched into the scan chains and hung on the nearest clock leaves;
# then only the changed nets are repaired and given new guides.
# env: as flow/eco_common.tcl, and PATCH_CELLS, REFERENCE, CHAINS_IN, CHAINS_OUT
set eco_label "lock ECO"
source [file dirname [info script]]/../../flow/eco_common.tcl

remove_fillers
set before [cell_places $block]
global_route -start_incremental

# database names escape brackets
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

set registers_by_base [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[string first \$ $name] > 0} {
    dict lappend registers_by_base [lindex [split $name \$] 0] $inst
  }
}

# the one released register whose name, less its type suffix, is given
proc register {base} {
  global registers_by_base eco_label
  if {![dict exists $registers_by_base $base] || [llength [dict get $registers_by_base $base]] != 1} {
    error "$eco_label: no single register named $base"
  }
  return [lindex [dict get $registers_by_base $base] 0]
}
proc pin_net {inst pin} {
  global eco_label
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$eco_label: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# patch ports on released nets
set port_nets [dict create]
for {set bit 0} {$bit < 14} {incr bit} {
  dict set port_nets "error\[$bit\]" [pin_net [register "u_carrier.error\[$bit\]"] Q]
}
# Synthesis merged error_valid into out_valid, its equal: both take derotated_valid.
dict set port_nets error_valid [pin_net [register u_carrier.out_valid] Q]
dict set port_nets cr_open [pin_net [register u_cfg.cr_open] Q]
dict set port_nets request [pin_net [register u_cfg.u_req_sync.q] Q]
dict set port_nets cfg_ack [pin_net [register u_cfg.cfg_ack] Q]
dict set port_nets cfg_write [pin_net [register u_bridge.cfg_write] Q]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set port_nets "cfg_addr\[$bit\]" [pin_net [register "u_bridge.cfg_addr\[$bit\]"] Q]
}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set port_nets "cfg_wdata\[$bit\]" [pin_net [register "u_bridge.cfg_wdata\[$bit\]"] Q]
  dict set port_nets "rdata_old\[$bit\]" [pin_net [register "u_cfg.cfg_rdata\[$bit\]"] D]
}

# Clock, reset and scan enable of a new register come from the nearest released register of the
# group it joins: the registers behind the same clock gate as the named one.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match *sdlclkp* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}
# A free gate has its enable tied high; every free gate clocks its registers alike, so a new
# register may hang on the leaves of any of them.
proc gate_kind {gate} {
  set net [[$gate findITerm GATE] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]
        && [[$iterm getMTerm] getName] eq "HI"} {
      return free
    }
  }
  return [$gate getName]
}
set register_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set gate [clock_gate_of [pin_net $inst CLK]]
  if {$gate ne "NULL"} {
    dict set register_gates $inst [gate_kind $gate]
  }
}
proc clock_group {reference} {
  global register_gates eco_label
  if {![dict exists $register_gates $reference]} {
    error "$eco_label: no clock gate above [$reference getName]"
  }
  set kind [dict get $register_gates $reference]
  set members {}
  dict for {inst other} $register_gates {
    if {$other eq $kind} {
      lappend members $inst
    }
  }
  puts "$eco_label: clock group of [$reference getName]: [llength $members] registers under gates of kind $kind"
  return $members
}
set clock_groups [dict create \
  clk [clock_group [register "u_carrier.error\[0\]"]] \
  cfg_clk [clock_group [register "u_cfg.sticky\[0\]"]] \
  reg_clk [clock_group [register "u_cfg.latency\[0\]"]]]

# reference netlist register names, which the new registers must carry for equivalence
set reference_registers [dict create]
set file [open $::env(REFERENCE)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*sky130_fd_sc_hd__\S*df\S*\s+\\(\S+)} $line -> name]} {
    dict set reference_registers [lindex [split $name \$] 0] $name
  }
}
close $file

# patch cells and nets
set input_buffer sky130_fd_sc_hd__buf_4
set anchored [dict create]
set bits [dict create]
set port_of_bit [dict create]
set new_cells {}
set new_registers {}
set file [open $::env(PATCH_CELLS)]
while {[gets $file line] >= 0} {
  set words [split $line]
  switch -- [lindex $words 0] {
    port {
      lassign $words kind label bit direction
      dict set port_of_bit $bit $label
      if {$direction eq "input" && [dict exists $port_nets $label]} {
        # Each released net feeds the patch through one buffer of its own, placed by its driver,
        # so that the driver sees one small load more and needs no larger size.
        set released_net [dict get $port_nets $label]
        set driver NULL
        foreach iterm [$released_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL"} {
          error "$eco_label: the net of patch port $label has no driver"
        }
        set unit [expr {[string match cfg_* $label] || $label in {request cfg_ack} ? "u_cfg" : "u_carrier.u_lock"}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $input_buffer] [escaped "$unit.eco_input_buffer_$label"]]
        set net [odb::dbNet_create $block [escaped "$unit.eco_input_$label"]]
        [$buffer findITerm A] connect $released_net
        [$buffer findITerm X] connect $net
        lappend new_cells $buffer
        dict set anchored $buffer $driver
        dict set bits $bit $net
      } elseif {$direction eq "output" && [regexp {^rdata_new\[(\d+)\]$} $label -> index]} {
        set net [odb::dbNet_create $block [escaped "u_cfg.eco_lock_read_data\[$index\]"]]
        dict set bits $bit $net
        set capture [register "u_cfg.cfg_rdata\[$index\]"]
        set d [$capture findITerm D]
        $d disconnect
        $d connect $net
      } elseif {$label ni {clk reg_clk cfg_clk rst_n}} {
        error "$eco_label: patch port $label has no net in the block"
      }
    }
    net {
      lassign $words kind bit name
      if {[$block findNet [escaped $name]] ne "NULL"} {
        error "$eco_label: the block already has a net $name"
      }
      dict set bits $bit [odb::dbNet_create $block [escaped $name]]
    }
    cell {
      set name [lindex $words 1]
      set master [lindex $words 2]
      set pins [lrange $words 3 end]
      if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> base]} {
        set base_name [lindex [split $name \$] 0]
        if {![dict exists $reference_registers $base_name]} {
          error "$eco_label: the reference netlist has no register $base_name"
        }
        set name [dict get $reference_registers $base_name]
        set master sky130_fd_sc_hd__s$base
      }
      set dbmaster [[ord::get_db] findMaster $master]
      if {$dbmaster eq "NULL" || [$block findInst [escaped $name]] ne "NULL"} {
        error "$eco_label: cannot add $name as $master"
      }
      set inst [odb::dbInst_create $block $dbmaster [escaped $name]]
      lappend new_cells $inst
      if {[string match *sdf* $master]} {
        lappend new_registers $inst
      }
      dict set cell_pins $inst $pins
    }
    default {
      error "$eco_label: patch line not understood: $line"
    }
  }
}
close $file

# Data pins now; a register's clock and reset pins once it has a place.
set clock_port [dict create]
foreach inst $new_cells {
  if {[dict exists $anchored $inst]} continue
  foreach {pin bit} [dict get $cell_pins $inst] {
    if {[dict exists $bits $bit]} {
      [$inst findITerm $pin] connect [dict get $bits $bit]
    } elseif {[dict exists $port_of_bit $bit]} {
      set label [dict get $port_of_bit $bit]
      if {$pin eq "CLK"} {
        dict set clock_port $inst $label
      } elseif {$pin ni {RESET_B SET_B}} {
        error "$eco_label: [$inst getName]/$pin is on $label"
      }
    } else {
      error "$eco_label: [$inst getName]/$pin is on patch net $bit, which has no net"
    }
  }
}
for {set index 0} {$index < 12} {incr index} {
  set net [$block findNet [escaped "u_cfg.eco_lock_read_data\[$index\]"]]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    error "$eco_label: the new read data bit $index does not run from one patch cell to its capture register"
  }
}
foreach inst $new_registers {
  if {![dict exists $clock_port $inst]} {
    error "$eco_label: [$inst getName] has no clock"
  }
}
puts "$eco_label: [llength $new_cells] cells added, [llength $new_registers] of them registers"

# Places by repeated averaging: each new cell goes to the mean of the cells it shares a net with,
# released cells staying where they are, which puts the patch beside the registers it reads.
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    dict set placed $inst [list $x $y]
  }
}
set neighbours [dict create]
foreach inst $new_cells {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set members [$net getITerms]
    # a wide net (a clock or reset) pulls nowhere in particular
    if {[llength $members] > 40} continue
    foreach other $members {
      set cell [$other getInst]
      if {$cell ne $inst && ![[$cell getMaster] isBlock]} {
        lappend others $cell
      }
    }
  }
  dict set neighbours $inst $others
}
set positions [dict create]
set anchor [dict get $placed [register "u_carrier.error\[0\]"]]
foreach inst $new_cells {
  dict set positions $inst $anchor
}
dict for {buffer driver} $anchored {
  dict set positions $buffer [dict get $placed $driver]
}
for {set round 0} {$round < 200} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $anchored $inst]} continue
    set sx 0.0
    set sy 0.0
    set count 0
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $positions $other]} {
        lassign [dict get $positions $other] x y
      } else {
        lassign [dict get $placed $other] x y
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
    if {$count > 0} {
      dict set positions $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
}

# Room per 20 um bin: the row area less the cells already placed there. The averaged places lie in
# rows that are already full, whose routing has no tracks left for the patch's nets (lock trial 2:
# 820 gcells of overflow and nets detoured a millimetre), so each new cell goes to the bin nearest
# its averaged place that stays under a third full.
set bin [expr {20 * $dbu}]
set fill_limit 0.33
proc add_area {box sign} {
  upvar room room bin bin
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  for {set bx [expr {$x0 / $bin}]} {$bx * $bin < $x1} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by * $bin < $y1} {incr by} {
      set dx [expr {min($x1, ($bx + 1) * $bin) - max($x0, $bx * $bin)}]
      set dy [expr {min($y1, ($by + 1) * $bin) - max($y0, $by * $bin)}]
      set area [expr {$sign * double($dx) * $dy}]
      if {[info exists room($bx,$by)]} {
        set room($bx,$by) [expr {$room($bx,$by) + $area}]
      } else {
        set room($bx,$by) $area
      }
    }
  }
}
foreach row [$block getRows] {
  add_area [$row getBBox] $fill_limit
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  add_area [$inst getBBox] -1
}
proc free_bin {x y area} {
  upvar room room bin bin
  set cx [expr {int($x) / $bin}]
  set cy [expr {int($y) / $bin}]
  for {set ring 0} {$ring < 60} {incr ring} {
    set best {}
    for {set bx [expr {$cx - $ring}]} {$bx <= $cx + $ring} {incr bx} {
      for {set by [expr {$cy - $ring}]} {$by <= $cy + $ring} {incr by} {
        if {max(abs($bx - $cx), abs($by - $cy)) != $ring} continue
        if {![info exists room($bx,$by)] || $room($bx,$by) < $area} continue
        set distance [expr {hypot(($bx + 0.5) * $bin - $x, ($by + 0.5) * $bin - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $bx $by]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  return {}
}
set far_bins 0
foreach inst $new_cells {
  lassign [dict get $positions $inst] x y
  # Registers stay at their averaged places, beside the leaves that will clock them, so that no
  # leaf reaches out to the bins (lock trial 2: leaves grew from 60 x 40 um to 200 x 80 um).
  if {[dict exists $anchored $inst] || $inst in $new_registers} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set target [free_bin $x $y $area]
  if {$target eq ""} {
    error "$eco_label: no bin within 1.2 mm of [$inst getName] has room for it"
  }
  lassign $target bx by
  set room($bx,$by) [expr {$room($bx,$by) - $area}]
  set nx [expr {int(($bx + 0.5) * $bin)}]
  set ny [expr {int(($by + 0.5) * $bin)}]
  if {abs($nx - $x) + abs($ny - $y) > 100 * $dbu} {
    incr far_bins
  }
  dict set positions $inst [list $nx $ny]
  $inst setLocation $nx $ny
  $inst setPlacementStatus PLACED
}
puts "$eco_label: $far_bins new cells placed more than 100 um from their averaged places"

# Released cells are locked while the new ones are legalized into free sites.
proc legalize_new {} {
  global block before eco_label dbu
  set locked {}
  set start [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set start $inst [$inst getLocation]
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set far {}
  dict for {inst location} $start {
    lassign $location x y
    lassign [$inst getLocation] nx ny
    set moved [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
    if {$moved > 20} {
      lappend far "[$inst getName] [format %.1f $moved] um"
    }
  }
  puts "$eco_label: [llength $far] new cells legalized more than 20 um away: [join $far {, }]"
}
legalize_new
set moved {}
foreach inst $new_cells {
  lassign [dict get $positions $inst] x y
  lassign [$inst getLocation] nx ny
  lappend moved [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
}
puts "$eco_label: legalization moved the new cells [format %.1f [tcl::mathfunc::max {*}$moved]] um at most"

# clock leaf, reset and scan enable of the nearest register of each new register's group
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best {}
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  return [lindex $best 1]
}
# A leaf takes at most three new sinks, so that its clock-pin slew stays near the released figure;
# the next register out then lends its leaf.
set leaf_cap 3
set leaf_added [dict create]
foreach inst $new_registers {
  set group [dict get $clock_port $inst]
  lassign [$inst getLocation] x y
  set ranked {}
  foreach other [dict get $clock_groups $group] {
    lassign [$other getLocation] ox oy
    lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set template {}
  foreach entry [lsort -integer -index 0 $ranked] {
    set leaf [pin_net [lindex $entry 1] CLK]
    if {![dict exists $leaf_added $leaf] || [dict get $leaf_added $leaf] < $leaf_cap} {
      set template [lindex $entry 1]
      dict incr leaf_added $leaf
      break
    }
  }
  if {$template eq ""} {
    error "$eco_label: every leaf of [$inst getName]'s clock group has $leaf_cap new sinks"
  }
  [$inst findITerm CLK] connect [pin_net $template CLK]
  [$inst findITerm SCE] connect [pin_net $template SCE]

  # the reset from the nearest register of the group that has one
  set reset_pin [expr {[$inst findITerm RESET_B] ne "NULL" ? "RESET_B" : "SET_B"}]
  set reset_source {}
  foreach entry [lsort -integer -index 0 $ranked] {
    set other [lindex $entry 1]
    # a reset synchronizer's own stages take the raw reset pin
    if {[string match u_*reset* [$other getName]]} continue
    foreach pin {RESET_B SET_B} {
      if {[$other findITerm $pin] ne "NULL" && [llength [[pin_net $other $pin] getBTerms]] == 0} {
        set reset_source [list $other $pin]
        break
      }
    }
    if {$reset_source ne ""} break
  }
  if {$reset_source eq ""} {
    error "$eco_label: no register of [$inst getName]'s clock group has a reset"
  }
  lassign $reset_source other pin
  [$inst findITerm $reset_pin] connect [pin_net $other $pin]
  puts "$eco_label: [$inst getName] on the clock and scan enable of [$template getName], the reset of [$other getName]"
}
dict for {leaf count} $leaf_added {
  puts "$eco_label: clock leaf [$leaf getName] takes $count new sinks"
}

# Scan. Every clk_core chain must stay within one register of the others, so each takes its
# share of the new registers, nearest first, and takes them as one run after the released
# register of its own nearest to them.
set chains {}
set chain_of [dict create]
set file [open $::env(CHAINS_IN)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\d+) (\S+) (\S+)$} $line -> index count scan_in scan_out]} {
    lappend chains [list $index $scan_in $scan_out]
    set chain_members($index) {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend chain_members($index) $name
    dict set chain_of $name $index
  } else {
    error "$eco_label: chain list line not understood: $line"
  }
}
close $file
set core_chains {}
set total 0
foreach chain $chains {
  set index [lindex $chain 0]
  if {$index == 0} continue
  lappend core_chains $index
  incr total [llength $chain_members($index)]
}
incr total [llength $new_registers]
set share [expr {$total / [llength $core_chains]}]
set extra [expr {$total % [llength $core_chains]}]
# the longest chains now get the extra places, so that none has to shrink
set by_length [lsort -command {apply {{a b} {upvar chain_members chain_members; expr {[llength $chain_members($b)] - [llength $chain_members($a)]}}}} $core_chains]
foreach index $by_length {
  set target [expr {$share + ($extra > 0 ? 1 : 0)}]
  if {$extra > 0} {
    incr extra -1
  }
  set quota($index) [expr {$target - [llength $chain_members($index)]}]
  if {$quota($index) < 0} {
    error "$eco_label: chain $index is already longer than its share"
  }
}
proc chain_distance {inst index} {
  global chain_members block
  set best {}
  lassign [$inst getLocation] x y
  foreach name $chain_members($index) {
    lassign [[$block findInst $name] getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set pairs {}
foreach inst $new_registers {
  foreach index $core_chains {
    lappend pairs [list [chain_distance $inst $index] $inst $index]
  }
}
set assigned [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance inst index
  if {[dict exists $assigned $inst] || $quota($index) == 0} continue
  dict set assigned $inst $index
  incr quota($index) -1
  lappend runs($index) $inst
}
set chain_report {}
foreach index $core_chains {
  if {![info exists runs($index)]} continue
  # the run's neighbour: the nearest released register that is neither a synchronizer's first
  # stage nor the last of the chain
  set run $runs($index)
  set sx 0.0
  set sy 0.0
  foreach inst $run {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $run]}]
  set cy [expr {$sy / [llength $run]}]
  set best {}
  set last [expr {[llength $chain_members($index)] - 1}]
  for {set position 0} {$position < $last} {incr position} {
    set name [lindex $chain_members($index) $position]
    set first 0
    foreach pattern $sync_first_stages {
      if {[regexp $pattern $name]} {
        set first 1
      }
    }
    if {$first} continue
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $position]
    }
  }
  set position [lindex $best 1]
  set previous [$block findInst [lindex $chain_members($index) $position]]
  set next [$block findInst [lindex $chain_members($index) [expr {$position + 1}]]]
  # the run in nearest-neighbour order from the released register
  set ordered {}
  set left $run
  set from $previous
  while {[llength $left] > 0} {
    set step [nearest $from $left]
    lappend ordered $step
    set left [lsearch -all -inline -not -exact $left $step]
    set from $step
  }
  # the scan data of the next register, through any buffers, now enters the run
  set scan_net [pin_net $next SCD]
  [$next findITerm SCD] disconnect
  foreach inst $ordered {
    [$inst findITerm SCD] connect $scan_net
    set scan_net [pin_net $inst Q]
  }
  [$next findITerm SCD] connect $scan_net
  set chain_members($index) [concat [lrange $chain_members($index) 0 $position] [lmap inst $ordered {$inst getName}] \
    [lrange $chain_members($index) [expr {$position + 1}] end]]
  lappend chain_report "chain $index: [llength $ordered] after [$previous getName]"
}
puts "$eco_label: scan [join $chain_report {; }]"
set file [open $::env(CHAINS_OUT) w]
foreach chain $chains {
  lassign $chain index scan_in scan_out
  puts $file "chain $index [llength $chain_members($index)] $scan_in $scan_out"
  foreach name $chain_members($index) {
    puts $file "  $name"
  }
}
close $file
connect_supplies

# Electrical repair of the changed nets alone, on placement estimates. Every net that no new cell
# touches is held, and so is every released cell off those nets, so only new and changed nets take
# buffers. A released cell that repair sizes goes back to its routed master, since it could not
# stay in its place.
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [$iterm getNet] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $touched $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst isDoNotTouch]} continue
  set on_touched 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $touched [$iterm getNet]]} {
      set on_touched 1
      break
    }
  }
  if {!$on_touched} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
estimate_parasitics -placement

# Delay cells are kept out of slew and setup repair, which otherwise takes them as its smallest
# buffers (buf_1 and buf_2 are banned) and slows the path it mends. Hold repair may use them.
set delay_cells [get_lib_cells {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf4s*}]
set_dont_use $delay_cells
for {set pass 0} {$pass < 3} {incr pass} {
  # A later pass can meet a held load on a changed net (RSZ-3006); the passes then end there.
  if {[catch {repair_design -slew_margin $slew_margin -cap_margin $cap_margin} message]} {
    if {$pass == 0} {
      error $message
    }
    puts "$eco_label: repair pass $pass stopped: $message"
    break
  }
  # pin swaps, clones and buffer removal would rewire released cells on the touched nets
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -skip_buffer_removal
  set_dont_use $delay_cells
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set master [lindex [dict get $before $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      puts "$eco_label: $name back from [[$inst getMaster] getName] to $master, and held"
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch 1
      lappend held_cells $inst
      incr reverted
    }
  }
  if {$reverted == 0} break
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_new
unset_dont_use $delay_cells

# Timing through the new cells, both corners. Placement and global-route estimates stand for every
# net, the released ones too, which read optimistic against their extraction, so only paths through
# the new cells are judged here; sign-off judges the rest on the routed extraction.
# by pattern, since a register's name holds brackets that a pattern would read as a set
set new_pins [get_pins -of_objects [get_cells {u_carrier.u_lock.* u_cfg.eco_* u_cfg.lock_thr* u_cfg.cr_unlock*}]]
proc report_new_paths {report label} {
  global new_pins eco_label
  set file [open $report w]
  foreach {delay scene} {max ss min ff} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -through $new_pins -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "$eco_label: no $delay path through the new cells"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $file "worst $delay slack through the new cells at $scene on $label [format %.3f $slack] ns"
    puts "$eco_label: worst $delay slack through the new cells at $scene on $label [format %.3f $slack] ns"
  }
  close $file
  report_checks -path_delay max -scenes ss -through $new_pins -group_path_count 5 -digits 3 >> $report
  report_checks -path_delay min -scenes ff -through $new_pins -group_path_count 5 -digits 3 >> $report
}
report_new_paths $out/placed_timing.txt "placement estimates"

# The goal on added cells must leave room for the antenna diodes of the route.
set goals [open [file dirname [info script]]/../../signoff/conch_demod_lock.toml]
if {![regexp {figure = "cells_added"\s+max = (\d+)} [read $goals] -> cells_goal]} {
  error "$eco_label: no goal on cells_added in signoff/conch_demod_lock.toml"
}
close $goals
set diode_allowance 40
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "$eco_label: $added cells added, against a goal of $cells_goal less $diode_allowance for diodes"
if {$added > $cells_goal - $diode_allowance} {
  error "$eco_label: $added cells added leave no room for diodes under the goal of $cells_goal"
}

check_orientations $block
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement -verbose
set_placement_padding -masters $tie_master -left 1 -right 1
connect_supplies

set changed [changed_nets $block $before]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_new_paths $out/pre_route_timing.txt "global-route estimates"

set file [open $out/new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file

# routed by eco/lock/lock_route.tcl in sessions of its own
write_db $out/pre_route.odb
