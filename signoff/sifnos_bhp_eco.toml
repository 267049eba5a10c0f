# ----------------------------------------------------------------------
# sifnos_bhp_eco.toml  Sign-off configuration of the guard revision
# ----------------------------------------------------------------------

include = ["signoff/sifnos_bhp.limits.toml", "signoff/sifnos_bhp.power.toml"]
design  = "eco/design.json"

[files]
synth = "build/sifnos_bhp_eco/synth/sifnos_bhp.v"
def   = "build/sifnos_bhp_eco/final.def"
gds   = "build/sifnos_bhp_eco/final.gds"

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

# The same run-time LEF copies as the base revision, whose SRAMs stay put
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/sifnos_bhp/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/sifnos_bhp/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ----------------------------------------------------------------------
# Frozen base and the ECO budget
# ----------------------------------------------------------------------

# The grid is frozen, so the feed points are those of the base revision.
[[rebuilt]]
committed = "signoff/sifnos_bhp.power.toml"
built     = "build/sifnos_bhp_eco/power.toml"

# A metal-only change: every cell of the base stays in place with its
# master, fill included, and the clock tree, the pins and the outline are
# those of the base revision's routed layout. The guard takes spare cells
# that the base already holds. met4 is not held as a layer: it changes on
# nets that the guard changes alone (the dwell counter enable loses pins and
# is routed anew below met4, and three branches join met4 wires of the AHB
# hold registers' copies by new vias). The own held-wiring check holds every
# other net to the base's wiring, met4 included.
[frozen]
start  = "build/sifnos_bhp/final.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the guard revision may change only the interconnect from mcon upward; met4 changes only on nets that the guard changes, and every other net keeps the base's wiring"

# The committed stand-alone constraints equal those written from this
# revision's final database.
[[rebuilt]]
committed = "handoff/eco/*.sdc"
built     = "build/sifnos_bhp_eco/handoff/*.sdc"

# No cell is added, moved or removed.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# ----------------------------------------------------------------------
# Guard targets
# ----------------------------------------------------------------------

# The longest guard measured at GUARD = 15, in vector periods
[[goal]]
figure = "bench_guard_hold_periods"
min    = 15
max    = 15

# ----------------------------------------------------------------------
# Block share of the limits
# ----------------------------------------------------------------------

# As for the base revision: the assumed chip grid drops 1.11% down to the
# met5 crossings, which leaves the block 1.89%, held here to 1.8%.
[[goal]]
figure = "ir_drop_pct"
max    = 1.8

# ----------------------------------------------------------------------
# Base runs beyond the bench's twelve
# ----------------------------------------------------------------------

# The guard revision's bench trades the base's random seeds 2 and 3 for
# its two guard runs, so those seeds run here.
[[extra_bench]]
top      = "bhp_tb"
files    = ["build/sifnos_bhp_eco/src/model/bhp_model.sv", "build/sifnos_bhp_eco/src/tb/bhp_tb.sv"]
plusargs = ["+test=random +seed=2", "+test=random +seed=3"]

# ----------------------------------------------------------------------
# Timing cases
# ----------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_*.u_sram/addr0", "u_*.u_sram/addr1", "u_*.u_sram/wmask0"]
reason = "the SRAMs' typical view limits these pins to 0.04 ns, which no kit cell meets at ss; they are held to the SDC's transition limit and each has a strong driver beside it"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["sym_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["sym_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, so the pin reaches every sym_clk register directly while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request", "u_regs.acknowledge", "u_regs.unready", "u_regs.interrupt_level"]
reason = "four-phase request and acknowledge, the sym_clk reset state and the interrupt level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.hold_*", "u_regs.response_*"]
reason = "no reset, so held still while the request (into sym_clk) or the acknowledge (into hclk) is high, through a reset of either domain too, and read only behind that synchronized level"

# ----------------------------------------------------------------------
# Scan and structure
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after a first global placement, and the ECO's flops join those chains"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "a single-word slave treats SEQ like NONSEQ and BUSY like IDLE, so only htrans[1] is read"
