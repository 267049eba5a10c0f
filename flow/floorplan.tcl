# ----------------------------------------------------------------------
# floorplan.tcl  Outline, macro rows, taps and pins of sifnos_bhp
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/sram_views.tcl
source [file dirname [info script]]/scan_swap.tcl

# Views and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_timing_views

read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------

# Flops are counted at the area of their scan twins, which replace them
# at the end of this stage.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne "NULL"} { set master $twin }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Site and taps
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set tap_master_area [expr {$site_width * $row_height}]

# Taps stand in every row at twice the tap distance, so their area
# follows from the row length, which follows from the core.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set row_length [expr {($core_area - $macro_area) / $row_height}]
  set tap_area   [expr {$row_length / (2.0 * $tap_distance) * $tap_master_area}]
  set core_area  [expr {($cell_area + $tap_area + $macro_area) / $utilization}]
}

# Outline on the site and row grid
if {$core_size eq ""} {
  set core_width  [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
  set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
} else {
  lassign $core_size core_width core_height
}
set core_x0     [expr {$site_width * ceil($core_margin / $site_width)}]
set core_y0     [expr {$row_height * ceil($core_margin / $row_height)}]
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_x1      [expr {$core_x1 + $core_x0}]
set die_y1      [expr {$core_y1 + $core_y0}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# ----------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------

proc snap_up {value} {
  global macro_track_period macro_track_offset
  return [expr {$macro_track_period * ceil(($value - $macro_track_offset) / $macro_track_period) + $macro_track_offset}]
}

proc snap_down {value} {
  global macro_track_period macro_track_offset
  return [expr {$macro_track_period * floor(($value - $macro_track_offset) / $macro_track_period) + $macro_track_offset}]
}

# The north row mirrors the south row. Its pins meet the horizontal
# tracks as the south row's do only where its bottom edge mirrors the
# south row's top edge about the track grid, so its top moves down by up
# to one met3 pitch. Off that position the router cannot reach some of
# the SRAM pins on met3 without a spacing violation.
proc mirror_top {top height south_top} {
  global pin_hor_layer
  set layer [[[ord::get_db] getTech] findLayer $pin_hor_layer]
  lassign [[[ord::get_db_block] findTrackGrid $layer] getGridPatternY 0] origin count step
  set bottom [expr {[dbu $top] - [dbu $height]}]
  set shift  [expr {($bottom + [dbu $south_top] - 2 * $origin) % $step}]
  return [microns [expr {[dbu $top] - $shift}]]
}

proc place_macro {inst x top orient} {
  set master [$inst getMaster]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [expr {[dbu $top] - [$master getHeight]}]
  $inst setPlacementStatus FIRM
}

# Row width against the core
set row_height_max 0.0
set row_width      [expr {$west_channel + $clock_gap - 2 * $macro_gap + $east_region}]
foreach name $south_row {
  set master [[find_macro $block $name] getMaster]
  set row_height_max [expr {max($row_height_max, [microns [$master getHeight]])}]
  set row_width [expr {$row_width + [microns [$master getWidth]] + $macro_gap}]
}
if {$row_width > $core_width} {
  error "macro rows need [format %.1f $row_width] um, the core is [format %.1f $core_width] um wide"
}

# Port 1 faces the lane band in both rows: the south row in R0 with its
# top edges aligned, the north row in MX with its bottom edges within
# one track period of each other.
set south_top [snap_up [expr {$core_y0 + $host_band + $row_height_max}]]
set north_bottom [expr {$core_y1 - $north_channel - $row_height_max}]

foreach row [list $south_row $north_row] orient {R0 MX} {
  set x [expr {$core_x0 + $west_channel}]
  foreach name $row {
    set inst   [find_macro $block $name]
    set height [microns [[$inst getMaster] getHeight]]
    if {$orient eq "R0"} {
      set top $south_top
    } else {
      set top [mirror_top [snap_down [expr {$north_bottom + $height}]] $height $south_top]
    }
    place_macro $inst $x $top $orient
    set gap [expr {$name in $clock_gap_after ? $clock_gap : $macro_gap}]
    set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $gap}]
  }
}

# u_dwell sits in the middle of the lane band, west of the clock root,
# with the scheduler beside it. Where the settings name a macro of the
# rows, its east edge lines up with that macro's.
set dwell        [find_macro $block u_dwell]
set dwell_width  [microns [[$dwell getMaster] getWidth]]
set dwell_height [microns [[$dwell getMaster] getHeight]]
set lane_bottom  $south_top
set lane_top     $north_bottom
set dwell_top    [snap_down [expr {($lane_bottom + $lane_top + $dwell_height) / 2.0}]]
if {$dwell_east_of eq ""} {
  set dwell_x [expr {($core_x0 + $core_x1) / 2.0 - $dwell_offset - $dwell_width}]
} else {
  set dwell_x [expr {[microns [[[find_macro $block $dwell_east_of] getBBox] xMax]] - $dwell_width}]
}
place_macro $dwell [expr {$site_width * round($dwell_x / $site_width)}] $dwell_top R0

# ----------------------------------------------------------------------
# Rows, taps and channels
# ----------------------------------------------------------------------

tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $tap_distance

# The placer fills the channels beside the SRAMs, and global routing then
# overflows at their mouths. Soft blockages keep the placer out and still
# let repair put drivers there.
foreach row [list $south_row $north_row] {
  set previous ""
  foreach name $row {
    set box [[find_macro $block $name] getBBox]
    if {$previous eq ""} {
      set x0 [dbu $core_x0]
    } else {
      set x0 [$previous xMax]
    }
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$previous ne ""} {
      set y0 [expr {max($y0, [$previous yMin])}]
      set y1 [expr {min($y1, [$previous yMax])}]
    }
    set blockage [odb::dbBlockage_create $block $x0 $y0 [$box xMin] $y1]
    $blockage setSoft
    set previous $box
  }
}

# ----------------------------------------------------------------------
# Pins, scan flops and checkpoint
# ----------------------------------------------------------------------

source [file dirname [info script]]/pins.tcl
swap_scan_flops $block

# Read after the swap, so that the exceptions name the scan flops.
read_sdc $::env(SDC)

# Floorplan figures
set tap_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  if {[$master getName] eq $tap_master} { incr tap_count }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set report [open $report_dir/floorplan.rpt w]
puts $report [format "core           %.2f x %.2f um" $core_width $core_height]
puts $report [format "die            %.2f x %.2f um" $die_x1 $die_y1]
puts $report [format "aspect         %.3f" [expr {$core_width / $core_height}]]
puts $report [format "cell area      %.0f um2 (taps included)" $cell_area]
puts $report [format "taps           %d" $tap_count]
puts $report [format "macro area     %.0f um2" $macro_area]
puts $report [format "utilization    %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  puts $report [format "macro %-24s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_stage
