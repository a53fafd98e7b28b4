# Conch-DEMOD extraction of the routed database for the repair stage, at the max and min RC rules
# Extraction drops the router's patches from the database, so this session writes no database.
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

define_process_corner -ext_model_index 0 X
foreach {corner rules} [list ss $rcx_max ff $rcx_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $out/$corner.spef
}
