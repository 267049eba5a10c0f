# ----------------------------------------------------------------------
# place.tcl  Placement, scan chains and timing of sifnos_bhp
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_stitch.tcl

# Database, views and constraints
read_db $::env(STAGE_IN).odb
read_timing_views
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# A first pass without the pins finds where the logic goes, the pins
# then move to it along their edges, and the timed pass starts afresh.
global_placement -skip_io -density $place_density
source [file dirname [info script]]/pins.tcl

# The clock gates stand at the root before the timed pass, so that their
# enable logic is placed beside them. Legalizing needs every cell placed,
# hence after the first pass.
set root_gates [place_root_gates $block]
detailed_placement
foreach gate $root_gates { $gate setPlacementStatus LOCKED }

# The timed pass buffers and sizes for the constraints' limits as it goes.
# A revision may have it drop that work, and leave the buffering to the
# limits' repair below.
if {$place_keep_resize eq ""} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

stitch_scan_chains $block $report_dir/scan_chains.rpt

# The scan pins had no connections until now: place the pins again, so
# that scan_in and scan_out move next to the ends of their chains.
source [file dirname [info script]]/pins.tcl

# ----------------------------------------------------------------------
# SRAM address drivers
# ----------------------------------------------------------------------

# The SRAMs' address and mask pins carry a slew limit that no cell meets
# at ss. Each pin gets a strong buffer of its own, placed just outside the
# halo on the side of the pin. Pins tied to a constant need none.
set sram_drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp $sram_driver_pins $pin_name] || $net eq "NULL"} { continue }
    set tied 0
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [string match $tie_cells [[[$candidate getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} { continue }

    # Nearest macro edge
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set sides [list [expr {$x - [microns [$box xMin]]}] [list [expr {[microns [$box xMin]] - $halo_x - 2.0}] $y] \
                    [expr {[microns [$box xMax]] - $x}] [list [expr {[microns [$box xMax]] + $halo_x + 2.0}] $y] \
                    [expr {$y - [microns [$box yMin]]}] [list $x [expr {[microns [$box yMin]] - $halo_y - 2.0}]] \
                    [expr {[microns [$box yMax]] - $y}] [list $x [expr {[microns [$box yMax]] + $halo_y + 2.0}]]]
    set location [lindex [lsort -real -stride 2 -index 0 $sides] 1]
    lappend sram_drivers [insert_buffer -buffer_cell $sram_driver_cell \
      -load_pins [get_pins "[$inst getName]/$pin_name"] -location $location \
      -buffer_name sram_driver -net_name sram_pin]
  }
}

# ----------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------

# conb_1 abutting some cells breaks the kit's npc.2 rule, so it keeps a
# site free on either side.
set_placement_padding -masters $tie_cells -left 1 -right 1

# The timed placement leaves some of its buffers over the SRAMs, and
# legalizing moves them by up to 300 um. Repair therefore works on legal
# places, and a second legalization takes in its own buffers.
detailed_placement
estimate_parasitics -placement

# Sign-off wants a buffer between every switching port and the logic.
buffer_ports
if {$place_slew_margin eq ""} {
  repair_design
} else {
  repair_design -slew_margin $place_slew_margin
}

# Repair may buffer the nets into the SRAM drivers, so they are held only
# from here on.
set_dont_touch $sram_drivers
detailed_placement
check_placement -verbose -report_file_name $report_dir/check_placement.rpt

# ----------------------------------------------------------------------
# Timing at ss with placement parasitics
# ----------------------------------------------------------------------

estimate_parasitics -placement

# Slack summary and worst paths
set timing $report_dir/place_timing.rpt
report_worst_slack -max -digits 3 >  $timing
report_tns -max -digits 3         >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -min -digits 3         >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 \
  -format full_clock_expanded > $report_dir/place_hold_paths.rpt

# ----------------------------------------------------------------------
# Cell counts and the scan_en tree
# ----------------------------------------------------------------------

# Cells by kind
set counts [dict create cells 0 flops 0 buffers 0 taps 0 area 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  if {[$master getName] eq $tap_master} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master findMTerm SCD] ne "NULL"} { dict incr counts flops }
  if {[regexp {__(buf|clkbuf|inv|clkinv)_} [$master getName]]} { dict incr counts buffers }
}

# Walks the scan_en tree through its buffers and inverters down to the
# scan enables.
set tree_buffers 0
set tree_fanout  0
set enables      0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set tree_fanout [expr {max($tree_fanout, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf|inv|clkinv|bufinv)_} [[$inst getMaster] getName]]} {
      incr tree_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    } else {
      incr enables
    }
  }
}

# Placement figures
set summary [open $report_dir/place.rpt w]
puts $summary [format "cells          %d (taps %d apart)" [dict get $counts cells] [dict get $counts taps]]
puts $summary [format "scan flops     %d" [dict get $counts flops]]
puts $summary [format "buffers        %d (inverters included)" [dict get $counts buffers]]
puts $summary [format "cell area      %.0f um2" [dict get $counts area]]
puts $summary [format "SRAM drivers   %d" [llength $sram_drivers]]
puts $summary [format "scan_en tree   %d buffers, fanout at most %d, %d enables" $tree_buffers $tree_fanout $enables]
close $summary

write_stage

# ----------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------

# A global route on met1 to met4 judges the placement. Its wires are not
# kept: the checkpoint above is the placed design.
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $report_dir/groute.rpt [list global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt]

# Slack with global route parasitics
estimate_parasitics -global_routing
set timing $report_dir/groute_timing.rpt
report_worst_slack -max -digits 3 >  $timing
report_tns -max -digits 3         >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -min -digits 3         >> $timing
