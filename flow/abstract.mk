# Alkaid-ROB abstract against a reference release

# Outline and pins of the release that the chip places
ABSTRACT_REFERENCE_LEF ?= build/views/alkaid_rob.lef
ABSTRACT_REFERENCE_DEF ?= build/final/alkaid_rob.def

.PHONY: check-abstract check-abstract-case

# Compare the layout's abstract and outline with the reference
check-abstract: $(VIEWS_LEF) $(FINAL_DEF)
	@mkdir -p $(VIEWS_LOGS)
	$(PYTHON) scripts/compare_abstract --lef $(VIEWS_LEF) --def $(FINAL_DEF) \
	  --reference-lef $(ABSTRACT_REFERENCE_LEF) --reference-def $(ABSTRACT_REFERENCE_DEF) \
	  --report $(VIEWS_LOGS)/abstract_compare.rpt

# A layout with in13_valid moved one track in its LEF and its DEF must fail the comparison on that pin alone
ABSTRACT_CASE_MOVE := (90 0 90.024 0.084) to (90.048 0 90.072 0.084)
check-abstract-case: $(VIEWS_LEF) $(FINAL_DEF)
	@mkdir -p $(CASE_DIR)
	sed -f tests/cases/abstract_pin_moved.sed $(VIEWS_LEF) > $(CASE_DIR)/abstract_pin_moved.lef
	sed -f tests/cases/abstract_pin_moved.sed $(FINAL_DEF) > $(CASE_DIR)/abstract_pin_moved.def
	@test "$$(diff $(VIEWS_LEF) $(CASE_DIR)/abstract_pin_moved.lef | grep -c '^>')" = 1 \
	  || { echo "check-abstract-case: the edit did not change exactly one line of the LEF"; exit 1; }
	@test "$$(diff $(FINAL_DEF) $(CASE_DIR)/abstract_pin_moved.def | grep -c '^>')" = 1 \
	  || { echo "check-abstract-case: the edit did not change exactly one line of the DEF"; exit 1; }
	@$(PYTHON) scripts/compare_abstract --lef $(CASE_DIR)/abstract_pin_moved.lef --def $(CASE_DIR)/abstract_pin_moved.def \
	  --reference-lef $(VIEWS_LEF) --reference-def $(FINAL_DEF) > $(CASE_DIR)/abstract_compare.log 2>&1; status=$$?; \
	cat $(CASE_DIR)/abstract_compare.log; \
	if [ $$status -eq 1 ] && grep -qF "  pin in13_valid: moved on M5 in the LEF from $(ABSTRACT_CASE_MOVE)" $(CASE_DIR)/abstract_compare.log \
	  && grep -qF "  pin in13_valid: moved on M5 in the DEF from $(ABSTRACT_CASE_MOVE)" $(CASE_DIR)/abstract_compare.log \
	  && grep -q "^abstract compare: FAIL: 2 differences$$" $(CASE_DIR)/abstract_compare.log; then \
	  echo "check-abstract-case: the comparison failed on the moved pin in the LEF and the DEF, as it must"; \
	else \
	  echo "check-abstract-case: the comparison did not fail on exactly the moved pin"; exit 1; \
	fi

# Pins of the reference on the same edges, layers and in the same order, for a layout of another outline
.PHONY: check-abstract-order check-abstract-order-case
check-abstract-order: $(VIEWS_LEF) $(FINAL_DEF)
	@mkdir -p $(VIEWS_LOGS)
	$(PYTHON) scripts/compare_abstract --same-order --lef $(VIEWS_LEF) --def $(FINAL_DEF) \
	  --reference-lef $(ABSTRACT_REFERENCE_LEF) --reference-def $(ABSTRACT_REFERENCE_DEF) \
	  --report $(VIEWS_LOGS)/abstract_order.rpt

# The layout's abstract with out_desc[0] and out_desc[1] swapped must fail on the east edge's order
check-abstract-order-case: $(VIEWS_LEF) $(FINAL_DEF)
	@mkdir -p $(CASE_DIR)
	sed -f tests/cases/abstract_pins_swapped.sed $(VIEWS_LEF) > $(CASE_DIR)/abstract_pins_swapped.lef
	@test "$$(diff $(VIEWS_LEF) $(CASE_DIR)/abstract_pins_swapped.lef | grep -c '^>')" = 4 \
	  || { echo "check-abstract-order-case: the edit did not change exactly four lines of the LEF"; exit 1; }
	@$(PYTHON) scripts/compare_abstract --same-order --lef $(CASE_DIR)/abstract_pins_swapped.lef --def $(FINAL_DEF) \
	  --reference-lef $(VIEWS_LEF) --reference-def $(FINAL_DEF) > $(CASE_DIR)/abstract_order.log 2>&1; status=$$?; \
	cat $(CASE_DIR)/abstract_order.log; \
	if [ $$status -eq 1 ] && grep -qF "  east edge: pin " $(CASE_DIR)/abstract_order.log \
	  && grep -q "^abstract compare: FAIL: 1 differences$$" $(CASE_DIR)/abstract_order.log; then \
	  echo "check-abstract-order-case: the comparison failed on the swapped pins' order, as it must"; \
	else \
	  echo "check-abstract-order-case: the comparison did not fail on exactly the swapped pins"; exit 1; \
	fi
