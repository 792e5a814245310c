# =============================================================================
# checks.mk : scan, MBIST, reset, figure and pad order checks
# =============================================================================

# The derivative's checks go to a folder of their own
CHECKS_DIR      ?= $(BUILD_DIR)/checks$(if $(CASE_SUFFIX),/$(LEVEL))
CHECKS_THREADS  ?= 4
FINAL_NETLIST   := $(LEVEL_DIR)/final/$(LEVEL).v

# The final netlist and layout where they exist, else the placed ones
CHECKS_NETLIST  ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_V))
CHECKS_DEF      ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))

KIT_VERILOG     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_MODELS   := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v \
                   $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(SRAM_MACROS:%=$(KIT_VERILOG)/sg13g2_sram/verilog/%.v)

# Four-state, zero delay, kit cell models without timing; the SRAM models'
# FUNCTIONAL branch leaves out their timing checks
CHECKS_SIM       = poppy sim -nospecify +define+FUNCTIONAL --threads $(CHECKS_THREADS) \
                   --build-threads $(CHECKS_THREADS) $(CHECKS_MODELS)

# Elapsed seconds since $$start, and a failure for each missing input file
elapsed = $$(awk -v from=$$start -v to=$$(date +%s%N) 'BEGIN { printf "%.1f", (to - from) / 1e9 }')
require = for file in $(2); do test -f $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done

.PHONY: scan-sim scan-sim-cut mbist-sim mbist-sim-unguarded xcheck-sim figures ir-figures handoff-sims \
        check-floorplan-swap own-checks bench-extra power-breakdown

# =============================================================================
# Scan shift through every chain
# =============================================================================

SCAN_DIR        ?= $(CHECKS_DIR)/scan
SCAN_FLOW_LOG   ?= $(LEVEL_DIR)/place/run.log
SCAN_CUT        ?= 3:500
SCAN_PATTERNS   ?= 4

scan-sim:
	@mkdir -p $(SCAN_DIR)
	@$(call require,scan-sim,$(CHECKS_MODELS) $(CHECKS_NETLIST))
	@echo "scan-sim: $(CHECKS_NETLIST)"
	@start=$$(date +%s%N); traced=0; status=0; judged=0; \
	python3 scripts/scan_chains.py $(CHECKS_NETLIST) --report $(SCAN_DIR)/chains.txt \
	  --plusargs $(SCAN_DIR)/chains.args $(if $(wildcard $(SCAN_FLOW_LOG)),--flow-log $(SCAN_FLOW_LOG)) || traced=1; \
	$(CHECKS_SIM) $(CHECKS_NETLIST) tests/scan_shift_tb.sv --top scan_shift_tb +patterns=$(SCAN_PATTERNS) \
	  $$(cat $(SCAN_DIR)/chains.args 2>/dev/null) > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	grep '^scan: chain\|^scan: [0-9]' $(SCAN_DIR)/sim.log || true; \
	python3 scripts/sim_verdict.py $(SCAN_DIR)/sim.log --prefix scan --status $$status --name "shift run" || judged=1; \
	echo "scan-sim: $(elapsed) s"; \
	if [ $$traced -ne 0 ] || [ $$judged -ne 0 ]; then echo "scan-sim: FAIL"; exit 1; fi; \
	echo "scan-sim: PASS"

# The same check on a copy with one link cut must fail
scan-sim-cut:
	@mkdir -p $(CHECKS_DIR)/scan_cut
	@python3 scripts/scan_chains.py $(CHECKS_NETLIST) --report $(CHECKS_DIR)/scan_cut/source.txt \
	  --cut $(SCAN_CUT) --cut-netlist $(CHECKS_DIR)/scan_cut/cut.v
	@if $(MAKE) --no-print-directory scan-sim CHECKS_NETLIST=$(CHECKS_DIR)/scan_cut/cut.v \
	     SCAN_DIR=$(CHECKS_DIR)/scan_cut; then \
	  echo "scan-sim-cut: FAIL, the cut chain was not found"; exit 1; \
	fi
	@echo "scan-sim-cut: PASS, the cut chain was found"

