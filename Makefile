# ---------------------------------------------------------------
# Makefile : build rules of the cluster and its tiles
# ---------------------------------------------------------------

include tools/tools.mk
include tools/equiv.mk
include tools/timing.mk
include tools/sim.mk
include tools/handoff.mk
include tools/lanes.mk

.PHONY: all check-floorplan check-floorplan-case early

all: tile-place cluster-place

# ===============================================================
# Checks of the placed levels
# ===============================================================

check-floorplan: $(TILE_DIR)/6_place.odb $(CLUSTER_DIR)/6_place.odb
	python3 scripts/check_floorplan.py tile --results $(TILE_DIR)
	python3 scripts/check_floorplan.py cluster --results $(CLUSTER_DIR) --views $(TILE_DIR)

# The check must fail on a tile whose macro is turned, whose pins leave the east edge and whose chains break
check-floorplan-case:
	python3 scripts/check_floorplan.py tile --placed tests/cases/floorplan_bad_tile.def \
	    --scan tests/cases/floorplan_bad_tile.def; test $$? -eq 1

early: $(TILE_DIR)/6_place.odb $(CLUSTER_DIR)/6_place.odb
	signoff run signoff/tile.toml --early $(TILE_DIR)/6_place.def --out $(BUILD)/signoff/early-tile -j 4
	signoff run signoff/cluster.toml --early $(CLUSTER_DIR)/6_place.def --out $(BUILD)/signoff/early-cluster -j 4

# The check must fail on a cluster whose east tiles leave a 14 um channel, and pass the west one
check-floorplan-cluster-case:
	out=$$(python3 scripts/check_floorplan.py cluster --results tests/cases/floorplan_bad_cluster \
	    --views tests/cases/floorplan_bad_cluster); status=$$?; echo "$$out"; \
	    test $$status -eq 1 && echo "$$out" | grep -q '^FAIL  channel of column e' \
	    && echo "$$out" | grep -q '^PASS  channel of column w'

# The sign-off configuration's feed points must be those of the built grid
check-power-sources: $(CLUSTER_DIR)/2_pdn.odb
	python3 scripts/check_sources.py signoff/cluster_common.toml $(CLUSTER_DIR)/power_sources.toml

# The check must fail on a feed point that a wider die left behind
check-power-sources-case:
	python3 scripts/check_sources.py tests/cases/sources_stale/config.toml tests/cases/sources_stale/built.toml; \
	    test $$? -eq 1

# ===============================================================
# Checks of the routed levels
# ===============================================================

.PHONY: check-flow check-flow-case check-cells check-cells-case check-floorplan-cluster-case \
        check-power-sources check-power-sources-case check-eco-frozen-case spare-list-case drc-windows ir-split ir-split-case \
        ci signoff release-checks

check-flow:
	python3 scripts/check_flow.py tile $(TILE_DIR) signoff/pending
	python3 scripts/check_flow.py cluster $(CLUSTER_DIR) signoff/pending

# The check must fail on a tile with negative slack, a router marker and unrouted nets
check-flow-case:
	python3 scripts/check_flow.py tile tests/cases/flow_bad_tile /dev/null; test $$? -eq 1

check-cells:
	python3 scripts/check_cells.py tile $(TILE_DIR)
	python3 scripts/check_cells.py cluster $(CLUSTER_DIR) --views $(TILE_DIR)

# The check must fail on a tile whose hold cells take 17.7% of the cell area and half of whose cells are SLVT
check-cells-case:
	out=$$(python3 scripts/check_cells.py tile tests/cases/cells_bad_tile); status=$$?; echo "$$out"; \
	    test $$status -eq 1 && test $$(echo "$$out" | grep -c '^FAIL') -eq 2

# The frozen list check, kept for the next ECO, must fail on edits that miss a listed name
check-eco-frozen-case:
	python3 scripts/check_frozen.py tests/cases/eco_frozen_config.toml tests/cases/eco_frozen_short.txt; test $$? -eq 1

# The DRC windows of the last whole sign-off runs over the table macros and the spare groups, the
# cluster's tile placements taken from its DEF
TILE_PLACEMENTS = $$(awk '/ npe_tile \+ (FIXED|PLACED)/ {printf "%.3f:%.3f:%s ", $$6 / 1000, $$7 / 1000, $$9}' \
                  $(CLUSTER_DIR)/final.def)
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(BUILD)/signoff/tile $(TILE_DIR)/final.def
	$(PYTHON_EXE) scripts/drc_windows.py $(BUILD)/signoff/tile $(TILE_DIR)/final.def --spares
	$(PYTHON_EXE) scripts/drc_windows.py $(BUILD)/signoff/cluster $(TILE_DIR)/final.def $(TILE_PLACEMENTS)
	$(PYTHON_EXE) scripts/drc_windows.py $(BUILD)/signoff/cluster $(CLUSTER_DIR)/final.def --spares

# The spare list must fail on a layout without the plan's spares
spare-list-case:
	python3 scripts/spare_list.py tile tests/cases/floorplan_bad_tile.def --expect 448 --out /dev/null; test $$? -eq 1

# Drops of the last whole sign-off run of each level, the cluster's made after the tile's, since the
# cluster's run takes each tile's power from the tile's run
ir-split:
	python3 scripts/ir_split.py $(BUILD)/signoff/tile $(BUILD)/signoff/cluster

# The check must fail on a tile rail over 0.5%, a spine rail over 2.5% and a sum over 3%
ir-split-case:
	out=$$(python3 scripts/ir_split.py tests/cases/ir_bad/tile tests/cases/ir_bad/cluster); status=$$?; echo "$$out"; \
	    test $$status -eq 1 && test $$(echo "$$out" | grep -c '^FAIL') -eq 3

# ===============================================================
# Continuous integration and sign-off
# ===============================================================

ci:
	scripts/ci.sh

# Both levels from a clean build to GDS, the sign-off command with the release bars (RELEASE_BARS) on
# the tile and then on the cluster, and the project's own checks. Every one runs, and the target fails
# if any failed. SIGNOFF_FLAGS = --record writes the runs' figures to runs/signoff.csv; without it,
# each run's record check compares its figures with that file.
SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?=
RELEASE_BARS  ?= --release

signoff: tile-handoff cluster-handoff
	status=0; \
	for config in tile cluster; do \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(RELEASE_BARS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) release-checks || status=1; \
	exit $$status

# The project's own checks of the release: hand-off folders with their spare lists, floorplan, flow,
# cells, feed points, flat timing, clocks, clock budget, the tile views against flat timing, scan
# shift and four-state simulations, the IR split of the sign-off runs, and the bench's lane cadence
# at LANES 2, 4 and 5, every bench run at LANES 2 and 5, the failing case of the APB ready
# assertion and the mutant cases. Every one runs.
release-checks: tile-handoff cluster-handoff
	status=0; \
	for target in handoff-folders check-floorplan check-flow check-cells check-power-sources flat-timing \
	              check-clocks clock-budget boundary-timing tile-scan-sim cluster-scan-sim tile-four-state \
	              cluster-four-state ir-split lane-cadence lanes-bench apb-ready-case mutant-cases; do \
	    $(MAKE) $$target || status=1; \
	done; \
	exit $$status
