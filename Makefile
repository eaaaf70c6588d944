include tools/tools.mk

BUILD_DIR := build/rxdsp
GRADE_DIR := build/grade
STAMP_DIR := $(BUILD_DIR)/stamps
LOG_DIR := $(BUILD_DIR)/logs
export BUILD_DIR GRADE_DIR

RTL_FILES ?= rtl/rxdsp_pkg.sv $(filter-out rtl/rxdsp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
KIT := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/sky130hd

SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
GRADE_FILES := $(GRADE_DIR)/rxdsp_grade.sdc $(GRADE_DIR)/clock_ndr.tcl \
	$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(GRADE_DIR)/lib/sky130_fd_sc_hd__$(corner).lib) \
	$(foreach sram,$(SRAMS),$(GRADE_DIR)/lib/$(sram)_TT_1p8V_25C.lib $(GRADE_DIR)/lef/$(sram).lef)
FLOW_LIBS := $(foreach sram,$(SRAMS),$(GRADE_DIR)/flow_lib/$(sram)_TT_1p8V_25C.lib)
CONSTRAINTS := $(wildcard flow/constraints/*.sdc)
STAGE_COMMON := flow/settings.tcl flow/stage.tcl $(LAYOUT_HOOKS) $(CONSTRAINTS) $(GRADE_FILES) $(FLOW_LIBS)

.PHONY: ci all grade synth floorplan macros taps pdn pins scan_swap place scan_stitch detail_place \
        cts cts_repair shift_repair global_route detail_route fill eco final views handoff handoff-check edge-drop trunk draw mend patched patch_synth patch clock-report check-routed signoff \
        check-floorplan early picture versions clean-layout FORCE
.DELETE_ON_ERROR:

all: check-floorplan

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so a stage
# runs again for a changed input and not for a touched one.
define content_stamp
$(STAMP_DIR)/$(1).sum: $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call timed,NAME,COMMAND): runs the command into its log and notes the wall time.
define timed
@mkdir -p $(LOG_DIR)
@echo "$(1): started, log in $(LOG_DIR)/$(1).log"
@start=$$(date +%s); \
	if $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/runtimes.txt; \
	else \
		tail -20 $(LOG_DIR)/$(1).log; exit 1; \
	fi
endef

# GRADE
$(eval $(call content_stamp,grade,flow/grade_setup.tcl $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(wildcard $(KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_*.lib) $(wildcard $(KIT)/sky130_sram_macros/lef/sky130_sram_1kbyte_*.lef) \
	$(PLATFORM)/lef/sky130_fd_sc_hd.tlef))
$(GRADE_FILES) &: $(STAMP_DIR)/grade.sum
	@mkdir -p $(BUILD_DIR)
	$(call timed,grade,tclsh flow/grade_setup.tcl $(GRADE_DIR))

# The grade's SRAM Liberty keeps the kit's 0.04 ns limit on address and mask pins, which no buffer
# meets at ss. Synthesis and layout read this copy, in which those pins take the grade's data limit,
# as sign-off's macro-pin exception holds them, so that repair does not chase the kit's limit. A kit
# without that limit stops the rule.
$(GRADE_DIR)/flow_lib/%.lib: $(GRADE_DIR)/lib/%.lib $(GRADE_DIR)/rxdsp_grade.sdc
	@mkdir -p $(@D)
	@limit=$$(awk '$$1 == "set_max_transition" && $$3 == "[current_design]" { print $$2 }' $(GRADE_DIR)/rxdsp_grade.sdc); \
	test -n "$$limit" && grep -Eq 'max_transition\s*:\s*0\.04\s*;' $< && \
	sed -E "s/(max_transition\s*:\s*)0\.04\s*;/\1$$limit ;/" $< > $@
grade: $(GRADE_FILES) $(FLOW_LIBS)

# SYNTHESIS
$(eval $(call content_stamp,synth,tools/synth.tcl $(RTL_FILES) $(CONSTRAINTS) $(GRADE_FILES) $(FLOW_LIBS)))
$(BUILD_DIR)/synth/rxdsp.v: $(STAMP_DIR)/synth.sum
	$(call timed,synth,$(call synthesize,$@,$(BUILD_DIR)/synth,$(RTL_FILES)))
synth: $(BUILD_DIR)/synth/rxdsp.v

# LAYOUT STAGES
# $(call stage,NAME,DATABASE,SCRIPT,INPUTS)
define stage
$(eval $(call content_stamp,$(1),$(3) $(STAGE_COMMON) $(4)))
$(BUILD_DIR)/$(2).odb: $(STAMP_DIR)/$(1).sum
	$$(call timed,$(1),$$(call lay_out,$(3)))
$(1): $(BUILD_DIR)/$(2).odb
endef

$(eval $(call stage,floorplan,1_floorplan,flow/floorplan.tcl,$(BUILD_DIR)/synth/rxdsp.v))
$(eval $(call stage,macros,2_macros,flow/macros.tcl,$(BUILD_DIR)/1_floorplan.odb))
$(eval $(call stage,taps,3_taps,flow/taps.tcl,$(BUILD_DIR)/2_macros.odb))
$(eval $(call stage,pdn,4_pdn,flow/pdn.tcl,$(BUILD_DIR)/3_taps.odb))
$(eval $(call stage,pins,5_pins,flow/pins.tcl,$(BUILD_DIR)/4_pdn.odb))
$(eval $(call stage,scan_swap,6_scan_swap,flow/scan_swap.tcl,$(BUILD_DIR)/5_pins.odb))
$(eval $(call stage,place,7_place,flow/place.tcl,$(BUILD_DIR)/6_scan_swap.odb))
$(eval $(call stage,scan_stitch,8_scan_stitch,flow/scan_stitch.tcl,$(BUILD_DIR)/7_place.odb))
$(eval $(call stage,detail_place,9_placed,flow/detail_place.tcl,$(BUILD_DIR)/8_scan_stitch.odb))
CLOCK_TREE := $(shell awk '$$1 == "set" && $$2 == "clock_tree" { print $$3 }' flow/settings.tcl)
CTS_SCRIPT := $(if $(filter designed,$(CLOCK_TREE)),flow/cts_designed.tcl,flow/cts.tcl)
$(eval $(call stage,cts,10_cts,$(CTS_SCRIPT),$(BUILD_DIR)/9_placed.odb))
$(eval $(call stage,cts_repair,11_cts_repair,flow/cts_repair.tcl,$(BUILD_DIR)/10_cts.odb))
$(eval $(call stage,shift_repair,12_shift_repair,flow/shift_repair.tcl,$(BUILD_DIR)/11_cts_repair.odb))
$(eval $(call stage,global_route,13_global_route,flow/global_route.tcl,$(BUILD_DIR)/12_shift_repair.odb))
$(eval $(call stage,detail_route,14_route,flow/detail_route.tcl,$(BUILD_DIR)/13_global_route.odb))
$(eval $(call stage,fill,15_fill,flow/fill.tcl,$(BUILD_DIR)/14_route.odb))
$(eval $(call stage,eco,16_eco,flow/eco.tcl,$(BUILD_DIR)/15_fill.odb flow/extract.tcl))

# FINAL OUTPUTS
# Version 1.0's layout is written from the ECO stage to final/, version 1.1's, the clock-trunk ECO's,
# to trunk/, version 1.2's, the drawn trunk's, to draw/ and version 1.3's, the mended trunk's, to mend/.
# Version 1.4, the release, is the logic and hold ECO's layout in patch/ (below), from which the
# hand-off is made with the patched copy's constraints.
FINAL_DIR := $(BUILD_DIR)/final
RELEASE_STAGE := 20_patch
RELEASE_DIR := $(BUILD_DIR)/patch
RELEASE_CONSTRAINTS := build/patched/flow/constraints
STREAM_LEFS := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach sram,$(SRAMS),$(GRADE_DIR)/lef/$(sram).lef)
STREAM_GDS := $(PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(sram).gds)

$(eval $(call content_stamp,final,flow/final.tcl $(STAGE_COMMON) $(BUILD_DIR)/16_eco.odb))
$(FINAL_DIR)/rxdsp.def $(FINAL_DIR)/rxdsp.v $(FINAL_DIR)/rxdsp_pg.v &: $(STAMP_DIR)/final.sum
	$(call timed,final,$(call lay_out,flow/final.tcl))

$(FINAL_DIR)/rxdsp.gds: $(FINAL_DIR)/rxdsp.def flow/stream.py
	$(call timed,stream,$(PYTHON_EXE) flow/stream.py $< $@ $(PLATFORM)/sky130hd.lyt $(STREAM_LEFS) -- $(STREAM_GDS))

$(FINAL_DIR)/rxdsp.png: $(FINAL_DIR)/rxdsp.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

final: $(FINAL_DIR)/rxdsp.def $(FINAL_DIR)/rxdsp.v $(FINAL_DIR)/rxdsp.gds $(FINAL_DIR)/rxdsp.png

# The README's picture, 720 pixels wide, is committed: the units' registers and the symbol clock
# tree above its leaves.
doc/layout.png: $(RELEASE_DIR)/rxdsp.def flow/unit_picture.py
	python3 flow/unit_picture.py $< $@ 720

# HAND-OFF VIEWS
# One session a corner: with several corners loaded, a timing view takes the slow clock-to-output at
# the fast corner too.
VIEWS_DIR := $(BUILD_DIR)/views
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_SDC := $(addprefix $(VIEWS_DIR)/sdc/,$(notdir $(CONSTRAINTS)) rxdsp_grade.sdc)
RELEASE_SDC := $(addprefix $(RELEASE_CONSTRAINTS)/,$(notdir $(CONSTRAINTS)))

$(VIEWS_DIR)/rxdsp_%.lib $(VIEWS_DIR)/rxdsp_%.spef: $(BUILD_DIR)/$(RELEASE_STAGE).odb flow/views.tcl $(RELEASE_SDC)
	$(call timed,views_$*,VIEW_CORNER=$* RELEASE_STAGE=$(RELEASE_STAGE) RELEASE_DIR=$(RELEASE_DIR) \
		CONSTRAINTS_DIR=$(RELEASE_CONSTRAINTS) $(call lay_out,flow/views.tcl))
$(VIEWS_DIR)/rxdsp.lef $(VIEWS_DIR)/rxdsp.v: $(VIEWS_DIR)/rxdsp_ss_100C_1v60.lib
$(VIEWS_DIR)/sdc/%.sdc: $(RELEASE_CONSTRAINTS)/%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/sdc/rxdsp_grade.sdc: $(GRADE_DIR)/rxdsp_grade.sdc
	@mkdir -p $(@D)
	cp $< $@

views: $(foreach corner,$(CORNERS),$(VIEWS_DIR)/rxdsp_$(corner).lib $(VIEWS_DIR)/rxdsp_$(corner).spef) \
	$(VIEWS_DIR)/rxdsp.lef $(VIEWS_DIR)/rxdsp.v $(VIEW_SDC)

# HAND-OFF
# The views, the final layout and netlists, the constraints of each mode and corner with every value
# resolved, the pin table and the grade set-up, in one folder with a README.
HANDOFF_DIR := $(BUILD_DIR)/handoff
MODES := func shift
HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/sdc/rxdsp_$(mode)_$(corner).sdc))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,rxdsp.gds rxdsp.def rxdsp.lef rxdsp.v rxdsp_pg.v pins.rst grade/grade_setup.tcl) \
	$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/lib/rxdsp_$(corner).lib $(HANDOFF_DIR)/spef/rxdsp_$(corner).spef) \
	$(HANDOFF_SDC)

# $(call copy_timed,NAME,FROM,TO)
copy_timed = $(call timed,handoff_$(1),sh -c 'mkdir -p $(dir $(3)) && cp $(2) $(3).new && mv $(3).new $(3)')

$(HANDOFF_DIR)/rxdsp.gds: $(RELEASE_DIR)/rxdsp.gds
	$(call copy_timed,gds,$<,$@)
$(HANDOFF_DIR)/rxdsp.def: $(RELEASE_DIR)/rxdsp.def
	$(call copy_timed,def,$<,$@)
$(HANDOFF_DIR)/rxdsp.v: $(RELEASE_DIR)/rxdsp.v
	$(call copy_timed,netlist,$<,$@)
$(HANDOFF_DIR)/rxdsp_pg.v: $(RELEASE_DIR)/rxdsp_pg.v
	$(call copy_timed,netlist_pg,$<,$@)
$(HANDOFF_DIR)/lib/rxdsp_%.lib: $(VIEWS_DIR)/rxdsp_%.lib
	$(call copy_timed,lib_$*,$<,$@)
$(HANDOFF_DIR)/spef/rxdsp_%.spef: $(VIEWS_DIR)/rxdsp_%.spef
	$(call copy_timed,spef_$*,$<,$@)
$(HANDOFF_DIR)/grade/grade_setup.tcl: flow/grade_setup.tcl
	$(call copy_timed,grade_setup,$<,$@)

# The abstract must carry every pin of the DEF as placed, both supplies and an obstruction on each
# routing layer.
$(HANDOFF_DIR)/rxdsp.lef: $(VIEWS_DIR)/rxdsp.lef $(RELEASE_DIR)/rxdsp.def flow/check_handoff.py flow/pin_table.py
	python3 flow/check_handoff.py lef $< $(RELEASE_DIR)/rxdsp.def
	$(call copy_timed,lef,$<,$@)

$(HANDOFF_DIR)/pins.rst: $(RELEASE_DIR)/rxdsp.def flow/pin_table.py
	@mkdir -p $(@D)
	python3 flow/pin_table.py $< > $@.new && mv $@.new $@

define handoff_sdc
$(HANDOFF_DIR)/sdc/rxdsp_$(1)_$(2).sdc: $(BUILD_DIR)/$(RELEASE_STAGE).odb $(VIEWS_DIR)/rxdsp_$(2).spef flow/handoff_sdc.tcl \
		flow/check_handoff.py $(RELEASE_SDC) $(GRADE_FILES)
	@mkdir -p $$(@D)
	$$(call timed,handoff_sdc_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$$@.new RELEASE_STAGE=$(RELEASE_STAGE) \
		CONSTRAINTS_DIR=$(RELEASE_CONSTRAINTS) $$(call lay_out,flow/handoff_sdc.tcl))
	python3 flow/check_handoff.py sdc $$@.new
	mv $$@.new $$@
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

$(HANDOFF_DIR)/README: $(HANDOFF_FILES) flow/handoff_readme.py
	$(call timed,handoff_readme,python3 flow/handoff_readme.py $(HANDOFF_DIR) $(BUILD_DIR)/$(RELEASE_STAGE).odb)

handoff: $(HANDOFF_DIR)/README

# Every view read back in a session of its own, the netlists and constraints on the kit's Liberty alone.
# $(call read_back,NAME,ENVIRONMENT)
define read_back
log=$(LOG_DIR)/handoff_check_$(1).log; \
	if $(2) $(call analyze,flow/handoff_check.tcl) > $$log 2>&1 && grep -q '^PASS' $$log; then \
		grep -Ev '$(tool_chatter)' $$log; \
	else \
		grep -Ev '$(tool_chatter)' $$log | tail -20; echo "handoff_check_$(1): FAILED, log in $$log"; status=1; \
	fi
endef

handoff-check: handoff
	@mkdir -p $(LOG_DIR); status=0; \
	$(call read_back,lef,CHECK_VIEW=lef CHECK_FILE=$(HANDOFF_DIR)/rxdsp.lef); \
	for corner in $(CORNERS); do \
		$(call read_back,lib_$$corner,CHECK_VIEW=lib CHECK_FILE=$(HANDOFF_DIR)/lib/rxdsp_$$corner.lib); \
	done; \
	python3 flow/check_handoff.py lib $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(HANDOFF_DIR)/lib/rxdsp_$(corner).lib) \
		|| { echo "handoff_check_lib_order: FAILED"; status=1; }; \
	for netlist in rxdsp rxdsp_pg; do \
		$(call read_back,$$netlist,CHECK_VIEW=netlist CHECK_FILE=$(HANDOFF_DIR)/$$netlist.v \
			CHECK_NETLIST=$(HANDOFF_DIR)/$$netlist.v CHECK_CORNER=$(firstword $(CORNERS))); \
	done; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
		$(call read_back,sdc_$${mode}_$$corner,CHECK_VIEW=sdc CHECK_FILE=$(HANDOFF_DIR)/sdc/rxdsp_$${mode}_$$corner.sdc \
			CHECK_NETLIST=$(HANDOFF_DIR)/rxdsp.v CHECK_CORNER=$$corner); \
	done; done; \
	exit $$status

# CLOCK-TRUNK ECO
# Version 1.1 mends the clock trunk of 1.0's routed database by metal alone: widening in place, the
# trunk nets still off the rule and their neighbours routed again with antenna bridges, widening again,
# then the router's check and the extraction of the three corners. 1.0's stages above are untouched,
# so make still rebuilds its final DEF.
TRUNK_DIR := $(BUILD_DIR)/trunk
TRUNK_ECO_DIR := $(BUILD_DIR)/trunk_eco
TRUNK_COMMON := flow/trunk_wires.tcl $(STAGE_COMMON)

# $(call trunk_step,NAME,SCRIPT,FROM,TO,SETTINGS)
define trunk_step
$(eval $(call content_stamp,trunk_$(1),$(2) $(TRUNK_COMMON) $(BUILD_DIR)/$(3).odb))
$(TRUNK_ECO_DIR)/$(4).odb: $(STAMP_DIR)/trunk_$(1).sum
	@mkdir -p $(TRUNK_ECO_DIR)
	$$(call timed,trunk_$(1),TRUNK_FROM=$(3) TRUNK_TO=$(4) TRUNK_TIMING=0 $(5) $$(call lay_out,$(2)))
endef
$(eval $(call trunk_step,widen,flow/trunk_widen.tcl,16_eco,widen,))
$(eval $(call trunk_step,reroute,flow/trunk_reroute.tcl,trunk_eco/widen,reroute,TRUNK_NEIGHBOURS=1))
$(eval $(call trunk_step,rewiden,flow/trunk_widen.tcl,trunk_eco/reroute,reroute_widen,))
$(eval $(call trunk_step,clear,flow/trunk_clear.tcl,trunk_eco/reroute_widen,clear,))
$(eval $(call trunk_step,clear_widen,flow/trunk_widen.tcl,trunk_eco/clear,clear_widen,))
$(eval $(call trunk_step,clear2,flow/trunk_clear.tcl,trunk_eco/clear_widen,clear2,))
$(eval $(call trunk_step,clear2_widen,flow/trunk_widen.tcl,trunk_eco/clear2,clear2_widen,))
TRUNK_LAST := trunk_eco/clear2_widen

$(eval $(call content_stamp,trunk_finish,flow/trunk_finish.tcl flow/extract.tcl $(TRUNK_COMMON) $(BUILD_DIR)/$(TRUNK_LAST).odb))
$(BUILD_DIR)/17_trunk.odb $(TRUNK_DIR)/spef/ss_100C_1v60.spef &: $(STAMP_DIR)/trunk_finish.sum
	$(call timed,trunk_finish,TRUNK_FROM=$(TRUNK_LAST) $(call lay_out,flow/trunk_finish.tcl))

$(eval $(call content_stamp,trunk_final,flow/trunk_final.tcl $(STAGE_COMMON) $(BUILD_DIR)/17_trunk.odb))
$(TRUNK_DIR)/rxdsp.def $(TRUNK_DIR)/rxdsp.v $(TRUNK_DIR)/rxdsp_pg.v &: $(STAMP_DIR)/trunk_final.sum
	$(call timed,trunk_final,$(call lay_out,flow/trunk_final.tcl))

$(TRUNK_DIR)/rxdsp.gds: $(TRUNK_DIR)/rxdsp.def flow/stream.py
	$(call timed,trunk_stream,$(PYTHON_EXE) flow/stream.py $< $@ $(PLATFORM)/sky130hd.lyt $(STREAM_LEFS) -- $(STREAM_GDS))

trunk: $(TRUNK_DIR)/rxdsp.def $(TRUNK_DIR)/rxdsp.v $(TRUNK_DIR)/rxdsp.gds

# DRAWN TRUNK
# Version 1.2 starts from 1.1's routed database. flow/trunk_draw.tcl takes out the trunk wire that the
# grade's rule refuses and joins the parts again by rule wire and via stacks that it draws itself; no
# trunk net is handed to the router. Where only signal wire on met4 or met5 stands in the way, the path
# pushes it aside: flow/trunk_scratch.tcl routes those signal nets again in a scratch session from the
# drawn DEF, with every other net held as special wire and the trunk held grown by the rule's spacing,
# and flow/trunk_splice.tcl writes their wiring into the drawn database and runs the router's check.
# Then the extraction of the three corners, 18_draw, and draw/rxdsp.def, .v and .gds, as for 1.1.
DRAW_DIR := $(BUILD_DIR)/draw
DRAW_COMMON := flow/trunk_items.tcl $(TRUNK_COMMON)

# The drawing, the scratch route and the splice run in rounds: the splice step's timing guard holds
# back the changed nets that bring a path within its margin (draw_exclude.txt), and the next round
# draws again from 1.1's database without them, until a round holds nothing back.
DRAW_SCRIPTS := flow/trunk_draw.tcl flow/trunk_scratch.tcl flow/trunk_splice.tcl flow/extract.tcl
$(eval $(call content_stamp,trunk_draw,$(DRAW_SCRIPTS) $(DRAW_COMMON) $(BUILD_DIR)/17_trunk.odb))
$(TRUNK_ECO_DIR)/spliced.odb: $(STAMP_DIR)/trunk_draw.sum
	@mkdir -p $(TRUNK_ECO_DIR) $(LOG_DIR)
	@rm -f $(TRUNK_ECO_DIR)/draw_exclude.txt $(TRUNK_ECO_DIR)/guard_clean
	@start=$$(date +%s); \
	for round in 1 2 3 4 5 6; do \
		for step in draw scratch splice; do \
			echo "trunk_$$step, round $$round: started, log in $(LOG_DIR)/trunk_$${step}_$$round.log"; \
			TRUNK_FROM=17_trunk TRUNK_TO=draw $(call lay_out,flow/trunk_$$step.tcl) \
				> $(LOG_DIR)/trunk_$${step}_$$round.log 2>&1 || { tail -20 $(LOG_DIR)/trunk_$${step}_$$round.log; exit 1; }; \
		done; \
		grep '^timing guard' $(LOG_DIR)/trunk_splice_$$round.log; \
		cp $(TRUNK_ECO_DIR)/draw_nets.txt $(TRUNK_ECO_DIR)/draw_nets_$$round.txt; \
		cp $(TRUNK_ECO_DIR)/spliced.txt $(TRUNK_ECO_DIR)/spliced_$$round.txt; \
		if [ -f $(TRUNK_ECO_DIR)/guard_clean ]; then \
			echo "trunk_draw $$(( $$(date +%s) - start )) s, $$round rounds" >> $(BUILD_DIR)/runtimes.txt; exit 0; \
		fi; \
	done; \
	echo "the timing guard held nets back in each of 6 rounds"; exit 1

$(eval $(call content_stamp,draw_finish,flow/trunk_finish.tcl flow/extract.tcl $(TRUNK_COMMON) $(TRUNK_ECO_DIR)/spliced.odb))
$(BUILD_DIR)/18_draw.odb $(DRAW_DIR)/spef/ss_100C_1v60.spef &: $(STAMP_DIR)/draw_finish.sum
	$(call timed,draw_finish,TRUNK_FROM=trunk_eco/spliced TRUNK_STAGE=18_draw TRUNK_DIR=$(DRAW_DIR) $(call lay_out,flow/trunk_finish.tcl))

$(eval $(call content_stamp,draw_final,flow/trunk_final.tcl $(STAGE_COMMON) $(BUILD_DIR)/18_draw.odb))
$(DRAW_DIR)/rxdsp.def $(DRAW_DIR)/rxdsp.v $(DRAW_DIR)/rxdsp_pg.v &: $(STAMP_DIR)/draw_final.sum
	$(call timed,draw_final,TRUNK_STAGE=18_draw TRUNK_DIR=$(DRAW_DIR) $(call lay_out,flow/trunk_final.tcl))

$(DRAW_DIR)/rxdsp.gds: $(DRAW_DIR)/rxdsp.def flow/stream.py
	$(call timed,draw_stream,$(PYTHON_EXE) flow/stream.py $< $@ $(PLATFORM)/sky130hd.lyt $(STREAM_LEFS) -- $(STREAM_GDS))

draw: $(DRAW_DIR)/rxdsp.def $(DRAW_DIR)/rxdsp.v $(DRAW_DIR)/rxdsp.gds

# MENDED TRUNK
# Version 1.3 starts from 1.2's routed database (18_draw), a placement and metal ECO with the changes
# that flow/trunk_mend_settings.tcl lists. flow/trunk_move.tcl moves the named cells, with the fill
# cells that make room for them, and pulls a met5 line end back; then the draw, scratch and splice
# sessions of 1.2 run in rounds in mend_eco/, with the settings' pins drawn again from their own shape,
# 1.2's extraction for the setup slack of pushed nets, and the moved cells' nets routed again with
# the trunk held. Then the extraction, 19_mend, and mend/rxdsp.def, .v and .gds.
MEND_DIR := $(BUILD_DIR)/mend
MEND_ECO_DIR := $(BUILD_DIR)/mend_eco
MEND_ENV := TRUNK_ECO=mend_eco DRAW_SETTINGS=flow/trunk_mend_settings.tcl DRAW_SLACK_SPEF=$(DRAW_DIR)/spef/ss_100C_1v60.spef
$(eval $(call content_stamp,trunk_mend,flow/trunk_move.tcl flow/trunk_mend_settings.tcl $(DRAW_SCRIPTS) $(DRAW_COMMON) \
	$(BUILD_DIR)/18_draw.odb $(DRAW_DIR)/spef/ss_100C_1v60.spef))
$(MEND_ECO_DIR)/spliced.odb: $(STAMP_DIR)/trunk_mend.sum
	@mkdir -p $(MEND_ECO_DIR) $(LOG_DIR)
	@rm -f $(MEND_ECO_DIR)/draw_exclude.txt $(MEND_ECO_DIR)/guard_clean
	@start=$$(date +%s); \
	echo "trunk_move: started, log in $(LOG_DIR)/trunk_move.log"; \
	TRUNK_FROM=18_draw $(MEND_ENV) $(call lay_out,flow/trunk_move.tcl) > $(LOG_DIR)/trunk_move.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/trunk_move.log; exit 1; }; \
	for round in 1 2 3 4 5 6; do \
		for step in draw scratch splice; do \
			echo "mend_$$step, round $$round: started, log in $(LOG_DIR)/mend_$${step}_$$round.log"; \
			TRUNK_FROM=mend_eco/moved TRUNK_TO=draw $(MEND_ENV) $(call lay_out,flow/trunk_$$step.tcl) \
				> $(LOG_DIR)/mend_$${step}_$$round.log 2>&1 || { tail -20 $(LOG_DIR)/mend_$${step}_$$round.log; exit 1; }; \
		done; \
		grep '^timing guard' $(LOG_DIR)/mend_splice_$$round.log; \
		cp $(MEND_ECO_DIR)/draw_nets.txt $(MEND_ECO_DIR)/draw_nets_$$round.txt; \
		cp $(MEND_ECO_DIR)/spliced.txt $(MEND_ECO_DIR)/spliced_$$round.txt; \
		if [ -f $(MEND_ECO_DIR)/guard_clean ]; then \
			echo "trunk_mend $$(( $$(date +%s) - start )) s, $$round rounds" >> $(BUILD_DIR)/runtimes.txt; exit 0; \
		fi; \
	done; \
	echo "the timing guard held nets back in each of 6 rounds"; exit 1

$(eval $(call content_stamp,mend_finish,flow/trunk_finish.tcl flow/extract.tcl $(TRUNK_COMMON) $(MEND_ECO_DIR)/spliced.odb))
$(BUILD_DIR)/19_mend.odb $(MEND_DIR)/spef/ss_100C_1v60.spef &: $(STAMP_DIR)/mend_finish.sum
	$(call timed,mend_finish,TRUNK_FROM=mend_eco/spliced TRUNK_STAGE=19_mend TRUNK_DIR=$(MEND_DIR) $(call lay_out,flow/trunk_finish.tcl))

$(eval $(call content_stamp,mend_final,flow/trunk_final.tcl $(STAGE_COMMON) $(BUILD_DIR)/19_mend.odb))
$(MEND_DIR)/rxdsp.def $(MEND_DIR)/rxdsp.v $(MEND_DIR)/rxdsp_pg.v &: $(STAMP_DIR)/mend_final.sum
	$(call timed,mend_final,TRUNK_STAGE=19_mend TRUNK_DIR=$(MEND_DIR) $(call lay_out,flow/trunk_final.tcl))

$(MEND_DIR)/rxdsp.gds: $(MEND_DIR)/rxdsp.def flow/stream.py
	$(call timed,mend_stream,$(PYTHON_EXE) flow/stream.py $< $@ $(PLATFORM)/sky130hd.lyt $(STREAM_LEFS) -- $(STREAM_GDS))

mend: $(MEND_DIR)/rxdsp.def $(MEND_DIR)/rxdsp.v $(MEND_DIR)/rxdsp.gds

# VERSION 1.4
# Version 1.0's RTL, bench and constraints stay as they are, so that make rebuilds the layouts of 1.0 to
# 1.3. Version 1.4's changes are patches in eco/, applied to a copy in build/patched: the adaptation
# unit's due flags (rtl.patch), the bench's test of them (bench.patch) and the shift mode's timing of
# the two clocks as one tester clock (constraints.patch). The copy's design.json names the copy.
PATCHED := build/patched
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
PATCHED_RTL := $(addprefix $(PATCHED)/,$(RTL_FILES))
PATCHED_CONSTRAINTS := $(PATCHED)/flow/constraints
$(eval $(call content_stamp,patched,$(ECO_PATCHES) flow/patched_design.py design.json \
	$(sort $(shell find rtl tb tests flow/constraints -type f))))
PATCHED_SDC := $(addprefix $(PATCHED_CONSTRAINTS)/,$(notdir $(CONSTRAINTS)))
$(PATCHED)/design.json $(PATCHED_RTL) $(PATCHED_SDC) &: $(STAMP_DIR)/patched.sum
	rm -rf $(PATCHED)
	mkdir -p $(PATCHED)/flow
	cp -r rtl tb tests design.json $(PATCHED)/
	cp -r flow/constraints $(PATCHED)/flow/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(PATCHED) < $$patch || exit 1; done
	python3 flow/patched_design.py $(PATCHED)
patched: $(PATCHED)/design.json

# The copy's function-mode constraints time the same paths as 1.0's, which synthesis reads.
PATCH_SYNTH := $(BUILD_DIR)/patch_synth/rxdsp.v
$(eval $(call content_stamp,patch_synth,tools/synth.tcl $(PATCHED_RTL) $(CONSTRAINTS) $(GRADE_FILES) $(FLOW_LIBS)))
$(PATCH_SYNTH): $(STAMP_DIR)/patch_synth.sum
	$(call timed,patch_synth,$(call synthesize,$@,$(BUILD_DIR)/patch_synth,$(PATCHED_RTL)))
patch_synth: $(PATCH_SYNTH)

# VERSION 1.4 LAYOUT
# A logic and hold ECO on 1.3's routed database. flow/patch_cones.py lists the patched netlist's new
# due logic. flow/patch_logic.tcl copies it in, takes out the old due registers and their input logic
# and repairs setup on the copy alone; flow/patch_hold.tcl repairs hold in the shift mode with delay
# cells and places the new cells among locked ones. The
# changed nets, and the nets whose li1 or met1 wire crosses a new or rewired cell
# (flow/patch_blockers.py), are routed in a scratch session as in 1.2, with every other net held and
# the trunk held grown by its rule, and spliced in. flow/patch_trim.tcl then sizes the copy for setup on
# the extracted routed layout, and its changed nets are routed and spliced in the same way, twice. Then the
# extraction, 20_patch, and patch/rxdsp.def, .v and .gds.
PATCH_DIR := $(BUILD_DIR)/patch
PATCH_ECO_DIR := $(BUILD_DIR)/patch_eco
PATCH_ENV := TRUNK_ECO=patch_eco PATCHED_CONSTRAINTS=$(PATCHED_CONSTRAINTS)

$(PATCH_ECO_DIR)/plan.txt: $(PATCH_SYNTH) $(BUILD_DIR)/synth/rxdsp.v flow/patch_cones.py $(GRADE_FILES)
	@mkdir -p $(@D)
	python3 flow/patch_cones.py $< $(BUILD_DIR)/synth/rxdsp.v $(GRADE_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $@

$(eval $(call content_stamp,patch_logic,flow/patch_logic.tcl $(TRUNK_COMMON) $(PATCHED_SDC) \
	$(PATCH_ECO_DIR)/plan.txt $(BUILD_DIR)/19_mend.odb $(MEND_DIR)/spef/ss_100C_1v60.spef))
$(PATCH_ECO_DIR)/logic.odb: $(STAMP_DIR)/patch_logic.sum
	$(call timed,patch_logic,$(PATCH_ENV) $(call lay_out,flow/patch_logic.tcl))

$(eval $(call content_stamp,patch_hold,flow/patch_hold.tcl flow/patch_place.tcl flow/patch_blockers.py $(TRUNK_COMMON) $(PATCHED_SDC) \
	$(PATCH_ECO_DIR)/logic.odb $(MEND_DIR)/spef/ss_100C_1v60.spef))
$(PATCH_ECO_DIR)/placed.odb: $(STAMP_DIR)/patch_hold.sum
	$(call timed,patch_hold,$(PATCH_ENV) $(call lay_out,flow/patch_hold.tcl))
	python3 flow/patch_blockers.py $(PATCH_ECO_DIR)/draw.def $(PATCH_ECO_DIR)/draw_victims.txt $(PATCH_ECO_DIR)/draw_trunk.txt \
		$(PATCH_ECO_DIR)/patch.txt $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef

$(eval $(call content_stamp,patch_route,flow/patch_scratch.tcl flow/patch_splice.tcl $(DRAW_COMMON) $(PATCH_ECO_DIR)/placed.odb))
$(PATCH_ECO_DIR)/spliced.odb: $(STAMP_DIR)/patch_route.sum
	$(call timed,patch_scratch,$(PATCH_ENV) $(call lay_out,flow/patch_scratch.tcl))
	$(call timed,patch_splice,$(PATCH_ENV) $(call lay_out,flow/patch_splice.tcl))

PATCH_TRIM_DIR := $(BUILD_DIR)/patch_trim
$(eval $(call content_stamp,patch_trim,flow/patch_trim.tcl flow/patch_place.tcl flow/patch_blockers.py flow/extract.tcl \
	$(TRUNK_COMMON) $(PATCHED_SDC) $(PATCH_ECO_DIR)/spliced.odb))
$(PATCH_TRIM_DIR)/placed.odb: $(STAMP_DIR)/patch_trim.sum
	$(call timed,patch_trim,$(PATCH_ENV) $(call lay_out,flow/patch_trim.tcl))
	python3 flow/patch_blockers.py $(PATCH_TRIM_DIR)/draw.def $(PATCH_TRIM_DIR)/draw_victims.txt $(PATCH_TRIM_DIR)/draw_trunk.txt \
		$(PATCH_TRIM_DIR)/patch.txt $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef

$(eval $(call content_stamp,patch_trim_route,flow/patch_scratch.tcl flow/patch_splice.tcl $(DRAW_COMMON) $(PATCH_TRIM_DIR)/placed.odb))
$(PATCH_TRIM_DIR)/spliced.odb: $(STAMP_DIR)/patch_trim_route.sum
	$(call timed,patch_trim_scratch,PATCH_ECO=patch_trim $(PATCH_ENV) $(call lay_out,flow/patch_scratch.tcl))
	$(call timed,patch_trim_splice,PATCH_ECO=patch_trim $(PATCH_ENV) $(call lay_out,flow/patch_splice.tcl))

PATCH_TRIM2_DIR := $(BUILD_DIR)/patch_trim2
$(eval $(call content_stamp,patch_trim2,flow/patch_trim.tcl flow/patch_place.tcl flow/patch_blockers.py flow/extract.tcl \
	$(TRUNK_COMMON) $(PATCHED_SDC) $(PATCH_TRIM_DIR)/spliced.odb))
$(PATCH_TRIM2_DIR)/placed.odb: $(STAMP_DIR)/patch_trim2.sum
	$(call timed,patch_trim2,TRIM_FROM=patch_trim/spliced TRIM_NAME=patch_trim2 $(PATCH_ENV) $(call lay_out,flow/patch_trim.tcl))
	python3 flow/patch_blockers.py $(PATCH_TRIM2_DIR)/draw.def $(PATCH_TRIM2_DIR)/draw_victims.txt $(PATCH_TRIM2_DIR)/draw_trunk.txt \
		$(PATCH_TRIM2_DIR)/patch.txt $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef

$(eval $(call content_stamp,patch_trim2_route,flow/patch_scratch.tcl flow/patch_splice.tcl $(DRAW_COMMON) $(PATCH_TRIM2_DIR)/placed.odb))
$(PATCH_TRIM2_DIR)/spliced.odb: $(STAMP_DIR)/patch_trim2_route.sum
	$(call timed,patch_trim2_scratch,PATCH_ECO=patch_trim2 $(PATCH_ENV) $(call lay_out,flow/patch_scratch.tcl))
	$(call timed,patch_trim2_splice,PATCH_ECO=patch_trim2 $(PATCH_ENV) $(call lay_out,flow/patch_splice.tcl))

$(eval $(call content_stamp,patch_finish,flow/trunk_finish.tcl flow/extract.tcl $(TRUNK_COMMON) $(PATCH_TRIM2_DIR)/spliced.odb))
$(BUILD_DIR)/20_patch.odb $(PATCH_DIR)/spef/ss_100C_1v60.spef &: $(STAMP_DIR)/patch_finish.sum
	$(call timed,patch_finish,TRUNK_FROM=patch_trim2/spliced TRUNK_STAGE=20_patch TRUNK_DIR=$(PATCH_DIR) $(call lay_out,flow/trunk_finish.tcl))

$(eval $(call content_stamp,patch_final,flow/trunk_final.tcl $(STAGE_COMMON) $(BUILD_DIR)/20_patch.odb))
$(PATCH_DIR)/rxdsp.def $(PATCH_DIR)/rxdsp.v $(PATCH_DIR)/rxdsp_pg.v &: $(STAMP_DIR)/patch_final.sum
	$(call timed,patch_final,TRUNK_STAGE=20_patch TRUNK_DIR=$(PATCH_DIR) $(call lay_out,flow/trunk_final.tcl))

$(PATCH_DIR)/rxdsp.gds: $(PATCH_DIR)/rxdsp.def flow/stream.py
	$(call timed,patch_stream,$(PYTHON_EXE) flow/stream.py $< $@ $(PLATFORM)/sky130hd.lyt $(STREAM_LEFS) -- $(STREAM_GDS))

patch: $(PATCH_DIR)/rxdsp.def $(PATCH_DIR)/rxdsp.v $(PATCH_DIR)/rxdsp.gds

# DROP FROM THE EDGE PINS
# Sign-off's drop analysis again, fed at the met5 supply pins on the west and east edges alone, where
# the chip's grid meets the block under the abstract's met5 obstruction.
EDGE_DROP_DIR := $(BUILD_DIR)/edge_drop
$(EDGE_DROP_DIR)/rxdsp_edges.toml: $(RELEASE_DIR)/rxdsp.def flow/edge_sources.py
	@mkdir -p $(@D)
	python3 flow/edge_sources.py $< signoff/rxdsp_eco.toml $@

edge-drop: final trunk draw mend patch $(EDGE_DROP_DIR)/rxdsp_edges.toml
	signoff run $(EDGE_DROP_DIR)/rxdsp_edges.toml --only power,ir --out build/signoff/edge-drop -j 4

# CLOCK REPORTS
# Insertion, skew, clock slew and the spread of SRAM and port registers about the mean arrival, at
# each corner, after the tree and on the final layout.
clock-report: $(BUILD_DIR)/11_cts_repair.odb $(BUILD_DIR)/$(RELEASE_STAGE).odb
	@for stage in 11_cts_repair $(RELEASE_STAGE); do for corner in $(CORNERS); do \
		spef=$$([ $$stage = $(RELEASE_STAGE) ] && echo REPORT_SPEF=$(RELEASE_DIR)/spef/%CORNER%.spef); \
		env $$spef REPORT_STAGE=$$stage REPORT_CORNER=$$corner $(call lay_out,flow/clock_report.tcl) \
			> $(LOG_DIR)/clock_report_$${stage}_$$corner.log 2>&1 || exit 1; \
		head -3 $(BUILD_DIR)/reports/clock_$${stage}_$$corner.txt | tail -2; \
	done; done

$(BUILD_DIR)/placed.def: $(BUILD_DIR)/9_placed.odb

# CHECKS
check-floorplan: $(BUILD_DIR)/placed.def
	PLACED_DEF=$(BUILD_DIR)/placed.def SYNTH_NETLIST=$(BUILD_DIR)/synth/rxdsp.v \
		openroad -no_splash -exit flow/check_floorplan.tcl

early: $(BUILD_DIR)/placed.def
	signoff run signoff/rxdsp.toml --early $(BUILD_DIR)/placed.def

picture: $(BUILD_DIR)/placed.def
	PICTURE_DEF=$(BUILD_DIR)/placed.def PICTURE=$(BUILD_DIR)/reports/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl

versions:
	@$(SYNTHESIS_VERSION)
	@$(LAYOUT_VERSION)

clean-layout:
	rm -rf $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def $(STAMP_DIR)

# ROUTED CHECKS
# Unconstrained endpoints, constraints that match nothing, negative slack, illegal macros, open supply
# pins, unrouted nets and router markers, in both modes, less what signoff/pending lists.
check-routed: $(BUILD_DIR)/16_eco.odb
	@status=0; for mode in func shift; do for corner in $(CORNERS); do \
		log=$(LOG_DIR)/check_routed_$${mode}_$$corner.log; \
		CHECK_STAGE=16_eco CHECK_MODE=$$mode CHECK_CORNER=$$corner $(call lay_out,flow/ci_checks.tcl) \
			> $$log 2>&1 || status=1; \
		grep -E '^FAIL|^ci checks' $$log; \
		tail -1 $$log | grep -q 'passed,' || { tail -5 $$log; status=1; }; \
	done; done; \
	cat $(LOG_DIR)/check_routed_*.log | \
		awk '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3 } END { print p " passed, " f " failed" }'; \
	exit $$status

# CONTINUOUS INTEGRATION
# The function checks and the clock-gate activity bench run beside the layout flow. The flow's branch
# checks the floorplan and scan rules and, beside the clock tree and routing, the sign-off constraints
# on the placed layout; then both modes of the routed layout beside the mended trunk's routing (1.1's,
# 1.2's and 1.3's stages), the scan shift of all eight chains, the four-state reset and the equivalence
# of the routed netlist. The trunk check runs on the mended trunk's spliced layout and must pass. Then
# version 1.4's ECO, with the scan shift and the equivalence of its netlist to the patched RTL.
CI_THREADS := 3
.PHONY: ci-function ci-layout ci-early ci-trunk ci-patch
ci:
	$(MAKE) -j 2 --output-sync=recurse ci-function ci-layout

ci-function:
	$(MAKE) patched
	signoff run signoff/rxdsp_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(CI_THREADS)
	$(MAKE) gate-activity

ci-layout:
	$(MAKE) check-floorplan
	$(MAKE) -j 2 ci-early $(BUILD_DIR)/16_eco.odb
	$(MAKE) -j 2 check-routed ci-trunk
	$(MAKE) -k scan-shift reset-x equivalence LAYOUT=$(BUILD_DIR)/16_eco.odb CHECK_RTL="$(RTL_FILES)" \
		SYNTH_NETLIST=$(BUILD_DIR)/synth/rxdsp.v
	$(MAKE) ci-patch

ci-early: $(BUILD_DIR)/placed.def
	signoff run signoff/rxdsp_eco.toml --early $(BUILD_DIR)/placed.def --out build/signoff/ci-early -j $(CI_THREADS)

ci-patch: $(BUILD_DIR)/20_patch.odb
	$(MAKE) -k scan-shift equivalence LAYOUT=$(BUILD_DIR)/20_patch.odb CHECK_DIR=$(PATCH_ECO_DIR)/checks

ci-trunk: $(MEND_ECO_DIR)/spliced.odb
	@$(MAKE) grade-trunk LAYOUT=$(MEND_ECO_DIR)/spliced.odb CHECK_DIR=$(MEND_ECO_DIR)/checks

# SIGN-OFF
# Version 1.4 is the logic and hold ECO's layout, signed off by signoff/rxdsp_eco.toml with the own
# checks on its DEF and extraction, against the patched RTL and its synthesis. SIGNOFF_FLAGS takes
# --record, which writes runs/signoff.csv. The own checks all run, and any one that fails fails the
# target.
SIGNOFF_FLAGS ?=
ECO_CHECK := LAYOUT=$(PATCH_DIR)/rxdsp.def SPEF=$(PATCH_DIR)/spef/%CORNER%.spef CHECK_DIR=$(PATCH_DIR)/checks
signoff: final trunk draw mend patch views patched
	@status=0; \
	signoff run signoff/rxdsp_eco.toml --out build/signoff/rxdsp_eco -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks $(ECO_CHECK) || status=1; \
	exit $$status

-include checks/checks.mk
