# ----------------------------------------------------------------------
# sifnos_bhp_100.tcl  Layout settings of the 100 MHz speed grade
# ----------------------------------------------------------------------

# The outline of the 80 MHz revisions
set core_size         {2447.66 1882.24}

# Each SRAM's bars are fed at both ends, because the drop is worst inside
# the macros, at the ends of their bars away from the feed.
set fed_both_ends     {u_fifo0 u_fifo1 u_coef0 u_coef1 u_coef2 u_coef3 u_coef4 u_coef5 u_dwell}
