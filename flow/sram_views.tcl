# ----------------------------------------------------------------------
# sram_views.tcl  Run-time LEF and Liberty copies of the SRAMs
# ----------------------------------------------------------------------

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

proc nanometres {rect} {
  set result {}
  foreach value $rect { lappend result [expr {round($value * 1000)}] }
  return $result
}

proc subtract_rect {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $rect]
  }
  set bottom [expr {max($y0, $cy0)}]
  set top    [expr {min($y1, $cy1)}]
  set pieces {}
  foreach piece [list [list $x0 $y0 $x1 $cy0] [list $x0 $cy1 $x1 $y1] \
                      [list $x0 $bottom $cx0 $top] [list $cx1 $bottom $x1 $top]] {
    lassign $piece px0 py0 px1 py1
    if {$px1 > $px0 && $py1 > $py0} { lappend pieces $piece }
  }
  return $pieces
}

# The kit's LEF closes each supply bar with met4 obstruction up to the
# macro edge, so the bars can only be reached from met5. In the GDS that
# strip holds nothing but the bar, and the copy opens it, so that met4
# stubs can feed the SRAM without met5.
proc sram_lef_copy {source target gate_area margin overlap} {
  set lines [split [read_text $source] "\n"]

  # Supply bars and macro height
  set height 0.0
  set bars {}
  set pin ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+\S+\s+BY\s+(\S+)} $line -> height]} { continue }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { continue }
    if {[regexp {^\s*OBS\y} $line]} { set pin "" }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { continue }
    if {$pin in {vccd1 vssd1} && $layer eq "met4" &&
        [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] &&
        $y1 - $y0 > $x1 - $x0} {
      lappend bars [list $x0 $y0 $x1 $y1]
    }
  }
  if {[llength $bars] == 0} {
    error "no met4 supply bars in $source"
  }

  # Coordinates are kept in nanometres, so that equal edges compare equal.
  set notches {}
  foreach bar $bars {
    lassign [nanometres $bar] x0 y0 x1 y1
    set left  [expr {$x0 - round($margin * 1000)}]
    set right [expr {$x1 + round($margin * 1000)}]
    lappend notches [list $left 0 $right [expr {$y0 + round($overlap * 1000)}]]
    lappend notches [list $left [expr {$y1 - round($overlap * 1000)}] $right [expr {round($height * 1000)}]]
  }

  # Gate areas and opened obstruction
  set output {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\y} $line]} { set in_obs 1 }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend output $line
      continue
    }
    if {[regexp {^(\s*)DIRECTION\s+INPUT\y} $line -> indent]} {
      lappend output $line "${indent}ANTENNAGATEAREA $gate_area ;"
      continue
    }
    if {$in_obs && $layer eq "met4" &&
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
      set rect   [nanometres [list $x0 $y0 $x1 $y1]]
      set pieces [list $rect]
      foreach notch $notches {
        set kept {}
        foreach piece $pieces { lappend kept {*}[subtract_rect $piece $notch] }
        set pieces $kept
      }
      if {$pieces eq [list $rect]} {
        lappend output $line
        continue
      }
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent \
          [expr {$px0 / 1000.0}] [expr {$py0 / 1000.0}] [expr {$px1 / 1000.0}] [expr {$py1 / 1000.0}]]
      }
      continue
    }
    lappend output $line
  }
  write_text $target [join $output "\n"]
}

# Address and mask pins carry a 0.04 ns slew limit that no cell meets at
# ss. The copy drops it, and the SDC sets the limit that repair works to.
proc sram_lib_copy {source target} {
  set output {}
  foreach line [split [read_text $source] "\n"] {
    if {[regexp {^\s*max_transition\s*:} $line]} { continue }
    lappend output $line
  }
  write_text $target [join $output "\n"]
}

# ----------------------------------------------------------------------
# Copies under the build folder
# ----------------------------------------------------------------------

file mkdir $view_dir
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  set lef_source $sram_dir/lef/$master.lef
  set lib_source $sram_dir/lib/${master}_TT_1p8V_25C.lib
  set lef_target $view_dir/$master.lef
  set lib_target $view_dir/${master}_TT_1p8V_25C.lib

  sram_lef_copy $lef_source $lef_target $sram_gate_area $feed_notch_margin $feed_bar_overlap
  sram_lib_copy $lib_source $lib_target
  lappend sram_lefs $lef_target
  lappend sram_libs $lib_target
}
