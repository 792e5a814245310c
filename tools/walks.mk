# =============================================================================
# walks.mk : survivor indices of the traceback walks, on the RTL and netlists
# =============================================================================

# walks runs the part's walk case (walk, walk_s8, walk_c) in the locked
# testbench with tests/walk_monitor.sv as a second top, on the part's RTL with
# its defines, and scripts/walk_check.py judges the log: a clean bench pass,
# no unknown step, every index taken at the start, inside and at the last step
# of a walk, and the counts equal to the model's. WALK_ON=synth runs the
# part's synthesized netlist instead and WALK_ON=netlist its final netlist,
# in four states from unknown registers and memories as on the RTL (the case's
# coasted windows read only words that its full windows wrote). walks-netlist
# runs both. clk runs at CLK_PERIOD_NS (the grade's
# period in the sign-off's own checks), else at the part's first grade's.
WALKS_DIR     ?= $(CHECKS_DIR)/walks
WALK_ON       ?= rtl
WALK_CASE     ?= walk$(CASE_SUFFIX)
WALK_PERIOD   ?= $(or $(CLK_PERIOD_NS),$(call design_period,$(DESIGN_$(firstword $(GRADES)))))
WALK_LAYERS    = $(shell python3 -c 'import json; print((json.load(open("$(DESIGN_JSON)")).get("defines") or {}).get("BARYTE_BASE_LAYERS", ""))')
WALK_SURVIVORS = $(shell python3 -c 'import json; print((json.load(open("$(DESIGN_JSON)")).get("defines") or {}).get("BARYTE_SURVIVORS", 4))')
WALK_ARGS      = --survivors $(WALK_SURVIVORS) --period $(WALK_PERIOD) \
                 --base-layers $(or $(WALK_LAYERS),$(shell python3 -c 'import sys; sys.path.insert(0, "model"); from registers import BASE_LAYERS; print(BASE_LAYERS)'))

# The nets that the monitor reads in a netlist
WALK_NETS     := u_traceback.arriving u_traceback.survivor u_traceback.use_step

.PHONY: walks walks-netlist walks-bad walks-copy-bad

walks-netlist:
	@status=0; \
	$(MAKE) --no-print-directory walks WALK_ON=synth || status=1; \
	$(MAKE) --no-print-directory walks WALK_ON=netlist || status=1; \
	test $$status -eq 0 && echo "walks-netlist: PASS" || { echo "walks-netlist: FAIL"; exit 1; }

walks:
	@mkdir -p $(WALKS_DIR)
	@test -d tests/cases/$(WALK_CASE) || { echo "walks: FAIL, tests/cases/$(WALK_CASE) is missing"; exit 1; }
	@case "$(WALK_ON)" in rtl|synth|netlist) ;; *) echo "walks: FAIL, WALK_ON is rtl, synth or netlist: $(WALK_ON)"; exit 1;; esac
	@netlist=$(if $(filter synth,$(WALK_ON)),$(SYNTH_NETLIST),$(FINAL_NETLIST)); \
	if [ "$(WALK_ON)" != rtl ]; then \
	  $(call require,walks,$(CHECKS_MODELS) $$netlist tb/baryte_tb.sv tests/walk_monitor.sv); \
	  for net in $(WALK_NETS); do \
	    grep -q "u_core\.$$net\[" $$netlist || { echo "walks: FAIL, $$netlist holds no $$net"; exit 1; }; \
	  done; \
	  design="+define+WALK_NETLIST $$netlist"; source="$$netlist"; \
	else \
	  $(call require,walks,$(CHECKS_MODELS) $(RTL_FILES) tb/baryte_tb.sv tests/walk_monitor.sv); \
	  design="$(SIM_DEFINES) $(RTL_FILES)"; source="the RTL$(if $(SIM_DEFINES), with $(SIM_DEFINES))"; \
	fi; \
	echo "walks: $(WALK_CASE) on $$source, clk at $(WALK_PERIOD) ns"; \
	start=$$(date +%s%N); status=0; log=$(WALKS_DIR)/$(WALK_CASE).$(WALK_ON).$(WALK_PERIOD).log; \
	$(CHECKS_SIM) $$design tb/baryte_tb.sv tests/walk_monitor.sv --top baryte_tb --top walk_monitor \
	  +test=$(WALK_CASE) +period_ns=$(WALK_PERIOD) > $$log 2>&1 || status=$$?; \
	echo "walks: exit status $$status, $(elapsed) s"; \
	grep -h '^SUMMARY' $$log || true; \
	python3 scripts/walk_check.py $$log --case $(WALK_CASE) $(WALK_ARGS) && test $$status -eq 0 \
	  || { echo "walks: FAIL"; exit 1; }; \
	echo "walks: PASS"

