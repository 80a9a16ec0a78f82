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

.PHONY: all synth floorplan scan pdn global_place place early ci-flow check-floorplan test-check-floorplan image clean FORCE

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

clean:
	rm -rf $(OUT) build/tests build/signoff/$(DESIGN).early

FORCE:
