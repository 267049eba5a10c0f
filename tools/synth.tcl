# ----------------------------------------------------------------------
# synth.tcl  gatesyn script for sifnos_bhp at the slow corner
# ----------------------------------------------------------------------

set_thread_count $env(THREADS)

# ======================================================================
# Libraries
# ======================================================================

# The first library sets the units, so the SRAM views come last.
set kit $env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view $env(SRAM_LIBS) {
    read_liberty $view
}

# Without the technology LEF the library's wire load model is taken.
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef -library {*}[glob $kit/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef]

# The kit's list of cells that break its rules beside some neighbours is
# read from the kit. Scan flops are swapped in by the layout, and delay
# cells are left to hold repair.
set kit_exclude_list $env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells
set channel [open $kit_exclude_list]
set kit_excluded [split [string trim [read $channel]]]
close $channel
if {[llength $kit_excluded] == 0} {
    error "$kit_exclude_list lists no cells"
}
set_dont_use $kit_excluded
set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__ebuf*
    sky130_fd_sc_hd__einv*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# ======================================================================
# Design
# ======================================================================

# Registers keep their names and polarity, so that the equivalence and
# RTL checks pair them one to one.
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers
set_reset_inputs {sym_rst_n hresetn}

read_rtl -top sifnos_bhp {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC)

# ======================================================================
# Synthesis
# ======================================================================

# Aim at 90% of each period, which leaves the layout room for the
# wires across the macro field on the lanes' multiply-accumulate.
set_layout_estimate -figures {aim 0.9}

set out $env(SYNTH_DIR)
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# ======================================================================
# Results
# ======================================================================

write_netlist $out/sifnos_bhp.v
write_register_record $out/registers.tsv

file mkdir $out/reports
report_results                   > $out/reports/results.txt
report_cell_usage                > $out/reports/cells.txt
report_memories                  > $out/reports/memories.txt
report_estimate -path_count 20   > $out/reports/estimate.txt
report_checks -group_path_count 20 -fields {fanout} > $out/reports/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/limits.txt
report_self_check                > $out/reports/self_check.txt
