# ----------------------------------------------------------------------
# eco.tcl  Switching guard edits on the routed base database
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/scan_stitch.tcl
source $layout_hooks

# Database, views and constraints
read_db $::env(STAGE_IN).odb
read_corner_views
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]
set db    [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cells -left 1 -right 1
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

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

proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}

# Port of the clock or the clock gate that an iterm's clock comes from,
# through the tree's buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} { return [list gate [$inst getName]] }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} { lappend inputs $candidate }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# ----------------------------------------------------------------------
# Base state
# ----------------------------------------------------------------------

set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# The held SRAM pin drivers are released for the edits and held again
# after repair.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}

# Scan chains of the base, in shift order
set chains {}
set chain_ports [dict create]
set channel [open $::env(SCAN_CHAINS_IN) r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\S+) (\S+)} $line -> chain port]} {
    lappend chains $chain
    dict set chain_ports $chain $port
    dict set chain_members $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> member]} {
    dict lappend chain_members $chain $member
  }
}
close $channel

proc chain_of {name} {
  global chains chain_members
  foreach chain $chains {
    set index [lsearch -exact [dict get $chain_members $chain] $name]
    if {$index >= 0} { return [list $chain $index] }
  }
  return ""
}

# Net that the flop after this chain position reads, and the pin or port
# that reads it
proc chain_successor {chain index} {
  global chain_members block
  set members [dict get $chain_members $chain]
  if {$index + 1 < [llength $members]} {
    return [list iterm [[find_inst [lindex $members [expr {$index + 1}]]] findITerm SCD]]
  }
  return [list bterm [$block findBTerm "scan_out\[$chain\]"]]
}

proc reconnect_successor {successor net} {
  lassign $successor kind term
  touch [$term getNet]
  $term disconnect
  $term connect $net
  touch $net
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# The decap cells of the finish are core cells to the placer, which
# remove_fillers leaves, so fill and decap go by master. The finish lays
# them again, by the same names in every row that the ECO leaves alone.
set physical [concat $decap_cells $fill_cells]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    dict unset status [$inst getName]
    odb::dbInst_destroy $inst
  }
}
# Every cell of the base stays where it is: only the new cells move, here
# and in repair.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental

set touched [dict create]
set added {}
set flops {}

# ----------------------------------------------------------------------
# Queries and edits for the guard script
# ----------------------------------------------------------------------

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
# the buffers that repair put in
proc dwell_enable_loads {net} {
  set loads {}
  set total 0
  foreach iterm [logic_loads $net] {
    set reached [dwell_enables $iterm]
    if {$reached > 0} {
      lappend loads $iterm
      incr total $reached
    }
  }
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

# A new cell and its output net, named after the function
proc gate {name master args} {
  global block db added
  set cell [$db findMaster sky130_fd_sc_hd__$master]
  if {$cell eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $block $cell eco_$name]
  set net [odb::dbNet_create $block eco_${name}_out]
  $net setSigType SIGNAL
  foreach {pin input} $args { connect $inst $pin $input }
  foreach mterm [$cell getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      connect $inst [$mterm getName] $net
    }
  }
  lappend added $inst
  return $net
}

# A new register under the name that synthesis gives it. Its clock and
# scan follow once it is placed.
proc flop {name module reset} {
  global block db added flops
  set escaped [string map {\[ \\[ \] \\]} $name]
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdfrtp_1] "$escaped\$_DFFE_PP0P_"]
  set net [odb::dbNet_create $block $escaped]
  $net setSigType SIGNAL
  connect $inst Q $net
  connect $inst RESET_B $reset
  lappend added $inst
  lappend flops [list $inst port sym_clk $module]
  return $inst
}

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

# Each new cell with the nets on its pins
set report [open $report_dir/eco_edits.rpt w]
foreach inst $added {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $report [format "%-44s %-28s %s" [$inst getName] [[$inst getMaster] getName] [join $pins " "]]
}
close $report

# Each new cell starts at the median of the cells that share its nets,
# those of the base first, then the new ones placed so far.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set unplaced $added
for {set pass 0} {$pass < 4 && [llength $unplaced] > 0} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} { continue }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend left $inst
      continue
    }
    $inst setLocation [median $xs] [median $ys]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} { error "no place found for [llength $unplaced] new cells" }

