# ---------------------------------------------------------------
# equiv.mk : final netlists proved equal to the RTL
# ---------------------------------------------------------------

# ===============================================================
# Settings
# ===============================================================

EQUIV_THREADS := 4
EQUIV_BUDGET  := 600

# The cells that synthesis offers, at its corner, and the three SRAM macros
EQUIV_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBRARIES := $(foreach flavour,LVT RVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ,$(wildcard \
                       $(EQUIV_LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_2*.lib*))) \
                   $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x28,$(EQUIV_LIB_DIR)/$(macro).lib)

equiv_top_tile        := npe_tile
equiv_top_cluster     := npe_cluster
equiv_boxes_cluster   := --blackbox npe_tile
equiv_clocks_tile     := clk
equiv_clocks_cluster  := clk pclk

# With two clocks the control rule has to be off, which leaves glitches and the crossings between clk
# and pclk unchecked
equiv_rule_tile       := on
equiv_rule_cluster    := off

# ===============================================================
# Recipes
# ===============================================================

equiv_comma  := ,
equiv_quoted  = $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(1)))

# eqcheck refuses a path through the build link, so the folder is the resolved one
equiv_folder  = $(or $(realpath $(BUILD)/$(1)),$(error no folder $(BUILD)/$(1)))/$(2)

# equiv_prepare LEVEL FOLDER EDIT: reference, netlist copy and job. The inputs lie one folder below
# the job, since eqcheck reads nothing that lies beside it.
define equiv_prepare
rm -rf $(2)
mkdir -p $(2)/in
$(SYNTH) ref --top $(equiv_top_$(1)) $(equiv_boxes_$(1)) $(addprefix --lib ,$(EQUIV_LIBRARIES)) \
    --remove-port scan_out --threads $(EQUIV_THREADS) -o $(2)/in/ref.v --findings $(2)/in/ref.found \
    $(or $(equiv_rtl_$(1)),$(RTL_FILES)) > $(2)/ref.log 2>&1
python3 tools/equiv_netlist.py $(BUILD)/$(1)/final.v --out $(2)/in/final.v --drop scan_out $(3)
sed -e "s|@TOP@|$(equiv_top_$(1))|" \
    -e "s|@LIBRARIES@|$(call equiv_quoted,$(EQUIV_LIBRARIES))|" \
    -e "s|@CLOCKS@|$(call equiv_quoted,$(equiv_clocks_$(1)))|" \
    -e "s|@CONTROL_RULE@|$(equiv_rule_$(1))|" \
    -e "s|@HINTS@|$(realpath $(BUILD)/$(1)/synth_stages)|" \
    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    -e "s|@BUDGET@|$(or $(equiv_budget_$(1)),$(EQUIV_BUDGET))|" \
    tools/equiv_job.yaml $(if $(equiv_unhinted_$(1)),| sed '/^hints:/d') > $(2)/job.yaml
endef

# equiv_run FOLDER STATUS: the check, which passes when eqcheck ends with STATUS
equiv_run = cd $(1) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
            sed -n 's/.*Verdict: /$(EQUIV): /p' $(1)/run.log; test $$status -eq $(2)

# ===============================================================
# Targets
# ===============================================================

.PHONY: tile-equiv cluster-equiv tile-equiv-case

# The netlists are checked as they stand, so LEVEL-final has to have run
equiv_inputs = $(BUILD)/$(1)/final.v $(BUILD)/$(1)/synth_stages/hints.lec

tile-equiv: $(call equiv_inputs,tile)
	$(call equiv_prepare,tile,$(call equiv_folder,tile,equiv))
	$(call equiv_run,$(call equiv_folder,tile,equiv),0)

cluster-equiv: $(call equiv_inputs,cluster)
	$(call equiv_prepare,cluster,$(call equiv_folder,cluster,equiv))
	$(call equiv_run,$(call equiv_folder,cluster,equiv),0)

# The first ring macro gets its write and chip enables swapped, and the check must call the copy not
# equivalent (exit 1). A fault in the logic, even in the gate in front of a macro pin, can instead use
# up the budget and end with no answer (exit 2), so the case is made at the pins.
tile-equiv-case: $(call equiv_inputs,tile)
	$(call equiv_prepare,tile,$(call equiv_folder,tile,equiv-case),--swap fakeram_256x128 we_in ce_in)
	$(call equiv_run,$(call equiv_folder,tile,equiv-case),1)
