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

FLOW_STAGES = 1_floorplan 2_scan 3_pdn 4_place 5_cts 6_grt 7_final 8_eco
FLOW_COMMON = $(wildcard flow/lib/*.tcl) flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/units.tcl flow/$(BLOCK)/$(KIT).tcl

# Handed to each stage alone, so that a sub-make for another kit derives its own
PNR_ENV = KIT=$(KIT) TOP=$(TOP) THREADS=$(THREADS) PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) \
          SDC=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# stage database, its script, the database before it
define flow_stage
$(PNR_DIR)/$(1).odb: flow/$(BLOCK)/$(2).tcl $(3) $(FLOW_COMMON)
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) $(PNR_RUN) flow/$(BLOCK)/$(2).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 || (tail -40 $(PNR_DIR)/logs/$(1).log; exit 1)
	@grep '^FIGURE' $(PNR_DIR)/logs/$(1).log || true
endef

$(eval $(call flow_stage,1_floorplan,floorplan,$(NETLIST) $(SDC) flow/$(BLOCK)/pins.tcl))
$(eval $(call flow_stage,2_scan,scan,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call flow_stage,3_pdn,pdn,$(PNR_DIR)/2_scan.odb))
$(eval $(call flow_stage,4_place,place,$(PNR_DIR)/3_pdn.odb))
$(eval $(call flow_stage,5_cts,clock,$(PNR_DIR)/4_place.odb))
$(eval $(call flow_stage,6_grt,route,$(PNR_DIR)/5_cts.odb))
$(eval $(call flow_stage,7_final,finish,$(PNR_DIR)/6_grt.odb))
$(eval $(call flow_stage,8_eco,eco,$(PNR_DIR)/7_final.odb))

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route pnr-check pnr-clean
pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-place:     $(PNR_DIR)/4_place.odb
pnr-cts:       $(PNR_DIR)/5_cts.odb
pnr-grt:       $(PNR_DIR)/6_grt.odb
pnr-route:     $(PNR_DIR)/8_eco.odb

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

$(PNR_DIR)/final.gds: $(PNR_DIR)/8_eco.odb flow/lib/stream.py
	klayout -zz -rd def_file=$(PNR_DIR)/final.def -rd out_file=$@ -rd top_name=$(TOP) \
	    -rd tech_file=$(STREAM_TECH_$(KIT)) -rd map_file="$(STREAM_MAP_$(KIT))" \
	    -rd lef_files="$(STREAM_LEFS_$(KIT))" -rd gds_files="$(STREAM_GDS_$(KIT))" \
	    -r flow/lib/stream.py > $(PNR_DIR)/logs/8_gds.log 2>&1 || (tail -20 $(PNR_DIR)/logs/8_gds.log; exit 1)
	@tail -1 $(PNR_DIR)/logs/8_gds.log

# Picture of the placed or routed block, for the documents
PNR_IMAGE_STAGE ?= final
PNR_IMAGE_WIDTH ?= 400
$(PNR_DIR)/$(BLOCK)_$(KIT).png: $(PNR_DIR)/$(PNR_IMAGE_STAGE).def flow/$(BLOCK)/image.tcl
	$(PNR_ENV) IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=$(PNR_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/$(BLOCK)/image.tcl > $(PNR_DIR)/logs/image.log 2>&1 || (tail -20 $(PNR_DIR)/logs/image.log; exit 1)
	magick $@ -colors 64 PNG8:$@

.PHONY: pnr-gds pnr-image
pnr-gds:   $(PNR_DIR)/final.gds
pnr-image: $(PNR_DIR)/$(BLOCK)_$(KIT).png
