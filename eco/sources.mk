# Release 1.3 is release 1.2 with the patches in eco/ applied, in name
# order, to a copy of the sources in the build folder. The copy's design
# description names the copied files, so the sign-off command reads the
# patched RTL, bench and model from there.
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := $(RTL) design.json $(wildcard model/*.py) $(wildcard tb/*.sv tb/*.f tb/*.py) $(wildcard tests/cases/*.*)
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

$(eval $(call stamp,$(ECO_DIR)/sources.stamp,$(ECO_BASE) $(ECO_PATCHES) eco/design_paths.py,sources))
$(ECO_DIR)/design.json: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_paths.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/design.json
