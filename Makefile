# Alkaid-ROB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
DESIGN_NAME := alkaid_rob
NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Speed grade and outline
# GRADE=900 builds the 900 MHz grade from the revision 2 sources that eco-source writes, with constraints, flow
# settings and a build folder of its own. make grade-TARGET runs TARGET for it.
# GRADE=compact builds revision 3 at 800 MHz in the compact outline from the sources that rev3-source writes,
# with the 800 MHz constraints, its own flow settings and build folder. make compact-TARGET runs TARGET for it.
# GRADE=compact5 builds revision 5 in the compact outline from the sources that rev5-source writes, with the
# compact layout's constraints and flow settings and a build folder of its own. make compact5-TARGET runs
# TARGET for it.
GRADE ?= 800
GRADE_SOURCE := build/rev2/src
ifeq ($(GRADE),900)
BUILD := build/g900
SIGNOFF_NAME := alkaid_rob_900
RTL_FILES := $(patsubst rtl/%,$(GRADE_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.v)))
CONSTRAINTS_PREFIX := constraints/alkaid_rob_900
FUNC_SDC := $(CONSTRAINTS_PREFIX)_func.sdc
SHIFT_SDC := $(CONSTRAINTS_PREFIX)_shift.sdc
FLOW_CONFIG := flow/config_900.mk
PLACED_PICTURE := runs/grade900_placed_layout.png
ROUTED_PICTURE := runs/grade900_layout.png
CORE_PERIOD_PS := 1111
else ifeq ($(GRADE),compact)
BUILD := build/compact
SIGNOFF_NAME := alkaid_rob_compact
RTL_FILES := $(patsubst rtl/%,build/rev3/src/rtl/%,$(sort $(wildcard rtl/*.v)))
CONSTRAINTS_PREFIX := constraints/alkaid_rob
FUNC_SDC := $(CONSTRAINTS_PREFIX)_func.sdc
SHIFT_SDC := $(CONSTRAINTS_PREFIX)_shift.sdc
FLOW_CONFIG := flow/config_compact.mk
PLACED_PICTURE := runs/compact_placed_layout.png
ROUTED_PICTURE := runs/compact_layout.png
CORE_PERIOD_PS := 1250
else ifeq ($(GRADE),compact5)
BUILD := build/compact5
SIGNOFF_NAME := alkaid_rob_compact_rev5
RTL_FILES := $(sort $(wildcard build/rev5/src/rtl/*.v))
CONSTRAINTS_PREFIX := constraints/alkaid_rob
FUNC_SDC := $(CONSTRAINTS_PREFIX)_func.sdc
SHIFT_SDC := $(CONSTRAINTS_PREFIX)_shift.sdc
FLOW_CONFIG := flow/config_compact.mk
PLACED_PICTURE := runs/compact_rev5_placed_layout.png
ROUTED_PICTURE := runs/alkaid_rob_compact_rev5_layout.png
CORE_PERIOD_PS := 1250
export SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_L
else
BUILD := build
SIGNOFF_NAME := alkaid_rob
RTL_FILES := $(sort $(wildcard rtl/*.v))
CONSTRAINTS_PREFIX := constraints/alkaid_rob
FUNC_SDC := $(CONSTRAINTS_PREFIX)_func.sdc
SHIFT_SDC := $(CONSTRAINTS_PREFIX)_shift.sdc
FLOW_CONFIG := flow/config.mk
PLACED_PICTURE := runs/placed_layout.png
ROUTED_PICTURE := runs/routed_layout.png
CORE_PERIOD_PS := 1250
endif
export CORE_PERIOD_PS
MACRO_LIB_FILES := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
MACRO_LEF_FILES := $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

comma := ,
empty :=
space := $(empty) $(empty)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN_NAME)/base
FLOOR_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
PLACED_DEF := $(PLACE_DIR)/$(DESIGN_NAME).def
PLACED_NETLIST := $(PLACE_DIR)/$(DESIGN_NAME).v
STAMPS := $(BUILD)/stamps
PYTHON := python3

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include tools/timed.mk
include tools/mutant_proofs.mk
include model/model.mk

# Slow-corner libraries, macros last
VT_TAGS := L R SL
CELL_GROUPS := AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz OA_%VT_SS_nldm_211120.lib.gz \
  SEQ_%VT_SS_nldm_220123.lib SIMPLE_%VT_SS_nldm_211120.lib.gz
SLOW_CELL_LIBS := $(foreach vt,$(VT_TAGS),$(foreach group,$(CELL_GROUPS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
CHECK_LIB_FILES := $(SLOW_CELL_LIBS) $(MACRO_LIB_FILES)
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
FAST_CHECK_LIB_FILES := $(FAST_CELL_LIBS) $(MACRO_LIB_FILES)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF_FILES)
MIN_ROUTING_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' $(FLOW_CONFIG))
MAX_ROUTING_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' $(FLOW_CONFIG))
MIN_CLK_ROUTING_LAYER := $(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER = //p' $(FLOW_CONFIG))
export DESIGN_NAME NUM_CORES CHECK_LIB_FILES FAST_CHECK_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(NUM_CORES) $(FLOW_NETLIST_ARGS) DONT_USE_CELLS="$(DONT_USE)"
ECO_HOLD_MARGIN := $(shell sed -n 's/^export ECO_HOLD_MARGIN = //p' $(FLOW_CONFIG))
ECO_FILL_CELLS := $(foreach vt,$(VT_TAGS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

.PHONY: all synth floorplan place equivalence early picture check-floorplan check-floorplan-case check-flow-cases clean FORCE
.PHONY: spares spares-placed spares-case hold-report cts route eco final gds signoff check-yield check-yield-case check-clock check-clock-case check-slvt check-slvt-case routed-picture
.DEFAULT_GOAL := all
all: check-floorplan

# Content stamps
# A stamp is rewritten only when the digest of its stage's inputs changes, so a stage reruns when the
# content of what it reads changes, not when a file is merely touched.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "stamp: inputs of $(basename $(notdir $@)) changed"; fi
endef

FLOOR_SCRIPTS := $(FLOW_CONFIG) flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/yield_rules.tcl flow/pdn.tcl
PLACE_SCRIPTS := $(FLOW_CONFIG) flow/yield_rules.tcl flow/scan_stitch.tcl flow/detail_place_prepare.tcl flow/spare_cells.tcl
CHECK_SCRIPTS := flow/check_flow.tcl flow/report_place.tcl flow/write_views.tcl

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_TOOL_INPUTS),$(RTL_FILES) $(SYNTH_DONT_USE))

$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOOR_SCRIPTS) $(CHECK_SCRIPTS) tools/tools.mk)

$(STAMPS)/place.sha: $(FLOOR_DIR)/$(DESIGN_NAME).def FORCE
	$(call stamp,$(FLOOR_DIR)/$(DESIGN_NAME).def $(FUNC_SDC) $(SHIFT_SDC) $(PLACE_SCRIPTS) $(CHECK_SCRIPTS) tools/tools.mk)

$(STAMPS)/equivalence.sha: $(PLACED_NETLIST) FORCE
	$(call stamp,$(PLACED_NETLIST) $(RTL_FILES) tools/tools.mk)

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	SYNTH_LIB_FILES="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LEF_FILES="$(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" RTL_FILES="$(RTL_FILES)" SIGNOFF_SDC_DIR=/opt/signoff \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_STAGES_DIR=$(SYNTH_DIR)/stages SYNTH_NETLIST=$(SYNTH_NETLIST).new \
	SYNTH_REPORTS_DIR=$(SYNTH_DIR) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	mv $(SYNTH_NETLIST).new $@

# Floorplan, macros, scan swap, taps and power grid
floorplan: $(FLOOR_DIR)/$(DESIGN_NAME).def
$(FLOOR_DIR)/$(DESIGN_NAME).def: $(STAMPS)/floorplan.sha
	rm -rf $(FLOOR_DIR) && mkdir -p $(FLOOR_DIR)
	$(FLOW_MAKE) do-yosys do-1_synth do-floorplan
	STAGE_DB=$(FLOW_RESULTS)/2_floorplan.odb STAGE_SDC=$(FUNC_SDC) CHECK_STAGE=floorplan \
	  $(PNR) flow/check_flow.tcl 2>&1 | tee $(FLOOR_DIR)/check_flow.log
	STAGE_DB=$(FLOW_RESULTS)/2_floorplan.odb VIEW_DEF=$@.new \
	  $(PNR) flow/write_views.tcl > $(FLOOR_DIR)/write_views.log 2>&1
	mv $@.new $@

# Global placement, scan stitching, legalisation
place: $(PLACED_DEF)
$(PLACED_DEF): $(STAMPS)/place.sha
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	$(FLOW_MAKE) do-place
	STAGE_DB=$(FLOW_RESULTS)/3_3_place_gp.odb STAGE_SDC=$(FUNC_SDC) REPORT_FILE=$(PLACE_DIR)/global_place.rpt \
	  $(PNR) flow/report_place.tcl > $(PLACE_DIR)/report_global_place.log 2>&1
	STAGE_DB=$(FLOW_RESULTS)/3_place.odb STAGE_SDC=$(FUNC_SDC) REPORT_FILE=$(PLACE_DIR)/place.rpt \
	  $(PNR) flow/report_place.tcl > $(PLACE_DIR)/report_place.log 2>&1
	STAGE_DB=$(FLOW_RESULTS)/3_place.odb STAGE_SDC=$(FUNC_SDC) CHECK_STAGE=place \
	  $(PNR) flow/check_flow.tcl 2>&1 | tee $(PLACE_DIR)/check_flow.log
	STAGE_DB=$(FLOW_RESULTS)/3_place.odb STAGE_SDC=$(SHIFT_SDC) CHECK_STAGE=place \
	  $(PNR) flow/check_flow.tcl 2>&1 | tee $(PLACE_DIR)/check_flow_shift.log
	STAGE_DB=$(FLOW_RESULTS)/3_place.odb VIEW_DEF=$@.new VIEW_NETLIST=$(PLACED_NETLIST) \
	  $(PNR) flow/write_views.tcl > $(PLACE_DIR)/write_views.log 2>&1
	cat $(PLACE_DIR)/global_place.rpt $(PLACE_DIR)/place.rpt
	mv $@.new $@

$(PLACED_NETLIST): $(PLACED_DEF)

# Equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/equivalence.pass
$(BUILD)/equivalence.pass: $(STAMPS)/equivalence.sha
	rm -f $@
	$(run_equivalence)
	touch $@

# Early sign-off on the placed layout
early: $(PLACED_DEF)
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(PLACED_DEF) --out $(BUILD)/early -j $(NUM_CORES)

# Picture of the placed layout, committed under runs/
picture: $(PLACED_PICTURE)
$(PLACED_PICTURE): $(PLACED_DEF) flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$@ \
	  openroad -exit -no_init flow/layout_image.tcl > $(PLACE_DIR)/layout_image.log 2>&1

# Floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan --def $(PLACED_DEF) --config $(FLOW_CONFIG) $(FLOORPLAN_CHECK_ARGS)

# A slot SRAM turned to MX must fail the floorplan check
check-floorplan-case:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/check_floorplan --def tests/cases/macro_mx.def --config $(FLOW_CONFIG) \
	  --groups "macro placement" > $(BUILD)/check_floorplan_case.log; status=$$?; cat $(BUILD)/check_floorplan_case.log; \
	if [ $$status -eq 1 ] && grep -q "u_slot_bank_0.u_sram_2.u_macro stands in MX" $(BUILD)/check_floorplan_case.log; then \
	  echo "check-floorplan-case: the check failed on the macro in MX, as it must"; \
	else \
	  echo "check-floorplan-case: the check did not catch the macro in MX"; exit 1; \
	fi

# Each damaged input must fail the flow checks with its own message
CASE_DIR := $(BUILD)/cases
check-flow-cases: $(FLOOR_DIR)/$(DESIGN_NAME).def
	rm -rf $(CASE_DIR) && mkdir -p $(CASE_DIR)
	STAGE_DB=$(FLOW_RESULTS)/2_floorplan.odb CASE_DB=$(CASE_DIR)/damaged.odb \
	  $(PNR) tests/cases/damaged_floorplan.tcl > $(CASE_DIR)/damage.log 2>&1
	$(call expect_failure,$(CASE_DIR)/damaged.odb,$(FUNC_SDC),stands in MX)
	$(call expect_failure,$(CASE_DIR)/damaged.odb,$(FUNC_SDC),off the placement grid)
	$(call expect_failure,$(CASE_DIR)/damaged.odb,$(FUNC_SDC),supply pins are not on a supply net)
	$(call expect_failure,$(FLOW_RESULTS)/2_floorplan.odb,tests/cases/unmatched_port.sdc,constraint names nothing: get_ports out_vaild)
	$(call expect_failure,$(FLOW_RESULTS)/2_floorplan.odb,tests/cases/unconstrained_output.sdc,unconstrained endpoints)
	@echo "check-flow-cases: every damaged input failed the flow checks as it must"

define expect_failure
	@echo "check-flow-cases: $(notdir $(1)) with $(notdir $(2)) must fail with '$(3)'"
	@if STAGE_DB=$(1) STAGE_SDC=$(2) CHECK_STAGE=floorplan $(PNR) flow/check_flow.tcl > $(CASE_DIR)/check.log 2>&1; then \
	  echo "check-flow-cases: the flow checks passed it"; exit 1; \
	elif ! grep -q "FAIL: .*$(3)" $(CASE_DIR)/check.log; then \
	  grep "FAIL\|Error" $(CASE_DIR)/check.log; echo "check-flow-cases: it failed, but not with '$(3)'"; exit 1; \
	fi
endef

# Clock tree, routing and finishing
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
SIGNOFF_DIR := $(BUILD)/signoff_full
CTS_DEF := $(CTS_DIR)/$(DESIGN_NAME).def
ROUTED_DEF := $(ROUTE_DIR)/$(DESIGN_NAME).def
ECO_DIR := $(BUILD)/eco
ECO_DEF := $(ECO_DIR)/$(DESIGN_NAME).def
FINAL_DEF := $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN_NAME).gds
CTS_SCRIPTS := $(FLOW_CONFIG) flow/yield_rules.tcl flow/clock_tree_prepare.tcl flow/clock_tree_finish.tcl flow/scan_stitch.tcl flow/port_hold.tcl
ROUTE_SCRIPTS := $(FLOW_CONFIG) flow/yield_rules.tcl flow/route_prepare.tcl tools/clock_routing.tcl
ECO_SCRIPTS := $(FLOW_CONFIG) flow/hold_eco.tcl flow/route_prepare.tcl flow/yield_rules.tcl tools/clock_routing.tcl
FINAL_SCRIPTS := $(FLOW_CONFIG) flow/final_prepare.tcl
STAGE_SCRIPTS := flow/report_stage.tcl flow/write_views.tcl scripts/clock_report.tcl

# Global route is judged before detailed routing: no edge short of real tracks, and setup within 2% of the period
ROUTE_WNS_FLOOR_PS := -25

# Clock targets of the specification, for core_clk at SS
CLOCK_INSERTION_LIMIT := 350
CLOCK_SKEW_LIMIT := 80
SLVT_LIMIT := 28

$(STAMPS)/cts.sha: $(PLACED_DEF) FORCE
	$(call stamp,$(PLACED_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(CTS_SCRIPTS) $(STAGE_SCRIPTS) tools/tools.mk)

$(STAMPS)/route.sha: $(CTS_DEF) FORCE
	$(call stamp,$(CTS_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_SCRIPTS) $(STAGE_SCRIPTS) tools/tools.mk,$(SCAN_ENABLE_BUFFER))

$(STAMPS)/eco.sha: $(ROUTED_DEF) FORCE
	$(call stamp,$(ROUTED_DEF) $(FUNC_SDC) $(ECO_SCRIPTS) $(STAGE_SCRIPTS) tools/tools.mk)

$(STAMPS)/final.sha: $(ECO_DEF) FORCE
	$(call stamp,$(ECO_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(FINAL_SCRIPTS) $(STAGE_SCRIPTS) tools/tools.mk)

# Time a stage in both modes at SS and FF
# $(1) database, $(2) parasitics (placement or extracted), $(3) report stem, $(4) extra settings
define stage_report
	STAGE_DB=$(1) STAGE_SDC=$(FUNC_SDC) STAGE_PARASITICS=$(2) REPORT_FILE=$(3).func.rpt $(4) \
	  $(PNR) flow/report_stage.tcl > $(3).func.log 2>&1 || { tail -20 $(3).func.log; exit 1; }
	STAGE_DB=$(1) STAGE_SDC=$(SHIFT_SDC) STAGE_PARASITICS=$(2) REPORT_FILE=$(3).shift.rpt \
	  $(PNR) flow/report_stage.tcl > $(3).shift.log 2>&1 || { tail -20 $(3).shift.log; exit 1; }
	cat $(3).func.rpt $(3).shift.rpt
endef

# Measure core_clk insertion and skew; a missed target is reported, a failed measurement stops the stage
# $(1) database, $(2) parasitics (placement or a SPEF file), $(3) report
define clock_report
	CLOCK_DB=$(1) CLOCK_SDC=$(FUNC_SDC) CLOCK_PARASITICS=$(2) CLOCK_NAME=core_clk CLOCK_REPORT=$(3) \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  $(PNR) scripts/clock_report.tcl > $(basename $(3)).log 2>&1 || grep -q "^FAIL: " $(basename $(3)).log \
	  || { tail -20 $(basename $(3)).log; exit 1; }
	grep -h "^FAIL: \|clock report: insertion" $(basename $(3)).log || true
endef

# Clock tree, setup and hold repair
cts: $(CTS_DEF)
$(CTS_DEF): $(STAMPS)/cts.sha
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	$(FLOW_MAKE) do-cts
	$(call stage_report,$(FLOW_RESULTS)/4_cts.odb,placement,$(CTS_DIR)/cts)
	$(call clock_report,$(FLOW_RESULTS)/4_cts.odb,placement,$(CTS_DIR)/clock.rpt)
	STAGE_DB=$(FLOW_RESULTS)/4_cts.odb VIEW_DEF=$@.new $(PNR) flow/write_views.tcl > $(CTS_DIR)/write_views.log 2>&1
	mv $@.new $@

# Global route, judged, then detailed route and fill cells
route: $(ROUTED_DEF)
$(ROUTED_DEF): $(STAMPS)/route.sha
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	$(FLOW_MAKE) do-5_1_grt
	$(call stage_report,$(FLOW_RESULTS)/5_1_grt.odb,placement,$(ROUTE_DIR)/global_route,STAGE_CONGESTION=$(ROUTE_DIR)/congestion.rpt)
	STAGE_DB=$(FLOW_RESULTS)/5_1_grt.odb VIEW_DEF=$(ROUTE_DIR)/global_route.def $(PNR) flow/write_views.tcl > $(ROUTE_DIR)/write_views.log 2>&1
	short=$$($(ROUTE_OVERFLOW)); echo "edges_short_of_tracks $${short:-unknown}" >> $(ROUTE_DIR)/global_route.func.rpt; \
	awk -v floor=$(ROUTE_WNS_FLOOR_PS) '/^edges_short_of_tracks/ { short = $$2 } /^setup_wns_slow_ps/ { wns = $$2 } \
	  END { if (short != "0" || wns < floor) { printf "route: global route not fit for detailed routing (%s edges short of tracks, setup %.1f ps)\n", short, wns; exit 1 } \
	  printf "route: global route fit for detailed routing (no edge short of tracks, setup %.1f ps)\n", wns }' \
	  $(ROUTE_DIR)/global_route.func.rpt
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_routed.odb
	$(call stage_report,$(FLOW_RESULTS)/5_route.odb,extracted,$(ROUTE_DIR)/route)
	STAGE_DB=$(FLOW_RESULTS)/5_route.odb VIEW_DEF=$@.new $(PNR) flow/write_views.tcl >> $(ROUTE_DIR)/write_views.log 2>&1
	mv $@.new $@

# Hold ECO on the routed layout
# The repair reads the extracted wires, routes the nets it changed and writes the database that the
# final stage reads. It always starts from the routed database as the router left it.
eco: $(ECO_DEF)
$(ECO_DEF): $(STAMPS)/eco.sha
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	ECO_DB_IN=$(FLOW_RESULTS)/5_route_routed.odb ECO_DB_OUT=$(FLOW_RESULTS)/5_route.odb ECO_SDC=$(FUNC_SDC) \
	  ECO_SPEF=$(ECO_DIR)/routed.spef ECO_DRC_REPORT=$(ECO_DIR)/eco_drc.rpt ECO_DONT_USE="$(DONT_USE)" \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) FILL_CELLS="$(ECO_FILL_CELLS)" \
	  $(PNR) flow/hold_eco.tcl > $(ECO_DIR)/hold_eco.log 2>&1 || { tail -20 $(ECO_DIR)/hold_eco.log; exit 1; }
	grep -h "^hold eco: " $(ECO_DIR)/hold_eco.log
	$(call stage_report,$(FLOW_RESULTS)/5_route.odb,extracted,$(ECO_DIR)/eco)
	STAGE_DB=$(FLOW_RESULTS)/5_route.odb VIEW_DEF=$@.new $(PNR) flow/write_views.tcl > $(ECO_DIR)/write_views.log 2>&1
	mv $@.new $@

# Final report, extraction and the GDS merge
final: $(FINAL_DEF)
gds: $(FINAL_GDS)
$(FINAL_DEF): $(STAMPS)/final.sha
	rm -rf $(FINAL_DIR) && mkdir -p $(FINAL_DIR)
	$(FLOW_MAKE) do-finish do-gds
	$(call stage_report,$(FLOW_RESULTS)/6_final.odb,extracted,$(FINAL_DIR)/final)
	$(call clock_report,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.spef,$(FINAL_DIR)/clock.rpt)
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(FLOW_RESULTS)/6_final.def $@
$(FINAL_GDS): $(FINAL_DEF)

# Hold slack and hold buffers by endpoint class
# HOLD_DB is a stage's database, HOLD_PARASITICS placement, global_routing, extracted or a SPEF file, and
# HOLD_COMPARE=1 adds the difference between them and placement estimates on the same database.
HOLD_DB ?= $(FLOW_RESULTS)/6_final.odb
HOLD_PARASITICS ?= extracted
HOLD_REPORT ?= $(BUILD)/hold/hold.rpt
hold-report:
	@mkdir -p $(dir $(HOLD_REPORT))
	STAGE_DB=$(HOLD_DB) STAGE_SDC=$(FUNC_SDC) HOLD_PARASITICS=$(HOLD_PARASITICS) HOLD_COMPARE=$(HOLD_COMPARE) \
	  REPORT_FILE=$(HOLD_REPORT) $(PNR) flow/report_hold.tcl > $(basename $(HOLD_REPORT)).log 2>&1 \
	  || { tail -20 $(basename $(HOLD_REPORT)).log; exit 1; }
	cat $(HOLD_REPORT)

# Worst setup and hold paths of a stage at SS
# PATHS_SPEF empty takes placement estimates.
PATHS_DB ?= $(FLOW_RESULTS)/6_final.odb
PATHS_SPEF ?= $(FLOW_RESULTS)/6_final.spef
PATHS_REPORT ?= $(BUILD)/paths/paths.rpt
.PHONY: paths
paths:
	@mkdir -p $(dir $(PATHS_REPORT))
	STAGE_DB=$(PATHS_DB) STAGE_SDC=$(FUNC_SDC) STAGE_SPEF=$(PATHS_SPEF) REPORT_FILE=$(PATHS_REPORT) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) flow/report_paths.tcl > $(basename $(PATHS_REPORT)).log 2>&1 || { tail -20 $(basename $(PATHS_REPORT)).log; exit 1; }
	sed -n '1,60p' $(PATHS_REPORT)

# Yield rules on the routed layout
check-yield: $(FINAL_DEF)
	$(PYTHON) scripts/yield_report --def $(FINAL_DEF) --lef $(LEF_FILES) --report $(FINAL_DIR)/yield_rules.rpt

# A clock trunk on M4, a trunk that drops to M5 between its pins, an unpadded scan flip-flop and a wire on a
# reserved M7 track must each be caught. The dropped trunk must show its M5 wire and two vias and nothing of
# the via stacks at its pins.
check-yield-case:
	@mkdir -p $(CASE_DIR)
	@$(PYTHON) scripts/yield_report --def tests/cases/yield_rules_broken.def --lef $(LEF_FILES) \
	  --report $(CASE_DIR)/yield_rules.rpt > $(CASE_DIR)/yield_rules.log 2>&1; status=$$?; cat $(CASE_DIR)/yield_rules.log; \
	if [ $$status -eq 1 ] && grep -q "^clock_layers_violations 2$$" $(CASE_DIR)/yield_rules.rpt \
	  && grep -q "clock net clk_trunk .* has 1 shape off" $(CASE_DIR)/yield_rules.rpt \
	  && grep -q "clock net clk_jog .* has 3 shapes off .*: M5 wire (9.000 10.960) - (9.300 10.960)," $(CASE_DIR)/yield_rules.rpt \
	  && grep -q "^cell_padding_violations 2$$" $(CASE_DIR)/yield_rules.rpt \
	  && grep -q "^reserved_m7_tracks_violations 1$$" $(CASE_DIR)/yield_rules.rpt; then \
	  echo "check-yield-case: the report caught each broken rule, as it must"; \
	else \
	  echo "check-yield-case: the report missed a broken rule"; exit 1; \
	fi

# Spare cells with their places, count, area and reach
# SPARE_REACH is the plan's distance from any standard cell to the centre of the nearest cluster.
SPARE_REACH := 55
SPARE_DEF ?= $(FINAL_DEF)
SPARE_REPORT ?= $(dir $(SPARE_DEF))spares.rpt
spares: $(SPARE_DEF)
	$(PYTHON) scripts/spare_report --def $(SPARE_DEF) --lef $(LEF_FILES) --config $(FLOW_CONFIG) \
	  --reach $(SPARE_REACH) --report $(SPARE_REPORT) $(SPARE_ARGS)

# The same on the placed layout, for CI
spares-placed: $(PLACED_DEF)
	$(PYTHON) scripts/spare_report --def $(PLACED_DEF) --lef $(LEF_FILES) --config $(FLOW_CONFIG) \
	  --reach $(SPARE_REACH) --report $(PLACE_DIR)/spares.rpt

# A spare of the wrong threshold voltage and a missing spare must each be caught
spares-case: $(PLACED_DEF)
	@mkdir -p $(CASE_DIR)
	sed -f tests/cases/spares_broken.sed $(PLACED_DEF) > $(CASE_DIR)/spares_broken.def
	@test "$$(diff $(PLACED_DEF) $(CASE_DIR)/spares_broken.def | grep -c '^<')" = 2 \
	  || { echo "spares-case: the edit did not change exactly two lines of the DEF"; exit 1; }
	@$(PYTHON) scripts/spare_report --def $(CASE_DIR)/spares_broken.def --lef $(LEF_FILES) --config $(FLOW_CONFIG) \
	  --reach $(SPARE_REACH) --report $(CASE_DIR)/spares.rpt > $(CASE_DIR)/spares.log 2>&1; status=$$?; cat $(CASE_DIR)/spares.log; \
	if [ $$status -eq 1 ] && grep -q "spare_0_nand2x1_0 is NAND2x1_ASAP7_75t_R, not of threshold L" $(CASE_DIR)/spares.log \
	  && grep -q "cluster 1 holds 0 xor2x1, the settings give 1" $(CASE_DIR)/spares.log \
	  && grep -q "^spare report: FAIL: 2 problems" $(CASE_DIR)/spares.log; then \
	  echo "spares-case: the report failed on the wrong spare and the missing one, as it must"; \
	else \
	  echo "spares-case: the report did not fail on exactly the two broken spares"; exit 1; \
	fi

# Clock insertion and skew on the routed layout with its extracted parasitics
check-clock: $(FINAL_DEF)
	CLOCK_DB=$(FLOW_RESULTS)/6_final.odb CLOCK_SDC=$(FUNC_SDC) CLOCK_PARASITICS=$(FLOW_RESULTS)/6_final.spef \
	  CLOCK_NAME=core_clk CLOCK_REPORT=$(FINAL_DIR)/clock.rpt CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(PNR) scripts/clock_report.tcl

# An SRAM clock pin left on the clock port, off the tree, must break the skew limit
check-clock-case: $(CTS_DEF)
	@mkdir -p $(CASE_DIR)
	STAGE_DB=$(FLOW_RESULTS)/4_cts.odb CASE_DB=$(CASE_DIR)/macro_off_tree.odb \
	  $(PNR) tests/cases/macro_off_tree.tcl > $(CASE_DIR)/macro_off_tree.log 2>&1
	@if CLOCK_DB=$(CASE_DIR)/macro_off_tree.odb CLOCK_SDC=$(FUNC_SDC) CLOCK_PARASITICS=placement CLOCK_NAME=core_clk \
	  CLOCK_REPORT=$(CASE_DIR)/clock.rpt CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  $(PNR) scripts/clock_report.tcl > $(CASE_DIR)/clock.log 2>&1; then \
	  cat $(CASE_DIR)/clock.rpt; echo "check-clock-case: the clock report passed a macro off the tree"; exit 1; \
	elif grep -q "^FAIL: skew" $(CASE_DIR)/clock.log; then \
	  cat $(CASE_DIR)/clock.rpt; echo "check-clock-case: the clock report failed on the macro off the tree, as it must"; \
	else \
	  tail -20 $(CASE_DIR)/clock.log; echo "check-clock-case: the clock report failed, but not on skew"; exit 1; \
	fi

# SLVT share of the standard cells
check-slvt: $(FINAL_DEF)
	$(PYTHON) scripts/slvt_share --def $(FINAL_DEF) --limit $(SLVT_LIMIT)

# A netlist of mostly SLVT cells must break the cap
check-slvt-case:
	@mkdir -p $(CASE_DIR)
	@$(PYTHON) scripts/slvt_share --def tests/cases/yield_rules_broken.def --limit $(SLVT_LIMIT) \
	  > $(CASE_DIR)/slvt.log 2>&1; status=$$?; cat $(CASE_DIR)/slvt.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: SLVT share" $(CASE_DIR)/slvt.log; then \
	  echo "check-slvt-case: the check failed on the SLVT-heavy layout, as it must"; \
	else \
	  echo "check-slvt-case: the check passed the SLVT-heavy layout"; exit 1; \
	fi

# Picture of the routed layout, committed under runs/
routed-picture: $(ROUTED_PICTURE)
$(ROUTED_PICTURE): $(FINAL_DEF) flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$@ IMAGE_ROUTED=1 \
	  openroad -gui -exit -no_init flow/layout_image.tcl > $(FINAL_DIR)/layout_image.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/layout_image.log; exit 1; }

include flow/views.mk
include flow/abstract.mk
include flow/spares_near.mk
include eco/eco.mk
include eco/layout.mk
include eco/rev3.mk
include eco/rev3_layout.mk
include eco/rev4.mk
include eco/rev4_layout.mk
include eco/rev5.mk
include tools/eco.mk

# Whole sign-off, then the project's own checks
# The reset check and the scan shift run take the routed netlist.
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
# Every check runs. A missed one fails the target unless signoff/pending lists its key.
OWN_CHECKS := check-floorplan check-yield check-clock check-slvt spares xcheck scan-shift port-slack port-slack-case \
  check-scan-stil check-scan-stil-case views-check check-lef-pins-case \
  check-gds-case model-compare-case reset-fall reset-fall-case
# Release 1.1 first, then revision 2 on its layout: sign-off, the edit and layout checks, the proof and
# the release's own checks on the revision 2 layout. The 900 MHz grade shares nothing with them but the
# revision 2 sources and release 1.1's views, so it builds and signs off in a make of its own beside them,
# and its log follows at the end. The compact layout follows the grade in the same background job rather
# than beside it, so that no more than two layouts are signed off at once in the machine's memory.
GRADE_SIGNOFF_LOG := $(BUILD)/grade_signoff.log
COMPACT_SIGNOFF_LOG := $(BUILD)/compact_signoff.log
REV4_SIGNOFF_LOG := $(BUILD)/compact_rev4_signoff.log
REV5_SIGNOFF_LOG := $(BUILD)/compact_rev5_signoff.log
TIMED_SIGNOFF_LOG := $(BUILD)/timed_signoff.log
REV3_SIGNOFF_LOG := $(BUILD)/rev3_signoff.log
REV2_SIGNOFF_DIR := $(BUILD)/signoff_rev2
REV2_OWN_CHECKS := eco-edits-check eco-edits-case eco-layout-case eco-mutant-proofs rev2-equivalence rev2-new-paths rev2-new-paths-case rev2-checks
ifeq ($(GRADE),800)
signoff: $(FINAL_DEF) $(FINAL_GDS) views
	rm -rf $(SIGNOFF_DIR) $(REV2_SIGNOFF_DIR)
	$(MAKE) --no-print-directory eco-source rev3-source rev4-source rev5-source
	status=0; \
	{ $(MAKE) --no-print-directory grade-signoff > $(GRADE_SIGNOFF_LOG) 2>&1; grade_status=$$?; \
	  $(MAKE) --no-print-directory compact-signoff > $(COMPACT_SIGNOFF_LOG) 2>&1 || grade_status=1; \
	  $(MAKE) --no-print-directory compact-rev4-signoff > $(REV4_SIGNOFF_LOG) 2>&1 || grade_status=1; \
	  $(MAKE) --no-print-directory compact5-signoff > $(REV5_SIGNOFF_LOG) 2>&1 || grade_status=1; \
	  if ! $(MAKE) --no-print-directory timed-sim-compact_rev4 > $(TIMED_SIGNOFF_LOG) 2>&1; then \
	    if grep -q "^timed-sim-compact_rev4\b" signoff/pending 2>/dev/null; then \
	      echo "signoff: timed-sim-compact_rev4 missed, listed in signoff/pending" >> $(TIMED_SIGNOFF_LOG); \
	    else \
	      echo "signoff: timed-sim-compact_rev4 failed" >> $(TIMED_SIGNOFF_LOG); grade_status=1; \
	    fi; \
	  fi; \
	  exit $$grade_status; } & grade=$$!; \
	echo "signoff: the 900 MHz grade, the compact layout, its revision 4 and revision 5 build and sign off beside release 1.1, and revision 4 then runs its timed simulations, logs $(GRADE_SIGNOFF_LOG), $(COMPACT_SIGNOFF_LOG), $(REV4_SIGNOFF_LOG), $(REV5_SIGNOFF_LOG) and $(TIMED_SIGNOFF_LOG)"; \
	signoff run signoff/$(DESIGN_NAME).toml --out $(SIGNOFF_DIR) -j 4 $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  if ! $(MAKE) --no-print-directory $$check XCHECK_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) STITCH_LOG=$(FLOW_LOGS)/4_1_cts.log; then \
	    if grep -q "^$$check\b" signoff/pending 2>/dev/null; then \
	      echo "signoff: $$check missed, listed in signoff/pending"; \
	    else \
	      echo "signoff: $$check failed"; status=1; \
	    fi; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory eco-source eco-layout rev2-database || exit 1; \
	$(MAKE) --no-print-directory rev3-signoff > $(REV3_SIGNOFF_LOG) 2>&1 & rev3=$$!; \
	echo "signoff: revision 3 builds and signs off beside revision 2, log $(REV3_SIGNOFF_LOG)"; \
	signoff run signoff/$(DESIGN_NAME)_eco.toml --out $(REV2_SIGNOFF_DIR) -j 4 $(SIGNOFF_ARGS) || status=1; \
	for check in $(REV2_OWN_CHECKS); do \
	  if ! $(MAKE) --no-print-directory $$check; then \
	    if grep -q "^$$check\b" signoff/pending 2>/dev/null; then \
	      echo "signoff: $$check missed, listed in signoff/pending"; \
	    else \
	      echo "signoff: $$check failed"; status=1; \
	    fi; \
	  fi; \
	done; \
	wait $$rev3 || status=1; \
	cat $(REV3_SIGNOFF_LOG); \
	wait $$grade || status=1; \
	cat $(GRADE_SIGNOFF_LOG) $(COMPACT_SIGNOFF_LOG) $(REV4_SIGNOFF_LOG) $(REV5_SIGNOFF_LOG) $(TIMED_SIGNOFF_LOG); \
	exit $$status
endif

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(FLOOR_DIR) $(PLACE_DIR) $(STAMPS) $(BUILD)/equivalence $(BUILD)/equivalence.pass $(BUILD)/early $(CASE_DIR)
	rm -rf $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(SIGNOFF_DIR)

# Bench, coverage and mutants through sign-off's function checks
function-checks:
	signoff run signoff/$(SIGNOFF_NAME).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/function -j $(NUM_CORES)
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# Lock, design and bench checks of revision 2, on the patched copy of a clean checkout
eco-function-checks: eco-source
	signoff run signoff/$(DESIGN_NAME)_eco.toml --only lock,design,bench --out $(BUILD)/function_rev2 -j $(NUM_CORES)

# Lock, design and bench checks of revision 3, on the patched copy of a clean checkout
rev3-function-checks: rev3-source
	signoff run signoff/$(DESIGN_NAME)_rev3.toml --only lock,design,bench --out $(BUILD)/function_rev3 -j $(NUM_CORES)

# Lock, design and bench checks of revision 4, with the compact layout's design file
rev4-function-checks: rev4-source
	$(MAKE) --no-print-directory compact-rev4-design
	signoff run signoff/$(DESIGN_NAME)_compact_rev4.toml --only lock,design,bench --out $(BUILD)/function_rev4 -j $(NUM_CORES)

# Lock, design and bench checks of revision 5, with its layout's design file
rev5-function-checks: rev5-source
	$(MAKE) --no-print-directory compact5-design
	signoff run signoff/$(DESIGN_NAME)_compact_rev5.toml --only lock,design,bench --out $(BUILD)/function_rev5 -j $(NUM_CORES)

# Continuous integration
# Each step runs in order and a failed step does not stop the later ones, so that one run shows every
# failure. The last line counts the steps that passed and failed.
CI_STEPS := function-checks eco-function-checks rev3-function-checks rev4-function-checks rev5-function-checks place check-flow-cases equivalence early check-floorplan check-floorplan-case \
  spares-placed spares-case spares-near-case check-yield-case check-slvt-case xcheck-case scan-shift-case model-case \
  ready-timing ready-timing-case grade-place grade-equivalence grade-early grade-check-floorplan \
  compact-place compact-early compact-check-floorplan compact5-place compact5-early compact5-check-floorplan \
  timed-annotation-placed timed-annotation-case
.PHONY: ci function-checks eco-function-checks rev3-function-checks rev4-function-checks rev5-function-checks
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "ci: $$step passed"; passed=$$((passed + 1)); \
	  else echo "ci: $$step FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# 900 MHz speed grade
# The grade's targets run in a make of their own with GRADE=900, after eco-source has written the revision 2
# sources. Its own checks are those of release 1.1, with the revision 2 reset bench, and the comparison of
# its abstract with release 1.1's.
ifeq ($(GRADE),900)
.PHONY: design
XCHECK_BENCH = $(GRADE_SOURCE)/tests/xcheck_tb.sv
GRADE_DESIGN := $(BUILD)/design.json
GRADE_OWN_CHECKS := check-floorplan check-yield check-clock check-slvt spares xcheck scan-shift port-slack port-slack-case \
  check-scan-stil check-scan-stil-case views-check check-lef-pins-case check-gds-case model-compare-case \
  check-abstract check-abstract-case reset-fall

# Design file of the grade: revision 2's with the core_clk period and the flow entries of the grade
design: $(GRADE_DESIGN)
$(GRADE_DESIGN): $(GRADE_SOURCE)/design.json scripts/grade_design $(FLOW_CONFIG) FORCE
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/grade_design --design $< --clock core_clk=$(CORE_PERIOD_PS) --flow-config $(FLOW_CONFIG) \
	  --sdc $(FUNC_SDC) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

early function-checks: $(GRADE_DESIGN)

signoff: $(GRADE_DESIGN) $(FINAL_DEF) $(FINAL_GDS) views
	rm -rf $(SIGNOFF_DIR)
	status=0; \
	$(MAKE) --no-print-directory rev3-signoff > $(REV3_SIGNOFF_LOG) 2>&1 & rev3=$$!; \
	echo "signoff: the grade's revision 3 builds and signs off beside it, log $(REV3_SIGNOFF_LOG)"; \
	signoff run signoff/$(SIGNOFF_NAME).toml --out $(SIGNOFF_DIR) -j 4 $(SIGNOFF_ARGS) || status=1; \
	for check in $(GRADE_OWN_CHECKS); do \
	  if ! $(MAKE) --no-print-directory $$check XCHECK_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) STITCH_LOG=$(FLOW_LOGS)/4_1_cts.log; then \
	    if grep -q "^grade-$$check\b" signoff/pending 2>/dev/null; then \
	      echo "signoff: grade $$check missed, listed in signoff/pending"; \
	    else \
	      echo "signoff: grade $$check failed"; status=1; \
	    fi; \
	  fi; \
	done; \
	wait $$rev3 || status=1; \
	cat $(REV3_SIGNOFF_LOG); \
	exit $$status
else ifeq ($(GRADE),compact)
.PHONY: design
XCHECK_BENCH = $(REV3_SRC)/tests/xcheck_tb.sv
COMPACT_DESIGN := $(BUILD)/design.json
COMPACT_OWN_CHECKS := check-floorplan check-yield check-clock check-slvt spares xcheck scan-shift port-slack port-slack-case \
  check-scan-stil check-scan-stil-case views-check check-lef-pins-case check-gds-case model-compare-case \
  check-abstract-order check-abstract-order-case final-equivalence reset-fall

# Design file of the compact layout: revision 3's with the flow entries of the compact outline
design: $(COMPACT_DESIGN)
$(COMPACT_DESIGN): $(REV3_SRC)/design.json scripts/grade_design $(FLOW_CONFIG) FORCE
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/grade_design --design $< --clock core_clk=$(CORE_PERIOD_PS) --flow-config $(FLOW_CONFIG) \
	  --sdc $(FUNC_SDC) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

early function-checks: $(COMPACT_DESIGN)

signoff: $(COMPACT_DESIGN) $(FINAL_DEF) $(FINAL_GDS) views
	rm -rf $(SIGNOFF_DIR)
	status=0; \
	signoff run signoff/$(SIGNOFF_NAME).toml --out $(SIGNOFF_DIR) -j 4 $(SIGNOFF_ARGS) || status=1; \
	for check in $(COMPACT_OWN_CHECKS); do \
	  if ! $(MAKE) --no-print-directory $$check XCHECK_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) STITCH_LOG=$(FLOW_LOGS)/4_1_cts.log; then \
	    if grep -q "^compact-$$check\b" signoff/pending 2>/dev/null; then \
	      echo "signoff: compact $$check missed, listed in signoff/pending"; \
	    else \
	      echo "signoff: compact $$check failed"; status=1; \
	    fi; \
	  fi; \
	done; \
	exit $$status
else ifeq ($(GRADE),compact5)
.PHONY: design
XCHECK_BENCH = $(REV5_SRC)/tests/xcheck_tb.sv
COMPACT5_DESIGN := $(BUILD)/design.json
# The abstract must equal the compact layout's, outline and pins, so that revision 5 takes its place in the chip.
COMPACT5_OWN_CHECKS := check-floorplan check-yield check-clock check-slvt spares xcheck scan-shift port-slack port-slack-case \
  check-scan-stil check-scan-stil-case views-check check-lef-pins-case check-gds-case model-compare-case \
  check-abstract check-abstract-order check-abstract-order-case final-equivalence reset-fall reset-fall-case \
  rev5-mutant-proofs
COMPACT5_ABSTRACT := ABSTRACT_REFERENCE_LEF=build/compact/views/$(DESIGN_NAME).lef \
  ABSTRACT_REFERENCE_DEF=build/compact/final/$(DESIGN_NAME).def

# Design file of revision 5: its own with the flow entries of the compact outline
design: $(COMPACT5_DESIGN)
$(COMPACT5_DESIGN): $(REV5_SRC)/design.json scripts/grade_design $(FLOW_CONFIG) FORCE
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/grade_design --design $< --clock core_clk=$(CORE_PERIOD_PS) --flow-config $(FLOW_CONFIG) \
	  --sdc $(FUNC_SDC) --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

early function-checks: $(COMPACT5_DESIGN)

# Make the compact layout's views, the reference of the abstract checks, without this grade's
# SCAN_ENABLE_BUFFER, which would otherwise reach that make through the environment and route the compact
# layout again with a buffer that it does not have.
signoff: $(COMPACT5_DESIGN) $(FINAL_DEF) $(FINAL_GDS) views
	rm -rf $(SIGNOFF_DIR)
	env -u SCAN_ENABLE_BUFFER $(MAKE) --no-print-directory -C . GRADE=compact views
	status=0; \
	signoff run signoff/$(SIGNOFF_NAME).toml --out $(SIGNOFF_DIR) -j 4 $(SIGNOFF_ARGS) || status=1; \
	for check in $(COMPACT5_OWN_CHECKS); do \
	  if ! $(MAKE) --no-print-directory $$check $(COMPACT5_ABSTRACT) XCHECK_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) STITCH_LOG=$(FLOW_LOGS)/4_1_cts.log; then \
	    if grep -q "^compact5-$$check\b" signoff/pending 2>/dev/null; then \
	      echo "signoff: compact5 $$check missed, listed in signoff/pending"; \
	    else \
	      echo "signoff: compact5 $$check failed"; status=1; \
	    fi; \
	  fi; \
	done; \
	exit $$status
else
.PHONY: design
grade-%: eco-source
	$(MAKE) --no-print-directory GRADE=900 $*
compact-%: rev3-source
	$(MAKE) --no-print-directory GRADE=compact $*
compact5-%: rev5-source
	$(MAKE) --no-print-directory GRADE=compact5 $*
endif
