# ---------------------------------------------------------------
# eco.mk : functional ECO on the routed cluster
# ---------------------------------------------------------------

# ===============================================================
# Settings
# ===============================================================

ECO_NAME     := cluster-eco1
ECO_DIR      := $(BUILD)/$(ECO_NAME)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SCOPE    := u_apb.
ECO_TCL      := flow/cluster/eco_apb.tcl

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
ECO_LEFS     := $(foreach tag,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(PLATFORM_LEF)/$(macro).lef) \
                $(TILE_DIR)/npe_tile.lef

# ===============================================================
# Patched sources
# ===============================================================

# Each step has a content stamp, as the layout stages have, and its files depend on the stamp alone
START_DIR    := $(BUILD)/cluster
START_FILES   = $(START_DIR)/synth.v $(START_DIR)/final.v

# The frozen RTL, bench and model, copied and patched; the frozen files stay as they are
$(ECO_DIR)/src.stamp: $(RTL_FILES) $(wildcard rtl/models/*.sv) $(wildcard tb/*.sv tb/*/*.sv) model/npe_model.sv \
                      $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SRC)/patched: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

ECO_RTL_FILES = $(ECO_SRC)/$(RTL_PACKAGE) $(filter-out $(ECO_SRC)/$(RTL_PACKAGE),$(addprefix $(ECO_SRC)/,$(RTL_FILES)))

# ===============================================================
# Synthesis and cone edits
# ===============================================================

# Synthesis hashes the patched RTL alone, so that a change of the bench leaves the layout as it is
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/patched tools/synth.tcl flow/constraints/cluster_func.sdc FORCE
	@{ echo synth; cat $(ECO_RTL_FILES) tools/synth.tcl flow/constraints/cluster_func.sdc | sha256sum; } > $@.new; \
	    if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp | $(ECO_SRC)/patched
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_DIR)/rtl.f
	$(SYNTH) tools/synth.tcl cluster $(ECO_DIR)/rtl.f $(ECO_DIR) flow/constraints/cluster_func.sdc > $(ECO_DIR)/synth.log 2>&1

# The registers whose cones changed, the gates to copy and the gates left without a load
$(ECO_DIR)/edits.stamp: $(ECO_DIR)/synth.stamp $(START_DIR)/synth.stamp $(START_DIR)/final.stamp \
                        scripts/eco_cones.py FORCE
	$(stamp)

$(ECO_DIR)/edits.tcl: $(ECO_DIR)/edits.stamp | $(ECO_DIR)/synth.v $(START_DIR)/final.odb
	python3 scripts/eco_cones.py --old $(START_DIR)/synth.v --new $(ECO_DIR)/synth.v \
	    --routed $(START_DIR)/final.v --scope $(ECO_SCOPE) --lef $(ECO_LEFS) \
	    --tcl $@ --report $(ECO_DIR)/edits.txt --frozen $(ECO_DIR)/frozen_except.txt

# ===============================================================
# Layout
# ===============================================================

