# ---------------------------------------------------------------
# lanes.mk : bench runs at other LANES settings and APB case
# ---------------------------------------------------------------

# ===============================================================
# Settings
# ===============================================================

LANES_SETTINGS := 2 4 5
LANES_DIR      := $(BUILD)/lanes
LANES_TARGETS  := $(addprefix lane-cadence-,$(LANES_SETTINGS))
lanes_copy      = $(patsubst rtl/%,$(LANES_DIR)/LANES_$(1)/rtl/%,$(2))

BENCH_FILES    := model/npe_model.sv tb/npe_cluster_tb.sv
BENCH_SIM       = $(SIM) sim --top npe_cluster_tb --timescale 1ns/1ps --threads 4 --build-threads 4

# ===============================================================
# Lane cadence
# ===============================================================

# Each setting runs on its own copy of rtl/, in whose package alone LANES is changed. The copy is
# checked for the new value, so that a package line that no longer matches the edit fails here.
.PHONY: lane-cadence $(LANES_TARGETS)

lane-cadence:
	status=0; \
	for lanes in $(LANES_SETTINGS); do \
	    $(MAKE) --no-print-directory lane-cadence-$$lanes || status=1; \
	done; \
	exit $$status

$(LANES_TARGETS): lane-cadence-%:
	rm -rf $(LANES_DIR)/LANES_$*
	mkdir -p $(LANES_DIR)/LANES_$*
	cp -r rtl $(LANES_DIR)/LANES_$*/rtl
	sed -i 's/^\( *localparam int LANES *=\) *[0-9][0-9]*;/\1 $*;/' $(LANES_DIR)/LANES_$*/rtl/npe_pkg.sv
	grep -q '^ *localparam int LANES *= $*;' $(LANES_DIR)/LANES_$*/rtl/npe_pkg.sv
	$(BENCH_SIM) $(call lanes_copy,$*,$(wildcard rtl/models/*.sv)) $(wildcard tb/cells/*.sv) \
	    $(call lanes_copy,$*,$(RTL_FILES)) $(BENCH_FILES) +test=lane_cadence > $(LANES_DIR)/LANES_$*/sim.log 2>&1; \
	    status=$$?; grep -E 'lane_cadence:|ERROR|BENCH' $(LANES_DIR)/LANES_$*/sim.log; \
	    test $$status -eq 0 && grep -q 'BENCH PASS' $(LANES_DIR)/LANES_$*/sim.log

# ===============================================================
# Failing case
# ===============================================================

# The bench's master drops apb_psel and apb_penable just before the edge at which apb_pready rises,
# with presetn high. The run must fail on the access-phase assertion.
APB_CASE_DIR := $(BUILD)/apb-ready-case

.PHONY: apb-ready-case

apb-ready-case:
	mkdir -p $(APB_CASE_DIR)
	$(BENCH_SIM) $(wildcard rtl/models/*.sv) $(wildcard tb/cells/*.sv) $(RTL_FILES) $(BENCH_FILES) \
	    +test=apb_ready_reset +apb_ready_bad > $(APB_CASE_DIR)/sim.log 2>&1; \
	    status=$$?; grep -E 'apb_ready_reset:|ERROR|BENCH' $(APB_CASE_DIR)/sim.log; \
	    test $$status -ne 0 && grep -q 'apb_pready outside an access phase' $(APB_CASE_DIR)/sim.log
