# ---------------------------------------------------------------
# eco.mk : metal-only ECO on the routed cluster of release 2.0
# ---------------------------------------------------------------

# ===============================================================
# Settings
# ===============================================================

ECO_NAME     := cluster-eco3
ECO_DIR      := $(BUILD)/$(ECO_NAME)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_TCL      := flow/cluster/eco_drops.tcl
ECO_FINAL    := flow/cluster/eco_final.tcl
START_DIR    := $(BUILD)/cluster

# Spares after the ECO: the plan's 540 less the 15 that the fix takes, plus the one cell it cuts out
SPARES_eco   := 526

eco_pnr = LEVEL=cluster RESULTS=$(ECO_DIR) NETLIST=$(START_DIR)/synth.v TILE_VIEWS=$(TILE_DIR)

# The final session's wiring listing of every fault, and the form of a dead end in it (laypnr's own
# command and message)
ECO_WIRING   := check_wiring -verbose
ECO_DEAD_END := ^DeadEnd (\S+) 

# ===============================================================
# Patched sources
# ===============================================================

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
# Synthesis of the patched RTL
# ===============================================================

# The sign-off command's equivalence reference and the bench's synthesized netlist. It hashes the
# patched RTL alone, so that a change of the bench leaves it as it is.
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/patched tools/synth.tcl flow/constraints/cluster_func.sdc FORCE
	@{ echo synth; cat $(ECO_RTL_FILES) tools/synth.tcl flow/constraints/cluster_func.sdc | sha256sum; } > $@.new; \
	    if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp | $(ECO_SRC)/patched
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_DIR)/rtl.f
	$(SYNTH) tools/synth.tcl cluster $(ECO_DIR)/rtl.f $(ECO_DIR) flow/constraints/cluster_func.sdc > $(ECO_DIR)/synth.log 2>&1

# ===============================================================
# Layout
# ===============================================================

# Edits on the routed database of release 2.0; the branches to lost pins cut out of the wiring below
# M4; the new nets and branches routed with all other wiring held; the routed nets spliced into the
# trimmed DEF; and the final checks and views of the spliced layout
ECO_ROUTE    := flow/cluster/eco_route.tcl
ECO_LAYERS   := M1,V1,M2,V2,M3
ECO_FROZEN   := ^(M[4-9]|Pad) |VIA[3-9]
TECH_LEF     := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(ECO_DIR)/layout.stamp: $(START_DIR)/final.stamp $(ECO_TCL) $(ECO_ROUTE) $(ECO_FINAL) scripts/trim_nets.py \
                         scripts/splice_nets.py $(call level_inputs,cluster) $(STAGE_REPORTS) \
                         flow/common/final_checks.tcl FORCE
	$(call stamp,$(PNR_OPTIONS) $(ECO_LAYERS) $(ECO_FROZEN) $(ECO_WIRING) $(ECO_DEAD_END))

$(ECO_DIR)/final.odb: $(ECO_DIR)/layout.stamp | $(START_DIR)/final.odb
	$(eco_pnr) START_DB=$(START_DIR)/final.odb $(PNR) -exit $(ECO_TCL) > $(ECO_DIR)/eco.log 2>&1 \
	    || { grep -m 20 -i error $(ECO_DIR)/eco.log; rm -f $@; exit 1; }
	python3 scripts/trim_nets.py --def $(ECO_DIR)/eco_patched.def --pins $(ECO_DIR)/eco_pins.tsv \
	    --tech $(TECH_LEF) --layers $(ECO_LAYERS) --out $(ECO_DIR)/eco_trimmed.def --report $(ECO_DIR)/eco_trimmed.tsv
	$(eco_pnr) $(PNR) -exit $(ECO_ROUTE) > $(ECO_DIR)/route.log 2>&1 \
	    || { grep -m 20 -i error $(ECO_DIR)/route.log; rm -f $@; exit 1; }
	python3 scripts/splice_nets.py --patched $(ECO_DIR)/eco_trimmed.def --routed $(ECO_DIR)/eco_routed.def \
	    --nets $(ECO_DIR)/eco_routed.txt --frozen '$(ECO_FROZEN)' --pins $(ECO_DIR)/eco_pins.tsv \
	    --tech $(TECH_LEF) --out $(ECO_DIR)/eco_spliced.def
	$(eco_pnr) WIRING_LIST='$(ECO_WIRING)' DEAD_END='$(ECO_DEAD_END)' $(PNR) -exit $(ECO_FINAL) > $(ECO_DIR)/final.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/final.log; rm -f $@; exit 1; }

