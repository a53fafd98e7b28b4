# Conch-DEMOD sign-off configuration. The locked limits come from the
# block implementation specification; everything below follows the
# implementation.
include = "signoff/conch_demod.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/conch_demod.v"
odb = "build/final/conch_demod.odb"
gds = "build/final/conch_demod.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
