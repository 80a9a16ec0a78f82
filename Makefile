# Gienah-EFC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := gienah_efc
OUT := build/$(DESIGN)
HASH := $(OUT)/hash
CHECKS := build/checks/$(DESIGN)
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
$(HASH)/global_place.sha: $(OUT)/4_pdn.odb flow/global_place.tcl flow/scan.tcl flow/spares.tcl $(COMMON) $(SDC) FORCE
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
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).function -j 8

# Everything CI runs
ci: model-test bench ci-flow

clean:
	rm -rf $(OUT) build/tests build/signoff/$(DESIGN).early

FORCE:

# Clock tree, routing and hand-off
LAYOUT := flow/layout_settings.tcl flow/layout_common.tcl
VIEWS := $(OUT)/views

.PHONY: cts repair global_route hold detail_route eco finish gds views layout-image

cts: $(OUT)/7_cts.odb
repair: $(OUT)/8_repair.odb
global_route: $(OUT)/9_balanced.odb
hold: $(OUT)/9_global_route.odb
detail_route: $(OUT)/10_detail_route.odb
eco: $(OUT)/11_eco.odb
finish: $(OUT)/final.odb
gds: $(OUT)/final.gds
views: $(VIEWS)/MANIFEST.txt

$(HASH)/cts.sha: $(OUT)/6_place.odb flow/cts.tcl flow/clock_trunk.tcl $(COMMON) $(LAYOUT) $(SDC) FORCE
	$(stamp)
$(HASH)/repair.sha: $(OUT)/7_cts.odb flow/cts_repair.tcl $(COMMON) $(LAYOUT) $(SDC) FORCE
	$(stamp)
$(HASH)/global_route.sha: $(OUT)/8_repair.odb flow/global_route.tcl flow/clock_trunk.tcl $(COMMON) $(LAYOUT) $(SDC) \
    FORCE
	$(stamp)
$(HASH)/hold.sha: $(OUT)/9_balanced.odb flow/hold.tcl flow/clock_trunk.tcl $(COMMON) $(LAYOUT) $(SDC) FORCE
	$(stamp)
$(HASH)/detail_route.sha: $(OUT)/9_global_route.odb flow/trunk_route.tcl flow/detail_route.tcl flow/trunk_routing.tcl \
    $(COMMON) $(LAYOUT) FORCE
	$(stamp)
$(HASH)/eco.sha: $(OUT)/10_detail_route.odb flow/extract.tcl flow/eco.tcl flow/eco_common.tcl flow/clock_trunk.tcl \
    flow/corner_parasitics.tcl \
    $(COMMON) $(LAYOUT) $(SDC) FORCE
	$(stamp)
$(HASH)/eco_route.sha: $(OUT)/11_eco_changed.odb flow/eco_route.tcl flow/trunk_routing.tcl $(COMMON) $(LAYOUT) FORCE
	$(stamp)
$(HASH)/eco_slew.sha: $(OUT)/11_eco_repair.odb flow/extract.tcl flow/eco_slew.tcl flow/eco_common.tcl \
    flow/clock_trunk.tcl flow/eco_route.tcl flow/trunk_routing.tcl flow/corner_parasitics.tcl $(COMMON) $(LAYOUT) $(SDC) FORCE
	$(stamp)
$(HASH)/finish.sha: $(OUT)/11_eco.odb flow/finish.tcl flow/clock_trunk.tcl flow/corner_parasitics.tcl $(COMMON) \
    $(LAYOUT) $(SDC) FORCE
	$(stamp)
$(HASH)/gds.sha: $(OUT)/final.odb flow/gds.tcl flow/stream_gds.py $(COMMON) $(LAYOUT) FORCE
	$(stamp)
$(HASH)/views.sha: $(OUT)/final.gds flow/views.tcl flow/views_sdc.tcl flow/views_timing.tcl flow/views_supply.tcl \
    flow/views_report.tcl flow/views_manifest.py flow/corner_parasitics.tcl scripts/timing_session.tcl \
    scripts/clock_trunks.py $(OUT)/scan_chains.json $(COMMON) $(LAYOUT) $(SDC) FORCE
	$(stamp)

