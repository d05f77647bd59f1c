# Alkaid-ROB bench runs

SIM_DIR = $(BUILD)/sim
SIM_TOP := alkaid_rob_tb
SIM_RTL = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard models/*.v)) $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
SIM_BENCH := tb/rob_model.sv tb/alkaid_rob_tb.sv
SIM_PERIOD_NS := 1.25
SIM_THREADS := 4
SIM_RUNS := test=workload test=latency test=random,seed=1 test=random,seed=2,pressure=heavy test=slots test=held test=ports \
  test=errors test=core_reset test=reg_reset

# Run every bench run and keep one log each
# A run is named as sign-off names it, its plusargs joined by commas, and the core_clk period comes last.
# It passes when the last line that the bench prints is BENCH PASS. Verilator's closing report, whose
# lines start with a dash, is skipped.
define sim_runs
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS)"; \
	  start=$$(date +%s%N); \
	  $(1) $$args > $(2)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  last=$$(grep -v '^- ' $(2)/$$run.log | grep -v '^\s*$$' | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-40s %-5s %6.2f s  %s\n' "$$run" "$$verdict" "$$seconds" "$$(grep -h '^FIGURE' $(2)/$$run.log | tr '\n' ' ')"; \
	done; \
	exit $$failed
endef

.PHONY: sim sim-verilator sim-fourstate

# Clock gate cell
# The kit has a Verilog model of the RVT gate only, written for timing checks, so the bench runs take this
# function model of the LVT gate that the RTL instantiates. Sign-off brings its own.
$(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v:
	@mkdir -p $(dir $@)
	@{ echo 'module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);'; \
	   echo '  reg enable;'; \
	   echo '  always_latch if (!CLK) enable = ENA | SE;'; \
	   echo '  assign GCLK = CLK & enable;'; \
	   echo 'endmodule'; } > $@

sim: sim-verilator sim-fourstate

# Verilator, two-state, as sign-off runs the bench
$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_RTL) $(SIM_BENCH) tools/sim.mk
	rm -rf $(SIM_DIR)/verilator && mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(SIM_THREADS) --top-module $(SIM_TOP) --Mdir $(SIM_DIR)/verilator \
	  -o $(SIM_TOP) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/verilator/build.log; exit 1; }

sim-verilator: $(SIM_DIR)/verilator/$(SIM_TOP)
	@echo "bench runs in Verilator"
	$(call sim_runs,$(SIM_DIR)/verilator/$(SIM_TOP),$(SIM_DIR)/verilator)

# The simulator, four-state
sim-fourstate: $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
	@mkdir -p $(SIM_DIR)/poppy
	@echo "bench runs in the four-state simulator"
	$(call sim_runs,poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --top $(SIM_TOP) $(SIM_RTL) $(SIM_BENCH),$(SIM_DIR)/poppy)

# Register map revision 2 on the patched copy
# eco-source patches rtl/ and tb/ into the copy, and the copy's design file marks a fresh patch. The runs are
# those of release 1.1 and the revision's own.
ECO_SIM_DIR = $(BUILD)/rev2/sim
ECO_SIM_SOURCE := $(BUILD)/rev2/src
ECO_SIM_RTL = $(patsubst rtl/%,$(ECO_SIM_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.v))) $(sort $(wildcard models/*.v)) \
  $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
ECO_SIM_BENCH = $(ECO_SIM_SOURCE)/tb/rob_model.sv $(ECO_SIM_SOURCE)/tb/alkaid_rob_tb.sv
ECO_SIM_RUNS := $(SIM_RUNS) test=ingress test=first_error

.PHONY: eco-sim eco-sim-verilator eco-sim-fourstate

eco-sim: eco-sim-verilator eco-sim-fourstate

eco-sim-verilator eco-sim-fourstate: SIM_RUNS := $(ECO_SIM_RUNS)

$(ECO_SIM_DIR)/verilator/$(SIM_TOP): $(ECO_SIM_SOURCE)/design.json $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v tools/sim.mk
	rm -rf $(ECO_SIM_DIR)/verilator && mkdir -p $(ECO_SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(SIM_THREADS) --top-module $(SIM_TOP) \
	  --Mdir $(ECO_SIM_DIR)/verilator -o $(SIM_TOP) $(ECO_SIM_RTL) $(ECO_SIM_BENCH) > $(ECO_SIM_DIR)/verilator/build.log 2>&1 \
	  || { tail -20 $(ECO_SIM_DIR)/verilator/build.log; exit 1; }

eco-sim-verilator: eco-source $(ECO_SIM_DIR)/verilator/$(SIM_TOP)
	@echo "revision 2 bench runs in Verilator"
	$(call sim_runs,$(ECO_SIM_DIR)/verilator/$(SIM_TOP),$(ECO_SIM_DIR)/verilator)

eco-sim-fourstate: eco-source $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
	@mkdir -p $(ECO_SIM_DIR)/poppy
	@echo "revision 2 bench runs in the four-state simulator"
	$(call sim_runs,poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --top $(SIM_TOP) $(ECO_SIM_RTL) $(ECO_SIM_BENCH),$(ECO_SIM_DIR)/poppy)

# Revision 2 bench against broken copies of the patched RTL
# Each patch goes onto a scratch copy of the patched sources, and at least one run in the four-state simulator
# must fail on it. The first error of each failing run is shown.
ECO_CASE_DIR = $(BUILD)/rev2/sim_cases
ECO_CASES := eco_index_lane1 eco_control_reset_one eco_id_unchanged

.PHONY: eco-sim-cases

eco-sim-cases: eco-source $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
	@missed=0; \
	for case in $(ECO_CASES); do \
	  work=$(ECO_CASE_DIR)/$$case; \
	  rm -rf $$work && mkdir -p $$work/logs; \
	  cp -r $(ECO_SIM_SOURCE)/rtl $(ECO_SIM_SOURCE)/tb $$work/; \
	  patch -s -d $$work -p1 < tests/cases/$$case.patch || exit 1; \
	  echo "eco-sim-cases: $$case"; \
	  failures=0; \
	  for run in $(ECO_SIM_RUNS); do \
	    args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS)"; \
	    poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --top $(SIM_TOP) \
	      $(patsubst $(ECO_SIM_SOURCE)/%,$$work/%,$(ECO_SIM_RTL) $(ECO_SIM_BENCH)) $$args > $$work/logs/$$run.log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v '^- ' $$work/logs/$$run.log | grep -v '^\s*$$' | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	      printf '  %-40s pass\n' "$$run"; \
	    else \
	      failures=$$((failures + 1)); \
	      printf '  %-40s FAIL  %s\n' "$$run" "$$(grep -m1 '^ERROR' $$work/logs/$$run.log)"; \
	    fi; \
	  done; \
	  if [ $$failures -eq 0 ]; then echo "eco-sim-cases: $$case passed every run"; missed=1; \
	  else echo "eco-sim-cases: $$case failed $$failures runs, as it must"; fi; \
	done; \
	exit $$missed

# Ingress opening edges of revision 2 at the release's and the grade's clock ratios
# The bench measures the core_clk and reg_clk edges of a CONTROL write against doc/interface.rst, at 1.25 ns
# (four core_clk cycles a reg_clk cycle) and at 1.111 ns (4.5). A copy with a third synchronizer stage must
# fail at both.
READY_TIMING_PERIODS := 1.25 1.111
READY_TIMING_DIR = $(BUILD)/rev2/ready_timing
READY_TIMING_SIM = poppy sim --timescale 1ns/1ps --threads 2 --top ready_timing_tb
.PHONY: ready-timing ready-timing-case

ready-timing: eco-source $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
	@mkdir -p $(READY_TIMING_DIR)
	@for period in $(READY_TIMING_PERIODS); do \
	  $(READY_TIMING_SIM) $(ECO_SIM_RTL) tests/ready_timing_tb.sv +period_ns=$$period > $(READY_TIMING_DIR)/period_$$period.log 2>&1; \
	  status=$$?; last=$$(grep "^READY TIMING" $(READY_TIMING_DIR)/period_$$period.log | tail -1); \
	  echo "ready-timing: core_clk $$period ns: $$last"; \
	  if [ $$status -ne 0 ] || [ "$${last#READY TIMING PASS}" = "$$last" ]; then exit 1; fi; \
	done

ready-timing-case: eco-source $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
	rm -rf $(READY_TIMING_DIR)_case && mkdir -p $(READY_TIMING_DIR)_case
	cp -r $(ECO_SIM_SOURCE)/rtl $(READY_TIMING_DIR)_case/
	patch -s -d $(READY_TIMING_DIR)_case -p1 < tests/cases/ready_timing_extra_stage.patch
	@for period in $(READY_TIMING_PERIODS); do \
	  $(READY_TIMING_SIM) $(patsubst $(ECO_SIM_SOURCE)/%,$(READY_TIMING_DIR)_case/%,$(ECO_SIM_RTL)) tests/ready_timing_tb.sv \
	    +period_ns=$$period > $(READY_TIMING_DIR)_case/period_$$period.log 2>&1; \
	  status=$$?; last=$$(grep "^READY TIMING" $(READY_TIMING_DIR)_case/period_$$period.log | tail -1); \
	  echo "ready-timing-case: core_clk $$period ns with a third synchronizer stage: $$last"; \
	  if [ $$status -ne 1 ] || [ "$${last#READY TIMING FAIL}" = "$$last" ]; then \
	    echo "ready-timing-case: the bench did not fail the extra stage at $$period ns"; exit 1; \
	  fi; \
	done
	@echo "ready-timing-case: the bench failed the extra synchronizer stage at both periods, as it must"
