DESIGN := kielder_sptrsv
BUILD ?= build/$(DESIGN)
THREADS ?= 4

# synthesis choices
SYNTH_ABC ?= default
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
.PHONY: synth floorplan place check-floorplan clean-flow
synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(REPORTS)/3_place.timing

$(RESULTS)/1_synth.v: $(RTL_FILES) flow/synth.tcl
	mkdir -p $(REPORTS) $(LOGS)
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.v flow/setup.tcl flow/scan.tcl flow/floorplan.tcl $(SDC)
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_1_floorplan.odb flow/power_grid.tcl
	$(OPENROAD) -log $(LOGS)/2_2_power_grid.log flow/power_grid.tcl

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/place.tcl
	$(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl

# timing of a stage in both modes; a failure leaves the stage's database for inspection
$(REPORTS)/%.timing: $(RESULTS)/%.odb flow/timing.tcl $(SDC)
	STAGE=$* MODE=func $(OPENROAD) -log $(LOGS)/$*_func.log flow/timing.tcl
	STAGE=$* MODE=shift $(OPENROAD) -log $(LOGS)/$*_shift.log flow/timing.tcl
	touch $@

check-floorplan: $(RESULTS)/3_place.odb
	CHECK_DB=$(RESULTS)/3_place.odb $(OPENROAD) -log $(LOGS)/check_floorplan.log tests/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)
