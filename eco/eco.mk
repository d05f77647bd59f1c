# Register map revision 2, a metal-only change on release 1.1

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(DESIGN_NAME).v

.PHONY: eco-source eco-synth

# Patch a copy of the frozen sources
# rtl/, tb/ and design.json stay as release 1.1 has them; the copy under build/eco/src carries revision 2,
# with the source paths of its design file moved into the copy.
eco-source: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(STAMPS)/eco_source.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cp design.json $(ECO_SRC)/design.json
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $@

$(STAMPS)/eco_source.sha: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*) design.json $(ECO_PATCHES) eco/eco.mk)

# Synthesize the patched RTL with the release's own synthesis settings
# The inner make builds the same file through the release's synthesis rule.
eco-synth: $(ECO_SYNTH_NETLIST)
ifeq ($(ECO_INNER),)
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json FORCE
	$(MAKE) --no-print-directory $@ ECO_INNER=1 SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$@ \
	  RTL_FILES="$(ECO_RTL_FILES)" STAMPS=$(ECO_DIR)/stamps
endif
