# Revision 4 on the routed compact layout

ifeq ($(GRADE),compact)
REV4_LAYOUT_DIR := $(REV4_DIR)/layout
REV4_FINAL_DIR := $(REV4_DIR)/final
REV4_FINAL_DEF := $(REV4_FINAL_DIR)/$(DESIGN_NAME).def
REV4_FINAL_GDS := $(REV4_FINAL_DIR)/$(DESIGN_NAME).gds
REV4_FINAL_SPEF := $(REV4_FINAL_DIR)/$(DESIGN_NAME)_ss.spef $(REV4_FINAL_DIR)/$(DESIGN_NAME)_ff.spef
REV4_FLOW_WORK := $(REV4_DIR)/flow
REV4_FLOW_RESULTS := $(REV4_FLOW_WORK)/results/asap7/$(DESIGN_NAME)/base
REV4_LAYOUT_SCRIPTS := eco/rev4_layout.mk eco/apply_edits.tcl eco/route_edits.tcl eco/splice_routes.py eco/def_sections.py \
  eco/compare_wires.py eco/check_gds_vias.py eco/write_layout_db.tcl $(ROUTE_CHECK_SCRIPT) flow/report_stage.tcl

# Top routing layers, tried from the lowest
# M6 and M7 carry the clock trunks and the reserved M7 tracks, M8 and M9 the supplies, so the touched nets
# never reach them.
REV4_ROUTE_LAYERS := M2 M3 M4 M5
REV4_NUM_CORES := 4
REV4_PNR = $(OPENROAD_EXE) -exit -no_init -threads $(REV4_NUM_CORES)

.PHONY: rev4-layout
rev4-layout: $(REV4_FINAL_DEF)

