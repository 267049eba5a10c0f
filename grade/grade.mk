# ----------------------------------------------------------------------
# grade.mk  Sources of the 100 MHz speed grade
# ----------------------------------------------------------------------

# The grade's RTL is the frozen RTL with the patches in grade/, applied
# to a copy in the build folder. Bench and model are the frozen ones.
GRADE_SRC     := $(BUILD_DIR)/src
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))

RTL           := $(sort $(RTL:%=$(GRADE_SRC)/%) $(addprefix $(GRADE_SRC)/,$(filter rtl/%.sv,$(shell \
    sed -n 's|^+++ [^/]*/\([^ 	]*\).*|\1|p' $(GRADE_PATCHES)))))
RTL_READY     := $(GRADE_SRC)/patches.txt
DESIGN_JSON   := grade/design.json
REVISION_SETTINGS := flow/$(GRADE).tcl

# The grade has no spare cells.
SPARE_STAGE   :=

$(BUILD_DIR)/src.sha256: FORCE
	$(call stamp,$(sort $(wildcard rtl/*)) $(GRADE_PATCHES))

$(GRADE_SRC)/patches.txt: $(BUILD_DIR)/src.sha256
	test -n "$(GRADE_PATCHES)"
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	    patch -d $(GRADE_SRC) -p1 --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch; \
	done
	sha256sum $(GRADE_PATCHES) > $@

$(filter $(GRADE_SRC)/%,$(RTL)): $(GRADE_SRC)/patches.txt ;

.PHONY: grade-src
grade-src: $(GRADE_SRC)/patches.txt

# ======================================================================
# The grade's RTL against the frozen RTL
# ======================================================================

FROZEN_RTL  := $(sort $(wildcard rtl/*.sv))
FORMAL_DIR  := $(BUILD_DIR)/formal
FORMAL_TESTS := tests/formal
FORMAL_TOOL := sby

# The equivalence tool at the ports, with registers free. It gave no answer
# on the whole design (spec section 17.7), so no other target runs it.
rtl-equiv: $(RTL_READY) $(SRAM_LIBS)
	$(call run_rtl_equivalence,$(FROZEN_RTL),$(RTL),$(BUILD_DIR)/rtl_equivalence)

# A job runs in its own folder beside its copied files.
# $(call run_formal,SBY_FILE,TASK,DIR)
define run_formal
rm -rf $(3)
cd $(dir $(1)) && $(FORMAL_TOOL) -f -d $(abspath $(3)) $(notdir $(1)) $(2) > $(abspath $(3)).log 2>&1 \
    || { tail -n 20 $(abspath $(3)).log; exit 1; }
grep -q 'DONE (PASS' $(3).log
endef

# Lane lemmas on the lane's own functions, cut from its RTL, and a random
# run of the lane and the rounding against the frozen ones. The wiring copy
# swaps each compressor for (a + b, c), and the counts stop the rule if the
# RTL text no longer matches.
LANE_DIR := $(FORMAL_DIR)/lane

lane-formal: $(RTL_READY) $(wildcard $(FORMAL_TESTS)/lane_*)
	rm -rf $(LANE_DIR)
	mkdir -p $(LANE_DIR)
	awk '/^  \/\/ Partial products of a/{p=1} /^  \/\/ Operand registers/{p=0} p' $(GRADE_SRC)/rtl/bhp_lane.sv \
	    > $(LANE_DIR)/lane_functions.svh
	test $$(grep -c -e 'function automatic void partial_products' -e 'function automatic void compress' \
	    -e 'function automatic void reduce' $(LANE_DIR)/lane_functions.svh) -eq 3
	sed -e 's/^    sum = a ^ b ^ c;$$/    sum = a + b;/' \
	    -e 's/^    carry = ((a & b) | (a & c) | (b & c)) << 1;$$/    carry = c;/' \
	    $(LANE_DIR)/lane_functions.svh > $(LANE_DIR)/lane_functions_wiring.svh
	test $$(grep -c -e '^    sum = a + b;$$' -e '^    carry = c;$$' $(LANE_DIR)/lane_functions_wiring.svh) -eq 2
	cp $(FORMAL_TESTS)/lane_lemmas.sv $(FORMAL_TESTS)/lane_lemmas.sby $(LANE_DIR)/
	$(call run_formal,$(LANE_DIR)/lane_lemmas.sby,compress,$(LANE_DIR)/compress)
	$(call run_formal,$(LANE_DIR)/lane_lemmas.sby,wiring,$(LANE_DIR)/wiring)
	$(call run_check_sim,product_lemma,$(LANE_DIR)/lane_lemmas.sv,+incdir+$(LANE_DIR),$(LANE_DIR)/product.log)
	grep -q ' 0 failures' $(LANE_DIR)/product.log
	sed 's/^module bhp_lane /module lane_reference /' rtl/bhp_lane.sv > $(LANE_DIR)/lane_reference.sv
	sed 's/^module bhp_output /module output_reference /' rtl/bhp_output.sv > $(LANE_DIR)/output_reference.sv
	test $$(cat $(LANE_DIR)/*_reference.sv | grep -c -e '^module lane_reference ' -e '^module output_reference ') -eq 2
	$(call run_check_sim,lane_random_tb,$(FORMAL_TESTS)/lane_random_tb.sv $(FORMAL_TESTS)/lane_accumulator_check.sv \
	    $(LANE_DIR)/lane_reference.sv $(LANE_DIR)/output_reference.sv $(GRADE_SRC)/rtl/bhp_lane.sv \
	    $(GRADE_SRC)/rtl/bhp_output.sv,,$(LANE_DIR)/random.log)
	grep 'lane random run' $(LANE_DIR)/random.log

# The host side, bhp_ahb and bhp_regs, against the frozen one from a reset
# with every register at 0. The formal front end refuses the RTL's
# concurrent assertions, so the copies lose them.
HOST_DIR := $(FORMAL_DIR)/host

host-formal: $(RTL_READY) $(wildcard $(FORMAL_TESTS)/host_*)
	rm -rf $(HOST_DIR)
	mkdir -p $(HOST_DIR)
	sed -e 's/^module bhp_ahb /module bhp_ahb_golden /' -e '/assert property/d' rtl/bhp_ahb.sv \
	    > $(HOST_DIR)/bhp_ahb_golden.sv
	sed -e 's/^module bhp_regs /module bhp_regs_golden /' -e '/assert property/d' rtl/bhp_regs.sv \
	    > $(HOST_DIR)/bhp_regs_golden.sv
	test $$(cat $(HOST_DIR)/*_golden.sv | grep -c -e '^module bhp_ahb_golden ' -e '^module bhp_regs_golden ') -eq 2
	for file in bhp_ahb bhp_regs bhp_sync; do \
	    sed '/assert property/d' $(GRADE_SRC)/rtl/$$file.sv > $(HOST_DIR)/$$file.sv; \
	done
	cp $(FORMAL_TESTS)/host_check.sv $(FORMAL_TESTS)/host_check.sby $(FORMAL_TESTS)/host_unit.sv \
	    $(FORMAL_TESTS)/host_unit_golden.sv $(HOST_DIR)/
	$(call run_formal,$(HOST_DIR)/host_check.sby,,$(HOST_DIR)/pdr)

.PHONY: rtl-equiv lane-formal host-formal

# Own checks that only the grade has
REVISION_CHECKS := lane-formal host-formal
