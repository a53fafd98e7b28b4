# Conch-DEMOD hold repair in shift mode, after the functional repair of the clock tree stage
# In shift mode one scan clock drives both clock pins, so the clk_reg to clk_core crossings, which
# the functional mode bounds without a hold check, become paths of one clock with the core tree's
# extra latency on the capture side. Their hold is repaired here, on the functional result.
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl

set out $::env(STAGE_DIR)
set sram_libs $::env(SRAM_LIBS)

read_db $::env(INPUT_DB)
define_corners ss ff
read_liberty -corner ss $lib_slow
read_liberty -corner ff $lib_fast
foreach lib $sram_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
set_thread_count $threads
set_dont_use $dont_use
set_placement_padding -masters $tie_master -left 1 -right 1

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_wire_estimates
estimate_parasitics -placement
report_worst_slack -min -digits 3 > $out/hold_shift.txt
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
connect_supplies
write_db $::env(OUTPUT_DB)

estimate_parasitics -placement
report_worst_slack -min -digits 3 >> $out/hold_shift.txt
report_worst_slack -max -digits 3 >> $out/hold_shift.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -format end -digits 3 >> $out/hold_shift.txt
