# ----------------------------------------------------------------------
# sifnos_bhp_lp.tcl  Layout settings of the low-power revision
# ----------------------------------------------------------------------

# The outline of the 80 MHz revisions, with the base revision's macros,
# bands, grid, clock root and spare stage. The pins are copied from the
# base revision's placed design.
set core_size         {2447.66 1882.24}
set pin_source        $::env(PIN_SOURCE)

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The timed pass drops the buffers and sizes of its own repairs (5,377
# buffers of 3.69 mW in the base revision), and the limits' repair after
# it buffers only what still breaks a limit.
set place_keep_resize 0

# Long nets between the units carry most of the limits' buffers, and a
# denser placement shortens them.
set place_density     0.60

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# The spare flops of each island stand behind a gate of their own at the
# root, so that the free-running tree reaches the logic alone.
set spare_flop_gates  1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Small clock buffers at a looser balance: the tree builder kept 338 ps
# back at 150 ps and balanced the gated branches with buf_12 cells.
set clock_buffers     {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set max_skew          0.30

# Only failing paths are repaired after the tree (7,017 cells resized in
# the base revision, 4,982 of them up, with no endpoint failing).
set setup_repair      failing

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Without the timed placement's buffers, weak drivers reach the slew limit:
# two pins read 0.76 ns against 0.75 ns at ss after extraction.
set route_slew_margin 3
