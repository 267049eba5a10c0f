# ----------------------------------------------------------------------
# check_views_arcs.tcl  Flat timing of a few ports at one corner
# ----------------------------------------------------------------------

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {LEFS LIBS DEF SPEF SDC INPUTS OUTPUTS RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(LEFS) $::env(LIBS) [list $::env(DEF) $::env(SPEF) $::env(SDC)]] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -max

# ======================================================================
# Paths
# ======================================================================

foreach port [concat $::env(INPUTS) $::env(OUTPUTS)] {
  if {[llength [get_ports -quiet $port]] != 1} {
    fail "no port $port"
  }
}

# The worst path of each port, check and edge at the port
set result [open $::env(RESULT) w]
foreach side {max min} {
  foreach edge {rise fall} {
    foreach port [concat $::env(INPUTS) $::env(OUTPUTS)] {
      set option [expr {$port in $::env(INPUTS) ? "-${edge}_from" : "-${edge}_to"}]
      with_output_to_variable text [list report_checks -path_delay $side $option [get_ports $port] \
        -format full_clock_expanded -digits 6]
      puts $result "path $port $side $edge"
      puts $result [string trim $text]
      puts $result "end"
    }
  }
}
close $result
