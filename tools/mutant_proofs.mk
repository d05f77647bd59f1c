# Alkaid-ROB mutant proofs

MUTANT_PROOF_DIR = $(abspath $(BUILD))/mutant_proofs
MUTANT_PROOF_THREADS := 4
MUTANT_PROOF_LIBS = $(foreach lib,$(CHECK_LIB_FILES),--lib $(lib))
MUTANT_PROOF_JOB_LIBS = [$(subst $(space),$(comma) ,$(foreach lib,$(CHECK_LIB_FILES),'$(lib)'))]
COUNTER_RTL := rtl/rob_csr.v rtl/rob_clock_gate.v
LANE_RTL := rtl/rob_lane_merge.v rtl/rob_lane.v rtl/rob_sram_rf.v
LANE_MODELS := models/fakeregfile_128x64.v
LANE_CONTEXT = tests/lane_context.v

.PHONY: mutant-proofs mutant-proof-counter mutant-proof-counter-case mutant-proof-lane mutant-proof-lane-case
.PHONY: mutant-proof-lane-equivalence

mutant-proofs: mutant-proof-counter mutant-proof-counter-case mutant-proof-lane mutant-proof-lane-case

# Write a job file for one proof of rob_csr
# $(1) folder, $(2) job file, $(3) golden reference
define counter_job
	{ echo "input_paths:"; \
	  echo "  - ['in/$(3)', 'in/$(3).boxes']"; \
	  echo "  - ['in/mutant.v', 'in/$(3).boxes']"; \
	  echo "verilog_design1_top: 'rob_csr'"; \
	  echo "verilog_design2_top: 'rob_csr'"; \
	  echo "liberty_files: $(MUTANT_PROOF_JOB_LIBS)"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(MUTANT_PROOF_THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: '$(basename $(2)).json'"; \
	  echo "log_file: '$(basename $(2)).log'"; } > $(1)/$(2)
endef

# Prove a patched rob_csr against the unchanged one
# The patch goes into a copy of the module, which is synthesized and proved twice: against its own RTL,
# so that the netlist stands for the patched RTL, and against the unchanged RTL. $(3) is the exit status
# that the second proof must end with, 0 for equivalent and 1 for not equivalent.
define counter_proof
	rm -rf $(1) && mkdir -p $(1)/in $(1)/rtl
	cp $(COUNTER_RTL) $(1)/rtl/
	patch -s -p2 -d $(1)/rtl < $(2)
	gatesyn ref --top rob_csr $(MUTANT_PROOF_LIBS) --findings $(1)/in/unchanged.findings -o $(1)/in/unchanged.v \
	  $(COUNTER_RTL) > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
	gatesyn ref --top rob_csr $(MUTANT_PROOF_LIBS) --findings $(1)/in/patched.findings -o $(1)/in/patched.v \
	  $(addprefix $(1)/rtl/,$(notdir $(COUNTER_RTL))) >> $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
	gatesyn --top rob_csr $(MUTANT_PROOF_LIBS) $(foreach pattern,$(SYNTH_DONT_USE),--dont-use '$(pattern)') \
	  --period 1250 --same-polarity --registers keep --threads $(MUTANT_PROOF_THREADS) --stages $(1)/in/stages \
	  -o $(1)/in/mutant.v $(addprefix $(1)/rtl/,$(notdir $(COUNTER_RTL))) > $(1)/synth.log 2>&1 \
	  || { tail -5 $(1)/synth.log; exit 1; }
	$(call counter_job,$(1),synthesis.yaml,patched.v)
	$(call counter_job,$(1),unchanged.yaml,unchanged.v)
	cd $(1) && eqcheck --config synthesis.yaml > synthesis.out 2>&1; \
	  status=$$?; grep -h 'Verdict' synthesis.out; \
	  test $$status = 0 \
	  || { echo "$(notdir $(1)): the netlist of the patched RTL was not proved, exit $$status"; exit 1; }
	cd $(1) && eqcheck --config unchanged.yaml > unchanged.out 2>&1; \
	  status=$$?; grep -h 'Verdict' unchanged.out; \
	  test $$status = $(3) \
	  || { echo "$(notdir $(1)): exit $$status against the unchanged RTL, where $(3) is due"; exit 1; }
	@echo "$(notdir $(1)): exit $(3) against the unchanged RTL, as due"
endef

# Counter 0's clock gate always open
mutant-proof-counter:
	$(call counter_proof,$(MUTANT_PROOF_DIR)/counter,tests/cases/mutant_counter_gate_open.patch,0)

# Counter 0's clock gate closed on increments must be told apart
mutant-proof-counter-case:
	$(call counter_proof,$(MUTANT_PROOF_DIR)/counter_case,tests/cases/mutant_counter_gate_inverted.patch,1)

# Prove a patched lane 0 against the unchanged one, inside its merge
# The lane alone is not equivalent, because its frag_valid input could rise while both input entries are
# held, which the merge never allows: frag_valid needs lane_ready, which is low from the edge after
# the second entry fills. eqcheck finds no relation for this from reset (exit 2, see
# mutant-proof-lane-equivalence), so a miter of Yosys and ABC's dprove stand in, from a start of zeros and
# with the register file models in place of the macros. $(3) is the verdict due: equivalent or not
# equivalent.
define lane_proof
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp $(LANE_RTL) $(1)/rtl/
	patch -s -p2 -d $(1)/rtl < $(2)
	yosys -q -l $(1)/miter.log -p " \
	  read_verilog -sv $(LANE_CONTEXT) $(LANE_RTL) $(LANE_MODELS); \
	  hierarchy -top rob_lane_context; proc; flatten; memory -nomap; opt_clean; \
	  rename rob_lane_context unchanged; design -stash unchanged; \
	  read_verilog -sv $(LANE_CONTEXT) $(addprefix $(1)/rtl/,$(notdir $(LANE_RTL))) $(LANE_MODELS); \
	  hierarchy -top rob_lane_context; proc; flatten; memory -nomap; opt_clean; \
	  rename rob_lane_context patched; design -stash patched; \
	  design -copy-from unchanged -as unchanged unchanged; design -copy-from patched -as patched patched; \
	  memory_map; opt_clean; setundef -zero; \
	  miter -equiv -flatten unchanged patched miter; hierarchy -top miter; delete t:\$$scopeinfo; \
	  techmap; dffunmap; aigmap; opt_clean; setundef -init -zero; write_aiger $(1)/miter.aig" \
	  > $(1)/miter.out 2>&1 || { tail -5 $(1)/miter.out; exit 1; }
	cd $(1) && timeout 1800 yosys-abc -c 'read miter.aig; strash; &get; &scorr -F 2; &put; dprove' > proof.log 2>&1; \
	  grep -h '^Networks are' proof.log
	@grep -q '^Networks are $(3)\.' $(1)/proof.log \
	  || { echo "$(notdir $(1)): the miter did not end as $(3)"; exit 1; }
	@echo "$(notdir $(1)): $(3), as due"
endef

# Lane 0 loads its second entry while both are held
mutant-proof-lane:
	$(call lane_proof,$(MUTANT_PROOF_DIR)/lane,tests/cases/mutant_lane_second_load.patch,equivalent)

# Lane 0 loading its first entry only while it is held must be told apart
mutant-proof-lane-case:
	$(call lane_proof,$(MUTANT_PROOF_DIR)/lane_case,tests/cases/mutant_lane_first_load.patch,not equivalent)

# The equivalence checker on the lane proof, which ends with no answer
# It repeats the attempt that the miter stands in for. The context is synthesized with the patched lane
# and proved from reset against the unchanged RTL, and the verdict and exit status are printed.
MUTANT_LANE_CHECK_DIR = $(MUTANT_PROOF_DIR)/lane_equivalence
mutant-proof-lane-equivalence:
	rm -rf $(MUTANT_LANE_CHECK_DIR) && mkdir -p $(MUTANT_LANE_CHECK_DIR)/in $(MUTANT_LANE_CHECK_DIR)/rtl
	cp $(LANE_RTL) $(MUTANT_LANE_CHECK_DIR)/rtl/
	patch -s -p2 -d $(MUTANT_LANE_CHECK_DIR)/rtl < tests/cases/mutant_lane_second_load.patch
	gatesyn ref --top rob_lane_context $(MUTANT_PROOF_LIBS) \
	  --findings $(MUTANT_LANE_CHECK_DIR)/in/unchanged.findings -o $(MUTANT_LANE_CHECK_DIR)/in/unchanged.v \
	  $(LANE_CONTEXT) $(LANE_RTL) > $(MUTANT_LANE_CHECK_DIR)/ref.log 2>&1 \
	  || { tail -5 $(MUTANT_LANE_CHECK_DIR)/ref.log; exit 1; }
	gatesyn --top rob_lane_context $(MUTANT_PROOF_LIBS) $(foreach pattern,$(SYNTH_DONT_USE),--dont-use '$(pattern)') \
	  --period 1250 --same-polarity --registers keep --threads $(MUTANT_PROOF_THREADS) \
	  --stages $(MUTANT_LANE_CHECK_DIR)/in/stages -o $(MUTANT_LANE_CHECK_DIR)/in/mutant.v $(LANE_CONTEXT) \
	  $(addprefix $(MUTANT_LANE_CHECK_DIR)/rtl/,$(notdir $(LANE_RTL))) > $(MUTANT_LANE_CHECK_DIR)/synth.log 2>&1 \
	  || { tail -5 $(MUTANT_LANE_CHECK_DIR)/synth.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/unchanged.v', 'in/unchanged.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/unchanged.v.boxes']"; \
	  echo "verilog_design1_top: 'rob_lane_context'"; \
	  echo "verilog_design2_top: 'rob_lane_context'"; \
	  echo "liberty_files: $(MUTANT_PROOF_JOB_LIBS)"; \
	  echo "mode: reset"; \
	  echo "reset: {reset: 1}"; \
	  echo "reset_cycles: 1"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(MUTANT_PROOF_THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(MUTANT_LANE_CHECK_DIR)/job.yaml
	cd $(MUTANT_LANE_CHECK_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out; echo "lane_equivalence: exit $$status"; exit $$status
