# ----------------------------------------------------------------------
# finish.tcl  Fill, final views and extracted timing of sifnos_bhp
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $layout_hooks

read_db $::env(STAGE_IN).odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

# Decap cells take every gap they fit, and fill cells the rest.
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose -report_file_name $report_dir/final_placement.rpt

# The fill sits under routed wires, so the route is checked again.
set markers [count_route_violations $report_dir/final_drc.rpt]
set antennas [check_antennas -report_file $report_dir/final_antennas.rpt]

# Supply pins left open, and the area of the logic
set open_supplies 0
set cell_count 0
set cell_area 0.0
set physical [concat $decap_cells $fill_cells $tap_master]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} { continue }
  incr cell_count
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_stage
write_verilog -remove_cells $physical $::env(STAGE_OUT).v

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# The slow corner takes the kit's maximum RC rules, the fast corner its
# minimum rules.
foreach corner $corners rules [list $rc_rules_max $rc_rules_min] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(STAGE_OUT)_$corner.spef
}

# ----------------------------------------------------------------------
# Timing by mode
# ----------------------------------------------------------------------

# Sign-off holds scan_en at 0 in the functional mode, where the layout
# stages left it free.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1

# Each mode reads its constraints after the parasitics, so that the port
# budgets count from the extracted clock arrivals.
set_mode func
read_corner_views
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_OUT)_$corner.spef
}
read_sdc $::env(SDC)

set_mode shift
foreach corner $corners library [list $cell_lib $fast_cell_lib] {
  set libraries [list $library]
  foreach master $sram_masters { lappend libraries $view_dir/${master}_TT_1p8V_25C.lib }
  define_scene shift_$corner -mode shift -liberty $libraries
  read_spef -corner shift_$corner $::env(STAGE_OUT)_$corner.spef
}
read_sdc $::env(SHIFT_SDC)

set scenes [concat $corners [lmap corner $corners { format shift_%s $corner }]]
report_corner_timing $report_dir/final_timing.rpt $scenes

set electrical $report_dir/final_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
set summary [open $report_dir/final_timing.rpt a]
puts $summary ""
puts $summary [format "route markers          %d" $markers]
puts $summary [format "antenna violations     %d" $antennas]
puts $summary [format "open supply pins       %d" $open_supplies]
puts $summary [format "cells                  %d" $cell_count]
puts $summary [format "cell area              %.0f um2" $cell_area]
close $summary

# Root gate enables and the decision into the SRAM read ports
report_checks -path_delay max -scenes ss -to [get_pins */GATE] -group_path_count 9 \
  -format full_clock_expanded > $report_dir/final_gate_paths.rpt
report_checks -path_delay max -scenes ss -to [get_pins {*/addr1[*] */csb1}] -group_path_count 10 \
  -format full_clock_expanded > $report_dir/final_decision_paths.rpt

foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $report_dir/final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 \
    -format full_clock_expanded > $report_dir/final_hold_$scene.rpt
}

# The reports stand, and the stage fails on what sign-off would refuse.
if {$markers > 0 || $antennas > 0 || $open_supplies > 0} {
  error "$markers route markers, $antennas antenna violations, $open_supplies open supply pins"
}
