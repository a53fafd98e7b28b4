# Conch-DEMOD: room for a grown or new cell in a full row. The cell keeps its place or moves a few
# sites, and the cells between it and the nearest free sites shift along the row just far enough,
# none further than a given reach. A tap, a macro or a row end stops a push, and tie cells keep
# their padding of one site. check_placement judges every move afterwards.
#
# room_rows: dict y -> list of row segments {xmin xmax orient site_width}
# room_cells: dict y -> list of {x0 x1 inst} sorted by x0, every cell on the row but fillers

proc room_build {block} {
  global room_rows room_cells room_site
  set room_rows [dict create]
  set room_cells [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend room_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
    set room_site [[$row getSite] getWidth]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {[$master isBlock]} {
      dict for {y segments} $room_rows {
        if {$y < [$box yMax] && [lindex $segments 0 4] > [$box yMin]} {
          dict lappend room_cells $y [list [$box xMin] [$box xMax] $inst]
        }
      }
      continue
    }
    dict lappend room_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y cells} $room_cells {
    dict set room_cells $y [lsort -integer -index 0 $cells]
  }
}

proc room_movable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    return 0
  }
  return [expr {[$inst getPlacementStatus] eq "PLACED"}]
}

# padding in dbu on each side of a cell: one site for a tie cell
proc room_pad {inst} {
  global room_site tie_master
  return [expr {[[$inst getMaster] getName] eq $tie_master ? $room_site : 0}]
}

# the segment of row y that holds [x0, x1), or {}
proc room_segment {y x0 x1} {
  global room_rows
  if {![dict exists $room_rows $y]} {
    return {}
  }
  foreach segment [dict get $room_rows $y] {
    lassign $segment xmin xmax
    if {$x0 >= $xmin && $x1 <= $xmax} {
      return $segment
    }
  }
  return {}
}

# The pushes that leave [x0, x1) on row y free for cell target: a list {cost moves}, moves a list of
# {inst new_x0}, or {} where no push within reach frees it.
proc room_pushes {y x0 x1 target reach} {
  global room_cells
  set segment [room_segment $y $x0 $x1]
  if {$segment eq ""} {
    return {}
  }
  lassign $segment xmin xmax
  set cells {}
  if {[dict exists $room_cells $y]} {
    foreach cell [dict get $room_cells $y] {
      if {[lindex $cell 2] ne $target} {
        lappend cells $cell
      }
    }
  }
  set centre [expr {($x0 + $x1) / 2.0}]
  set left {}
  set right {}
  foreach cell $cells {
    lassign $cell a b
    if {($a + $b) / 2.0 < $centre} {
      set left [linsert $left 0 $cell]
    } else {
      lappend right $cell
    }
  }
  set moves {}
  set cost 0
  # rightwards
  set cursor $x1
  foreach cell $right {
    lassign $cell a b inst
    set pad [room_pad $inst]
    if {$a - $pad >= $cursor} break
    set shift [expr {$cursor - ($a - $pad)}]
    if {![room_movable $inst] || $shift > $reach || $b + $shift + $pad > $xmax} {
      return {}
    }
    lappend moves [list $inst [expr {$a + $shift}]]
    incr cost $shift
    set cursor [expr {$b + $shift + $pad}]
  }
  # leftwards
  set cursor $x0
  foreach cell $left {
    lassign $cell a b inst
    set pad [room_pad $inst]
    if {$b + $pad <= $cursor} break
    set shift [expr {($b + $pad) - $cursor}]
    if {![room_movable $inst] || $shift > $reach || $a - $shift - $pad < $xmin} {
      return {}
    }
    lappend moves [list $inst [expr {$a - $shift}]]
    incr cost $shift
    set cursor [expr {$a - $shift - $pad}]
  }
  return [list $cost $moves]
}

# The orientation of a cell on a row of the given orientation, mirrored or not about y as it was
proc room_orient {row_orient old} {
  set flipped [expr {$old in {MY R180}}]
  if {$row_orient eq "R0"} {
    return [expr {$flipped ? "MY" : "R0"}]
  }
  return [expr {$flipped ? "R180" : "MX"}]
}

