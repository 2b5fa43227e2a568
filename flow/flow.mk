# layout stages, one checkpoint each under build/DESIGN, for the slice and top of each product
LAYOUT_THREADS ?= $(THREADS)
SLICE := build/bws_slice
TOP := build/bws_top
slice_views_of = $(1)/views/bws_slice.lef $(foreach corner,slow typical fast,$(1)/views/bws_slice_$(corner).lib $(1)/views/bws_slice_$(corner).latency)
SLICE_VIEWS := $(call slice_views_of,$(SLICE))

define layout_step
	$(4) DESIGN=$(1) THREADS=$(LAYOUT_THREADS) $(PNR) -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# GDS: the routed DEF with the cells' own layouts; the kit's SRAM abstracts have no layout
PYTHON ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEFS = $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x21,$(PLATFORM_DIR)/lef/$(macro).lef)

# slice stages of design $(1)
define slice_rules
build/$(1)/1_floorplan.odb: build/$(1)/synth/bws_slice.v constraints/bws_slice_func.sdc flow/bws_slice.vars.tcl flow/$(1).vars.tcl flow/floorplan.tcl
	$$(call layout_step,$(1),flow/floorplan.tcl,build/$(1)/1_floorplan.log)
	grep "^floorplan:" build/$(1)/1_floorplan.log

build/$(1)/2_pdn.odb: build/$(1)/1_floorplan.odb flow/pdn.tcl flow/bws_slice.vars.tcl
	$$(call layout_step,$(1),flow/pdn.tcl,build/$(1)/2_pdn.log)

build/$(1)/3_scan.odb: build/$(1)/2_pdn.odb flow/scan_swap.tcl flow/bws_slice.vars.tcl
	$$(call layout_step,$(1),flow/scan_swap.tcl,build/$(1)/3_scan.log)
	grep "^scan_swap:" build/$(1)/3_scan.log

build/$(1)/4_place.odb build/$(1)/4_place.def build/$(1)/scan_chains.txt: build/$(1)/3_scan.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/bws_slice.vars.tcl
	$$(call layout_step,$(1),flow/place.tcl,build/$(1)/4_place.log)
	grep "^place:" build/$(1)/4_place.log

build/$(1)/5_cts.odb: build/$(1)/4_place.odb flow/cts.tcl flow/clock_match.tcl flow/scan_restitch.tcl flow/scan_procs.tcl flow/bws_slice.vars.tcl
	$$(call layout_step,$(1),flow/cts.tcl,build/$(1)/5_cts.log)
	grep "^cts:" build/$(1)/5_cts.log | tail -5

build/$(1)/6_route.odb: build/$(1)/5_cts.odb flow/route.tcl flow/clock_match.tcl flow/bws_slice.vars.tcl
	$$(call layout_step,$(1),flow/route.tcl,build/$(1)/6_route.log)
	grep "^route:" build/$(1)/6_route.log | tail -5

build/$(1)/6_eco.odb: build/$(1)/6_route.odb flow/eco.tcl flow/clock_match.tcl flow/bws_slice.vars.tcl
	$$(call layout_step,$(1),flow/eco.tcl,build/$(1)/6_eco.log)
	grep "^eco:" build/$(1)/6_eco.log

build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef: build/$(1)/6_eco.odb flow/final.tcl
	$$(call layout_step,$(1),flow/final.tcl,build/$(1)/7_final.log)
	grep -A3 "^final:" build/$(1)/7_final.log

build/$(1)/final.gds: build/$(1)/final.def flow/gds_merge.py
	$$(PYTHON) flow/gds_merge.py --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt $$(addprefix --lef ,$$(CELL_LEFS) $$(SRAM_LEFS)) \
	  $$(addprefix --gds ,$$(CELL_GDS)) --allow-empty 'fake.*' --def $$< --out $$@ > build/$(1)/8_gds.log 2>&1 || { tail -20 build/$(1)/8_gds.log; exit 1; }
	tail -1 build/$(1)/8_gds.log

