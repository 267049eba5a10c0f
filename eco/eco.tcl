# ----------------------------------------------------------------------
# eco.tcl  Switching guard edits on the routed base database
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/scan_stitch.tcl
source [file dirname [info script]]/settings.tcl

# Database, views and constraints
read_db $::env(STAGE_IN).odb
read_corner_views
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

# Nets that lose a pin are routed again, nets that only gain pins keep
# their wires and get branches to the new pins.
proc attach {iterm net} {
  global lost gained
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set lost [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set gained [$net getName] 1
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# ----------------------------------------------------------------------
# Spares of the base
# ----------------------------------------------------------------------

# Free logic spares by master, and spare flops by island and domain
set free_cells [dict create]
set free_flops [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([a-z0-9]+)_(sym_clk|hclk)_flop_[0-9]+$} $name -> island domain]} {
    dict lappend free_flops $island/$domain $inst
  } elseif {[regexp {^spare_[a-z0-9]+_tie_[0-9]+$} $name]} {
    continue
  } elseif {[string match spare_* $name] && $name ni $shut_in_spares} {
    dict lappend free_cells [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] $inst
  }
}
if {[dict size $free_cells] == 0} { error "the base database has no spare cells" }

# The spares and their tie nets are held in the base. They are released
# for the edits and held again at the end.
set held_spares {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string match spare_* [$object getName]] && [$object isDoNotTouch]} {
    lappend held_spares [$object getName]
    $object setDoNotTouch 0
  }
}

# A reset net's source, through the buffers of its tree
proc reset_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

# ----------------------------------------------------------------------
# Queries and edits for the guard script
# ----------------------------------------------------------------------

set lost    [dict create]
set gained  [dict create]
set created [dict create]
set pending {}
set flop_map {}
set assigned [dict create]

# Registers of the base by their RTL names, without the escapes and the
# suffix that synthesis gives them
set register_index [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0 && [[$inst getMaster] findMTerm Q] ne "NULL"} {
    dict set register_index [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  global register_index
  if {![dict exists $register_index $name]} { error "no register $name" }
  return [dict get $register_index $name]
}

proc q_net {name} {
  set net [[data_output [register $name]] getNet]
  if {$net eq "NULL"} { error "register $name drives nothing" }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on [$inst getName]/$pin" }
  return [$iterm getNet]
}

proc output_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return [only "output of [$inst getName]" $nets]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

# The net ahead of the buffers that repair put on a net
proc source_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [driver $net]
    if {$inst eq "NULL" || ![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} { return $net }
    set net [only "buffer input" [input_nets $inst]]
  }
  error "no source of [$net getName] within 16 buffers"
}

# Inputs that a net drives, scan data and enable pins aside
proc logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} { lappend loads $iterm }
  }
  return $loads
}

proc other_loads {net skip} {
  set insts {}
  foreach iterm [logic_loads $net] {
    if {[$iterm getInst] ne $skip} { lappend insts [$iterm getInst] }
  }
  return $insts
}

# Cells that read every net of a list
proc common_loads {nets} {
  set insts {}
  foreach iterm [logic_loads [lindex $nets 0]] { lappend insts [$iterm getInst] }
  foreach net [lrange $nets 1 end] {
    set next {}
    foreach iterm [logic_loads $net] {
      if {[$iterm getInst] in $insts} { lappend next [$iterm getInst] }
    }
    set insts $next
  }
  return [lsort -unique $insts]
}

proc intersection {first second} {
  set common {}
  foreach item $first {
    if {$item in $second && $item ni $common} { lappend common $item }
  }
  return $common
}

# The copy of a net behind the buffers and inverter pairs that repair put
# on it alone, where each stage is the only load of the one before
proc buffered_copy {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [logic_loads $net]
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {[regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      set net [output_net $inst]
      continue
    }
    if {![is_inverter $inst]} { return $net }
    set inverted [output_net $inst]
    set second [logic_loads $inverted]
    if {[llength $second] != 1 || ![is_inverter [[lindex $second 0] getInst]]} { return $net }
    set net [output_net [[lindex $second 0] getInst]]
  }
  return $net
}

