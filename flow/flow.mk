# layout stages, one checkpoint each under build/LEVEL
LAYOUT_THREADS ?= $(THREADS)
SLICE := build/bws_slice
TOP := build/bws_top
SLICE_VIEWS := $(SLICE)/views/bws_slice.lef $(foreach corner,slow typical fast,$(SLICE)/views/bws_slice_$(corner).lib $(SLICE)/views/bws_slice_$(corner).latency)

define layout_step
	$(4) DESIGN=$(1) THREADS=$(LAYOUT_THREADS) $(PNR) -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# slice
$(SLICE)/1_floorplan.odb: $(SLICE)/synth/bws_slice.v constraints/bws_slice_func.sdc flow/bws_slice.vars.tcl flow/floorplan.tcl
	$(call layout_step,bws_slice,flow/floorplan.tcl,$(SLICE)/1_floorplan.log)
	grep "^floorplan:" $(SLICE)/1_floorplan.log

$(SLICE)/2_pdn.odb: $(SLICE)/1_floorplan.odb flow/pdn.tcl flow/bws_slice.vars.tcl
	$(call layout_step,bws_slice,flow/pdn.tcl,$(SLICE)/2_pdn.log)

$(SLICE)/3_scan.odb: $(SLICE)/2_pdn.odb flow/scan_swap.tcl flow/bws_slice.vars.tcl
	$(call layout_step,bws_slice,flow/scan_swap.tcl,$(SLICE)/3_scan.log)
	grep "^scan_swap:" $(SLICE)/3_scan.log

$(SLICE)/4_place.odb $(SLICE)/4_place.def $(SLICE)/scan_chains.txt: $(SLICE)/3_scan.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/bws_slice.vars.tcl
	$(call layout_step,bws_slice,flow/place.tcl,$(SLICE)/4_place.log)
	grep "^place:" $(SLICE)/4_place.log

$(SLICE)/views/bws_slice.lef: $(SLICE)/final.odb flow/abstract.tcl
	$(call layout_step,bws_slice,flow/abstract.tcl,$(SLICE)/5_abstract.log)

# each corner's view is written in a session of its own
$(SLICE)/views/bws_slice_%.lib $(SLICE)/views/bws_slice_%.latency: $(SLICE)/final.odb flow/abstract.tcl
	$(call layout_step,bws_slice,flow/abstract.tcl,$(SLICE)/5_abstract_$*.log,CORNER=$*)

# top
$(TOP)/1_floorplan.odb: $(TOP)/synth/bws_top.v constraints/bws_top_func.sdc flow/bws_top.vars.tcl flow/floorplan.tcl $(SLICE_VIEWS)
	$(call layout_step,bws_top,flow/floorplan.tcl,$(TOP)/1_floorplan.log)
	grep "^floorplan:" $(TOP)/1_floorplan.log

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb flow/pdn.tcl flow/bws_top.vars.tcl
	$(call layout_step,bws_top,flow/pdn.tcl,$(TOP)/2_pdn.log)

$(TOP)/3_scan.odb: $(TOP)/2_pdn.odb flow/scan_swap.tcl flow/bws_top.vars.tcl
	$(call layout_step,bws_top,flow/scan_swap.tcl,$(TOP)/3_scan.log)
	grep "^scan_swap:" $(TOP)/3_scan.log

$(TOP)/4_place.odb $(TOP)/4_place.def $(TOP)/scan_chains.txt: $(TOP)/3_scan.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/bws_top.vars.tcl $(SLICE)/scan_chains.txt
	$(call layout_step,bws_top,flow/place.tcl,$(TOP)/4_place.log)
	grep "^place:" $(TOP)/4_place.log

# pictures, drawn by OpenROAD from the DEF
.PRECIOUS: build/%/4_place.png
build/%/4_place.png: build/%/4_place.def flow/picture.tcl
	DESIGN=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > build/$*/picture.log 2>&1 || { tail -20 build/$*/picture.log; exit 1; }

.PHONY: floorplan-slice place-slice abstract-slice floorplan-top place-top check-floorplan-slice check-floorplan-top
floorplan-slice: $(SLICE)/1_floorplan.odb
place-slice: $(SLICE)/4_place.odb
abstract-slice: $(SLICE_VIEWS)
floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/4_place.odb

picture-%: build/%/4_place.png
	@echo build/$*/4_place.png

.PRECIOUS: build/%/final.png
build/%/final.png: build/%/final.def flow/picture.tcl
	STAGE=final DESIGN=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > build/$*/picture_final.log 2>&1 || { tail -20 build/$*/picture_final.log; exit 1; }

final-picture-%: build/%/final.png
	@echo build/$*/final.png

check-floorplan-slice: $(SLICE)/4_place.def
	DESIGN=bws_slice $(OPENROAD) -exit scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/4_place.def
	DESIGN=bws_top $(OPENROAD) -exit scripts/check_floorplan.tcl

