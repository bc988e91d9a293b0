# Overrun ECO layout stages

.PHONY: route-overrun repair-overrun final-overrun rerouted-overrun frozen-except-overrun

ECO := $(BUILD)/tone_mapper_overrun
ECO_START_DEF ?= $(TOP)/final/design.def
ECO_BASE_GUIDES := $(TOP)/global_route/route.guide
ECO_ENV := FLOW_SDC=$(abspath $(TOP_SDC)) FLOW_PARTITION=$(abspath $(PARTITION)/abstract) FLOW_HOOKS=$(abspath tools/hooks)
ECO_LAYOUT := $(TOP_LAYOUT) eco/overrun/common.tcl tools/hooks/clock_trunks.tcl
ECO_ROUTE := eco/overrun/route.tcl tools/hooks/wiring_check.tcl

# The base's final DEF and global route guides come with its stages
$(TOP)/final/design.def: $(TOP)/final/design.odb ;
$(ECO_BASE_GUIDES): $(TOP)/global_route/design.odb ;

# $(1) stage, $(2) script, $(3) extra environment
eco_stage = $(call run_stage,tone_mapper_overrun,$(1),$(2),$(ECO_ENV) $(3))

# Nets whose pins the patch changed, against the base's final layout

$(ECO)/route/changed_nets.txt: $(ECO)/patch/design.odb $(ECO_START_DEF) eco/overrun/net_changes.py
	@mkdir -p $(@D)
	python3 eco/overrun/net_changes.py pins --before $(ECO_START_DEF) --after $(ECO)/patch/design.def --out $@ \
	  --cells-out $(ECO)/route/changed_cells.txt

$(ECO)/route/changed_cells.txt: $(ECO)/route/changed_nets.txt ;

# Incremental route of the patched nets with every other net held
# Each stage keeps a digest of its inputs, as the base's stages do, and runs again only when their content changes.

ECO_ROUTE_ENV := FLOW_STEP=route FLOW_CHANGED_NETS=$(abspath $(ECO)/route/changed_nets.txt) \
                 FLOW_CHANGED_CELLS=$(abspath $(ECO)/route/changed_cells.txt) FLOW_GUIDES=$(abspath $(ECO_BASE_GUIDES))

$(ECO)/route/inputs.sha: $(ECO)/patch/design.odb $(ECO)/route/changed_nets.txt $(ECO)/route/changed_cells.txt \
    $(ECO_BASE_GUIDES) $(ECO_LAYOUT) \
    $(ECO_ROUTE) FORCE
	$(call digest,$(ECO_ENV) $(ECO_ROUTE_ENV))

$(ECO)/route/design.odb: $(ECO)/route/inputs.sha
	$(call eco_stage,route,eco/overrun/route.tcl,$(ECO_ROUTE_ENV))

# The stages that route leave their guides for the next, and the second route the cells its repairs touched
$(foreach stage,route reroute antenna,$(ECO)/$(stage)/route.guide): $(ECO)/%/route.guide: $(ECO)/%/design.odb ;
$(ECO)/reroute/cells.txt: $(ECO)/reroute/design.odb ;

# Extraction

$(ECO)/extract/inputs.sha: $(ECO)/route/design.odb $(ECO_LAYOUT) eco/overrun/extract.tcl FORCE
	$(call digest,$(ECO_ENV))

$(ECO)/extract/design.odb: $(ECO)/extract/inputs.sha
	$(call eco_stage,extract,eco/overrun/extract.tcl)

# Repair of the failing ends

$(ECO)/repair/inputs.sha: $(ECO)/extract/design.odb $(ECO_LAYOUT) eco/overrun/repair.tcl \
    tools/hooks/eco_setup_repair.tcl tools/hooks/eco_hold_repair.tcl FORCE
	$(call digest,$(ECO_ENV))

$(ECO)/repair/design.odb: $(ECO)/repair/inputs.sha
	$(call eco_stage,repair,eco/overrun/repair.tcl)

$(ECO)/repair/cells.txt $(ECO)/repair/changed_nets.txt $(ECO)/repair/changed_cells.txt: $(ECO)/repair/design.odb ;

# Route of the repaired nets

ECO_REROUTE_ENV := FLOW_STEP=reroute FLOW_CHANGED_NETS=$(abspath $(ECO)/repair/changed_nets.txt) \
                   FLOW_CHANGED_CELLS=$(abspath $(ECO)/repair/changed_cells.txt) FLOW_GUIDES=$(abspath $(ECO)/route/route.guide)

$(ECO)/reroute/inputs.sha: $(ECO)/repair/design.odb $(ECO)/repair/changed_nets.txt $(ECO)/repair/changed_cells.txt \
    $(ECO)/route/route.guide \
    $(ECO_LAYOUT) $(ECO_ROUTE) FORCE
	$(call digest,$(ECO_ENV) $(ECO_REROUTE_ENV))

