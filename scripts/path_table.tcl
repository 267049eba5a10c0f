# ----------------------------------------------------------------------
# path_table.tcl  Worst setup slack of the grade's path classes
# ----------------------------------------------------------------------

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {LEFS LIBS DEF SDC SPEF RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(LEFS) $::env(LIBS) [list $::env(DEF) $::env(SDC) $::env(SPEF)]] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# ======================================================================
# Design, constraints and parasitics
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
# Path classes
# ======================================================================

proc pins {patterns} {
  set found {}
  foreach pattern $patterns {
    set found [concat $found [get_pins -quiet -hierarchical $pattern]]
  }
  return $found
}

# Name, start pins (clock pins of registers, macro pins) and end pins
set classes {
  {lane_multiply_accumulate
   {u_lane*.coefficient*/CLK u_lane*.symbol*/CLK}
   {u_lane*.accumulator_*/D u_lane*.sum_*/D u_lane*.carry_*/D}}
  {held_address_to_counters
   {u_ahb.hold_*/CLK}
   {u_regs.underflow_count*/D u_regs.drop_count*/D}}
  {decision_to_underflow_and_interrupt
   {u_scheduler.*/CLK}
   {u_regs.underflow_count*/D u_regs.interrupt_level*/D}}
  {sram_port0_to_response
   {u_dwell.u_sram/clk0 u_coef*.u_sram/clk0}
   {u_regs.response_data*/D}}
  {fifo_read_to_lane_symbol
   {u_fifo*.u_sram/clk1}
   {u_lane*.symbol*/D}}
  {decision_to_sram_address_and_occupancy
   {u_scheduler.*/CLK}
   {u_coef*.u_sram/addr1* u_fifo*.u_sram/addr1* u_fifo_ctrl.occupancy*/D}}
  {accumulator_to_output
   {u_lane*.accumulator_*/CLK u_lane*.sum_*/CLK u_lane*.carry_*/CLK}
   {u_output.vec_data*/D}}
  {coefficient_read_to_lane
   {u_coef*.u_sram/clk1}
   {u_lane*.coefficient*/D}}
}

set result [open $::env(RESULT) w]
puts $result [format "%-40s %10s  %s" class "slack ns" "worst path"]
foreach class $classes {
  lassign $class name from to
  set from_pins [pins $from]
  set to_pins [pins $to]
  if {[llength $from_pins] == 0 || [llength $to_pins] == 0} {
    fail "$name: no pins match its start or end"
  }
  set path [find_timing_paths -from $from_pins -to $to_pins -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    fail "$name: no timed path"
  }
  set path [lindex $path 0]
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  puts $result [format "%-40s %10.3f  %s -> %s" $name [sta::time_sta_ui [$path slack]] $start $end]
}
close $result