$(OUT)/7_cts.odb: $(HASH)/cts.sha
	$(STAGE) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(OUT)/7_cts.log

$(OUT)/8_repair.odb: $(HASH)/repair.sha
	$(STAGE) $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(OUT)/8_repair.log

$(OUT)/9_balanced.odb: $(HASH)/global_route.sha
	$(STAGE) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(OUT)/9_global_route.log

# Repair hold on the balanced clocks in a session of its own, and repair antennas
$(OUT)/9_global_route.odb: $(HASH)/hold.sha
	$(STAGE) $(OPENROAD) flow/hold.tcl 2>&1 | tee $(OUT)/9_hold.log

# Route the clock trunk alone on empty upper layers, then every other net around its room
$(OUT)/10_detail_route.odb: $(HASH)/detail_route.sha
	$(STAGE) INPUT=9_global_route OUTPUT=10_trunk $(OPENROAD) flow/trunk_route.tcl 2>&1 | tee $(OUT)/10_trunk.log
	$(STAGE) INPUT=10_trunk OUTPUT=10_detail_route $(OPENROAD) flow/detail_route.tcl 2>&1 \
	    | tee $(OUT)/10_detail_route.log

# Repair the last slew, fanout and hold misses on the extracted wires, then route the changed nets again around the
# trunk's room
$(OUT)/11_eco_changed.odb: $(HASH)/eco.sha
	$(STAGE) EXTRACT_STAGE=10_detail_route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(OUT)/11_extract.log
	$(STAGE) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(OUT)/11_eco.log

$(OUT)/11_eco_repair.odb: $(HASH)/eco_route.sha
	$(STAGE) INPUT=11_eco_changed OUTPUT=11_eco_repair $(OPENROAD) flow/eco_route.tcl 2>&1 \
	    | tee $(OUT)/11_eco_route.log

# Extract once more and repair slew on the new wires, which the first repair could only estimate
$(OUT)/11_eco.odb: $(HASH)/eco_slew.sha
	$(STAGE) EXTRACT_STAGE=11_eco_repair $(OPENROAD) flow/extract.tcl 2>&1 | tee $(OUT)/11_extract_repair.log
	$(STAGE) $(OPENROAD) flow/eco_slew.tcl 2>&1 | tee $(OUT)/11_eco_slew.log
	$(STAGE) INPUT=11_eco_slew_changed OUTPUT=11_eco $(OPENROAD) flow/eco_route.tcl 2>&1 \
	    | tee $(OUT)/11_eco_slew_route.log

$(OUT)/final.odb: $(HASH)/finish.sha
	$(STAGE) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(OUT)/11_final.log

# Stream the GDS with the kit's cells and macros merged
$(OUT)/final.gds: $(HASH)/gds.sha
	$(STAGE) PYTHON=$(PYTHON) $(OPENROAD) flow/gds.tcl 2>&1 | tee $(OUT)/11_gds.log

# Hand-off views: GDS, LEF, netlists, SPEF and Liberty at both corners, SDC and timing reports of both modes,
# clock-trunk report, scan chains and manifest
# Each Liberty view and each timing report is written in a session of its own with one corner loaded
RUN ?= local
$(VIEWS)/MANIFEST.txt: $(HASH)/views.sha $(CHECKS)/clock/func_slow.tsv
	rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)
	$(STAGE) VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(OUT)/12_views.log
	set -e; $(foreach mode,$(MODES),$(STAGE) VIEWS_DIR=$(VIEWS) MODE=$(mode) $(OPENROAD) flow/views_sdc.tcl 2>&1 \
	    | tee $(OUT)/12_views_$(mode).log;)
	set -e; $(foreach corner,$(CORNERS),$(STAGE) VIEWS_DIR=$(VIEWS) CORNER=$(corner) $(OPENROAD) flow/views_timing.tcl 2>&1 \
	    | tee $(OUT)/12_views_$(corner).log;)
	set -e; $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(STAGE) VIEWS_DIR=$(VIEWS) MODE=$(mode) CORNER=$(corner) \
	    $(OPENROAD) flow/views_report.tcl 2>&1 | tee $(OUT)/12_views_$(mode)_$(corner).log;))
	$(OPENROAD) -python scripts/clock_trunks.py $(OUT)/final.odb $(CHECKS)/clock/func_slow.tsv \
	    $(VIEWS)/$(DESIGN)_clock_trunks.rpt
	cp $(OUT)/scan_chains.json $(VIEWS)/$(DESIGN)_scan_chains.json
	cp $(OUT)/final.gds $(VIEWS)/$(DESIGN).gds
	$(PYTHON) flow/views_manifest.py $(VIEWS) $(RUN)

