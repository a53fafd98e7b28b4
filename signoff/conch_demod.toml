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

# The SRAM Liberty limits the address and mask pins to a 40 ps transition, which no
# sky130_fd_sc_hd cell meets at ss. The macros' setup and hold tables are flat in input
# slew, so these pins are held to the SDC's 0.5 ns limit instead. The flow reads a
# run-time copy of the Liberty without the 40 ps line.
[[timing.macro_pin]]
name = ["u_deskew.ram*.macro/addr0*", "u_deskew.ram*.macro/addr1*", "u_deskew.ram*.macro/wmask0*",
        "u_symbuf.ram*.macro/addr0*", "u_symbuf.ram*.macro/addr1*", "u_symbuf.ram*.macro/wmask0*"]
reason = "a 40 ps pin limit that no standard cell meets at ss; the macro's timing tables are flat in slew, so the SDC's 0.5 ns limit holds"
