# =============================================================================
# eco.mk : revision 1.1 metal ECO on the release 1.0 layout
# =============================================================================

ECO_NAME        := eco1
ECO_DIR_SOURCE  := eco/1.1
ECO_BUILD       := $(BUILD_DIR)/$(ECO_NAME)
ECO_SRC         := $(ECO_BUILD)/src
ECO_DESIGN      := $(ECO_BUILD)/design.json
ECO_FINAL       := $(ECO_BUILD)/final
ECO_TOML        := signoff/$(LEVEL)_$(ECO_NAME).toml
ECO_PATCHES     := $(sort $(wildcard $(ECO_DIR_SOURCE)/*.patch))
ECO_COPIED      := design.json rtl tb tests model
ECO_CHECKS_DIR  := $(BUILD_DIR)/checks/$(ECO_NAME)
ECO_THREADS     ?= 8
# The release 1.0 final database, named apart from LEVEL_DIR, which the
# patched copy's synthesis and equivalence runs set to the ECO's folder
ECO_START       := $(BUILD_DIR)/$(LEVEL)/final/$(LEVEL)

# The patched copy's RTL files, read when a recipe runs
eco_rtl_files    = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-src eco-synth eco-layout eco-final eco-equiv eco-bench eco-signoff eco-own-checks eco-mutants eco-masks eco-netlist-diff eco-cases eco-equivalent-mutant eco-touched-paths

eco-src: $(ECO_DESIGN)

eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth LEVEL_DIR=$(ECO_BUILD) RTL_FILES="$(eco_rtl_files)"

eco-layout: $(ECO_FINAL)/$(LEVEL).odb

eco-final: $(ECO_FINAL)/$(LEVEL).gds $(ECO_FINAL)/$(LEVEL).png

# =============================================================================
# Patched copy
# =============================================================================

# The release 1.0 sources with the ECO's patches applied, and a design file
# whose paths point into the copy
$(ECO_BUILD)/src.sha256: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) tools/eco.mk $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort),)

$(ECO_DESIGN): $(ECO_BUILD)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	# The bench runs from the project's root, so it reads the copy's cases
	sed -i 's|"tests/cases/|"$(ECO_SRC)/tests/cases/|' $(ECO_SRC)/tb/baryte_tb.sv
	test $$(grep -c '"$(ECO_SRC)/tests/cases/' $(ECO_SRC)/tb/baryte_tb.sv) -eq 2
	python3 -c 'import json, sys; \
	  root = sys.argv[1]; design = json.load(open(root + "/design.json")); \
	  moved = lambda paths: [root + "/" + path for path in paths]; \
	  design["files"] = moved(design["files"]); design["inc"] = moved(design["inc"]); \
	  design["bench"]["files"] = moved(design["bench"]["files"]); \
	  design["bench"]["data"] = moved(design["bench"]["data"]); \
	  design["model"] = root + "/" + design["model"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@.new
	mv -f $@.new $@

# =============================================================================
# Layout
# =============================================================================

ECO_LAYOUT_INPUTS = $(ECO_START).odb $(ECO_START).def \
                    $(ECO_DIR_SOURCE)/metal.tcl $(LAYOUT_SOURCES) $(LAYOUT_SDC) tools/eco.mk

$(ECO_FINAL)/inputs.sha256: $(ECO_START).odb FORCE
	$(call content_stamp,$@,$(ECO_LAYOUT_INPUTS),$(shell $(LAYPNR) -version 2>&1 | head -1) $(ECO_THREADS))

# The spare gates are wired on the release 1.0 final database
$(ECO_FINAL)/$(LEVEL).odb: $(ECO_FINAL)/inputs.sha256
	$(call layout_stage,$(ECO_FINAL),$(ECO_DIR_SOURCE)/metal.tcl,LAYOUT_INPUT=$(ECO_START).odb LAYOUT_THREADS=$(ECO_THREADS))
	@cat $(ECO_FINAL)/reports/eco.txt

$(ECO_FINAL)/$(LEVEL).def $(ECO_FINAL)/$(LEVEL).v: $(ECO_FINAL)/$(LEVEL).odb ;

$(ECO_FINAL)/gds_inputs.sha256: $(ECO_FINAL)/$(LEVEL).odb FORCE
	$(call content_stamp,$@,$(ECO_FINAL)/$(LEVEL).def flow/gds.py tools/eco.mk,$(shell $(KLAYOUT) -v))

# Seal ring and merged, filled GDS as in release 1.0
$(ECO_FINAL)/$(LEVEL).gds: $(ECO_FINAL)/gds_inputs.sha256
	@side=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $(ECO_FINAL)/$(LEVEL).def); \
	env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz \
	  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$side -rd height=$$side \
	  -rd output=$(ECO_FINAL)/sealring.gds > $(ECO_FINAL)/sealring.log 2>&1 \
	  || { tail -n 20 $(ECO_FINAL)/sealring.log; exit 1; }
	@start=$$(date +%s); ulimit -v 16000000; \
	env LAYOUT_DESIGN=$(LEVEL) $(KLAYOUT) -zz -r flow/gds.py \
	  -rd design_def=$(ECO_FINAL)/$(LEVEL).def -rd seal=$(ECO_FINAL)/sealring.gds \
	  -rd report=$(ECO_FINAL)/reports/density.txt -rd output=$(ECO_FINAL)/partial.gds > $(ECO_FINAL)/gds.log 2>&1 \
	  || { tail -n 30 $(ECO_FINAL)/gds.log; rm -f $(ECO_FINAL)/partial.gds; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(ECO_FINAL)/reports/gds_runtime.txt
	@mv -f $(ECO_FINAL)/partial.gds $@
	@cat $(ECO_FINAL)/reports/density.txt

$(ECO_FINAL)/$(LEVEL).png: $(ECO_FINAL)/$(LEVEL).odb
	$(call layout_picture,$(ECO_FINAL),$(ECO_FINAL)/$(LEVEL).def,$@)

# =============================================================================
# Equivalence and sign-off
# =============================================================================

# The ECO's final netlist against the patched RTL, with the patched
# synthesis' stages as hints
eco-equiv: $(ECO_FINAL)/$(LEVEL).v eco-synth
	$(MAKE) --no-print-directory equiv LEVEL_DIR=$(ECO_BUILD) RTL_FILES="$(eco_rtl_files)" \
	  EQUIV_NETLIST=$(ECO_FINAL)/$(LEVEL).v

eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_TOML) --only lock,design,bench --out $(BUILD_DIR)/signoff/$(ECO_NAME)_bench

# The own checks on the ECO's layout and netlist, in a folder of their own
ECO_CHECK_VARS = CHECKS_NETLIST=$(ECO_FINAL)/$(LEVEL).v CHECKS_DEF=$(ECO_FINAL)/$(LEVEL).def \
                 CHECKS_DIR=$(ECO_CHECKS_DIR) IR_REPORT=$(BUILD_DIR)/signoff/$(LEVEL)_$(ECO_NAME)/report.json

eco-own-checks:
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --floorplan $(LEVEL_DIR)/floorplan/floorplan.def \
	  --settings flow/$(LEVEL)/settings.tcl --pad-order doc/pad_order.rst --spare-prefix spare_ \
	  --placed $(ECO_FINAL)/$(LEVEL).def || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS) || status=1; \
	for check in eco-netlist-diff eco-touched-paths eco-mutants eco-masks; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

eco-signoff: eco-final eco-synth
	@status=0; \
	signoff run $(ECO_TOML) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# =============================================================================
# Mutants of the new logic and masks that changed
# =============================================================================

ECO_MUTANT_JOBS ?= 3

# Each mutant of the lines that the patches add, judged by the bench on a copy
# of the patched RTL
eco-mutants: $(ECO_DESIGN)
	@mkdir -p $(ECO_CHECKS_DIR)
	python3 scripts/eco_mutants.py --config $(ECO_TOML) --source $(ECO_BUILD) --work $(ECO_BUILD)/mutants \
	  --report $(ECO_CHECKS_DIR)/mutants.txt --jobs $(ECO_MUTANT_JOBS) --threads 4

# The patched model regenerates exactly the patched case files
eco-cases: $(ECO_DESIGN)
	rm -rf $(ECO_BUILD)/cases
	mkdir -p $(ECO_BUILD)/cases/rtl
	cp -r $(ECO_SRC)/model $(ECO_BUILD)/cases/
	cp $(ECO_SRC)/rtl/baryte_pkg.sv $(ECO_BUILD)/cases/rtl/
	python3 $(ECO_BUILD)/cases/model/gen_cases.py > $(ECO_BUILD)/cases/gen_cases.log
	diff -r $(ECO_BUILD)/cases/tests/cases $(ECO_SRC)/tests/cases
	@echo "eco-cases: the patched model gives the patched cases"

# Cells and connections of the ECO's netlist that differ from release 1.0's;
# it fails on a cell added, removed or resized
eco-netlist-diff: $(ECO_FINAL)/$(LEVEL).v $(ECO_START).v
	@mkdir -p $(ECO_CHECKS_DIR)
	python3 scripts/netlist_diff.py $(ECO_START).v $(ECO_FINAL)/$(LEVEL).v --report $(ECO_CHECKS_DIR)/netlist_diff.txt

# The mutant listed as equivalent, synthesized and proved equal to the
# patched RTL from reset, with test_mode and scan_en held at 0
ECO_EQUIVALENT  := rise_when_set
ECO_EQUIVALENT_DIR := $(ECO_BUILD)/equivalent

eco-equivalent-mutant: eco-synth
	python3 scripts/eco_mutants.py --config $(ECO_TOML) --source $(ECO_BUILD) --work $(ECO_EQUIVALENT_DIR) \
	  --write $(ECO_EQUIVALENT)
	$(MAKE) --no-print-directory synth LEVEL_DIR=$(ECO_EQUIVALENT_DIR) \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_EQUIVALENT_DIR)/design.json"))["files"]))')"
	$(MAKE) --no-print-directory equiv LEVEL_DIR=$(ECO_BUILD) RTL_FILES="$(eco_rtl_files)" \
	  EQUIV_DIR=$(ECO_EQUIVALENT_DIR)/equiv EQUIV_NETLIST=$(ECO_EQUIVALENT_DIR)/synth/$(LEVEL).v
	@echo "eco-equivalent-mutant: $(ECO_EQUIVALENT) proved equal to the patched RTL"

# Worst setup and hold slack through the new nets in every mode at the slow
# and fast corners, one timer session each, on the ECO stage's parasitics
ECO_TOUCHED_DIR := $(ECO_CHECKS_DIR)/touched
ECO_MODES       := func shift capture mbist

eco-touched-paths: $(ECO_FINAL)/$(LEVEL).def
	@mkdir -p $(ECO_TOUCHED_DIR)
	@failed=0; \
	for mode in $(ECO_MODES); do \
	  for corner in slow fast; do \
	    TOUCHED_DEF=$(ECO_FINAL)/$(LEVEL).def TOUCHED_SPEF=$(ECO_FINAL)/$(LEVEL).spef TOUCHED_SDC=constraints/$$mode.sdc \
	    TOUCHED_MODE=$$mode TOUCHED_CORNER=$$corner TOUCHED_REPORT=$(ECO_TOUCHED_DIR)/$$mode.$$corner.txt \
	      $(OPENROAD) -no_splash -threads 1 -exit scripts/touched_paths.tcl > $(ECO_TOUCHED_DIR)/$$mode.$$corner.log 2>&1 & \
	  done; \
	done; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for mode in $(ECO_MODES); do for corner in slow fast; do \
	  test -s $(ECO_TOUCHED_DIR)/$$mode.$$corner.txt || { echo "eco-touched-paths: $$mode $$corner gave no report"; failed=1; }; \
	done; done; \
	cat $(ECO_TOUCHED_DIR)/*.txt > $(ECO_CHECKS_DIR)/touched_paths.txt; \
	cat $(ECO_CHECKS_DIR)/touched_paths.txt; \
	exit $$failed

# Layers of the ECO's GDS that differ from release 1.0's
eco-masks: $(ECO_FINAL)/$(LEVEL).gds $(ECO_START).gds
	@mkdir -p $(ECO_CHECKS_DIR)
	$(KLAYOUT) -b -r scripts/mask_diff.py -rd before=$(ECO_START).gds -rd after=$(ECO_FINAL)/$(LEVEL).gds \
	  -rd report=$(ECO_CHECKS_DIR)/masks.txt
	@cat $(ECO_CHECKS_DIR)/masks.txt
