# revision 1.1: the frozen RTL and bench, patched in a copy, and the copy's synthesis
ECO1_SOURCE := $(ECO1_BUILD)/src
ECO1_RESULTS := $(ECO1_BUILD)/$(DESIGN)
ECO1_REPORTS := $(ECO1_RESULTS)/reports
ECO1_LOGS := $(ECO1_RESULTS)/logs
ECO1_KEYS := $(ECO1_BUILD)/keys
ECO1_CONFIG := signoff/$(DESIGN)_eco1.toml

# the RTL patch must be there, and the bench and model patches are applied once they exist
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO1_FOLDERS := rtl tb$(if $(wildcard eco/model.patch), model)
ECO1_FROZEN := design.json $(wildcard rtl/*.sv tb/*.sv) $(if $(wildcard eco/model.patch),$(wildcard model/*.py))
ECO1_RTL_FILES := $(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(RTL_FILES))
ECO1_COPY := $(ECO1_SOURCE)/design.json $(ECO1_RTL_FILES) $(ECO1_SOURCE)/tb/$(DESIGN)_tb.sv

.PHONY: eco1-copy eco1-synth ci-eco1
eco1-copy: $(ECO1_COPY)
eco1-synth: $(ECO1_RESULTS)/1_synth.v

# input keys of the copy, written as the Makefile writes its own
eco1_key = $(eval $(ECO1_KEYS)/$(1).key: $(2))$(eval $(ECO1_KEYS)/$(1).key: KEY_VARIABLES := $(3))$(ECO1_KEYS)/$(1).key

$(ECO1_KEYS)/%.key: FORCE
	+$(write_key)

# the copy and its netlist are made only by a make of the main build. A make of the copy's results
# folder, which the layout and the checks of revision 1.1 run, still walks the stage chain below the
# routed database that it holds old (-o), down to the copy's netlist, and with these rules it would
# patch and synthesize the copy again (run R4); there the netlist is an input without a rule.
ifneq ($(abspath $(RESULTS)),$(abspath $(ECO1_RESULTS)))
# patched copy
# design.json goes into the copy before the patches, so that the bench patch can add its runs there.
# patch runs without fuzz and fails on any hunk that does not apply, and the copy is only put in
# place once every patch has gone in.
$(ECO1_COPY) &: $(call eco1_key,copy,$(ECO1_FROZEN) $(ECO1_PATCHES) eco/copy_design.py)
	rm -rf $(ECO1_SOURCE) $(ECO1_SOURCE).new
	mkdir -p $(ECO1_SOURCE).new
	cp -r design.json $(ECO1_FOLDERS) $(ECO1_SOURCE).new
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SOURCE).new < $$patch || exit 1; \
	done
	mv $(ECO1_SOURCE).new $(ECO1_SOURCE)
	$(PYTHON_EXE) eco/copy_design.py $(ECO1_SOURCE)

# synthesis of the copy with the script and settings of the frozen design
$(ECO1_REPORTS) $(ECO1_LOGS):
	mkdir -p $@

$(ECO1_RESULTS)/1_synth.v: RESULTS := $(ECO1_RESULTS)
$(ECO1_RESULTS)/1_synth.v: REPORTS := $(ECO1_REPORTS)
$(ECO1_RESULTS)/1_synth.v: LOGS := $(ECO1_LOGS)
$(ECO1_RESULTS)/1_synth.v: RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_RESULTS)/1_synth.v: $(call eco1_key,1_synth,$(ECO1_RTL_FILES) flow/synth.tcl,SYNTH_ABC SYNTH_ARGS SYNTH_PERIOD_PS) \
    | $(ECO1_REPORTS) $(ECO1_LOGS)
	$(RESOURCES) yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
endif

# four-state reset simulation of the copy, with the ID of revision 1.1
ECO1_ID ?= 4B530204
ECO1_RESET_X_BUILD ?= $(ECO1_BUILD)/reset_x

.PHONY: eco1-reset-x
eco1-reset-x: $(ECO1_COPY)
	BUILD_DIR=$(abspath $(ECO1_RESET_X_BUILD)) FRONTEND=$(RESET_X_FRONTEND) ID_VALUE=$(ECO1_ID) \
	  RTL_DIR=$(ECO1_SOURCE)/rtl DESIGN_JSON=$(ECO1_SOURCE)/design.json tests/reset_x/run

# continuous integration of the copy's sources
ci-eco1: $(ECO1_COPY)
	mkdir -p $(CI)
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI)/eco1 > $(CI)/eco1.log 2>&1 || true
	cat $(CI)/eco1.log
	$(call verdict,$(CI)/eco1.log)
