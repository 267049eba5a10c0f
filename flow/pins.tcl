# ----------------------------------------------------------------------
# pins.tcl  Port sides by interface
# ----------------------------------------------------------------------

proc port_side {name} {
  switch -regexp -- $name {
    {^sym_(valid|ready|data)} { return west }
    {^vec_}                   { return east }
    {^scan_}                  { return scan }
    {^(sym_rst_n|sf_strobe)$} { return strobe }
    {^(h|irq$)}               { return host }
    {^sym_clk$}               { return clock }
  }
  error "port $name belongs to no interface"
}

set pin_block [ord::get_db_block]
set pin_die   [$pin_block getDieArea]

# Pins of another design, by name: layer, box and placement status from
# that design's DEF. Every signal port must be there, and nothing else.
proc copy_pins {block def_path} {
  set channel [open $def_path]
  set text [read $channel]
  close $channel
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != [$block getDefUnits]} {
    error "$def_path: units differ from the design's"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$def_path has no PINS section"
  }
  set pins [dict create]
  set pattern {\n    - (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  foreach {whole name layer x1 y1 x2 y2 status x y} [regexp -all -inline $pattern $section] {
    dict set pins [string map {\\ {}} $name] [list $layer $x1 $y1 $x2 $y2 $status $x $y]
  }
  set tech [[$block getDb] getTech]
  set copied 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
      error "$def_path has no signal pin $name"
    }
    lassign [dict get $pins $name] layer x1 y1 x2 y2 status x y
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}]
    # The database calls DEF's FIXED FIRM.
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr copied
  }
  if {$copied != [dict size $pins]} {
    error "$def_path has [dict size $pins] signal pins, the design $copied"
  }
  puts "copied $copied pins from $def_path"
}

if {$pin_source ne ""} {
  copy_pins $pin_block $pin_source
  return
}

# Ports by interface
set ports_by_side [dict create]
foreach bterm [$pin_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  dict lappend ports_by_side [port_side [$bterm getName]] [$bterm getName]
}

# Symbol and vector pins face the lane band, between the two macro rows.
lassign [lane_band $pin_block] lane_bottom lane_top
set lane_bottom [expr {[microns $lane_bottom] + $halo_y}]
set lane_top    [expr {[microns $lane_top] - $halo_y}]

# sym_clk enters below the clock gap, near the middle of the south edge,
# and runs up that gap to the root.
lassign [clock_gap $pin_block] gap_west gap_east gap_east_macro
set gap_west    [microns $gap_west]
set gap_east    [microns $gap_east]
set clock_x     [expr {($gap_west + $gap_east) / 2.0}]
set die_width   [microns [$pin_die dx]]

# The host pins sit under the macro east of the clock gap, or, where the
# settings give a width, right beside the clock pin.
if {$host_pin_width eq ""} {
  set host_west [expr {$gap_east + $macro_gap}]
  set host_east [expr {[microns [[$gap_east_macro getBBox] xMax]] - $macro_gap}]
} else {
  set host_west [expr {$clock_x + 10.0}]
  set host_east [expr {$host_west + $host_pin_width}]
}

# Scan pins may take any place on the south edge. They have nothing to
# follow until the chains are stitched, and are placed again after that.
set scan_region   "bottom:*"
set strobe_region [format "bottom:%.2f-%.2f" [expr {0.30 * $die_width}] [expr {$clock_x - 10.0}]]
set host_region   [format "bottom:%.2f-%.2f" $host_west $host_east]

set_io_pin_constraint -region left:$lane_bottom-$lane_top -pin_names [dict get $ports_by_side west]
set_io_pin_constraint -region right:$lane_bottom-$lane_top -pin_names [dict get $ports_by_side east]
set_io_pin_constraint -region $scan_region                -pin_names [dict get $ports_by_side scan]
set_io_pin_constraint -region $strobe_region              -pin_names [dict get $ports_by_side strobe]
set_io_pin_constraint -region $host_region                -pin_names [dict get $ports_by_side host]

# Clock entry and the rest
place_pin -pin_name sym_clk -layer $pin_ver_layer \
  -location [list $clock_x [microns [$pin_die yMin]]] -force_to_die_boundary

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
