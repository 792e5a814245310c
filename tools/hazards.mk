# =============================================================================
# hazards.mk : eight-survivor lane hazards in the locked testbench
# =============================================================================

# The locked testbench on the RTL at SURVIVORS = 8 with hazard_monitor as a
# second top. The monitor counts idle slot turns per lane run, context word 511
# accesses, walks over nibble 7, decision words and dropped samples, and
# scripts/hazard_check.py judges them against the model.
HAZARDS_DIR    ?= $(BUILD_DIR)/hazards
HAZARDS_CASES  ?= workload_s8 coast_s8 overrun_s8
HAZARDS_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_baryte8)"))["files"]))')

# overrun_s8 is judged on its monitor figures only. Its coasted one-epoch windows
# read window words that were never written, and the simulator's four-state
# multiply by a zero gain turns them into unknown commands (as for overrun at
# four survivors). Its bench verdict comes from the sign-off bench.
HAZARDS_BENCH_ELSEWHERE ?= overrun_s8

.PHONY: hazards hazards-bad

hazards:
	@mkdir -p $(HAZARDS_DIR)
	@$(call require,hazards,$(CHECKS_MODELS) $(HAZARDS_RTL) tb/baryte_tb.sv tests/hazard_monitor.sv)
	@start=$$(date +%s%N); failed=0; \
	for name in $(HAZARDS_CASES); do \
	  test -d tests/cases/$$name || { echo "hazards: FAIL, tests/cases/$$name is missing"; failed=$$((failed + 1)); continue; }; \
	  log=$(HAZARDS_DIR)/$$name.log; status=0; \
	  $(CHECKS_SIM) +define+BARYTE_SURVIVORS=8 $(HAZARDS_RTL) tb/baryte_tb.sv tests/hazard_monitor.sv \
	    --top baryte_tb --top hazard_monitor +test=$$name +period_ns=8.5 > $$log 2>&1 || status=$$?; \
	  echo "hazards: $$name exit status $$status"; \
	  allow=; case " $(HAZARDS_BENCH_ELSEWHERE) " in *" $$name "*) allow=--allow-bench-fail;; esac; \
	  python3 scripts/hazard_check.py $$log --case $$name $$allow || failed=$$((failed + 1)); \
	done; \
	echo "hazards: $(elapsed) s"; \
	test $$failed -eq 0 && echo "hazards: PASS" || { echo "hazards: FAIL, $$failed cases"; exit 1; }

# The checks must fail on a lane that never stalls and on a burst without drops
hazards-bad:
	@mkdir -p $(HAZARDS_DIR)/bad
	@$(call require,hazards-bad,$(HAZARDS_DIR)/coast_s8.log $(HAZARDS_DIR)/overrun_s8.log)
	@sed -E 's/^(hazard: run [0-9]+ starts 496 .*) idle_turns [0-9]+ stall_turns [0-9]+ (.*) slots.*/\1 idle_turns 0 stall_turns 0 \2 slots 0 0 0 0 0 0 0 0 0 0/' \
	  $(HAZARDS_DIR)/coast_s8.log > $(HAZARDS_DIR)/bad/coast_s8.log
	@grep '^hazard: drop channel 31 ' -v $(HAZARDS_DIR)/overrun_s8.log > $(HAZARDS_DIR)/bad/overrun_s8.log
	@if python3 scripts/hazard_check.py $(HAZARDS_DIR)/bad/coast_s8.log --case coast_s8; then \
	  echo "hazards-bad: FAIL, a lane with no idle slot turns passed"; exit 1; fi
	@if python3 scripts/hazard_check.py $(HAZARDS_DIR)/bad/overrun_s8.log --case overrun_s8 --allow-bench-fail; then \
	  echo "hazards-bad: FAIL, a burst with no dropped samples passed"; exit 1; fi
	@echo "hazards-bad: PASS, both bad logs failed"
