# Conch-DEMOD floorplan: outline, macros, keep-outs, pins, taps, power grid and regions
source [file dirname [info script]]/settings.tcl

set out $::env(STAGE_DIR)
set netlist $::env(NETLIST)
set sram_libs $::env(SRAM_LIBS)
file mkdir $out

# design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $lib_slow
foreach lib $sram_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas
set cell_area 0.0
set macro_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_insts $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# outline
# The outline is held at the one of RTL freeze. The core ends on a row, with a top margin near the
# bottom one.
lassign $die_outline die_w die_h
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set rows [expr {int(floor(($die_h - 2.0 * $core_margin_y) / $row_height + 1e-6))}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set core_x1 [expr {$core_x0 + floor(($die_w - 2.0 * $core_margin_x) / $site_width + 1e-6) * $site_width}]

initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# macros
# Each instance goes to its edge and end in order, gap apart. A macro moves off the core edge by less
# than a global-route cell where needed, so that its top edge lies just above a cell line. The halo
# removes the rows in that gap.
set window_low [lindex $macro_top_offset 0]
set window_high [lindex $macro_top_offset 1]
set top_offset [expr {($window_low + $window_high) / 2.0}]
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set west_next(south) $core_x0
set west_next(north) $core_x0
set east_next(south) $core_x1
set east_next(north) $core_x1
set placed_macros {}
foreach entry [lsort -integer -index 4 $macro_plan] {
  lassign $entry pattern orient edge end order
  set found {}
  foreach inst $macro_insts {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  if {$end eq "west"} {
    set x [expr {ceil($west_next($edge) / $site_width - 1e-6) * $site_width}]
    set west_next($edge) [expr {$x + $width + $macro_gap}]
  } else {
    set x [expr {$east_next($edge) - $width}]
    set east_next($edge) [expr {$x - $macro_gap}]
  }
  if {$edge eq "south"} {
    set y $core_y0
  } else {
    set y [expr {$core_y1 - $height}]
  }
  set above [expr {fmod($y + $height, $gcell_pitch)}]
  if {$above < $window_low || $above > $window_high} {
    set shift [expr {fmod($top_offset - $above + $gcell_pitch, $gcell_pitch)}]
    if {$edge eq "north"} {
      set shift [expr {$shift - $gcell_pitch}]
    }
    set y [expr {$y + round($shift * 200) / 200.0}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [to_dbu $macro_halo] [to_dbu $macro_halo] [to_dbu $macro_halo] [to_dbu $macro_halo]
  lappend placed_macros [list [$inst getName] $orient $edge $end $x $y]
}

# band between the macros at each end
set core [$block getCoreArea]
set west_low [$core yMin]
set west_high [$core yMax]
set east_low [$core yMin]
set east_high [$core yMax]
set deskew_east [$core xMin]
set symbuf_west [$core xMax]
set macro_boxes {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set south [expr {[$box yMin] + [$box yMax] < 2 * [$core yCenter]}]
  if {[string match *u_deskew* [$inst getName]]} {
    set deskew_east [expr {max($deskew_east, [$box xMax])}]
    if {$south} { set west_low [expr {max($west_low, [$box yMax])}] } else { set west_high [expr {min($west_high, [$box yMin])}] }
  } else {
    set symbuf_west [expr {min($symbuf_west, [$box xMin])}]
    if {$south} { set east_low [expr {max($east_low, [$box yMax])}] } else { set east_high [expr {min($east_high, [$box yMin])}] }
  }
}
set halo [to_dbu $macro_halo]

# channels between macros on one edge, with a soft blockage over each and its mouth
foreach a $macro_boxes {
  foreach b $macro_boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$bx0 <= $ax1 || $bx0 - $ax1 > [to_dbu [expr {$macro_gap + 1.0}]]} continue
    if {$ay1 <= $by0 || $by1 <= $ay0} continue
    set mouth [to_dbu $channel_mouth]
    if {($ay0 + $ay1) / 2 < [$core yCenter]} {
      set y0 [$core yMin]
      set y1 [expr {max($ay1, $by1) + $mouth}]
    } else {
      set y0 [expr {min($ay0, $by0) - $mouth}]
      set y1 [$core yMax]
    }
    set blockage [odb::dbBlockage_create $block $ax1 $y0 $bx0 $y1]
    $blockage setSoft
  }
}

# taps
tapcell -distance 14 -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# Clock trunk corridor along the middle of the band, over the whole core width. A soft blockage
# keeps the placer out and leaves the rows to the trunk's buffers.
set trunk_y [expr {($west_low + $west_high) / 2}]
set trunk_half [to_dbu [expr {$trunk_width / 2.0}]]
set trunk_y0 [expr {$trunk_y - $trunk_half}]
set trunk_y1 [expr {$trunk_y + $trunk_half}]
set trunk [odb::dbBlockage_create $block [$core xMin] $trunk_y0 [$core xMax] $trunk_y1]
$trunk setSoft

# pins
proc ports {patterns skip} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $skip} {
        lappend names $name
      }
    }
  }
  return [lsort -unique -dictionary $names]
}
set to_um [expr {1.0 / $dbu}]

