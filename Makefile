DESIGN := kielder_sptrsv
BUILD ?= build/$(DESIGN)
# the release figures come from 10 threads; placement, the clock tree and routing give another
# layout at another count, so the count is in the keys of every physical stage
THREADS ?= 10

# synthesis choices
SYNTH_ABC ?= deep
SYNTH_ARGS ?=
SYNTH_PERIOD_PS ?= 1250

RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(wildcard rtl/*.sv))
RTL_FILES := $(RTL_FILES)

RESULTS := $(BUILD)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
KEYS := $(BUILD)/keys
# the build of revision 1.1, an ECO on the final database of release 1.0.1 (eco/)
ECO1_BUILD := build/eco1
export DESIGN RESULTS REPORTS LOGS THREADS RTL_FILES SYNTH_ABC SYNTH_ARGS SYNTH_PERIOD_PS

# each tool session appends its wall time in seconds, its peak memory in KB and its command to the
# build's resource log
RESOURCES = /usr/bin/time -a -o $(LOGS)/resources.csv -f %e,%M,%C
OPENROAD := $(RESOURCES) openroad -exit -no_splash -no_init -threads $(THREADS)
SDC := constraints/func.sdc constraints/shift.sdc

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: synth floorplan place cts route eco final units image ir check-floorplan check-floorplan-faults ci ci-bench ci-flow ci-early ci-checks ci-scan clean-flow
synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(REPORTS)/3_place.timing
cts: $(REPORTS)/4_cts.timing $(REPORTS)/4_cts_clocks.txt
route: $(REPORTS)/5_1_grt.timing $(RESULTS)/5_2_route.odb
eco: $(RESULTS)/5_3_eco.odb $(REPORTS)/5_3_eco_extracted.txt
final: $(RESULTS)/6_final.odb

# input keys
# a target depends on the databases it reads and on one key for all its other inputs, so a new
# checkout over a kept build redoes only what changed in content
# keys are written while make expands the recipe, so make -n lists none and still sees their dates
key = $(eval $(KEYS)/$(1).key: $(2))$(eval $(KEYS)/$(1).key: KEY_VARIABLES := $(3))$(KEYS)/$(1).key
key_values = $(foreach name,$(KEY_VARIABLES),'$(name)=$(subst ','\'',$($(name)))')
write_key = $(shell flow/key.sh $@ $(filter-out FORCE,$^) -- $(key_values) || echo false)

$(KEYS)/%.key: FORCE
	+$(write_key)

.PHONY: FORCE

# stages
$(REPORTS) $(LOGS):
	mkdir -p $@

# the copy of revision 1.1 is synthesized from its patched RTL by its own rule (eco/eco1.mk). Make keeps
# the prerequisites of every rule for a file, so this rule's key would also stand before the copy's
# netlist, and each make of the copy's folder that wrote that key would synthesize the copy again
ifneq ($(abspath $(RESULTS)),$(abspath $(ECO1_BUILD)/$(DESIGN)))
$(RESULTS)/1_synth.v: $(call key,1_synth,$(RTL_FILES) flow/synth.tcl,SYNTH_ABC SYNTH_ARGS SYNTH_PERIOD_PS) | $(REPORTS) $(LOGS)
	$(RESOURCES) yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
endif

# database, database read, log, script and its other inputs
define stage
$(RESULTS)/$(1): $(RESULTS)/$(2) $(call key,$(basename $(1)),flow/setup.tcl $(4),THREADS) | $(REPORTS) $(LOGS)
	$$(OPENROAD) -log $$(LOGS)/$(3).log $(firstword $(4))
endef

$(eval $(call stage,2_1_floorplan.odb,1_synth.v,2_1_floorplan,flow/floorplan.tcl flow/scan.tcl constraints/func.sdc))
$(eval $(call stage,2_floorplan.odb,2_1_floorplan.odb,2_2_power_grid,flow/power_grid.tcl))
$(eval $(call stage,3_1_place.odb,2_floorplan.odb,3_1_place,flow/place.tcl flow/scan.tcl constraints/func.sdc))
$(eval $(call stage,3_place.odb,3_1_place.odb,3_2_place_repair,flow/place_repair.tcl constraints/func.sdc))
$(eval $(call stage,4_cts.odb,3_place.odb,4_cts,flow/cts.tcl constraints/func.sdc))
$(eval $(call stage,5_1_grt.odb,4_cts.odb,5_1_grt,flow/global_route.tcl constraints/func.sdc))
$(eval $(call stage,5_1_grt_shift.odb,5_1_grt.odb,5_1_grt_shift,flow/global_route_shift.tcl constraints/shift.sdc))
$(eval $(call stage,5_2_route.odb,5_1_grt_shift.odb,5_2_route,flow/detail_route.tcl))
# post-route repair in rounds, each on the extraction of the last routed database, until one meets
# the stage's bars
$(RESULTS)/5_3_eco.odb $(RESULTS)/5_3_eco.spef $(REPORTS)/5_3_eco_extracted.txt &: \
    $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route.spef $(call key,5_3_eco,flow/setup.tcl flow/eco.sh flow/eco.tcl \
    flow/eco_route.sh flow/eco_route.tcl flow/eco_bars.sh flow/extract.tcl constraints/func.sdc,THREADS) | $(REPORTS) $(LOGS)
	OPENROAD="$(OPENROAD)" flow/eco.sh
$(eval $(call stage,6_final.odb,5_3_eco.odb,6_final,flow/final.tcl))

# extraction of a routed stage with the kit's rules, and its timing, in a session that writes no database
$(RESULTS)/%.spef $(REPORTS)/%_extracted.txt: $(RESULTS)/%.odb $(call key,extract,flow/setup.tcl flow/extract.tcl constraints/func.sdc)
	EXTRACT_STAGE=$* EXTRACT_SPEF=$(RESULTS)/$*.spef $(OPENROAD) -log $(LOGS)/$*_extract.log flow/extract.tcl

include flow/views.mk

# insertion delay and spread of each clock at the registers, the SRAMs and the port registers
$(REPORTS)/%_clocks.txt: $(RESULTS)/%.odb $(call key,clocks,flow/setup.tcl flow/clock_report.tcl constraints/func.sdc)
	STAGE=$* $(OPENROAD) -log $(LOGS)/$*_clocks.log flow/clock_report.tcl

# timing of a stage in each mode; a failure leaves the stage's database for inspection
$(REPORTS)/%.timing: $(REPORTS)/%_func.timing $(REPORTS)/%_shift.timing
	touch $@

$(REPORTS)/%_func.timing: $(RESULTS)/%.odb $(call key,func_timing,flow/setup.tcl flow/timing.tcl constraints/func.sdc)
	STAGE=$* MODE=func $(OPENROAD) -log $(LOGS)/$*_func_timing.log flow/timing.tcl
	touch $@

$(REPORTS)/%_shift.timing: $(RESULTS)/%.odb $(call key,shift_timing,flow/setup.tcl flow/timing.tcl constraints/shift.sdc)
	STAGE=$* MODE=shift $(OPENROAD) -log $(LOGS)/$*_shift_timing.log flow/timing.tcl
	touch $@

# worst placed paths of the functional mode by unit
units: $(REPORTS)/3_place_func_units.txt
$(REPORTS)/3_place_func_units.txt: $(RESULTS)/3_place.odb $(call key,units,flow/setup.tcl flow/unit_timing.tcl constraints/func.sdc)
	STAGE=3_place MODE=func $(OPENROAD) -log $(LOGS)/3_place_units.log flow/unit_timing.tcl

# layout picture and estimated congestion map of a stage
IMAGE_STAGE ?= 6_final
image: $(RESULTS)/$(IMAGE_STAGE).png
$(RESULTS)/%.png: $(RESULTS)/%.odb $(call key,image,flow/image.tcl)
	STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/$*_image.log flow/image.tcl

# static IR drop of a stage
IR_STAGE ?= 3_place
ir: $(REPORTS)/$(IR_STAGE)_ir.txt
$(REPORTS)/%_ir.txt: $(RESULTS)/%.odb $(call key,ir,flow/setup.tcl flow/ir_drop.tcl constraints/func.sdc \
    signoff/$(DESIGN).limits.toml $(IR_INSTANCE_POWER),IR_INSTANCE_POWER)
	STAGE=$* $(OPENROAD) -log $(LOGS)/$*_ir.log flow/ir_drop.tcl

# drop map of each rail from the static analysis of the last sign-off run, with 3% of 0.7 V at the top
# of the scale
.PHONY: ir-map
ir-map:
	for rail in VDD:0.7 VSS:0; do \
	  $(PYTHON_EXE) flow/ir_map.py --voltages $(SIGNOFF_OUT)/ir/$${rail%:*}.voltage.csv --supply $${rail#*:} \
	    --limit-mv 21 --pixel-um 1 --out $(REPORTS)/6_final_ir_$${rail%:*}.png || exit 1; \
	done

# the chain order is listed, and compared with a listing named by CHAIN_REFERENCE
PLACED ?= 3_place
OFF_CHAIN_FLOPS ?= 19
check-floorplan: $(RESULTS)/$(PLACED).odb
	OFF_CHAIN_FLOPS=$(OFF_CHAIN_FLOPS) CHAIN_LIST=$(REPORTS)/$(PLACED)_chains.txt $(if $(CHAIN_REFERENCE),CHAIN_REFERENCE=$(CHAIN_REFERENCE)) \
	  CHECK_DB=$(RESULTS)/$(PLACED).odb $(OPENROAD) -log $(LOGS)/check_floorplan.log tests/check_floorplan.tcl

# every finding of the floorplan check, shown on a faulty copy of the placed database
check-floorplan-faults: $(RESULTS)/3_place.odb
	OFF_CHAIN_FLOPS=$(OFF_CHAIN_FLOPS) tests/check_floorplan_faults.sh $(RESULTS)/3_place.odb $(BUILD)/faults

clean-flow:
	rm -rf $(BUILD)

# signoff exits 0 on a partial verdict, so the last line of its output decides
SIGNOFF_CONFIG := signoff/kielder_sptrsv.toml
verdict = tail -n 1 $(1) | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)( |$$)' || { echo "$(1): $$(tail -n 1 $(1))"; exit 1; }

# sign-off of the level, rebuilt from the committed files, outside continuous integration
# the project's own checks cover what the sign-off command does not measure
SIGNOFF_OUT := build/signoff/$(DESIGN)
.PHONY: signoff signoff-run signoff-checks signoff-check-floorplan
# release 1.0.1 first, then revision 1.1 as an ECO on its final database, each signed off with its
# own checks; each part ends with its GDS hash, and the first with the host and thread count, so that
# two builds compare at a glance
# the detailed routing of the ECO needs most of the memory, so nothing runs beside it
signoff: views
	$(MAKE) -k -j 2 signoff-run signoff-checks; status=$$?; \
	  tail -n 40 build/signoff.log; \
	  ( $(call verdict,build/signoff.log) ) || status=1; \
	  flow/build_record.sh $(RESULTS) > $(REPORTS)/build_record.txt || status=1; \
	  grep -E '^(host|threads|commit|gds):' $(REPORTS)/build_record.txt; \
	  $(MAKE) eco1-signoff || status=1; \
	  exit $$status

signoff-run: views
	mkdir -p $(LOGS)
	$(RESOURCES) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out $(SIGNOFF_OUT) > build/signoff.log 2>&1 || true

# the project's checks read the final database and views, and run beside the sign-off run
signoff-checks: $(RESULTS)/6_final.odb views
	$(MAKE) -k -j 3 signoff-check-floorplan check-regfile scan-shift $(REPORTS)/6_final_clocks.txt \
	  check-timing-views cycles reset-x

signoff-check-floorplan:
	$(MAKE) check-floorplan PLACED=6_final

# continuous integration
CI := build/ci

ci:
	rm -rf $(CI)
	mkdir -p $(CI)
	date +%s > $(CI)/start
	$(MAKE) -k -j 3 ci-bench ci-early ci-checks ci-scan ci-eco1
	@echo "ci: passed in $$(( $$(date +%s) - $$(cat $(CI)/start) )) s"

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI)/bench > $(CI)/bench.log 2>&1 || true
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
include tests/scan_shift/scan_shift.mk
include tests/check_regfile.mk
include tests/check_timing_views.mk
include eco/eco1.mk
include eco/eco1_layout.mk
include eco/eco1_signoff.mk

# the copy is made here, once, because ci-eco1 runs beside and needs it too
ci-checks: $(ECO1_COPY)
	$(MAKE) cycles reset-x eco1-reset-x CYCLES_BUILD=$(CI)/cycles RESET_X_BUILD=$(CI)/reset_x \
	  ECO1_RESET_X_BUILD=$(CI)/eco1_reset_x
	tests/eco_bars.sh $(CI)/eco_bars

# every chain shifted through the netlist of the legalized placement
ci-scan: ci-flow
	$(MAKE) scan-shift BUILD=$(CI)/flow SCAN_NETLIST=$(CI)/flow/3_1_place.v SCAN_SHIFT_BUILD=$(CI)/scan_shift
