# ============================================================================
# Makefile
# Loches-IRC build, verification and sign-off
# ============================================================================

THREADS ?= 4
CONFIGS  = irc_asap7 irc_ihp pair_asap7 pair_ihp
KITS     = asap7 ihp

# Layout of one configuration, for the flow's own targets
KIT     ?= asap7
BLOCK   ?= irc
TOP      = $(if $(filter pair,$(BLOCK)),loches_irc_pair,loches_irc)
NETLIST ?= build/synth/$(BLOCK)_$(KIT)/$(TOP).v
SDC     ?= constraints/$(BLOCK)_flow.sdc
IRC_KIT  = $(KIT)
export IRC_KIT

include tools/tools.mk
-include tools/pnr.mk
-include flow/flow.mk

.DEFAULT_GOAL := help
.PHONY: help cases bench xcheck scan ci signoff $(addprefix synth-,$(KITS)) $(addprefix pnr-,$(KITS))

help:
	@echo "targets: cases bench synth-asap7 synth-ihp equiv-CONFIG early-CONFIG"
	@echo "         pnr-asap7 pnr-ihp pnr-pair-asap7 pnr-pair-ihp clocks flat-asap7 flat-ihp"
	@echo "         scan xcheck budgets counts equiv-placed equiv-final drc-draws fill-timing clock-pins"
	@echo "         signoff-CONFIG signoff ci"
	@echo "views:   make pnr-handoff KIT=asap7|ihp writes build/handoff/KIT"
	@echo "configs: $(CONFIGS)"

# ----------------------------------------------------------------------------
# Model and test cases
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Testbench on the RTL
# ----------------------------------------------------------------------------

BENCH_CONFIG ?= irc_asap7
BENCH_DIR     = build/bench/$(BENCH_CONFIG)
BENCH_TOP     = $(shell python3 -c 'import json; print(json.load(open("$(call design_file,$(BENCH_CONFIG))"))["bench"]["top"])')
BENCH_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(call design_file,$(BENCH_CONFIG))"))["bench"]["files"]))')
# The quick bench takes the clock gate's own latch model in place of the kit
# cell, whose model the simulator cannot read on IHP. Sign-off's bench run
# builds the kit cells.
BENCH_PERIOD  = $(shell python3 -c 'import json; print(json.load(open("$(call design_file,$(BENCH_CONFIG))"))["clocks"][0]["period_ns"])')

$(BENCH_DIR)/bench: $(BENCH_FILES) $(call design_file,$(BENCH_CONFIG))
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) \
	    $(addprefix -D,$(filter-out IRC_ASAP7 IRC_IHP,$(call config_defines,$(BENCH_CONFIG)))) -Mdir $(BENCH_DIR) -o bench \
	    $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_DIR)/bench
	@python3 -c 'import json; print("\n".join(json.load(open("$(call design_file,$(BENCH_CONFIG))"))["bench"]["plusargs"]))' \
	    | while read -r plusargs; do \
	        name=$$(echo $$plusargs | tr -d '+' | tr ' /' ',_'); \
	        $(BENCH_DIR)/bench $$plusargs +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	        if grep -q '^BENCH PASS' $(BENCH_DIR)/$$name.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; \
	        then echo "pass $$name"; \
	        else echo "FAIL $$name"; touch $(BENCH_DIR)/failed; fi; \
	    done
	@test ! -e $(BENCH_DIR)/failed || (rm $(BENCH_DIR)/failed; exit 1)

# ----------------------------------------------------------------------------
# Synthesis and equivalence
# ----------------------------------------------------------------------------

$(foreach config,$(CONFIGS),$(eval $(call synth_rules,$(config))))

synth-asap7: build/synth/irc_asap7/loches_irc.v
synth-ihp:   build/synth/irc_ihp/loches_irc.v
synth-pair-asap7: build/synth/pair_asap7/loches_irc_pair.v
synth-pair-ihp:   build/synth/pair_ihp/loches_irc_pair.v

# EQUIV_NETLIST_CONFIG names another netlist, such as the flow's placed one
$(foreach config,$(CONFIGS),$(eval $(call equiv_rules,$(config),$(or $(EQUIV_NETLIST_$(config)),$(SYNTH_ROOT)/$(config)/$(call config_top,$(config)).v))))

# ----------------------------------------------------------------------------
# Four-state check after reset
# ----------------------------------------------------------------------------

