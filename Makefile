# =============================================================================
# Makefile : Baryte-TRK build, check and sign-off targets
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

PDK_ROOT    ?= /opt/pdk
export PDK_ROOT

# Parts built from the one set of sources, chosen with PART: Baryte-TRK
# (SURVIVORS = 4), the derivative Baryte-TRK8 (SURVIVORS = 8) and the compact
# Baryte-TRK-C (SURVIVORS = 4 on smaller memories and die). Each part has its
# own build folder, layout settings and speed grades.
PARTS       := baryte baryte8 baryte_c
PART        ?= baryte
LEVEL       := $(PART)
BUILD_DIR   := build
LEVEL_DIR   := $(BUILD_DIR)/$(LEVEL)
SIGNOFF_TOML:= signoff/$(LEVEL).toml

# Layout settings of each part in flow/PART, over those of flow/baryte, whose
# stage scripts serve both parts
LAYOUT_SCRIPTS := baryte

# Speed grades of each part's layout, each with its sign-off configuration
# signoff/GRADE.toml and its design description
GRADES_baryte     := baryte baryte_125
GRADES_baryte8    := baryte8
GRADES_baryte_c   := baryte_c
GRADES            := $(GRADES_$(PART))
DESIGN_baryte     := design.json
DESIGN_baryte_125 := design_125.json
DESIGN_baryte8    := design8.json
DESIGN_baryte_c   := design_c.json
DESIGN_JSON       := $(DESIGN_$(PART))
SIGNOFF_125_TOML  := signoff/baryte_125.toml

# Sources and macros of the part, the macros as NAME=VALUE
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DEFINES := $(shell python3 -c 'import json; \
  print(" ".join(k + "=" + v for k, v in (json.load(open("$(DESIGN_JSON)")).get("defines") or {}).items()))')
SIM_DEFINES := $(RTL_DEFINES:%=+define+%)
SRAM_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')

# Case names of the part: Baryte-TRK8's cases end in _s8, Baryte-TRK-C's in _c
CASE_SUFFIX_baryte8 := _s8
CASE_SUFFIX_baryte_c := _c
CASE_SUFFIX         := $(CASE_SUFFIX_$(PART))

# Core clock period of a design description, its first clock
design_period = $(shell python3 -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])')

# A layout setting of the part, its own settings file over the shared one
layout_setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" {value = $$3} END {print value}' \
                   flow/$(LAYOUT_SCRIPTS)/settings.tcl flow/$(LEVEL)/settings.tcl)

PLACED_DEF  := $(LEVEL_DIR)/place/placed.def
PLACED_V    := $(LEVEL_DIR)/place/placed.v
FINAL_DEF   := $(LEVEL_DIR)/final/$(LEVEL).def
FINAL_GDS   := $(LEVEL_DIR)/final/$(LEVEL).gds

# Mutants join CI once the bench passes on the RTL
comma       := ,
CI_MUTANTS  ?= 1
CI_CHECKS   := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

.PHONY: all bench bench-ci bench-125 cases early placed-checks ci signoff model FORCE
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
# Tool rules
# =============================================================================

