# ----------------------------------------------------------------------
# sifnos_bhp_compact.tcl  Layout settings of the compact derivative
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# 5,298 sites by 560 rows, an aspect ratio of 1.600 and a die of
# 2,457.32 x 1,544.96 um (3.796 mm2)
set core_size         {2437.08 1523.20}

# The rows keep the base's channels and gaps. The aspect ratio caps the
# width, so the east region narrows from 65.2 to 54.6 um.
set east_region       54.0

# The host band folds into the lane band. What stays below the south row
# is a channel for its port-0 pins and their drivers.
set host_band         60.0

# u_dwell moves west over the FIFO columns, so the lanes under u_coef0
# and u_coef3 keep the lane band's full height.
set dwell_east_of     u_fifo1

# AHB-Lite enters beside the clock pin and climbs the clock gap.
set host_pin_width    160.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Each SRAM's bars are fed at both ends, because the same current in less
# area leaves the block a smaller share of the drop.
set fed_both_ends     {u_fifo0 u_fifo1 u_coef0 u_coef1 u_coef2 u_coef3 u_coef4 u_coef5 u_dwell}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# No host band: the host island follows the AHB front end and the regs
# island the register file, wherever the placer puts them.
set spare_host_band   {}
set spare_lane_band   {}
set spare_anchor(host) {u_ahb.*}

# The pins are new, so the chains are balanced with the spare flops in.
set spare_restitch    1
