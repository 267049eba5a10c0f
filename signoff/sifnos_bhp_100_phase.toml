# ----------------------------------------------------------------------
# sifnos_bhp_100_phase.toml  Grade's function checks with the phase testbench
# ----------------------------------------------------------------------

# At 10 ns the locked testbench's hclk meets only every second sym_clk
# edge, so three of its runs cannot pass, and sign-off's coverage, mutant
# and gate-level checks of the grade, which need every run to pass, do not
# run. This configuration holds the grade's RTL and netlists to the same
# checks with the phase testbench, the locked testbench under a top that
# moves hclk by one sym_clk period. It stands beside the grade's sign-off
# and signs nothing off.
include = ["signoff/sifnos_bhp_100.limits.toml"]
design  = "grade/phase_design.json"

[files]
synth = "build/sifnos_bhp_100/synth/sifnos_bhp.v"
def   = "build/sifnos_bhp_100/final.def"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/sifnos_bhp_100/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/sifnos_bhp_100/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after a first global placement"
