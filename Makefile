# Kloten-ECC build: synthesis, layout stage by stage, sign-off

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
STAMP_DIR := $(BUILD)/stamps
NETLIST := $(SYNTH_DIR)/kloten_ecc.v
LANES ?= 2
FLOORPLAN_CELL_AREA ?=

export SYNTH_DIR LAYOUT_DIR NETLIST LANES FLOORPLAN_CELL_AREA CTS_ARGS

RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_SDC := constraints/func.sdc constraints/clocks.sdc constraints/ports.sdc constraints/exceptions.sdc
FLOW_SDC := constraints/layout.sdc constraints/clocks.sdc constraints/ports.sdc constraints/exceptions.sdc
SETTINGS := flow/settings.tcl tools/tools.mk

# Inputs of each stage, and values that count as inputs
synth_inputs := $(RTL) $(SYNTH_SCRIPT) tools/libraries.tcl $(SYNTH_SDC) tools/tools.mk
synth_values := LANES=$(LANES)
floorplan_inputs := $(NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(SETTINGS) $(FLOW_SDC)
floorplan_values := FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA)
place_inputs := $(LAYOUT_DIR)/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) $(FLOW_SDC)
cts_inputs := $(LAYOUT_DIR)/2_place.odb flow/cts.tcl $(SETTINGS) $(FLOW_SDC)
route_inputs := $(LAYOUT_DIR)/3_cts.odb flow/route.tcl $(SETTINGS) $(FLOW_SDC)
finish_inputs := $(LAYOUT_DIR)/4_route.odb flow/finish.tcl flow/stream.py $(SETTINGS) $(FLOW_SDC)
eco_inputs := $(LAYOUT_DIR)/5_final.odb $(LAYOUT_DIR)/final.spef flow/eco.tcl flow/stream.py $(SETTINGS) $(FLOW_SDC)

# A stage runs again when the content of its inputs changes, not their dates.
# Each stage keeps a stamp with the checksum of its inputs, and the stamp is
# rewritten only when that checksum changes, so make's date test follows content.
$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $($*_inputs); echo "$($*_values)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stamps wait for the stage results they hash
$(STAMP_DIR)/floorplan.sum: $(NETLIST)
$(STAMP_DIR)/place.sum: $(LAYOUT_DIR)/1_floorplan.odb
$(STAMP_DIR)/cts.sum: $(LAYOUT_DIR)/2_place.odb
$(STAMP_DIR)/route.sum: $(LAYOUT_DIR)/3_cts.odb
$(STAMP_DIR)/finish.sum: $(LAYOUT_DIR)/4_route.odb
$(STAMP_DIR)/eco.sum: $(LAYOUT_DIR)/5_final.odb $(LAYOUT_DIR)/final.spef

FORCE:

# Synthesis
$(NETLIST): $(STAMP_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Layout, one checkpoint a stage
$(LAYOUT_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	@mkdir -p $(LAYOUT_DIR)
	$(PNR_ENV) $(PNR) flow/floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/floorplan.log

$(LAYOUT_DIR)/2_place.odb: $(STAMP_DIR)/place.sum
	$(PNR_ENV) $(PNR) flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/place.log

$(LAYOUT_DIR)/3_cts.odb: $(STAMP_DIR)/cts.sum
	$(PNR_ENV) $(PNR) flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/cts.log

$(LAYOUT_DIR)/4_route.odb: $(STAMP_DIR)/route.sum
	$(PNR_ENV) $(PNR) flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/route.log

$(LAYOUT_DIR)/5_final.odb $(LAYOUT_DIR)/final.spef &: $(STAMP_DIR)/finish.sum
	$(PNR_ENV) $(PNR) flow/finish.tcl 2>&1 | tee $(LAYOUT_DIR)/finish.log
	klayout -zz -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$(LAYOUT_DIR)/final.gds -r flow/stream.py

$(LAYOUT_DIR)/eco/final.def: $(STAMP_DIR)/eco.sum
	@mkdir -p $(LAYOUT_DIR)/eco
	$(PNR_ENV) $(PNR) flow/eco.tcl 2>&1 | tee $(LAYOUT_DIR)/eco/eco.log
	klayout -zz -rd def_file=$(LAYOUT_DIR)/eco/final.def -rd gds_file=$(LAYOUT_DIR)/eco/final.gds -r flow/stream.py

# Checks of the placed design
# The floorplan check must also be seen to fail, on a copy broken on purpose.
$(LAYOUT_DIR)/floorplan_check.ok: $(LAYOUT_DIR)/2_place.odb scripts/check_floorplan.tcl tests/cases/floorplan_broken.tcl $(SETTINGS)
	CHECK_ODB=$(LAYOUT_DIR)/2_place.odb $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/floorplan_check.log
	$(PNR) tests/cases/floorplan_broken.tcl 2>&1 | tee $(LAYOUT_DIR)/floorplan_broken.log
	if CHECK_ODB=$(LAYOUT_DIR)/floorplan_broken.odb $(PNR) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/floorplan_broken_check.log 2>&1; then \
	    echo "floorplan check passed a broken floorplan"; exit 1; fi
	grep -c "^FAIL" $(LAYOUT_DIR)/floorplan_broken_check.log
	touch $@

# The picture is drawn at full scale and halved for the documents
doc/images/kloten_ecc.png: $(LAYOUT_DIR)/2_place.odb flow/picture.tcl flow/picture_scale.py
	@mkdir -p doc/images
	PICTURE_DEF=$(LAYOUT_DIR)/2_place.def PICTURE_PNG=$(LAYOUT_DIR)/picture_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl
	python3 flow/picture_scale.py $(LAYOUT_DIR)/picture_full.png $@

# The macro plan to scale, from the floorplan, with the instance names
doc/images/macro_plan.png: $(LAYOUT_DIR)/1_floorplan.odb flow/picture.tcl flow/picture_scale.py
	@mkdir -p doc/images
	PICTURE_DEF=$(LAYOUT_DIR)/1_floorplan.def PICTURE_PNG=$(LAYOUT_DIR)/macro_plan_full.png PICTURE_RESOLUTION=0.2 \
	    PICTURE_LABELS=1 QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl
	python3 flow/picture_scale.py $(LAYOUT_DIR)/macro_plan_full.png $@

.PHONY: all synth floorplan place cts route finish eco signoff early check-floorplan picture ci-model ci-signoff ci-flow equiv-final ci clean-layout

all: finish eco

synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
cts: $(LAYOUT_DIR)/3_cts.odb
route: $(LAYOUT_DIR)/4_route.odb
finish: $(LAYOUT_DIR)/5_final.odb
eco: $(LAYOUT_DIR)/eco/final.def
check-floorplan: $(LAYOUT_DIR)/floorplan_check.ok
picture: doc/images/kloten_ecc.png doc/images/macro_plan.png

early: $(LAYOUT_DIR)/2_place.odb
	signoff run signoff/kloten_ecc.toml --early $(LAYOUT_DIR)/2_place.def

# The flow through global placement, as CI runs it
ci-flow: place check-floorplan early
	$(EQUIV) $(LAYOUT_DIR)/2_place.v $(BUILD)/equiv/place

# The final netlist against the RTL
equiv-final: $(LAYOUT_DIR)/5_final.odb
	$(EQUIV) $(LAYOUT_DIR)/final.v $(BUILD)/equiv/final

# The specification's checks that need only the sources
ci-signoff:
	signoff run signoff/kloten_ecc.toml --only lock,design,bench --out $(BUILD)/signoff_ci

# The reference model's own test
ci-model:
	python3 model/selftest.py

# CI runs every step, and each prints PASS or FAIL with its name
CI_STEPS ?= ci-model ci-signoff ci-flow
ci:
	@status=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then echo "PASS $$step"; else echo "FAIL $$step"; status=1; fi; \
	done; \
	exit $$status

signoff: finish eco
	signoff run signoff/kloten_ecc.toml

clean-layout:
	rm -rf $(LAYOUT_DIR) $(STAMP_DIR)/floorplan.sum $(STAMP_DIR)/place.sum $(STAMP_DIR)/cts.sum \
	    $(STAMP_DIR)/route.sum $(STAMP_DIR)/finish.sum $(STAMP_DIR)/eco.sum
