# ----------------------------------------------------------------------
# fine_cells.ys  Candidate reference lowered to Yosys gate cells
# ----------------------------------------------------------------------

# The checker reads word cells in the golden alone, so the candidate's
# reference is lowered here. Its x bits become 0, which the checker
# would otherwise refuse on gate pins.
read_liberty -lib @LIBS@
read_json @JSON@
hierarchy -top @DESIGN@
techmap
setundef -zero
opt_clean
write_verilog -noattr -noexpr -simple-lhs @OUT@