$(foreach config,irc_asap7 irc_ihp,$(eval $(call xcheck_rules,$(config))))

xcheck: xcheck-irc_asap7 xcheck-irc_ihp

# ----------------------------------------------------------------------------
# Scan shift through every chain of the routed block
# ----------------------------------------------------------------------------

$(foreach config,irc_asap7 irc_ihp,$(eval $(call scan_rules,$(config),build/pnr/$(config)/final.v)))

scan: scan-irc_asap7 scan-irc_ihp

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The flow's stages run for one kit and block at a time
PNR_TARGET ?= pnr-route

$(addprefix pnr-,$(KITS)): pnr-%:
	$(MAKE) $(PNR_TARGET) KIT=$* BLOCK=irc

pnr-pair-asap7 pnr-pair-ihp: pnr-pair-%:
	$(MAKE) $(PNR_TARGET) KIT=$* BLOCK=pair

# Insertion and skew of each block at every corner, the pair's arrival at
# its blocks, and the SLVT share, against the targets
.PHONY: clocks $(addprefix clocks-,$(KITS))
$(addprefix clocks-,$(KITS)): clocks-%:
	$(MAKE) pnr-views KIT=$* BLOCK=irc
	$(MAKE) pnr-arrival KIT=$* BLOCK=pair
	python3 scripts/check_clock_tree.py --kit $* --block build/pnr/irc_$* --pair build/pnr/pair_$* \
	    --report build/pnr/pair_$*/clock_tree.txt

clocks: clocks-asap7 clocks-ihp

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# Both products by type and unit, synthesized and routed, as they stand
COUNT_NETLISTS = $(foreach kit,$(KITS),$(kit)_synth=build/synth/irc_$(kit)/loches_irc.v $(kit)_routed=build/pnr/irc_$(kit)/final.v)

.PHONY: counts
counts:
	python3 scripts/count_cells.py $(COUNT_NETLISTS)

# ----------------------------------------------------------------------------
# Timing with the IHP block's fill
# ----------------------------------------------------------------------------

# The fill lies in the GDS alone. Its rectangles are drawn into a copy of the
# routed database as a grounded special net, extracted with the kit's rules,
# and timed in the functional mode at both corners, against the same without
# fill (scripts/fill_timing.tcl); first a plate over one net shows that the
# extractor counts such wires. The layout is built first where it is stale.
FILL_BLOCK     ?= build/pnr/irc_ihp
FILL_TIMING_DIR = $(FILL_BLOCK)/fill_timing
FILL_TIMING_ENV = KIT=ihp BLOCK=irc TOP=loches_irc THREADS=$(THREADS) PNR_DIR=$(FILL_BLOCK) \
                  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SDC=constraints/irc_func.sdc IRC_KIT=ihp

.PHONY: fill-timing
fill-timing:
	$(MAKE) pnr-fill KIT=ihp BLOCK=irc PNR_DIR=$(FILL_BLOCK)
	@mkdir -p $(FILL_TIMING_DIR)
	klayout -b -r scripts/fill_rects.py -rd gds=$(FILL_BLOCK)/final.gds -rd out=$(FILL_TIMING_DIR)/fill_rects.txt
	$(FILL_TIMING_ENV) FILL_PROBE=1 FILL_RECTS= FILL_OUT=$(FILL_TIMING_DIR)/probe \
	    $(PNR_RUN) scripts/fill_timing.tcl > $(FILL_TIMING_DIR)/probe.log 2>&1 || (tail -20 $(FILL_TIMING_DIR)/probe.log; exit 1)
	$(FILL_TIMING_ENV) FILL_RECTS= FILL_OUT=$(FILL_TIMING_DIR)/nofill \
	    $(PNR_RUN) scripts/fill_timing.tcl > $(FILL_TIMING_DIR)/nofill.log 2>&1 || (tail -20 $(FILL_TIMING_DIR)/nofill.log; exit 1)
	$(FILL_TIMING_ENV) FILL_RECTS=$(FILL_TIMING_DIR)/fill_rects.txt FILL_OUT=$(FILL_TIMING_DIR)/fill \
	    $(PNR_RUN) scripts/fill_timing.tcl > $(FILL_TIMING_DIR)/fill.log 2>&1 || (tail -20 $(FILL_TIMING_DIR)/fill.log; exit 1)
	python3 scripts/fill_timing.py --folder $(FILL_TIMING_DIR)

# ----------------------------------------------------------------------------
# Pair budgets
# ----------------------------------------------------------------------------

