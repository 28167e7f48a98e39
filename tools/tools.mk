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

# ===============================================================
# Synthesis
# ===============================================================

$(BUILD)/%/rtl.f: $(RTL_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $@

$(BUILD)/%/synth.v: $(BUILD)/%/rtl.f tools/synth.tcl flow/constraints/%_func.sdc
	$(SYNTH) tools/synth.tcl $* $(BUILD)/$*/rtl.f $(BUILD)/$* flow/constraints/$*_func.sdc > $(BUILD)/$*/synth.log 2>&1

# ===============================================================
# Layout stages
# ===============================================================

# The last setup repair of the placement stages changes the cells of failing paths alone, so that
# it spends few SLVT cells (laypnr's own option; empty for another OpenROAD)
export FINAL_REPAIR_OPTIONS := -few_cells

# Each stage reads the database of the one before and saves its own, with a DEF beside it
pnr = LEVEL=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v TILE_VIEWS=$(TILE_DIR) \
      $(PNR) -exit $(2) > $(BUILD)/$(1)/$(3).log 2>&1

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v flow/%/floorplan.tcl flow/%/settings.tcl $(COMMON_TCL)
	$(call pnr,$*,flow/$*/floorplan.tcl,1_floorplan)

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/1_floorplan.odb flow/%/pdn.tcl
	$(call pnr,$*,flow/$*/pdn.tcl,2_pdn)

$(BUILD)/%/3_scan_swap.odb: $(BUILD)/%/2_pdn.odb flow/common/scan_swap.tcl
	$(call pnr,$*,flow/common/scan_swap.tcl,3_scan_swap)

$(BUILD)/%/4_global_place.odb: $(BUILD)/%/3_scan_swap.odb flow/%/global_place.tcl
	$(call pnr,$*,flow/$*/global_place.tcl,4_global_place)

$(BUILD)/%/5_scan_stitch.odb: $(BUILD)/%/4_global_place.odb flow/common/scan_stitch.tcl
	$(call pnr,$*,flow/common/scan_stitch.tcl,5_scan_stitch)

$(BUILD)/%/6_place.odb: $(BUILD)/%/5_scan_stitch.odb flow/%/place.tcl flow/common/place_reports.tcl
	$(call pnr,$*,flow/$*/place.tcl,6_place)

# The tile's abstract and timing views, one session a corner; the cluster places it by the slow one
$(TILE_DIR)/npe_tile.lef $(TILE_DIR)/npe_tile_ss.lib $(TILE_DIR)/npe_tile_tt.lib $(TILE_DIR)/npe_tile_ff.lib &: \
        $(TILE_DIR)/6_place.odb flow/tile/abstract.tcl
	CORNER=SS $(call pnr,tile,flow/tile/abstract.tcl,abstract_ss)
	CORNER=TT $(call pnr,tile,flow/tile/abstract.tcl,abstract_tt)
	CORNER=FF $(call pnr,tile,flow/tile/abstract.tcl,abstract_ff)

$(CLUSTER_DIR)/1_floorplan.odb: $(TILE_DIR)/npe_tile.lef $(TILE_DIR)/npe_tile_ss.lib

.PRECIOUS: $(BUILD)/%/rtl.f $(BUILD)/%/synth.v $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_pdn.odb \
           $(BUILD)/%/3_scan_swap.odb $(BUILD)/%/4_global_place.odb $(BUILD)/%/5_scan_stitch.odb \
           $(BUILD)/%/6_place.odb

# ===============================================================
# Targets by level
# ===============================================================

LEVELS := tile cluster

.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-pdn $(level)-scan-swap \
        $(level)-global-place $(level)-scan-stitch $(level)-place) tile-abstract

$(foreach level,$(LEVELS),$(eval $(level)-synth:        $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan:    $(BUILD)/$(level)/1_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-pdn:          $(BUILD)/$(level)/2_pdn.odb))
$(foreach level,$(LEVELS),$(eval $(level)-scan-swap:    $(BUILD)/$(level)/3_scan_swap.odb))
$(foreach level,$(LEVELS),$(eval $(level)-global-place: $(BUILD)/$(level)/4_global_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-scan-stitch:  $(BUILD)/$(level)/5_scan_stitch.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place:        $(BUILD)/$(level)/6_place.odb))
tile-abstract: $(TILE_DIR)/npe_tile.lef