# Registers in the fan-in of a net, by RTL name, up to a number of gates
proc cone_registers {net depth} {
  set registers {}
  set nets [list $net]
  for {set level 0} {$level <= $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach current $nets {
      set inst [driver $current]
      if {$inst eq "NULL"} { continue }
      if {[[$inst getMaster] findMTerm Q] ne "NULL"} {
        set name [string map {\\ ""} [$inst getName]]
        set cut [string first "\$" $name]
        lappend registers [expr {$cut > 0 ? [string range $name 0 [expr {$cut - 1}]] : $name}]
        continue
      }
      lappend next {*}[input_nets $inst]
    }
    set nets [lsort -unique $next]
  }
  return [lsort -unique $registers]
}

proc only {what items} {
  if {[llength $items] != 1} { error "expected one $what, found [llength $items]" }
  return [lindex $items 0]
}

proc is_inverter {inst} {
  return [regexp {__(clk)?inv_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# Loads of runs that lead only to the dwell registers' enable pins, through
# the buffers that repair put in, and the number of pins that they reach
proc dwell_enable_reach {net} {
  set loads {}
  set total 0
  foreach iterm [logic_loads $net] {
    set reached [dwell_enables $iterm]
    if {$reached > 0} {
      lappend loads $iterm
      incr total $reached
    }
  }
  return [list $loads $total]
}

proc dwell_enable_loads {net} {
  lassign [dwell_enable_reach $net] loads total
  if {$total != 17} { error "runs reaches $total dwell enable pins, not 17" }
  return $loads
}

proc dwell_enables {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "DE"} {
    return [expr {[string match "u_scheduler.dwell_*" [$inst getName]] ? 1 : -1000}]
  }
  if {![is_buffer $inst]} { return -1000 }
  set reached 0
  foreach load [logic_loads [output_net $inst]] { incr reached [dwell_enables $load] }
  return [expr {$reached > 0 ? $reached : -1000}]
}

# A gate of the guard logic and its output net, named after the function.
# The spare that takes it is chosen once all its taps are known.
proc gate {name master args} {
  global block created pending
  set net [odb::dbNet_create $block eco_$name]
  $net setSigType SIGNAL
  dict set created [$net getName] 1
  lappend pending [list $name $master $args $net]
  return $net
}

# A guard register on a free spare flop of the island beside its module,
# with the same reset source. Its clock and scan stay as the base has them.
proc flop {name module reset} {
  global free_flops flop_map spare_island assigned
  set key $spare_island($module)/sym_clk
  set source [reset_source $reset]
  set candidates [expr {[dict exists $free_flops $key] ? [dict get $free_flops $key] : {}}]
  foreach inst $candidates {
    if {[reset_source [pin_net $inst RESET_B]] eq $source} {
      dict set free_flops $key [lsearch -all -inline -exact -not $candidates $inst]
      lappend flop_map [list $name $inst $source]
      dict set assigned [$inst getName] 1
      return $inst
    }
  }
  error "no free spare flop in $key on the reset from $source for $name"
}
set spare_island(u_regs)      regs
set spare_island(u_scheduler) scheduler

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin [$inst getName]/$pin" }
  attach $iterm $net
}

proc connect_loads {iterms net} {
  if {[llength $iterms] == 0} { error "no loads to move to [$net getName]" }
  foreach iterm $iterms { attach $iterm $net }
}

source [file dirname [info script]]/guard_edits.tcl

# ----------------------------------------------------------------------
# Spares for the guard gates
# ----------------------------------------------------------------------

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Places of the cells that a gate's nets reach: the drivers of its inputs
# and the loads of its output, once they have a place
proc tap_points {pins output} {
  global assigned
  set points {}
  set nets [list $output]
  foreach {pin net} $pins { lappend nets $net }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]] && ![dict exists $assigned [$inst getName]]} { continue }
      if {$net ne $output && ![$iterm isOutputSignal]} { continue }
      if {$net eq $output && ![$iterm isInputSignal]} { continue }
      lappend points [$inst getLocation]
    }
  }
  return $points
}