# The constraints carry the blocks' mean clock arrival and the ring's clock
# delay as typed tables, and the pair's sign-off configurations carry port
# budgets derived from them. budgets-ports holds the configurations to the
# tables, budgets-arrivals the tables to the routed layouts. budgets-write
# rewrites both for one kit from its layouts.
.PHONY: budgets budgets-ports budgets-arrivals budgets-write
budgets-ports:
	@status=0; for kit in $(KITS); do \
	    python3 scripts/pair_budgets.py --kit $$kit ports --toml signoff/pair_$$kit.toml || status=1; \
	done; exit $$status

budgets-arrivals:
	@status=0; for kit in $(KITS); do \
	    python3 scripts/pair_budgets.py --kit $$kit arrivals --block build/pnr/irc_$$kit --pair build/pnr/pair_$$kit || status=1; \
	done; exit $$status

budgets: budgets-arrivals budgets-ports

budgets-write:
	python3 scripts/pair_budgets.py --kit $(KIT) --write arrivals --block build/pnr/irc_$(KIT) --pair build/pnr/pair_$(KIT)
	python3 scripts/pair_budgets.py --kit $(KIT) --write ports --toml signoff/pair_$(KIT).toml

# ----------------------------------------------------------------------------
# Flat timing of the pair
# ----------------------------------------------------------------------------

# Boundary slacks of the routed pair through the block's timing views and
# through both blocks' netlists, at every corner of a mode, then their
# comparison. flat-KIT runs both modes.
# The layouts are read as they stand and never rebuilt from here, so the
# sessions, a few seconds each, run on every call.
FLAT_MODE   ?= func
FLAT_ROOT   ?= build/flat
FLAT_DIR     = $(FLAT_ROOT)/$(KIT)/$(FLAT_MODE)
FLAT_PAIR   ?= build/pnr/pair_$(KIT)
PAIR_SDC_DIR ?= constraints
FLAT_CORNERS = slow typical fast
FLAT_THREADS = 4

