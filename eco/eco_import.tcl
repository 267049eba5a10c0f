# ----------------------------------------------------------------------
# eco_import.tcl  Guard ECO layout from its spliced DEF
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $view_dir/$master.lef }
read_def $::env(STAGE_IN).def

# The supply rules of the power grid stage, which DEF does not carry
add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground

write_stage
