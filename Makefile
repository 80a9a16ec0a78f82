# Gienah-EFC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := gienah_efc
OUT := build/$(DESIGN)
HASH := $(OUT)/hash
PYTHON ?= python3
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
COMMON := flow/settings.tcl flow/common.tcl
YOSYS := yosys
OPENROAD := openroad -exit -no_init
STAGE := STAGE_DIR=$(OUT)

.PHONY: all synth floorplan scan pdn global_place place early ci-flow check-floorplan test-check-floorplan image model-test bench ci clean FORCE

all: place

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
scan: $(OUT)/3_scan.odb
pdn: $(OUT)/4_pdn.odb
global_place: $(OUT)/5_global_place.odb
place: $(OUT)/6_place.odb

# Stage inputs by content
# Each stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a stage reruns on
# a change of content and never on a new date alone
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

$(HASH)/synth.sha: design.json $(RTL) flow/synth.tcl flow/abc_speed.script flow/settings.tcl FORCE
	$(stamp)
$(HASH)/floorplan.sha: $(OUT)/1_synth.v flow/floorplan.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(HASH)/scan.sha: $(OUT)/2_floorplan.odb flow/scan_replace.tcl flow/scan.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(HASH)/pdn.sha: $(OUT)/3_scan.odb flow/pdn.tcl $(COMMON) FORCE
	$(stamp)
$(HASH)/global_place.sha: $(OUT)/4_pdn.odb flow/global_place.tcl flow/scan.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(HASH)/place.sha: $(OUT)/5_global_place.odb flow/place.tcl flow/check_mode.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

# Stages
$(OUT)/1_synth.v: $(HASH)/synth.sha
	$(STAGE) RTL_FILES="$(RTL)" $(YOSYS) -c flow/synth.tcl > $(OUT)/1_synth.log 2>&1 || (tail -20 $(OUT)/1_synth.log; exit 1)
	@grep -A3 "Chip area" $(OUT)/synth_stat.txt

$(OUT)/2_floorplan.odb: $(HASH)/floorplan.sha
	$(STAGE) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(OUT)/2_floorplan.log

