# Alkaid-ROB timed gate-level simulation

TIMED_DIR = $(BUILD)/timed
TIMED_CELLS = $(TIMED_DIR)/cells/asap7_cells_timed.v
TIMED_JOBS := 6
TIMED_THREADS := 2
TIMED_SIMULATOR := poppy sim --timescale 1ns/1ps
TIMED_RUNNER := $(PYTHON) tools/timed_runs.py --simulator "$(TIMED_SIMULATOR)" --jobs $(TIMED_JOBS) --threads $(TIMED_THREADS)

# Layouts: the compact layout's revision 4 (release 1.6) and the 900 MHz grade's revision 3
TIMED_LAYOUTS := compact_rev4 grade_rev3
TIMED_MAKE_compact_rev4 := compact-rev4-layout compact-rev4-design
TIMED_MAKE_grade_rev3 := grade-rev3-layout grade-rev3-design
TIMED_DEF_compact_rev4 := build/compact/rev4/final/$(DESIGN_NAME).def
TIMED_DEF_grade_rev3 := build/g900/rev3/final/$(DESIGN_NAME).def
TIMED_SIGNOFF_compact_rev4 := signoff/$(DESIGN_NAME)_compact_rev4.toml
TIMED_SIGNOFF_grade_rev3 := signoff/$(DESIGN_NAME)_900_rev3.toml
TIMED_SDC_compact_rev4 := constraints/$(DESIGN_NAME)_func.sdc
TIMED_SDC_grade_rev3 := constraints/$(DESIGN_NAME)_900_func.sdc
TIMED_SOURCE_compact_rev4 := build/rev4/src
TIMED_SOURCE_grade_rev3 := build/rev3/src
TIMED_PERIOD_compact_rev4 := 1.25
TIMED_PERIOD_grade_rev3 := 1.111
TIMED_PHASES_compact_rev4 := 0.313 0.869
TIMED_PHASES_grade_rev3 := 0.313 1.593

# Functional runs of each corner: the resets, register accesses at two reg_clk phases with the error runs,
# ingress opening at both phases, and the sustained workload
timed_functional = workload:0.313 errors:$(word 1,$(TIMED_PHASES_$(1))) errors:$(word 2,$(TIMED_PHASES_$(1))) \
  ingress:$(word 1,$(TIMED_PHASES_$(1))) ingress:$(word 2,$(TIMED_PHASES_$(1))) core_reset:0.313 reg_reset:0.313
timed_runs = $(foreach corner,ss ff,$(foreach run,$(call timed_functional,$(1)),\
  $(corner)_$(subst :,_,$(run)):$(corner):bench:+test=$(word 1,$(subst :, ,$(run)))_+period_ns=$(TIMED_PERIOD_$(1))_+reg_start_ns=$(word 2,$(subst :, ,$(run)))) \
  $(corner)_scan:$(corner):scan:)

.PHONY: timed-sim timed-sim-cases $(foreach layout,$(TIMED_LAYOUTS),timed-sim-$(layout) timed-layout-$(layout))

# Every layout's runs, the second also when the first fails
timed-sim:
	@status=0; \
	for layout in $(TIMED_LAYOUTS); do \
	  $(MAKE) --no-print-directory timed-sim-$$layout || status=1; \
	done; \
	for layout in $(TIMED_LAYOUTS); do echo "timed-sim: $$layout: $$(tail -1 $(TIMED_DIR)/$$layout/summary.txt)"; done; \
	exit $$status

$(TIMED_CELLS): scripts/cell_models
	$(PYTHON) scripts/cell_models --kit $(PLATFORM_DIR)/verilog/stdcell --timed --out $@

# One layout: parasitics from sign-off, delay files, netlist copies and runs
define timed_layout
timed-layout-$(1):
	$(MAKE) --no-print-directory $(TIMED_MAKE_$(1))

