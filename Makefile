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

# With ECO = 1, the ECO's layouts
SCAN_LAYOUTS = $(if $(ECO),build/eco/pnr,build/pnr)
$(foreach config,irc_asap7 irc_ihp,$(eval $(call scan_rules,$(config),$(SCAN_LAYOUTS)/$(config)/final.v)))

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

# Release 1.0: both blocks and both pairs to GDS with their views, the
# project's own checks, and every level's sign-off, blocks first. Each
# failure is the next work, so the rest still runs.
.PHONY: signoff-1.0
signoff-1.0:
	$(MAKE) pnr-asap7 pnr-ihp PNR_TARGET="pnr-route pnr-gds pnr-views pnr-handoff pnr-image"
	$(MAKE) pnr-pair-asap7 pnr-pair-ihp PNR_TARGET="pnr-route pnr-gds pnr-arrival pnr-image"
	$(MAKE) -k scan xcheck clocks budgets equiv-final flat-asap7 flat-ihp clock-pins-asap7 clock-pins-ihp \
	    fill-timing $(addprefix signoff-,$(CONFIGS))

# Release 1.1: release 1.0's layouts, checked against their recorded
# checksums, the ECO of both blocks and both pairs with their views, the
# project's own checks on them, and the sign-off of the ECO's four levels.
.PHONY: signoff-1.1
signoff-1.1:
	$(MAKE) pnr-asap7 pnr-ihp PNR_TARGET="pnr-route pnr-gds"
	$(MAKE) pnr-pair-asap7 pnr-pair-ihp PNR_TARGET="pnr-route pnr-gds"
	$(MAKE) eco-start eco-src
	$(MAKE) eco-blocks
	$(MAKE) eco-pairs
	$(MAKE) -k eco-checks $(addprefix signoff-,$(ECO_CONFIGS))

# Release 1.2: release 1.0's and 1.1's layouts, each checked against its
# recorded checksums, the metal ECO of both blocks and both pairs with their
# views, the project's own checks on them, and the sign-off of its four
# levels, blocks first.
signoff:
	$(MAKE) pnr-asap7 pnr-ihp PNR_TARGET="pnr-route pnr-gds"
	$(MAKE) pnr-pair-asap7 pnr-pair-ihp PNR_TARGET="pnr-route pnr-gds"
	$(MAKE) eco-start eco-src
	$(MAKE) eco-blocks
	$(MAKE) eco-pairs
	$(MAKE) metal-start metal-src
	$(MAKE) metal-blocks
	$(MAKE) metal-pairs
	$(MAKE) -k metal-checks $(addprefix signoff-,$(METAL_CONFIGS))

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
$(eval $(call drc_draw_rules,irc_asap7_eco,$(DRC_SEEDS),89.424,134.190,9,14,build/eco/pnr/irc_asap7/final.gds))
$(eval $(call drc_draw_rules,pair_asap7_eco,$(PAIR_DRC_SEEDS),189.216,144.942,19,15,build/eco/pnr/pair_asap7/final.gds))
$(eval $(call drc_draw_rules,irc_asap7_metal,$(DRC_SEEDS),89.424,134.190,9,14,build/metal/pnr/irc_asap7/final.gds))
$(eval $(call drc_draw_rules,pair_asap7_metal,$(PAIR_DRC_SEEDS),189.216,144.942,19,15,build/metal/pnr/pair_asap7/final.gds))

.PHONY: drc-draws eco-drc-draws metal-drc-draws
drc-draws: drc-draws-irc_asap7 drc-draws-pair_asap7
eco-drc-draws: drc-draws-irc_asap7_eco drc-draws-pair_asap7_eco
metal-drc-draws: drc-draws-irc_asap7_metal drc-draws-pair_asap7_metal

# ----------------------------------------------------------------------------
# Release 1.1: the error power ECO
# ----------------------------------------------------------------------------

# Release 1.0's sources stay as they are. The ECO applies the patches in
# eco/patches to a copy of them, in order, and generates the copy's test
# cases with the patched model.
ECO_SRC     = $(ECO_ROOT)/src
ECO_STAMP   = $(ECO_SRC)/applied.txt
ECO_PATCHES = $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED  = rtl model tb tests designs
ECO_BLOCKS  = irc_asap7_eco irc_ihp_eco