# =============================================================================
# MBIST over SPI, clean and with one stuck read data bit in each macro type
# =============================================================================

MBIST_DIR       ?= $(CHECKS_DIR)/mbist
MBIST_RUNS_baryte_c := clean ctx2 ctx2_word255 tb0_bit15 win0
MBIST_RUNS      ?= $(or $(MBIST_RUNS_$(PART)),clean ctx2 win0)

# RTL files to simulate in place of the netlist, such as the design's list with
# a changed copy of one module
MBIST_SOURCES   ?=
MBIST_DESIGN     = $(SIM_DEFINES) $(if $(MBIST_SOURCES),+define+MBIST_RTL $(MBIST_SOURCES),$(CHECKS_NETLIST))

# Expected MBIST_RESULT of each run
MBIST_PASS      ?= 00010000
MBIST_CTX2_FAIL ?= 00000010
MBIST_WIN0_FAIL ?= 00000001
MBIST_TB0_FAIL  ?= 00000080

mbist_args_clean := +expect=$(MBIST_PASS)
mbist_args_ctx2  := +define+MBIST_FAULT_CTX2 +expect=$(MBIST_CTX2_FAIL)
mbist_args_win0  := +define+MBIST_FAULT_WIN0 +expect=$(MBIST_WIN0_FAIL)
mbist_args_ctx2_word255 := +define+MBIST_FAULT_CTX2_WORD255 +expect=$(MBIST_CTX2_FAIL)
mbist_args_tb0_bit15    := +define+MBIST_FAULT_TB0_BIT15 +expect=$(MBIST_TB0_FAIL)

mbist-sim:
	@mkdir -p $(MBIST_DIR)
	@$(call require,mbist-sim,$(CHECKS_MODELS) $(or $(MBIST_SOURCES),$(CHECKS_NETLIST)))
	@echo "mbist-sim: $(if $(MBIST_SOURCES),RTL,$(CHECKS_NETLIST))"
	@start=$$(date +%s%N); failed=0; \
	$(foreach run,$(MBIST_RUNS),status=0; \
	  $(CHECKS_SIM) $(MBIST_DESIGN) tests/mbist_tb.sv --top mbist_tb $(mbist_args_$(run)) \
	    > $(MBIST_DIR)/$(run).log 2>&1 || status=$$?; \
	  grep '^mbist: ' $(MBIST_DIR)/$(run).log | grep -v 'PASS$$\|FAIL$$\|simulated$$' | sed 's/^mbist:/mbist $(run):/' || true; \
	  python3 scripts/sim_verdict.py $(MBIST_DIR)/$(run).log --prefix mbist --status $$status \
	    --name "mbist $(run) run" || failed=1;) \
	echo "mbist-sim: $(elapsed) s"; \
	if [ $$failed -ne 0 ]; then echo "mbist-sim: FAIL"; exit 1; fi; \
	echo "mbist-sim: PASS"

# The clean run on the RTL with a copy of the controller that skips the guard
# cycles around BIST_EN must fail, and for the guard
MBIST_UNGUARDED_DIR ?= $(CHECKS_DIR)/mbist_unguarded

mbist-sim-unguarded:
	@mkdir -p $(MBIST_UNGUARDED_DIR)
	@sed 's/if (wait_over) begin/if (1'"'"'b1) begin/' $(filter %rtl/mbist.sv,$(RTL_FILES)) > $(MBIST_UNGUARDED_DIR)/mbist.sv
	@test $$(grep -c "if (1'b1) begin" $(MBIST_UNGUARDED_DIR)/mbist.sv) -eq 4 \
	  || { echo "mbist-sim-unguarded: FAIL, the four guard waits were not found"; exit 1; }
	@if $(MAKE) --no-print-directory mbist-sim MBIST_RUNS=clean MBIST_DIR=$(MBIST_UNGUARDED_DIR) \
	     MBIST_SOURCES="$(patsubst %rtl/mbist.sv,$(MBIST_UNGUARDED_DIR)/mbist.sv,$(RTL_FILES))"; then \
	  echo "mbist-sim-unguarded: FAIL, the missing guard cycles were not found"; exit 1; \
	fi
	@grep '^mbist: guard [0-9]* macros, [0-9]* BIST_EN edges, [1-9]' $(MBIST_UNGUARDED_DIR)/clean.log \
	  || { echo "mbist-sim-unguarded: FAIL, the run failed for another reason"; exit 1; }
	@echo "mbist-sim-unguarded: PASS, the missing guard cycles were found"