$(OUT)/3_scan.odb: $(HASH)/scan.sha
	$(STAGE) $(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(OUT)/3_scan.log

$(OUT)/4_pdn.odb: $(HASH)/pdn.sha
	$(STAGE) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(OUT)/4_pdn.log

$(OUT)/5_global_place.odb: $(HASH)/global_place.sha
	$(STAGE) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(OUT)/5_global_place.log

$(OUT)/6_place.odb: $(HASH)/place.sha
	$(STAGE) $(OPENROAD) flow/place.tcl 2>&1 | tee $(OUT)/6_place.log
	$(STAGE) MODE=func $(OPENROAD) flow/check_mode.tcl 2>&1 | tee $(OUT)/6_place_func.log
	$(STAGE) MODE=shift $(OPENROAD) flow/check_mode.tcl 2>&1 | tee $(OUT)/6_place_shift.log

# Checks of the placed design
check-floorplan: $(OUT)/6_place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(OUT)/6_place.odb $(OUT)/scan_chains.json

# Expect the check to fail on a floorplan with a moved macro and a pin on the wrong side
test-check-floorplan: $(OUT)/6_place.odb
	@mkdir -p build/tests
	$(OPENROAD) -python tests/cases/floorplan_damage.py $(OUT)/6_place.odb build/tests/floorplan_bad.odb
	@if $(OPENROAD) -python scripts/check_floorplan.py build/tests/floorplan_bad.odb $(OUT)/scan_chains.json; then \
	    echo "FAIL: the floorplan check passed a damaged floorplan"; exit 1; \
	else \
	    echo "PASS: the floorplan check failed on the damaged floorplan, as it should"; \
	fi

image: $(OUT)/6_place.odb
	$(OPENROAD) -python scripts/layout_image.py $(OUT)/6_place.odb runs/gienah_efc_placed.png

# Early sign-off of the placed design
early: $(OUT)/6_place.odb
	signoff run signoff/$(DESIGN).toml --early $(OUT)/6_place.odb --out build/signoff/$(DESIGN).early -j 8

# Flow part of CI: synthesis to placement, early sign-off and the floorplan check
ci-flow: early check-floorplan test-check-floorplan

# Reference model self-test, and the directed cases regenerated unchanged
model-test:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat tests/cases/cases.hex

# Testbench, design and lock through sign-off
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out build/signoff/$(DESIGN).function -j 8

# Everything CI runs
ci: model-test bench ci-flow

clean:
	rm -rf $(OUT) build/tests build/signoff/$(DESIGN).early

FORCE:

# Clock tree, routing and hand-off
LAYOUT := flow/layout_settings.tcl
VIEWS := $(OUT)/views

.PHONY: cts repair global_route detail_route finish gds views layout-image

cts: $(OUT)/7_cts.odb
repair: $(OUT)/8_repair.odb
global_route: $(OUT)/9_global_route.odb
detail_route: $(OUT)/10_detail_route.odb
finish: $(OUT)/final.odb
gds: $(OUT)/final.gds
views: $(VIEWS)/$(DESIGN).gds

$(HASH)/cts.sha: $(OUT)/6_place.odb flow/cts.tcl flow/clock_trunk.tcl $(COMMON) $(LAYOUT) $(SDC) FORCE
	$(stamp)
$(HASH)/repair.sha: $(OUT)/7_cts.odb flow/cts_repair.tcl $(COMMON) $(LAYOUT) $(SDC) FORCE
	$(stamp)
$(HASH)/global_route.sha: $(OUT)/8_repair.odb flow/global_route.tcl $(COMMON) $(LAYOUT) $(SDC) FORCE
	$(stamp)
$(HASH)/detail_route.sha: $(OUT)/9_global_route.odb flow/detail_route.tcl $(COMMON) $(LAYOUT) FORCE
	$(stamp)
$(HASH)/finish.sha: $(OUT)/10_detail_route.odb flow/finish.tcl $(COMMON) $(LAYOUT) $(SDC) FORCE
	$(stamp)
$(HASH)/gds.sha: $(OUT)/final.odb flow/gds.tcl flow/stream_gds.py $(COMMON) $(LAYOUT) FORCE
	$(stamp)
$(HASH)/views.sha: $(OUT)/final.gds flow/views.tcl $(COMMON) $(LAYOUT) $(SDC) FORCE
	$(stamp)

$(OUT)/7_cts.odb: $(HASH)/cts.sha
	$(STAGE) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(OUT)/7_cts.log

$(OUT)/8_repair.odb: $(HASH)/repair.sha
	$(STAGE) $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(OUT)/8_repair.log

$(OUT)/9_global_route.odb: $(HASH)/global_route.sha
	$(STAGE) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(OUT)/9_global_route.log

$(OUT)/10_detail_route.odb: $(HASH)/detail_route.sha
	$(STAGE) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(OUT)/10_detail_route.log

$(OUT)/final.odb: $(HASH)/finish.sha
	$(STAGE) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(OUT)/11_final.log

# Stream the GDS with the kit's cells and macros merged
$(OUT)/final.gds: $(HASH)/gds.sha
	$(STAGE) PYTHON=$(PYTHON) $(OPENROAD) flow/gds.tcl 2>&1 | tee $(OUT)/11_gds.log

# Hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC
$(VIEWS)/$(DESIGN).gds: $(HASH)/views.sha
	@mkdir -p $(VIEWS)
	$(STAGE) VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(OUT)/12_views.log
	$(STAGE) VIEWS_DIR=$(VIEWS) CORNER=slow $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(OUT)/12_views_slow.log
	$(STAGE) VIEWS_DIR=$(VIEWS) CORNER=fast $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(OUT)/12_views_fast.log
	cp $(OUT)/final.gds $@

layout-image: $(OUT)/final.odb
	$(OPENROAD) -python scripts/layout_image.py $(OUT)/final.odb runs/gienah_efc_routed.png
