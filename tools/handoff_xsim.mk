# =============================================================================
# handoff_xsim.mk : four-state bench runs of the hand-off netlist after MBIST
# =============================================================================

# The SRAM models start unknown. A coasted window (closed early, or damaged by
# a lost or skipped frame) still fetches all ten words of its 20 epochs, and an
# epoch whose sample never arrived reads a half word that was never written
# since power-up; its update multiplies the unknown error by the zero gain,
# which poppy's four-state run leaves unknown in the RTL and in the netlist's
# gates alike, and the window's command goes out with unknown bytes (Baryte-TRK
# integration notes, section 8.1). An MBIST run writes every word of all nine
# SRAMs and leaves them at zero. The hand-off netlist is taken where it exists,
# else the final netlist, as by handoff-sims, and clk runs at the period of the
# part's first speed grade.
#
# handoff-xsim runs every case of the part on its hand-off netlist in the
# locked testbench: the bench cases of each grade's design description and the
# cases of bench-extra, at the grade's clk period (a later grade runs only its
# own NAME_125 forms, the others being the same), as XSIM_RUNS lists them in
# CASE:PERIOD pairs. Each runs behind an MBIST run over SPI (scripts/mbist_first.py
# writes the copy, in XSIM_DIR/after_mbist/tests/cases, where it runs), with
# window_read_watch of tests/window_reads.sv bound into the window SRAMs, and
# scripts/window_x_check.py judges each log: a clean bench pass, no unknown
# window read. handoff-xsim-bad runs the cases as committed, started without
# MBIST, and must see every one fail on unknown outputs and unknown window
# reads (XSIM_CASES, at the first grade's period). XSIM_NETLIST names another netlist; XSIM_RTL=1 runs the part's RTL in
# place of a netlist, with window_reads_rtl naming the windows that read
# unknown words.
XSIM_DIR      ?= $(CHECKS_DIR)/handoff_xsim$(if $(filter 1,$(XSIM_RTL)),_rtl)
XSIM_CASES    ?= $(addsuffix $(CASE_SUFFIX),errors random overrun)
XSIM_PERIOD   ?= $(call design_period,$(DESIGN_$(firstword $(GRADES))))
xsim_cases     = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("$(1)"))["bench"]["plusargs"]))')
XSIM_RUNS     ?= $(foreach case,$(call xsim_cases,$(DESIGN_$(firstword $(GRADES)))) $(BENCH_EXTRA_CASES),$(case):$(XSIM_PERIOD)) \
                 $(foreach grade,$(wordlist 2,$(words $(GRADES)),$(GRADES)), \
                   $(foreach case,$(filter %_125,$(call xsim_cases,$(DESIGN_$(grade))) \
                                    $(foreach extra,$(BENCH_EXTRA_CASES),$(wildcard tests/cases/$(extra)_125))), \
                     $(notdir $(case)):$(call design_period,$(DESIGN_$(grade)))))
XSIM_SUMMARY  ?= $(XSIM_DIR)/after_mbist/summary.txt
XSIM_NETLIST  ?=
XSIM_RTL      ?=

# The design as simulator arguments and its name, chosen when the recipe runs
# so that a hand-off written earlier in the same make call is taken
xsim_design = if [ "$(XSIM_RTL)" = 1 ]; then \
                design="$(SIM_DEFINES) $(abspath $(RTL_FILES))"; tops="--top window_reads_rtl"; \
                source="RTL$(if $(SIM_DEFINES), $(SIM_DEFINES))"; need="$(RTL_FILES)"; \
              elif [ -n "$(XSIM_NETLIST)" ]; then \
                design=$(abspath $(XSIM_NETLIST)); tops=; source="$(XSIM_NETLIST), given"; need=$(XSIM_NETLIST); \
              elif [ -f $(HANDOFF_NETLIST) ]; then \
                design=$(abspath $(HANDOFF_NETLIST)); tops=; source="$(HANDOFF_NETLIST), hand-off netlist"; \
                need=$(HANDOFF_NETLIST); \
              else \
                design=$(abspath $(HANDOFF_FINAL).v); tops=; need=$(HANDOFF_FINAL).v; \
                source="$(HANDOFF_FINAL).v, final netlist, $(HANDOFF_NETLIST) does not exist"; \
              fi

# Reasons for which a case started without MBIST may fail, and must
XSIM_BAD_REASONS := errors printed are for unknown outputs, |reads of u_win[01] returned an unknown half$$|: FAIL, bench verdict BENCH FAIL$$|: FAIL, the simulator exited with status 1$$|: FAIL, simulator: ERROR: [^ ]*tb/baryte_tb\.sv:[0-9]+: [0-9]+ errors$$

# $(call xsim_run,FOLDER,CASE,LOG): one run of FOLDER/tests/cases/CASE in FOLDER
xsim_run = ( cd $(1) && $(CHECKS_SIM) $$design $(abspath tb/baryte_tb.sv tests/window_reads.sv) --top baryte_tb $$tops \
             +test=$(2) +period_ns=$(XSIM_PERIOD) > $(abspath $(3)) 2>&1 )

