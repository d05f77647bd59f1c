# Revision 3: the register port's core reset fault mended by a metal-only change on the revision 2 layouts
# The same targets serve both layouts: revision 2 at 800 MHz (release 1.2's layout, this make) and the 900 MHz
# grade (make grade-TARGET, whose build folder is build/g900). Each starts from its own routed DEF.

REV3_SRC := build/rev3/src
REV3_DIR := $(BUILD)/rev3
REV3_PATCHES := eco/rev3.patch eco/rev3_tb.patch
REV3_RTL_FILES := $(patsubst rtl/%,$(REV3_SRC)/rtl/%,$(sort $(wildcard rtl/*.v)))
REV3_SYNTH_NETLIST := $(REV3_DIR)/synth/$(DESIGN_NAME).v
ifeq ($(GRADE),900)
REV3_BASE_DEF := $(FINAL_DEF)
REV3_BASE_NAMES :=
REV3_SIGNOFF_NAME := $(DESIGN_NAME)_900_rev3
REV3_BASE_NAME := 900 MHz grade
REV3_AVOID :=
else
REV3_BASE_DEF := $(REV2_DIR)/final/$(DESIGN_NAME).def
REV3_BASE_NAMES := $(REV2_DIR)/spares_used.rpt
REV3_SIGNOFF_NAME := $(DESIGN_NAME)_rev3
REV3_BASE_NAME := revision 2
# The A2 and B pins of this spare can't both be reached on M2 beside revision 2's wiring: the router left
# three end-of-line violations between them at every top layer.
REV3_AVOID := spare_24_ao21x1_1
endif

.PHONY: rev3-source rev3-synth

# Patch a copy of revision 2's sources
# build/rev3/src is revision 2's source copy with eco/rev3.patch (RTL, reset bench and design file) and
# eco/rev3_tb.patch (bench) on top, with the source paths of its design file moved into the copy.
rev3-source: $(REV3_SRC)/design.json
$(REV3_SRC)/design.json: build/stamps/rev3_source.sha
	rm -rf $(REV3_SRC) && mkdir -p $(REV3_SRC)
	cp -r build/rev2/src/rtl build/rev2/src/tb build/rev2/src/tests $(REV3_SRC)/
	sed 's#"build/rev2/src/#"#' build/rev2/src/design.json > $@.base
	mv $@.base $@
	for patch in $(REV3_PATCHES); do \
	  echo "rev3: applying $$patch"; \
	  patch -d $(REV3_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i -e 's#"rtl/#"$(REV3_SRC)/rtl/#' -e 's#"tb/#"$(REV3_SRC)/tb/#' $@

build/stamps/rev3_source.sha: $(REV3_PATCHES) FORCE
	@$(MAKE) --no-print-directory eco-source BUILD=build GRADE=800 > /dev/null
	$(call stamp,$(shell find build/rev2/src -type f | sort) $(REV3_PATCHES) eco/rev3.mk)

# Synthesize the patched RTL with the layout's own synthesis settings
ifeq ($(REV3_INNER),)
$(REV3_SYNTH_NETLIST): $(REV3_SRC)/design.json FORCE
	$(MAKE) --no-print-directory $@ REV3_INNER=1 SYNTH_DIR=$(REV3_DIR)/synth SYNTH_NETLIST=$@ \
	  RTL_FILES="$(REV3_RTL_FILES)" STAMPS=$(REV3_DIR)/stamps
endif
rev3-synth: $(REV3_SYNTH_NETLIST)

# Layers of the nets that the patch may read
# The fix reads the bridge's core reset in reg_clk, whose net has M5 wire in both layouts, so the patch may
# read nets up to M5. Revision 2's layout names its nine spare flip-flops after the spares; the patch search
# reads them under the names of the registers that they hold.
REV3_PATCH := $(REV3_DIR)/patch
REV3_CUT_LAYERS := M1 M2 M3 M4 M5
REV3_EDITS := $(REV3_DIR)/edits.tcl
REV3_SPARES := $(REV3_DIR)/spares_used.rpt
REV3_NAMES_ARGS := $(if $(REV3_BASE_NAMES),--spares $(REV3_BASE_NAMES))

.PHONY: rev3-patch rev3-edits rev3-edits-check rev3-edits-case

# Find the patch between the layout and the resynthesized netlist
rev3-patch: $(REV3_PATCH)/patch.v
$(REV3_PATCH)/patch.v: $(REV3_SYNTH_NETLIST) $(REV3_BASE_DEF) eco/find_patch.py eco/rev3.mk
	rm -rf $(REV3_PATCH) && mkdir -p $(REV3_PATCH)
	PYTHONHASHSEED=0 $(PYTHON) eco/find_patch.py --layout $(REV3_BASE_DEF) --netlist $(REV3_SYNTH_NETLIST) $(REV3_NAMES_ARGS) \
	  --liberty $(CHECK_LIB_FILES) --ignore-port 'scan_out*' --layers $(REV3_CUT_LAYERS) --out $(REV3_PATCH)/patch \
	  2>&1 | tee $(REV3_PATCH)/find_patch.log

# Give the spare gates a Liberty of their own, one unit of area a cell
$(REV3_PATCH)/spares.lib: $(REV3_PATCH)/patch.v eco/spare_library.py
	$(PYTHON) eco/spare_library.py --cells $(SPARE_GATES) --liberty $(SPARE_LIB_FILES) --out $@

# Take every mapped gate from the nearest free spare of its kind
rev3-edits: $(REV3_EDITS)
$(REV3_EDITS): $(REV3_PATCH)/mapped.v eco/assign_spares.py eco/rev3.mk
	PYTHONHASHSEED=0 $(PYTHON) eco/assign_spares.py --layout $(REV3_BASE_DEF) --patch $(REV3_PATCH)/patch --mapped $(REV3_PATCH)/mapped.v \
	  --liberty $(CHECK_LIB_FILES) --flip-flop $(SPARE_FLIP_FLOP) --layers $(REV3_CUT_LAYERS) --edits $@ \
	  --report $(REV3_SPARES) --net-prefix eco3_ $(if $(REV3_AVOID),--avoid $(REV3_AVOID)) --change "revision 3 on the $(REV3_BASE_NAME) layout" \
	  2>&1 | tee $(REV3_PATCH)/assign_spares.log

# Apply the edits to the layout's netlist and compare every register with the new netlist
rev3-edits-check: $(REV3_EDITS)
	$(PYTHON) eco/find_patch.py --layout $(REV3_BASE_DEF) --netlist $(REV3_SYNTH_NETLIST) --liberty $(CHECK_LIB_FILES) \
	  --ignore-port 'scan_out*' --edits $(REV3_EDITS) --spares $(or $(REV3_BASE_NAMES),$(REV3_SPARES)) --out $(REV3_PATCH)/check


# Database, netlist and parasitics of the revision 3 layout
REV3_RESULTS := $(REV3_DIR)/final/flow
REV3_NETLIST := $(REV3_RESULTS)/6_final.v
REV3_DEF := $(REV3_DIR)/final/$(DESIGN_NAME).def

.PHONY: rev3-database rev3-checks rev3-equivalence rev3-new-paths rev3-new-paths-case rev3-mutant-proofs rev3-picture
rev3-database: $(REV3_RESULTS)/6_final.odb
$(REV3_RESULTS)/6_final.odb: $(REV3_DEF) eco/write_database.tcl
	@mkdir -p $(REV3_RESULTS)
	REV2_LEF_FILES="$(LEF_FILES)" REV2_DEF_IN=$(REV3_DEF) REV2_DB=$@.new REV2_NETLIST=$(REV3_NETLIST) \
	  REV2_SPEF=$(REV3_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) eco/write_database.tcl > $(REV3_RESULTS)/write_database.log 2>&1 \
	  || { tail -20 $(REV3_RESULTS)/write_database.log; exit 1; }
	mv $@.new $@
$(REV3_NETLIST): $(REV3_RESULTS)/6_final.odb

# Run the release's own checks on the revision 3 layout
# The scan checks read the stitch log of the base layout, whose chains revision 3 keeps. The abstract must
# equal release 1.1's.
REV3_CHECKS := check-yield check-clock check-slvt spares xcheck scan-shift views-check port-slack check-scan-stil check-abstract reset-fall
REV3_CHECK_SETTINGS = -o $(REV3_DEF) -o $(REV3_DIR)/final/$(DESIGN_NAME).gds FINAL_DIR=$(REV3_DIR)/final FINAL_DEF=$(REV3_DEF) \
  FINAL_GDS=$(REV3_DIR)/final/$(DESIGN_NAME).gds FLOW_RESULTS=$(REV3_RESULTS) VIEWS_DIR=$(REV3_DIR)/views CASE_DIR=$(REV3_DIR)/cases \
  XCHECK_NETLIST=$(REV3_NETLIST) SCAN_NETLIST=$(REV3_NETLIST) STITCH_LOG=$(FLOW_LOGS)/4_1_cts.log \
  XCHECK_BENCH=$(REV3_SRC)/tests/xcheck_tb.sv CHECKS_DIR=$(REV3_DIR)/checks PORT_SLACK_DIR=$(REV3_DIR)/port_slack SPARE_ARGS=--allow-used
rev3-checks: $(REV3_RESULTS)/6_final.odb $(REV3_SRC)/design.json
	$(MAKE) --no-print-directory views $(REV3_CHECK_SETTINGS)
	status=0; \
	for check in $(REV3_CHECKS); do \
	  echo "rev3-checks: $$check"; \
	  if ! $(MAKE) --no-print-directory $$check $(REV3_CHECK_SETTINGS); then \
	    if grep -q "^rev3-$$check\b" signoff/pending 2>/dev/null; then \
	      echo "rev3-checks: $$check missed, listed in signoff/pending"; \
	    else \
	      echo "rev3-checks: $$check failed"; status=1; \
	    fi; \
	  fi; \
	done; \
	exit $$status

# Setup and hold into every register of the change, extracted, at SS and FF
rev3-new-paths: $(REV3_RESULTS)/6_final.odb
	CHECK_LIB_FILES="$(CHECK_LIB_FILES)" FAST_CHECK_LIB_FILES="$(FAST_CHECK_LIB_FILES)" REV2_DB=$< \
	  REV2_SDC=$(FUNC_SDC) REV2_SPEF=$(REV3_RESULTS)/6_final.spef REV2_SPARES=$(REV3_SPARES) \
	  REV2_PATCH_LOG=$(REV3_PATCH)/find_patch.log $(PNR) eco/report_new_paths.tcl > $(REV3_DIR)/final/new_paths.log 2>&1 \
	  || { tail -20 $(REV3_DIR)/final/new_paths.log; exit 1; }
	grep -h "^new paths: " $(REV3_DIR)/final/new_paths.log

# With 200 ps of hold uncertainty on both clocks the report must fail on hold at FF
rev3-new-paths-case: $(REV3_RESULTS)/6_final.odb
	@mkdir -p $(REV3_DIR)/cases
	{ cat $(FUNC_SDC); echo "set_clock_uncertainty -hold 200 [all_clocks]"; } > $(REV3_DIR)/cases/hold_uncertainty.sdc
	@CHECK_LIB_FILES="$(CHECK_LIB_FILES)" FAST_CHECK_LIB_FILES="$(FAST_CHECK_LIB_FILES)" REV2_DB=$< \
	  REV2_SDC=$(REV3_DIR)/cases/hold_uncertainty.sdc REV2_SPEF=$(REV3_RESULTS)/6_final.spef \
	  REV2_SPARES=$(REV3_SPARES) REV2_PATCH_LOG=$(REV3_PATCH)/find_patch.log \
	  $(PNR) eco/report_new_paths.tcl > $(REV3_DIR)/cases/new_paths.log 2>&1; status=$$?; \
	grep -h "^new paths: " $(REV3_DIR)/cases/new_paths.log; \
	if [ $$status -ne 0 ] && grep -q "new paths: FAIL: .*hold at fast" $(REV3_DIR)/cases/new_paths.log; then \
	  echo "rev3-new-paths-case: the report failed on hold at FF, as it must"; \
	else \
	  echo "rev3-new-paths-case: the report did not fail on hold at FF"; exit 1; \
	fi

# Prove the two mutants that sign-off counts as survivors equivalent on revision 3's RTL too
rev3-mutant-proofs: $(REV3_SRC)/design.json
	$(MAKE) --no-print-directory mutant-proofs MUTANT_PROOF_DIR=$(abspath $(REV3_DIR))/mutant_proofs \
	  COUNTER_RTL="$(REV3_SRC)/rtl/rob_csr.v $(REV3_SRC)/rtl/rob_clock_gate.v" \
	  LANE_RTL="$(REV3_SRC)/rtl/rob_lane_merge.v $(REV3_SRC)/rtl/rob_lane.v $(REV3_SRC)/rtl/rob_sram_rf.v" \
	  LANE_CONTEXT=$(REV3_SRC)/tests/lane_context.v

# Picture of the revision 3 layout, with the nets of the change in yellow
REV3_PICTURE := runs/$(REV3_SIGNOFF_NAME)_layout.png
rev3-picture: $(REV3_PICTURE)
$(REV3_PICTURE): $(REV3_DEF) flow/layout_image.tcl eco/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(REV3_DEF) IMAGE_FILE=$@ IMAGE_ROUTED=1 \
	  IMAGE_NETS=$(REV3_DIR)/layout/touched_nets.txt \
	  openroad -gui -exit -no_init eco/layout_image.tcl > $(REV3_DIR)/final/layout_image.log 2>&1 \
	  || { tail -20 $(REV3_DIR)/final/layout_image.log; exit 1; }

# Design file of the layout: revision 3's, with the grade's core_clk period and flow entries on the grade
ifeq ($(GRADE),900)
REV3_DESIGN := $(REV3_DIR)/design.json
$(REV3_DESIGN): $(REV3_SRC)/design.json scripts/grade_design $(FLOW_CONFIG) FORCE
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/grade_design --design $< --clock core_clk=$(CORE_PERIOD_PS) --flow-config $(FLOW_CONFIG) \
	  --sdc $(FUNC_SDC) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
else
REV3_DESIGN := $(REV3_SRC)/design.json
endif
.PHONY: rev3-design
rev3-design: $(REV3_DESIGN)

# Sign-off of the revision 3 layout, then the project's own checks on it
# A check that misses fails the target unless signoff/pending lists it as rev3-CHECK.
REV3_SIGNOFF_DIR := $(BUILD)/signoff_rev3
REV3_OWN_CHECKS := rev3-edits-check rev3-equivalence rev3-new-paths rev3-new-paths-case rev3-mutant-proofs rev3-checks
.PHONY: rev3-signoff
rev3-signoff:
	rm -rf $(REV3_SIGNOFF_DIR)
	$(MAKE) --no-print-directory rev3-design rev3-layout rev3-database
	status=0; \
	signoff run signoff/$(REV3_SIGNOFF_NAME).toml --out $(REV3_SIGNOFF_DIR) -j 4 $(SIGNOFF_ARGS) || status=1; \
	for check in $(REV3_OWN_CHECKS); do \
	  if ! $(MAKE) --no-print-directory $$check; then \
	    if grep -q "^rev3-$$check\b" signoff/pending 2>/dev/null; then \
	      echo "signoff: $(REV3_SIGNOFF_NAME) $$check missed, listed in signoff/pending"; \
	    else \
	      echo "signoff: $(REV3_SIGNOFF_NAME) $$check failed"; status=1; \
	    fi; \
	  fi; \
	done; \
	exit $$status
