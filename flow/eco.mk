# ============================================================================
# eco.mk
# ECO stages of one block on its released layout
# ============================================================================

ifeq ($(BLOCK),pair)
# ----------------------------------------------------------------------------
# Pair
# ----------------------------------------------------------------------------

# The pair's ring keeps its released netlist, placement and wiring, since the
# blocks keep their pins, outline and abstract. Its ECO takes the routed
# database as it stands, and the GDS, fill and arrival rules then run on the
# ECO's blocks.
PAIR_START_DIR ?= build/pnr/pair_$(KIT)

$(PNR_DIR)/8_eco.odb: $(foreach file,final.odb final.def final.v final.spef,$(PAIR_START_DIR)/$(file))
	@mkdir -p $(PNR_DIR)/logs
	cp $(PAIR_START_DIR)/final.def $(PAIR_START_DIR)/final.v $(PAIR_START_DIR)/final.spef $(PNR_DIR)/
	cp $(PAIR_START_DIR)/final.odb $(PNR_DIR)/final.odb
	cp $(PAIR_START_DIR)/final.odb $@

# The ring's clock arrival at the blocks follows the ECO's block views, whose
# clock pins carry the added registers' leaves, though the ring's database
# does not change.
$(foreach corner,slow typical fast,$(PNR_DIR)/arrival_$(corner).figures.tcl): $(PAIR_VIEWS)

else

# The released layout that the ECO starts from, read and never written, and
# the patch computed from the synthesized netlists
ECO_START ?= build/pnr/$(BLOCK)_$(KIT)/final.odb
ECO_PATCH ?= build/eco/cones/$(BLOCK)_$(KIT)/patch.json
# The release's synthesized netlist, which names the nets of patch drivers
# that the flow removed
ECO_SYNTH ?= $(NETLIST)
START_DIR  = $(patsubst %/,%,$(dir $(ECO_START)))
ECO_FILES  = $(ECO_START) $(foreach file,final.def final.v final.spef final.gds,$(START_DIR)/$(file))

ECO_COMMON = $(FLOW_COMMON) $(wildcard flow/eco/setup.tcl flow/eco/$(KIT).tcl flow/eco/lib/*.tcl)
ECO_ENV    = ECO_START=$(ECO_START) ECO_PATCH=$(PNR_DIR)/patch.tcl ECO_PLAN=$(PNR_DIR)/floorplan.tcl

# ----------------------------------------------------------------------------
# Start and patch
# ----------------------------------------------------------------------------

$(PNR_DIR)/start.sha256: $(ECO_FILES)
	@mkdir -p $(PNR_DIR)/logs
	sha256sum $(ECO_FILES) > $@

$(PNR_DIR)/floorplan.json $(PNR_DIR)/floorplan.tcl: $(PNR_DIR)/%: $(START_DIR)/%
	@mkdir -p $(PNR_DIR)/logs
	cp $< $@

$(PNR_DIR)/patch.tcl: $(ECO_PATCH) $(ECO_SYNTH) flow/eco/patch.py
	@mkdir -p $(PNR_DIR)/logs
	python3 flow/eco/patch.py --kit $(KIT) --netlist $(ECO_SYNTH) $(ECO_PATCH) $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# stage database, its script, the files before it
define eco_stage
$(PNR_DIR)/$(1).odb: flow/eco/$(2).tcl $(3) $(ECO_COMMON)
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) $(ECO_ENV) $(PNR_RUN) flow/eco/$(2).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 || (tail -40 $(PNR_DIR)/logs/$(1).log; exit 1)
	@grep '^FIGURE' $(PNR_DIR)/logs/$(1).log || true
endef

$(eval $(call eco_stage,8_1_patch,patch,$(PNR_DIR)/start.sha256 $(PNR_DIR)/patch.tcl $(PNR_DIR)/floorplan.tcl $(PNR_DIR)/floorplan.json))
$(eval $(call eco_stage,8_2_route,route,$(PNR_DIR)/8_1_patch.odb))
$(eval $(call eco_stage,8_eco,finish,$(PNR_DIR)/8_2_route.odb))

.PHONY: eco-patch eco-route eco-timing
eco-patch: $(PNR_DIR)/8_1_patch.odb
eco-route: $(PNR_DIR)/8_2_route.odb

# ----------------------------------------------------------------------------
# Timing by mode
# ----------------------------------------------------------------------------

# Worst setup and hold of the final layout at every corner, one session a
# mode, from sign-off's constraints
ECO_MODES = func shift

define eco_timing_rule
$(PNR_DIR)/timing_$(1).figures.tcl: $(PNR_DIR)/8_eco.odb flow/eco/timing.tcl constraints/irc_$(1).sdc $(ECO_COMMON)
	$(PNR_ENV) SDC=constraints/irc_$(1).sdc TIMING_MODE=$(1) $(PNR_RUN) flow/eco/timing.tcl > $(PNR_DIR)/logs/timing_$(1).log 2>&1 \
	    || (tail -40 $(PNR_DIR)/logs/timing_$(1).log; exit 1)
	@grep '^FIGURE' $(PNR_DIR)/logs/timing_$(1).log
endef
$(foreach mode,$(ECO_MODES),$(eval $(call eco_timing_rule,$(mode))))

eco-timing: $(foreach mode,$(ECO_MODES),$(PNR_DIR)/timing_$(mode).figures.tcl)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Insertion and skew of the block at every corner, from its views' sessions,
# and the SLVT share, against the targets
.PHONY: eco-block-clocks
eco-block-clocks: pnr-views
	python3 scripts/check_clock_tree.py --kit $(KIT) --block $(PNR_DIR) --report $(PNR_DIR)/clock_tree.txt

endif
