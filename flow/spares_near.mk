# Alkaid-ROB spares near a block

# Read the spare settings
# Continued lines are joined first, because SPARE_CLUSTER runs over two lines.
spare_settings = $(shell sed -e ':join' -e '/\\$$/{N;s/\\\n/ /;b join' -e '}' $(1) \
  | sed -n 's/^export \(SPARE_[A-Z_]*\|MACRO_HALO\) = \(.*\)$$/\1="\2"/p')

# A near cluster without its extra exclusive OR gate must be caught
# The spares are added to release 1.1's resized placement with the settings of tests/cases/spares_near.mk.
# The report must pass on that layout and fail once one extra gate is taken out.
.PHONY: spares-near-case
spares-near-case: $(PLACED_DEF)
	@mkdir -p $(CASE_DIR)
	cat flow/config.mk tests/cases/spares_near.mk > $(CASE_DIR)/spares_near_config.mk
	@echo "spares-near-case: adding spares with extra cells near the register block"
	env $(call spare_settings,flow/config.mk tests/cases/spares_near.mk) \
	  STAGE_DB=$(FLOW_RESULTS)/3_4_place_resized.odb CASE_DEF=$(CASE_DIR)/spares_near.def \
	  $(PNR) tests/cases/spares_near.tcl > $(CASE_DIR)/spares_near_place.log 2>&1 \
	  || { tail -20 $(CASE_DIR)/spares_near_place.log; exit 1; }
	grep "^spare cells" $(CASE_DIR)/spares_near_place.log
	$(PYTHON) scripts/spare_report --def $(CASE_DIR)/spares_near.def --lef $(LEF_FILES) \
	  --config $(CASE_DIR)/spares_near_config.mk --reach $(SPARE_REACH) --report $(CASE_DIR)/spares_near.rpt
	sed -f tests/cases/spares_near_broken.sed $(CASE_DIR)/spares_near.def > $(CASE_DIR)/spares_near_broken.def
	@test "$$(diff $(CASE_DIR)/spares_near.def $(CASE_DIR)/spares_near_broken.def | grep -c '^<')" = 1 \
	  || { echo "spares-near-case: the edit did not remove exactly one line of the DEF"; exit 1; }
	@$(PYTHON) scripts/spare_report --def $(CASE_DIR)/spares_near_broken.def --lef $(LEF_FILES) \
	  --config $(CASE_DIR)/spares_near_config.mk --reach $(SPARE_REACH) --report $(CASE_DIR)/spares_near_broken.rpt \
	  > $(CASE_DIR)/spares_near_broken.log 2>&1; status=$$?; cat $(CASE_DIR)/spares_near_broken.log; \
	if [ $$status -eq 1 ] && grep -q "cluster 24 grid cell .* near, extra cells expected" $(CASE_DIR)/spares_near_broken.log \
	  && grep -q "cluster 24 holds 1 xor2x1, the settings give 2" $(CASE_DIR)/spares_near_broken.log \
	  && grep -q "^spare report: FAIL: 1 problems" $(CASE_DIR)/spares_near_broken.log; then \
	  echo "spares-near-case: the report failed on the near cluster without its extra gate, as it must"; \
	else \
	  echo "spares-near-case: the report did not fail on exactly the missing extra gate"; exit 1; \
	fi
