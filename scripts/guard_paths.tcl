# ----------------------------------------------------------------------
# guard_paths.tcl  Worst slack of the paths through the guard logic
# ----------------------------------------------------------------------

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {LEFS LIBS DEF SDC SPEF CELLS CORNER RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(LEFS) $::env(LIBS) [list $::env(DEF) $::env(SDC) $::env(SPEF) $::env(CELLS)]] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# ======================================================================
# Design, constraints and parasitics of one corner
# ======================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# ======================================================================
# Guard cells
# ======================================================================

# Their outputs, and the data pins of the guard registers among them
set channel [open $::env(CELLS) r]
set names [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] ""]
close $channel
if {[llength $names] == 0} {
  fail "$::env(CELLS) names no cell"
}
set outputs {}
set data_pins {}
foreach name $names {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    fail "no cell $name"
  }
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {$port eq "D"} {
      lappend data_pins $pin
    }
  }
}

# ======================================================================
# Worst paths
# ======================================================================

set result [open $::env(RESULT) a]
foreach {check delay} {setup max hold min} {
  set worst ""
  foreach pins [list [list -through $outputs] [list -to $data_pins]] {
    if {[llength [lindex $pins 1]] == 0} { continue }
    set paths [find_timing_paths {*}$pins -path_delay $delay -group_path_count 1]
    foreach path $paths {
      if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
    }
  }
  if {$worst eq ""} {
    fail "no timed path through the guard cells for $check"
  }
  puts $result [format "%-6s %-6s %8.3f  %s -> %s" $::env(CORNER) $check [sta::time_sta_ui [$worst slack]] \
    [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
}
close $result
