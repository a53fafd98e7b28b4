# Utilization, hold-buffer share and final region densities on the final database
# Utilization is the synthesized cell area over the core less the macro footprints, taken from
# the floorplan database, which holds exactly the synthesized cells. Hold buffers are the cells
# that hold repair names hold<N>, held under 8% of the standard-cell area. Region densities count
# every placed cell but fill, decap and taps over each soft region's free area.
# env: FLOORPLAN_DB, DB, REPORT
source [file dirname [info script]]/settings.tcl

set report $::env(REPORT)
set hold_share_limit 0.08
set utilization_tolerance 0.02
set misses {}
set lines {}

proc um2 {box} {
  global dbu
  return [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}

proc is_filler {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match *decap* [$master getName]]
                || [string match *fill* [$master getName]] || [string match *tapvpwrvgnd* [$master getName]]}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]

# utilization as synthesized
set synth_area 0.0
set macro_area 0.0
set synth_cells 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 [$inst getBBox]]}]
  } elseif {![is_filler $master]} {
    set synth_area [expr {$synth_area + [um2 [$inst getBBox]]}]
    incr synth_cells
  }
}
set core [$floorplan getCoreArea]
set core_free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
set measured [expr {$synth_area / $core_free}]
lappend lines [format "utilization: %d synthesized cells, %.0f um2 over %.0f um2 of core less macros, %.1f%% (plan %.0f%%)" \
  $synth_cells $synth_area $core_free [expr {100 * $measured}] [expr {100 * $utilization}]]
if {$measured - $utilization > $utilization_tolerance} {
  lappend misses [format "utilization %.1f%% is over the starting %.0f%% by more than 2 points" [expr {100 * $measured}] [expr {100 * $utilization}]]
}

# regions of the floorplan, as boxes less the macro halos
set regions {}
foreach region [$floorplan getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend regions [$region getName] $boxes
}
if {[llength $regions] != 2 * [llength $region_names]} {
  lappend misses "[expr {[llength $regions] / 2}] regions in the floorplan, expected [llength $region_names]"
}
set macro_boxes {}
set halo [expr {int($macro_halo * $dbu)}]
foreach inst [$floorplan getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# final database
read_db $::env(DB)
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set region_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master]} continue
  set box [$inst getBBox]
  set area [um2 $box]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name boxes} $regions {
    foreach region_box $boxes {
      lassign $region_box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict set region_cells $name [expr {([dict exists $region_cells $name] ? [dict get $region_cells $name] : 0.0) + $area}]
      }
    }
  }
}
if {$cell_area == 0.0} {
  lappend misses "no standard cells in $::env(DB)"
} else {
  set share [expr {$hold_area / $cell_area}]
  lappend lines [format "hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells (limit %.0f%%)" \
    $hold_count $hold_area [expr {100 * $share}] $cell_area [expr {100 * $hold_share_limit}]]
  if {$share >= $hold_share_limit} {
    lappend misses [format "hold buffers take %.2f%% of the standard-cell area" [expr {100 * $share}]]
  }
  lappend lines [format "final cell area %.0f um2, %.1f%% of the core less macros" $cell_area [expr {100 * $cell_area / $core_free}]]
}

foreach {name boxes} $regions {
  set free 0.0
  foreach region_box $boxes {
    lassign $region_box x0 y0 x1 y1
    set free [expr {$free + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    foreach macro $macro_boxes {
      lassign $macro mx0 my0 mx1 my1
      set dx [expr {min($x1, $mx1) - max($x0, $mx0)}]
      set dy [expr {min($y1, $my1) - max($y0, $my0)}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - double($dx) * $dy / $dbu / $dbu}]
      }
    }
  }
  set density [expr {([dict exists $region_cells $name] ? [dict get $region_cells $name] : 0.0) / $free}]
  lappend lines [format "region %s: %.1f%% of %.0f um2 free (limit %.0f%%)" $name [expr {100 * $density}] $free [expr {100 * $region_density_limit}]]
  if {$density > $region_density_limit} {
    lappend misses [format "region %s at %.1f%% over %.0f%%" $name [expr {100 * $density}] [expr {100 * $region_density_limit}]]
  }
}

set file [open $report w]
foreach line $lines {
  puts $file $line
}
foreach text $misses {
  puts $file "MISS $text"
}
puts $file "area check: [llength $misses] misses"
close $file
puts [exec cat $report]
if {[llength $misses] > 0} {
  exit 1
}
