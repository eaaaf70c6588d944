BUILD_DIR ?= build/rxdsp
GRADE_DIR ?= build/grade
CHECK_DIR := $(BUILD_DIR)/checks
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# LAYOUT is a database or a DEF: the final layout once it exists, else the placed one.
FINAL_LAYOUT := $(BUILD_DIR)/final/rxdsp.def
ROUTED := $(wildcard $(FINAL_LAYOUT))
LAYOUT ?= $(if $(ROUTED),$(FINAL_LAYOUT),$(BUILD_DIR)/9_placed.odb)
SPEF ?= $(BUILD_DIR)/eco/spef/%CORNER%.spef
# The release's RTL and synthesis, version 1.4's patched copy
CHECK_RTL ?= $(PATCHED_RTL)
SYNTH_NETLIST ?= $(PATCH_SYNTH)
SYNTH_STAGES ?= $(dir $(SYNTH_NETLIST))stages
LAYOUT_NETLIST := $(CHECK_DIR)/$(notdir $(basename $(LAYOUT))).v

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS := tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v

# Before the clock tree, transitions are checked on data nets alone, and the clock checks wait.
CLOCK_CHECKS := $(if $(ROUTED),clock-tree grade-trunk)
TRANSITION_CLASSES ?= $(if $(ROUTED),data clock,data)

.PHONY: own-checks grade-transition grade-trunk clock-tree scan-shift reset-x reset-x-synth reset-x-layout \
        equivalence equivalence-synth equivalence-layout gate-activity

own-checks: check-floorplan grade-transition $(CLOCK_CHECKS) scan-shift reset-x equivalence gate-activity
	@echo "own checks passed on $(LAYOUT)"

# $(call own_check,NAME,COMMAND,PASS_LINE): a shell fragment that runs the command into its log,
# prints what the check printed, and passes only on exit 0 with the pass line in the log.
define own_check
mkdir -p $(CHECK_DIR); start=$$(date +%s); \
	if $(2) > $(CHECK_DIR)/$(1).log 2>&1 && grep -q "$(3)" $(CHECK_DIR)/$(1).log; then result=passed; else result=FAILED; fi; \
	grep -Ev '$(tool_chatter)' $(CHECK_DIR)/$(1).log | tail -40; \
	echo "$(1): $$result in $$(( $$(date +%s) - start )) s, log in $(CHECK_DIR)/$(1).log"; \
	test $$result = passed
endef

# GRADE AND CLOCK TREE
# One session a corner, and every corner runs before the verdict.
grade-transition: grade $(LAYOUT)
	@echo "transitions of $(TRANSITION_CLASSES) nets on $(LAYOUT)"
	@status=0; for corner in $(CORNERS); do \
		$(call own_check,grade-transition-$$corner,LAYOUT=$(LAYOUT) CORNER=$$corner SPEF=$(SPEF) \
			CLASSES="$(TRANSITION_CLASSES)" $(call analyze,checks/grade_transition.tcl),GRADE TRANSITION $$corner: PASS) \
		|| status=1; done; exit $$status

clock-tree: grade $(LAYOUT)
	@status=0; for corner in $(CORNERS); do \
		$(call own_check,clock-tree-$$corner,LAYOUT=$(LAYOUT) CORNER=$$corner SPEF=$(SPEF) \
			$(call analyze,checks/clock_tree.tcl),CLOCK TREE $$corner: PASS) \
		|| status=1; done; exit $$status

grade-trunk: grade $(LAYOUT)
	@$(call own_check,$@,LAYOUT=$(LAYOUT) $(call analyze,checks/grade_trunk.tcl),CLOCK TRUNK: PASS)

# NETLISTS
$(LAYOUT_NETLIST): $(LAYOUT) checks/write_netlist.tcl
	@mkdir -p $(CHECK_DIR)
	LAYOUT=$< NETLIST=$@ $(call analyze,checks/write_netlist.tcl) > $(CHECK_DIR)/write_netlist.log 2>&1

# SCAN SHIFT
# The chain lengths come from the netlist, traced from each scan_in through repeaters to scan_out.
$(CHECK_DIR)/scan_chains.args: $(LAYOUT_NETLIST) checks/scan_chains.py
	python3 checks/scan_chains.py $< $@

scan-shift: $(LAYOUT_NETLIST) $(CHECK_DIR)/scan_chains.args
	@$(call own_check,$@,$(call simulate,scan_shift_tb,$(CELL_MODELS) $(SRAM_MODELS) $(LAYOUT_NETLIST) \
		tests/scan/scan_shift_tb.sv) $$(cat $(CHECK_DIR)/scan_chains.args),SCAN SHIFT PASS)

# FOUR-STATE RESET
reset-x: reset-x-synth reset-x-layout

reset-x-synth: $(SYNTH_NETLIST)
	@$(call own_check,$@,$(call simulate,reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $< tests/reset/reset_x_tb.sv),RESET X PASS)

reset-x-layout: $(LAYOUT_NETLIST)
	@$(call own_check,$@,$(call simulate,reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS) $< tests/reset/reset_x_tb.sv),RESET X PASS)

# CLOCK-GATE ACTIVITY
# The adaptation unit's gates open only for a due update or a write of their own group. Sign-off runs
# the same bench on its flattened mutants, as an extra bench.
gate-activity: $(CHECK_RTL)
	@$(call own_check,$@,$(call simulate,rxdsp_gate_tb,$(CELL_MODELS) $(SRAM_MODELS) $(CHECK_RTL) \
		tests/gates/rxdsp_gate_tb.sv),BENCH PASS)

# EQUIVALENCE
equivalence: equivalence-synth equivalence-layout

equivalence-synth: $(SYNTH_NETLIST) $(CHECK_RTL)
	@$(call own_check,$@,$(call prove,$(CHECK_DIR)/prove_synth,$(SYNTH_NETLIST),$(SYNTH_STAGES)),$(proved))

equivalence-layout: $(LAYOUT_NETLIST) $(CHECK_RTL)
	@$(call own_check,$@,$(call prove,$(CHECK_DIR)/prove_layout,$(LAYOUT_NETLIST),$(SYNTH_STAGES)),$(proved))
