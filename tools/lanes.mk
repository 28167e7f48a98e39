# ---------------------------------------------------------------
# lanes.mk : bench runs on RTL copies and the APB case
# ---------------------------------------------------------------

# ===============================================================
# Settings
# ===============================================================

LANES_SETTINGS := 2 4 5
LANES_DIR      := $(BUILD)/lanes
LANES_TARGETS  := $(addprefix lane-cadence-,$(LANES_SETTINGS))
LANES_COPIES   := $(addprefix lanes-copy-,$(LANES_SETTINGS))
lanes_copy      = $(patsubst rtl/%,$(LANES_DIR)/LANES_$(1)/rtl/%,$(2))

BENCH_FILES    := model/npe_model.sv tb/npe_cluster_tb.sv
BENCH_SIM       = $(SIM) sim --top npe_cluster_tb --timescale 1ns/1ps --threads 4 --build-threads 4

# ===============================================================
# RTL copies
# ===============================================================

# Each setting runs on its own copy of rtl/, in whose package alone LANES is changed. The copy is
# checked for the new value, so that a package line that no longer matches the edit fails here.
.PHONY: $(LANES_COPIES)

$(LANES_COPIES): lanes-copy-%:
	rm -rf $(LANES_DIR)/LANES_$*
	mkdir -p $(LANES_DIR)/LANES_$*
	cp -r rtl $(LANES_DIR)/LANES_$*/rtl
	sed -i 's/^\( *localparam int LANES *=\) *[0-9][0-9]*;/\1 $*;/' $(LANES_DIR)/LANES_$*/rtl/npe_pkg.sv
	grep -q '^ *localparam int LANES *= $*;' $(LANES_DIR)/LANES_$*/rtl/npe_pkg.sv

# ===============================================================
# Lane cadence
# ===============================================================

.PHONY: lane-cadence $(LANES_TARGETS)

lane-cadence:
	status=0; \
	for lanes in $(LANES_SETTINGS); do \
	    $(MAKE) --no-print-directory lane-cadence-$$lanes || status=1; \
	done; \
	exit $$status

