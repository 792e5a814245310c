# =============================================================================
# checks.mk : scan, MBIST, reset, figure and pad order checks
# =============================================================================

CHECKS_DIR      ?= $(BUILD_DIR)/checks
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
                   $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

# Four-state, zero delay, kit cell models without timing; the SRAM models'
# FUNCTIONAL branch leaves out their timing checks
CHECKS_SIM       = poppy sim -nospecify +define+FUNCTIONAL --threads $(CHECKS_THREADS) \
                   --build-threads $(CHECKS_THREADS) $(CHECKS_MODELS)

# Elapsed seconds since $$start, and a failure for each missing input file
elapsed = $$(awk -v from=$$start -v to=$$(date +%s%N) 'BEGIN { printf "%.1f", (to - from) / 1e9 }')
require = for file in $(2); do test -f $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done

.PHONY: scan-sim scan-sim-cut mbist-sim xcheck-sim figures check-floorplan-swap own-checks

# =============================================================================
# Scan shift through every chain
# =============================================================================

SCAN_DIR        ?= $(CHECKS_DIR)/scan
SCAN_FLOW_LOG   ?= $(LEVEL_DIR)/place/run.log
SCAN_CUT        ?= 3:500

scan-sim:
	@mkdir -p $(SCAN_DIR)
	@$(call require,scan-sim,$(CHECKS_MODELS) $(CHECKS_NETLIST))
	@echo "scan-sim: $(CHECKS_NETLIST)"
	@start=$$(date +%s%N); traced=0; status=0; judged=0; \
	python3 scripts/scan_chains.py $(CHECKS_NETLIST) --report $(SCAN_DIR)/chains.txt \
	  --plusargs $(SCAN_DIR)/chains.args $(if $(wildcard $(SCAN_FLOW_LOG)),--flow-log $(SCAN_FLOW_LOG)) || traced=1; \
	$(CHECKS_SIM) $(CHECKS_NETLIST) tests/scan_shift_tb.sv --top scan_shift_tb \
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
# MBIST over SPI, clean and with one stuck read data bit in u_ctx2
# =============================================================================

MBIST_DIR       ?= $(CHECKS_DIR)/mbist
MBIST_PASS      := 00010000
MBIST_CTX2_FAIL := 00000010

mbist-sim:
	@mkdir -p $(MBIST_DIR)
	@$(call require,mbist-sim,$(CHECKS_MODELS) $(CHECKS_NETLIST))
	@echo "mbist-sim: $(CHECKS_NETLIST)"
	@start=$$(date +%s%N); failed=0; \
	for run in clean fault; do \
	  status=0; \
	  if [ $$run = clean ]; then args="+expect=$(MBIST_PASS)"; else args="+define+MBIST_FAULT +expect=$(MBIST_CTX2_FAIL)"; fi; \
	  $(CHECKS_SIM) $(CHECKS_NETLIST) tests/mbist_tb.sv --top mbist_tb $$args > $(MBIST_DIR)/$$run.log 2>&1 || status=$$?; \
	  grep '^mbist: [A-Z]' $(MBIST_DIR)/$$run.log | grep -v 'PASS$$\|FAIL$$' || true; \
	  python3 scripts/sim_verdict.py $(MBIST_DIR)/$$run.log --prefix mbist --status $$status --name "$$run run" || failed=1; \
	done; \
	echo "mbist-sim: $(elapsed) s"; \
	if [ $$failed -ne 0 ]; then echo "mbist-sim: FAIL"; exit 1; fi; \
	echo "mbist-sim: PASS"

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
	grep '^xcheck: [a-z]' $(XCHECK_DIR)/sim.log | grep -v '^xcheck: at ' || true; \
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
FIGURES_MODES        := func shift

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
	python3 scripts/layout_figures.py --def $(CHECKS_DEF) --spare-prefix $(FIGURES_SPARE_PREFIX) \
	  --output-clocks cmd_clk --table $(FIGURES_DIR)/figures.txt $$reports || failed=1; \
	echo "figures: $(elapsed) s"; \
	if [ $$failed -ne 0 ]; then echo "figures: FAIL"; exit 1; fi; \
	echo "figures: PASS"

# =============================================================================
# Pad order on a copy with two pads swapped
# =============================================================================

PAD_SWAP        ?= u_pad_spi_mosi u_pad_spi_miso
PAD_SWAP_DIR    ?= $(CHECKS_DIR)/pad_swap

# The floorplan check must fail on the copy, and for the pad order. It runs
# the check's command, not its target, which would remake the layout.
check-floorplan-swap:
	@mkdir -p $(PAD_SWAP_DIR)
	@$(call require,check-floorplan-swap,$(PLACED_DEF) $(FLOORPLAN_DIR)/floorplan.def doc/pad_order.rst)
	@python3 scripts/pad_order.py --def $(PLACED_DEF) --swap $(PAD_SWAP) --swapped-def $(PAD_SWAP_DIR)/placed.def
	@if $(CHECK_FLOORPLAN) $(PAD_SWAP_DIR)/placed.def > $(PAD_SWAP_DIR)/check.log 2>&1; then \
	  echo "check-floorplan-swap: FAIL, the swapped pads were not found"; exit 1; \
	fi
	@grep '^FAULT pad order: $(firstword $(PAD_SWAP)) ' $(PAD_SWAP_DIR)/check.log \
	  || { tail -n 5 $(PAD_SWAP_DIR)/check.log; echo "check-floorplan-swap: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-floorplan-swap: PASS, the swapped pads were found"

# =============================================================================
# All of them
# =============================================================================

OWN_CHECKS := scan-sim mbist-sim xcheck-sim figures check-floorplan-swap

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