# Picture of the routed layout in the kit's layer colours
layout-image: $(OUT)/final.gds
	$(PYTHON) flow/layout_picture.py $(OUT)/final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp runs/gienah_efc_routed.png

# Project's own sign-off checks
# They judge the final database and GDS by default; give SIGNOFF_ODB, SIGNOFF_SPEF and SIGNOFF_GDS to judge an
# earlier stage (an empty SIGNOFF_SPEF extracts a routed database and estimates a placed one). For SIGNOFF_SPEF
# NAME.spef, the slow and fast corners read NAME_slow.spef and NAME_fast.spef.
SIGNOFF_ODB ?= $(OUT)/final.odb
SIGNOFF_SPEF ?= $(OUT)/final.spef
SIGNOFF_GDS ?= $(OUT)/final.gds
SIGNOFF_CHAINS ?= $(OUT)/scan_chains.json
SIGNOFF_SPARES ?= $(OUT)/spares.json
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
MODES := func shift
CORNERS := slow fast
CLOCK_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(CHECKS)/clock/$(mode)_$(corner).tsv))
OWN_CHECKS := check-scan-shift check-reset-state check-clock-slew check-clock-latency check-utilization \
    check-clock-trunks check-top-metal2 check-derate check-spares
OWN_CHECK_TESTS := $(addprefix test-,$(OWN_CHECKS)) test-check-clock-slew-trunk

.PHONY: signoff own-checks $(OWN_CHECKS) test-own-checks $(OWN_CHECK_TESTS)

# Full sign-off from the final GDS
# Run sign-off and every own check, and fail at the end if any of them failed
signoff: $(SIGNOFF_ODB) $(SIGNOFF_GDS)
	status=0; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# Clock trees and constraints, one fresh timing session for each mode and corner
# Each corner reads the copy of the SPEF whose capacitance the final stage scaled for it, as sign-off scales it
$(CHECKS)/clock/%.tsv: $(SIGNOFF_ODB) $(SDC) scripts/clock_tree_report.tcl scripts/timing_session.tcl
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) ODB=$(SIGNOFF_ODB) \
	    SPEF=$(if $(SIGNOFF_SPEF),$(basename $(SIGNOFF_SPEF))_$(word 2,$(subst _, ,$*)).spef) \
	    SDC=constraints/$(DESIGN)_$(word 1,$(subst _, ,$*)).sdc OUTPUT=$@ \
	    $(OPENROAD) scripts/clock_tree_report.tcl > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); exit 1)
	@grep -E "^(clk_|note)" $(@:.tsv=.log)

check-scan-shift: $(SIGNOFF_ODB) $(SIGNOFF_CHAINS)
	$(PYTHON) scripts/check_scan_shift.py $(SIGNOFF_ODB) $(SIGNOFF_CHAINS) --work $(CHECKS)/scan_shift

check-reset-state:
	$(PYTHON) scripts/check_reset_state.py --work $(CHECKS)/reset_state

check-clock-slew: $(CLOCK_REPORTS)
	$(PYTHON) scripts/check_clock_slew.py $(CLOCK_REPORTS)

check-clock-latency: $(CLOCK_REPORTS)
	$(PYTHON) scripts/check_clock_latency.py $(CLOCK_REPORTS)

check-utilization: $(SIGNOFF_ODB)
	$(OPENROAD) -python scripts/check_utilization.py $(SIGNOFF_ODB)

