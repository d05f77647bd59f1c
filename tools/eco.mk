# Alkaid-ROB revision 2 patch mapping

# Map the patch onto the spare gates alone
$(REV2_PATCH)/mapped.v: $(REV2_PATCH)/spares.lib
	gatesyn --top eco_patch --lib $< --goal area -o $@ $(REV2_PATCH)/patch.v > $(REV2_PATCH)/map.log 2>&1 \
	  || { tail -20 $(REV2_PATCH)/map.log; exit 1; }
	grep -h "FLOW-040" $(REV2_PATCH)/map.log

# Prove the revision 2 layout's netlist equal to the patched RTL
# The spare flip-flops carry the spare names in the layout. The proof reads a copy of the netlist in which
# they are named after the registers that they hold, so that the checker pairs them; unpaired, it found no
# relation between the registers and gave no answer.
.PHONY: rev2-equivalence rev2-equivalence-run
rev2-equivalence: $(REV2_NETLIST) $(REV2_DIR)/spares_used.rpt eco/name_spares.py
	@mkdir -p $(REV2_DIR)/equivalence
	$(PYTHON) eco/name_spares.py --netlist $(REV2_NETLIST) --spares $(REV2_DIR)/spares_used.rpt \
	  --out $(REV2_DIR)/equivalence/named.v
	$(MAKE) --no-print-directory rev2-equivalence-run

rev2-equivalence-run: RTL_FILES = $(REV2_RTL_FILES)
rev2-equivalence-run: PLACED_NETLIST = $(REV2_DIR)/equivalence/named.v
rev2-equivalence-run: SYNTH_DIR = $(REV2_DIR)/synth
rev2-equivalence-run: EQUIVALENCE_DIR = $(realpath $(BUILD))/rev2/equivalence/proof
rev2-equivalence-run:
	$(run_equivalence)

# Map revision 3's patch onto the spare gates alone
$(REV3_PATCH)/mapped.v: $(REV3_PATCH)/spares.lib
	gatesyn --top eco_patch --lib $< --goal area -o $@ $(REV3_PATCH)/patch.v > $(REV3_PATCH)/map.log 2>&1 \
	  || { tail -20 $(REV3_PATCH)/map.log; exit 1; }
	grep -h "FLOW-040" $(REV3_PATCH)/map.log

# Prove a revision 3 layout's netlist equal to revision 3's RTL
# On revision 2's layout the nine spare flip-flops are named after their registers first, as above.
.PHONY: rev3-equivalence rev3-equivalence-run
rev3-equivalence: $(REV3_NETLIST) eco/name_spares.py
	@mkdir -p $(REV3_DIR)/equivalence
	$(if $(REV3_BASE_NAMES),$(PYTHON) eco/name_spares.py --netlist $(REV3_NETLIST) --spares $(REV3_BASE_NAMES) \
	  --out $(REV3_DIR)/equivalence/named.v,cp $(REV3_NETLIST) $(REV3_DIR)/equivalence/named.v)
	$(MAKE) --no-print-directory rev3-equivalence-run

rev3-equivalence-run: RTL_FILES = $(REV3_RTL_FILES)
rev3-equivalence-run: PLACED_NETLIST = $(REV3_DIR)/equivalence/named.v
rev3-equivalence-run: SYNTH_DIR = $(REV3_DIR)/synth
rev3-equivalence-run: EQUIVALENCE_DIR = $(realpath $(BUILD))/rev3/equivalence/proof
rev3-equivalence-run:
	$(run_equivalence)

# Map revision 4's patch onto the spare gates alone
$(REV4_PATCH)/mapped.v: $(REV4_PATCH)/spares.lib
	gatesyn --top eco_patch --lib $< --goal area -o $@ $(REV4_PATCH)/patch.v > $(REV4_PATCH)/map.log 2>&1 \
	  || { tail -20 $(REV4_PATCH)/map.log; exit 1; }
	grep -h "FLOW-040" $(REV4_PATCH)/map.log

# Prove the revision 4 layout's netlist equal to revision 4's RTL
.PHONY: rev4-equivalence rev4-equivalence-run
rev4-equivalence: $(REV4_NETLIST)
	@mkdir -p $(REV4_DIR)/equivalence
	cp $(REV4_NETLIST) $(REV4_DIR)/equivalence/named.v
	$(MAKE) --no-print-directory rev4-equivalence-run

rev4-equivalence-run: RTL_FILES = $(REV4_RTL_FILES)
rev4-equivalence-run: PLACED_NETLIST = $(REV4_DIR)/equivalence/named.v
rev4-equivalence-run: SYNTH_DIR = $(REV4_DIR)/synth
rev4-equivalence-run: EQUIVALENCE_DIR = $(realpath $(BUILD))/rev4/equivalence/proof
rev4-equivalence-run:
	$(run_equivalence)