$(ECO_STAMP): $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*')
	@test -n "$(ECO_PATCHES)" || (echo "no patches in eco/patches"; exit 1)
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -rp $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(abspath $(ECO_PATCHES)); do \
	    echo "applying $$(basename $$patch)"; \
	    patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_times.py --copy $(ECO_SRC) $(ECO_PATCHES) > $(ECO_SRC)/times.txt
	python3 $(ECO_SRC)/model/gen_cases.py > $(ECO_SRC)/gen_cases.log 2>&1 || (tail -20 $(ECO_SRC)/gen_cases.log; exit 1)
	sha256sum $(ECO_PATCHES) > $@

$(ECO_SRC)/%: | $(ECO_STAMP) ;

.PHONY: eco-src eco-checksums eco-start
eco-src: $(ECO_STAMP)

# Release 1.0's routed databases are the ECO's start. Their checksums were
# recorded once, and every ECO run checks them first.
eco-checksums:
	@(echo "# Release 1.0's routed databases, the ECO's start; written by make eco-checksums"; \
	  cd build/pnr && sha256sum $(foreach level,irc pair,$(foreach kit,$(KITS),$(foreach file,odb def v gds,$(level)_$(kit)/final.$(file))))) \
	    > eco/release_1.0.sha256

eco-start:
	cd build/pnr && sha256sum --check --strict $(abspath eco/release_1.0.sha256)

# Synthesis of the patched RTL, from which the ECO copies its cones
$(foreach config,$(ECO_BLOCKS),$(eval $(call synth_rules,$(config))))

# Cones of the changed registers, copied from the patched synthesis into
# release 1.0's synthesized netlist, which becomes the ECO's reference for
# equivalence, and as a patch for the routed database
ECO_CONES = $(ECO_ROOT)/cones

define eco_cone_rule
$(ECO_CONES)/irc_$(1)/patch.json $(ECO_CONES)/irc_$(1)/loches_irc.v &: scripts/eco_cones.py \
        $(SYNTH_ROOT)/irc_$(1)/loches_irc.v $(ECO_ROOT)/synth/irc_$(1)/loches_irc.v
	@mkdir -p $(ECO_CONES)/irc_$(1)
	python3 scripts/eco_cones.py --kit $(1) --release $(SYNTH_ROOT)/irc_$(1)/loches_irc.v \
	    --patched $(ECO_ROOT)/synth/irc_$(1)/loches_irc.v $(addprefix --liberty ,$(KIT_LIBS_$(1))) \
	    --patch-json $(ECO_CONES)/irc_$(1)/patch.json --netlist $(ECO_CONES)/irc_$(1)/loches_irc.v \
	    --report $(ECO_CONES)/irc_$(1)/cones.txt > $(ECO_CONES)/irc_$(1)/cones.log 2>&1 \
	    || (tail -20 $(ECO_CONES)/irc_$(1)/cones.log; exit 1)
	@tail -3 $(ECO_CONES)/irc_$(1)/cones.log
endef
$(foreach kit,$(KITS),$(eval $(call eco_cone_rule,$(kit))))

# Equivalence with the patched RTL, by default of the patched release netlist
$(foreach config,$(ECO_BLOCKS),$(eval $(call equiv_rules,$(config),$(or $(EQUIV_NETLIST_$(config)),$(ECO_CONES)/$(patsubst %_eco,%,$(config))/loches_irc.v))))

.PHONY: eco-cones eco-constraints
eco-cones: $(foreach kit,$(KITS),$(ECO_CONES)/irc_$(kit)/patch.json)

