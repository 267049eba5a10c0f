# ----------------------------------------------------------------------
# settings.tcl  Settings of the switching guard ECO
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Island gates
# ----------------------------------------------------------------------

# Spare islands whose gate the change opens, each with the root gate
# whose enable it takes. The base revision's islands have no gates.
set island_enables    {}

# ----------------------------------------------------------------------
# Guard logic
# ----------------------------------------------------------------------

# The guard holds dwell_last back at the flop's output (flop), or behind
# the buffers or inverter pair that repair put on it (buffer), where the
# advance logic lies. In the base layout the flop lies 600 um from the
# scheduler's spares, and its inverter pair drives the copy there. Gated
# at the flop, its output reached 1.55 ns of slew at ss through the spare
# buffer that the taps then needed.
set dwell_last_gate   buffer

# The hold term is taken from the running decision (running), or from runs
# and the pending strobe (runs) where that decision is not an AND's output
# or its driver is too weak to reach a spare. In the base layout it comes
# inverted from a nand3_1.
set hold_term         runs

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# Spares that the mapping leaves out, because held wiring of other nets
# covers a pin and the router finds no access point to it
set shut_in_spares    {}

# ----------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------

# A revision's own file changes some of the values above.
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
}
