# ----------------------------------------------------------------------
# eco_picture.tcl  Picture of a guard ECO's changed nets
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/settings.tcl

foreach variable {LAYOUT_DEF CHANGED_NETS GUARD_CELLS LAYOUT_PNG DETAIL_PNG} {
  if {![info exists ::env($variable)]} { error "$variable is not set" }
}
foreach path [list $::env(LAYOUT_DEF) $::env(CHANGED_NETS) $::env(GUARD_CELLS)] {
  if {![file exists $path]} { error "no file $path" }
}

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

proc read_names {path} {
  set names {}
  set channel [open $path r]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend names $line }
  }
  close $channel
  return $names
}

# ======================================================================
# Highlights
# ======================================================================

# Changed nets in red, the spares that the guard took in yellow and the
# island gates in cyan. Cells, rails and other wires stay hidden.
set nets 0
foreach name [read_names $::env(CHANGED_NETS)] {
  if {[$block findNet $name] eq "NULL"} { error "no changed net $name in the layout" }
  gui::highlight_net $name 4
  incr nets
}
set cells 0
foreach name [read_names $::env(GUARD_CELLS)] {
  if {[$block findInst $name] eq "NULL"} { error "no guard cell $name in the layout" }
  gui::highlight_inst $name 1
  incr cells
}
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {^island_gate_[a-z0-9]+$} [$inst getName]]} {
    gui::highlight_inst [$inst getName] 2
    incr gates
  }
}
if {$nets == 0 || $cells == 0} { error "nothing to draw: $nets nets, $cells cells" }
puts "eco picture: $nets changed nets, $cells guard cells, $gates island gates"

gui::set_display_controls "*"                     visible false
gui::set_display_controls "Instances/Macro"       visible true
gui::set_display_controls "Misc/Instances/Names"  visible true
gui::set_display_controls "Misc/Labels"           visible true

# Key below the die
set key_height 120.0
set key {
  #ff0000 "nets that the guard changed"
  #ffff00 "spares that the guard took"
  #00ffff "island gates"
}
set position 0
foreach {colour text} $key {
  set x [expr {40.0 + $position * $die_x / 3}]
  add_label -position [list $x -60.0] -anchor center -color $colour -size 16 "\u25a0"
  add_label -position [list [expr {$x + 30}] -60.0] -anchor "left center" -color #d0d0d0 -size 11 $text
  incr position
}

# ======================================================================
# Pictures
# ======================================================================

set picture_width 1600
save_image -area [list 0 [expr {-$key_height}] $die_x $die_y] -width $picture_width $::env(LAYOUT_PNG)

# Detail around the changed nets' spares, the scheduler and the root
set xs {}
set ys {}
foreach name [read_names $::env(GUARD_CELLS)] {
  set box [[$block findInst $name] getBBox]
  lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set margin 60.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -area $area -width $picture_width $::env(DETAIL_PNG)
