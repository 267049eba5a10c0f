# ----------------------------------------------------------------------
# settings.tcl  Guard ECO settings on the low-power revision
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Island gates
# ----------------------------------------------------------------------

# GUARD is written by the host in any phase, so the regs island opens with
# the register gate. The guard count and flag load only in the decision
# cycle, so the scheduler island opens with the decision gate. A tie to the
# high output would run both islands in every cycle.
set island_enables    {regs u_register_gate scheduler u_decision_gate}

# ----------------------------------------------------------------------
# Guard logic
# ----------------------------------------------------------------------

# dwell_last drives its three loads itself, from 110 um north of the
# scheduler's spares, so the guard holds it back at the flop.
set dwell_last_gate   flop

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# The router left the inputs of this spare shorted to each other under the
# held wiring of the low-power layout.
set shut_in_spares    {spare_regs_nor2_1_2}
