SYNTH = gatesyn
PNR = laypnr
OPENROAD = openroad
SIM = poppy
EQCHECK = eqcheck
THREADS ?= 4

RTL_SOURCES := $(wildcard rtl/*.sv)

# Each product is a slice and a top: the four-lane block (bws_slice, bws_top) and the two-lane derivative
# (bws_slice_2lane, bws_top_2lane). A design description names the module and its defines, and its
# results go to build/DESIGN.
SLICE_DESIGNS := bws_slice bws_slice_2lane
TOP_DESIGNS := bws_top bws_top_2lane
slice_of = $(subst top,slice,$(1))

# synthesis
$(foreach design,$(SLICE_DESIGNS),build/$(design)/synth/bws_slice.v): build/%/synth/bws_slice.v: tools/synth.tcl designs/%.json constraints/bws_slice_func.sdc $(RTL_SOURCES)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $* $(@D) -threads $(THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|clock gates" $(@D)/synth.log

$(foreach design,$(TOP_DESIGNS),build/$(design)/synth/bws_top.v): build/%/synth/bws_top.v: tools/synth.tcl designs/%.json constraints/bws_top_func.sdc $(RTL_SOURCES)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $* $(@D) -threads $(THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|clock gates" $(@D)/synth.log

.PHONY: synth-slice synth-top synth-slice-2lane synth-top-2lane
synth-slice: build/bws_slice/synth/bws_slice.v
synth-top: build/bws_top/synth/bws_top.v
synth-slice-2lane: build/bws_slice_2lane/synth/bws_slice.v
synth-top-2lane: build/bws_top_2lane/synth/bws_top.v

# equivalence of a synthesized slice with its RTL
.PHONY: eq-slice eq-slice-2lane
eq-slice: build/bws_slice/synth/bws_slice.v
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) tools/eqcheck_job.sh bws_slice $< --hints $(<D)/stages --threads $(THREADS)

eq-slice-2lane: build/bws_slice_2lane/synth/bws_slice.v
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) tools/eqcheck_job.sh bws_slice_2lane $< --hints $(<D)/stages --threads $(THREADS)

# the four-lane slice synthesized from this tree against the RTL of a release, as in REF_COMMIT=8f29b22
.PHONY: eq-slice-release
eq-slice-release: build/bws_slice/synth/bws_slice.v
	@test -n "$(REF_COMMIT)" || { echo "eq-slice-release: set REF_COMMIT"; exit 1; }
	rm -rf build/release_rtl/$(REF_COMMIT)
	mkdir -p build/release_rtl/$(REF_COMMIT)
	git archive $(REF_COMMIT) rtl designs/bws_slice.json | tar -x -C build/release_rtl/$(REF_COMMIT)
	python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/designs/bws_slice.json"))["files"]))' \
	  build/release_rtl/$(REF_COMMIT) > build/release_rtl/$(REF_COMMIT)/files.txt
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) tools/eqcheck_job.sh bws_slice $< --files build/release_rtl/$(REF_COMMIT)/files.txt \
	  --hints $(<D)/stages --threads $(THREADS) --name eq_release_$(REF_COMMIT)

# equivalence of the placed slice, scan flops held in function mode
.PHONY: eq-slice-placed eq-slice-2lane-placed
eq-slice-placed: build/bws_slice/4_place.odb
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) tools/eqcheck_job.sh bws_slice build/bws_slice/4_place.v --scan --threads $(THREADS) --name eq_placed

eq-slice-2lane-placed: build/bws_slice_2lane/4_place.odb
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) tools/eqcheck_job.sh bws_slice_2lane build/bws_slice_2lane/4_place.v --scan --threads $(THREADS) --name eq_placed

# bench runs in the simulator, all of a design's runs
.PHONY: sim-slice sim-top sim-slice-2lane sim-top-2lane
sim-slice sim-top sim-slice-2lane sim-top-2lane: sim-%:
	SIM=$(SIM) tools/sim.sh $(subst -2lane,_2lane,bws_$*)

# scan shift through every chain, and the four-state reset check, on the routed netlists
.PHONY: $(foreach design,$(SLICE_DESIGNS) $(TOP_DESIGNS),scan-shift-$(design) xcheck-$(design))
scan-shift-bws_slice scan-shift-bws_slice_2lane: scan-shift-%: build/%/final.v build/%/scan_chains.txt
	SIM=$(SIM) SIM_THREADS=$(THREADS) tools/scan_shift.sh $* build/$*/final.v build/$*/scan_chains.txt

scan-shift-bws_top scan-shift-bws_top_2lane: scan-shift-%: build/%/final.v build/%/scan_chains.txt
	SIM=$(SIM) SIM_THREADS=$(THREADS) tools/scan_shift.sh $* build/$*/final.v build/$*/scan_chains.txt build/$(call slice_of,$*)/final.v

xcheck-bws_slice xcheck-bws_slice_2lane: xcheck-%: build/%/final.v
	SIM=$(SIM) tools/reset_xcheck.sh $* build/$*/final.v

xcheck-bws_top xcheck-bws_top_2lane: xcheck-%: build/%/final.v
	SIM=$(SIM) tools/reset_xcheck.sh $* build/$*/final.v build/$(call slice_of,$*)/final.v

# each testbench with the probes bound inside the design, on the RTL
.PHONY: probe-slice probe-top probe-slice-2lane probe-top-2lane
probe-slice probe-top probe-slice-2lane probe-top-2lane: probe-%:
	SIM=$(SIM) SIM_EXTRA_FILES="tb/bws_probes.sv $(if $(findstring top,$*),tb/bws_top_probes.sv)" \
	  SIM_WORK=build/$(subst -2lane,_2lane,bws_$*)/probe tools/sim.sh $(subst -2lane,_2lane,bws_$*)

# short names of the four-lane block's checks
.PHONY: scan-shift-slice scan-shift-top xcheck-slice xcheck-top
scan-shift-slice: scan-shift-bws_slice
scan-shift-top: scan-shift-bws_top
xcheck-slice: xcheck-bws_slice
xcheck-top: xcheck-bws_top

include tools/power.mk

# the slice RTL against release 2.1's, in lockstep on the same inputs
.PHONY: lockstep-slice
lockstep-slice:
	SIM=$(SIM) tools/lockstep.sh
