# Alkaid-ROB tools

# Place and route
export OPENROAD_EXE := $(shell command -v laypnr)
PNR := $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* SDF* DHL* DLL*
SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT)
SYNTH_TOOL_INPUTS := tools/tools.mk $(SYNTH_SCRIPT)
FLOW_NETLIST_ARGS = SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

# Equivalence
# The placed netlist is proved against the RTL with scan_en held low and the scan outputs taken off both
# sides. The checker refuses inputs in its working folder and paths through links, so it works in the
# real folder with its inputs one folder below.
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
define run_equivalence
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(CHECK_LIB_FILES),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/reference.findings -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES)
	sed -z -e 's/,\s*scan_out)/)/' -e 's/(\s*scan_out,\s*/(/' -e 's/,\s*scan_out,/,/' $(PLACED_NETLIST) \
	  | sed -e 's/^\(\s*\)output \(\[7:0\] \)\?scan_out;/\1wire \2scan_out;/' > $(EQUIVALENCE_DIR)/in/placed.v
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CHECK_LIB_FILES),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, reg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(realpath $(SYNTH_DIR))/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml
endef

.PHONY: eqcheck
eqcheck: equivalence

# Equivalence of the routed netlist with the RTL, in the same way
.PHONY: final-equivalence
final-equivalence: PLACED_NETLIST = $(FLOW_RESULTS)/6_final.v
final-equivalence: EQUIVALENCE_DIR = $(realpath $(BUILD))/final_equivalence
final-equivalence: $(FINAL_DEF)
	$(run_equivalence)

# Every tool of the set must be installed
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: the synthesis, layout, simulation and equivalence tools are installed"

# Clock tree builder
# The tree builder spends skew on data paths unless its limit on skew is given. 50 ps leaves 30 ps of the
# 80 ps budget for the SRAM clock pins and routing.
export CTS_TOOL_ARGS := -max_skew 50

# Router settings of its own, sourced before global routing
export ROUTE_TOOL_TCL := $(abspath tools/clock_routing.tcl)

# Global route overflow
# The router's last overflow line gives the gcell edges short of real tracks. Edges over its derated capacity
# alone still have free tracks and are not counted.
ROUTE_OVERFLOW = sed -n 's/.*GRT-9038.*, \([0-9]*\) edges short of tracks.*/\1/p' $(FLOW_LOGS)/5_1_grt.log | tail -1

# Rule check of a routed DEF by the router, without routing
ROUTE_CHECK_SCRIPT := tools/route_check.tcl
