# Revision 5: late fragments checked against their group's window, and the fragment rate for any index order
# The window check adds rtl/rob_expected.v, which revision 4 does not have.

REV5_SRC := build/rev5/src
REV5_DIR := $(BUILD)/rev5
REV5_PATCHES := $(wildcard eco/rev5.patch eco/rev5_tb.patch)
REV5_RTL_FILES := $(patsubst rtl/%,$(REV5_SRC)/rtl/%,$(sort $(wildcard rtl/*.v) rtl/rob_expected.v))

.PHONY: rev5-source

# Patch a copy of revision 4's sources
# build/rev5/src is revision 4's source copy with eco/rev5.patch (RTL) and eco/rev5_tb.patch (bench) on top,
# each where it exists, with the source paths of its design file moved into the copy.
rev5-source: $(REV5_SRC)/design.json
$(REV5_SRC)/design.json: build/stamps/rev5_source.sha
	rm -rf $(REV5_SRC) && mkdir -p $(REV5_SRC)
	cp -r $(REV4_SRC)/rtl $(REV4_SRC)/tb $(REV4_SRC)/tests $(REV5_SRC)/
	sed 's#"$(REV4_SRC)/#"#' $(REV4_SRC)/design.json > $@.base
	mv $@.base $@
	for patch in $(REV5_PATCHES); do \
	  echo "rev5: applying $$patch"; \
	  patch -d $(REV5_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i -e 's#"rtl/#"$(REV5_SRC)/rtl/#' -e 's#"tb/#"$(REV5_SRC)/tb/#' $@

build/stamps/rev5_source.sha: $(REV5_PATCHES) FORCE
	@$(MAKE) --no-print-directory rev4-source BUILD=build GRADE=800 > /dev/null
	$(call stamp,$(shell find $(REV4_SRC) -type f | sort) $(REV5_PATCHES) eco/rev5.mk)

# Prove the counter and lane mutants that sign-off counts as survivors equivalent on revision 5's RTL too
.PHONY: rev5-mutant-proofs
rev5-mutant-proofs: $(REV5_SRC)/design.json
	$(MAKE) --no-print-directory mutant-proofs MUTANT_PROOF_DIR=$(abspath $(REV5_DIR))/mutant_proofs \
	  COUNTER_RTL="$(REV5_SRC)/rtl/rob_csr.v $(REV5_SRC)/rtl/rob_clock_gate.v" \
	  LANE_RTL="$(REV5_SRC)/rtl/rob_lane_merge.v $(REV5_SRC)/rtl/rob_lane.v $(REV5_SRC)/rtl/rob_sram_rf.v" \
	  LANE_CONTEXT=$(REV5_SRC)/tests/lane_context.v
