DESIGN := kielder_sptrsv
BUILD ?= build/$(DESIGN)
THREADS ?= 4

# synthesis choices
SYNTH_ABC ?= deep
SYNTH_ARGS ?=
SYNTH_PERIOD_PS ?= 1250

RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(wildcard rtl/*.sv))

RESULTS := $(BUILD)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
export DESIGN RESULTS REPORTS THREADS RTL_FILES SYNTH_ABC SYNTH_ARGS SYNTH_PERIOD_PS

OPENROAD := openroad -exit -no_splash -no_init -threads $(THREADS)
SDC := constraints/func.sdc constraints/shift.sdc

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: synth floorplan place units image check-floorplan check-floorplan-faults ci ci-bench ci-flow ci-early ci-checks clean-flow
synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(REPORTS)/3_place.timing

$(RESULTS)/1_synth.v: $(RTL_FILES) flow/synth.tcl
	mkdir -p $(REPORTS) $(LOGS)
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.v flow/setup.tcl flow/scan.tcl flow/floorplan.tcl $(SDC)
	mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_1_floorplan.odb flow/power_grid.tcl
	$(OPENROAD) -log $(LOGS)/2_2_power_grid.log flow/power_grid.tcl

$(RESULTS)/3_1_place.odb: $(RESULTS)/2_floorplan.odb flow/scan.tcl flow/place.tcl
	$(OPENROAD) -log $(LOGS)/3_1_place.log flow/place.tcl

$(RESULTS)/3_place.odb: $(RESULTS)/3_1_place.odb flow/place_repair.tcl
	$(OPENROAD) -log $(LOGS)/3_2_place_repair.log flow/place_repair.tcl

# timing of a stage in each mode; a failure leaves the stage's database for inspection
$(REPORTS)/%.timing: $(REPORTS)/%_func.timing $(REPORTS)/%_shift.timing
	touch $@

$(REPORTS)/%_func.timing: $(RESULTS)/%.odb flow/timing.tcl $(SDC)
	STAGE=$* MODE=func $(OPENROAD) -log $(LOGS)/$*_func.log flow/timing.tcl
	touch $@

$(REPORTS)/%_shift.timing: $(RESULTS)/%.odb flow/timing.tcl $(SDC)
	STAGE=$* MODE=shift $(OPENROAD) -log $(LOGS)/$*_shift.log flow/timing.tcl
	touch $@

# worst placed paths of the functional mode by unit
units: $(REPORTS)/3_place_func_units.txt
$(REPORTS)/3_place_func_units.txt: $(RESULTS)/3_place.odb flow/unit_timing.tcl $(SDC)
	STAGE=3_place MODE=func $(OPENROAD) -log $(LOGS)/3_place_units.log flow/unit_timing.tcl

# layout picture of the placed design
image: $(RESULTS)/3_place.png
$(RESULTS)/3_place.png: $(RESULTS)/3_place.odb flow/image.tcl
	STAGE=3_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/3_place_image.log flow/image.tcl

PLACED ?= 3_place
check-floorplan: $(RESULTS)/$(PLACED).odb
	CHECK_DB=$(RESULTS)/$(PLACED).odb $(OPENROAD) -log $(LOGS)/check_floorplan.log tests/check_floorplan.tcl

# every finding of the floorplan check, shown on a faulty copy of the placed database
check-floorplan-faults: $(RESULTS)/3_place.odb
	tests/check_floorplan_faults.sh $(RESULTS)/3_place.odb $(BUILD)/faults

clean-flow:
	rm -rf $(BUILD)

# continuous integration
# signoff exits 0 on a partial verdict, so the last line of its output decides
SIGNOFF_CONFIG := signoff/kielder_sptrsv.toml
CI := build/ci
verdict = tail -n 1 $(1) | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)( |$$)' || { echo "$(1): $$(tail -n 1 $(1))"; exit 1; }

ci:
	rm -rf $(CI)
	mkdir -p $(CI)
	date +%s > $(CI)/start
	$(MAKE) -k -j 3 ci-bench ci-early ci-checks
	@echo "ci: passed in $$(( $$(date +%s) - $$(cat $(CI)/start) )) s"

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI)/bench > $(CI)/bench.log 2>&1 || true
	cat $(CI)/bench.log
	$(call verdict,$(CI)/bench.log)

# integration stops at the legalized global placement, ahead of the timing repair
ci-flow:
	$(MAKE) -j 3 $(CI)/flow/reports/3_1_place.timing check-floorplan BUILD=$(CI)/flow PLACED=3_1_place

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(CI)/flow/3_1_place.odb --out $(CI)/early > $(CI)/early.log 2>&1 || true
	cat $(CI)/early.log
	$(call verdict,$(CI)/early.log)

# the project's own simulations: RTL cycles against the model, and four-state reset
include tests/cycles/cycles.mk
include tests/reset_x/reset_x.mk

ci-checks:
	$(MAKE) cycles reset-x CYCLES_BUILD=$(CI)/cycles RESET_X_BUILD=$(CI)/reset_x
