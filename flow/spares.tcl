# ----------------------------------------------------------------------
# spares.tcl  Spare cell islands of sifnos_bhp
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_stitch.tcl

# Database, views and constraints
read_db $::env(STAGE_IN).odb
read_timing_views
read_sdc $::env(SDC)
source $rc_script
set block [ord::get_db_block]
set db    [ord::get_db]

set_placement_padding -masters $tie_cells -left 1 -right 1

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc master_of {name} {
  global db
  set master [$db findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} { error "no master $name" }
  return $master
}

# Scan flops by their RTL names
set registers {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { lappend registers $inst }
}

# The host band lies below the south macro row.
set host_band_top [tcl::mathfunc::min {*}[lmap inst [row_macros $block $south_row] {[$inst getBBox] yMin}]]

proc anchor_registers {island} {
  global registers spare_anchor host_band_top block spare_host_band spare_lane_band
  if {$spare_anchor($island) eq {}} { return [root_gates $block] }
  set found {}
  foreach inst $registers {
    set name [plain_name $inst]
    set in_host_band [expr {[lindex [$inst getLocation] 1] < $host_band_top}]
    if {$island in $spare_host_band && !$in_host_band} { continue }
    if {$island in $spare_lane_band && $in_host_band} { continue }
    foreach pattern $spare_anchor($island) {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] == 0} { error "island $island has no anchor registers" }
  return $found
}

proc anchor_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [median $xs] [median $ys]]
}

# Reset of a domain beside a point: the RESET_B net of the nearest
# register of that clock port, the island's own registers first. The
# reset synchronizer's own flops take the raw reset, and never serve.
proc local_reset {domain candidates x y} {
  global registers sync_pattern
  foreach pool [list $candidates $registers] {
    set best ""
    set best_distance inf
    foreach inst $pool {
      if {![is_scan_flop $inst] || [string match $sync_pattern [$inst getName]]} { continue }
      set reset [$inst findITerm RESET_B]
      if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { continue }
      if {[clock_port [$inst findITerm CLK]] ne $domain} { continue }
      lassign [$inst getLocation] ix iy
      set d [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$d < $best_distance} {
        set best $reset
        set best_distance $d
      }
    }
    if {$best ne ""} { return [$best getNet] }
  }
  error "no $domain register with a reset near [microns $x] [microns $y]"
}

# ----------------------------------------------------------------------
# Scan chains as stitched
# ----------------------------------------------------------------------

# The chain's next scan input on a net, through buffers. A flop's output
# also drives its functional loads, which repair may buffer as well, so
# every buffer on the way is followed.
proc next_scan_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
        if {[regexp {__(buf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

proc reaches_port {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Whether a net leads to the port alone, through buffers
proc only_to_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ne $port} { return 0 }
  }
  set reached [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} { return 0 }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
      if {![only_to_port [$output getNet] $port]} { return 0 }
      set reached 1
    }
  }
  return $reached
}

# The pin that joins a chain's last flop to scan_out: the port itself on
# the flop's net, or the input of the first buffer on the way whose output
# leads to the port alone. Repair may share a buffer between the port and
# functional loads, and such a buffer stays on the flop.
proc port_tail {net port} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return $bterm }
    }
    set shared ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} { continue }
      set inst [$iterm getInst]
      if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} { continue }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
        if {[only_to_port [$output getNet] $port]} { return $iterm }
        if {[reaches_port [$output getNet] $port]} { set shared [$output getNet] }
      }
    }
    if {$shared eq ""} { return "" }
    set net $shared
  }
  return ""
}

