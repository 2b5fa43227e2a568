# power at the virus load of a layout stage
STAGE ?= 4_place
POWER_DESIGN ?= bws_slice
POWER_SLICE = build/$(POWER_DESIGN)/power
power_scope = $(if $(findstring top,$(POWER_DESIGN)),bws_top_tb,bws_slice_tb)/dut

# Both steps read the stage's checkpoint as it stands and run again on every call (about 10 s), because a
# dependency on the checkpoint would have make lay the block out again wherever a flow script is newer.
# POWER_DESIGN names the level: bws_slice, bws_top, bws_slice_2lane or bws_top_2lane
.PHONY: power-vcd-slice power-slice
power-vcd-slice:
	SIM=$(SIM) PNR=$(PNR) THREADS=$(THREADS) SIM_THREADS=$(THREADS) tools/power_vcd.sh $(POWER_DESIGN) $(STAGE)

power-slice: power-vcd-slice
	DESIGN=$(POWER_DESIGN) STAGE=$(STAGE) VCD=$(POWER_SLICE)/$(STAGE).vcd VCD_SCOPE=$(power_scope) THREADS=$(THREADS) \
	  $(PNR) -exit flow/power_report.tcl > $(POWER_SLICE)/$(STAGE).log 2>&1 || { tail -20 $(POWER_SLICE)/$(STAGE).log; exit 1; }
	grep "^power:" $(POWER_SLICE)/$(STAGE).log