build/$(1)/views/bws_slice.lef: build/$(1)/final.odb flow/abstract.tcl
	$$(call layout_step,$(1),flow/abstract.tcl,build/$(1)/5_abstract.log)

# each corner's view is written in a session of its own
build/$(1)/views/bws_slice_%.lib build/$(1)/views/bws_slice_%.latency: build/$(1)/final.odb flow/abstract.tcl
	$$(call layout_step,$(1),flow/abstract.tcl,build/$(1)/5_abstract_$$*.log,CORNER=$$*)
endef

# top stages of design $(1), whose slices are design $(2)
define top_rules
build/$(1)/1_floorplan.odb: build/$(1)/synth/bws_top.v constraints/bws_top_func.sdc flow/bws_top.vars.tcl flow/$(1).vars.tcl flow/floorplan.tcl $$(call slice_views_of,build/$(2))
	$$(call layout_step,$(1),flow/floorplan.tcl,build/$(1)/1_floorplan.log)
	grep "^floorplan:" build/$(1)/1_floorplan.log

build/$(1)/2_pdn.odb: build/$(1)/1_floorplan.odb flow/pdn.tcl flow/bws_top.vars.tcl
	$$(call layout_step,$(1),flow/pdn.tcl,build/$(1)/2_pdn.log)

build/$(1)/3_scan.odb: build/$(1)/2_pdn.odb flow/scan_swap.tcl flow/bws_top.vars.tcl
	$$(call layout_step,$(1),flow/scan_swap.tcl,build/$(1)/3_scan.log)
	grep "^scan_swap:" build/$(1)/3_scan.log

build/$(1)/4_place.odb build/$(1)/4_place.def build/$(1)/scan_chains.txt: build/$(1)/3_scan.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/bws_top.vars.tcl build/$(2)/scan_chains.txt
	$$(call layout_step,$(1),flow/place.tcl,build/$(1)/4_place.log)
	grep "^place:" build/$(1)/4_place.log

build/$(1)/5_cts.odb: build/$(1)/4_place.odb flow/cts.tcl flow/clock_match.tcl flow/scan_restitch.tcl flow/scan_procs.tcl flow/bws_top.vars.tcl
	$$(call layout_step,$(1),flow/cts.tcl,build/$(1)/5_cts.log)
	grep "^cts:" build/$(1)/5_cts.log | tail -5

build/$(1)/6_route.odb: build/$(1)/5_cts.odb flow/route.tcl flow/clock_match.tcl flow/bws_top.vars.tcl
	$$(call layout_step,$(1),flow/route.tcl,build/$(1)/6_route.log)
	grep "^route:" build/$(1)/6_route.log | tail -5

build/$(1)/6_eco.odb: build/$(1)/6_route.odb flow/eco.tcl flow/clock_match.tcl flow/bws_top.vars.tcl
	$$(call layout_step,$(1),flow/eco.tcl,build/$(1)/6_eco.log)
	grep "^eco:" build/$(1)/6_eco.log

build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef: build/$(1)/6_eco.odb flow/final.tcl
	$$(call layout_step,$(1),flow/final.tcl,build/$(1)/7_final.log)
	grep -A3 "^final:" build/$(1)/7_final.log

build/$(1)/final.gds: build/$(1)/final.def build/$(2)/final.gds flow/gds_merge.py
	$$(PYTHON) flow/gds_merge.py --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt $$(addprefix --lef ,$$(CELL_LEFS) build/$(2)/views/bws_slice.lef) \
	  $$(addprefix --gds ,$$(CELL_GDS) build/$(2)/final.gds) --def $$< --out $$@ > build/$(1)/8_gds.log 2>&1 || { tail -20 build/$(1)/8_gds.log; exit 1; }
	tail -1 build/$(1)/8_gds.log
endef

