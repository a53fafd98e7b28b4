# Conch-DEMOD extraction of the routed database for the repair stage, at the max and min RC rules
# Extraction drops the router's patches from the database, so this session writes no database.
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl

set out $::env(STAGE_DIR)
file mkdir $out

read_db $::env(ROUTED_DB)
set_thread_count $threads
define_process_corner -ext_model_index 0 X
foreach {corner rules} [list ss $rcx_max ff $rcx_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $out/$corner.spef
}
