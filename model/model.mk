# Protocol models

BUILD ?= build

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 8
MODEL_NAMES := messages pipeline bridge bridge_built
MODEL_PROGRAMS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_PASSES := $(addsuffix .pass,$(MODEL_PROGRAMS))

.PHONY: model
model: $(MODEL_PASSES)

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $< --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $@

# Give the bridge every synchronizer at two edges, as built, and reg_rst_n pulses that span no reg_clk edge
$(MODEL_BUILD)/bridge_built.m: model/bridge.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FAST_SYNC: 1;/  FAST_SYNC: 0;/' -e 's/^  REG_RESET_LOW: 1;/  REG_RESET_LOW: 0;/' $< > $@.new
	grep -q '^  FAST_SYNC: 0;' $@.new && grep -q '^  REG_RESET_LOW: 0;' $@.new
	mv $@.new $@

$(MODEL_BUILD)/bridge_built.c: $(MODEL_BUILD)/bridge_built.m
	rumur $< --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $@

$(MODEL_PROGRAMS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier
# A run that errs, misses a cover, or passes five minutes fails the target.
$(MODEL_PASSES): $(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%
	@rm -f $@
	@echo "model $*: running"
	@status=0; timeout 300 $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v "states explored in\|further liveness constraints" $(MODEL_BUILD)/$*.log | tail -40; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status), log in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
	@echo "model $*: pass"
	@touch $@

# A completion that overtakes its slot write must fail the message model
MODEL_CASE := $(MODEL_BUILD)/case
.PHONY: model-case
model-case:
	@rm -rf $(MODEL_CASE) && mkdir -p $(MODEL_CASE)/model
	cp model/messages.m $(MODEL_CASE)/model/
	patch -d $(MODEL_CASE) -p1 < tests/cases/model_completion_overtakes_write.patch
	rumur $(MODEL_CASE)/model/messages.m --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $(MODEL_CASE)/messages.c
	cc -O2 -mcx16 -o $(MODEL_CASE)/messages $(MODEL_CASE)/messages.c -lpthread
	@status=0; timeout 300 $(MODEL_CASE)/messages > $(MODEL_CASE)/messages.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model-case: the model ran out of time"; exit 1; fi; \
	if grep -q "entry read from an empty slot" $(MODEL_CASE)/messages.log; then \
	  echo "model-case: the model failed on the overtaking completion, as it must"; \
	else \
	  tail -5 $(MODEL_CASE)/messages.log; echo "model-case: the model did not catch the overtaking completion"; exit 1; \
	fi

# Revision 2's register port must fail the bridge model on a read answered from before a core reset
MODEL_BRIDGE_REVISION2 := $(MODEL_BUILD)/bridge_revision2
.PHONY: model-bridge-revision2
model-bridge-revision2:
	@rm -rf $(MODEL_BRIDGE_REVISION2) && mkdir -p $(MODEL_BRIDGE_REVISION2)/model
	cp model/bridge.m $(MODEL_BRIDGE_REVISION2)/model/
	patch -d $(MODEL_BRIDGE_REVISION2) -p1 < tests/cases/model_bridge_revision2.patch
	rumur $(MODEL_BRIDGE_REVISION2)/model/bridge.m --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $(MODEL_BRIDGE_REVISION2)/bridge.c
	cc -O2 -mcx16 -o $(MODEL_BRIDGE_REVISION2)/bridge $(MODEL_BRIDGE_REVISION2)/bridge.c -lpthread
	@status=0; timeout 300 $(MODEL_BRIDGE_REVISION2)/bridge > $(MODEL_BRIDGE_REVISION2)/bridge.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model-bridge-revision2: the model ran out of time"; exit 1; fi; \
	if grep -q "read from before a core reset answered after its release" $(MODEL_BRIDGE_REVISION2)/bridge.log; then \
	  echo "model-bridge-revision2: the model failed on the read answered from before the core reset, as it must"; \
	else \
	  tail -5 $(MODEL_BRIDGE_REVISION2)/bridge.log; echo "model-bridge-revision2: the model did not catch the read answered from before the core reset"; exit 1; \
	fi

# Revision 3's register port must fail the bridge model on the answer of a request that both resets dropped
MODEL_BRIDGE_REVISION3 := $(MODEL_BUILD)/bridge_revision3
.PHONY: model-bridge-revision3
model-bridge-revision3:
	@rm -rf $(MODEL_BRIDGE_REVISION3) && mkdir -p $(MODEL_BRIDGE_REVISION3)/model
	cp model/bridge.m $(MODEL_BRIDGE_REVISION3)/model/
	patch -d $(MODEL_BRIDGE_REVISION3) -p1 < tests/cases/model_bridge_revision3.patch
	rumur $(MODEL_BRIDGE_REVISION3)/model/bridge.m --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $(MODEL_BRIDGE_REVISION3)/bridge.c
	cc -O2 -mcx16 -o $(MODEL_BRIDGE_REVISION3)/bridge $(MODEL_BRIDGE_REVISION3)/bridge.c -lpthread
	@status=0; timeout 300 $(MODEL_BRIDGE_REVISION3)/bridge > $(MODEL_BRIDGE_REVISION3)/bridge.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model-bridge-revision3: the model ran out of time"; exit 1; fi; \
	if grep -q "answer carries another access's data" $(MODEL_BRIDGE_REVISION3)/bridge.log; then \
	  echo "model-bridge-revision3: the model failed on the dropped request's answer, as it must"; \
	  grep "^Rule\|failed" $(MODEL_BRIDGE_REVISION3)/bridge.log; \
	else \
	  tail -5 $(MODEL_BRIDGE_REVISION3)/bridge.log; echo "model-bridge-revision3: the model did not catch the dropped request's answer"; exit 1; \
	fi
