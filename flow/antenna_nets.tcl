# Conch-DEMOD dont_touch nets released around antenna repair, which must be able to add a diode to
# any net
proc release_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  return $held
}

proc hold_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 1
  }
}
