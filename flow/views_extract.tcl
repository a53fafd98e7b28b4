# Conch-DEMOD hand-off SPEF at the slow, typical and fast corners
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl

set out $::env(STAGE_DIR)
file mkdir $out

read_db $::env(ROUTED_DB)
set_thread_count $threads

# The technology LEF gives the cuts no resistance. They take the kit's typical values, in ohms a
# cut, at every corner, as in sign-off's parasitics.
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set rcx_nom $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
define_process_corner -ext_model_index 0 X
foreach {corner rules} [list ss_100C_1v60 $rcx_max tt_025C_1v80 $rcx_nom ff_n40C_1v95 $rcx_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $out/${top}_$corner.spef
}