# A signal that repair buffered has copies behind its buffers and inverter
# pairs. A gate reads the copy that passes nearest to its spare, so that no
# long branch loads the original net.
proc buffer_copies {net} {
  set copies [list $net]
  set seen [list $net]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst isDoNotTouch]} { continue }
      set master [[$inst getMaster] getName]
      if {[regexp {__(clk)?buf_[0-9]+$} $master]} {
        set parity $inverted
      } elseif {[regexp {__(clk)?inv_[0-9]+$} $master]} {
        set parity [expr {!$inverted}]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        set copy [$output getNet]
        if {![$output isOutputSignal] || $copy eq "NULL" || [$copy getSigType] ne "SIGNAL" || $copy in $seen} { continue }
        lappend seen $copy
        lappend queue [list $copy $parity]
        if {!$parity} { lappend copies $copy }
      }
    }
  }
  return $copies
}

proc nearest_copy {net spare} {
  lassign [$spare getLocation] x y
  set best $net
  set best_distance inf
  foreach copy [buffer_copies $net] {
    foreach iterm [$copy getITerms] {
      if {[$iterm getInst] eq $spare} { continue }
      set d [distance [$iterm getInst] $x $y]
      if {$d < $best_distance} {
        set best $copy
        set best_distance $d
      }
    }
  }
  return $best
}

set mapping {}
set tapped [dict create]
set waiting $pending
for {set pass 0} {$pass < 8 && [llength $waiting] > 0} {incr pass} {
  set next {}
  foreach entry $waiting {
    lassign $entry name master pins net
    set points [tap_points $pins $net]
    if {[llength $points] == 0} {
      lappend next $entry
      continue
    }
    set x [median [lmap point $points { lindex $point 0 }]]
    set y [median [lmap point $points { lindex $point 1 }]]

    # Nearest free spare of the master
    if {![dict exists $free_cells $master]} { error "no spare $master for $name" }
    set best ""
    set best_distance inf
    foreach inst [dict get $free_cells $master] {
      set d [distance $inst $x $y]
      if {$d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    if {$best eq ""} { error "no free spare $master for $name" }
    dict set free_cells $master [lsearch -all -inline -exact -not [dict get $free_cells $master] $best]
    dict set assigned [$best getName] 1

    foreach {pin input} $pins {
      if {![dict exists $created [$input getName]]} {
        set input [nearest_copy $input $best]
        dict lappend tapped [$input getName] [$best findITerm $pin]
      }
      connect $best $pin $input
    }
    foreach iterm [$best getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} { continue }
      if {[$mterm getIoType] eq "OUTPUT"} { attach $iterm $net }
      if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ni [dict keys $pins]} {
        error "pin [$mterm getName] of $master is not mapped for $name"
      }
    }
    lappend mapping [list $name $master [$best getName] [microns $best_distance]]
  }
  set waiting $next
}
if {[llength $waiting] > 0} { error "[llength $waiting] guard gates have no taps" }

# ----------------------------------------------------------------------
# Slew repair with spare buffers
# ----------------------------------------------------------------------

# The spares are of the smallest drive. A guard register or gate whose
# output slew, estimated from the placement, exceeds the limit drives its
# loads through a free spare buffer beside it, and a register's scan
# successor stays on its Q. The limit is two thirds of the constraints'
# 0.75 ns, because the estimate is not the extracted wire: in the
# low-power layout of release 1.8, GUARD[2] was estimated at 0.55 ns and
# extracted at 0.89 ns. A net with one or two loads within the reach is
# slow because of its driver, and a buffer would only load it more.
set slew_limit 0.5
set buffer_reach [dbu 100.0]
estimate_parasitics -placement

set drivers {}
foreach entry $flop_map {
  lassign $entry name inst source
  lappend drivers [list $name $inst [data_output $inst]]
}
foreach entry $mapping {
  lassign $entry name master spare distance
  set inst [$block findInst $spare]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend drivers [list $name $inst $iterm] }
  }
}