$(ECO_DIR)/parasitics.stamp: $(ECO_DIR)/layout.stamp flow/common/parasitics.tcl $(STAGE_REPORTS) FORCE
	$(stamp)

$(ECO_DIR)/final_ss.spef $(ECO_DIR)/final_tt.spef $(ECO_DIR)/final_ff.spef &: $(ECO_DIR)/parasitics.stamp | $(ECO_DIR)/final.odb
	for corner in SS TT FF; do \
	    CORNER=$$corner $(eco_pnr) $(PNR) -exit flow/common/parasitics.tcl > $(ECO_DIR)/parasitics_$$corner.log 2>&1 || exit 1; \
	done

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/layout.stamp $(TILE_DIR)/gds.stamp scripts/merge_gds.py FORCE
	$(stamp)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp | $(ECO_DIR)/final.odb $(TILE_DIR)/final.gds
	$(STREAM) scripts/merge_gds.py --def $(ECO_DIR)/final.def --lef $(TILE_DIR)/npe_tile.lef \
	    --gds $(TILE_DIR)/final.gds --out $@ > $(ECO_DIR)/gds.log 2>&1

$(ECO_DIR)/physical_netlist.stamp: $(ECO_DIR)/layout.stamp flow/common/physical_netlist.tcl FORCE
	$(stamp)

$(ECO_DIR)/final_physical.v: $(ECO_DIR)/physical_netlist.stamp | $(ECO_DIR)/final.odb
	$(eco_pnr) $(PNR) -exit flow/common/physical_netlist.tcl > $(ECO_DIR)/physical_netlist.log 2>&1

$(ECO_DIR)/spares.tsv: $(ECO_DIR)/final.odb scripts/spare_list.py
	python3 scripts/spare_list.py cluster $(ECO_DIR)/final.def --expect $(SPARES_eco) --after-eco \
	    --regions $(ECO_DIR)/spare_regions.tsv --out $@ || { rm -f $@; exit 1; }

$(ECO_DIR)/picture.stamp: $(ECO_DIR)/layout.stamp scripts/layout_picture.tcl FORCE
	$(stamp)

$(ECO_DIR)/final.png: $(ECO_DIR)/picture.stamp | $(ECO_DIR)/final.odb
	LEVEL=cluster RESULTS=$(ECO_DIR) TILE_VIEWS=$(TILE_DIR) QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -exit scripts/layout_picture.tcl > $(ECO_DIR)/picture.log 2>&1
	cp $@ runs/$(ECO_NAME).png

# ===============================================================
# Hand-off folder
# ===============================================================

# The clock budget sheet of the ECO's cluster with the tile of release 2.0, from its flat sessions
ECO_OWN      := CLUSTER_DIR=$(ECO_DIR) FLAT_DIR=$(BUILD)/flat-eco3 SIM_OUT=$(BUILD)/sim-eco3 \
                BUDGET_SHEET=$(BUILD)/flat-eco3/clock_budget.rst
ECO_SHEET    := $(BUILD)/flat-eco3/clock_budget.rst

$(ECO_SHEET): $(ECO_DIR)/final_ss.spef $(ECO_DIR)/final_ff.spef $(TILE_DIR)/final.odb scripts/check_flat.py
	$(MAKE) $(ECO_OWN) clock-budget

ECO_HANDOFF  := $(HANDOFF_DIR)/$(ECO_NAME)
ECO_VIEWS    := $(ECO_DIR)/final.gds:npe_cluster.gds $(ECO_DIR)/final.v:npe_cluster.v \
                $(ECO_DIR)/final_physical.v:npe_cluster_physical.v $(ECO_DIR)/final.sdc:npe_cluster_func_resolved.sdc \
                $(foreach corner,$(CORNERS),$(ECO_DIR)/final_$(corner).spef:npe_cluster_$(corner).spef) \
                $(foreach mode,$(MODES),flow/constraints/cluster_$(mode).sdc:npe_cluster_$(mode).sdc) \
                $(ECO_DIR)/spares.tsv:npe_cluster_spares.tsv $(ECO_DIR)/spare_regions.tsv:npe_cluster_spare_regions.tsv \
                $(ECO_SHEET):clock_budget.rst

