# ---------------------------------------------------------------
# tools.mk : tool commands and the rules that run them
# ---------------------------------------------------------------

# ===============================================================
# Tools
# ===============================================================

SYNTH        := gatesyn
PNR          := laypnr
SIM          := poppy
EQUIV        := eqcheck
VIEWER       := openroad
STREAM       := $(PYTHON_EXE)

BUILD        ?= build
TILE_DIR     := $(BUILD)/tile
CLUSTER_DIR  := $(BUILD)/cluster

# ===============================================================
# Sources
# ===============================================================

# The package comes first; rtl/models holds simulation models of the macros and is not synthesized
RTL_PACKAGE  := rtl/npe_pkg.sv
RTL_FILES    := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

COMMON_TCL   := flow/common/views.tcl flow/common/cluster_shape.tcl

# The tile's abstract and its timing view at each corner, which the cluster places and times
CORNERS      := ss tt ff
TILE_VIEWS   := $(TILE_DIR)/npe_tile.lef $(foreach corner,$(CORNERS),$(TILE_DIR)/npe_tile_$(corner).lib)

# Every layout stage of a level reads these
level_inputs = flow/$(1)/settings.tcl $(COMMON_TCL) flow/constraints/$(1)_func.sdc

# ===============================================================
# Content stamps
# ===============================================================

# A stage reruns when the content of its inputs changes, not their dates. Each stage has a stamp that
# holds a hash of its scripts, its settings and the stamp of the stage before; the stamp is rewritten
# only when that hash differs, and the stage's database depends on the stamp alone.
.PHONY: FORCE
FORCE:

