# ----------------------------------------------------------------------
# scan_flush.tcl  Netlist of a placed DEF, scan ports kept
# ----------------------------------------------------------------------

foreach name {LEFS DEF NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
foreach path [concat $::env(LEFS) [list $::env(DEF)]] {
  if {![file readable $path]} {
    puts "FAIL  $path is missing"
    exit 1
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
foreach port {scan_en scan_mode scan_in scan_out} {
  if {[llength [get_ports -quiet $port]] == 0} {
    puts "FAIL  $::env(DEF) has no port $port"
    exit 1
  }
}

write_verilog $::env(NETLIST_OUT)
