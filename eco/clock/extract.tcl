# Conch-DEMOD extraction of a routed database at the max, nominal and min RC rules, for the clock
# ECO's decisions and checks at ss, tt and ff. Extraction drops the router's patches from the
# database, so this session writes no database.
source [file dirname [info script]]/../../flow/settings.tcl
source [file dirname [info script]]/../../flow/backend.tcl

set out $::env(STAGE_DIR)
file mkdir $out

read_db $::env(ROUTED_DB)
set_thread_count $threads

# cut resistance in ohms, as flow/extract.tcl gives it
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set rcx_nom $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
define_process_corner -ext_model_index 0 X
foreach {corner rules} [list ss $rcx_max tt $rcx_nom ff $rcx_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $out/$corner.spef
}
