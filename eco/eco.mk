# ----------------------------------------------------------------------
# eco.mk  Switching guard ECO on the routed base database
# ----------------------------------------------------------------------

ECO_DIR       := $(BUILD_DIR)_eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCES   := $(sort $(wildcard rtl/* model/* tb/*))

# Sources that a patch creates count as well as those it changes.
ECO_RTL       := $(sort $(addprefix $(ECO_SRC)/,$(wildcard rtl/*.sv)) $(addprefix $(ECO_SRC)/,$(filter rtl/%.sv,$(shell \
    sed -n 's|^+++ [^/]*/\([^ 	]*\).*|\1|p' $(ECO_PATCHES)))))

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_EDITS     := eco/guard_edits.tcl

# Settings of the edits: the base revision's in eco/settings.tcl, and a
# revision's own file after them
ECO_SETTINGS  ?=
export ECO_SETTINGS
ECO_EDIT      := $(ECO_DIR)/edit
ECO_WIRING    := $(ECO_DIR)/wiring
ECO_ROUTE     := $(ECO_DIR)/route
ECO_FINAL     := $(ECO_DIR)/final
ECO_REPORTS   := $(ECO_DIR)/reports
ECO_CHANGED   := $(ECO_REPORTS)/eco_changed_nets.txt
ECO_EQUIV_DIR := $(ECO_DIR)/equivalence
ECO_VIEWS     := $(SRAM_MACROS:%=$(ECO_DIR)/views/%.lef) $(SRAM_MACROS:%=$(ECO_DIR)/views/%_TT_1p8V_25C.lib)

# The start database is frozen: the ECO reads it and never rebuilds it,
# so it must exist (make final) before the ECO targets run. It is the
# revision's routed database, the base revision's by default.
ECO_START     ?= $(FINAL)
BASE_DB       := $(ECO_START).odb
BASE_DEF      := $(ECO_START).def

# The router's result depends on the thread count.
ECO_THREADS   := 4

.PHONY: eco-src eco-synth eco-final eco-gds eco-equiv eco-check-base

eco-check-base:
	@test -s $(BASE_DB) && test -s $(BASE_DEF) \
	    || { echo "the ECO needs the routed database $(BASE_DB): make final"; exit 1; }

# ======================================================================
# Patched sources
# ======================================================================

$(ECO_DIR)/src.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_SRC)/patches.txt: $(ECO_DIR)/src.sha256
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch; \
	done
	sha256sum $(ECO_PATCHES) > $@

$(ECO_RTL): $(ECO_SRC)/patches.txt ;

eco-src: $(ECO_SRC)/patches.txt

# ======================================================================
# Synthesis of the patched RTL
# ======================================================================

$(ECO_SYNTH_DIR)/inputs.sha256: $(SRAM_LIBS) $(ECO_SRC)/patches.txt FORCE
	$(call stamp,$(ECO_RTL) $(FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPT) $(SLOW_LIB) $(SRAM_LIBS),effort=$(SYNTH_EFFORT))

$(ECO_NETLIST): NETLIST   := $(ECO_NETLIST)
$(ECO_NETLIST): SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_NETLIST): RTL       := $(ECO_RTL)
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

eco-synth: $(ECO_NETLIST)

# ======================================================================
# Layout edit, finish and views
# ======================================================================

$(ECO_DIR)/views/%: $(BUILD_DIR)/views/%
	@mkdir -p $(@D)
	cp $< $@

ECO_STAGES := $(ECO_EDIT) $(ECO_WIRING) $(ECO_ROUTE) $(ECO_FINAL)
$(ECO_STAGES:%=%.odb): override THREADS := $(ECO_THREADS)
$(ECO_STAGES:%=%.odb): BUILD_DIR := $(ECO_DIR)
$(ECO_STAGES:%=%.odb): NETLIST := $(ECO_NETLIST)

# Guard gates and registers on spares, changed nets without their wires
$(ECO_EDIT).sha256: eco-check-base $(ECO_VIEWS) FORCE
	$(call stamp,$(ECO_EDITS) $(BASE_DB) $(ECO_VIEWS) $(FUNC_SDC) $(SDC_HELPER) eco/eco.tcl eco/settings.tcl \
	    $(ECO_SETTINGS) $(call stage_files,common) $(call stage_files,scan_stitch),threads=$(ECO_THREADS))

$(ECO_EDIT).odb: $(ECO_EDIT).sha256
	$(call run_layout,eco/eco.tcl,$(ECO_START),$(ECO_EDIT))

# Route of the changed nets alone, every other net held
$(ECO_WIRING).sha256: $(ECO_EDIT).odb FORCE
	$(call stamp,$(ECO_EDIT).def $(ECO_CHANGED) $(ECO_VIEWS) eco/eco_route.tcl $(call stage_files,common),threads=$(ECO_THREADS))

$(ECO_WIRING).odb: $(ECO_WIRING).sha256
	$(call run_layout,eco/eco_route.tcl,$(ECO_EDIT),$(ECO_WIRING))

