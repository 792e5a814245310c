# =============================================================================
# erosion.mk : hold slack erosion from the layout stages to sign-off
# =============================================================================

# The stage databases are the router's own, so it times them. Each repairing
# stage's endpoint hold slack as the stage saw it, against the
# final layout on sign-off's fast parasitics, over the ends that no later hold
# buffer changed (specification, section 15.4). The last pair is the routed
# layout before the post-route stage against the same stage after its reroute.
EROSION_DIR    ?= $(CHECKS_DIR)/erosion
EROSION_SPEF   ?= $(BUILD_DIR)/signoff/$(firstword $(GRADES))/parasitics/fast_1p32V_m40C.spef
EROSION_SLACK  ?= 0.3
EROSION_STAGES := cts:$(LEVEL_DIR)/cts/cts.odb:placement \
                  grt:$(LEVEL_DIR)/grt/grt.odb:global_routing \
                  routed:$(LEVEL_DIR)/route/routed.odb:$(LEVEL_DIR)/eco/routed.spef \
                  eco:$(LEVEL_DIR)/eco/eco.odb:$(LEVEL_DIR)/eco/eco.spef

.PHONY: hold-erosion
hold-erosion: hold-buffers
	@mkdir -p $(EROSION_DIR)
	@$(call require,hold-erosion,$(FINAL_DEF) $(EROSION_SPEF) $(foreach stage,$(EROSION_STAGES),$(word 2,$(subst :, ,$(stage)))))
	@$(foreach stage,$(EROSION_STAGES), \
	  env LAYOUT_DESIGN=$(LEVEL) LAYOUT_HOOKS=tools/layout_hooks.tcl LAYOUT_SDC=constraints/flow.sdc \
	    LAYOUT_STAGE_DIR=$(EROSION_DIR)/$(word 1,$(subst :, ,$(stage))) LAYOUT_THREADS=$(CHECKS_THREADS) \
	    HOLD_STAGE_DB=$(word 2,$(subst :, ,$(stage))) HOLD_PARASITICS=$(word 3,$(subst :, ,$(stage))) \
	    HOLD_SLACK_MAX=$(EROSION_SLACK) HOLD_REPORT=$(EROSION_DIR)/$(word 1,$(subst :, ,$(stage))).txt \
	    $(LAYPNR) -exit scripts/stage_hold.tcl > $(EROSION_DIR)/$(word 1,$(subst :, ,$(stage))).log 2>&1 \
	    || { tail -5 $(EROSION_DIR)/$(word 1,$(subst :, ,$(stage))).log; echo "hold-erosion: FAIL, stage $(stage)"; exit 1; };)
	@HOLD_DEF=$(FINAL_DEF) HOLD_SPEF=$(EROSION_SPEF) HOLD_SDC=constraints/flow.sdc HOLD_SLACK_MAX=$(EROSION_SLACK) \
	  HOLD_REPORT=$(EROSION_DIR)/signoff.txt CLK_PERIOD_NS=$(CHECKS_PERIOD) \
	  openroad -no_splash -threads $(CHECKS_THREADS) -exit scripts/signoff_hold.tcl > $(EROSION_DIR)/signoff.log 2>&1 \
	  || { tail -5 $(EROSION_DIR)/signoff.log; echo "hold-erosion: FAIL, sign-off timing"; exit 1; }
	@$(foreach stage,cts grt eco, \
	  python3 scripts/hold_drift.py $(EROSION_DIR)/$(stage).txt $(EROSION_DIR)/signoff.txt \
	    --stage-def $(LEVEL_DIR)/$(if $(filter eco,$(stage)),eco/eco,$(stage)/$(stage)).def \
	    --groups $(HOLD_DIR)/groups.txt --label "$(stage) to sign-off:" || exit 1;)
	@python3 scripts/hold_drift.py $(EROSION_DIR)/routed.txt $(EROSION_DIR)/eco.txt \
	  --stage-def $(LEVEL_DIR)/route/routed.def --groups $(HOLD_DIR)/groups.txt --label "routed to post-route:"
