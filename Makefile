# Kloten-ECC build: synthesis, layout stage by stage, sign-off

include tools/tools.mk
include bench_2k.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build
STAMP_DIR := $(BUILD)/stamps

# Outline: block is release 3.0's 3:2 block, compact the square derivative,
# 2k the 2K-pattern derivative. The block and the compact outline read one
# synthesis of kloten_ecc; the 2K derivative is a top of its own with its own
# synthesis. Each outline has its own layout, stamps and checks.
OUTLINE ?= block
ifeq ($(OUTLINE),block)
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_STAMPS := $(STAMP_DIR)
CHECK_DIR := $(BUILD)/checks
else ifeq ($(OUTLINE),compact)
LAYOUT_DIR := $(BUILD)/layout_c
LAYOUT_STAMPS := $(STAMP_DIR)/compact
CHECK_DIR := $(BUILD)/checks_c
else ifeq ($(OUTLINE),2k)
LAYOUT_DIR := $(BUILD)/layout_2k
LAYOUT_STAMPS := $(STAMP_DIR)/2k
CHECK_DIR := $(BUILD)/checks_2k
else
$(error OUTLINE is block, compact or 2k, not $(OUTLINE))
endif

# Top level, its synthesis and its design description
ifeq ($(OUTLINE),2k)
DESIGN_TOP := kloten_ecc_2k
SYNTH_DIR := $(BUILD)/synth_2k
SYNTH_STAMPS := $(STAMP_DIR)/2k
DESIGN_JSON := design_2k.json
LANES := 4
else
DESIGN_TOP := kloten_ecc
SYNTH_DIR := $(BUILD)/synth
SYNTH_STAMPS := $(STAMP_DIR)
DESIGN_JSON := design.json
LANES := 2
endif

# The SRAM masters whose views every step reads are the design's own list.
# Steps that pick the macros out of a netlist or layout go by their class.
MEMORY_MASTERS := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["macros"])' $(DESIGN_JSON))
ifeq ($(MEMORY_MASTERS),)
$(error no macros in $(DESIGN_JSON))
endif
MEMORY_LEFS := $(foreach memory,$(MEMORY_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)

# Sign-off configurations, run folders and own output files of the outline.
# The block's keep their names, and the derivatives' take the suffix _c or _2k.
OUTPUT_SUFFIX := $(if $(filter compact,$(OUTLINE)),_c)$(if $(filter 2k,$(OUTLINE)),_2k)
SIGNOFF_NAME := kloten_ecc$(OUTPUT_SUFFIX)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_CONFIG_1250 := signoff/$(SIGNOFF_NAME)_1250.toml
SIGNOFF_RUN := $(BUILD)/signoff/$(SIGNOFF_NAME)
SIGNOFF_RUN_1250 := $(BUILD)/signoff/$(SIGNOFF_NAME)_1250
EQUIV_DIR := $(BUILD)/equiv$(OUTPUT_SUFFIX)
# The command that makes an output file, as the file states it
MAKE_COMMAND := make$(if $(OUTPUT_SUFFIX), OUTLINE=$(OUTLINE))

NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
# Clock gates for shared register enables, 0 to build without them
CLOCK_GATING ?= 1
# Outline frozen with the RTL: the synthesized cell area of run 9, which gives
# a die of 256.77 x 171.18 um (43,954 um2). The 2K derivative's is the cell
# area of its first synthesis, at 07ac986, which gives 294.84 x 196.56 um
# (57,954 um2). LANES and the cell area are set by outline, not taken from
# the environment, since a make of one outline exports its own to the makes
# of another (make signoff, make ci). A value on the command line still wins.
ifeq ($(OUTLINE),2k)
FLOORPLAN_CELL_AREA := 9776.3
else
FLOORPLAN_CELL_AREA := 9759.5
endif

export OUTLINE DESIGN_TOP SYNTH_DIR LAYOUT_DIR NETLIST LANES CLOCK_GATING FLOORPLAN_CELL_AREA CTS_ARGS MEMORY_MASTERS

RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_SDC := constraints/grade_1250.sdc constraints/func.sdc constraints/clocks.sdc constraints/ports.sdc constraints/exceptions.sdc
FLOW_SDC := constraints/grade_1250.sdc constraints/layout.sdc constraints/clocks.sdc constraints/ports.sdc constraints/exceptions.sdc
SETTINGS := flow/settings.tcl tools/tools.mk tools/layout.tcl

# The compact derivative's placed-cell goal binds, so there the tree stage's
# setup repair gives the slack beyond its target for area and power, and the
# route stage, which finds that setting in the design, turns it off for the
# stages after. The block and the 2K derivative keep their slack.
CTS_HOOKS := $(if $(filter compact,$(OUTLINE)),tools/spend_slack.tcl)
ROUTE_HOOKS := $(if $(filter compact,$(OUTLINE)),tools/keep_slack.tcl)

# Inputs of each stage, and values that count as inputs
synth_inputs := $(RTL) $(SYNTH_SCRIPT) tools/libraries.tcl $(SYNTH_SDC) tools/tools.mk
synth_values := LANES=$(LANES) CLOCK_GATING=$(CLOCK_GATING) DESIGN_TOP=$(DESIGN_TOP) MEMORY_MASTERS=$(MEMORY_MASTERS)
floorplan_inputs := $(NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(SETTINGS) $(FLOW_SDC)
floorplan_values := FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) OUTLINE=$(OUTLINE)
place_inputs := $(LAYOUT_DIR)/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(SETTINGS) $(FLOW_SDC)
cts_inputs := $(LAYOUT_DIR)/2_place.odb flow/cts.tcl flow/scan_restitch.tcl $(SETTINGS) $(FLOW_SDC) $(CTS_HOOKS)
route_inputs := $(LAYOUT_DIR)/3_cts.odb flow/route.tcl $(SETTINGS) $(FLOW_SDC) $(ROUTE_HOOKS)
finish_inputs := $(LAYOUT_DIR)/4_route.odb flow/finish.tcl flow/extract.tcl flow/stream.py $(SETTINGS) $(FLOW_SDC)
eco_inputs := $(LAYOUT_DIR)/5_finish.odb $(LAYOUT_DIR)/5_finish.spef flow/eco.tcl flow/eco_repair.tcl flow/eco_shift.tcl flow/eco_views.tcl flow/extract.tcl \
    flow/abstract.tcl flow/stream.py $(SETTINGS) $(FLOW_SDC) constraints/shift.sdc
# The ECO stage's aim for the gap between the clk and clk_ctrl registers, in
# ps, under the targets' 30 ps; none on the 2K derivative, whose clock tree
# closure is a release item of its own.
ECO_CLOCK_GAP_AIM := $(if $(filter 2k,$(OUTLINE)),,25)
export ECO_CLOCK_GAP_AIM
eco_values := ECO_CLOCK_GAP_AIM=$(ECO_CLOCK_GAP_AIM)

# A stage runs again when the content of its inputs changes, not their dates.
# Each stage keeps a stamp with the checksum of its inputs, and the stamp is
# rewritten only when that checksum changes, so make's date test follows content.
# The new checksum's file has the shell's process number in its name, since
# the block's and the compact derivative's makes both test the shared
# synthesis stamp when they run side by side.
stamp = @mkdir -p $(@D); { sha256sum $($*_inputs); echo "$($*_values)"; } | sha256sum > $@.new$$$$; \
	if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi

$(STAMP_DIR)/%.sum: FORCE
	$(stamp)

# The derivatives' stamps, in folders of their own
$(STAMP_DIR)/compact/%.sum: FORCE
	$(stamp)

$(STAMP_DIR)/2k/%.sum: FORCE
	$(stamp)

# Stamps wait for the stage results they hash
$(LAYOUT_STAMPS)/floorplan.sum: $(NETLIST)
$(LAYOUT_STAMPS)/place.sum: $(LAYOUT_DIR)/1_floorplan.odb
$(LAYOUT_STAMPS)/cts.sum: $(LAYOUT_DIR)/2_place.odb
$(LAYOUT_STAMPS)/route.sum: $(LAYOUT_DIR)/3_cts.odb
$(LAYOUT_STAMPS)/finish.sum: $(LAYOUT_DIR)/4_route.odb
$(LAYOUT_STAMPS)/eco.sum: $(LAYOUT_DIR)/5_finish.odb $(LAYOUT_DIR)/5_finish.spef

FORCE:

# Synthesis
$(NETLIST): $(SYNTH_STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Size split by unit: a second synthesis that keeps every module, and the
# generated tables from both netlists and the final layout's
SIZE_DIR := $(BUILD)/size$(if $(filter 2k,$(OUTLINE)),_2k)
KEPT_NETLIST := $(SIZE_DIR)/synth/$(DESIGN_TOP).v
$(KEPT_NETLIST): $(SYNTH_STAMPS)/synth.sum
	@mkdir -p $(SIZE_DIR)/synth
	KEEP_MODULES=1 SYNTH_DIR=$(SIZE_DIR)/synth SYNTH_THREADS=2 $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(SIZE_DIR)/synth/synth.log

# Power by unit comes from the power table of a sign-off run on the same
# layout, which must list exactly the placed netlist's instances
SIZE_SIGNOFF ?= $(SIGNOFF_RUN)
SIZE_POWER := $(SIZE_SIGNOFF)/power/instances.tsv
SIZE_TOP := $(if $(filter 2k,$(OUTLINE)),--top $(DESIGN_TOP))
SIZE_REPORT = python3 scripts/size_report.py --netlist $(NETLIST) --cells $(SYNTH_DIR)/cells.rpt --results $(SYNTH_DIR)/results.rpt \
    --placed $(LAYOUT_DIR)/final.v --kept $(KEPT_NETLIST) $(SIZE_TOP)
SIZE_CASES := cut_line missing_instance unknown_instance wrong_total
SIZE_REPORT_FILE := runs/size_report$(OUTPUT_SUFFIX).rst

$(SIZE_REPORT_FILE): $(NETLIST) $(KEPT_NETLIST) $(LAYOUT_DIR)/6_final.odb $(SIZE_POWER) scripts/size_report.py
	$(SIZE_REPORT) --power $(SIZE_POWER) --output $@

# The same split from synthesis to the first placement, before any layout
# is finished
SIZE_PLACE_FILE := runs/size_report_place$(OUTPUT_SUFFIX).rst

.PHONY: size-report-place

size-report-place: $(NETLIST) $(KEPT_NETLIST) $(LAYOUT_DIR)/2_place.odb scripts/size_report.py
	python3 scripts/size_report.py --netlist $(NETLIST) --cells $(SYNTH_DIR)/cells.rpt --results $(SYNTH_DIR)/results.rpt \
	    --placed $(LAYOUT_DIR)/2_place.v --kept $(KEPT_NETLIST) $(SIZE_TOP) --output $(SIZE_PLACE_FILE)

# Each case breaks a copy of the power table and must give its own failure
.PHONY: size-report-broken
size-report-broken: $(NETLIST) $(KEPT_NETLIST) $(LAYOUT_DIR)/6_final.odb $(SIZE_POWER)
	for case in $(SIZE_CASES); do \
	    copy=$(CHECK_DIR)/size_broken/$$case; rm -rf $$copy; mkdir -p $$copy; \
	    python3 tests/cases/power_broken.py $(SIZE_POWER) $$copy $$case; \
	    if $(SIZE_REPORT) --power $$copy/instances.tsv --output $$copy/size_report.rst > $$copy/report.log 2>&1; then \
	        echo "size report passed $$case"; exit 1; fi; \
	    grep -E -f $$copy/expected $$copy/report.log; \
	done

# Layout, one checkpoint a stage
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_STAMPS)/floorplan.sum
	@mkdir -p $(LAYOUT_DIR)
	$(PNR_ENV) $(PNR) flow/floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/floorplan.log

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_STAMPS)/place.sum
	$(PNR_ENV) $(PNR) flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/place.log

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_STAMPS)/cts.sum
	LAYOUT_HOOKS="$(strip $(LAYOUT_HOOKS) $(CTS_HOOKS))" $(PNR_ENV) $(PNR) flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/cts.log

