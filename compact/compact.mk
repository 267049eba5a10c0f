# ----------------------------------------------------------------------
# compact.mk  Sources and settings of the compact derivative
# ----------------------------------------------------------------------

# The derivative is the base revision's RTL, bench and constraints in a
# smaller outline. Only its layout settings are its own.
SDC_STEM          := $(DESIGN)
FUNC_SDC          := constraints/$(SDC_STEM)_func.sdc
SHIFT_SDC         := constraints/$(SDC_STEM)_shift.sdc
REVISION_SETTINGS := flow/$(COMPACT).tcl

# The same spare stage as the base revision
SPARE_STAGE       := yes
