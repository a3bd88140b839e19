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

# PARTITION AT 8 LANES
# The sign-off bench runs the partition as built (4 lanes). This build of the
# same bench at 8 lanes checks that a read scores one anchor every 4 cycles.
.PHONY: bench-part-8-lanes
bench-part-8-lanes:
	rm -rf $(CHECKS_SIM)/lanes8 && mkdir -p $(CHECKS_SIM)/lanes8
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+SCE_PART_LANES=8 --top-module sce_part_tb --Mdir $(CHECKS_SIM)/lanes8/obj \
	  $$(python3 -c "import json; print(' '.join(json.load(open('designs/sce_part.json'))['files']))") \
	  rtl/macros/*.sv tb/cells/ICGx2_ASAP7_75t_L.sv tb/sce_part_tb.sv > $(CHECKS_SIM)/lanes8/build.log 2>&1 \
	  || { tail -n 20 $(CHECKS_SIM)/lanes8/build.log; exit 1; }
	timeout 600 $(CHECKS_SIM)/lanes8/obj/Vsce_part_tb +test=anchor_rate +period_ns=1.111 \
	  > $(CHECKS_SIM)/lanes8/run.log 2>&1; tail -n 3 $(CHECKS_SIM)/lanes8/run.log
	grep -q "^BENCH PASS" $(CHECKS_SIM)/lanes8/run.log
