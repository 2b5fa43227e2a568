SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk

.PHONY: help
help:
	@echo "Targets (outputs under build/LEVEL/):"
	@echo "Products: the four-lane block (designs bws_slice, bws_top) and the two-lane derivative (bws_slice_2lane,"
	@echo "bws_top_2lane); a target ending in -2lane, or PRODUCT=2lane for the own checks, selects the derivative."
	@echo "  synth-slice         synthesize bws_slice into build/bws_slice/synth (synth-slice-2lane: build/bws_slice_2lane)"
	@echo "  synth-top           synthesize bws_top, slices as black boxes, into build/bws_top/synth"
	@echo "  eq-slice            prove the bws_slice netlist equal to its RTL (build/bws_slice/eq)"
	@echo "  eq-slice-release    prove this tree's four-lane netlist equal to a release's RTL (REF_COMMIT=...)"
	@echo "  layout targets (floorplan-slice, place-slice and so on) are defined in flow/flow.mk"
	@echo "  sim-slice, sim-top  every bench run of a level in the simulator"
	@echo "  probe-slice, probe-top  the same with the probes bound inside the design (build/LEVEL/probe)"
	@echo "  ci                  every landing check, one line each and the totals"
	@echo "  signoff             both products' levels to GDS, the sign-off of each level and the own checks"
	@echo "  handoff             signed-off GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff, read back"
	@echo "                      (PRODUCT=2lane: the derivative's, in build/handoff_2lane)"
	@echo "  handoff-check       read the views in build/handoff back against sign-off"
	@echo "  hold-buffers        class every hold buffer of both levels by the min path it mends (build/hold_buffers)"
	@echo "Variables: THREADS (default $(THREADS)), PRODUCT (4lane or 2lane, default $(PRODUCT))"

# both levels from the netlists to GDS, the sign-off of each level and the own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# own checks on the signed-off layouts of one product: flat timing and cross-level skew (one corner and mode a
# session), the SLVT share of each level and the IR hot spots of each rail
PRODUCT ?= 4lane
product_suffix = $(if $(filter 2lane,$(PRODUCT)),_2lane,$(if $(filter 4lane,$(PRODUCT)),,$(error PRODUCT is 4lane or 2lane)))
SLICE_DESIGN = bws_slice$(product_suffix)
TOP_DESIGN = bws_top$(product_suffix)
SIGNOFF_SLICE ?= build/signoff/$(SLICE_DESIGN)
SIGNOFF_TOP ?= build/signoff/$(TOP_DESIGN)
MODE ?= func
CORNER ?= slow
corner_code = $(if $(filter slow,$(CORNER)),SS,FF)
.PHONY: flat-timing check-slvt ir-hotspots
FLAT_WORK ?= build/flat_timing$(product_suffix)
flat-timing:
	mkdir -p $(FLAT_WORK)
	MODE=$(MODE) CORNER=$(CORNER) WORK=$(FLAT_WORK) \
	  TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v SLICE_NETLIST=$(SIGNOFF_SLICE)/layout/final.v \
	  TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$(corner_code).spef SLICE_SPEF=$(SIGNOFF_SLICE)/parasitics/$(corner_code).spef \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT_WORK)/$(CORNER)_$(MODE).log 2>&1; \
	  status=$$?; grep -h "miss\|PASS\|FAIL\|worst\|spread\|gap" $(FLAT_WORK)/$(CORNER)_$(MODE).log; exit $$status

# worst paths of each level and mode against sign-off's worst slacks, the flat worst paths through the slice ports,
# and the run record written from them; name the commit of the signed-off layouts, as in LAYOUT_COMMIT=c37e5ca
PATHS_VIEWS ?= build/$(SLICE_DESIGN)/views
PATHS_WORK ?= build/worst_paths$(product_suffix)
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

SLVT_DEFS ?= build/$(SLICE_DESIGN)/final.def build/$(TOP_DESIGN)/final.def
check-slvt:
	python3 scripts/check_slvt.py $(SLVT_DEFS)

ir-hotspots:
	python3 scripts/ir_hotspots.py --level $(SLICE_DESIGN) $(SIGNOFF_SLICE)/ir
	python3 scripts/ir_hotspots.py --level $(TOP_DESIGN) $(SIGNOFF_TOP)/ir

# each slice instance: the top's drop over it plus the slice's own, and the top's own cells, at 1.25 times the virus load
TOP_DEF ?= $(SIGNOFF_TOP)/layout/final.def
SLICE_LEF ?= build/$(SLICE_DESIGN)/views/bws_slice.lef
IR_TOP ?= $(SIGNOFF_TOP)/ir
.PHONY: ir-instances
ir-instances:
	python3 scripts/ir_instances.py --top $(IR_TOP) --slice $(SIGNOFF_SLICE)/ir --def $(TOP_DEF) --lef $(SLICE_LEF)

# hold buffers of each level classed by the min path they mend, at FF with the func constraints
HOLD_WORK ?= build/hold_buffers$(product_suffix)
HOLD_VIEWS ?= build/$(SLICE_DESIGN)/views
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
HANDOFF ?= build/handoff$(product_suffix)
HANDOFF_FROM ?= build
handoff_runs = HANDOFF_SLICE_RUN=$(SLICE_DESIGN) HANDOFF_TOP_RUN=$(TOP_DESIGN) HANDOFF_SLICE_DIR=$(HANDOFF_FROM)/$(SLICE_DESIGN) \
  HANDOFF_TOP_GDS=$(HANDOFF_FROM)/$(TOP_DESIGN)/final.gds
.PHONY: handoff handoff-check
handoff:
	HANDOFF=$(HANDOFF) HANDOFF_FROM=$(HANDOFF_FROM) $(handoff_runs) THREADS=$(THREADS) bash scripts/handoff.sh

handoff-check:
	HANDOFF=$(HANDOFF) HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_SLICE_RUN=$(SLICE_DESIGN) HANDOFF_TOP_RUN=$(TOP_DESIGN) \
	  THREADS=$(THREADS) bash scripts/handoff_check.sh

# landing checks: function checks of both levels, the slice flow through placement with its
# equivalence, early sign-off and floorplan checks, and the top's early sign-off
.PHONY: ci
ci:
	bash scripts/ci.sh
