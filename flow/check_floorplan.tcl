# Conch-DEMOD floorplan check on the placed database and the flow settings; exits 1 on any miss
source [file dirname [info script]]/settings.tcl

set sections {outline utilization macros keepouts regions pins layers taps}
set results {}
proc result {section ok text} {
  global results
  lappend results [list $section [expr {$ok ? "pass" : "FAIL"}] $text]
}

read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}
proc is_tap {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_WELLTAP"}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}

# outline
if {[catch {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign $die_outline frozen_w frozen_h
  result outline [expr {abs($aspect - $die_aspect) <= 0.01 && abs([um [$die dx]] - $frozen_w) < 0.005 && abs([um [$die dy]] - $frozen_h) < 0.005}] \
    [format "die %.2f x %.2f um (frozen %.2f x %.2f), aspect %.4f (target %.2f +-0.01)" [um [$die dx]] [um [$die dy]] $frozen_w $frozen_h $aspect $die_aspect]
} message]} { result outline 0 "could not run: $message" }

# utilization at the floorplan, synthesized cells over the core less the macros
if {[catch {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$floorplan getInsts] {
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[is_macro $inst]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![is_tap $inst]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set floorplan_core [$floorplan getCoreArea]
  set free [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]] - $macro_area}]
  set value [expr {$cell_area / $free}]
  result utilization [expr {$value - $utilization <= 0.02}] \
    [format "%.1f%% at the floorplan (starting %.0f%%, at most 2 points over), %.0f um2 of cells" [expr {100 * $value}] [expr {100 * $utilization}] $cell_area]

  set placed_area 0.0
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
      set box [$inst getBBox]
      set placed_area [expr {$placed_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
  result utilization 1 [format "%.1f%% after placement, taps and repair included" \
    [expr {100 * $placed_area / ([um [$core dx]] * [um [$core dy]] - $macro_area)}]]
} message]} { result utilization 0 "could not run: $message" }

# macros: count, area, orientation, edge, end, spacing and top edge against the global-route cells
if {[catch {
  set total 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set total [expr {$total + [um [$box getDX]] * [um [$box getDY]]}]
  }
  result macros [expr {[llength $macros] == [llength $macro_plan]}] "[llength $macros] macros"
  result macros [expr {$total >= 1331000 && $total <= 1333000}] [format "macro area %.0f um2 (1,331,000 to 1,333,000)" $total]

  foreach spec $macro_plan {
    lassign $spec pattern orient edge end order
    set found {}
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      result macros 0 "$pattern matches [llength $found] macros"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set name [$inst getName]
    result macros [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient] (plan $orient)"
    result macros [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is [$inst getPlacementStatus]"

    if {$edge eq "south"} {
      set gap [um [expr {[$box yMin] - [$core yMin]}]]
    } else {
      set gap [um [expr {[$core yMax] - [$box yMax]}]]
    }
    result macros [expr {$gap >= 0 && $gap < $gcell_pitch}] [format "%s %.2f um from the %s core edge" $name $gap $edge]

    if {$end eq "west" && $order == 0} {
      set offset [um [expr {[$box xMin] - [$core xMin]}]]
      result macros [expr {abs($offset) < $site_width}] [format "%s %.2f um from the west core edge" $name $offset]
    } elseif {$end eq "east" && $order == 0} {
      set offset [um [expr {[$core xMax] - [$box xMax]}]]
      result macros [expr {abs($offset) < $site_width}] [format "%s %.2f um from the east core edge" $name $offset]
    } else {
      set nearest ""
      foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMax] < [$box yMin] || [$other_box yMin] > [$box yMax]} continue
        set distance [expr {$end eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
        if {$distance >= 0 && ($nearest eq "" || $distance < $nearest)} {
          set nearest $distance
        }
      }
      set ok [expr {$nearest ne "" && abs([um $nearest] - $macro_gap) < $site_width}]
      result macros $ok "$name [expr {$nearest eq "" ? "has no neighbour" : [format "%.2f um from its neighbour" [um $nearest]]}] (plan $macro_gap)"
    }

    set above [expr {fmod([um [$box yMax]], $gcell_pitch)}]
    result macros [expr {$above >= [lindex $macro_top_offset 0] - 0.005 && $above <= [lindex $macro_top_offset 1] + 0.005}] \
      [format "%s top edge %.2f um above a %.1f um cell line" $name $above $gcell_pitch]
  }
} message]} { result macros 0 "could not run: $message" }

