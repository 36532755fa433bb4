# ============================================================================
# metal.mk
# Metal-only ECO stages of one block on release 1.1's layout
# ============================================================================

ifeq ($(BLOCK),pair)
# The pair's ECO is release 1.1's: release 1.0's routed pair DEF read on the
# block views of this ECO (flow/eco.mk).
include flow/eco.mk
else

# Release 1.1's routed layout, read and never written
METAL_START_DIR ?= build/eco/pnr/$(BLOCK)_$(KIT)
METAL_FILES      = $(foreach file,final.odb final.def final.v final.spef final.gds,$(METAL_START_DIR)/$(file))

METAL_COMMON = $(FLOW_COMMON) $(wildcard flow/eco/setup.tcl flow/eco/$(KIT).tcl flow/eco/lib/*.tcl) \
               flow/metal/setup.tcl flow/metal/$(KIT).tcl
METAL_ENV    = METAL_START=$(METAL_START_DIR)/final.odb METAL_START_DEF=$(METAL_START_DIR)/final.def

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(PNR_DIR)/start.sha256: $(METAL_FILES)
	@mkdir -p $(PNR_DIR)/logs
	sha256sum $(METAL_FILES) > $@

# stage file, its script, the files before it
define metal_stage
$(PNR_DIR)/$(1): flow/metal/$(2).tcl $(3) $(METAL_COMMON)
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) $(METAL_ENV) $(PNR_RUN) flow/metal/$(2).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 || (tail -40 $(PNR_DIR)/logs/$(2).log; exit 1)
	@grep '^FIGURE' $(PNR_DIR)/logs/$(2).log || true
endef

$(eval $(call metal_stage,8_1_rewire.odb,rewire,$(PNR_DIR)/start.sha256))
$(eval $(call metal_stage,8_2_route.def,route,$(PNR_DIR)/8_1_rewire.odb))

$(PNR_DIR)/8_3_splice.def: $(PNR_DIR)/8_2_route.def flow/metal/splice.py
	python3 flow/metal/splice.py --rewired $(PNR_DIR)/8_1_rewire.def --routed $(PNR_DIR)/8_2_route.def \
	    --nets $(PNR_DIR)/8_1_rewire.nets --out $@

$(eval $(call metal_stage,8_eco.odb,finish,$(PNR_DIR)/8_3_splice.def))

.PHONY: metal-rewire metal-route
metal-rewire: $(PNR_DIR)/8_1_rewire.odb
metal-route:  $(PNR_DIR)/8_3_splice.def

# ----------------------------------------------------------------------------
# Timing by mode
# ----------------------------------------------------------------------------

# Worst setup and hold of the final layout at every corner, one session a
# mode, from sign-off's constraints
METAL_MODES = func shift

define metal_timing_rule
$(PNR_DIR)/timing_$(1).figures.tcl: $(PNR_DIR)/8_eco.odb flow/eco/timing.tcl constraints/irc_$(1).sdc $(METAL_COMMON)
	$(PNR_ENV) SDC=constraints/irc_$(1).sdc TIMING_MODE=$(1) $(PNR_RUN) flow/eco/timing.tcl > $(PNR_DIR)/logs/timing_$(1).log 2>&1 \
	    || (tail -40 $(PNR_DIR)/logs/timing_$(1).log; exit 1)
	@grep '^FIGURE' $(PNR_DIR)/logs/timing_$(1).log
endef
$(foreach mode,$(METAL_MODES),$(eval $(call metal_timing_rule,$(mode))))

.PHONY: metal-timing
metal-timing: $(foreach mode,$(METAL_MODES),$(PNR_DIR)/timing_$(mode).figures.tcl)

endif