# =============================================================================
# Extra bench cases on the RTL and a netlist
# =============================================================================

# The locked testbench with the MBIST refusal and restart cases and the walk
# case, which the sign-off bench list leaves out (it takes twelve runs at most),
# at the core clock period of each speed grade of the part. A grade takes a case's NAME_125 folder where the period changes
# the case, and the derivative its NAME_s8 cases.
BENCH_EXTRA_DIR     ?= $(CHECKS_DIR)/bench_extra
BENCH_EXTRA_NETLIST ?= $(CHECKS_NETLIST)
BENCH_EXTRA_CASES   ?= $(addsuffix $(CASE_SUFFIX),mbist_refuse mbist_restart walk)
BENCH_EXTRA_FIRST   := $(call design_period,$(DESIGN_$(firstword $(GRADES))))
BENCH_EXTRA_PERIODS := $(foreach grade,$(GRADES),$(call design_period,$(DESIGN_$(grade))))

bench-extra:
	@mkdir -p $(BENCH_EXTRA_DIR)
	@$(call require,bench-extra,$(CHECKS_MODELS) $(RTL_FILES) $(BENCH_EXTRA_NETLIST) tb/baryte_tb.sv)
	@echo "bench-extra: RTL and $(BENCH_EXTRA_NETLIST)"
	@start=$$(date +%s%N); passed=0; failed=0; \
	for design in rtl netlist; do \
	  for period in $(BENCH_EXTRA_PERIODS); do \
	    for name in $(BENCH_EXTRA_CASES); do \
	      test=$$name; \
	      if [ $$period != $(BENCH_EXTRA_FIRST) ] && [ -d tests/cases/$${name}_125 ]; then test=$${name}_125; fi; \
	      log=$(BENCH_EXTRA_DIR)/$$design.$$test.$$period.log; status=0; \
	      if [ $$design = rtl ]; then files="$(SIM_DEFINES) $(RTL_FILES)"; else files="$(BENCH_EXTRA_NETLIST)"; fi; \
	      $(CHECKS_SIM) $$files tb/baryte_tb.sv --top baryte_tb +test=$$test +period_ns=$$period \
	        > $$log 2>&1 || status=$$?; \
	      if [ $$status -eq 0 ] && [ $$(grep -c '^BENCH PASS$$' $$log) -eq 1 ] && ! grep -q '^BENCH FAIL\|^ERROR' $$log; then \
	        verdict=PASS; passed=$$((passed + 1)); \
	      else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	      fi; \
	      summary=$$(grep -h '^SUMMARY' $$log | sed 's/^SUMMARY test=[a-z0-9_]*: //'); \
	      printf 'bench-extra: %-8s %-18s %-4s ns  %s  %s\n' $$design $$test $$period $$verdict "$${summary:-no summary, exit status $$status}"; \
	    done; \
	  done; \
	done; \
	echo "bench-extra: $(elapsed) s"; \
	echo "bench-extra: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# =============================================================================
# Known outputs after reset
# =============================================================================

XCHECK_DIR      ?= $(CHECKS_DIR)/xcheck

xcheck-sim:
	@mkdir -p $(XCHECK_DIR)
	@$(call require,xcheck-sim,$(CHECKS_MODELS) $(CHECKS_NETLIST))
	@echo "xcheck-sim: $(CHECKS_NETLIST)"
	@start=$$(date +%s%N); status=0; judged=0; \
	$(CHECKS_SIM) $(CHECKS_NETLIST) tests/xcheck_tb.sv --top xcheck_tb > $(XCHECK_DIR)/sim.log 2>&1 || status=$$?; \
	grep '^xcheck: [a-z0-9]' $(XCHECK_DIR)/sim.log | grep -v '^xcheck: at ' || true; \
	python3 scripts/sim_verdict.py $(XCHECK_DIR)/sim.log --prefix xcheck --status $$status --name "reset run" || judged=1; \
	echo "xcheck-sim: $(elapsed) s"; \
	if [ $$judged -ne 0 ]; then echo "xcheck-sim: FAIL"; exit 1; fi; \
	echo "xcheck-sim: PASS"