# The core clock enters at the middle of the west band, where the trunk starts, and the register
# clock at the middle of the north section, above the register block.
place_pin -pin_name clk_core -layer $pin_hor_layer -location [list 0 [expr {$trunk_y * $to_um}]] \
  -pin_size {0.3 0.3} -force_to_die_boundary
set north_middle [expr {($deskew_east + $symbuf_west) / 2 * $to_um}]
place_pin -pin_name clk_reg -layer $pin_ver_layer \
  -location [list $north_middle [expr {[[$block getDieArea] yMax] * $to_um}]] \
  -pin_size {0.3 0.3} -force_to_die_boundary

# The pin placer misreads constraints that list a pin placed already, so the clocks are left out.
set placed {clk_core clk_reg}
set west_ports [ports [dict get $pin_sides west] $placed]
set east_ports [ports [dict get $pin_sides east] $placed]
set north_ports [ports [dict get $pin_sides north] $placed]
set west_range "[expr {($west_low + $halo) * $to_um}]-[expr {($west_high - $halo) * $to_um}]"
set east_range "[expr {($east_low + $halo) * $to_um}]-[expr {($east_high - $halo) * $to_um}]"
set north_range "[expr {($deskew_east + $halo) * $to_um}]-[expr {($symbuf_west - $halo) * $to_um}]"
set_io_pin_constraint -region left:$west_range -pin_names $west_ports
set_io_pin_constraint -region right:$east_range -pin_names $east_ports
set_io_pin_constraint -region top:$north_range -pin_names $north_ports
foreach bus {smp_data smp_tag sym_data reg_addr reg_wdata reg_rdata scan_in scan_out} {
  set bits {}
  foreach name [ports [list $bus*] {}] {
    if {[string index $name [string length $bus]] eq "\["} {
      lappend bits $name
    }
  }
  set_io_pin_constraint -group -order -pin_names $bits
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -pitch $strap4_pitch \
  -offset [expr {$strap4_pitch / 2.0}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -pitch $strap5_pitch \
  -offset [expr {$strap5_pitch / 2.0}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen

# Supply pins are only the met5 strap ends at the west and east die edges, where the block is fed.
set pin_length [to_dbu $supply_pin_length]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      if {[$wire xMin] <= [$die xMin]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [expr {[$wire xMin] + $pin_length}] [$wire yMax]
        $pin setPlacementStatus FIRM
      }
      if {[$wire xMax] >= [$die xMax]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] [expr {[$wire xMax] - $pin_length}] [$wire yMin] [$wire xMax] [$wire yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}

# soft regions
# Each unit gets the free part of the column that has room for it: the band between the macros at
# either end, or the whole middle section, less the trunk corridor. The placer starts the unit there
# and then moves it freely.
set spans [dict create \
  west   [list [$core xMin] [expr {$deskew_east + $halo}] [expr {$west_low + $halo}] [expr {$west_high - $halo}]] \
  middle [list [expr {$deskew_east + $halo}] [expr {$symbuf_west - $halo}] [$core yMin] [$core yMax]] \
  east   [list [expr {$symbuf_west - $halo}] [$core xMax] [expr {$east_low + $halo}] [expr {$east_high - $halo}]]]
set groups [dict create]
foreach name $region_names {
  lassign [dict get $spans $name] x0 x1 y0 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $trunk_y0
  odb::dbBox_create $region $x0 $trunk_y1 $x1 $y1
  dict set groups $name [odb::dbGroup_create $region $name]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach {pattern name} $region_patterns {
    if {[string match $pattern [$inst getName]]} {
      [dict get $groups $name] addInst $inst
      break
    }
  }
}
foreach name $region_names {
  puts "region $name: [llength [[dict get $groups $name] getInsts]] cells"
}

# reports
set file [open $out/floorplan.txt w]
puts $file "die_um [format {%.2f %.2f} $die_w $die_h]"
puts $file "core_um [format {%.3f %.3f %.3f %.3f} $core_x0 $core_y0 $core_x1 $core_y1]"
puts $file "cell_area_um2 [format %.1f $cell_area]"
puts $file "macro_area_um2 [format %.1f $macro_area]"
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts $file "utilization [format %.4f [expr {$cell_area / ($core_area - $macro_area)}]]"
foreach macro $placed_macros {
  puts $file "macro $macro"
}
close $file
puts [exec cat $out/floorplan.txt]

write_db $out/$top.odb
