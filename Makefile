# ----------------------------------------------------------------------
# Makefile  Build, checks and sign-off of sifnos_bhp
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN    := sifnos_bhp
THREADS   ?= 6

# The base revision, the 100 MHz speed grade with REVISION=sifnos_bhp_100,
# the compact derivative with REVISION=sifnos_bhp_compact, or the
# low-power revision with REVISION=sifnos_bhp_lp. The guard revision is
# built from the base one (eco/eco.mk).
GRADE     := sifnos_bhp_100
COMPACT   := sifnos_bhp_compact
LP        := sifnos_bhp_lp
REVISION  ?= $(DESIGN)
BUILD_DIR := build/$(REVISION)
CONFIG    := signoff/$(REVISION).toml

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
RTL_READY  :=
DESIGN_JSON := design.json
GATE_ENABLE_FLAGS :=
REVISION_CHECKS :=
BENCH_TOP  := bhp_tb
BENCH      := model/bhp_model.sv tb/bhp_tb.sv
SDC_STEM   := $(REVISION)
FUNC_SDC   := constraints/$(SDC_STEM)_func.sdc
SDC_HELPER := /opt/signoff/sdc.tcl

KIT_LIBS    := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB    := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS   := $(SRAM_MACROS:%=$(BUILD_DIR)/lib/%_TT_1p8V_25C.lib)
SHIFT_SDC   := constraints/$(SDC_STEM)_shift.sdc
KIT_EXCLUDE := $(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells

# A stage script with the flow files that it sources, followed down
flow_files = $(foreach file,$(1),$(file) $(call flow_files,$(addprefix flow/,$(shell \
    sed -n 's|^ *source .*/\([A-Za-z0-9_]*\.tcl\) *$$|\1|p' $(file)))))
stage_files = $(sort $(call flow_files,flow/$(1).tcl) $(REVISION_SETTINGS))

# ======================================================================
# Build products
# ======================================================================

SYNTH_DIR     := $(BUILD_DIR)/synth
NETLIST       := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN     := $(BUILD_DIR)/floorplan
PDN           := $(BUILD_DIR)/pdn
PLACE         := $(BUILD_DIR)/place
SPARES        := $(BUILD_DIR)/spares
EQUIV_DIR     := $(BUILD_DIR)/equivalence
EQUIV_NETLIST := $(EQUIV_DIR)/$(DESIGN)_place.v
CTS           := $(BUILD_DIR)/cts
ROUTE         := $(BUILD_DIR)/route
FINAL         := $(BUILD_DIR)/final
FINAL_DEF     := $(FINAL).def
FINAL_GDS     := $(FINAL).gds

# Layout settings of a revision, read after flow/settings.tcl
REVISION_SETTINGS :=

# The base revision adds spare cells between placement and the clock tree.
SPARE_STAGE := yes

# The DEF whose pins the pin stage copies, so that each revision keeps
# the pins that it was handed off with. Empty places them anew.
PIN_SOURCE  := pins/$(REVISION).def

ifeq ($(REVISION),$(GRADE))
include grade/grade.mk
else ifeq ($(REVISION),$(COMPACT))
include compact/compact.mk
else ifeq ($(REVISION),$(LP))
include lp/lp.mk
else ifneq ($(REVISION),$(DESIGN))
$(error REVISION is $(DESIGN), $(GRADE), $(COMPACT) or $(LP))
endif

export REVISION_SETTINGS PIN_SOURCE
FLOORPLAN_FLAGS := --settings flow/settings.tcl $(REVISION_SETTINGS:%=--settings %) \
    --limits signoff/$(REVISION).limits.toml $(if $(filter yes,$(SPARE_STAGE)),--spares doc/spec.rst)

include tools/tools.mk

.PHONY: all synth floorplan pdn place cts route final equiv bench sim early check-floorplan ci signoff signoff-run release power-sources clean FORCE
all: place

# ======================================================================
# Content stamps
# ======================================================================

# A stamp holds the digest of a stage's inputs and its settings, and is
# rewritten only when that digest changes. Stages depend on stamps, so
# they are redone on a change of content, never of date. Own checks and
# views may judge one stamp from two make calls at once, so each call
# writes a new digest to a file of its own.
# $(call stamp,FILES,SETTINGS)
define stamp
@mkdir -p $(@D)
@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)'; echo '$(TOOL_VERSIONS)'; } | sha256sum > $$new; \
    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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

