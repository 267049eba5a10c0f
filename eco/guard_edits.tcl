# ----------------------------------------------------------------------
# guard_edits.tcl  Switching guard gates, reconnections and flops
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Base nets
# ----------------------------------------------------------------------

set ready_entry0  [q_net u_scheduler.ready_entry0]
set ready_next    [q_net u_scheduler.ready_next]
set ready_current [q_net u_scheduler.ready_current]
set dwell_last    [q_net u_scheduler.dwell_last]
set running       [q_net u_scheduler.running]

# The FIFO gate's step_possible term reads all three ready registers:
# one OR-AND cell with the decision on B1, or an OR whose output meets the
# decision in an AND-OR term of each of its loads. A NOR meets the
# inverted decision in an OR-AND term instead, and the decision is then
# the output of an inverter on that net.
set step_possible_gate [only "step_possible gate" [common_loads [list $ready_entry0 $ready_next $ready_current]]]
set step_possible_master [[$step_possible_gate getMaster] getName]
if {[$step_possible_gate findITerm B1] ne "NULL"} {
  set decision [pin_net $step_possible_gate B1]
} elseif {[regexp {__(or|nor)[0-9]_[0-9]+$} $step_possible_master -> kind]} {
  set partners {}
  foreach iterm [logic_loads [output_net $step_possible_gate]] {
    set partner [dict get {A1 A2 A2 A1} [[$iterm getMTerm] getName]]
    lappend partners [pin_net [$iterm getInst] $partner]
  }
  set decision [only "decision" [lsort -unique $partners]]
  if {$kind eq "nor"} {
    set inverted {}
    foreach iterm [logic_loads $decision] {
      if {[is_inverter [$iterm getInst]]} { lappend inverted [output_net [$iterm getInst]] }
    }
    set decision [lindex [lsort -unique $inverted] 0]
    if {$decision eq ""} { error "the inverted decision has no inverter" }
  }
} else {
  error "the step_possible term comes from $step_possible_master"
}

# Entry select: entry 0 and next entry in one cell, current entry in another
set entry_select [only "entry 0 select" [other_loads $ready_entry0 $step_possible_gate]]
set current_select [only "current entry select" [other_loads $ready_current $step_possible_gate]]
if {[lsearch -exact [input_nets $entry_select] $ready_next] < 0} {
  error "the entry 0 select does not read ready_next"
}
set entry_ready_n [output_net $entry_select]
set current_ready_n [output_net $current_select]

# The current entry is selected unless the decision switches entries.
# Where synthesis built that choice without an inverter from the switch,
# a spare inverter makes the switch.
set current_chosen [only "current entry choice" [lsearch -all -inline -exact -not [input_nets $current_select] $ready_current]]
set switch_driver [driver $current_chosen]
if {[is_inverter $switch_driver]} {
  set switch [only "switch" [input_nets $switch_driver]]
} else {
  set switch [gate switch inv_1 A $current_chosen]
}

# Running decision without a pending strobe, which meets dwell_last in the
# advance gate
set dwell_last_loads [logic_loads $dwell_last]
if {$dwell_last_gate eq "buffer" || $hold_term eq "running"} {
  set dwell_last_buffered [buffered_copy $dwell_last]
  if {$dwell_last_buffered eq $dwell_last} { error "dwell_last has no buffer of its own" }
}
if {$hold_term eq "running"} {
  set running_terms {}
  foreach iterm [logic_loads $running] {
    lappend running_terms [output_net [$iterm getInst]]
  }
  set advance_inputs {}
  foreach iterm [logic_loads $dwell_last_buffered] {
    lappend advance_inputs {*}[input_nets [$iterm getInst]]
  }
  set running_decision [only "running decision" [intersection $running_terms $advance_inputs]]
  set running_master [[[driver $running_decision] getMaster] getName]
  if {![regexp {__and[0-9]+b?_[0-9]+$} $running_master]} {
    error "the running decision comes from $running_master, not from an AND"
  }
}

