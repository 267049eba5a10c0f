# ----------------------------------------------------------------------
# eco_route.tcl  Route of the nets that the guard ECO changed
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/common.tcl

# The layout comes from DEF: held nets made special in a session that was
# read from the database stopped the router.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $view_dir/$master.lef }
read_def $::env(STAGE_IN).def
set block [ord::get_db_block]

set changed [dict create]
set channel [open $report_dir/eco_changed_nets.txt r]
foreach line [split [read $channel] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} { dict set changed $line 1 }
}
close $channel

# ----------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------

# Every net outside the changed set, clock nets included, becomes special
# wiring of the same shapes, which the router neither moves nor reroutes.
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wiring, $shapes shapes, [dict size $changed] changed nets"

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# The changed nets keep to met1 to met3 as far as the router can. The top
# layer stays met4, because the router draws anew every net with wire above
# it, and the nets that only gain pins keep their wires.
set changed_nets {}
foreach name [dict keys $changed] {
  if {[$block findNet $name] ne "NULL"} { lappend changed_nets $name }
}
set_routing_layers -signal met1-met4
set_net_routing -layers met1-met3 $changed_nets
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -critical_nets_percentage 0 -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -no_timing -bridge_antennas \
  -output_drc $report_dir/eco_drc.rpt -verbose 1

# The held nets leave this session without wiring: only the changed nets'
# routes are taken from it, into the edited layout.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getName] in [list $power_net $ground_net]} { continue }
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}
write_stage
