# ----------------------------------------------------------------------
# layout_picture.tcl  PNG of a sifnos_bhp layout from its DEF
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/settings.tcl

# DEF in, picture out
foreach variable {LAYOUT_DEF LAYOUT_PNG} {
  if {![info exists ::env($variable)]} { error "$variable is not set" }
}
if {![file exists $::env(LAYOUT_DEF)]} { error "no DEF at $::env(LAYOUT_DEF)" }

# The SRAM LEFs are the run-time copies that the layout was made with.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  set lef $view_dir/$master.lef
  if {![file exists $lef]} { error "no SRAM view at $lef" }
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and straps, without the rails, via stacks and signal
# wires, which would cover the picture at this scale.
set hidden {
  Layers/li1 Layers/met1 Layers/met2 Layers/mcon Layers/via Layers/via2
  Nets/Signal Nets/Clock
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list Misc/Instances/Names true]

# Width in pixels, 800 for the README
set picture_width 800
if {[info exists ::env(LAYOUT_WIDTH)]} { set picture_width $::env(LAYOUT_WIDTH) }

save_image -width $picture_width {*}$options $::env(LAYOUT_PNG)
