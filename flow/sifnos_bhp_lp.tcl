# ----------------------------------------------------------------------
# sifnos_bhp_lp.tcl  Layout settings of the low-power revision
# ----------------------------------------------------------------------

# The outline of the 80 MHz revisions, with the base revision's macros,
# bands, grid, clock root and spare stage. The pins are copied from the
# base revision's placed design.
set core_size         {2447.66 1882.24}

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

# Without the timed pass's sizing, weak drivers into full adders came
# within 1 % of the slew limit after extraction: two pins at 0.76 ns against
# 0.75 ns at ss, and with a margin of 3 % on global routes alone two others
# at 0.753 ns. A margin there of 10 % repaired 363 nets and broke five on the
# way, so the margin is kept at placement.
set place_slew_margin 20

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# The spare flops of each island stand behind a gate of their own at the
# root, so that the free-running tree reaches the logic alone.
set spare_flop_gates  1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Clock buffers from clkbuf_4 to clkbuf_16 at a looser balance. With the
# builder's own choice the gated branches were balanced against each other
# with buf_12 cells. clkbuf_2 to clkbuf_8 saved another 0.12 mW but made the
# insertion delay 4.57 ns at ss, 1.47 ns over the base's.
set clock_buffers     {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set max_skew          0.30

# The leaves aim at 0.20 ns of slew at ss, not the libraries' 0.163 ns.
# Sign-off allows 150 ps at typical, and the libraries' aim reached 99 ps
# there with 298 tree buffers, so the tree spent 0.11 mW more than in
# release 1.7 and the revision missed its 13.5 mW (13.52). At 0.20 ns it
# takes 267 buffers and reaches 128 ps at typical.
set clock_sink_slew   0.20

# Only failing paths are repaired after the tree (7,017 cells resized in
# the base revision, 4,982 of them up, with no endpoint failing).
set setup_repair      failing

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The repair on global routes keeps a smaller margin for extraction. At
# 3 % the symbol bus into lanes 2 and 3 reached 0.767 ns at ss in
# sign-off's extraction of the release 1.8 layout; 8 % kept it in.
set route_slew_margin 8
