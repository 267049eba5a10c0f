# ----------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair of sifnos_bhp
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $layout_hooks

# Database, views and constraints
read_db $::env(STAGE_IN).odb
read_corner_views
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cells -left 1 -right 1

# ----------------------------------------------------------------------
# Root of sym_clk
# ----------------------------------------------------------------------

# One buffer beside the gates at the root drives the whole tree, so that
# the trunk from the pin runs up the clock gap alone and every branch,
# gated or not, starts at the root. The tree builder keeps it only while
# it is held.
lassign [clock_root $block] root_x root_y
set root [insert_buffer -buffer_cell $root_buffer -net [get_nets sym_clk] \
  -location [list $root_x [expr {$root_y + 8.0}]] -buffer_name clock_root -net_name clock_root]
set_dont_touch $root

# The root drives the root gates itself and every other sink through a
# second held buffer beside it. Left to itself, the tree builder took the
# gates through its top levels, round a branch point 300 um north-west of
# the root, and the whole tree was balanced to that 1.1 ns detour.
set gate_pins [lmap gate [root_gates $block] {get_full_name [get_pins [$gate getName]/CLK]}]
set ungated_loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $root]/X]]] {
  if {[get_property $pin direction] eq "input" && [get_full_name $pin] ni $gate_pins} {
    lappend ungated_loads $pin
  }
}
set ungated [insert_buffer -buffer_cell $root_buffer -load_pins $ungated_loads \
  -location [list [expr {$root_x + $ungated_offset}] [expr {$root_y + 8.0}]] \
  -buffer_name clock_ungated -net_name clock_ungated]
set_dont_touch $ungated
detailed_placement

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

estimate_parasitics -placement
build_clock_tree
report_cts -out_file $report_dir/cts.rpt

# Port delays now follow the mean arrival of each tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ----------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_setup_and_hold
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_placement.rpt

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_corner_timing $report_dir/cts_timing.rpt

# Tree latency and skew by corner
set clock_report $report_dir/cts_clocks.rpt
close [open $clock_report w]
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 3 >> $clock_report
  report_clock_skew -scenes $corner -digits 3 >> $clock_report
  report_clock_skew -hold -scenes $corner -digits 3 >> $clock_report
}

# The root gates see the clock before the registers that drive their
# enables, so their setup checks lose most of the tree's latency.
report_checks -path_delay max -to [get_pins */GATE] -group_path_count 20 \
  -format full_clock_expanded > $report_dir/cts_gate_paths.rpt

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 \
  -format full_clock_expanded > $report_dir/cts_hold_paths.rpt

write_stage