$(ECO_HANDOFF)/manifest.txt: $(foreach view,$(ECO_VIEWS),$(firstword $(subst :, ,$(view))))
	rm -rf $(@D)
	mkdir -p $(@D)
	for view in $(ECO_VIEWS); do cp $${view%%:*} $(@D)/$${view##*:} || exit 1; done
	cd $(@D) && for file in $$(ls | grep -v manifest.txt); do \
	    printf '%s %12d  %s\n' $$(sha256sum < $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file; \
	done > manifest.txt

# ===============================================================
# Equivalence
# ===============================================================

# The ECO's final netlist against the patched RTL, as the levels' are checked
equiv_top_$(ECO_NAME)    := npe_cluster
equiv_boxes_$(ECO_NAME)  := --blackbox npe_tile
equiv_clocks_$(ECO_NAME) := clk pclk
equiv_rule_$(ECO_NAME)   := off
equiv_rtl_$(ECO_NAME)     = $(ECO_RTL_FILES)
# The ECO's netlist is the start's with a few gates rewired, which no synthesis stages lead to, so the
# search runs without hints: with those of either synthesis it found no relation in its budget
equiv_unhinted_$(ECO_NAME) := 1
# Without hints the proof took 8 s alone on the machine and 280 s beside a whole sign-off run, which
# once used up the search's share of a 600 s budget
equiv_budget_$(ECO_NAME)   := 1500

# ===============================================================
# Targets
# ===============================================================

# The new bench test on the RTL of release 2.0, software restarting the count as 2.0 allows (a read
# and a write of 0): the run must fail with drops lost, and it passes on the patched RTL
DROPS_CASE_DIR := $(ECO_DIR)/drops-restart
DROPS_BENCH     = $(ECO_SRC)/model/npe_model.sv $(ECO_SRC)/tb/npe_cluster_tb.sv
DROPS_RUN       = $(SIM) sim --top npe_cluster_tb --timescale 1ns/1ps --threads 4 --build-threads 4 \
                  $(wildcard rtl/models/*.sv) $(wildcard tb/cells/*.sv)

eco-drops-case: $(ECO_SRC)/patched
	mkdir -p $(DROPS_CASE_DIR)
	$(DROPS_RUN) $(RTL_FILES) $(DROPS_BENCH) +test=drops_restart +metal=0 > $(DROPS_CASE_DIR)/release_2_0.log 2>&1; \
	    status=$$?; grep -E 'drops_restart:|ERROR|BENCH' $(DROPS_CASE_DIR)/release_2_0.log; \
	    test $$status -ne 0 && grep -q 'drops lost' $(DROPS_CASE_DIR)/release_2_0.log
	$(DROPS_RUN) $(ECO_RTL_FILES) $(DROPS_BENCH) +test=drops_restart > $(DROPS_CASE_DIR)/release_2_1.log 2>&1; \
	    status=$$?; grep -E 'drops_restart:|ERROR|BENCH' $(DROPS_CASE_DIR)/release_2_1.log; \
	    test $$status -eq 0 && grep -q 'BENCH PASS' $(DROPS_CASE_DIR)/release_2_1.log

.PHONY: eco-sources eco-synth eco-layout eco-handoff eco-picture eco-checks eco-equiv eco-drops-case

eco-sources: $(ECO_SRC)/patched
eco-synth:   $(ECO_DIR)/synth.v
eco-layout:  $(ECO_DIR)/final.odb
eco-handoff: $(ECO_HANDOFF)/manifest.txt
eco-picture: $(ECO_DIR)/final.png

eco-equiv: $(ECO_DIR)/final.odb $(ECO_DIR)/synth.v
	$(call equiv_prepare,$(ECO_NAME),$(call equiv_folder,$(ECO_NAME),equiv))
	$(call equiv_run,$(call equiv_folder,$(ECO_NAME),equiv),0)

# The project's own checks of the routed cluster, on the ECO's layout: flow, floorplan and chains,
# cells, flat timing, clocks and the clock budget with the tile of release 2.0, the tile views
# against flat timing, scan shift and four-state runs of its final netlist, and its equivalence.
eco-checks: eco-handoff
	status=0; \
	python3 scripts/check_flow.py $(ECO_NAME) $(ECO_DIR) signoff/pending || status=1; \
	python3 scripts/check_floorplan.py cluster --results $(ECO_DIR) --placed $(ECO_DIR)/final.def \
	    --scan $(START_DIR)/3_scan_swap.def --views $(TILE_DIR) || status=1; \
	for target in check-cells flat-timing check-clocks clock-budget boundary-timing cluster-scan-sim \
	              cluster-four-state; do \
	    $(MAKE) $(ECO_OWN) $$target || status=1; \
	done; \
	$(MAKE) eco-equiv || status=1; \
	exit $$status
