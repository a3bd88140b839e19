# LAYOUT TARGETS
# The database is a make variable so that the targets can be read at the
# placed or clock tree stage before final.odb exists (TARGETS_DB=place.odb).
TARGETS_DB ?= final.odb
SLVT_LIMIT ?= 28
CHANNEL_LIMIT ?= 12
UTILIZATION_TOLERANCE ?= 3
IR_LIMIT ?= 3
IR_PART_REPORT ?= build/signoff/sce_part/report.json
IR_TOP_REPORT ?= build/signoff/sce_top/report.json
TARGETS_BUILD := build/checks_targets

.PHONY: targets-part targets-top ir-sum

targets-part targets-top: targets-%:
	@mkdir -p $(TARGETS_BUILD)
	set -o pipefail; SCE_LEVEL=sce_$* TARGETS_DB=$(TARGETS_DB) SLVT_LIMIT=$(SLVT_LIMIT) \
	  CHANNEL_LIMIT=$(CHANNEL_LIMIT) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 scripts/targets/layout.tcl \
	  2>&1 | tee $(TARGETS_BUILD)/sce_$*.log

ir-sum:
	@mkdir -p $(TARGETS_BUILD)
	set -o pipefail; python3 scripts/targets/ir_sum.py --part $(IR_PART_REPORT) --top $(IR_TOP_REPORT) \
	  --limit $(IR_LIMIT) 2>&1 | tee $(TARGETS_BUILD)/ir_sum.log