$(ECO)/reroute/design.odb: $(ECO)/reroute/inputs.sha
	$(call eco_stage,reroute,eco/overrun/route.tcl,$(ECO_REROUTE_ENV))

# Antenna repair, crowded trunks and fill

$(ECO)/antenna/inputs.sha: $(ECO)/reroute/design.odb $(ECO)/reroute/route.guide $(ECO_LAYOUT) $(ECO_ROUTE) eco/overrun/antenna.tcl FORCE
	$(call digest,$(ECO_ENV))

$(ECO)/antenna/design.odb: $(ECO)/antenna/inputs.sha
	$(call eco_stage,antenna,eco/overrun/antenna.tcl)

$(ECO)/trunks/inputs.sha: $(ECO)/antenna/design.odb $(ECO)/antenna/route.guide $(ECO_LAYOUT) $(ECO_ROUTE) eco/overrun/trunks.tcl FORCE
	$(call digest,$(ECO_ENV))

$(ECO)/trunks/design.odb: $(ECO)/trunks/inputs.sha
	$(call eco_stage,trunks,eco/overrun/trunks.tcl)

$(ECO)/fill/inputs.sha: $(ECO)/trunks/design.odb $(ECO_LAYOUT) eco/overrun/fill.tcl FORCE
	$(call digest,$(ECO_ENV))

$(ECO)/fill/design.odb: $(ECO)/fill/inputs.sha
	$(call eco_stage,fill,eco/overrun/fill.tcl)

# Final views under the base's final names

$(ECO)/final/inputs.sha: $(ECO)/fill/design.odb $(ECO_LAYOUT) eco/overrun/final.tcl FORCE
	$(call digest,$(ECO_ENV))

$(ECO)/final/design.odb: $(ECO)/final/inputs.sha
	$(call eco_stage,final,eco/overrun/final.tcl)

$(ECO)/final/design.def $(ECO)/final/design.v $(ECO)/final/design.spef: $(ECO)/final/design.odb ;

$(ECO)/final/tone_mapper.gds: $(ECO)/final/design.odb $(PARTITION)/final/tone_partition.gds flow/lib/gds_merge.py
	@echo "stage: tone_mapper_overrun gds"
	klayout -zz -rd design=tone_mapper -rd def_file=$(ECO)/final/design.def \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
	  -rd cells="$(PARTITION_CELL_GDS) $(PARTITION)/final/tone_partition.gds" \
	  -rd allow_empty='fakeram.*' -rd gds_file=$@ -r flow/lib/gds_merge.py 2>&1 | tee $(ECO)/final/gds.log

$(ECO)/final/layout.png: $(ECO)/final/design.odb
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1600 IMAGE_LEFS="$(TOP_IMAGE_LEFS)" \
	  IMAGE_DEF=$(abspath $(ECO)/final/design.def) \
	  IMAGE_PNG=$(abspath $@) openroad -no_init -no_splash -exit flow/lib/image.tcl 2>&1 | tail -1

# Nets whose wires differ from the base's final layout, each with whether its pins changed, for the run record
# The rule fails where a clock trunk that the stages held has other wires than in the base.
$(ECO)/final/rerouted_nets.tsv: $(ECO)/final/design.odb $(ECO_START_DEF) eco/overrun/net_changes.py
	python3 eco/overrun/net_changes.py wires --before $(ECO_START_DEF) --after $(ECO)/final/design.def \
	  --held $(ECO)/final/held_trunks.txt --out $@

# Except list of the frozen check, from the base, the patch and the repair's list of the cells it touched
# The committed list must equal the one that this build gives, so the rule fails where they differ.
ECO_EXCEPT := signoff/tone_mapper_overrun.frozen.toml

frozen-except-overrun: $(ECO)/patch/design.odb $(ECO)/repair/cells.txt $(ECO)/reroute/cells.txt \
    $(ECO)/final/design.odb $(ECO_START_DEF)
	python3 eco/overrun/frozen_except.py --start $(ECO_START_DEF) --patch $(ECO)/patch/design.def \
	  --repair $(ECO)/repair/cells.txt $(ECO)/reroute/cells.txt --out $(ECO)/frozen.toml
	@if cmp -s $(ECO)/frozen.toml $(ECO_EXCEPT); then \
	  echo "frozen_except: $(ECO_EXCEPT) matches this build"; \
	else \
	  diff $(ECO_EXCEPT) $(ECO)/frozen.toml; \
	  echo "frozen_except: FAIL, $(ECO_EXCEPT) differs from this build's list in $(ECO)/frozen.toml"; false; \
	fi

route-overrun: $(ECO)/route/design.odb
repair-overrun: $(ECO)/repair/design.odb
rerouted-overrun: $(ECO)/final/rerouted_nets.tsv
final-overrun: $(ECO)/final/tone_mapper.gds $(ECO)/final/layout.png $(ECO)/final/rerouted_nets.tsv
