# =============================================================================
# spi_reset.mk : SPI transfers met by a reset, RTL and netlists
# =============================================================================

SPI_RESET_DIR     ?= $(CHECKS_DIR)/spi_reset
SPI_RESET_ON      ?= rtl
SPI_RESET_PERIOD  ?= $(or $(CLK_PERIOD_NS),$(call design_period,$(DESIGN_$(firstword $(GRADES)))))

# RTL files to simulate, such as the part's list with a changed copy of one module
SPI_RESET_RTL     ?= $(RTL_FILES)

# The part's ID from the register model, with SURVIVORS and the base layers
# that the part's design description defines
SPI_RESET_ID       = $(shell python3 -c 'import json, sys; sys.path.insert(0, "model"); import registers; \
  defines = json.load(open("$(DESIGN_JSON)")).get("defines") or {}; \
  print("%08x" % registers.id_value(int(defines.get("BARYTE_SURVIVORS", 4)), \
    base_layers=int(defines.get("BARYTE_BASE_LAYERS", registers.BASE_LAYERS))))')

.PHONY: spi-reset spi-reset-netlist spi-reset-bad

# =============================================================================
# Bench on the RTL or a netlist
# =============================================================================

spi-reset:
	@mkdir -p $(SPI_RESET_DIR)
	@case "$(SPI_RESET_ON)" in rtl|synth|netlist) ;; *) echo "spi-reset: FAIL, SPI_RESET_ON is rtl, synth or netlist: $(SPI_RESET_ON)"; exit 1;; esac
	@id=$(SPI_RESET_ID); \
	echo "$$id" | grep -q '^[0-9a-f]\{8\}$$' || { echo "spi-reset: FAIL, no ID for $(PART): '$$id'"; exit 1; }; \
	netlist=$(if $(filter synth,$(SPI_RESET_ON)),$(SYNTH_NETLIST),$(FINAL_NETLIST)); \
	if [ "$(SPI_RESET_ON)" != rtl ]; then \
	  $(call require,spi-reset,$(CHECKS_MODELS) $$netlist tests/spi_reset_tb.sv); \
	  design="$$netlist"; source="$$netlist"; \
	else \
	  $(call require,spi-reset,$(CHECKS_MODELS) $(SPI_RESET_RTL) tests/spi_reset_tb.sv); \
	  design="$(SIM_DEFINES) $(SPI_RESET_RTL)"; source="the RTL$(if $(SIM_DEFINES), with $(SIM_DEFINES))"; \
	fi; \
	echo "spi-reset: $$source, clk at $(SPI_RESET_PERIOD) ns, ID $$id"; \
	start=$$(date +%s%N); status=0; judged=0; log=$(SPI_RESET_DIR)/$(SPI_RESET_ON).$(SPI_RESET_PERIOD).log; \
	$(CHECKS_SIM) $$design tests/spi_reset_tb.sv --top spi_reset_tb +id=$$id +period_ns=$(SPI_RESET_PERIOD) \
	  > $$log 2>&1 || status=$$?; \
	grep '^spi_reset: ' $$log | grep -v '^spi_reset: \(PASS\|FAIL\)$$' || true; \
	python3 scripts/sim_verdict.py $$log --prefix spi_reset --bench-lines --status $$status \
	  --name "spi_reset $(SPI_RESET_ON) run" || judged=1; \
	echo "spi-reset: $(elapsed) s"; \
	if [ $$judged -ne 0 ]; then echo "spi-reset: FAIL"; exit 1; fi; \
	echo "spi-reset: PASS"

spi-reset-netlist:
	@status=0; \
	$(MAKE) --no-print-directory spi-reset SPI_RESET_ON=synth || status=1; \
	$(MAKE) --no-print-directory spi-reset SPI_RESET_ON=netlist || status=1; \
	test $$status -eq 0 && echo "spi-reset-netlist: PASS" || { echo "spi-reset-netlist: FAIL"; exit 1; }

# =============================================================================
# Bench on a copy with the SPI released at the rise of rst_n
# =============================================================================