# ----------------------------------------------------------------------
# Legal places for the new cells
# ----------------------------------------------------------------------

detailed_placement
check_placement -verbose -report_file_name $report_dir/eco_placement.rpt

# ----------------------------------------------------------------------
# Clocks and scan of the new flops
# ----------------------------------------------------------------------

# Each new flop takes the leaf net of the nearest flop of its own module on
# the same branch of the tree, and joins the scan chain after the nearest
# scan flop of its clock. The tree itself is frozen.
set registers {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [dict exists $status [$inst getName]]} { lappend registers $inst }
}

foreach entry $flops {
  lassign $entry inst clock_kind clock_name module
  lassign [$inst getLocation] x y
  set source [list $clock_kind $clock_name]

  set best ""
  set best_distance inf
  foreach other $registers {
    if {[string first "$module." [$other getName]] != 0} { continue }
    set clock [$other findITerm CLK]
    if {[clock_source $clock] ne $source} { continue }
    if {[$clock getNet] eq "NULL" || [llength [[$clock getNet] getBTerms]] > 0} { continue }
    set d [distance $other $x $y]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  if {$best eq ""} { error "no clock leaf of $source in $module for [$inst getName]" }
  attach [$inst findITerm CLK] [[$best findITerm CLK] getNet]

  # Scan neighbour: same clock port, not a synchronizer
  set port [lindex [clock_port [$best findITerm CLK]] 0]
  set neighbour ""
  set best_distance inf
  foreach other $registers {
    if {[chain_of [$other getName]] eq "" || [string match $sync_pattern [$other getName]]} { continue }
    if {[clock_port [$other findITerm CLK]] ne $port} { continue }
    set d [distance $other $x $y]
    if {$d < $best_distance} {
      set neighbour $other
      set best_distance $d
    }
  }
  if {$neighbour eq ""} { error "no scan flop of $port near [$inst getName]" }
  lassign [chain_of [$neighbour getName]] chain index
  set successor [chain_successor $chain $index]
  attach [$inst findITerm SCD] [[data_output $neighbour] getNet]
  attach [$inst findITerm SCE] [[$neighbour findITerm SCE] getNet]
  reconnect_successor $successor [net_of $block [data_output $inst] "scan_q_[$inst getId]"]
  dict set chain_members $chain [linsert [dict get $chain_members $chain] [expr {$index + 1}] [$inst getName]]
  lappend registers $inst
  puts [format "eco flop %-40s clock %-24s after %s" [$inst getName] [[[$inst findITerm CLK] getNet] getName] [$neighbour getName]]
}

# Chain listing of the ECO, in the base's format
set report [open $report_dir/scan_chains.rpt w]
foreach chain $chains {
  set members [dict get $chain_members $chain]
  puts $report "chain $chain [dict get $chain_ports $chain] [llength $members] [lindex $members 0] [lindex $members end]"
  foreach member $members { puts $report "  $member" }
}
close $report

# ----------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------

set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: [llength $added] cells added, $rerouted nets to route"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing $report_dir/eco_gr_before.rpt

# ----------------------------------------------------------------------
# Timing repair of what the ECO changed
# ----------------------------------------------------------------------

# The new cells come at their smallest drive strength and may take over
# nets that repair had buffered. Repair may size and buffer only them and
# the nets that they touch: every other cell and net of the base is held.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] && ![$inst isDoNotTouch]} { lappend held $inst }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    lappend held $net
  }
}
foreach object $held { $object setDoNotTouch 1 }

set before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
foreach object $held { $object setDoNotTouch 0 }
foreach inst $held_cells { $inst setDoNotTouch 1 }

# Nets that repair made or changed
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} { touch $net }
}
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"

estimate_parasitics -global_routing
report_corner_timing $report_dir/eco_gr_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/eco_gr_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 \
  -format full_clock_expanded > $report_dir/eco_gr_hold_paths.rpt

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

# Rerouted nets can break the antenna rule again, so the check and its
# repair repeat until clean.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
  if {$antennas == 0} { break }
  repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
}

foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
write_stage
