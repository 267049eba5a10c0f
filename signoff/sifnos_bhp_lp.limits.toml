# ----------------------------------------------------------------------
# sifnos_bhp_lp.limits.toml  Limits of the low-power revision
# ----------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 35000                    # twice the 17,500 cells planned from the first synthesis

[limits]
ir_drop_pct = 3.0                # static drop per rail

[routing]
top_layer        = "met4"        # met5 belongs to the chip grid
top_supply_layer = "met4"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[timing]
max_delay_ns = 12.5              # crossings and asynchronous inputs

# ----------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["sym_clk"]
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["sym_clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.6]

# ----------------------------------------------------------------------
# Port budgets by interface
# ----------------------------------------------------------------------

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = ["sym_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["sf_strobe"]
modes    = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name      = ["vec_*"]
modes     = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name      = ["h*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 35.0

# ----------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_vector_cycles"
max    = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 19.0

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# the outline of the 80 MHz revisions, on their pins
[[goal]]
figure = "die_area_um2"
min    = 4.65e6
max    = 4.75e6

# ----------------------------------------------------------------------
# Standard-cell power
# ----------------------------------------------------------------------

# 15% below the base revision's 15.92 mW on the same workload run
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 13.5