# =============================================================================
# Layout figures
# =============================================================================

FIGURES_DIR          ?= $(CHECKS_DIR)/figures
FIGURES_SPARE_PREFIX ?= spare_
FIGURES_SPEF         ?=
FIGURES_MODES        := func shift capture

figures:
	@mkdir -p $(FIGURES_DIR)
	@$(call require,figures,$(CHECKS_DEF) $(FIGURES_MODES:%=constraints/%.sdc))
	@echo "figures: $(CHECKS_DEF)"
	@start=$$(date +%s%N); failed=0; reports=""; \
	for mode in $(FIGURES_MODES); do \
	  rm -f $(FIGURES_DIR)/clocks_$$mode.txt; \
	  FIGURES_DEF=$(CHECKS_DEF) FIGURES_SDC=constraints/$$mode.sdc FIGURES_MODE=$$mode FIGURES_SPEF=$(FIGURES_SPEF) \
	  FIGURES_CLOCK_REPORT=$(FIGURES_DIR)/clocks_$$mode.txt \
	    openroad -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_latency.tcl \
	    > $(FIGURES_DIR)/clocks_$$mode.log 2>&1 || { echo "figures: clock run of $$mode failed"; tail -5 $(FIGURES_DIR)/clocks_$$mode.log; failed=1; }; \
	  reports="$$reports --clock-report $(FIGURES_DIR)/clocks_$$mode.txt"; \
	done; \
	python3 scripts/layout_figures.py --def $(CHECKS_DEF) --core-report $(FLOORPLAN_DIR)/reports/floorplan.txt \
	  --spare-prefix $(FIGURES_SPARE_PREFIX) \
	  --output-clocks cmd_clk --table $(FIGURES_DIR)/figures.txt --spare-list $(FIGURES_DIR)/spare_groups.txt \
	  $$reports || failed=1; \
	echo "figures: $(elapsed) s"; \
	if [ $$failed -ne 0 ]; then echo "figures: FAIL"; exit 1; fi; \
	echo "figures: PASS"

# =============================================================================
# Static IR drop from the sign-off report
# =============================================================================

IR_REPORT ?= $(BUILD_DIR)/signoff/$(lastword $(GRADES))/report.json
IR_SCALE  ?= 1.25

ir-figures:
	@mkdir -p $(FIGURES_DIR)
	@echo "ir-figures: $(IR_REPORT)"
	@start=$$(date +%s%N); failed=0; \
	python3 scripts/ir_figures.py --report $(IR_REPORT) --def $(CHECKS_DEF) --scale $(IR_SCALE) \
	  --table $(FIGURES_DIR)/ir.txt || failed=1; \
	echo "ir-figures: $(elapsed) s"; \
	if [ $$failed -ne 0 ]; then echo "ir-figures: FAIL"; exit 1; fi; \
	echo "ir-figures: PASS"

# =============================================================================
# Netlist simulations of the hand-off netlist
# =============================================================================

HANDOFF_NETLIST   ?= $(HANDOFF_DIR)/$(LEVEL).v
HANDOFF_SIMS_DIR  ?= $(CHECKS_DIR)/handoff
HANDOFF_SIMS_FILE ?= $(CHECKS_DIR)/handoff_sims.txt
HANDOFF_SIMS      := scan-sim mbist-sim xcheck-sim