$(SYNTH_DIR)/inputs.sha256: $(SRAM_LIBS) $(RTL_READY) FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPT) $(SLOW_LIB) $(SRAM_LIBS) $(KIT_EXCLUDE),effort=$(SYNTH_EFFORT))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

synth: $(NETLIST)

# ======================================================================
# Layout stages
# ======================================================================

$(FLOORPLAN).sha256: $(NETLIST) $(PIN_SOURCE) FORCE
	$(call stamp,$(NETLIST) $(FUNC_SDC) $(SDC_HELPER) $(PIN_SOURCE) $(call stage_files,floorplan))

$(FLOORPLAN).odb: $(FLOORPLAN).sha256
	$(call run_layout,flow/floorplan.tcl,,$(FLOORPLAN))

$(PDN).sha256: $(FLOORPLAN).odb FORCE
	$(call stamp,$(FLOORPLAN).odb $(call stage_files,pdn))

$(PDN).odb: $(PDN).sha256
	$(call run_layout,flow/pdn.tcl,$(FLOORPLAN),$(PDN))

$(PLACE).sha256: $(PDN).odb $(PIN_SOURCE) FORCE
	$(call stamp,$(PDN).odb $(wildcard $(BUILD_DIR)/views/*.lib) $(FUNC_SDC) $(SDC_HELPER) $(KIT_EXCLUDE) $(PIN_SOURCE) \
	    $(call stage_files,place))

$(PLACE).odb: $(PLACE).sha256
	$(call run_layout,flow/place.tcl,$(PDN),$(PLACE))

# The placed design that the clock tree and the placement checks take
ifeq ($(SPARE_STAGE),yes)
PLACED := $(SPARES)

$(SPARES).sha256: $(PLACE).odb FORCE
	$(call stamp,$(PLACE).odb $(wildcard $(BUILD_DIR)/views/*.lib) $(FUNC_SDC) $(SDC_HELPER) $(call stage_files,spares))

$(SPARES).odb: $(SPARES).sha256
	$(call run_layout,flow/spares.tcl,$(PLACE),$(SPARES))
else
PLACED := $(PLACE)
endif

# The router's result depends on the thread count, so the stages from
# the clock tree on run on a fixed one.
LAYOUT_HOOKS := tools/layout_hooks.tcl
$(CTS).odb $(ROUTE).odb $(FINAL).odb: override THREADS := 8

$(CTS).sha256: $(PLACED).odb FORCE
	$(call stamp,$(PLACED).odb $(wildcard $(BUILD_DIR)/views/*.lib) $(FUNC_SDC) $(SDC_HELPER) $(LAYOUT_HOOKS) $(call stage_files,cts))

$(CTS).odb: $(CTS).sha256
	$(call run_layout,flow/cts.tcl,$(PLACED),$(CTS))

$(ROUTE).sha256: $(CTS).odb FORCE
	$(call stamp,$(CTS).odb $(FUNC_SDC) $(SDC_HELPER) $(LAYOUT_HOOKS) $(call stage_files,route))

$(ROUTE).odb: $(ROUTE).sha256
	$(call run_layout,flow/route.tcl,$(CTS),$(ROUTE))

$(FINAL).sha256: $(ROUTE).odb FORCE
	$(call stamp,$(ROUTE).odb $(FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER) $(LAYOUT_HOOKS) $(call stage_files,finish))

$(FINAL).odb: $(FINAL).sha256
	$(call run_layout,flow/finish.tcl,$(ROUTE),$(FINAL))

$(FINAL_DEF): $(FINAL).odb ;

floorplan: $(FLOORPLAN).odb
pdn: $(PDN).odb
place: $(PLACED).odb
cts: $(CTS).odb
route: $(ROUTE).odb
final: $(FINAL_DEF) $(FINAL_GDS)

# ======================================================================
# GDS
# ======================================================================

PYTHON_EXE   ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_LEFS     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM_LEFS    := $(SRAM_MACROS:%=$(BUILD_DIR)/views/%.lef)
KIT_GDS      := $(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                $(SRAM_MACROS:%=$(KIT_LIBS)/sky130_sram_macros/gds/%.gds)

# The DEF is streamed with the SRAM LEF copies that the layout was made
# with, and the cells and macros take their layouts from the kit's GDS.
$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/sky130hd.lyt \
	    $(KIT_LEFS:%=--lef %) $(SRAM_LEFS:%=--lef %) $(KIT_GDS:%=--gds %) --out $@

# ======================================================================
# Equivalence of the placed netlist
# ======================================================================

$(EQUIV_NETLIST): $(PLACED).odb $(EXPORT_SCRIPT)
	@mkdir -p $(@D)
	$(call run_export,$(PLACED).odb,$@)

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(NETLIST) FORCE
	$(call stamp,$(EQUIV_NETLIST) $(NETLIST) $(RTL) $(SRAM_LIBS) $(EQUIV_JOB))

$(EQUIV_DIR)/equivalent.log: $(EQUIV_DIR)/inputs.sha256
	$(run_equivalence)

equiv: $(EQUIV_DIR)/equivalent.log

# ======================================================================
# Checks
# ======================================================================

bench: $(RTL_READY)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

sim:
	$(run_simulation)

early: $(PLACED).odb
	signoff run $(CONFIG) --early $(PLACED).def

check-floorplan: $(PLACED).odb
	python3 scripts/check_floorplan.py $(PLACED).def $(FLOORPLAN_FLAGS)

# Every check runs, whatever fails first
ci:
	$(MAKE) --keep-going bench gate-enables eco-bench eco-gate-enables check-floorplan early equiv \
	    grade-bench grade-gate-enables grade-lane-formal grade-check-floorplan grade-early grade-equiv \
	    compact-check-floorplan compact-early compact-equiv \
	    lp-bench lp-gate-enables lp-check-floorplan lp-early lp-equiv \
	    lp-eco-bench lp-eco-gate-enables

# ======================================================================
# Own checks of the targets that sign-off does not measure
# ======================================================================

CHECK_DIR     := $(BUILD_DIR)/checks
SCAN_REPORT   := $(BUILD_DIR)/reports/scan_chains.rpt
FINAL_NETLIST := $(FINAL).v
FINAL_SPEF_SS := $(FINAL)_ss.spef
FINAL_SPEF_FF := $(FINAL)_ff.spef
CELL_LIB_DIR  := $(KIT_LIBS)/sky130_fd_sc_hd/lib
SRAM_TT_LIBS  := $(SRAM_MACROS:%=$(KIT_LIBS)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)
RCX_RULES     := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Scan flush and idle power take the final views once they exist, and the
# placed design before. The flow writes no typical SPEF, so idle power
# extracts the final layout with the nominal rules itself.
ifneq ($(wildcard $(FINAL_DEF)),)
CHECK_STAGE   ?= final
else
CHECK_STAGE   ?= placed
endif
ifeq ($(CHECK_STAGE),final)
CHECK_DEF     := $(FINAL_DEF)
CHECK_NETLIST := $(FINAL_NETLIST)
CHECK_INPUTS  := $(FINAL_DEF)
else
CHECK_DEF     := $(PLACED).def
CHECK_NETLIST := $(CHECK_DIR)/place.v
CHECK_INPUTS  := $(CHECK_NETLIST)
endif

.PHONY: scan-flush four-state gate-enables idle-power clock-tree-report checks picture path-table

# Netlist of the placed design with its scan ports
$(CHECK_DIR)/place.v: $(PLACED).odb scripts/scan_flush.tcl
	@mkdir -p $(@D)
	env LEFS="$(KIT_LEFS) $(SRAM_LEFS)" DEF=$(PLACED).def NETLIST_OUT=$@ \
	    $(REPORT_TOOL) -exit -no_init -no_splash scripts/scan_flush.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -n 5 $(@:.v=.log); exit 1; }

scan-flush: $(CHECK_INPUTS)
	python3 scripts/scan_flush.py --netlist $(CHECK_NETLIST) --chains $(SCAN_REPORT) \
	    --work $(CHECK_DIR)/scan_flush

four-state: $(RTL_READY)
	python3 scripts/four_state.py --design $(DESIGN_JSON) --work $(CHECK_DIR)/four_state

# The testbench runs again under a top that reads the root gate enables
# inside the design, which the testbench itself may not do.
gate-enables: $(RTL_READY)
	python3 scripts/gate_enables.py --design $(DESIGN_JSON) $(GATE_ENABLE_FLAGS) --work $(CHECK_DIR)/gate_enables

idle-power: $(CHECK_INPUTS) $(RTL_READY)
	env OPENROAD_EXE=$(POWER_TOOL) python3 scripts/idle_power.py --stage $(CHECK_STAGE) --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
	    --design $(DESIGN_JSON) \
	    --lefs "$(KIT_LEFS) $(SRAM_LEFS)" --libs "$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_TT_LIBS)" \
	    --sdc $(FUNC_SDC) --rc-script $(PLATFORM_DIR)/setRC.tcl --rcx-rules $(RCX_RULES).nom.calibre \
	    --work $(CHECK_DIR)/idle_power

clock-tree-report: $(FINAL_DEF)
	python3 scripts/clock_tree_report.py --def $(FINAL_DEF) --lefs "$(KIT_LEFS) $(SRAM_LEFS)" --sdc $(FUNC_SDC) \
	    --ss-libs "$(SLOW_LIB) $(SRAM_TT_LIBS)" --ss-spef $(FINAL_SPEF_SS) \
	    --ff-libs "$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_TT_LIBS)" --ff-spef $(FINAL_SPEF_FF) \
	    --work $(CHECK_DIR)/clock_tree

# Worst setup slack at ss of the path classes that the grade's plan
# lists, on the routed layout; sign-off's parasitics may be given instead
PATH_TABLE_SPEF ?= $(FINAL_SPEF_SS)

path-table: $(FINAL_DEF)
	env LEFS="$(KIT_LEFS) $(SRAM_LEFS)" LIBS="$(SLOW_LIB) $(SRAM_TT_LIBS)" DEF=$(FINAL_DEF) SDC=$(FUNC_SDC) \
	    SPEF=$(PATH_TABLE_SPEF) RESULT=$(BUILD_DIR)/reports/path_table.rpt \
	    $(REPORT_TOOL) -exit -no_init -no_splash scripts/path_table.tcl > $(BUILD_DIR)/reports/path_table.log 2>&1 \
	    || { tail -n 5 $(BUILD_DIR)/reports/path_table.log; exit 1; }
	cat $(BUILD_DIR)/reports/path_table.rpt

# Feed points of the assumed chip grid, compared with the committed copy
$(BUILD_DIR)/power.toml: $(FINAL_DEF) scripts/power_sources.py
	python3 scripts/power_sources.py --name $(REVISION).power.toml $(FINAL_DEF) $@

power-sources: $(BUILD_DIR)/power.toml
	cmp $< signoff/$(REVISION).power.toml

# Highlights need the GUI, which runs offscreen. Without -exit it would
# wait for input after an error.
picture: $(FINAL_DEF)
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) BUILD_DIR=$(BUILD_DIR) \
	    LAYOUT_PNG=$(BUILD_DIR)/reports/final.png DENSITY_PNG=$(BUILD_DIR)/reports/final_density.png \
	    openroad -gui -exit -no_init scripts/layout_picture.tcl > $(BUILD_DIR)/reports/picture.log 2>&1
	test -s $(BUILD_DIR)/reports/final.png
	test -s $(BUILD_DIR)/reports/final_density.png

# Every check runs, whatever fails first
checks:
	$(MAKE) --keep-going scan-flush four-state gate-enables idle-power clock-tree-report power-sources check-floorplan \
	    $(REVISION_CHECKS)

# The whole sign-off from a clean checkout: every level to GDS with its
# views, the command on each and the own checks. The six sign-off runs
# go three at a time, four threads each: six side by side took the 47 GB of
# the machine, and the kernel stopped two routing checks. The low-power
# revision's idle power is then held to the base revision's of the same
# run.
SIGNOFF_FLAGS   ?=
SIGNOFF_THREADS ?= 4

signoff: $(NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(BUILD_DIR)/power.toml
	$(MAKE) eco-final eco-gds $(ECO_DIR)/power.toml
	$(MAKE) REVISION=$(GRADE) final build/$(GRADE)/power.toml
	$(MAKE) REVISION=$(COMPACT) final build/$(COMPACT)/power.toml
	$(MAKE) REVISION=$(LP) final build/$(LP)/power.toml
	$(MAKE) REVISION=$(LP) eco-final eco-gds build/$(LP)_eco/power.toml
	$(MAKE) views eco-views
	$(MAKE) REVISION=$(GRADE) views
	$(MAKE) REVISION=$(COMPACT) views
	$(MAKE) REVISION=$(LP) views eco-views
	status=0; \
	$(MAKE) -j 3 --keep-going def-digest grade-def-digest compact-def-digest lp-def-digest eco-def-digest base-pins \
	    base-signoff eco-signoff grade-signoff compact-signoff lp-signoff lp-eco-signoff || status=1; \
	$(MAKE) lp-idle-compare lp-eco-idle-compare || status=1; \
	exit $$status

# Each revision's routed DEF is that of release 1.8, byte for byte, as
# is the guard revision's final DEF. The DEFs are built above; a
# prerequisite here would have this job check the stages' stamps while
# the own checks do.
def-digest:
	sha256sum --check signoff/$(REVISION).def.sha256

# The base revision's pins are those of release 1.3, whose PINS section
# the digest holds.
base-pins:
	sed -n '/^PINS /,/^END PINS/p' $(FINAL_DEF) | sha256sum --check signoff/$(DESIGN).pins.sha256

# Each revision's sign-off run and own checks, whatever fails first
.PHONY: def-digest base-pins base-signoff eco-signoff grade-signoff compact-signoff lp-signoff revision-signoff
base-signoff: revision-signoff

grade-signoff:
	$(MAKE) REVISION=$(GRADE) revision-signoff

compact-signoff:
	$(MAKE) REVISION=$(COMPACT) revision-signoff

lp-signoff:
	$(MAKE) REVISION=$(LP) revision-signoff

revision-signoff:
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) --keep-going checks check-views || status=1; \
	exit $$status

eco-signoff:
	status=0; \
	$(MAKE) eco-signoff-run || status=1; \
	$(MAKE) --keep-going eco-checks check-eco-views || status=1; \
	exit $$status

signoff-run:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Release: the same, with the command's release bars
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# ======================================================================
# 100 MHz speed grade
# ======================================================================

# Any target of the grade, such as grade-final or grade-checks
grade-%:
	$(MAKE) REVISION=$(GRADE) $*

# ======================================================================
# Compact derivative
# ======================================================================

# Any target of the derivative, such as compact-place or compact-checks
compact-%:
	$(MAKE) REVISION=$(COMPACT) $*

# ======================================================================
# Low-power revision
# ======================================================================

# Any target of the low-power revision, such as lp-final or lp-checks
lp-%:
	$(MAKE) REVISION=$(LP) $*

# ======================================================================
# Guard revision: the ECO on the base database
# ======================================================================

include eco/eco.mk

# ======================================================================
# Guard revision: function, own checks and sign-off
# ======================================================================

ECO_CONFIG    := signoff/$(REVISION)_eco.toml
ECO_DESIGN    ?= eco/design.json
ECO_CHECK_DIR := $(ECO_DIR)/checks

.PHONY: eco-bench eco-gate-enables eco-checks eco-signoff-run eco-scan-flush eco-four-state eco-idle-power \
    eco-clock-tree-report eco-power-sources eco-grid eco-check-floorplan eco-wiring eco-gds-layers eco-guard-paths \
    eco-island-gates eco-def-digest eco-picture

eco-bench: $(ECO_SRC)/patches.txt
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants

eco-gate-enables: $(ECO_SRC)/patches.txt
	python3 scripts/gate_enables.py --design $(ECO_DESIGN) --wrapper $(ECO_SRC)/tb/gate_enable_tb.sv \
	    --work $(ECO_CHECK_DIR)/gate_enables

# The chains are the base revision's.
eco-scan-flush: $(ECO_FINAL).def
	python3 scripts/scan_flush.py --netlist $(ECO_FINAL).v --chains $(SCAN_REPORT) \
	    --work $(ECO_CHECK_DIR)/scan_flush

eco-four-state: $(ECO_SRC)/patches.txt
	python3 scripts/four_state.py --design $(ECO_DESIGN) --work $(ECO_CHECK_DIR)/four_state

# Measured at GUARD = 0, as the specification asks
eco-idle-power: $(ECO_FINAL).def
	env OPENROAD_EXE=$(POWER_TOOL) python3 scripts/idle_power.py --stage final --netlist $(ECO_FINAL).v \
	    --def $(ECO_FINAL).def --design $(ECO_DESIGN) \
	    --lefs "$(KIT_LEFS) $(SRAM_LEFS)" --libs "$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_TT_LIBS)" \
	    --sdc $(FUNC_SDC) --rc-script $(PLATFORM_DIR)/setRC.tcl --rcx-rules $(RCX_RULES).nom.calibre \
	    --work $(ECO_CHECK_DIR)/idle_power

eco-clock-tree-report: $(ECO_FINAL).def
	python3 scripts/clock_tree_report.py --def $(ECO_FINAL).def --lefs "$(KIT_LEFS) $(SRAM_LEFS)" --sdc $(FUNC_SDC) \
	    --ss-libs "$(SLOW_LIB) $(SRAM_TT_LIBS)" --ss-spef $(ECO_FINAL)_ss.spef \
	    --ff-libs "$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_TT_LIBS)" --ff-spef $(ECO_FINAL)_ff.spef \
	    --work $(ECO_CHECK_DIR)/clock_tree

# The grid is frozen, so the feed points are those of the start revision.
$(ECO_DIR)/power.toml: $(ECO_FINAL).def scripts/power_sources.py
	python3 scripts/power_sources.py --name $(REVISION).power.toml $(ECO_FINAL).def $@

eco-power-sources: $(ECO_DIR)/power.toml
	cmp $< signoff/$(REVISION).power.toml

# Every supply wire of the ECO layout is one of the base layout's.
eco-grid: $(ECO_FINAL).def
	python3 scripts/check_frozen_grid.py --start $(FINAL_DEF) --final $(ECO_FINAL).def

# The spares are those of the start revision, the guard's ones among them.
eco-check-floorplan: $(ECO_FINAL).def
	python3 scripts/check_floorplan.py $(ECO_FINAL).def $(FLOORPLAN_FLAGS) --views $(BUILD_DIR)/views

# Every net outside the changed set, clock nets included, keeps the base
# revision's wiring.
eco-wiring: $(ECO_FINAL).def
	@mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/check_held_wiring.py --base $(FINAL_DEF) --revised $(ECO_FINAL).def --changed $(ECO_CHANGED) \
	    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --report $(ECO_CHECK_DIR)/held_wiring.rpt

# The masks that the guard revision changes, none up to li1
eco-gds-layers: $(ECO_FINAL).gds
	@mkdir -p $(ECO_CHECK_DIR)
	$(PYTHON_EXE) scripts/check_gds_layers.py --base $(FINAL_GDS) --revised $(ECO_FINAL).gds --top $(DESIGN) \
	    --threads 4 --report $(ECO_CHECK_DIR)/gds_layers.rpt

# Worst slack through the guard's cells, one corner a session
GUARD_PATHS := $(ECO_REPORTS)/guard_paths.rpt

eco-guard-paths: $(ECO_FINAL).def
	rm -f $(GUARD_PATHS)
	for corner in ss ff; do \
	    libs="$(SLOW_LIB)"; [ $$corner = ff ] && libs="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib"; \
	    env LEFS="$(KIT_LEFS) $(SRAM_LEFS)" LIBS="$$libs $(SRAM_TT_LIBS)" DEF=$(ECO_FINAL).def SDC=$(FUNC_SDC) \
	        SPEF=$(ECO_FINAL)_$$corner.spef CELLS=$(ECO_REPORTS)/eco_guard_cells.txt CORNER=$$corner RESULT=$(GUARD_PATHS) \
	        $(REPORT_TOOL) -exit -no_init -no_splash scripts/guard_paths.tcl > $(ECO_REPORTS)/guard_paths_$$corner.log 2>&1 \
	        || { tail -n 5 $(ECO_REPORTS)/guard_paths_$$corner.log; exit 1; }; \
	done
	cat $(GUARD_PATHS)

# Each island gate that the change opened takes the enable of the root
# gate that its settings name.
eco-island-gates: $(ECO_FINAL).def
	@mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/check_island_gates.py --def $(ECO_FINAL).def --settings eco/settings.tcl \
	    $(ECO_SETTINGS:%=--settings %) --report $(ECO_CHECK_DIR)/island_gates.rpt

# The guard revision's final DEF is that of release 1.8. The DEF is
# built by the sign-off job before this runs.
eco-def-digest:
	sha256sum --check signoff/$(REVISION)_eco.def.sha256

# The changed nets with the spares and island gates, over the whole die and
# around the spares. Highlights need the GUI, which runs offscreen.
eco-picture: $(ECO_FINAL).def
	env QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO_DIR) LAYOUT_DEF=$(ECO_FINAL).def CHANGED_NETS=$(ECO_CHANGED) \
	    GUARD_CELLS=$(ECO_REPORTS)/eco_guard_cells.txt LAYOUT_PNG=$(ECO_REPORTS)/eco_nets.png \
	    DETAIL_PNG=$(ECO_REPORTS)/eco_nets_detail.png \
	    openroad -gui -exit -no_init scripts/eco_picture.tcl > $(ECO_REPORTS)/eco_picture.log 2>&1
	test -s $(ECO_REPORTS)/eco_nets.png
	test -s $(ECO_REPORTS)/eco_nets_detail.png

# Every check runs, whatever fails first
eco-checks:
	$(MAKE) --keep-going eco-scan-flush eco-four-state eco-gate-enables eco-idle-power eco-clock-tree-report \
	    eco-power-sources eco-grid eco-check-floorplan eco-wiring eco-gds-layers eco-guard-paths eco-island-gates \
	    eco-equiv

eco-signoff-run:
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# ======================================================================
# Hand-off views
# ======================================================================

# The views of a routed revision go to handoff/ in its build folder, and
# the session logs with the run-time SDC to handoff_work/. The stand-alone
# SDC can be written elsewhere, as into a committed folder.
VIEW_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES    := func shift
VIEW_THREADS  ?= 2
VIEW_SCRIPTS  := $(call stage_files,views)
VIEWS_BUILD   ?= $(BUILD_DIR)
VIEWS_SDC_DIR ?= $(VIEWS_BUILD)/handoff

view_mode   = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))

# $(call run_views,BUILD,VIEW,LOG,SETTINGS)
define run_views
env BUILD_DIR=$(1) HANDOFF_DIR=$(1)/handoff WORK_DIR=$(1)/handoff_work VIEW=$(2) THREADS=$(VIEW_THREADS) $(4) \
    $(PNR) -exit -no_init -no_splash -threads $(VIEW_THREADS) -log $(3) flow/views.tcl > /dev/null \
    || { tail -n 20 $(3); exit 1; }
endef

# $(call handoff_views,TARGET,BUILD,SDC_DIR,SDC_STEM)
define handoff_views
$(1)_files := $(2)/handoff/$(DESIGN).gds $(2)/handoff/$(DESIGN).lef $(2)/handoff/$(DESIGN).v \
    $(2)/handoff/$(DESIGN).pg.v $(VIEW_CORNERS:%=$(2)/handoff/$(DESIGN)_%.spef) \
    $(VIEW_CORNERS:%=$(2)/handoff/$(DESIGN)_%.lib) $(VIEW_CORNERS:%=$(2)/handoff/$(DESIGN)_shift_%.lib) \
    $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(3)/$(DESIGN)_$(mode)_%.sdc))

$(2)/handoff/$(DESIGN).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/handoff/$(DESIGN).lef $(2)/handoff/$(DESIGN).v $(2)/handoff/$(DESIGN).pg.v \
    $(VIEW_CORNERS:%=$(2)/handoff/$(DESIGN)_%.spef) &: $(2)/final.odb $(VIEW_SCRIPTS)
	@mkdir -p $(2)/handoff $(2)/handoff_work
	$(call run_views,$(2),layout,$(2)/handoff_work/layout.log)

# Run-time copies of the mode SDC without their driving cells, which
# the timing model would count into every arc
$(2)/handoff_work/$(DESIGN)_%_model.sdc: constraints/$(4)_%.sdc
	@mkdir -p $$(@D)
	test $$$$(grep -c '^ *set_driving_cell' $$<) -eq 1
	sed '/^ *set_driving_cell/d' $$< > $$@

# Timing models, one session a corner. The functional ones keep the
# names of the first hand-off, without the mode.
$(VIEW_CORNERS:%=$(2)/handoff/$(DESIGN)_%.lib): $(2)/handoff/$(DESIGN)_%.lib: $(2)/handoff/$(DESIGN)_%.spef \
    $(2)/handoff_work/$(DESIGN)_func_model.sdc $(2)/final.odb $(SDC_HELPER) $(VIEW_SCRIPTS)
	$(call run_views,$(2),model,$(2)/handoff_work/model_func_$$*.log,CORNER=$$* \
	    SDC=$(2)/handoff_work/$(DESIGN)_func_model.sdc MODEL_OUT=$$@)
	test -s $$@

$(VIEW_CORNERS:%=$(2)/handoff/$(DESIGN)_shift_%.lib): $(2)/handoff/$(DESIGN)_shift_%.lib: $(2)/handoff/$(DESIGN)_%.spef \
    $(2)/handoff_work/$(DESIGN)_shift_model.sdc $(2)/final.odb $(SDC_HELPER) $(VIEW_SCRIPTS)
	$(call run_views,$(2),model,$(2)/handoff_work/model_shift_$$*.log,CORNER=$$* \
	    SDC=$(2)/handoff_work/$(DESIGN)_shift_model.sdc MODEL_OUT=$$@)
	test -s $$@

# The stem is MODE_CORNER
$(3)/$(DESIGN)_%.sdc: $(VIEW_CORNERS:%=$(2)/handoff/$(DESIGN)_%.spef) $(FUNC_SDC) $(SHIFT_SDC) \
    $(2)/final.odb $(SDC_HELPER) $(VIEW_SCRIPTS)
	@mkdir -p $$(@D) $(2)/handoff_work
	$(call run_views,$(2),constraints,$(2)/handoff_work/constraints_$$*.log,CORNER=$$(call view_corner,$$*) \
	    SDC=constraints/$(4)_$$(call view_mode,$$*).sdc SDC_OUT=$$@)
	test -s $$@

$(1): $$($(1)_files)

# Every check runs, whatever fails first
check-$(1): $$($(1)_files) $(2)/final.def
	@mkdir -p $(2)/checks/views
	status=0; \
	$(PYTHON_EXE) scripts/check_views_lef.py --lef $(2)/handoff/$(DESIGN).lef --gds $(2)/handoff/$(DESIGN).gds \
	    | tee $(2)/checks/views/abstract.rpt || status=1; \
	python3 scripts/check_views_arcs.py --def $(2)/final.def \
	    --lefs "$(KIT_LEFS) $(SRAM_MACROS:%=$(2)/views/%.lef)" --cell-lib-dir $(CELL_LIB_DIR) \
	    --sram-libs "$(SRAM_MACROS:%=$(2)/views/%_TT_1p8V_25C.lib)" \
	    --func-sdc $(2)/handoff_work/$(DESIGN)_func_model.sdc --shift-sdc $(2)/handoff_work/$(DESIGN)_shift_model.sdc \
	    --handoff $(2)/handoff --work $(2)/checks/views/arcs \
	    | tee $(2)/checks/views/arcs.rpt || status=1; \
	python3 scripts/check_views_constraints.py --def $(2)/final.def \
	    --lefs "$(KIT_LEFS) $(SRAM_MACROS:%=$(2)/views/%.lef)" --cell-lib-dir $(CELL_LIB_DIR) \
	    --sram-libs "$(SRAM_MACROS:%=$(2)/views/%_TT_1p8V_25C.lib)" \
	    --constraints constraints --sdc-stem $(4) --handoff $(2)/handoff --standalone $(3) \
	    --work $(2)/checks/views/constraints \
	    | tee $(2)/checks/views/constraints.rpt || status=1; \
	exit $$$$status

.PHONY: $(1) check-$(1)
endef

$(eval $(call handoff_views,views,$(VIEWS_BUILD),$(VIEWS_SDC_DIR),$(SDC_STEM)))
$(eval $(call handoff_views,eco-views,$(ECO_DIR),$(ECO_DIR)/handoff,$(DESIGN)))