# keep-outs: halos, no cell inside them, soft blockages at the channels, trunk corridor
if {[catch {
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst $macros {
    set box [$inst getHalo]
    set ok [expr {$box ne "NULL" && [$box xMin] >= $halo && [$box yMin] >= $halo && [$box xMax] >= $halo && [$box yMax] >= $halo}]
    result keepouts $ok "[$inst getName] halo [expr {$box eq "NULL" ? "missing" : "present"}]"
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
          [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
        incr intruders
        break
      }
    }
  }
  # Global placement does not legalize, so its cells may still overlap a halo; only a detailed
  # placement is held to it.
  if {[info exists ::env(PLACE_STAGE)] && $::env(PLACE_STAGE) eq "global"} {
    result keepouts 1 "$intruders cells inside a macro halo before legalization (not judged)"
  } else {
    result keepouts [expr {$intruders == 0}] "$intruders cells inside a macro halo"
  }
  set channels 0
  set corridors 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    if {[[$blockage getBBox] getDX] > [$core dx] / 2} {
      incr corridors
    } else {
      incr channels
    }
  }
  result keepouts [expr {$channels >= 2}] "$channels soft blockages at channel mouths"
  result keepouts [expr {$corridors == 1}] "$corridors soft blockage along the clock trunk"
} message]} { result keepouts 0 "could not run: $message" }

# regions: placed cell area inside each planned region over its free area
if {[catch {
  set regions_found 0
  foreach region [$floorplan getRegions] {
    incr regions_found
    set cells 0.0
    set free 0.0
    foreach box [$region getBoundaries] {
      set free [expr {$free + [um [$box getDX]] * [um [$box getDY]]}]
      foreach macro $macros {
        set mbox [$macro getBBox]
        set dx [expr {min([$box xMax], [$mbox xMax] + $halo) - max([$box xMin], [$mbox xMin] - $halo)}]
        set dy [expr {min([$box yMax], [$mbox yMax] + $halo) - max([$box yMin], [$mbox yMin] - $halo)}]
        if {$dx > 0 && $dy > 0} {
          set free [expr {$free - [um $dx] * [um $dy]}]
        }
      }
      foreach inst [$block getInsts] {
        if {[is_macro $inst] || ![$inst isPlaced]} continue
        set ibox [$inst getBBox]
        set x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
        set y [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set cells [expr {$cells + [um [$ibox getDX]] * [um [$ibox getDY]]}]
        }
      }
    }
    set density [expr {$cells / $free}]
    result regions [expr {$density <= $region_density_limit}] \
      [format "%s %.1f%% of %.0f um2 free (limit %.0f%%)" [$region getName] [expr {100 * $density}] $free [expr {100 * $region_density_limit}]]
  }
  result regions [expr {$regions_found == [llength $region_names]}] "$regions_found regions in the floorplan"
} message]} { result regions 0 "could not run: $message" }