$(LANES_TARGETS): lane-cadence-%: lanes-copy-%
	$(BENCH_SIM) $(call lanes_copy,$*,$(wildcard rtl/models/*.sv)) $(wildcard tb/cells/*.sv) \
	    $(call lanes_copy,$*,$(RTL_FILES)) $(BENCH_FILES) +test=lane_cadence > $(LANES_DIR)/LANES_$*/sim.log 2>&1; \
	    status=$$?; grep -E 'lane_cadence:|ERROR|BENCH' $(LANES_DIR)/LANES_$*/sim.log; \
	    test $$status -eq 0 && grep -q 'BENCH PASS' $(LANES_DIR)/LANES_$*/sim.log

# ===============================================================
# Every run at other settings
# ===============================================================

# The runs of design.json at each setting, three poppy runs side by side on two threads each.
# xargs ends with a nonzero status when any run fails, and the target fails with it.
BENCH_SETTINGS := 2 5
BENCH_PAIR_SIM  = $(SIM) sim --top npe_cluster_tb --timescale 1ns/1ps --threads 2 --build-threads 2

.PHONY: lanes-bench

lanes-bench: $(addprefix lanes-copy-,$(BENCH_SETTINGS))
	for lanes in $(BENCH_SETTINGS); do mkdir -p $(LANES_DIR)/LANES_$$lanes/bench; done
	python3 -c 'import json, sys; \
	    runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	    [print(lanes, run.split("=", 1)[1].replace(",", "_"), run) for lanes in sys.argv[1:] for run in runs]' \
	    $(BENCH_SETTINGS) | \
	xargs -P 3 -L 1 sh -c ' \
	    log=$(LANES_DIR)/LANES_$$1/bench/$$2.log; \
	    $(BENCH_PAIR_SIM) $(call lanes_copy,$$1,$(wildcard rtl/models/*.sv)) $(wildcard tb/cells/*.sv) \
	        $(call lanes_copy,$$1,$(RTL_FILES)) $(BENCH_FILES) $$3 > $$log 2>&1; \
	    status=$$?; \
	    cycles=$$(sed -n "s/^run .*: \([0-9]*\) cycles, .*, \([0-9]*\) errors$$/\1 cycles, \2 errors/p" $$log); \
	    if test $$status -eq 0 && grep -q "BENCH PASS" $$log; then verdict=pass; else verdict=FAIL; fi; \
	    printf "LANES %s  %-48s %-4s  %s\n" $$1 $$3 $$verdict "$${cycles:-no summary, exit $$status}"; \
	    test $$verdict = pass' sh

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

# ===============================================================
# Mutant cases
# ===============================================================

# Copies of rtl/ with the two survivors of release 2.2's draw in every tile and lane: bit 0 of a
# spike bank's next head lost for one lane, and a waiting delayed write of one entry sent to bank 1.
# spike_drain and ring_wait must fail on every copy. Entry 3 is left out, since it is never taken.
MUTANT_DIR     := $(BUILD)/mutant-cases
HEAD_LANES     := 0 1 2 3
RING_ENTRIES   := 0 1 2
HEAD_TARGETS   := $(addprefix spike-head-case-,$(HEAD_LANES))
RING_TARGETS   := $(addprefix ring-bank-case-,$(RING_ENTRIES))
mutant_copy     = $(patsubst rtl/%,$(MUTANT_DIR)/$(1)/rtl/%,$(2))

.PHONY: mutant-cases $(HEAD_TARGETS) $(RING_TARGETS)

mutant-cases:
	status=0; \
	for target in $(HEAD_TARGETS) $(RING_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

$(HEAD_TARGETS): spike-head-case-%:
	rm -rf $(MUTANT_DIR)/head_$*
	mkdir -p $(MUTANT_DIR)/head_$*
	cp -r rtl $(MUTANT_DIR)/head_$*/rtl
	sed -i 's/^\( *\)\(head_after = head_after | memory\[l\]\[r\];\)$$/\1\2\n\1if (l == $*) head_after[0] = 0;/' \
	    $(MUTANT_DIR)/head_$*/rtl/npe_tile_spikes.sv
	grep -q '^ *if (l == $*) head_after\[0\] = 0;$$' $(MUTANT_DIR)/head_$*/rtl/npe_tile_spikes.sv
	$(BENCH_SIM) $(call mutant_copy,head_$*,$(wildcard rtl/models/*.sv)) $(wildcard tb/cells/*.sv) \
	    $(call mutant_copy,head_$*,$(RTL_FILES)) $(BENCH_FILES) +test=spike_drain > $(MUTANT_DIR)/head_$*/sim.log 2>&1; \
	    status=$$?; grep -E 'ERROR|BENCH' $(MUTANT_DIR)/head_$*/sim.log | head -8; \
	    test $$status -ne 0 && grep -q 'unexpected spike' $(MUTANT_DIR)/head_$*/sim.log

$(RING_TARGETS): ring-bank-case-%:
	rm -rf $(MUTANT_DIR)/ring_$*
	mkdir -p $(MUTANT_DIR)/ring_$*
	cp -r rtl $(MUTANT_DIR)/ring_$*/rtl
	sed -i 's/\(pending_bank_next\[j\] *= allocate\[j\] ? write_key_q\[8\] : \)pending_key_q\[j\]\[8\];/\1pending_key_q[j][8] | (j == $*);/' \
	    $(MUTANT_DIR)/ring_$*/rtl/npe_delivery.sv
	grep -q 'pending_key_q\[j\]\[8\] | (j == $*);' $(MUTANT_DIR)/ring_$*/rtl/npe_delivery.sv
	$(BENCH_SIM) $(call mutant_copy,ring_$*,$(wildcard rtl/models/*.sv)) $(wildcard tb/cells/*.sv) \
	    $(call mutant_copy,ring_$*,$(RTL_FILES)) $(BENCH_FILES) +test=ring_wait > $(MUTANT_DIR)/ring_$*/sim.log 2>&1; \
	    status=$$?; grep -E 'ERROR|BENCH' $(MUTANT_DIR)/ring_$*/sim.log | head -8; \
	    test $$status -ne 0 && grep -q 'spikes missing' $(MUTANT_DIR)/ring_$*/sim.log
