# ---------------------------------------------------------------
# Makefile : build rules of the cluster and its tiles
# ---------------------------------------------------------------

include tools/tools.mk
include tools/equiv.mk
include tools/timing.mk
include tools/sim.mk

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

# ===============================================================
# Checks of the routed levels
# ===============================================================

.PHONY: check-flow check-flow-case ci signoff

check-flow:
	python3 scripts/check_flow.py tile $(TILE_DIR) signoff/pending
	python3 scripts/check_flow.py cluster $(CLUSTER_DIR) signoff/pending

# The check must fail on a tile with negative slack, a router marker and unrouted nets
check-flow-case:
	python3 scripts/check_flow.py tile tests/cases/flow_bad_tile /dev/null; test $$? -eq 1

# ===============================================================
# Continuous integration and sign-off
# ===============================================================

ci:
	scripts/ci.sh

# Both levels from a clean build to GDS, then the sign-off command on each, tile first
signoff: handoff
	signoff run signoff/tile.toml
	signoff run signoff/cluster.toml