$(STAMPS)/rev4_layout.sha: $(REV4_BASE_DEF) $(REV4_EDITS) FORCE
	$(call stamp,$(REV4_BASE_DEF) $(REV4_EDITS) $(REV4_LAYOUT_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk,$(REV4_ROUTE_LAYERS) $(REV4_NUM_CORES))

$(REV4_FINAL_DEF): $(STAMPS)/rev4_layout.sha
	rm -rf $(REV4_LAYOUT_DIR) $(REV4_FINAL_DIR) $(REV4_FLOW_WORK)
	mkdir -p $(REV4_LAYOUT_DIR) $(REV4_FINAL_DIR)

# Apply the edits and list the touched nets
	ECO_LEF_FILES="$(LEF_FILES)" ECO_DEF_IN=$(REV4_BASE_DEF) ECO_EDITS=$(REV4_EDITS) \
	  ECO_DEF_OUT=$(REV4_LAYOUT_DIR)/patched.def ECO_NETS=$(REV4_LAYOUT_DIR)/touched_nets.txt \
	  $(REV4_PNR) eco/apply_edits.tcl > $(REV4_LAYOUT_DIR)/apply_edits.log 2>&1 \
	  || { tail -20 $(REV4_LAYOUT_DIR)/apply_edits.log; exit 1; }
	grep -h "^apply edits: " $(REV4_LAYOUT_DIR)/apply_edits.log

# Route the touched nets on the lowest top layer that routes clean
# At each layer the touched nets are routed twice, once with the wiring of the nets that only gained pins
# kept and once all anew. The run with fewer changed layers wins, then the one with the lower router top.
	@chosen=""; \
	for layer in $(REV4_ROUTE_LAYERS); do \
	  for keep in 1 0; do \
	    run=$(REV4_LAYOUT_DIR)/route_$${layer}_keep$${keep}; \
	    echo "eco layout: routing the touched nets up to $$layer, old wiring kept: $$keep"; \
	    if ECO_LEF_FILES="$(LEF_FILES)" ECO_DEF_IN=$(REV4_LAYOUT_DIR)/patched.def ECO_NETS=$(REV4_LAYOUT_DIR)/touched_nets.txt \
	      ECO_TOP_LAYER=$$layer ECO_KEEP_BRANCHES=$$keep ECO_DRC_REPORT=$$run.drc.rpt ECO_ROUTED_DEF=$$run.def \
	      $(REV4_PNR) eco/route_edits.tcl > $$run.log 2>&1; then \
	      grep -h "^route edits: " $$run.log | grep -v "^route edits: rank"; \
	      echo "$$(sed -n 's/^route edits: rank //p' $$run.log) $$run" >> $(REV4_LAYOUT_DIR)/routes.txt; \
	    else \
	      grep -h "^route edits: \|rror" $$run.log | tail -5; \
	    fi; \
	  done; \
	  if [ -s $(REV4_LAYOUT_DIR)/routes.txt ]; then \
	    chosen=$$(sort -s -n -k1,1 -k2,2 $(REV4_LAYOUT_DIR)/routes.txt | head -1 | cut -d' ' -f3); break; \
	  fi; \
	done; \
	if [ -z "$$chosen" ]; then echo "eco layout: no clean route up to M5; M6 and above stay closed"; exit 1; fi; \
	echo "eco layout: taking $$(basename $$chosen)"; \
	cp $$chosen.log $(REV4_LAYOUT_DIR)/route.log; \
	$(PYTHON) eco/splice_routes.py --patched $(REV4_LAYOUT_DIR)/patched.def --routed $$chosen.def \
	  --nets $(REV4_LAYOUT_DIR)/touched_nets.txt --out $(REV4_LAYOUT_DIR)/eco.def

# Hold every untouched wire to the release
	$(PYTHON) eco/compare_wires.py --start $(REV4_BASE_DEF) --eco $(REV4_LAYOUT_DIR)/eco.def \
	  --nets $(REV4_LAYOUT_DIR)/touched_nets.txt --report $(REV4_FINAL_DIR)/compare_wires.rpt

# Check the spliced layout whole
	CHECK_LEF_FILES="$(LEF_FILES)" CHECK_DEF=$(REV4_LAYOUT_DIR)/eco.def CHECK_DRC_REPORT=$(REV4_FINAL_DIR)/route_check.rpt \
	  $(REV4_PNR) $(ROUTE_CHECK_SCRIPT) > $(REV4_LAYOUT_DIR)/route_check.log 2>&1 \
	  || { grep "^route check: \|rror" $(REV4_LAYOUT_DIR)/route_check.log | tail -20; exit 1; }
	grep -h "^route check: " $(REV4_LAYOUT_DIR)/route_check.log

# Merge the GDS as the release does
# The flow finds the LEFs of its KLayout technology from the DEF's folder, so the DEF is streamed from
# the flow's own results folder.
	mkdir -p $(REV4_FLOW_RESULTS) $(REV4_FLOW_WORK)/logs/asap7/$(DESIGN_NAME)/base
	cp $(REV4_LAYOUT_DIR)/eco.def $(REV4_FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) WORK_HOME=$(abspath $(REV4_FLOW_WORK)) NUM_CORES=$(REV4_NUM_CORES) do-gds > $(REV4_LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(REV4_LAYOUT_DIR)/gds.log; exit 1; }
	cp $(REV4_FLOW_RESULTS)/6_final.gds $(REV4_FINAL_GDS)
	$(GDS_PYTHON) eco/check_gds_vias.py --def $(REV4_LAYOUT_DIR)/eco.def --gds $(REV4_FINAL_GDS)

# Extract and time the layout as the release's final stage does
# ASAP7 has one set of extraction rules, so the extraction of the functional mode serves both corners.
	ECO_LEF_FILES="$(LEF_FILES)" ECO_DEF_IN=$(REV4_LAYOUT_DIR)/eco.def ECO_DB_OUT=$(REV4_LAYOUT_DIR)/eco.odb \
	  $(REV4_PNR) eco/write_layout_db.tcl > $(REV4_LAYOUT_DIR)/write_layout_db.log 2>&1 \
	  || { tail -20 $(REV4_LAYOUT_DIR)/write_layout_db.log; exit 1; }
	for mode in func shift; do \
	  STAGE_DB=$(REV4_LAYOUT_DIR)/eco.odb STAGE_SDC=$(CONSTRAINTS_PREFIX)_$$mode.sdc STAGE_PARASITICS=extracted \
	    REPORT_FILE=$(REV4_FINAL_DIR)/final.$$mode.rpt $(REV4_PNR) flow/report_stage.tcl > $(REV4_FINAL_DIR)/final.$$mode.log 2>&1 \
	    || { tail -20 $(REV4_FINAL_DIR)/final.$$mode.log; exit 1; }; \
	done
	cat $(REV4_FINAL_DIR)/final.func.rpt $(REV4_FINAL_DIR)/final.shift.rpt
	mv $(REV4_FINAL_DIR)/final.func.spef $(REV4_FINAL_DIR)/$(DESIGN_NAME)_ss.spef
	cp $(REV4_FINAL_DIR)/$(DESIGN_NAME)_ss.spef $(REV4_FINAL_DIR)/$(DESIGN_NAME)_ff.spef
	rm -f $(REV4_FINAL_DIR)/final.shift.spef
	mv $(REV4_LAYOUT_DIR)/eco.def $@

$(REV4_FINAL_GDS) $(REV4_FINAL_SPEF): $(REV4_FINAL_DEF)

endif
