# Register map revision 2, a metal-only change on release 1.1

REV2_DIR := $(BUILD)/rev2
REV2_SRC := $(REV2_DIR)/src
REV2_PATCHES := $(sort $(wildcard eco/*.patch))
REV2_RTL_FILES = $(patsubst rtl/%,$(REV2_SRC)/rtl/%,$(RTL_FILES))
REV2_SYNTH_NETLIST := $(REV2_DIR)/synth/$(DESIGN_NAME).v

.PHONY: eco-source eco-synth

# Patch a copy of the frozen sources
# rtl/, tb/ and design.json stay as release 1.1 has them; the copy under build/rev2/src carries revision 2,
# with the source paths of its design file moved into the copy.
eco-source: $(REV2_SRC)/design.json
$(REV2_SRC)/design.json: $(STAMPS)/rev2_source.sha
	rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)
	cp -r rtl tb $(REV2_SRC)/
	cp design.json $(REV2_SRC)/design.json
	for patch in $(REV2_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(REV2_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i -e 's#"rtl/#"$(REV2_SRC)/rtl/#' -e 's#"tb/#"$(REV2_SRC)/tb/#' $@

$(STAMPS)/rev2_source.sha: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*) design.json $(REV2_PATCHES) eco/eco.mk)

# Synthesize the patched RTL with the release's own synthesis settings
# The inner make builds the same file through the release's synthesis rule.
eco-synth: $(REV2_SYNTH_NETLIST)
ifeq ($(REV2_INNER),)
$(REV2_SYNTH_NETLIST): $(REV2_SRC)/design.json FORCE
	$(MAKE) --no-print-directory $@ REV2_INNER=1 SYNTH_DIR=$(REV2_DIR)/synth SYNTH_NETLIST=$@ \
	  RTL_FILES="$(REV2_RTL_FILES)" STAMPS=$(REV2_DIR)/stamps
endif