# One stage on the routed database of the frozen cluster: edits, placement of new cells with the
# others locked, repair, incremental routing, fillers and checks
$(ECO_DIR)/layout.stamp: $(ECO_DIR)/edits.stamp $(ECO_TCL) $(call level_inputs,cluster) $(STAGE_REPORTS) \
                         flow/common/final_checks.tcl flow/common/async_paths.tcl FORCE
	$(call stamp,$(PNR_OPTIONS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/layout.stamp | $(ECO_DIR)/edits.tcl
	LEVEL=cluster RESULTS=$(ECO_DIR) NETLIST=$(ECO_DIR)/synth.v TILE_VIEWS=$(TILE_DIR) \
	    START_DB=$(START_DIR)/final.odb EDITS=$(ECO_DIR)/edits.tcl \
	    $(PNR) -exit $(ECO_TCL) > $(ECO_DIR)/eco.log 2>&1 || { tail -n 20 $(ECO_DIR)/eco.log; rm -f $@; exit 1; }

$(ECO_DIR)/parasitics.stamp: $(ECO_DIR)/layout.stamp flow/common/parasitics.tcl $(STAGE_REPORTS) FORCE
	$(stamp)

$(ECO_DIR)/final_ss.spef $(ECO_DIR)/final_tt.spef $(ECO_DIR)/final_ff.spef &: $(ECO_DIR)/parasitics.stamp | $(ECO_DIR)/final.odb
	for corner in SS TT FF; do \
	    CORNER=$$corner LEVEL=cluster RESULTS=$(ECO_DIR) NETLIST=$(ECO_DIR)/synth.v TILE_VIEWS=$(TILE_DIR) \
	        $(PNR) -exit flow/common/parasitics.tcl > $(ECO_DIR)/parasitics_$$corner.log 2>&1 || exit 1; \
	done

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/layout.stamp $(TILE_DIR)/gds.stamp scripts/merge_gds.py FORCE
	$(stamp)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp | $(ECO_DIR)/final.odb $(TILE_DIR)/final.gds
	$(STREAM) scripts/merge_gds.py --def $(ECO_DIR)/final.def --lef $(TILE_DIR)/npe_tile.lef \
	    --gds $(TILE_DIR)/final.gds --out $@ > $(ECO_DIR)/gds.log 2>&1

$(ECO_DIR)/physical_netlist.stamp: $(ECO_DIR)/layout.stamp flow/common/physical_netlist.tcl FORCE
	$(stamp)

$(ECO_DIR)/final_physical.v: $(ECO_DIR)/physical_netlist.stamp | $(ECO_DIR)/final.odb
	LEVEL=cluster RESULTS=$(ECO_DIR) NETLIST=$(ECO_DIR)/synth.v TILE_VIEWS=$(TILE_DIR) \
	    $(PNR) -exit flow/common/physical_netlist.tcl > $(ECO_DIR)/physical_netlist.log 2>&1

$(ECO_DIR)/picture.stamp: $(ECO_DIR)/layout.stamp scripts/layout_picture.tcl FORCE
	$(stamp)

$(ECO_DIR)/final.png: $(ECO_DIR)/picture.stamp | $(ECO_DIR)/final.odb
	LEVEL=cluster RESULTS=$(ECO_DIR) TILE_VIEWS=$(TILE_DIR) QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -exit scripts/layout_picture.tcl > $(ECO_DIR)/picture.log 2>&1
	cp $@ runs/$(ECO_NAME).png

# ===============================================================
# Hand-off folder
# ===============================================================

ECO_HANDOFF  := $(HANDOFF_DIR)/$(ECO_NAME)
ECO_VIEWS    := $(ECO_DIR)/final.gds:npe_cluster.gds $(ECO_DIR)/final.v:npe_cluster.v \
                $(ECO_DIR)/final_physical.v:npe_cluster_physical.v $(ECO_DIR)/final.sdc:npe_cluster_func_resolved.sdc \
                $(foreach corner,$(CORNERS),$(ECO_DIR)/final_$(corner).spef:npe_cluster_$(corner).spef) \
                $(foreach mode,$(MODES),flow/constraints/cluster_$(mode).sdc:npe_cluster_$(mode).sdc)

$(ECO_HANDOFF)/manifest.txt: $(foreach view,$(ECO_VIEWS),$(firstword $(subst :, ,$(view))))
	rm -rf $(@D)
	mkdir -p $(@D)
	for view in $(ECO_VIEWS); do cp $${view%%:*} $(@D)/$${view##*:} || exit 1; done
	cd $(@D) && for file in $$(ls | grep -v manifest.txt); do \
	    printf '%s %12d  %s\n' $$(sha256sum < $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file; \
	done > manifest.txt

# ===============================================================
# Targets
# ===============================================================

# ===============================================================
# Equivalence
# ===============================================================

# The ECO's final netlist against the patched RTL, as the levels' are checked
equiv_top_$(ECO_NAME)   := npe_cluster
equiv_boxes_$(ECO_NAME) := --blackbox npe_tile
equiv_clocks_$(ECO_NAME) := clk pclk
equiv_rule_$(ECO_NAME)  := off
equiv_rtl_$(ECO_NAME)    = $(ECO_RTL_FILES)

eco-equiv: $(ECO_DIR)/final.odb
	$(call equiv_prepare,$(ECO_NAME),$(call equiv_folder,$(ECO_NAME),equiv))
	$(call equiv_run,$(call equiv_folder,$(ECO_NAME),equiv),0)

.PHONY: eco-sources eco-synth eco-layout eco-handoff eco-picture eco-checks eco-equiv

eco-sources: $(ECO_SRC)/patched
eco-synth:   $(ECO_DIR)/synth.v
eco-layout:  $(ECO_DIR)/final.odb
eco-handoff: $(ECO_HANDOFF)/manifest.txt $(ECO_DIR)/final_physical.v
eco-picture: $(ECO_DIR)/final.png

# The project's own checks of the routed levels, on the ECO's cluster
ECO_OWN      := CLUSTER_DIR=$(ECO_DIR) FLAT_DIR=$(BUILD)/flat-eco SIM_OUT=$(BUILD)/sim-eco
eco-checks: eco-handoff
	status=0; \
	$(MAKE) check-eco-frozen || status=1; \
	python3 scripts/check_flow.py $(ECO_NAME) $(ECO_DIR) signoff/pending || status=1; \
	for target in check-cells flat-timing check-clocks cluster-scan-sim cluster-four-state; do \
	    $(MAKE) $(ECO_OWN) $$target || status=1; \
	done; \
	exit $$status
