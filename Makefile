# =============================================================================
# Makefile : Baryte-TRK build, check and sign-off targets
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

PDK_ROOT    ?= /opt/pdk
export PDK_ROOT

LEVEL       := baryte
BUILD_DIR   := build
LEVEL_DIR   := $(BUILD_DIR)/$(LEVEL)
SIGNOFF_TOML:= signoff/$(LEVEL).toml
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

PLACED_DEF  := $(LEVEL_DIR)/place/placed.def
PLACED_V    := $(LEVEL_DIR)/place/placed.v
FINAL_DEF   := $(LEVEL_DIR)/final/$(LEVEL).def
FINAL_GDS   := $(LEVEL_DIR)/final/$(LEVEL).gds

# Mutants join CI once the bench passes on the RTL
comma       := ,
CI_MUTANTS  ?= 1
CI_CHECKS   := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

.PHONY: all bench bench-ci early placed-checks ci signoff model FORCE
all: synth

FORCE:

# =============================================================================
# Content stamps
# =============================================================================

# $(call content_stamp,STAMP,FILES,TEXT) rewrites STAMP only when the hashes
# of FILES or TEXT change, so a stage reruns on a change of content and not on
# a new date alone.
define content_stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; printf '%s\n' "$3"; } > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv -f $1.new $1; echo "changed inputs: $1"; fi
endef

# =============================================================================
# Hand-off release
# =============================================================================

# The views are those of release 1.1, the metal ECO on the release 1.0 layout
HANDOFF_FINAL     ?= $(BUILD_DIR)/eco1/final/$(LEVEL)
HANDOFF_DIR       ?= $(BUILD_DIR)/eco1/handoff
HANDOFF_NETLIST   ?= $(HANDOFF_DIR)/$(LEVEL).v
HANDOFF_SIMS_DIR  ?= $(BUILD_DIR)/checks/eco1/handoff
HANDOFF_SIMS_FILE ?= $(BUILD_DIR)/checks/eco1/handoff_sims.txt

# =============================================================================
# Tool rules
# =============================================================================

include $(sort $(wildcard tools/*.mk))

# =============================================================================
# Sign-off
# =============================================================================

bench:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

bench-ci:
	signoff run $(SIGNOFF_TOML) --only $(CI_CHECKS) --out $(BUILD_DIR)/signoff/bench

# The placement run writes its DEF and netlist beside its database
$(PLACED_DEF) $(PLACED_V): $(LEVEL_DIR)/place/placed.odb ;

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_TOML) --early $(PLACED_DEF)

# Legal placement, macros and supply connections of the placed layout
placed-checks: $(PLACED_DEF)
	signoff run $(SIGNOFF_TOML) --only placement,macros,grid -D layout=$(LEVEL_DIR)/place/placed \
	  --out $(BUILD_DIR)/signoff/placed

# The whole sign-off of release 1.0 and of the 1.1 ECO, each followed by the
# project's own checks on its layout; every one runs, and any failure fails
# the target
SIGNOFF_ARGS ?= -j 8

signoff: final eco-final eco-synth
	@status=0; \
	signoff run $(SIGNOFF_TOML) $(SIGNOFF_ARGS) || status=1; \
	for check in check-floorplan own-checks; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# =============================================================================
# Reference model vectors
# =============================================================================

MODEL_ARGS ?=

model:
	python3 model/baryte_model.py $(MODEL_ARGS)

# =============================================================================
# Continuous integration
# =============================================================================

# Each step runs even if an earlier one failed, and the summary counts them.
CI_STEPS := bench-ci eco-bench eco-cases synth place equiv early placed-checks check-floorplan check-floorplan-swap scan-sim xcheck-sim mbist-sim

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if [ "$$step" = equiv ]; then args="EQUIV_NETLIST=$(PLACED_V)"; else args=""; fi; \
	  if $(MAKE) --no-print-directory $$step $$args; then \
	    passed=$$((passed + 1)); echo "=== $$step: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step: FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
