# Alkaid-ROB netlist simulations

CHECKS_DIR = $(BUILD)/checks
CHECK_CELLS = $(CHECKS_DIR)/cells/asap7_cells.v
CHECK_MODELS := $(sort $(wildcard models/*.v))
CHECK_THREADS := 4
STITCH_LOG = $(FLOW_LOGS)/3_3_place_gp.log
XCHECK_NETLIST = $(PLACED_NETLIST)
SCAN_NETLIST = $(PLACED_NETLIST)
XCHECK_BENCH = tests/xcheck_tb.sv

# Functional simulation without the models' specify blocks
# The state cells get a 10 ps output delay from scripts/cell_models in their place.
CHECK_SIMULATOR := poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS)

.PHONY: xcheck xcheck-case scan-shift scan-shift-case

# Write the cell models
$(CHECK_CELLS): scripts/cell_models
	$(PYTHON) scripts/cell_models --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

# Check the placed netlist for unknown controls after reset
xcheck: $(XCHECK_NETLIST) $(CHECK_CELLS)
	$(PYTHON) scripts/xcheck --netlist $(XCHECK_NETLIST) --bench $(XCHECK_BENCH) --cells $(CHECK_CELLS) \
	  --models $(CHECK_MODELS) --simulator "$(CHECK_SIMULATOR) --top xcheck_tb" --log $(CHECKS_DIR)/xcheck.log

# Shift a pattern through every chain of the placed netlist
scan-shift: $(SCAN_NETLIST) $(CHECK_CELLS)
	$(PYTHON) scripts/scan_shift --netlist $(SCAN_NETLIST) --stitch-log $(STITCH_LOG) --bench tests/scan_shift_tb.sv \
	  --cells $(CHECK_CELLS) --models $(CHECK_MODELS) --simulator "$(CHECK_SIMULATOR) --top scan_shift_tb" \
	  --log $(CHECKS_DIR)/scan_shift.log

# A FIFO count without its reset must fail the reset check
# The patch goes into a copy of the sources, which is synthesized in a build folder of its own.
XCHECK_CASE_DIR = $(abspath $(CHECKS_DIR))/xcheck_case
xcheck-case: $(CHECK_CELLS)
	rm -rf $(XCHECK_CASE_DIR) && mkdir -p $(XCHECK_CASE_DIR)
	rsync -a --exclude /build --exclude /.git ./ $(XCHECK_CASE_DIR)/source/
	patch -d $(XCHECK_CASE_DIR)/source -p1 < tests/cases/xcheck_fifo_count_no_reset.patch
	$(MAKE) --no-print-directory -C $(XCHECK_CASE_DIR)/source synth BUILD=$(XCHECK_CASE_DIR)/build
	@if $(PYTHON) scripts/xcheck --netlist $(XCHECK_CASE_DIR)/build/synth/$(DESIGN_NAME).v --bench tests/xcheck_tb.sv \
	  --cells $(CHECK_CELLS) --models $(CHECK_MODELS) --simulator "$(CHECK_SIMULATOR) --top xcheck_tb" \
	  --log $(XCHECK_CASE_DIR)/xcheck.log | tee $(XCHECK_CASE_DIR)/xcheck.out; then \
	  echo "xcheck-case: the check passed a FIFO count without reset"; exit 1; \
	elif ! grep -q "in_ready is .*x" $(XCHECK_CASE_DIR)/xcheck.out; then \
	  echo "xcheck-case: the check failed, but not on an unknown in_ready"; exit 1; \
	fi
	@echo "xcheck-case: the check failed on the unknown in_ready, as it must"

# A chain with one link tied low must fail the scan shift check in that chain alone
SCAN_CASE_DIR = $(CHECKS_DIR)/scan_shift_case
scan-shift-case: $(PLACED_NETLIST) $(CHECK_CELLS)
	rm -rf $(SCAN_CASE_DIR) && mkdir -p $(SCAN_CASE_DIR)
	sed -f tests/cases/scan_shift_broken_link.sed $(PLACED_NETLIST) > $(SCAN_CASE_DIR)/broken.v
	@test "$$(diff $(PLACED_NETLIST) $(SCAN_CASE_DIR)/broken.v | grep -c '^>')" = 1 \
	  || { echo "scan-shift-case: the edit did not change exactly one line of the netlist"; exit 1; }
	@if $(PYTHON) scripts/scan_shift --netlist $(SCAN_CASE_DIR)/broken.v --stitch-log $(STITCH_LOG) \
	  --bench tests/scan_shift_tb.sv --cells $(CHECK_CELLS) --models $(CHECK_MODELS) \
	  --simulator "$(CHECK_SIMULATOR) --top scan_shift_tb" --log $(SCAN_CASE_DIR)/scan_shift.log \
	  | tee $(SCAN_CASE_DIR)/scan_shift.out; then \
	  echo "scan-shift-case: the check passed a broken chain"; exit 1; \
	elif [ "$$(grep -c '^scan shift: chain [0-9]: FAIL' $(SCAN_CASE_DIR)/scan_shift.out)" != 1 ] \
	  || [ "$$(grep -c '^scan shift: chain [0-9]: pass' $(SCAN_CASE_DIR)/scan_shift.out)" != 7 ]; then \
	  echo "scan-shift-case: the check did not fail one chain and pass the other seven"; exit 1; \
	fi
	@echo "scan-shift-case: the check failed the broken chain alone, as it must"

# Compare the scan chain description with the chains of the routed netlist in simulation
SCAN_STIL_NETLIST = $(VIEWS_NETLIST)
SCAN_STIL_DIR = $(CHECKS_DIR)/scan_stil
.PHONY: check-scan-stil check-scan-stil-case
check-scan-stil: $(VIEWS_SCAN) $(SCAN_STIL_NETLIST) $(CHECK_CELLS)
	$(PYTHON) scripts/check_scan_stil --stil $(VIEWS_SCAN) --netlist $(SCAN_STIL_NETLIST) --top $(DESIGN_NAME) \
	  --cells $(CHECK_CELLS) --models $(CHECK_MODELS) --simulator "$(CHECK_SIMULATOR) --top scan_order_tb" \
	  --work $(SCAN_STIL_DIR)

# A description with two neighbours of chain 4 swapped must fail on exactly those two cells
SCAN_STIL_CASE_DIR = $(CHECKS_DIR)/scan_stil_case
check-scan-stil-case: $(VIEWS_SCAN) $(SCAN_STIL_NETLIST) $(CHECK_CELLS)
	rm -rf $(SCAN_STIL_CASE_DIR) && mkdir -p $(SCAN_STIL_CASE_DIR)
	awk -f tests/cases/scan_stil_swapped.awk $(VIEWS_SCAN) > $(SCAN_STIL_CASE_DIR)/swapped.stil
	@test "$$(diff $(VIEWS_SCAN) $(SCAN_STIL_CASE_DIR)/swapped.stil | grep -c '^>')" = 1 \
	  || { echo "check-scan-stil-case: the edit did not move exactly one line of the description"; exit 1; }
	@if $(PYTHON) scripts/check_scan_stil --stil $(SCAN_STIL_CASE_DIR)/swapped.stil --netlist $(SCAN_STIL_NETLIST) \
	  --top $(DESIGN_NAME) --cells $(CHECK_CELLS) --models $(CHECK_MODELS) \
	  --simulator "$(CHECK_SIMULATOR) --top scan_order_tb" --work $(SCAN_STIL_CASE_DIR) \
	  | tee $(SCAN_STIL_CASE_DIR)/check.out; then \
	  echo "check-scan-stil-case: the check passed a description with two cells swapped"; exit 1; \
	elif ! grep -q "^scan description check: chain_4: FAIL, 2 cells out of place: .* is listed at 499 and sits at 500 .* is listed at 500 and sits at 499" $(SCAN_STIL_CASE_DIR)/check.out \
	  || [ "$$(grep -c '^scan description check: chain_[0-7]: pass' $(SCAN_STIL_CASE_DIR)/check.out)" != 7 ]; then \
	  echo "check-scan-stil-case: the check did not fail the two swapped cells of chain 4 alone"; exit 1; \
	fi
	@echo "check-scan-stil-case: the check failed the two swapped cells of chain 4, as it must"
