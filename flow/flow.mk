# ============================================================================
# flow.mk
# Layout stages of one block on one kit
# ============================================================================

KIT      ?= asap7
BLOCK    ?= irc
TOP      ?= loches_irc
THREADS  ?= 4
PNR_DIR  ?= build/pnr/$(BLOCK)_$(KIT)
NETLIST  ?= build/synth/$(BLOCK)_$(KIT)/$(TOP).v
SDC      ?= constraints/$(BLOCK)_flow.sdc

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(if $(filter ihp,$(KIT)),ihp-sg13g2,$(KIT))

FLOW_COMMON = $(wildcard flow/lib/*.tcl flow/irc/setup.tcl flow/irc/$(KIT).tcl flow/$(BLOCK)/setup.tcl \
                         flow/$(BLOCK)/units.tcl flow/$(BLOCK)/$(KIT).tcl)

# The pair is built on the block's views
BLOCK_VIEWS ?= build/pnr/irc_$(KIT)
PAIR_VIEWS   = $(BLOCK_VIEWS)/loches_irc.lef $(foreach corner,slow typical fast,$(BLOCK_VIEWS)/loches_irc_$(corner).lib)

# Handed to each stage alone, so that a sub-make for another kit derives its own
PNR_ENV = KIT=$(KIT) BLOCK=$(BLOCK) TOP=$(TOP) THREADS=$(THREADS) PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) \
          SDC=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS=$(BLOCK_VIEWS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage without a script of the level's own runs the block's.
stage_script = $(firstword $(wildcard flow/$(BLOCK)/$(1).tcl) flow/irc/$(1).tcl)

# stage database, its script, the database before it
define flow_stage
$(PNR_DIR)/$(1).odb: $(call stage_script,$(2)) $(3) $(FLOW_COMMON)
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) $(PNR_RUN) $(call stage_script,$(2)) > $(PNR_DIR)/logs/$(1).log 2>&1 || (tail -40 $(PNR_DIR)/logs/$(1).log; exit 1)
	@grep '^FIGURE' $(PNR_DIR)/logs/$(1).log || true
endef

ifeq ($(BLOCK),pair)
# A pair without its block's views and layout builds them first.
$(PAIR_VIEWS) $(BLOCK_VIEWS)/final.gds &:
	$(MAKE) pnr-route pnr-views pnr-gds KIT=$(KIT) BLOCK=irc

$(eval $(call flow_stage,1_floorplan,floorplan,$(NETLIST) $(SDC) flow/$(BLOCK)/pins.tcl $(PAIR_VIEWS)))
$(eval $(call flow_stage,3_pdn,pdn,$(PNR_DIR)/1_floorplan.odb))
else
$(eval $(call flow_stage,1_floorplan,floorplan,$(NETLIST) $(SDC) flow/$(BLOCK)/pins.tcl))
$(eval $(call flow_stage,2_scan,scan,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call flow_stage,3_pdn,pdn,$(PNR_DIR)/2_scan.odb))
endif
$(eval $(call flow_stage,4_place,place,$(PNR_DIR)/3_pdn.odb))
$(eval $(call flow_stage,5_cts,clock,$(PNR_DIR)/4_place.odb))
$(eval $(call flow_stage,6_grt,route,$(PNR_DIR)/5_cts.odb))
$(eval $(call flow_stage,7_final,finish,$(PNR_DIR)/6_grt.odb))
$(eval $(call flow_stage,8_eco,eco,$(PNR_DIR)/7_final.odb))

# The last stage also writes the final database, DEF, netlist and parasitics.
$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef: $(PNR_DIR)/8_eco.odb ;

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------

# On IHP, whose deck has density rules, metal fill goes into the GDS of the
# routed layout (flow/lib/fill.py). The stage writes the places that the fill
# keeps out of, from the kit's settings, and the views and the final GDS come
# after it. ASAP7 has no fill stage.
FILL_KITS = ihp
FILL_JOB  = $(if $(filter $(KIT),$(FILL_KITS)),$(PNR_DIR)/9_fill.json)

$(PNR_DIR)/9_fill.json: $(PNR_DIR)/8_eco.odb flow/irc/fill.tcl $(FLOW_COMMON)
	$(PNR_ENV) $(PNR_RUN) flow/irc/fill.tcl > $(PNR_DIR)/logs/9_fill.log 2>&1 || (tail -40 $(PNR_DIR)/logs/9_fill.log; exit 1)
	@grep '^FIGURE' $(PNR_DIR)/logs/9_fill.log || true

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route pnr-fill pnr-check pnr-clean
pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-place:     $(PNR_DIR)/4_place.odb
pnr-cts:       $(PNR_DIR)/5_cts.odb
pnr-grt:       $(PNR_DIR)/6_grt.odb
pnr-route:     $(PNR_DIR)/8_eco.odb
pnr-fill:      $(PNR_DIR)/final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One session a corner, from the views' own constraints
VIEW_CORNERS = slow typical fast

define view_rule
$(PNR_DIR)/$(TOP)_$(1).lib: $(PNR_DIR)/8_eco.odb $(FILL_JOB) flow/irc/views.tcl constraints/irc_views.sdc $(FLOW_COMMON)
	$(PNR_ENV) VIEW_CORNER=$(1) SDC=constraints/irc_views.sdc $(PNR_RUN) flow/irc/views.tcl > $(PNR_DIR)/logs/9_view_$(1).log 2>&1 \
	    || (tail -40 $(PNR_DIR)/logs/9_view_$(1).log; exit 1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

$(PNR_DIR)/$(TOP).lef: $(PNR_DIR)/$(TOP)_slow.lib

.PHONY: pnr-views pnr-arrival
pnr-views: $(PNR_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(PNR_DIR)/$(TOP)_$(corner).lib)

# The views handed to chip integration, one folder a product, each file
# named by product and corner or mode, with a manifest of sizes and checksums
PRODUCT      = $(TOP)_$(KIT)
HANDOFF_ROOT ?= build/handoff
HANDOFF_DIR  = $(HANDOFF_ROOT)/$(PRODUCT)

.PHONY: pnr-handoff
pnr-handoff: pnr-views $(PNR_DIR)/final.gds
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/$(PRODUCT).gds
	cp $(PNR_DIR)/final.v $(HANDOFF_DIR)/$(PRODUCT).v
	cp $(PNR_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(PRODUCT).lef
	for corner in $(VIEW_CORNERS); do \
	    cp $(PNR_DIR)/$(TOP)_$$corner.lib $(HANDOFF_DIR)/$(PRODUCT)_$$corner.lib && \
	    cp $(PNR_DIR)/$(TOP)_$$corner.spef $(HANDOFF_DIR)/$(PRODUCT)_$$corner.spef || exit 1; \
	done
	for mode in func shift; do \
	    $(PNR_ENV) IRC_HANDOFF=1 HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode HANDOFF_NAME=$(PRODUCT)_$$mode.sdc $(PNR_RUN) flow/irc/handoff.tcl \
	        > $(PNR_DIR)/logs/9_handoff_$$mode.log 2>&1 || { tail -20 $(PNR_DIR)/logs/9_handoff_$$mode.log; exit 1; }; \
	done
	IRC_KIT=$(KIT) tclsh scripts/clock_pins_handoff.tcl constraints/irc_clock_pins.sdc $(HANDOFF_DIR)/$(PRODUCT)_clock_pins.sdc
	python3 scripts/manifest.py --product $(PRODUCT) --folder $(HANDOFF_DIR)

# The pair's clock arrival at the blocks, from which its port budgets follow
define arrival_rule
$(PNR_DIR)/arrival_$(1).figures.tcl: $(PNR_DIR)/8_eco.odb flow/pair/arrival.tcl $(FLOW_COMMON)
	$(PNR_ENV) VIEW_CORNER=$(1) $(PNR_RUN) flow/pair/arrival.tcl > $(PNR_DIR)/logs/9_arrival_$(1).log 2>&1 \
	    || (tail -40 $(PNR_DIR)/logs/9_arrival_$(1).log; exit 1)
	@grep '^FIGURE insertion' $(PNR_DIR)/logs/9_arrival_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call arrival_rule,$(corner))))

pnr-arrival: $(foreach corner,$(VIEW_CORNERS),$(PNR_DIR)/arrival_$(corner).figures.tcl)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

pnr-check: $(PNR_DIR)/4_place.odb
	python3 scripts/check_floorplan.py --kit $(KIT) --plan $(PNR_DIR)/floorplan.json \
	    --def $(PNR_DIR)/4_place.def --settings flow/$(BLOCK)/$(KIT).tcl \
	    --lef $(PLATFORM_DIR) --report $(PNR_DIR)/check_floorplan.txt

pnr-clean:
	rm -rf $(PNR_DIR)

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

STREAM_TECH_asap7 = $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_LEFS_asap7 = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_GDS_asap7  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_MAP_asap7  =
STREAM_TECH_ihp   = $(PLATFORM_DIR)/sg13g2.lyt
STREAM_LEFS_ihp   = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STREAM_GDS_ihp    = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
STREAM_MAP_ihp    = $(PLATFORM_DIR)/sg13g2.map

# The pair takes the routed blocks' layout in place of their abstract.
STREAM_BLOCK_LEFS = $(if $(filter pair,$(BLOCK)),$(abspath $(BLOCK_VIEWS)/loches_irc.lef))
STREAM_BLOCK_GDS  = $(if $(filter pair,$(BLOCK)),$(BLOCK_VIEWS)/final.gds)

# The routed layout, streamed; on IHP the fill then adds to it.
STREAM_GDS = $(if $(FILL_JOB),$(PNR_DIR)/8_eco.gds,$(PNR_DIR)/final.gds)

$(STREAM_GDS): $(PNR_DIR)/8_eco.odb flow/lib/stream.py $(STREAM_BLOCK_GDS)
	klayout -zz -rd def_file=$(PNR_DIR)/final.def -rd out_file=$@ -rd top_name=$(TOP) \
	    -rd tech_file=$(STREAM_TECH_$(KIT)) -rd map_file="$(STREAM_MAP_$(KIT))" \
	    -rd lef_files="$(STREAM_LEFS_$(KIT)) $(STREAM_BLOCK_LEFS)" -rd gds_files="$(STREAM_GDS_$(KIT))" \
	    -rd block_gds_files="$(STREAM_BLOCK_GDS)" \
	    -r flow/lib/stream.py > $(PNR_DIR)/logs/8_gds.log 2>&1 || (tail -20 $(PNR_DIR)/logs/8_gds.log; exit 1)
	@tail -1 $(PNR_DIR)/logs/8_gds.log

ifneq ($(FILL_JOB),)
$(PNR_DIR)/final.gds: $(PNR_DIR)/8_eco.gds $(FILL_JOB) flow/lib/fill.py
	klayout -b -r flow/lib/fill.py -rd in_file=$< -rd out_file=$@ -rd job=$(FILL_JOB) \
	    > $(PNR_DIR)/logs/9_fill_gds.log 2>&1 || (tail -20 $(PNR_DIR)/logs/9_fill_gds.log; exit 1)
	@grep '^fill:' $(PNR_DIR)/logs/9_fill_gds.log
endif

# Picture of the placed or routed block, for the documents
PNR_IMAGE_STAGE ?= final
PNR_IMAGE_WIDTH ?= 400
$(PNR_DIR)/$(BLOCK)_$(KIT).png: $(PNR_DIR)/$(PNR_IMAGE_STAGE).def flow/irc/image.tcl
	$(PNR_ENV) IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=$(PNR_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/irc/image.tcl > $(PNR_DIR)/logs/image.log 2>&1 || (tail -20 $(PNR_DIR)/logs/image.log; exit 1)
	magick $@ -colors 64 PNG8:$@

.PHONY: pnr-gds pnr-image
pnr-gds:   $(PNR_DIR)/final.gds
pnr-image: $(PNR_DIR)/$(BLOCK)_$(KIT).png
