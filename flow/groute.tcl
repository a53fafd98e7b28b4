# Conch-DEMOD global routing, antenna repair and timing repair on routed estimates
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/antenna_nets.tcl

set out $::env(STAGE_DIR)
set sram_libs $::env(SRAM_LIBS)
file mkdir $out

# design and corners
read_db $::env(CTS_DB)
define_corners ss ff
read_liberty -corner ss $lib_slow
read_liberty -corner ff $lib_fast
foreach lib $sram_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
set_thread_count $threads
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_placement_padding -masters $tie_master -left 1 -right 1

# The balance step below inserts buffers at given locations, which needs the legalizer set up.
# The placement is already legal, so nothing moves.
legalize

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $out/groute_first.log [list global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -allow_congestion -verbose]
write_db $out/${top}_first.odb

set dbu [$block getDbUnitsPerMicron]

# Repair runs inside an incremental route, which reroutes only the nets that each change touches.
# Allowing congestion there made every update run congestion iterations, so it is allowed only when
# each incremental route ends, and the detailed router takes what is left.
estimate_parasitics -global_routing
global_route -start_incremental

# tree balance and the clk_reg match again, now on routed estimates
set parasitics global_routing
set balance_report $out/balance.txt
source [file dirname [info script]]/clock_balance.tcl

# repair on routed estimates
# repair_timing legalizes on its own and stops on a cell that it cannot place (DPL-0036), so
# repair_design's wire buffers are legalized first.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
legalize
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
legalize
global_route -end_incremental -allow_congestion

# antennas
# The margin covers the detailed router's detours over the global route. A trunk net is dont_touch,
# and a diode cannot join it (ODB-0373), so the mark is lifted for the repair.
set held [release_nets]
repair_antennas $diode_master -iterations 5 -ratio_margin $antenna_margin
hold_nets $held
write_db $out/${top}_antennas.odb

# repair again with the diodes on the nets
# Closing-2's second repair stopped on congestion in its incremental route (GRT-0232); such a stop
# now leaves this repair where it got to.
estimate_parasitics -global_routing
global_route -start_incremental
if {[catch {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  legalize
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
} message]} {
  puts "repair with the diodes in stopped: $message"
}
legalize
global_route -end_incremental -allow_congestion
check_placement -verbose
connect_supplies

write_db $out/$top.odb

# reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $out/setup.txt
report_tns -digits 3 >> $out/setup.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/setup.txt
report_worst_slack -min -digits 3 > $out/hold.txt
report_tns -min -digits 3 >> $out/hold.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_clock_skew -digits 3 > $out/skew.txt
report_clock_latency -include_internal_latency -digits 3 >> $out/skew.txt

if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+) /\s+(\d+) /\s+(\d+)} [exec cat $out/groute_first.log] -> max_h max_v overflow]} {
  error "no congestion total in $out/groute_first.log"
}
set file [open $out/groute.txt w]
puts $file "overflow $overflow"
puts $file "setup_wns_ss [format %.3f [sta::worst_slack -max -corner ss]]"
puts $file "setup_tns_ss [format %.3f [sta::total_negative_slack -max -corner ss]]"
puts $file "hold_wns_ff [format %.3f [sta::worst_slack -min -corner ff]]"
puts $file "hold_tns_ff [format %.3f [sta::total_negative_slack -min -corner ff]]"
close $file
puts [exec cat $out/groute.txt]
save_image -resolution 2 [file normalize $out/$top.png]
