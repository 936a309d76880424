VIEWS_STAGE ?= 6_final
VIEW_FAULTS ?= $(BUILD)/faults

# each Liberty view against the block's own timing at its corner
# the check reads the database and the views on disk and builds neither, and a missing one fails it
.PHONY: check-timing-views
check-timing-views:
	mkdir -p $(REPORTS) $(LOGS)
	status=0; \
	for view in ss:slow ff:fast; do \
	  CORNERS=$${view#*:} LIBERTY=$(RESULTS)/$(DESIGN)_$${view%:*}.lib \
	    timeout 1200 $(OPENROAD) -log $(LOGS)/check_timing_views_$${view%:*}.log tests/check_timing_views.tcl > /dev/null; \
	  test $$? -eq 0 || status=1; \
	  sed -n '/^group /,$$p' $(LOGS)/check_timing_views_$${view%:*}.log; \
	done; \
	exit $$status

# the same check on a slow view written with the port drivers left in, on the fast view timed at
# the slow corner, and on a fast view that keeps the latest clock-to-output; each must fail on
# figures that the delivered view of its corner meets
.PHONY: check-timing-views-fault
check-timing-views-fault:
	mkdir -p $(VIEW_FAULTS) $(LOGS)
	{ grep '^set_driving_cell ' constraints/func.sdc; cat $(RESULTS)/$(VIEWS_STAGE)_model.sdc; } > $(VIEW_FAULTS)/model_driven.sdc
	CORNERS=slow MODEL_SDC=$(VIEW_FAULTS)/model_driven.sdc LIBERTY=$(VIEW_FAULTS)/$(DESIGN)_driven_ss.lib \
	  timeout 1200 $(OPENROAD) -log $(LOGS)/view_driven_ss.log flow/views_model.tcl > /dev/null
	CORNERS=slow LIBERTY=$(VIEW_FAULTS)/$(DESIGN)_driven_ss.lib REPORTS=$(VIEW_FAULTS) \
	  timeout 1200 $(OPENROAD) -log $(LOGS)/check_timing_views_driven.log tests/check_timing_views.tcl > /dev/null; \
	  test $$? -ne 0 && grep -Eq '^mat_tdata +setup .* MISMATCH$$' $(LOGS)/check_timing_views_driven.log
	grep -E 'MISMATCH|^CHECK' $(LOGS)/check_timing_views_driven.log
	CORNERS=slow LIBERTY=$(RESULTS)/$(DESIGN)_ff.lib REPORTS=$(VIEW_FAULTS) \
	  timeout 1200 $(OPENROAD) -log $(LOGS)/check_timing_views_ff_at_slow.log tests/check_timing_views.tcl > /dev/null; \
	  test $$? -ne 0 && grep -Eq '^core_clk +latency rise-rise max .* MISMATCH$$' $(LOGS)/check_timing_views_ff_at_slow.log
	grep -E 'MISMATCH|^CHECK' $(LOGS)/check_timing_views_ff_at_slow.log
	CORNERS=fast CLOCK_TO_OUTPUT=latest MODEL_SDC=$(RESULTS)/$(VIEWS_STAGE)_model.sdc LIBERTY=$(VIEW_FAULTS)/$(DESIGN)_latest_ff.lib \
	  timeout 1200 $(OPENROAD) -log $(LOGS)/view_latest_ff.log flow/views_model.tcl > /dev/null
	CORNERS=fast LIBERTY=$(VIEW_FAULTS)/$(DESIGN)_latest_ff.lib REPORTS=$(VIEW_FAULTS) \
	  timeout 1200 $(OPENROAD) -log $(LOGS)/check_timing_views_latest_ff.log tests/check_timing_views.tcl > /dev/null; \
	  test $$? -ne 0 && grep -Eq '^mat_tready +clk-to-q min .* MISMATCH$$' $(LOGS)/check_timing_views_latest_ff.log
	grep -E 'MISMATCH|^CHECK' $(LOGS)/check_timing_views_latest_ff.log
