# Overrun monitor ECO: patched sources, their synthesis and the patch of the routed top

.PHONY: overrun-source synth-overrun patch-overrun

OVERRUN := $(BUILD)/overrun
OVERRUN_TOP := $(BUILD)/tone_mapper_overrun
OVERRUN_SYNTH := $(SYNTH_DIR)/tone_mapper_overrun
OVERRUN_PATCHES := eco/overrun/rtl.patch $(wildcard eco/overrun/bench.patch)
OVERRUN_ORIGINALS := design.json $(shell find rtl tb -type f | LC_ALL=C sort)

# Patched copy of the sources
# A hunk that needs fuzz fails like a rejected one, because it may land on the wrong lines.

define apply_patch
	@echo "overrun: applying $(1)"
	cd $(OVERRUN)/src && patch -p1 -F0 -N --batch --no-backup-if-mismatch -r - -i $(abspath $(1)) \
	  | tee -a $(abspath $(OVERRUN))/patch.log
	@if grep -qi fuzz $(OVERRUN)/patch.log; then echo "overrun: FAIL, $(1) applies only with fuzz"; false; fi
endef

$(OVERRUN)/inputs.sha: $(OVERRUN_ORIGINALS) $(OVERRUN_PATCHES) eco/overrun/design_json.py FORCE
	@test -f eco/overrun/rtl.patch || { echo "overrun: FAIL, eco/overrun/rtl.patch is missing"; false; }
	$(call digest,$(OVERRUN_PATCHES))

$(OVERRUN)/design.json: $(OVERRUN)/inputs.sha
	rm -rf $(OVERRUN)/src $(OVERRUN)/patch.log && mkdir -p $(OVERRUN)/src
	cp -a rtl tb design.json $(OVERRUN)/src/
	$(call apply_patch,eco/overrun/rtl.patch)
	$(if $(wildcard eco/overrun/bench.patch),$(call apply_patch,eco/overrun/bench.patch))
	cd $(OVERRUN)/src && find . -type f | LC_ALL=C sort | xargs sha256sum > ../sources.sha
	python3 eco/overrun/design_json.py $(OVERRUN)/src/design.json --prefix $(OVERRUN)/src --out $@

overrun-source: $(OVERRUN)/design.json

# Synthesis of the patched top with the top's own script, constraints and settings

$(OVERRUN_SYNTH)/inputs.sha: $(OVERRUN)/design.json constraints/tone_mapper.sdc tools/synth.tcl \
    $(KIT_DIR)/graded /opt/signoff/sdc.tcl FORCE
	$(call digest,$(SYNTHESIS_VERSION) $(shell sha256sum < $(OVERRUN)/sources.sha))

$(OVERRUN_SYNTH)/synth.v: $(OVERRUN_SYNTH)/inputs.sha
	python3 eco/overrun/design_json.py $(OVERRUN)/design.json --files > $(OVERRUN_SYNTH)/sources.f
	$(call synthesize_list,tone_mapper_overrun,tone_mapper,$(OVERRUN_SYNTH)/sources.f,blackbox=tone_partition)

synth-overrun: $(OVERRUN_SYNTH)/synth.v

# Patch of the routed top
# The netlist comparison writes the edits, and the layout stage applies them to the signed-off database.

OVERRUN_ENV = $(TOP_LAYOUT_ENV) FLOW_NETLIST=$(abspath $(OVERRUN_SYNTH)/synth.v) \
              FLOW_BASE=$(abspath $(TOP)/final/design.odb)
OVERRUN_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                $(PARTITION)/abstract/tone_partition.lef

$(OVERRUN_TOP)/patch/inputs.sha: $(TOP)/final/design.odb $(OVERRUN_SYNTH)/synth.v $(TOP_LAYOUT) \
    eco/overrun/netlist_patch.py eco/overrun/patch.tcl flow/scan/stitch.tcl flow/scan/swap.tcl \
    scripts/scan_shift.py FORCE
	$(call digest,$(OVERRUN_ENV))

$(OVERRUN_TOP)/patch/design.odb: $(OVERRUN_TOP)/patch/inputs.sha
	python3 eco/overrun/netlist_patch.py --base $(TOP)/final/design.v --new $(OVERRUN_SYNTH)/synth.v \
	  --rtl-patch eco/overrun/rtl.patch --sources $(OVERRUN)/src $(addprefix --liberty ,$(SLOW_LIBS)) \
	  $(addprefix --lef ,$(OVERRUN_LEFS)) --edits $(OVERRUN_TOP)/patch/edits.tcl \
	  --work $(OVERRUN_TOP)/patch/compare 2>&1 | tee $(OVERRUN_TOP)/patch/compare.log
	$(call run_stage,tone_mapper_overrun,patch,eco/overrun/patch.tcl,$(OVERRUN_ENV) \
	  FLOW_EDITS=$(abspath $(OVERRUN_TOP)/patch/edits.tcl))
	python3 eco/overrun/netlist_patch.py --check --base $(OVERRUN_TOP)/patch/design.v --new $(OVERRUN_SYNTH)/synth.v \
	  $(addprefix --liberty ,$(SLOW_LIBS)) $(addprefix --lef ,$(OVERRUN_LEFS)) --work $(OVERRUN_TOP)/patch/check \
	  2>&1 | tee $(OVERRUN_TOP)/patch/check.log

patch-overrun: $(OVERRUN_TOP)/patch/design.odb

# Scan shift simulation of the patched top, every chain from the top's ports
OVERRUN_SCAN_NETLIST ?= $(OVERRUN_TOP)/patch/design.v

.PHONY: scan-shift-overrun
scan-shift-overrun: $(OVERRUN_TOP)/patch/design.odb
	$(SCAN_SHIFT) --netlist $(OVERRUN_SCAN_NETLIST) --block-netlist $(SCAN_PARTITION_NETLIST) \
	  --expect-chains 36 --work $(BUILD)/scan/tone_mapper_overrun