# Runs: the first net ahead of the dwell registers' enable pins that
# reaches all 17 of them through the buffers that repair put in
set runs [pin_net [register u_scheduler.dwell_last] DE]
while {[lindex [dwell_enable_reach $runs] 1] != 17} {
  set runs_driver [driver $runs]
  if {$runs_driver eq "NULL" || ![regexp {__(clk)?buf_[0-9]+$} [[$runs_driver getMaster] getName]]} {
    error "no net ahead of the dwell enable pins reaches all of them"
  }
  set runs [only "runs buffer input" [input_nets $runs_driver]]
}

# Underflow: the set term of IRQ_STATUS.UNDERFLOW, which reads scheduler
# registers where the clear term reads host ones. An AND-OR next state
# takes the event on its OR input, a NAND of the two terms its inverse.
set irq_underflow [register "u_regs.irq_status\[0\]"]
set irq_next [driver [source_net [pin_net $irq_underflow D]]]
set set_terms {}
foreach iterm [$irq_next getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
  set term [source_net [$iterm getNet]]
  set registers [cone_registers $term 4]
  if {"u_regs.irq_status\[0\]" ni $registers && [lsearch -glob $registers u_scheduler.*] >= 0} {
    lappend set_terms [list $term [[$iterm getMTerm] getName]]
  }
}
lassign [only "underflow set term" $set_terms] underflow_term set_pin
set irq_master [[$irq_next getMaster] getName]
if {[regexp {__a21o_[0-9]+$} $irq_master] && $set_pin eq "B1"} {
  set underflow_inverted 0
} elseif {[regexp {__nand2_[0-9]+$} $irq_master]} {
  set underflow_inverted 1
} else {
  error "the underflow flag's next state is $irq_master with the event on $set_pin"
}

# Host side: the CTRL write strobe is the term that the enable register's
# next state and its write-data gate share.
set enable_next [driver [source_net [pin_net [register u_regs.enable] D]]]
set shared {}
foreach net [input_nets $enable_next] {
  set inner [driver [source_net $net]]
  if {$inner ne "NULL"} { lappend shared {*}[lmap input [input_nets $inner] { source_net $input }] }
}
set ctrl_write [only "CTRL write" [intersection [lmap input [input_nets $enable_next] { source_net $input }] $shared]]

# The response error flag loads on the serve term alone.
set serve [source_net [pin_net [register u_regs.response_error] DE]]

set scheduler_reset [pin_net [register u_scheduler.running] RESET_B]
set regs_reset [pin_net [register u_regs.enable] RESET_B]

# ----------------------------------------------------------------------
# CTRL.GUARD
# ----------------------------------------------------------------------

for {set bit 0} {$bit < 4} {incr bit} {
  set guard_flop [flop "u_regs.guard\[$bit\]" u_regs $regs_reset]
  set guard($bit) [[data_output $guard_flop] getNet]
  set data [q_net "u_ahb.hold_write_data\[[expr {$bit + 8}]\]"]
  connect $guard_flop D [gate guard_write_$bit mux2_1 A0 $guard($bit) A1 $data S $ctrl_write]
}

# Read back in bits 11:8: the old response holds 0 there for CTRL.
# A nor4 spare rises too slowly at ss, so the offset decode is an OR that
# blocks the serve term.
set ctrl_other [gate ctrl_other or4_1 A [q_net u_ahb.hold_address\[2\]] B [q_net u_ahb.hold_address\[3\]] \
  C [q_net u_ahb.hold_address\[4\]] D [q_net u_ahb.hold_address\[5\]]]
set ctrl_serve [gate ctrl_serve and2b_1 A_N $ctrl_other B $serve]
for {set bit 0} {$bit < 4} {incr bit} {
  set response [register "u_regs.response_data\[[expr {$bit + 8}]\]"]
  set old [pin_net $response D]
  connect $response D [gate guard_read_$bit a21o_1 A1 $ctrl_serve A2 $guard($bit) B1 $old]
}

# ----------------------------------------------------------------------
# Guard count and flag
# ----------------------------------------------------------------------

set active_flop [flop u_scheduler.guard_active u_scheduler $scheduler_reset]
set guard_active [[data_output $active_flop] getNet]
for {set bit 0} {$bit < 4} {incr bit} {
  set count_flop($bit) [flop "u_scheduler.guard_count\[$bit\]" u_scheduler $scheduler_reset]
  set count($bit) [[data_output $count_flop($bit)] getNet]
}

