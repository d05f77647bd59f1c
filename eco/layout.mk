# Register map revision 2 on the routed layout of release 1.1

REV2_EDITS ?= $(REV2_DIR)/edits.tcl
REV2_LAYOUT_DIR := $(REV2_DIR)/layout
REV2_FINAL_DIR := $(REV2_DIR)/final
REV2_FINAL_DEF := $(REV2_FINAL_DIR)/$(DESIGN_NAME).def
REV2_FINAL_GDS := $(REV2_FINAL_DIR)/$(DESIGN_NAME).gds
REV2_FINAL_SPEF := $(REV2_FINAL_DIR)/$(DESIGN_NAME)_ss.spef $(REV2_FINAL_DIR)/$(DESIGN_NAME)_ff.spef
REV2_FLOW_WORK := $(REV2_DIR)/flow
REV2_FLOW_RESULTS := $(REV2_FLOW_WORK)/results/asap7/$(DESIGN_NAME)/base
REV2_LAYOUT_SCRIPTS := eco/layout.mk eco/apply_edits.tcl eco/route_edits.tcl eco/splice_routes.py eco/def_sections.py \
  eco/compare_wires.py eco/check_gds_vias.py eco/write_layout_db.tcl $(ROUTE_CHECK_SCRIPT) flow/report_stage.tcl

# Top routing layers, tried from the lowest
# M6 and M7 carry the clock trunks and the reserved M7 tracks, M8 and M9 the supplies, so the touched nets
# never reach them.
REV2_ROUTE_LAYERS := M3 M4 M5
REV2_NUM_CORES := 4
REV2_PNR = $(OPENROAD_EXE) -exit -no_init -threads $(REV2_NUM_CORES)

.PHONY: eco-layout
eco-layout: $(REV2_FINAL_DEF)

