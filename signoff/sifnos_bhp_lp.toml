# ----------------------------------------------------------------------
# sifnos_bhp_lp.toml  Sign-off configuration of the low-power revision
# ----------------------------------------------------------------------

include = ["signoff/sifnos_bhp_lp.limits.toml", "signoff/sifnos_bhp_lp.power.toml"]
design  = "lp/design.json"

[files]
synth = "build/sifnos_bhp_lp/synth/sifnos_bhp.v"
def   = "build/sifnos_bhp_lp/final.def"
gds   = "build/sifnos_bhp_lp/final.gds"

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

# Run-time copies of the kit's LEFs with antenna gate areas on the inputs
# and the obstruction opened over the ends of the supply bars, which the
# met4 feeds reach. The layout is made with them.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/sifnos_bhp_lp/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/sifnos_bhp_lp/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The committed feed points equal those made from the final DEF.
[[rebuilt]]
committed = "signoff/sifnos_bhp_lp.power.toml"
built     = "build/sifnos_bhp_lp/power.toml"

# The committed stand-alone constraints equal those written from this
# revision's final database.
[[rebuilt]]
committed = "handoff/lp/*.sdc"
built     = "build/sifnos_bhp_lp/handoff/*.sdc"

# ----------------------------------------------------------------------
# Block share of the limits
# ----------------------------------------------------------------------

# The specification's 3% drop runs from the chip's supply to the cells.
# The assumed chip grid drops 1.11% down to the met5 crossings, which
# leaves the block 1.89%, held here to 1.8%.
[[goal]]
figure = "ir_drop_pct"
max    = 1.8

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
reason = "scan flops are swapped in after the floorplan and chains stitched after a first global placement"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "a single-word slave treats SEQ like NONSEQ and BUSY like IDLE, so only htrans[1] is read"