set guard_set [gate guard_set or4_1 A $guard(0) B $guard(1) C $guard(2) D $guard(3)]
set guard_more [gate guard_more o31a_1 A1 $count(1) A2 $count(2) A3 $count(3) B1 $guard_active]
# A hold is a running decision in a guard. In a guard the advance is
# blocked, so runs is the superframe switch or the running decision, and
# only the switch has a pending strobe. Both forms give the same hold.
if {$hold_term eq "running"} {
  set hold [gate hold and2_1 A $running_decision B $guard_active]
  set guard_next [gate guard_next a22o_1 A1 $switch A2 $guard_set B1 $running_decision B2 $guard_more]
} elseif {$hold_term eq "runs"} {
  set runs_unswitched [gate runs_unswitched and2b_1 A_N [q_net u_scheduler.sf_pending] B $runs]
  set hold [gate hold and2_1 A $runs_unswitched B $guard_active]
  set guard_next [gate guard_next a22o_1 A1 $switch A2 $guard_set B1 $hold B2 $guard_more]
} else {
  error "hold_term is $hold_term, not running or runs"
}

connect $active_flop D [gate guard_active_next mux2_1 A0 $guard_active A1 $guard_next S $decision]

# Count less one
set less(0) [gate count_less_0 inv_1 A $count(0)]
set less(1) [gate count_less_1 xnor2_1 A $count(1) B $count(0)]
set borrow_2 [gate count_borrow_2 or2_1 A $count(0) B $count(1)]
set less(2) [gate count_less_2 xnor2_1 A $count(2) B $borrow_2]
set borrow_3 [gate count_borrow_3 or3_1 A $count(0) B $count(1) C $count(2)]
set less(3) [gate count_less_3 xnor2_1 A $count(3) B $borrow_3]

# Load at a switch, count down in a hold, clear otherwise
for {set bit 0} {$bit < 4} {incr bit} {
  set load [gate count_load_$bit a22o_1 A1 $switch A2 $guard($bit) B1 $hold B2 $less($bit)]
  connect $count_flop($bit) D [gate count_next_$bit mux2_1 A0 $count($bit) A1 $load S $decision]
}

# ----------------------------------------------------------------------
# Decision
# ----------------------------------------------------------------------

# No advance and no count during a guard
if {$dwell_last_gate eq "flop"} {
  connect_loads $dwell_last_loads [gate dwell_last_open and2b_1 A_N $guard_active B $dwell_last]
} elseif {$dwell_last_gate eq "buffer"} {
  set loads [logic_loads $dwell_last_buffered]
  connect_loads $loads [gate dwell_last_open and2b_1 A_N $guard_active B $dwell_last_buffered]
} else {
  error "dwell_last_gate is $dwell_last_gate, not flop or buffer"
}

# No step at a guarded switch, nor in a guard period before the last
set loads [logic_loads $entry_ready_n]
connect_loads $loads [gate entry_blocked or2_1 A $entry_ready_n B $guard_set]
set loads [logic_loads $current_ready_n]
connect_loads $loads [gate current_blocked or2_1 A $current_ready_n B $guard_more]

# The dwell count holds through a guard.
set loads [dwell_enable_loads $runs]
connect_loads $loads [gate dwell_enable and2b_1 A_N $hold B $runs]

# No underflow in a guard
set loads [logic_loads $underflow_term]
if {$underflow_inverted} {
  connect_loads $loads [gate underflow_open or2_1 A $underflow_term B $guard_next]
} else {
  connect_loads $loads [gate underflow_open and2b_1 A_N $guard_next B $underflow_term]
}

# ----------------------------------------------------------------------
# Lane clocks
# ----------------------------------------------------------------------

for {set lane 0} {$lane < 8} {incr lane} {
  set clock_gate [find_inst "u_lane_gate\\\[$lane\\\].u_cell"]
  set old [pin_net $clock_gate GATE]
  connect $clock_gate GATE [gate lane_enable_$lane or2_1 A $old B $guard_active]
}
