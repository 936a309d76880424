RESET_X_BUILD ?= build/reset_x
RESET_X_FRONTEND ?= yosys

# control outputs known in and after every reset, four-state under Icarus
# Icarus cannot parse the RTL's variable indices into packed arrays, so yosys elaborates it first
.PHONY: reset-x
reset-x:
	BUILD_DIR=$(abspath $(RESET_X_BUILD)) FRONTEND=$(RESET_X_FRONTEND) tests/reset_x/run