stamp = @mkdir -p $(@D); { echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new; \
        if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.DELETE_ON_ERROR:

# ===============================================================
# Synthesis
# ===============================================================

$(BUILD)/%/synth.stamp: $(RTL_FILES) tools/synth.tcl flow/constraints/%_func.sdc FORCE
	$(stamp)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	printf '%s\n' $(RTL_FILES) > $(BUILD)/$*/rtl.f
	$(SYNTH) tools/synth.tcl $* $(BUILD)/$*/rtl.f $(BUILD)/$* flow/constraints/$*_func.sdc > $(BUILD)/$*/synth.log 2>&1

# ===============================================================
# Layout stages
# ===============================================================

# The last setup repair of a stage changes the cells of failing paths alone, so that it spends few
# SLVT cells (laypnr's own option; empty for another OpenROAD)
export FINAL_REPAIR_OPTIONS := -few_cells

# laypnr's tree builder spends skew on timing unless a limit bounds it; 40 ps leaves the tile's 60 ps
# budget room for routing and the SRAM clock lead. Its sink slew limit, at SS, keeps the typical
# corner under sign-off's 60 ps.
export TREE_OPTIONS := -max_skew 40 -max_sink_slew 60

# Estimates that follow the extraction rules, from the clock tree on (laypnr's own command)
export ESTIMATE_RULES := set_extraction_rules_file

# The final stage's check of wiring for opens and dead ends (laypnr's own command; empty for another OpenROAD)
export WIRING_CHECK := check_wiring

# The options above count into every layout stage's stamp
PNR_OPTIONS = $(FINAL_REPAIR_OPTIONS) | $(TREE_OPTIONS) | $(ESTIMATE_RULES) | $(WIRING_CHECK)

# Each stage reads the database of the one before and saves its own, with a DEF beside it
pnr = LEVEL=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v TILE_VIEWS=$(TILE_DIR) \
      $(PNR) -exit $(2) > $(BUILD)/$(1)/$(3).log 2>&1

# stage_rules LEVEL STAGE BEFORE SCRIPT MORE: the stamp and database of one stage
define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(3).stamp $(4) $(5) $(call level_inputs,$(1)) FORCE
	$$(call stamp,$$(PNR_OPTIONS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp | $(BUILD)/$(1)/$(if $(filter synth,$(3)),synth.v,$(3).odb)
	$$(call pnr,$(1),$(4),$(2))
endef

STAGE_REPORTS := flow/common/stage_reports.tcl flow/common/clock_sinks.tcl
comma         := ,
space         := $(subst ,, )
REPORT_TCL    := $(subst $(space),$(comma),$(STAGE_REPORTS))

# Stages in order, each as STAGE:BEFORE:SCRIPT:MORE, where LEVEL stands for the level and MORE lists
# further inputs separated by commas
STAGES := 1_floorplan:synth:flow/LEVEL/floorplan.tcl: \
          2_pdn:1_floorplan:flow/LEVEL/pdn.tcl: \
          3_scan_swap:2_pdn:flow/common/scan_swap.tcl: \
          4_global_place:3_scan_swap:flow/LEVEL/global_place.tcl:flow/common/spares.tcl \
          5_scan_stitch:4_global_place:flow/common/scan_stitch.tcl: \
          6_place:5_scan_stitch:flow/common/place.tcl:flow/common/place_reports.tcl \
          7_cts:6_place:flow/LEVEL/cts.tcl:$(REPORT_TCL) \
          8_global_route:7_cts:flow/common/global_route.tcl:$(REPORT_TCL) \
          9_route:8_global_route:flow/common/route.tcl:$(REPORT_TCL) \
          10_eco:9_route:flow/common/eco.tcl:$(REPORT_TCL) \
          final:10_eco:flow/common/final.tcl:$(REPORT_TCL),flow/common/final_checks.tcl,flow/common/async_paths.tcl,flow/common/sram_clocks.tcl

field = $(subst LEVEL,$(2),$(subst $(comma), ,$(word $(3),$(subst :, ,$(1)))))

$(foreach level,tile cluster,$(foreach spec,$(STAGES),$(eval $(call stage_rules,$(level),$(call field,$(spec),$(level),1),$(call field,$(spec),$(level),2),$(call field,$(spec),$(level),3),$(call field,$(spec),$(level),4)))))

# The cluster is floorplanned, placed and timed against the tile's views. Stage rules name the
# cluster's folder in full, since the own checks of the ECO's cluster run with CLUSTER_DIR set to it.
$(BUILD)/cluster/1_floorplan.stamp: $(TILE_VIEWS)

# ===============================================================
# Hand-off views
# ===============================================================

# The tile's abstract and timing views, one session a corner, from the stage ABSTRACT_SOURCE (the final
# layout unless an earlier one is named, so that the cluster can start before the tile is routed)
ABSTRACT_SOURCE ?= final

$(TILE_DIR)/views.stamp: $(TILE_DIR)/$(ABSTRACT_SOURCE).stamp flow/tile/abstract.tcl $(call level_inputs,tile) FORCE
	$(call stamp,$(ABSTRACT_SOURCE))

$(TILE_VIEWS) &: $(TILE_DIR)/views.stamp | $(TILE_DIR)/$(ABSTRACT_SOURCE).odb
	CORNER=SS ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(call pnr,tile,flow/tile/abstract.tcl,abstract_ss)
	CORNER=TT ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(call pnr,tile,flow/tile/abstract.tcl,abstract_tt)
	CORNER=FF ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(call pnr,tile,flow/tile/abstract.tcl,abstract_ff)

# Parasitics of the final layout, one session a corner, with each corner's timing in reports/
$(BUILD)/%/parasitics.stamp: $(BUILD)/%/final.stamp flow/common/parasitics.tcl $(STAGE_REPORTS) FORCE
	$(stamp)

# Explicit rules by level: as a pattern rule, the group reran on every make though its stamp had not changed
define parasitics_rule
$(BUILD)/$(1)/final_ss.spef $(BUILD)/$(1)/final_tt.spef $(BUILD)/$(1)/final_ff.spef &: $(BUILD)/$(1)/parasitics.stamp | $(BUILD)/$(1)/final.odb
	CORNER=SS $$(call pnr,$(1),flow/common/parasitics.tcl,parasitics_ss)
	CORNER=TT $$(call pnr,$(1),flow/common/parasitics.tcl,parasitics_tt)
	CORNER=FF $$(call pnr,$(1),flow/common/parasitics.tcl,parasitics_ff)
endef
$(foreach level,tile cluster,$(eval $(call parasitics_rule,$(level))))

# GDS: the final DEF with the kit's cell layouts, and the tile's own GDS in the cluster's
$(BUILD)/%/gds.stamp: $(BUILD)/%/final.stamp scripts/merge_gds.py FORCE
	$(stamp)

$(TILE_DIR)/final.gds: $(TILE_DIR)/gds.stamp | $(TILE_DIR)/final.odb
	$(STREAM) scripts/merge_gds.py --def $(TILE_DIR)/final.def --out $@ > $(TILE_DIR)/gds.log 2>&1

$(BUILD)/cluster/gds.stamp: $(TILE_DIR)/final.gds $(TILE_DIR)/npe_tile.lef

$(BUILD)/cluster/final.gds: $(BUILD)/cluster/gds.stamp | $(BUILD)/cluster/final.odb
	$(STREAM) scripts/merge_gds.py --def $(BUILD)/cluster/final.def --lef $(TILE_DIR)/npe_tile.lef \
	    --gds $(TILE_DIR)/final.gds --out $@ > $(BUILD)/cluster/gds.log 2>&1

# Pictures of the final layouts, drawn from the DEF
$(BUILD)/%/picture.stamp: $(BUILD)/%/final.stamp scripts/layout_picture.tcl FORCE
	$(stamp)

define picture_rule
$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/picture.stamp | $(BUILD)/$(1)/final.odb
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) TILE_VIEWS=$(TILE_DIR) QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -exit scripts/layout_picture.tcl > $(BUILD)/$(1)/picture.log 2>&1
	cp $$@ runs/$(1).png
endef
$(foreach level,tile cluster,$(eval $(call picture_rule,$(level))))

# Stamps made by pattern rules would count as intermediate files, and their deletion would rerun
# what depends on them
.PRECIOUS: $(BUILD)/%/synth.stamp $(BUILD)/%/parasitics.stamp $(BUILD)/%/gds.stamp $(BUILD)/%/picture.stamp

# ===============================================================
# Targets by level
# ===============================================================

LEVELS := tile cluster
STEPS  := synth floorplan pdn scan-swap global-place scan-stitch place cts global-route route eco final \
          parasitics gds picture handoff

.PHONY: $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STEPS))) tile-abstract

