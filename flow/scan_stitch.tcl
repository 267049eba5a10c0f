# ----------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock domain and placement
# ----------------------------------------------------------------------

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Follows a clock pin back through buffers and clock gates to the port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { lappend inputs $candidate }
      }
      if {[llength $inputs] != 1} { return "" }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

proc data_output {inst} {
  set iterm [$inst findITerm Q]
  if {$iterm eq "NULL"} { error "[$inst getName] has no Q" }
  return $iterm
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Greedy nearest neighbour from the flop closest to the start point.
proc chain_order {flops x y} {
  set left  $flops
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    set left [lreplace $left $best $best]
    lassign [$inst getLocation] x y
  }
  return $order
}

# A chain must not end on a synchronizer flop, whose output would then
# fan out to scan_out.
proc avoid_sync_end {order pattern} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $pattern [[lindex $order $index] getName]]} { break }
  }
  if {$index < 0} { error "chain holds only synchronizer flops" }
  set last  [lindex $order $index]
  set order [lreplace $order $index $index]
  return [linsert $order end $last]
}

# Removes a net that drives nothing, with the cells that only drive it,
# and then the nets that fed those cells if they are left unused too.
proc remove_unused {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} { return }
      if {[$iterm isInputSignal] && $other ne "NULL"} { lappend inputs $other }
    }
  }
  foreach inst $drivers { odb::dbInst_destroy $inst }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_unused $input }
}

proc connect_chain {block chain order} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source  [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $source
  }
  foreach inst $order {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $source
    set source [net_of $block [data_output $inst] "scan_q_[$inst getId]"]
  }

  # scan_out is tied low until now: free it, and sweep the tie logic that
  # drove it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_unused $old
  }
  $scan_out connect $source
}

proc stitch_scan_chains {block report_file} {
  global chains_sym_clk chains_hclk max_chain_length sync_pattern

  # Scan flops by clock port
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} { continue }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {sym_clk hclk}} {
      error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
  }

  set report [open $report_file w]
  foreach port {sym_clk hclk} chains [list $chains_sym_clk $chains_hclk] {
    set flops [dict get $domains $port]
    set count [llength $chains]
    if {[llength $flops] > $count * $max_chain_length} {
      error "$port has [llength $flops] flops, more than $count chains of $max_chain_length"
    }

    # Stripes of equal count from west to east, one for each chain. Each
    # chain runs up the west half of its stripe from the south edge and
    # back down the east half, so that both its pins can sit below it.
    set flops  [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    set size   [expr {int(ceil(double([llength $flops]) / $count))}]
    set bottom [[$block getDieArea] yMin]
    foreach chain $chains {
      set stripe [lrange $flops 0 [expr {$size - 1}]]
      set flops  [lrange $flops $size end]
      set half   [expr {([llength $stripe] + 1) / 2}]
      set west   [lrange $stripe 0 [expr {$half - 1}]]
      set east   [lrange $stripe $half end]
      set order  [chain_order $west [lindex [[lindex $west 0] getLocation] 0] $bottom]
      lassign [[lindex $order end] getLocation] x y
      lappend order {*}[chain_order $east $x $y]
      set order  [avoid_sync_end $order $sync_pattern]
      connect_chain $block $chain $order

      # Chain listing for the shift simulation
      puts $report "chain $chain $port [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
      foreach inst $order { puts $report "  [$inst getName]" }
      puts [format "scan chain %d  %-7s %4d flops" $chain $port [llength $order]]
    }
  }
  close $report
}
