# =============================================================================
# layout.mk : floorplan and placement runs of the layout flow
# =============================================================================

LAYOUT_DESIGN   ?= baryte
LAYOUT_BUILD    ?= build/$(LAYOUT_DESIGN)
LAYOUT_NETLIST  ?= $(LAYOUT_BUILD)/synth/$(LAYOUT_DESIGN).v
LAYOUT_SDC      ?= constraints/flow.sdc
LAYOUT_THREADS  ?= 8
LAYPNR          ?= laypnr
OPENROAD        ?= openroad
PYTHON          ?= python3

LAYOUT_SOURCES  := $(wildcard flow/*.tcl flow/$(LAYOUT_DESIGN)/*.tcl)
FLOORPLAN_DIR   := $(LAYOUT_BUILD)/floorplan
PLACE_DIR       := $(LAYOUT_BUILD)/place

LAYOUT_ENV = LAYOUT_DESIGN=$(LAYOUT_DESIGN) LAYOUT_THREADS=$(LAYOUT_THREADS) \
             LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC)

# One stage script into its folder, whose database goes if the run fails
# $(1) stage folder, $(2) script, $(3) extra variables
define layout_stage
	@mkdir -p $(1)
	@echo "layout: $(notdir $(2)) into $(1)"
	@start=$$(date +%s); \
	if env $(LAYOUT_ENV) LAYOUT_STAGE_DIR=$(1) $(3) $(LAYPNR) -exit $(2) > $(1)/run.log 2>&1; then \
	  echo "$$(( $$(date +%s) - start )) s" > $(1)/reports/runtime.txt; \
	  cat $(1)/reports/runtime.txt; \
	else \
	  tail -n 30 $(1)/run.log; rm -f $@; exit 1; \
	fi
endef

# Layout picture of a stage's DEF
# $(1) stage folder, $(2) DEF, $(3) picture
define layout_picture
	@env $(LAYOUT_ENV) LAYOUT_STAGE_DIR=$(1) LAYOUT_DEF=$(2) LAYOUT_PICTURE=$(3) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(1)/picture.log 2>&1 || { tail -n 20 $(1)/picture.log; exit 1; }
endef

.PHONY: floorplan place check-floorplan

floorplan: $(FLOORPLAN_DIR)/floorplan.odb

place: $(PLACE_DIR)/placed.odb

# Stages rerun when the content of their inputs changes, not their dates
$(FLOORPLAN_DIR)/inputs.sha256: $(LAYOUT_NETLIST) FORCE
	$(call content_stamp,$@,$(LAYOUT_NETLIST) $(wildcard constraints/*.sdc) $(LAYOUT_SOURCES) tools/layout.mk,$(shell $(LAYPNR) -version 2>&1 | head -1) $(LAYOUT_THREADS))

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call content_stamp,$@,$(FLOORPLAN_DIR)/floorplan.odb $(wildcard constraints/*.sdc) $(LAYOUT_SOURCES) tools/layout.mk,$(LAYOUT_THREADS))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	$(call layout_stage,$(FLOORPLAN_DIR),flow/floorplan.tcl)
	$(call layout_picture,$(FLOORPLAN_DIR),$(FLOORPLAN_DIR)/floorplan.def,$(FLOORPLAN_DIR)/floorplan.png)

$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/inputs.sha256
	$(call layout_stage,$(PLACE_DIR),flow/place.tcl,LAYOUT_INPUT=$(FLOORPLAN_DIR)/floorplan.odb)
	$(call layout_picture,$(PLACE_DIR),$(PLACE_DIR)/placed.def,$(PLACE_DIR)/placed.png)

check-floorplan: $(PLACE_DIR)/placed.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/floorplan.def \
	  --placed $(PLACE_DIR)/placed.def --settings flow/$(LAYOUT_DESIGN)/settings.tcl