# The judge must fail on the cases of release 6.0 at four survivors, where no
# walk passes survivor 3: the model's counts over all of them, and the monitor
# on coast, the only one of them whose channels reach the 32 windows of a walk.
# Each must fail on the three counts of index 3, and on nothing but counts of
# zero (coast's walks also never start at index 2).
WALKS_BAD_CASES := workload spi errors overrun gains mbist reset_core reset_link reset_spi coast active random \
                   mbist_refuse mbist_restart
WALKS_BAD_RUN   := coast
WALKS_BAD_WANT  := no walk takes nibble 3 at its (start|inside|last)$$
WALKS_BAD_ZERO  := : FAIL, no walk takes nibble [0-7] at its (start|inside|last)$$
# $(call walks_bad_only,JUDGED): the three failures of index 3 and only zero counts
walks_bad_only = test "$$(grep ': FAIL, ' $(1) | grep -c -E '$(WALKS_BAD_WANT)')" = 3 \
                 && test "$$(grep ': FAIL, ' $(1) | grep -v -c -E '$(WALKS_BAD_ZERO)')" = 0

walks-bad:
	@mkdir -p $(WALKS_DIR)/bad
	@$(call require,walks-bad,$(CHECKS_MODELS) $(RTL_FILES) tb/baryte_tb.sv tests/walk_monitor.sv)
	@test "$(WALK_SURVIVORS)" = 4 || { echo "walks-bad: FAIL, runs at four survivors only (PART=baryte)"; exit 1; }
	@start=$$(date +%s%N); \
	if python3 scripts/walk_check.py $(WALKS_BAD_CASES:%=--case %) $(WALK_ARGS) --model-only \
	     > $(WALKS_DIR)/bad/model.txt 2>&1; then \
	  cat $(WALKS_DIR)/bad/model.txt; echo "walks-bad: FAIL, the model's counts over the 6.0 cases passed"; exit 1; fi; \
	cat $(WALKS_DIR)/bad/model.txt; \
	$(call walks_bad_only,$(WALKS_DIR)/bad/model.txt) \
	  || { echo "walks-bad: FAIL, the model's counts failed for another reason"; exit 1; }; \
	echo "walks-bad: model over $(words $(WALKS_BAD_CASES)) cases, $(elapsed) s"
	@start=$$(date +%s%N); status=0; log=$(WALKS_DIR)/bad/$(WALKS_BAD_RUN).log; \
	echo "walks-bad: $(WALKS_BAD_RUN) on the RTL"; \
	$(CHECKS_SIM) $(SIM_DEFINES) $(RTL_FILES) tb/baryte_tb.sv tests/walk_monitor.sv --top baryte_tb --top walk_monitor \
	  +test=$(WALKS_BAD_RUN) +period_ns=$(WALK_PERIOD) > $$log 2>&1 || status=$$?; \
	echo "walks-bad: exit status $$status, $(elapsed) s"; \
	grep -h '^SUMMARY\|^BENCH' $$log || true; \
	if python3 scripts/walk_check.py $$log --case $(WALKS_BAD_RUN) $(WALK_ARGS) > $(WALKS_DIR)/bad/$(WALKS_BAD_RUN).txt; then \
	  cat $(WALKS_DIR)/bad/$(WALKS_BAD_RUN).txt; echo "walks-bad: FAIL, the monitor's counts on $(WALKS_BAD_RUN) passed"; exit 1; fi; \
	cat $(WALKS_DIR)/bad/$(WALKS_BAD_RUN).txt; \
	test $$status -eq 0 && grep -q '^BENCH PASS$$' $$log \
	  && $(call walks_bad_only,$(WALKS_DIR)/bad/$(WALKS_BAD_RUN).txt) \
	  || { echo "walks-bad: FAIL, the run of $(WALKS_BAD_RUN) failed for another reason"; exit 1; }
	@echo "walks-bad: PASS, the model's and the monitor's counts failed on index 3, and on nothing but counts of zero"

