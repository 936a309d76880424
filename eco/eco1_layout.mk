# revision 1.1 layout: the functional change on the final database of release 1.0.1, routed in detail by
# the post-route stage's own routing step, then the Makefile's post-route, final and view rules on the
# copy's build
# the router keeps every other wire but may move neighbours, as in the post-route rounds, so what it
# changes is bounded by the goal on nets_rerouted and listed by eco1-rerouted rather than held
ECO1_RESULTS ?= build/eco1/$(DESIGN)

# a make of the copy's build from the extraction of its routed database on; that database comes from the
# rule below, so the copy's build must not route it again, and the rule removes its extraction instead
ECO1_LAYOUT_MAKE = $(MAKE) BUILD=$(ECO1_RESULTS) -o $(ECO1_RESULTS)/5_2_route.odb

ifneq ($(abspath $(RESULTS)),$(abspath $(ECO1_RESULTS)))
ECO1_START := $(RESULTS)/6_final.odb
ECO1_START_NETLIST := $(RESULTS)/1_synth.v

# the change is made on the block that was handed off as release 1.0.1, whose GDS had this hash
ECO1_START_SHA256 ?= 1f22a9ddc85c953d5f66d63e24c854267592b5316f64e6550f72aa207586d657

.PHONY: eco1-route eco1-layout eco1-check-functional eco1-rerouted
eco1-route: $(ECO1_RESULTS)/5_2_route.odb

eco1-layout: $(ECO1_RESULTS)/5_2_route.odb
	+$(ECO1_LAYOUT_MAKE) final views

# OPENROAD was expanded with the main build's log folder, so these rules give the session their own
ECO1_OPENROAD = $(RESOURCES) openroad -exit -no_splash -no_init -threads $(THREADS)
ECO1_SESSIONS := $(ECO1_RESULTS)/5_2_route.odb eco1-check-functional eco1-rerouted
$(ECO1_SESSIONS): private RESULTS := $(ECO1_RESULTS)
$(ECO1_SESSIONS): private REPORTS := $(ECO1_RESULTS)/reports
$(ECO1_SESSIONS): private LOGS := $(ECO1_RESULTS)/logs

$(ECO1_RESULTS)/5_2_route.odb: $(ECO1_START) $(ECO1_START_NETLIST) $(ECO1_RESULTS)/1_synth.v \
    $(call eco1_key,functional,flow/setup.tcl eco/functional.tcl eco/netlist.tcl flow/eco_route.sh \
    flow/eco_route.tcl,THREADS ECO1_START_SHA256) $(dir $(ECO1_START))6_final.gds
	gds=$$(sha256sum < $(lastword $^) | cut -c 1-64); test "$$gds" = $(ECO1_START_SHA256) || \
	  { echo "eco: $(lastword $^) has hash $$gds, not that of the release 1.0.1 hand-off"; exit 1; }
	mkdir -p $(REPORTS) $(LOGS)
	rm -f $(RESULTS)/5_2_route.spef $(REPORTS)/5_2_route_extracted.txt
	ln -sf $(abspath $<) $(RESULTS)/eco_start.odb
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) LOGS=$(LOGS) ECO_OUTPUT=5_2_route ECO_NETLIST_BEFORE=$(word 2,$^) \
	  ECO_NETLIST_AFTER=$(word 3,$^) $(ECO1_OPENROAD) -log $(LOGS)/5_2_route_functional.log eco/functional.tcl
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) LOGS=$(LOGS) ECO_OUTPUT=5_2_route OPENROAD="$(ECO1_OPENROAD)" \
	  flow/eco_route.sh

# the port buffer, the added registers' clock leaf and arrival, and the new paths' timing on the
# functional change's own database
eco1-check-functional: $(ECO1_RESULTS)/5_2_route.odb
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) LOGS=$(LOGS) STAGE=5_2_route_placed \
	  ECO_CHANGES=$(REPORTS)/5_2_route_functional.txt $(ECO1_OPENROAD) -log $(LOGS)/check_functional.log \
	  eco/check_functional.tcl

# every net whose wiring differs from the 1.0.1 final database, for the record of the change
eco1-rerouted: eco1-layout
	RESULTS=$(RESULTS) REPORTS=$(REPORTS) STAGE=6_final ECO_START=$(ECO1_START) \
	  $(ECO1_OPENROAD) -log $(LOGS)/6_final_rerouted.log eco/rerouted.tcl
endif
