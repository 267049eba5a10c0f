# ----------------------------------------------------------------------
# settings.tcl  Layout settings of sifnos_bhp by stage
# ----------------------------------------------------------------------

set design            sifnos_bhp
set build_dir         $::env(BUILD_DIR)
set report_dir        $build_dir/reports
set view_dir          $build_dir/views
set layout_hooks      [file normalize [file dirname [info script]]/../tools/layout_hooks.tcl]

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

set platform_dir      $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef          $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef          $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set rc_script         $platform_dir/setRC.tcl
set cell_lib          $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_cell_lib     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules_max      $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_min      $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set sram_dir          $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters      {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

set site              unithd
set tap_master        sky130_fd_sc_hd__tapvpwrvgnd_1
# The kit lists cells whose layouts break its rules beside some
# neighbours. Repairs and the tree use none of them, and the list is read
# from the kit at run time.
set kit_exclude_list  $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells
set channel           [open $kit_exclude_list]
set dont_use          [split [string trim [read $channel]]]
close $channel
if {[llength $dont_use] == 0} {
  error "$kit_exclude_list lists no cells"
}

# Input pins of the SRAMs get a gate area, because the kit's LEF has none
# and check_antennas would pass nets that break the rule in the GDS.
set sram_gate_area    0.06

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set utilization       0.46
set aspect            1.3
set core_margin       10.0

# Width and height of a core that is given, not derived from the
# utilization
set core_size         {}

# Macro rows from west to east. The north row mirrors the south row.
set south_row         {u_fifo1 u_coef0 u_coef1 u_coef2}
set north_row         {u_fifo0 u_coef3 u_coef4 u_coef5}

set host_band         200.0
set north_channel     60.0
set west_channel      40.0
set macro_gap         60.0
set east_region       60.0

# sym_clk climbs the gap east of u_coef0, and the host band's traffic to
# the lane band and the north row takes the same way. At 60 um that gap
# overflowed (168 nets for about 125 tracks), so it is 100 um wide.
set clock_gap         100.0
set clock_gap_after   {u_coef0 u_coef3}
set dwell_offset      60.0
set dwell_east_of     {}

# Top edges of the SRAMs sit this far above a multiple of the track
# period, where the router reaches all their met4 pins.
set macro_track_period 6.9
set macro_track_offset 0.8

set halo_x            5.0
set halo_y            12.0
set tap_distance      14.0

set pin_hor_layer     met3
set pin_ver_layer     met2

# Width of the host pins' span beside the clock pin; empty puts them
# under the macro east of the clock gap.
set host_pin_width    {}

# DEF of a design whose signal pins the pin stage copies by name; empty
# places them by interface as above.
set pin_source        $::env(PIN_SOURCE)

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set power_net         VDD
set ground_net        VSS
set rail_width        0.48

# Each row piece needs a strap pair. The offset puts the first pair into
# the 35 um of rows of the west channel, and a pitch of 48 met4 tracks
# leaves a pair in the 50 um of rows of every 60 um gap.
set strap_layer       met4
set strap_width       1.6
set strap_spacing     1.6
set strap_pitch       44.16
set strap_offset      15.0

# A strap that ends just beyond an SRAM edge covers the pins below its
# end, which the router then can only reach from inside the macro.
set strap_pin_clearance 2.0

# SRAM feeds: a met3 bus beside each macro edge, met4 stubs from the
# macro's supply bars into it. The first 4 um beside the edge stay free
# for the macro's pins to reach met3. A 2 um bus carries 13 mA, four
# times an SRAM's 3.3 mA, and takes three met3 tracks along the edge.
set feed_bus_start    4.0
set feed_bus_height   2.0
set feed_stub_reach   5.0
set feed_bar_overlap  2.0
set feed_notch_margin 0.6

# SRAMs whose bars are fed at both ends: a second bus of the other net
# beside each edge, this far beyond the first
set fed_both_ends     {}
set second_bus_offset 3.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set sram_driver_pins  {^(addr[01]|wmask0)\[}
set sram_driver_cell  sky130_fd_sc_hd__buf_12
set sram_driver_reach 40.0
set tie_cells         {*__conb_*}

set signal_layers     met1-met4
set clock_layers      met3-met4
set place_density     0.40

# Share of overflow below which the timed global placement keeps the
# buffers and sizes of its own repair passes; empty keeps the placer's
# default, which keeps them all.
set place_keep_resize {}

# Share of each slew limit, in percent, that the limits' repair after
# placement keeps in hand for the wires to come; empty keeps none.
set place_slew_margin {}

set max_chain_length  300
set chains_sym_clk    {0 1 2 3 4 5 6}
set chains_hclk       {7}
set sync_pattern      {*sync*}

# Capacity kept back from the global route: more on the layers that hold
# the cells' pins, little on met3 and met4, which hold none.
set layer_adjustment  {met1 0.45 met2 0.30 met3 0.10 met4 0.10}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Islands with the registers whose median anchors them, and their spares
# by master and by flop domain. Islands without their own lists take the
# basic ones. A revision runs the spare stage only if its make file says so.
set spare_islands     {scheduler fifo root regs host lanes01 lanes23 lanes45 lanes67}
set spare_tie_share   4

# With restitching, the chains are stitched again with the spare flops in
# the stripes and the pins follow the new ends. Without it, each spare
# flop joins the chain of its stripe and the pins stay.
set spare_restitch    0

# With island gates, each island's sym_clk spare flops take their clock
# from a gate of their own at the root, closed but in shift.
set spare_flop_gates  0
set island_gate_cell  sdlclkp_1
set island_hold_cell  sdfrtp_1
set island_gate_rows  6

# bhp_regs lies in two places: its register file in the lane band and its
# side of the host crossing in the host band, below the south macro row.
set spare_host_band   {host}
set spare_lane_band   {regs}

set spare_anchor(scheduler) {u_scheduler.ready_* u_scheduler.running* u_scheduler.dwell_last* u_scheduler.switched* u_scheduler.phase*}
set spare_anchor(fifo)      {u_fifo_ctrl.*}
set spare_anchor(root)      {}
set spare_anchor(regs)      {u_regs.*}
set spare_anchor(host)      {u_regs.* u_ahb.*}
set spare_anchor(lanes01)   {{u_lane\[0\].*} {u_lane\[1\].*}}
set spare_anchor(lanes23)   {{u_lane\[2\].*} {u_lane\[3\].*}}
set spare_anchor(lanes45)   {{u_lane\[4\].*} {u_lane\[5\].*}}
set spare_anchor(lanes67)   {{u_lane\[6\].*} {u_lane\[7\].*}}

set spare_cells(scheduler) {a22o_1 10 and2_1 4 and2b_1 6 a21oi_1 2 buf_8 4 diode_2 2 dlygate4sd3_1 2 inv_1 5
                            mux2_1 12 nand2_1 3 nor2_1 3 o31a_1 2 o21ai_1 2 or2_1 8 or3_1 2 or4_1 2 xnor2_1 7 xor2_1 1}
set spare_cells(regs)      {a21o_1 8 a21oi_1 2 and2_1 2 and2b_1 2 buf_8 8 diode_2 2 dlygate4sd3_1 2 inv_1 3
                            mux2_1 10 nand2_1 3 nor2_1 5 nor4_1 2 o21ai_1 2 or2_1 2 or4_1 2 xnor2_1 1 xor2_1 1}
set spare_cells(root)      {and2_1 2 a21oi_1 2 buf_8 1 diode_2 2 dlygate4sd3_1 2 inv_1 3 mux2_1 2 nand2_1 3
                            nor2_1 3 o21ai_1 2 or2_1 18 xnor2_1 1 xor2_1 1}
set spare_basic            {and2_1 2 a21oi_1 2 buf_8 1 diode_2 2 dlygate4sd3_1 2 inv_1 3 mux2_1 2 nand2_1 3
                            nor2_1 3 o21ai_1 2 or2_1 2 xnor2_1 1 xor2_1 1}

set spare_flops(scheduler) {sym_clk 14}
set spare_flops(regs)      {sym_clk 12}
set spare_flops(host)      {sym_clk 4 hclk 4}
set spare_flops_basic      {sym_clk 4}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The slow corner sets up and the fast corner holds. The SRAMs have a
# typical view only, which both corners read.
set corners           {ss ff}
set clock_gate_cells  {*__sdlclkp_* *__dlclkp_*}
set root_buffer       sky130_fd_sc_hd__clkbuf_16
set ungated_offset    20.0
set gate_columns      3
set gate_pitch        10.0

set max_skew          0.15
set hold_margin       0.05

# Cells of the clock trees; empty lets the tree builder choose
set clock_buffers     {}

# Slew that the trees' leaves aim at on register clock pins at ss, in ns;
# empty takes the libraries' pace
set clock_sink_slew   {}

# Setup repair before detailed routing: 'all' sizes every cell for slack
# and area, 'failing' changes only the cells of failing paths.
set setup_repair      all

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Share of each slew limit, in percent, that the repair on global routes
# keeps in hand for extraction; empty keeps none.
set route_slew_margin {}

set antenna_diode     sky130_fd_sc_hd__diode_2
set antenna_margin    30
set antenna_rounds    5

# ----------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------

set decap_cells       {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                       sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells        {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ----------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------

# A revision's own file changes some of the values above.
if {[info exists ::env(REVISION_SETTINGS)] && $::env(REVISION_SETTINGS) ne ""} {
  source $::env(REVISION_SETTINGS)
}
