# =============================================================================
# reset_window.mk : the core reset of reset_core_s8 with its branch in L2
# =============================================================================

# reset_core_s8 catches a lane whose L2 valid bit misses rst_n only because the
# reset of its section lane falls in the one clk cycle in which L2 holds the
# last epoch of branch 7 of channel 0's window (tag 0). The idle count before
# that reset was set from simulation. The locked testbench on the RTL at
# SURVIVORS = 8 with reset_window_monitor as a second top prints L2 at each
# fall of the lane's reset, and scripts/reset_window_check.py judges the one
# of section lane. L2's valid bit alone is set a few cycles before and after
# as well, with other branches, which the fault passes unseen, so the check
# wants the branch, tag and epoch too.
#
# The case is judged on the monitor's figures and a whole run only: in poppy's
# four-state run its coasted window of channel 0 after that reset reads window
# words that were never written and gives unknown commands (Baryte-TRK
# integration notes, section 8.1), so its bench verdict comes from the sign-off
# bench.
RESET_WINDOW_DIR     ?= $(BUILD_DIR)/hazards/reset_window
RESET_WINDOW_CASE    ?= reset_core_s8
RESET_WINDOW_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_baryte8)"))["files"]))')
RESET_WINDOW_DEFINES := $(shell python3 -c 'import json; \
  print(" ".join("+define+" + k + "=" + v for k, v in (json.load(open("$(DESIGN_baryte8)")).get("defines") or {}).items()))')
RESET_WINDOW_PERIOD  := $(call design_period,$(DESIGN_baryte8))

# The bad input: a copy of the case whose reset of section lane falls
# RESET_WINDOW_MOVE link cycles later (earlier when negative)
RESET_WINDOW_MOVE    ?= -2
RESET_WINDOW_BAD_DIR ?= $(RESET_WINDOW_DIR)/bad

# $(call reset_window_sim,FOLDER,LOG): the case of FOLDER/tests/cases, run in FOLDER
reset_window_sim = ( cd $(1) && $(CHECKS_SIM) $(RESET_WINDOW_DEFINES) $(abspath $(RESET_WINDOW_RTL) tb/baryte_tb.sv \
                   tests/reset_window_monitor.sv) --top baryte_tb --top reset_window_monitor \
                   +test=$(RESET_WINDOW_CASE) +period_ns=$(RESET_WINDOW_PERIOD) > $(abspath $(2)) 2>&1 )

.PHONY: reset-window reset-window-bad

reset-window:
	@mkdir -p $(RESET_WINDOW_DIR)
	@$(call require,reset-window,$(CHECKS_MODELS) $(RESET_WINDOW_RTL) tb/baryte_tb.sv tests/reset_window_monitor.sv \
	  tests/cases/$(RESET_WINDOW_CASE)/stim.hex tests/cases/$(RESET_WINDOW_CASE)/expect.hex)
	@test -n "$(RESET_WINDOW_DEFINES)" || { echo "reset-window: FAIL, no defines in $(DESIGN_baryte8)"; exit 1; }
	@echo "reset-window: $(RESET_WINDOW_CASE) on the RTL with $(RESET_WINDOW_DEFINES)"
	@start=$$(date +%s%N); status=0; \
	$(call reset_window_sim,.,$(RESET_WINDOW_DIR)/$(RESET_WINDOW_CASE).log) || status=$$?; \
	echo "reset-window: exit status $$status, $(elapsed) s"; \
	python3 scripts/reset_window_check.py judge $(RESET_WINDOW_DIR)/$(RESET_WINDOW_CASE).log --case $(RESET_WINDOW_CASE) \
	  || { echo "reset-window: FAIL"; exit 1; }; \
	echo "reset-window: PASS"

# The check must fail on the copy with the reset moved, and for the L2 state
reset-window-bad:
	@rm -rf $(RESET_WINDOW_BAD_DIR)
	@mkdir -p $(RESET_WINDOW_BAD_DIR)/tests/cases
	@$(call require,reset-window-bad,$(CHECKS_MODELS) $(RESET_WINDOW_RTL) tb/baryte_tb.sv tests/reset_window_monitor.sv)
	@python3 scripts/reset_window_check.py move $(RESET_WINDOW_CASE) --out $(RESET_WINDOW_BAD_DIR)/tests/cases \
	  --cycles=$(RESET_WINDOW_MOVE)
	@start=$$(date +%s%N); status=0; \
	$(call reset_window_sim,$(RESET_WINDOW_BAD_DIR),$(RESET_WINDOW_BAD_DIR)/$(RESET_WINDOW_CASE).log) || status=$$?; \
	echo "reset-window-bad: exit status $$status, $(elapsed) s"
	@if python3 scripts/reset_window_check.py judge $(RESET_WINDOW_BAD_DIR)/$(RESET_WINDOW_CASE).log \
	     --case $(RESET_WINDOW_CASE) > $(RESET_WINDOW_BAD_DIR)/judge.txt; then \
	  cat $(RESET_WINDOW_BAD_DIR)/judge.txt; echo "reset-window-bad: FAIL, the moved reset passed"; exit 1; fi
	@cat $(RESET_WINDOW_BAD_DIR)/judge.txt
	@test $$(grep -c ': FAIL, ' $(RESET_WINDOW_BAD_DIR)/judge.txt) -eq 1 \
	  && grep -q ': FAIL, L2 holds ' $(RESET_WINDOW_BAD_DIR)/judge.txt \
	  || { echo "reset-window-bad: FAIL, the copy failed for another reason"; exit 1; }
	@echo "reset-window-bad: PASS, the reset moved by $(RESET_WINDOW_MOVE) link cycles was found"
