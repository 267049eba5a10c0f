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

# The dwell_last flop lies 400 um from the scheduler's spares, and its
# buffer's output runs to the advance logic beside them anyway. Gated at
# the flop, its output slewed 1.03 ns at ss.
set dwell_last_gate   buffer

# The running decision comes inverted from a nand4_1 of 5 fF. With a spare
# 55 um away on it, the nearest that the scheduler's island holds, it
# reached 12 fF and slewed 0.78 ns at ss.
set hold_term         runs

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# The router found no access point to these spares' pins under the held
# wiring of the low-power layout.
set shut_in_spares    {spare_scheduler_and2b_1_3}
