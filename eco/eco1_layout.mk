# revision 1.1 layout: the functional change on the final database of release 1.0.1, routed in detail by
# the post-route stage's own routing step, then the Makefile's post-route, final and view rules on the
# copy's build
ECO1_RESULTS ?= build/eco1/$(DESIGN)

# a make of the copy's build, from flow/eco.sh on; its routed database comes from the rule below, so the
# stages that would route it again count as done
ECO1_LAYOUT_MAKE = $(MAKE) BUILD=$(ECO1_RESULTS) -o $(ECO1_RESULTS)/5_1_grt_shift.odb \
  -o $(ECO1_RESULTS)/keys/5_2_route.key

ifneq ($(abspath $(RESULTS)),$(abspath $(ECO1_RESULTS)))
.PHONY: eco1-route eco1-layout
eco1-route: $(ECO1_RESULTS)/5_2_route.odb

eco1-layout: $(ECO1_RESULTS)/5_2_route.odb
	+$(ECO1_LAYOUT_MAKE) final views

$(ECO1_RESULTS)/5_2_route.odb: private RESULTS := $(ECO1_RESULTS)
$(ECO1_RESULTS)/5_2_route.odb: private REPORTS := $(ECO1_RESULTS)/reports
$(ECO1_RESULTS)/5_2_route.odb: private LOGS := $(ECO1_RESULTS)/logs
$(ECO1_RESULTS)/5_2_route.odb: $(RESULTS)/6_final.odb $(RESULTS)/1_synth.v $(ECO1_RESULTS)/1_synth.v \
    $(call key,eco1_functional,flow/setup.tcl eco/functional.tcl eco/netlist.tcl flow/eco_route.sh \
    flow/eco_route.tcl,THREADS)
	mkdir -p $(REPORTS) $(LOGS)
	ln -sf $(abspath $<) $(RESULTS)/eco_start.odb
	ECO_OUTPUT=5_2_route ECO_NETLIST_BEFORE=$(word 2,$^) ECO_NETLIST_AFTER=$(word 3,$^) \
	  $(OPENROAD) -log $(LOGS)/5_2_route_functional.log eco/functional.tcl
	ECO_OUTPUT=5_2_route OPENROAD="$(OPENROAD)" flow/eco_route.sh
endif
