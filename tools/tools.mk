# ----------------------------------------------------------------------
# tools.mk  Tool names and command lines of the build
# ----------------------------------------------------------------------

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version)

# ======================================================================
# Synthesis
# ======================================================================

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium

define run_synthesis
rm -f $(NETLIST)
mkdir -p $(SYNTH_DIR)
env THREADS=$(THREADS) SYNTH_DIR=$(SYNTH_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
    RTL_FILES="$(RTL)" SDC=$(FUNC_SDC) SRAM_LIBS="$(SRAM_LIBS)" \
    $(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
grep -E 'FLOW-04[06]' $(SYNTH_DIR)/synth.log
endef

# ======================================================================
# Layout stages
# ======================================================================

# The stage scripts take their paths from the environment. STAGE_IN and
# STAGE_OUT name databases without their extension.
# $(call run_layout,SCRIPT,STAGE_IN,STAGE_OUT)
define run_layout
rm -f $(3).odb $(3).def
env NETLIST=$(NETLIST) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) SCAN_EN_FREE=1 BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) \
    STAGE_IN=$(2) STAGE_OUT=$(3) \
    $(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $(3).log $(1) > /dev/null \
    || { tail -n 20 $(3).log; exit 1; }
test -s $(3).odb
test -s $(3).def
endef

EXPORT_SCRIPT := tools/export.tcl

# $(call run_export,DATABASE,NETLIST)
define run_export
env INPUT_DB=$(1) EQUIV_NETLIST=$(2) \
    $(PNR) -exit -no_init -no_splash -log $(2:.v=.log) $(EXPORT_SCRIPT) > /dev/null
endef

# ======================================================================
# Simulation
# ======================================================================

TEST ?= workload
SEED ?= 1

KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
              $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
              $(SRAM_MACROS:%=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/%.v)

define run_simulation
$(SIM) sim --top $(BENCH_TOP) --seed $(SEED) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    $(KIT_MODELS:%=-v %) $(RTL) $(BENCH) +test=$(TEST)
endef

# ======================================================================
# Equivalence
# ======================================================================

EQUIV_JOB := tools/eqcheck.yaml

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the resolved folder with its inputs one level down.
define run_equivalence
rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/equivalent.log
mkdir -p $(EQUIV_DIR)/in
$(SYNTH) ref --top $(DESIGN) --lib $(SLOW_LIB) $(SRAM_LIBS:%=--lib %) --remove-port scan_out \
    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|g' \
    -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(realpath $(SLOW_LIB) $(SRAM_LIBS)))|' \
    $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > equivalent.log 2>&1 \
    || { tail -n 20 equivalent.log; exit 1; }
grep 'Verdict' $(EQUIV_DIR)/equivalent.log
endef

# ======================================================================
# Equivalence of two RTL versions
# ======================================================================

EQUIV_RTL_JOB    := tools/eqcheck_rtl.yaml
EQUIV_RTL_SCRIPT := tools/fine_cells.ys
EQUIV_RTL_BUDGET ?= 600

# Both versions are written as references. The checker takes word cells
# in the golden alone, so the candidate's reference is lowered to gate
# cells first. Only exit 0 passes, and no answer (exit 2) fails the rule.
# $(call run_rtl_equivalence,GOLDEN_RTL,CANDIDATE_RTL,DIR)
define run_rtl_equivalence
rm -rf $(3)/in $(3)/equivalent.log
mkdir -p $(3)/in
$(SYNTH) ref --top $(DESIGN) --lib $(SLOW_LIB) $(SRAM_LIBS:%=--lib %) \
    --findings $(3)/in/golden.findings -o $(3)/in/golden.v $(1) > $(3)/golden.log 2>&1
$(SYNTH) ref --top $(DESIGN) --lib $(SLOW_LIB) $(SRAM_LIBS:%=--lib %) \
    --findings $(3)/in/candidate.findings --json $(3)/candidate.json \
    -o $(3)/candidate_word.v $(2) > $(3)/candidate.log 2>&1
cp $(3)/candidate_word.v.boxes $(3)/in/candidate.v.boxes
sed -e 's|@LIBS@|$(realpath $(SLOW_LIB) $(SRAM_LIBS))|' -e 's|@JSON@|$(3)/candidate.json|' \
    -e 's|@DESIGN@|$(DESIGN)|' -e 's|@OUT@|$(3)/in/candidate.v|' $(EQUIV_RTL_SCRIPT) > $(3)/fine_cells.ys
yosys -q -l $(3)/fine_cells.log $(3)/fine_cells.ys
sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|g' -e 's|@BUDGET@|$(EQUIV_RTL_BUDGET)|g' \
    -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(realpath $(SLOW_LIB) $(SRAM_LIBS)))|' \
    $(EQUIV_RTL_JOB) > $(3)/job.yaml
cd "$$(realpath $(3))" && $(EQUIV) --config job.yaml > equivalent.log 2>&1 \
    || { tail -n 20 equivalent.log; exit 1; }
grep 'Verdict' $(3)/equivalent.log
endef

# ======================================================================
# Own checks in simulation
# ======================================================================

# Simulation of an own check, which ends in $$fatal on a failure
# $(call run_check_sim,TOP,FILES,ARGS,LOG)
define run_check_sim
$(SIM) sim --top $(1) --seed $(SEED) --threads 1 --timescale 1ns/1ps $(3) $(2) > $(4) 2>&1 \
    || { tail -n 20 $(4); exit 1; }
endef

# ======================================================================
# Own checks
# ======================================================================

# Reports and netlist export of the own checks take OpenROAD's commands,
# so the place-and-route tool runs them.
REPORT_TOOL  := $(PNR)
OPENROAD_EXE := $(REPORT_TOOL)
export OPENROAD_EXE

# The power report reads its windows with tcllib's json package, which the
# router's Tcl lacks ("can't find package json"), so OpenROAD runs it.
POWER_TOOL := openroad

# Gate-level and four-state runs of the own checks, both in four states
# from X. The scripts fill in @TOP@, @FILES@ and @ARGS@.
SIM_THREADS ?= 2

GATE_SIM := $(SIM) sim --top @TOP@ --seed 1 --timescale 1ns/1ps --threads $(SIM_THREADS) \
    -DFUNCTIONAL -DUNIT_DELAY= $(KIT_MODELS:%=-v %) @FILES@ @ARGS@
FOUR_STATE_SIM := $(GATE_SIM)

# The power windows run the netlist in two states from a random start, as
# silicon starts. In four states the FIFO gate's enable is X until the entry
# registers are loaded, and the kit's flop model turns a symbol write under
# that unknown gated clock into X on sym_ready, although every value of the
# registers closes the gate.
POWER_SIM := $(GATE_SIM) --two-state=random:1 --two-state-module $(DESIGN)
export GATE_SIM FOUR_STATE_SIM POWER_SIM
