# Coromandel-DPD build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

H ?= 4

# Grade whose constraints the flow closes to (1125 or 1228), and the flow's build folder, which a trial at the
# other grade or with other settings moves aside. Release 2.0's one layout is closed to the 1.2288 GS/s grade, so
# that is the default, and every target that reads build/flow (views, pictures, own checks) sees the released layout.
GRADE ?= 1228
ifeq ($(filter 1125 1228,$(GRADE)),)
$(error GRADE is 1125 or 1228, not $(GRADE))
endif
GRADE_SUFFIX := $(if $(filter 1228,$(GRADE)),_1228)
FUNC_SDC := constraints/func$(GRADE_SUFFIX).sdc
SHIFT_SDC := constraints/shift$(GRADE_SUFFIX).sdc
BUILD ?= build/flow
export FLOW_BUILD := $(BUILD)

# Layout levers for the grade: the threshold of the launching flops of the activation stages (L, R or SL, empty to
# keep synthesis's), SLVT on the activation stages' cones, regions round each hidden layer's activation copies, the
# clk_fab scan enable leaves on the root, and the placement seed. The grade of 1.2288 GS/s takes the three that
# helped in run r26, and the 1.125 GS/s flow takes none unless make's command line asks for it.
ifeq ($(GRADE),1228)
SLVT_CONES ?= 1
NEURON_REGIONS ?= 1
FAB_ENABLE_LEAVES ?= 1
endif
LAUNCH_FLAVOUR ?=
SLVT_CONES ?= 0
NEURON_REGIONS ?= 0
FAB_ENABLE_LEAVES ?= 0
PLACE_SEED ?= 1
export FLOW_LAUNCH_FLAVOUR := $(LAUNCH_FLAVOUR)
export FLOW_SLVT_CONES := $(SLVT_CONES)
export FLOW_NEURON_REGIONS := $(NEURON_REGIONS)
export FLOW_FAB_ENABLE_LEAVES := $(FAB_ENABLE_LEAVES)
export FLOW_PLACE_SEED := $(PLACE_SEED)
export FLOW_FUNC_SDC := $(FUNC_SDC)
export FLOW_SHIFT_SDC := $(SHIFT_SDC)
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LEF_DIR := $(PLATFORM_DIR)/lef
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

