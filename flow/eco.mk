# ============================================================================
# eco.mk
# ECO stages of one block on its released layout
# ============================================================================

ifeq ($(BLOCK),pair)
# ----------------------------------------------------------------------------
# Pair
# ----------------------------------------------------------------------------

# The pair's ring keeps its released netlist, placement and wiring, since the
# blocks keep their pins, outline and abstract. Its ECO reads the released
# routed DEF on the ECO's block views and writes its own database, and the
# GDS, fill and arrival rules then run on the ECO's blocks.
PAIR_START_DIR ?= build/pnr/pair_$(KIT)

$(PNR_DIR)/8_eco.odb: $(PAIR_START_DIR)/final.def flow/eco/pair.tcl $(PAIR_VIEWS) $(FLOW_COMMON)
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) PAIR_START_DEF=$(PAIR_START_DIR)/final.def $(PNR_RUN) flow/eco/pair.tcl > $(PNR_DIR)/logs/8_eco.log 2>&1 \
	    || (tail -40 $(PNR_DIR)/logs/8_eco.log; exit 1)
	@grep '^FIGURE' $(PNR_DIR)/logs/8_eco.log || true

# A database read from DEF lists its nets in another order than the
# release's, so the ring's netlist and parasitics are compared with those
# that the same script writes from the released DEF on release 1.0's views.
RING_REFERENCE = $(PNR_DIR)/ring_reference
RELEASE_VIEWS  = build/pnr/irc_$(KIT)

$(RING_REFERENCE)/8_eco.odb: $(PAIR_START_DIR)/final.def flow/eco/pair.tcl $(FLOW_COMMON)
	@mkdir -p $(RING_REFERENCE)
	$(PNR_ENV) PNR_DIR=$(RING_REFERENCE) BLOCK_VIEWS=$(RELEASE_VIEWS) PAIR_START_DEF=$(PAIR_START_DIR)/final.def \
	    $(PNR_RUN) flow/eco/pair.tcl > $(RING_REFERENCE)/8_eco.log 2>&1 || (tail -40 $(RING_REFERENCE)/8_eco.log; exit 1)

.PHONY: eco-ring-reference
eco-ring-reference: $(RING_REFERENCE)/8_eco.odb

# Sign-off reads OpenROAD's database schema, which the flow's own database is
# newer than, so OpenROAD writes the pair's database for sign-off from the
# ECO's DEF, on the ECO's block abstract.
$(PNR_DIR)/final.signoff.odb: $(PNR_DIR)/8_eco.odb flow/eco/pair_odb.tcl
	$(PNR_ENV) PAIR_DEF=$(PNR_DIR)/final.def PAIR_ODB=$@ openroad -exit flow/eco/pair_odb.tcl > $(PNR_DIR)/logs/8_signoff_odb.log 2>&1 \
	    || (tail -20 $(PNR_DIR)/logs/8_signoff_odb.log; exit 1)

.PHONY: eco-signoff-odb
eco-signoff-odb: $(PNR_DIR)/final.signoff.odb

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
