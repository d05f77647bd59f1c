# Alkaid-ROB hand-off views

VIEWS_DIR := $(BUILD)/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_DB := $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS := $(VIEWS_DIR)/$(DESIGN_NAME).gds
VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEWS_NETLIST := $(VIEWS_DIR)/$(DESIGN_NAME).v
VIEWS_SPEF := $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef $(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef
VIEWS_LIBERTY := $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib $(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib
VIEWS_SDC := $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc
VIEWS := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_SDC)
MODEL_SDC := $(VIEWS_LOGS)/$(DESIGN_NAME)_func_model.sdc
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

.PHONY: views views-clean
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
$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(dir $@)
	grep -v "^\s*set_driving_cell" $< > $@

# Timing models, one corner a session
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(MODEL_SDC) $(FINAL_DEF) flow/write_timing_view.tcl
	$(call views_run,flow/write_timing_view.tcl,$(VIEWS_LOGS)/write_timing_view_$*.log,VIEW_DB=$(VIEWS_DB) \
	  VIEW_LIB_FILES="$(VIEWS_CELL_LIBS_$*)" VIEW_SPEF=$< VIEW_MODEL_SDC=$(MODEL_SDC) \
	  VIEW_LIBRARY=$(DESIGN_NAME)_$* VIEW_LIBERTY=$@.new)
	mv $@.new $@

# Constraints of each mode
$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: constraints/$(DESIGN_NAME)_%.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef $(FINAL_DEF) \
  flow/write_constraints_view.tcl
	$(call views_run,flow/write_constraints_view.tcl,$(VIEWS_LOGS)/write_constraints_view_$*.log,VIEW_DB=$(VIEWS_DB) \
	  VIEW_LIB_FILES="$(CHECK_LIB_FILES)" VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef VIEW_MODE_SDC=$< VIEW_SDC=$@.new)
	mv $@.new $@

views-clean:
	rm -rf $(VIEWS_DIR)
clean: views-clean
