# =============================================================================
# eco31.mk : revision 3.1 metal ECO on the release 3.0 layout
# =============================================================================

ECO_NAME        := eco31
ECO_DIR_SOURCE  := eco/3.1
ECO_BUILD       := $(BUILD_DIR)/$(ECO_NAME)
ECO_SRC         := $(ECO_BUILD)/src
ECO_DESIGN      := $(ECO_BUILD)/design.json
ECO_DESIGN_125  := $(ECO_BUILD)/design_125.json
ECO_FINAL       := $(ECO_BUILD)/final
ECO_GRADES      := $(LEVEL)_$(ECO_NAME) $(LEVEL)_125_$(ECO_NAME)
ECO_PATCHES     := $(sort $(wildcard $(ECO_DIR_SOURCE)/*.patch))
ECO_COPIED      := design.json design_125.json rtl tb tests model
ECO_THREADS     ?= 8
ECO_START       := $(BUILD_DIR)/$(LEVEL)/final/$(LEVEL)

# The patched copy's RTL files, read when a recipe runs, by the shell or by make
eco_rtl_files    = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
eco_rtl_list     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-src eco-synth eco-layout eco-final eco-equiv eco-bench eco-bench-125 eco-signoff eco-own-checks \
        eco-netlist-diff eco-masks eco-cases eco-lef eco-picture eco-mutants

eco-src: $(ECO_DESIGN)

eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth LEVEL_DIR=$(ECO_BUILD) RTL_FILES="$(eco_rtl_files)"

eco-layout: $(ECO_FINAL)/$(LEVEL).odb

eco-final: $(ECO_FINAL)/$(LEVEL).gds $(ECO_FINAL)/$(LEVEL).png $(ECO_FINAL)/eco_area.png

# =============================================================================
# Patched copy
# =============================================================================

# The release 3.0 sources with the ECO's patches applied, and design files
# whose paths point into the copy
$(ECO_BUILD)/src.sha256: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) tools/eco31.mk $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort),)

$(ECO_DESIGN) $(ECO_DESIGN_125) &: $(ECO_BUILD)/src.sha256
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
	for design in design design_125; do \
	  python3 -c 'import json, sys; \
	    root = sys.argv[1]; design = json.load(open(root + "/" + sys.argv[2] + ".json")); \
	    moved = lambda paths: [root + "/" + path for path in paths]; \
	    design["files"] = moved(design["files"]); design["inc"] = moved(design["inc"]); \
	    design["bench"]["files"] = moved(design["bench"]["files"]); \
	    design["bench"]["data"] = moved(design["bench"]["data"]); \
	    design["model"] = root + "/" + design["model"]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC) $$design $(ECO_BUILD)/$$design.json.new \
	  || exit 1; \
	done
	mv -f $(ECO_DESIGN_125).new $(ECO_DESIGN_125)
	mv -f $(ECO_DESIGN).new $(ECO_DESIGN)

# =============================================================================
# Layout
# =============================================================================

ECO_LAYOUT_INPUTS = $(ECO_START).odb $(ECO_START).def \
                    $(ECO_DIR_SOURCE)/metal.tcl $(LAYOUT_SOURCES) $(LAYOUT_SDC) tools/eco31.mk

$(ECO_FINAL)/inputs.sha256: $(ECO_START).odb FORCE
	$(call content_stamp,$@,$(ECO_LAYOUT_INPUTS),$(shell $(LAYPNR) -version 2>&1 | head -1) $(ECO_THREADS))

# The spare gates are wired on the release 3.0 final database
$(ECO_FINAL)/$(LEVEL).odb: $(ECO_FINAL)/inputs.sha256
	$(call layout_stage,$(ECO_FINAL),$(ECO_DIR_SOURCE)/metal.tcl,LAYOUT_INPUT=$(ECO_START).odb LAYOUT_THREADS=$(ECO_THREADS))
	@cat $(ECO_FINAL)/reports/eco.txt

$(ECO_FINAL)/$(LEVEL).def $(ECO_FINAL)/$(LEVEL).v: $(ECO_FINAL)/$(LEVEL).odb ;

$(ECO_FINAL)/gds_inputs.sha256: $(ECO_FINAL)/$(LEVEL).odb FORCE
	$(call content_stamp,$@,$(ECO_FINAL)/$(LEVEL).def flow/gds.py tools/eco31.mk,$(shell $(KLAYOUT) -v))

# Seal ring and merged, filled GDS as in release 3.0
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
	signoff run signoff/$(LEVEL)_$(ECO_NAME).toml --only lock,design,bench --out $(BUILD_DIR)/signoff/$(ECO_NAME)_bench

eco-bench-125: $(ECO_DESIGN)
	signoff run signoff/$(LEVEL)_125_$(ECO_NAME).toml --only lock,design,bench --out $(BUILD_DIR)/signoff/$(ECO_NAME)_bench_125

# The own checks on the ECO's layout and netlist at each grade's period, in a
# folder of their own. The MBIST cases run on the patched RTL.
eco_check_vars = CHECKS_NETLIST=$(ECO_FINAL)/$(LEVEL).v CHECKS_DEF=$(ECO_FINAL)/$(LEVEL).def \
                 FINAL_DEF=$(ECO_FINAL)/$(LEVEL).def CHECKS_DIR=$(BUILD_DIR)/checks/$(1) \
                 IR_REPORT=$(BUILD_DIR)/signoff/$(1)/report.json GATING_SPEF_DIR=$(BUILD_DIR)/signoff/$(1)/parasitics \
                 GATING_DIR=$(BUILD_DIR)/checks/$(1)/gating CLK_PERIOD_NS=$(2) RTL_FILES="$(eco_rtl_list)"

eco-own-checks: $(ECO_DESIGN)
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --floorplan $(LEVEL_DIR)/floorplan/floorplan.def \
	  --settings flow/$(LEVEL)/settings.tcl --pad-order doc/pad_order.rst --spare-prefix spare_ \
	  --placed $(ECO_FINAL)/$(LEVEL).def || status=1; \
	$(MAKE) --no-print-directory own-checks $(call eco_check_vars,$(LEVEL)_$(ECO_NAME),$(call design_period,$(DESIGN_baryte))) \
	  || status=1; \
	$(MAKE) --no-print-directory own-checks $(call eco_check_vars,$(LEVEL)_125_$(ECO_NAME),$(call design_period,$(DESIGN_baryte_125))) \
	  || status=1; \
	for check in eco-netlist-diff eco-masks eco-cases eco-lef eco-mutants; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

eco-signoff: eco-final eco-synth
	@status=0; \
	for grade in $(ECO_GRADES); do \
	  signoff run signoff/$$grade.toml $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# =============================================================================
# Cases, changed pins and masks
# =============================================================================

# The patched model regenerates exactly the patched case files of both grades
eco-cases: $(ECO_DESIGN)
	rm -rf $(ECO_BUILD)/cases
	mkdir -p $(ECO_BUILD)/cases/out $(ECO_BUILD)/cases/rtl
	cp -r $(ECO_SRC)/model $(ECO_BUILD)/cases/
	cp $(ECO_SRC)/rtl/baryte_pkg.sv $(ECO_BUILD)/cases/rtl/
	python3 $(ECO_BUILD)/cases/model/gen_cases.py --period $(call design_period,$(DESIGN_baryte)) \
	  --out $(ECO_BUILD)/cases/out > $(ECO_BUILD)/cases/baryte.log
	python3 $(ECO_BUILD)/cases/model/gen_cases.py --period $(call design_period,$(DESIGN_baryte_125)) \
	  --out $(ECO_BUILD)/cases/out > $(ECO_BUILD)/cases/baryte_125.log
	diff -r $(ECO_BUILD)/cases/out $(ECO_SRC)/tests/cases
	@echo "eco-cases: the patched model gives the patched cases of both grades"

# Cells and connections of the ECO's netlist that differ from release 3.0's;
# it fails on a cell added, removed or resized
eco-netlist-diff: $(ECO_FINAL)/$(LEVEL).v $(ECO_START).v
	@mkdir -p $(BUILD_DIR)/checks/$(ECO_NAME)
	python3 scripts/netlist_diff.py $(ECO_START).v $(ECO_FINAL)/$(LEVEL).v --report $(BUILD_DIR)/checks/$(ECO_NAME)/netlist_diff.txt

# Layers of the ECO's GDS that differ from release 3.0's
eco-masks: $(ECO_FINAL)/$(LEVEL).gds $(ECO_START).gds
	@mkdir -p $(BUILD_DIR)/checks/$(ECO_NAME)
	$(KLAYOUT) -b -r scripts/mask_diff.py -rd before=$(ECO_START).gds -rd after=$(ECO_FINAL)/$(LEVEL).gds \
	  -rd report=$(BUILD_DIR)/checks/$(ECO_NAME)/masks.txt
	@cat $(BUILD_DIR)/checks/$(ECO_NAME)/masks.txt

# The ECO's abstract must equal release 3.0's, header lines aside
ECO_LEF_DIR := $(BUILD_DIR)/checks/$(ECO_NAME)/lef

eco-lef:
	$(MAKE) --no-print-directory $(ECO_BUILD)/handoff/$(LEVEL).lef HANDOFF_DIR=$(ECO_BUILD)/handoff HANDOFF_FINAL=$(ECO_FINAL)/$(LEVEL)
	$(MAKE) --no-print-directory $(ECO_LEF_DIR)/$(LEVEL).lef HANDOFF_DIR=$(ECO_LEF_DIR) HANDOFF_FINAL=$(ECO_START)
	diff <(grep -v '^#' $(ECO_LEF_DIR)/$(LEVEL).lef) <(grep -v '^#' $(ECO_BUILD)/handoff/$(LEVEL).lef) \
	  > $(BUILD_DIR)/checks/$(ECO_NAME)/lef_diff.txt \
	  || { head -20 $(BUILD_DIR)/checks/$(ECO_NAME)/lef_diff.txt; echo "eco-lef: FAIL, the abstracts differ"; exit 1; }
	@echo "eco-lef: PASS, the abstract of revision 3.1 equals release 3.0's"

# Picture of the used spare cells and the rerouted nets around them
ECO_PICTURE_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

eco-picture: $(ECO_FINAL)/eco_area.png

$(ECO_FINAL)/eco_area.png: $(ECO_FINAL)/$(LEVEL).odb scripts/eco_picture.py
	$(KLAYOUT) -zz -r scripts/eco_picture.py -rd def=$(ECO_FINAL)/$(LEVEL).def -rd lef="$(ECO_PICTURE_LEF)" \
	  -rd nets=$(ECO_FINAL)/reports/rerouted_nets.txt -rd table=$(ECO_FINAL)/reports/eco.txt -rd output=$@

# Each mutant of the lines that the RTL patch adds, judged by the bench of the
# 125 MHz grade on a copy of the patched RTL
ECO_MUTANT_JOBS ?= 3

eco-mutants: $(ECO_DESIGN)
	@mkdir -p $(BUILD_DIR)/checks/$(ECO_NAME)
	python3 scripts/eco_mutants.py --config signoff/$(LEVEL)_125_$(ECO_NAME).toml --source $(ECO_BUILD) \
	  --work $(ECO_BUILD)/mutants --report $(BUILD_DIR)/checks/$(ECO_NAME)/mutants.txt \
	  --jobs $(ECO_MUTANT_JOBS) --threads 4
