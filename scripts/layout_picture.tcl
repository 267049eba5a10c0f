# ----------------------------------------------------------------------
# layout_picture.tcl  Unit and density pictures of a sifnos_bhp layout
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/settings.tcl

foreach variable {LAYOUT_DEF LAYOUT_PNG DENSITY_PNG} {
  if {![info exists ::env($variable)]} { error "$variable is not set" }
}
if {![file exists $::env(LAYOUT_DEF)]} { error "no DEF at $::env(LAYOUT_DEF)" }

# The SRAM LEFs are the run-time copies that the layout was made with.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  set lef $view_dir/$master.lef
  if {![file exists $lef]} { error "no SRAM view at $lef" }
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

# ======================================================================
# Units
# ======================================================================

# Unit, name pattern (backslashes removed), highlight group, legend text
set units {
  south_lanes  {^u_lane\[[0-3]\]\.}                              0  "lanes 0-3"
  north_lanes  {^u_lane\[[4-7]\]\.}                              5  "lanes 4-7"
  input        {^u_input\.}                                      8  "input"
  scheduler    {^u_scheduler\.}                                  3  "scheduler"
  fifo_ctrl    {^u_fifo_ctrl\.}                                  2  "FIFO control"
  output       {^u_output\.}                                     1  "output"
  host         {^u_(regs|ahb)\.}                                 12 "host"
  spares       {^spare_}                                         15 "spare cells"
  clock_tree   {}                                                4  "clock tree"
  clock_gates  {^u_(lane_gate\[[0-7]\]|output_gate|fifo_gate)\.} 10 "clock gates"
}

# Colours of the GUI's highlight groups, for the key
set group_colours {
  #00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff
  #ffa500 #800080 #bfff00 #008080 #ffc0cb #8b4513 #4b0082 #40e0d0
}

set group_of [dict create]
foreach {unit pattern group legend} $units {
  dict set group_of $unit $group
}

proc unit_of_name {name} {
  set plain [string map {\\ {}} $name]
  foreach {unit pattern group legend} $::units {
    if {$pattern ne {} && [regexp $pattern $plain]} { return $unit }
  }
  return {}
}

# Only the registers keep their hierarchical names in the flat netlist.
# The logic cells between them are named by synthesis alone, so they
# take the unit of the cells that they drive or, failing that, of the
# cells that drive them.
set fanout  [dict create]
set fanin   [dict create]
set clocked [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} { continue }

  set drivers {}
  set sinks   {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { continue }
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $inst
    }
  }

  if {$type eq "CLOCK"} {
    foreach inst $drivers { dict set clocked $inst 1 }
    continue
  }
  foreach driver $drivers {
    dict lappend fanout $driver {*}$sinks
  }
  foreach sink $sinks {
    dict lappend fanin $sink {*}$drivers
  }
}

set unit_of [dict create]
set free    [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { continue }

  set unit [unit_of_name [$inst getName]]
  if {$unit eq "clock_gates"} {
    dict set unit_of $inst $unit
  } elseif {[dict exists $clocked $inst]} {
    dict set unit_of $inst clock_tree
  } elseif {$unit ne {}} {
    dict set unit_of $inst $unit
  } elseif {[dict exists $fanout $inst] || [dict exists $fanin $inst]} {
    dict set free $inst 1
  }
}

