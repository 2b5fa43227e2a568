# power at the virus load of a layout stage
STAGE ?= 4_place
POWER_DESIGN ?= bws_slice
POWER_SLICE = build/$(POWER_DESIGN)/power

# Both steps read the stage's checkpoint as it stands and run again on every call (about 10 s), because a
# dependency on the checkpoint would have make lay the block out again wherever a flow script is newer.
.PHONY: power-vcd-slice power-slice
power-vcd-slice:
	SIM=$(SIM) PNR=$(PNR) THREADS=$(THREADS) SIM_THREADS=$(THREADS) tools/power_vcd.sh $(POWER_DESIGN) $(STAGE)

power-slice: power-vcd-slice
	DESIGN=$(POWER_DESIGN) STAGE=$(STAGE) VCD=$(POWER_SLICE)/$(STAGE).vcd VCD_SCOPE=bws_slice_tb/dut THREADS=$(THREADS) \
	  $(PNR) -exit flow/power_report.tcl > $(POWER_SLICE)/$(STAGE).log 2>&1 || { tail -20 $(POWER_SLICE)/$(STAGE).log; exit 1; }
	grep "^power:" $(POWER_SLICE)/$(STAGE).log