include $(sort $(wildcard tools/*.mk))

OWN_CHECKS += hold-buffers gate-latency walks walks-netlist spi-reset spi-reset-netlist spi-reset-bad
OWN_CHECKS += $(if $(filter baryte,$(PART)),walks-bad walks-copy-bad)
OWN_CHECKS += $(if $(filter baryte8,$(PART)),hazards hazards-bad reset-window reset-window-bad)
OWN_CHECKS += $(if $(filter baryte_c,$(PART)),memory-reach memory-reach-bad id-bad pad-ring-final)
CHECKS_PERIOD ?= $(or $(CLK_PERIOD_NS),8.0)

# =============================================================================
# Sign-off
# =============================================================================

# The derivative's bench runs in a folder of its own
BENCH_OUT := $(BUILD_DIR)/signoff/bench$(if $(CASE_SUFFIX),_$(LEVEL))

bench:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench --out $(BENCH_OUT)

bench-ci:
	signoff run $(SIGNOFF_TOML) --only $(CI_CHECKS) --out $(BUILD_DIR)/signoff/bench

bench-125:
	signoff run $(SIGNOFF_125_TOML) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench_125

# The placement run writes its DEF and netlist beside its database
$(PLACED_DEF) $(PLACED_V): $(LEVEL_DIR)/place/placed.odb ;

# Constraints of both speed grades on the placed layout
early: $(PLACED_DEF)
	@status=0; \
	for grade in $(GRADES); do \
	  signoff run signoff/$$grade.toml --early $(PLACED_DEF) || status=1; \
	done; \
	exit $$status

# Legal placement, macros and supply connections of the placed layout
placed-checks: $(PLACED_DEF)
	signoff run $(SIGNOFF_TOML) --only placement,macros,grid -D layout=$(LEVEL_DIR)/place/placed \
	  --out $(BUILD_DIR)/signoff/placed

# The layouts of every part, then the whole sign-off of every speed grade,
# each followed by the project's own checks at its core clock period in a
# folder of its own, with its log in build/signoff/GRADE.log. Two grades run
# side by side, the longest first: two peaked at 33 GB of the machine's 47 GB,
# and three ran out of memory. Every one runs, and any failure fails the
# target.
SIGNOFF_ARGS     ?= -j 10
SIGNOFF_PARALLEL ?= 2
SIGNOFF_ORDER    := baryte_c baryte8 baryte baryte_125
SIGNOFF_GRADES   := $(filter $(foreach part,$(PARTS),$(GRADES_$(part))),$(SIGNOFF_ORDER))
GRADE_PART        = $(firstword $(foreach part,$(PARTS),$(if $(filter $(1),$(GRADES_$(part))),$(part))))

.PHONY: signoff-grade signoff-grades
signoff:
	@$(foreach part,$(PARTS),$(MAKE) --no-print-directory PART=$(part) final &&) true
	@status=0; \
	$(foreach part,$(PARTS),$(MAKE) --no-print-directory PART=$(part) check-floorplan || status=1;) \
	mkdir -p $(BUILD_DIR)/signoff; \
	rm -f $(SIGNOFF_GRADES:%=$(BUILD_DIR)/signoff/%.status); \
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff-grades || status=1; \
	$(foreach grade,$(SIGNOFF_GRADES), \
	  echo "=== $(grade)"; \
	  grep -h '^SIGNOFF \|^own-checks: \|: FAIL' $(BUILD_DIR)/signoff/$(grade).log || true; \
	  test "$$(cat $(BUILD_DIR)/signoff/$(grade).status 2>/dev/null)" = 0 || status=1;) \
	exit $$status

signoff-grades: $(SIGNOFF_GRADES:%=signoff-grade-%)

signoff-grade-%:
	@echo "signoff: $* started $$(date -u +%H:%M:%S)"
	@status=0; $(MAKE) --no-print-directory PART=$(call GRADE_PART,$*) signoff-grade GRADE=$* \
	  > $(BUILD_DIR)/signoff/$*.log 2>&1 || status=$$?; \
	echo $$status > $(BUILD_DIR)/signoff/$*.status; \
	echo "signoff: $* ended $$(date -u +%H:%M:%S), exit $$status"

# One grade of the part: its sign-off, then the own checks. The grades named
# in SIGNOFF_RECORD renew their rows of runs/signoff.csv.
GRADE          ?= $(firstword $(GRADES))
SIGNOFF_RECORD ?=

signoff-grade:
	@status=0; \
	signoff run signoff/$(GRADE).toml $(SIGNOFF_ARGS) $(if $(filter $(GRADE),$(SIGNOFF_RECORD)),--record) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(BUILD_DIR)/checks/$(GRADE) \
	  IR_REPORT=$(BUILD_DIR)/signoff/$(GRADE)/report.json \
	  CLK_PERIOD_NS=$(call design_period,$(DESIGN_$(GRADE))) || status=1; \
	exit $$status

# =============================================================================
# Memory sizes of a part
# =============================================================================

# The part's sources elaborate with its memory sizes, and must stop on sizes
# that cannot hold its survivors: eight survivors on the 256-word context
# macro or on the 16-bit decision word, and a context depth without a macro.
# The cells and macros are read as black boxes from their Liberty views.
SIZES_DIR  := $(BUILD_DIR)/checks/sizes
SIZES_LIBS := $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_REFS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
              $(SRAM_SLOW)
SIZES_BAD  := BARYTE_SURVIVORS=8:BARYTE_CTX_WORDS=256 BARYTE_SURVIVORS=8:BARYTE_TB_BITS=16 BARYTE_CTX_WORDS=1024
size_files  = $(filter-out %rtl/sram_2p_512x32.sv %rtl/sram_2p_256x32.sv %rtl/sram_2p_512x16.sv,$(RTL_FILES)) \
              rtl/sram_2p_512x32.sv rtl/sram_2p_256x32.sv rtl/sram_2p_512x16.sv
size_defines = $(1) $(foreach define,$(RTL_DEFINES),$(if $(filter $(firstword $(subst =, ,$(define)))=%,$(1)),,$(define)))
elaborate   = yosys -p "$(foreach lib,$(SIZES_LIBS),read_liberty -lib $(lib);) \
                read_slang $(foreach define,$(call size_defines,$(1)),-D$(define)) --top baryte_chip $(size_files)"

.PHONY: sizes
sizes:
	@mkdir -p $(SIZES_DIR)
	@$(call elaborate,) > $(SIZES_DIR)/good.log 2>&1 \
	  || { grep -A2 'error:' $(SIZES_DIR)/good.log | head -12; echo "sizes: FAIL, $(PART) does not elaborate"; exit 1; }
	@echo "sizes: $(PART) elaborates with $(or $(RTL_DEFINES),the package defaults)"
	@$(foreach bad,$(SIZES_BAD),\
	  if $(call elaborate,$(subst :, ,$(bad))) > $(SIZES_DIR)/$(subst :,_,$(subst =,_,$(bad))).log 2>&1; then \
	    echo "sizes: FAIL, $(PART) elaborates with $(subst :, ,$(bad))"; exit 1; fi; \
	  grep -q 'error: \$$error encountered' $(SIZES_DIR)/$(subst :,_,$(subst =,_,$(bad))).log \
	    || { echo "sizes: FAIL, $(subst :, ,$(bad)) stopped for another reason"; exit 1; }; \
	  echo "sizes: $(subst :, ,$(bad)) stops: $$(grep -o '$$error encountered: .*' $(SIZES_DIR)/$(subst :,_,$(subst =,_,$(bad))).log | head -1)";)
	@echo "sizes: PASS"

# =============================================================================
# Lane arithmetic against release 1.0
# =============================================================================

# Revision 2.0 moved the discriminator's pre-rotation into L3 and narrowed its
# iterations. With the stage registers made wires, its L2 to L6 arithmetic
# must equal that of release 1.0 for every sample, table value and hypothesis.
# LANE_EQUIV_DESIGN may name a folder holding changed copies of the two
# modules, which must fail.
LANE_EQUIV_REFERENCE ?= 4fd9aef
LANE_EQUIV_DIR       ?= $(BUILD_DIR)/checks/lane_equiv
LANE_EQUIV_DESIGN    ?=

.PHONY: lane-equiv
lane-equiv:
	rm -rf $(LANE_EQUIV_DIR)
	mkdir -p $(LANE_EQUIV_DIR)
	python3 scripts/lane_equiv.py --reference $(LANE_EQUIV_REFERENCE) --out $(LANE_EQUIV_DIR)
	$(if $(LANE_EQUIV_DESIGN),cp $(LANE_EQUIV_DESIGN)/design_lane_*.sv $(LANE_EQUIV_DIR)/)
	cp tests/lane_equiv/lane_equiv_top.sv tests/lane_equiv/lane_equiv.ys $(LANE_EQUIV_DIR)/
	cd $(LANE_EQUIV_DIR) && yosys -q lane_equiv.ys > yosys.log 2>&1 || { tail -20 yosys.log; exit 1; }
	cd $(LANE_EQUIV_DIR) && timeout 600 yosys-abc -c "read_aiger lane_miter.aig; dprove" > abc.log 2>&1 \
	  || { tail -20 abc.log; echo "lane-equiv: the prover did not finish"; exit 1; }
	@verdict=$$(grep -o 'UNSATISFIABLE\|SATISFIABLE\|UNDECIDED' $(LANE_EQUIV_DIR)/abc.log | tail -1); \
	if [ "$$verdict" != UNSATISFIABLE ]; then \
	  echo "lane-equiv: FAIL, the miter is $${verdict:-not decided}"; exit 1; fi; \
	echo "lane-equiv: PASS, L2 to L6 equal release $(LANE_EQUIV_REFERENCE) for every input"

# =============================================================================
# Failing endpoints at a period
# =============================================================================

# The endpoints of a routed layout below WORKLIST_SLACK at the slow corner,
# grouped by lane stage and unit, on sign-off's parasitics. Run 015 read the
# release 1.0 final database at 8.0 ns this way.
WORKLIST_DEF    ?= $(FINAL_DEF)
WORKLIST_SPEF   ?= $(BUILD_DIR)/signoff/$(LEVEL)_125/parasitics/slow_1p08V_125C.spef
WORKLIST_PERIOD ?= 8.0
WORKLIST_SLACK  ?= 0.0
WORKLIST_DIR    ?= $(BUILD_DIR)/checks/worklist

.PHONY: worklist
worklist:
	@mkdir -p $(WORKLIST_DIR)
	@test -s $(WORKLIST_DEF) || { echo "worklist: no layout $(WORKLIST_DEF)"; exit 1; }
	@test -s $(WORKLIST_SPEF) || { echo "worklist: no parasitics $(WORKLIST_SPEF)"; exit 1; }
	@for mode in func mbist; do \
	  ENDPOINT_DEF=$(WORKLIST_DEF) ENDPOINT_SPEF=$(WORKLIST_SPEF) ENDPOINT_SDC=constraints/$$mode.sdc \
	  ENDPOINT_CORNER=slow ENDPOINT_REPORT=$(WORKLIST_DIR)/$$mode.txt ENDPOINT_SLACK_MAX=$(WORKLIST_SLACK) \
	  CLK_PERIOD_NS=$(WORKLIST_PERIOD) openroad -no_splash -threads 4 -exit scripts/endpoint_slack.tcl \
	    > $(WORKLIST_DIR)/$$mode.log 2>&1 || { tail -20 $(WORKLIST_DIR)/$$mode.log; exit 1; }; \
	  echo "mode $$mode"; \
	  python3 scripts/endpoint_groups.py $(WORKLIST_DIR)/$$mode.txt --below $(WORKLIST_SLACK) || exit 1; \
	done

# =============================================================================
# Clock gate enables and SRAM input hold
# =============================================================================

# Enable setup and hold at every clock gate and hold at the SRAM inputs, in func
# and mbist at the slow and fast corners, on the flow's extraction of the final
# layout unless GATING_SPEF_DIR names sign-off's parasitics
GATING_DIR      ?= $(BUILD_DIR)/checks/gating
GATING_PERIOD   ?= $(or $(CLK_PERIOD_NS),8.0)
GATING_SPEF_DIR ?=

.PHONY: gating-timing
gating-timing:
	@mkdir -p $(GATING_DIR)
	@test -s $(FINAL_DEF) || { echo "gating-timing: no layout $(FINAL_DEF)"; exit 1; }
	@for mode in func mbist; do for corner in slow fast; do \
	  spef=$$(if [ -n "$(GATING_SPEF_DIR)" ]; then \
	    if [ $$corner = slow ]; then echo $(GATING_SPEF_DIR)/slow_1p08V_125C.spef; else echo $(GATING_SPEF_DIR)/fast_1p32V_m40C.spef; fi; \
	    else echo $(LEVEL_DIR)/final/$(LEVEL).spef; fi); \
	  test -s $$spef || { echo "gating-timing: no parasitics $$spef"; exit 1; }; \
	  GATING_DEF=$(FINAL_DEF) GATING_SPEF=$$spef GATING_SDC=constraints/$$mode.sdc GATING_CORNER=$$corner \
	  GATING_REPORT=$(GATING_DIR)/$${mode}_$$corner.txt CLK_PERIOD_NS=$(GATING_PERIOD) \
	    openroad -no_splash -threads 4 -exit scripts/gating_timing.tcl > $(GATING_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(GATING_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  grep -q '^macro_hold' $(GATING_DIR)/$${mode}_$$corner.txt || { echo "gating-timing: $$mode $$corner report incomplete"; exit 1; }; \
	  sed "s/^/$$mode $$corner: /" $(GATING_DIR)/$${mode}_$$corner.txt; \
	done; done

# =============================================================================
# Hold buffers and gate latency
# =============================================================================

# Hold buffers of the final netlist by class against the targets of
# signoff/hold_buffers.txt, and none that drives nothing. HOLD_NETLIST may
# name another netlist, such as release 3.0's, which must fail.
HOLD_DIR      ?= $(CHECKS_DIR)/hold
HOLD_NETLIST  ?= $(LEVEL_DIR)/final/$(LEVEL).v
HOLD_TARGETS  ?= signoff/hold_buffers.txt

.PHONY: hold-buffers gate-latency hold-breakdown
hold-buffers:
	@mkdir -p $(HOLD_DIR)
	@$(call require,hold-buffers,$(HOLD_NETLIST) $(HOLD_TARGETS))
	python3 scripts/hold_buffers.py $(HOLD_NETLIST) --limits $(HOLD_TARGETS) \
	  --groups $(HOLD_DIR)/groups.txt --report $(HOLD_DIR)/hold_buffers.txt

# Each bank's clock arrival against the ungated registers on its tree that
# it exchanges data or scan with, at both corners on sign-off's parasitics,
# within the tree's skew limit
GATE_SPEF_DIR ?= $(dir $(IR_REPORT))parasitics
GATE_LIMIT    ?= $(call layout_setting,clock_max_skew)

gate-latency:
	@mkdir -p $(HOLD_DIR)
	@$(call require,gate-latency,$(CHECKS_DEF) $(FINAL_NETLIST) $(GATE_SPEF_DIR)/slow_1p08V_125C.spef $(GATE_SPEF_DIR)/fast_1p32V_m40C.spef)
	@test -n "$(GATE_LIMIT)" || { echo "gate-latency: FAIL, no clock_max_skew in the settings"; exit 1; }
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  ARRIVAL_DEF=$(CHECKS_DEF) ARRIVAL_SPEF=$(GATE_SPEF_DIR)/$$corner.spef ARRIVAL_SDC=constraints/shift.sdc \
	  ARRIVAL_CORNER=$${corner%%_*} ARRIVAL_REPORT=$(HOLD_DIR)/arrivals_$${corner%%_*}.txt CLK_PERIOD_NS=$(CHECKS_PERIOD) \
	    openroad -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_arrivals.tcl \
	    > $(HOLD_DIR)/arrivals_$${corner%%_*}.log 2>&1 || { tail -5 $(HOLD_DIR)/arrivals_$${corner%%_*}.log; \
	    echo "gate-latency: FAIL, no arrivals at $$corner"; exit 1; }; \
	done
	python3 scripts/gate_latency.py $(FINAL_NETLIST) $(HOLD_DIR)/arrivals_slow.txt $(HOLD_DIR)/arrivals_fast.txt \
	  --limit $(GATE_LIMIT) --report $(HOLD_DIR)/gate_latency.txt

# Hold buffer classes with each group's clock latencies and the slack that
# its worst sink would have without it, at the fast corner on sign-off's
# parasitics, for the run records
HOLD_MARGIN   ?= $(call layout_setting,hold_margin)

hold-breakdown: hold-buffers
	@$(call require,hold-breakdown,$(CHECKS_DEF) $(GATE_SPEF_DIR)/fast_1p32V_m40C.spef)
	HOLD_DEF=$(CHECKS_DEF) HOLD_SPEF=$(GATE_SPEF_DIR)/fast_1p32V_m40C.spef HOLD_SDC=constraints/flow.sdc \
	HOLD_CORNER=fast HOLD_GROUPS=$(HOLD_DIR)/groups.txt HOLD_REPORT=$(HOLD_DIR)/timing_fast.txt \
	CLK_PERIOD_NS=$(CHECKS_PERIOD) openroad -no_splash -threads $(CHECKS_THREADS) -exit scripts/hold_buffers.tcl \
	  > $(HOLD_DIR)/timing_fast.log 2>&1 || { tail -5 $(HOLD_DIR)/timing_fast.log; exit 1; }
	python3 scripts/hold_buffers.py $(HOLD_NETLIST) --timing $(HOLD_DIR)/timing_fast.txt --margin $(HOLD_MARGIN) \
	  --report $(HOLD_DIR)/breakdown.txt

# =============================================================================
# Hand-off
# =============================================================================

# The views of both parts, each in its own build folder (PART=NAME
# handoff-part builds one)
.PHONY: handoff
handoff:
	@$(foreach part,$(PARTS),$(MAKE) --no-print-directory PART=$(part) handoff-part &&) true

# =============================================================================
# Scan wire and SRAM reach
# =============================================================================

# Scan chain lengths and link wire, and the distance from the lane's centre to
# the pin edges of the window and context SRAMs, for the run records
.PHONY: layout-reach
layout-reach:
	@$(call require,layout-reach,$(CHECKS_NETLIST) $(CHECKS_DEF))
	python3 scripts/scan_wire.py $(CHECKS_NETLIST) $(CHECKS_DEF)
	python3 scripts/macro_reach.py $(CHECKS_DEF)

# =============================================================================
# Pins of the abstract
# =============================================================================

# The hand-off abstract's size and pins (direction, use and shapes) against
# those of release 3.0 in doc/abstract_pins.txt, so that the part stays pin
# compatible. ABSTRACT_LEF may name another abstract, which must then differ.
ABSTRACT_LEF ?= $(HANDOFF_DIR)/$(LEVEL).lef

.PHONY: abstract-pins
abstract-pins:
	@mkdir -p $(CHECKS_DIR)
	@$(call require,abstract-pins,$(ABSTRACT_LEF) doc/abstract_pins.txt)
	@python3 scripts/lef_pins.py $(ABSTRACT_LEF) > $(CHECKS_DIR)/abstract_pins.txt
	@diff <(grep -v '^#' doc/abstract_pins.txt) $(CHECKS_DIR)/abstract_pins.txt > $(CHECKS_DIR)/abstract_pins.diff \
	  || { head -20 $(CHECKS_DIR)/abstract_pins.diff; echo "abstract-pins: FAIL, the pins differ from release 3.0's"; exit 1; }
	@echo "abstract-pins: PASS, $$(grep -c ' direction ' $(CHECKS_DIR)/abstract_pins.txt) pins equal to release 3.0's"

# =============================================================================
# Pad ring
# =============================================================================

# Every part keeps release 1.0's pads, in Baryte-TRK's order, cells and sides,
# and the pad script spreads them between the corners of the part's own die.
# scripts/pad_table.py works out each pad's position and bond pad centre from
# the die side and ring figures of the part's settings with the pad script's
# arithmetic, and takes the pad cells and ports from the chip module. On
# Baryte-TRK's die the table must equal its committed pad document.
PAD_REFERENCE     := doc/pad_order.rst
PAD_TABLE_DIR     := $(LEVEL_DIR)/pads
PAD_TABLE_DERIVED := $(PAD_TABLE_DIR)/pad_table.rst
PAD_TABLE_ARGS     = --settings flow/$(LEVEL)/settings.tcl --pads flow/$(LAYOUT_SCRIPTS)/pads.tcl --design $(DESIGN_JSON)

# The floorplan check holds the placed pads to the part's pad table: the
# committed pad document for the parts on release 1.0's die, the derived
# table for the others
PAD_TABLE_baryte  := $(PAD_REFERENCE)
PAD_TABLE_baryte8 := $(PAD_REFERENCE)
PAD_TABLE         := $(or $(PAD_TABLE_$(PART)),$(PAD_TABLE_DERIVED))

# Pad order document of each part, which pad-order writes from the final DEF,
# and the part's name in it. Baryte-TRK8 has Baryte-TRK's die and pad ring and
# shares its document.
PAD_ORDER_DOC_baryte   := doc/pad_order.rst
PAD_ORDER_DOC_baryte8  := doc/pad_order.rst
PAD_ORDER_DOC_baryte_c := doc/pad_order_c.rst
PAD_ORDER_DOC          := $(PAD_ORDER_DOC_$(PART))
PART_TITLE_baryte      := Baryte-TRK
PART_TITLE_baryte8     := Baryte-TRK
PART_TITLE_baryte_c    := Baryte-TRK-C
PART_TITLE             := $(PART_TITLE_$(PART))

check-floorplan check-floorplan-swap: $(PAD_TABLE)

.PHONY: pad-table pad-table-bad pad-ring pad-ring-final pad-ring-placed pad-ring-bad

$(PAD_TABLE_DERIVED): FORCE
	@mkdir -p $(PAD_TABLE_DIR)
	@test -n "$(PART_TITLE)" || { echo "pad-table: no part name for $(PART)"; exit 1; }
	python3 scripts/pad_table.py $(PAD_TABLE_ARGS) --part "$(PART_TITLE)" --output $@

# The derived table, and for a part on Baryte-TRK's die the same table held
# to the committed document from the title on
pad-table: $(PAD_TABLE_DERIVED)
	@if [ "$(PAD_TABLE)" = "$(PAD_REFERENCE)" ]; then \
	  python3 scripts/pad_table.py $(PAD_TABLE_ARGS) --part "$(PART_TITLE)" --compare $(PAD_REFERENCE) | tail -n 1; \
	else \
	  echo "pad-table: $(PART) has no committed pad table, $(PAD_TABLE_DERIVED) is its table"; \
	fi

# The comparison must fail on a copy of the document with the bond pad centre
# of the first pad moved by 1 um
PAD_TABLE_BAD_DIR ?= $(CHECKS_DIR)/pad_table_bad

pad-table-bad:
	@mkdir -p $(PAD_TABLE_BAD_DIR)
	@test "$(PAD_TABLE)" = "$(PAD_REFERENCE)" \
	  || { echo "pad-table-bad: FAIL, $(PART) has no committed pad table to compare with"; exit 1; }
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  row = re.search(r"^1 .* (\d+)$$", text, re.M); \
	  open(sys.argv[2], "w").write(text[:row.start(1)] + str(int(row.group(1)) + 1) + text[row.end(1):])' \
	  $(PAD_REFERENCE) $(PAD_TABLE_BAD_DIR)/pad_order.rst
	@test $$(diff $(PAD_REFERENCE) $(PAD_TABLE_BAD_DIR)/pad_order.rst | grep -c '^>') -eq 1 \
	  || { echo "pad-table-bad: FAIL, the copy was not changed in one line"; exit 1; }
	@if python3 scripts/pad_table.py $(PAD_TABLE_ARGS) --part "$(PART_TITLE)" --compare $(PAD_TABLE_BAD_DIR)/pad_order.rst \
	     > $(PAD_TABLE_BAD_DIR)/compare.log 2>&1; then \
	  echo "pad-table-bad: FAIL, the changed bond pad centre was not found"; exit 1; \
	fi
	@grep "^FAULT line [0-9]*: table '1 " $(PAD_TABLE_BAD_DIR)/compare.log \
	  || { tail -n 5 $(PAD_TABLE_BAD_DIR)/compare.log; echo "pad-table-bad: FAIL, the comparison failed for another reason"; exit 1; }
	@echo "pad-table-bad: PASS, the changed bond pad centre was found"

# The pads of the final DEF and the pins of the hand-off abstract against the
# derived table, and the table against Baryte-TRK's order, cells, sides and
# signals. pad-ring-placed checks the placed DEF alone, before the hand-off.
PAD_RING_DEF ?= $(FINAL_DEF)
PAD_RING_LEF ?= $(HANDOFF_DIR)/$(LEVEL).lef
PAD_RING      = python3 scripts/pad_ring.py $(PAD_TABLE_ARGS) --reference $(PAD_REFERENCE)

pad-ring:
	@$(call require,pad-ring,$(PAD_RING_DEF) $(PAD_RING_LEF) $(PAD_REFERENCE) $(DESIGN_JSON))
	$(PAD_RING) --def $(PAD_RING_DEF) --abstract $(PAD_RING_LEF)

# In the part's own checks, with the abstract made from the final layout
pad-ring-final: $(HANDOFF_DIR)/$(LEVEL).lef
	@$(MAKE) --no-print-directory pad-ring
	@$(MAKE) --no-print-directory pad-ring-bad

pad-ring-placed:
	@$(call require,pad-ring-placed,$(PLACED_DEF) $(PAD_REFERENCE) $(DESIGN_JSON))
	$(PAD_RING) --def $(PLACED_DEF)

# The check must fail on a copy of the DEF and the abstract with one pad moved
# by one pitch along its side, and on one with two pads swapped, each with its
# bond pad and pins, and for those pads in both views
PAD_RING_MOVE    ?= u_pad_irq -1
PAD_RING_SWAP    ?= u_pad_spi_mosi u_pad_spi_miso
PAD_RING_BAD_DIR ?= $(CHECKS_DIR)/pad_ring_bad

pad-ring-bad:
	@mkdir -p $(PAD_RING_BAD_DIR)
	@$(call require,pad-ring-bad,$(PAD_RING_DEF) $(PAD_RING_LEF) $(PAD_REFERENCE) $(DESIGN_JSON))
	@$(PAD_RING) --def $(PAD_RING_DEF) --abstract $(PAD_RING_LEF) --move $(PAD_RING_MOVE) \
	  --copy-def $(PAD_RING_BAD_DIR)/moved.def --copy-abstract $(PAD_RING_BAD_DIR)/moved.lef
	@$(PAD_RING) --def $(PAD_RING_DEF) --abstract $(PAD_RING_LEF) --swap $(PAD_RING_SWAP) \
	  --copy-def $(PAD_RING_BAD_DIR)/swapped.def --copy-abstract $(PAD_RING_BAD_DIR)/swapped.lef
	@for copy in moved swapped; do \
	  if $(PAD_RING) --def $(PAD_RING_BAD_DIR)/$$copy.def --abstract $(PAD_RING_BAD_DIR)/$$copy.lef \
	       > $(PAD_RING_BAD_DIR)/$$copy.log 2>&1; then \
	    echo "pad-ring-bad: FAIL, the check passed on the $$copy copy"; exit 1; \
	  fi; \
	done
	@for entry in moved:$(firstword $(PAD_RING_MOVE)) $(foreach pad,$(PAD_RING_SWAP),swapped:$(pad)); do \
	  copy=$${entry%%:*}; pad=$${entry#*:}; \
	  grep -q "^FAULT def: $$pad " $(PAD_RING_BAD_DIR)/$$copy.log \
	    && grep -q "^FAULT abstract: $$pad " $(PAD_RING_BAD_DIR)/$$copy.log \
	    || { tail -n 5 $(PAD_RING_BAD_DIR)/$$copy.log; \
	         echo "pad-ring-bad: FAIL, the $$copy copy failed, but not for $$pad in the DEF and the abstract"; exit 1; }; \
	  echo "pad-ring-bad: $$copy copy: $$(grep -c '^FAULT' $(PAD_RING_BAD_DIR)/$$copy.log) faults, $$pad found in the DEF and the abstract"; \
	done
	@echo "pad-ring-bad: PASS, the moved and the swapped pads were found"

# =============================================================================
# Reference model vectors
# =============================================================================

MODEL_ARGS ?=

model:
	python3 model/baryte_model.py $(MODEL_ARGS)

# The model regenerates the committed cases of both speed grades of Baryte-TRK,
# those of Baryte-TRK8 and those of Baryte-TRK-C, which read the base layer
# revision of its design description in the ID (cases NAME_c). CASES_COMMITTED
# may name another folder, such as a copy with one case changed, which must fail.
CASES_DIR       := $(BUILD_DIR)/cases
CASES_COMMITTED ?= tests/cases
CASES_C_LAYERS   = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_baryte_c)"))["defines"]["BARYTE_BASE_LAYERS"])')

cases:
	rm -rf $(CASES_DIR)
	mkdir -p $(CASES_DIR)/out
	python3 model/gen_cases.py --period $(call design_period,$(DESIGN_baryte)) --out $(CASES_DIR)/out \
	  > $(CASES_DIR)/baryte.log
	python3 model/gen_cases.py --period $(call design_period,$(DESIGN_baryte_125)) --out $(CASES_DIR)/out \
	  > $(CASES_DIR)/baryte_125.log
	python3 model/gen_cases.py --survivors 8 --period $(call design_period,$(DESIGN_baryte8)) --out $(CASES_DIR)/out \
	  > $(CASES_DIR)/baryte8.log
	python3 model/gen_cases.py --base-layers $(CASES_C_LAYERS) --suffix _c --period $(call design_period,$(DESIGN_baryte_c)) \
	  --out $(CASES_DIR)/out > $(CASES_DIR)/baryte_c.log
	diff -r $(CASES_DIR)/out $(CASES_COMMITTED)
	@echo "cases: the model gives the committed cases of $(foreach part,$(PARTS),$(GRADES_$(part)))"

# Baryte-TRK-C keeps Baryte-TRK's function: each of its cases NAME_c must equal
# Baryte-TRK's 8.5 ns case NAME file by file and word by word, but for the ID
# read, which expects CASES_SAME_PART_ID in NAME_c and CASES_SAME_ID in NAME.
# CASES_SAME_PART may name another folder of NAME_c cases.
CASES_SAME_DIR     := $(BUILD_DIR)/cases_same
CASES_SAME_PART    ?= tests/cases
CASES_SAME_ID      := 0x42540404
CASES_SAME_PART_ID := 0x42540504

.PHONY: cases-same cases-same-bad
cases-same:
	python3 scripts/case_compare.py --reference tests/cases --part $(CASES_SAME_PART) --suffix _c \
	  --reference-id $(CASES_SAME_ID) --id $(CASES_SAME_PART_ID)

# The comparison must fail on a copy of the _c cases with one command word of
# workload_c changed (bit 0 of its tenth command), and on one whose ID read in
# spi_c expects Baryte-TRK's ID
cases-same-bad:
	rm -rf $(CASES_SAME_DIR)
	mkdir -p $(CASES_SAME_DIR)/word $(CASES_SAME_DIR)/id
	cp -r tests/cases/*_c $(CASES_SAME_DIR)/word/
	cp -r tests/cases/*_c $(CASES_SAME_DIR)/id/
	python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(True); word = lines[10]; \
	  lines[10] = word[:47] + "%x" % (int(word[47], 16) ^ 1) + word[48:]; open(sys.argv[2], "w").writelines(lines)' \
	  tests/cases/workload_c/expect.hex $(CASES_SAME_DIR)/word/workload_c/expect.hex
	sed 's/^0400000042540504$$/0400000042540404/' tests/cases/spi_c/stim.hex > $(CASES_SAME_DIR)/id/spi_c/stim.hex
	@test $$(diff tests/cases/workload_c/expect.hex $(CASES_SAME_DIR)/word/workload_c/expect.hex | grep -c '^>') -eq 1 \
	  || { echo "cases-same-bad: FAIL, the command word was not changed"; exit 1; }
	@test $$(diff tests/cases/spi_c/stim.hex $(CASES_SAME_DIR)/id/spi_c/stim.hex | grep -c '^>') -ge 1 \
	  || { echo "cases-same-bad: FAIL, the ID read was not changed"; exit 1; }
	@for bad in word id; do \
	  if $(MAKE) --no-print-directory cases-same CASES_SAME_PART=$(CASES_SAME_DIR)/$$bad > $(CASES_SAME_DIR)/$$bad.log 2>&1; then \
	    echo "cases-same-bad: FAIL, the comparison passed on the changed $$bad"; exit 1; fi; \
	done
	@grep '^case-compare: FAIL, workload_c/expect.hex line 11: ' $(CASES_SAME_DIR)/word.log \
	  || { tail -5 $(CASES_SAME_DIR)/word.log; echo "cases-same-bad: FAIL, the word failed for another reason"; exit 1; }
	@grep "^case-compare: FAIL, spi_c/stim.hex line [0-9]*: the part's ID read expects 42540404" $(CASES_SAME_DIR)/id.log \
	  || { tail -5 $(CASES_SAME_DIR)/id.log; echo "cases-same-bad: FAIL, the ID failed for another reason"; exit 1; }
	@echo "cases-same-bad: PASS, the changed command word and the unchanged ID both failed"

# =============================================================================
# Continuous integration
# =============================================================================

# Each step runs even if an earlier one failed, and the summary counts them.
# A step STEP@PART runs for that part: each derivative's synthesis, its flow
# through placement with the floorplan check (and Baryte-TRK-C's pad ring),
# early sign-off, and its bench runs on the RTL (the workload among them).
CI_STEPS := bench-ci bench-125 cases lane-equiv synth place equiv early placed-checks check-floorplan check-floorplan-swap scan-sim xcheck-sim mbist-sim mbist-sim-unguarded bench-extra \
            synth@baryte8 place@baryte8 check-floorplan@baryte8 early@baryte8 bench@baryte8 \
            sizes cases-same pad-table synth@baryte_c place@baryte_c check-floorplan@baryte_c pad-ring-placed@baryte_c \
            early@baryte_c bench@baryte_c walks walks-bad walks-copy-bad spi-reset spi-reset-bad \
            spi-reset@baryte8 spi-reset@baryte_c

ci:
	@passed=0; failed=0; \
	for entry in $(CI_STEPS); do \
	  step=$${entry%@*}; part=$$(if [ "$$step" != "$$entry" ]; then echo $${entry#*@}; else echo $(PART); fi); \
	  echo "=== $$entry"; \
	  if [ "$$step" = equiv ]; then args="EQUIV_NETLIST=$(PLACED_V)"; else args=""; fi; \
	  if $(MAKE) --no-print-directory PART=$$part $$step $$args; then \
	    passed=$$((passed + 1)); echo "=== $$entry: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$entry: FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