$(STAMPS)/rev2_layout.sha: $(FINAL_DEF) $(REV2_EDITS) FORCE
	$(call stamp,$(FINAL_DEF) $(REV2_EDITS) $(REV2_LAYOUT_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk,$(REV2_ROUTE_LAYERS) $(REV2_NUM_CORES))

$(REV2_FINAL_DEF): $(STAMPS)/rev2_layout.sha
	rm -rf $(REV2_LAYOUT_DIR) $(REV2_FINAL_DIR) $(REV2_FLOW_WORK)
	mkdir -p $(REV2_LAYOUT_DIR) $(REV2_FINAL_DIR)

# Apply the edits and list the touched nets
	ECO_LEF_FILES="$(LEF_FILES)" ECO_DEF_IN=$(FINAL_DEF) ECO_EDITS=$(REV2_EDITS) \
	  ECO_DEF_OUT=$(REV2_LAYOUT_DIR)/patched.def ECO_NETS=$(REV2_LAYOUT_DIR)/touched_nets.txt \
	  $(REV2_PNR) eco/apply_edits.tcl > $(REV2_LAYOUT_DIR)/apply_edits.log 2>&1 \
	  || { tail -20 $(REV2_LAYOUT_DIR)/apply_edits.log; exit 1; }
	grep -h "^apply edits: " $(REV2_LAYOUT_DIR)/apply_edits.log

# Route the touched nets on the lowest top layer that routes clean
# At each layer the touched nets are routed twice, once with the wiring of the nets that only gained pins
# kept and once all anew. The run with fewer changed layers wins, then the one with the lower router top.
	@chosen=""; \
	for layer in $(REV2_ROUTE_LAYERS); do \
	  for keep in 1 0; do \
	    run=$(REV2_LAYOUT_DIR)/route_$${layer}_keep$${keep}; \
	    echo "eco layout: routing the touched nets up to $$layer, old wiring kept: $$keep"; \
	    if ECO_LEF_FILES="$(LEF_FILES)" ECO_DEF_IN=$(REV2_LAYOUT_DIR)/patched.def ECO_NETS=$(REV2_LAYOUT_DIR)/touched_nets.txt \
	      ECO_TOP_LAYER=$$layer ECO_KEEP_BRANCHES=$$keep ECO_DRC_REPORT=$$run.drc.rpt ECO_ROUTED_DEF=$$run.def \
	      $(REV2_PNR) eco/route_edits.tcl > $$run.log 2>&1; then \
	      grep -h "^route edits: " $$run.log | grep -v "^route edits: rank"; \
	      echo "$$(sed -n 's/^route edits: rank //p' $$run.log) $$run" >> $(REV2_LAYOUT_DIR)/routes.txt; \
	    else \
	      grep -h "^route edits: \|rror" $$run.log | tail -5; \
	    fi; \
	  done; \
	  if [ -s $(REV2_LAYOUT_DIR)/routes.txt ]; then \
	    chosen=$$(sort -s -n -k1,1 -k2,2 $(REV2_LAYOUT_DIR)/routes.txt | head -1 | cut -d' ' -f3); break; \
	  fi; \
	done; \
	if [ -z "$$chosen" ]; then echo "eco layout: no clean route up to M5; M6 and above stay closed"; exit 1; fi; \
	echo "eco layout: taking $$(basename $$chosen)"; \
	cp $$chosen.log $(REV2_LAYOUT_DIR)/route.log; \
	$(PYTHON) eco/splice_routes.py --patched $(REV2_LAYOUT_DIR)/patched.def --routed $$chosen.def \
	  --nets $(REV2_LAYOUT_DIR)/touched_nets.txt --out $(REV2_LAYOUT_DIR)/eco.def

# Hold every untouched wire to the release
	$(PYTHON) eco/compare_wires.py --start $(FINAL_DEF) --eco $(REV2_LAYOUT_DIR)/eco.def \
	  --nets $(REV2_LAYOUT_DIR)/touched_nets.txt --report $(REV2_FINAL_DIR)/compare_wires.rpt

# Check the spliced layout whole
	CHECK_LEF_FILES="$(LEF_FILES)" CHECK_DEF=$(REV2_LAYOUT_DIR)/eco.def CHECK_DRC_REPORT=$(REV2_FINAL_DIR)/route_check.rpt \
	  $(REV2_PNR) $(ROUTE_CHECK_SCRIPT) > $(REV2_LAYOUT_DIR)/route_check.log 2>&1 \
	  || { grep "^route check: \|rror" $(REV2_LAYOUT_DIR)/route_check.log | tail -20; exit 1; }
	grep -h "^route check: " $(REV2_LAYOUT_DIR)/route_check.log

# Merge the GDS as the release does
# The flow finds the LEFs of its KLayout technology from the DEF's folder, so the DEF is streamed from
# the flow's own results folder.
	mkdir -p $(REV2_FLOW_RESULTS) $(REV2_FLOW_WORK)/logs/asap7/$(DESIGN_NAME)/base
	cp $(REV2_LAYOUT_DIR)/eco.def $(REV2_FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) WORK_HOME=$(abspath $(REV2_FLOW_WORK)) NUM_CORES=$(REV2_NUM_CORES) do-gds > $(REV2_LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(REV2_LAYOUT_DIR)/gds.log; exit 1; }
	cp $(REV2_FLOW_RESULTS)/6_final.gds $(REV2_FINAL_GDS)
	$(GDS_PYTHON) eco/check_gds_vias.py --def $(REV2_LAYOUT_DIR)/eco.def --gds $(REV2_FINAL_GDS)

# Extract and time the layout as the release's final stage does
# ASAP7 has one set of extraction rules, so the extraction of the functional mode serves both corners.
	ECO_LEF_FILES="$(LEF_FILES)" ECO_DEF_IN=$(REV2_LAYOUT_DIR)/eco.def ECO_DB_OUT=$(REV2_LAYOUT_DIR)/eco.odb \
	  $(REV2_PNR) eco/write_layout_db.tcl > $(REV2_LAYOUT_DIR)/write_layout_db.log 2>&1 \
	  || { tail -20 $(REV2_LAYOUT_DIR)/write_layout_db.log; exit 1; }
	for mode in func shift; do \
	  STAGE_DB=$(REV2_LAYOUT_DIR)/eco.odb STAGE_SDC=constraints/$(DESIGN_NAME)_$$mode.sdc STAGE_PARASITICS=extracted \
	    REPORT_FILE=$(REV2_FINAL_DIR)/final.$$mode.rpt $(REV2_PNR) flow/report_stage.tcl > $(REV2_FINAL_DIR)/final.$$mode.log 2>&1 \
	    || { tail -20 $(REV2_FINAL_DIR)/final.$$mode.log; exit 1; }; \
	done
	cat $(REV2_FINAL_DIR)/final.func.rpt $(REV2_FINAL_DIR)/final.shift.rpt
	mv $(REV2_FINAL_DIR)/final.func.spef $(REV2_FINAL_DIR)/$(DESIGN_NAME)_ss.spef
	cp $(REV2_FINAL_DIR)/$(DESIGN_NAME)_ss.spef $(REV2_FINAL_DIR)/$(DESIGN_NAME)_ff.spef
	rm -f $(REV2_FINAL_DIR)/final.shift.spef
	mv $(REV2_LAYOUT_DIR)/eco.def $@

$(REV2_FINAL_GDS) $(REV2_FINAL_SPEF): $(REV2_FINAL_DEF)

# A wire of an untouched net moved a track must fail the wire comparison on that net alone, and the rule
# check with violations. The same layout streamed from another folder must fail the via check, because the
# merge then finds no LEF for the signal vias.
REV2_CASE_DIR := $(REV2_DIR)/cases
.PHONY: eco-layout-case
eco-layout-case: $(REV2_FINAL_DEF)
	rm -rf $(REV2_CASE_DIR) && mkdir -p $(REV2_CASE_DIR)
	sed -f tests/cases/eco_wire_moved.sed $(REV2_FINAL_DEF) > $(REV2_CASE_DIR)/wire_moved.def
	@test "$$(diff $(REV2_FINAL_DEF) $(REV2_CASE_DIR)/wire_moved.def | grep -c '^>')" = 1 \
	  || { echo "eco-layout-case: the edit did not change exactly one line of the DEF"; exit 1; }
	@$(PYTHON) eco/compare_wires.py --start $(FINAL_DEF) --eco $(REV2_CASE_DIR)/wire_moved.def \
	  --nets $(REV2_LAYOUT_DIR)/touched_nets.txt --report $(REV2_CASE_DIR)/compare_wires.rpt \
	  > $(REV2_CASE_DIR)/compare_wires.log 2>&1; status=$$?; grep "FAIL" $(REV2_CASE_DIR)/compare_wires.log; \
	if [ $$status -eq 1 ] && grep -q "^compare wires: FAIL: net _029872_ differs, and no edit touched it$$" $(REV2_CASE_DIR)/compare_wires.log \
	  && grep -q "^compare wires: FAIL: 1 differences$$" $(REV2_CASE_DIR)/compare_wires.log; then \
	  echo "eco-layout-case: the wire comparison failed on the moved wire alone, as it must"; \
	else \
	  echo "eco-layout-case: the wire comparison did not fail on exactly the moved wire"; exit 1; \
	fi
	@CHECK_LEF_FILES="$(LEF_FILES)" CHECK_DEF=$(REV2_CASE_DIR)/wire_moved.def CHECK_DRC_REPORT=$(REV2_CASE_DIR)/route_check.rpt \
	  $(REV2_PNR) $(ROUTE_CHECK_SCRIPT) > $(REV2_CASE_DIR)/route_check.log 2>&1; \
	status=$$?; grep "^route check: " $(REV2_CASE_DIR)/route_check.log; \
	if [ $$status -eq 1 ] && grep -q "^route check: [1-9][0-9]* violations and [1-9][0-9]* wiring faults" $(REV2_CASE_DIR)/route_check.log; then \
	  echo "eco-layout-case: the rule check failed on the moved wire, as it must"; \
	else \
	  echo "eco-layout-case: the rule check passed the moved wire"; exit 1; \
	fi
	cp $(REV2_FINAL_DEF) $(REV2_CASE_DIR)/6_final.def
	$(FLOW_MAKE) WORK_HOME=$(abspath $(REV2_FLOW_WORK)) NUM_CORES=$(REV2_NUM_CORES) RESULTS_DIR=$(abspath $(REV2_CASE_DIR)) \
	  GDS_MERGED_FILE=$(abspath $(REV2_CASE_DIR))/elsewhere.gds do-gds-merged > $(REV2_CASE_DIR)/elsewhere.log 2>&1 \
	  || { tail -20 $(REV2_CASE_DIR)/elsewhere.log; exit 1; }
	@$(GDS_PYTHON) eco/check_gds_vias.py --def $(REV2_FINAL_DEF) --gds $(REV2_CASE_DIR)/elsewhere.gds \
	  > $(REV2_CASE_DIR)/gds_vias.log 2>&1; status=$$?; head -3 $(REV2_CASE_DIR)/gds_vias.log; \
	if [ $$status -eq 1 ] && grep -q "^gds vias: FAIL: VIA12: [0-9]* in the DEF, 0 in the GDS$$" $(REV2_CASE_DIR)/gds_vias.log; then \
	  echo "eco-layout-case: the via check failed on the GDS streamed from another folder, as it must"; \
	else \
	  echo "eco-layout-case: the via check passed the GDS streamed from another folder"; exit 1; \
	fi
