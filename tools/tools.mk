# Tool settings and rules

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SIMULATOR ?= poppy
ifeq ($(origin PNR),undefined)
PNR := $(shell command -v laypnr)
endif
TOOL_THREADS ?= 4

KIT_DIR := build/kit
KIT_LIB_DIR := $(KIT_DIR)/lib
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_DIR := build/synth

# Graded libraries by corner
LIB_FAMILIES := INVBUF SIMPLE AO OA SEQ
LIB_FLAVOURS := RVT LVT SLVT
lib_suffix = $(if $(filter SEQ,$(1)),.lib,.lib.gz)
SLOW_LIBS := $(foreach family,$(LIB_FAMILIES),$(foreach flavour,$(LIB_FLAVOURS),\
               $(KIT_LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_SS_eol$(call lib_suffix,$(family))))
FAST_LIBS := $(foreach family,$(LIB_FAMILIES),$(foreach flavour,$(LIB_FLAVOURS),\
               $(KIT_LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_FF_eol$(call lib_suffix,$(family))))
TYPICAL_LIBS := $(wildcard $(foreach flavour,$(LIB_FLAVOURS),\
               $(KIT_SOURCE)/asap7sc7p5t_*_$(flavour)_TT_nldm_2*.lib*))
MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_256x32.lib $(KIT_LIB_DIR)/fakeram7_64x28.lib

# Design sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
PARTITION_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/partition/*.sv))
TOP_RTL := $(PARTITION_RTL) $(filter %_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) \
           $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))

GATESYN_VERSION = $(shell $(GATESYN) --version 2>/dev/null)
EQCHECK_VERSION = $(shell $(EQCHECK) --version 2>/dev/null | head -1)

.PHONY: grade synth-partition synth-top eq-partition FORCE

# Keep a digest of a step's inputs, touched only when their content changes
define tools_digest
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); printf '%s\n' '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "digest: $@ changed"; fi
endef

# Grade

KIT_INPUTS := $(foreach flavour,$(LIB_FLAVOURS),$(foreach corner,SS FF,\
                $(wildcard $(KIT_SOURCE)/asap7sc7p5t_*_$(flavour)_$(corner)_nldm_2*.lib*))) \
              $(addprefix $(KIT_SOURCE)/,$(notdir $(MACRO_LIBS)))

$(KIT_DIR)/inputs.sha: scripts/grade_liberty.py $(KIT_INPUTS) FORCE
	$(call tools_digest,factor 1.06)

$(KIT_DIR)/graded: $(KIT_DIR)/inputs.sha
	@echo "grade: $(KIT_LIB_DIR)"
	set -o pipefail; python3 scripts/grade_liberty.py --kit $(KIT_SOURCE) --out $(KIT_LIB_DIR) \
	  --factor 1.06 --jobs $(TOOL_THREADS) 2>&1 | tee $(KIT_DIR)/grade.log
	cd $(KIT_LIB_DIR) && sha256sum $(notdir $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS)) > $(abspath $@)

grade: $(KIT_DIR)/graded

# Synthesis
# $(1) level, $(2) sources, $(3) extra words for the script
define synthesize
	@echo "synthesis: $(1)"
	@mkdir -p $(SYNTH_DIR)/$(1)
	@printf '%s\n' $(2) > $(SYNTH_DIR)/$(1)/sources.f
	set -o pipefail; $(GATESYN) tools/synth.tcl top=$(1) out=$(SYNTH_DIR)/$(1) libs=$(KIT_LIB_DIR) \
	  sdc=constraints/$(1).sdc sources=$(SYNTH_DIR)/$(1)/sources.f threads=$(TOOL_THREADS) $(3) \
	  2>&1 | tee $(SYNTH_DIR)/$(1)/synth.log
	@test -s $(SYNTH_DIR)/$(1)/synth.v
endef

$(SYNTH_DIR)/tone_partition/inputs.sha: $(PARTITION_RTL) constraints/tone_partition.sdc tools/synth.tcl \
    $(KIT_DIR)/graded /opt/signoff/sdc.tcl FORCE
	$(call tools_digest,$(GATESYN_VERSION))

$(SYNTH_DIR)/tone_partition/synth.v: $(SYNTH_DIR)/tone_partition/inputs.sha
	$(call synthesize,tone_partition,$(PARTITION_RTL))

$(SYNTH_DIR)/tone_mapper/inputs.sha: $(TOP_RTL) constraints/tone_mapper.sdc tools/synth.tcl \
    $(KIT_DIR)/graded /opt/signoff/sdc.tcl FORCE
	$(call tools_digest,$(GATESYN_VERSION))

$(SYNTH_DIR)/tone_mapper/synth.v: $(SYNTH_DIR)/tone_mapper/inputs.sha
	$(call synthesize,tone_mapper,$(TOP_RTL),blackbox=tone_partition)

synth-partition: $(SYNTH_DIR)/tone_partition/synth.v
synth-top: $(SYNTH_DIR)/tone_mapper/synth.v

# Equivalence of a partition netlist with its RTL
# The checker refuses links and inputs in its own folder, so it runs in the real build folder with the inputs below it.
NETLIST ?= $(SYNTH_DIR)/tone_partition/synth.v
EQ_DIR := $(SYNTH_DIR)/eq-partition
EQ_LIBS := $(SLOW_LIBS) $(KIT_LIB_DIR)/fakeram_256x64.lib

$(EQ_DIR)/inputs.sha: $(NETLIST) $(SYNTH_DIR)/tone_partition/synth.v $(PARTITION_RTL) tools/eq_partition.yaml \
    scripts/drop_ports.py $(KIT_DIR)/graded FORCE
	$(call tools_digest,$(EQCHECK_VERSION) $(GATESYN_VERSION) $(NETLIST))

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha
	@echo "equivalence: $(NETLIST) against the partition RTL"
	@rm -f $@
	rm -rf $(EQ_DIR)/in && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top tone_partition $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(PARTITION_RTL)
	python3 scripts/drop_ports.py --top tone_partition --port scan_out $(NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/tone_partition/stages $(EQ_DIR)/in/stages
	sed "s|@LIBERTY@|$(foreach lib,$(EQ_LIBS),'$(realpath $(lib))',)|; s|,\]|]|" tools/eq_partition.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml
	@echo "$(NETLIST)" > $@

eq-partition: $(EQ_DIR)/passed

FORCE:
