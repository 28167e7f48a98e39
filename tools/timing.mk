# ---------------------------------------------------------------
# timing.mk : flat timing of the cluster with its four tiles
# ---------------------------------------------------------------

# ===============================================================
# Settings
# ===============================================================

FLAT_DIR      ?= $(BUILD)/flat
FLAT_TILE_DIR ?= $(TILE_DIR)
FLAT_CASE_DIR ?= $(BUILD)/flat-case
PORT_LIMITS    = $(FLAT_CASE_DIR)/tight_ports.toml
PORT_CASE_PS  := 5
FLAT_CORNERS  := ss ff
BUDGET_SHEET  ?= runs/clock_budget.rst

FLAT_TCL      := flow/common/flat_timing.tcl
FLAT_CHECK    := python3 scripts/check_flat.py
FLAT_NETLISTS  = $(FLAT_TCL) flow/common/views.tcl $(FLAT_TILE_DIR)/final.v $(CLUSTER_DIR)/final.v
FLAT_INPUTS    = $(FLAT_NETLISTS) flow/constraints/cluster_func.sdc
SHIFT_INPUTS   = $(FLAT_NETLISTS) flow/constraints/cluster_shift.sdc
FLAT_RESULTS   = $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/flat_$(corner)_summary.txt)
SHIFT_RESULTS  = $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/flat_shift_$(corner)_summary.txt)

BOUNDARY_TCL  := flow/common/boundary_timing.tcl
VIEW_RESULTS   = $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/abstract_$(corner)_boundary.tsv \
                                                  $(FLAT_DIR)/abstract_shift_$(corner)_boundary.tsv)

flat_upper     = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# Session names: the bare corner in functional mode, the mode before it otherwise
mode_corner    = $(if $(filter-out func,$(2)),$(2)_)$(1)

# flat_session CORNER FOLDER ENV MODE: one corner and one mode in a session of its own, functional
# unless MODE is given, ENV naming other parasitics for the cluster where a case needs them
flat_session   = mkdir -p $(2) && CORNER=$(call flat_upper,$(1)) MODE=$(or $(4),func) RESULTS=$(2) \
                 TILE_DIR=$(FLAT_TILE_DIR) CLUSTER_DIR=$(CLUSTER_DIR) $(3) $(PNR) -exit $(FLAT_TCL) \
                 > $(2)/flat_$(call mode_corner,$(1),$(4)).log 2>&1 \
                 || { tail -n 20 $(2)/flat_$(call mode_corner,$(1),$(4)).log; exit 1; }

# boundary_session CORNER FOLDER MODE: the cluster alone at one corner and in one mode
boundary_session = mkdir -p $(2) && CORNER=$(call flat_upper,$(1)) MODE=$(3) RESULTS=$(2) TILE_DIR=$(FLAT_TILE_DIR) \
                   CLUSTER_DIR=$(CLUSTER_DIR) $(PNR) -exit $(BOUNDARY_TCL) \
                   > $(2)/abstract_$(call mode_corner,$(1),$(3)).log 2>&1 \
                   || { tail -n 20 $(2)/abstract_$(call mode_corner,$(1),$(3)).log; exit 1; }

# expect_failure NAME COMMAND REASON: the check has to end with 1 and give the reason
expect_failure = mkdir -p $(FLAT_CASE_DIR); $(2) > $(FLAT_CASE_DIR)/$(1).out; status=$$?; \
                 cat $(FLAT_CASE_DIR)/$(1).out; test $$status -eq 1 && grep -q '$(3)' $(FLAT_CASE_DIR)/$(1).out

# ===============================================================
# Flat sessions
# ===============================================================

$(FLAT_DIR)/flat_%_summary.txt: $(FLAT_INPUTS) $(FLAT_TILE_DIR)/final_%.spef $(CLUSTER_DIR)/final_%.spef
	$(call flat_session,$*,$(@D))

# Shift mode; make takes this rule over the one above, whose stem would be the longer
$(FLAT_DIR)/flat_shift_%_summary.txt: $(SHIFT_INPUTS) $(FLAT_TILE_DIR)/final_%.spef $(CLUSTER_DIR)/final_%.spef
	$(call flat_session,$*,$(@D),,shift)

# The cluster's net into u_tile_se/clk at 200 times its resistance, which delays that tile's tree by
# about 200 ps at FF, for both modes
$(FLAT_CASE_DIR)/late_branch_ff.spef: $(CLUSTER_DIR)/final_ff.spef tests/cases/flat_late_branch.py
	python3 tests/cases/flat_late_branch.py $(CLUSTER_DIR)/final_ff.spef $@

$(FLAT_CASE_DIR)/flat_ff_summary.txt: $(FLAT_INPUTS) $(FLAT_TILE_DIR)/final_ff.spef $(FLAT_CASE_DIR)/late_branch_ff.spef
	$(call flat_session,ff,$(@D),CLUSTER_SPEF=$(@D)/late_branch_ff.spef)

$(FLAT_CASE_DIR)/flat_shift_ff_summary.txt: $(SHIFT_INPUTS) $(FLAT_TILE_DIR)/final_ff.spef $(FLAT_CASE_DIR)/late_branch_ff.spef
	$(call flat_session,ff,$(@D),CLUSTER_SPEF=$(@D)/late_branch_ff.spef,shift)

# The cluster alone at one corner, each tile by its Liberty view, for the tile boundaries. Shift mode
# reads the same views as the functional one.
$(FLAT_DIR)/abstract_%_boundary.tsv: $(BOUNDARY_TCL) flow/common/views.tcl flow/constraints/cluster_func.sdc \
                                     $(CLUSTER_DIR)/final.v $(CLUSTER_DIR)/final_%.spef $(FLAT_TILE_DIR)/npe_tile_%.lib
	$(call boundary_session,$*,$(@D),func)

$(FLAT_DIR)/abstract_shift_%_boundary.tsv: $(BOUNDARY_TCL) flow/common/views.tcl flow/constraints/cluster_shift.sdc \
                                           $(CLUSTER_DIR)/final.v $(CLUSTER_DIR)/final_%.spef $(FLAT_TILE_DIR)/npe_tile_%.lib
	$(call boundary_session,$*,$(@D),shift)

# ===============================================================
# Checks
# ===============================================================

.PHONY: flat-timing check-clocks clock-budget boundary-timing flat-timing-case check-clocks-case clock-budget-case \
        timing-cases

flat-timing: $(FLAT_RESULTS) $(SHIFT_RESULTS)
	$(FLAT_CHECK) slack $(FLAT_DIR) --levels $(FLAT_TILE_DIR) $(CLUSTER_DIR)

check-clocks: $(FLAT_RESULTS)
	status=0; \
	$(FLAT_CHECK) skew $(FLAT_DIR) || status=1; \
	$(FLAT_CHECK) insertion $(FLAT_DIR) || status=1; \
	exit $$status

clock-budget: $(FLAT_RESULTS)
	$(FLAT_CHECK) budget $(FLAT_DIR) --out $(BUDGET_SHEET)

# Worst slack across each tile's boundary through the tile's views against the flat run, in both
# modes; a listing
boundary-timing: $(FLAT_RESULTS) $(SHIFT_RESULTS) $(VIEW_RESULTS)
	$(FLAT_CHECK) boundary $(FLAT_DIR)

# ===============================================================
# Failing cases
# ===============================================================

# The late branch to u_tile_se: spine-to-tile paths must miss hold, in either mode. Port paths must miss
# a limit PORT_CASE_PS above their measured FF hold slack (written from the flat run's summary, so the
# case follows the layout), with register paths inside theirs, and ports that count from the
# register the constraints alone pick, a tile's, must fail.
flat-timing-case: $(FLAT_CASE_DIR)/flat_ff_summary.txt $(FLAT_CASE_DIR)/flat_shift_ff_summary.txt $(FLAT_RESULTS)
	$(call expect_failure,slack,$(FLAT_CHECK) slack $(FLAT_CASE_DIR) --corners ff --modes func,FAIL ff: hold WNS)
	$(call expect_failure,slack_shift,$(FLAT_CHECK) slack $(FLAT_CASE_DIR) --corners ff --modes shift,FAIL ff shift: hold WNS)
	mkdir -p $(FLAT_CASE_DIR)
	awk -v m=$(PORT_CASE_PS) '$$1 == "hold_wns_ports" { n++; printf "port_slack_ps = %.1f\n", $$2 + m } \
	     END { exit n != 1 }' $(FLAT_DIR)/flat_ff_summary.txt > $(PORT_LIMITS)
	$(call expect_failure,slack_ports,$(FLAT_CHECK) slack $(FLAT_DIR) --modes func --limits $(PORT_LIMITS),FAIL ff: hold WNS of port paths)
	! grep -q 'WNS of register paths' $(FLAT_CASE_DIR)/slack_ports.out
	mkdir -p $(FLAT_CASE_DIR)/tile_reference
	cp $(FLAT_DIR)/flat_ss_setup_ends.rpt $(FLAT_DIR)/flat_ss_hold_ends.rpt $(FLAT_CASE_DIR)/tile_reference/
	awk '$$1 == "port_reference_sdc_clk" { pin = $$2 } $$1 == "port_reference_clk" { $$2 = pin } { print }' \
	    $(FLAT_DIR)/flat_ss_summary.txt > $(FLAT_CASE_DIR)/tile_reference/flat_ss_summary.txt
	$(call expect_failure,reference,$(FLAT_CHECK) slack $(FLAT_CASE_DIR)/tile_reference --corners ss --modes func,FAIL ss: port budgets count from u_tile_)

