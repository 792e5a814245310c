# =============================================================================
# layout.mk : floorplan to final GDS runs of the layout flow
# =============================================================================

LAYOUT_DESIGN   ?= $(LEVEL)
LAYOUT_BUILD    ?= build/$(LAYOUT_DESIGN)
LAYOUT_NETLIST  ?= $(LAYOUT_BUILD)/synth/$(LAYOUT_DESIGN).v
LAYOUT_SDC      ?= constraints/flow.sdc
LAYOUT_THREADS  ?= 8
LAYPNR          ?= laypnr
OPENROAD        ?= openroad
PYTHON          ?= python3

LAYOUT_HOOKS    ?= tools/layout_hooks.tcl
LAYOUT_SOURCES  := $(sort $(wildcard flow/*.tcl flow/$(LAYOUT_SCRIPTS)/*.tcl flow/$(LAYOUT_DESIGN)/*.tcl)) $(LAYOUT_HOOKS)
FLOORPLAN_DIR   := $(LAYOUT_BUILD)/floorplan
PLACE_DIR       := $(LAYOUT_BUILD)/place
CTS_DIR         := $(LAYOUT_BUILD)/cts
GRT_DIR         := $(LAYOUT_BUILD)/grt
ROUTE_DIR       := $(LAYOUT_BUILD)/route
ECO_DIR         := $(LAYOUT_BUILD)/eco
FINAL_DIR       := $(LAYOUT_BUILD)/final
KLAYOUT         ?= klayout
KIT_KLAYOUT     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

LAYOUT_ENV = LAYOUT_DESIGN=$(LAYOUT_DESIGN) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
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

.PHONY: floorplan place cts grt route eco final check-floorplan

floorplan: $(FLOORPLAN_DIR)/floorplan.odb

place: $(PLACE_DIR)/placed.odb

cts: $(CTS_DIR)/cts.odb

grt: $(GRT_DIR)/grt.odb

route: $(ROUTE_DIR)/routed.odb

eco: $(ECO_DIR)/eco.odb

final: $(FINAL_DIR)/$(LAYOUT_DESIGN).gds $(FINAL_DIR)/$(LAYOUT_DESIGN).png

# Stages rerun when the content of their inputs changes, not their dates
$(FLOORPLAN_DIR)/inputs.sha256: $(LAYOUT_NETLIST) FORCE
	$(call content_stamp,$@,$(LAYOUT_NETLIST) $(wildcard constraints/*.sdc) $(LAYOUT_SOURCES) tools/layout.mk,$(shell $(LAYPNR) -version 2>&1 | head -1) $(LAYOUT_THREADS))

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call content_stamp,$@,$(FLOORPLAN_DIR)/floorplan.odb $(wildcard constraints/*.sdc) $(LAYOUT_SOURCES) tools/layout.mk,$(LAYOUT_THREADS))

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/placed.odb FORCE
	$(call content_stamp,$@,$(PLACE_DIR)/placed.odb $(wildcard constraints/*.sdc) $(LAYOUT_SOURCES) tools/layout.mk,$(LAYOUT_THREADS))

$(GRT_DIR)/inputs.sha256: $(CTS_DIR)/cts.odb FORCE
	$(call content_stamp,$@,$(CTS_DIR)/cts.odb $(wildcard constraints/*.sdc) $(LAYOUT_SOURCES) tools/layout.mk,$(LAYOUT_THREADS))

$(ROUTE_DIR)/inputs.sha256: $(GRT_DIR)/grt.odb FORCE
	$(call content_stamp,$@,$(GRT_DIR)/grt.odb $(wildcard constraints/*.sdc) $(LAYOUT_SOURCES) tools/layout.mk,$(LAYOUT_THREADS))

$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/routed.odb FORCE
	$(call content_stamp,$@,$(ROUTE_DIR)/routed.odb $(wildcard constraints/*.sdc) $(LAYOUT_SOURCES) tools/layout.mk,$(LAYOUT_THREADS))

$(FINAL_DIR)/inputs.sha256: $(ECO_DIR)/eco.odb FORCE
	$(call content_stamp,$@,$(ECO_DIR)/eco.odb $(wildcard constraints/*.sdc) $(LAYOUT_SOURCES) tools/layout.mk,$(LAYOUT_THREADS))

$(FINAL_DIR)/gds_inputs.sha256: $(FINAL_DIR)/$(LAYOUT_DESIGN).odb FORCE
	$(call content_stamp,$@,$(FINAL_DIR)/$(LAYOUT_DESIGN).def flow/gds.py tools/layout.mk,$(shell $(KLAYOUT) -v))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	$(call layout_stage,$(FLOORPLAN_DIR),flow/floorplan.tcl)
	$(call layout_picture,$(FLOORPLAN_DIR),$(FLOORPLAN_DIR)/floorplan.def,$(FLOORPLAN_DIR)/floorplan.png)

$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/inputs.sha256
	$(call layout_stage,$(PLACE_DIR),flow/place.tcl,LAYOUT_INPUT=$(FLOORPLAN_DIR)/floorplan.odb)
	$(call layout_picture,$(PLACE_DIR),$(PLACE_DIR)/placed.def,$(PLACE_DIR)/placed.png)

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	$(call layout_stage,$(CTS_DIR),flow/cts.tcl,LAYOUT_INPUT=$(PLACE_DIR)/placed.odb)

$(GRT_DIR)/grt.odb: $(GRT_DIR)/inputs.sha256
	$(call layout_stage,$(GRT_DIR),flow/grt.tcl,LAYOUT_INPUT=$(CTS_DIR)/cts.odb)

# Detailed routing starts only from a global route without overflow
$(ROUTE_DIR)/routed.odb: $(ROUTE_DIR)/inputs.sha256
	@if grep 'GRT-9010' $(GRT_DIR)/run.log | grep -qv 'all have free tracks'; then \
	  echo "layout: global route overflows, see $(GRT_DIR)/reports/congestion.rpt"; exit 1; fi
	$(call layout_stage,$(ROUTE_DIR),flow/route.tcl,LAYOUT_INPUT=$(GRT_DIR)/grt.odb)

# Post-route repairs, each for a named cause, with a database of their own
$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha256
	$(call layout_stage,$(ECO_DIR),flow/$(LAYOUT_SCRIPTS)/eco.tcl,LAYOUT_INPUT=$(ROUTE_DIR)/routed.odb)
	@cat $(ECO_DIR)/reports/eco.txt

# The final stage writes its DEF, netlist and SPEF beside its database
$(FINAL_DIR)/$(LAYOUT_DESIGN).odb: $(FINAL_DIR)/inputs.sha256
	$(call layout_stage,$(FINAL_DIR),flow/finish.tcl,LAYOUT_INPUT=$(ECO_DIR)/eco.odb)

$(FINAL_DIR)/$(LAYOUT_DESIGN).def $(FINAL_DIR)/$(LAYOUT_DESIGN).v: $(FINAL_DIR)/$(LAYOUT_DESIGN).odb ;

# Seal ring from the kit's generator, then the merged, filled GDS. The
# merge runs under a 16 GB memory cap, since the machine is shared.
$(FINAL_DIR)/$(LAYOUT_DESIGN).gds: $(FINAL_DIR)/gds_inputs.sha256
	@side=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(FINAL_DIR)/$(LAYOUT_DESIGN).def); \
	env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz \
	  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$side -rd height=$$side \
	  -rd output=$(FINAL_DIR)/sealring.gds > $(FINAL_DIR)/sealring.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/sealring.log; exit 1; }
	@start=$$(date +%s); ulimit -v 16000000; \
	env LAYOUT_DESIGN=$(LAYOUT_DESIGN) $(KLAYOUT) -zz -r flow/gds.py \
	  -rd design_def=$(FINAL_DIR)/$(LAYOUT_DESIGN).def -rd seal=$(FINAL_DIR)/sealring.gds \
	  -rd report=$(FINAL_DIR)/reports/density.txt -rd output=$(FINAL_DIR)/partial.gds > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -n 30 $(FINAL_DIR)/gds.log; rm -f $(FINAL_DIR)/partial.gds; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(FINAL_DIR)/reports/gds_runtime.txt
	@mv -f $(FINAL_DIR)/partial.gds $@
	@cat $(FINAL_DIR)/reports/density.txt

$(FINAL_DIR)/$(LAYOUT_DESIGN).png: $(FINAL_DIR)/$(LAYOUT_DESIGN).odb
	$(call layout_picture,$(FINAL_DIR),$(FINAL_DIR)/$(LAYOUT_DESIGN).def,$@)

# The die is held to the part's settings and the pads to the part's pad table,
# PAD_TABLE (Makefile, section Pad ring). The command takes the placed DEF
# last, so that a check can run it on a copy.
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/floorplan.def \
                  --settings flow/$(LAYOUT_DESIGN)/settings.tcl --pad-order $(PAD_TABLE) --placed

check-floorplan: $(PLACE_DIR)/placed.odb
	$(CHECK_FLOORPLAN) $(PLACE_DIR)/placed.def