$(LAYOUT_DIR)/4_route.odb: $(LAYOUT_STAMPS)/route.sum
	LAYOUT_HOOKS="$(strip $(LAYOUT_HOOKS) $(ROUTE_HOOKS))" $(PNR_ENV) $(PNR) flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/route.log

# The route stage up to its repaired global routes (4_groute), for judging a
# layout before detailed routing
$(LAYOUT_DIR)/4_groute.odb: $(LAYOUT_STAMPS)/route.sum
	ROUTE_STOP=global LAYOUT_HOOKS="$(strip $(LAYOUT_HOOKS) $(ROUTE_HOOKS))" $(PNR_ENV) $(PNR) flow/route.tcl 2>&1 \
	    | tee $(LAYOUT_DIR)/groute.log

$(LAYOUT_DIR)/5_finish.odb $(LAYOUT_DIR)/5_finish.spef &: $(LAYOUT_STAMPS)/finish.sum
	$(PNR_ENV) $(PNR) flow/finish.tcl 2>&1 | tee $(LAYOUT_DIR)/finish.log

# The ECO stage is the last: sign-off, the own checks and the hand-off read
# its database and views. Its sessions: functional repair, hold in scan
# shift at each corner in turn, then the views.
# The corners in the order of eco(shift_corners) in flow/settings.tcl
ECO_SHIFT_CORNERS := SS FF TT
$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/final.gds &: $(LAYOUT_STAMPS)/eco.sum
	$(PNR_ENV) $(PNR) flow/eco.tcl 2>&1 | tee $(LAYOUT_DIR)/eco.log
	for corner in $(ECO_SHIFT_CORNERS); do \
	    ECO_SHIFT_CORNER=$$corner $(PNR_ENV) $(PNR) flow/eco_shift.tcl 2>&1 | tee $(LAYOUT_DIR)/eco_shift_$$corner.log || exit 1; done
	$(PNR_ENV) $(PNR) flow/eco_views.tcl 2>&1 | tee $(LAYOUT_DIR)/eco_views.log
	klayout -zz -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$(LAYOUT_DIR)/final.gds -r flow/stream.py

# Checks of the placed design
# The floorplan check must also be seen to fail, on a copy broken on purpose.
$(LAYOUT_DIR)/floorplan_check.ok: $(LAYOUT_DIR)/2_place.odb scripts/check_floorplan.tcl tests/cases/floorplan_broken.tcl $(SETTINGS)
	CHECK_ODB=$(LAYOUT_DIR)/2_place.odb $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/floorplan_check.log
	$(PNR) tests/cases/floorplan_broken.tcl 2>&1 | tee $(LAYOUT_DIR)/floorplan_broken.log
	if CHECK_ODB=$(LAYOUT_DIR)/floorplan_broken.odb $(PNR) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/floorplan_broken_check.log 2>&1; then \
	    echo "floorplan check passed a broken floorplan"; exit 1; fi
	grep -c "^FAIL" $(LAYOUT_DIR)/floorplan_broken_check.log
	while read -r line; do \
	    grep -qF -- "$$line" $(LAYOUT_DIR)/floorplan_broken_check.log || { echo "missing: $$line"; exit 1; }; \
	done < $(LAYOUT_DIR)/floorplan_broken_expected.txt
	touch $@

# The derivatives' regions: rows, the units planned for each with their
# area, and the placement as it landed. The compact derivative's plan takes
# release 3.0's placed area by unit, the 2K derivative's its own synthesized
# area. The broken inputs must each be refused.
.PHONY: region-table region-table-broken

ifeq ($(OUTLINE),2k)
REGION_TABLE := doc/region_table_2k.rst
REGION_NETLIST := $(NETLIST)
else
REGION_TABLE := doc/region_table.rst
REGION_NETLIST := $(BUILD)/layout/final.v
endif
REGION_OPTIONS := $(if $(filter 2k,$(OUTLINE)),--outline 2k --top $(DESIGN_TOP))

region-table: $(LAYOUT_DIR)/2_place.odb
	python3 scripts/region_table.py --regions $(LAYOUT_DIR)/regions.txt --floorplan $(LAYOUT_DIR)/1_floorplan.def \
	    --netlist $(REGION_NETLIST) --placed $(LAYOUT_DIR)/2_place.def $(REGION_OPTIONS) --output $(REGION_TABLE)

region-table-broken: $(LAYOUT_DIR)/2_place.odb
	python3 tests/cases/region_table_broken.py $(LAYOUT_DIR)/regions.txt $(LAYOUT_DIR)/1_floorplan.def \
	    $(REGION_NETLIST) $(CHECK_DIR)/region_table_broken $(REGION_OPTIONS)

# The typical-only SRAM views carry their 10% derate in the flow's
# constraints, every macro found by its LEF class, on the synthesized
# netlist. A copy of the clocks that selects the macros by name and leaves
# out the line buffer's must fail on those three.
.PHONY: check-memory-derate check-memory-derate-broken

check-memory-derate: $(NETLIST)
	@mkdir -p $(CHECK_DIR)
	$(PNR) scripts/check_memory_derate.tcl 2>&1 | tee $(CHECK_DIR)/memory_derate.log
	grep -q "^PASS memory derate$$" $(CHECK_DIR)/memory_derate.log

check-memory-derate-broken: $(NETLIST)
	@mkdir -p $(CHECK_DIR)/memory_derate_broken
	python3 tests/cases/memory_derate_broken.py constraints/clocks.sdc $(CHECK_DIR)/memory_derate_broken/clocks.sdc
	if DERATE_CLOCKS=$(CHECK_DIR)/memory_derate_broken/clocks.sdc $(PNR) scripts/check_memory_derate.tcl \
	    > $(CHECK_DIR)/memory_derate_broken/check.log 2>&1; then echo "derate check passed a macro without the derate"; exit 1; fi
	grep "^FAIL memory derate: u_line_buffer.u_mem0.u_macro (fakeram7_64x256) is timed at 1.050 of its view" \
	    $(CHECK_DIR)/memory_derate_broken/check.log

# The routed layout with the reserved M7 bands, drawn by the layout viewer
LAYOUT_PICTURE := doc/images/kloten_ecc$(OUTPUT_SUFFIX).png
MACRO_PLAN_PICTURE := doc/images/macro_plan$(OUTPUT_SUFFIX).png

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/6_final.odb flow/picture.py
	@mkdir -p doc/images
	klayout -zz -rd def_file=$(LAYOUT_DIR)/final.def -rd png_file=$@ -r flow/picture.py

# The macro plan to scale, from the floorplan, with the instance names
$(MACRO_PLAN_PICTURE): $(LAYOUT_DIR)/1_floorplan.odb flow/picture.tcl flow/picture_scale.py
	@mkdir -p doc/images
	PICTURE_DEF=$(LAYOUT_DIR)/1_floorplan.def PICTURE_PNG=$(LAYOUT_DIR)/macro_plan_full.png PICTURE_RESOLUTION=0.2 \
	    PICTURE_LABELS=1 QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl
	python3 flow/picture_scale.py $(LAYOUT_DIR)/macro_plan_full.png $@

# Gcell edges over the router's adjusted capacity, as the route stage's
# report leaves them, with the macros' outlines. The broken inputs must each
# be refused.
CONGESTION_PICTURE := doc/images/congestion$(OUTPUT_SUFFIX).png
CONGESTION_LEFS := $(MEMORY_LEFS)

$(CONGESTION_PICTURE): $(LAYOUT_DIR)/4_route.odb scripts/congestion_map.py
	@mkdir -p doc/images
	python3 scripts/congestion_map.py --def $(LAYOUT_DIR)/4_route.def --report $(LAYOUT_DIR)/reports/4_route_congestion.rpt \
	    $(addprefix --lef ,$(CONGESTION_LEFS)) --output $@

# The same map from the global routes alone, before detailed routing
.PHONY: congestion-map-broken congestion-groute

congestion-groute: $(LAYOUT_DIR)/4_groute.odb
	@mkdir -p doc/images
	python3 scripts/congestion_map.py --def $(LAYOUT_DIR)/4_groute.def --report $(LAYOUT_DIR)/reports/4_route_congestion.rpt \
	    $(addprefix --lef ,$(CONGESTION_LEFS)) --output $(CONGESTION_PICTURE)

# Setup ends by clock pair and by unit at the 1.25 GHz grade in the
# functional mode, down to SLACK_MAX ps: on the placement with ideal clocks,
# and on the global routes with the built trees
SLACK_MAX ?= 50
SLACK_RUN = SLACK_GRADE=1250 SLACK_MODE=func SLACK_MAX=$(SLACK_MAX) $(PNR_ENV) $(PNR) scripts/slack_by_group.tcl

.PHONY: slack-place slack-groute

slack-place: $(LAYOUT_DIR)/2_place.odb
	@mkdir -p $(CHECK_DIR)
	SLACK_ODB=$(LAYOUT_DIR)/2_place.odb $(SLACK_RUN) 2>&1 | tee $(CHECK_DIR)/slack_place.txt

