# ----------------------------------------------------------------------
# scan_swap.tcl  Replace flops by their mux-D scan twins
# ----------------------------------------------------------------------

# A flop sky130_fd_sc_hd__dfX (or edfX) has the twin sdfX (sedfX) with
# the same pins plus SCD and SCE. Returns NULL for other cells.
proc scan_twin {master} {
  if {![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> library base]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${library}s$base]
  if {$twin eq "NULL"} {
    error "flop [$master getName] has no scan twin"
  }
  return $twin
}

proc scan_enable_net {block} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} { error "no port scan_en" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_en]
    $port connect $net
  }
  return $net
}

# dbInst swapMaster refuses masters with other pins, so each flop is
# made anew under its own name, and SCE goes to scan_en. SCD stays open
# until the chains are stitched after global placement.
proc swap_scan_flops {block} {
  set enable [scan_enable_net $block]
  set counts [dict create]

  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} { continue }

    # Place and connections of the old flop
    set name   [$inst getName]
    set old    [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {term net} $connections {
      [$scan findITerm $term] connect $net
    }
    [$scan findITerm SCE] connect $enable
    $scan setOrient $orient
    $scan setLocation $x $y
    if {$status ne "NONE"} { $scan setPlacementStatus $status }

    dict incr counts "$old -> [$twin getName]"
  }

  dict for {swap count} $counts {
    puts [format "scan swap %6d  %s" $count $swap]
  }
}
