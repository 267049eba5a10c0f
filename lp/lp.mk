# ----------------------------------------------------------------------
# lp.mk  Sources and settings of the low-power revision
# ----------------------------------------------------------------------

# The low-power revision is the frozen RTL with the patches in lp/, applied
# to a copy in the build folder, with the base revision's bench, model and
# constraints, outline and pins. The gate-enable top is patched as well,
# in the same copy, for the new root gates.
LP_SRC        := $(BUILD_DIR)/src
LP_PATCHES    := $(sort $(wildcard lp/*.patch))

RTL           := $(sort $(RTL:%=$(LP_SRC)/%) $(addprefix $(LP_SRC)/,$(filter rtl/%.sv,$(shell \
    sed -n 's|^+++ [^/]*/\([^ 	]*\).*|\1|p' $(LP_PATCHES)))))
RTL_READY     := $(LP_SRC)/patches.txt
DESIGN_JSON   := lp/design.json
SDC_STEM      := $(DESIGN)
FUNC_SDC      := constraints/$(SDC_STEM)_func.sdc
SHIFT_SDC     := constraints/$(SDC_STEM)_shift.sdc
REVISION_SETTINGS := flow/$(LP).tcl
GATE_ENABLE_FLAGS := --wrapper $(LP_SRC)/tb/gate_enable_tb.sv

# The base revision's spare stage, so that a guard revision can be built
# on this one as on the base
SPARE_STAGE   := yes

# The pin stage copies the pins of the base revision's placed design.
BASE_PINS_DEF := build/$(DESIGN)/spares.def
PIN_SOURCE    := $(BASE_PINS_DEF)

$(BUILD_DIR)/src.sha256: FORCE
	$(call stamp,$(sort $(wildcard rtl/* tb/gate_enable_tb.sv)) $(LP_PATCHES))

$(LP_SRC)/patches.txt: $(BUILD_DIR)/src.sha256
	test -n "$(LP_PATCHES)"
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)/tb
	cp -r rtl $(LP_SRC)/
	cp tb/gate_enable_tb.sv $(LP_SRC)/tb/
	for patch in $(LP_PATCHES); do \
	    patch -d $(LP_SRC) -p1 --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch; \
	done
	sha256sum $(LP_PATCHES) > $@

$(filter $(LP_SRC)/%,$(RTL)): $(LP_SRC)/patches.txt ;

.PHONY: lp-src
lp-src: $(LP_SRC)/patches.txt

# The base revision's placed design is built by its own make call where
# it is missing. Its pins are those of the base's digest, so one that was
# built from older sources serves as well, and no stamp of the base is
# checked here while the base's own checks may run beside.
$(BASE_PINS_DEF):
	$(MAKE) REVISION=$(DESIGN) place

# The revision's pins are the base revision's, whose PINS section the
# base's digest holds.
.PHONY: pins-digest
pins-digest:
	sed -n '/^PINS /,/^END PINS/p' $(FINAL_DEF) | sha256sum --check signoff/$(DESIGN).pins.sha256

REVISION_CHECKS := pins-digest

# Idle standard-cell power not above the base revision's, once both
# revisions' own checks have run
.PHONY: idle-compare
idle-compare:
	python3 scripts/idle_compare.py --level $(CHECK_DIR)/idle_power --not-above build/$(DESIGN)/checks/idle_power

# ======================================================================
# Guard revision of the low-power revision
# ======================================================================

# The guard's change is one patch on top of the low-power patch, with the
# guard revision's model and bench. The gate-enable top takes one merged
# patch, because the two revisions' patches rewrite the same parts of it.
# The ECO starts from this revision's routed database (eco/eco.mk).
ECO_PATCHES   := lp/rtl.patch lp_eco/rtl.patch eco/model.patch eco/bench.patch lp_eco/gate_enable.patch
ECO_SETTINGS  := lp_eco/settings.tcl
ECO_DESIGN    := lp_eco/design.json

# Idle standard-cell power of the guard revision beside this revision's,
# once both revisions' own checks have run. Its bound is the idle-power
# script's share of full load.
.PHONY: eco-idle-compare
eco-idle-compare:
	python3 scripts/idle_compare.py --level $(ECO_CHECK_DIR)/idle_power --against $(CHECK_DIR)/idle_power