slack-groute: $(LAYOUT_DIR)/4_groute.odb
	@mkdir -p $(CHECK_DIR)
	SLACK_ODB=$(LAYOUT_DIR)/4_groute.odb SLACK_ROUTES=global $(SLACK_RUN) 2>&1 | tee $(CHECK_DIR)/slack_groute.txt

congestion-map-broken: $(LAYOUT_DIR)/4_route.odb
	python3 tests/cases/congestion_broken.py $(LAYOUT_DIR)/4_route.def $(LAYOUT_DIR)/reports/4_route_congestion.rpt \
	    $(CHECK_DIR)/congestion_broken

.PHONY: all synth floorplan place cts route finish eco signoff early check-floorplan picture size-report ci-model ci-signoff ci-flow ci-early-1250 ci-signoff-1250 equiv-final ci clean-layout

all: eco

synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
cts: $(LAYOUT_DIR)/3_cts.odb
route: $(LAYOUT_DIR)/4_route.odb
finish: $(LAYOUT_DIR)/5_finish.odb
eco: $(LAYOUT_DIR)/6_final.odb
check-floorplan: $(LAYOUT_DIR)/floorplan_check.ok
picture: $(LAYOUT_PICTURE) $(MACRO_PLAN_PICTURE) $(CONGESTION_PICTURE)
size-report: $(SIZE_REPORT_FILE)

early: $(LAYOUT_DIR)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/2_place.def

# The flow through global placement, as CI runs it. Its early sign-off run is
# held to CI_EARLY_JOBS cores, since by default it takes every core.
ci-flow: place check-floorplan
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/2_place.def -j $(CI_EARLY_JOBS)
	$(EQUIV) $(LAYOUT_DIR)/2_place.v $(EQUIV_DIR)/place

# The 1.25 GHz grade's early run on the same placement, and its checks that
# need only the sources, its workload among the bench runs
ci-early-1250: place
	signoff run $(SIGNOFF_CONFIG_1250) --early $(LAYOUT_DIR)/2_place.def -j $(CI_EARLY_JOBS) --out $(BUILD)/signoff_early$(OUTPUT_SUFFIX)_1250

ci-signoff-1250:
	signoff run signoff/kloten_ecc_1250.toml --only lock,design,bench --out $(BUILD)/signoff_ci_1250 -j $(CI_SIGNOFF_JOBS)

# The same for the 2K derivative, with its coverage and mutants at 1.125 GHz
# and its bench at 1.25 GHz
.PHONY: ci-2k-signoff ci-2k-signoff-1250

ci-2k-signoff:
	signoff run signoff/kloten_ecc_2k.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_2k \
	    -j $(CI_SIGNOFF_JOBS)

ci-2k-signoff-1250:
	signoff run signoff/kloten_ecc_2k_1250.toml --only lock,design,bench --out $(BUILD)/signoff_ci_2k_1250 -j $(CI_SIGNOFF_JOBS)

# The final netlist against the RTL
equiv-final: $(LAYOUT_DIR)/6_final.odb
	$(EQUIV) $(LAYOUT_DIR)/final.v $(EQUIV_DIR)/final

# The derivative in CI: its flow through global placement with the floorplan
# check and the placed netlist against the RTL, its early runs at both grades
# on that placement, and its lock item at both grades. The early, equivalence
# and lock targets below follow OUTLINE.
.PHONY: ci-compact-flow ci-compact-early ci-compact-early-1250 ci-compact-lock ci-early ci-lock equiv-place

ci-compact-flow:
	$(MAKE) --no-print-directory OUTLINE=compact place check-floorplan equiv-place

ci-compact-early:
	$(MAKE) --no-print-directory OUTLINE=compact ci-early

ci-compact-early-1250:
	$(MAKE) --no-print-directory OUTLINE=compact ci-early-1250

ci-compact-lock:
	$(MAKE) --no-print-directory OUTLINE=compact ci-lock

# The 2K derivative in CI: its own synthesis and flow through global
# placement with the floorplan and derate checks and the placed netlist
# against the RTL, its early runs at both grades on that placement, and its
# lock item at both grades
.PHONY: ci-2k-flow ci-2k-early ci-2k-early-1250 ci-2k-lock

ci-2k-flow:
	$(MAKE) --no-print-directory OUTLINE=2k place check-floorplan check-memory-derate check-memory-derate-broken equiv-place

ci-2k-early:
	$(MAKE) --no-print-directory OUTLINE=2k ci-early

ci-2k-early-1250:
	$(MAKE) --no-print-directory OUTLINE=2k ci-early-1250

ci-2k-lock:
	$(MAKE) --no-print-directory OUTLINE=2k ci-lock

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/2_place.def -j $(CI_EARLY_JOBS) --out $(BUILD)/signoff_early$(OUTPUT_SUFFIX)

equiv-place: place
	$(EQUIV) $(LAYOUT_DIR)/2_place.v $(EQUIV_DIR)/place

ci-lock:
	signoff run $(SIGNOFF_CONFIG) --only lock --out $(BUILD)/signoff_lock$(OUTPUT_SUFFIX)
	signoff run $(SIGNOFF_CONFIG_1250) --only lock --out $(BUILD)/signoff_lock$(OUTPUT_SUFFIX)_1250

# The specification's checks that need only the sources
ci-signoff:
	signoff run signoff/kloten_ecc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci \
	    -j $(CI_SIGNOFF_JOBS)

# The reference model's own test
ci-model:
	python3 model/selftest.py

