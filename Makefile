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
	@echo "  signoff             both levels to GDS, the sign-off of each level and the own checks"
	@echo "  handoff             GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"
	@echo "Variables: THREADS (default $(THREADS))"

# both levels from the netlists to GDS, the sign-off of each level and the own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# own checks on the signed-off layouts: flat timing and cross-level skew (one corner and mode a session),
# the SLVT share of each level and the IR hot spots of each rail
SIGNOFF_SLICE ?= build/signoff/bws_slice
SIGNOFF_TOP ?= build/signoff/bws_top
MODE ?= func
CORNER ?= slow
corner_code = $(if $(filter slow,$(CORNER)),SS,FF)
.PHONY: flat-timing check-slvt ir-hotspots
flat-timing:
	mkdir -p build/flat_timing
	MODE=$(MODE) CORNER=$(CORNER) WORK=build/flat_timing \
	  TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v SLICE_NETLIST=$(SIGNOFF_SLICE)/layout/final.v \
	  TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$(corner_code).spef SLICE_SPEF=$(SIGNOFF_SLICE)/parasitics/$(corner_code).spef \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > build/flat_timing/$(CORNER)_$(MODE).log 2>&1; \
	  status=$$?; grep -h "miss\|PASS\|FAIL\|worst\|spread\|gap" build/flat_timing/$(CORNER)_$(MODE).log; exit $$status

check-slvt:
	python3 scripts/check_slvt.py build/bws_slice/final.def build/bws_top/final.def

ir-hotspots:
	python3 scripts/ir_hotspots.py --level bws_slice $(SIGNOFF_SLICE)/ir
	python3 scripts/ir_hotspots.py --level bws_top $(SIGNOFF_TOP)/ir

# every own check must fail on its bad input: each case exits 0 only when its check failed as expected
CASES := $(wildcard tests/cases/*.sh)
.PHONY: check-cases
check-cases:
	status=0; for case in $(CASES); do if bash $$case > build/$$(basename $$case .sh).case.log 2>&1; \
	  then echo "PASS $$case"; else echo "FAIL $$case, see build/$$(basename $$case .sh).case.log"; status=1; fi; done; exit $$status

# hand-off views of both levels under build/handoff
HANDOFF := build/handoff
.PHONY: handoff
handoff: build/bws_slice/final.gds build/bws_top/final.gds $(SLICE_VIEWS)
	mkdir -p $(HANDOFF)/bws_slice $(HANDOFF)/bws_top
	cp build/bws_slice/final.gds $(HANDOFF)/bws_slice/bws_slice.gds
	cp build/bws_slice/final.v $(HANDOFF)/bws_slice/bws_slice.v
	cp build/bws_slice/final.spef $(HANDOFF)/bws_slice/bws_slice.spef
	cp $(SLICE_VIEWS) $(HANDOFF)/bws_slice/
	cp constraints/bws_slice_func.sdc constraints/bws_slice_shift.sdc $(HANDOFF)/bws_slice/
	cp build/bws_top/final.gds $(HANDOFF)/bws_top/bws_top.gds
	cp build/bws_top/final.v $(HANDOFF)/bws_top/bws_top.v
	cp build/bws_top/final.spef $(HANDOFF)/bws_top/bws_top.spef
	cp constraints/bws_top_func.sdc constraints/bws_top_shift.sdc $(HANDOFF)/bws_top/
	ls -l $(HANDOFF)/bws_slice $(HANDOFF)/bws_top

# landing checks: function checks of both levels, the slice flow through placement with its
# equivalence, early sign-off and floorplan checks, and the top's early sign-off
.PHONY: ci
ci:
	bash scripts/ci.sh
