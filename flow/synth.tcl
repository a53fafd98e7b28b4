# Conch-DEMOD synthesis: yosys -c flow/synth.tcl
yosys -import
source [file dirname [info script]]/settings.tcl

set out $::env(STAGE_DIR)
set rtl_files $::env(RTL_FILES)
set sram_libs $::env(SRAM_LIBS)
file mkdir $out

# cells and macros as black boxes
read_liberty -lib -overwrite $lib_slow
foreach lib $sram_libs {
  read_liberty -lib $lib
}

# Each instance elaborates into its own module, so that no register is shared between units.
# The SRAM wrappers set the simulation model's VERBOSE parameter, which the Liberty view lacks.
read_slang --keep-hierarchy --ignore-assertions -Wno-undefined-param-override --top $top {*}$rtl_files
hierarchy -check -top $top
setparam -unset VERBOSE t:sky130_sram_*

# coarse synthesis per module
# Adders become Kogge-Stone carry trees and multipliers Booth arrays, with no full-adder cells, so
# that ABC maps all of the logic for delay.
# Constants and unused outputs are carried across module boundaries, which per-module synthesis
# would otherwise leave as logic on tied nets.
synth -top $top -booth -hieropt -run :fine
synth -top $top -booth -hieropt -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Registers are named after the wire they drive, for equivalence and scan.
splitnets
yosys rename -wire t:*DFF*

# flops
set dont_use_args {}
foreach pattern [concat $dont_use $synth_dont_use] {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_slow {*}$dont_use_args
opt
setundef -zero

# logic
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth_driver"
puts $file "set_load [expr {$synth_load_ff / 1000.0}]"
close $file
# delay mapping for the units in abc_delay_modules, area mapping for the rest
set delay_script "+strash;dch;map,-D,$abc_delay_required_ps,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -liberty $lib_slow {*}$dont_use_args -constr $constraints -script $delay_script {*}$abc_delay_modules
abc -liberty $lib_slow {*}$dont_use_args -constr $constraints -script $abc_area_script * {*}$abc_delay_modules %d
opt_clean -purge

# report by unit
set stat_libs [list -liberty $lib_slow]
foreach lib $sram_libs {
  lappend stat_libs -liberty $lib
}
tee -o $out/synth_units.txt stat {*}$stat_libs

# Unnamed cells are numbered within their module, so that they keep their unit's prefix once flat.
yosys rename -enumerate -pattern _%_ t:*

# Flatten only now, and without opt_merge, so equal registers of different units stay apart.
flatten
opt_clean -purge
hilomap -hicell {*}$tie_master HI -locell {*}$tie_master LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge

tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