# Synthesis constraints of the ECO: the release's block constraints and the
# ECO's own, in one folder, since synthesis reads only the SDC's folder
ECO_SYNTH_SDC = $(ECO_ROOT)/synth_constraints
$(ECO_SYNTH_SDC)/irc_synth.sdc: eco/constraints/irc_synth.sdc $(wildcard constraints/*.sdc)
	rm -rf $(ECO_SYNTH_SDC)
	@mkdir -p $(ECO_SYNTH_SDC)
	cp constraints/*.sdc $(ECO_SYNTH_SDC)/
	cp eco/constraints/irc_synth.sdc $@

# The pair's constraints with the ECO's own arrival tables
ECO_SDC = $(ECO_ROOT)/constraints
eco-constraints:
	rm -rf $(ECO_SDC)
	@mkdir -p $(ECO_SDC)
	cp constraints/*.sdc $(ECO_SDC)/
	cp eco/constraints/irc_kit.sdc $(ECO_SDC)/

# The ECO's layouts: both blocks from release 1.0's routed databases, then
# both pairs, whose rings stay as released, on the ECO's blocks
ECO_PNR           = $(ECO_ROOT)/pnr
ECO_BLOCK_TARGETS = pnr-route pnr-gds pnr-views pnr-handoff pnr-image
ECO_PAIR_TARGETS  = pnr-route pnr-gds pnr-arrival pnr-image eco-ring-reference eco-signoff-odb

.PHONY: eco-blocks eco-pairs $(addprefix eco-block-,$(KITS)) $(addprefix eco-pair-,$(KITS))
$(addprefix eco-block-,$(KITS)): eco-block-%: eco-start
	$(MAKE) $(ECO_CONES)/irc_$*/patch.json
	$(MAKE) $(ECO_BLOCK_TARGETS) ECO=1 KIT=$* BLOCK=irc

$(addprefix eco-pair-,$(KITS)): eco-pair-%: eco-start eco-constraints
	$(MAKE) $(ECO_PAIR_TARGETS) ECO=1 KIT=$* BLOCK=pair BLOCK_VIEWS=$(ECO_PNR)/irc_$*

eco-blocks: $(addprefix eco-block-,$(KITS))
eco-pairs: $(addprefix eco-pair-,$(KITS))

# The project's own checks on the ECO's layouts and patched RTL
ECO_FLAT = FLAT_ROOT=$(ECO_ROOT)/flat PINS_ROOT=$(ECO_ROOT)/clock_pins PAIR_SDC_DIR=$(ECO_SDC)

.PHONY: eco-checks eco-pair-ring eco-scan eco-xcheck eco-clocks eco-budgets eco-budgets-write eco-equiv-final eco-flat eco-clock-pins eco-fill-timing
$(foreach config,$(ECO_BLOCKS),$(eval $(call xcheck_rules,$(config))))

eco-scan:
	$(MAKE) scan ECO=1 SCAN_ROOT=$(ECO_ROOT)/scan

eco-xcheck: $(ECO_STAMP)
	$(MAKE) $(addprefix xcheck-,$(ECO_BLOCKS)) XCHECK_ROOT=$(ECO_ROOT)/xcheck

eco-clocks:
	@status=0; for kit in $(KITS); do \
	    python3 scripts/check_clock_tree.py --kit $$kit --block $(ECO_PNR)/irc_$$kit --pair $(ECO_PNR)/pair_$$kit \
	        --report $(ECO_PNR)/pair_$$kit/clock_tree.txt || status=1; \
	done; exit $$status

eco-budgets:
	@status=0; for kit in $(KITS); do \
	    python3 scripts/pair_budgets.py --kit $$kit --sdc eco/constraints/irc_kit.sdc arrivals \
	        --block $(ECO_PNR)/irc_$$kit --pair $(ECO_PNR)/pair_$$kit || status=1; \
	    python3 scripts/pair_budgets.py --kit $$kit --sdc eco/constraints/irc_kit.sdc ports \
	        --toml signoff/pair_$${kit}_eco.toml || status=1; \
	done; exit $$status

eco-budgets-write:
	python3 scripts/pair_budgets.py --kit $(KIT) --sdc eco/constraints/irc_kit.sdc --write arrivals \
	    --block $(ECO_PNR)/irc_$(KIT) --pair $(ECO_PNR)/pair_$(KIT)
	python3 scripts/pair_budgets.py --kit $(KIT) --sdc eco/constraints/irc_kit.sdc --write ports \
	    --toml signoff/pair_$(KIT)_eco.toml

eco-equiv-final: $(ECO_STAMP)
	$(MAKE) equiv-irc_asap7_eco EQUIV_NETLIST_irc_asap7_eco=$(ECO_PNR)/irc_asap7/final.v
	$(MAKE) equiv-irc_ihp_eco EQUIV_NETLIST_irc_ihp_eco=$(ECO_PNR)/irc_ihp/final.v

eco-flat: eco-constraints
	$(MAKE) flat-asap7 $(ECO_FLAT) FLAT_PAIR=$(ECO_PNR)/pair_asap7 BLOCK_VIEWS=$(ECO_PNR)/irc_asap7
	$(MAKE) flat-ihp $(ECO_FLAT) FLAT_PAIR=$(ECO_PNR)/pair_ihp BLOCK_VIEWS=$(ECO_PNR)/irc_ihp

eco-clock-pins: eco-constraints
	$(MAKE) clock-pins-asap7 $(ECO_FLAT) FLAT_PAIR=$(ECO_PNR)/pair_asap7 BLOCK_VIEWS=$(ECO_PNR)/irc_asap7
	$(MAKE) clock-pins-ihp $(ECO_FLAT) FLAT_PAIR=$(ECO_PNR)/pair_ihp BLOCK_VIEWS=$(ECO_PNR)/irc_ihp

eco-fill-timing:
	$(MAKE) fill-timing ECO=1 FILL_BLOCK=$(ECO_PNR)/irc_ihp

# Each pair's ring stays as released. Its ECO database writes the released
# DEF again byte for byte, and its netlist and parasitics equal those written
# from that DEF on release 1.0's views. Sign-off's frozen check compares the
# database itself.
ECO_RING_START ?= build/pnr
eco-pair-ring:
	@status=0; for kit in $(KITS); do \
	    reference=$(ECO_PNR)/pair_$$kit/ring_reference; \
	    for pair in "$(ECO_RING_START)/pair_$$kit/final.def $(ECO_PNR)/pair_$$kit/final.def" \
	                "$$reference/final.v $(ECO_PNR)/pair_$$kit/final.v" \
	                "$$reference/final.spef $(ECO_PNR)/pair_$$kit/final.spef"; do \
	        set -- $$pair; \
	        if cmp -s $$1 $$2; then echo "RING KEPT pair_$$kit $$(basename $$2)"; \
	        else echo "RING CHANGED pair_$$kit $$(basename $$2) against $$1"; status=1; fi; \
	    done; \
	done; exit $$status

eco-checks:
	$(MAKE) -k eco-scan eco-xcheck eco-clocks eco-budgets eco-equiv-final eco-flat eco-clock-pins eco-fill-timing \
	    eco-pair-ring

# The frozen check's exceptions, from the cells that each block's ECO
# removed from its start and the registers that it added to the clock tree
.PHONY: eco-frozen
eco-frozen:
	for kit in $(KITS); do \
	    python3 scripts/eco_frozen.py --config irc_$${kit}_eco --layout $(ECO_PNR)/irc_$$kit \
	        --out signoff/irc_$${kit}_eco.frozen.toml || exit 1; \
	done

# Sign-off of the ECO's four levels. Each run needs the patched copy first.
ECO_CONFIGS = $(addsuffix _eco,$(CONFIGS))
eco_early   = $(if $(filter pair_%,$(1)),$(SYNTH_ROOT)/$(patsubst %_eco,%,$(1))/loches_irc_pair.v,$(call synth_dir,$(1))/loches_irc.v)

$(foreach config,$(ECO_CONFIGS),$(eval $(call signoff_rules,$(config),$(call eco_early,$(config)))))
$(foreach config,$(ECO_CONFIGS),$(eval ci-$(config) signoff-$(config): $(ECO_STAMP)))

# ----------------------------------------------------------------------------
# Release 1.2: the VERSION register by a metal-only ECO
# ----------------------------------------------------------------------------

# Release 1.1's patched sources stay as they are. The metal ECO applies the
# patches in eco/metal/patches to a copy of them, in order, and generates the
# copy's test cases with the patched model.
METAL_SRC     = $(METAL_ROOT)/src
METAL_STAMP   = $(METAL_SRC)/applied.txt
METAL_PATCHES = $(sort $(wildcard eco/metal/patches/*.patch))
METAL_CONFIGS = $(addsuffix _metal,$(CONFIGS))

$(METAL_STAMP): $(METAL_PATCHES) $(ECO_STAMP)
	@test -n "$(METAL_PATCHES)" || (echo "no patches in eco/metal/patches"; exit 1)
	rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	cd $(ECO_SRC) && cp -rp $(ECO_COPIED) $(abspath $(METAL_SRC))/
	@for patch in $(abspath $(METAL_PATCHES)); do \
	    echo "applying $$(basename $$patch)"; \
	    patch -d $(METAL_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_times.py --copy $(METAL_SRC) --source $(ECO_SRC) $(METAL_PATCHES) > $(METAL_SRC)/times.txt
	python3 $(METAL_SRC)/model/gen_cases.py > $(METAL_SRC)/gen_cases.log 2>&1 || (tail -20 $(METAL_SRC)/gen_cases.log; exit 1)
	sha256sum $(METAL_PATCHES) > $@

$(METAL_SRC)/%: | $(METAL_STAMP) ;

.PHONY: metal-src metal-checksums metal-start
metal-src: $(METAL_STAMP)

# Release 1.1's routed databases are the metal ECO's start. Their checksums
# were recorded once, from a clean rebuild, and every run checks them first.
METAL_START_FILES = $(foreach level,irc pair,$(foreach kit,$(KITS),$(foreach file,final.odb final.def final.v final.spef final.gds,$(level)_$(kit)/$(file))))
metal-checksums:
	@(echo "# Release 1.1's routed databases, the metal ECO's start; written by make metal-checksums"; \
	    cd $(ECO_PNR) && sha256sum $(METAL_START_FILES)) > eco/release_1.1.sha256

metal-start:
	cd $(ECO_PNR) && sha256sum --check --strict $(abspath eco/release_1.1.sha256)

# files.synth: release 1.1's routed netlist with the rewiring of each block's
# ECO, so that equivalence decides every point
METAL_PNR     = $(METAL_ROOT)/pnr
METAL_NETLIST = $(METAL_ROOT)/netlist

$(METAL_NETLIST)/irc_%/loches_irc.v: $(METAL_PNR)/irc_%/8_1_rewire.odb scripts/metal_netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/metal_netlist.py --release $(ECO_PNR)/irc_$*/final.v --edits $(METAL_PNR)/irc_$*/8_1_rewire.edits --out $@

# The layouts: both blocks from release 1.1's routed databases, then both
# pairs, whose rings stay as released in 1.0, on the new blocks
METAL_BLOCK_TARGETS = pnr-route pnr-gds pnr-views pnr-handoff pnr-image metal-timing
METAL_PAIR_TARGETS  = pnr-route pnr-gds pnr-arrival pnr-image eco-ring-reference eco-signoff-odb

.PHONY: metal-blocks metal-pairs $(addprefix metal-block-,$(KITS)) $(addprefix metal-pair-,$(KITS))
$(addprefix metal-block-,$(KITS)): metal-block-%: metal-start
	$(MAKE) $(METAL_BLOCK_TARGETS) METAL=1 KIT=$* BLOCK=irc
	$(MAKE) $(METAL_NETLIST)/irc_$*/loches_irc.v

$(addprefix metal-pair-,$(KITS)): metal-pair-%: metal-start metal-constraints
	$(MAKE) $(METAL_PAIR_TARGETS) METAL=1 KIT=$* BLOCK=pair BLOCK_VIEWS=$(METAL_PNR)/irc_$*

metal-blocks: $(addprefix metal-block-,$(KITS))
metal-pairs: $(addprefix metal-pair-,$(KITS))

# ----------------------------------------------------------------------------
# Release 1.2's checks
# ----------------------------------------------------------------------------

METAL_BLOCKS = irc_asap7_metal irc_ihp_metal
METAL_SDC    = $(METAL_ROOT)/constraints
METAL_FLAT   = FLAT_ROOT=$(METAL_ROOT)/flat PINS_ROOT=$(METAL_ROOT)/clock_pins PAIR_SDC_DIR=$(METAL_SDC)
GDS_NAMES_asap7 = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
GDS_NAMES_ihp   = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

.PHONY: metal-constraints metal-budgets-write metal-checks metal-scan metal-xcheck metal-clocks metal-budgets metal-equiv-final metal-flat metal-clock-pins \
        metal-fill-timing metal-pair-ring metal-held metal-gds-layers
$(foreach config,$(METAL_BLOCKS),$(eval $(call xcheck_rules,$(config))))
$(foreach config,$(METAL_BLOCKS),$(eval $(call equiv_rules,$(config),$(or $(EQUIV_NETLIST_$(config)),$(METAL_PNR)/$(patsubst %_metal,%,$(config))/final.v))))

metal-scan:
	$(MAKE) scan SCAN_LAYOUTS=$(METAL_PNR) SCAN_ROOT=$(METAL_ROOT)/scan

metal-xcheck: $(METAL_STAMP)
	$(MAKE) $(addprefix xcheck-,$(METAL_BLOCKS)) XCHECK_ROOT=$(METAL_ROOT)/xcheck

metal-clocks:
	@status=0; for kit in $(KITS); do \
	    python3 scripts/check_clock_tree.py --kit $$kit --block $(METAL_PNR)/irc_$$kit --pair $(METAL_PNR)/pair_$$kit \
	        --report $(METAL_PNR)/pair_$$kit/clock_tree.txt || status=1; \
	done; exit $$status

# The pair's constraints with release 1.2's own arrival tables. The blocks'
# clock trees are release 1.1's, but the fix's wires beside them move their
# arrivals by a picosecond.
metal-constraints:
	rm -rf $(METAL_SDC)
	@mkdir -p $(METAL_SDC)
	cp constraints/*.sdc $(METAL_SDC)/
	cp eco/metal/constraints/irc_kit.sdc $(METAL_SDC)/

metal-budgets:
	@status=0; for kit in $(KITS); do \
	    python3 scripts/pair_budgets.py --kit $$kit --sdc eco/metal/constraints/irc_kit.sdc arrivals \
	        --block $(METAL_PNR)/irc_$$kit --pair $(METAL_PNR)/pair_$$kit || status=1; \
	    python3 scripts/pair_budgets.py --kit $$kit --sdc eco/metal/constraints/irc_kit.sdc ports \
	        --toml signoff/pair_$${kit}_metal.toml || status=1; \
	done; exit $$status

metal-budgets-write:
	python3 scripts/pair_budgets.py --kit $(KIT) --sdc eco/metal/constraints/irc_kit.sdc --write arrivals \
	    --block $(METAL_PNR)/irc_$(KIT) --pair $(METAL_PNR)/pair_$(KIT)
	python3 scripts/pair_budgets.py --kit $(KIT) --sdc eco/metal/constraints/irc_kit.sdc --write ports \
	    --toml signoff/pair_$(KIT)_metal.toml

# Synthesis of the patched RTL, whose stages the proofs take as hints
$(foreach config,$(METAL_BLOCKS),$(eval $(call synth_rules,$(config))))

metal-equiv-final: $(METAL_STAMP) $(ECO_SYNTH_SDC)/irc_synth.sdc
	$(MAKE) $(foreach config,$(METAL_BLOCKS),$(call synth_dir,$(config))/loches_irc.v)
	$(MAKE) equiv-irc_asap7_metal
	$(MAKE) equiv-irc_ihp_metal

metal-flat: metal-constraints
	$(MAKE) flat-asap7 $(METAL_FLAT) FLAT_PAIR=$(METAL_PNR)/pair_asap7 BLOCK_VIEWS=$(METAL_PNR)/irc_asap7
	$(MAKE) flat-ihp $(METAL_FLAT) FLAT_PAIR=$(METAL_PNR)/pair_ihp BLOCK_VIEWS=$(METAL_PNR)/irc_ihp

metal-clock-pins: metal-constraints
	$(MAKE) clock-pins-asap7 $(METAL_FLAT) FLAT_PAIR=$(METAL_PNR)/pair_asap7 BLOCK_VIEWS=$(METAL_PNR)/irc_asap7
	$(MAKE) clock-pins-ihp $(METAL_FLAT) FLAT_PAIR=$(METAL_PNR)/pair_ihp BLOCK_VIEWS=$(METAL_PNR)/irc_ihp

metal-fill-timing:
	$(MAKE) fill-timing METAL=1 FILL_BLOCK=$(METAL_PNR)/irc_ihp

metal-pair-ring:
	$(MAKE) eco-pair-ring ECO_PNR=$(METAL_PNR)

# Every net that the fix did not reroute keeps release 1.1's wiring, and
# every cell its place
metal-held:
	@status=0; for kit in $(KITS); do \
	    python3 scripts/metal_held.py --start $(ECO_PNR)/irc_$$kit/final.def --final $(METAL_PNR)/irc_$$kit/final.def \
	        --nets $(METAL_PNR)/irc_$$kit/8_1_rewire.nets || status=1; \
	done; exit $$status

# Only metal, via and metal fill layers differ from release 1.1's GDS
metal-gds-layers:
	@status=0; \
	$(foreach kit,$(KITS),$(PYTHON_EXE) scripts/gds_layers.py --start $(ECO_PNR)/irc_$(kit)/final.gds \
	    --final $(METAL_PNR)/irc_$(kit)/final.gds --names $(GDS_NAMES_$(kit)) \
	    --report $(METAL_PNR)/irc_$(kit)/gds_layers.txt || status=1;) \
	exit $$status

metal-checks:
	$(MAKE) -k metal-scan metal-xcheck metal-clocks metal-budgets metal-equiv-final metal-flat metal-clock-pins \
	    metal-fill-timing metal-pair-ring metal-held metal-gds-layers

# Sign-off of release 1.2's four levels. Each run needs the patched copy first.
$(foreach config,$(METAL_CONFIGS),$(eval $(call signoff_rules,$(config),$(call eco_early,$(subst _metal,_eco,$(config))))))
$(foreach config,$(METAL_CONFIGS),$(eval ci-$(config) signoff-$(config): $(METAL_STAMP)))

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
