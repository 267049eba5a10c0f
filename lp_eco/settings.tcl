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
# Spares
# ----------------------------------------------------------------------

set shut_in_spares    {}
