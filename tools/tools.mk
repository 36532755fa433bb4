# ============================================================================
# tools.mk
# Synthesis, equivalence and sign-off commands by configuration
# ============================================================================

SYNTH_TOOL   ?= gatesyn
EQUIV_TOOL   ?= eqcheck
SIGNOFF_TOOL ?= signoff
FLOW_HOME    ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Kit views, slow corner
# ----------------------------------------------------------------------------

ASAP7_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef
ASAP7_FAMILIES = SIMPLE_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                 AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz \
                 SEQ_%_SS_nldm_220123.lib
KIT_LIBS_asap7 = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(ASAP7_FAMILIES))))
KIT_LEFS_asap7 = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

IHP_DIR        = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS_ihp   = $(IHP_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_LEFS_ihp   = $(IHP_DIR)/lef/sg13g2_tech.lef $(IHP_DIR)/lef/sg13g2_stdcell.lef

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

# A configuration is BLOCK_KIT, with designs/BLOCK_KIT.json and signoff/BLOCK_KIT.toml.
config_block   = $(word 1,$(subst _, ,$(1)))
config_kit     = $(word 2,$(subst _, ,$(1)))
config_top     = $(if $(filter pair,$(call config_block,$(1))),loches_irc_pair,loches_irc)
design_file    = designs/$(1).json
json_list      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(call design_file,$(1)) $(2))
config_files   = $(call json_list,$(1),files)
config_defines = $(call json_list,$(1),defines)
config_boxes   = $(if $(filter pair,$(call config_block,$(1))),loches_irc)
scan_outputs   = $(if $(filter pair,$(call config_block,$(1))),c0_scan_out c1_scan_out,scan_out)

SYNTH_ROOT   ?= build/synth
EQUIV_ROOT   ?= build/eqcheck
SIGNOFF_ROOT ?= build/signoff

