# Alkaid-ROB hand-off views

VIEWS_DIR := $(BUILD)/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_DB := $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS := $(VIEWS_DIR)/$(DESIGN_NAME).gds
VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEWS_NETLIST := $(VIEWS_DIR)/$(DESIGN_NAME).v
VIEWS_SPEF := $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef $(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef
VIEWS_LIBERTY := $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib $(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib
VIEWS_SHIFT_LIBERTY := $(VIEWS_DIR)/$(DESIGN_NAME)_shift_ss.lib $(VIEWS_DIR)/$(DESIGN_NAME)_shift_ff.lib
VIEWS_SDC := $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc
VIEWS := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_SHIFT_LIBERTY) $(VIEWS_SDC)
MODEL_SDC := $(VIEWS_LOGS)/$(DESIGN_NAME)_func_model.sdc
SHIFT_MODEL_SDC := $(VIEWS_LOGS)/$(DESIGN_NAME)_shift_model.sdc
TIMING_VIEW_SCRIPTS := flow/write_timing_view.tcl flow/adjust_timing_view.tcl
VIEWS_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Cell libraries of each corner, macros last
VIEWS_CELL_LIBS_ss = $(CHECK_LIB_FILES)
VIEWS_CELL_LIBS_ff = $(FAST_CHECK_LIB_FILES)

# Run a layout-tool script into a log, showing the log's tail when it fails
# $(1) script, $(2) log, $(3) settings
define views_run
	@mkdir -p $(VIEWS_LOGS)
	$(3) FLOW_HOME=$(FLOW_HOME) $(PNR) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

.PHONY: views views-check check-lef-pins-case model-compare model-compare-case views-clean
views: $(VIEWS)

# GDS of the merged layout
$(VIEWS_GDS): $(FINAL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

# LEF abstract
$(VIEWS_LEF): $(FINAL_DEF) flow/write_abstract.tcl
	$(call views_run,flow/write_abstract.tcl,$(VIEWS_LOGS)/write_abstract.log,VIEW_DB=$(VIEWS_DB) VIEW_LEF=$@.new)
	grep "^abstract: " $(VIEWS_LOGS)/write_abstract.log
	mv $@.new $@

# Netlist and extracted parasitics
# ASAP7 has one set of extraction rules, so one extraction serves both corners and the FF file is a copy.
$(VIEWS_NETLIST) $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef &: $(FINAL_DEF) flow/write_netlist_view.tcl
	$(call views_run,flow/write_netlist_view.tcl,$(VIEWS_LOGS)/write_netlist_view.log,VIEW_DB=$(VIEWS_DB) \
	  VIEW_LIB_FILES="$(CHECK_LIB_FILES)" VIEW_NETLIST=$(VIEWS_NETLIST).new VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef.new)
	mv $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef.new $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef
	mv $(VIEWS_NETLIST).new $(VIEWS_NETLIST)

$(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef: $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef
	cp $< $@

# Constraints of the timing models
# The models are written without set_driving_cell, which would be counted into every arc.
$(VIEWS_LOGS)/$(DESIGN_NAME)_%_model.sdc: $(CONSTRAINTS_PREFIX)_%.sdc
	@mkdir -p $(dir $@)
	grep -v "^\s*set_driving_cell" $< > $@

# Timing models, one corner a session
# The model writer leaves the clock-to-output arcs and clock tree paths without derates, and
# flow/adjust_timing_view.tcl scales them by the mode's derates in the same session.
$(VIEWS_LIBERTY): $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(MODEL_SDC) $(FINAL_DEF) \
  $(TIMING_VIEW_SCRIPTS)
	$(call views_run,flow/write_timing_view.tcl,$(VIEWS_LOGS)/write_timing_view_$*.log,VIEW_DB=$(VIEWS_DB) \
	  VIEW_LIB_FILES="$(VIEWS_CELL_LIBS_$*)" VIEW_SPEF=$< VIEW_MODEL_SDC=$(MODEL_SDC) \
	  VIEW_LIBRARY=$(DESIGN_NAME)_$* VIEW_LIBERTY=$@.new)
	grep "^adjust: " $(VIEWS_LOGS)/write_timing_view_$*.log
	mv $@.new $@

# Shift-mode timing models, one corner a session
$(VIEWS_SHIFT_LIBERTY): $(VIEWS_DIR)/$(DESIGN_NAME)_shift_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(SHIFT_MODEL_SDC) \
  $(FINAL_DEF) $(TIMING_VIEW_SCRIPTS)
	$(call views_run,flow/write_timing_view.tcl,$(VIEWS_LOGS)/write_timing_view_shift_$*.log,VIEW_DB=$(VIEWS_DB) \
	  VIEW_LIB_FILES="$(VIEWS_CELL_LIBS_$*)" VIEW_SPEF=$< VIEW_MODEL_SDC=$(SHIFT_MODEL_SDC) \
	  VIEW_LIBRARY=$(DESIGN_NAME)_shift_$* VIEW_LIBERTY=$@.new)
	grep "^adjust: " $(VIEWS_LOGS)/write_timing_view_shift_$*.log
	mv $@.new $@

# Constraints of each mode
$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(CONSTRAINTS_PREFIX)_%.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef $(FINAL_DEF) \
  flow/write_constraints_view.tcl
	$(call views_run,flow/write_constraints_view.tcl,$(VIEWS_LOGS)/write_constraints_view_$*.log,VIEW_DB=$(VIEWS_DB) \
	  VIEW_LIB_FILES="$(CHECK_LIB_FILES)" VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef VIEW_MODE_SDC=$< VIEW_SDC=$@.new)
	mv $@.new $@

# Read each view back with the tool that the chip uses for it
# A read-back fails on an error, or on a warning printed while it reads the views, between its two marker
# lines. The kit's own warnings come before the first. The shift view is read back on chain 0, whose ends
# sit behind clock gates and are timed only because the view holds scan_en at the scan flip-flops.
# $(1) command, $(2) log
define views_read_back
	$(1) > $(2) 2>&1 || { grep "^read-back: \|rror" $(2) | tail -20; exit 1; }
	@if sed -n '/^read-back: reading the views/,/^read-back: views read/p' $(2) | grep -i "warning\|error"; then \
	  echo "views-check: warnings while reading the views, see $(2)"; exit 1; \
	fi
	@grep -q "^read-back: views read" $(2) || { echo "views-check: $(2) does not show the views read"; exit 1; }
	@grep "^read-back: " $(2) | grep -v "reading the views\|views read"
endef

STA := sta -no_init -no_splash -exit -threads $(NUM_CORES)
views-check: $(VIEWS) model-compare
	$(PYTHON) scripts/check_lef_pins --lef $(VIEWS_LEF) --def $(FINAL_DEF)
	$(CHECK_GDS) --gds $(VIEWS_GDS)
	$(call views_read_back,TECH_LEF=$(VIEWS_TECH_LEF) VIEW_LEF=$(VIEWS_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_TOP_DEF=$(VIEWS_LOGS)/top.def VIEW_TOP_DRC=$(VIEWS_LOGS)/top_drc.rpt \
	  $(PNR) flow/check_abstract.tcl,$(VIEWS_LOGS)/check_abstract.log)
	$(call views_read_back,VIEW_LIBERTY=$(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib VIEW_TOP_NETLIST=$(VIEWS_LOGS)/top_ss.v \
	  $(STA) flow/check_timing_view.tcl,$(VIEWS_LOGS)/check_timing_view_ss.log)
	$(call views_read_back,VIEW_LIBERTY=$(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib VIEW_TOP_NETLIST=$(VIEWS_LOGS)/top_ff.v \
	  $(STA) flow/check_timing_view.tcl,$(VIEWS_LOGS)/check_timing_view_ff.log)
	$(call views_read_back,VIEW_LIBERTY=$(VIEWS_DIR)/$(DESIGN_NAME)_shift_ss.lib VIEW_TOP_NETLIST=$(VIEWS_LOGS)/top_shift_ss.v \
	  $(STA) flow/check_timing_view.tcl,$(VIEWS_LOGS)/check_timing_view_shift_ss.log)
	$(call views_read_back,VIEW_LIBERTY=$(VIEWS_DIR)/$(DESIGN_NAME)_shift_ff.lib VIEW_TOP_NETLIST=$(VIEWS_LOGS)/top_shift_ff.v \
	  $(STA) flow/check_timing_view.tcl,$(VIEWS_LOGS)/check_timing_view_shift_ff.log)
	$(call views_read_back,VIEW_LIB_FILES="$(CHECK_LIB_FILES)" VIEW_NETLIST=$(VIEWS_NETLIST) \
	  VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef VIEW_SDC=$(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc \
	  VIEW_INPUT=in0_valid VIEW_OUTPUT=out_valid $(STA) flow/check_netlist_view.tcl,$(VIEWS_LOGS)/check_netlist_view_ss_func.log)
	$(call views_read_back,VIEW_LIB_FILES="$(FAST_CHECK_LIB_FILES)" VIEW_NETLIST=$(VIEWS_NETLIST) \
	  VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef VIEW_SDC=$(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc \
	  VIEW_INPUT=in0_valid VIEW_OUTPUT=out_valid $(STA) flow/check_netlist_view.tcl,$(VIEWS_LOGS)/check_netlist_view_ff_func.log)
	$(call views_read_back,VIEW_LIB_FILES="$(CHECK_LIB_FILES)" VIEW_NETLIST=$(VIEWS_NETLIST) \
	  VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef VIEW_SDC=$(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc \
	  VIEW_INPUT="scan_in[0]" VIEW_OUTPUT="scan_out[0]" $(STA) flow/check_netlist_view.tcl,$(VIEWS_LOGS)/check_netlist_view_ss_shift.log)
	$(call views_read_back,VIEW_LIB_FILES="$(CHECK_LIB_FILES)" VIEW_NETLIST=$(VIEWS_NETLIST) \
	  VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef VIEW_LIBERTY=$(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib \
	  VIEW_MODEL_SDC=$(MODEL_SDC) $(STA) flow/check_clock_insertion.tcl,$(VIEWS_LOGS)/check_clock_insertion_ss.log)
	$(call views_read_back,VIEW_LIB_FILES="$(FAST_CHECK_LIB_FILES)" VIEW_NETLIST=$(VIEWS_NETLIST) \
	  VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef VIEW_LIBERTY=$(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib \
	  VIEW_MODEL_SDC=$(MODEL_SDC) $(STA) flow/check_clock_insertion.tcl,$(VIEWS_LOGS)/check_clock_insertion_ff.log)
	@echo "views-check: every view was read back without a fault"

# A LEF with one pin moved and one on the wrong layer must fail the pin check on exactly those two
check-lef-pins-case: $(VIEWS_LEF) $(FINAL_DEF)
	@mkdir -p $(CASE_DIR)
	sed -f tests/cases/lef_pins_broken.sed $(VIEWS_LEF) > $(CASE_DIR)/lef_pins_broken.lef
	@test "$$(diff $(VIEWS_LEF) $(CASE_DIR)/lef_pins_broken.lef | grep -c '^>')" = 2 \
	  || { echo "check-lef-pins-case: the edit did not change exactly two lines of the LEF"; exit 1; }
	@$(PYTHON) scripts/check_lef_pins --lef $(CASE_DIR)/lef_pins_broken.lef --def $(FINAL_DEF) \
	  > $(CASE_DIR)/lef_pins.log 2>&1; status=$$?; cat $(CASE_DIR)/lef_pins.log; \
	if [ $$status -eq 1 ] && grep -q "^  pin out_valid: moved on M4" $(CASE_DIR)/lef_pins.log \
	  && grep -q "^  pin csr_req: .* on M4 in the LEF, on M5 in the DEF" $(CASE_DIR)/lef_pins.log \
	  && grep -q "^FAIL: 2 differences" $(CASE_DIR)/lef_pins.log; then \
	  echo "check-lef-pins-case: the check failed on the moved pin and the pin on the wrong layer, as it must"; \
	else \
	  echo "check-lef-pins-case: the check did not fail on exactly the two broken pins"; exit 1; \
	fi

# GDS read-back against the abstract and the routed DEF
# The fakeram7 and fakeregfile cells of the kit have no layout, so the merge allows them empty.
GDS_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))
GDS_ALLOW_EMPTY := $(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' $(FLOW_CONFIG))
CHECK_GDS = $(GDS_PYTHON) scripts/check_gds --lef $(VIEWS_LEF) --def $(FINAL_DEF) \
  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --macro-lef $(MACRO_LEF_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)'

.PHONY: check-gds-case

# A GDS with one pin label renamed and one pin shape moved must fail the read-back on exactly those two
# The moved pin is matched by its new y alone, since its x is the die's east edge of the layout at hand.
check-gds-case: $(VIEWS_GDS) $(VIEWS_LEF) $(FINAL_DEF)
	@mkdir -p $(CASE_DIR)
	$(GDS_PYTHON) tests/cases/gds_pins_broken.py $(VIEWS_GDS) $(CASE_DIR)/gds_pins_broken.gds
	@$(CHECK_GDS) --gds $(CASE_DIR)/gds_pins_broken.gds > $(CASE_DIR)/gds_pins.log 2>&1; status=$$?; \
	cat $(CASE_DIR)/gds_pins.log; \
	if [ $$status -eq 1 ] && grep -q "^  pin csr_req: its shape .* on M5 is labelled csr_ack in the GDS" $(CASE_DIR)/gds_pins.log \
	  && grep -q "^  pin out_valid: moved on M4, .* in the DEF, ([0-9.]* 1.2960 [0-9.]* 1.3200) in the GDS" \
	    $(CASE_DIR)/gds_pins.log \
	  && grep -q "^FAIL: 2 differences" $(CASE_DIR)/gds_pins.log; then \
	  echo "check-gds-case: the read-back failed on the relabelled pin and the moved pin, as it must"; \
	else \
	  echo "check-gds-case: the read-back did not fail on exactly the two broken pins"; exit 1; \
	fi

# Timing models against the routed netlist
# Each model is timed in a small top, and the netlist with its parasitics, at the same corner and in the
# same mode. The netlist run looks for paths only at the ports where the model has none, so it comes after.
COMPARE_DIR := $(VIEWS_LOGS)/compare
COMPARE_REPORT := $(VIEWS_LOGS)/model_compare.rpt
COMPARE_RUNS := func_ss func_ff shift_ss shift_ff
COMPARE_SCRIPTS := flow/compare_timing_model.tcl
COMPARE_RAMP := 20
compare_liberty = $(VIEWS_DIR)/$(DESIGN_NAME)_$(if $(filter shift,$(1)),shift_)$(2).lib

# Run one side of the comparison into a log, failing on a warning while the views are read
# $(1) model or netlist, $(2) mode, $(3) corner, $(4) liberty, $(5) slack file, $(6) log
define compare_side
	@mkdir -p $(dir $(5))
	@echo "model-compare: $(2) mode at $(3), $(1) run"
	@COMPARE_RUN=$(1) COMPARE_MODE=$(2) COMPARE_MODE_SDC=$(CONSTRAINTS_PREFIX)_$(2).sdc \
	  COMPARE_RAMP=$(COMPARE_RAMP) VIEW_LIB_FILES="$(VIEWS_CELL_LIBS_$(3))" \
	  VIEW_LIBERTY=$(4) VIEW_NETLIST=$(VIEWS_NETLIST) VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(3).spef \
	  COMPARE_TOP=$(dir $(5))top.v COMPARE_SDC=$(5:.slack=.sdc) COMPARE_REFERENCE=$(dir $(5))model_$(2)_$(3).slack \
	  COMPARE_SLACK=$(5).new $(STA) flow/compare_timing_model.tcl > $(6) 2>&1 \
	  || { grep "^compare: \|rror" $(6) | tail -20; exit 1; }
	@if sed -n '/^compare: reading the views/,/^compare: views read/p' $(6) | grep -i "warning\|error"; then \
	  echo "model-compare: warnings while reading the views, see $(6)"; exit 1; \
	fi
	@grep "^compare: .*slacks" $(6)
	@mv $(5).new $(5)
endef

define compare_rules
$(COMPARE_DIR)/model_$(1)_$(2).slack: $(call compare_liberty,$(1),$(2)) $(VIEWS_NETLIST) $(CONSTRAINTS_PREFIX)_$(1).sdc \
  $(COMPARE_SCRIPTS)
	$$(call compare_side,model,$(1),$(2),$(call compare_liberty,$(1),$(2)),$$@,$(COMPARE_DIR)/model_$(1)_$(2).log)

$(COMPARE_DIR)/netlist_$(1)_$(2).slack: $(COMPARE_DIR)/model_$(1)_$(2).slack $(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef
	$$(call compare_side,netlist,$(1),$(2),$(call compare_liberty,$(1),$(2)),$$@,$(COMPARE_DIR)/netlist_$(1)_$(2).log)
endef
$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call compare_rules,$(mode),$(corner)))))

# The comparison fails on an arc more than 5 ps optimistic, on a port timed on one side alone, and on a
# port class without a path
model-compare: $(foreach run,$(COMPARE_RUNS),$(COMPARE_DIR)/model_$(run).slack $(COMPARE_DIR)/netlist_$(run).slack) \
  flow/report_model_compare.tcl
	COMPARE_RUNS="$(COMPARE_RUNS)" COMPARE_DIR=$(COMPARE_DIR) COMPARE_REPORT=$(COMPARE_REPORT) COMPARE_RAMP=$(COMPARE_RAMP) \
	  tclsh flow/report_model_compare.tcl

# A model with the late clock-to-output arc of out_valid 10 ps short must fail the comparison on that arc
# The fault reads 10 ps less the model's own pessimism on that arc, under half a picosecond.
model-compare-case: $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib $(COMPARE_DIR)/netlist_func_ss.slack
	@mkdir -p $(CASE_DIR)/compare
	tclsh tests/cases/model_optimistic.tcl $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib $(CASE_DIR)/model_optimistic.lib
	$(call compare_side,model,func,ss,$(CASE_DIR)/model_optimistic.lib,$(CASE_DIR)/compare/model_func_ss.slack,$(CASE_DIR)/compare/model_func_ss.log)
	cp $(COMPARE_DIR)/netlist_func_ss.slack $(CASE_DIR)/compare/netlist_func_ss.slack
	@COMPARE_RUNS=func_ss COMPARE_DIR=$(CASE_DIR)/compare COMPARE_REPORT=$(CASE_DIR)/model_compare.rpt \
	  COMPARE_RAMP=$(COMPARE_RAMP) tclsh flow/report_model_compare.tcl > $(CASE_DIR)/model_compare.log 2>&1; status=$$?; \
	grep "^FAIL\|^  func_ss" $(CASE_DIR)/model_compare.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL: 1 faults" $(CASE_DIR)/model_compare.log \
	  && grep -q "^  func_ss: out_valid setup is \(9\|1[0-9]\)\.[0-9]* ps optimistic" $(CASE_DIR)/model_compare.log; then \
	  echo "model-compare-case: the comparison failed on the shortened out_valid arc alone, as it must"; \
	else \
	  echo "model-compare-case: the comparison did not fail on exactly the shortened arc"; exit 1; \
	fi

views-clean:
	rm -rf $(VIEWS_DIR)
clean: views-clean

# Port slack of the routed netlist in both modes at SS and FF
# The interface specification ignores csr_addr bits 1 and 0 (section Ports), so the
# netlist leaves them unconnected and they are the only ports allowed no path.
PORT_SLACK_DIR = $(BUILD)/port_slack
PORT_SLACK_INPUTS = --netlist $(VIEWS_NETLIST) --ss-spef $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef \
  --ff-spef $(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef --ss-libs $(CHECK_LIB_FILES) --ff-libs $(FAST_CHECK_LIB_FILES) \
  --func-sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --unloaded "csr_addr[0]" "csr_addr[1]"
.PHONY: port-slack port-slack-case
port-slack: $(VIEWS_NETLIST) $(VIEWS_SPEF)
	$(PYTHON) scripts/port_slack $(PORT_SLACK_INPUTS) \
	  --jobs 2 --threads 2 --out $(PORT_SLACK_DIR)

# The shift constraints with scan_en held at its port, and a netlist whose chain 3 no longer starts at its port,
# must each fail on exactly the scan ports that lose their paths
PORT_SLACK_CASE_DIR = $(BUILD)/port_slack_case
port-slack-case: $(VIEWS_NETLIST) $(VIEWS_SPEF)
	rm -rf $(PORT_SLACK_CASE_DIR) && mkdir -p $(PORT_SLACK_CASE_DIR)
	sed -f tests/cases/port_slack_cut_link.sed $(VIEWS_NETLIST) > $(PORT_SLACK_CASE_DIR)/cut_link.v
	@test "$$(diff $(VIEWS_NETLIST) $(PORT_SLACK_CASE_DIR)/cut_link.v | grep -c '^>')" = 1 \
	  || { echo "port-slack-case: the edit did not change exactly one line of the netlist"; exit 1; }
	@$(PYTHON) scripts/port_slack $(PORT_SLACK_INPUTS) --shift-case tests/cases/scan_en_at_port.tcl --modes shift --corners ss --jobs 1 --threads 2 \
	  --out $(PORT_SLACK_CASE_DIR)/port_level > $(PORT_SLACK_CASE_DIR)/port_level.out 2>&1 & \
	$(PYTHON) scripts/port_slack $(subst $(VIEWS_NETLIST),$(PORT_SLACK_CASE_DIR)/cut_link.v,$(PORT_SLACK_INPUTS)) \
	  --modes func --corners ss --jobs 1 --threads 2 --out $(PORT_SLACK_CASE_DIR)/cut_link \
	  > $(PORT_SLACK_CASE_DIR)/cut_link.out 2>&1; cut_link=$$?; wait $$!; port_level=$$?; \
	cat $(PORT_SLACK_CASE_DIR)/port_level.out $(PORT_SLACK_CASE_DIR)/cut_link.out; \
	missing() { grep -o "^port slack: .*: scan_[a-z]*\[[0-7]\] has no setup path" $$1 | grep -o "scan_[a-z]*\[[0-7]\]" | sort | tr '\n' ' '; }; \
	if [ $$port_level -ne 1 ] || [ -z "$$(missing $(PORT_SLACK_CASE_DIR)/port_level.out)" ]; then \
	  echo "port-slack-case: the check did not fail scan_en held at its port on the gated chain ends"; exit 1; \
	fi; \
	echo "port-slack-case: with scan_en held at its port these scan ports had no path: $$(missing $(PORT_SLACK_CASE_DIR)/port_level.out)"; \
	if [ $$cut_link -ne 1 ] || [ "$$(missing $(PORT_SLACK_CASE_DIR)/cut_link.out)" != "scan_in[3] " ]; then \
	  echo "port-slack-case: the check did not fail the cut first link of chain 3 on scan_in[3] alone"; exit 1; \
	fi
	@echo "port-slack-case: the check failed both broken inputs on the scan ports without a path, as it must"

# Shift-mode endpoints and slack at SS and FF, with the shift constraints as they stand and with scan_en
# also held at its port, which leaves the registers behind the clock gates unclocked
SHIFT_TIMING_DIR = $(VIEWS_LOGS)/shift_timing
.PHONY: shift-timing
shift-timing: $(VIEWS_NETLIST) $(VIEWS_SPEF)
	@mkdir -p $(SHIFT_TIMING_DIR)
	for corner in ss ff; do \
	  for form in pins port; do \
	    DESIGN_NAME=$(DESIGN_NAME) SHIFT_NETLIST=$(VIEWS_NETLIST) SHIFT_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.spef \
	    SHIFT_LIB_FILES="$$( [ $$corner = ss ] && echo '$(CHECK_LIB_FILES)' || echo '$(FAST_CHECK_LIB_FILES)' )" \
	    SHIFT_SDC=$(SHIFT_SDC) SHIFT_CASE="$$( [ $$form = port ] && echo tests/cases/scan_en_at_port.tcl )" \
	    SHIFT_LABEL="$$form $$corner" $(STA) scripts/shift_timing.tcl > $(SHIFT_TIMING_DIR)/$${form}_$$corner.log 2>&1 \
	      || { tail -20 $(SHIFT_TIMING_DIR)/$${form}_$$corner.log; exit 1; }; \
	    test "$$(grep -c '^shift timing: ' $(SHIFT_TIMING_DIR)/$${form}_$$corner.log)" = 3 \
	      || { tail -20 $(SHIFT_TIMING_DIR)/$${form}_$$corner.log; echo "shift-timing: $$form $$corner gave no figures"; exit 1; }; \
	  done; \
	done
	grep -h "^shift timing: " $(SHIFT_TIMING_DIR)/*.log

# Fall of the handshake outputs after each reset
# in<N>_ready, out_valid and csr_ack fall through the set and clear arcs of the reset synchronizers, which
# the mode constraints do not time. The interface specification bounds the fall at 1 ns (section Core reset).
RESET_FALL_LIMIT_PS := 1000
RESET_FALL_DIR = $(VIEWS_LOGS)/reset_fall
RESET_FALL_INPUTS = DESIGN_NAME=$(DESIGN_NAME) RESET_LIB_FILES="$(CHECK_LIB_FILES)" RESET_NETLIST=$(VIEWS_NETLIST) \
  RESET_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef
.PHONY: reset-fall reset-fall-case
reset-fall: $(VIEWS_NETLIST) $(VIEWS_SPEF)
	@mkdir -p $(RESET_FALL_DIR)
	$(RESET_FALL_INPUTS) RESET_LIMIT_PS=$(RESET_FALL_LIMIT_PS) RESET_ARCS=1 \
	  $(STA) scripts/reset_fall.tcl > $(RESET_FALL_DIR)/reset_fall.log 2>&1; status=$$?; \
	grep "^reset fall: " $(RESET_FALL_DIR)/reset_fall.log; \
	grep -q "^reset fall: \(PASS\|FAIL: [0-9]* problems\)$$" $(RESET_FALL_DIR)/reset_fall.log \
	  || { tail -20 $(RESET_FALL_DIR)/reset_fall.log; echo "reset-fall: the session did not finish"; exit 1; }; \
	exit $$status

# The timer with the set and clear arcs left out must find no path to any of the 18 outputs, and a bound of
# 100 ps must fail every output
reset-fall-case: $(VIEWS_NETLIST) $(VIEWS_SPEF)
	@mkdir -p $(RESET_FALL_DIR)
	@$(RESET_FALL_INPUTS) RESET_LIMIT_PS=$(RESET_FALL_LIMIT_PS) RESET_ARCS=0 \
	  $(STA) scripts/reset_fall.tcl > $(RESET_FALL_DIR)/no_arcs.log 2>&1; no_arcs=$$?; \
	$(RESET_FALL_INPUTS) RESET_LIMIT_PS=100 RESET_ARCS=1 \
	  $(STA) scripts/reset_fall.tcl > $(RESET_FALL_DIR)/tight.log 2>&1; tight=$$?; \
	grep "FAIL: [0-9]* problems" $(RESET_FALL_DIR)/no_arcs.log $(RESET_FALL_DIR)/tight.log; \
	if [ $$no_arcs -eq 1 ] && [ "$$(grep -c '^reset fall: FAIL: no path from' $(RESET_FALL_DIR)/no_arcs.log)" = 19 ] \
	  && [ $$tight -eq 1 ] && [ "$$(grep -c '^reset fall: FAIL: .* over the limit' $(RESET_FALL_DIR)/tight.log)" = 19 ]; then \
	  echo "reset-fall-case: the check failed without the set and clear arcs and under a 100 ps bound, as it must"; \
	else \
	  echo "reset-fall-case: the check did not fail every output in both cases"; exit 1; \
	fi

# Scan chain description for pattern generation, traced from the routed netlist
VIEWS_SCAN := $(VIEWS_DIR)/$(DESIGN_NAME)_scan.stil
views: $(VIEWS_SCAN)
$(VIEWS_SCAN): $(VIEWS_NETLIST) scripts/write_scan_stil scripts/scan_netlist.py
	$(PYTHON) scripts/write_scan_stil --netlist $(VIEWS_NETLIST) --top $(DESIGN_NAME) --out $@.new
	mv $@.new $@