SIGNOFF_CONFIG ?= signoff/dpd.toml
PYTHON_EXE ?= python3
# The flow always builds the RTL of design.json. DESIGN_FILE chooses the design that the own checks read, such as the
# grade's, so it must never reach the flow's inputs.
DESIGN_FILE ?= design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
# The views' constraints are read only by make views, so they stay out of the stages' input records
CONSTRAINTS := $(filter-out constraints/views%.sdc,$(wildcard constraints/*.sdc))
CELL_LEFS := $(foreach flavour,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEF := $(LEF_DIR)/fakeram7_128x64.lef
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ AO INVBUF OA SIMPLE,$(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
	$(LIB_DIR)/fakeram7_128x64.lib
FLOW_COMMON := flow/settings.tcl flow/read_design.tcl flow/read_constraints.tcl flow/check_supplies.tcl \
	flow/check_constraints.tcl $(CONSTRAINTS)

# Record the content of a stage's inputs, and touch the record only when that content changes,
# so that make restarts from the first stage whose inputs really changed
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: own-checks views views-check views-check-fault
.PHONY: all synth floorplan place cts repair route_global route eco final gds quick-signoff signoff ci-flow equivalence early check-placed check-placed-fault clean FORCE
all: place

# Synthesis
synth: $(BUILD)/synth/dpd.v
$(BUILD)/synth.inputs: $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk FORCE
	$(call record_inputs,H=$(H) GRADE=$(GRADE))
$(BUILD)/synth/dpd.v: $(BUILD)/synth.inputs
	@echo "synth: H=$(H), $(words $(RTL)) RTL files"
	rm -rf $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth $(FUNC_SDC) $(H) $(RTL) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(BUILD)/synth/results.txt

# Floorplan, pins, power grid and scan swap
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/plan.inputs: $(BUILD)/synth/dpd.v scripts/floorplan.py FORCE
	$(call record_inputs)
$(BUILD)/plan/outline.tcl $(BUILD)/plan/macros.tcl $(BUILD)/plan/pins.tcl &: $(BUILD)/plan.inputs
	python3 scripts/floorplan.py --netlist $(BUILD)/synth/dpd.v --lef $(CELL_LEFS) $(MACRO_LEF) --out $(BUILD)/plan
$(BUILD)/floorplan.inputs: $(BUILD)/synth/dpd.v $(BUILD)/plan/outline.tcl $(BUILD)/plan/macros.tcl $(BUILD)/plan/pins.tcl \
		flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/spare_cells.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(PLACE_AND_ROUTE) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@grep -E "^(floorplan|power|scan|spare):" $(BUILD)/floorplan.log

# Global placement and scan stitching
$(BUILD)/place_global.inputs: $(BUILD)/floorplan.odb flow/place_global.tcl flow/neuron_regions.tcl flow/scan_stitch.tcl \
		flow/spare_clocks.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs,NEURON_REGIONS=$(NEURON_REGIONS) PLACE_SEED=$(PLACE_SEED))
$(BUILD)/place_global.def: $(BUILD)/place_global.inputs
	$(PLACE_AND_ROUTE) flow/place_global.tcl > $(BUILD)/place_global.log 2>&1 || { tail -20 $(BUILD)/place_global.log; exit 1; }
	@grep -E "^(scan|power|constraints|spare|regions):" $(BUILD)/place_global.log

# Detailed placement and the timing report at SS
place: $(BUILD)/place.def
$(BUILD)/place.inputs: $(BUILD)/place_global.def flow/place_detail.tcl flow/scan_enable_tree.tcl flow/threshold.tcl \
		$(FLOW_COMMON) FORCE
	$(call record_inputs,FAB_ENABLE_LEAVES=$(FAB_ENABLE_LEAVES) LAUNCH_FLAVOUR=$(LAUNCH_FLAVOUR) SLVT_CONES=$(SLVT_CONES))
$(BUILD)/place.def: $(BUILD)/place.inputs
	$(PLACE_AND_ROUTE) flow/place_detail.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@grep -E "^(power|constraints|timing|threshold):" $(BUILD)/place.log

# Timing of one stage's database (place, cts, repair ... or final) in both modes at both corners, with every end
# listed. It takes the database as it stands and builds nothing, so that a trial is never redone by a report.
REPORT_STAGE ?= place
.PHONY: report-modes
report-modes:
	test -e $(BUILD)/$(if $(filter final,$(REPORT_STAGE)),final/dpd,$(REPORT_STAGE)).odb || \
		{ echo "report-modes: no database of stage $(REPORT_STAGE) in $(BUILD)"; exit 1; }
	for mode in func shift; do \
		REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=$$mode $(PLACE_AND_ROUTE) flow/report_modes.tcl \
			> $(BUILD)/modes_$(REPORT_STAGE)_$$mode.log 2>&1 || { tail -20 $(BUILD)/modes_$(REPORT_STAGE)_$$mode.log; exit 1; }; \
		grep "^timing:" $(BUILD)/modes_$(REPORT_STAGE)_$$mode.log; \
	done

# Clock trees for clk_core and clk_fab, with the slow and fast corners loaded
LAYOUT_COMMON := $(FLOW_COMMON) flow/read_corners.tcl flow/report_slack.tcl $(FLOW_HOOK_FILES)
cts: $(BUILD)/cts.def
$(BUILD)/cts.inputs: $(BUILD)/place.def flow/cts.tcl flow/report_clocks.tcl $(LAYOUT_COMMON) FORCE
	$(call record_inputs,$(CLOCK_TREE_OPTIONS))
$(BUILD)/cts.def: $(BUILD)/cts.inputs
	$(PLACE_AND_ROUTE) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	@grep -E "^(clock|power|timing):" $(BUILD)/cts.log

# Timing repair at SS and FF, setup first, then hold
repair: $(BUILD)/repair.def
$(BUILD)/repair.inputs: $(BUILD)/cts.def flow/repair.tcl flow/scan_hold.tcl flow/report_clocks.tcl $(LAYOUT_COMMON) FORCE
	$(call record_inputs,LAUNCH_FLAVOUR=$(LAUNCH_FLAVOUR))
$(BUILD)/repair.def: $(BUILD)/repair.inputs
	$(PLACE_AND_ROUTE) flow/repair.tcl > $(BUILD)/repair.log 2>&1 || { tail -20 $(BUILD)/repair.log; exit 1; }
	@grep -E "^(clock|power|constraints|timing|scan hold):" $(BUILD)/repair.log

# Global routing, with repair on the routed estimates
route_global: $(BUILD)/route_global.def
$(BUILD)/route_global.inputs: $(BUILD)/repair.def flow/route_global.tcl $(LAYOUT_COMMON) FORCE
	$(call record_inputs)
$(BUILD)/route_global.def: $(BUILD)/route_global.inputs
	$(PLACE_AND_ROUTE) flow/route_global.tcl > $(BUILD)/route_global.log 2>&1 || { tail -20 $(BUILD)/route_global.log; exit 1; }
	@grep -E "^(power|timing|route):" $(BUILD)/route_global.log

# Detailed routing
route: $(BUILD)/route.def
$(BUILD)/route.inputs: $(BUILD)/route_global.def flow/route_detail.tcl $(LAYOUT_COMMON) FORCE
	$(call record_inputs)
$(BUILD)/route.def: $(BUILD)/route.inputs
	$(PLACE_AND_ROUTE) flow/route_detail.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	@grep -E "^(power|timing|route):" $(BUILD)/route.log

# Timing ECO on the extracted routed layout, with incremental routing of what it changed
eco: $(BUILD)/eco.def
$(BUILD)/eco.inputs: $(BUILD)/route.def flow/eco.tcl $(LAYOUT_COMMON) FORCE
	$(call record_inputs,$(ECO_SETUP_OPTIONS) $(ECO_HOLD_OPTIONS))
$(BUILD)/eco.def: $(BUILD)/eco.inputs
	$(PLACE_AND_ROUTE) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }
	@grep -E "^(eco|power|timing):" $(BUILD)/eco.log

# Fill, the final database, DEF and netlist, and the extracted timing at both corners in both modes
final: $(BUILD)/final/dpd.def
$(BUILD)/final.inputs: $(BUILD)/eco.def flow/finish.tcl flow/report_clocks.tcl flow/report_shift.tcl $(LAYOUT_COMMON) FORCE
	$(call record_inputs)
$(BUILD)/final/dpd.def: $(BUILD)/final.inputs
	mkdir -p $(BUILD)/final
	$(PLACE_AND_ROUTE) flow/finish.tcl > $(BUILD)/final.log 2>&1 || { tail -20 $(BUILD)/final.log; exit 1; }
	@grep -E "^(clock|power|timing|route|final):" $(BUILD)/final.log
	$(PLACE_AND_ROUTE) flow/report_shift.tcl > $(BUILD)/shift.log 2>&1 || { tail -20 $(BUILD)/shift.log; rm -f $@; exit 1; }
	@grep -E "^(timing|scan_en):" $(BUILD)/shift.log

# GDS of the final layout, with the platform's cell layouts merged in
gds: $(BUILD)/final/dpd.gds
$(BUILD)/final/dpd.gds: $(BUILD)/final/dpd.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/final/dpd.def --platform $(PLATFORM_DIR) --out $@

# Hand-off views of the final layout: GDS, abstract, netlist and parasitics, and for each grade the timing models
# at SS and FF in both modes and the constraints of both modes. Both grades' views are always written from the one
# layout in $(VIEW_BUILD), whatever GRADE the flow closed it at. The 1.125 GS/s set keeps the names of release 1.2
# and the 1.2288 GS/s set takes the prefix dpd_1228_.
VIEW_BUILD ?= $(BUILD)
VIEW_CLOCK_REPORT ?= $(VIEW_BUILD)/final.log
VIEWS := $(VIEW_BUILD)/views
VIEW_INPUTS := $(VIEW_BUILD)/final/dpd.def flow/views.tcl flow/settings.tcl flow/read_constraints.tcl \
	$(wildcard constraints/views*.sdc) constraints/grade_1125.sdc constraints/grade_1228.sdc constraints/dpd.sdc
VIEW_PREFIX_1125 := dpd_
VIEW_PREFIX_1228 := dpd_1228_
VIEW_SUFFIX_1125 :=
VIEW_SUFFIX_1228 := _1228
VIEW_GRADE_FILES = $(addprefix $(VIEWS)/$(VIEW_PREFIX_$(1)),ss.lib ff.lib shift_ss.lib shift_ff.lib func.sdc shift.sdc)
VIEW_FILES := $(addprefix $(VIEWS)/,dpd.gds dpd.lef dpd.v dpd.spef) $(call VIEW_GRADE_FILES,1125) \
	$(call VIEW_GRADE_FILES,1228)
views: $(VIEW_FILES)

# Write each grade, mode and corner's model in a session of its own, the slow ones with the constraints, and the
# functional slow one of 1.125 GS/s with the abstract. Arguments: grade, mode, corner, log name, files written.
define view_session
$(5) &: $(VIEW_INPUTS)
	mkdir -p $(VIEWS)
	VIEW_BUILD=$(VIEW_BUILD) VIEW_GRADE=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) $(PLACE_AND_ROUTE) flow/views.tcl \
		> $(VIEWS)/$(4).log 2>&1 || { tail -20 $(VIEWS)/$(4).log; exit 1; }
	@grep "^views:" $(VIEWS)/$(4).log
endef
$(eval $(call view_session,1125,func,slow,slow,$(VIEWS)/dpd_ss.lib $(VIEWS)/dpd_func.sdc $(VIEW_BUILD)/abstract/dpd.lef))
$(eval $(call view_session,1125,func,fast,fast,$(VIEWS)/dpd_ff.lib))
$(eval $(call view_session,1125,shift,slow,shift_slow,$(VIEWS)/dpd_shift_ss.lib $(VIEWS)/dpd_shift.sdc))
$(eval $(call view_session,1125,shift,fast,shift_fast,$(VIEWS)/dpd_shift_ff.lib))
$(eval $(call view_session,1228,func,slow,1228_slow,$(VIEWS)/dpd_1228_ss.lib $(VIEWS)/dpd_1228_func.sdc))
$(eval $(call view_session,1228,func,fast,1228_fast,$(VIEWS)/dpd_1228_ff.lib))
$(eval $(call view_session,1228,shift,slow,1228_shift_slow,$(VIEWS)/dpd_1228_shift_ss.lib $(VIEWS)/dpd_1228_shift.sdc))
$(eval $(call view_session,1228,shift,fast,1228_shift_fast,$(VIEWS)/dpd_1228_shift_ff.lib))

# Open the abstract's obstructions round its signal pins, where the router's abstract covers the wire on the pin
$(VIEWS)/dpd.lef: $(VIEW_BUILD)/abstract/dpd.lef $(VIEW_BUILD)/final/dpd.def scripts/clear_pin_obstructions.py
	python3 scripts/clear_pin_obstructions.py --lef $< --def $(VIEW_BUILD)/final/dpd.def \
		--tech-lef $(LEF_DIR)/asap7_tech_1x_201209.lef --cell-lef $(CELL_LEFS) $(MACRO_LEF) --out $@
$(VIEWS)/dpd.v $(VIEWS)/dpd.spef: $(VIEWS)/%: $(VIEW_BUILD)/final/dpd.def
	mkdir -p $(VIEWS)
	cp $(VIEW_BUILD)/final/$* $@
$(VIEWS)/dpd.gds: $(VIEW_BUILD)/final/dpd.gds
	mkdir -p $(VIEWS)
	cp $< $@

# Each view against the others and against the layout: the abstract against the DEF and the GDS, the netlist
# against the DEF, the parasitics against the netlist, and for each grade the models of both modes against the
# netlist, each other and the grade's periods, and the constraints of both modes against the netlist and the
# grade's sign-off constraints, with their periods, port budgets and crossing bounds
VIEW_CHECK_OPTIONS = --def $(VIEW_BUILD)/final/dpd.def --tech-lef $(LEF_DIR)/asap7_tech_1x_201209.lef \
	--cell-lef $(CELL_LEFS) $(MACRO_LEF) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt
# One grade's set of views in a folder: folder, grade
VIEW_CHECK_FILES = --lef $(1)/dpd.lef --gds $(1)/dpd.gds --netlist $(1)/dpd.v --spef $(1)/dpd.spef \
	--slow $(1)/$(VIEW_PREFIX_$(2))ss.lib --fast $(1)/$(VIEW_PREFIX_$(2))ff.lib \
	--shift-slow $(1)/$(VIEW_PREFIX_$(2))shift_ss.lib --shift-fast $(1)/$(VIEW_PREFIX_$(2))shift_ff.lib \
	--func-sdc $(1)/$(VIEW_PREFIX_$(2))func.sdc --shift-sdc $(1)/$(VIEW_PREFIX_$(2))shift.sdc \
	--func-constraints constraints/func$(VIEW_SUFFIX_$(2)).sdc --shift-constraints constraints/shift$(VIEW_SUFFIX_$(2)).sdc
VIEW_CHECK_NEEDS := views
.PHONY: views-check-1125 views-check-1228
views-check: views-check-1125 views-check-1228
views-check-1125 views-check-1228: views-check-%: $(VIEW_CHECK_NEEDS)
	python3 scripts/check_views.py $(call VIEW_CHECK_FILES,$(VIEWS),$*) $(VIEW_CHECK_OPTIONS) | tee $(VIEWS)/check_$*.log

# Show each grade's view check failing on broken copies: a pin cut from the abstract and its outline widened, the
# router's abstract with the pins under its obstructions, an SS model that is the FF one with a port renamed, a
# shift model without scan_in[3], shift constraints without the scan enable's delays, a netlist with one spare of
# another size and parasitics without the port tap_valid
VIEWS_FAULT := $(VIEW_BUILD)/views_fault
FAULT_VIEWS = $(VIEWS_FAULT)/$*
FAULT_PREFIX = $(VIEW_PREFIX_$*)
.PHONY: views-check-fault-1125 views-check-fault-1228 views-check-fault-grade
views-check-fault: views-check-fault-1125 views-check-fault-1228 views-check-fault-grade
views-check-fault-1125 views-check-fault-1228: views-check-fault-%: $(VIEW_CHECK_NEEDS)
	rm -rf $(FAULT_VIEWS)
	mkdir -p $(FAULT_VIEWS)
	cp $(addprefix $(VIEWS)/$(FAULT_PREFIX),ff.lib shift_ff.lib func.sdc) $(FAULT_VIEWS)/
	ln -s $(abspath $(VIEWS)/dpd.gds) $(FAULT_VIEWS)/dpd.gds
	sed -e '/^  PIN dac_valid$$/,/^  END dac_valid$$/d' -e 's/^  SIZE 144.72 BY /  SIZE 145.2 BY /' \
		$(VIEWS)/dpd.lef > $(FAULT_VIEWS)/dpd.lef
	sed -e 's/^library ($(FAULT_PREFIX)ff)/library ($(FAULT_PREFIX)ss)/' -e 's/pin("cfr_valid")/pin("cfr_ready")/' \
		$(VIEWS)/$(FAULT_PREFIX)ff.lib > $(FAULT_VIEWS)/$(FAULT_PREFIX)ss.lib
	sed '/^    pin("scan_in\[3\]") {$$/,/^    }$$/d' $(VIEWS)/$(FAULT_PREFIX)shift_ss.lib > $(FAULT_VIEWS)/$(FAULT_PREFIX)shift_ss.lib
	grep -v 'get_ports {scan_en}\]$$' $(VIEWS)/$(FAULT_PREFIX)shift.sdc > $(FAULT_VIEWS)/$(FAULT_PREFIX)shift.sdc
	sed 's/^ INVx2_ASAP7_75t_L spare_island00_inv0 / INVx3_ASAP7_75t_L spare_island00_inv0 /' $(VIEWS)/dpd.v > $(FAULT_VIEWS)/dpd.v
	sed '/^tap_valid O$$/d' $(VIEWS)/dpd.spef > $(FAULT_VIEWS)/dpd.spef
	for view in dpd.lef $(FAULT_PREFIX)ss.lib $(FAULT_PREFIX)shift_ss.lib $(FAULT_PREFIX)shift.sdc dpd.v dpd.spef; do \
		if cmp -s $(VIEWS)/$$view $(FAULT_VIEWS)/$$view; then echo "views-check-fault: $$view is unchanged"; exit 1; fi; \
	done
	rc=0; python3 scripts/check_views.py $(call VIEW_CHECK_FILES,$(FAULT_VIEWS),$*) $(VIEW_CHECK_OPTIONS) \
		> $(FAULT_VIEWS)/check.log || rc=$$?; grep FAIL $(FAULT_VIEWS)/check.log; test $$rc -eq 1
	grep -q "ports missing from the LEF (1): dac_valid" $(FAULT_VIEWS)/check.log
	grep -q "LEF size 145.2 x 97.2 um is not the die of the layout" $(FAULT_VIEWS)/check.log
	grep -q "GDS extent .* is not the LEF outline" $(FAULT_VIEWS)/check.log
	grep -q "ports missing from $(FAULT_PREFIX)ss (1): cfr_valid" $(FAULT_VIEWS)/check.log
	grep -q "outputs whose SS clock-to-output is not larger than FF" $(FAULT_VIEWS)/check.log
	grep -q "ports missing from $(FAULT_PREFIX)shift_ss (1): scan_in\[3\]" $(FAULT_VIEWS)/check.log
	grep -q "1 scan ports without their arcs in $(FAULT_PREFIX)shift_ss: scan_in\[3\]" $(FAULT_VIEWS)/check.log
	grep -q "ports without both port delays in $(FAULT_VIEWS)/$(FAULT_PREFIX)shift.sdc: scan_en" $(FAULT_VIEWS)/check.log
	grep -q "1 instances of $(FAULT_VIEWS)/dpd.v that are not the layout's, such as spare_island00_inv0" $(FAULT_VIEWS)/check.log
	grep -q "1 ports of $(FAULT_VIEWS)/dpd.spef differ from the netlist's, such as tap_valid" $(FAULT_VIEWS)/check.log
	cp $(VIEW_BUILD)/abstract/dpd.lef $(FAULT_VIEWS)/dpd.lef
	rc=0; python3 scripts/check_views.py $(call VIEW_CHECK_FILES,$(FAULT_VIEWS),$*) $(VIEW_CHECK_OPTIONS) \
		> $(FAULT_VIEWS)/router_abstract.log || rc=$$?; grep FAIL $(FAULT_VIEWS)/router_abstract.log; test $$rc -eq 1
	grep -q "M5: 173 signal pins with an obstruction within one pitch" $(FAULT_VIEWS)/router_abstract.log
	@echo "views-check-fault-$*: the check failed on the broken copies, as it must"

# Show the check of the 1.2288 GS/s set failing on views of the other grade: its SS model and both constraint
# files taken from the 1.125 GS/s set, and an FF model whose minimum clk_core period is over the grade's
GRADE_FAULT := $(VIEWS_FAULT)/grade
views-check-fault-grade: $(VIEW_CHECK_NEEDS)
	rm -rf $(GRADE_FAULT)
	mkdir -p $(GRADE_FAULT)
	for view in dpd.lef dpd.gds dpd.v dpd.spef dpd_1228_shift_ss.lib dpd_1228_shift_ff.lib; do \
		ln -s $(abspath $(VIEWS))/$$view $(GRADE_FAULT)/$$view; \
	done
	cp $(VIEWS)/dpd_ss.lib $(GRADE_FAULT)/dpd_1228_ss.lib
	cp $(VIEWS)/dpd_func.sdc $(GRADE_FAULT)/dpd_1228_func.sdc
	cp $(VIEWS)/dpd_shift.sdc $(GRADE_FAULT)/dpd_1228_shift.sdc
	sed '/timing_type : minimum_period;/,/}/s/values("[0-9.]*")/values("830.0")/' $(VIEWS)/dpd_1228_ff.lib \
		> $(GRADE_FAULT)/dpd_1228_ff.lib
	! cmp -s $(VIEWS)/dpd_1228_ff.lib $(GRADE_FAULT)/dpd_1228_ff.lib
	rc=0; python3 scripts/check_views.py $(call VIEW_CHECK_FILES,$(GRADE_FAULT),1228) $(VIEW_CHECK_OPTIONS) \
		> $(GRADE_FAULT)/check.log || rc=$$?; grep FAIL $(GRADE_FAULT)/check.log; test $$rc -eq 1
	grep -q "$(GRADE_FAULT)/dpd_1228_ss.lib holds library dpd_ss, not dpd_1228_ss" $(GRADE_FAULT)/check.log
	grep -q "dpd_1228_ff needs a clk_core period of 830.0 ps, over the 813.8 ps of constraints/func_1228.sdc" \
		$(GRADE_FAULT)/check.log
	grep -q "$(GRADE_FAULT)/dpd_1228_func.sdc has the clocks {'clk_core': 889.0" $(GRADE_FAULT)/check.log
	grep -q "dpd_1228_func.sdc differ from constraints/func_1228.sdc, such as the max delay of dac_blank .*: 578 ps" \
		$(GRADE_FAULT)/check.log
	grep -q "dpd_1228_shift.sdc differ from constraints/shift_1228.sdc, such as the max delay of dac_blank .*: 578 ps" \
		$(GRADE_FAULT)/check.log
	grep -q "$(GRADE_FAULT)/dpd_1228_func.sdc bounds the crossings to .*889" $(GRADE_FAULT)/check.log
	@echo "views-check-fault-grade: the check of the 1.2288 GS/s set failed on views of the other grade, as it must"

# Worst port timing of both modes' models by port group, set against the port delays of the constraints, for each
# grade. This is a report: it fails only on a view that it cannot read, not on a margin.
.PHONY: port-timing port-timing-1125 port-timing-1228 picture-abstract
port-timing: port-timing-1125 port-timing-1228
port-timing-1125 port-timing-1228: port-timing-%: views
	python3 scripts/port_timing.py --slow $(VIEWS)/$(VIEW_PREFIX_$*)ss.lib --fast $(VIEWS)/$(VIEW_PREFIX_$*)ff.lib \
		--shift-slow $(VIEWS)/$(VIEW_PREFIX_$*)shift_ss.lib --shift-fast $(VIEWS)/$(VIEW_PREFIX_$*)shift_ff.lib \
		--func-sdc $(VIEWS)/$(VIEW_PREFIX_$*)func.sdc --shift-sdc $(VIEWS)/$(VIEW_PREFIX_$*)shift.sdc \
		--netlist $(VIEWS)/dpd.v --clock-report $(VIEW_CLOCK_REPORT) | tee $(VIEWS)/port_timing$(VIEW_SUFFIX_$*).txt

# Picture of the abstract, committed as doc/images/dpd_abstract.png
picture-abstract: $(VIEWS)/dpd.lef
	$(PYTHON_EXE) scripts/picture_abstract.py --lef $(VIEWS)/dpd.lef --png doc/images/dpd_abstract.png --width 800

# Sign-off's DRC under further seeds, each of which draws another 36 of the die's 150 windows, and the windows that
# the seeds drew together with the default draw of the last make signoff. DRC_JOBS seeds run side by side on 4 cores
# each, and a seed takes about 6 minutes. This runs outside make signoff.

# With the default draw these 20 seeds reach 129 windows of the release 2.0 layout, among them every window of its
# new straps that any of 60 seeds reached (run r32), and 126 windows of the release 2.2 layout (run r36)
DRC_SEEDS ?= 2 3 4 6 9 14 15 16 17 18 25 26 34 35 37 40 42 49 53 69
DRC_JOBS ?= 2
DRC_SEED_RUNS ?= build/drc_seeds
DRC_LAYOUT ?= $(BUILD)/final
DRC_DEFAULT_RUN ?= build/signoff/dpd
.PHONY: drc-seeds drc-windows drc-windows-fault

# Take the GDS as it stands and build nothing, because the layout's prerequisites at another GRADE than the
# layout's own would rebuild it from synthesis
drc-seeds:
	test -s $(DRC_LAYOUT)/dpd.gds -a $(DRC_LAYOUT)/dpd.gds -nt $(DRC_LAYOUT)/dpd.def || \
		{ echo "drc-seeds: no GDS newer than $(DRC_LAYOUT)/dpd.def; make gds first"; exit 1; }
	mkdir -p $(DRC_SEED_RUNS)
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_JOBS) -I SEED sh -c \
		'echo "drc-seeds: seed SEED started $$(date -u +%T)"; \
		signoff run $(SIGNOFF_CONFIG) --only drc --seed SEED -j 4 --out $(DRC_SEED_RUNS)/seedSEED \
			> $(DRC_SEED_RUNS)/seedSEED.log 2>&1 || { tail -5 $(DRC_SEED_RUNS)/seedSEED.log; exit 1; }; \
		echo "drc-seeds: seed SEED finished $$(date -u +%T)"'
	$(MAKE) drc-windows
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --def $(DRC_LAYOUT)/dpd.def 0=$(DRC_DEFAULT_RUN) \
		$(foreach seed,$(DRC_SEEDS),$(seed)=$(DRC_SEED_RUNS)/seed$(seed)) | tee $(DRC_SEED_RUNS)/windows.txt

# Show the window summary failing on a run folder without its report
drc-windows-fault:
	mkdir -p $(DRC_SEED_RUNS)/empty
	rc=0; $(PYTHON_EXE) scripts/drc_windows.py --def $(DRC_LAYOUT)/dpd.def 0=$(DRC_DEFAULT_RUN) 99=$(DRC_SEED_RUNS)/empty \
		> $(DRC_SEED_RUNS)/fault.log || rc=$$?; cat $(DRC_SEED_RUNS)/fault.log; test $$rc -eq 1
	grep -q "seed 99: cannot read" $(DRC_SEED_RUNS)/fault.log
	@echo "drc-windows-fault: the summary failed on a folder without a report, as it must"

# Static drop of a sign-off run by region (SRAM pins, band, logic, north rows) and as a coarse map. IR_RUN names
# the run folder, whose layout must be the one in $(BUILD).
IR_RUN ?= build/signoff/dpd
.PHONY: ir-map ir-map-fault
ir-map:
	python3 scripts/ir_map.py --ir $(IR_RUN)/ir --def $(BUILD)/final/dpd.def | tee $(IR_RUN)/ir_map.txt

# Show the map failing on a run folder whose ground voltage file lost a line's voltage
ir-map-fault:
	rm -rf $(BUILD)/fault/ir_map
	mkdir -p $(BUILD)/fault/ir_map/ir
	cp $(IR_RUN)/ir/VDD.log $(IR_RUN)/ir/VSS.log $(IR_RUN)/ir/VDD.voltage.csv $(BUILD)/fault/ir_map/ir/
	sed '2s/,[^,]*$$/,/' $(IR_RUN)/ir/VSS.voltage.csv > $(BUILD)/fault/ir_map/ir/VSS.voltage.csv
	rc=0; python3 scripts/ir_map.py --ir $(BUILD)/fault/ir_map/ir --def $(BUILD)/final/dpd.def \
		> $(BUILD)/fault/ir_map/map.log || rc=$$?; cat $(BUILD)/fault/ir_map/map.log; test $$rc -eq 1
	grep -q "ir_map: FAIL, unparsed line 2 in" $(BUILD)/fault/ir_map/map.log
	@echo "ir-map-fault: the map failed on a voltage file with an unparsed line, as it must"

# Slack and electrical checks of the final layout, between layouts
quick-signoff: $(BUILD)/final/dpd.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical -j 8 --out build/signoff/quick

# Release 1.0's final layout, rebuilt by its own flow from its commit, as the start of sign-off's frozen check.
# The commit rather than a stored copy is used, so that the start is the released layout itself and release 1.0
# stays buildable from its commit.
RELEASE_1_0 := 7eb76c392119c9e80b67b1e8b0683db97311ca4a
START_1_0 := build/release_1.0
.PHONY: start-1.0
start-1.0: $(START_1_0)/build/flow/final/dpd.odb
$(START_1_0)/build/flow/final/dpd.odb:
	git cat-file -e $(RELEASE_1_0)^{commit} || { echo "start-1.0: commit $(RELEASE_1_0) is not in this clone"; exit 1; }
	rm -rf $(START_1_0)
	mkdir -p $(START_1_0)
	git archive $(RELEASE_1_0) | tar -x -C $(START_1_0)
	$(MAKE) -C $(START_1_0) final > $(START_1_0).log 2>&1 || { tail -20 $(START_1_0).log; exit 1; }
	@grep -E "^(final|timing: slow clk_core setup)" $(START_1_0).log

# Release 1.1's final layout, rebuilt in the same way from its commit, as the start of the change order's frozen
# check. Release 1.1 builds release 1.0 for its own frozen check only in make signoff, so make final is enough here.
RELEASE_1_1 := c9e6396953467039f264052003e1136e139051e3
START_1_1 := build/release_1.1
.PHONY: start-1.1
start-1.1: $(START_1_1)/build/flow/final/dpd.odb
$(START_1_1)/build/flow/final/dpd.odb:
	git cat-file -e $(RELEASE_1_1)^{commit} || { echo "start-1.1: commit $(RELEASE_1_1) is not in this clone"; exit 1; }
	rm -rf $(START_1_1)
	mkdir -p $(START_1_1)
	git archive $(RELEASE_1_1) | tar -x -C $(START_1_1)
	$(MAKE) -C $(START_1_1) final > $(START_1_1).log 2>&1 || { tail -20 $(START_1_1).log; exit 1; }
	@grep -E "^(final|timing: slow clk_core setup)" $(START_1_1).log

# Release 1.2's final layout and hand-off views: its commit builds release 1.1's base from its own RTL and makes
# the change order of release 1.2 on it in metal alone, as in its release run
RELEASE_1_2 := ff0840788b9d61cb9297854607a5a7897d0e34d6
START_1_2 := build/release_1.2
.PHONY: start-1.2
start-1.2: $(START_1_2)/build/eco1/final/dpd.gds
$(START_1_2)/build/eco1/final/dpd.gds:
	git cat-file -e $(RELEASE_1_2)^{commit} || { echo "start-1.2: commit $(RELEASE_1_2) is not in this clone"; exit 1; }
	rm -rf $(START_1_2)
	mkdir -p $(START_1_2)
	git archive $(RELEASE_1_2) | tar -x -C $(START_1_2)
	$(MAKE) -C $(START_1_2) eco1-views > $(START_1_2).log 2>&1 || { tail -20 $(START_1_2).log; exit 1; }
	@grep -E "^(final|eco1: (island|chain|[0-9]+ violations))" $(START_1_2).log
	sha256sum $(START_1_2)/build/flow/final/dpd.def $(START_1_2)/build/eco1/final/dpd.def

# The whole sign-off from a clean build
# Rebuild from clean to GDS, run the whole sign-off at both grades and then the project's own checks on the final
# layout. SIGNOFF_OPTIONS=--record writes the run's figures to runs/signoff.csv, and --release applies the release bars.
SIGNOFF_OPTIONS ?=
# The one layout is closed to the 1.2288 GS/s grade and judged against the limits of each grade, frozen against
# release 1.1. The grade is passed to every make below, so that none of them rebuilds the flow at the other one.
SIGNOFF_GRADE := 1228
signoff:
	$(MAKE) clean
	$(MAKE) gds start-1.1 GRADE=$(SIGNOFF_GRADE)
	rc=0; signoff run signoff/dpd.toml -j 8 $(SIGNOFF_OPTIONS) --out build/signoff/dpd || rc=$$?; \
		signoff run signoff/dpd_1228.toml -j 8 $(SIGNOFF_OPTIONS) --out build/signoff/dpd_1228 || rc=$$?; \
		$(MAKE) own-checks GRADE=$(SIGNOFF_GRADE) || rc=1; \
		exit $$rc

# Own checks on the final layout: latency, scan, four-state reset, clock slew and port registers, hand-off views,
# register fanout, SLVT share, each with its bad input, and the scan and spare checks on a copy with a spare flop in
# use. The checks that read constraints take those of both grades, whatever grade the flow closed to.
own-checks: checks checks-fault clock-checks clock-checks-fault views-check views-check-fault fanout-final \
	vt-share-final vt-share-final-fault spare-use spare-use-fault

# Register fanout and SLVT share of the final layout
.PHONY: fanout-final vt-share-final vt-share-final-fault
fanout-final:
	python3 scripts/check_fanout.py $(FINAL_NETLIST)
vt-share-final:
	python3 scripts/check_vt_share.py --def $(FINAL_DEF)

# Show the SLVT check failing on the final layout at a limit of 1%
vt-share-final-fault:
	mkdir -p $(CHECKS)
	rc=0; python3 scripts/check_vt_share.py --def $(FINAL_DEF) --limit 1 > $(CHECKS)/vt_share_fault.log || rc=$$?; \
		cat $(CHECKS)/vt_share_fault.log; test $$rc -eq 1
	@echo "vt-share-final-fault: the check failed at a 1% limit, as it must"

# Equivalence of the stitched netlist against the RTL
equivalence: $(BUILD)/place_global.def
	$(PROVE_EQUIVALENCE) --netlist $(BUILD)/place_global.v --stages $(BUILD)/synth/stages --work $(BUILD)/equivalence \
		--lib $(SLOW_LIBS) --rtl $(RTL) --parameter H=$(H) --clock clk_core --clock clk_fab

# Constraints and taps of the placed design
early: $(BUILD)/place_global.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place_global.def --out $(BUILD)/early

# Floorplan and scan targets of the placed design
check-placed: $(BUILD)/place_global.def
	python3 scripts/check_placed.py --def $(BUILD)/place_global.def --netlist $(BUILD)/synth/dpd.v \
		--lef $(CELL_LEFS) $(MACRO_LEF) --settings flow/settings.tcl

# Show that the check fails on a copy whose first mirrored SRAM is turned back to R0
check-placed-fault: $(BUILD)/place_global.def
	mkdir -p $(BUILD)/fault
	sed -E '0,/(fakeram7_128x64 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) FN/s//\1 N/' $(BUILD)/place_global.def > $(BUILD)/fault/broken.def
	! cmp -s $(BUILD)/place_global.def $(BUILD)/fault/broken.def
	python3 scripts/check_placed.py --def $(BUILD)/fault/broken.def --netlist $(BUILD)/synth/dpd.v \
		--lef $(CELL_LEFS) $(MACRO_LEF) --settings flow/settings.tcl > $(BUILD)/fault/check.log || echo "check-placed-fault: exit $$?"
	grep -E "FAIL (stacks|orientation)" $(BUILD)/fault/check.log
	tail -1 $(BUILD)/fault/check.log | grep -q "check_placed: FAIL"
	@echo "check-placed-fault: the check failed on the broken copy, as it must"

ci-flow: $(BUILD)/place_global.def
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-placed

# SLVT share of the placed design, and a run with a limit that it must fail
vt-share: $(BUILD)/place_global.def
	python3 scripts/check_vt_share.py --def $(BUILD)/place_global.def
	mkdir -p build; rc=0; python3 scripts/check_vt_share.py --def $(BUILD)/place_global.def --limit 1 > build/vt_share_fault.log || rc=$$?; \
		test $$rc -eq 1
	@echo "vt-share: the check failed at a 1% limit, as it must"

# Show the placement stage stopping when the SLVT cones would take the share over its cap, here a cap of 5%
THRESHOLD_FAULT := $(BUILD)/fault/threshold
.PHONY: threshold-fault
threshold-fault: $(BUILD)/place_global.def
	rm -rf $(THRESHOLD_FAULT)
	mkdir -p $(THRESHOLD_FAULT)
	cp $(BUILD)/place_global.odb $(THRESHOLD_FAULT)/
	rc=0; FLOW_BUILD=$(THRESHOLD_FAULT) FLOW_SLVT_CONES=1 FLOW_SLVT_CAP=5 $(PLACE_AND_ROUTE) flow/place_detail.tcl \
		> $(THRESHOLD_FAULT)/place.log 2>&1 || rc=$$?; test $$rc -ne 0
	grep "^threshold:" $(THRESHOLD_FAULT)/place.log
	grep -q "is over the cap of 5%" $(THRESHOLD_FAULT)/place.log
	test ! -e $(THRESHOLD_FAULT)/place.def
	@echo "threshold-fault: the placement stage stopped over a 5% cap, as it must"

# Layout pictures of the placed and the routed design, committed as doc/images/dpd_placed.png and dpd_routed.png
picture: $(BUILD)/place.def $(BUILD)/final/dpd.def
	mkdir -p build/picture
	PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=doc/images/dpd_placed.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > build/picture/placed.log 2>&1
	PICTURE_DEF=$(BUILD)/final/dpd.def PICTURE_PNG=doc/images/dpd_routed.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > build/picture/routed.log 2>&1

.PHONY: picture-units picture-units-fault

# Placement picture coloured by unit, committed as doc/images/dpd_units.png, with the unit table in its log
picture-units: $(BUILD)/place.def
	mkdir -p build/picture
	$(PYTHON_EXE) scripts/picture_units.py --def $(BUILD)/place.def --lef $(CELL_LEFS) $(MACRO_LEF) \
		--png doc/images/dpd_units.png --width 800 | tee build/picture/units.log

# Show the picture script failing on a placement copy without its components and on a missing DEF
picture-units-fault: $(BUILD)/place.def
	mkdir -p $(BUILD)/fault
	rm -f $(BUILD)/fault/missing.def $(BUILD)/fault/units.png
	sed '/^COMPONENTS/,/^END COMPONENTS/d' $(BUILD)/place.def > $(BUILD)/fault/no_components.def
	! grep -q "^COMPONENTS" $(BUILD)/fault/no_components.def
	for input in $(BUILD)/fault/no_components.def $(BUILD)/fault/missing.def; do \
		rc=0; $(PYTHON_EXE) scripts/picture_units.py --def $$input --lef $(CELL_LEFS) $(MACRO_LEF) \
			--png $(BUILD)/fault/units.png > $(BUILD)/fault/units.log || rc=$$?; \
		cat $(BUILD)/fault/units.log; test $$rc -eq 1; grep -q "^picture_units: FAIL" $(BUILD)/fault/units.log; \
	done
	test ! -e $(BUILD)/fault/units.png
	@echo "picture-units-fault: the script failed on both bad inputs, as it must"

.PHONY: picture-change picture-change-fault
CHANGE_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEF)

CHANGE_1_2 := $(START_1_2)/build/eco1/final
# Close-up of release 1.2's island and rerouted nets, from its layout rebuilt by make start-1.2, committed as
# doc/images/dpd_eco1_change.png
picture-change: $(START_1_2)/build/eco1/final/dpd.gds
	mkdir -p build/picture
	$(PYTHON_EXE) scripts/picture_change.py --def $(CHANGE_1_2)/dpd.def --edits $(CHANGE_1_2)/edits.txt \
		--spares-used $(CHANGE_1_2)/spares_used.csv --lef $(CHANGE_LEFS) \
		--png doc/images/dpd_eco1_change.png --width 800 | tee build/picture/change.log

# Show the change picture failing on a layout copy without its nets, on a missing and on an empty edit log
picture-change-fault: $(START_1_2)/build/eco1/final/dpd.gds
	mkdir -p build/picture/change_fault
	rm -f build/picture/change_fault/missing_edits.txt build/picture/change_fault/change.png
	sed '/^NETS/,/^END NETS/d' $(CHANGE_1_2)/dpd.def > build/picture/change_fault/no_nets.def
	! grep -q "^NETS" build/picture/change_fault/no_nets.def
	: > build/picture/change_fault/empty_edits.txt
	for inputs in "build/picture/change_fault/no_nets.def $(CHANGE_1_2)/edits.txt" \
			"$(CHANGE_1_2)/dpd.def build/picture/change_fault/missing_edits.txt" \
			"$(CHANGE_1_2)/dpd.def build/picture/change_fault/empty_edits.txt"; do \
		set -- $$inputs; rc=0; \
		$(PYTHON_EXE) scripts/picture_change.py --def $$1 --edits $$2 --spares-used $(CHANGE_1_2)/spares_used.csv \
			--lef $(CHANGE_LEFS) --png build/picture/change_fault/change.png > build/picture/change_fault/change.log || rc=$$?; \
		cat build/picture/change_fault/change.log; test $$rc -eq 1; grep -q "^picture_change: FAIL" build/picture/change_fault/change.log; \
	done
	test ! -e build/picture/change_fault/change.png
	@echo "picture-change-fault: the script failed on all three bad inputs, as it must"

# Model self-test and the generated vectors against a fresh run
model-check:
	python3 model/dpd_model.py --self-test
	python3 model/gen_cases.py --check

# Testbench, mutants and coverage on the RTL; MUTANT_SEED=N draws other mutants
MUTANT_SEED ?=
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage $(if $(MUTANT_SEED),--seed $(MUTANT_SEED)) \
		--out build/function$(if $(MUTANT_SEED),_seed$(MUTANT_SEED))

# Testbench at the 1.2288 GS/s grade's period
function-1228:
	signoff run signoff/dpd_1228.toml --only lock,design,bench --out build/function_1228

# Register fanout on the synthesized and the stitched netlists
fanout: $(BUILD)/place_global.def
	python3 scripts/check_fanout.py $(BUILD)/synth/dpd.v
	python3 scripts/check_fanout.py $(BUILD)/place_global.v

# Show that the fanout check fails on a register over the limit
fanout-fault:
	mkdir -p build; rc=0; python3 scripts/check_fanout.py tests/cases/fanout_over.v > build/fanout_fault.log || rc=$$?; \
		test $$rc -eq 1
	@echo "fanout-fault: the check failed on the bad netlist, as it must"

# The test command of the README
test: model-check model-agreement model-agreement-fault bench-guard-fault fanout-fault function function-1228 bench-wait-fault bench-f0-fault index-wrap index-wrap-fault ci-flow fanout check-placed-fault vt-share spares-placed

clean:
	rm -rf $(BUILD) $(START_1_0) $(START_1_0).log $(START_1_1) $(START_1_1).log $(START_1_2) $(START_1_2).log

# Latency, scan shift and four-state reset checks on the RTL and the flow's netlists
# These targets read the netlists as they stand and never start a flow stage, because the layout can be
# rebuilt by another make at the same time. Run them after make final.
CHECKS := build/checks
FROZEN_LATENCY := 15

# Grades whose constraints the checks read, both unless asked otherwise and whatever grade the flow closed to, and
# each grade's latency in ns as the specification gives it (section Speed grades)
CHECK_GRADES ?= 1125 1228
ifneq ($(filter-out 1125 1228,$(CHECK_GRADES)),)
$(error CHECK_GRADES holds 1125 or 1228 or both, not $(CHECK_GRADES))
endif
LATENCY_NS_1125 := 13.3
LATENCY_NS_1228 := 12.2
LATENCY_GRADES := $(foreach grade,$(CHECK_GRADES),--grade constraints/grade_$(grade).sdc=$(LATENCY_NS_$(grade)))

SYNTH_NETLIST := $(BUILD)/synth/dpd.v
FINAL_NETLIST := $(BUILD)/final/dpd.v
FINAL_DEF := $(BUILD)/final/dpd.def
SCAN_RECORD := $(BUILD)/place_global.log
# A change that takes spares into use lists them, with its own stitching record and the chain table it must give
SPARES_USED :=
CHAIN_TABLE :=
SPARES_USED_OPTION := $(if $(SPARES_USED),--spares-used $(SPARES_USED))
SIM_MODELS := $(CHECKS)/cells.v sim/fakeram7_128x64.sv
LATENCY_OPTIONS := --design $(DESIGN_FILE) --models $(SIM_MODELS) --bench tests/latency/dpd_latency_tb.sv \
	--simulator '$(SIMULATE_BENCH)' --gate-simulator '$(SIMULATE_GATES)'
SCAN_BENCH_OPTIONS := --models $(SIM_MODELS) --bench tests/scan/dpd_scan_tb.sv --gate-simulator '$(SIMULATE_GATES)'
SCAN_OPTIONS := --record $(SCAN_RECORD) $(SPARES_USED_OPTION) $(if $(CHAIN_TABLE),--chain-table $(CHAIN_TABLE)) \
	$(SCAN_BENCH_OPTIONS)
XPROP_OPTIONS := --design $(DESIGN_FILE) --models $(SIM_MODELS) --bench tests/xprop/dpd_xprop_tb.sv \
	--simulator '$(SIMULATE_BENCH)' --gate-simulator '$(SIMULATE_GATES)'
CAPTURE_BENCH_OPTIONS := --reference $(SYNTH_NETLIST) --models $(SIM_MODELS) --bench tests/scan/dpd_capture_tb.sv \
	--gate-simulator '$(SIMULATE_GATES)'
CAPTURE_CONDITIONS := --conditions tests/cases/capture_conditions.txt
CAPTURE_OPTIONS := --record $(SCAN_RECORD) $(SPARES_USED_OPTION) $(CAPTURE_CONDITIONS) $(CAPTURE_BENCH_OPTIONS)

.PHONY: spares-placed
.PHONY: checks checks-fault cell-models latency latency-fault scan scan-fault scan-capture scan-capture-fault
.PHONY: xprop xprop-fault spares spares-fault clock-checks clock-checks-fault
checks: latency scan scan-capture xprop spares
checks-fault: latency-fault scan-fault scan-capture-fault xprop-fault spares-fault

# Write zero-delay models of the RTL's clock gate, the spare flop's tie cell and every cell in both netlists
cell-models:
	mkdir -p $(CHECKS)
	python3 scripts/cell_models.py --lib $(filter-out %fakeram7_128x64.lib,$(SLOW_LIBS)) \
		--netlist $(SYNTH_NETLIST) $(FINAL_NETLIST) --cells ICGx1_ASAP7_75t_L TIELOx1_ASAP7_75t_R \
		--out $(CHECKS)/cells.v \
		> $(CHECKS)/cells.log || { cat $(CHECKS)/cells.log; exit 1; }
	@tail -1 $(CHECKS)/cells.log

# Measure the latency on the RTL, the synthesized and the routed netlist
latency: cell-models
	python3 scripts/check_latency.py --frozen $(FROZEN_LATENCY) $(LATENCY_GRADES) $(LATENCY_OPTIONS) \
		--netlist synth=$(SYNTH_NETLIST) --netlist final=$(FINAL_NETLIST) --work $(CHECKS)/latency

# Show the latency check failing on a routed netlist with one more DAC register stage, which is also off each grade's
# figure in ns, on a frozen value of 16, and on the RTL against each grade's figure in ns given to the other grade
LATENCY_SWAPPED := $(foreach grade,$(CHECK_GRADES),--grade constraints/grade_$(grade).sdc=$(LATENCY_NS_$(filter-out $(grade),1125 1228)))
latency-fault: cell-models
	mkdir -p $(CHECKS)/latency_fault
	sed 's/^module dpd (/module dpd_routed (/' $(FINAL_NETLIST) > $(CHECKS)/latency_fault/dpd_routed.v
	rc=0; python3 scripts/check_latency.py --frozen $(FROZEN_LATENCY) $(LATENCY_GRADES) $(LATENCY_OPTIONS) \
		--netlist extra_stage=$(CHECKS)/latency_fault/dpd_routed.v,tests/cases/dac_extra_stage.sv \
		--work $(CHECKS)/latency_fault/extra_stage > $(CHECKS)/latency_fault/extra_stage.log || rc=$$?; \
		cat $(CHECKS)/latency_fault/extra_stage.log; test $$rc -eq 1
	grep -q "extra_stage measured 16" $(CHECKS)/latency_fault/extra_stage.log
	$(foreach grade,$(CHECK_GRADES),grep -q "^latency: extra_stage 16 cycles at .* specification $(LATENCY_NS_$(grade)) ns: FAIL$$" \
		$(CHECKS)/latency_fault/extra_stage.log;)
	rc=0; python3 scripts/check_latency.py --frozen 16 $(LATENCY_GRADES) $(LATENCY_OPTIONS) --work $(CHECKS)/latency_fault/frozen_16 \
		> $(CHECKS)/latency_fault/frozen_16.log || rc=$$?; cat $(CHECKS)/latency_fault/frozen_16.log; test $$rc -eq 1
	rc=0; python3 scripts/check_latency.py --frozen $(FROZEN_LATENCY) $(LATENCY_SWAPPED) $(LATENCY_OPTIONS) \
		--work $(CHECKS)/latency_fault/swapped > $(CHECKS)/latency_fault/swapped.log || rc=$$?; \
		cat $(CHECKS)/latency_fault/swapped.log; test $$rc -eq 1
	$(foreach grade,$(CHECK_GRADES),grep -q "^latency: rtl 15 cycles at .* specification $(LATENCY_NS_$(filter-out $(grade),1125 1228)) ns: FAIL$$" \
		$(CHECKS)/latency_fault/swapped.log;)
	@echo "latency-fault: the check failed on all three bad inputs, at each grade's period in ns too, as it must"

# Clock slew at every clock pin and the port registers' distance from their clock's mean arrival, on the final
# layout in both modes of each grade, each mode file in a session of its own
CLOCK_CHECKS := $(CHECKS)/clocks
CLOCK_CHECK_LAYOUT := $(BUILD)/final/dpd.odb $(BUILD)/final/dpd.spef
grade_suffix = $(if $(filter 1228,$(1)),_1228)
clock-checks:
	for file in $(CLOCK_CHECK_LAYOUT); do test -e $$file || { echo "clock-checks: no $$file"; exit 1; }; done
	rm -rf $(CLOCK_CHECKS)
	mkdir -p $(CLOCK_CHECKS)
	rc=0; for sdc in $(foreach grade,$(CHECK_GRADES),$(grade):constraints/func$(call grade_suffix,$(grade)).sdc \
			$(grade):constraints/shift$(call grade_suffix,$(grade)).sdc); do \
		grade=$${sdc%%:*}; sdc=$${sdc#*:}; mode=$$(basename $$sdc .sdc); \
		echo "clock-checks: grade $$grade, $$sdc"; \
		mkdir -p $(CLOCK_CHECKS)/$$mode; \
		CLOCK_CHECK_SDC=$$sdc CLOCK_CHECK_REPORTS=$(CLOCK_CHECKS)/$$mode $(PLACE_AND_ROUTE) flow/check_clock_slew.tcl \
			> $(CLOCK_CHECKS)/$$mode/check.log 2>&1 || { rc=1; grep -E "^(Error|clock: .* port register .* over)" \
			$(CLOCK_CHECKS)/$$mode/check.log || tail -5 $(CLOCK_CHECKS)/$$mode/check.log; }; \
		grep "^clock: summary " $(CLOCK_CHECKS)/$$mode/check.log | sed "s/^clock: summary /grade $$grade /" \
			>> $(CLOCK_CHECKS)/summary.txt || { echo "clock-checks: $$mode gave no summary"; rc=1; }; \
	done; cat $(CLOCK_CHECKS)/summary.txt; exit $$rc
	@echo "clock-checks: every mode at grades $(CHECK_GRADES) passes"

# Show the clock check failing in the func mode of each grade, once at a slew limit of 40 ps and once at a port
# register bound of 5 ps, both below the layout's worst
CLOCK_CHECKS_FAULT := $(CHECKS)/clocks_fault
clock-checks-fault:
	for file in $(CLOCK_CHECK_LAYOUT); do test -e $$file || { echo "clock-checks-fault: no $$file"; exit 1; }; done
	rm -rf $(CLOCK_CHECKS_FAULT)
	for sdc in $(foreach grade,$(CHECK_GRADES),constraints/func$(call grade_suffix,$(grade)).sdc); do \
		mode=$$(basename $$sdc .sdc); mkdir -p $(CLOCK_CHECKS_FAULT)/$$mode; \
		rc=0; CLOCK_CHECK_SDC=$$sdc CLOCK_CHECK_REPORTS=$(CLOCK_CHECKS_FAULT)/$$mode/slew CLOCK_SLEW_LIMIT=40 \
			$(PLACE_AND_ROUTE) flow/check_clock_slew.tcl > $(CLOCK_CHECKS_FAULT)/$$mode/slew.log 2>&1 || rc=$$?; \
		grep "^clock: summary\|^Error" $(CLOCK_CHECKS_FAULT)/$$mode/slew.log; test $$rc -ne 0; \
		grep -q "has [1-9][0-9]* clock pins over 40 ps at the slow corner and 0 port registers" $(CLOCK_CHECKS_FAULT)/$$mode/slew.log; \
		rc=0; CLOCK_CHECK_SDC=$$sdc CLOCK_CHECK_REPORTS=$(CLOCK_CHECKS_FAULT)/$$mode/bound CLOCK_PORT_BOUND=5 \
			$(PLACE_AND_ROUTE) flow/check_clock_slew.tcl > $(CLOCK_CHECKS_FAULT)/$$mode/bound.log 2>&1 || rc=$$?; \
		grep "^clock: summary\|^Error" $(CLOCK_CHECKS_FAULT)/$$mode/bound.log; test $$rc -ne 0; \
		grep -q "has 0 clock pins over 60 ps at the slow corner and [1-9][0-9]* port registers over 5 ps" $(CLOCK_CHECKS_FAULT)/$$mode/bound.log; \
		grep -q "^clock: slow clk_core port register .* ps from the mean, over 5 ps" $(CLOCK_CHECKS_FAULT)/$$mode/bound.log; \
	done
	@echo "clock-checks-fault: the check failed at both grades on a 40 ps slew limit and on a 5 ps port register bound, as it must"

# Trace every scan chain of the routed netlist and shift a pattern through all of them
scan: cell-models
	python3 scripts/check_scan.py --netlist $(FINAL_NETLIST) $(SCAN_OPTIONS) --work $(CHECKS)/scan

# Show the scan check failing on routed netlists with two SI connections swapped, with one cut and with a spare
# flop spliced into a chain, and passing on one with a spare flop off the chains
scan-fault: cell-models
	mkdir -p $(CHECKS)/scan_fault
	for mode in swap cut; do \
		python3 tests/scan/break_chain.py $(FINAL_NETLIST) $(CHECKS)/scan_fault/$$mode.v --mode $$mode; \
		rc=0; python3 scripts/check_scan.py --netlist $(CHECKS)/scan_fault/$$mode.v $(SCAN_OPTIONS) \
			--work $(CHECKS)/scan_fault/$$mode > $(CHECKS)/scan_fault/$$mode.log || rc=$$?; \
		grep -E "FAIL" $(CHECKS)/scan_fault/$$mode.log; test $$rc -eq 1; \
	done
	grep -q "the chain leaves on scan_out" $(CHECKS)/scan_fault/swap.log
	grep -q "the chain reaches 0 scan inputs or outputs" $(CHECKS)/scan_fault/cut.log
	for mode in open spliced; do \
		python3 tests/scan/add_spare.py $(FINAL_NETLIST) $(CHECKS)/scan_fault/spare_$$mode.v --mode $$mode; \
		rc=0; python3 scripts/check_scan.py --netlist $(CHECKS)/scan_fault/spare_$$mode.v $(SCAN_OPTIONS) \
			--work $(CHECKS)/scan_fault/spare_$$mode > $(CHECKS)/scan_fault/spare_$$mode.log || rc=$$?; \
		grep -E "spare|FAIL|PASS" $(CHECKS)/scan_fault/spare_$$mode.log; \
		test $$rc -eq $$([ $$mode = open ] && echo 0 || echo 1); \
	done
	grep -qE "^scan: [1-9][0-9]* spare flops: .*spare_island0" $(CHECKS)/scan_fault/spare_open.log
	grep -q "1 spare flops on a chain, such as spare_island07_flop0" $(CHECKS)/scan_fault/spare_spliced.log
	@echo "scan-fault: the check failed on the three broken netlists and passed with a spare flop off the chains, as it must"

# Load a pseudo-random state through the chains of the routed netlist, capture one edge with scan_en low and
# compare every unloaded bit with the next state of the synthesized netlist. Directed patterns meet the crossing's
# load enables, which random states almost never do, and a flop that no pattern moves fails the check.
scan-capture: cell-models
	python3 scripts/check_scan_capture.py --netlist $(FINAL_NETLIST) $(CAPTURE_OPTIONS) --work $(CHECKS)/scan_capture

# Show the capture check failing on routed netlists with one flop's SE tied high and another's D tied low, naming
# exactly that flop, and on random patterns alone, which leave flops of the crossing unmoved, and passing on a
# netlist with a spare flop off the chains
CAPTURE_FAULT := $(CHECKS)/scan_capture_fault
SCAN_ENABLE_FAULT := u_output_stage.dac_i[5]
DATA_FAULT := u_control.u_weight_loader.g_word[3].u_staging.g_slice[0].slice_data[5]
scan-capture-fault: cell-models
	mkdir -p $(CAPTURE_FAULT)
	python3 tests/scan/break_capture.py $(FINAL_NETLIST) $(CAPTURE_FAULT)/scan_enable.v --flop '$(SCAN_ENABLE_FAULT)' \
		--pin SE --value "1'b1" --name-file $(CAPTURE_FAULT)/scan_enable.flop
	python3 tests/scan/break_capture.py $(FINAL_NETLIST) $(CAPTURE_FAULT)/data.v --flop '$(DATA_FAULT)' \
		--pin D --value "1'b0" --name-file $(CAPTURE_FAULT)/data.flop
	for fault in scan_enable data; do \
		rc=0; python3 scripts/check_scan_capture.py --netlist $(CAPTURE_FAULT)/$$fault.v $(CAPTURE_OPTIONS) \
			--work $(CAPTURE_FAULT)/$$fault > $(CAPTURE_FAULT)/$$fault.log || rc=$$?; \
		grep FAIL $(CAPTURE_FAULT)/$$fault.log; test $$rc -eq 1; \
		grep -q "^check_scan_capture: FAIL, 1 flops differ" $(CAPTURE_FAULT)/$$fault.log; \
		grep "^scan_capture: FAIL chain" $(CAPTURE_FAULT)/$$fault.log | grep -qF -f $(CAPTURE_FAULT)/$$fault.flop; \
	done
	python3 tests/scan/add_spare.py $(FINAL_NETLIST) $(CAPTURE_FAULT)/spare_open.v --mode open
	python3 scripts/check_scan_capture.py --netlist $(CAPTURE_FAULT)/spare_open.v $(CAPTURE_OPTIONS) \
		--work $(CAPTURE_FAULT)/spare_open > $(CAPTURE_FAULT)/spare_open.log \
		|| { cat $(CAPTURE_FAULT)/spare_open.log; exit 1; }
	tail -1 $(CAPTURE_FAULT)/spare_open.log
	rc=0; python3 scripts/check_scan_capture.py --netlist $(FINAL_NETLIST) --record $(SCAN_RECORD) $(SPARES_USED_OPTION) \
		$(CAPTURE_BENCH_OPTIONS) --work $(CAPTURE_FAULT)/random_only > $(CAPTURE_FAULT)/random_only.log || rc=$$?; \
		grep FAIL $(CAPTURE_FAULT)/random_only.log; test $$rc -eq 1
	grep -q "^scan_capture: FAIL [1-9][0-9]* flops keep their loaded state in every pattern" $(CAPTURE_FAULT)/random_only.log
	@echo "scan-capture-fault: the check failed on both broken netlists, naming the flop, and on random patterns alone, and passed with a spare flop off the chains, as it must"

# Swaps across the 32-bit wrap of the sample index, which the testbench sets through a backdoor deposit
INDEX_WRAP := $(CHECKS)/index_wrap
INDEX_WRAP_OPTIONS := --models $(INDEX_WRAP)/cells.v sim/fakeram7_128x64.sv --simulator '$(SIMULATE_BENCH)'
.PHONY: index-wrap index-wrap-fault

$(INDEX_WRAP)/cells.v: scripts/cell_models.py
	mkdir -p $(INDEX_WRAP)
	python3 scripts/cell_models.py --lib $(filter-out %fakeram7_128x64.lib,$(SLOW_LIBS)) \
		--cells ICGx1_ASAP7_75t_L --out $@ > $(INDEX_WRAP)/cells.log || { cat $(INDEX_WRAP)/cells.log; exit 1; }

index-wrap: $(INDEX_WRAP)/cells.v
	python3 scripts/check_index_wrap.py $(INDEX_WRAP_OPTIONS) --work $(INDEX_WRAP)/rtl

# Show the forced part failing on an RTL copy whose marked flag is never set, while the wrap part passes on it
index-wrap-fault: $(INDEX_WRAP)/cells.v
	rm -rf $(INDEX_WRAP)/fault
	mkdir -p $(INDEX_WRAP)/fault/rtl
	cp $(RTL) $(INDEX_WRAP)/fault/rtl/
	sed -i 's/marked <= (marked | mark_now) & ~swap_done;/marked <= (marked | mark_now) \& 1'"'"'b0;/' \
		$(INDEX_WRAP)/fault/rtl/dpd_input_stage.sv
	! cmp -s rtl/dpd_input_stage.sv $(INDEX_WRAP)/fault/rtl/dpd_input_stage.sv
	rc=0; python3 scripts/check_index_wrap.py $(INDEX_WRAP_OPTIONS) --rtl-dir $(INDEX_WRAP)/fault/rtl \
		--work $(INDEX_WRAP)/fault > $(INDEX_WRAP)/fault/check.log || rc=$$?; \
		cat $(INDEX_WRAP)/fault/check.log; test $$rc -eq 1
	test $$(grep -c "index_wrap: wrap part passed" $(INDEX_WRAP)/fault/check.log) -eq 2
	test $$(grep -c "index_wrap: forced part FAILED" $(INDEX_WRAP)/fault/check.log) -eq 2
	@echo "index-wrap-fault: the forced part failed on the mutant copy and the wrap part passed, as they must"

# Show the wait-state bounds of the testbench failing on an RTL copy that takes the request through one
# flip-flop, so that the core acknowledges every access one clk_core edge early. The AHB and directed runs pass on
# the RTL and must fail on the copy at both grades' periods, each with the wait-state message and no other error.
BENCH_WAIT_FAULT := build/bench_wait_fault
BENCH_WAIT_RUNS := --run '+test=ahb +seed=17' --run '+test=directed +seed=16'
.PHONY: bench-wait-fault

$(BENCH_WAIT_FAULT)/cells.v: scripts/cell_models.py
	mkdir -p $(BENCH_WAIT_FAULT)
	python3 scripts/cell_models.py --lib $(filter-out %fakeram7_128x64.lib,$(SLOW_LIBS)) \
		--cells ICGx1_ASAP7_75t_L --out $@ > $(BENCH_WAIT_FAULT)/cells.log || { cat $(BENCH_WAIT_FAULT)/cells.log; exit 1; }

bench-wait-fault: $(BENCH_WAIT_FAULT)/cells.v
	rm -rf $(BENCH_WAIT_FAULT)/rtl $(BENCH_WAIT_FAULT)/runs
	mkdir -p $(BENCH_WAIT_FAULT)/rtl
	cp rtl/dpd_core_access.sv $(BENCH_WAIT_FAULT)/rtl/
	patch -p1 -d $(BENCH_WAIT_FAULT) --batch --forward --fuzz=0 --no-backup-if-mismatch \
		-i $(abspath tests/cases/early_acknowledge.patch) | tee $(BENCH_WAIT_FAULT)/patch.log
	! grep -qE "offset|fuzz" $(BENCH_WAIT_FAULT)/patch.log
	! cmp -s rtl/dpd_core_access.sv $(BENCH_WAIT_FAULT)/rtl/dpd_core_access.sv
	for design in design.json designs/dpd_1228.json; do \
		name=$$(basename $$design .json); \
		python3 scripts/run_bench.py --design $$design --models $(BENCH_WAIT_FAULT)/cells.v sim/fakeram7_128x64.sv \
			--simulator '$(SIMULATE_BENCH)' $(BENCH_WAIT_RUNS) --work $(BENCH_WAIT_FAULT)/runs/$$name.rtl; \
		rc=0; python3 scripts/run_bench.py --design $$design --models $(BENCH_WAIT_FAULT)/cells.v sim/fakeram7_128x64.sv \
			--simulator '$(SIMULATE_BENCH)' $(BENCH_WAIT_RUNS) \
			--replace rtl/dpd_core_access.sv=$(BENCH_WAIT_FAULT)/rtl/dpd_core_access.sv \
			--work $(BENCH_WAIT_FAULT)/runs/$$name > $(BENCH_WAIT_FAULT)/$$name.log || rc=$$?; \
		cat $(BENCH_WAIT_FAULT)/$$name.log; test $$rc -eq 1; \
		grep -q "run_bench: FAIL, 2 of 2 runs" $(BENCH_WAIT_FAULT)/$$name.log; \
		grep -q "^  ERROR at .* completed after [0-9]* wait states, the bound is" $(BENCH_WAIT_FAULT)/$$name.log; \
		test -z "$$(grep '^  ERROR' $(BENCH_WAIT_FAULT)/$$name.log | grep -vE 'wait states, (the bound is|at phase p = )')"; \
	done
	@echo "bench-wait-fault: the runs failed on the early acknowledge at both periods, on the wait states alone, as they must"

# Show the crossing runs failing on an RTL copy whose slave still raises the crossing request after the edge that
# first samples rst_fab_n low. Both runs pass on the RTL and must fail on the copy at both grades' periods: a
# transfer taken at F0 has an effect, and at 1.52 ns (seed 21) the first access after the reset also waits one
# state too long.
BENCH_F0_FAULT := build/bench_f0_fault
BENCH_F0_RUNS := --run '+test=crossing +seed=15' --run '+test=crossing +seed=21 +clk_core_ns=1.52'
.PHONY: bench-f0-fault

bench-f0-fault: $(BENCH_WAIT_FAULT)/cells.v
	rm -rf $(BENCH_F0_FAULT)
	mkdir -p $(BENCH_F0_FAULT)/rtl
	cp rtl/dpd_ahb_slave.sv $(BENCH_F0_FAULT)/rtl/
	patch -p1 -d $(BENCH_F0_FAULT) --batch --forward --fuzz=0 --no-backup-if-mismatch \
		-i $(abspath tests/cases/request_at_reset.patch) | tee $(BENCH_F0_FAULT)/patch.log
	! grep -qE "offset|fuzz" $(BENCH_F0_FAULT)/patch.log
	! cmp -s rtl/dpd_ahb_slave.sv $(BENCH_F0_FAULT)/rtl/dpd_ahb_slave.sv
	for design in design.json designs/dpd_1228.json; do \
		name=$$(basename $$design .json); \
		python3 scripts/run_bench.py --design $$design --models $(BENCH_WAIT_FAULT)/cells.v sim/fakeram7_128x64.sv \
			--simulator '$(SIMULATE_BENCH)' $(BENCH_F0_RUNS) --work $(BENCH_F0_FAULT)/runs/$$name.rtl; \
		rc=0; python3 scripts/run_bench.py --design $$design --models $(BENCH_WAIT_FAULT)/cells.v sim/fakeram7_128x64.sv \
			--simulator '$(SIMULATE_BENCH)' $(BENCH_F0_RUNS) \
			--replace rtl/dpd_ahb_slave.sv=$(BENCH_F0_FAULT)/rtl/dpd_ahb_slave.sv \
			--work $(BENCH_F0_FAULT)/runs/$$name > $(BENCH_F0_FAULT)/$$name.log || rc=$$?; \
		cat $(BENCH_F0_FAULT)/$$name.log; test $$rc -eq 1; \
		grep -q "run_bench: FAIL, 2 of 2 runs" $(BENCH_F0_FAULT)/$$name.log; \
		for message in "the high half taken at F0 was written" "swap command taken at F0 of a clk_fab reset is pending" \
			"window high half taken at F0: SRAM 3" "activation register write taken at F0" "SWAP_CMD taken at F0: SWAP_STATUS"; do \
			test $$(grep -c "^  ERROR at .*$$message" $(BENCH_F0_FAULT)/$$name.log) -ge 2 || \
				{ echo "bench-f0-fault: $$name: '$$message' is not reported by both runs"; exit 1; }; \
		done; \
		grep -q "^  ERROR at .*read 0014 (core register read) completed after 8 wait states, the bound is 7..7" \
			$(BENCH_F0_FAULT)/$$name.log; \
	done
	@echo "bench-f0-fault: both crossing runs failed on the request raised after F0 at both periods, as they must"

# Model against RTL: the committed cases as one event file, run by the model and by a testbench of the RTL
MODEL_AGREEMENT := build/model_agreement
MODEL_AGREEMENT_OPTIONS := --models $(MODEL_AGREEMENT)/cells.v sim/fakeram7_128x64.sv --simulator '$(SIMULATE_BENCH)'
.PHONY: model-agreement model-agreement-fault bench-guard-fault function function-1228

$(MODEL_AGREEMENT)/cells.v: scripts/cell_models.py
	mkdir -p $(MODEL_AGREEMENT)
	python3 scripts/cell_models.py --lib $(filter-out %fakeram7_128x64.lib,$(SLOW_LIBS)) \
		--cells ICGx1_ASAP7_75t_L --out $@ > $(MODEL_AGREEMENT)/cells.log || { cat $(MODEL_AGREEMENT)/cells.log; exit 1; }

model-agreement: $(MODEL_AGREEMENT)/cells.v
	python3 scripts/check_model_agreement.py $(MODEL_AGREEMENT_OPTIONS) --guard-cycles 1 --work $(MODEL_AGREEMENT)/run

# Show the comparison failing on a copy of the model's output with dac_i of the second swap's target sample raised by one
model-agreement-fault: model-agreement
	rm -rf $(MODEL_AGREEMENT)/fault
	mkdir -p $(MODEL_AGREEMENT)/fault
	awk '$$1 == "swap" && $$5 == 700 { launch = $$8 } $$1 == launch && launch != "" { $$3 = $$3 + 1 } { print }' \
		$(MODEL_AGREEMENT)/run/model.out > $(MODEL_AGREEMENT)/fault/model.out
	test $$(cmp -l $(MODEL_AGREEMENT)/run/model.out $(MODEL_AGREEMENT)/fault/model.out | wc -l) -ge 1
	rc=0; python3 scripts/check_model_agreement.py --model-output $(MODEL_AGREEMENT)/fault/model.out \
		--rtl-output $(MODEL_AGREEMENT)/run/rtl.out --work $(MODEL_AGREEMENT)/fault > $(MODEL_AGREEMENT)/fault/check.log || rc=$$?; \
		cat $(MODEL_AGREEMENT)/fault/check.log; test $$rc -eq 1
	launch=$$(awk '$$1 == "swap" && $$5 == 700 { print $$8 }' $(MODEL_AGREEMENT)/run/model.out); \
		grep -q "FAIL cycle $$launch: model" $(MODEL_AGREEMENT)/fault/check.log
	grep -q "FAIL 1 of [0-9]* cycles differ" $(MODEL_AGREEMENT)/fault/check.log
	@echo "model-agreement-fault: the comparison failed on the changed sample, as it must"

# Show the blank run failing on a copy of the output stage without the guard, as in release 1.1
BENCH_GUARD_FAULT := $(CHECKS)/bench_guard_fault
bench-guard-fault: $(MODEL_AGREEMENT)/cells.v
	rm -rf $(BENCH_GUARD_FAULT)
	mkdir -p $(BENCH_GUARD_FAULT)
	sed -e 's/(blank_copy\[\([01]\)\] | blanked)/blank_copy[\1]/' -e 's/ & ~guard;/;/' rtl/dpd_output_stage.sv \
		> $(BENCH_GUARD_FAULT)/dpd_output_stage.sv
	test $$(diff rtl/dpd_output_stage.sv $(BENCH_GUARD_FAULT)/dpd_output_stage.sv | grep -c '^>') -eq 3
	rc=0; python3 scripts/run_bench.py $(MODEL_AGREEMENT_OPTIONS) --run '+test=blank +seed=13' \
		--replace rtl/dpd_output_stage.sv=$(BENCH_GUARD_FAULT)/dpd_output_stage.sv --work $(BENCH_GUARD_FAULT)/run \
		> $(BENCH_GUARD_FAULT)/run.log || rc=$$?; cat $(BENCH_GUARD_FAULT)/run.log; test $$rc -eq 1
	grep -q "guard_cycles 0" $(BENCH_GUARD_FAULT)/run.log
	grep -q "is zeroed by the guard, but dac zero 0, tap_valid 1" $(BENCH_GUARD_FAULT)/run.log
	@echo "bench-guard-fault: the blank run failed on the output stage without a guard, as it must"

# Seed sweep of the testbench at both periods, in the simulator and in the sign-off command's bench
SWEEP := build/sweep
SWEEP_RUNS := swaps:100:199 workload:100:131 rejects:100:131 blank:100:131 resets:100:131 crossing:100:131 \
	directed:100:131 ahb:100:131 saturation:100:131
SWEEP_JOBS ?= 8
SWEEP_CONFIGS := dpd:design.json dpd_1228:designs/dpd_1228.json
.PHONY: bench-sweep bench-sweep-signoff swaps-115-release-2.0

bench-sweep: $(MODEL_AGREEMENT)/cells.v
	for pair in $(SWEEP_CONFIGS); do \
		name=$${pair%%:*}; design=$${pair#*:}; \
		python3 scripts/bench_sweep.py --design $$design --runs $(SWEEP_RUNS) \
			--models $(MODEL_AGREEMENT)/cells.v sim/fakeram7_128x64.sv --simulator '$(SIMULATE_SWEEP)' \
			--jobs $(SWEEP_JOBS) --work $(SWEEP)/$$name --summary $(SWEEP)/$$name.csv || exit 1; \
	done

bench-sweep-signoff:
	mkdir -p $(SWEEP)
	for pair in $(SWEEP_CONFIGS); do \
		name=$${pair%%:*}; design=$${pair#*:}; \
		python3 scripts/bench_sweep.py --design $$design --runs $(SWEEP_RUNS) --work $(SWEEP) \
			--write-design $(SWEEP)/$$name.json || exit 1; \
		sed -e 's#^design = .*#design = "$(SWEEP)/'$$name'.json"#' -e '/^name = /d' signoff/$$name.toml \
			> $(SWEEP)/$$name.toml; \
		signoff run $(SWEEP)/$$name.toml --only bench -j 4 --out $(SWEEP)/signoff_$$name || exit 1; \
	done

# Run test=swaps, seed 115, with the testbench of release 2.0 in the sign-off command's bench, where it must fail
# at 889 ps on a refusal for the lead of the second swap
RELEASE_2_0 := c760edc
swaps-115-release-2.0:
	mkdir -p $(SWEEP)/release_2.0
	git show $(RELEASE_2_0):tb/dpd_bench_pkg.sv > $(SWEEP)/release_2.0/dpd_bench_pkg.sv
	! cmp -s tb/dpd_bench_pkg.sv $(SWEEP)/release_2.0/dpd_bench_pkg.sv
	python3 scripts/bench_sweep.py --design design.json --runs swaps:115:115 --work $(SWEEP) \
		--bench-file tb/dpd_bench_pkg.sv=$(SWEEP)/release_2.0/dpd_bench_pkg.sv \
		--write-design $(SWEEP)/release_2.0/dpd.json
	sed -e 's#^design = .*#design = "$(SWEEP)/release_2.0/dpd.json"#' -e '/^name = /d' signoff/dpd.toml \
		> $(SWEEP)/release_2.0/dpd.toml
	rc=0; signoff run $(SWEEP)/release_2.0/dpd.toml --only bench --out $(SWEEP)/release_2.0/signoff \
		> $(SWEEP)/release_2.0/signoff.log || rc=$$?; cat $(SWEEP)/release_2.0/signoff.log; test $$rc -eq 1
	grep -q "fail run/test=swaps,seed=115: .*bias-only swap: refusal .* has SWAP_STATUS 0001" \
		$(SWEEP)/release_2.0/signoff.log
	@echo "swaps-115-release-2.0: release 2.0's testbench failed on seed 115 at 889 ps, as it must"

# Simulate the RTL and the routed netlist from power-up with every register unknown
xprop: cell-models
	python3 scripts/check_xprop.py $(XPROP_OPTIONS) --netlist final=$(FINAL_NETLIST) --work $(CHECKS)/xprop

# Show the four-state check failing on an RTL copy whose dac_valid register has lost its reset
xprop-fault: cell-models
	rm -rf $(CHECKS)/xprop_fault
	mkdir -p $(CHECKS)/xprop_fault/rtl
	cp $(CHECK_RTL) $(CHECKS)/xprop_fault/rtl/
	sed -i '0,/dac_valid <= 1.b0;/{/dac_valid <= 1.b0;/d}' $(CHECKS)/xprop_fault/rtl/dpd_output_stage.sv
	! cmp -s $(filter %/dpd_output_stage.sv,$(CHECK_RTL)) $(CHECKS)/xprop_fault/rtl/dpd_output_stage.sv
	rc=0; python3 scripts/check_xprop.py $(XPROP_OPTIONS) --rtl-dir $(CHECKS)/xprop_fault/rtl \
		--work $(CHECKS)/xprop_fault > $(CHECKS)/xprop_fault/check.log || rc=$$?; \
		cat $(CHECKS)/xprop_fault/check.log; test $$rc -eq 1
	@echo "xprop-fault: the check failed on the RTL copy, as it must"

# Spare cell islands: unchanged since the floorplan, tied low, clocked by their trees, with open outputs, and
# within reach of every register
SPARE_OPTIONS := --start $(BUILD)/floorplan.def --lef $(CELL_LEFS) $(MACRO_LEF)
spares:
	mkdir -p $(CHECKS)
	python3 scripts/check_spares.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) $(SPARE_OPTIONS) $(SPARES_USED_OPTION) \
		| tee $(CHECKS)/spares.txt

# Show the spare check failing on a layout whose southern islands were moved into the SRAM band, and on a
# netlist in which a spare inverter drives dac_valid
SPARES_FAULT := $(CHECKS)/spares_fault
spares-fault:
	mkdir -p $(SPARES_FAULT)
	sed -E 's/^(\s*- spare_island0[0-8]_\S+ \S+ \+ FIXED \( [0-9]+ )[0-9]+ /\11350 /' $(FINAL_DEF) \
		> $(SPARES_FAULT)/moved.def
	sed 's/spare_island05_inv0 (.A(spare_island05_low));/spare_island05_inv0 (.A(spare_island05_low), .Y(dac_valid));/' \
		$(FINAL_NETLIST) > $(SPARES_FAULT)/driving.v
	! cmp -s $(FINAL_DEF) $(SPARES_FAULT)/moved.def
	! cmp -s $(FINAL_NETLIST) $(SPARES_FAULT)/driving.v
	rc=0; python3 scripts/check_spares.py --def $(SPARES_FAULT)/moved.def --netlist $(FINAL_NETLIST) $(SPARE_OPTIONS) $(SPARES_USED_OPTION) \
		> $(SPARES_FAULT)/moved.log || rc=$$?; grep FAIL $(SPARES_FAULT)/moved.log; test $$rc -eq 1
	grep -q "spares resized or moved since the floorplan" $(SPARES_FAULT)/moved.log
	grep -q "spares lie below" $(SPARES_FAULT)/moved.log
	grep -q "registers lie over 15 um from an island" $(SPARES_FAULT)/moved.log
	rc=0; python3 scripts/check_spares.py --def $(FINAL_DEF) --netlist $(SPARES_FAULT)/driving.v $(SPARE_OPTIONS) $(SPARES_USED_OPTION) \
		> $(SPARES_FAULT)/driving.log || rc=$$?; grep FAIL $(SPARES_FAULT)/driving.log; test $$rc -eq 1
	grep -q "spare_island05_inv0/Y drives dac_valid" $(SPARES_FAULT)/driving.log
	@echo "spares-fault: the check failed on both bad inputs, as it must"

# The spare check on the placed design, in the test command
spares-placed: $(BUILD)/place_global.def
	python3 scripts/check_spares.py --def $(BUILD)/place_global.def --netlist $(BUILD)/place_global.v $(SPARE_OPTIONS)

# Show the checks failing on the bad inputs of a change that takes spares into use: a list of spares in use
# without its flops, one with a flop's SE on another net, a stitching record that joins the flop after scan_in[7],
# a chain table with chain 0 one flop longer and of the other polarity, and a netlist whose flop in use has its D
# tied low. Give SPARES_USED and CHAIN_TABLE.
SPARES_USED_FAULT := $(CHECKS)/spares_used_fault
spares-used-fault: cell-models
	test -n "$(SPARES_USED)" -a -n "$(CHAIN_TABLE)" || { echo "spares-used-fault: SPARES_USED and CHAIN_TABLE must be given"; exit 1; }
	rm -rf $(SPARES_USED_FAULT)
	mkdir -p $(SPARES_USED_FAULT)
	awk -F, '$$4 ~ /^register / { print $$1; exit }' $(SPARES_USED) > $(SPARES_USED_FAULT)/flop
	test -s $(SPARES_USED_FAULT)/flop
	grep -v ',register ' $(SPARES_USED) > $(SPARES_USED_FAULT)/no_flops.csv
	sed -E '0,/,register /s/ SE=[^ ]+/ SE=scan_en/' $(SPARES_USED) > $(SPARES_USED_FAULT)/moved_enable.csv
	sed -E 's/^(scan: chain [0-9]+ joins \S+ after ).*/\1scan_in[7]/' $(SCAN_RECORD) > $(SPARES_USED_FAULT)/scan.txt
	awk '$$1 == "0" { $$3 = $$3 + 1; $$4 = ($$4 == "yes" ? "no" : "yes") } { print }' $(CHAIN_TABLE) \
		> $(SPARES_USED_FAULT)/chains.txt
	! cmp -s $(SPARES_USED) $(SPARES_USED_FAULT)/no_flops.csv
	! cmp -s $(SPARES_USED) $(SPARES_USED_FAULT)/moved_enable.csv
	! cmp -s $(SCAN_RECORD) $(SPARES_USED_FAULT)/scan.txt
	! cmp -s $(CHAIN_TABLE) $(SPARES_USED_FAULT)/chains.txt
	flop=$$(cat $(SPARES_USED_FAULT)/flop); \
	rc=0; python3 scripts/check_scan.py --netlist $(FINAL_NETLIST) --record $(SCAN_RECORD) \
		--spares-used $(SPARES_USED_FAULT)/no_flops.csv $(SCAN_BENCH_OPTIONS) --work $(SPARES_USED_FAULT)/scan_unlisted \
		> $(SPARES_USED_FAULT)/scan_unlisted.log || rc=$$?; grep FAIL $(SPARES_USED_FAULT)/scan_unlisted.log; test $$rc -eq 1; \
	grep -q "1 spare flops on a chain, such as $$flop" $(SPARES_USED_FAULT)/scan_unlisted.log; \
	rc=0; python3 scripts/check_spares.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) $(SPARE_OPTIONS) \
		--spares-used $(SPARES_USED_FAULT)/no_flops.csv > $(SPARES_USED_FAULT)/spares_unlisted.log || rc=$$?; \
		grep FAIL $(SPARES_USED_FAULT)/spares_unlisted.log; test $$rc -eq 1; \
	grep -q "$$flop/D is on .*, not on spare_island" $(SPARES_USED_FAULT)/spares_unlisted.log; \
	rc=0; python3 scripts/check_scan_capture.py --netlist $(FINAL_NETLIST) --record $(SCAN_RECORD) \
		--spares-used $(SPARES_USED_FAULT)/no_flops.csv $(CAPTURE_CONDITIONS) $(CAPTURE_BENCH_OPTIONS) \
		--work $(SPARES_USED_FAULT)/capture_unlisted \
		> $(SPARES_USED_FAULT)/capture_unlisted.log || rc=$$?; grep FAIL $(SPARES_USED_FAULT)/capture_unlisted.log; \
		test $$rc -eq 1; \
	grep -q "reference flops on no chain" $(SPARES_USED_FAULT)/capture_unlisted.log; \
	rc=0; python3 scripts/check_spares.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) $(SPARE_OPTIONS) \
		--spares-used $(SPARES_USED_FAULT)/moved_enable.csv > $(SPARES_USED_FAULT)/moved_enable.log || rc=$$?; \
		grep FAIL $(SPARES_USED_FAULT)/moved_enable.log; test $$rc -eq 1; \
	grep -q "$$flop is not connected as listed: SE on .*, listed scan_en" $(SPARES_USED_FAULT)/moved_enable.log; \
	rc=0; python3 scripts/check_scan.py --netlist $(FINAL_NETLIST) --record $(SPARES_USED_FAULT)/scan.txt \
		$(SPARES_USED_OPTION) $(SCAN_BENCH_OPTIONS) --work $(SPARES_USED_FAULT)/scan_place \
		> $(SPARES_USED_FAULT)/scan_place.log || rc=$$?; grep FAIL $(SPARES_USED_FAULT)/scan_place.log; test $$rc -eq 1; \
	grep -q "$$flop is on chain [0-9]* after .*, the stitching record joins it to chain [0-9]* after scan_in\[7\]" \
		$(SPARES_USED_FAULT)/scan_place.log; \
	rc=0; python3 scripts/check_scan.py --netlist $(FINAL_NETLIST) --record $(SCAN_RECORD) $(SPARES_USED_OPTION) \
		--chain-table $(SPARES_USED_FAULT)/chains.txt $(SCAN_BENCH_OPTIONS) --work $(SPARES_USED_FAULT)/scan_table \
		> $(SPARES_USED_FAULT)/scan_table.log || rc=$$?; grep FAIL $(SPARES_USED_FAULT)/scan_table.log; test $$rc -eq 1; \
	test $$(grep -c "^scan: FAIL" $(SPARES_USED_FAULT)/scan_table.log) -eq 1; \
	grep -q "^scan: FAIL chain 0 is .*, the chain table $(SPARES_USED_FAULT)/chains.txt gives" $(SPARES_USED_FAULT)/scan_table.log; \
	python3 tests/scan/break_capture.py $(FINAL_NETLIST) $(SPARES_USED_FAULT)/data.v --flop "$$flop" --pin D --value "1'b0" \
		--name-file $(SPARES_USED_FAULT)/data.flop; \
	rc=0; python3 scripts/check_scan_capture.py --netlist $(SPARES_USED_FAULT)/data.v $(CAPTURE_OPTIONS) \
		--work $(SPARES_USED_FAULT)/capture_data > $(SPARES_USED_FAULT)/capture_data.log || rc=$$?; \
		grep FAIL $(SPARES_USED_FAULT)/capture_data.log; test $$rc -eq 1; \
	grep -q "^check_scan_capture: FAIL, 1 flops differ" $(SPARES_USED_FAULT)/capture_data.log; \
	grep "^scan_capture: FAIL chain" $(SPARES_USED_FAULT)/capture_data.log | grep -qF "$$flop"
	@echo "spares-used-fault: the checks failed on the six bad inputs of the change, as they must"