# The copy's shift logic leaves reset as soon as rst_n rises, even while
# spi_cs_n is still low. The cut reads and the whole write that a reset meets
# must fail on it, and the write with spi_cs_n rising at once must pass: the
# copy is written in SPI_RESET_BAD_DIR/rtl, the sources stay as they are. The
# power-up case may fail on the copy too, because with spi_cs_n high from time 0
# the copy's reset term never changes, so the four-state run keeps the shift
# registers' unknown start values.
SPI_RESET_BAD_DIR    := $(SPI_RESET_DIR)/bad
SPI_RESET_BAD_LINE   := .A0 (spi_release),
SPI_RESET_BAD_NEW    := .A0 (rst_n && !spi_cs_n),
SPI_RESET_BAD_FILE   := rtl/reset_ctrl.sv
SPI_RESET_BAD_FAILS  ?= a_class_lo a_irq_mask a_id b_whole_write
SPI_RESET_BAD_PASSES ?= d_cs_at_once
SPI_RESET_BAD_EITHER ?= c_power_up

spi-reset-bad:
	@rm -rf $(SPI_RESET_BAD_DIR)
	@mkdir -p $(SPI_RESET_BAD_DIR)/rtl
	@$(call require,spi-reset-bad,$(CHECKS_MODELS) $(RTL_FILES) tests/spi_reset_tb.sv)
	@test "$$(grep -c -F '$(SPI_RESET_BAD_LINE)' $(SPI_RESET_BAD_FILE))" = 1 \
	  || { echo "spi-reset-bad: FAIL, '$(SPI_RESET_BAD_LINE)' is not in $(SPI_RESET_BAD_FILE) exactly once"; exit 1; }
	@cp $(RTL_FILES) $(SPI_RESET_BAD_DIR)/rtl/
	@python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	  open(path, "w").write(text.replace(old, new))' \
	  $(SPI_RESET_BAD_DIR)/$(SPI_RESET_BAD_FILE) "$(SPI_RESET_BAD_LINE)" "$(SPI_RESET_BAD_NEW)"
	@test "$$(diff $(SPI_RESET_BAD_FILE) $(SPI_RESET_BAD_DIR)/$(SPI_RESET_BAD_FILE) | grep -c '^>')" = 1 \
	  || { echo "spi-reset-bad: FAIL, the copy's release was not changed"; exit 1; }
	@diff $(SPI_RESET_BAD_FILE) $(SPI_RESET_BAD_DIR)/$(SPI_RESET_BAD_FILE) | grep '^[<>]' || true
	@if $(MAKE) --no-print-directory spi-reset SPI_RESET_ON=rtl SPI_RESET_DIR=$(SPI_RESET_BAD_DIR) \
	     SPI_RESET_RTL="$(addprefix $(SPI_RESET_BAD_DIR)/rtl/,$(notdir $(RTL_FILES)))"; then \
	  echo "spi-reset-bad: FAIL, the bench passed on the copy"; exit 1; \
	fi
	@log=$(SPI_RESET_BAD_DIR)/rtl.$(SPI_RESET_PERIOD).log; failed=0; \
	grep -q '^spi_reset: clk at ' $$log && grep -q '^spi_reset: FAIL$$' $$log \
	  || { echo "spi-reset-bad: FAIL, the run on the copy did not end in a verdict"; exit 1; }; \
	test "$$(grep -c '^spi_reset: case ' $$log)" = $(words $(SPI_RESET_BAD_FAILS) $(SPI_RESET_BAD_PASSES) $(SPI_RESET_BAD_EITHER)) \
	  || { echo "spi-reset-bad: FAIL, not $(words $(SPI_RESET_BAD_FAILS) $(SPI_RESET_BAD_PASSES) $(SPI_RESET_BAD_EITHER)) case verdicts"; failed=1; }; \
	for name in $(SPI_RESET_BAD_FAILS); do \
	  grep -q "^spi_reset: case $$name FAIL$$" $$log || { echo "spi-reset-bad: FAIL, case $$name did not fail"; failed=1; }; \
	done; \
	for name in $(SPI_RESET_BAD_PASSES); do \
	  grep -q "^spi_reset: case $$name PASS$$" $$log || { echo "spi-reset-bad: FAIL, case $$name failed for another reason"; failed=1; }; \
	done; \
	test $$failed -eq 0 || exit 1
	@echo "spi-reset-bad: PASS, the copy failed in $(SPI_RESET_BAD_FAILS) and passed $(SPI_RESET_BAD_PASSES)"