proc chain_members {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {[set next [next_scan_flop $net]] ne ""} {
    lappend members $next
    set net [[data_output $next] getNet]
  }
  if {[llength $members] == 0 || ![reaches_port $net "scan_out\[$chain\]"]} {
    error "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  return $members
}

set chains [concat $chains_sym_clk $chains_hclk]
foreach chain $chains_sym_clk { set chain_port($chain) sym_clk }
foreach chain $chains_hclk { set chain_port($chain) hclk }

# Each chain's stripe spans its functional flops.
foreach chain $chains {
  set members($chain) [chain_members $block $chain]
  set xs [lmap inst $members($chain) { lindex [$inst getLocation] 0 }]
  set stripe($chain) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc stripe_chain {domain x} {
  global chains chain_port stripe
  set best ""
  set best_distance inf
  foreach chain $chains {
    if {$chain_port($chain) ne $domain} { continue }
    lassign $stripe($chain) west east
    set d [expr {$x < $west ? $west - $x : ($x > $east ? $x - $east : 0)}]
    if {$d < $best_distance} {
      set best $chain
      set best_distance $d
    }
  }
  return $best
}

# A spare flop goes after the nearest flop of its chain that is neither
# the last nor a synchronizer, so the chain's ends stay where they were.
proc join_chain {block spare chain} {
  global members sync_pattern
  lassign [$spare getLocation] x y
  set list $members($chain)
  set best -1
  set best_distance inf
  for {set index 0} {$index < [llength $list] - 1} {incr index} {
    set inst [lindex $list $index]
    if {[string match $sync_pattern [$inst getName]]} { continue }
    lassign [$inst getLocation] ix iy
    set d [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
  }
  set before [lindex $list $best]
  set after  [lindex $list [expr {$best + 1}]]
  set chain_net [[data_output $before] getNet]
  set successor [$after findITerm SCD]
  $successor disconnect
  [$spare findITerm SCD] connect $chain_net
  [$spare findITerm SCE] connect [[$before findITerm SCE] getNet]
  $successor connect [net_of $block [data_output $spare] "scan_q_[$spare getId]"]
  set members($chain) [linsert $list [expr {$best + 1}] $spare]
}

# The chains are stitched again over all flops of a domain, in stripes
# of equal count. Each chain keeps its head net after the scan_in buffer
# and the sink that leads to scan_out, so the port buffers stay.
proc restitch_chains {block flop_spares} {
  global chains chain_port members sync_pattern

  # Spare flops take the scan enable of the nearest functional flop.
  foreach entry $flop_spares {
    lassign $entry spare domain
    lassign [$spare getLocation] x y
    set best ""
    set best_distance inf
    foreach chain $chains {
      foreach inst $members($chain) {
        lassign [$inst getLocation] ix iy
        set d [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$d < $best_distance} {
          set best $inst
          set best_distance $d
        }
      }
    }
    [$spare findITerm SCE] connect [[$best findITerm SCE] getNet]
  }

  # Heads, tails and the flops of each domain
  set domains [dict create]
  foreach chain $chains {
    set first [lindex $members($chain) 0]
    set last  [lindex $members($chain) end]
    set head($chain) [[$first findITerm SCD] getNet]
    set tail($chain) [port_tail [[data_output $last] getNet] "scan_out\[$chain\]"]
    if {$tail($chain) eq ""} { error "chain $chain has no way to scan_out\[$chain\]" }
    foreach inst $members($chain) { dict lappend domains $chain_port($chain) $inst }
  }
  foreach entry $flop_spares {
    lassign $entry spare domain
    dict lappend domains $domain $spare
  }

  # Scan inputs are freed first, so that buffers left without a load can
  # be found afterwards.
  set freed {}
  dict for {domain flops} $domains {
    foreach inst $flops {
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        lappend freed [$scd getNet]
        $scd disconnect
      }
    }
  }

  dict for {domain flops} $domains {
    set domain_chains {}
    foreach chain $chains {
      if {$chain_port($chain) eq $domain} { lappend domain_chains $chain }
    }
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    set size  [expr {int(ceil(double([llength $flops]) / [llength $domain_chains]))}]
    set bottom [[$block getDieArea] yMin]
    foreach chain $domain_chains {
      set stripe [lrange $flops 0 [expr {$size - 1}]]
      set flops  [lrange $flops $size end]
      set half   [expr {([llength $stripe] + 1) / 2}]
      set west   [lrange $stripe 0 [expr {$half - 1}]]
      set east   [lrange $stripe $half end]
      set order  [chain_order $west [lindex [[lindex $west 0] getLocation] 0] $bottom]
      lassign [[lindex $order end] getLocation] x y
      lappend order {*}[chain_order $east $x $y]
      set order  [avoid_sync_end $order $sync_pattern]

      set source $head($chain)
      foreach inst $order {
        [$inst findITerm SCD] connect $source
        set source [net_of $block [data_output $inst] "scan_q_[$inst getId]"]
      }
      $tail($chain) disconnect
      $tail($chain) connect $source
      set members($chain) $order
    }
  }

  # Buffers of the old chains that drive nothing now
  foreach net [lsort -unique $freed] {
    set loads 0
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal] && [regexp {__(buf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {$loads == 0 && [llength $buffers] > 0 && [llength [$net getBTerms]] == 0} { remove_unused $net }
  }
}

# ----------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------

# Cells start in rows around the anchor, a tie cell ahead of each group
# of spares that it serves, and legalizing then takes each to the nearest
# free sites. Every cell of the placement is held meanwhile.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set island_width [dbu 40.0]
set gap [dbu 1.38]

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}

set tie_master [master_of conb_1]
set flop_master [master_of sdfrtp_1]

# Clock of an island's sym_clk spare flops, behind a gate of its own
proc island_clock {block island} {
  set net [$block findNet island_clock_$island]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block island_clock_$island]
    $net setSigType CLOCK
  }
  return $net
}
set logic_spares {}
set tie_insts {}
set tie_nets {}
set flop_spares {}
set summary {}

foreach island $spare_islands {
  set anchors [anchor_registers $island]
  lassign [anchor_of $anchors] anchor_x anchor_y
  set cells [expr {[info exists spare_cells($island)] ? $spare_cells($island) : $spare_basic}]
  set flops [expr {[info exists spare_flops($island)] ? $spare_flops($island) : $spare_flops_basic}]

  # Names and masters in island order
  set items {}
  foreach {cell count} $cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend items [list spare_${island}_${cell}_$index $cell logic]
    }
  }
  foreach {domain count} $flops {
    for {set index 0} {$index < $count} {incr index} {
      lappend items [list spare_${island}_${domain}_flop_$index sdfrtp_1 $domain]
    }
  }

  set x [expr {$anchor_x - $island_width / 2}]
  set y [expr {$anchor_y - 4 * $row_height}]
  set tie_index 0
  set in_group $spare_tie_share
  set tie_net ""
  foreach item $items {
    lassign $item name cell kind
    set tied [expr {![string match diode_* $cell]}]
    if {$tied && $in_group == $spare_tie_share} {
      set tie [odb::dbInst_create $block $tie_master spare_${island}_tie_$tie_index]
      set tie_net [odb::dbNet_create $block spare_${island}_tied_$tie_index]
      $tie_net setSigType SIGNAL
      [$tie findITerm LO] connect $tie_net
      lappend tie_insts $tie
      lappend tie_nets $tie_net
      incr tie_index
      set in_group 0
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set x [expr {$x + [$tie_master getWidth] + $gap}]
    }

    set master [expr {$kind eq "logic" ? [master_of $cell] : $flop_master}]
    set inst [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} { continue }
      if {$kind eq "logic" && $tied} { $iterm connect $tie_net }
    }
    if {$kind ne "logic"} {
      [$inst findITerm D] connect $tie_net
      if {$spare_flop_gates && $kind eq "sym_clk"} {
        [$inst findITerm CLK] connect [island_clock $block $island]
      } else {
        [$inst findITerm CLK] connect [[$block findBTerm $kind] getNet]
      }
      [$inst findITerm RESET_B] connect [local_reset $kind $anchors $anchor_x $anchor_y]
      lappend flop_spares [list $inst $kind]
    } else {
      lappend logic_spares $inst
    }
    if {$tied} { incr in_group }

    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth] + $gap}]
    if {$x > $anchor_x + $island_width / 2} {
      set x [expr {$anchor_x - $island_width / 2}]
      set y [expr {$y + 2 * $row_height}]
    }
  }
  lappend summary [list $island [microns $anchor_x] [microns $anchor_y] [llength $items] $tie_index]
}

