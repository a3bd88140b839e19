# SCAN SHIFT AND RESET X CHECKS
CHECKS_SIM := build/checks_sim
NETLIST_STAGE ?= place

.PHONY: scan-shift-part scan-shift-top reset-x-part reset-x-top scan-netlist-part scan-netlist-top

scan-shift-part: NETLIST ?= $(BUILD)/sce_part/final.v
scan-shift-part: CHAINS ?= $(BUILD)/sce_part/scan_chains.txt
scan-shift-part:
	scripts/scan_shift/run.sh sce_part $(NETLIST) $(CHAINS) $(CHECKS_SIM)/scan_shift_part

scan-shift-top: NETLIST ?= $(BUILD)/sce_top/final.v
scan-shift-top: CHAINS ?= $(BUILD)/sce_top/scan_chains.txt
scan-shift-top: PART_NETLIST ?= $(BUILD)/sce_part/final.v
scan-shift-top: PART_CHAINS ?= $(BUILD)/sce_part/scan_chains.txt
scan-shift-top:
	scripts/scan_shift/run.sh sce_top $(NETLIST) $(CHAINS) $(CHECKS_SIM)/scan_shift_top \
	  $(PART_NETLIST) $(PART_CHAINS)

# Netlists of a placed or later database, for use before the final stage has written its own.
scan-netlist-part scan-netlist-top: scan-netlist-%:
	mkdir -p $(CHECKS_SIM)
	SCE_LEVEL=sce_$* SCE_STAGE=$(NETLIST_STAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 4 scripts/scan_shift/write_netlist.tcl \
	  > $(CHECKS_SIM)/sce_$*_netlist.log 2>&1 || { tail -n 20 $(CHECKS_SIM)/sce_$*_netlist.log; exit 1; }
	tail -n 1 $(CHECKS_SIM)/sce_$*_netlist.log

# RTL_OVERRIDE names copies of design files that replace the files of the same name.
reset-x-part:
	tb/reset_x/run.sh sce_part $(CHECKS_SIM)/reset_x_part $(RTL_OVERRIDE)

reset-x-top:
	tb/reset_x/run.sh sce_top $(CHECKS_SIM)/reset_x_top $(RTL_OVERRIDE)
