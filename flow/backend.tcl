# Conch-DEMOD settings for the clock tree, routing and finishing stages

# clock trees
# Trunk repeaters: clkinv_16 puts out 0.3 ns at ss into 0.3 pF, about 1,100 um of trunk wire and
# the next inverter, so a repeater stands at most trunk_step apart.
set clock_trunk_cell sky130_fd_sc_hd__clkinv_16
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# taps: 2^levels clusters of equal weight, half of them west of the centre, each with its own
# always-open gate, and a tap for every four clusters. Closing-3 had a tap for every four of 16
# clusters, and the gates' clock slew across a quarter reached 0.55 ns at ss on route-stage
# estimates, against the SDC's 0.5 ns.
set clock_tap_levels 5
set clock_tree_options {}
# buffers between an SRAM's always-open gate and each of its clock pins
set sram_clock_stages 1
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_step 1150.0
set clock_cluster_size 30
# Local trees below the gates: a root and a leaf level of this buffer, a leaf for at most this
# many flops. Larger leaves break the 150 ps clock-pin slew limit at tt, and a root into more
# leaves is too slow at ss, so the clusters are halved instead (clock_tap_levels).
set local_tree_buffer sky130_fd_sc_hd__clkbuf_16
set local_leaf_size 20
set clock_cluster_diameter 100

# tree balance: a buffer goes in front of a tree whose middle arrival at ss is this far before
# the latest tree's, for at most this many rounds
set balance_buffer sky130_fd_sc_hd__clkbuf_4
# its delay at ss, until the first one measures it
set balance_step 0.2
set balance_threshold 0.15
set balance_rounds 4
# SRAM clock pins: planned offset from the mean flop arrival at ss (doc/clock_schedule.rst), and
# how much earlier a pin may run before a buffer goes ahead of it
set sram_clock_offset -0.40
set sram_trim_threshold 0.12
# delay cell at the clk_reg root, and the most that may go in
set reg_clock_delay sky130_fd_sc_hd__clkdlybuf4s50_2
# its delay at ss in a chain of its own kind, until the first cell measures it
set reg_clock_step 0.9
set reg_clock_cells 16

# repair after the tree, in ns
set setup_margin 0.05
set hold_margin 0.08

# global routing: share of each layer's tracks kept free for the detailed router
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set diode_master sky130_fd_sc_hd__diode_2
# antenna repair keeps this share, in percent, under the rule's ratios
set antenna_margin 10

# detailed routing
set droute_iterations 64
set antenna_rounds 2
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Electrical repair keeps this share, in percent, under the slew and capacitance limits. The
# estimates are calibrated to extraction, and larger margins resize thousands of cells and leave
# setup and congestion worse.
set slew_margin 5
set cap_margin 5

# repair on the routed database: the most changed nets routed incrementally, and the extraction
# rules for the slow and fast corners
set eco_net_limit 3000
set rcx_max $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rcx_min $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Supplies of added cells. global_connect skips dont_touch cells, so their mark is lifted around it.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# Repair can put a buffer where the legalizer finds no free site within its reach of 500 sites
# and 100 rows (DPL-0036). Each cell that failed then moves onto the nearest standard cell that
# shares a net with it, and legalization runs again.
proc legalize {} {
  set log [file join $::env(STAGE_DIR) legalize.log]
  if {![catch {tee -file $log {detailed_placement}} message]} {
    return
  }
  set block [ord::get_db_block]
  set failed [regexp -all -inline -line {DPL-0035\]\s+(\S+)} [exec cat $log]]
  if {[llength $failed] == 0} {
    error "legalization failed and named no cell: $message"
  }
  foreach {match name} $failed {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
        lassign [$cell getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
    }
    if {$best eq ""} {
      error "legalization failed on $name, which shares no net with a standard cell"
    }
    puts "legalization: $name moves from [expr {$x / 1000.0}] [expr {$y / 1000.0}] to [expr {[lindex $best 1] / 1000.0}] [expr {[lindex $best 2] / 1000.0}]"
    $inst setLocation [lindex $best 1] [lindex $best 2]
  }
  detailed_placement
}
