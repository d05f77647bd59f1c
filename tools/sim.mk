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

# Concurrency sweeps of run test=errors at three clock ratios and several phases of reg_clk
# Revision 2's run test=errors at core_clk 1.25, 1.111 and 1.0 ns (four, 4.5 and five core_clk cycles a reg_clk
# cycle), at 1.111 ns with three start times of reg_clk, each printing the first offset with the later outcome
# of its three sweeps. Every run must pass. A copy of the RTL whose counter write keeps the increment that meets it
# must then fail the comparison of the sweeps at every ratio.
ERRORS_RATIO_RUNS := 1.25:0.313 1.111:0.313 1.111:0.869 1.111:1.593 1.0:0.313
ERRORS_RATIO_CASE := counter_write_keeps_increment
ERRORS_RATIO_CASE_RUNS := 1.25:0.313 1.111:0.313 1.111:0.869 1.0:0.313
ERRORS_RATIO_DIR = $(BUILD)/rev2/errors_ratios
ERRORS_RATIO_SIM = poppy sim --timescale 1ns/1ps --threads 2 --top $(SIM_TOP)

# One run: log file, verdict, crossings and the edges from an iteration's start to the write's sampling edge
define errors_ratio_row
	period=$${run%%:*}; start=$${run##*:}; log=$(1)/errors_$${period}_$${start}.log; \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  crossings=$$(grep -h 'first event after the write' $$log | sed 's/.*offset //' | tr '\n' ' '); \
	  leads=$$(grep -h 'the write first sampled' $$log | sed 's/.*sampled \([0-9]* to [0-9]*\) .*/\1/' | sort -u | tr '\n' ' '); \
	  printf '%-9s %-9s %-12s %-14s %-8s %s\n' "$$period" "$$start" "$${crossings:-none}" "$${leads:-none}" \
	    "$$( [ "$$last" = "BENCH PASS" ] && echo pass || echo FAIL)" "$$(grep -m1 '^ERROR' $$log | cut -c1-110)"
endef

.PHONY: errors-ratios

errors-ratios: eco-source $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
	rm -rf $(ERRORS_RATIO_DIR) && mkdir -p $(ERRORS_RATIO_DIR)/fixed $(ERRORS_RATIO_DIR)/case
	cp -r $(ECO_SIM_SOURCE)/rtl $(ERRORS_RATIO_DIR)/case/
	patch -s -d $(ERRORS_RATIO_DIR)/case -p1 < tests/cases/$(ERRORS_RATIO_CASE).patch
	@for run in $(ERRORS_RATIO_RUNS); do \
	  $(ERRORS_RATIO_SIM) $(ECO_SIM_RTL) $(ECO_SIM_BENCH) +test=errors +period_ns=$${run%%:*} +reg_start_ns=$${run##*:} \
	    > $(ERRORS_RATIO_DIR)/fixed/errors_$${run%%:*}_$${run##*:}.log 2>&1 & \
	done; \
	for run in $(ERRORS_RATIO_CASE_RUNS); do \
	  $(ERRORS_RATIO_SIM) $(patsubst $(ECO_SIM_SOURCE)/%,$(ERRORS_RATIO_DIR)/case/%,$(filter $(ECO_SIM_SOURCE)/rtl/%,$(ECO_SIM_RTL))) \
	    $(filter-out $(ECO_SIM_SOURCE)/rtl/%,$(ECO_SIM_RTL)) $(ECO_SIM_BENCH) +test=errors +period_ns=$${run%%:*} \
	    +reg_start_ns=$${run##*:} > $(ERRORS_RATIO_DIR)/case/errors_$${run%%:*}_$${run##*:}.log 2>&1 & \
	done; \
	wait
	@status=0; \
	echo "errors-ratios: revision 2, run test=errors; crossings of the counter write, STATUS clear and FIRST_ERROR clear"; \
	printf '%-9s %-9s %-12s %-14s %-8s %s\n' "core_clk" "reg_clk" "crossings" "sampled at" "verdict" "first error"; \
	for run in $(ERRORS_RATIO_RUNS); do \
	  row=$$($(call errors_ratio_row,$(ERRORS_RATIO_DIR)/fixed)); echo "$$row"; \
	  case "$$row" in *" pass "*) ;; *) status=1 ;; esac; \
	done; \
	echo "errors-ratios: the same with $(ERRORS_RATIO_CASE), which must fail the comparison of the sweeps"; \
	for run in $(ERRORS_RATIO_CASE_RUNS); do \
	  row=$$($(call errors_ratio_row,$(ERRORS_RATIO_DIR)/case)); echo "$$row"; \
	  case "$$row" in *"same-cycle outcomes"*) ;; *) status=1; echo "errors-ratios: the case was not caught at $$run" ;; esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "errors-ratios: pass"; else echo "errors-ratios: FAIL"; fi; \
	exit $$status

