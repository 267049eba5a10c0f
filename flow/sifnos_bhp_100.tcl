# ----------------------------------------------------------------------
# sifnos_bhp_100.tcl  Layout settings of the 100 MHz speed grade
# ----------------------------------------------------------------------

# The outline of the 80 MHz revisions
set core_size         {2447.66 1882.24}

# The drop is worst at the FIFO SRAMs, which are read every cycle, so
# their bars are fed at both ends.
set fed_both_ends     {u_fifo0 u_fifo1}
