SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk

.PHONY: help
help:
	@echo "Targets (outputs under build/LEVEL/):"
	@echo "  synth-slice         synthesize bws_slice (LANES = 4) into build/bws_slice/synth"
	@echo "  synth-slice-lanes2  synthesize bws_slice at LANES = 2 into build/bws_slice/synth_lanes2"
	@echo "  synth-top           synthesize bws_top, slices as black boxes, into build/bws_top/synth"
	@echo "  eq-slice            prove the bws_slice netlist equal to its RTL (build/bws_slice/eq)"
	@echo "  eq-slice-lanes2     the same at LANES = 2"
	@echo "  layout targets (floorplan-slice, place-slice and so on) are defined in flow/flow.mk"
	@echo "  sim-slice, sim-top  every bench run of a level in the simulator"
	@echo "  ci                  every landing check, one line each and the totals"
	@echo "Variables: THREADS (default $(THREADS))"

# landing checks: function checks of both levels, the slice flow through placement with its
# equivalence, early sign-off and floorplan checks, and the top's early sign-off
.PHONY: ci
ci:
	bash scripts/ci.sh