# CI runs its steps in lanes side by side. Each word of CI_STEPS is a lane,
# whose steps (joined by +) run in turn, each into a log of its own. When all
# lanes have ended, every log is printed indented, followed by its step's PASS
# or FAIL line.
# The flow lane takes at most 9 cores (8 in synthesis and placement, then the
# early runs' nine timing sessions), and the other lane 1 for the short checks
# and proofs and 6 for sign-off's runs, so CI stays within 15 cores. The flow lane
# places all three outlines and makes their six early runs, so the two proofs,
# the 2K derivative's benches and sign-off's function checks of both designs
# at both grades run in the other lane to even out their lengths.
CI_DIR := $(BUILD)/ci
CI_SIGNOFF_JOBS ?= 6
CI_EARLY_JOBS ?= 9
CI_STEPS ?= ci-flow+check-reset-paths+check-reset-paths-broken+ci-early-1250+ci-compact-flow+ci-compact-early+ci-compact-early-1250+ci-2k-flow+ci-2k-early+ci-2k-early-1250 ci-model+ci-compact-lock+ci-2k-lock+check-top+check-top-broken+check-poison-equal+check-line-buffer-equal+check-reset+check-reset-broken+check-mbist-faults+check-status-skew+check-release2+check-grade+check-mbist-faults-broken+check-mbist-faults-2k+bench-2k-release2+bench-2k-broken+ci-signoff+ci-2k-signoff+ci-signoff-1250+ci-2k-signoff-1250
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@for lane in $(CI_STEPS); do \
	    for step in $${lane//+/ }; do \
	        start=$$SECONDS; \
	        if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	        echo "$$result $$step $$((SECONDS - start))" > $(CI_DIR)/$$step.result; \
	        echo "ci: $$step ended after $$((SECONDS - start)) s"; \
	    done & \
	done; \
	wait
	@status=0; \
	for step in $$(echo $(CI_STEPS) | tr + ' '); do \
	    read -r result name seconds < $(CI_DIR)/$$step.result || result=FAIL seconds=0; \
	    echo "== $$step, $$seconds s"; \
	    sed 's/^/  /' $(CI_DIR)/$$step.log || true; \
	    echo "$$result $$step"; \
	    [ "$$result" = PASS ] || status=1; \
	done; \
	exit $$status

# Checks that sign-off does not make, each with a broken input that it must refuse.
# They read the layout as it stands and never start a stage.
RESET_CASES := bvalid_removed tap_synchronous

.PHONY: check-scan check-scan-broken check-reset check-reset-netlist check-reset-broken check-targets check-targets-broken

check-scan:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_scan.py --simulator "$(SIM) -f tools/check_scan.f" --netlist $(LAYOUT_DIR)/final.v \
	    --chains $(LAYOUT_DIR)/scan_chains.txt --work $(CHECK_DIR)/scan 2>&1 | tee $(CHECK_DIR)/scan.log

check-scan-broken:
	python3 tests/cases/scan_broken.py $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/scan_chains.txt $(CHECK_DIR)/scan_broken/final.v
	if python3 scripts/check_scan.py --simulator "$(SIM) -f tools/check_scan.f" --netlist $(CHECK_DIR)/scan_broken/final.v \
	    --chains $(LAYOUT_DIR)/scan_chains.txt --work $(CHECK_DIR)/scan_broken > $(CHECK_DIR)/scan_broken.log 2>&1; then \
	    echo "scan check passed a broken chain"; exit 1; fi
	grep "^FAIL chain 7:" $(CHECK_DIR)/scan_broken.log

check-reset:
	@mkdir -p $(CHECK_DIR)/reset
	$(SIM) -f tools/check_reset.f 2>&1 | tee $(CHECK_DIR)/reset/running.log
	grep -q "^PASS reset" $(CHECK_DIR)/reset/running.log
	$(SIM) -f tools/check_reset.f +tck_stopped 2>&1 | tee $(CHECK_DIR)/reset/stopped.log
	grep -q "^PASS reset" $(CHECK_DIR)/reset/stopped.log

# The same bench on the layout netlist, with cell models from the Liberty
check-reset-netlist:
	@mkdir -p $(CHECK_DIR)/reset
	python3 scripts/check_scan.py --models-only --work $(CHECK_DIR)/models
	for run in running stopped; do \
	    CHECK_MODELS=$(CHECK_DIR)/models CHECK_NETLIST=$(LAYOUT_DIR)/final.v \
	        $(SIM) -f tools/check_reset_netlist.f $$( [ $$run = stopped ] && echo +tck_stopped ) \
	        2>&1 | tee $(CHECK_DIR)/reset/netlist_$$run.log; \
	    grep -q "^PASS reset" $(CHECK_DIR)/reset/netlist_$$run.log; \
	done

# Each case patches a copy of the RTL and must fail with tck stopped
check-reset-broken:
	for case in $(RESET_CASES); do \
	    copy=$(CHECK_DIR)/reset_$$case; rm -rf $$copy; mkdir -p $$copy/scripts $$copy/tools; \
	    cp -r rtl $$copy/; cp scripts/check_reset.sv $$copy/scripts/; cp tools/check_reset.f tools/rtl.f $$copy/tools/; \
	    patch -s -p1 -d $$copy < tests/cases/reset_$$case.patch; \
	    if (cd $$copy && $(SIM) -f tools/check_reset.f +tck_stopped) > $$copy/stopped.log 2>&1; then \
	        echo "reset check passed $$case"; exit 1; fi; \
	    grep "^FAIL reset: .* is x" $$copy/stopped.log; \
	done

# The line buffer and entry lists against release 1.2's, through the step in
# tests/cases/line_buffer_step.sv, and broken copies that must fail
.PHONY: check-line-buffer-equal check-line-buffer-equal-broken

check-line-buffer-equal:
	@mkdir -p $(CHECK_DIR)
	scripts/check_line_buffer_equal.sh $(CHECK_DIR)/line_buffer_equal 2>&1 | tee $(CHECK_DIR)/line_buffer_equal.log
	test $$(grep -c "^PASS" $(CHECK_DIR)/line_buffer_equal.log) -eq 5

check-line-buffer-equal-broken:
	@mkdir -p $(CHECK_DIR)
	scripts/check_line_buffer_equal.sh --broken $(CHECK_DIR)/line_buffer_equal_broken 2>&1 \
	    | tee $(CHECK_DIR)/line_buffer_equal_broken.log
	test $$(grep -c "^PASS" $(CHECK_DIR)/line_buffer_equal_broken.log) -eq 4

# The clock gates of synthesis undone for the proof against the RTL; a gated
# clock that reaches anything but a flop's clock pin must stop it
.PHONY: check-ungate-broken

check-ungate-broken:
	@mkdir -p $(CHECK_DIR)/ungate_broken
	python3 tests/cases/ungate_broken.py $(NETLIST) $(CHECK_DIR)/ungate_broken/synthesized.v
	if python3 scripts/ungate_netlist.py $(CHECK_DIR)/ungate_broken/synthesized.v $(CHECK_DIR)/ungate_broken/ungated.v \
	    > $(CHECK_DIR)/ungate_broken/check.log 2>&1; then echo "ungating passed a broken netlist"; exit 1; fi
	grep "^FAIL ungate: .* reads a gated clock" $(CHECK_DIR)/ungate_broken/check.log

# The pending-poison vector against release 1.2's, at its ports in every
# cycle after reset, and the broken copy that must fail
POISON_REFERENCE := tests/cases/release_1.2/kecc_poison_vector.sv

.PHONY: check-poison-equal check-poison-equal-broken

check-poison-equal:
	@mkdir -p $(CHECK_DIR)
	scripts/check_poison_equal.sh $(POISON_REFERENCE) rtl/kecc_poison_vector.sv $(CHECK_DIR)/poison_equal 2>&1 \
	    | tee $(CHECK_DIR)/poison_equal.log
	grep -q "^PASS" $(CHECK_DIR)/poison_equal.log

check-poison-equal-broken:
	rm -rf $(CHECK_DIR)/poison_broken; mkdir -p $(CHECK_DIR)/poison_broken/rtl
	cp rtl/kecc_poison_vector.sv $(CHECK_DIR)/poison_broken/rtl/
	patch -s -p1 -d $(CHECK_DIR)/poison_broken < tests/cases/poison_vector_no_live.patch
	if scripts/check_poison_equal.sh $(POISON_REFERENCE) $(CHECK_DIR)/poison_broken/rtl/kecc_poison_vector.sv \
	    $(CHECK_DIR)/poison_equal_broken > $(CHECK_DIR)/poison_equal_broken.log 2>&1; then \
	    echo "poison proof passed a broken copy"; exit 1; fi
	grep "^FAIL" $(CHECK_DIR)/poison_equal_broken.log
	grep "counterexample trace" $(CHECK_DIR)/poison_equal_broken/sby.log

# The base layers of a rebuilt layout, cells, masters, places and fill,
# against a recorded digest. A metal-only ECO checks its rebuilt base with it.
# The broken cases run against a digest of the layout as it stands.
BASE_LAYOUT_DIR := $(BUILD)/layout
BASE_DIGEST ?= $(CHECK_DIR)/base.digest

.PHONY: check-base check-base-broken base-digest

base-digest:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/base_digest.py $(LAYOUT_DIR)/final.def --write $(BASE_DIGEST)

check-base:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/base_digest.py $(LAYOUT_DIR)/final.def --check $(BASE_DIGEST) 2>&1 | tee $(CHECK_DIR)/base.log
	grep -q "^PASS base digest" $(CHECK_DIR)/base.log

# Each case breaks a copy of the final DEF, and the digest or the wiring
# comparison must refuse it with the case's own FAIL line
LAYOUT_CASES := moved_cell swapped_master cut_components moved_wire bad_point

check-base-broken: base-digest
	for case in $(LAYOUT_CASES); do \
	    copy=$(CHECK_DIR)/layout_broken/$$case; rm -rf $$copy; \
	    python3 tests/cases/layout_broken.py $(LAYOUT_DIR)/final.def $$copy $$case; \
	    if [ "$$(cat $$copy/check)" = base_digest ]; then \
	        command="python3 scripts/base_digest.py $$copy/final.def --check $(BASE_DIGEST) $$(cat $$copy/options)"; \
	    else \
	        command="python3 scripts/wiring_diff.py $(LAYOUT_DIR)/final.def $$copy/final.def $$(cat $$copy/options)"; \
	    fi; \
	    if $$command > $$copy/check.log 2>&1; then echo "layout check passed $$case"; exit 1; fi; \
	    grep -E -f $$copy/expected $$copy/check.log; \
	    rm -f $$copy/final.def; \
	done

# The derivative's top is written from the block's, so it must match what the
# generator makes of the current block top. The broken case is a derivative
# top edited by hand.
.PHONY: check-top check-top-broken

check-top:
	python3 scripts/derive_top.py --check

check-top-broken:
	@mkdir -p $(BUILD)/checks
	sed 's/LANES = 4,/LANES = 6,/' rtl/kloten_ecc_2k.sv > $(BUILD)/checks/top_broken.sv
	grep -q "LANES = 6," $(BUILD)/checks/top_broken.sv
	if python3 scripts/derive_top.py --out $(BUILD)/checks/top_broken.sv --check > $(BUILD)/checks/top_broken.log 2>&1; then \
	    echo "top check passed a hand-edited derivative top"; exit 1; fi
	grep "is not derived from rtl/kloten_ecc.sv" $(BUILD)/checks/top_broken.log

check-targets:
	@mkdir -p $(CHECK_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) $(PNR_ENV) $(PNR) scripts/check_targets.tcl 2>&1 | tee $(CHECK_DIR)/targets.log
	grep -q "^PASS targets" $(CHECK_DIR)/targets.log

check-targets-broken:
	rm -rf $(CHECK_DIR)/targets_broken; mkdir -p $(CHECK_DIR)/targets_broken
	python3 tests/cases/targets_broken.py $(LAYOUT_DIR) $(CHECK_DIR)/targets_broken
	if LAYOUT_DIR=$(CHECK_DIR)/targets_broken $(PNR_ENV) $(PNR) scripts/check_targets.tcl \
	    > $(CHECK_DIR)/targets_broken.log 2>&1; then echo "target check passed a broken layout"; exit 1; fi
	grep "^FAIL SLVT share" $(CHECK_DIR)/targets_broken.log


# MBIST with stuck bits forced on the memories' read data. The kit's models of
# the two 256-word macros OR each write into the word, which March C- would
# take for a fault, so the check runs on copies that write it.
MBIST_DIR := $(CHECK_DIR)/mbist
MBIST_MACROS := $(MBIST_DIR)/macros/fakeram_256x128.v $(MBIST_DIR)/macros/fakeram7_256x32.v

.PHONY: check-mbist-faults check-mbist-faults-netlist check-mbist-faults-broken check-status-skew

$(MBIST_DIR)/macros/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(MBIST_DIR)/macros
	grep -q "(wd_in) | (mem\[addr_in\])" $<
	sed "s/(wd_in) | (mem\[addr_in\])/(wd_in)/" $< > $@

# The bench's default sweep is a short one for sign-off, and +bit_step=1
# sticks every bit of every memory
check-mbist-faults: $(MBIST_MACROS)
	CHECK_MACROS=$(MBIST_DIR)/macros $(SIM) -f tools/check_mbist_faults.f +bit_step=1 2>&1 | tee $(MBIST_DIR)/rtl.log
	grep -q "^PASS mbist faults" $(MBIST_DIR)/rtl.log

# The MBIST status synchronizers forced out of step at a capture, both ways
check-status-skew: $(MBIST_MACROS)
	CHECK_MACROS=$(MBIST_DIR)/macros $(SIM) -f tools/check_mbist_faults.f +test=status_skew 2>&1 | tee $(MBIST_DIR)/status_skew.log
	grep -q "^PASS status skew" $(MBIST_DIR)/status_skew.log

# The second top's runs on the RTL, and each broken case with the line it
# must print
RELEASE2_DIR := $(CHECK_DIR)/release2
RELEASE2_RUNS := entry_race reset_lengths trial_mask
RELEASE2_CASES := race_entry_not_offered race_entry_offered_twice reset_ready_in_reset reset_sync_assert mutant_mask_stuck
RELEASE2_RUN_race_entry_not_offered := entry_race
RELEASE2_RUN_race_entry_offered_twice := entry_race
RELEASE2_RUN_reset_ready_in_reset := reset_lengths
RELEASE2_RUN_reset_sync_assert := reset_lengths
RELEASE2_RUN_mutant_mask_stuck := trial_mask
RELEASE2_FAIL_race_entry_not_offered := A needs the buffer and was decided 1 cycles after one entry of a full buffer was freed
RELEASE2_FAIL_race_entry_offered_twice := beat for tag [0-9]+, which is not outstanding
RELEASE2_FAIL_reset_ready_in_reset := AXI ready high after a clk_ctrl edge in the core reset
RELEASE2_FAIL_reset_sync_assert := rst_n low 0.300 ns .*: rdo_ready never fell
RELEASE2_FAIL_mutant_mask_stuck := tag [0-9]+ beat [01] status 2: data [0-9a-f]+, expected [0-9a-f]+
RELEASE2_BROKEN := $(addprefix check-release2-broken-,$(RELEASE2_CASES))

.PHONY: check-release2 check-release2-broken $(RELEASE2_BROKEN)

# Each run at both grades' periods
RELEASE2_PERIODS := 0.889 0.8

check-release2: $(MBIST_MACROS)
	@mkdir -p $(RELEASE2_DIR)
	for period in $(RELEASE2_PERIODS); do \
	    for run in $(RELEASE2_RUNS); do \
	        CHECK_MACROS=$(MBIST_DIR)/macros $(SIM) -f tools/bench_release2.f +test=$$run +lanes=2 +period_ns=$$period \
	            2>&1 | tee $(RELEASE2_DIR)/$${run}_$$period.log; \
	        grep -q "^BENCH PASS" $(RELEASE2_DIR)/$${run}_$$period.log; \
	    done; \
	done

check-release2-broken: $(RELEASE2_BROKEN)

$(RELEASE2_BROKEN): check-release2-broken-%: $(MBIST_MACROS)
	rm -rf $(RELEASE2_DIR)/$*; mkdir -p $(RELEASE2_DIR)/$*/tools
	cp -r rtl tb tests $(RELEASE2_DIR)/$*/; cp tools/bench_release2.f tools/rtl.f $(RELEASE2_DIR)/$*/tools/
	patch -s -p1 -d $(RELEASE2_DIR)/$* < tests/cases/$*.patch
	if (cd $(RELEASE2_DIR)/$* && CHECK_MACROS=$(abspath $(MBIST_DIR))/macros $(SIM) -f tools/bench_release2.f \
	    +test=$(RELEASE2_RUN_$*) +lanes=2 +period_ns=0.889) > $(RELEASE2_DIR)/$*/run.log 2>&1; then \
	    echo "release 2 bench passed $*"; exit 1; fi
	grep -E "$(RELEASE2_FAIL_$*)" $(RELEASE2_DIR)/$*/run.log | head -1

# The runs that sign-off adds from the 1.25 GHz grade's bench, at both
# grades' periods, and each broken case with the run and the line it must
# fail with: a table index that resets to 256
GRADE_DIR := $(CHECK_DIR)/grade
GRADE_RUNS := both_fit staging_reset
GRADE_CASES := table_index_reset_256
GRADE_RUN_table_index_reset_256 := staging_reset
GRADE_FAIL_table_index_reset_256 := staging after power-on: register 0100 reads 00000100, expected 00000000
GRADE_BROKEN := $(addprefix check-grade-broken-,$(GRADE_CASES))

.PHONY: check-grade check-grade-broken $(GRADE_BROKEN)

check-grade: $(MBIST_MACROS)
	@mkdir -p $(GRADE_DIR)
	for period in $(RELEASE2_PERIODS); do \
	    for run in $(GRADE_RUNS); do \
	        CHECK_MACROS=$(MBIST_DIR)/macros $(SIM) -f tools/bench_grade.f +test=$$run +lanes=2 +period_ns=$$period \
	            2>&1 | tee $(GRADE_DIR)/$${run}_$$period.log; \
	        grep -q "^BENCH PASS" $(GRADE_DIR)/$${run}_$$period.log; \
	    done; \
	done

check-grade-broken: $(GRADE_BROKEN)

$(GRADE_BROKEN): check-grade-broken-%: $(MBIST_MACROS)
	rm -rf $(GRADE_DIR)/$*; mkdir -p $(GRADE_DIR)/$*/tools
	cp -r rtl tb tests $(GRADE_DIR)/$*/; cp tools/bench_grade.f tools/rtl.f $(GRADE_DIR)/$*/tools/
	patch -s -p1 -d $(GRADE_DIR)/$* < tests/cases/$*.patch
	if (cd $(GRADE_DIR)/$* && CHECK_MACROS=$(abspath $(MBIST_DIR))/macros $(SIM) -f tools/bench_grade.f \
	    +test=$(GRADE_RUN_$*) +lanes=2 +period_ns=0.889) > $(GRADE_DIR)/$*/run.log 2>&1; then \
	    echo "grade bench passed $*"; exit 1; fi
	grep -m 1 -E "$(GRADE_FAIL_$*)" $(GRADE_DIR)/$*/run.log

# The same bench on the layout netlist, forcing the macros' output pins, with
# clk at the 1.25 GHz grade's 800 ps
check-mbist-faults-netlist: $(MBIST_MACROS)
	python3 scripts/check_scan.py --models-only --work $(CHECK_DIR)/models
	CHECK_MODELS=$(CHECK_DIR)/models CHECK_MACROS=$(MBIST_DIR)/macros CHECK_NETLIST=$(LAYOUT_DIR)/final.v \
	    $(SIM) -f tools/check_mbist_faults_netlist.f +bit_step=1 +period_ns=0.8 2>&1 | tee $(MBIST_DIR)/netlist.log
	grep -q "^PASS mbist faults" $(MBIST_DIR)/netlist.log

.PHONY: check-status-skew-netlist check-status-skew-netlist-broken

# The same skew on the layout netlist, held in the synchronizers' first stage
# and freed on falling edges of tck
check-status-skew-netlist: $(MBIST_MACROS)
	python3 scripts/check_scan.py --models-only --work $(CHECK_DIR)/models
	CHECK_MODELS=$(CHECK_DIR)/models CHECK_MACROS=$(MBIST_DIR)/macros CHECK_NETLIST=$(LAYOUT_DIR)/final.v \
	    $(SIM) -f tools/check_status_skew_netlist.f 2>&1 | tee $(MBIST_DIR)/status_skew_netlist.log
	grep -q "^PASS status skew netlist" $(MBIST_DIR)/status_skew_netlist.log

# A copy of the netlist whose capture reads done without done_late, as
# release 1.1 did, must fail on the edge where done leads
check-status-skew-netlist-broken: $(MBIST_MACROS)
	python3 scripts/check_scan.py --models-only --work $(CHECK_DIR)/models
	python3 tests/cases/status_skew_broken.py $(LAYOUT_DIR)/final.v $(CHECK_DIR)/status_skew_broken/final.v
	if CHECK_MODELS=$(CHECK_DIR)/models CHECK_MACROS=$(MBIST_DIR)/macros CHECK_NETLIST=$(CHECK_DIR)/status_skew_broken/final.v \
	    $(SIM) -f tools/check_status_skew_netlist.f > $(CHECK_DIR)/status_skew_broken/sim.log 2>&1; then \
	    echo "status skew check passed a capture without done_late"; exit 1; fi
	grep "FAIL status skew netlist: done ahead of pass and fail: capture at .* reads done without pass or a fail bit" \
	    $(CHECK_DIR)/status_skew_broken/sim.log

# Each case patches a copy of the RTL, and a stuck bit must then go unreported
# in the run given for it. A clear that never acts or a comparator that is off
# shows in the first run, a comparator that drops bit 200 of the 256-bit
# memories only where that bit is stuck.
MBIST_CASES := clear_inverted compare_off bit_ignored
MBIST_FAIL_clear_inverted := bit 0 stuck in memories 10101010101: MBIST status 0019
MBIST_FAIL_compare_off := bit 0 stuck in memories 10101010101: MBIST status a009
MBIST_FAIL_bit_ignored := bit 200 stuck in memories 11110000000: MBIST status 1009
MBIST_BROKEN := $(addprefix check-mbist-faults-broken-,$(MBIST_CASES))

.PHONY: $(MBIST_BROKEN)

check-mbist-faults-broken: $(MBIST_BROKEN)

$(MBIST_BROKEN): check-mbist-faults-broken-%: $(MBIST_MACROS)
	rm -rf $(CHECK_DIR)/mbist_$*; mkdir -p $(CHECK_DIR)/mbist_$*/tb $(CHECK_DIR)/mbist_$*/tools
	cp -r rtl $(CHECK_DIR)/mbist_$*/; cp tb/kecc_mbist_fault_tb.sv $(CHECK_DIR)/mbist_$*/tb/
	cp tools/check_mbist_faults.f tools/rtl.f $(CHECK_DIR)/mbist_$*/tools/
	patch -s -p1 -d $(CHECK_DIR)/mbist_$* < tests/cases/mbist_$*.patch
	if (cd $(CHECK_DIR)/mbist_$* && CHECK_MACROS=$(abspath $(MBIST_DIR))/macros $(SIM) -f tools/check_mbist_faults.f +bit_step=1) \
	    > $(CHECK_DIR)/mbist_$*/run.log 2>&1; then echo "MBIST fault check passed $*"; exit 1; fi
	grep "FAIL mbist faults: $(MBIST_FAIL_$*)" $(CHECK_DIR)/mbist_$*/run.log

# Hand-off views
# They are taken from the last stage's database and the files beside it as
# they stand, like the checks above, so run make eco first. Each mode's
# constraints and each corner's model are written in a session of their own
# on one thread, four side by side.
HANDOFF_DIR := $(BUILD)/handoff$(OUTPUT_SUFFIX)
HANDOFF_CORNERS := slow typical fast
# Constraints of both grades, the 1.25 GHz grade's with the prefix 1250_
HANDOFF_MODES := func shift mbist 1250_func 1250_shift 1250_mbist
HANDOFF_FUNC_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/kloten_ecc_$(corner).lib)
HANDOFF_SHIFT_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/kloten_ecc_shift_$(corner).lib)
HANDOFF_MODELS := $(HANDOFF_FUNC_MODELS) $(HANDOFF_SHIFT_MODELS)
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/work/model_func.sdc $(HANDOFF_DIR)/work/model_shift.sdc
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/kloten_ecc_$(mode).sdc)
# Sign-off writes its extraction of each corner into parasitics/ of its output
# folder. The newest run that extracted the layout's own DEF is taken, else
# the flow's extraction.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff*/$(SIGNOFF_NAME)/parasitics $(BUILD)/signoff*/parasitics
# The constraints of each grade and mode are the files that the outline's
# configurations list
export HANDOFF_CONFIG := $(SIGNOFF_CONFIG)
export HANDOFF_CONFIG_1250 := $(SIGNOFF_CONFIG_1250)

