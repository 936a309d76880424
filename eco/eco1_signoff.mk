# revision 1.1 sign-off: the sign-off command on the ECO's layout, and the project's own checks of it
ECO1_SIGNOFF_OUT := build/signoff/$(DESIGN)_eco1
ECO1_SIGNOFF_LOG := build/signoff_eco1.log

# the copy's build is made by the Makefile's own rules, run on the copy's results folder
ECO1_MAKE = $(MAKE) BUILD=$(ECO1_RESULTS) -o $(ECO1_RESULTS)/5_2_route.odb

.PHONY: eco1-signoff eco1-signoff-run eco1-signoff-checks eco1-check-floorplan eco1-check-regfile \
  eco1-scan-shift eco1-clocks eco1-check-timing-views eco1-handoff
eco1-signoff: eco1-layout
	$(MAKE) -k -j 2 eco1-signoff-run eco1-signoff-checks; status=$$?; \
	  tail -n 40 $(ECO1_SIGNOFF_LOG); \
	  ( $(call verdict,$(ECO1_SIGNOFF_LOG)) ) || status=1; \
	  flow/build_record.sh $(ECO1_RESULTS) > $(ECO1_RESULTS)/reports/build_record.txt || status=1; \
	  grep -E '^(commit|gds):' $(ECO1_RESULTS)/reports/build_record.txt; exit $$status

eco1-signoff-run: eco1-layout
	mkdir -p $(ECO1_RESULTS)/logs
	/usr/bin/time -a -o $(ECO1_RESULTS)/logs/resources.csv -f %e,%M,%C \
	  signoff run $(ECO1_CONFIG) -j $(THREADS) --record --out $(ECO1_SIGNOFF_OUT) > $(ECO1_SIGNOFF_LOG) 2>&1 || true

# the checks of release 1.0.1 on the copy's final database, with one more flop off the chains and the
# chains in the order of release 1.0.1
eco1-signoff-checks: eco1-layout
	$(MAKE) -k -j 3 eco1-check-floorplan eco1-check-regfile eco1-scan-shift eco1-clocks eco1-check-timing-views \
	  eco1-reset-x eco1-check-functional eco1-rerouted

eco1-check-floorplan: signoff-check-floorplan
	+$(ECO1_MAKE) check-floorplan PLACED=6_final OFF_CHAIN_FLOPS=20 CHAIN_REFERENCE=$(abspath $(REPORTS)/6_final_chains.txt)

eco1-check-regfile:
	+$(ECO1_MAKE) check-regfile

eco1-scan-shift:
	+$(ECO1_MAKE) scan-shift SCAN_SHIFT_BUILD=build/eco1/scan_shift

eco1-clocks:
	+$(ECO1_MAKE) $(ECO1_RESULTS)/reports/6_final_clocks.txt

eco1-check-timing-views:
	+$(ECO1_MAKE) check-timing-views

# hand-off set of revision 1.1, with the record of its own sign-off run
eco1-handoff:
	+$(ECO1_MAKE) handoff HANDOFF_RECORD=$(ECO1_SIGNOFF_OUT)/report.json

# the cells that the ECO added or swapped, against the DRC windows of the sign-off run and of the runs
# with the seeds in ECO1_DRC_SEEDS, each of which draws other windows
ECO1_DRC_SEEDS ?=
ECO1_DRC_FOLDERS = $(ECO1_SIGNOFF_OUT)/drc $(foreach seed,$(ECO1_DRC_SEEDS),build/signoff/$(DESIGN)_eco1_seed$(seed)/drc)

.PHONY: eco1-drc-coverage
eco1-drc-coverage:
	$(PYTHON_EXE) tests/drc_coverage.py --start $(RESULTS)/6_final.def --final $(ECO1_RESULTS)/6_final.def \
	  --lef $(STREAM_LEF) --drc $(ECO1_DRC_FOLDERS) --out $(ECO1_RESULTS)/reports/drc_coverage.txt

eco1-drc-seed-%:
	signoff run $(ECO1_CONFIG) --only drc --seed $* -j $(THREADS) --out build/signoff/$(DESIGN)_eco1_seed$* \
	  > build/signoff_eco1_seed$*.log 2>&1 || true
	tail -n 5 build/signoff_eco1_seed$*.log
	$(call verdict,build/signoff_eco1_seed$*.log)
