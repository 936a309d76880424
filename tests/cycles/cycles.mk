CYCLES_BUILD ?= build/cycles

# every case of tests/cases against the model's cycle listing; any difference fails
.PHONY: cycles
cycles:
	BUILD_DIR=$(abspath $(CYCLES_BUILD)) tests/cycles/run
