# =============================================================================
# handoff.mk : hand-off views of the final layout
# =============================================================================

HANDOFF_DIR      ?= $(LEVEL_DIR)/handoff
HANDOFF_FINAL    ?= $(LEVEL_DIR)/final/$(LEVEL)
HANDOFF_THREADS  ?= 4
HANDOFF_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SOURCES  := flow/handoff.tcl flow/setup.tcl $(sort flow/$(LAYOUT_SCRIPTS)/settings.tcl flow/$(LEVEL)/settings.tcl)

# Modes as sign-off reads them, each as NAME:FILE,FILE
HANDOFF_MODE_SDC := $(shell python3 -c 'import tomllib; \
  [print(mode["name"] + ":" + ",".join(mode["sdc"])) for mode in tomllib.load(open("$(SIGNOFF_TOML)", "rb"))["mode"]]')
HANDOFF_MODES    := $(foreach entry,$(HANDOFF_MODE_SDC),$(firstword $(subst :, ,$(entry))))
handoff_sdc_files = $(subst $(comma), ,$(patsubst $(1):%,%,$(filter $(1):%,$(HANDOFF_MODE_SDC))))

# The timing models are written in this mode
HANDOFF_MODEL_MODE := func

# Every mode at the fastest grade's period, and for a part with two grades the
# modes on the core clock again at the 117.6 MHz grade's, as sdc/MODE_8p5.sdc
HANDOFF_PERIOD      := $(call design_period,$(DESIGN_$(lastword $(GRADES))))
HANDOFF_SLOW_PERIOD := $(call design_period,$(DESIGN_$(firstword $(GRADES))))
HANDOFF_SLOW_MODES  := $(if $(word 2,$(GRADES)),func mbist)

# =============================================================================
# Views
# =============================================================================

HANDOFF_LAYOUT   := $(HANDOFF_DIR)/$(LEVEL).lef $(HANDOFF_DIR)/$(LEVEL).v $(HANDOFF_DIR)/$(LEVEL)_pg.v
HANDOFF_TIMING   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib $(HANDOFF_DIR)/$(LEVEL)_$(corner).spef)
HANDOFF_SDC      := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/sdc/%.sdc) $(HANDOFF_SLOW_MODES:%=$(HANDOFF_DIR)/sdc/%_8p5.sdc)
HANDOFF_VIEWS    := $(HANDOFF_DIR)/$(LEVEL).gds $(HANDOFF_LAYOUT) $(HANDOFF_TIMING) $(HANDOFF_SDC)

.PHONY: handoff-part pad-order

# The sessions run one after another, within the thread budget
.NOTPARALLEL: handoff-part

# Every view must exist and hold data
handoff-part: $(HANDOFF_VIEWS)
	@test -n "$(HANDOFF_MODES)" || { echo "handoff: no [[mode]] in $(SIGNOFF_TOML)"; exit 1; }
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@cd $(HANDOFF_DIR) && for view in $(HANDOFF_VIEWS:$(HANDOFF_DIR)/%=%); do \
	  printf '%12d  %s  %s\n' $$(stat -c %s $$view) $$(sha256sum $$view | cut -c1-64) $$view; \
	done > views.txt
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# =============================================================================
# Router sessions
# =============================================================================

# One session of flow/handoff.tcl, whose outputs go if it fails
# $(1) session name, $(2) extra variables, $(3) outputs
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/reports
	@start=$$(date +%s); \
	if env LAYOUT_DESIGN=$(LEVEL) LAYOUT_HOOKS=tools/layout_hooks.tcl LAYOUT_STAGE_DIR=$(HANDOFF_DIR) LAYOUT_THREADS=$(HANDOFF_THREADS) \
	     LAYOUT_INPUT=$(HANDOFF_FINAL).odb $(2) $(LAYPNR) -exit flow/handoff.tcl > $(HANDOFF_DIR)/logs/$(1).log 2>&1; then \
	  echo "handoff: $(1) $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_DIR)/reports/runtime.txt; \
	else \
	  tail -n 30 $(HANDOFF_DIR)/logs/$(1).log; rm -f $(3); echo "handoff: $(1) failed"; exit 1; \
	fi
endef

# The GDS that DRC and LVS judge
$(HANDOFF_DIR)/$(LEVEL).gds: $(HANDOFF_FINAL).gds
	@mkdir -p $(HANDOFF_DIR)
	@ln -f $< $@ 2>/dev/null || cp -f $< $@

$(HANDOFF_LAYOUT) &: $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).def $(HANDOFF_SOURCES)
	$(call handoff_session,abstract,HANDOFF_VIEW=abstract,$(HANDOFF_LAYOUT))

# One session for each corner, since with several corners loaded the fast
# model takes the slow corner's delays
$(HANDOFF_DIR)/$(LEVEL)_%.lib $(HANDOFF_DIR)/$(LEVEL)_%.spef: $(HANDOFF_FINAL).odb $(HANDOFF_FINAL).def \
    $(HANDOFF_DIR)/sdc/$(HANDOFF_MODEL_MODE).sdc $(HANDOFF_SOURCES)
	$(call handoff_session,$*,HANDOFF_VIEW=corner HANDOFF_CORNER=$* HANDOFF_MODEL_SDC=$(word 3,$^),$(HANDOFF_DIR)/$(LEVEL)_$*.lib $(HANDOFF_DIR)/$(LEVEL)_$*.spef)

$(HANDOFF_DIR)/sdc/%.sdc: $(wildcard constraints/*.sdc) $(SIGNOFF_TOML) $(HANDOFF_SOURCES)
	$(call handoff_session,sdc_$*,HANDOFF_VIEW=sdc HANDOFF_MODE=$* CLK_PERIOD_NS=$(HANDOFF_PERIOD) HANDOFF_SDC_FILES="$(call handoff_sdc_files,$*)",$@)

$(HANDOFF_DIR)/sdc/%_8p5.sdc: $(wildcard constraints/*.sdc) $(SIGNOFF_TOML) $(HANDOFF_SOURCES)
	$(call handoff_session,sdc_$*_8p5,HANDOFF_VIEW=sdc HANDOFF_MODE=$*_8p5 CLK_PERIOD_NS=$(HANDOFF_SLOW_PERIOD) HANDOFF_SDC_FILES="$(call handoff_sdc_files,$*)",$@)

# =============================================================================
# Pad order document
# =============================================================================

# Each part's document and its name in it, PAD_ORDER_DOC and PART_TITLE
# (Makefile, section Pad ring)
pad-order: $(HANDOFF_FINAL).def
	@test -n "$(PAD_ORDER_DOC)" -a -n "$(PART_TITLE)" || { echo "pad-order: no pad order document for $(PART)"; exit 1; }
	python3 scripts/pad_order.py --def $< --pads flow/$(LAYOUT_SCRIPTS)/pads.tcl --part "$(PART_TITLE)" \
	  --output $(PAD_ORDER_DOC)
