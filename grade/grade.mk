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

# At 10 ns the testbench's hclk meets only every second sym_clk edge, and
# three of its runs then miss their cases. The gate-enable check runs with
# hclk moved by one sym_clk period, where every run reaches them.
GATE_ENABLE_FLAGS := --top phase_gate_enable_tb --wrapper tb/gate_enable_tb.sv \
    --wrapper tests/shifted_hclk.sv --wrapper tests/phase_gate_enable_tb.sv
