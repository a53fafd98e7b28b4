# CI stage: scan flops and global placement from the floorplan, then the checks that must
# hold before any repair: constraints read cleanly, every endpoint is constrained, macros are
# legal and every supply pin is connected. Exits 1 on a miss.
source [file dirname [info script]]/settings.tcl

set out $::env(STAGE_DIR)
set sram_libs $::env(SRAM_LIBS)
file mkdir $out
set misses {}

read_db $::env(FLOORPLAN_DB)
read_liberty $lib_slow
foreach lib $sram_libs {
  read_liberty $lib
}
set_thread_count $threads
set block [ord::get_db_block]

# scan flops, as in the placement stage
source [file dirname [info script]]/scan_swap.tcl
global_connect

# constraints: a name that matches nothing is a warning in read_sdc, so count them
set sdc_log $out/read_sdc.log
tee -file $sdc_log -quiet [list read_sdc $::env(SDC)]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|no matches)} [exec cat $sdc_log]]
if {$unmatched > 0} {
  lappend misses "read_sdc: $unmatched constraints match nothing (see $sdc_log)"
}

# unconstrained endpoints
set check_log $out/check_setup.txt
tee -file $check_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set unconstrained [regexp -all -line {^\s+\S+} [exec cat $check_log]]
if {$unconstrained > 0} {
  lappend misses "check_setup: $unconstrained lines of unconstrained or unclocked items (see $check_log)"
}

# supplies: every supply pin of every instance is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND")} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend misses "supply: $open_supplies supply pins not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend misses "check_power_grid $net: $message"
  }
}

# macros: placed and fixed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend misses "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend misses "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 6} {
  lappend misses "[llength $macros] macros, expected 6"
}

# global placement
set_placement_padding -masters $tie_master -left 1 -right 1
source [file dirname [info script]]/seed_regions.tcl
global_placement -skip_initial_place -density $place_density

# scan chains, as in the placement stage
if {[catch {source [file dirname [info script]]/scan_stitch.tcl} message]} {
  lappend misses "scan stitching: $message"
}
write_db $out/$top.odb
write_verilog $out/$top.v

foreach miss $misses {
  puts "MISS $miss"
}
puts "global placement checks: [llength $misses] misses"
if {[llength $misses] > 0} {
  exit 1
}