# Places inst (already at its new size) at the cheapest place within reach of where it is: on its
# own row or up to rows rows above or below, at whole sites left or right of its present centre
# within reach_um, with its neighbours pushed, none further than push_um (reach_um if not given).
# The cost is the cell's own move plus its neighbours'. Returns the summed move in um, or -1 where
# there is none, or none that costs at most total_um; nothing moves then.
proc room_place {inst reach_um {rows 1} {push_um {}} {total_um {}}} {
  global room_rows room_cells room_site
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int(round($reach_um * $dbu))}]
  set push [expr {$push_um eq "" ? $reach : int(round($push_um * $dbu))}]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set y0 [$box yMin]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set pad [room_pad $inst]
  set best {}
  set offsets {0}
  for {set row 1} {$row <= $rows} {incr row} {
    lappend offsets [expr {$row * $height}] [expr {-$row * $height}]
  }
  foreach dy $offsets {
    set y [expr {$y0 + $dy}]
    if {![dict exists $room_rows $y]} continue
    set row_penalty [expr {abs($dy)}]
    foreach segment [dict get $room_rows $y] {
      lassign $segment xmin xmax orient site
      # the site nearest the centre, then whole sites either way within reach
      set base [expr {$xmin + int(round(($centre - $width / 2.0 - $xmin) / double($site))) * $site}]
      for {set k 0} {$k * $site <= $reach} {incr k} {
        foreach sign [expr {$k == 0 ? {1} : {1 -1}}] {
          set x0 [expr {$base + $sign * $k * $site}]
          set x1 [expr {$x0 + $width}]
          if {$x0 - $pad < $xmin || $x1 + $pad > $xmax} continue
          set pushes [room_pushes $y [expr {$x0 - $pad}] [expr {$x1 + $pad}] $inst $push]
          if {$pushes eq ""} continue
          lassign $pushes cost moves
          set total [expr {$cost + abs($x0 - [$box xMin]) + $row_penalty}]
          if {$best eq "" || $total < [lindex $best 0]} {
            set best [list $total $y $x0 $orient $moves]
          }
        }
      }
    }
  }
  if {$best eq "" || ($total_um ne "" && [lindex $best 0] > $total_um * $dbu)} {
    return -1
  }
  lassign $best total y x0 orient moves
  # the cell leaves its old row's list and joins the new one
  room_forget $inst [$box yMin]
  $inst setOrient [room_orient $orient [$inst getOrient]]
  set now [$inst getBBox]
  lassign [$inst getLocation] lx ly
  $inst setLocation [expr {$lx + $x0 - [$now xMin]}] [expr {$ly + $y - [$now yMin]}]
  foreach move $moves {
    lassign $move other nx
    set obox [$other getBBox]
    lassign [$other getLocation] ox oy
    $other setLocation [expr {$ox + $nx - [$obox xMin]}] $oy
  }
  room_add $inst
  room_refresh $y
  return [expr {$total / double($dbu)}]
}

proc room_forget {inst y} {
  global room_cells
  if {![dict exists $room_cells $y]} return
  set kept {}
  foreach cell [dict get $room_cells $y] {
    if {[lindex $cell 2] ne $inst} {
      lappend kept $cell
    }
  }
  dict set room_cells $y $kept
}

# the row's list again from its cells' places, with any cell whose box now starts on it
proc room_refresh {y} {
  global room_cells
  set insts {}
  if {[dict exists $room_cells $y]} {
    foreach cell [dict get $room_cells $y] {
      lappend insts [lindex $cell 2]
    }
  }
  set cells {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box xMax] $inst]
  }
  dict set room_cells $y [lsort -integer -index 0 $cells]
}

# adds a cell that the rows do not list yet (a new buffer) to the row it stands on
proc room_add {inst} {
  global room_cells
  set box [$inst getBBox]
  dict lappend room_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