.PHONY: flat flat-asap7 flat-ihp
flat:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.tsv $(FLAT_DIR)/*.rpt $(FLAT_DIR)/compare.txt
	@for corner in $(FLAT_CORNERS); do \
	    for analysis in views flat; do \
	        log=$(FLAT_DIR)/$${corner}_$$analysis.log; \
	        KIT=$(KIT) THREADS=$(FLAT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PAIR_DIR=$(FLAT_PAIR) \
	            BLOCK_VIEWS=$(BLOCK_VIEWS) FLAT_MODE=$(FLAT_MODE) FLAT_CORNER=$$corner FLAT_ANALYSIS=$$analysis \
	            PAIR_SDC_DIR=$(PAIR_SDC_DIR) FLAT_OUT=$(FLAT_DIR)/$${corner}_$$analysis $(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1 \
	            && tail -1 $$log || tail -5 $$log; \
	    done; \
	done
	python3 scripts/compare_flat.py --folder $(FLAT_DIR) --corners $(FLAT_CORNERS) --report $(FLAT_DIR)/compare.txt

flat-asap7 flat-ihp: flat-%:
	$(MAKE) flat KIT=$* FLAT_MODE=func
	$(MAKE) flat KIT=$* FLAT_MODE=shift

# ----------------------------------------------------------------------------
# Clock pins of the pair's blocks
# ----------------------------------------------------------------------------

# The data checks between each block's clk and reg_clk pins, through the
# views at every corner. CLOCKS_APART delays reg_clk at the pair's port, in
# the kit's time unit, to show the check failing.
CLOCKS_APART ?= 0
PINS_ROOT    ?= build/clock_pins
PINS_DIR      = $(PINS_ROOT)/$(KIT)

.PHONY: clock-pins clock-pins-asap7 clock-pins-ihp
clock-pins:
	@mkdir -p $(PINS_DIR)
	@status=0; for corner in $(FLAT_CORNERS); do \
	    log=$(PINS_DIR)/$${corner}_apart$(CLOCKS_APART).log; \
	    KIT=$(KIT) THREADS=$(FLAT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PAIR_DIR=$(FLAT_PAIR) \
	        BLOCK_VIEWS=$(BLOCK_VIEWS) PINS_CORNER=$$corner PINS_OUT=$(PINS_DIR) CLOCKS_APART=$(CLOCKS_APART) PAIR_SDC_DIR=$(PAIR_SDC_DIR) \
	        $(PNR_RUN) scripts/clock_pins.tcl > $$log 2>&1; \
	    grep '^clock pins' $$log; \
	    grep -q '^CLOCK PINS PASS' $$log || { echo "CLOCK PINS FAIL $(KIT) $$corner, see $$log"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "CLOCK PINS PASS $(KIT)"; fi; exit $$status

clock-pins-asap7 clock-pins-ihp: clock-pins-%:
	$(MAKE) clock-pins KIT=$*

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The early check reads the placed DEF where the flow has written one
early_input = $(firstword $(wildcard build/pnr/$(1)/4_place.def) $(SYNTH_ROOT)/$(1)/$(call config_top,$(1)).v)

$(foreach config,$(CONFIGS),$(eval $(call signoff_rules,$(config),$(call early_input,$(config)))))

# Both blocks and both pairs to GDS with their views, the project's own
# checks, and every level's sign-off, blocks first. Each failure is the next
# work, so the rest still runs.
.PHONY: signoff
signoff:
	$(MAKE) pnr-asap7 pnr-ihp PNR_TARGET="pnr-route pnr-gds pnr-views pnr-handoff pnr-image"
	$(MAKE) pnr-pair-asap7 pnr-pair-ihp PNR_TARGET="pnr-route pnr-gds pnr-arrival pnr-image"
	$(MAKE) -k scan xcheck clocks budgets equiv-final flat-asap7 flat-ihp clock-pins-asap7 clock-pins-ihp \
	    fill-timing $(addprefix signoff-,$(CONFIGS))

# The routed netlists against the RTL
.PHONY: equiv-final
equiv-final:
	$(MAKE) equiv-irc_asap7 EQUIV_NETLIST_irc_asap7=build/pnr/irc_asap7/final.v
	$(MAKE) equiv-irc_ihp EQUIV_NETLIST_irc_ihp=build/pnr/irc_ihp/final.v

# More draws of the ASAP7 DRC windows, which sign-off checks on a draw of a
# fifth (36 of the block's 126, 57 of the pair's 285), and the windows that
# all draws of a level reached together. Each draw takes THREADS cores, and
# draws run side by side with make -j.
PYTHON_EXE     ?= python3
DRC_SEEDS      ?= $(shell seq 2 20)
PAIR_DRC_SEEDS ?= $(shell seq 2 40)

# configuration, seeds, die width and height, window columns and rows, GDS
define drc_draw_rules
$(SIGNOFF_ROOT)/drc_$(1)_seed%.log: $(7)
	@mkdir -p $(SIGNOFF_ROOT)
	$(SIGNOFF_TOOL) run signoff/$(1).toml --only drc --seed $$* -j $(THREADS) --out $(SIGNOFF_ROOT)/drc_$(1)_seed$$* > $$@.run 2>&1 || true
	@grep '^[A-Z/]* *drc ' $$@.run | sed 's/^/$(1) seed $$*: /'
	@grep -q '^PASS  drc ' $$@.run && mv $$@.run $$@

.PHONY: drc-draws-$(1)
drc-draws-$(1): $(foreach seed,$(2),$(SIGNOFF_ROOT)/drc_$(1)_seed$(seed).log)
	$(PYTHON_EXE) scripts/drc_windows.py $(3) $(4) $(5) $(6) $(SIGNOFF_ROOT)/$(1)/drc \
	    $(foreach seed,$(2),$(SIGNOFF_ROOT)/drc_$(1)_seed$(seed)/drc)
endef

$(eval $(call drc_draw_rules,irc_asap7,$(DRC_SEEDS),89.424,134.190,9,14,build/pnr/irc_asap7/final.gds))
$(eval $(call drc_draw_rules,pair_asap7,$(PAIR_DRC_SEEDS),189.216,144.942,19,15,build/pnr/pair_asap7/final.gds))

.PHONY: drc-draws
drc-draws: drc-draws-irc_asap7 drc-draws-pair_asap7

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The block's placed netlist against the RTL
.PHONY: equiv-placed
equiv-placed:
	$(MAKE) equiv-irc_asap7 EQUIV_NETLIST_irc_asap7=build/pnr/irc_asap7/4_place.v
	$(MAKE) equiv-irc_ihp EQUIV_NETLIST_irc_ihp=build/pnr/irc_ihp/4_place.v

# The whole of CI, as .ci/run calls it
ci:
	sh .ci/run
