# ---------------------------------------------------------------
# eco_skew.mk : tile clock ECO and the cluster that places it
# ---------------------------------------------------------------

# ===============================================================
# Settings
# ===============================================================

SKEW_NAME     := tile-eco2
SKEW_START    := $(BUILD)/tile
SKEW_DIR      := $(BUILD)/$(SKEW_NAME)
SKEW_TCL      := flow/tile/eco_skew.tcl
SKEW_CLUSTER  := $(BUILD)/cluster-eco2
SKEW_VIEWS    := $(SKEW_DIR)/npe_tile.lef $(foreach corner,$(CORNERS),$(SKEW_DIR)/npe_tile_$(corner).lib)

# skew_pnr SCRIPT LOG: a session on the ECO's tile
skew_pnr = LEVEL=tile RESULTS=$(SKEW_DIR) NETLIST=$(SKEW_START)/synth.v TILE_VIEWS=$(SKEW_DIR) \
           $(PNR) -exit $(1) > $(SKEW_DIR)/$(2).log 2>&1 || { tail -n 20 $(SKEW_DIR)/$(2).log; exit 1; }

# ===============================================================
# Layout
# ===============================================================

# One stage on the routed tile of release 1.1 and its slow-corner extraction: chain buffers to the
# SRAM clock pins change their threshold voltage, and nothing moves or is routed again
$(SKEW_DIR)/layout.stamp: $(SKEW_START)/final.stamp $(SKEW_START)/parasitics.stamp $(SKEW_TCL) flow/common/routed_session.tcl \
                          $(call level_inputs,tile) $(STAGE_REPORTS) flow/common/final_checks.tcl \
                          flow/common/async_paths.tcl FORCE
	$(call stamp,$(PNR_OPTIONS))

$(SKEW_DIR)/final.odb: $(SKEW_DIR)/layout.stamp | $(SKEW_START)/final.odb $(SKEW_START)/final_ss.spef
	CORNER=SS START_DB=$(SKEW_START)/final.odb START_SPEF=$(SKEW_START)/final_ss.spef \
	    $(call skew_pnr,$(SKEW_TCL),eco) || { rm -f $@; exit 1; }

$(SKEW_DIR)/parasitics.stamp: $(SKEW_DIR)/layout.stamp flow/common/parasitics.tcl $(STAGE_REPORTS) FORCE
	$(stamp)

$(SKEW_DIR)/final_ss.spef $(SKEW_DIR)/final_tt.spef $(SKEW_DIR)/final_ff.spef &: $(SKEW_DIR)/parasitics.stamp | $(SKEW_DIR)/final.odb
	for corner in SS TT FF; do \
	    CORNER=$$corner $(call skew_pnr,flow/common/parasitics.tcl,parasitics_$$corner); \
	done

# The tile's abstract and timing views, one session a corner
$(SKEW_DIR)/views.stamp: $(SKEW_DIR)/layout.stamp flow/tile/abstract.tcl $(call level_inputs,tile) FORCE
	$(stamp)

$(SKEW_VIEWS) &: $(SKEW_DIR)/views.stamp | $(SKEW_DIR)/final.odb
	for corner in SS TT FF; do \
	    CORNER=$$corner ABSTRACT_SOURCE=final $(call skew_pnr,flow/tile/abstract.tcl,abstract_$$corner); \
	done

$(SKEW_DIR)/gds.stamp: $(SKEW_DIR)/layout.stamp scripts/merge_gds.py FORCE
	$(stamp)

$(SKEW_DIR)/final.gds: $(SKEW_DIR)/gds.stamp | $(SKEW_DIR)/final.odb
	$(STREAM) scripts/merge_gds.py --def $(SKEW_DIR)/final.def --out $@ > $(SKEW_DIR)/gds.log 2>&1

$(SKEW_DIR)/physical_netlist.stamp: $(SKEW_DIR)/layout.stamp flow/common/physical_netlist.tcl FORCE
	$(stamp)

$(SKEW_DIR)/final_physical.v: $(SKEW_DIR)/physical_netlist.stamp | $(SKEW_DIR)/final.odb
	$(call skew_pnr,flow/common/physical_netlist.tcl,physical_netlist)

# The picture stays in the build folder: a change of Vt does not show in it
$(SKEW_DIR)/picture.stamp: $(SKEW_DIR)/layout.stamp scripts/layout_picture.tcl FORCE
	$(stamp)

$(SKEW_DIR)/final.png: $(SKEW_DIR)/picture.stamp | $(SKEW_DIR)/final.odb
	LEVEL=tile RESULTS=$(SKEW_DIR) TILE_VIEWS=$(SKEW_DIR) QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -exit scripts/layout_picture.tcl > $(SKEW_DIR)/picture.log 2>&1

# ===============================================================
# Cluster of release 1.3
# ===============================================================

