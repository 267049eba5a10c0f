# ----------------------------------------------------------------------
# common.tcl  Shared procedures of the layout stages
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

file mkdir $report_dir
set_thread_count $::env(THREADS)

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc find_macro {block prefix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] &&
        [regexp "^\\\\?${prefix}(\[^0-9\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro $prefix, found [llength $found]"
  }
  return [lindex $found 0]
}

proc read_timing_views {} {
  global cell_lib view_dir sram_masters
  read_liberty $cell_lib
  foreach master $sram_masters {
    read_liberty $view_dir/${master}_TT_1p8V_25C.lib
  }
}

proc write_stage {} {
  write_db  $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}