# pins: side and section
if {[catch {
  set west_low [$core yMin]
  set west_high [$core yMax]
  set east_low [$core yMin]
  set east_high [$core yMax]
  set deskew_east [$core xMin]
  set symbuf_west [$core xMax]
  foreach inst $macros {
    set box [$inst getBBox]
    set south [expr {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]}]
    if {[string match *u_deskew* [$inst getName]]} {
      set deskew_east [expr {max($deskew_east, [$box xMax])}]
      if {$south} { set west_low [expr {max($west_low, [$box yMax])}] } else { set west_high [expr {min($west_high, [$box yMin])}] }
    } else {
      set symbuf_west [expr {min($symbuf_west, [$box xMin])}]
      if {$south} { set east_low [expr {max($east_low, [$box yMax])}] } else { set east_high [expr {min($east_high, [$box yMin])}] }
    }
  }
  set misplaced {}
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {edge patterns} $pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set side $edge }
      }
    }
    set bpins [$bterm getBPins]
    if {$side eq "" || [llength $bpins] == 0} {
      lappend misplaced "$name (no side)"
      continue
    }
    set box [[lindex $bpins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
      west  { set ok [expr {[$box xMin] <= [$die xMin] && $y > $west_low && $y < $west_high}] }
      east  { set ok [expr {[$box xMax] >= [$die xMax] && $y > $east_low && $y < $east_high}] }
      north { set ok [expr {[$box yMax] >= [$die yMax] && $x > $deskew_east && $x < $symbuf_west}] }
    }
    incr checked
    if {!$ok} {
      lappend misplaced "$name (not $side)"
    }
  }
  result pins [expr {[llength $misplaced] == 0 && $checked > 0}] \
    "$checked signal pins, [llength $misplaced] off their side or section [lrange $misplaced 0 9]"

  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set wrong 0
    set count 0
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr count
          set on_edge [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]
          if {[[$box getTechLayer] getName] ne "met5" || !$on_edge} { incr wrong }
        }
      }
    }
    result pins [expr {$count > 0 && $wrong == 0}] "$net_name: $count pins, $wrong not on met5 at the west or east edge"
  }
} message]} { result pins 0 "could not run: $message" }

# layers: flow settings against the limits, and what the database holds
if {[catch {
  set limits [read [open [file dirname [info script]]/../signoff/conch_demod.limits.toml]]
  regexp {\ntop_layer\s*=\s*"([^"]+)"} $limits -> top_layer
  regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
  result layers [expr {[lindex $signal_layers end] eq $top_layer && [lindex $clock_layers end] eq $top_layer}] \
    "signals [join $signal_layers -], clock [join $clock_layers -] (limit $top_layer)"
  result layers [expr {[lindex $supply_layers end] eq $top_supply_layer}] "supply [join $supply_layers -] (limit $top_supply_layer)"

  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
      }
    }
  }
  result layers [expr {$high_pins == 0}] "$high_pins signal pins above $top_layer"

  set supply_shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getWireShapeType] in {STRIPE FOLLOWPIN}} {
          dict incr supply_shapes [[$wire getTechLayer] getName]
        }
      }
    }
  }
  set grid_layers [lsort [dict keys $supply_shapes]]
  result layers [expr {$grid_layers eq [lsort [list met1 {*}$supply_layers]]}] "power grid on [join $grid_layers {, }]"

  set high_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
    }
  }
  result layers [expr {$high_wires == 0}] "$high_wires signal wire shapes above $top_layer"
} message]} { result layers 0 "could not run: $message" }

# taps
if {[catch {
  set taps 0
  foreach inst [$block getInsts] {
    if {[is_tap $inst]} { incr taps }
  }
  result taps [expr {$taps > 0}] "$taps tap cells"
} message]} { result taps 0 "could not run: $message" }

# report
set failed 0
set lines {}
foreach section $sections {
  set seen 0
  foreach entry $results {
    lassign $entry name status text
    if {$name ne $section} continue
    incr seen
    lappend lines "$section: $status $text"
    if {$status eq "FAIL"} { incr failed }
  }
  if {!$seen} {
    lappend lines "$section: FAIL no result"
    incr failed
  }
}
lappend lines [expr {$failed ? "floorplan check: $failed failed" : "floorplan check: all passed"}]
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]
