# FUNCTIONAL ECOS
# Each revision's sources are a copy of the frozen design with the patches of
# eco/ applied in order. ECO 2's top holds ECO 1's lanes, so its copy takes
# both sets.
ECO_SOURCES := rtl macros model tb designs tools
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO_SOURCE_FILES := $(shell find $(ECO_SOURCES) -type f 2>/dev/null)

.PHONY: eco1-source eco2-source

eco1-source: $(BUILD)/eco1/src/.patched
eco2-source: $(BUILD)/eco2/src/.patched

# $(call eco_copy,patches)
define eco_copy
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SOURCES) $(@D)/
	for patch in $(1); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	touch $@
endef

$(BUILD)/eco1/src/.patched: $(ECO_SOURCE_FILES) $(ECO1_PATCHES)
	$(call eco_copy,$(abspath $(ECO1_PATCHES)))

$(BUILD)/eco2/src/.patched: $(ECO_SOURCE_FILES) $(ECO2_PATCHES)
	$(call eco_copy,$(abspath $(ECO2_PATCHES)))
