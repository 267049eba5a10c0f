# ----------------------------------------------------------------------
# route.tcl  Global and detailed routing of sifnos_bhp
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $layout_hooks

# Database, views and constraints
read_db $::env(STAGE_IN).odb
read_corner_views
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cells -left 1 -right 1
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------

global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing $report_dir/route_gr_before.rpt

if {$route_slew_margin eq ""} {
  repair_design
} else {
  repair_design -slew_margin $route_slew_margin
}
repair_setup_and_hold
detailed_placement

# The repair moved and added cells, so the routes are made again.
global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The SRAM copies state a gate area on every input, so nets into the
# macros are judged too.
repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/route_gr_antennas.rpt

estimate_parasitics -global_routing
report_corner_timing $report_dir/route_gr_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/route_gr_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 \
  -format full_clock_expanded > $report_dir/route_gr_hold_paths.rpt

# Decision to the read ports of the SRAMs
report_checks -path_delay max -to [get_pins {*/addr1[*] */csb1}] -group_path_count 10 \
  -format full_clock_expanded > $report_dir/route_gr_decision_paths.rpt

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt

write_stage
