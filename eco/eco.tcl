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

# The held SRAM pin drivers stay, but their inputs may take a new cone.
# They are held again after repair.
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
set removed {}

set channel [open $::env(ECO_EDITS) r]
set edits [split [string trim [read $channel]] "\n"]
close $channel

foreach edit $edits {
  set words $edit
  switch -- [lindex $words 0] {
    cell - flop {
      lassign $words kind name master x y
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} { error "no master $master" }
      set inst [odb::dbInst_create $block $cell $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
      if {$kind eq "flop"} {
        lappend flops [list $inst {*}[lrange $words 5 end]]
      }
    }
    net {
      set net [odb::dbNet_create $block [lindex $words 1]]
      $net setSigType SIGNAL
    }
    connect {
      lassign $words kind name pin net
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} { error "no pin $name/$pin" }
      attach $iterm [find_net $net]
    }
    port {
      lassign $words kind name net
      set bterm [$block findBTerm $name]
      touch [$bterm getNet]
      $bterm disconnect
      $bterm connect [find_net $net]
      touch [find_net $net]
    }
    remove {
      set inst [find_inst [lindex $words 1]]
      set position [chain_of [$inst getName]]

      # A removed scan flop leaves its chain: what came after it reads what
      # came before it.
      if {$position ne ""} {
        lassign $position chain index
        reconnect_successor [chain_successor $chain $index] [[$inst findITerm SCD] getNet]
        dict set chain_members $chain [lreplace [dict get $chain_members $chain] $index $index]
      }
      foreach iterm [$inst getITerms] { touch [$iterm getNet] }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    remove_net {
      set net [$block findNet [lindex $words 1]]
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    default {
      error "unknown edit: $edit"
    }
  }
}

# Nets that removed flops left behind
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL" &&
      [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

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
puts "eco: [llength $added] cells added, [llength $removed] removed, $rerouted nets to route"

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing $report_dir/eco_gr_before.rpt

# ----------------------------------------------------------------------
# Timing repair of what the ECO changed
# ----------------------------------------------------------------------

# The new cells come at the drive strength of synthesis and take over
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
