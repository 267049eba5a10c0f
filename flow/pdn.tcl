# ----------------------------------------------------------------------
# pdn.tcl  Power grid of sifnos_bhp and SRAM feeds
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(STAGE_IN).odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# ----------------------------------------------------------------------
# SRAM feeds
# ----------------------------------------------------------------------

# The SRAM's supply bars run up both of its sides on met4. The north edge
# of each macro is fed with VDD and the south edge with VSS: a met3 bus
# beside the edge, and a met4 stub from each bar end into the bus.
proc to_die {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0   { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MX   { return [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]] }
    MY   { return [list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
  }
  error "[$inst getName]: orientation [$inst getOrient] is not fed"
}

proc supply_bars {inst net_type} {
  set bars {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne $net_type} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $::strap_layer} { continue }
        if {[$box getDY] <= [$box getDX]} { continue }
        lassign [to_die $inst [$box xMin] [$box yMin]] x0 y0
        lassign [to_die $inst [$box xMax] [$box yMax]] x1 y1
        lappend bars [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                           [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
    }
  }
  if {[llength $bars] == 0} {
    error "[$inst getName]: no $net_type bars on $::strap_layer"
  }
  return $bars
}

proc feed_edge {inst net edge {offset 0.0}} {
  global feed_bus_start feed_bus_height feed_stub_reach feed_bar_overlap strap_layer
  set tech  [[ord::get_db] getTech]
  set bus   [$tech findLayer met3]
  set stub  [$tech findLayer $strap_layer]
  set swire [lindex [$net getSWires] 0]
  if {$swire eq ""} { set swire [odb::dbSWire_create $net ROUTED] }
  set box   [$inst getBBox]
  set bars  [supply_bars $inst [$net getSigType]]

  set left  [lindex [lsort -integer [lmap bar $bars { lindex $bar 0 }]] 0]
  set right [lindex [lsort -integer [lmap bar $bars { lindex $bar 2 }]] end]
  if {$edge eq "north"} {
    set bus_y0 [expr {[$box yMax] + [dbu $feed_bus_start] + [dbu $offset]}]
  } else {
    set bus_y0 [expr {[$box yMin] - [dbu $feed_bus_start] - [dbu $feed_bus_height] - [dbu $offset]}]
  }
  odb::dbSBox_create $swire $bus $left $bus_y0 $right [expr {$bus_y0 + [dbu $feed_bus_height]}] STRIPE

  foreach bar $bars {
    lassign $bar x0 y0 x1 y1
    if {$edge eq "north"} {
      set from [expr {$y1 - [dbu $feed_bar_overlap]}]
      set to   [expr {[$box yMax] + [dbu $feed_stub_reach] + [dbu $offset]}]
    } else {
      set from [expr {[$box yMin] - [dbu $feed_stub_reach] - [dbu $offset]}]
      set to   [expr {$y0 + [dbu $feed_bar_overlap]}]
    }
    odb::dbSBox_create $swire $stub $x0 $from $x1 $to STRIPE
  }
}

# Feeds of every SRAM
set power  [$block findNet $power_net]
set ground [$block findNet $ground_net]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  feed_edge $inst $power north
  feed_edge $inst $ground south
}

# Second feeds, VSS north and VDD south, where the drop needs them
foreach name $fed_both_ends {
  set inst [find_macro $block $name]
  feed_edge $inst $ground north $second_bus_offset
  feed_edge $inst $power south $second_bus_offset
}

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# met1 rails and met4 strap pairs, which are also the block's supply
# pins. The pitch puts a pair into every channel beside the SRAMs. The
# straps end at the SRAM edges, clear of the stubs of the other net.
define_pdn_grid -name core -starts_with POWER -pins $strap_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list met1 $strap_layer]

# The stubs and buses join the straps through vias where they cross.
define_pdn_grid -existing -name feeds
add_pdn_connect -grid feeds -layers [list met3 $strap_layer]

pdngen

# The grid of existing wires also takes in the SRAM's own bars and rings,
# and pdngen puts vias on their corners inside the macro, where the macro
# has vias of its own. Those are removed.
set inner_vias 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach net [list $power $ground] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
            [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          odb::dbSBox_destroy $sbox
          incr inner_vias
        }
      }
    }
  }
}
puts "removed $inner_vias vias inside SRAMs"

# Strap ends that stand over a connected SRAM pin at the macro's edge
# are cut back, so that the pin can be left on met4 outward.
set trims {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set reach [dbu $strap_pin_clearance]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] eq $strap_layer} {
        lappend pins [list [$rect xMin] [$rect xMax]]
      }
    }
  }
  foreach net [list $power $ground] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $strap_layer} { continue }
        set x0 [$sbox xMin]
        set x1 [$sbox xMax]
        set y0 [$sbox yMin]
        set y1 [$sbox yMax]
        if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} { continue }
        set covered 0
        foreach pin $pins {
          if {[lindex $pin 0] < $x1 + $reach && [lindex $pin 1] > $x0 - $reach} { set covered 1 }
        }
        if {!$covered} { continue }
        if {$y0 >= [$box yMax] - $reach && $y0 < [$box yMax] + $reach && $y1 > [$box yMax] + 2 * $reach} {
          set y0 [expr {[$box yMax] + $reach}]
        } elseif {$y1 <= [$box yMin] + $reach && $y1 > [$box yMin] - $reach && $y0 < [$box yMin] - 2 * $reach} {
          set y1 [expr {[$box yMin] - $reach}]
        } else {
          continue
        }
        set layer [$sbox getTechLayer]
        set shape [$sbox getWireShapeType]
        lappend trims [list $x0 [$sbox yMin] $x1 [$sbox yMax] $y0 $y1]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
      }
    }
  }
}

# The block pins on those straps follow them. A pin's boxes cannot be
# changed in place, so each supply pin is made anew.
foreach net [list $power $ground] {
  foreach bterm [$net getBTerms] {
    set boxes {}
    set status FIRM
    foreach bpin [$bterm getBPins] {
      set status [$bpin getPlacementStatus]
      foreach pin_box [$bpin getBoxes] {
        set rect [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        foreach trim $trims {
          if {[lrange $trim 0 3] eq $rect} {
            set rect [list [lindex $trim 0] [lindex $trim 4] [lindex $trim 2] [lindex $trim 5]]
          }
        }
        lappend boxes [$pin_box getTechLayer] $rect
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach {layer rect} $boxes {
      odb::dbBox_create $bpin $layer {*}$rect
    }
    $bpin setPlacementStatus $status
  }
}
puts "cut back [llength $trims] strap ends over SRAM pins"

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_stage