$(eval $(call slice_rules,bws_slice))
$(eval $(call slice_rules,bws_slice_2lane))
$(eval $(call top_rules,bws_top,bws_slice))
$(eval $(call top_rules,bws_top_2lane,bws_slice_2lane))

# short names: STAGE-slice and STAGE-top for the four-lane block, STAGE-slice-2lane and STAGE-top-2lane for the derivative
.PHONY: floorplan-slice place-slice route-slice gds-slice abstract-slice floorplan-top place-top route-top gds-top
.PHONY: floorplan-slice-2lane place-slice-2lane route-slice-2lane gds-slice-2lane abstract-slice-2lane
.PHONY: floorplan-top-2lane place-top-2lane route-top-2lane gds-top-2lane
floorplan-slice: $(SLICE)/1_floorplan.odb
place-slice: $(SLICE)/4_place.odb
route-slice: $(SLICE)/final.odb
gds-slice: $(SLICE)/final.gds
abstract-slice: $(SLICE_VIEWS)
floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/4_place.odb
route-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
floorplan-slice-2lane: build/bws_slice_2lane/1_floorplan.odb
place-slice-2lane: build/bws_slice_2lane/4_place.odb
route-slice-2lane: build/bws_slice_2lane/final.odb
gds-slice-2lane: build/bws_slice_2lane/final.gds
abstract-slice-2lane: $(call slice_views_of,build/bws_slice_2lane)
floorplan-top-2lane: build/bws_top_2lane/1_floorplan.odb
place-top-2lane: build/bws_top_2lane/4_place.odb
route-top-2lane: build/bws_top_2lane/final.odb
gds-top-2lane: build/bws_top_2lane/final.gds

# pictures, drawn by OpenROAD from the DEF
.PRECIOUS: build/%/4_place.png
build/%/4_place.png: build/%/4_place.def flow/picture.tcl
	DESIGN=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > build/$*/picture.log 2>&1 || { tail -20 build/$*/picture.log; exit 1; }

picture-%: build/%/4_place.png
	@echo build/$*/4_place.png

.PRECIOUS: build/%/final.png
build/%/final.png: build/%/final.def flow/picture.tcl
	STAGE=final DESIGN=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > build/$*/picture_final.log 2>&1 || { tail -20 build/$*/picture_final.log; exit 1; }

final-picture-%: build/%/final.png
	@echo build/$*/final.png

.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-slice-2lane check-floorplan-top-2lane
check-floorplan-slice: check-floorplan-bws_slice
check-floorplan-top: check-floorplan-bws_top
check-floorplan-slice-2lane: check-floorplan-bws_slice_2lane
check-floorplan-top-2lane: check-floorplan-bws_top_2lane
check-floorplan-%: build/%/4_place.def
	DESIGN=$* $(OPENROAD) -exit scripts/check_floorplan.tcl

# placed timing of each mode at the slow corner, one session a mode
.PRECIOUS: build/%/4_place.func.rpt build/%/4_place.shift.rpt
build/%/4_place.func.rpt build/%/4_place.shift.rpt: build/%/4_place.odb flow/report_mode.tcl
	$(call layout_step,$*,flow/report_mode.tcl,build/$*/4_place.func.rpt,MODE=func)
	$(call layout_step,$*,flow/report_mode.tcl,build/$*/4_place.shift.rpt,MODE=shift)

report-modes-%: build/%/4_place.func.rpt
	@grep -h "^mode" build/$*/4_place.func.rpt build/$*/4_place.shift.rpt

# Sign-off reads the SRAMs' Liberty views without their internal and leakage power, because the kit's views
# charge every clock edge and the specification counts each SRAM at 2 mW, which the limits add.
SRAM_MASTERS := fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x21
SRAM_POWER_VIEWS := $(foreach macro,$(SRAM_MASTERS),build/macro_views/$(macro).lib)
build/macro_views/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/strip_macro_power.py
	$(PYTHON) scripts/strip_macro_power.py $< $@

.PHONY: macro-views
macro-views: $(SRAM_POWER_VIEWS)
