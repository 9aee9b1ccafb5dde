# ----------------------------------------------------------------------------
# eco2.mk : patched sources of ECO 2
# ----------------------------------------------------------------------------
# ECO 2's copy of the sources takes ECO 1's patches and then its own, so
# that release 1.1's copy under build/eco stays as it is. ECO 2's checks
# also read release 1.1's RTL, from a copy of their own, so that they write
# nothing that ECO 1's checks read.
ECO2_DIR     := $(BUILD_DIR)/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_SRC11   := $(ECO2_DIR)/src11
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard $(PROJECT_DIR)/eco/eco2_*.patch))

.PHONY: eco2-src eco2-src11

# $(1) folder, $(2) patches
define patched_copy
	rm -rf $(1) && mkdir -p $(1)
	cd $(PROJECT_DIR) && cp -r --parents rtl tb design.json designs/ctt_lane.json $(1)/
	for patch in $(2); do patch -p1 -s -N -d $(1) < $$patch || exit 1; done
	find $(1) -name "*.orig" -o -name "*.rej" | grep . && exit 1 || true
	sed -i -E 's#"(rtl|tb)/#"$(patsubst $(PROJECT_DIR)/%,%,$(1))/\1/#g' $(1)/design.json $(1)/designs/ctt_lane.json
	touch $(1)/.done
endef

$(eval $(call content_stamp,eco2-src,$(ECO_BASE) $(ECO2_PATCHES) $(PROJECT_DIR)/eco/eco2.mk))
$(eval $(call content_stamp,eco2-src11,$(ECO_BASE) $(ECO_PATCHES) $(PROJECT_DIR)/eco/eco2.mk))

$(ECO2_SRC)/.done: $(call stamp,eco2-src)
	$(call patched_copy,$(ECO2_SRC),$(ECO2_PATCHES))

$(ECO2_SRC11)/.done: $(call stamp,eco2-src11)
	$(call patched_copy,$(ECO2_SRC11),$(ECO_PATCHES))

eco2-src: $(ECO2_SRC)/.done
eco2-src11: $(ECO2_SRC11)/.done