# The late branch must break the hierarchy's skew, and an insertion limit below the measured
# figure must fail
check-clocks-case: $(FLAT_CASE_DIR)/flat_ff_summary.txt $(FLAT_RESULTS)
	$(call expect_failure,skew,$(FLAT_CHECK) skew $(FLAT_CASE_DIR) --corners ff,FAIL ff: skew across the hierarchy)
	$(call expect_failure,insertion,$(FLAT_CHECK) insertion $(FLAT_DIR) \
	    --limits tests/cases/flat_tight_limits.toml,FAIL ss: insertion)

# The sheet must show the late branch as a miss, and refuse sinks of SS without the SRAM clock pins of
# u_tile_nw
clock-budget-case: $(FLAT_CASE_DIR)/flat_ff_summary.txt $(FLAT_RESULTS)
	$(call expect_failure,budget,$(FLAT_CHECK) budget $(FLAT_CASE_DIR) --corners ff \
	    --out $(FLAT_CASE_DIR)/clock_budget.rst,FAIL ff: skew across the hierarchy)
	mkdir -p $(FLAT_CASE_DIR)/no_sram
	cp $(FLAT_DIR)/flat_ss_summary.txt $(FLAT_CASE_DIR)/no_sram/
	grep -v -P '^sram\tu_tile_nw\t' $(FLAT_DIR)/flat_ss_sinks.tsv > $(FLAT_CASE_DIR)/no_sram/flat_ss_sinks.tsv
	$(call expect_failure,budget_no_sram,$(FLAT_CHECK) budget $(FLAT_CASE_DIR)/no_sram --corners ss \
	    --out $(FLAT_CASE_DIR)/no_sram/clock_budget.rst,no SRAM clock pins in u_tile_nw)

timing-cases: flat-timing-case check-clocks-case clock-budget-case

# ===============================================================
# SRAM clock leads by stage
# ===============================================================

# Each SRAM clock pin's arrival, lead and chain in the tile as routed, after the routed repair and as
# finally extracted, at SS, and finally at FF; a table a stage and corner
LEAD_PROBE_DIR   := $(BUILD)/lead-probe
LEAD_PROBE_STAGES := 9_route:9_route.spef:SS 10_eco:10_eco.spef:SS final:final_ss.spef:SS final:final_ff.spef:FF

.PHONY: lead-probe
lead-probe: $(TILE_DIR)/final.odb $(TILE_DIR)/final_ss.spef $(TILE_DIR)/final_ff.spef
	mkdir -p $(LEAD_PROBE_DIR)
	for spec in $(LEAD_PROBE_STAGES); do \
	    stage=$${spec%%:*}; corner=$${spec##*:}; spef=$${spec#*:}; spef=$${spef%:*}; \
	    LEVEL=tile RESULTS=$(LEAD_PROBE_DIR) NETLIST=$(TILE_DIR)/synth.v TILE_VIEWS=$(TILE_DIR) \
	    PROBE_DB=$(TILE_DIR)/$$stage.odb PROBE_SPEF=$(TILE_DIR)/$$spef PROBE_CORNERS=$$corner \
	    PROBE_OUT=$(LEAD_PROBE_DIR)/$${stage}_$$corner.tsv $(PNR) -exit flow/tile/lead_probe.tcl \
	        > $(LEAD_PROBE_DIR)/$${stage}_$$corner.log 2>&1 || { tail -n 20 $(LEAD_PROBE_DIR)/$${stage}_$$corner.log; exit 1; }; \
	done