# Take a spare flop into use on a copy of the final netlist, as the specification's spare-cell section describes
# for a change, and run the scan, capture and spare checks and their bad inputs on it with its list and record
SPARE_USE := $(CHECKS)/spare_use
SPARE_USE_CHECKS := FINAL_NETLIST=$(SPARE_USE)/final/dpd.v SYNTH_NETLIST=$(SPARE_USE)/synth/dpd.v \
	SCAN_RECORD=$(SPARE_USE)/final/scan.txt SPARES_USED=$(SPARE_USE)/final/spares_used.csv \
	CHAIN_TABLE=$(SPARE_USE)/final/scan_chains.txt CHECKS=$(SPARE_USE)/checks
.PHONY: spare-use-netlist spare-use spare-use-fault spares-used-fault
spare-use-netlist:
	python3 tests/scan/use_spare.py --netlist $(FINAL_NETLIST) --reference $(SYNTH_NETLIST) --record $(SCAN_RECORD) \
		--def $(FINAL_DEF) --out $(SPARE_USE)
spare-use: spare-use-netlist
	$(MAKE) scan scan-capture spares $(SPARE_USE_CHECKS)
spare-use-fault: spare-use-netlist
	$(MAKE) scan-fault scan-capture-fault spares-fault spares-used-fault $(SPARE_USE_CHECKS)