# The walk cases must fail on a copy of the RTL whose walk takes nibble 0 in
# place of nibble SURVIVORS - 1, at four survivors (walk) and at eight
# (walk_s8): each run ends in BENCH FAIL on command errors, with every command
# given and no other error. The copy is written in WALKS_DIR/copy; the sources
# stay as they are.
WALKS_COPY_DIR  := $(WALKS_DIR)/copy
WALKS_COPY_LINE := assign nibble = word[4*survivor +: 4];
WALKS_COPY_NEW  := assign nibble = (survivor == 3'(baryte_pkg::SURVIVORS - 1)) ? word[3:0] : word[4*survivor +: 4];
WALKS_COPY_RUNS := walk: walk_s8:+define+BARYTE_SURVIVORS=8
RTL_FILES_baryte = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_baryte)"))["files"]))')

walks-copy-bad:
	@rm -rf $(WALKS_COPY_DIR)
	@mkdir -p $(WALKS_COPY_DIR)/rtl
	@$(call require,walks-copy-bad,$(CHECKS_MODELS) $(RTL_FILES_baryte) tb/baryte_tb.sv)
	@cp $(RTL_FILES_baryte) $(WALKS_COPY_DIR)/rtl/
	@python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	  open(path, "w").write(text.replace("  " + old + "\n", "  " + new + "\n"))' \
	  $(WALKS_COPY_DIR)/rtl/traceback.sv "$(WALKS_COPY_LINE)" "$(WALKS_COPY_NEW)"
	@test "$$(diff rtl/traceback.sv $(WALKS_COPY_DIR)/rtl/traceback.sv | grep -c '^>')" = 1 \
	  || { echo "walks-copy-bad: FAIL, the copy's walk was not changed"; exit 1; }
	@diff rtl/traceback.sv $(WALKS_COPY_DIR)/rtl/traceback.sv | grep '^[<>]' || true
	@start=$$(date +%s%N); failed=0; \
	for run in $(WALKS_COPY_RUNS); do \
	  name=$${run%%:*}; define=$${run#*:}; log=$(WALKS_COPY_DIR)/$$name.log; status=0; \
	  test -d tests/cases/$$name || { echo "walks-copy-bad: FAIL, tests/cases/$$name is missing"; failed=1; continue; }; \
	  $(CHECKS_SIM) $$define $(addprefix $(WALKS_COPY_DIR)/rtl/,$(notdir $(RTL_FILES_baryte))) tb/baryte_tb.sv \
	    --top baryte_tb +test=$$name +period_ns=$(call design_period,$(DESIGN_baryte)) > $$log 2>&1 || status=$$?; \
	  summary=$$(grep "^SUMMARY test=$$name: " $$log || true); \
	  echo "walks-copy-bad: $$name exit status $$status: $${summary:-no summary}"; \
	  grep '^ERROR' $$log | head -3 || true; \
	  counts=$$(echo "$$summary" | sed -n 's/^SUMMARY [^:]*: \([0-9]*\) of \([0-9]*\) commands, \([0-9]*\) command errors, [0-9]* cut off, [0-9]* SPI reads, \([0-9]*\) read errors, [0-9]* irq checks, \([0-9]*\) output errors, \([0-9]*\) errors, .*/\1 \2 \3 \4 \5 \6/p'); \
	  set -- $$counts; \
	  if [ $$# -ne 6 ]; then echo "walks-copy-bad: FAIL, $$name gave no summary"; failed=1; \
	  elif ! grep -q '^BENCH FAIL$$' $$log || grep -q '^BENCH PASS$$' $$log; then \
	    echo "walks-copy-bad: FAIL, $$name passed on the copy"; failed=1; \
	  elif [ "$$1" != "$$2" ] || [ "$$3" -eq 0 ] || [ "$$4" -ne 0 ] || [ "$$6" -ne "$$3" ]; then \
	    echo "walks-copy-bad: FAIL, $$name failed for another reason"; failed=1; \
	  else \
	    echo "walks-copy-bad: $$name failed on $$3 of its $$2 commands"; \
	  fi; \
	done; \
	echo "walks-copy-bad: $(elapsed) s"; \
	test $$failed -eq 0 || exit 1
	@echo "walks-copy-bad: PASS, both walk cases failed on the copy"