check-clock-trunks: $(SIGNOFF_ODB) $(CHECKS)/clock/func_slow.tsv
	$(OPENROAD) -python scripts/clock_trunks.py $(SIGNOFF_ODB) $(CHECKS)/clock/func_slow.tsv $(CHECKS)/clock_trunks.txt

check-top-metal2: $(SIGNOFF_GDS)
	$(KLAYOUT_PYTHON) scripts/check_top_metal2.py $(SIGNOFF_GDS) $(DESIGN)

check-derate: $(CLOCK_REPORTS)
	$(PYTHON) scripts/check_derate.py $(CHECKS)/clock

check-spares: $(SIGNOFF_ODB) $(SIGNOFF_SPARES)
	ODB=$(SIGNOFF_ODB) SPARES=$(SIGNOFF_SPARES) SPEF=$(SIGNOFF_SPEF) $(OPENROAD) scripts/check_spares.tcl

# Each own check on a bad input, where it must fail
TESTS := build/tests/checks
expect_failure = if $(1); then echo "FAIL: $(2) passed a bad input"; exit 1; else echo "PASS: $(2) failed on the bad input, as it should"; fi

test-own-checks: $(OWN_CHECK_TESTS)

# Expect a chain that skips one flop to shift its pattern out a cycle early
test-check-scan-shift: $(SIGNOFF_ODB) $(SIGNOFF_CHAINS)
	@mkdir -p $(TESTS)
	$(OPENROAD) -python tests/cases/scan_chain_damage.py $(SIGNOFF_ODB) $(SIGNOFF_CHAINS) $(TESTS)/scan_bad.odb
	@$(call expect_failure,$(PYTHON) scripts/check_scan_shift.py $(TESTS)/scan_bad.odb $(SIGNOFF_CHAINS) --work $(TESTS)/scan_shift,the scan shift check)

# Expect unknown outputs from a reset synchronizer that never asserts its reset
test-check-reset-state:
	@$(call expect_failure,$(PYTHON) scripts/check_reset_state.py --override tests/cases/reset_state_open_sync.sv --work $(TESTS)/reset_state,the reset state check)

# Expect slow edges and a late branch from a weakened and a delayed leaf buffer, in one mode at one corner
$(TESTS)/clock_bad.odb: $(SIGNOFF_ODB) tests/cases/clock_tree_damage.py
	@mkdir -p $(@D)
	$(OPENROAD) -python tests/cases/clock_tree_damage.py $(SIGNOFF_ODB) $@

$(TESTS)/clock/func_slow.tsv: $(TESTS)/clock_bad.odb
	@mkdir -p $(@D)
	MODE=func CORNER=slow ODB=$< SPEF= SDC=constraints/$(DESIGN)_func.sdc OUTPUT=$@ \
	    $(OPENROAD) scripts/clock_tree_report.tcl > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); exit 1)

test-check-clock-slew: $(TESTS)/clock/func_slow.tsv
	@$(call expect_failure,$(PYTHON) scripts/check_clock_slew.py $<,the clock slew check)

# Expect slow edges from the longest buffered clock net with its driver weakened
$(TESTS)/clock_weak_driver.odb: $(SIGNOFF_ODB) tests/cases/clock_trunk_weak_driver.py
	@mkdir -p $(@D)
	$(OPENROAD) -python tests/cases/clock_trunk_weak_driver.py $(SIGNOFF_ODB) $@

$(TESTS)/clock_weak/func_slow.tsv: $(TESTS)/clock_weak_driver.odb
	@mkdir -p $(@D)
	MODE=func CORNER=slow ODB=$< SPEF= SDC=constraints/$(DESIGN)_func.sdc OUTPUT=$@ \
	    $(OPENROAD) scripts/clock_tree_report.tcl > $(@:.tsv=.log) 2>&1 || (tail -20 $(@:.tsv=.log); exit 1)

test-check-clock-slew-trunk: $(TESTS)/clock_weak/func_slow.tsv
	@$(call expect_failure,$(PYTHON) scripts/check_clock_slew.py $<,the clock slew check on a weakened trunk driver)

