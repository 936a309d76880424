RESET_X_BUILD ?= build/reset_x
RESET_X_FRONTEND ?= yosys
RESET_X_ID ?= 4B530104

# control outputs known in and after every reset, four-state under Icarus
# Icarus cannot parse the RTL's variable indices into packed arrays, so yosys elaborates it first
.PHONY: reset-x
reset-x:
	BUILD_DIR=$(abspath $(RESET_X_BUILD)) FRONTEND=$(RESET_X_FRONTEND) ID_VALUE=$(RESET_X_ID) tests/reset_x/run