.PHONY: handoff handoff-views handoff-copies handoff-parasitics check-handoff check-handoff-broken $(HANDOFF_MODELS) $(HANDOFF_SDC)

# The GDS is read back by KLayout, since the router reads no GDS.
handoff:
	$(MAKE) --no-print-directory -j 4 handoff-views
	$(MAKE) --no-print-directory check-handoff
	klayout -zz -rd gds_path=$(HANDOFF_DIR)/kloten_ecc.gds -rd abstract_path=$(HANDOFF_DIR)/kloten_ecc.lef \
	    -rd bands_path=$(HANDOFF_DIR)/work/m7_bands.txt -r scripts/check_handoff_gds.py 2>&1 | tee $(HANDOFF_DIR)/work/gds.log
	grep -q "^PASS handoff GDS$$" $(HANDOFF_DIR)/work/gds.log
	$(SPARE_CHECK) --def $(LAYOUT_DIR)/final.def --table $(HANDOFF_DIR)/work/spare_cells.csv --table-only \
	    --command "$(MAKE_COMMAND) spare-table"
	cmp $(HANDOFF_DIR)/work/spare_cells.csv $(HANDOFF_DIR)/spare_cells.csv
	for report in ir_report ir_report_1250; do \
	    for rail in VDD VSS; do grep -E "^$$rail: worst [0-9.]+ mV \([0-9.]+%\)" $(HANDOFF_DIR)/$$report.txt; done; \
	done

