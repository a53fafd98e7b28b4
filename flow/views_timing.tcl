# Conch-DEMOD hand-off Liberty model at one corner
# The session loads exactly one corner, because with several loaded the model of the fast corner
# takes the slow corner's delays.
source [file dirname [info script]]/settings.tcl

set out $::env(STAGE_DIR)
set corner $::env(CORNER)
file mkdir $out

read_db $::env(ROUTED_DB)
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(THREADS)
read_spef $::env(SPEF)

# constraints
# The model counts an input's driving cell into every arc from that input, and the top brings its
# own driver, so set_driving_cell is dropped from the functional constraints.
set sdc [open $::env(SDC)]
set text [read $sdc]
close $sdc
set model_sdc $out/model_$corner.sdc
set sdc [open $model_sdc w]
puts $sdc [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
close $sdc

# The scan ports stay free, so the model carries their checks and the scan_out arcs too.
set ::clock_tree_built 1
read_sdc $model_sdc
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_propagated_clock [all_clocks]
# A load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(SPEF)

set model $out/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model

# supplies and area
# The model gives the supplies as plain inputs and the summed cell area, without its semicolon.
# Like the kit's SRAM views, the hand-off view takes pg_pin groups and the outline area.
set file [open $model]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "no nom_voltage in $model"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline_area [format %.4f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if {[regsub {(\n\s*area\s*:\s*)[0-9.eE+-]+[ \t]*;?} $text "\\1$outline_area ;" text] != 1} {
  error "no cell area in $model"
}
set voltage_maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_maps "  voltage_map ($name, $level);\n"
  set group "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"
  if {[regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $group text] != 1} {
    error "no supply pin $name in $model"
  }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text
set file [open $model w]
puts -nonewline $file $text
close $file