# The edited layout with the new routes of the changed nets
$(ECO_ROUTE).sha256: $(ECO_WIRING).odb FORCE
	$(call stamp,$(ECO_EDIT).def $(ECO_WIRING).def $(ECO_CHANGED) $(ECO_VIEWS) eco/splice_wiring.py eco/eco_import.tcl \
	    $(call stage_files,common))

$(ECO_ROUTE).odb: $(ECO_ROUTE).sha256
	python3 eco/splice_wiring.py --edited $(ECO_EDIT).def --routed $(ECO_WIRING).def --changed $(ECO_CHANGED) \
	    --out $(ECO_DIR)/spliced.def
	$(call run_layout,eco/eco_import.tcl,$(ECO_DIR)/spliced,$(ECO_ROUTE))

$(ECO_FINAL).sha256: $(ECO_ROUTE).odb FORCE
	$(call stamp,$(ECO_ROUTE).odb $(FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER) $(LAYOUT_HOOKS) $(call stage_files,finish),threads=$(ECO_THREADS))

$(ECO_FINAL).odb: $(ECO_FINAL).sha256
	$(call run_layout,flow/finish.tcl,$(ECO_ROUTE),$(ECO_FINAL))

$(ECO_FINAL).def: $(ECO_FINAL).odb ;

# Cells that the ECO added, removed, moved or resized
$(ECO_REPORTS)/eco.rpt: $(ECO_FINAL).odb eco/eco_report.py
	python3 eco/eco_report.py --base $(BASE_DEF) --eco $(ECO_FINAL).def --report $@

# The netlist of the patched RTL is the reference of sign-off and of the
# equivalence job.
eco-final: $(ECO_FINAL).def $(ECO_REPORTS)/eco.rpt $(ECO_NETLIST)

# ======================================================================
# GDS
# ======================================================================

$(ECO_FINAL).gds: $(ECO_FINAL).def $(ECO_VIEWS) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_FINAL).def --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    $(KIT_LEFS:%=--lef %) $(SRAM_MACROS:%=--lef $(ECO_DIR)/views/%.lef) $(KIT_GDS:%=--gds %) --out $@

eco-gds: $(ECO_FINAL).gds

# ======================================================================
# Equivalence of the ECO netlist with the patched RTL
# ======================================================================

# The base revision's job, on the final ECO netlist, the patched RTL and
# the stages of its synthesis
ECO_EQUIV_NETLIST := $(ECO_EQUIV_DIR)/$(DESIGN)_final.v

$(ECO_EQUIV_NETLIST): $(ECO_FINAL).odb $(EXPORT_SCRIPT)
	@mkdir -p $(@D)
	$(call run_export,$(ECO_FINAL).odb,$@)

# The proof finds no relation between flops behind an opened island gate
# and the RTL's flops behind the root gate whose enable it takes, and ends
# without an answer. So it takes a copy of the netlist in which those flops
# hang on the root gate's clock, once the island-gate check has shown each
# opened island gate to be a copy of its root gate: the same enable net, and
# its clock and scan enable from the same ports through buffers alone.
# Without opened islands the copy equals the netlist.
ECO_EQUIV_PROVED  := $(ECO_EQUIV_DIR)/$(DESIGN)_final_root_clocks.v

$(ECO_EQUIV_PROVED): $(ECO_EQUIV_NETLIST) $(ECO_FINAL).def scripts/island_clocks.py scripts/check_island_gates.py \
    eco/settings.tcl $(ECO_SETTINGS)
	python3 scripts/check_island_gates.py --def $(ECO_FINAL).def --settings eco/settings.tcl \
	    $(ECO_SETTINGS:%=--settings %) --report $(ECO_EQUIV_DIR)/island_gates.rpt > /dev/null \
	    || { tail -n 5 $(ECO_EQUIV_DIR)/island_gates.rpt; exit 1; }
	python3 scripts/island_clocks.py --netlist $(ECO_EQUIV_NETLIST) --settings eco/settings.tcl \
	    $(ECO_SETTINGS:%=--settings %) --out $@

$(ECO_EQUIV_DIR)/equivalent.log: EQUIV_DIR     := $(ECO_EQUIV_DIR)
$(ECO_EQUIV_DIR)/equivalent.log: EQUIV_NETLIST := $(ECO_EQUIV_PROVED)
$(ECO_EQUIV_DIR)/equivalent.log: SYNTH_DIR     := $(ECO_SYNTH_DIR)
$(ECO_EQUIV_DIR)/equivalent.log: RTL           := $(ECO_RTL)
$(ECO_EQUIV_DIR)/equivalent.log: override THREADS := $(ECO_THREADS)

$(ECO_EQUIV_DIR)/inputs.sha256: $(ECO_EQUIV_PROVED) $(ECO_NETLIST) FORCE
	$(call stamp,$(ECO_EQUIV_PROVED) $(ECO_NETLIST) $(ECO_RTL) $(SRAM_LIBS) $(EQUIV_JOB))

$(ECO_EQUIV_DIR)/equivalent.log: $(ECO_EQUIV_DIR)/inputs.sha256
	$(run_equivalence)

eco-equiv: $(ECO_EQUIV_DIR)/equivalent.log
