# ---------------------------------------------------------------
# sim.mk : scan shift and four-state runs of the final netlists
# ---------------------------------------------------------------

# ===============================================================
# Settings
# ===============================================================

SIM_THREADS     := 4
SIM_TIMEOUT     := 3600
SIM_OUT         ?= $(BUILD)/sim

# Cell functions come from the libraries that synthesis offers, at any corner
SIM_LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIM_LIBRARIES   := $(foreach flavour,LVT RVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ,$(wildcard \
                       $(SIM_LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_2*.lib*)))
SIM_SEQUENTIAL  := $(foreach library,$(SIM_LIBRARIES),$(if $(findstring _SEQ_,$(notdir $(library))),$(library)))
SIM_CELLS       := $(SIM_OUT)/cells/cells.v

SIM_MODELS      := $(RTL_PACKAGE) $(sort $(wildcard rtl/models/*.sv))
SHIFT_BENCH     := tb/scan/scan_chain_check.sv
RESET_BENCH     := tb/scan/known_check.sv

TILE_NETLIST     = $(TILE_DIR)/final.v
CLUSTER_NETLIST  = $(CLUSTER_DIR)/final.v

# ===============================================================
# Cell models
# ===============================================================

# gatesyn writes delay-free models of the cells it can read. The script makes their registers and
# latches pessimistic about an unknown clock and adds the clock gates of the sequential libraries.
$(SIM_CELLS): scripts/sim_cells.py
	mkdir -p $(@D)
	$(SYNTH) models $(addprefix --lib ,$(SIM_LIBRARIES)) -o $(@D)/liberty_cells.v > $(@D)/models.log 2>&1
	python3 scripts/sim_cells.py --models $(@D)/liberty_cells.v --out $@ $(SIM_SEQUENTIAL) >> $(@D)/models.log

# ===============================================================
# Recipes
# ===============================================================

# sim_run RUN TOP FILES: one poppy run in four states, whose log closes with its exit status and
# wall time
define sim_run
rm -rf $(SIM_OUT)/$(1)
mkdir -p $(SIM_OUT)/$(1)
start=$$(date +%s); \
timeout $(SIM_TIMEOUT) $(SIM) sim --top $(2) --timescale 1ns/1ps --threads $(SIM_THREADS) \
    --build-threads $(SIM_THREADS) $(SIM_CELLS) $(SIM_MODELS) $(3) > $(SIM_OUT)/$(1)/sim.log 2>&1; \
status=$$?; \
echo "simulator exit $$status after $$(( $$(date +%s) - start )) s" >> $(SIM_OUT)/$(1)/sim.log
endef

# sim_check RUN WORDS: the verdict on a run, kept beside its log
sim_check = python3 scripts/check_sim.py $(2) > $(SIM_OUT)/$(1)/verdict.txt; status=$$?; \
            cat $(SIM_OUT)/$(1)/verdict.txt; test $$status -eq 0

# sim_expect_miss RUN WORDS: the verdict must be a failure. Each case then greps for the misses it
# was built to show.
sim_expect_miss = python3 scripts/check_sim.py $(2) > $(SIM_OUT)/$(1)/verdict.txt; status=$$?; \
                  cat $(SIM_OUT)/$(1)/verdict.txt; test $$status -eq 1

# ===============================================================
# Targets
# ===============================================================

.PHONY: tile-scan-sim cluster-scan-sim tile-four-state cluster-four-state
.PHONY: tile-scan-sim-case cluster-scan-sim-case tile-four-state-case cluster-four-state-case sim-cases

tile-scan-sim: $(SIM_CELLS) $(TILE_NETLIST)
	$(call sim_run,tile-scan-sim,tile_shift_tb,$(TILE_NETLIST) $(SHIFT_BENCH) tb/scan/tile_shift_tb.sv)
	$(call sim_check,tile-scan-sim,shift tile $(SIM_OUT)/tile-scan-sim/sim.log $(TILE_NETLIST))

# The cluster runs with the tile's final netlist in its four blocks
cluster-scan-sim: $(SIM_CELLS) $(TILE_NETLIST) $(CLUSTER_NETLIST)
	$(call sim_run,cluster-scan-sim,cluster_shift_tb,$(TILE_NETLIST) $(CLUSTER_NETLIST) $(SHIFT_BENCH) tb/scan/cluster_shift_tb.sv)
	$(call sim_check,cluster-scan-sim,shift cluster $(SIM_OUT)/cluster-scan-sim/sim.log $(CLUSTER_NETLIST) $(TILE_NETLIST))

tile-four-state: $(SIM_CELLS) $(TILE_NETLIST)
	$(call sim_run,tile-four-state,tile_reset_tb,$(TILE_NETLIST) $(RESET_BENCH) tb/scan/tile_reset_tb.sv)
	$(call sim_check,tile-four-state,four-state tile $(SIM_OUT)/tile-four-state/sim.log)

cluster-four-state: $(SIM_CELLS) $(TILE_NETLIST) $(CLUSTER_NETLIST)
	$(call sim_run,cluster-four-state,cluster_reset_tb,$(TILE_NETLIST) $(CLUSTER_NETLIST) $(RESET_BENCH) tb/scan/cluster_reset_tb.sv)
	$(call sim_check,cluster-four-state,four-state cluster $(SIM_OUT)/cluster-four-state/sim.log)

# ===============================================================
# Failing cases
# ===============================================================

# A small tile with a broken chain, a scan flop outside every chain and an unreset spike_valid flop,
# and a spine with a broken pclk chain and an unreset apb_pready flop around four of those tiles
BAD_TILE    := tests/cases/sim_bad_tile.v
BAD_CLUSTER := tests/cases/sim_bad_cluster.v

tile-scan-sim-case: $(SIM_CELLS)
	$(call sim_run,tile-scan-sim-case,tile_shift_tb,$(BAD_TILE) $(SHIFT_BENCH) tb/scan/tile_shift_tb.sv)
	$(call sim_expect_miss,tile-scan-sim-case,shift tile $(SIM_OUT)/tile-scan-sim-case/sim.log $(BAD_TILE))
	grep -q 'MISS chain 1 failed' $(SIM_OUT)/tile-scan-sim-case/verdict.txt
	grep -q 'MISS chains hold 7 of 11 scan flops' $(SIM_OUT)/tile-scan-sim-case/verdict.txt

cluster-scan-sim-case: $(SIM_CELLS)
	$(call sim_run,cluster-scan-sim-case,cluster_shift_tb,$(BAD_TILE) $(BAD_CLUSTER) $(SHIFT_BENCH) tb/scan/cluster_shift_tb.sv)
	$(call sim_expect_miss,cluster-scan-sim-case,shift cluster $(SIM_OUT)/cluster-scan-sim-case/sim.log $(BAD_CLUSTER) $(BAD_TILE))
	grep -q 'MISS chain 17 failed' $(SIM_OUT)/cluster-scan-sim-case/verdict.txt
	grep -q 'MISS chain 13 failed' $(SIM_OUT)/cluster-scan-sim-case/verdict.txt

tile-four-state-case: $(SIM_CELLS)
	$(call sim_run,tile-four-state-case,tile_reset_tb,$(BAD_TILE) $(RESET_BENCH) tb/scan/tile_reset_tb.sv)
	$(call sim_expect_miss,tile-four-state-case,four-state tile $(SIM_OUT)/tile-four-state-case/sim.log)
	grep -q 'MISS spike_valid unknown' $(SIM_OUT)/tile-four-state-case/verdict.txt

cluster-four-state-case: $(SIM_CELLS)
	$(call sim_run,cluster-four-state-case,cluster_reset_tb,$(BAD_TILE) $(BAD_CLUSTER) $(RESET_BENCH) tb/scan/cluster_reset_tb.sv)
	$(call sim_expect_miss,cluster-four-state-case,four-state cluster $(SIM_OUT)/cluster-four-state-case/sim.log)
	grep -q 'MISS apb_pready unknown' $(SIM_OUT)/cluster-four-state-case/verdict.txt

sim-cases: tile-scan-sim-case cluster-scan-sim-case tile-four-state-case cluster-four-state-case
