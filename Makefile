ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := build/flow
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PART_RTL ?= rtl/part
TOP_RTL ?= rtl/top

OPENROAD := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 8
ROUTE_THREADS ?= 7
ROUTE_OPENROAD := /usr/bin/time -v env QT_QPA_PLATFORM=offscreen SCE_THREADS=$(ROUTE_THREADS) \
  openroad -exit -no_init -threads $(ROUTE_THREADS)
include flow/dont_use.mk

COMMON_TCL := flow/scripts/common.tcl
PART_SDC := constraints/sce_part.sdc constraints/common.sdc
TOP_SDC := constraints/sce_top.sdc constraints/common.sdc
PART_SOURCES = $(sort $(wildcard rtl/common/*.sv $(PART_RTL)/*.sv))
TOP_SOURCES = $(PART_SOURCES) $(sort $(wildcard $(TOP_RTL)/*.sv))
# The top is placed against the partition's placed views, built from its
# clock tree on against the partition's clock-tree views, and signed off
# against the routed partition's views.
PART_PLACE_VIEWS := $(BUILD)/sce_part/sce_part.lef $(BUILD)/sce_part/sce_part_place_slow.lib \
              $(BUILD)/sce_part/sce_part_place_typical.lib $(BUILD)/sce_part/sce_part_place_fast.lib
PART_CTS_VIEWS := $(BUILD)/sce_part/sce_part.lef $(BUILD)/sce_part/sce_part_cts_slow.lib \
              $(BUILD)/sce_part/sce_part_cts_typical.lib $(BUILD)/sce_part/sce_part_cts_fast.lib
PART_VIEWS := $(BUILD)/sce_part/sce_part.lef $(BUILD)/sce_part/sce_part_slow.lib \
              $(BUILD)/sce_part/sce_part_typical.lib $(BUILD)/sce_part/sce_part_fast.lib

# stage OUTPUT, INPUTS, COMMAND: runs COMMAND unless the inputs' contents
# are those of the last successful run.
define stage
	@if scripts/stage.sh fresh $(1) $(2); then :; else \
	  echo "$(notdir $(1)): running"; start=$$(date +%s); mkdir -p $(dir $(1)); \
	  ( $(3) ) > $(basename $(1))$(if $(filter %.gds,$(1)),_gds).log 2>&1 || { tail -n 25 $(basename $(1))$(if $(filter %.gds,$(1)),_gds).log; echo "$(notdir $(1)): failed"; exit 1; }; \
	  scripts/stage.sh record $(1) $(2); \
	  echo "$(notdir $(1)): done in $$(( $$(date +%s) - start )) s"; fi
endef

# synthesis LEVEL: the ORFS synthesis step alone, from a clean start.
define synthesis
mkdir -p $(BUILD)/$(1)/orfs && \
$(MAKE) --no-print-directory -C $(BUILD)/$(1) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(ROOT)/$(BUILD)/$(1)/orfs \
  NUM_CORES=8 "DONT_USE_CELLS=$(DONT_USE)" PART_RTL=$(abspath $(PART_RTL)) TOP_RTL=$(abspath $(TOP_RTL)) \
  clean_synth $(ROOT)/$(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v && \
cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(BUILD)/$(1)/synth.v
endef

.PHONY: synth-part synth-top floorplan-part floorplan-top pdn-part pdn-top \
        global-place-part global-place-top place-part place-top abstract-part \
        report-part report-top ci-flow check-floorplan-part check-floorplan-top \
        abstract-cts-part cts-part hold-part grt-part grt-hold-part route-part final-part gds-part views-part \
        cts-top hold-top grt-top grt-hold-top route-top clock-top eco-part eco-top final-top gds-top picture-top picture-part \
        bump-sources

# PARTITION
synth-part:
	$(call stage,$(BUILD)/sce_part/synth.v,$(PART_SOURCES) flow/sce_part/config.mk flow/dont_use.mk,\
	  $(call synthesis,sce_part))

floorplan-part: synth-part
	$(call stage,$(BUILD)/sce_part/floorplan.odb,$(BUILD)/sce_part/synth.v $(COMMON_TCL) \
	  flow/scripts/floorplan.tcl flow/scripts/scan.tcl flow/sce_part/settings.tcl flow/sce_part/floorplan.tcl,\
	  SCE_LEVEL=sce_part $(OPENROAD) flow/scripts/floorplan.tcl)

pdn-part: floorplan-part
	$(call stage,$(BUILD)/sce_part/pdn.odb,$(BUILD)/sce_part/floorplan.odb $(COMMON_TCL) $(PART_SDC) \
	  flow/scripts/pdn.tcl flow/sce_part/settings.tcl flow/sce_part/pdn.tcl,\
	  SCE_LEVEL=sce_part $(OPENROAD) flow/scripts/pdn.tcl)

global-place-part: pdn-part
	$(call stage,$(BUILD)/sce_part/global_place.odb,$(BUILD)/sce_part/pdn.odb $(COMMON_TCL) $(PART_SDC) \
	  flow/scripts/global_place.tcl flow/scripts/scan.tcl flow/sce_part/settings.tcl flow/sce_part/floorplan.tcl,\
	  SCE_LEVEL=sce_part $(OPENROAD) flow/scripts/global_place.tcl)

place-part: global-place-part
	$(call stage,$(BUILD)/sce_part/place.odb,$(BUILD)/sce_part/global_place.odb $(COMMON_TCL) $(PART_SDC) \
	  flow/scripts/place.tcl flow/sce_part/settings.tcl,\
	  SCE_LEVEL=sce_part $(OPENROAD) flow/scripts/place.tcl)

abstract-part: place-part
	$(call stage,$(BUILD)/sce_part/sce_part.lef,$(BUILD)/sce_part/place.odb $(COMMON_TCL) $(PART_SDC) \
	  flow/scripts/abstract.tcl flow/sce_part/settings.tcl,\
	  for corner in slow typical fast; do \
	    SCE_LEVEL=sce_part SCE_CORNER=$$corner SCE_VIEW_STAGE=place $(OPENROAD) flow/scripts/abstract.tcl || exit 1; done)

cts-part: place-part
	$(call stage,$(BUILD)/sce_part/cts.odb,$(BUILD)/sce_part/place.odb $(COMMON_TCL) $(PART_SDC) \
	  flow/scripts/cts.tcl flow/scripts/clock_leaves.tcl flow/sce_part/settings.tcl flow/sce_part/clock.tcl,\
	  SCE_LEVEL=sce_part $(OPENROAD) flow/scripts/cts.tcl)

abstract-cts-part: hold-part abstract-part
	$(call stage,$(BUILD)/sce_part/sce_part_cts_slow.lib,$(BUILD)/sce_part/hold.odb $(COMMON_TCL) $(PART_SDC) \
	  flow/scripts/abstract.tcl flow/sce_part/settings.tcl flow/sce_part/clock.tcl scripts/same_abstract.sh,\
	  for corner in slow typical fast; do \
	    SCE_LEVEL=sce_part SCE_CORNER=$$corner SCE_VIEW_STAGE=cts $(OPENROAD) flow/scripts/abstract.tcl || exit 1; done && \
	  scripts/same_abstract.sh $(BUILD)/sce_part/sce_part.lef $(BUILD)/sce_part/sce_part_cts.lef)

# Hold at FF, with the fast corner alone loaded (flow/scripts/hold.tcl).
hold-part: cts-part
	$(call stage,$(BUILD)/sce_part/hold.odb,$(BUILD)/sce_part/cts.odb $(COMMON_TCL) $(PART_SDC) \
	  flow/scripts/hold.tcl flow/sce_part/settings.tcl flow/sce_part/clock.tcl,\
	  SCE_LEVEL=sce_part $(OPENROAD) flow/scripts/hold.tcl)

grt-part: hold-part
	$(call stage,$(BUILD)/sce_part/grt.odb,$(BUILD)/sce_part/hold.odb $(COMMON_TCL) $(PART_SDC) \
	  flow/scripts/grt.tcl flow/sce_part/settings.tcl flow/sce_part/clock.tcl flow/sce_part/route.tcl,\
	  SCE_LEVEL=sce_part $(OPENROAD) flow/scripts/grt.tcl)

# Hold at FF again on the global routes, FF alone loaded (flow/scripts/grt_hold.tcl).
grt-hold-part: grt-part
	$(call stage,$(BUILD)/sce_part/grt_hold.odb,$(BUILD)/sce_part/grt.odb $(COMMON_TCL) $(PART_SDC) \
	  flow/scripts/grt_hold.tcl flow/sce_part/settings.tcl flow/sce_part/clock.tcl flow/sce_part/route.tcl,\
	  SCE_LEVEL=sce_part $(OPENROAD) flow/scripts/grt_hold.tcl)

route-part: grt-hold-part
	$(call stage,$(BUILD)/sce_part/route.odb,$(BUILD)/sce_part/grt_hold.odb $(COMMON_TCL) $(PART_SDC) \
	  flow/scripts/route.tcl flow/scripts/fillers.tcl flow/sce_part/settings.tcl flow/sce_part/clock.tcl flow/sce_part/route.tcl,\
	  SCE_LEVEL=sce_part $(ROUTE_OPENROAD) flow/scripts/route.tcl)

# The partition's ECO buffers the long nets of the clock gates' enables on
# the routed database (flow/scripts/eco_buffer.tcl), and final reads it. The
# apply step runs again, up to six times in all, while the router stops on a
# pin that the ECO did not touch (DRT-1231), each time with the nets of every
# such pin so far routed again: the top's stage of closure run R9 stopped so
# on two pins in turn, beside its hold pads.
eco-part: route-part
	$(call stage,$(BUILD)/sce_part/eco.odb,$(BUILD)/sce_part/route.odb $(COMMON_TCL) $(PART_SDC) \
	  flow/scripts/eco_buffer.tcl flow/scripts/fillers.tcl flow/sce_part/settings.tcl flow/sce_part/clock.tcl flow/sce_part/route.tcl flow/sce_part/eco.tcl,\
	  SCE_ECO_STEP=plan SCE_LEVEL=sce_part $(OPENROAD) flow/scripts/eco_buffer.tcl && \
	  { for attempt in 1 2 3 4 5 6; do \
	      SCE_ECO_STEP=apply SCE_LEVEL=sce_part $(OPENROAD) flow/scripts/eco_buffer.tcl && exit 0; done; exit 1; })

final-part: eco-part
	$(call stage,$(BUILD)/sce_part/final.odb,$(BUILD)/sce_part/eco.odb $(COMMON_TCL) $(PART_SDC) \
	  flow/scripts/final.tcl flow/scripts/fillers.tcl flow/sce_part/settings.tcl,\
	  SCE_ROUTED_STAGE=eco SCE_LEVEL=sce_part $(OPENROAD) flow/scripts/final.tcl)

gds-part: final-part
	$(call stage,$(BUILD)/sce_part/final.gds,$(BUILD)/sce_part/final.odb scripts/gds.sh,\
	  scripts/gds.sh sce_part $(BUILD)/sce_part)

# The routed views must keep the abstract that the top was placed against.
views-part: final-part abstract-part
	$(call stage,$(BUILD)/sce_part/sce_part_slow.lib,$(BUILD)/sce_part/final.odb $(COMMON_TCL) $(PART_SDC) \
	  flow/scripts/abstract.tcl flow/sce_part/settings.tcl scripts/same_abstract.sh,\
	  for corner in slow typical fast; do \
	    SCE_LEVEL=sce_part SCE_CORNER=$$corner SCE_VIEW_STAGE=final $(OPENROAD) flow/scripts/abstract.tcl || exit 1; done && \
	  scripts/same_abstract.sh $(BUILD)/sce_part/sce_part.lef $(BUILD)/sce_part/sce_part_final.lef)

report-part: place-part
	$(call stage,$(BUILD)/sce_part/place_timing.rpt,$(BUILD)/sce_part/place.odb $(COMMON_TCL) $(PART_SDC) \
	  flow/scripts/report.tcl flow/sce_part/settings.tcl,\
	  SIGNOFF_MODE=func SCE_LEVEL=sce_part SCE_STAGE=place $(OPENROAD) flow/scripts/report.tcl)

check-floorplan-part: place-part
	SCE_LEVEL=sce_part SCE_STAGE=place $(OPENROAD) scripts/check_floorplan.tcl

# TOP
synth-top:
	$(call stage,$(BUILD)/sce_top/synth.v,$(TOP_SOURCES) flow/sce_top/config.mk flow/sce_top/canonicalize.tcl flow/dont_use.mk,\
	  $(call synthesis,sce_top))

floorplan-top: synth-top abstract-part
	$(call stage,$(BUILD)/sce_top/floorplan.odb,$(BUILD)/sce_top/synth.v $(PART_PLACE_VIEWS) $(COMMON_TCL) \
	  flow/scripts/floorplan.tcl flow/scripts/scan.tcl flow/sce_top/settings.tcl flow/sce_top/floorplan.tcl,\
	  SCE_BLOCK_VIEWS=place SCE_LEVEL=sce_top $(OPENROAD) flow/scripts/floorplan.tcl)

pdn-top: floorplan-top
	$(call stage,$(BUILD)/sce_top/pdn.odb,$(BUILD)/sce_top/floorplan.odb $(PART_PLACE_VIEWS) $(COMMON_TCL) $(TOP_SDC) \
	  flow/scripts/pdn.tcl flow/sce_top/settings.tcl flow/sce_top/pdn.tcl flow/sce_top/bumps.tcl,\
	  SCE_BLOCK_VIEWS=place SCE_LEVEL=sce_top $(OPENROAD) flow/scripts/pdn.tcl)

global-place-top: pdn-top
	$(call stage,$(BUILD)/sce_top/global_place.odb,$(BUILD)/sce_top/pdn.odb $(PART_PLACE_VIEWS) $(COMMON_TCL) $(TOP_SDC) \
	  flow/scripts/global_place.tcl flow/scripts/scan.tcl flow/sce_top/settings.tcl flow/sce_top/floorplan.tcl,\
	  SCE_BLOCK_VIEWS=place SCE_LEVEL=sce_top $(OPENROAD) flow/scripts/global_place.tcl)

place-top: global-place-top
	$(call stage,$(BUILD)/sce_top/place.odb,$(BUILD)/sce_top/global_place.odb $(PART_PLACE_VIEWS) $(COMMON_TCL) $(TOP_SDC) \
	  flow/scripts/place.tcl flow/sce_top/settings.tcl,\
	  SCE_BLOCK_VIEWS=place SCE_LEVEL=sce_top $(OPENROAD) flow/scripts/place.tcl)

report-top: place-top
	$(call stage,$(BUILD)/sce_top/place_timing.rpt,$(BUILD)/sce_top/place.odb $(PART_PLACE_VIEWS) $(COMMON_TCL) $(TOP_SDC) \
	  flow/scripts/report.tcl flow/sce_top/settings.tcl,\
	  SIGNOFF_MODE=func SCE_BLOCK_VIEWS=place SCE_LEVEL=sce_top SCE_STAGE=place $(OPENROAD) flow/scripts/report.tcl)

cts-top: place-top abstract-cts-part
	$(call stage,$(BUILD)/sce_top/cts.odb,$(BUILD)/sce_top/place.odb $(PART_CTS_VIEWS) $(COMMON_TCL) $(TOP_SDC) \
	  flow/scripts/cts.tcl flow/scripts/clock_leaves.tcl flow/scripts/clock_trunk.tcl flow/sce_top/settings.tcl flow/sce_top/clock.tcl,\
	  SCE_BLOCK_VIEWS=cts SCE_LEVEL=sce_top $(OPENROAD) flow/scripts/cts.tcl)

# Hold at FF, with the fast corner alone loaded (flow/scripts/hold.tcl).
hold-top: cts-top
	$(call stage,$(BUILD)/sce_top/hold.odb,$(BUILD)/sce_top/cts.odb $(PART_CTS_VIEWS) $(COMMON_TCL) $(TOP_SDC) \
	  flow/scripts/hold.tcl flow/sce_top/settings.tcl flow/sce_top/clock.tcl,\
	  SCE_BLOCK_VIEWS=cts SCE_LEVEL=sce_top $(OPENROAD) flow/scripts/hold.tcl)

grt-top: hold-top
	$(call stage,$(BUILD)/sce_top/grt.odb,$(BUILD)/sce_top/hold.odb $(PART_CTS_VIEWS) $(COMMON_TCL) $(TOP_SDC) \
	  flow/scripts/grt.tcl flow/sce_top/settings.tcl flow/sce_top/clock.tcl flow/sce_top/route.tcl,\
	  SCE_BLOCK_VIEWS=cts SCE_LEVEL=sce_top $(OPENROAD) flow/scripts/grt.tcl)

grt-hold-top: grt-top
	$(call stage,$(BUILD)/sce_top/grt_hold.odb,$(BUILD)/sce_top/grt.odb $(PART_CTS_VIEWS) $(COMMON_TCL) $(TOP_SDC) \
	  flow/scripts/grt_hold.tcl flow/sce_top/settings.tcl flow/sce_top/clock.tcl flow/sce_top/route.tcl,\
	  SCE_BLOCK_VIEWS=cts SCE_LEVEL=sce_top $(OPENROAD) flow/scripts/grt_hold.tcl)

route-top: grt-hold-top
	$(call stage,$(BUILD)/sce_top/route.odb,$(BUILD)/sce_top/grt_hold.odb $(PART_CTS_VIEWS) $(COMMON_TCL) $(TOP_SDC) \
	  flow/scripts/route.tcl flow/scripts/fillers.tcl flow/sce_top/settings.tcl flow/sce_top/clock.tcl flow/sce_top/route.tcl,\
	  SCE_BLOCK_VIEWS=cts SCE_LEVEL=sce_top $(ROUTE_OPENROAD) flow/scripts/route.tcl)

# The two detailed routes run one after the other unless ROUTES=side-by-side:
# at 8 threads the partition's peaked at about 29 GB and the top's at about
# 20 GB, and together they ran out of 47 GB with no swap (the partition's was
# killed by the kernel in release attempt R1). Each detailed route runs on
# ROUTE_THREADS threads under /usr/bin/time -v, whose peak resident size
# ends the stage's log.
ROUTES ?= ordered
ifneq ($(ROUTES),side-by-side)
route-top: | route-part
endif

# The top's clock ECO stage (flow/scripts/clock_eco.tcl) edits the routed
# clock tree as flow/sce_top/clock_eco.tcl says, in the functional mode, and
# routes the touched nets again. It runs again, up to six times in all, while
# the router stops on a pin that it did not touch (DRT-1231).
clock-top: route-top
	$(call stage,$(BUILD)/sce_top/clock.odb,$(BUILD)/sce_top/route.odb $(PART_CTS_VIEWS) $(COMMON_TCL) $(TOP_SDC) \
	  flow/scripts/clock_eco.tcl flow/scripts/fillers.tcl flow/sce_top/settings.tcl flow/sce_top/clock.tcl flow/sce_top/route.tcl flow/sce_top/clock_eco.tcl,\
	  for attempt in 1 2 3 4 5 6; do \
	    SIGNOFF_MODE=func SCE_BLOCK_VIEWS=cts SCE_LEVEL=sce_top $(OPENROAD) flow/scripts/clock_eco.tcl && exit 0; done; exit 1)

# The top's ECO stage (flow/scripts/eco_buffer.tcl) sizes up the small
# synthesis buffers of failing setup paths and pads the register data pins of
# its FF hold misses, timed on FF alone in a step of its own (plan_hold). It
# starts from the clock ECO's database.
eco-top: clock-top
	$(call stage,$(BUILD)/sce_top/eco.odb,$(BUILD)/sce_top/clock.odb $(PART_CTS_VIEWS) $(COMMON_TCL) $(TOP_SDC) \
	  flow/scripts/eco_buffer.tcl flow/scripts/fillers.tcl flow/sce_top/settings.tcl flow/sce_top/clock.tcl flow/sce_top/route.tcl flow/sce_top/eco.tcl,\
	  SCE_ECO_STEP=plan SCE_ECO_FROM=clock SCE_BLOCK_VIEWS=cts SCE_LEVEL=sce_top $(OPENROAD) flow/scripts/eco_buffer.tcl && \
	  SCE_ECO_STEP=plan_hold SCE_ECO_FROM=clock SCE_BLOCK_VIEWS=cts SCE_LEVEL=sce_top $(OPENROAD) flow/scripts/eco_buffer.tcl && \
	  { for attempt in 1 2 3 4 5 6; do \
	      SCE_ECO_STEP=apply SCE_ECO_FROM=clock SCE_BLOCK_VIEWS=cts SCE_LEVEL=sce_top $(OPENROAD) flow/scripts/eco_buffer.tcl && exit 0; done; exit 1; })

final-top: eco-top
	$(call stage,$(BUILD)/sce_top/final.odb,$(BUILD)/sce_top/eco.odb $(PART_CTS_VIEWS) $(COMMON_TCL) $(TOP_SDC) \
	  flow/scripts/final.tcl flow/scripts/fillers.tcl flow/sce_top/settings.tcl,\
	  SCE_ROUTED_STAGE=eco SCE_BLOCK_VIEWS=cts SCE_LEVEL=sce_top $(OPENROAD) flow/scripts/final.tcl)

gds-top: final-top gds-part
	$(call stage,$(BUILD)/sce_top/final.gds,$(BUILD)/sce_top/final.odb $(BUILD)/sce_part/final.gds scripts/gds.sh,\
	  scripts/gds.sh sce_top $(BUILD)/sce_top $(BUILD)/sce_part/final.gds)

# The layout picture of the routed top in doc/, written by report.tcl.
picture-top: final-top
	SIGNOFF_MODE=func SCE_BLOCK_VIEWS=cts SCE_LEVEL=sce_top SCE_STAGE=final $(OPENROAD) flow/scripts/report.tcl \
	  > $(BUILD)/sce_top/picture.log 2>&1
	convert $(BUILD)/sce_top_final.png -resize 1000x -colors 64 doc/layout.png

# The layout picture of the routed partition in doc/.
picture-part: final-part
	SIGNOFF_MODE=func SCE_LEVEL=sce_part SCE_STAGE=final $(OPENROAD) flow/scripts/report.tcl \
	  > $(BUILD)/sce_part/picture.log 2>&1
	convert $(BUILD)/sce_part_final.png -resize 1000x -colors 64 doc/layout_part.png

# The bump feed points at the end of signoff/sce_top.toml, from the top's grid.
bump-sources: pdn-top
	SCE_DB=$(BUILD)/sce_top/pdn.odb SCE_OUTPUT=$(BUILD)/sce_top/bump_sources.toml $(OPENROAD) scripts/bump_sources.tcl
	sed -n '1,/^# Written by make bump-sources/p' signoff/sce_top.toml > $(BUILD)/sce_top/sce_top.toml
	cat $(BUILD)/sce_top/bump_sources.toml >> $(BUILD)/sce_top/sce_top.toml
	mv $(BUILD)/sce_top/sce_top.toml signoff/sce_top.toml

check-floorplan-top: place-top
	SCE_BLOCK_VIEWS=place SCE_LEVEL=sce_top SCE_STAGE=place $(OPENROAD) scripts/check_floorplan.tcl

# CI
# The partition through global placement, held to its constraints, its
# placement and its supply grid.
ci-flow: global-place-part
	for mode in flow func shift; do \
	  SIGNOFF_MODE=$$mode SCE_LEVEL=sce_part SCE_STAGE=global_place \
	    $(OPENROAD) flow/scripts/check_stage.tcl || exit 1; done

# PROTOCOL MODELS
# Both Murphi models, outside CI. Each must end in under five minutes.
MODELS := lookup_messages cache_pipeline

model:
	mkdir -p $(BUILD)/model
	for name in $(MODELS); do \
	  rumur --threads 2 $$( [ $$name = cache_pipeline ] && echo --pack-state off ) \
	    -o $(BUILD)/model/$$name.c protocol/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(BUILD)/model/$$name $(BUILD)/model/$$name.c -lpthread || exit 1; \
	  timeout 300 $(BUILD)/model/$$name || exit 1; done

.PHONY: model

# OWN CHECKS
include $(wildcard mk/*.mk)

# SIGN-OFF
# Both levels to GDS, the sign-off command on each, then our own checks.
# Under make -j the partition's sign-off runs beside the top's build, and
# the checks that read only the final databases beside the top's sign-off;
# the top's run comes after the partition's, since its levels check reads
# that run, and the IR sum after both. Every check runs whatever an earlier
# one gave: each writes its exit code to build/signoff_status/, and the
# signoff target fails if any is not 0.
# The command refuses --record together with --release, since a release
# compares its figures with the record. The release run is therefore
# make -j4 signoff ROUTES=side-by-side SIGNOFF_FLAGS=--record, and then
# signoff run signoff/NAME.toml --release --out build/signoff/release_NAME
# on each level.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS_PART ?= 6
SIGNOFF_JOBS_TOP ?= 10
STATUS := build/signoff_status
OWN_CHECKS := flat-timing targets-part targets-top check-pin-tables \
  scan-shift-part scan-shift-top reset-x-part reset-x-top

.PHONY: signoff signoff-part signoff-top signoff-own signoff-ir

signoff-part: gds-part views-part
	@mkdir -p $(STATUS)
	signoff run signoff/sce_part.toml -j $(SIGNOFF_JOBS_PART) $(SIGNOFF_FLAGS); echo $$? > $(STATUS)/sce_part

signoff-top: gds-top views-part signoff-part
	@mkdir -p $(STATUS)
	signoff run signoff/sce_top.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS); echo $$? > $(STATUS)/sce_top

signoff-own: gds-top views-part
	@mkdir -p $(STATUS)
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check; echo $$? > $(STATUS)/$$check; done

signoff-ir: signoff-part signoff-top
	$(MAKE) --no-print-directory ir-sum; echo $$? > $(STATUS)/ir-sum

signoff: signoff-part signoff-top signoff-own signoff-ir
	@status=0; for file in $(STATUS)/*; do \
	  echo "$$(basename $$file): exit $$(cat $$file)"; [ "$$(cat $$file)" = 0 ] || status=1; done; \
	  [ $$(ls $(STATUS) | wc -l) = 11 ] || { echo "signoff: not every check wrote its status"; status=1; }; \
	  exit $$status