# The routed cluster of the APB ECO as it stands, streamed with the ECO's tile. Its layout, netlist,
# parasitics and reports are the APB ECO's, linked into the folder; the functional SDC is written
# again from its database, since the APB ECO's repair session wrote its SDC with scan_en free.
SKEW_LINKED   := final.odb final.def final.v final_ss.spef final_tt.spef final_ff.spef final_physical.v \
                 layout.stamp reports

$(SKEW_CLUSTER)/linked: $(ECO_DIR)/final_ss.spef $(ECO_DIR)/final_tt.spef $(ECO_DIR)/final_ff.spef \
                        $(ECO_DIR)/final_physical.v | $(ECO_DIR)/final.odb
	mkdir -p $(@D)
	for file in $(SKEW_LINKED); do ln -sfn $(abspath $(ECO_DIR))/$$file $(@D)/$$file; done
	touch $@

$(SKEW_CLUSTER)/sdc.stamp: $(ECO_DIR)/layout.stamp flow/common/resolved_sdc.tcl flow/common/routed_session.tcl \
                           flow/constraints/cluster_func.sdc FORCE
	$(stamp)

$(SKEW_CLUSTER)/final.sdc: $(SKEW_CLUSTER)/sdc.stamp | $(ECO_DIR)/final.odb $(SKEW_VIEWS)
	LEVEL=cluster RESULTS=$(SKEW_CLUSTER) TILE_VIEWS=$(SKEW_DIR) START_DB=$(ECO_DIR)/final.odb \
	    $(PNR) -exit flow/common/resolved_sdc.tcl > $(SKEW_CLUSTER)/resolved_sdc.log 2>&1 \
	    || { tail -n 20 $(SKEW_CLUSTER)/resolved_sdc.log; exit 1; }

$(SKEW_CLUSTER)/gds.stamp: $(ECO_DIR)/layout.stamp $(SKEW_DIR)/gds.stamp scripts/merge_gds.py FORCE
	$(stamp)

$(SKEW_CLUSTER)/final.gds: $(SKEW_CLUSTER)/gds.stamp | $(ECO_DIR)/final.odb $(SKEW_DIR)/final.gds $(SKEW_VIEWS)
	cmp -s $(SKEW_START)/npe_tile.lef $(SKEW_DIR)/npe_tile.lef || { echo "the ECO changed the tile's abstract"; exit 1; }
	$(STREAM) scripts/merge_gds.py --def $(ECO_DIR)/final.def --lef $(SKEW_DIR)/npe_tile.lef \
	    --gds $(SKEW_DIR)/final.gds --out $@ > $(SKEW_CLUSTER)/gds.log 2>&1

# ===============================================================
# Hand-off folders
# ===============================================================

# Both folders of release 1.3 hold its clock budget sheet, that of the tiles of ECO 2 in the cluster
# of ECO 1, and their manifests open with a note that says so
SKEW_HANDOFF  := $(HANDOFF_DIR)/$(SKEW_NAME)
SKEW_FLAT     := $(BUILD)/flat-eco2
SKEW_SHEET    := $(SKEW_CLUSTER)/clock_budget.rst
SKEW_SHEET_NOTE := clock_budget.rst: the clock budget sheet of release 1.3, flat timing of the tiles of ECO 2 \
                   ($(SKEW_DIR)) in the cluster of ECO 1 ($(ECO_DIR)), final netlists and extracted parasitics
SKEW_TILE_NOTE    := release 1.3 hand-off of npe_tile: the routed tile of release 1.1 after ECO 2 ($(SKEW_DIR))
SKEW_CLUSTER_NOTE := release 1.3 hand-off of npe_cluster: the routed cluster of ECO 1 ($(ECO_DIR)) streamed with the tile \
                     of ECO 2
SKEW_FILES    := $(SKEW_SHEET):clock_budget.rst $(SKEW_DIR)/final.gds:npe_tile.gds $(SKEW_DIR)/final.v:npe_tile.v \
                 $(SKEW_DIR)/final_physical.v:npe_tile_physical.v $(SKEW_DIR)/final.sdc:npe_tile_func_resolved.sdc \
                 $(foreach corner,$(CORNERS),$(SKEW_DIR)/final_$(corner).spef:npe_tile_$(corner).spef) \
                 $(foreach view,$(SKEW_VIEWS),$(view):$(notdir $(view))) \
                 $(foreach mode,$(MODES),flow/constraints/tile_$(mode).sdc:npe_tile_$(mode).sdc)

