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
	@echo "  signoff             both levels to GDS, eco 2, the sign-off of each configuration and the own checks"
	@echo "  handoff             signed-off GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff, read back"
	@echo "  handoff-check       read the views in build/handoff back against sign-off"
	@echo "  eco2-src            copy rtl, model, tb, constraints and designs to build/eco2/src and apply the eco 2 patch"
	@echo "  synth-eco2          synthesize both levels from the patched copy into build/eco2/LEVEL/synth"
	@echo "  eco2-slice          eco 2 on release 2.0's routed slice, to GDS, in build/eco2/bws_slice"
	@echo "  eco2-views, eco2-top, eco2-picture  the eco slice's views, the top GDS with it, its marked picture"
	@echo "  eco2-handoff        the same views of eco 2 from its slice, top GDS and sign-off runs in build/eco2/handoff, read back"
	@echo "  eco2-handoff-check  read the views in build/eco2/handoff back against eco 2's sign-off"
	@echo "  hold-buffers        class every hold buffer of both levels by the min path it mends (build/hold_buffers)"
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
FLAT_WORK ?= build/flat_timing
flat-timing:
	mkdir -p $(FLAT_WORK)
	MODE=$(MODE) CORNER=$(CORNER) WORK=$(FLAT_WORK) \
	  TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v SLICE_NETLIST=$(SIGNOFF_SLICE)/layout/final.v \
	  TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$(corner_code).spef SLICE_SPEF=$(SIGNOFF_SLICE)/parasitics/$(corner_code).spef \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT_WORK)/$(CORNER)_$(MODE).log 2>&1; \
	  status=$$?; grep -h "miss\|PASS\|FAIL\|worst\|spread\|gap" $(FLAT_WORK)/$(CORNER)_$(MODE).log; exit $$status

# worst paths of each level and mode against sign-off's worst slacks, the flat worst paths through the slice ports,
# and the run record written from them; name the commit of the signed-off layouts, as in LAYOUT_COMMIT=c37e5ca
PATHS_VIEWS ?= build/bws_slice/views
PATHS_WORK ?= build/worst_paths
PATHS_RECORD ?= runs/r07_worst_paths.rst
.PHONY: worst-paths
worst-paths:
	@test -n "$(LAYOUT_COMMIT)" || { echo "worst-paths: set LAYOUT_COMMIT to the commit of the signed-off layouts"; exit 1; }
	mkdir -p $(PATHS_WORK)
	rm -f $(PATHS_WORK)/*.tsv
	status=0; \
	for level in bws_slice bws_top flat; do for mode in func shift; do for corner in slow fast; do \
	  code=$$([ $$corner = slow ] && echo SS || echo FF); signoff=$(SIGNOFF_SLICE); [ $$level = bws_top ] && signoff=$(SIGNOFF_TOP); \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner WORK=$(PATHS_WORK) SIGNOFF=$$signoff SLICE_VIEWS=$(PATHS_VIEWS) \
	    TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v SLICE_NETLIST=$(SIGNOFF_SLICE)/layout/final.v \
	    TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$$code.spef SLICE_SPEF=$(SIGNOFF_SLICE)/parasitics/$$code.spef \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/worst_paths.tcl \
	    > $(PATHS_WORK)/$${level}_$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -h "sign-off\|PASS\|FAIL\|cannot run" $(PATHS_WORK)/$${level}_$${mode}_$${corner}.log || status=1; \
	done; done; done; \
	LEVEL=record WORK=$(PATHS_WORK) RECORD=$(PATHS_RECORD) LAYOUT_COMMIT=$(LAYOUT_COMMIT) \
	  sta -no_init -no_splash -exit scripts/worst_paths.tcl || status=1; \
	exit $$status

SLVT_DEFS ?= build/bws_slice/final.def build/bws_top/final.def
check-slvt:
	python3 scripts/check_slvt.py $(SLVT_DEFS)

ir-hotspots:
	python3 scripts/ir_hotspots.py --level bws_slice $(SIGNOFF_SLICE)/ir
	python3 scripts/ir_hotspots.py --level bws_top $(SIGNOFF_TOP)/ir

# each slice instance: the top's drop over it plus the slice's own, and the top's own cells, at 1.25 times the virus load
TOP_DEF ?= $(SIGNOFF_TOP)/layout/final.def
SLICE_LEF ?= build/bws_slice/views/bws_slice.lef
.PHONY: ir-instances
ir-instances:
	python3 scripts/ir_instances.py --top $(SIGNOFF_TOP)/ir --slice $(SIGNOFF_SLICE)/ir --def $(TOP_DEF) --lef $(SLICE_LEF)

# hold buffers of each level classed by the min path they mend, at FF with the func constraints
HOLD_WORK ?= build/hold_buffers
HOLD_VIEWS ?= build/bws_slice/views
.PHONY: hold-buffers
hold-buffers:
	mkdir -p $(HOLD_WORK)
	status=0; for level in bws_slice bws_top; do \
	  signoff=$(SIGNOFF_SLICE); [ $$level = bws_top ] && signoff=$(SIGNOFF_TOP); \
	  LEVEL=$$level ODB=$$signoff/layout/final.odb SPEF=$$signoff/parasitics/FF.spef SLICE_VIEWS=$(HOLD_VIEWS) \
	    OUT=$(HOLD_WORK)/hold_classes_$$level.txt THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/hold_buffers.tcl > $(HOLD_WORK)/hold_classes_$$level.log 2>&1 || status=1; \
	  grep -h "hold buffers $$level: \(PASS\|FAIL\|cannot run\)" $(HOLD_WORK)/hold_classes_$$level.log || status=1; \
	done; exit $$status

# every own check must fail on its bad input: each case exits 0 only when its check failed as expected
CASES := $(wildcard tests/cases/*.sh)
.PHONY: check-cases
check-cases:
	status=0; for case in $(CASES); do if PNR=$(PNR) bash $$case > build/$$(basename $$case .sh).case.log 2>&1; \
	  then echo "PASS $$case"; else echo "FAIL $$case, see build/$$(basename $$case .sh).case.log"; status=1; fi; done; exit $$status

# hand-off views of both levels from the signed-off layouts, each read back; nothing is rebuilt here
# HANDOFF_FROM names the build tree that holds the layouts and build/signoff, so another tree can be handed off
HANDOFF ?= build/handoff
HANDOFF_FROM ?= build
.PHONY: handoff handoff-check
handoff:
	HANDOFF=$(HANDOFF) HANDOFF_FROM=$(HANDOFF_FROM) THREADS=$(THREADS) bash scripts/handoff.sh

handoff-check:
	HANDOFF=$(HANDOFF) HANDOFF_FROM=$(HANDOFF_FROM) THREADS=$(THREADS) bash scripts/handoff_check.sh

# eco 2 from the eco slice and the top GDS merged with it, every file judged by the eco sign-off runs
ECO2_HANDOFF ?= build/eco2/handoff
ECO2_BASE := eco 2 (eco/eco2_gain_ceiling.patch) on release 2.0, commit 2d354be
ECO2_RUNS := HANDOFF_SLICE_RUN=bws_slice_eco2 HANDOFF_TOP_RUN=bws_top_eco2
.PHONY: eco2-handoff eco2-handoff-check
eco2-handoff:
	HANDOFF=$(ECO2_HANDOFF) HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_SLICE_DIR=$(HANDOFF_FROM)/eco2/bws_slice \
	  HANDOFF_TOP_GDS=$(HANDOFF_FROM)/eco2/bws_top/final.gds $(ECO2_RUNS) HANDOFF_BASE="$(ECO2_BASE)" \
	  THREADS=$(THREADS) bash scripts/handoff.sh

eco2-handoff-check:
	HANDOFF=$(ECO2_HANDOFF) HANDOFF_FROM=$(HANDOFF_FROM) $(ECO2_RUNS) THREADS=$(THREADS) bash scripts/handoff_check.sh

# eco 2: release 2.0's sources stay as they are, so the patch is applied to a copy
ECO2 := build/eco2
ECO2_PATCH := eco/eco2_gain_ceiling.patch
ECO2_INPUTS := $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/macro_models/*.sv designs/bws_slice.json designs/bws_top.json constraints/*.sdc)
$(ECO2)/src/patched: $(ECO2_PATCH) $(ECO2_INPUTS)
	rm -rf $(ECO2)/src
	mkdir -p $(ECO2)/src/designs
	cp -r rtl model tb constraints $(ECO2)/src/
	cp designs/bws_slice.json designs/bws_top.json $(ECO2)/src/designs/
	patch -p1 --no-backup-if-mismatch -d $(ECO2)/src < $(ECO2_PATCH)
	touch $@

.PHONY: eco2-src
eco2-src: $(ECO2)/src/patched

# landing checks: function checks of both levels, the slice flow through placement with its
# equivalence, early sign-off and floorplan checks, and the top's early sign-off
.PHONY: ci
ci:
	bash scripts/ci.sh