# Parasitics as sign-off extracts them, from a run of that check alone
$(TIMED_DIR)/$(1)/signoff.sha: timed-layout-$(1) FORCE
	$$(call stamp,$(TIMED_DEF_$(1)) $(TIMED_SIGNOFF_$(1)),parasitics)

$(TIMED_DIR)/$(1)/signoff/parasitics/SS.spef: $(TIMED_DIR)/$(1)/signoff.sha
	signoff run $(TIMED_SIGNOFF_$(1)) --only parasitics --out $(TIMED_DIR)/$(1)/signoff -j 4 > $(TIMED_DIR)/$(1)/signoff.log 2>&1 \
	  || { tail -5 $(TIMED_DIR)/$(1)/signoff.log; exit 1; }
	test -s $$@ && test -s $(TIMED_DIR)/$(1)/signoff/parasitics/FF.spef

# Delay files, netlist and clock latencies of each corner
$(TIMED_DIR)/$(1)/ss.sdf: $(TIMED_DIR)/$(1)/signoff/parasitics/SS.spef flow/write_sdf.tcl
	SDF_LIB_FILES="$$(CHECK_LIB_FILES)" SDF_LEF_FILES="$$(LEF_FILES)" SDF_DEF=$(TIMED_DEF_$(1)) SDF_SDC=$(TIMED_SDC_$(1)) \
	  SDF_SPEF=$$< SDF_NETLIST=$(TIMED_DIR)/$(1)/netlist.v SDF_FILE=$$@.new SDF_LATENCY=$(TIMED_DIR)/$(1)/ss.latency \
	  $(PNR) flow/write_sdf.tcl > $(TIMED_DIR)/$(1)/ss_sdf.log 2>&1 || { tail -20 $(TIMED_DIR)/$(1)/ss_sdf.log; exit 1; }
	grep "^sdf: " $(TIMED_DIR)/$(1)/ss_sdf.log
	mv $$@.new $$@

$(TIMED_DIR)/$(1)/ff.sdf: $(TIMED_DIR)/$(1)/signoff/parasitics/SS.spef flow/write_sdf.tcl
	SDF_LIB_FILES="$$(FAST_CHECK_LIB_FILES)" SDF_LEF_FILES="$$(LEF_FILES)" SDF_DEF=$(TIMED_DEF_$(1)) SDF_SDC=$(TIMED_SDC_$(1)) \
	  SDF_SPEF=$(TIMED_DIR)/$(1)/signoff/parasitics/FF.spef SDF_NETLIST=$(TIMED_DIR)/$(1)/ff_netlist.v SDF_FILE=$$@.new \
	  SDF_LATENCY=$(TIMED_DIR)/$(1)/ff.latency \
	  $(PNR) flow/write_sdf.tcl > $(TIMED_DIR)/$(1)/ff_sdf.log 2>&1 || { tail -20 $(TIMED_DIR)/$(1)/ff_sdf.log; exit 1; }
	grep "^sdf: " $(TIMED_DIR)/$(1)/ff_sdf.log
	mv $$@.new $$@