# placed timing of each mode at the slow corner, one session a mode
.PRECIOUS: build/%/4_place.func.rpt build/%/4_place.shift.rpt
build/%/4_place.func.rpt build/%/4_place.shift.rpt: build/%/4_place.odb flow/report_mode.tcl
	$(call layout_step,$*,flow/report_mode.tcl,build/$*/4_place.func.rpt,MODE=func)
	$(call layout_step,$*,flow/report_mode.tcl,build/$*/4_place.shift.rpt,MODE=shift)

report-modes-%: build/%/4_place.func.rpt
	@grep -h "^mode" build/$*/4_place.func.rpt build/$*/4_place.shift.rpt

# clock tree and repair after it
$(SLICE)/5_cts.odb: $(SLICE)/4_place.odb flow/cts.tcl flow/clock_match.tcl flow/scan_restitch.tcl flow/scan_procs.tcl flow/bws_slice.vars.tcl
	$(call layout_step,bws_slice,flow/cts.tcl,$(SLICE)/5_cts.log)
	grep "^cts:" $(SLICE)/5_cts.log | tail -5

$(SLICE)/6_route.odb: $(SLICE)/5_cts.odb flow/route.tcl flow/clock_match.tcl flow/bws_slice.vars.tcl
	$(call layout_step,bws_slice,flow/route.tcl,$(SLICE)/6_route.log)
	grep "^route:" $(SLICE)/6_route.log | tail -5

$(SLICE)/6_eco.odb: $(SLICE)/6_route.odb flow/eco.tcl flow/clock_match.tcl flow/bws_slice.vars.tcl
	$(call layout_step,bws_slice,flow/eco.tcl,$(SLICE)/6_eco.log)
	grep "^eco:" $(SLICE)/6_eco.log

$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/6_eco.odb flow/final.tcl
	$(call layout_step,bws_slice,flow/final.tcl,$(SLICE)/7_final.log)
	grep -A3 "^final:" $(SLICE)/7_final.log

# GDS: the routed DEF with the cells' own layouts; the kit's SRAM abstracts have no layout
PYTHON ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEFS = $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x21,$(PLATFORM_DIR)/lef/$(macro).lef)

$(SLICE)/final.gds: $(SLICE)/final.def flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(CELL_LEFS) $(SRAM_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fake.*' --def $< --out $@ > $(SLICE)/8_gds.log 2>&1 || { tail -20 $(SLICE)/8_gds.log; exit 1; }
	tail -1 $(SLICE)/8_gds.log

.PHONY: gds-slice route-slice
route-slice: $(SLICE)/final.odb
gds-slice: $(SLICE)/final.gds

# top: tree, route and final, as for the slice
$(TOP)/5_cts.odb: $(TOP)/4_place.odb flow/cts.tcl flow/clock_match.tcl flow/scan_restitch.tcl flow/scan_procs.tcl flow/bws_top.vars.tcl
	$(call layout_step,bws_top,flow/cts.tcl,$(TOP)/5_cts.log)
	grep "^cts:" $(TOP)/5_cts.log | tail -5

$(TOP)/6_route.odb: $(TOP)/5_cts.odb flow/route.tcl flow/clock_match.tcl flow/bws_top.vars.tcl
	$(call layout_step,bws_top,flow/route.tcl,$(TOP)/6_route.log)
	grep "^route:" $(TOP)/6_route.log | tail -5

$(TOP)/6_eco.odb: $(TOP)/6_route.odb flow/eco.tcl flow/clock_match.tcl flow/bws_top.vars.tcl
	$(call layout_step,bws_top,flow/eco.tcl,$(TOP)/6_eco.log)
	grep "^eco:" $(TOP)/6_eco.log

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/6_eco.odb flow/final.tcl
	$(call layout_step,bws_top,flow/final.tcl,$(TOP)/7_final.log)
	grep -A3 "^final:" $(TOP)/7_final.log

$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(CELL_LEFS) $(SLICE)/views/bws_slice.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(SLICE)/final.gds) --def $< --out $@ > $(TOP)/8_gds.log 2>&1 || { tail -20 $(TOP)/8_gds.log; exit 1; }
	tail -1 $(TOP)/8_gds.log

.PHONY: route-top gds-top
route-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

# Sign-off reads the SRAMs' Liberty views without their internal and leakage power, because the kit's views
# charge every clock edge and the specification counts each SRAM at 2 mW, which the limits add.
SRAM_MASTERS := fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x21
SRAM_POWER_VIEWS := $(foreach macro,$(SRAM_MASTERS),build/macro_views/$(macro).lib)
build/macro_views/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/strip_macro_power.py
	$(PYTHON) scripts/strip_macro_power.py $< $@

.PHONY: macro-views
macro-views: $(SRAM_POWER_VIEWS)