test-check-clock-latency: $(TESTS)/clock/func_slow.tsv
	@$(call expect_failure,$(PYTHON) scripts/check_clock_latency.py $<,the clock latency check)

# Expect a core cut by a fifth to be overfull
test-check-utilization: $(SIGNOFF_ODB)
	@mkdir -p $(TESTS)
	$(OPENROAD) -python tests/cases/utilization_damage.py $(SIGNOFF_ODB) $(TESTS)/utilization_bad.odb
	@$(call expect_failure,$(OPENROAD) -python scripts/check_utilization.py $(TESTS)/utilization_bad.odb,the utilization check)

# Expect exceptions when an ordinary signal net, routed on the lower layers, is listed as a trunk, when a trunk net
# carries a router rectangle too long for a patch, when a stripe of another net runs 0.30 um beside a trunk segment,
# when a second Via4 sticks out of its Metal4 segment, when a second Via2 reaches its stack through the landings,
# and when clk_core runs at 500 MHz, each from its own part of the check
test-check-clock-trunks: $(SIGNOFF_ODB) $(CHECKS)/clock/func_slow.tsv
	@mkdir -p $(TESTS)
	$(OPENROAD) -python tests/cases/clock_trunk_signal_net.py $(SIGNOFF_ODB) $(CHECKS)/clock/func_slow.tsv $(TESTS)/trunk_bad.tsv
	cp $(CHECKS)/clock/func_slow.sdc $(TESTS)/trunk_bad.sdc
	@$(call expect_failure,$(OPENROAD) -python scripts/clock_trunks.py $(SIGNOFF_ODB) $(TESTS)/trunk_bad.tsv $(TESTS)/clock_trunks.txt,the clock trunk check)
	@grep -m1 "^EXCEPTION  layer and width:" $(TESTS)/clock_trunks.txt || (echo "FAIL: no layer exception"; exit 1)
	$(OPENROAD) -python tests/cases/clock_trunk_long_patch.py $(SIGNOFF_ODB) $(CHECKS)/clock/func_slow.tsv $(TESTS)/trunk_long_patch.odb
	@$(call expect_failure,$(OPENROAD) -python scripts/clock_trunks.py $(TESTS)/trunk_long_patch.odb $(CHECKS)/clock/func_slow.tsv $(TESTS)/clock_trunks_patch.txt,the clock trunk check on a long router rectangle)
	@grep -m1 "^EXCEPTION  layer and width:" $(TESTS)/clock_trunks_patch.txt || (echo "FAIL: no patch exception"; exit 1)
	$(OPENROAD) -python tests/cases/clock_trunk_spacing.py $(SIGNOFF_ODB) $(CHECKS)/clock/func_slow.tsv $(TESTS)/trunk_spacing.odb
	@$(call expect_failure,$(OPENROAD) -python scripts/clock_trunks.py $(TESTS)/trunk_spacing.odb $(CHECKS)/clock/func_slow.tsv $(TESTS)/clock_trunks_spacing.txt,the clock trunk check on another net too close)
	@grep -m1 "^EXCEPTION  spacing:" $(TESTS)/clock_trunks_spacing.txt || (echo "FAIL: no spacing exception"; exit 1)
	$(OPENROAD) -python tests/cases/clock_trunk_cut_offset.py $(SIGNOFF_ODB) $(CHECKS)/clock/func_slow.tsv $(TESTS)/trunk_cut_offset.odb
	@$(call expect_failure,$(OPENROAD) -python scripts/clock_trunks.py $(TESTS)/trunk_cut_offset.odb $(CHECKS)/clock/func_slow.tsv $(TESTS)/clock_trunks_cut.txt,the clock trunk check on a cut outside its segment)
	@grep -m1 "^EXCEPTION  cut placement:" $(TESTS)/clock_trunks_cut.txt || (echo "FAIL: no cut placement exception"; exit 1)
	$(OPENROAD) -python tests/cases/clock_trunk_series_via.py $(SIGNOFF_ODB) $(CHECKS)/clock/func_slow.tsv $(TESTS)/trunk_series.odb
	@$(call expect_failure,$(OPENROAD) -python scripts/clock_trunks.py $(TESTS)/trunk_series.odb $(CHECKS)/clock/func_slow.tsv $(TESTS)/clock_trunks_series.txt,the clock trunk check on a landing in series)
	@grep -m1 "^EXCEPTION  series:" $(TESTS)/clock_trunks_series.txt || (echo "FAIL: no series exception"; exit 1)
	$(PYTHON) tests/cases/clock_trunk_fast_clock.py $(CHECKS)/clock/func_slow.tsv $(TESTS)/trunk_fast.tsv
	@$(call expect_failure,$(OPENROAD) -python scripts/clock_trunks.py $(SIGNOFF_ODB) $(TESTS)/trunk_fast.tsv $(TESTS)/clock_trunks_fast.txt,the clock trunk check on a faster clock)
	@grep -m1 "^EXCEPTION  current:" $(TESTS)/clock_trunks_fast.txt || (echo "FAIL: no current exception"; exit 1)

