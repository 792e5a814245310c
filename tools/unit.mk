# =============================================================================
# unit.mk : timing and area of one lane module alone
# =============================================================================

# make unit-timing UNIT=lane_discrim synthesizes the module with gatesyn and
# places it with laypnr between scan flops at the slow corner. UNIT_REV=HEAD
# (or any commit) takes the module's source from git instead of rtl/.
UNIT           ?= lane_discrim
UNIT_REV       ?=
UNIT_THREADS   ?= 4
UNIT_PERIOD_NS ?= 8.000
UNIT_SDC       := flow/unit/unit.sdc
UNIT_TAG       := $(UNIT)$(if $(UNIT_REV),-$(UNIT_REV))
UNIT_DIR       := $(BUILD_DIR)/unit/$(UNIT_TAG)
UNIT_SRC       := $(if $(UNIT_REV),$(UNIT_DIR)/src/$(UNIT).sv,rtl/$(UNIT).sv)
UNIT_NETLIST   := $(UNIT_DIR)/synth/$(UNIT).v

# Endpoint groups of each stage, matched against pin and port names
UNIT_STAGES_lane_discrim := L4 {*_l4*/D} L5 {*_l5*/D} L6 {error*/D}
UNIT_STAGES_lane_rotate  := L2 {i_cos*/D q_sin*/D q_cos*/D i_sin*/D} L3 {signed_*/D vector_*/D}
UNIT_STAGES    ?= $(UNIT_STAGES_$(UNIT))

.PHONY: unit-synth unit-place unit-timing

unit-synth: $(UNIT_NETLIST)

unit-place: $(UNIT_DIR)/place/placed.odb

# Fails when any stage misses the clock after repair
unit-timing: $(UNIT_DIR)/place/placed.odb
	@cat $(UNIT_DIR)/place/reports/stages.txt
	@awk '$$1 ~ /^L[0-9]$$/ && ($$3 == "none" || $$3 < 0) { bad = bad " " $$1 } \
	  END { if (bad != "") { print "unit-timing: FAIL," bad " below zero slack"; exit 1 } \
	        print "unit-timing: PASS" }' $(UNIT_DIR)/place/reports/stages.txt

$(UNIT_DIR)/inputs.sha256: FORCE
	@mkdir -p $(UNIT_DIR)
	@if [ -n "$(UNIT_REV)" ]; then \
	  mkdir -p $(UNIT_DIR)/src; \
	  git show $(UNIT_REV):rtl/$(UNIT).sv > $(UNIT_DIR)/src/$(UNIT).sv.new; \
	  cmp -s $(UNIT_DIR)/src/$(UNIT).sv.new $(UNIT_SRC) && rm -f $(UNIT_DIR)/src/$(UNIT).sv.new \
	    || mv -f $(UNIT_DIR)/src/$(UNIT).sv.new $(UNIT_SRC); \
	fi
	$(call content_stamp,$@,$(UNIT_SRC) $(UNIT_SDC) constraints/derates.sdc tools/unit_synth.tcl \
	  flow/unit/place.tcl flow/baryte/settings.tcl tools/unit.mk,$(shell gatesyn --version) $(UNIT_PERIOD_NS) $(UNIT_THREADS) $(UNIT_STAGES))

$(UNIT_NETLIST): $(UNIT_DIR)/inputs.sha256
	rm -rf $(UNIT_DIR)/synth
	mkdir -p $(UNIT_DIR)/synth
	UNIT_PERIOD_NS=$(UNIT_PERIOD_NS) gatesyn tools/unit_synth.tcl $(UNIT) $(UNIT_DIR)/synth $(UNIT_SDC) \
	  $(UNIT_SRC) > $(UNIT_DIR)/synth/synth.log 2>&1 || { tail -30 $(UNIT_DIR)/synth/synth.log; exit 1; }
	@cat $(UNIT_DIR)/synth/area.rpt

$(UNIT_DIR)/place/placed.odb: $(UNIT_NETLIST)
	rm -rf $(UNIT_DIR)/place
	mkdir -p $(UNIT_DIR)/place
	env UNIT_TOP=$(UNIT) UNIT_NETLIST=$(UNIT_NETLIST) UNIT_SDC=$(UNIT_SDC) UNIT_STAGE_DIR=$(UNIT_DIR)/place \
	  UNIT_THREADS=$(UNIT_THREADS) UNIT_PERIOD_NS=$(UNIT_PERIOD_NS) UNIT_STAGES='$(UNIT_STAGES)' \
	  laypnr -threads $(UNIT_THREADS) -exit flow/unit/place.tcl > $(UNIT_DIR)/place/run.log 2>&1 \
	  || { tail -30 $(UNIT_DIR)/place/run.log; rm -f $@; exit 1; }
