# hand-off views, written from the database of VIEWS_STAGE
VIEWS_STAGE ?= 6_final
VIEWS_DB = $(RESULTS)/$(VIEWS_STAGE).odb
export VIEWS_STAGE

# a stage before routing has no wires to extract, and its views use estimates
VIEWS_SPEF = $(if $(filter 5_% 6_%,$(VIEWS_STAGE)),$(RESULTS)/$(VIEWS_STAGE).spef)

PYTHON_EXE ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
VIEWS_MACROS := fakeram_256x128 fakeregfile_128x64 fakeram7_256x32
STREAM_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(VIEWS_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(wildcard $(foreach macro,$(VIEWS_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds))

VIEWS := $(RESULTS)/$(VIEWS_STAGE).gds $(RESULTS)/$(VIEWS_STAGE).v $(RESULTS)/$(VIEWS_STAGE)_pg.v \
  $(VIEWS_SPEF) $(RESULTS)/$(VIEWS_STAGE)_func.sdc $(RESULTS)/$(VIEWS_STAGE)_shift.sdc \
  $(RESULTS)/$(DESIGN)_ss.lib $(RESULTS)/$(DESIGN)_ff.lib $(RESULTS)/$(DESIGN).lef

.PHONY: views check-lef-bands
views: $(VIEWS) check-lef-bands

# layout, netlists and the counts that the stream is held to
$(RESULTS)/$(VIEWS_STAGE).def $(RESULTS)/$(VIEWS_STAGE)_counts.txt $(RESULTS)/$(VIEWS_STAGE).v $(RESULTS)/$(VIEWS_STAGE)_pg.v &: \
    $(VIEWS_DB) $(call key,views,flow/views.tcl)
	$(OPENROAD) -log $(LOGS)/$(VIEWS_STAGE)_views.log flow/views.tcl

$(RESULTS)/$(VIEWS_STAGE).gds: $(RESULTS)/$(VIEWS_STAGE).def $(RESULTS)/$(VIEWS_STAGE)_counts.txt $(call key,gds,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --design $(DESIGN) --def $< --counts $(word 2,$^) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEF) --gds $(STREAM_GDS) --out $@ \
	  > $(LOGS)/$(VIEWS_STAGE)_gds.log 2>&1; status=$$?; tail -n 20 $(LOGS)/$(VIEWS_STAGE)_gds.log; exit $$status

# the SPEF comes from the extraction rule of the Makefile (flow/extract.tcl)

# constraints of each mode as read on the final layout, port budgets resolved
$(RESULTS)/$(VIEWS_STAGE)_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) $(KEYS)/sdc_%.key
	MODE=$* $(OPENROAD) -log $(LOGS)/$(VIEWS_STAGE)_$*_sdc.log flow/views_sdc.tcl

$(KEYS)/sdc_%.key: constraints/%.sdc flow/setup.tcl flow/views_sdc.tcl FORCE
	+$(write_key)

# timing models, one corner a session, from the functional constraints without the port drivers and loads
$(RESULTS)/$(VIEWS_STAGE)_model.sdc: $(call key,model_sdc,constraints/func.sdc)
	grep -q '^set_driving_cell ' constraints/func.sdc
	grep -q '^set_load ' constraints/func.sdc
	grep -v -e '^set_driving_cell ' -e '^set_load ' constraints/func.sdc > $@
	! grep -q -e 'set_driving_cell' -e 'set_load' $@

# the SS view serves setup and the FF view hold at the top level
$(RESULTS)/$(DESIGN)_ss.lib: VIEWS_CORNER = slow
$(RESULTS)/$(DESIGN)_ss.lib: VIEWS_CLOCK_TO_OUTPUT = latest
$(RESULTS)/$(DESIGN)_ff.lib: VIEWS_CORNER = fast
$(RESULTS)/$(DESIGN)_ff.lib: VIEWS_CLOCK_TO_OUTPUT = earliest
$(RESULTS)/$(DESIGN)_%.lib: $(VIEWS_DB) $(RESULTS)/$(VIEWS_STAGE)_model.sdc $(VIEWS_SPEF) \
    $(call key,liberty,flow/setup.tcl flow/views_model.tcl flow/views_earliest.tcl)
	CORNERS=$(VIEWS_CORNER) CLOCK_TO_OUTPUT=$(VIEWS_CLOCK_TO_OUTPUT) MODEL_SDC=$(word 2,$^) LIBERTY=$@ \
	  $(OPENROAD) -log $(LOGS)/$(VIEWS_STAGE)_$*_lib.log flow/views_model.tcl

$(RESULTS)/$(DESIGN).lef: $(VIEWS_DB) $(call key,lef,flow/views_lef.tcl)
	$(OPENROAD) -log $(LOGS)/$(VIEWS_STAGE)_lef.log flow/views_lef.tcl

check-lef-bands: $(RESULTS)/$(DESIGN).lef
	CHECK_DB=$(VIEWS_DB) CHECK_LEF=$< $(OPENROAD) -log $(LOGS)/check_lef_bands.log tests/check_lef_bands.tcl

# hand-off set, with the sign-off record of the same layout
HANDOFF := $(BUILD)/handoff
HANDOFF_RECORD ?= $(SIGNOFF_OUT)/report.json
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN).v $(DESIGN)_pg.v \
  $(DESIGN).spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc signoff_report.json signoff.csv

