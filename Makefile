# ----------------------------------------------------------------------
# Makefile  Build, checks and sign-off of sifnos_bhp
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN    := sifnos_bhp
THREADS   ?= 6
BUILD_DIR := build/$(DESIGN)
CONFIG    := signoff/$(DESIGN).toml

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

empty :=
space := $(empty) $(empty)
comma := ,

# ======================================================================
# Sources
# ======================================================================

RTL        := $(sort $(wildcard rtl/*.sv))
BENCH_TOP  := bhp_tb
BENCH      := model/bhp_model.sv tb/bhp_tb.sv
FUNC_SDC   := constraints/$(DESIGN)_func.sdc
SDC_HELPER := /opt/signoff/sdc.tcl

KIT_LIBS    := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB    := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS   := $(SRAM_MACROS:%=$(BUILD_DIR)/lib/%_TT_1p8V_25C.lib)

# A stage script with the flow files that it sources, followed down
flow_files = $(foreach file,$(1),$(file) $(call flow_files,$(addprefix flow/,$(shell \
    sed -n 's|^ *source .*/\([A-Za-z0-9_]*\.tcl\) *$$|\1|p' $(file)))))
stage_files = $(sort $(call flow_files,flow/$(1).tcl))

# ======================================================================
# Build products
# ======================================================================

SYNTH_DIR     := $(BUILD_DIR)/synth
NETLIST       := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN     := $(BUILD_DIR)/floorplan
PDN           := $(BUILD_DIR)/pdn
PLACE         := $(BUILD_DIR)/place
EQUIV_DIR     := $(BUILD_DIR)/equivalence
EQUIV_NETLIST := $(EQUIV_DIR)/$(DESIGN)_place.v
FINAL_DEF     := $(BUILD_DIR)/final/$(DESIGN).def
FINAL_GDS     := $(BUILD_DIR)/final/$(DESIGN).gds

include tools/tools.mk

.PHONY: all synth floorplan pdn place equiv bench sim early check-floorplan ci signoff clean FORCE
all: place

# ======================================================================
# Content stamps
# ======================================================================

# A stamp holds the digest of a stage's inputs and its settings, and is
# rewritten only when that digest changes. Stages depend on stamps, so
# they are redone on a change of content, never of date.
# $(call stamp,FILES,SETTINGS)
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ======================================================================
# SRAM views
# ======================================================================

# Run-time copy of each SRAM's typical view without the 0.04 ns limit
# on its address and mask pins, three buses a macro.
$(BUILD_DIR)/lib/%.lib: $(KIT_LIBS)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	test $$(grep -c 'max_transition *: *0\.04 *;' $<) -eq 3
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# ======================================================================
# Synthesis
# ======================================================================

$(SYNTH_DIR)/inputs.sha256: $(SRAM_LIBS) FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPT) $(SLOW_LIB) $(SRAM_LIBS),effort=$(SYNTH_EFFORT))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

synth: $(NETLIST)

# ======================================================================
# Layout stages
# ======================================================================

$(FLOORPLAN).sha256: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FUNC_SDC) $(SDC_HELPER) $(call stage_files,floorplan))

$(FLOORPLAN).odb: $(FLOORPLAN).sha256
	$(call run_layout,flow/floorplan.tcl,,$(FLOORPLAN))

$(PDN).sha256: $(FLOORPLAN).odb FORCE
	$(call stamp,$(FLOORPLAN).odb $(call stage_files,pdn))

$(PDN).odb: $(PDN).sha256
	$(call run_layout,flow/pdn.tcl,$(FLOORPLAN),$(PDN))

$(PLACE).sha256: $(PDN).odb FORCE
	$(call stamp,$(PDN).odb $(wildcard $(BUILD_DIR)/views/*.lib) $(FUNC_SDC) $(SDC_HELPER) $(call stage_files,place))

$(PLACE).odb: $(PLACE).sha256
	$(call run_layout,flow/place.tcl,$(PDN),$(PLACE))

floorplan: $(FLOORPLAN).odb
pdn: $(PDN).odb
place: $(PLACE).odb

# ======================================================================
# Equivalence of the placed netlist
# ======================================================================

$(EQUIV_NETLIST): $(PLACE).odb $(EXPORT_SCRIPT)
	@mkdir -p $(@D)
	$(call run_export,$(PLACE).odb,$@)

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(NETLIST) FORCE
	$(call stamp,$(EQUIV_NETLIST) $(NETLIST) $(RTL) $(SRAM_LIBS) $(EQUIV_JOB))

$(EQUIV_DIR)/equivalent.log: $(EQUIV_DIR)/inputs.sha256
	$(run_equivalence)

equiv: $(EQUIV_DIR)/equivalent.log

# ======================================================================
# Checks
# ======================================================================

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants,goals

sim:
	$(run_simulation)

early: $(PLACE).odb
	signoff run $(CONFIG) --early $(PLACE).def

check-floorplan: $(PLACE).odb
	python3 scripts/check_floorplan.py $(PLACE).def

# Every check runs, whatever fails first
ci:
	$(MAKE) --keep-going bench check-floorplan early equiv

signoff: $(NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(CONFIG)

clean:
	rm -rf $(BUILD_DIR)

FORCE:
