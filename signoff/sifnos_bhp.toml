# ----------------------------------------------------------------------
# sifnos_bhp.toml  Sign-off configuration of the base revision
# ----------------------------------------------------------------------

include = "signoff/sifnos_bhp.limits.toml"
design  = "design.json"

[files]
synth = "build/sifnos_bhp/synth/sifnos_bhp.v"
def   = "build/sifnos_bhp/final/sifnos_bhp.def"
gds   = "build/sifnos_bhp/final/sifnos_bhp.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sifnos_bhp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sifnos_bhp_shift.sdc"]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
