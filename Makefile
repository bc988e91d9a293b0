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

FLOW_LIBRARY := $(filter-out flow/lib/image.tcl flow/lib/abstract.tcl flow/lib/layout.tcl flow/lib/route.tcl,\
                  $(wildcard flow/lib/*.tcl))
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
    flow/tone_partition/floorplan.tcl flow/tone_partition/pins.tcl flow/tone_partition/pdn.tcl flow/scan/swap.tcl FORCE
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
# The views come from the routed partition and carry its clock insertion. Continuous integration routes nothing,
# so it writes them from the placement with ABSTRACT_SOURCE=detail_place, whose clock is ideal.

ABSTRACT_SOURCE ?= final
ABSTRACT_ENV := $(PARTITION_ENV) FLOW_VIEW_SOURCE=$(ABSTRACT_SOURCE)

$(PARTITION)/abstract/inputs.sha: $(PARTITION)/$(ABSTRACT_SOURCE)/design.odb $(PARTITION_COMMON) \
    flow/lib/abstract.tcl FORCE
	$(call digest,$(ABSTRACT_ENV))

$(PARTITION)/abstract/tone_partition.lef: $(PARTITION)/abstract/inputs.sha
	$(call run_stage,tone_partition,abstract,flow/lib/abstract.tcl,$(ABSTRACT_ENV) FLOW_CORNER=TT,TT)
	$(call run_stage,tone_partition,abstract,flow/lib/abstract.tcl,$(ABSTRACT_ENV) FLOW_CORNER=FF_eol,FF_eol)
	$(call run_stage,tone_partition,abstract,flow/lib/abstract.tcl,$(ABSTRACT_ENV) FLOW_CORNER=SS_eol,SS_eol)

$(PARTITION)/abstract/tone_partition_SS_eol.lib: $(PARTITION)/abstract/tone_partition.lef ;

abstract-partition: $(PARTITION)/abstract/tone_partition.lef

# Top

TOP := $(BUILD)/tone_mapper
TOP_SDC := constraints/tone_mapper.sdc
# SPINE_WIDTH in um stands in for the floorplan's own width, for trials at global route
SPINE_WIDTH ?=
TOP_ENV := FLOW_NETLIST=$(abspath $(TOP_NETLIST)) FLOW_SDC=$(abspath $(TOP_SDC)) \
           FLOW_PARTITION=$(abspath $(PARTITION)/abstract) FLOW_SPINE_WIDTH=$(SPINE_WIDTH)
TOP_COMMON := $(FLOW_LIBRARY) flow/tone_mapper/setup.tcl $(TOP_SDC) $(GRADED) \
              $(PARTITION)/abstract/tone_partition.lef $(PARTITION)/abstract/tone_partition_SS_eol.lib

$(TOP)/floorplan/inputs.sha: $(TOP_NETLIST) $(TOP_COMMON) \
    flow/tone_mapper/floorplan.tcl flow/tone_mapper/pins.tcl flow/tone_mapper/pdn.tcl flow/scan/swap.tcl FORCE
	$(call digest,$(TOP_ENV))

$(TOP)/floorplan/design.odb: $(TOP)/floorplan/inputs.sha
	$(call run_stage,tone_mapper,floorplan,flow/tone_mapper/floorplan.tcl,$(TOP_ENV))

$(TOP)/scan/inputs.sha: $(TOP)/floorplan/design.odb $(TOP_COMMON) $(SCAN_LIBRARY) FORCE
	$(call digest,$(TOP_ENV))

$(TOP)/scan/design.odb: $(TOP)/scan/inputs.sha
	$(call run_stage,tone_mapper,scan,flow/scan/insert.tcl,$(TOP_ENV))

$(TOP)/global_place/inputs.sha: $(TOP)/scan/design.odb $(TOP_COMMON) $(SCAN_LIBRARY) \
    flow/tone_mapper/place.tcl flow/lib/layout.tcl FORCE
	$(call digest,$(TOP_ENV))

$(TOP)/global_place/design.odb: $(TOP)/global_place/inputs.sha
	$(call run_stage,tone_mapper,global_place,flow/tone_mapper/place.tcl,$(TOP_ENV) FLOW_STEP=global_place)

$(TOP)/detail_place/inputs.sha: $(TOP)/global_place/design.odb $(TOP_COMMON) \
    flow/tone_mapper/place.tcl flow/lib/layout.tcl tools/hooks/sizing_repair.tcl FORCE
	$(call digest,$(TOP_ENV) FLOW_HOOKS=$(abspath tools/hooks))

$(TOP)/detail_place/design.odb: $(TOP)/detail_place/inputs.sha
	$(call run_stage,tone_mapper,detail_place,flow/tone_mapper/place.tcl,$(TOP_ENV) FLOW_HOOKS=$(abspath tools/hooks) FLOW_STEP=detail_place)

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

images: $(PARTITION)/detail_place/design.odb $(PARTITION)/final/layout.png $(TOP)/final/layout.png
	$(call draw,$(PARTITION)/detail_place/design.def,doc/images/tone_partition.png)
	magick $(PARTITION)/final/layout.png -filter Box -resize 400x -strip -colors 64 doc/images/tone_partition_routed.png
	magick $(TOP)/final/layout.png -filter Box -resize 400x -strip -colors 64 doc/images/tone_mapper.png
	@echo "image: shrank the routed pictures of both levels to 400 px"

# Scan shift simulation of each placed level

SCAN_SHIFT := python3 scripts/scan_shift.py --simulator $(abspath tools/scan_sim.sh) --liberty $(TYPICAL_LIBS)

.PHONY: scan-shift-partition scan-shift-top scan-shift-selftest

scan-shift-partition: $(PARTITION)/global_place/design.odb
	$(SCAN_SHIFT) --netlist $(PARTITION)/global_place/design.v --expect-chains 8 --work $(BUILD)/scan/tone_partition

# Put the partitions' routed netlist in place, so that all 36 chains are shifted from the top's ports
SCAN_PARTITION_NETLIST ?= $(PARTITION)/final/design.v

scan-shift-top: $(TOP)/detail_place/design.odb
	$(SCAN_SHIFT) --netlist $(TOP)/detail_place/design.v --block-netlist $(SCAN_PARTITION_NETLIST) \
	  --expect-chains 36 --work $(BUILD)/scan/tone_mapper

scan-shift-selftest: $(PARTITION)/global_place/design.odb
	$(SCAN_SHIFT) --selftest --netlist $(PARTITION)/global_place/design.v --work $(BUILD)/scan/selftest

# Clock gate check of the unit benches on patched copies of the RTL

.PHONY: gate-selftest
gate-selftest:
	sh tests/gate_selftest.sh partition top

# Whole sign-off of every level, with the project's own checks
# The partition runs first, because the top's level check reads the partition's verdict.

.PHONY: signoff own-checks release record
SIGNOFF_FLAGS ?=

signoff: final-partition abstract-partition handoff-partition final-top
	status=0; \
	signoff run signoff/tone_partition.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/tone_mapper.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Release: both whole runs under the release bars, the own checks, then both hand-off sets and their read-back
# checks, which run even when sign-off fails so that every result is seen
release:
	status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

# Renew runs/signoff.csv from what is built, after the release run of the same build
record:
	signoff run signoff/tone_partition.toml -j $(THREADS) --record
	signoff run signoff/tone_mapper.toml -j $(THREADS) --record

# Own checks of the finished levels
# Each check runs on what is built, and a check whose input is missing fails.

OWN_CHECKS := $(BUILD)/own_checks
OWN_PARTITION_DEF ?= $(PARTITION)/final/design.def
OWN_PARTITION_NETLIST ?= $(PARTITION)/final/design.v
OWN_PARTITION_LEF ?= $(PARTITION)/abstract/tone_partition.lef
OWN_TOP_DEF ?= $(TOP)/final/design.def
OWN_TOP_NETLIST ?= $(TOP)/final/design.v

comma := ,

# Stop a check at once on a missing input
need = { test -f $(1) || { echo "own check: FAIL, cannot read $(1)"; false; }; }

# $(1) check, $(2) command, $(3) pattern of the lines that form its summary
define own_check
	@echo "own check: $(1)"
	@if ( $(2) ) 2>&1 | tee $(OWN_CHECKS)/$(1).log; then verdict=PASS; else verdict=FAIL; fi; \
	  summary=$$(grep -E '$(3)|own check: FAIL' $(OWN_CHECKS)/$(1).log | awk '{ printf "%s%s", (NR > 1 ? "; " : ""), $$0 }'); \
	  printf '%-30s %s  %s\n' $(1) $$verdict "$$summary" >> $(OWN_CHECKS)/summary.txt; \
	  echo "own check: $(1) $$verdict"
endef

own-checks:
	@rm -rf $(OWN_CHECKS) && mkdir -p $(OWN_CHECKS)
	$(call own_check,floorplan_partition,$(call need,$(OWN_PARTITION_DEF)) && python3 scripts/check_floorplan.py \
	  --level tone_partition --routed --def $(OWN_PARTITION_DEF),from |FAIL|utilization:|SLVT share)
	$(call own_check,floorplan_top,$(call need,$(OWN_TOP_DEF)) && python3 scripts/check_floorplan.py \
	  --level tone_mapper --routed --def $(OWN_TOP_DEF) --lef $(OWN_PARTITION_LEF),from |FAIL|SLVT share|partition channels)
	$(call own_check,scan_shift_partition,$(SCAN_SHIFT) --netlist $(OWN_PARTITION_NETLIST) --expect-chains 8 \
	  --work $(OWN_CHECKS)/scan_partition,^SCAN)
	$(call own_check,scan_shift_top,$(call need,$(OWN_TOP_NETLIST)) && $(SCAN_SHIFT) --netlist $(OWN_TOP_NETLIST) \
	  --block-netlist $(OWN_PARTITION_NETLIST) --expect-chains 36 --work $(OWN_CHECKS)/scan_top,^SCAN)
	$(call own_check,flat_timing,$(MAKE) --no-print-directory flat-timing,^FLAT TIMING)
	$(call own_check,skew_insertion,python3 scripts/flat_timing.py clocks $(FLAT_DIR)/func_SS_eol \
	  $(FLAT_DIR)/func_TT $(FLAT_DIR)/func_FF_eol,^CLOCK TREE)
	$(call own_check,clock_trunk_layers,$(MAKE) --no-print-directory trunk-layers,trunk_layers: (reading \S+def|(PASS|FAIL)$(comma)))
	$(call own_check,clock_trunk_spacing,$(MAKE) --no-print-directory trunk-spacing test-trunk-spacing,trunk_spacing: (reading \S+def|(PASS|FAIL)$(comma))|^[0-9]+ passed)
	$(call own_check,macro_clocks_partition,$(MAKE) --no-print-directory test-macro-clocks && \
	  python3 scripts/macro_clock_check.py --def $(OWN_PARTITION_DEF) --expect 8,^MACRO CLOCKS|^[0-9]+ passed)
	$(call own_check,macro_clocks_top,python3 scripts/macro_clock_check.py --def $(OWN_TOP_DEF) --expect 4,^MACRO CLOCKS)
	$(call own_check,xcheck,XCHECK_DIR=$(OWN_CHECKS)/xcheck sh tools/xcheck.sh,^XCHECK PASS|xcheck: FAIL)
	@echo "own checks, as the lines to carry into signoff/pending:"
	@cat $(OWN_CHECKS)/summary.txt
	@! grep -q '^[a-z_]* *FAIL ' $(OWN_CHECKS)/summary.txt

# Cell inventory of both levels, by RTL unit and by what the layout added
# It reads what is built and builds nothing, so a level that is not routed fails.

AREA := $(BUILD)/area
AREA_PLATFORM = $(FLOW_HOME)/platforms/asap7/lef
INVENTORY = python3 scripts/cell_inventory.py \
            $(foreach flavour,R L SL,--lef $(AREA_PLATFORM)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

.PHONY: area
area:
	@mkdir -p $(AREA)
	$(INVENTORY) --level tone_partition --netlist $(PARTITION_NETLIST) --lef $(AREA_PLATFORM)/fakeram_256x64.lef \
	  --layout detail_place=$(PARTITION)/detail_place/design.def --layout routed=$(PARTITION)/final/design.def \
	  --out $(AREA)/tone_partition.rst
	$(INVENTORY) --level tone_mapper --netlist $(TOP_NETLIST) --expand u_stream_parser \
	  --lef $(AREA_PLATFORM)/fakeram7_256x32.lef --lef $(AREA_PLATFORM)/fakeram7_64x28.lef \
	  --lef $(PARTITION)/abstract/tone_partition.lef \
	  --layout detail_place=$(TOP)/detail_place/design.def --layout routed=$(TOP)/final/design.def \
	  --out $(AREA)/tone_mapper.rst

# Power of both levels by kind of cell, from each level's sign-off run and routed DEF
# It reads what is built and builds nothing, so a level without a power file fails.

POWER_SHARE := $(BUILD)/power
POWER_PARTITION_RUN ?= $(BUILD)/signoff/tone_partition
POWER_TOP_RUN ?= $(BUILD)/signoff/tone_mapper
POWER_PARTITION_DEF ?= $(PARTITION)/final/design.def
POWER_TOP_DEF ?= $(TOP)/final/design.def

.PHONY: power-share test-power-share
power-share: test-power-share
	@mkdir -p $(POWER_SHARE)
	@status=0; \
	python3 scripts/power_share.py --level tone_partition --run $(POWER_PARTITION_RUN) --def $(POWER_PARTITION_DEF) \
	  $(addprefix --lef ,$(PARTITION_LEFS)) --config signoff/tone_partition.toml \
	  --macro-liberty $(KIT_SOURCE)/fakeram_256x64.lib --period-ns 1.0 \
	  --out $(POWER_SHARE)/tone_partition.txt || status=1; \
	python3 scripts/power_share.py --level tone_mapper --run $(POWER_TOP_RUN) --def $(POWER_TOP_DEF) \
	  $(addprefix --lef ,$(TOP_LEFS)) --config signoff/tone_mapper.toml \
	  --macro-liberty $(KIT_SOURCE)/fakeram7_256x32.lib --macro-liberty $(KIT_SOURCE)/fakeram7_64x28.lib \
	  --period-ns 1.0 --out $(POWER_SHARE)/tone_mapper.txt || status=1; \
	echo; grep -h '^POWER SHARE' $(POWER_SHARE)/tone_partition.txt $(POWER_SHARE)/tone_mapper.txt 2>/dev/null; \
	exit $$status

# Show that the table fails on a cut power file, an instance outside the layout, a total unlike the report's and a
# macro clock pin that the activity lacks or that would draw more than the macro's internal power
test-power-share:
	python3 -m pytest -q scripts/test_power_share.py

# Enabled cycles of every macro in the workload run, and the power with the macro clocks gated
# The level figures are release 1.4's sign-off power at TT from its release build: the partition's own run, which
# has the activity of u_partition0, and the top's own cells. The block counts four copies of the partition's run.

ENABLES := $(BUILD)/power/enables
ESTIMATE_PARTITION_MW ?= 57.367
ESTIMATE_TOP_MW ?= 26.278
MACRO_LIBERTY := $(addprefix $(KIT_SOURCE)/,fakeram_256x64.lib fakeram7_256x32.lib fakeram7_64x28.lib)

.PHONY: enables test-enables macro-clock-estimate test-macro-clock-estimate
enables: $(ENABLES)/enables.csv

$(ENABLES)/enables.csv: $(TOP_RTL) $(wildcard tb/*.sv tb/macros/*.sv) design.json tests/power/count_enables.sv \
                        tests/power/run.sh tests/power/enable_counts.py | test-enables
	BUILD=$(abspath $(ENABLES)) THREADS=$(THREADS) sh tests/power/run.sh

# Show that the count table fails on a missing macro, a zero count and an unread line
test-enables:
	python3 -m pytest -q tests/power/test_enable_counts.py

macro-clock-estimate: $(ENABLES)/enables.csv test-macro-clock-estimate
	@mkdir -p $(POWER_SHARE)
	python3 scripts/macro_clock_estimate.py --enables $(ENABLES)/enables.csv $(addprefix --liberty ,$(MACRO_LIBERTY)) \
	  --period-ns 1.0 --power tone_partition=$(ESTIMATE_PARTITION_MW) --power tone_mapper=$(ESTIMATE_TOP_MW) \
	  --instance tone_partition=u_partition0 --copies tone_partition=4 \
	  --margin tone_partition=0.5 --margin tone_mapper=0.3 --out $(POWER_SHARE)/macro_clock_estimate.txt

# Show that the estimate fails on a clock pin energy with a condition or a slew, and on counts that do not add up
test-macro-clock-estimate:
	python3 -m pytest -q scripts/test_macro_clock_estimate.py

# Bank reads of every bench run against the banks that the gather uses
# The check fails on a used bank that its step did not read and on a read outside a step.

BANK_USE := $(BUILD)/power/bank_use

.PHONY: bank-use test-bank-use bank-use-selftest
bank-use: $(BANK_USE)/bank_use.csv

$(BANK_USE)/bank_use.csv: $(TOP_RTL) $(wildcard tb/*.sv tb/macros/*.sv) design.json tests/power/count_bank_use.sv \
                          tests/power/run_bank_use.sh tests/power/bank_use.py | test-bank-use
	BUILD=$(abspath $(BANK_USE)) THREADS=$(THREADS) sh tests/power/run_bank_use.sh

# Show that the table fails on a used bank not read, a stray read, an unread line, a cut count and no count
test-bank-use:
	python3 -m pytest -q tests/power/test_bank_use.py

# Show that the check fails on copies of the RTL whose LDPC bank mask is too narrow
bank-use-selftest:
	THREADS=$(THREADS) sh tests/bank_use_selftest.sh

# Flat timing of the top with the partitions' netlists in place, one session a mode and corner

FLAT_DIR := $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(TOP)/final/design.v
FLAT_TOP_SPEF ?= $(TOP)/final/design.spef
FLAT_TOP_SPEF_SS_eol ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_FF_eol ?= $(FLAT_TOP_SPEF)
FLAT_PARTITION_NETLIST ?= $(PARTITION)/final/design.v
FLAT_PARTITION_SPEF ?= $(PARTITION)/final/design.spef
FLAT_PARTITION_SPEF_SS_eol ?= $(FLAT_PARTITION_SPEF)
FLAT_PARTITION_SPEF_FF_eol ?= $(FLAT_PARTITION_SPEF)
FLAT_LIBERTY_SS_eol := $(SLOW_LIBS) $(MACRO_LIBS)
FLAT_LIBERTY_FF_eol := $(FAST_LIBS) $(MACRO_LIBS)
FLAT_LIBERTY_TT := $(TYPICAL_LIBS) $(MACRO_LIBS)
FLAT_TOP_SPEF_TT ?= $(FLAT_TOP_SPEF)
FLAT_PARTITION_SPEF_TT ?= $(FLAT_PARTITION_SPEF)
FLAT_SESSIONS := func_SS_eol func_FF_eol shift_SS_eol shift_FF_eol

# Workload activity of the flat design, from both levels' sign-off power runs; empty leaves the default alone
FLAT_ACTIVITY ?= $(FLAT_DIR)/activity.tcl
FLAT_PARTITIONS := u_partition0 u_partition1 u_partition2 u_partition3

# $(1) mode, $(2) corner; a session that stops leaves no done file, and the judgement then fails
define flat_session
	@rm -rf $(FLAT_DIR)/$(1)_$(2) && mkdir -p $(FLAT_DIR)/$(1)_$(2)
	-env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_SDC=$(TOP_SDC) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(2)) \
	  FLAT_ACTIVITY=$(if $(filter func,$(1)),$(FLAT_ACTIVITY)) \
	  $(PNR) -no_init -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/$(1)_$(2)/session.log
endef

$(FLAT_DIR)/activity.tcl: $(POWER_TOP_RUN)/activity/activity.tcl $(POWER_PARTITION_RUN)/activity/activity.tcl
	python3 scripts/flat_activity.py --top $(POWER_TOP_RUN)/activity/activity.tcl \
	  --partition $(POWER_PARTITION_RUN)/activity/activity.tcl $(addprefix --instance ,$(FLAT_PARTITIONS)) --out $@

.PHONY: flat-sessions flat-timing flat-clocks flat-power test-flat-power
flat-sessions: $(GRADED) $(FLAT_ACTIVITY)
	$(call flat_session,func,SS_eol)
	$(call flat_session,func,FF_eol)
	$(call flat_session,shift,SS_eol)
	$(call flat_session,shift,FF_eol)
	$(call flat_session,func,TT)

flat-timing: flat-sessions
	python3 scripts/flat_timing.py timing $(addprefix $(FLAT_DIR)/,$(FLAT_SESSIONS))

flat-clocks: flat-sessions
	python3 scripts/flat_timing.py clocks $(FLAT_DIR)/func_SS_eol $(FLAT_DIR)/func_TT $(FLAT_DIR)/func_FF_eol

# Power and current per rail at each corner, at the default and at the workload's activity, and the latter with the
# specification's power per macro added as sign-off adds it
flat-power: flat-sessions test-flat-power
	python3 scripts/flat_power.py $(foreach corner,SS_eol TT FF_eol,--session $(corner)=$(FLAT_DIR)/func_$(corner) \
	  --liberty $(corner)=$(firstword $(FLAT_LIBERTY_$(corner)))) \
	  --config signoff/tone_partition.toml --config signoff/tone_mapper.toml \
	  --macros fakeram_256x64=32 --macros fakeram7_256x32=3 --macros fakeram7_64x28=1 --out $(FLAT_DIR)/power.txt

# Show that the flat activity and power fail on a partition the top lacks, a missing or unread report and a macro
# without an added power
test-flat-power:
	python3 -m pytest -q scripts/test_flat_power.py

# Compare this build's layouts with another build's, to show that the flow repeats itself
.PHONY: compare-builds
OTHER_BUILD ?=

compare-builds:
	@test -n "$(OTHER_BUILD)" || { echo "compare_builds: FAIL, name the other build with OTHER_BUILD"; false; }
	python3 scripts/compare_builds.py $(BUILD) $(OTHER_BUILD)

# Landing checks, as continuous integration runs them

.PHONY: ci
ci:
	bash scripts/ci.sh

# Partition clock tree, routing, ECO and GDS

.PHONY: cts-partition route-partition eco-partition final-partition

PARTITION_LAYOUT := $(PARTITION_COMMON) flow/lib/floorplan.tcl flow/lib/layout.tcl flow/lib/route.tcl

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

$(PARTITION)/eco/inputs.sha: $(PARTITION)/route/design.odb $(PARTITION_LAYOUT) flow/tone_partition/eco.tcl \
    tools/hooks/clock_trunks.tcl tools/hooks/hold_repair.tcl FORCE
	$(call digest,$(PARTITION_ENV))

$(PARTITION)/eco/design.odb: $(PARTITION)/eco/inputs.sha
	$(call run_stage,tone_partition,eco,flow/tone_partition/eco.tcl,$(PARTITION_ENV) FLOW_HOOKS=$(abspath tools/hooks))

$(PARTITION)/final/inputs.sha: $(PARTITION)/eco/design.odb $(PARTITION_LAYOUT) flow/tone_partition/final.tcl FORCE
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
eco-partition: $(PARTITION)/eco/design.odb
final-partition: $(PARTITION)/final/tone_partition.gds $(PARTITION)/final/layout.png

# Hand-off of both levels
# Each level's hand-off folder holds its layout, abstract, timing views and parasitics of every corner, its netlists
# and the constraints of each mode, all from the routed layout, with the checksums of every file. The work of the
# stages stays in their own folders. The flat timing of the top reads the partition's parasitics.

.PHONY: handoff handoff-partition handoff-top trunk-layers

HANDOFF_CORNERS := SS_eol TT FF_eol
HANDOFF_MODES := func shift

# $(1) folder; list every other file of the folder in its checksums
define seal_handoff
	cd $(1) && find . -maxdepth 1 -type f ! -name contents.sha256 -printf '%f\n' | LC_ALL=C sort \
	  | xargs sha256sum > contents.sha256
	@echo "handoff: wrote $$(wc -l < $(1)/contents.sha256) files and their checksums to $(1)"
endef

handoff: handoff-partition handoff-top

# Partition

PARTITION_HANDOFF := $(PARTITION)/handoff

PARTITION_TIMED_SPEF := $(foreach corner,SS_eol FF_eol,$(PARTITION)/abstract/tone_partition_$(corner).spef)

$(PARTITION)/abstract/tone_partition_TT.lib $(PARTITION_TIMED_SPEF): $(PARTITION)/abstract/tone_partition.lef ;

# The constraints are timed on the parasitics that the views hand off
$(PARTITION)/constraints/inputs.sha: $(PARTITION)/final/design.odb $(PARTITION_COMMON) flow/lib/layout.tcl \
    $(PARTITION_TIMED_SPEF) flow/tone_partition/handoff.tcl FORCE
	$(call digest,$(PARTITION_ENV))

$(PARTITION)/constraints/tone_partition_func.sdc: $(PARTITION)/constraints/inputs.sha
	$(call run_stage,tone_partition,constraints,flow/tone_partition/handoff.tcl,$(PARTITION_ENV) FLOW_MODE=shift,shift)
	$(call run_stage,tone_partition,constraints,flow/tone_partition/handoff.tcl,$(PARTITION_ENV) FLOW_MODE=func,func)

handoff-partition: $(PARTITION)/constraints/tone_partition_func.sdc $(PARTITION)/final/tone_partition.gds \
    $(PARTITION)/abstract/tone_partition.lef
	@test "$(ABSTRACT_SOURCE)" = final || { echo "handoff: FAIL, views from $(ABSTRACT_SOURCE) are no hand-off"; false; }
	rm -rf $(PARTITION_HANDOFF) && mkdir -p $(PARTITION_HANDOFF)
	cp $(PARTITION)/final/tone_partition.gds $(PARTITION)/abstract/tone_partition.lef $(PARTITION_HANDOFF)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(PARTITION)/abstract/tone_partition_$(corner),.lib .spef)) \
	  $(PARTITION_HANDOFF)/
	cp $(addprefix $(PARTITION)/constraints/tone_partition,.v _physical.v $(HANDOFF_MODES:%=_%.sdc)) $(PARTITION_HANDOFF)/
	$(call seal_handoff,$(PARTITION_HANDOFF))

# Top
# The top's views are written in one session for each mode and corner, because its constraints hold scan_en and
# test_mode in each mode. They are timed with the partition views of the same corner.

TOP_HANDOFF := $(TOP)/handoff

# $(1) level folder name under build, $(2) mode, $(3) corner
top_view = $(call run_stage,$(1),views,flow/tone_mapper/handoff.tcl,$(TOP_ENV) FLOW_STEP=views \
             FLOW_MODE=$(2) FLOW_CORNER=$(3),$(2)_$(3))

# $(1) level folder name under build
define top_handoff_rules
$(BUILD)/$(1)/views/inputs.sha: $(BUILD)/$(1)/final/design.odb $(TOP_LAYOUT) $(PARTITION)/abstract/tone_partition_TT.lib \
    flow/tone_mapper/handoff.tcl FORCE
	$$(call digest,$(TOP_ENV))

$(BUILD)/$(1)/views/tone_mapper.lef: $(BUILD)/$(1)/views/inputs.sha
	$$(call top_view,$(1),shift,TT)
	$$(call top_view,$(1),shift,FF_eol)
	$$(call top_view,$(1),shift,SS_eol)
	$$(call top_view,$(1),func,TT)
	$$(call top_view,$(1),func,FF_eol)
	$$(call top_view,$(1),func,SS_eol)

$(foreach corner,SS_eol FF_eol,$(BUILD)/$(1)/views/tone_mapper_$(corner).spef): $(BUILD)/$(1)/views/tone_mapper.lef ;

$(BUILD)/$(1)/constraints/inputs.sha: $(BUILD)/$(1)/final/design.odb $(TOP_LAYOUT) \
    $(PARTITION)/abstract/tone_partition_TT.lib flow/tone_mapper/handoff.tcl \
    $(foreach corner,SS_eol FF_eol,$(BUILD)/$(1)/views/tone_mapper_$(corner).spef) FORCE
	$$(call digest,$(TOP_ENV))

$(BUILD)/$(1)/constraints/tone_mapper_func.sdc: $(BUILD)/$(1)/constraints/inputs.sha
	$$(call run_stage,$(1),constraints,flow/tone_mapper/handoff.tcl,$(TOP_ENV) FLOW_STEP=constraints \
	  FLOW_MODE=shift,shift)
	$$(call run_stage,$(1),constraints,flow/tone_mapper/handoff.tcl,$(TOP_ENV) FLOW_STEP=constraints \
	  FLOW_MODE=func,func)

$(BUILD)/$(1)/handoff/contents.sha256: $(BUILD)/$(1)/views/tone_mapper.lef $(BUILD)/$(1)/constraints/tone_mapper_func.sdc \
    $(BUILD)/$(1)/final/tone_mapper.gds
	rm -rf $(BUILD)/$(1)/handoff && mkdir -p $(BUILD)/$(1)/handoff
	cp $(BUILD)/$(1)/final/tone_mapper.gds $(BUILD)/$(1)/views/tone_mapper.lef $(BUILD)/$(1)/handoff/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(BUILD)/$(1)/views/tone_mapper_,$(corner).lib \
	  shift_$(corner).lib $(corner).spef)) $(BUILD)/$(1)/handoff/
	cp $(addprefix $(BUILD)/$(1)/constraints/tone_mapper,.v _physical.v _spef_paths.txt $(HANDOFF_MODES:%=_%.sdc)) \
	  $(BUILD)/$(1)/handoff/
	$$(call seal_handoff,$(BUILD)/$(1)/handoff)
endef

handoff-top: $(TOP_HANDOFF)/contents.sha256

# Hand-off checks
# Each check reads a level's hand-off folder back in fresh timing sessions and ends with one PASS or FAIL line. The
# boundary check times the level's abstract and views in a netlist that holds the level as one macro, against the
# routed netlist and parasitics with the committed constraints. The constraints check times the hand-off constraints
# on the hand-off netlist and parasitics against what the stage that wrote them recorded.

.PHONY: handoff-check handoff-selftest

HANDOFF_CHECKS := $(BUILD)/handoff_check
HANDOFF_CHECK := python3 scripts/handoff_check.py --timer $(PNR) --threads $(THREADS)
PARTITION_CHECK_LIBS := --liberty "SS_eol=$(SLOW_LIBS) $(KIT_LIB_DIR)/fakeram_256x64.lib" \
                        --liberty "FF_eol=$(FAST_LIBS) $(KIT_LIB_DIR)/fakeram_256x64.lib"
TABLE_LIBS := $(KIT_LIB_DIR)/fakeram7_256x32.lib $(KIT_LIB_DIR)/fakeram7_64x28.lib
TOP_CHECK_LIBS := $(foreach corner,SS_eol FF_eol,--liberty "$(corner)=$(if $(filter SS_eol,$(corner)),$(SLOW_LIBS),$(FAST_LIBS)) \
                    $(TABLE_LIBS) $(PARTITION_HANDOFF)/tone_partition_$(corner).lib")
PARTITION_CHECK := --level tone_partition --handoff $(PARTITION_HANDOFF) $(PARTITION_CHECK_LIBS)
TOP_CHECK := --level tone_mapper --handoff $(TOP_HANDOFF) $(TOP_CHECK_LIBS)

# The abstract and layout are read with the Python that has the layout viewer's module
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ROUTING_LAYERS := M1 M2 M3 M4 M5 M6

handoff-check: handoff
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	$(LAYOUT_PYTHON) scripts/handoff_check.py contents $(PARTITION_CHECK) --layout-def $(PARTITION)/final/design.def \
	  --supply-layers M6 --obstructed-layers $(ROUTING_LAYERS) --black-boxes 'fakeram_256x64' \
	  --expect-cell fakeram_256x64=8 --work $(HANDOFF_CHECKS)/contents_tone_partition || status=1; \
	$(LAYOUT_PYTHON) scripts/handoff_check.py contents $(TOP_CHECK) --layout-def $(TOP)/final/design.def \
	  --supply-layers M9 --obstructed-layers $(ROUTING_LAYERS) M7 M8 M9 --bumps $(TOP)/final/power_sources.toml \
	  --black-boxes 'fakeram.*' --expect-cell tone_partition=4 --expect-cell fakeram_256x64=8 \
	  --expect-cell fakeram7_256x32=3 --expect-cell fakeram7_64x28=1 \
	  --work $(HANDOFF_CHECKS)/contents_tone_mapper || status=1; \
	$(HANDOFF_CHECK) boundary $(PARTITION_CHECK) --constraints $(PARTITION_SDC) \
	  --work $(HANDOFF_CHECKS)/boundary_tone_partition || status=1; \
	$(HANDOFF_CHECK) boundary $(TOP_CHECK) --constraints $(TOP_SDC) --mode-views \
	  --work $(HANDOFF_CHECKS)/boundary_tone_mapper || status=1; \
	$(HANDOFF_CHECK) constraints $(PARTITION_CHECK) --recorded $(PARTITION)/constraints \
	  --work $(HANDOFF_CHECKS)/constraints_tone_partition || status=1; \
	$(HANDOFF_CHECK) constraints $(TOP_CHECK) --recorded $(TOP)/constraints \
	  --work $(HANDOFF_CHECKS)/constraints_tone_mapper || status=1; \
	exit $$status

# Show that each check fails on a bad input: the slow view read as the fast one, constraints without one port's
# input delay, and an abstract with a pin off the outline
handoff-selftest: handoff
	$(HANDOFF_CHECK) selftest $(PARTITION_CHECK) --constraints $(PARTITION_SDC) --recorded $(PARTITION)/constraints \
	  --layout-def $(PARTITION)/final/design.def --supply-layers M6 --obstructed-layers $(ROUTING_LAYERS) \
	  --work $(HANDOFF_CHECKS)/selftest

# Clock trunk wire by layer of each routed level, from what is built
TRUNK_REPORTS := $(BUILD)/trunk_layers
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(PARTITION)/abstract/tone_partition.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
            $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

trunk-layers:
	@mkdir -p $(TRUNK_REPORTS)
	@status=0; \
	python3 scripts/trunk_layers.py --def $(PARTITION)/final/design.def $(addprefix --lef ,$(PARTITION_LEFS)) \
	  --clock clk --layers M5-M6 | tee $(TRUNK_REPORTS)/tone_partition.rpt || status=1; \
	if [ -f $(TOP)/final/design.def ]; then \
	  python3 scripts/trunk_layers.py --def $(TOP)/final/design.def $(addprefix --lef ,$(TOP_LEFS)) \
	    --clock clk --clock hclk --layers M6-M7 | tee $(TRUNK_REPORTS)/tone_mapper.rpt || status=1; \
	else \
	  echo "trunk_layers: FAIL, the top has no routed layout at $(TOP)/final/design.def" \
	    | tee $(TRUNK_REPORTS)/tone_mapper.rpt; \
	  status=1; \
	fi; \
	exit $$status

# Clock trunk spacing on the trunk layers of each routed level, against the trunks' non-default rule
.PHONY: trunk-spacing test-trunk-spacing
TRUNK_SPACING := $(BUILD)/trunk_spacing
PARTITION_SPACING := $(addprefix --lef ,$(PARTITION_LEFS)) --clock clk --layers M5-M6
TOP_SPACING := $(addprefix --lef ,$(TOP_LEFS)) --clock clk --clock hclk --layers M6-M7

trunk-spacing:
	@mkdir -p $(TRUNK_SPACING)
	@status=0; \
	python3 scripts/trunk_spacing.py --def $(PARTITION)/final/design.def $(PARTITION_SPACING) \
	  | tee $(TRUNK_SPACING)/tone_partition.rpt || status=1; \
	python3 scripts/trunk_spacing.py --def $(TOP)/final/design.def $(TOP_SPACING) \
	  | tee $(TRUNK_SPACING)/tone_mapper.rpt || status=1; \
	exit $$status

# Show that the report fails on a wire moved next to a trunk and on a trunk without its rule
test-trunk-spacing:
	python3 scripts/test_trunk_spacing.py --def $(PARTITION)/final/design.def $(PARTITION_SPACING)

# Macro clocks of each routed level, every macro on a clock gate of its own opened by the macro's chip enable
.PHONY: macro-clocks test-macro-clocks

macro-clocks: test-macro-clocks
	@status=0; \
	python3 scripts/macro_clock_check.py --def $(PARTITION)/final/design.def --expect 8 || status=1; \
	python3 scripts/macro_clock_check.py --def $(TOP)/final/design.def --expect 4 || status=1; \
	exit $$status

# Show that the check fails on an ungated macro, two macros on one gate and a gate on another enable
test-macro-clocks:
	python3 -m pytest -q scripts/test_macro_clock_check.py

# Macro clock arrivals and hold slack of each routed level, one session a corner, in the functional mode
# The top is timed with the partition views of the same corner, as its sign-off is.
MACRO_TIMING := $(BUILD)/macro_timing
MACRO_TIMING_PARTITION ?= $(PARTITION)
MACRO_TIMING_TOP ?= $(TOP)
MACRO_TIMING_KIT ?= $(KIT_LIB_DIR)
MACRO_TIMER ?= $(PNR)
MACRO_TIMING_LIBERTY_SS_eol = $(patsubst $(KIT_LIB_DIR)/%,$(MACRO_TIMING_KIT)/%,$(SLOW_LIBS) $(MACRO_LIBS))
MACRO_TIMING_LIBERTY_FF_eol = $(patsubst $(KIT_LIB_DIR)/%,$(MACRO_TIMING_KIT)/%,$(FAST_LIBS) $(MACRO_LIBS))

# $(1) design, $(2) corner, $(3) level folder, $(4) constraints, $(5) further Liberty
define macro_timing_session
	@mkdir -p $(MACRO_TIMING)
	env MACRO_DESIGN=$(1) MACRO_MODE=func MACRO_CORNER=$(2) MACRO_OUT=$(MACRO_TIMING)/$(1)_$(2).txt \
	  MACRO_LIBERTY="$(MACRO_TIMING_LIBERTY_$(2)) $(5)" MACRO_NETLIST=$(3)/final/design.v \
	  MACRO_SPEF=$(3)/final/design.spef MACRO_SDC=$(4) \
	  $(MACRO_TIMER) -no_init -no_splash -exit -threads $(THREADS) scripts/macro_clock_timing.tcl 2>&1 \
	  | tee $(MACRO_TIMING)/$(1)_$(2).log
endef

# $(1) design; the late arrival at SS_eol beside the early arrival and the hold slack at FF_eol
define macro_timing_table
	@awk 'FNR == NR { late[$$2] = $$9; next } \
	  { printf "MACRO TIMING %s %s (%s): SS_eol late %s ps, FF_eol early %s ps, FF_eol hold %s ps at %s\n", \
	    "$(1)", $$2, $$3, ($$2 in late ? late[$$2] : "none"), $$7, $$11, $$13 }' \
	  $(MACRO_TIMING)/$(1)_SS_eol.txt $(MACRO_TIMING)/$(1)_FF_eol.txt | tee $(MACRO_TIMING)/$(1).txt
endef

.PHONY: macro-timing-partition macro-timing-top
macro-timing-partition:
	$(call macro_timing_session,tone_partition,SS_eol,$(MACRO_TIMING_PARTITION),$(PARTITION_SDC))
	$(call macro_timing_session,tone_partition,FF_eol,$(MACRO_TIMING_PARTITION),$(PARTITION_SDC))
	$(call macro_timing_table,tone_partition)

macro-timing-top:
	$(call macro_timing_session,tone_mapper,SS_eol,$(MACRO_TIMING_TOP),$(TOP_SDC),\
	  $(MACRO_TIMING_PARTITION)/abstract/tone_partition_SS_eol.lib)
	$(call macro_timing_session,tone_mapper,FF_eol,$(MACRO_TIMING_TOP),$(TOP_SDC),\
	  $(MACRO_TIMING_PARTITION)/abstract/tone_partition_FF_eol.lib)
	$(call macro_timing_table,tone_mapper)

# Top clock tree, routing, ECO and GDS
# Judge a floorplan or setting at global-route-top, which fails on overflow, before routing in detail.

.PHONY: cts-top global-route-top route-top eco-top final-top

TOP_LAYOUT := $(TOP_COMMON) flow/lib/floorplan.tcl flow/lib/layout.tcl flow/lib/route.tcl \
              $(PARTITION)/abstract/tone_partition_FF_eol.lib
TOP_LAYOUT_ENV := $(TOP_ENV) FLOW_HOOKS=$(abspath tools/hooks)

$(PARTITION)/abstract/tone_partition_FF_eol.lib: $(PARTITION)/abstract/tone_partition.lef ;

$(TOP)/cts/inputs.sha: $(TOP)/detail_place/design.odb $(TOP_LAYOUT) flow/tone_mapper/clock.tcl \
    tools/hooks/clock_tree.tcl tools/hooks/sizing_repair.tcl FORCE
	$(call digest,$(TOP_LAYOUT_ENV))

$(TOP)/cts/design.odb: $(TOP)/cts/inputs.sha
	$(call run_stage,tone_mapper,cts,flow/tone_mapper/clock.tcl,$(TOP_LAYOUT_ENV))

$(TOP)/global_route/inputs.sha: $(TOP)/cts/design.odb $(TOP_LAYOUT) flow/tone_mapper/route.tcl \
    tools/hooks/clock_trunks.tcl tools/hooks/sizing_repair.tcl FORCE
	$(call digest,$(TOP_LAYOUT_ENV))

$(TOP)/global_route/design.odb: $(TOP)/global_route/inputs.sha
	$(call run_stage,tone_mapper,global_route,flow/tone_mapper/route.tcl,$(TOP_LAYOUT_ENV) FLOW_STEP=global_route)

$(TOP)/route/inputs.sha: $(TOP)/global_route/design.odb $(TOP_LAYOUT) flow/tone_mapper/route.tcl \
    tools/hooks/clock_trunks.tcl FORCE
	$(call digest,$(TOP_LAYOUT_ENV))

$(TOP)/route/design.odb: $(TOP)/route/inputs.sha
	$(call run_stage,tone_mapper,route,flow/tone_mapper/route.tcl,$(TOP_LAYOUT_ENV) FLOW_STEP=route)

$(TOP)/eco/inputs.sha: $(TOP)/route/design.odb $(TOP_LAYOUT) flow/tone_mapper/eco.tcl \
    tools/hooks/clock_trunks.tcl tools/hooks/setup_repair.tcl FORCE
	$(call digest,$(TOP_LAYOUT_ENV))

$(TOP)/eco/design.odb: $(TOP)/eco/inputs.sha
	$(call run_stage,tone_mapper,eco,flow/tone_mapper/eco.tcl,$(TOP_LAYOUT_ENV))

$(TOP)/final/inputs.sha: $(TOP)/eco/design.odb $(TOP_LAYOUT) flow/tone_mapper/final.tcl FORCE
	$(call digest,$(TOP_LAYOUT_ENV))

$(TOP)/final/design.odb: $(TOP)/final/inputs.sha
	$(call run_stage,tone_mapper,final,flow/tone_mapper/final.tcl,$(TOP_LAYOUT_ENV))

# The table macros have no drawn layout and stay black boxes, like the banks inside the partition's GDS
# Name every LEF by its full path, since the reader looks for the others beside the DEF and then places the mirrored
# partitions without their width
TOP_GDS_LEFS := $(PARTITION_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                $(abspath $(PARTITION)/abstract/tone_partition.lef)
TOP_IMAGE_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                  $(abspath $(PARTITION)/abstract/tone_partition.lef)

$(TOP)/final/tone_mapper.gds: $(TOP)/final/design.odb $(PARTITION)/final/tone_partition.gds flow/lib/gds_merge.py
	@echo "stage: tone_mapper gds"
	klayout -zz -rd design=tone_mapper -rd def_file=$(TOP)/final/design.def \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
	  -rd cells="$(PARTITION_CELL_GDS) $(PARTITION)/final/tone_partition.gds" \
	  -rd allow_empty='fakeram.*' -rd gds_file=$@ -r flow/lib/gds_merge.py 2>&1 | tee $(TOP)/final/gds.log

$(TOP)/final/layout.png: $(TOP)/final/design.odb
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1600 IMAGE_LEFS="$(TOP_IMAGE_LEFS)" \
	  IMAGE_DEF=$(abspath $(TOP)/final/design.def) \
	  IMAGE_PNG=$(abspath $@) openroad -no_init -no_splash -exit flow/lib/image.tcl 2>&1 | tail -1

cts-top: $(TOP)/cts/design.odb
global-route-top: $(TOP)/global_route/design.odb
route-top: $(TOP)/route/design.odb
eco-top: $(TOP)/eco/design.odb
final-top: $(TOP)/final/tone_mapper.gds $(TOP)/final/layout.png

# Hand-off rules of the top, after every variable that they name
$(eval $(call top_handoff_rules,tone_mapper))
