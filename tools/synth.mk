# =============================================================================
# synth.mk : synthesis and equivalence rules
# =============================================================================

KIT_REFS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW   := $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_SLOW        := $(KIT_REFS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_SLOW      := $(SRAM_MACROS:%=$(KIT_REFS)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_DIR      := $(LEVEL_DIR)/synth
SYNTH_RUN      := $(SYNTH_DIR)/run
SYNTH_NETLIST  := $(SYNTH_DIR)/$(LEVEL).v
SYNTH_SDC      := constraints/flow.sdc
SYNTH_INPUTS    = $(DESIGN_JSON) $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl tools/synth.mk

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(shell gatesyn --version) $(RTL_DEFINES))

# The netlist is replaced only when its content changes, so that layout runs
# only on a new netlist.
$(SYNTH_DIR)/done: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_RUN)
	mkdir -p $(SYNTH_RUN)
	SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_MACROS="$(SRAM_MACROS)" gatesyn tools/synth.tcl $(SYNTH_RUN) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_RUN)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_RUN)/synth.log; exit 1; }
	cmp -s $(SYNTH_RUN)/baryte.v $(SYNTH_NETLIST) || cp $(SYNTH_RUN)/baryte.v $(SYNTH_NETLIST)
	cat $(SYNTH_RUN)/cell_count.rpt
	touch $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/done ;

# =============================================================================
# Equivalence of the last flow netlist with the RTL
# =============================================================================

# CI points this at the placed netlist; by default the synthesized one.
EQUIV_NETLIST  ?= $(SYNTH_NETLIST)
EQUIV_DIR      := $(LEVEL_DIR)/equiv
EQUIV_CLOCKS   := clk, link_in_clk, spi_sclk
EQUIV_WALL_S   ?= 1800
EQUIV_RESET_CYCLES := 4

# Scan and test mode held off behind their pads, scan chain outputs not compared
EQUIV_TIES     := --tie u_pad_scan_en.p2c=0 --tie u_pad_test_mode.p2c=0 \
                  $(foreach bit,0 1 2 3 4 5 6 7,--tie u_pad_scan_out_$(bit).c2p=0)
EQUIV_INPUTS    = $(DESIGN_JSON) $(RTL_FILES) $(EQUIV_NETLIST) tools/synth.mk tools/drop_ports.py

.PHONY: equiv
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) FORCE
	$(call content_stamp,$@,$(EQUIV_INPUTS),$(shell gatesyn --version) $(shell eqcheck --version) $(EQUIV_NETLIST) $(RTL_DEFINES))

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with every input one folder below.
$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256 $(SYNTH_DIR)/done
	rm -f $@
	rm -rf $(EQUIV_DIR)/reference $(EQUIV_DIR)/netlist $(EQUIV_DIR)/hints
	mkdir -p $(EQUIV_DIR)/reference $(EQUIV_DIR)/netlist
	gatesyn ref --top baryte_chip \
	  --lib $(STDCELL_SLOW) --lib $(IO_SLOW) $(SRAM_SLOW:%=--lib %) \
	  --remove-port scan_out --all-boxes $(RTL_DEFINES:%=-D %) \
	  --findings $(EQUIV_DIR)/reference/findings.txt \
	  -o $(EQUIV_DIR)/reference/baryte.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -30 $(EQUIV_DIR)/reference.log; exit 1; }
	mv $(EQUIV_DIR)/reference/baryte.v $(EQUIV_DIR)/reference/baryte_pads.v
	python3 tools/drop_ports.py --top baryte_chip $(EQUIV_TIES) \
	  $(EQUIV_DIR)/reference/baryte_pads.v $(EQUIV_DIR)/reference/baryte.v
	python3 tools/drop_ports.py --top baryte_chip --port scan_out $(EQUIV_TIES) \
	  $(EQUIV_NETLIST) $(EQUIV_DIR)/netlist/baryte.v
	cp -r $(SYNTH_RUN)/stages $(EQUIV_DIR)/hints
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/reference/findings.txt; then golden_x=dont_care; fi; \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['reference/baryte.v', 'reference/baryte.v.boxes']" \
	  "  - ['netlist/baryte.v', 'reference/baryte.v.boxes']" \
	  "verilog_design1_top: 'baryte_chip'" \
	  "verilog_design2_top: 'baryte_chip'" \
	  "liberty_files: ['$(STDCELL_SLOW)', '$(IO_SLOW)'$(foreach lib,$(SRAM_SLOW),, '$(lib)')]" \
	  "mode: replace" \
	  "golden_x: $$golden_x" \
	  "coarse_cells: true" \
	  "clock: [$(EQUIV_CLOCKS)]" \
	  "control_rule: off" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: $(EQUIV_RESET_CYCLES)" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['hints']" \
	  "threads: 4" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  > $(EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -30 eqcheck.out; echo "equivalence: not proved ($(EQUIV_NETLIST))"; exit 1; }
	tail -5 $(EQUIV_DIR)/eqcheck.out
	touch $@