synth_dir = $(SYNTH_ROOT)/$(1)
synth_sdc = constraints/$(call config_block,$(1))_flow.sdc
equiv_dir = $(EQUIV_ROOT)/$(1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# config
define synth_rules
$(call synth_dir,$(1))/$(call config_top,$(1)).v: tools/synth.tcl $(call design_file,$(1)) \
        $(call config_files,$(1)) $(wildcard constraints/*.sdc) $(call synth_sdc,$(1))
	@mkdir -p $(call synth_dir,$(1))
	@echo "synthesis of $(1)"
	@$(SYNTH_TOOL) tools/synth.tcl -kit $(call config_kit,$(1)) -top $(call config_top,$(1)) \
	    -out $(call synth_dir,$(1)) -threads $(THREADS) -sdc $(call synth_sdc,$(1)) \
	    $(addprefix -liberty ,$(KIT_LIBS_$(call config_kit,$(1)))) \
	    $(addprefix -lef ,$(KIT_LEFS_$(call config_kit,$(1)))) \
	    $(addprefix -define ,$(call config_defines,$(1))) \
	    $(addprefix -blackbox ,$(call config_boxes,$(1))) \
	    -- $(call config_files,$(1)) > $(call synth_dir,$(1))/synth.log 2>&1 \
	    || (tail -30 $(call synth_dir,$(1))/synth.log; exit 1)
	@grep 'FLOW-040' $(call synth_dir,$(1))/synth.log
	@cat $(call synth_dir,$(1))/counts.txt
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses links and inputs in its working folder, so it runs in the
# resolved folder with its inputs one level below.
# config, netlist
define equiv_rules
.PHONY: equiv-$(1)
equiv-$(1): $(2)
	@echo "equivalence of $(1): $(2)"
	@rm -rf $(call equiv_dir,$(1))
	@mkdir -p $(call equiv_dir,$(1))/in
	@$(SYNTH_TOOL) ref --top $(call config_top,$(1)) $(addprefix --lib ,$(KIT_LIBS_$(call config_kit,$(1)))) \
	    $(addprefix -D ,$(call config_defines,$(1))) $(addprefix --blackbox ,$(call config_boxes,$(1))) \
	    $(addprefix --remove-port ,$(call scan_outputs,$(1))) \
	    --findings $(call equiv_dir,$(1))/in/findings.txt -o $(call equiv_dir,$(1))/in/reference.v \
	    $(call config_files,$(1)) > $(call equiv_dir,$(1))/ref.log 2>&1 || (tail -20 $(call equiv_dir,$(1))/ref.log; exit 1)
	@python3 tools/strip_ports.py --top $(call config_top,$(1)) $(addprefix --port ,$(call scan_outputs,$(1))) \
	    $(2) $(call equiv_dir,$(1))/in/netlist.v
	@cp -r $(call synth_dir,$(1))/stages $(call equiv_dir,$(1))/in/stages
	@for library in $(KIT_LIBS_$(call config_kit,$(1))); do \
	    case $$$$library in *.gz) zcat $$$$library ;; *) cat $$$$library ;; esac \
	        > $(call equiv_dir,$(1))/in/$$$$(basename $$$$library .gz); done
	@if grep -q '^x ' $(call equiv_dir,$(1))/in/findings.txt; then echo dont_care; else echo free; fi \
	    > $(call equiv_dir,$(1))/golden_x.txt
	@grep '^x ' $(call equiv_dir,$(1))/in/findings.txt | sed 's/^/note: the RTL holds an x, so any value passes there: /' || true
	@sed -e 's|@TOP@|$(call config_top,$(1))|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@GOLDEN_X@|$$$$(cat $(call equiv_dir,$(1))/golden_x.txt)|" \
	    -e "s|@LIBRARIES@|$$$$(cd $(call equiv_dir,$(1)) && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)|" \
	    tools/eqcheck.yaml > $(call equiv_dir,$(1))/job.yaml
	@cd $$$$(realpath $(call equiv_dir,$(1))) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$$$?; tail -5 run.log; exit $$$$status
endef

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The pair's RTL is the block's, so its coverage and mutants are measured at the block alone
CI_CHECKS_irc  = lock,design,bench,coverage,mutants
CI_CHECKS_pair = lock,design,bench
ci_checks      = $(CI_CHECKS_$(call config_block,$(1)))

# config, input of the early run
define signoff_rules
.PHONY: early-$(1) signoff-$(1) ci-$(1)
early-$(1): $(2)
	$(SIGNOFF_TOOL) run signoff/$(1).toml --early $(2)

signoff-$(1):
	$(SIGNOFF_TOOL) run signoff/$(1).toml

ci-$(1):
	$(SIGNOFF_TOOL) run signoff/$(1).toml --only $(call ci_checks,$(1)) --out $(SIGNOFF_ROOT)/$(1).ci
endef

# ----------------------------------------------------------------------------
# Four-state check of control outputs after reset
# ----------------------------------------------------------------------------

SIM_TOOL ?= poppy
XCHECK_ROOT ?= build/xcheck

# config
define xcheck_rules
.PHONY: xcheck-$(1)
xcheck-$(1):
	@mkdir -p $(XCHECK_ROOT)
	@$(SIM_TOOL) sim $(addprefix -D ,$(filter IRC_ROTATORS%,$(call config_defines,$(1)))) \
	    $(call config_files,$(1)) tests/xcheck/irc_xcheck_tb.sv --top irc_xcheck_tb --seed 1 \
	    > $(XCHECK_ROOT)/$(1).log 2>&1; status=$$$$?; grep XCHECK $(XCHECK_ROOT)/$(1).log; \
	    test $$$$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_ROOT)/$(1).log
endef

# ----------------------------------------------------------------------------
# Shift simulation through every scan chain of a layout's netlist
# ----------------------------------------------------------------------------

SCAN_ROOT ?= build/scan
ASAP7_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
IHP_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The kit's ASAP7 models are RVT only: run-time copies serve the other
# thresholds, and cells without logic (taps, fill, decap) get empty modules.
# config, netlist
define scan_rules
.PHONY: scan-$(1)
scan-$(1):
	@test -f $(2) || (echo "no netlist $(2): route the block first"; exit 1)
	@mkdir -p $(SCAN_ROOT)/$(1)
	@if [ $(call config_kit,$(1)) = asap7 ]; then \
	    for model in $(ASAP7_MODELS); do \
	        cat $$$$model; \
	        sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$$$model; \
	        sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$$$model; \
	    done > $(SCAN_ROOT)/$(1)/models.v; \
	else \
	    cat $(IHP_MODELS) > $(SCAN_ROOT)/$(1)/models.v; \
	fi
	@grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|^ *sg13g2_[a-z0-9_]+' $(2) | sort -u | \
	    while read -r cell; do grep -q "module $$$$cell\b" $(SCAN_ROOT)/$(1)/models.v || echo "module $$$$cell; endmodule"; done \
	    > $(SCAN_ROOT)/$(1)/physical.v
	@flops=$$$$(grep -cE '^ *(SDFH[a-z0-9]*_ASAP7_75t_[A-Z]+|sg13g2_sdf[a-z0-9_]*) ' $(2)); \
	    test $$$$flops -gt 0 || { echo "no scan flops in $(2)"; exit 1; }; \
	    echo "scan flops in the netlist: $$$$flops"; \
	    $(SIM_TOOL) sim $(SCAN_ROOT)/$(1)/models.v $(SCAN_ROOT)/$(1)/physical.v $(2) tests/scan/irc_scan_tb.sv \
	    --top irc_scan_tb -nospecify --seed 1 +flops=$$$$flops > $(SCAN_ROOT)/$(1)/run.log 2>&1; status=$$$$?; \
	    grep -E 'chain|SCAN' $(SCAN_ROOT)/$(1)/run.log; \
	    test $$$$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_ROOT)/$(1)/run.log
endef