# Island gates stand in a row below the root gates, so that a closed
# gate stops the whole branch to its island, and scan_en opens them in
# shift. Each enable comes from a hold flop that resets to 0 and loads the
# tie cell's low output. A tie on the enable itself would stop the clock
# for timing, and leave the spare flops' scan paths unconstrained. The
# hold flop joins a chain like a spare flop. A metal-only change that uses
# a spare flop moves the enable to the tie cell's high output.
set island_gates {}
if {$spare_flop_gates} {
  lassign [clock_root $block] root_x root_y
  set gate_master [master_of $island_gate_cell]
  set hold_master [master_of $island_hold_cell]
  set row_y [expr {[dbu $root_y] - $island_gate_rows * $row_height}]
  set x [expr {[dbu $root_x] - [llength $spare_islands] * ([$gate_master getWidth] + [$tie_master getWidth]
                                                           + [$hold_master getWidth]) / 2}]
  foreach island $spare_islands {
    set clock [$block findNet island_clock_$island]
    if {$clock eq "NULL"} { continue }
    set tie [odb::dbInst_create $block $tie_master island_gate_tie_$island]
    set off [odb::dbNet_create $block island_gate_off_$island]
    [$tie findITerm LO] connect $off
    set hold [odb::dbInst_create $block $hold_master island_gate_hold_$island]
    set enable [odb::dbNet_create $block island_gate_enable_$island]
    [$hold findITerm D] connect $off
    [$hold findITerm CLK] connect $clock
    [$hold findITerm RESET_B] connect [local_reset sym_clk {} [dbu $root_x] [dbu $root_y]]
    [$hold findITerm Q] connect $enable
    set gate [odb::dbInst_create $block $gate_master island_gate_$island]
    [$gate findITerm GATE] connect $enable
    [$gate findITerm SCE] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm CLK] connect [[$block findBTerm sym_clk] getNet]
    [$gate findITerm GCLK] connect $clock
    foreach inst [list $tie $hold $gate] {
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
    }
    lappend island_gates $gate
    lappend flop_spares [list $hold sym_clk]
    lappend tie_insts $tie
    lappend tie_nets $off
  }
}

detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach gate $island_gates { $gate setPlacementStatus LOCKED }
check_placement -verbose -report_file_name $report_dir/spares_placement.rpt

# Logic spares and their ties are held from here on. The flops stay free,
# because the tree builder refuses held sinks.
foreach inst [concat $logic_spares $tie_insts] { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

if {$spare_restitch} {
  restitch_chains $block $flop_spares
  source [file dirname [info script]]/pins.tcl
} else {
  foreach entry $flop_spares {
    lassign $entry inst domain
    join_chain $block $inst [stripe_chain $domain [lindex [$inst getLocation] 0]]
  }
}

# Chain listing for the shift simulation, as the placement writes it
set report [open $report_dir/scan_chains.rpt w]
foreach chain $chains {
  set list $members($chain)
  if {[llength $list] > $max_chain_length} {
    error "chain $chain has [llength $list] flops, more than $max_chain_length"
  }
  puts $report "chain $chain $chain_port($chain) [llength $list] [[lindex $list 0] getName] [[lindex $list end] getName]"
  foreach inst $list { puts $report "  [$inst getName]" }
  puts [format "scan chain %d  %-7s %4d flops" $chain $chain_port($chain) [llength $list]]
}
close $report

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

# Island anchors and the spread of each island after legalizing
set report [open $report_dir/spares.rpt w]
puts $report [format "%-10s %9s %9s %6s %5s %9s" island "anchor x" "anchor y" spares ties "reach um"]
foreach entry $summary {
  lassign $entry island anchor_x anchor_y count ties
  set reach 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_${island}_* [$inst getName]]} { continue }
    lassign [$inst getLocation] x y
    set reach [expr {max($reach, hypot([microns $x] - $anchor_x, [microns $y] - $anchor_y))}]
  }
  puts $report [format "%-10s %9.1f %9.1f %6d %5d %9.1f" $island $anchor_x $anchor_y $count $ties $reach]
}
close $report

write_stage