# The check reads each mode's constraints back in a fresh session of its own,
# and takes the block's timing of each mode and corner in another, four of
# them side by side on one thread each. It starts them with HANDOFF_SESSION.
check-handoff:
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SESSION="$(PNR)" HANDOFF_JOBS=4 $(PNR_ENV) $(PNR) scripts/check_handoff.tcl 2>&1 \
	    | tee $(HANDOFF_DIR)/work/check.log
	grep -q "^PASS handoff$$" $(HANDOFF_DIR)/work/check.log

handoff-views: handoff-copies $(HANDOFF_SDC) $(HANDOFF_MODELS)

handoff-copies:
	@mkdir -p $(HANDOFF_DIR)/work
	cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/kloten_ecc.gds
	cp $(LAYOUT_DIR)/kloten_ecc.lef $(HANDOFF_DIR)/kloten_ecc.lef
	cp $(LAYOUT_DIR)/final.v $(HANDOFF_DIR)/kloten_ecc.v
	cp $(LAYOUT_DIR)/pin_order.txt $(HANDOFF_DIR)/pin_order.txt
	cp $(SPARE_TABLE) $(HANDOFF_DIR)/spare_cells.csv
	cp $(IR_DIR)/report/ir_report.txt $(HANDOFF_DIR)/ir_report.txt
	cp $(IR_DIR_1250)/report/ir_report.txt $(HANDOFF_DIR)/ir_report_1250.txt

handoff-parasitics:
	@mkdir -p $(HANDOFF_DIR)/work
	python3 scripts/handoff_parasitics.py --layout $(LAYOUT_DIR) --signoff "$(HANDOFF_SIGNOFF)" --out $(HANDOFF_DIR)

$(HANDOFF_SDC): $(HANDOFF_DIR)/kloten_ecc_%.sdc: handoff-parasitics
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$* $(PNR_ENV) $(PNR) flow/handoff_views.tcl 2>&1 | tee $(HANDOFF_DIR)/work/$*.log

# The checks must refuse a copy of the views with a fault in each: a renamed
# abstract pin, an M7 shape in a reserved band, a moved pin, a port without
# constraints, a constraint that names no port, an escaped name left bare and
# a renamed pin in the constraints read back, a tap cell and a missing flop in
# the logical netlist, a SPEF without nets, one edge of one arc off the block's
# timing in each mode's slow model, on a port away from the worst paths, an
# output without arcs, and M7 in a band of the GDS. The arcs of the typical
# and fast models cannot be compared on the broken SPEFs, and that must fail
# too. A model must not be written on a SPEF that lacks most nets.
check-handoff-broken:
	rm -rf $(CHECK_DIR)/handoff_broken
	python3 tests/cases/handoff_broken.py $(HANDOFF_DIR) $(CHECK_DIR)/handoff_broken
	if HANDOFF_DIR=$(CHECK_DIR)/handoff_broken HANDOFF_SESSION="$(PNR)" $(PNR_ENV) $(PNR) scripts/check_handoff.tcl \
	    > $(CHECK_DIR)/handoff_broken.log 2>&1; then echo "hand-off check passed broken views"; exit 1; fi
	grep "^FAIL abstract: no pin rd_valid$$" $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL M7 band 7: " $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL pin order: rdo_valid is listed at x = " $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL func constraints: input rd_half has no clock" $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL shift constraints: .* do not exist, such as tdo_renamed" $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL shift constraints: output tdo has no output delay" $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL mbist read-back: 1 of [0-9]* names leave a bracket of an instance or net bare, such as " $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL mbist read-back: 1 of [0-9]* names find nothing on the netlist, such as .*/D_renamed" $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL shift read-back: 1 of [0-9]* names find nothing on the netlist, such as tdo_renamed" $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL logical netlist: 1 tap, fill or decap instance, such as PHY_EDGE_ROW_0_Left_2027 " $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL logical netlist: 1 instance of the physical netlist missing, such as .*u_mbist" $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL fast SPEF: " $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL slow arc s_axi_wdata\[13\] hold fall at clk_ctrl rise: .* over " $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL slow arcs: 1 of [0-9]* arcs off the block's timing$$" $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL shift slow arc tck rise to rdo_data\[77\] early rise: .* over " $(CHECK_DIR)/handoff_broken.log
	grep "^FAIL shift slow arcs: 1 of [0-9]* arcs off the block's timing$$" $(CHECK_DIR)/handoff_broken.log
	for label in typical fast "shift typical" "shift fast"; do \
	    grep "^FAIL $$label arcs: the block's timing could not be taken, " $(CHECK_DIR)/handoff_broken.log; \
	done
	grep "^FAIL fast: irq has no Reg Clk to Q arc" $(CHECK_DIR)/handoff_broken.log
	klayout -zz -rd abstract_path=$(HANDOFF_DIR)/kloten_ecc.lef -rd gds_path=$(CHECK_DIR)/handoff_broken/kloten_ecc.gds \
	    -r tests/cases/handoff_broken_gds.py
	if klayout -zz -rd gds_path=$(CHECK_DIR)/handoff_broken/kloten_ecc.gds -rd abstract_path=$(HANDOFF_DIR)/kloten_ecc.lef \
	    -rd bands_path=$(HANDOFF_DIR)/work/m7_bands.txt -r scripts/check_handoff_gds.py \
	    > $(CHECK_DIR)/handoff_broken_gds.log 2>&1; then echo "hand-off GDS check passed a broken GDS"; exit 1; fi
	grep "^FAIL GDS M7 band 7: " $(CHECK_DIR)/handoff_broken_gds.log
	if HANDOFF_DIR=$(CHECK_DIR)/handoff_broken HANDOFF_CORNER=typical $(PNR_ENV) $(PNR) flow/handoff.tcl \
	    > $(CHECK_DIR)/handoff_broken_model.log 2>&1; then echo "a model was written on a SPEF without most nets"; exit 1; fi
	grep "typical: [0-9]* drivers with loads have no parasitics" $(CHECK_DIR)/handoff_broken_model.log

# The models read a mode's constraints, the files that sign-off lists for it,
# without set_driving_cell, whose cell on the clock port would be counted into
# every arc. The arcs do not depend on the period, so both grades share the
# 1.125 GHz grade's models.
mode_sdc = python3 -c 'import sys, tomllib; print(*[mode["sdc"] for mode in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["mode"] if mode["name"] == sys.argv[1]][0])' $(1)

