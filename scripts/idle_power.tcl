# ----------------------------------------------------------------------
# idle_power.tcl  Cell power of one simulated workload window
# ----------------------------------------------------------------------

package require json

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {LEFS LIBS DEF SDC VCD SCOPE RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(LEFS) $::env(LIBS) [list $::env(DEF) $::env(SDC) $::env(VCD)]] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}
set work [file dirname $::env(RESULT)]

# ======================================================================
# Design
# ======================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]

# A database with wires has its clock tree, so clocks are propagated.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
read_sdc $::env(SDC)

# ======================================================================
# Parasitics
# ======================================================================

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    fail "$::env(SPEF) is missing"
  }
  read_spef $::env(SPEF)
  set parasitics "extracted, read from $::env(SPEF)"
} elseif {$routed} {
  if {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)]} {
    fail "the DEF is routed, and neither SPEF nor RCX_RULES is given"
  }
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/typical.spef
  read_spef $work/typical.spef
  set parasitics "extracted with [file tail $::env(RCX_RULES)]"
} else {
  if {![info exists ::env(RC_SCRIPT)] || ![file readable $::env(RC_SCRIPT)]} {
    fail "the DEF is not routed, and RC_SCRIPT is not given"
  }
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ======================================================================
# Activity
# ======================================================================

read_vcd -scope $::env(SCOPE) $::env(VCD)

# Pins that the dump misses get a default activity, so they are counted.
report_activity_annotation > $work/annotation.rpt
set channel [open $work/annotation.rpt]
set annotation [read $channel]
close $channel
if {![regexp -line {^vcd\s+(\d+)\s*$} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+(\d+)\s*$} $annotation -> unannotated]} {
  fail "unreadable activity annotation in $work/annotation.rpt"
}

# ======================================================================
# Power
# ======================================================================

report_power -format json -digits 6 > $work/power.json
set channel [open $work/power.json]
set power [json::json2dict [read $channel]]
close $channel

set result [open $::env(RESULT) w]
puts $result "parasitics      $parasitics"
puts $result "annotated_pins  $annotated"
puts $result "unannotated     $unannotated"
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $power $group total]} {
    fail "no group $group in $work/power.json"
  }
  puts $result [format "%-15s %.6f" [string tolower $group]_mw [expr {1000.0 * [dict get $power $group total]}]]
}
close $result
report_power