$(foreach level,$(LEVELS),$(eval $(level)-synth:        $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan:    $(BUILD)/$(level)/1_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-pdn:          $(BUILD)/$(level)/2_pdn.odb))
$(foreach level,$(LEVELS),$(eval $(level)-scan-swap:    $(BUILD)/$(level)/3_scan_swap.odb))
$(foreach level,$(LEVELS),$(eval $(level)-global-place: $(BUILD)/$(level)/4_global_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-scan-stitch:  $(BUILD)/$(level)/5_scan_stitch.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place:        $(BUILD)/$(level)/6_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-cts:          $(BUILD)/$(level)/7_cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-global-route: $(BUILD)/$(level)/8_global_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route:        $(BUILD)/$(level)/9_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-eco:          $(BUILD)/$(level)/10_eco.odb))
$(foreach level,$(LEVELS),$(eval $(level)-final:        $(BUILD)/$(level)/final.odb))
$(foreach level,$(LEVELS),$(eval $(level)-parasitics:   $(foreach corner,$(CORNERS),$(BUILD)/$(level)/final_$(corner).spef)))
$(foreach level,$(LEVELS),$(eval $(level)-gds:          $(BUILD)/$(level)/final.gds))
$(foreach level,$(LEVELS),$(eval $(level)-picture:      $(BUILD)/$(level)/final.png))
$(foreach level,$(LEVELS),$(eval $(level)-handoff:      $(level)-final $(level)-parasitics $(level)-gds))
tile-abstract: $(TILE_VIEWS)
tile-handoff: tile-abstract

.PHONY: handoff pictures
handoff:  tile-handoff cluster-handoff
pictures: tile-picture cluster-picture

# ===============================================================
# Drop along the worst supply path
# ===============================================================

# Supply shapes of each final layout, and the drop of the last whole sign-off run split by layer along
# its worst path; a listing for the run records
$(BUILD)/%/supply_shapes.csv: $(BUILD)/%/final.odb flow/common/supply_shapes.tcl
	DATABASE=$< OUT=$@ $(PNR) -exit flow/common/supply_shapes.tcl > $(BUILD)/$*/supply_shapes.log 2>&1

.PHONY: ir-paths ir-paths-case
ir-paths: $(TILE_DIR)/supply_shapes.csv $(CLUSTER_DIR)/supply_shapes.csv
	status=0; for level in tile cluster; do for net in VDD VSS; do \
	    python3 scripts/ir_paths.py $(BUILD)/signoff/$$level/ir $$net $(BUILD)/$$level/supply_shapes.csv || status=1; \
	done; done; exit $$status

# With no supply shapes, no segment has a width and the listing must fail
ir-paths-case:
	out=$$(python3 scripts/ir_paths.py $(BUILD)/signoff/cluster/ir VDD /dev/null); status=$$?; echo "$$out"; \
	    test $$status -eq 1 && echo "$$out" | grep -q '^FAIL  no width'