# Runs of revision 2 at 1.111 ns over thirteen start times of reg_clk
# Each run is one that counts core_clk edges against reg_clk edges. Every run must pass; see the README for the
# runs that do not yet. rev3-phase-scan makes the same runs on revision 3's sources.
PHASE_SCAN_RUNS := errors core_reset reg_reset ingress first_error
PHASE_SCAN_STARTS := 0.101 0.313 0.527 0.741 0.869 0.953 1.167 1.381 1.593 1.807 2.021 2.233 2.447
PHASE_SCAN_DIR = $(BUILD)/rev2/phase_scan
REV3_PHASE_SCAN_DIR = $(BUILD)/rev3/phase_scan

# One scan: log folder, sources, name in the report
# At most PHASE_SCAN_JOBS runs go at once.
PHASE_SCAN_JOBS := 8
define phase_scan
	rm -rf $(1) && mkdir -p $(1)
	@for test in $(PHASE_SCAN_RUNS); do \
	  running=0; \
	  for start in $(PHASE_SCAN_STARTS); do \
	    poppy sim --timescale 1ns/1ps --threads 1 --top $(SIM_TOP) $(2) +test=$$test \
	      +period_ns=1.111 +reg_start_ns=$$start > $(1)/$${test}_$$start.log 2>&1 & \
	    running=$$((running + 1)); \
	    if [ $$running -eq $(PHASE_SCAN_JOBS) ]; then wait; running=0; fi; \
	  done; \
	  wait; \
	done
	@status=0; \
	for test in $(PHASE_SCAN_RUNS); do \
	  failed=""; \
	  for start in $(PHASE_SCAN_STARTS); do \
	    last=$$(grep -v '^- ' $(1)/$${test}_$$start.log | grep -v '^\s*$$' | tail -1); \
	    [ "$$last" = "BENCH PASS" ] || failed="$$failed $$start"; \
	  done; \
	  if [ -z "$$failed" ]; then echo "$(3): test=$$test passed at all $(words $(PHASE_SCAN_STARTS)) start times"; \
	  else status=1; first=$${failed# }; first=$${first%% *}; echo "$(3): test=$$test FAILED at reg_clk start$$failed ns: \
	    $$(grep -h -m1 '^ERROR' $(1)/$${test}_$$first.log | cut -c1-120)"; fi; \
	done; \
	exit $$status
endef

.PHONY: phase-scan rev3-phase-scan

phase-scan: eco-source $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
	$(call phase_scan,$(PHASE_SCAN_DIR),$(ECO_SIM_RTL) $(ECO_SIM_BENCH),phase-scan)

# Register map revision 3 on its patched copy
# rev3-source puts revision 3's RTL and bench under build/rev3/src. Revision 2's RTL comes from the copy that
# it is made from.
REV3_SIM_RTL = $(REV3_RTL_FILES) $(sort $(wildcard models/*.v)) $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
REV3_SIM_BENCH = $(REV3_SRC)/tb/rob_model.sv $(REV3_SRC)/tb/alkaid_rob_tb.sv
REV3_BASE_SIM_RTL = $(patsubst $(REV3_SRC)/%,build/rev2/src/%,$(REV3_RTL_FILES)) $(sort $(wildcard models/*.v)) \
  $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v

rev3-phase-scan: rev3-source $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
	$(call phase_scan,$(REV3_PHASE_SCAN_DIR),$(REV3_SIM_RTL) $(REV3_SIM_BENCH),rev3-phase-scan)

# Core reset moved over a register access, on revision 2's and revision 3's RTL
# Run test=core_reset_sweep of revision 3's bench moves the core reset over a read and a write one core_clk cycle
# at a time and judges each outcome and csr_ack edge by the interface's revision 3 table. Revision 2's RTL ends
# an access whose answer is already in the reg_clk synchronizer with its result from before the reset, so it must
# fail at both periods. Revision 3's RTL must pass at 1.25, 1.111 and 1.0 ns with two start times of reg_clk each.
CORE_RESET_SWEEP_BASE_RUNS := 1.25:0.313 1.111:0.313
CORE_RESET_SWEEP_RUNS := 1.25:0.313 1.25:0.869 1.111:0.313 1.111:1.593 1.0:0.313 1.0:0.869
CORE_RESET_SWEEP_DIR = $(BUILD)/rev3/core_reset_sweep
CORE_RESET_SWEEP_SIM = poppy sim --timescale 1ns/1ps --threads 1 --top $(SIM_TOP)

# One run: log file, verdict, crossings of the read and the write sweep, and the sweep's first error
define core_reset_sweep_row
	period=$${run%%:*}; start=$${run##*:}; log=$(CORE_RESET_SWEEP_DIR)/$(1)_$${period}_$${start}.log; \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  crossings=$$(grep -h 'sweep crosses at offset' $$log | sed 's/.*offset \([0-9]*\),.*/\1/' | tr '\n' ' '); \
	  error=$$(grep -m1 '^ERROR.*core_reset_sweep' $$log || grep -m1 '^ERROR' $$log); \
	  printf '%-11s %-9s %-9s %-8s %-10s %s\n' "$(2)" "$$period" "$$start" \
	    "$$( [ "$$last" = "BENCH PASS" ] && echo pass || echo FAIL)" "$${crossings:-none}" "$$(echo "$$error" | cut -c1-140)"
endef

.PHONY: core-reset-sweep

core-reset-sweep: rev3-source $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
	rm -rf $(CORE_RESET_SWEEP_DIR) && mkdir -p $(CORE_RESET_SWEEP_DIR)
	@for run in $(CORE_RESET_SWEEP_BASE_RUNS); do \
	  $(CORE_RESET_SWEEP_SIM) $(REV3_BASE_SIM_RTL) $(REV3_SIM_BENCH) +test=core_reset_sweep +period_ns=$${run%%:*} \
	    +reg_start_ns=$${run##*:} > $(CORE_RESET_SWEEP_DIR)/rev2_$${run%%:*}_$${run##*:}.log 2>&1 & \
	done; \
	for run in $(CORE_RESET_SWEEP_RUNS); do \
	  $(CORE_RESET_SWEEP_SIM) $(REV3_SIM_RTL) $(REV3_SIM_BENCH) +test=core_reset_sweep +period_ns=$${run%%:*} \
	    +reg_start_ns=$${run##*:} > $(CORE_RESET_SWEEP_DIR)/rev3_$${run%%:*}_$${run##*:}.log 2>&1 & \
	done; \
	wait
	@status=0; \
	echo "core-reset-sweep: run test=core_reset_sweep; crossings of the read and the write sweep"; \
	printf '%-11s %-9s %-9s %-8s %-10s %s\n' "RTL" "core_clk" "reg_clk" "verdict" "crossing" "first error"; \
	for run in $(CORE_RESET_SWEEP_BASE_RUNS); do \
	  row=$$($(call core_reset_sweep_row,rev2,revision 2)); echo "$$row"; \
	  case "$$row" in *" FAIL "*core_reset_sweep*) ;; *) status=1; echo "core-reset-sweep: revision 2 was not caught at $$run" ;; esac; \
	done; \
	for run in $(CORE_RESET_SWEEP_RUNS); do \
	  row=$$($(call core_reset_sweep_row,rev3,revision 3)); echo "$$row"; \
	  case "$$row" in *" pass "*) ;; *) status=1 ;; esac; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "core-reset-sweep: revision 2 failed all $(words $(CORE_RESET_SWEEP_BASE_RUNS)) runs, as it must, and revision 3 passed all $(words $(CORE_RESET_SWEEP_RUNS))"; \
	else echo "core-reset-sweep: FAIL"; fi; \
	exit $$status

# Register map revision 4 on its patched copy
# rev4-source puts revision 4's RTL and bench under build/rev4/src. Revision 4 keeps the rules for a core reset
# alone and for a register-port reset alone, so the phase scan and revision 3's core reset sweeps must pass on
# its RTL with its bench.
REV4_SIM_RTL = $(REV4_RTL_FILES) $(sort $(wildcard models/*.v)) $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
REV4_SIM_BENCH = $(REV4_SRC)/tb/rob_model.sv $(REV4_SRC)/tb/alkaid_rob_tb.sv
REV4_PHASE_SCAN_DIR = $(BUILD)/rev4/phase_scan

.PHONY: rev4-phase-scan rev4-core-reset-sweep

rev4-phase-scan: rev4-source $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
	$(call phase_scan,$(REV4_PHASE_SCAN_DIR),$(REV4_SIM_RTL) $(REV4_SIM_BENCH),rev4-phase-scan)

rev4-core-reset-sweep: CORE_RESET_SWEEP_DIR = $(BUILD)/rev4/core_reset_sweep
rev4-core-reset-sweep: rev4-source $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
	rm -rf $(CORE_RESET_SWEEP_DIR) && mkdir -p $(CORE_RESET_SWEEP_DIR)
	@for run in $(CORE_RESET_SWEEP_RUNS); do \
	  $(CORE_RESET_SWEEP_SIM) $(REV4_SIM_RTL) $(REV4_SIM_BENCH) +test=core_reset_sweep +period_ns=$${run%%:*} \
	    +reg_start_ns=$${run##*:} > $(CORE_RESET_SWEEP_DIR)/rev4_$${run%%:*}_$${run##*:}.log 2>&1 & \
	done; \
	wait
	@status=0; \
	echo "rev4-core-reset-sweep: run test=core_reset_sweep; crossings of the read and the write sweep"; \
	printf '%-11s %-9s %-9s %-8s %-10s %s\n' "RTL" "core_clk" "reg_clk" "verdict" "crossing" "first error"; \
	for run in $(CORE_RESET_SWEEP_RUNS); do \
	  row=$$($(call core_reset_sweep_row,rev4,revision 4)); echo "$$row"; \
	  case "$$row" in *" pass "*) ;; *) status=1 ;; esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "rev4-core-reset-sweep: revision 4 passed all $(words $(CORE_RESET_SWEEP_RUNS)) runs"; \
	else echo "rev4-core-reset-sweep: FAIL"; fi; \
	exit $$status

# Both resets released around each other over a register access, on revision 3's and revision 4's RTL
# Run test=both_resets of revision 4's bench moves the release of core_rst_n over that of reg_rst_n, and the other
# way round, one core_clk cycle at a time with a read and a write in flight, and judges every csr_ack edge and
# outcome by the interface's Both resets section. Revision 3's RTL still answers an access dropped by a short
# reg_rst_n pulse just before core_rst_n rises, and that answer ends the next access, so it must fail at 1.25 ns.
# The sweeps do not catch it at 1.0 ns, where that answer never meets the next access.
# Revision 4's RTL must pass at 1.25, 1.111 and 1.0 ns with two start times of reg_clk each. Every run of
# revision 4's bench also fails revision 3's ID, so the table shows the first error of the sweeps themselves.
BOTH_RESETS_BASE_RUNS := 1.25:0.313
BOTH_RESETS_RUNS := 1.25:0.313 1.25:0.869 1.111:0.313 1.111:1.593 1.0:0.313 1.0:0.869
BOTH_RESETS_DIR = $(BUILD)/rev4/both_resets
BOTH_RESETS_SIM = poppy sim --timescale 1ns/1ps --threads 1 --top $(SIM_TOP)

# One run: log file, verdict and first error
define both_resets_row
	period=$${run%%:*}; start=$${run##*:}; log=$(BOTH_RESETS_DIR)/$(1)_$${period}_$${start}.log; \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	  error=$$(grep -m1 '^ERROR.*both_resets: .* offset' $$log || grep -m1 '^ERROR' $$log); \
	  printf '%-11s %-9s %-13s %-8s %s\n' "$(2)" "$$period" "$$start" \
	    "$$( [ "$$last" = "BENCH PASS" ] && echo pass || echo FAIL)" "$$(echo "$$error" | cut -c1-150)"
endef

.PHONY: both-resets

both-resets: rev4-source $(SIM_DIR)/cells/ICGx2_ASAP7_75t_L.v
	rm -rf $(BOTH_RESETS_DIR) && mkdir -p $(BOTH_RESETS_DIR)
	@for run in $(BOTH_RESETS_BASE_RUNS); do \
	  $(BOTH_RESETS_SIM) $(REV3_SIM_RTL) $(REV4_SIM_BENCH) +test=both_resets +period_ns=$${run%%:*} \
	    +reg_start_ns=$${run##*:} > $(BOTH_RESETS_DIR)/rev3_$${run%%:*}_$${run##*:}.log 2>&1 & \
	done; \
	for run in $(BOTH_RESETS_RUNS); do \
	  $(BOTH_RESETS_SIM) $(REV4_SIM_RTL) $(REV4_SIM_BENCH) +test=both_resets +period_ns=$${run%%:*} \
	    +reg_start_ns=$${run##*:} > $(BOTH_RESETS_DIR)/rev4_$${run%%:*}_$${run##*:}.log 2>&1 & \
	done; \
	wait
	@status=0; \
	echo "both-resets: run test=both_resets of revision 4's bench"; \
	printf '%-11s %-9s %-13s %-8s %s\n' "RTL" "core_clk" "reg_clk start" "verdict" "first error"; \
	for run in $(BOTH_RESETS_BASE_RUNS); do \
	  row=$$($(call both_resets_row,rev3,revision 3)); echo "$$row"; \
	  case "$$row" in *" FAIL "*both_resets:*" offset "*) ;; *) status=1; echo "both-resets: revision 3 was not caught at $$run" ;; esac; \
	done; \
	for run in $(BOTH_RESETS_RUNS); do \
	  row=$$($(call both_resets_row,rev4,revision 4)); echo "$$row"; \
	  case "$$row" in *" pass "*) ;; *) status=1 ;; esac; \
	done; \
	for run in $(BOTH_RESETS_BASE_RUNS); do \
	  log=$(BOTH_RESETS_DIR)/rev3_$${run%%:*}_$${run##*:}.log; \
	  offset=$$(grep -m1 '^ERROR.*both_resets: .* offset' $$log | sed -n 's/.*both_resets: \(.* offset\) \([0-9]*\):.*/\1 *\2:/p'); \
	  [ -z "$$offset" ] || echo "both-resets: revision 3 at $${run%%:*} ns fails at $$(grep -m1 "^both_resets: $$offset" $$log | cut -c14-)"; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "both-resets: revision 3 failed at $(subst :, ns with reg_clk from ,$(BOTH_RESETS_BASE_RUNS)) ns, as it must, and revision 4 passed all $(words $(BOTH_RESETS_RUNS)) runs"; \
	else echo "both-resets: FAIL"; fi; \
	exit $$status