foreach entry $drivers {
  lassign $entry name inst output
  set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
  set slew [get_property $pin slew_max]
  if {$slew <= $slew_limit} { continue }

  lassign [$inst getLocation] x y
  set loads [logic_loads [$output getNet]]
  set reach 0
  foreach iterm $loads { set reach [expr {max($reach, [distance [$iterm getInst] $x $y])}] }
  if {[llength $loads] <= 2 && $reach <= $buffer_reach} { continue }

  set best ""
  set best_distance inf
  foreach spare [dict get $free_cells buf_8] {
    set d [distance $spare $x $y]
    if {$d < $best_distance} {
      set best $spare
      set best_distance $d
    }
  }
  if {$best eq ""} { error "no free spare buf_8 for $name" }
  dict set free_cells buf_8 [lsearch -all -inline -exact -not [dict get $free_cells buf_8] $best]
  dict set assigned [$best getName] 1

  set net [$output getNet]
  set buffered [odb::dbNet_create $block [$net getName]_buffered]
  $buffered setSigType SIGNAL
  dict set created [$buffered getName] 1
  connect $best A $net
  connect $best X $buffered
  connect_loads $loads $buffered
  lappend mapping [list "buffer of $name" buf_8 [$best getName] [microns $best_distance]]
  puts [format "eco: %s slew %.2f ns, buffered by %s" $name $slew [$best getName]]
}

# A net of the start layout that the guard's spares read and whose slew,
# so estimated, now exceeds the limit keeps its old loads. Where a logic
# gate drives it and a free spare of that gate's master lies within the
# reach, the spare copies the gate on the same inputs and drives the taps,
# so the net keeps its old load. Otherwise the spares read it through the
# free spare buffer nearest to its driver, which then carries the least
# wire. A buffer adds its input and wire to a weak gate, so a net that a
# logic gate drives takes one only above 0.6 ns: in the low-power layout a
# buffer left the CTRL write strobe's nor2_1 at 0.88 ns and a nand3_1 at
# 0.79 ns.
set weak_tap_limit 0.6
estimate_parasitics -placement
foreach name [lsort [dict keys $tapped]] {
  set net [$block findNet $name]
  set output ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq ""} { continue }
  set driver [$output getInst]
  set pin [get_pins [$driver getName]/[[$output getMTerm] getName]]
  set slew [get_property $pin slew_max]
  if {$slew <= $slew_limit} { continue }

  set spare_pins [dict get $tapped $name]
  lassign [$driver getLocation] x y

  set driver_master [string map {sky130_fd_sc_hd__ ""} [[$driver getMaster] getName]]
  set copy ""
  if {![is_buffer $driver] && [[$driver getMaster] findMTerm Q] eq "NULL" && [dict exists $free_cells $driver_master]} {
    set copy_distance inf
    foreach spare [dict get $free_cells $driver_master] {
      set d [distance $spare $x $y]
      if {$d <= $buffer_reach && $d < $copy_distance} {
        set copy $spare
        set copy_distance $d
      }
    }
  }

  set weak [expr {![is_buffer $driver] && [[$driver getMaster] findMTerm Q] eq "NULL"}]
  if {$copy eq "" && $weak && $slew <= $weak_tap_limit} { continue }

  set tap [odb::dbNet_create $block eco_tap_[string map {\\ "" [ _ ] _ . _} $name]]
  $tap setSigType SIGNAL
  dict set created [$tap getName] 1

  if {$copy ne ""} {
    dict set free_cells $driver_master [lsearch -all -inline -exact -not [dict get $free_cells $driver_master] $copy]
    dict set assigned [$copy getName] 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        connect $copy [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    connect $copy [[$output getMTerm] getName] $tap
    connect_loads $spare_pins $tap
    lappend mapping [list "copy of the driver of $name" $driver_master [$copy getName] [microns $copy_distance]]
    puts [format "eco: %s slew %.2f ns with the taps, which read a copy of %s on %s" $name $slew [$driver getName] [$copy getName]]
    continue
  }

  # The buffer goes on the way from the driver to the taps, nearest to the
  # driver: the one nearest to the driver overall lay 213 um beyond it in
  # the low-power layout, and its wire broke the slew limit.
  set tap_x [median [lmap iterm $spare_pins { lindex [[$iterm getInst] getLocation] 0 }]]
  set tap_y [median [lmap iterm $spare_pins { lindex [[$iterm getInst] getLocation] 1 }]]
  set span [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
  set best ""
  set best_distance inf
  foreach spare [dict get $free_cells buf_8] {
    set d [distance $spare $x $y]
    set detour [expr {$d + [distance $spare $tap_x $tap_y] - $span}]
    if {$detour <= $buffer_reach && $d < $best_distance} {
      set best $spare
      set best_distance $d
    }
  }
  if {$best eq ""} { error "no free spare buf_8 on the way to the taps of $name" }
  dict set free_cells buf_8 [lsearch -all -inline -exact -not [dict get $free_cells buf_8] $best]
  dict set assigned [$best getName] 1
  connect $best A $net
  connect $best X $tap
  connect_loads $spare_pins $tap
  lappend mapping [list "buffer of the taps of $name" buf_8 [$best getName] [microns $best_distance]]
  puts [format "eco: %s slew %.2f ns with the taps, which read it through %s" $name $slew [$best getName]]
}

# ----------------------------------------------------------------------
# Island gates
# ----------------------------------------------------------------------

# A spare flop behind a closed island gate gets no clock. Each island that
# the guard takes flops from opens on the enable of the root gate that
# covers their changes, and its hold flop stays in its chain, unread.
set used_islands [dict create]
foreach entry $flop_map {
  regexp {^spare_([a-z0-9]+)_} [[lindex $entry 1] getName] -> island
  dict set used_islands $island 1
}
set opened {}
foreach island [lsort [dict keys $used_islands]] {
  set island_gate [$block findInst island_gate_$island]
  if {$island_gate eq "NULL"} { continue }
  if {![dict exists $island_enables $island]} {
    error "the guard takes flops of the $island island, whose gate no setting opens"
  }
}
foreach {island root_gate} $island_enables {
  if {![dict exists $used_islands $island]} {
    error "the settings open the $island island, from which the guard takes no flop"
  }
  set island_gate [find_inst island_gate_$island]
  set enable [pin_net [find_inst $root_gate.u_cell] GATE]
  connect $island_gate GATE $enable
  lappend opened [list $island $root_gate [$enable getName]]
  puts "eco: island $island opens with $root_gate on [$enable getName]"
}

# ----------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------

# Nets that lost a pin lose their wire, so the router draws them anew. A
# tie net that no spare reads any more stays on its tie cell, which a
# netlist would otherwise leave out as a cell without connections.
set rerouted 0
set extended 0
set changed [lsort -unique [concat [dict keys $lost] [dict keys $gained] [dict keys $created]]]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[$net isSpecial]} { error "the ECO changes the special net $name" }
  if {[dict exists $lost $name] || [dict exists $created $name]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  } else {
    incr extended
  }
}