# The netlist is chosen when the recipe runs, so a hand-off written earlier in
# the same make call is taken. A failed check leaves gaps in the summary, not a
# cut-short file, and still fails the target.
handoff-sims:
	@mkdir -p $(HANDOFF_SIMS_DIR)
	@if [ -f $(HANDOFF_NETLIST) ]; then \
	  netlist=$(HANDOFF_NETLIST); source="hand-off netlist"; \
	else \
	  netlist=$(HANDOFF_FINAL).v; source="final netlist, $(HANDOFF_NETLIST) does not exist"; \
	fi; \
	echo "handoff-sims: $$netlist ($$source)"; \
	$(call require,handoff-sims,$$netlist); \
	start=$$(date +%s%N); passed=0; failed=0; \
	for check in $(HANDOFF_SIMS); do \
	  if $(MAKE) --no-print-directory $$check CHECKS_NETLIST=$$netlist SCAN_DIR=$(HANDOFF_SIMS_DIR)/scan \
	       MBIST_DIR=$(HANDOFF_SIMS_DIR)/mbist XCHECK_DIR=$(HANDOFF_SIMS_DIR)/xcheck \
	       > $(HANDOFF_SIMS_DIR)/$$check.txt 2>&1; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep "^$$check: [A-Z]" $(HANDOFF_SIMS_DIR)/$$check.txt | tail -1 || echo "$$check: FAIL, no verdict"; \
	done; \
	set +e +o pipefail; \
	{ \
	  echo "Hand-off netlist simulations"; \
	  echo; \
	  echo "Netlist  $$netlist ($$source)"; \
	  echo "SHA-256  $$(sha256sum $$netlist | cut -d' ' -f1)"; \
	  echo "Result   $$passed passed, $$failed failed"; \
	  echo; \
	  echo "Scan shift: $$(grep -h '^scan-sim: [A-Z]' $(HANDOFF_SIMS_DIR)/scan-sim.txt | cut -d' ' -f2-)"; \
	  grep -h '^scan: chain ' $(HANDOFF_SIMS_DIR)/scan-sim.txt | \
	    awk 'BEGIN { printf "  %-6s %-7s %-9s %-9s %-11s %s\n", "Chain", "Length", "Patterns", "Compared", "Mismatches", "Unknown" } \
	         { printf "  %-6s %-7s %-9s %-9s %-11s %s\n", $$3, $$5, $$7, $$9, $$11, $$13 }'; \
	  grep -h '^scan: [0-9]' $(HANDOFF_SIMS_DIR)/scan-sim.txt | sed 's/^scan: /  /'; \
	  echo "  $$(grep -h '^scan-sim: [0-9.]* s$$' $(HANDOFF_SIMS_DIR)/scan-sim.txt | cut -d' ' -f2-) run time"; \
	  echo; \
	  echo "MBIST: $$(grep -h '^mbist-sim: [A-Z]' $(HANDOFF_SIMS_DIR)/mbist-sim.txt | cut -d' ' -f2-)"; \
	  grep -h '^mbist [a-z0-9]*: u_' $(HANDOFF_SIMS_DIR)/mbist-sim.txt | \
	    awk '{ run = $$2; sub(":", "", run); sub(",", "", $$5); if (!(run in seen)) { seen[run] = 1; runs[++count] = run } \
	           if (!($$3 in type)) { type[$$3] = $$4; macros[++total] = $$3 } result[$$3, run] = $$5 } \
	         END { printf "  %-7s %-10s", "Macro", "Type"; for (i = 1; i <= count; i++) printf " %-6s", runs[i]; print ""; \
	               for (m = 1; m <= total; m++) { printf "  %-7s %-10s", macros[m], type[macros[m]]; \
	                 for (i = 1; i <= count; i++) printf " %-6s", result[macros[m], runs[i]]; print "" } }' | \
	    sed 's/ *$$//'; \
	  grep -h '^mbist [a-z0-9]*: \(run\|MBIST_RESULT\)\|^mbist [a-z0-9]* run: ' $(HANDOFF_SIMS_DIR)/mbist-sim.txt | \
	    sed 's/^mbist /  /'; \
	  echo "  $$(grep -h '^mbist-sim: [0-9.]* s$$' $(HANDOFF_SIMS_DIR)/mbist-sim.txt | cut -d' ' -f2-) run time"; \
	  echo; \
	  echo "Outputs after reset: $$(grep -h '^xcheck-sim: [A-Z]' $(HANDOFF_SIMS_DIR)/xcheck-sim.txt | cut -d' ' -f2-)"; \
	  grep -h '^xcheck: [a-z]' $(HANDOFF_SIMS_DIR)/xcheck-sim.txt | grep -v '^xcheck: at ' | sed 's/^xcheck: /  /'; \
	  echo "  $$(grep -h '^xcheck-sim: [0-9.]* s$$' $(HANDOFF_SIMS_DIR)/xcheck-sim.txt | cut -d' ' -f2-) run time"; \
	} > $(HANDOFF_SIMS_FILE); \
	echo "handoff-sims: $(HANDOFF_SIMS_FILE) written"; \
	echo "handoff-sims: $(elapsed) s"; \
	echo "handoff-sims: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# =============================================================================
# Pad order on a copy with two pads swapped
# =============================================================================

PAD_SWAP        ?= u_pad_spi_mosi u_pad_spi_miso
PAD_SWAP_DIR    ?= $(CHECKS_DIR)/pad_swap

# The floorplan check must fail on the copy, and for the pad order. It runs
# the check's command, not its target, which would remake the layout.
check-floorplan-swap:
	@mkdir -p $(PAD_SWAP_DIR)
	@$(call require,check-floorplan-swap,$(PLACED_DEF) $(FLOORPLAN_DIR)/floorplan.def $(PAD_TABLE))
	@python3 scripts/pad_order.py --def $(PLACED_DEF) --swap $(PAD_SWAP) --swapped-def $(PAD_SWAP_DIR)/placed.def
	@if $(CHECK_FLOORPLAN) $(PAD_SWAP_DIR)/placed.def > $(PAD_SWAP_DIR)/check.log 2>&1; then \
	  echo "check-floorplan-swap: FAIL, the swapped pads were not found"; exit 1; \
	fi
	@grep '^FAULT pad order: $(firstword $(PAD_SWAP)) ' $(PAD_SWAP_DIR)/check.log \
	  || { tail -n 5 $(PAD_SWAP_DIR)/check.log; echo "check-floorplan-swap: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-floorplan-swap: PASS, the swapped pads were found"

# =============================================================================
# All own checks
# =============================================================================

OWN_CHECKS := scan-sim mbist-sim mbist-sim-unguarded xcheck-sim bench-extra gating-timing figures ir-figures check-floorplan-swap

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# =============================================================================
# Burst power by group, unit and register bank
# =============================================================================

# The RTL run of the workload case gives each bank's share of burst cycles with
# a new value. POWER_RUNS names sign-off folders, the first one ranked.
POWER_DIR       ?= $(CHECKS_DIR)/power
POWER_RUNS      ?= $(foreach grade,$(call reverse,$(GRADES)),$(grade)=$(BUILD_DIR)/signoff/$(grade))
POWER_PERIOD    ?= $(call design_period,$(DESIGN_$(lastword $(GRADES))))
reverse          = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))

power-breakdown:
	@mkdir -p $(POWER_DIR)
	@$(call require,power-breakdown,$(CHECKS_MODELS))
	@start=$$(date +%s%N); status=0; \
	$(CHECKS_SIM) $(SIM_DEFINES) $(RTL_FILES) tb/baryte_tb.sv --top baryte_tb +test=workload$(CASE_SUFFIX) +period_ns=$(POWER_PERIOD) \
	  -vcd $(POWER_DIR)/workload.vcd +vcd_arrays > $(POWER_DIR)/workload.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then echo "power-breakdown: FAIL, the workload run ended with $$status"; exit 1; fi; \
	python3 scripts/power_breakdown.py $(POWER_RUNS) --vcd $(POWER_DIR)/workload.vcd \
	  --sim-log $(POWER_DIR)/workload.log --out $(POWER_DIR)/breakdown.rst --csv $(POWER_DIR)/banks.csv \
	  || { echo "power-breakdown: FAIL"; exit 1; }; \
	rm -f $(POWER_DIR)/workload.vcd; \
	echo "power-breakdown: $(elapsed) s"; \
	echo "power-breakdown: PASS, $(POWER_DIR)/breakdown.rst"