# Majority of the labelled neighbours in one direction
proc vote {inst neighbours} {
  global unit_of
  set tally [dict create]
  if {![dict exists $neighbours $inst]} { return {} }
  foreach other [dict get $neighbours $inst] {
    if {![dict exists $unit_of $other]} { continue }
    set unit [dict get $unit_of $other]
    if {$unit in {clock_tree clock_gates}} { continue }
    dict incr tally $unit
  }
  set best {}
  set most 0
  dict for {unit count} $tally {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

# Labels spread one logic level per wave, so that each cell votes with
# the cells nearest to it.
proc spread {neighbours} {
  global unit_of free
  set changed 0
  while 1 {
    set wave [dict create]
    foreach inst [dict keys $free] {
      set unit [vote $inst $neighbours]
      if {$unit ne {}} { dict set wave $inst $unit }
    }
    if {[dict size $wave] == 0} { break }
    dict for {inst unit} $wave {
      dict set unit_of $inst $unit
      dict unset free $inst
    }
    incr changed [dict size $wave]
  }
  return $changed
}

while {[spread $fanout] + [spread $fanin] > 0} {}

set count [dict create]
dict for {inst unit} $unit_of {
  # Repair and hold buffers are left out, so each unit shows its own logic.
  if {$unit ni {clock_tree clock_gates} && [$inst getSourceType] eq "TIMING"} {
    continue
  }
  gui::highlight_inst [$inst getName] [dict get $group_of $unit]
  dict incr count $unit
}
foreach {unit pattern group legend} $units {
  puts [format "%-12s %6d cells" $unit [expr {[dict exists $count $unit] ? [dict get $count $unit] : 0}]]
}
puts [format "%-12s %6d cells" unassigned [dict size $free]]

# ======================================================================
# Picture of the units
# ======================================================================

# Only the highlighted cells, the SRAM outlines with their names and the
# labels. Straps, rails and wires would hide the cells at this scale.
gui::set_display_controls "*"                     visible false
gui::set_display_controls "Instances/Macro"       visible true
gui::set_display_controls "Misc/Instances/Names"  visible true
gui::set_display_controls "Misc/Labels"           visible true

# The clock gates sit in a cluster of about 35 by 14 um at the clock
# root, a few pixels wide here, so a ring marks them.
set gate_x {}
set gate_y {}
dict for {inst unit} $unit_of {
  if {$unit ne "clock_gates"} { continue }
  set box [$inst getBBox]
  lappend gate_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend gate_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {[llength $gate_x] > 0} {
  set x [expr {[tcl::mathop::+ {*}$gate_x] / [llength $gate_x]}]
  set y [expr {[tcl::mathop::+ {*}$gate_y] / [llength $gate_y]}]
  add_label -position [list $x $y] -anchor center -color white -size 26 "\u25cb"
}

# A ring and the island's name mark each island of spare cells.
set island_x [dict create]
set island_y [dict create]
dict for {inst unit} $unit_of {
  if {$unit ne "spares" || ![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> island]} { continue }
  set box [$inst getBBox]
  dict lappend island_x $island [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  dict lappend island_y $island [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc ring_islands {island_x island_y die_x} {
  dict for {island xs} $island_x {
    set ys [dict get $island_y $island]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    add_label -position [list $x $y] -anchor center -color #40e0d0 -size 40 "\u25cb"
    # Names of the islands west of the middle go to their west, clear of
    # the root gates' ring.
    if {$x < $die_x / 2} {
      add_label -position [list [expr {$x - 40}] $y] -anchor "right center" -color #40e0d0 -size 9 $island
    } else {
      add_label -position [list [expr {$x + 40}] [expr {$y + 40}]] -anchor "left center" -color #40e0d0 -size 9 $island
    }
  }
}
ring_islands $island_x $island_y $die_x

# Data flow, at the middle of each port group's pins
proc pin_centre {pattern} {
  set xs {}
  set ys {}
  foreach bterm [$::block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} { continue }
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  if {[llength $xs] == 0} { return {} }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set flow_labels {
  {^sym_}  {20 0}    "left center"  "sym_data \u25b6"
  {^vec_}  {-20 0}   "right center" "\u25b6 vec_data"
  {^h}     {0 -10}   "top center"   "\u25b2 AHB"
}
foreach {pattern offset anchor text} $flow_labels {
  set centre [pin_centre $pattern]
  if {$centre eq {}} { continue }
  lassign $centre x y
  lassign $offset dx dy
  add_label -position [list [expr {$x + $dx}] [expr {$y + $dy}]] -anchor $anchor -color white -size 10 $text
}

# Colour key in a strip below the die
set key_height 170.0
set columns    5
set step       [expr {$die_x / $columns}]
set position   0
foreach {unit pattern group legend} $units {
  set x [expr {40.0 + ($position % $columns) * $step}]
  set y [expr {-80.0 - ($position / $columns) * 55.0}]
  if {$unit eq "clock_gates"} {
    add_label -position [list $x $y] -anchor center -color white -size 16 "\u25cb"
  } else {
    add_label -position [list $x $y] -anchor center -color [lindex $group_colours $group] -size 16 "\u25a0"
  }
  add_label -position [list [expr {$x + 30}] $y] -anchor "left center" -color #d0d0d0 -size 11 $legend
  incr position
}

set picture_width 1200
if {[info exists ::env(LAYOUT_WIDTH)]} { set picture_width $::env(LAYOUT_WIDTH) }

save_image -area [list 0 [expr {-$key_height}] $die_x $die_y] -width $picture_width $::env(LAYOUT_PNG)

# ======================================================================
# Picture of the cell density
# ======================================================================

# Decaps, fill and taps fill every row of the final layout. They are
# removed from the database in memory, so the map holds the logic cells
# and the SRAMs alone.
gui::clear_highlights -1
gui::clear_labels

set physical [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { continue }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { dict set physical $master 1 }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $physical [$inst getMaster]]} { odb::dbInst_destroy $inst }
}

set density_bin 30
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement GridX $density_bin
gui::set_heatmap Placement GridY $density_bin
gui::set_heatmap Placement rebuild

# The islands are ringed here too.
ring_islands $island_x $island_y $die_x
save_image -area [list 0 0 $die_x $die_y] -width $picture_width $::env(DENSITY_PNG)
