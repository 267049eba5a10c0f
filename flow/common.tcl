# ----------------------------------------------------------------------
# common.tcl  Shared procedures of the layout stages
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

file mkdir $report_dir
set_thread_count $::env(THREADS)

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc find_macro {block prefix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] &&
        [regexp "^\\\\?${prefix}(\[^0-9\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro $prefix, found [llength $found]"
  }
  return [lindex $found 0]
}

proc read_timing_views {} {
  global cell_lib view_dir sram_masters
  read_liberty $cell_lib
  foreach master $sram_masters {
    read_liberty $view_dir/${master}_TT_1p8V_25C.lib
  }
}

proc write_stage {} {
  write_db  $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}

# Both corners, each with the typical SRAM view
proc read_corner_views {} {
  global cell_lib fast_cell_lib view_dir sram_masters corners
  define_corners {*}$corners
  foreach corner $corners library [list $cell_lib $fast_cell_lib] {
    read_liberty -corner $corner $library
    foreach master $sram_masters {
      read_liberty -corner $corner $view_dir/${master}_TT_1p8V_25C.lib
    }
  }
}

# ----------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------

# Macros of a row of the settings, from west to east
proc row_macros {block row} {
  set insts [lmap name $row {find_macro $block $name}]
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
}

# The lane band lies between the south row's highest top edge and the
# north row's lowest bottom edge (database units).
proc lane_band {block} {
  global south_row north_row
  set south [tcl::mathfunc::max {*}[lmap inst [row_macros $block $south_row] {[$inst getBBox] yMax}]]
  set north [tcl::mathfunc::min {*}[lmap inst [row_macros $block $north_row] {[$inst getBBox] yMin}]]
  return [list $south $north]
}

# The clock gap follows the south row's macro that the settings name
# first in clock_gap_after. Its edges and the macro east of it are
# returned.
proc clock_gap {block} {
  global south_row clock_gap_after
  set macros [row_macros $block $south_row]
  set west_macro ""
  foreach name $clock_gap_after {
    if {$name in $south_row} {
      set west_macro [find_macro $block $name]
      break
    }
  }
  set index [lsearch $macros $west_macro]
  if {$index < 0 || $index == [llength $macros] - 1} {
    error "no macro of the south row lies east of the clock gap"
  }
  set east_macro [lindex $macros [expr {$index + 1}]]
  return [list [[$west_macro getBBox] xMax] [[$east_macro getBBox] xMin] $east_macro]
}

# The root lies above the clock gap, halfway between the macro rows.
proc clock_root {block} {
  lassign [clock_gap $block] west east
  lassign [lane_band $block] south north
  return [list [microns [expr {($west + $east) / 2}]] [microns [expr {($south + $north) / 2}]]]
}

proc root_gates {block} {
  global clock_gate_cells
  set gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $clock_gate_cells {
      if {[string match $pattern $master]} { lappend gates $inst }
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# Puts the clock gates in a block of rows around the root. The caller
# legalizes them and then locks them.
proc place_root_gates {block} {
  global gate_columns gate_pitch
  lassign [clock_root $block] root_x root_y
  set gates [root_gates $block]
  set rows  [expr {int(ceil(double([llength $gates]) / $gate_columns))}]
  set row_height [microns [[[lindex $gates 0] getMaster] getHeight]]
  set index 0
  foreach gate $gates {
    set x [expr {$root_x + ($index % $gate_columns - ($gate_columns - 1) / 2.0) * $gate_pitch}]
    set y [expr {$root_y + ($index / $gate_columns - ($rows - 1) / 2.0) * $row_height}]
    $gate setLocation [dbu $x] [dbu $y]
    $gate setPlacementStatus PLACED
    incr index
  }
  return $gates
}

# ----------------------------------------------------------------------
# Timing repair before detailed routing
# ----------------------------------------------------------------------

# Setup and hold repair by the settings
proc repair_setup_and_hold {} {
  global setup_repair hold_margin
  switch -- $setup_repair {
    all {
      repair_timing -setup -hold -hold_margin $hold_margin
    }
    failing {
      repair_failing_setup
      repair_timing -hold -hold_margin $hold_margin
    }
    default {
      error "setup_repair is all or failing, not $setup_repair"
    }
  }
}

# ----------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------

# Slack of each scene and the limit violations, into one report
proc report_corner_timing {path {scenes ""}} {
  global corners
  if {$scenes eq ""} { set scenes $corners }
  set report [open $path w]
  puts $report [format "%-10s %10s %10s %10s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach name $scenes {
    set scene [sta::find_scene $name]
    puts $report [format "%-10s %10.3f %10.3f %10.3f %10.3f" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts $report ""
  puts $report [format "slew violations        %d" [sta::max_slew_violation_count]]
  puts $report [format "capacitance violations %d" [sta::max_capacitance_violation_count]]
  puts $report [format "fanout violations      %d" [sta::max_fanout_violation_count]]
  close $report
}
