# ----------------------------------------------------------------------
# layout_hooks.tcl  Router commands beyond OpenROAD's, by layout stage
# ----------------------------------------------------------------------

# ======================================================================
# Clock tree
# ======================================================================

# The tree builder would spend skew on timing unless it is bounded.
proc build_clock_tree {} {
  global max_skew clock_buffers clock_sink_slew
  set options [list -max_skew $max_skew]
  if {$clock_buffers ne ""} { lappend options -buf_list $clock_buffers }
  if {$clock_sink_slew ne ""} { lappend options -max_slew $clock_sink_slew }
  clock_tree_synthesis {*}$options
}

# ======================================================================
# Timing repair
# ======================================================================

# Setup repair that changes only the cells of failing paths. Without the
# option the router sizes every cell for slack and area before detailed
# routing, on paths that met as well (RSZ-9969).
proc repair_failing_setup {} {
  repair_timing -setup -few_cells
}

# ======================================================================
# Finish
# ======================================================================

# Checks the routed design against the router's rules and returns the
# marker count from the report.
proc count_route_violations {report} {
  file delete -force $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    error "the route check wrote no report $report"
  }
  set channel [open $report r]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
