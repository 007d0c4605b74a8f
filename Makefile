# Coromandel-DPD build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

H ?= 4
BUILD := build/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LEF_DIR := $(PLATFORM_DIR)/lef
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

SIGNOFF_CONFIG ?= signoff/dpd.toml
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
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

.PHONY: all synth floorplan place ci-flow equivalence early check-placed check-placed-fault clean FORCE
all: place

# Synthesis
synth: $(BUILD)/synth/dpd.v
$(BUILD)/synth.inputs: $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk FORCE
	$(call record_inputs,H=$(H))
$(BUILD)/synth/dpd.v: $(BUILD)/synth.inputs
	@echo "synth: H=$(H), $(words $(RTL)) RTL files"
	rm -rf $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth constraints/func.sdc $(H) $(RTL) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(BUILD)/synth/results.txt

# Floorplan, pins, power grid and scan swap
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/plan.inputs: $(BUILD)/synth/dpd.v scripts/floorplan.py FORCE
	$(call record_inputs)
$(BUILD)/plan/outline.tcl $(BUILD)/plan/macros.tcl $(BUILD)/plan/pins.tcl &: $(BUILD)/plan.inputs
	python3 scripts/floorplan.py --netlist $(BUILD)/synth/dpd.v --lef $(CELL_LEFS) $(MACRO_LEF) --out $(BUILD)/plan
$(BUILD)/floorplan.inputs: $(BUILD)/synth/dpd.v $(BUILD)/plan/outline.tcl $(BUILD)/plan/macros.tcl $(BUILD)/plan/pins.tcl \
		flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(PLACE_AND_ROUTE) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@grep -E "^(floorplan|power|scan):" $(BUILD)/floorplan.log

# Global placement and scan stitching
$(BUILD)/place_global.inputs: $(BUILD)/floorplan.odb flow/place_global.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs)
$(BUILD)/place_global.def: $(BUILD)/place_global.inputs
	$(PLACE_AND_ROUTE) flow/place_global.tcl > $(BUILD)/place_global.log 2>&1 || { tail -20 $(BUILD)/place_global.log; exit 1; }
	@grep -E "^(scan|power|constraints):" $(BUILD)/place_global.log

# Detailed placement and the timing report at SS
place: $(BUILD)/place.def
$(BUILD)/place.inputs: $(BUILD)/place_global.def flow/place_detail.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs)
$(BUILD)/place.def: $(BUILD)/place.inputs
	$(PLACE_AND_ROUTE) flow/place_detail.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@grep -E "^(power|constraints|timing):" $(BUILD)/place.log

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

# Layout picture of the placed design, committed as doc/images/dpd_placed.png
picture: $(BUILD)/place.def
	mkdir -p build/picture
	PICTURE_DEF=$(BUILD)/place.def PICTURE_PNG=doc/images/dpd_placed.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > build/picture/picture.log 2>&1

# Model self-test and the generated vectors against a fresh run
model-check:
	python3 model/dpd_model.py --self-test
	python3 model/gen_cases.py --check

# Testbench and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/function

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
test: model-check fanout-fault function ci-flow fanout check-placed-fault vt-share

clean:
	rm -rf $(BUILD)
