# =============================================================================
# hazards.mk : lane hazards of Baryte-TRK8, ID and memory reach of Baryte-TRK-C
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

# =============================================================================
# Baryte-TRK-C: the ID read and the reach of its smaller memories
# =============================================================================

# These targets run on the part's RTL, defines and simulation models
# (PART=baryte_c); called for another part, they call themselves with it. The
# memory reach runs coast_c: workload_c reads no decision word (no channel has
# the 32 windows of a walk), nor word 255 of the fifth context SRAM.
REACH_PART      := baryte_c
REACH_DIR       ?= $(BUILD_DIR)/reach
REACH_CASE      ?= coast_c
REACH_PERIOD    := 8.5

# spi_c on the part's RTL built with BARYTE_BASE_LAYERS=4 in place of 5, whose
# ID reads 0x42540404, must fail on each of its ID reads and on nothing else,
# after the same run on the part's own defines has passed. Both runs start the
# registers at 0: in four states, spi_c's windows read words never written and
# give unknown commands (as overrun does), on Baryte-TRK's RTL as well.
ID_BAD_DIR      ?= $(REACH_DIR)/id_bad
ID_BAD_CASE     ?= spi_c
ID_BAD_GOT      := 42540404
ID_BAD_EXPECTED := 42540504
ID_BAD_SIM       = $(CHECKS_SIM) --x-initial 0

.PHONY: id-bad memory-reach memory-reach-bad

ifneq ($(PART),$(REACH_PART))

id-bad memory-reach memory-reach-bad:
	@$(MAKE) --no-print-directory PART=$(REACH_PART) $@

else

ID_BAD_DEFINES  := $(filter-out +define+BARYTE_BASE_LAYERS=%,$(SIM_DEFINES)) +define+BARYTE_BASE_LAYERS=4

id-bad:
	@mkdir -p $(ID_BAD_DIR)
	@$(call require,id-bad,$(CHECKS_MODELS) $(RTL_FILES) tb/baryte_tb.sv tests/cases/$(ID_BAD_CASE)/stim.hex)
	@test "$(filter +define+BARYTE_BASE_LAYERS=%,$(SIM_DEFINES))" = "+define+BARYTE_BASE_LAYERS=5" \
	  || { echo "id-bad: FAIL, the part's defines hold no BARYTE_BASE_LAYERS=5: $(SIM_DEFINES)"; exit 1; }
	@start=$$(date +%s%N); status=0; log=$(ID_BAD_DIR)/$(ID_BAD_CASE).part.log; \
	echo "id-bad: $(ID_BAD_CASE) on the RTL with $(SIM_DEFINES)"; \
	$(ID_BAD_SIM) $(SIM_DEFINES) $(RTL_FILES) tb/baryte_tb.sv --top baryte_tb +test=$(ID_BAD_CASE) \
	  +period_ns=$(REACH_PERIOD) > $$log 2>&1 || status=$$?; \
	echo "id-bad: exit status $$status, $(elapsed) s"; \
	grep '^SUMMARY' $$log || true; \
	if [ $$status -ne 0 ] || [ $$(grep -c '^BENCH PASS$$' $$log) -ne 1 ] || grep -q '^BENCH FAIL\|^ERROR' $$log; then \
	  grep '^ERROR' $$log | head -5; echo "id-bad: FAIL, the case does not pass on the part's own defines"; exit 1; fi
	@start=$$(date +%s%N); status=0; log=$(ID_BAD_DIR)/$(ID_BAD_CASE).log; \
	echo "id-bad: $(ID_BAD_CASE) on the RTL with $(ID_BAD_DEFINES)"; \
	$(ID_BAD_SIM) $(ID_BAD_DEFINES) $(RTL_FILES) tb/baryte_tb.sv --top baryte_tb +test=$(ID_BAD_CASE) \
	  +period_ns=$(REACH_PERIOD) > $$log 2>&1 || status=$$?; \
	echo "id-bad: exit status $$status, $(elapsed) s"; \
	reads=$$(grep -c '^04000000$(ID_BAD_EXPECTED)$$' tests/cases/$(ID_BAD_CASE)/stim.hex || true); \
	found=$$(grep -c '^ERROR at [0-9.]* ns: SPI read [0-9]* of address 0* mismatch: got $(ID_BAD_GOT) expected $(ID_BAD_EXPECTED) mask ffffffff$$' $$log || true); \
	summary=$$(grep '^SUMMARY test=$(ID_BAD_CASE): ' $$log || true); \
	echo "$${summary:-id-bad: no summary}"; \
	grep '^ERROR' $$log | head -5 || true; \
	commands=$$(echo "$$summary" | sed -n 's/^SUMMARY [^:]*: \([0-9]*\) of \([0-9]*\) commands, 0 command errors, .*/\1 \2/p'); \
	read_errors=$$(echo "$$summary" | sed -n 's/.* \([0-9]*\) read errors, .*/\1/p'); \
	errors=$$(echo "$$summary" | sed -n 's/.* \([0-9]*\) errors, [0-9]* ns$$/\1/p'); \
	if [ "$$reads" -lt 1 ]; then echo "id-bad: FAIL, $(ID_BAD_CASE) holds no ID read of 0x$(ID_BAD_EXPECTED)"; exit 1; fi; \
	if ! grep -q '^BENCH FAIL$$' $$log || grep -q '^BENCH PASS$$' $$log; then \
	  echo "id-bad: FAIL, the case did not fail on the build that reads 0x$(ID_BAD_GOT)"; exit 1; fi; \
	if [ -z "$$commands" ] || [ "$${commands% *}" != "$${commands#* }" ]; then \
	  echo "id-bad: FAIL, the run did not give all its commands without error"; exit 1; fi; \
	if [ "$$found" != "$$reads" ] || [ "$$read_errors" != "$$reads" ] || [ "$$errors" != "$$reads" ]; then \
	  echo "id-bad: FAIL, $$found of $$reads ID reads failed, $${read_errors:-no} read errors and $${errors:-no} errors in all"; \
	  exit 1; fi; \
	echo "id-bad: PASS, the case failed on its $$reads ID reads (0x$(ID_BAD_GOT) against 0x$(ID_BAD_EXPECTED)) and on nothing else"

