# ---------------------------------------------------------------
# handoff.mk : hand-off folders of the tile and the cluster
# ---------------------------------------------------------------

# ===============================================================
# Settings
# ===============================================================

HANDOFF_DIR    ?= $(BUILD)/handoff
MODES          := func shift
DESIGN_tile    := npe_tile
DESIGN_cluster := npe_cluster

# ===============================================================
# Netlist with physical cells
# ===============================================================

# The final stage leaves fillers, taps and supplies out of final.v; this netlist keeps them for LVS
# Explicit rules by level, since a pattern rule behind a pattern stamp reruns on every make
define physical_netlist_rule
$(BUILD)/$(1)/physical_netlist.stamp: $(BUILD)/$(1)/final.stamp flow/common/physical_netlist.tcl FORCE
	$$(stamp)

$(BUILD)/$(1)/final_physical.v: $(BUILD)/$(1)/physical_netlist.stamp | $(BUILD)/$(1)/final.odb
	$$(call pnr,$(1),flow/common/physical_netlist.tcl,physical_netlist)
endef
$(foreach level,tile cluster,$(eval $(call physical_netlist_rule,$(level))))

# ===============================================================
# Spare cells
# ===============================================================

# Every spare cell of the final layout with its level, instance, type and place; a count other than
# the plan's stops the hand-off
SPARES_tile    := 448
SPARES_cluster := 540

define spare_list_rule
$(BUILD)/$(1)/spares.tsv: $(BUILD)/$(1)/final.odb scripts/spare_list.py
	python3 scripts/spare_list.py $(1) $(BUILD)/$(1)/final.def --expect $(SPARES_$(1)) --out $$@ || { rm -f $$@; exit 1; }
endef
$(foreach level,tile cluster,$(eval $(call spare_list_rule,$(level))))

# ===============================================================
# Clock budget sheet
# ===============================================================

# Both final databases come first, so that the flat sessions find the netlists that the final stage
# writes beside them. A missed budget stays in the sheet and is handed off with it; an input that
# cannot be read writes no sheet and stops the hand-off.
$(HANDOFF_DIR)/cluster/clock_budget.rst: $(TILE_DIR)/final.odb $(CLUSTER_DIR)/final.odb $(FLAT_RESULTS) \
                                         scripts/check_flat.py
	@mkdir -p $(@D)
	rm -f $@
	$(FLAT_CHECK) budget $(FLAT_DIR) --out $@ || test -s $@

# ===============================================================
# Views
# ===============================================================

# view_rule LEVEL FILE SOURCE PREREQUISITE: SOURCE copied into the level's folder as FILE, when
# PREREQUISITE (SOURCE unless given) changes
define view_rule
$(HANDOFF_DIR)/$(1)/$(2): $(or $(4),$(3))
	@mkdir -p $$(@D)
	cp $(3) $$@

HANDOFF_FILES_$(1) += $(HANDOFF_DIR)/$(1)/$(2)
endef

$(foreach level,$(LEVELS),$(eval $(call view_rule,$(level),$(DESIGN_$(level)).gds,$(BUILD)/$(level)/final.gds)))
$(foreach level,$(LEVELS),$(eval $(call view_rule,$(level),$(DESIGN_$(level)).v,$(BUILD)/$(level)/final.v,$(BUILD)/$(level)/final.odb)))
$(foreach level,$(LEVELS),$(eval $(call view_rule,$(level),$(DESIGN_$(level))_physical.v,$(BUILD)/$(level)/final_physical.v)))
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call view_rule,$(level),$(DESIGN_$(level))_$(corner).spef,$(BUILD)/$(level)/final_$(corner).spef))))
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call view_rule,$(level),$(DESIGN_$(level))_$(mode).sdc,flow/constraints/$(level)_$(mode).sdc))))
$(foreach level,$(LEVELS),$(eval $(call view_rule,$(level),$(DESIGN_$(level))_func_resolved.sdc,$(BUILD)/$(level)/final.sdc,$(BUILD)/$(level)/final.odb)))
$(foreach level,$(LEVELS),$(eval $(call view_rule,$(level),$(DESIGN_$(level))_spares.tsv,$(BUILD)/$(level)/spares.tsv)))
$(foreach view,$(TILE_VIEWS),$(eval $(call view_rule,tile,$(notdir $(view)),$(view))))
$(eval $(call view_rule,tile,clock_budget.rst,$(HANDOFF_DIR)/cluster/clock_budget.rst))
HANDOFF_FILES_cluster += $(HANDOFF_DIR)/cluster/clock_budget.rst

# ===============================================================
# Manifests
# ===============================================================

# manifest_rule LEVEL: every file of the level's folder with its sha256 and its size in bytes
define manifest_rule
$(HANDOFF_DIR)/$(1)/manifest.txt: $(HANDOFF_FILES_$(1))
	cd $$(@D) && for file in $$(notdir $$^); do \
	    printf '%s %12d  %s\n' $$$$(sha256sum < $$$$file | cut -d' ' -f1) $$$$(stat -c %s $$$$file) $$$$file; \
	done > $$(@F)
endef

$(foreach level,$(LEVELS),$(eval $(call manifest_rule,$(level))))

# ===============================================================
# Targets
# ===============================================================

.PHONY: handoff-folders $(foreach level,$(LEVELS),$(level)-physical-netlist)

$(foreach level,$(LEVELS),$(eval $(level)-physical-netlist: $(BUILD)/$(level)/final_physical.v))
handoff-folders: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/manifest.txt)
handoff: handoff-folders
