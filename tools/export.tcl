# ----------------------------------------------------------------------
# export.tcl  Equivalence netlist of a layout database
# ----------------------------------------------------------------------

read_db $env(INPUT_DB)

# The RTL ties the scan outputs low and the layout drives them from the
# chains, so the reference and this netlist both leave them out.
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog $env(EQUIV_NETLIST)
