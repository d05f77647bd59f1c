# Alkaid-ROB revision 2 patch mapping

# Map the patch onto the spare gates alone
$(REV2_PATCH)/mapped.v: $(REV2_PATCH)/spares.lib
	gatesyn --top eco_patch --lib $< --goal area -o $@ $(REV2_PATCH)/patch.v > $(REV2_PATCH)/map.log 2>&1 \
	  || { tail -20 $(REV2_PATCH)/map.log; exit 1; }
	grep -h "FLOW-040" $(REV2_PATCH)/map.log
