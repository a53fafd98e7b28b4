# Conch-DEMOD figures by which the ECO stage keeps the repaired or the routed database
# env: DB, SPEF_SS, SPEF_FF, SDC, SRAM_LIBS, REPORT
source [file dirname [info script]]/settings.tcl

read_db $::env(DB)
define_corners ss ff
read_liberty -corner ss $lib_slow
read_liberty -corner ff $lib_fast
foreach lib $::env(SRAM_LIBS) {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
set_thread_count $threads
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)

# electrical misses, less the SRAM pins whose 40 ps limit the SDC's 0.5 ns replaces
set checks [file rootname $::env(REPORT)]_checks.txt
report_check_types -max_slew -max_capacitance -violators > $checks
set misses 0
set section ""
foreach line [split [exec cat $checks] "\n"] {
  if {[regexp {^max (slew|capacitance)} $line -> section]} continue
  if {![string match "*(VIOLATED)*" $line]} continue
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$} $line -> pin limit value slack]} {
    error "unparsed line in $checks: $line"
  }
  if {$section eq "slew" && [string match *.macro/* $pin] && $limit < 0.05} continue
  incr misses
}

set file [open $::env(REPORT) w]
puts $file "setup_wns_ss [format %.3f [sta::worst_slack -max -corner ss]]"
puts $file "setup_tns_ss [format %.3f [sta::total_negative_slack -max -corner ss]]"
puts $file "hold_wns_ff [format %.3f [sta::worst_slack -min -corner ff]]"
puts $file "electrical_misses $misses"
close $file
puts [exec cat $::env(REPORT)]