# Netlist and delay files with the synchronizers' first stages on cells without their crossing checks
$(TIMED_DIR)/$(1)/timed/netlist.v: $(TIMED_DIR)/$(1)/ss.sdf $(TIMED_DIR)/$(1)/ff.sdf $(TIMED_CELLS) scripts/timed_netlist
	$(PYTHON) scripts/timed_netlist --rtl $(TIMED_SOURCE_$(1))/rtl/*.v --top $(DESIGN_NAME) --netlist $(TIMED_DIR)/$(1)/netlist.v \
	  --sdf $(TIMED_DIR)/$(1)/ss.sdf $(TIMED_DIR)/$(1)/ff.sdf --cells $(TIMED_CELLS) --out $(TIMED_DIR)/$(1)/timed \
	  | tee $(TIMED_DIR)/$(1)/timed_netlist.log

# Chains of the scan description
$(TIMED_DIR)/$(1)/scan.stil: $(TIMED_DIR)/$(1)/ss.sdf scripts/write_scan_stil
	$(PYTHON) scripts/write_scan_stil --netlist $(TIMED_DIR)/$(1)/netlist.v --top $(DESIGN_NAME) --out $$@ \
	  > $(TIMED_DIR)/$(1)/scan_stil.log

timed-inputs-$(1): $(TIMED_DIR)/$(1)/timed/netlist.v $(TIMED_DIR)/$(1)/scan.stil

# Every run of both corners
timed-sim-$(1): timed-inputs-$(1)
	$(TIMED_RUNNER) --work $(TIMED_DIR)/$(1)/runs --netlist $(TIMED_DIR)/$(1)/timed/netlist.v \
	  --sdf $(TIMED_DIR)/$(1)/timed/ss.sdf $(TIMED_DIR)/$(1)/timed/ff.sdf \
	  --latency $(TIMED_DIR)/$(1)/ss.latency $(TIMED_DIR)/$(1)/ff.latency --stil $(TIMED_DIR)/$(1)/scan.stil \
	  --files $$(call timed_files,$(1)) $(TIMED_SOURCE_$(1))/tb/rob_model.sv $(TIMED_SOURCE_$(1))/tb/alkaid_rob_tb.sv \
	    tests/timed_port_interface.sv tests/timed_ports.sv \
	  --scan-files $$(call timed_files,$(1)) tests/timed_scan_tb.sv \
	  --runs $$(call timed_runs,$(1)) --summary $(TIMED_DIR)/$(1)/summary.txt
endef

# Cell, macro and netlist files of a layout
timed_files = $(TIMED_CELLS) $(TIMED_DIR)/$(1)/timed/first_stage_cells.v $(sort $(wildcard models/*.v)) \
  $(TIMED_DIR)/$(1)/timed/netlist.v

$(foreach layout,$(TIMED_LAYOUTS),$(eval $(call timed_layout,$(layout))))

# Cases that must fail, on the compact layout's revision 4
# The first runs the workload at SS with core_clk at 1.0 ns, 250 ps short of the period, where sign-off's worst setup
# path has 160 ps of slack. The second takes the FF delay file with the hold buffer hold10079 and the inverter
# rebuffer2979 before it made instant, on the hold path from u_lane_0.input_entry[0][2] to raddr_in[1] of
# u_lane_0.u_context_1 (21.8 ps of hold slack at FF). Without derates and uncertainty that path holds 39.1 ps, and
# the buffer alone takes 32.0 ps of it, so the inverter goes with it. The third makes the launching flip-flop of
# the shift path from u_fifo_15.read_select[5] to read_select[2] instant at FF, the shift path with the least
# hold slack (11.9 ps); chain 7's lockup latch can't fail hold, since reg_clk reaches its flip-flops before
# core_clk reaches the latch.
TIMED_CASE_LAYOUT := compact_rev4
TIMED_CASE_DIR = $(TIMED_DIR)/$(TIMED_CASE_LAYOUT)/cases
TIMED_HOLD_CASE := hold10079 rebuffer2979
TIMED_SCAN_CASE := u_fifo_15.read_select[5]$$_DFFE_PP_
TIMED_CASE_ARGS = --netlist $(TIMED_DIR)/$(TIMED_CASE_LAYOUT)/timed/netlist.v \
  --latency $(TIMED_DIR)/$(TIMED_CASE_LAYOUT)/ss.latency $(TIMED_DIR)/$(TIMED_CASE_LAYOUT)/ff.latency \
  --stil $(TIMED_DIR)/$(TIMED_CASE_LAYOUT)/scan.stil \
  --files $(call timed_files,$(TIMED_CASE_LAYOUT)) $(TIMED_SOURCE_$(TIMED_CASE_LAYOUT))/tb/rob_model.sv \
    $(TIMED_SOURCE_$(TIMED_CASE_LAYOUT))/tb/alkaid_rob_tb.sv tests/timed_port_interface.sv tests/timed_ports.sv \
  --scan-files $(call timed_files,$(TIMED_CASE_LAYOUT)) tests/timed_scan_tb.sv

.PHONY: timed-case-period timed-case-hold timed-case-scan
timed-sim-cases: timed-case-period timed-case-hold timed-case-scan

timed-case-period: timed-inputs-$(TIMED_CASE_LAYOUT)
	$(TIMED_RUNNER) --work $(TIMED_CASE_DIR)/period $(TIMED_CASE_ARGS) \
	  --sdf $(TIMED_DIR)/$(TIMED_CASE_LAYOUT)/timed/ss.sdf $(TIMED_DIR)/$(TIMED_CASE_LAYOUT)/timed/ff.sdf \
	  --runs "ss_workload_0.9ns:ss:bench:+test=workload_+period_ns=0.9_+reg_start_ns=0.313" \
	  --expect 'ss_workload_0.9ns=timing violations.*\$$setup|bench: ERROR' --summary $(TIMED_CASE_DIR)/period/summary.txt

timed-case-hold: timed-inputs-$(TIMED_CASE_LAYOUT)
	@mkdir -p $(TIMED_CASE_DIR)/hold
	$(PYTHON) scripts/sdf_zero --sdf $(TIMED_DIR)/$(TIMED_CASE_LAYOUT)/timed/ff.sdf --out $(TIMED_CASE_DIR)/hold/ff.sdf \
	  --instances $(TIMED_HOLD_CASE)
	$(TIMED_RUNNER) --work $(TIMED_CASE_DIR)/hold $(TIMED_CASE_ARGS) \
	  --sdf $(TIMED_DIR)/$(TIMED_CASE_LAYOUT)/timed/ss.sdf $(TIMED_CASE_DIR)/hold/ff.sdf \
	  --runs "ff_workload_hold:ff:bench:+test=workload_+period_ns=$(TIMED_PERIOD_$(TIMED_CASE_LAYOUT))_+reg_start_ns=0.313" \
	  --expect 'ff_workload_hold=timing violations.*u_lane_0\.u_context_1\.u_macro \$$hold' \
	  --summary $(TIMED_CASE_DIR)/hold/summary.txt

timed-case-scan: timed-inputs-$(TIMED_CASE_LAYOUT)
	@mkdir -p $(TIMED_CASE_DIR)/scan
	$(PYTHON) scripts/sdf_zero --sdf $(TIMED_DIR)/$(TIMED_CASE_LAYOUT)/timed/ff.sdf --out $(TIMED_CASE_DIR)/scan/ff.sdf \
	  --instances '$(TIMED_SCAN_CASE)'
	$(TIMED_RUNNER) --work $(TIMED_CASE_DIR)/scan $(TIMED_CASE_ARGS) \
	  --sdf $(TIMED_DIR)/$(TIMED_CASE_LAYOUT)/timed/ss.sdf $(TIMED_CASE_DIR)/scan/ff.sdf \
	  --runs "ff_scan_hold:ff:scan:" \
	  --expect 'ff_scan_hold=timing violations.*u_fifo_15\.read_select\[2\]\S* \$$hold' \
	  --summary $(TIMED_CASE_DIR)/scan/summary.txt

# Delay file and annotation count of the placed compact layout, for CI
# The wires are estimated from the placement. The run stops at its start, once the delay file is read.
TIMED_PLACED_DIR = $(TIMED_DIR)/compact_placed
TIMED_PLACED_DEF := build/compact/place/$(DESIGN_NAME).def
.PHONY: timed-annotation-placed

timed-annotation-placed: $(TIMED_CELLS)
	$(MAKE) --no-print-directory compact-place
	@mkdir -p $(TIMED_PLACED_DIR)
	SDF_LIB_FILES="$(CHECK_LIB_FILES)" SDF_LEF_FILES="$(LEF_FILES)" SDF_DEF=$(TIMED_PLACED_DEF) SDF_SDC=$(TIMED_SDC_compact_rev4) \
	  SDF_SPEF= SDF_NETLIST=$(TIMED_PLACED_DIR)/netlist.v SDF_FILE=$(TIMED_PLACED_DIR)/ss.sdf \
	  SDF_LATENCY=$(TIMED_PLACED_DIR)/ss.latency FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) flow/write_sdf.tcl > $(TIMED_PLACED_DIR)/ss_sdf.log 2>&1 || { tail -20 $(TIMED_PLACED_DIR)/ss_sdf.log; exit 1; }
	grep "^sdf: " $(TIMED_PLACED_DIR)/ss_sdf.log
	$(PYTHON) scripts/timed_netlist --rtl build/rev3/src/rtl/*.v --top $(DESIGN_NAME) --netlist $(TIMED_PLACED_DIR)/netlist.v \
	  --sdf $(TIMED_PLACED_DIR)/ss.sdf --cells $(TIMED_CELLS) --out $(TIMED_PLACED_DIR)/timed
	$(PYTHON) scripts/write_scan_stil --netlist $(TIMED_PLACED_DIR)/netlist.v --top $(DESIGN_NAME) \
	  --out $(TIMED_PLACED_DIR)/scan.stil > $(TIMED_PLACED_DIR)/scan_stil.log
	$(TIMED_RUNNER) --work $(TIMED_PLACED_DIR)/runs --netlist $(TIMED_PLACED_DIR)/timed/netlist.v --annotation-only \
	  --sdf $(TIMED_PLACED_DIR)/timed/ss.sdf $(TIMED_PLACED_DIR)/timed/ss.sdf \
	  --latency $(TIMED_PLACED_DIR)/ss.latency $(TIMED_PLACED_DIR)/ss.latency --stil $(TIMED_PLACED_DIR)/scan.stil \
	  --files $(TIMED_CELLS) --scan-files $(TIMED_CELLS) $(TIMED_PLACED_DIR)/timed/first_stage_cells.v \
	    $(sort $(wildcard models/*.v)) $(TIMED_PLACED_DIR)/timed/netlist.v tests/timed_scan_tb.sv \
	  --runs "ss_placed_annotation:ss:scan:" --summary $(TIMED_PLACED_DIR)/summary.txt

# A delay file that names one instance wrongly must fail the annotation count
.PHONY: timed-annotation-case
timed-annotation-case: timed-annotation-placed
	@mkdir -p $(TIMED_PLACED_DIR)/case
	sed -f tests/cases/sdf_instance_renamed.sed $(TIMED_PLACED_DIR)/timed/ss.sdf > $(TIMED_PLACED_DIR)/case/ss.sdf
	@test "$$(diff $(TIMED_PLACED_DIR)/timed/ss.sdf $(TIMED_PLACED_DIR)/case/ss.sdf | grep -c '^>')" = 1 \
	  || { echo "timed-annotation-case: the edit did not change exactly one line of the delay file"; exit 1; }
	$(TIMED_RUNNER) --work $(TIMED_PLACED_DIR)/case --netlist $(TIMED_PLACED_DIR)/timed/netlist.v --annotation-only \
	  --sdf $(TIMED_PLACED_DIR)/case/ss.sdf $(TIMED_PLACED_DIR)/case/ss.sdf \
	  --latency $(TIMED_PLACED_DIR)/ss.latency $(TIMED_PLACED_DIR)/ss.latency --stil $(TIMED_PLACED_DIR)/scan.stil \
	  --files $(TIMED_CELLS) --scan-files $(TIMED_CELLS) $(TIMED_PLACED_DIR)/timed/first_stage_cells.v \
	    $(sort $(wildcard models/*.v)) $(TIMED_PLACED_DIR)/timed/netlist.v tests/timed_scan_tb.sv \
	  --runs "ss_renamed_instance:ss:scan:" --expect "ss_renamed_instance=netlist cells annotated" \
	  --summary $(TIMED_PLACED_DIR)/case/summary.txt
