# ----------------------------------------------------------------------
# clock_tree_report.tcl  Clock latencies and gate places at one corner
# ----------------------------------------------------------------------

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {LEFS LIBS DEF SDC CORNER RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(LEFS) $::env(LIBS) [list $::env(DEF) $::env(SDC)]] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}
set work [file dirname $::env(RESULT)]
set clocks {sym_clk hclk}

# ======================================================================
# Design and parasitics
# ======================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  fail "$::env(DEF) has no routing, so there are no parasitics to extract"
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    fail "$::env(SPEF) is missing"
  }
  read_spef $::env(SPEF)
  set parasitics "read from $::env(SPEF)"
} else {
  if {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)]} {
    fail "neither SPEF nor RCX_RULES is given"
  }
  define_process_corner -ext_model_index 0 $::env(CORNER)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/$::env(CORNER).spef
  read_spef $work/$::env(CORNER).spef
  set parasitics "extracted with [file tail $::env(RCX_RULES)]"
}

# Read after the parasitics, so that the port delays count from the
# extracted clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ======================================================================
# Clock networks
# ======================================================================

proc is_repeater {master} {
  return [regexp {__(clkbuf|buf|bufbuf|bufinv|clkinv|inv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [$master getName]]
}

proc is_clock_gate {master} {
  return [regexp {__s?dlclkp_\d+$} [$master getName]]
}

proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
  if {[llength $pin] != 1} {
    fail "the timer has no pin $name"
  }
  return $pin
}

# Walks each clock from its port through repeaters and clock gates down
# to the clock pins of flops and SRAMs.
set result [open $::env(RESULT) w]
puts $result "parasitics $parasitics"
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no net on port $clock"
  }
  set repeaters 0
  set gates {}
  set flops {}
  set srams {}
  set nets [list [$port getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {__diode_} [$master getName]]} {
        continue
      } elseif {[$master isBlock]} {
        lappend srams $iterm
      } elseif {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $iterm
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[is_repeater $master]} {
        incr repeaters
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      } else {
        fail "$clock reaches [$inst getName]/[[$iterm getMTerm] getName] of [$master getName]"
      }
    }
  }
  if {[llength $flops] == 0} {
    fail "$clock reaches no flop"
  }
  if {$repeaters == 0} {
    fail "$clock has no clock tree: no buffer between its port and [llength $flops] flops"
  }

  # Late latency at each flop
  set late {}
  foreach iterm $flops {
    lappend late [get_property [sta_pin $iterm] arrival_max_rise]
  }
  set late [lsort -real $late]
  set sum 0.0
  foreach value $late { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $late]}]
  puts $result [format "clock %s repeaters %d gates %d flops %d srams %d" \
    $clock $repeaters [llength $gates] [llength $flops] [llength $srams]]
  puts $result [format "latency %s flops min %.4f mean %.4f max %.4f" \
    $clock [lindex $late 0] $mean [lindex $late end]]

  if {[llength $srams] > 0} {
    set values {}
    foreach iterm $srams {
      lappend values [get_property [sta_pin $iterm] arrival_max_rise]
    }
    set values [lsort -real $values]
    puts $result [format "latency %s srams min %.4f max %.4f" $clock [lindex $values 0] [lindex $values end]]
  }

  # Each gate with its place and the latency of its own flops
  foreach iterm $gates {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set below {}
    set stack [list [[$inst findITerm GCLK] getNet]]
    while {[llength $stack] > 0} {
      set net   [lindex $stack 0]
      set stack [lrange $stack 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} { continue }
        set master [[$load getInst] getMaster]
        if {[is_repeater $master]} {
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend stack [$output getNet] }
          }
        } elseif {[[$load getMTerm] getName] eq "CLK" || [$master isBlock]} {
          lappend below [get_property [sta_pin $load] arrival_max_rise]
        }
      }
    }
    if {[llength $below] == 0} {
      fail "clock gate [$inst getName] drives no flop or SRAM"
    }
    set sum 0.0
    foreach value $below { set sum [expr {$sum + $value}] }
    puts $result [format "gate %s %s x %.3f y %.3f latency %.4f flops %d flop_mean %.4f" \
      $clock [$inst getName] $x $y [get_property [sta_pin $iterm] arrival_max_rise] \
      [llength $below] [expr {$sum / [llength $below]}]]
  }
}

# ======================================================================
# Lane band
# ======================================================================

# The band lies between the south macro row's top edges and the north
# row's bottom edges. The trunk climbs the gap east of u_coef0.
proc macro_box {block prefix} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${prefix}.*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  fail "no macro $prefix"
}

set south_top    -1
set north_bottom -1
foreach name {u_fifo1 u_coef0 u_coef1 u_coef2} {
  set south_top [expr {max($south_top, [[macro_box $block $name] yMax])}]
}
foreach name {u_fifo0 u_coef3 u_coef4 u_coef5} {
  set box [macro_box $block $name]
  set north_bottom [expr {$north_bottom < 0 ? [$box yMin] : min($north_bottom, [$box yMin])}]
}
set gap_west [[macro_box $block u_coef0] xMax]
set gap_east [[macro_box $block u_coef1] xMin]
if {$north_bottom <= $south_top || $gap_east <= $gap_west} {
  fail "no lane band or clock gap between the macros"
}
puts $result [format "band y0 %.3f y1 %.3f gap_x0 %.3f gap_x1 %.3f" \
  [expr {double($south_top) / $units}] [expr {double($north_bottom) / $units}] \
  [expr {double($gap_west) / $units}] [expr {double($gap_east) / $units}]]
close $result

foreach clock $clocks {
  report_clock_latency -clocks $clock -digits 3
}
