# Revision 4: the register port's answer to a dropped request mended by a metal-only change on the compact layout
# The targets run with GRADE=compact (make compact-rev4-TARGET) and start from the compact layout's routed DEF.

REV4_SRC := build/rev4/src
REV4_DIR := $(BUILD)/rev4
REV4_PATCHES := eco/rev4.patch eco/rev4_tb.patch
REV4_RTL_FILES := $(patsubst rtl/%,$(REV4_SRC)/rtl/%,$(sort $(wildcard rtl/*.v)))

.PHONY: rev4-source

# Patch a copy of revision 3's sources
# build/rev4/src is revision 3's source copy with eco/rev4.patch (RTL and reset bench) and eco/rev4_tb.patch
# (bench) on top, with the source paths of its design file moved into the copy.
rev4-source: $(REV4_SRC)/design.json
$(REV4_SRC)/design.json: build/stamps/rev4_source.sha
	rm -rf $(REV4_SRC) && mkdir -p $(REV4_SRC)
	cp -r $(REV3_SRC)/rtl $(REV3_SRC)/tb $(REV3_SRC)/tests $(REV4_SRC)/
	sed 's#"$(REV3_SRC)/#"#' $(REV3_SRC)/design.json > $@.base
	mv $@.base $@
	for patch in $(REV4_PATCHES); do \
	  echo "rev4: applying $$patch"; \
	  patch -d $(REV4_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i -e 's#"rtl/#"$(REV4_SRC)/rtl/#' -e 's#"tb/#"$(REV4_SRC)/tb/#' $@

build/stamps/rev4_source.sha: $(REV4_PATCHES) FORCE
	@$(MAKE) --no-print-directory rev3-source BUILD=build GRADE=800 > /dev/null
	$(call stamp,$(shell find $(REV3_SRC) -type f | sort) $(REV4_PATCHES) eco/rev4.mk)

ifeq ($(GRADE),compact)
REV4_BASE_DEF := $(FINAL_DEF)
REV4_SIGNOFF_NAME := $(DESIGN_NAME)_compact_rev4
REV4_SYNTH_NETLIST := $(REV4_DIR)/synth/$(DESIGN_NAME).v

.PHONY: rev4-synth

# Synthesize the patched RTL with the compact layout's own synthesis settings
ifeq ($(REV4_INNER),)
$(REV4_SYNTH_NETLIST): $(REV4_SRC)/design.json FORCE
	$(MAKE) --no-print-directory $@ REV4_INNER=1 SYNTH_DIR=$(REV4_DIR)/synth SYNTH_NETLIST=$@ \
	  RTL_FILES="$(REV4_RTL_FILES)" STAMPS=$(REV4_DIR)/stamps
endif
rev4-synth: $(REV4_SYNTH_NETLIST)

# Layers of the nets that the patch may read
REV4_PATCH := $(REV4_DIR)/patch
REV4_CUT_LAYERS := M1 M2 M3 M4
REV4_EDITS := $(REV4_DIR)/edits.tcl
REV4_SPARES := $(REV4_DIR)/spares_used.rpt

.PHONY: rev4-patch rev4-edits rev4-edits-check

# Find the patch between the layout and the resynthesized netlist
rev4-patch: $(REV4_PATCH)/patch.v
$(REV4_PATCH)/patch.v: $(REV4_SYNTH_NETLIST) $(REV4_BASE_DEF) eco/find_patch.py eco/rev4.mk
	rm -rf $(REV4_PATCH) && mkdir -p $(REV4_PATCH)
	PYTHONHASHSEED=0 $(PYTHON) eco/find_patch.py --layout $(REV4_BASE_DEF) --netlist $(REV4_SYNTH_NETLIST) \
	  --liberty $(CHECK_LIB_FILES) --ignore-port 'scan_out*' --layers $(REV4_CUT_LAYERS) --out $(REV4_PATCH)/patch \
	  2>&1 | tee $(REV4_PATCH)/find_patch.log

# Give the spare gates a Liberty of their own, one unit of area a cell
$(REV4_PATCH)/spares.lib: $(REV4_PATCH)/patch.v eco/spare_library.py
	$(PYTHON) eco/spare_library.py --cells $(SPARE_GATES) --liberty $(SPARE_LIB_FILES) --out $@

# Take every mapped gate from the nearest free spare of its kind
rev4-edits: $(REV4_EDITS)
$(REV4_EDITS): $(REV4_PATCH)/mapped.v eco/assign_spares.py eco/rev4.mk
	PYTHONHASHSEED=0 $(PYTHON) eco/assign_spares.py --layout $(REV4_BASE_DEF) --patch $(REV4_PATCH)/patch --mapped $(REV4_PATCH)/mapped.v \
	  --liberty $(CHECK_LIB_FILES) --flip-flop $(SPARE_FLIP_FLOP) --layers $(REV4_CUT_LAYERS) --edits $@ \
	  --report $(REV4_SPARES) --net-prefix eco4_ --change "revision 4 on the compact layout" \
	  2>&1 | tee $(REV4_PATCH)/assign_spares.log

# Apply the edits to the layout's netlist and compare every register with the new netlist
rev4-edits-check: $(REV4_EDITS)
	$(PYTHON) eco/find_patch.py --layout $(REV4_BASE_DEF) --netlist $(REV4_SYNTH_NETLIST) --liberty $(CHECK_LIB_FILES) \
	  --ignore-port 'scan_out*' --edits $(REV4_EDITS) --spares $(REV4_SPARES) --out $(REV4_PATCH)/check


# Database, netlist and parasitics of the revision 4 layout
REV4_RESULTS := $(REV4_DIR)/final/flow
REV4_NETLIST := $(REV4_RESULTS)/6_final.v
REV4_DEF := $(REV4_DIR)/final/$(DESIGN_NAME).def

.PHONY: rev4-database rev4-checks rev4-equivalence rev4-new-paths rev4-new-paths-case rev4-mutant-proofs rev4-picture
rev4-database: $(REV4_RESULTS)/6_final.odb
$(REV4_RESULTS)/6_final.odb: $(REV4_DEF) eco/write_database.tcl
	@mkdir -p $(REV4_RESULTS)
	REV2_LEF_FILES="$(LEF_FILES)" REV2_DEF_IN=$(REV4_DEF) REV2_DB=$@.new REV2_NETLIST=$(REV4_NETLIST) \
	  REV2_SPEF=$(REV4_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) eco/write_database.tcl > $(REV4_RESULTS)/write_database.log 2>&1 \
	  || { tail -20 $(REV4_RESULTS)/write_database.log; exit 1; }
	mv $@.new $@
$(REV4_NETLIST): $(REV4_RESULTS)/6_final.odb

# Run the compact layout's own checks on the revision 4 layout
# The scan checks read the stitch log of the compact layout, whose chains revision 4 keeps. The abstract must
# equal release 1.5's compact abstract.
REV4_CHECKS := check-yield check-clock check-slvt spares xcheck scan-shift views-check port-slack check-scan-stil check-abstract reset-fall
REV4_CHECK_SETTINGS = -o $(REV4_DEF) -o $(REV4_DIR)/final/$(DESIGN_NAME).gds FINAL_DIR=$(REV4_DIR)/final FINAL_DEF=$(REV4_DEF) \
  FINAL_GDS=$(REV4_DIR)/final/$(DESIGN_NAME).gds FLOW_RESULTS=$(REV4_RESULTS) VIEWS_DIR=$(REV4_DIR)/views CASE_DIR=$(REV4_DIR)/cases \
  XCHECK_NETLIST=$(REV4_NETLIST) SCAN_NETLIST=$(REV4_NETLIST) STITCH_LOG=$(FLOW_LOGS)/4_1_cts.log \
  XCHECK_BENCH=$(REV4_SRC)/tests/xcheck_tb.sv CHECKS_DIR=$(REV4_DIR)/checks PORT_SLACK_DIR=$(REV4_DIR)/port_slack SPARE_ARGS=--allow-used \
  ABSTRACT_REFERENCE_LEF=$(BUILD)/views/$(DESIGN_NAME).lef ABSTRACT_REFERENCE_DEF=$(BUILD)/final/$(DESIGN_NAME).def
rev4-checks: $(REV4_RESULTS)/6_final.odb $(REV4_SRC)/design.json
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views $(REV4_CHECK_SETTINGS)
	status=0; \
	for check in $(REV4_CHECKS); do \
	  echo "rev4-checks: $$check"; \
	  if ! $(MAKE) --no-print-directory $$check $(REV4_CHECK_SETTINGS); then \
	    if grep -q "^rev4-$$check\b" signoff/pending 2>/dev/null; then \
	      echo "rev4-checks: $$check missed, listed in signoff/pending"; \
	    else \
	      echo "rev4-checks: $$check failed"; status=1; \
	    fi; \
	  fi; \
	done; \
	exit $$status

# Setup and hold into every register of the change, extracted, at SS and FF
rev4-new-paths: $(REV4_RESULTS)/6_final.odb
	CHECK_LIB_FILES="$(CHECK_LIB_FILES)" FAST_CHECK_LIB_FILES="$(FAST_CHECK_LIB_FILES)" REV2_DB=$< \
	  REV2_SDC=$(FUNC_SDC) REV2_SPEF=$(REV4_RESULTS)/6_final.spef REV2_SPARES=$(REV4_SPARES) \
	  REV2_PATCH_LOG=$(REV4_PATCH)/find_patch.log $(PNR) eco/report_new_paths.tcl > $(REV4_DIR)/final/new_paths.log 2>&1 \
	  || { tail -20 $(REV4_DIR)/final/new_paths.log; exit 1; }
	grep -h "^new paths: " $(REV4_DIR)/final/new_paths.log

# With 200 ps of hold uncertainty on both clocks the report must fail on hold at FF
rev4-new-paths-case: $(REV4_RESULTS)/6_final.odb
	@mkdir -p $(REV4_DIR)/cases
	{ cat $(FUNC_SDC); echo "set_clock_uncertainty -hold 200 [all_clocks]"; } > $(REV4_DIR)/cases/hold_uncertainty.sdc
	@CHECK_LIB_FILES="$(CHECK_LIB_FILES)" FAST_CHECK_LIB_FILES="$(FAST_CHECK_LIB_FILES)" REV2_DB=$< \
	  REV2_SDC=$(REV4_DIR)/cases/hold_uncertainty.sdc REV2_SPEF=$(REV4_RESULTS)/6_final.spef \
	  REV2_SPARES=$(REV4_SPARES) REV2_PATCH_LOG=$(REV4_PATCH)/find_patch.log \
	  $(PNR) eco/report_new_paths.tcl > $(REV4_DIR)/cases/new_paths.log 2>&1; status=$$?; \
	grep -h "^new paths: " $(REV4_DIR)/cases/new_paths.log; \
	if [ $$status -ne 0 ] && grep -q "new paths: FAIL: .*hold at fast" $(REV4_DIR)/cases/new_paths.log; then \
	  echo "rev4-new-paths-case: the report failed on hold at FF, as it must"; \
	else \
	  echo "rev4-new-paths-case: the report did not fail on hold at FF"; exit 1; \
	fi

# Prove the two mutants that sign-off counts as survivors equivalent on revision 4's RTL too
rev4-mutant-proofs: $(REV4_SRC)/design.json
	$(MAKE) --no-print-directory mutant-proofs MUTANT_PROOF_DIR=$(abspath $(REV4_DIR))/mutant_proofs \
	  COUNTER_RTL="$(REV4_SRC)/rtl/rob_csr.v $(REV4_SRC)/rtl/rob_clock_gate.v" \
	  LANE_RTL="$(REV4_SRC)/rtl/rob_lane_merge.v $(REV4_SRC)/rtl/rob_lane.v $(REV4_SRC)/rtl/rob_sram_rf.v" \
	  LANE_CONTEXT=$(REV4_SRC)/tests/lane_context.v

# Picture of the revision 4 layout, with the nets of the change in yellow
REV4_PICTURE := runs/$(REV4_SIGNOFF_NAME)_layout.png
rev4-picture: $(REV4_PICTURE)
$(REV4_PICTURE): $(REV4_DEF) flow/layout_image.tcl eco/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(REV4_DEF) IMAGE_FILE=$@ IMAGE_ROUTED=1 \
	  IMAGE_NETS=$(REV4_DIR)/layout/touched_nets.txt \
	  openroad -gui -exit -no_init eco/layout_image.tcl > $(REV4_DIR)/final/layout_image.log 2>&1 \
	  || { tail -20 $(REV4_DIR)/final/layout_image.log; exit 1; }

# Design file of the layout: revision 4's, with the compact layout's flow entries
REV4_DESIGN := $(REV4_DIR)/design.json
$(REV4_DESIGN): $(REV4_SRC)/design.json scripts/grade_design $(FLOW_CONFIG) FORCE
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/grade_design --design $< --clock core_clk=$(CORE_PERIOD_PS) --flow-config $(FLOW_CONFIG) \
	  --sdc $(FUNC_SDC) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PHONY: rev4-design
rev4-design: $(REV4_DESIGN)

# Sign-off of the revision 4 layout, then the project's own checks on it
# A check that misses fails the target unless signoff/pending lists it as rev4-CHECK.
REV4_SIGNOFF_DIR := $(BUILD)/signoff_rev4
REV4_OWN_CHECKS := rev4-edits-check rev4-equivalence rev4-new-paths rev4-new-paths-case rev4-mutant-proofs rev4-checks
.PHONY: rev4-signoff
rev4-signoff:
	rm -rf $(REV4_SIGNOFF_DIR)
	$(MAKE) --no-print-directory rev4-design rev4-layout rev4-database
	status=0; \
	signoff run signoff/$(REV4_SIGNOFF_NAME).toml --out $(REV4_SIGNOFF_DIR) -j 4 $(SIGNOFF_ARGS) || status=1; \
	for check in $(REV4_OWN_CHECKS); do \
	  if ! $(MAKE) --no-print-directory $$check; then \
	    if grep -q "^rev4-$$check\b" signoff/pending 2>/dev/null; then \
	      echo "signoff: $(REV4_SIGNOFF_NAME) $$check missed, listed in signoff/pending"; \
	    else \
	      echo "signoff: $(REV4_SIGNOFF_NAME) $$check failed"; status=1; \
	    fi; \
	  fi; \
	done; \
	exit $$status
endif