define HANDOFF_NOTES
The GDS holds the SRAM masters ($(VIEWS_MACROS)) as empty cells,
which the top level must replace with their layouts.
The SPEF is extracted with the kit's rules, which have a single corner, so the one file serves both
the SS and the FF view.
$(DESIGN)_ss.lib is for setup checks and carries the latest clock-to-output, and
$(DESIGN)_ff.lib is for hold checks and carries the earliest. Both are nominal at their corner,
without OCV derates, clock uncertainty, input drivers or output loads, which the top level adds.
The views cannot carry the 500 ps budget from core_rst_n to its synchronizer. The arc of core_rst_n
is the synchronizer's recovery check against core_clk, and the top level times core_rst_n as
asynchronous.
endef
export HANDOFF_NOTES

.PHONY: handoff
handoff: views
	gds=$$(sha256sum < $(RESULTS)/$(VIEWS_STAGE).gds | cut -c 1-64) && grep -q $$gds $(HANDOFF_RECORD) || \
	  { echo "handoff: $(HANDOFF_RECORD) is the record of another layout"; exit 1; }
	+$(MAKE) check-timing-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/$(VIEWS_STAGE).gds $(HANDOFF)/$(DESIGN).gds
	cp $(RESULTS)/$(DESIGN).lef $(RESULTS)/$(DESIGN)_ss.lib $(RESULTS)/$(DESIGN)_ff.lib $(HANDOFF)/
	cp $(RESULTS)/$(VIEWS_STAGE).v $(HANDOFF)/$(DESIGN).v
	cp $(RESULTS)/$(VIEWS_STAGE)_pg.v $(HANDOFF)/$(DESIGN)_pg.v
	cp $(RESULTS)/$(VIEWS_STAGE).spef $(HANDOFF)/$(DESIGN).spef
	cp $(RESULTS)/$(VIEWS_STAGE)_func.sdc $(HANDOFF)/$(DESIGN)_func.sdc
	cp $(RESULTS)/$(VIEWS_STAGE)_shift.sdc $(HANDOFF)/$(DESIGN)_shift.sdc
	cp $(HANDOFF_RECORD) $(HANDOFF)/signoff_report.json
	cp runs/signoff.csv $(HANDOFF)/signoff.csv
	commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) && \
	  echo "$(DESIGN) hand-off from $(VIEWS_STAGE), commit $$commit$${changes:+ with local changes}" > $(HANDOFF)/MANIFEST.txt
	verdict=$$($(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(HANDOFF_RECORD)) && \
	  printf 'sign-off verdict %s, recorded on this GDS\n\n' "$$verdict" >> $(HANDOFF)/MANIFEST.txt
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) >> MANIFEST.txt
	printf '\n%s\n' "$$HANDOFF_NOTES" >> $(HANDOFF)/MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt
