SYNTH = gatesyn
PNR = laypnr
OPENROAD = openroad
SIM = poppy
EQCHECK = eqcheck
THREADS ?= 4

RTL_SOURCES := $(wildcard rtl/*.sv)

# synthesis
build/bws_slice/synth/bws_slice.v: tools/synth.tcl designs/bws_slice.json constraints/bws_slice_func.sdc $(RTL_SOURCES)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl bws_slice $(@D) -threads $(THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|clock gates" $(@D)/synth.log

build/bws_slice/synth_lanes2/bws_slice.v: tools/synth.tcl designs/bws_slice.json constraints/bws_slice_func.sdc $(RTL_SOURCES)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl bws_slice $(@D) -threads $(THREADS) -G LANES=2 > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|clock gates" $(@D)/synth.log

build/bws_top/synth/bws_top.v: tools/synth.tcl designs/bws_top.json constraints/bws_top_func.sdc $(RTL_SOURCES)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl bws_top $(@D) -threads $(THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|clock gates" $(@D)/synth.log

.PHONY: synth-slice synth-slice-lanes2 synth-top
synth-slice: build/bws_slice/synth/bws_slice.v
synth-slice-lanes2: build/bws_slice/synth_lanes2/bws_slice.v
synth-top: build/bws_top/synth/bws_top.v

# equivalence
.PHONY: eq-slice eq-slice-lanes2
eq-slice: build/bws_slice/synth/bws_slice.v
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) tools/eqcheck_job.sh bws_slice $< --hints $(<D)/stages --threads $(THREADS)

eq-slice-lanes2: build/bws_slice/synth_lanes2/bws_slice.v
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) tools/eqcheck_job.sh bws_slice $< --lanes 2 --hints $(<D)/stages --threads $(THREADS) --name eq_lanes2

# equivalence of the placed slice, scan flops held in function mode
.PHONY: eq-slice-placed
eq-slice-placed: build/bws_slice/4_place.odb
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) tools/eqcheck_job.sh bws_slice build/bws_slice/4_place.v --scan --threads $(THREADS) --name eq_placed

# bench runs in the simulator, all of a level's runs
.PHONY: sim-slice sim-top
sim-slice:
	SIM=$(SIM) tools/sim.sh bws_slice

sim-top:
	SIM=$(SIM) tools/sim.sh bws_top

# scan shift through every chain, and the four-state reset check, on the routed netlists
.PHONY: scan-shift-slice scan-shift-top xcheck-slice xcheck-top
scan-shift-slice: build/bws_slice/final.v build/bws_slice/scan_chains.txt
	SIM=$(SIM) SIM_THREADS=$(THREADS) tools/scan_shift.sh bws_slice build/bws_slice/final.v build/bws_slice/scan_chains.txt

scan-shift-top: build/bws_top/final.v build/bws_top/scan_chains.txt build/bws_slice/final.v
	SIM=$(SIM) SIM_THREADS=$(THREADS) tools/scan_shift.sh bws_top build/bws_top/final.v build/bws_top/scan_chains.txt build/bws_slice/final.v

xcheck-slice: build/bws_slice/final.v
	SIM=$(SIM) tools/reset_xcheck.sh bws_slice build/bws_slice/final.v

xcheck-top: build/bws_top/final.v build/bws_slice/final.v
	SIM=$(SIM) tools/reset_xcheck.sh bws_top build/bws_top/final.v build/bws_slice/final.v

include tools/power.mk

# the slice RTL against release 2.1's, in lockstep on the same inputs
.PHONY: lockstep-slice
lockstep-slice:
	SIM=$(SIM) tools/lockstep.sh