$(HANDOFF_MODEL_SDC): $(HANDOFF_DIR)/work/model_%.sdc: $(SIGNOFF_CONFIG) $(wildcard constraints/*.sdc)
	@mkdir -p $(HANDOFF_DIR)/work
	files="$$($(call mode_sdc,$*))" && grep -q "^ *set_driving_cell" $$files && sed "/^ *set_driving_cell/d" $$files > $@

$(HANDOFF_FUNC_MODELS): $(HANDOFF_DIR)/kloten_ecc_%.lib: $(HANDOFF_DIR)/work/model_func.sdc handoff-parasitics
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=func HANDOFF_CORNER=$* $(PNR_ENV) $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/work/$*.log

$(HANDOFF_SHIFT_MODELS): $(HANDOFF_DIR)/kloten_ecc_shift_%.lib: $(HANDOFF_DIR)/work/model_shift.sdc handoff-parasitics
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=shift HANDOFF_CORNER=$* $(PNR_ENV) $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/work/shift_$*.log

# Static IR report at the specification's margin, from sign-off's IR tables.
# IR_SIGNOFF is the folder of a sign-off run that made them: the whole run's
# by default, or one of `signoff run $(SIGNOFF_CONFIG) --only ir --out DIR`.
IR_DIR := $(BUILD)/ir$(OUTPUT_SUFFIX)
IR_SIGNOFF ?= $(SIGNOFF_RUN)
IR_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(MEMORY_LEFS)
IR_CONFIG ?= $(SIGNOFF_CONFIG)
IR_REPORT = python3 scripts/ir_report.py --config $(IR_CONFIG) --def $(LAYOUT_DIR)/final.def $(addprefix --lef ,$(IR_LEFS))
IR_CASES := missing_table renamed_column cut_line no_drop_item over_limit

.PHONY: ir-report ir-report-broken ir-pictures

ir-report:
	@mkdir -p $(IR_DIR)
	$(IR_REPORT) --signoff $(IR_SIGNOFF) --out $(IR_DIR)/report 2>&1 | tee $(IR_DIR)/report.log
	grep -q "^PASS ir report" $(IR_DIR)/report.log

# The 1.25 GHz grade's drop at 1.25 times its own workload
IR_DIR_1250 := $(BUILD)/ir$(OUTPUT_SUFFIX)_1250
IR_SIGNOFF_1250 ?= $(SIGNOFF_RUN_1250)

.PHONY: ir-report-1250 timing-paths-1250

ir-report-1250:
	$(MAKE) --no-print-directory ir-report IR_DIR=$(IR_DIR_1250) IR_SIGNOFF=$(IR_SIGNOFF_1250) IR_CONFIG=$(SIGNOFF_CONFIG_1250)

# The drop maps of both grades' reports, for the documents
ir-pictures: ir-report ir-report-1250
	for rail in VDD VSS; do \
	    cp $(IR_DIR)/report/ir_$$rail.png doc/images/ir$(OUTPUT_SUFFIX)_$$rail.png; \
	    cp $(IR_DIR_1250)/report/ir_$$rail.png doc/images/ir$(OUTPUT_SUFFIX)_1250_$$rail.png; \
	done

# Each case breaks one table or record and must give its own FAIL line
ir-report-broken:
	for case in $(IR_CASES); do \
	    copy=$(IR_DIR)/broken/$$case; rm -rf $$copy; mkdir -p $$copy; \
	    python3 tests/cases/ir_broken.py $(IR_SIGNOFF) $$copy $$case; \
	    if $(IR_REPORT) --signoff $$copy --out $$copy/report > $$copy/report.log 2>&1; then \
	        echo "IR report passed $$case"; exit 1; fi; \
	    grep -E -f $$copy/expected $$copy/report.log; \
	done

# Worst setup and hold paths of each mode, from a sign-off run's timing
# reports. TIMING_RUN names that run in the generated file.
TIMING_SIGNOFF ?= $(SIGNOFF_RUN)
ifeq ($(OUTLINE),compact)
TIMING_OUTLINE := , compact derivative
endif
TIMING_RUN ?= the sign-off run at commit $(shell git rev-parse --short HEAD)$(TIMING_OUTLINE)
TIMING_FILE := runs/timing_paths$(OUTPUT_SUFFIX).rst
TIMING_FILE_1250 := runs/timing_paths$(OUTPUT_SUFFIX)_1250.rst

.PHONY: timing-paths timing-paths-broken

timing-paths:
	python3 scripts/timing_excerpt.py $(TIMING_SIGNOFF) $(TIMING_FILE) --run "$(TIMING_RUN)" --command "$(MAKE_COMMAND) timing-paths"

# The 1.25 GHz grade's paths, from its own sign-off run
TIMING_SIGNOFF_1250 ?= $(SIGNOFF_RUN_1250)

timing-paths-1250:
	python3 scripts/timing_excerpt.py $(TIMING_SIGNOFF_1250) $(TIMING_FILE_1250) --run "$(TIMING_RUN), 1.25 GHz grade" \
	    --command "$(MAKE_COMMAND) timing-paths-1250"

# Each case breaks one report and must give its own FAIL line
TIMING_CASES := slack cut_stage no_required no_capture_edge

timing-paths-broken:
	for case in $(TIMING_CASES); do \
	    copy=$(CHECK_DIR)/timing_broken/$$case; rm -rf $$copy; mkdir -p $$copy; \
	    python3 tests/cases/timing_broken.py $(TIMING_SIGNOFF) $$copy $$case || exit 1; \
	    if python3 scripts/timing_excerpt.py $$copy $$copy/paths.rst --run broken > $$copy/excerpt.log 2>&1; then \
	        echo "timing excerpt passed $$case"; exit 1; fi; \
	    grep -E -f $$copy/expected $$copy/excerpt.log || exit 1; \
	done

# The whole sign-off, then the project's own checks of what it does not measure
# The own checks read the layout and the sign-off run's folder as they stand.
# Each runs into a log of its own and prints PASS or FAIL with its name, and
# all of them run even when one fails. The hand-off comes last, since its
# SPEF is the sign-off run's extraction.
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-reset-paths check-reset-paths-broken equiv-final congestion-map-broken check-ungate-broken check-poison-equal check-poison-equal-broken check-line-buffer-equal check-line-buffer-equal-broken check-base-broken check-scan check-scan-broken check-reset check-reset-netlist check-reset-broken \
    check-targets check-targets-broken check-axi-paths check-axi-paths-broken check-mbist-faults check-status-skew check-release2 check-release2-broken check-grade check-grade-broken check-mbist-faults-netlist check-status-skew-netlist check-status-skew-netlist-broken check-mbist-faults-broken \
    check-spares check-spares-broken spare-table decap-report decap-report-broken \
    ir-report ir-report-broken ir-report-1250 timing-paths timing-paths-1250 timing-paths-broken check-eco-route check-eco-route-broken \
    handoff check-handoff-broken

# The derivative's own checks are those that differ by outline or grade. The
# rest read the RTL and benches, which the two outlines share.
OWN_CHECKS_COMPACT := check-floorplan region-table region-table-broken congestion-map-broken equiv-final check-scan check-mbist-faults-netlist check-spares check-spares-broken spare-table \
    decap-report check-targets check-targets-broken ir-report ir-report-1250 timing-paths timing-paths-1250 check-axi-paths \
    handoff check-handoff-broken

.PHONY: check-reset-paths check-reset-paths-broken

# Where the asynchronous fall of each reset pin goes, on the synthesised
# netlist. First stages on another clock, each a flop that alone takes the
# fall and alone makes the decision:
#   u_axi_slave.take_write, take_read  start of a write or read on clk_ctrl:
#       the locked bench holds no ready to rise at the first clk_ctrl edge
#       after rst_n falls, which leaves no cycle for a second stage
#   u_mbist.u_run_sync.meta            the TAP's run bit into clk, whose
#       source flop trst_n clears
RESET_PATH_LIBS = $(wildcard $(foreach g,SEQ AO INVBUF OA SIMPLE,$(foreach v,RVT LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(g)_$(v)_SS_nldm_2*.lib*))) \
    $(foreach m,$(MEMORY_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
RESET_PATH_ARGS = --liberty $(RESET_PATH_LIBS) --reset rst_n=clk ctrl_rst_n=clk_ctrl trst_n=tck \
    --first-stage 'u_axi_slave.take_write$$*' 'u_axi_slave.take_read$$*' 'u_mbist.u_run_sync.meta*'

check-reset-paths: $(NETLIST)
	python3 scripts/check_reset_paths.py $(NETLIST) $(RESET_PATH_ARGS)

# The netlist with the core reset joined to a table memory's enable and an
# AXI slave flop on clk_ctrl must fail on both
check-reset-paths-broken: $(NETLIST)
	@mkdir -p $(CHECK_DIR)/reset_paths_broken
	python3 tests/cases/reset_paths_broken.py $(NETLIST) $(CHECK_DIR)/reset_paths_broken/netlist.v
	if python3 scripts/check_reset_paths.py $(CHECK_DIR)/reset_paths_broken/netlist.v $(RESET_PATH_ARGS) \
	    > $(CHECK_DIR)/reset_paths_broken/check.log; then echo "reset-path check passed a broken netlist"; exit 1; fi
	grep "^FAIL reset paths: rst_n reaches memory input u_tables.u_syn0" $(CHECK_DIR)/reset_paths_broken/check.log
	grep "^FAIL reset paths: rst_n reaches u_axi_slave.prefer_write" $(CHECK_DIR)/reset_paths_broken/check.log

.PHONY: own-checks

# The derivative's lines name its outline, as the command that repeats them
OWN_CHECK_LABEL := $(if $(OUTPUT_SUFFIX),OUTLINE=$(OUTLINE) )

own-checks:
	@mkdir -p $(CHECK_DIR)/logs
	@status=0; \
	for step in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$step > $(CHECK_DIR)/logs/$$step.log 2>&1; then \
	        echo "PASS $(OWN_CHECK_LABEL)$$step"; else echo "FAIL $(OWN_CHECK_LABEL)$$step (log in $(CHECK_DIR)/logs/$$step.log)"; status=1; fi; \
	done; \
	exit $$status

# The three layouts are built, then all six configurations are signed off,
# then each layout's own checks run. Each run's lines go to a log beside its
# folder. make -j3 signoff SIGNOFF_JOBS=5 builds the layouts side by side and
# runs three whole runs at a time, which fit the machine's 48 GB; two at
# twelve jobs each did not. On its own, make signoff runs them one by one.
SIGNOFF_JOBS ?= 12
SIGNOFF_CONFIGS_RELEASED := kloten_ecc kloten_ecc_1250 kloten_ecc_c kloten_ecc_c_1250
SIGNOFF_CONFIGS_2K := kloten_ecc_2k kloten_ecc_2k_1250
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIGS_RELEASED) $(SIGNOFF_CONFIGS_2K)

# The 2K derivative's own checks: those that read its outline, netlist or
# benches. The shared RTL's checks run with the block's.
OWN_CHECKS_2K := check-reset-paths check-floorplan region-table equiv-final check-scan check-memory-derate check-memory-derate-broken \
    check-top check-top-broken bench-2k bench-2k-1250 bench-2k-broken bench-2k-release2 bench-2k-release2-broken \
    check-mbist-faults-2k check-mbist-faults-2k-broken check-mbist-faults-2k-netlist

.PHONY: signoff-2k

# The 2K derivative alone: its layout and its two configurations
signoff-2k:
	$(MAKE) --no-print-directory OUTLINE=2k eco
	@mkdir -p $(BUILD)/signoff
	status=0; \
	for config in $(SIGNOFF_CONFIGS_2K); do \
	    signoff run signoff/$$config.toml --out $(BUILD)/signoff/$$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	        2>&1 | tee $(BUILD)/signoff/$$config.log || status=1; \
	done; \
	exit $$status

# Layouts and whole runs, one target each, so that make -j runs them side by
# side: a configuration's run starts once its outline's layout is built. The
# block and the compact derivative read one synthesis, made first.
SIGNOFF_OUTLINE_kloten_ecc := block
SIGNOFF_OUTLINE_kloten_ecc_1250 := block
SIGNOFF_OUTLINE_kloten_ecc_c := compact
SIGNOFF_OUTLINE_kloten_ecc_c_1250 := compact
SIGNOFF_OUTLINE_kloten_ecc_2k := 2k
SIGNOFF_OUTLINE_kloten_ecc_2k_1250 := 2k
SIGNOFF_RUNS := $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

.PHONY: synth-shared layout-block layout-compact layout-2k signoff-runs $(SIGNOFF_RUNS)

synth-shared:
	$(MAKE) --no-print-directory OUTLINE=block synth

layout-block layout-compact: synth-shared

layout-block layout-compact layout-2k:
	$(MAKE) --no-print-directory OUTLINE=$(patsubst layout-%,%,$@) eco

$(foreach config,$(SIGNOFF_CONFIGS),$(eval signoff-run-$(config): layout-$(SIGNOFF_OUTLINE_$(config))))

$(SIGNOFF_RUNS):
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(patsubst signoff-run-%,%,$@).toml --out $(BUILD)/signoff/$(patsubst signoff-run-%,%,$@) \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff/$(patsubst signoff-run-%,%,$@).log

signoff-runs: $(SIGNOFF_RUNS)

signoff:
	status=0; \
	$(MAKE) --no-print-directory -k signoff-runs || status=1; \
	$(MAKE) --no-print-directory OUTLINE=block own-checks || status=1; \
	$(MAKE) --no-print-directory OUTLINE=compact own-checks OWN_CHECKS="$(OWN_CHECKS_COMPACT)" || status=1; \
	$(MAKE) --no-print-directory OUTLINE=2k own-checks OWN_CHECKS="$(OWN_CHECKS_2K)" || status=1; \
	exit $$status

clean-layout:
	rm -rf $(LAYOUT_DIR) $(LAYOUT_STAMPS)/floorplan.sum $(LAYOUT_STAMPS)/place.sum $(LAYOUT_STAMPS)/cts.sum \
	    $(LAYOUT_STAMPS)/route.sum $(LAYOUT_STAMPS)/finish.sum $(LAYOUT_STAMPS)/eco.sum

# Logic-only paths between the AXI ports and clk, on the netlist given as
# AXI_NETLIST, and broken copies that must fail, one path of each kind
STA = sta -no_splash -exit
AXI_NETLIST ?= $(LAYOUT_DIR)/final.v
AXI_CASES := input_to_core core_to_output input_to_output

.PHONY: check-axi-paths check-axi-paths-broken

check-axi-paths:
	@mkdir -p $(CHECK_DIR)/axi_paths
	AXI_PATHS_NETLIST=$(AXI_NETLIST) AXI_PATHS_REPORT=$(CHECK_DIR)/axi_paths/report.txt \
	    $(STA) scripts/axi_paths.tcl 2>&1 | tee $(CHECK_DIR)/axi_paths/check.log
	grep -q "^PASS axi paths" $(CHECK_DIR)/axi_paths/check.log

check-axi-paths-broken:
	for case in $(AXI_CASES); do \
	    copy=$(CHECK_DIR)/axi_paths_broken/$$case; rm -rf $$copy; \
	    python3 tests/cases/axi_paths_broken.py $(AXI_NETLIST) $$copy $$case; \
	    netlist=$$copy/$$(basename $(AXI_NETLIST)); \
	    if AXI_PATHS_NETLIST=$$netlist AXI_PATHS_REPORT=$$copy/report.txt $(STA) scripts/axi_paths.tcl \
	        > $$copy/check.log 2>&1; then echo "axi path check passed $$case"; exit 1; fi; \
	    grep -F -x -f $$copy/expected $$copy/check.log; \
	    rm -f $$netlist; \
	done

# Spare cells and decoupling capacitance
# Both read the final DEF as it stands. The spare check's broken cases run
# with the unbroken layout's own reach as the limit, so each case fails on its
# own item even where the layout misses the reach target.
SPARE_CHECK = python3 scripts/spare_cells.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef
SPARE_CASES := cluster_removed input_moved in_chain

# The reach limit is 20 um from every row point. A metal-only ECO cannot place
# spares and only uses them up, so its layout is checked with SPARE_REACH=inf,
# which prints the reach of the free spares without failing it.
SPARE_REACH ?= 20

# The used-spare cases break a layout whose ECO has taken spares into use, and
# fail on a layout without one
SPARE_USED_CASES := used_input_tied used_scan_enable

.PHONY: spare-table check-spares check-spares-broken check-spares-used-broken decap-report decap-report-broken

SPARE_TABLE ?= doc/spare_cells$(OUTPUT_SUFFIX).csv

spare-table:
	@mkdir -p $(CHECK_DIR)
	$(SPARE_CHECK) --def $(LAYOUT_DIR)/final.def --table $(SPARE_TABLE) --table-only --command "$(MAKE_COMMAND) spare-table"

check-spares:
	@mkdir -p $(CHECK_DIR)
	$(SPARE_CHECK) --def $(LAYOUT_DIR)/final.def --chains $(LAYOUT_DIR)/scan_chains.txt --reach $(SPARE_REACH) 2>&1 \
	    | tee $(CHECK_DIR)/spares.log
	grep -q "^PASS spares$$" $(CHECK_DIR)/spares.log

# $(call spare_cases,CASES) breaks a copy of the layout for each case
spare_cases = for case in $(1); do \
	    copy=$(CHECK_DIR)/spares_broken/$$case; rm -rf $$copy; mkdir -p $$copy; \
	    python3 tests/cases/spares_broken.py $(LAYOUT_DIR) $(FLOW_HOME)/platforms/asap7/lef $$copy $$case; \
	    if $(SPARE_CHECK) --def $$copy/final.def --chains $$copy/scan_chains.txt $$(cat $$copy/arguments) \
	        > $$copy/check.log 2>&1; then echo "spare check passed $$case"; exit 1; fi; \
	    grep -E -f $$copy/expected $$copy/check.log; \
	    rm -f $$copy/final.def; \
	done

check-spares-broken:
	$(call spare_cases,$(SPARE_CASES))

check-spares-used-broken:
	$(call spare_cases,$(SPARE_USED_CASES))

# Metal-only ECO route
# eco-route routes the nets listed in ECO_NETS on the full DEF ECO_DEF into
# ECO_OUTPUT, with every other wire and via held as it is (ECO_ODB, if given,
# gets the database). check-eco-route makes a case from the final DEF, routes
# it, compares every other net with the final DEF and finds the new vias in
# the stream; check-eco-route-broken then runs the checks on broken copies of
# its result, which must fail. Both read the layout as it stands.
ECO_ROUTE_DIR := $(BUILD)/eco_route$(OUTPUT_SUFFIX)

.PHONY: eco-route check-eco-route check-eco-route-broken

eco-route:
	@mkdir -p $(dir $(ECO_OUTPUT))
	$(PNR_ENV) $(PNR) flow/eco_route.tcl 2>&1 | tee $(basename $(ECO_OUTPUT)).log

check-eco-route:
	@rm -rf $(ECO_ROUTE_DIR); mkdir -p $(ECO_ROUTE_DIR)
	ECO_CASE_DEF=$(LAYOUT_DIR)/final.def ECO_CASE_DIR=$(ECO_ROUTE_DIR) $(PNR) tests/cases/eco_route_case.tcl 2>&1 | tee $(ECO_ROUTE_DIR)/case.log
	$(MAKE) --no-print-directory eco-route ECO_DEF=$(ECO_ROUTE_DIR)/case.def ECO_NETS=$(ECO_ROUTE_DIR)/case_nets.txt \
	    ECO_OUTPUT=$(ECO_ROUTE_DIR)/eco.def ECO_ODB=$(ECO_ROUTE_DIR)/eco.odb
	python3 scripts/eco_splice.py compare --before $(LAYOUT_DIR)/final.def --after $(ECO_ROUTE_DIR)/eco.def \
	    --nets $(ECO_ROUTE_DIR)/case_nets.txt
	klayout -zz -rd def_file=$(ECO_ROUTE_DIR)/eco.def -rd gds_file=$(ECO_ROUTE_DIR)/eco.gds -r flow/stream.py
	klayout -zz -rd def_file=$(ECO_ROUTE_DIR)/eco.def -rd gds_file=$(ECO_ROUTE_DIR)/eco.gds -rd nets_file=$(ECO_ROUTE_DIR)/case_nets.txt \
	    -r scripts/check_eco_gds.py

check-eco-route-broken:
	@rm -rf $(ECO_ROUTE_DIR)/broken
	python3 tests/cases/eco_route_broken.py $(ECO_ROUTE_DIR)/eco.def $(ECO_ROUTE_DIR)/case_nets.txt $(ECO_ROUTE_DIR)/broken
	cp $(ECO_ROUTE_DIR)/eco_work/eco_routed_shapes.txt $(ECO_ROUTE_DIR)/broken/
	if python3 scripts/eco_splice.py compare --before $(ECO_ROUTE_DIR)/eco.def --after $(ECO_ROUTE_DIR)/broken/held.def \
	    --nets $(ECO_ROUTE_DIR)/case_nets.txt > $(ECO_ROUTE_DIR)/broken/held.log 2>&1; then echo "comparison passed a changed net"; exit 1; fi
	grep -E -f $(ECO_ROUTE_DIR)/broken/held_expected $(ECO_ROUTE_DIR)/broken/held.log
	for case in open spacing; do \
	    if ECO_OUTPUT=$(ECO_ROUTE_DIR)/broken/$$case.def ECO_NETS=$(ECO_ROUTE_DIR)/case_nets.txt ECO_WORK=$(ECO_ROUTE_DIR)/broken \
	        $(PNR) flow/eco_read_back.tcl > $(ECO_ROUTE_DIR)/broken/$$case.log 2>&1; then echo "read-back passed $$case"; exit 1; fi; \
	    grep -E -f $(ECO_ROUTE_DIR)/broken/$${case}_expected $(ECO_ROUTE_DIR)/broken/$$case.log; \
	done
	if klayout -zz -rd def_file=$(ECO_ROUTE_DIR)/eco.def -rd gds_file=$(LAYOUT_DIR)/final.gds -rd nets_file=$(ECO_ROUTE_DIR)/case_nets.txt \
	    -r scripts/check_eco_gds.py > $(ECO_ROUTE_DIR)/broken/gds.log 2>&1; then echo "GDS check passed a stream without the new routes"; exit 1; fi
	grep "^FAIL eco_spare_" $(ECO_ROUTE_DIR)/broken/gds.log
	tclsh tests/cases/eco_branch_report.tcl $(ECO_ROUTE_DIR)/broken/branch_report

# The kit's Liberty has no decap model, so the cells are simulated from the
# kit's netlists. DECAP_SIGNOFF is the folder of a sign-off run with power.
DECAP_SIGNOFF ?= $(SIGNOFF_RUN)
DECAP_DIR := $(CHECK_DIR)/decap
DECAP_REPORT = python3 scripts/decap_report.py --def $(LAYOUT_DIR)/final.def --pdk $(PDK_ROOT)/asap7 \
    --platform $(FLOW_HOME)/platforms/asap7
DECAP_CASES := no_power no_typical_model cut_output

decap-report:
	@mkdir -p $(DECAP_DIR)
	$(DECAP_REPORT) --signoff $(DECAP_SIGNOFF) --work $(DECAP_DIR)/decks --output runs/decap_report$(OUTPUT_SUFFIX).rst \
	    --command "$(MAKE_COMMAND) decap-report" \
	    2>&1 | tee $(DECAP_DIR)/report.log
	grep -q "^PASS decap report" $(DECAP_DIR)/report.log

decap-report-broken:
	for case in $(DECAP_CASES); do \
	    copy=$(DECAP_DIR)/broken/$$case; rm -rf $$copy; mkdir -p $$copy; \
	    python3 tests/cases/decap_broken.py $(DECAP_SIGNOFF) $(PDK_ROOT)/asap7/models/ngspice $$copy $$case; \
	    if $(DECAP_REPORT) --signoff $$copy/signoff --models $$copy/models --simulator "$$(cat $$copy/simulator)" \
	        --work $$copy/decks --output $$copy/decap_report.rst > $$copy/report.log 2>&1; then \
	        echo "decap report passed $$case"; exit 1; fi; \
	    grep -E -f $$copy/expected $$copy/report.log; \
	done