foreach name [lsort -unique $held_spares] {
  foreach object [list [$block findInst $name] [$block findNet $name]] {
    if {$object ne "NULL"} { $object setDoNotTouch 1 }
  }
}

set channel [open $report_dir/eco_changed_nets.txt w]
puts $channel "# Nets that the guard ECO changed; every other net keeps the base's wiring."
foreach name $changed { puts $channel $name }
close $channel

# ----------------------------------------------------------------------
# Mapping report
# ----------------------------------------------------------------------

set report [open $report_dir/eco_mapping.rpt w]
puts $report [format "%-34s %-10s %-32s %8s" "guard gate" master spare "um"]
foreach entry $mapping {
  lassign $entry name master spare distance
  puts $report [format "%-34s %-10s %-32s %8.1f" $name $master $spare $distance]
}
puts $report ""
puts $report [format "%-26s %-32s %s" "guard register" spare "reset source"]
foreach entry $flop_map {
  lassign $entry name inst source
  puts $report [format "%-26s %-32s %s" $name [$inst getName] $source]
}
if {[llength $opened] > 0} {
  puts $report ""
  puts $report [format "%-26s %-20s %s" "island gate opened" "root gate" "enable net"]
  foreach entry $opened {
    lassign $entry island root_gate enable
    puts $report [format "%-26s %-20s %s" island_gate_$island $root_gate $enable]
  }
}
puts $report ""
puts $report [format "gates %d, registers %d, nets routed anew %d, nets extended %d" \
  [llength $mapping] [llength $flop_map] $rerouted $extended]
close $report
puts "eco: [llength $mapping] gates and [llength $flop_map] registers on spares, $rerouted nets to route, $extended to extend"

# The spares that the guard took, for the path report
set channel [open $report_dir/eco_guard_cells.txt w]
foreach entry $mapping { puts $channel [lindex $entry 2] }
foreach entry $flop_map { puts $channel [[lindex $entry 1] getName] }
close $channel

write_stage
