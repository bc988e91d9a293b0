# Bit-to-tone mapper build

include tools/tools.mk

ifeq ($(strip $(PNR)),)
$(error tools/tools.mk must set PNR to the place-and-route executable)
endif

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD := build
PARTITION_NETLIST ?= $(SYNTH_DIR)/tone_partition/synth.v
TOP_NETLIST ?= $(SYNTH_DIR)/tone_mapper/synth.v

export FLOW_THREADS := $(THREADS)
export FLOW_LIB_DIR := $(abspath $(KIT_LIB_DIR))

FLOW_LIBRARY := $(filter-out flow/lib/image.tcl flow/lib/abstract.tcl flow/lib/layout.tcl,$(wildcard flow/lib/*.tcl))
SCAN_LIBRARY := $(wildcard flow/scan/*.tcl)
GRADED := $(KIT_DIR)/graded

.DEFAULT_GOAL := all
.PHONY: all floorplan-partition place-partition detail-partition abstract-partition \
        floorplan-top place-top detail-top check-floorplan test-check-floorplan images

all: detail-partition detail-top

# Stage runs
#
# Each stage keeps a digest of its inputs and is run again only when the digest
# changes, so a rebuilt input with the same content costs nothing.

define digest
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "digest: $@ changed"; fi
endef

# $(1) level, $(2) stage, $(3) script, $(4) extra environment, $(5) log name
define run_stage
	@echo "stage: $(1) $(2)"
	@mkdir -p $(BUILD)/$(1)/$(2)
	env FLOW_LEVEL=$(1) FLOW_BUILD=$(abspath $(BUILD)/$(1)) $(4) \
	  $(PNR) -no_init -no_splash -exit -threads $(THREADS) $(3) 2>&1 | tee $(BUILD)/$(1)/$(2)/$(or $(5),stage).log
endef

# Partition

PARTITION := $(BUILD)/tone_partition
PARTITION_SDC := constraints/tone_partition.sdc
PARTITION_ENV := FLOW_NETLIST=$(abspath $(PARTITION_NETLIST)) FLOW_SDC=$(abspath $(PARTITION_SDC))
PARTITION_COMMON := $(FLOW_LIBRARY) flow/tone_partition/setup.tcl $(PARTITION_SDC) $(GRADED)

$(PARTITION)/floorplan/inputs.sha: $(PARTITION_NETLIST) $(PARTITION_COMMON) \
    flow/tone_partition/floorplan.tcl flow/tone_partition/pdn.tcl flow/scan/swap.tcl FORCE
	$(call digest,$(PARTITION_ENV))

$(PARTITION)/floorplan/design.odb: $(PARTITION)/floorplan/inputs.sha
	$(call run_stage,tone_partition,floorplan,flow/tone_partition/floorplan.tcl,$(PARTITION_ENV))

$(PARTITION)/scan/inputs.sha: $(PARTITION)/floorplan/design.odb $(PARTITION_COMMON) $(SCAN_LIBRARY) FORCE
	$(call digest,$(PARTITION_ENV))

$(PARTITION)/scan/design.odb: $(PARTITION)/scan/inputs.sha
	$(call run_stage,tone_partition,scan,flow/scan/insert.tcl,$(PARTITION_ENV))

$(PARTITION)/global_place/inputs.sha: $(PARTITION)/scan/design.odb $(PARTITION_COMMON) $(SCAN_LIBRARY) \
    flow/tone_partition/place.tcl FORCE
	$(call digest,$(PARTITION_ENV))

$(PARTITION)/global_place/design.odb: $(PARTITION)/global_place/inputs.sha
	$(call run_stage,tone_partition,global_place,flow/tone_partition/place.tcl,$(PARTITION_ENV) FLOW_STEP=global_place)

$(PARTITION)/detail_place/inputs.sha: $(PARTITION)/global_place/design.odb $(PARTITION_COMMON) \
    flow/tone_partition/place.tcl FORCE
	$(call digest,$(PARTITION_ENV))

$(PARTITION)/detail_place/design.odb: $(PARTITION)/detail_place/inputs.sha
	$(call run_stage,tone_partition,detail_place,flow/tone_partition/place.tcl,$(PARTITION_ENV) FLOW_STEP=detail_place)

floorplan-partition: $(PARTITION)/floorplan/design.odb
place-partition: $(PARTITION)/global_place/design.odb
detail-partition: $(PARTITION)/detail_place/design.odb

# Partition views for the top, one corner a session

$(PARTITION)/abstract/inputs.sha: $(PARTITION)/detail_place/design.odb $(PARTITION_COMMON) \
    flow/lib/abstract.tcl FORCE
	$(call digest,$(PARTITION_ENV))

$(PARTITION)/abstract/tone_partition.lef: $(PARTITION)/abstract/inputs.sha
	$(call run_stage,tone_partition,abstract,flow/lib/abstract.tcl,$(PARTITION_ENV) FLOW_CORNER=TT,TT)
	$(call run_stage,tone_partition,abstract,flow/lib/abstract.tcl,$(PARTITION_ENV) FLOW_CORNER=FF_eol,FF_eol)
	$(call run_stage,tone_partition,abstract,flow/lib/abstract.tcl,$(PARTITION_ENV) FLOW_CORNER=SS_eol,SS_eol)

$(PARTITION)/abstract/tone_partition_SS_eol.lib: $(PARTITION)/abstract/tone_partition.lef ;

abstract-partition: $(PARTITION)/abstract/tone_partition.lef

# Top

TOP := $(BUILD)/tone_mapper
TOP_SDC := constraints/tone_mapper.sdc
TOP_ENV := FLOW_NETLIST=$(abspath $(TOP_NETLIST)) FLOW_SDC=$(abspath $(TOP_SDC)) \
           FLOW_PARTITION=$(abspath $(PARTITION)/abstract)
TOP_COMMON := $(FLOW_LIBRARY) flow/tone_mapper/setup.tcl $(TOP_SDC) $(GRADED) \
              $(PARTITION)/abstract/tone_partition.lef $(PARTITION)/abstract/tone_partition_SS_eol.lib

$(TOP)/floorplan/inputs.sha: $(TOP_NETLIST) $(TOP_COMMON) \
    flow/tone_mapper/floorplan.tcl flow/tone_mapper/pdn.tcl flow/scan/swap.tcl FORCE
	$(call digest,$(TOP_ENV))

$(TOP)/floorplan/design.odb: $(TOP)/floorplan/inputs.sha
	$(call run_stage,tone_mapper,floorplan,flow/tone_mapper/floorplan.tcl,$(TOP_ENV))

$(TOP)/scan/inputs.sha: $(TOP)/floorplan/design.odb $(TOP_COMMON) $(SCAN_LIBRARY) FORCE
	$(call digest,$(TOP_ENV))

$(TOP)/scan/design.odb: $(TOP)/scan/inputs.sha
	$(call run_stage,tone_mapper,scan,flow/scan/insert.tcl,$(TOP_ENV))

$(TOP)/global_place/inputs.sha: $(TOP)/scan/design.odb $(TOP_COMMON) $(SCAN_LIBRARY) \
    flow/tone_mapper/place.tcl FORCE
	$(call digest,$(TOP_ENV))

$(TOP)/global_place/design.odb: $(TOP)/global_place/inputs.sha
	$(call run_stage,tone_mapper,global_place,flow/tone_mapper/place.tcl,$(TOP_ENV) FLOW_STEP=global_place)

$(TOP)/detail_place/inputs.sha: $(TOP)/global_place/design.odb $(TOP_COMMON) \
    flow/tone_mapper/place.tcl FORCE
	$(call digest,$(TOP_ENV))

$(TOP)/detail_place/design.odb: $(TOP)/detail_place/inputs.sha
	$(call run_stage,tone_mapper,detail_place,flow/tone_mapper/place.tcl,$(TOP_ENV) FLOW_STEP=detail_place)

floorplan-top: $(TOP)/floorplan/design.odb
place-top: $(TOP)/global_place/design.odb
detail-top: $(TOP)/detail_place/design.odb

# Floorplan and scan targets

check-floorplan: $(PARTITION)/global_place/design.odb test-check-floorplan
	python3 scripts/check_floorplan.py --level tone_partition --def $(PARTITION)/global_place/design.def
	@if [ -f $(TOP)/detail_place/design.def ]; then \
	  python3 scripts/check_floorplan.py --level tone_mapper --def $(TOP)/detail_place/design.def \
	    --lef $(PARTITION)/abstract/tone_partition.lef; \
	else \
	  echo "check_floorplan: the top is not placed, so only the partition was checked"; \
	fi

test-check-floorplan: $(PARTITION)/global_place/design.odb
	PLACED_DEF=$(PARTITION)/global_place/design.def python3 scripts/test_check_floorplan.py

# Layout pictures, drawn by the open tool from the placed DEF

IMAGE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef $(abspath $(PARTITION)/abstract/tone_partition.lef)

# The viewer leaves out cells smaller than a few pixels, so draw at four times the size beside the DEF and shrink
define draw
	@mkdir -p $(dir $(2))
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1600 IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(abspath $(1)) \
	  IMAGE_PNG=$(abspath $(dir $(1)))/layout.png openroad -no_init -no_splash -exit flow/lib/image.tcl 2>&1 | tail -1
	magick $(dir $(1))layout.png -filter Box -resize 400x -strip -colors 64 $(2)
	@echo "image: shrank $(2) to 400 px"
endef

images: $(PARTITION)/detail_place/design.odb $(TOP)/detail_place/design.odb
	$(call draw,$(PARTITION)/detail_place/design.def,doc/images/tone_partition.png)
	$(call draw,$(TOP)/detail_place/design.def,doc/images/tone_mapper.png)

# Scan shift simulation of each placed level

SCAN_SHIFT := python3 scripts/scan_shift.py --simulator $(abspath tools/scan_sim.sh) --liberty $(TYPICAL_LIBS)

.PHONY: scan-shift-partition scan-shift-top scan-shift-selftest

scan-shift-partition: $(PARTITION)/global_place/design.odb
	$(SCAN_SHIFT) --netlist $(PARTITION)/global_place/design.v --expect-chains 8 --work $(BUILD)/scan/tone_partition

# The partitions are empty blocks here, so only the top's own chains are simulated
scan-shift-top: $(TOP)/detail_place/design.odb
	$(SCAN_SHIFT) --netlist $(TOP)/detail_place/design.v --expect-chains 4 --work $(BUILD)/scan/tone_mapper

scan-shift-selftest: $(PARTITION)/global_place/design.odb
	$(SCAN_SHIFT) --selftest --netlist $(PARTITION)/global_place/design.v --work $(BUILD)/scan/selftest

# Whole sign-off of every level, with the project's own checks
# The partition runs first, because the top's level check reads the partition's verdict.

.PHONY: signoff own-checks
signoff: final-partition abstract-partition detail-top own-checks
	signoff run signoff/tone_partition.toml -j $(THREADS)
	signoff run signoff/tone_mapper.toml -j $(THREADS)

own-checks: check-floorplan scan-shift-partition scan-shift-top scan-shift-selftest
	python3 scripts/check_floorplan.py --level tone_partition --routed --def $(PARTITION)/final/design.def
	sh tools/xcheck.sh

# Landing checks, as continuous integration runs them

.PHONY: ci
ci:
	bash scripts/ci.sh

# Partition clock tree, routing and GDS

.PHONY: cts-partition route-partition final-partition

PARTITION_LAYOUT := $(PARTITION_COMMON) flow/lib/floorplan.tcl flow/lib/layout.tcl

$(PARTITION)/cts/inputs.sha: $(PARTITION)/detail_place/design.odb $(PARTITION_LAYOUT) \
    flow/tone_partition/clock.tcl FORCE
	$(call digest,$(PARTITION_ENV))

$(PARTITION)/cts/design.odb: $(PARTITION)/cts/inputs.sha
	$(call run_stage,tone_partition,cts,flow/tone_partition/clock.tcl,$(PARTITION_ENV))

$(PARTITION)/route/inputs.sha: $(PARTITION)/cts/design.odb $(PARTITION_LAYOUT) flow/tone_partition/route.tcl \
    tools/hooks/clock_trunks.tcl FORCE
	$(call digest,$(PARTITION_ENV))

$(PARTITION)/route/design.odb: $(PARTITION)/route/inputs.sha
	$(call run_stage,tone_partition,route,flow/tone_partition/route.tcl,$(PARTITION_ENV) FLOW_HOOKS=$(abspath tools/hooks))

$(PARTITION)/final/inputs.sha: $(PARTITION)/route/design.odb $(PARTITION_LAYOUT) flow/tone_partition/final.tcl FORCE
	$(call digest,$(PARTITION_ENV))

$(PARTITION)/final/design.odb: $(PARTITION)/final/inputs.sha
	$(call run_stage,tone_partition,final,flow/tone_partition/final.tcl,$(PARTITION_ENV))

# The bank macros have no drawn layout, so they stay black boxes in the GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PARTITION_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
PARTITION_CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(PARTITION)/final/tone_partition.gds: $(PARTITION)/final/design.odb flow/lib/gds_merge.py
	@echo "stage: tone_partition gds"
	klayout -zz -rd design=tone_partition -rd def_file=$(PARTITION)/final/design.def \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(PARTITION_LEFS)" -rd cells="$(PARTITION_CELL_GDS)" \
	  -rd allow_empty='fakeram_256x64' -rd gds_file=$@ -r flow/lib/gds_merge.py 2>&1 | tee $(PARTITION)/final/gds.log

$(PARTITION)/final/layout.png: $(PARTITION)/final/design.odb
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1600 IMAGE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef" \
	  IMAGE_DEF=$(abspath $(PARTITION)/final/design.def) \
	  IMAGE_PNG=$(abspath $@) openroad -no_init -no_splash -exit flow/lib/image.tcl 2>&1 | tail -1

cts-partition: $(PARTITION)/cts/design.odb
route-partition: $(PARTITION)/route/design.odb
final-partition: $(PARTITION)/final/tone_partition.gds $(PARTITION)/final/layout.png

# Top clock tree and routing

.PHONY: cts-top route-top

TOP_LAYOUT := $(TOP_COMMON) flow/lib/floorplan.tcl flow/lib/layout.tcl
TOP_LAYOUT_ENV := $(TOP_ENV) FLOW_PARTITION_METRICS=$(abspath $(PARTITION)/final/metrics.txt)

$(TOP)/cts/inputs.sha: $(TOP)/detail_place/design.odb $(PARTITION)/final/design.odb $(TOP_LAYOUT) \
    flow/tone_mapper/clock.tcl FORCE
	$(call digest,$(TOP_LAYOUT_ENV))

$(TOP)/cts/design.odb: $(TOP)/cts/inputs.sha
	$(call run_stage,tone_mapper,cts,flow/tone_mapper/clock.tcl,$(TOP_LAYOUT_ENV))

$(TOP)/route/inputs.sha: $(TOP)/cts/design.odb $(TOP_LAYOUT) flow/tone_mapper/route.tcl \
    tools/hooks/clock_trunks.tcl FORCE
	$(call digest,$(TOP_LAYOUT_ENV))

$(TOP)/route/design.odb: $(TOP)/route/inputs.sha
	$(call run_stage,tone_mapper,route,flow/tone_mapper/route.tcl,$(TOP_LAYOUT_ENV) FLOW_HOOKS=$(abspath tools/hooks))

cts-top: $(TOP)/cts/design.odb
route-top: $(TOP)/route/design.odb
