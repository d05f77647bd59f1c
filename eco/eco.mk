# Register map revision 2, a metal-only change on release 1.1

REV2_DIR := $(BUILD)/rev2
REV2_SRC := $(REV2_DIR)/src
REV2_PATCHES := $(sort $(filter-out eco/rev3% eco/rev4% eco/rev5%,$(wildcard eco/*.patch)))
REV2_RTL_FILES := $(patsubst rtl/%,$(REV2_SRC)/rtl/%,$(RTL_FILES))
REV2_SYNTH_NETLIST := $(REV2_DIR)/synth/$(DESIGN_NAME).v

.PHONY: eco-source eco-synth

# Patch a copy of the frozen sources
# rtl/, tb/ and design.json stay as release 1.1 has them; the copy under build/rev2/src carries revision 2,
# with the source paths of its design file moved into the copy.
eco-source: $(REV2_SRC)/design.json
$(REV2_SRC)/design.json: $(STAMPS)/rev2_source.sha
	rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)
	cp -r rtl tb $(REV2_SRC)/
	mkdir -p $(REV2_SRC)/tests && cp tests/xcheck_tb.sv tests/lane_context.v $(REV2_SRC)/tests/
	cp design.json $(REV2_SRC)/design.json
	for patch in $(REV2_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(REV2_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i -e 's#"rtl/#"$(REV2_SRC)/rtl/#' -e 's#"tb/#"$(REV2_SRC)/tb/#' $@

$(STAMPS)/rev2_source.sha: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*) tests/xcheck_tb.sv tests/lane_context.v design.json $(REV2_PATCHES) eco/eco.mk)

# Synthesize the patched RTL with the release's own synthesis settings
# The inner make builds the same file through the release's synthesis rule.
eco-synth: $(REV2_SYNTH_NETLIST)
ifeq ($(REV2_INNER),)
$(REV2_SYNTH_NETLIST): $(REV2_SRC)/design.json FORCE
	$(MAKE) --no-print-directory $@ REV2_INNER=1 SYNTH_DIR=$(REV2_DIR)/synth SYNTH_NETLIST=$@ \
	  RTL_FILES="$(REV2_RTL_FILES)" STAMPS=$(REV2_DIR)/stamps
endif

# Spare gates of the release, from the spare cluster of the flow settings
SPARE_VT := $(shell sed -n 's/^export SPARE_VT = //p' flow/config.mk)
SPARE_KINDS := $(filter-out DFFHQNx1,$(filter-out 0 1 2 3 4 5 6 7 8 9,$(shell \
  awk '/^export SPARE_CLUSTER = /{on=1; sub(/^export SPARE_CLUSTER = /, "")} on{line=$$0; sub(/\\$$/, "", line); print line; if ($$0 !~ /\\$$/) on=0}' flow/config.mk)))
SPARE_GATES := $(foreach kind,$(SPARE_KINDS),$(kind)_ASAP7_75t_$(SPARE_VT))
SPARE_FLIP_FLOP := DFFHQNx1_ASAP7_75t_$(SPARE_VT)
SPARE_LIB_FILES := $(filter %_$(SPARE_VT)VT_SS_nldm_211120.lib.gz %_$(SPARE_VT)VT_SS_nldm_220122.lib.gz %_$(SPARE_VT)VT_SS_nldm_220123.lib,$(SLOW_CELL_LIBS))
REV2_PATCH := $(REV2_DIR)/patch

# Layers of the nets that the patch may read
# The patch reads only nets routed on M1 to M4 in release 1.1, because the router routes a touched net anew
# and its old wiring on any higher layer would change with it. Register outputs that the patch needs carry
# M4 wire, so M4 is the lowest top that finds a patch.
REV2_CUT_LAYERS := M1 M2 M3 M4
REV2_EDITS := $(REV2_DIR)/edits.tcl
RELEASE_DEF := $(FINAL_DEF)

.PHONY: eco-patch eco-edits

# Find the patch between the release layout and the resynthesized netlist
eco-patch: $(REV2_PATCH)/patch.v
$(REV2_PATCH)/patch.v: $(REV2_SYNTH_NETLIST) $(RELEASE_DEF) eco/find_patch.py eco/eco.mk
	rm -rf $(REV2_PATCH) && mkdir -p $(REV2_PATCH)
	PYTHONHASHSEED=0 $(PYTHON) eco/find_patch.py --layout $(RELEASE_DEF) --netlist $(REV2_SYNTH_NETLIST) \
	  --liberty $(CHECK_LIB_FILES) --ignore-port 'scan_out*' --layers $(REV2_CUT_LAYERS) --out $(REV2_PATCH)/patch \
	  2>&1 | tee $(REV2_PATCH)/find_patch.log

# Give the spare gates a Liberty of their own, one unit of area a cell
$(REV2_PATCH)/spares.lib: $(REV2_PATCH)/patch.v eco/spare_library.py
	$(PYTHON) eco/spare_library.py --cells $(SPARE_GATES) --liberty $(SPARE_LIB_FILES) --out $@

# Take every mapped gate and new flip-flop from the nearest free spare of its kind
eco-edits: $(REV2_EDITS)
$(REV2_EDITS): $(REV2_PATCH)/mapped.v eco/assign_spares.py eco/eco.mk
	PYTHONHASHSEED=0 $(PYTHON) eco/assign_spares.py --layout $(RELEASE_DEF) --patch $(REV2_PATCH)/patch --mapped $(REV2_PATCH)/mapped.v \
	  --liberty $(CHECK_LIB_FILES) --flip-flop $(SPARE_FLIP_FLOP) --layers $(REV2_CUT_LAYERS) --edits $@ \
	  --report $(REV2_DIR)/spares_used.rpt \
	  2>&1 | tee $(REV2_PATCH)/assign_spares.log

# Apply the edits to the layout's netlist and compare every register with the new netlist
.PHONY: eco-edits-check eco-edits-case
eco-edits-check: $(REV2_EDITS)
	$(PYTHON) eco/find_patch.py --layout $(RELEASE_DEF) --netlist $(REV2_SYNTH_NETLIST) --liberty $(CHECK_LIB_FILES) \
	  --ignore-port 'scan_out*' --edits $(REV2_EDITS) --spares $(REV2_DIR)/spares_used.rpt --out $(REV2_PATCH)/check

# An edit list that leaves CONTROL.ingress_enable on its old input must fail the comparison at that register
eco-edits-case: $(REV2_EDITS)
	@mkdir -p $(REV2_DIR)/cases
	sed -f tests/cases/rev2_edits_dropped.sed $(REV2_EDITS) > $(REV2_DIR)/cases/edits_dropped.tcl
	@test "$$(diff $(REV2_EDITS) $(REV2_DIR)/cases/edits_dropped.tcl | grep -c '^<')" = 2 \
	  || { echo "eco-edits-case: the edit did not drop exactly two lines"; exit 1; }
	@$(PYTHON) eco/find_patch.py --layout $(RELEASE_DEF) --netlist $(REV2_SYNTH_NETLIST) --liberty $(CHECK_LIB_FILES) \
	  --ignore-port 'scan_out*' --edits $(REV2_DIR)/cases/edits_dropped.tcl --spares $(REV2_DIR)/spares_used.rpt \
	  --out $(REV2_DIR)/cases/check > $(REV2_DIR)/cases/edits_dropped.log 2>&1; status=$$?; tail -3 $(REV2_DIR)/cases/edits_dropped.log; \
	if [ $$status -ne 0 ] && grep -q "still differs u_csr.ingress_enable" $(REV2_DIR)/cases/edits_dropped.log \
	  && grep -q "differs from the new netlist at 1 points" $(REV2_DIR)/cases/edits_dropped.log; then \
	  echo "eco-edits-case: the comparison failed at the dropped register alone, as it must"; \
	else \
	  echo "eco-edits-case: the comparison did not fail at the dropped register alone"; exit 1; \
	fi

# Layout of revision 2
REV2_FINAL := $(REV2_DIR)/final
REV2_DEF := $(REV2_FINAL)/$(DESIGN_NAME).def
REV2_GDS := $(REV2_FINAL)/$(DESIGN_NAME).gds
REV2_RESULTS := $(REV2_FINAL)/flow
REV2_NETLIST := $(REV2_RESULTS)/6_final.v

# Write its database, netlist and parasitics for the project's own checks
.PHONY: rev2-database rev2-checks
rev2-database: $(REV2_RESULTS)/6_final.odb
$(REV2_RESULTS)/6_final.odb: $(REV2_DEF) eco/write_database.tcl
	@mkdir -p $(REV2_RESULTS)
	REV2_LEF_FILES="$(LEF_FILES)" REV2_DEF_IN=$(REV2_DEF) REV2_DB=$@.new REV2_NETLIST=$(REV2_NETLIST) \
	  REV2_SPEF=$(REV2_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) eco/write_database.tcl > $(REV2_RESULTS)/write_database.log 2>&1 \
	  || { tail -20 $(REV2_RESULTS)/write_database.log; exit 1; }
	mv $@.new $@
$(REV2_NETLIST): $(REV2_RESULTS)/6_final.odb

# Run the release's own checks on the revision 2 layout
# Each check is the release's target, pointed at the revision 2 layout, its database and its views. The
# chains are those of release 1.1, so the scan checks read the release's stitch log.
REV2_CHECKS := check-yield check-clock check-slvt spares xcheck scan-shift views-check port-slack check-scan-stil reset-fall
REV2_CHECK_SETTINGS = -o $(REV2_DEF) -o $(REV2_GDS) FINAL_DIR=$(REV2_FINAL) FINAL_DEF=$(REV2_DEF) FINAL_GDS=$(REV2_GDS) \
  FLOW_RESULTS=$(REV2_RESULTS) VIEWS_DIR=$(REV2_DIR)/views CASE_DIR=$(REV2_DIR)/cases \
  XCHECK_NETLIST=$(REV2_NETLIST) SCAN_NETLIST=$(REV2_NETLIST) STITCH_LOG=$(FLOW_LOGS)/4_1_cts.log \
  XCHECK_BENCH=$(REV2_SRC)/tests/xcheck_tb.sv CHECKS_DIR=$(REV2_DIR)/checks PORT_SLACK_DIR=$(REV2_DIR)/port_slack SPARE_ARGS=--allow-used
rev2-checks: $(REV2_RESULTS)/6_final.odb $(REV2_SRC)/design.json
	$(MAKE) --no-print-directory views $(REV2_CHECK_SETTINGS)
	status=0; \
	for check in $(REV2_CHECKS); do \
	  echo "rev2-checks: $$check"; \
	  if ! $(MAKE) --no-print-directory $$check $(REV2_CHECK_SETTINGS); then \
	    if grep -q "^rev2-$$check\b" signoff/pending 2>/dev/null; then \
	      echo "rev2-checks: $$check missed, listed in signoff/pending"; \
	    else \
	      echo "rev2-checks: $$check failed"; status=1; \
	    fi; \
	  fi; \
	done; \
	exit $$status

# Prove the two mutants that sign-off counts as survivors equivalent on the patched RTL too
.PHONY: eco-mutant-proofs
eco-mutant-proofs: $(REV2_SRC)/design.json
	$(MAKE) --no-print-directory mutant-proofs MUTANT_PROOF_DIR=$(abspath $(REV2_DIR))/mutant_proofs \
	  COUNTER_RTL="$(REV2_SRC)/rtl/rob_csr.v $(REV2_SRC)/rtl/rob_clock_gate.v" \
	  LANE_RTL="$(REV2_SRC)/rtl/rob_lane_merge.v $(REV2_SRC)/rtl/rob_lane.v $(REV2_SRC)/rtl/rob_sram_rf.v" \
	  LANE_CONTEXT=$(REV2_SRC)/tests/lane_context.v

# Picture of the revision 2 layout, with the nets of the change in yellow
.PHONY: rev2-picture
rev2-picture: runs/rev2_layout.png
runs/rev2_layout.png: $(REV2_DEF) flow/layout_image.tcl eco/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(REV2_DEF) IMAGE_FILE=$@ IMAGE_ROUTED=1 \
	  IMAGE_NETS=$(REV2_DIR)/layout/touched_nets.txt \
	  openroad -gui -exit -no_init eco/layout_image.tcl > $(REV2_FINAL)/layout_image.log 2>&1 \
	  || { tail -20 $(REV2_FINAL)/layout_image.log; exit 1; }

# Setup and hold into every changed and new register of revision 2, extracted, at SS and FF
.PHONY: rev2-new-paths
rev2-new-paths: $(REV2_RESULTS)/6_final.odb
	CHECK_LIB_FILES="$(CHECK_LIB_FILES)" FAST_CHECK_LIB_FILES="$(FAST_CHECK_LIB_FILES)" REV2_DB=$< \
	  REV2_SDC=$(FUNC_SDC) REV2_SPEF=$(REV2_RESULTS)/6_final.spef REV2_SPARES=$(REV2_DIR)/spares_used.rpt \
	  REV2_PATCH_LOG=$(REV2_PATCH)/find_patch.log $(PNR) eco/report_new_paths.tcl > $(REV2_FINAL)/new_paths.log 2>&1 \
	  || { tail -20 $(REV2_FINAL)/new_paths.log; exit 1; }
	grep -h "^new paths: " $(REV2_FINAL)/new_paths.log

# With 100 ps of hold uncertainty the report must fail on hold at FF
.PHONY: rev2-new-paths-case
rev2-new-paths-case: $(REV2_RESULTS)/6_final.odb
	@mkdir -p $(REV2_DIR)/cases
	@CHECK_LIB_FILES="$(CHECK_LIB_FILES)" FAST_CHECK_LIB_FILES="$(FAST_CHECK_LIB_FILES)" REV2_DB=$< \
	  REV2_SDC=tests/cases/rev2_hold_uncertainty.sdc REV2_SPEF=$(REV2_RESULTS)/6_final.spef \
	  REV2_SPARES=$(REV2_DIR)/spares_used.rpt REV2_PATCH_LOG=$(REV2_PATCH)/find_patch.log \
	  $(PNR) eco/report_new_paths.tcl > $(REV2_DIR)/cases/new_paths.log 2>&1; status=$$?; \
	grep -h "^new paths: " $(REV2_DIR)/cases/new_paths.log; \
	if [ $$status -ne 0 ] && grep -q "new paths: FAIL: .*hold at fast" $(REV2_DIR)/cases/new_paths.log; then \
	  echo "rev2-new-paths-case: the report failed on hold at FF, as it must"; \
	else \
	  echo "rev2-new-paths-case: the report did not fail on hold at FF"; exit 1; \
	fi