# The locked testbench on the part's RTL with memory_reach_monitor as a second
# top: context word 255 at the pins of each 256-word context SRAM and decision
# nibble 3 on the 16-bit traceback SRAMs, judged by scripts/memory_reach_check.py
memory-reach:
	@mkdir -p $(REACH_DIR)
	@$(call require,memory-reach,$(CHECKS_MODELS) $(RTL_FILES) tb/baryte_tb.sv tests/memory_reach_monitor.sv)
	@test -d tests/cases/$(REACH_CASE) || { echo "memory-reach: FAIL, tests/cases/$(REACH_CASE) is missing"; exit 1; }
	@echo "memory-reach: $(REACH_CASE) on the RTL with $(SIM_DEFINES)"
	@start=$$(date +%s%N); status=0; log=$(REACH_DIR)/$(REACH_CASE).log; \
	$(CHECKS_SIM) $(SIM_DEFINES) $(RTL_FILES) tb/baryte_tb.sv tests/memory_reach_monitor.sv \
	  --top baryte_tb --top memory_reach_monitor +test=$(REACH_CASE) +period_ns=$(REACH_PERIOD) > $$log 2>&1 \
	  || status=$$?; \
	echo "memory-reach: exit status $$status, $(elapsed) s"; \
	grep -h '^SUMMARY\|^FIGURE burst_cycles' $$log || true; \
	python3 scripts/memory_reach_check.py $$log --case $(REACH_CASE) \
	  && test $$status -eq 0 || { echo "memory-reach: FAIL"; exit 1; }; \
	echo "memory-reach: PASS"

# The judge must fail on the log with the writes of word 255 on one context
# SRAM zeroed (at its pins and in the core alike), and on the log with the
# reads of a nonzero nibble 3 zeroed on both traceback SRAMs
memory-reach-bad:
	@mkdir -p $(REACH_DIR)/bad
	@$(call require,memory-reach-bad,$(REACH_DIR)/$(REACH_CASE).log)
	@sed -E 's/^(reach: context macro 4 word 255 reads [0-9]+) writes [0-9]+(, core address 255 reads [0-9]+) writes [0-9]+/\1 writes 0\2 writes 0/' \
	  $(REACH_DIR)/$(REACH_CASE).log > $(REACH_DIR)/bad/context.log
	@sed -E 's/^(reach: traceback macro [0-9]+ writes [0-9]+ nibble 3 nonzero [0-9]+, reads [0-9]+ nibble 3 nonzero) [0-9]+, nibble 3 as written [0-9]+,/\1 0, nibble 3 as written 0,/' \
	  $(REACH_DIR)/$(REACH_CASE).log > $(REACH_DIR)/bad/traceback.log
	@test $$(diff $(REACH_DIR)/$(REACH_CASE).log $(REACH_DIR)/bad/context.log | grep -c '^>') -eq 1 \
	  && test $$(diff $(REACH_DIR)/$(REACH_CASE).log $(REACH_DIR)/bad/traceback.log | grep -c '^>') -eq 2 \
	  || { echo "memory-reach-bad: FAIL, the monitor lines were not changed"; exit 1; }
	@if python3 scripts/memory_reach_check.py $(REACH_DIR)/bad/context.log --case $(REACH_CASE) \
	     > $(REACH_DIR)/bad/context.txt; then \
	  echo "memory-reach-bad: FAIL, a context SRAM without writes of word 255 passed"; exit 1; fi
	@grep '^memory-reach: $(REACH_CASE): FAIL, context macro 4: word 255 not both read and written' $(REACH_DIR)/bad/context.txt \
	  || { cat $(REACH_DIR)/bad/context.txt; echo "memory-reach-bad: FAIL, the context log failed for another reason"; exit 1; }
	@if python3 scripts/memory_reach_check.py $(REACH_DIR)/bad/traceback.log --case $(REACH_CASE) \
	     > $(REACH_DIR)/bad/traceback.txt; then \
	  echo "memory-reach-bad: FAIL, traceback SRAMs without reads of nibble 3 passed"; exit 1; fi
	@grep '^memory-reach: $(REACH_CASE): FAIL, no decision word with a nonzero nibble 3 read' $(REACH_DIR)/bad/traceback.txt \
	  || { cat $(REACH_DIR)/bad/traceback.txt; echo "memory-reach-bad: FAIL, the traceback log failed for another reason"; exit 1; }
	@echo "memory-reach-bad: PASS, both bad logs failed"

endif
