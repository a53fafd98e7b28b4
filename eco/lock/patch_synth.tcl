# Conch-DEMOD lock ECO: synthesis of the netlist patch with the released settings, yosys -c
yosys -import
source [file dirname [info script]]/../../flow/settings.tcl

set out $::env(STAGE_DIR)
file mkdir $out

read_liberty -lib -overwrite $lib_slow
read_slang --keep-hierarchy --ignore-assertions --top lock_patch -G LOCK_THR_RESET=$::env(LOCK_THR_RESET) \
  [file dirname [info script]]/lock_patch.sv $::env(LOCK_RTL)
hierarchy -check -top lock_patch

# As flow/synth.tcl, but with the default adders in place of Kogge-Stone: the registered abs(Ec)
# leaves the sum most of a cycle, and 66 fewer cells ease the routing around the patch.
synth -top lock_patch -booth -hieropt -run :fine
synth -top lock_patch -booth -hieropt -noabc -run fine:check
opt -purge
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern [concat $dont_use $synth_dont_use] {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_slow {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth_driver"
puts $file "set_load [expr {$synth_load_ff / 1000.0}]"
close $file
abc -liberty $lib_slow {*}$dont_use_args -constr $constraints -script $abc_area_script
opt_clean -purge

yosys rename -enumerate -pattern _%_ t:*
flatten
opt_clean -purge
hilomap -hicell {*}$tie_master HI -locell {*}$tie_master LO
opt_clean -purge

tee -o $out/patch_check.txt check -assert -mapped
tee -o $out/patch_stat.txt stat -liberty $lib_slow
write_verilog -noattr -noexpr -nohex -nodec $out/lock_patch.v
write_json $out/lock_patch.json