.PHONY: handoff-xsim handoff-xsim-bad

handoff-xsim:
	@rm -rf $(XSIM_DIR)/after_mbist
	@mkdir -p $(XSIM_DIR)/after_mbist/tests/cases
	@$(xsim_design); \
	echo "handoff-xsim: $$source, $(words $(XSIM_RUNS)) cases behind an MBIST run"; \
	$(call require,handoff-xsim,$(CHECKS_MODELS) $$need tb/baryte_tb.sv tests/window_reads.sv); \
	start=$$(date +%s%N); passed=0; failed=0; : > $(XSIM_SUMMARY); \
	for run in $(XSIM_RUNS); do \
	  name=$${run%%:*}; period=$${run#*:}; \
	  log=$(XSIM_DIR)/after_mbist/$$name.log; status=0; \
	  if ! python3 scripts/mbist_first.py $$name --out $(XSIM_DIR)/after_mbist/tests/cases --period $$period; then \
	    echo "handoff-xsim: FAIL, no copy of $$name"; failed=$$((failed + 1)); \
	    echo "$$name $$period FAIL no copy" >> $(XSIM_SUMMARY); continue; \
	  fi; \
	  ( cd $(XSIM_DIR)/after_mbist && $(CHECKS_SIM) $$design $(abspath tb/baryte_tb.sv tests/window_reads.sv) --top baryte_tb $$tops \
	      +test=$${name}_after_mbist +period_ns=$$period > $(abspath $(XSIM_DIR))/after_mbist/$$name.log 2>&1 ) || status=$$?; \
	  if python3 scripts/window_x_check.py $$log --case $${name}_after_mbist --status $$status \
	       > $(XSIM_DIR)/after_mbist/$$name.txt; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  cat $(XSIM_DIR)/after_mbist/$$name.txt; \
	  echo "$$name $$period $$verdict $$(sed -n 's/^window-x: [a-z0-9_]*: \([0-9]* of [0-9]* commands, .*\)/\1/p' $(XSIM_DIR)/after_mbist/$$name.txt | head -1)" \
	    >> $(XSIM_SUMMARY); \
	done; \
	echo "handoff-xsim: $(elapsed) s"; \
	echo "handoff-xsim: $(XSIM_SUMMARY):"; cat $(XSIM_SUMMARY); \
	echo "handoff-xsim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0 && echo "handoff-xsim: PASS" || { echo "handoff-xsim: FAIL"; exit 1; }

# The same runs started as the cases are committed, without MBIST: each must
# fail, on unknown outputs and unknown window reads and on nothing else
handoff-xsim-bad:
	@rm -rf $(XSIM_DIR)/plain
	@mkdir -p $(XSIM_DIR)/plain
	@$(xsim_design); \
	echo "handoff-xsim-bad: $$source, cases as committed, clk at $(XSIM_PERIOD) ns"; \
	$(call require,handoff-xsim-bad,$(CHECKS_MODELS) $$need tb/baryte_tb.sv tests/window_reads.sv); \
	start=$$(date +%s%N); found=0; missed=0; \
	for name in $(XSIM_CASES); do \
	  log=$(XSIM_DIR)/plain/$$name.log; judged=$(XSIM_DIR)/plain/$$name.txt; status=0; \
	  test -d tests/cases/$$name || { echo "handoff-xsim-bad: FAIL, tests/cases/$$name is missing"; missed=$$((missed + 1)); continue; }; \
	  $(call xsim_run,.,$$name,$(XSIM_DIR)/plain/$${name}.log) || status=$$?; \
	  if python3 scripts/window_x_check.py $$log --case $$name --status $$status > $$judged; then \
	    cat $$judged; echo "handoff-xsim-bad: $$name passed without MBIST"; missed=$$((missed + 1)); continue; \
	  fi; \
	  cat $$judged; \
	  reasons=$$(grep -c ': FAIL, ' $$judged || true); \
	  others=$$(grep ': FAIL, ' $$judged | grep -v -c -E '$(XSIM_BAD_REASONS)' || true); \
	  if grep -q ' errors printed are for unknown outputs, ' $$judged && grep -q ' reads of u_win[01] returned an unknown half$$' $$judged \
	     && [ "$$others" -eq 0 ] && [ "$$reasons" -gt 0 ]; then \
	    found=$$((found + 1)); \
	  else \
	    echo "handoff-xsim-bad: $$name failed for another reason"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "handoff-xsim-bad: $(elapsed) s"; \
	echo "handoff-xsim-bad: $$found of $(words $(XSIM_CASES)) cases failed on unknown window reads and outputs"; \
	test $$missed -eq 0 -a $$found -gt 0 && echo "handoff-xsim-bad: PASS" || { echo "handoff-xsim-bad: FAIL"; exit 1; }
