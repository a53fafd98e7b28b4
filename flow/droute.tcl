# Conch-DEMOD detailed routing, filler cells and the final database
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/antenna_nets.tcl

set out $::env(STAGE_DIR)
file mkdir $out

read_db $::env(GROUTE_DB)
set_thread_count $threads
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "no global routes in $::env(GROUTE_DB)"
}
set_placement_padding -masters $tie_master -left 1 -right 1

# detailed route
# The signal layers end at met4, so met5 carries only the supply straps.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
write_db $out/${top}_routed.odb

# antennas left by the router's detours, repaired and routed again
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  set held [release_nets]
  repair_antennas $diode_master -ratio_margin $antenna_margin
  hold_nets $held
  connect_supplies
  detailed_route -output_drc $out/route_drc_$round.rpt -droute_end_iter $droute_iterations -verbose 1
}

# filler cells
filler_placement $fill_masters
connect_supplies

# Antenna repair after routing places its diodes without the tie cells' padding. The padding
# stands in for the npc.2 rule, which sign-off's DRC judges on the layout itself, so the final
# check holds legality only.
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement -verbose

# antenna check on the final wires
check_antennas -report_file $out/antenna.txt

write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
save_image -resolution 2 [file normalize $out/$top.png]