# handoff_folder FILES NOTE: each SOURCE:NAME copied, then a manifest that opens with the release's
# note and the sheet's note as comment lines and lists each file with its sha256 and size in bytes
define handoff_folder
	rm -rf $(@D)
	mkdir -p $(@D)
	for view in $(1); do cp $${view%%:*} $(@D)/$${view##*:} || exit 1; done
	cd $(@D) && { printf '# %s\n' '$(2)' '$(SKEW_SHEET_NOTE)'; \
	    for file in $$(ls | grep -v manifest.txt); do \
	        printf '%s %12d  %s\n' $$(sha256sum < $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file; \
	    done; } > manifest.txt
endef

$(SKEW_HANDOFF)/manifest.txt: $(foreach view,$(SKEW_FILES),$(firstword $(subst :, ,$(view))))
	$(call handoff_folder,$(SKEW_FILES),$(SKEW_TILE_NOTE))

# The cluster's folder holds the APB ECO's views with the new stream and the clock budget sheet of
# release 1.3
SKEW_CLUSTER_FILES := $(SKEW_CLUSTER)/final.gds:npe_cluster.gds $(SKEW_CLUSTER)/final.sdc:npe_cluster_func_resolved.sdc \
                      $(SKEW_SHEET):clock_budget.rst \
                      $(filter-out %.gds:npe_cluster.gds %.sdc:npe_cluster_func_resolved.sdc,$(ECO_VIEWS))
SKEW_OWN      := FLAT_TILE_DIR=$(SKEW_DIR) TILE_NETLIST=$(SKEW_DIR)/final.v CLUSTER_DIR=$(SKEW_CLUSTER) \
                 FLAT_DIR=$(SKEW_FLAT) SIM_OUT=$(BUILD)/sim-eco2

# A missed budget stays in the sheet and is handed off with it; an unreadable input writes none
$(SKEW_SHEET): $(SKEW_DIR)/final_ss.spef $(SKEW_DIR)/final_ff.spef $(SKEW_CLUSTER)/linked $(SKEW_CLUSTER)/final.sdc \
               scripts/check_flat.py | $(SKEW_DIR)/final.odb
	$(MAKE) $(SKEW_OWN) $(foreach corner,$(FLAT_CORNERS),$(SKEW_FLAT)/flat_$(corner)_summary.txt)
	rm -f $@
	$(FLAT_CHECK) budget $(SKEW_FLAT) --out $@ || test -s $@

$(HANDOFF_DIR)/cluster-eco2/manifest.txt: $(foreach view,$(SKEW_CLUSTER_FILES),$(firstword $(subst :, ,$(view))))
	$(call handoff_folder,$(SKEW_CLUSTER_FILES),$(SKEW_CLUSTER_NOTE))

# ===============================================================
# Equivalence
# ===============================================================

# The ECO's tile netlist against the frozen RTL, with the start's synthesis hints
equiv_top_$(SKEW_NAME)    := npe_tile
equiv_clocks_$(SKEW_NAME) := clk
equiv_rule_$(SKEW_NAME)   := on

# The hints are those of the start's synthesis, linked in before the recipe names their folder
$(SKEW_DIR)/synth_stages: | $(SKEW_DIR)/final.odb
	ln -sfn $(abspath $(SKEW_START))/synth_stages $@

skew-equiv: $(SKEW_DIR)/final.odb $(SKEW_DIR)/synth_stages $(SKEW_START)/synth_stages/hints.lec
	$(call equiv_prepare,$(SKEW_NAME),$(call equiv_folder,$(SKEW_NAME),equiv))
	$(call equiv_run,$(call equiv_folder,$(SKEW_NAME),equiv),0)

# ===============================================================
# Targets
# ===============================================================

.PHONY: skew-layout skew-views skew-handoff skew-picture skew-checks skew-clocks skew-equiv

skew-layout:  $(SKEW_DIR)/final.odb
skew-views:   $(SKEW_VIEWS)
skew-handoff: $(SKEW_HANDOFF)/manifest.txt $(HANDOFF_DIR)/cluster-eco2/manifest.txt
skew-picture: $(SKEW_DIR)/final.png

# Skew and insertion of release 1.3, flat
skew-clocks: skew-handoff
	$(MAKE) $(SKEW_OWN) check-clocks

# The ECO's changed cells against its frozen exceptions, the flow's checks of its tile, and the
# project's own checks of release 1.3 with the APB ECO's cluster
skew-checks: skew-handoff
	status=0; \
	python3 scripts/check_frozen.py signoff/$(SKEW_NAME).toml $(SKEW_DIR)/frozen_except.txt || status=1; \
	python3 scripts/check_flow.py tile $(SKEW_DIR) signoff/pending || status=1; \
	python3 scripts/check_cells.py tile $(SKEW_DIR) || status=1; \
	python3 scripts/check_cells.py cluster $(SKEW_CLUSTER) --views $(SKEW_DIR) || status=1; \
	for target in flat-timing check-clocks boundary-timing tile-scan-sim cluster-scan-sim tile-four-state \
	              cluster-four-state; do \
	    $(MAKE) $(SKEW_OWN) $$target || status=1; \
	done; \
	exit $$status