# Expect wide TopMetal2 straps 4 um apart to break both rules
test-check-top-metal2: $(SIGNOFF_GDS)
	@mkdir -p $(TESTS)
	$(KLAYOUT_PYTHON) tests/cases/top_metal2_lines.py $(SIGNOFF_GDS) $(TESTS)/top_metal2_bad.gds
	@$(call expect_failure,$(KLAYOUT_PYTHON) scripts/check_top_metal2.py $(TESTS)/top_metal2_bad.gds $(DESIGN),the TopMetal2 check)

# Expect a mode without the aging part of the cell derate to fail
test-check-derate: $(SIGNOFF_ODB)
	@mkdir -p $(TESTS)/derate
	MODE=aging CORNER=slow ODB=$(SIGNOFF_ODB) SPEF= SDC=tests/cases/derate_without_aging.sdc \
	    OUTPUT=$(TESTS)/derate/aging_slow.tsv $(OPENROAD) scripts/clock_tree_report.tcl > $(TESTS)/derate/aging_slow.log 2>&1
	@$(call expect_failure,$(PYTHON) scripts/check_derate.py $(TESTS)/derate --mode aging,the derate check)

# Expect a removed gate, a gate moved 20 um, a functional load on a gate's output and a flop whose nearby leaves are
# all full, each to fail its own part of the check
SPARE_CHECK = SPARES=$(SIGNOFF_SPARES) SPEF=$(SIGNOFF_SPEF) $(OPENROAD) scripts/check_spares.tcl
test-check-spares: $(SIGNOFF_ODB) $(SIGNOFF_SPARES)
	@mkdir -p $(TESTS)/spares
	$(OPENROAD) -python tests/cases/spare_damage.py $(SIGNOFF_ODB) $(SIGNOFF_SPARES) $(TESTS)/spares
	@$(call expect_failure,ODB=$(TESTS)/spares/removed.odb $(SPARE_CHECK) > $(TESTS)/spares/removed.log,the spare check on a removed gate)
	@grep -m1 "^FAIL  removed:" $(TESTS)/spares/removed.log || (echo "FAIL: no removal failure"; exit 1)
	@$(call expect_failure,ODB=$(TESTS)/spares/moved.odb $(SPARE_CHECK) > $(TESTS)/spares/moved.log,the spare check on a moved gate)
	@grep -m1 "^FAIL  moved:" $(TESTS)/spares/moved.log || (echo "FAIL: no move failure"; exit 1)
	@$(call expect_failure,ODB=$(TESTS)/spares/connected.odb $(SPARE_CHECK) > $(TESTS)/spares/connected.log,the spare check on a connected gate)
	@grep -m1 "^FAIL  connection:" $(TESTS)/spares/connected.log || (echo "FAIL: no connection failure"; exit 1)
	@$(call expect_failure,ODB=$(TESTS)/spares/full_leaves.odb $(SPARE_CHECK) > $(TESTS)/spares/full_leaves.log,the spare check on full leaves)
	@grep -m1 "^FAIL  no leaf:" $(TESTS)/spares/full_leaves.log || (echo "FAIL: no leaf failure"; exit 1)
