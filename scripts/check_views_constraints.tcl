# ----------------------------------------------------------------------
# check_views_constraints.tcl  Worst slack by path group, one SDC
# ----------------------------------------------------------------------

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {LEFS LIBS DEF SPEF SDC RESULT} {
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

# ======================================================================
# Tables
# ======================================================================

# The first timing update prints its notes before the tables are taken.
report_worst_slack -max

# Every path, the paths from inputs and the paths to outputs, and the
# worst slack at each port, each with and without the credit for a clock
# path shared by launch and capture
set result [open $::env(RESULT) w]
foreach crpr {1 0} {
  set ::sta_crpr_enabled $crpr
  foreach side {max min} {
    foreach {paths selection} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
      if {!$crpr && $paths eq "all"} { continue }
      with_output_to_variable text \
        [list report_checks -path_delay $side {*}$selection -format slack_only -digits 6]
      puts $result "table $side $paths crpr $crpr"
      puts $result [string trim $text]
      puts $result "end"
    }
  }
  puts $result "ports crpr $crpr"
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $result [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  puts $result "end"
}
close $result
