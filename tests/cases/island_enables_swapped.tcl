# ----------------------------------------------------------------------
# island_enables_swapped.tcl  Wrong island enables for the gate check
# ----------------------------------------------------------------------

# Each island named with the other's root gate, so that the check of the
# low-power guard revision's island gates must fail on both
set island_enables    {regs u_decision_gate scheduler u_register_gate}
