# ----------------------------------------------------------------------------
# eco3.mk : patched sources of ECO 3
# ----------------------------------------------------------------------------
# ECO 3's copy takes the patches of ECO 1 and ECO 2 and then its own. Its
# checks read release 1.2's RTL from a copy of their own, so that they write
# nothing that ECO 2's checks read.
ECO3_DIR     := $(BUILD_DIR)/eco3
ECO3_SRC     := $(ECO3_DIR)/src
ECO3_SRC12   := $(ECO3_DIR)/src12
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard $(PROJECT_DIR)/eco/eco3_*.patch))

.PHONY: eco3-src eco3-src12

$(eval $(call content_stamp,eco3-src,$(ECO_BASE) $(ECO3_PATCHES) $(PROJECT_DIR)/eco/eco2.mk $(PROJECT_DIR)/eco/eco3.mk))
$(eval $(call content_stamp,eco3-src12,$(ECO_BASE) $(ECO2_PATCHES) $(PROJECT_DIR)/eco/eco2.mk $(PROJECT_DIR)/eco/eco3.mk))

$(ECO3_SRC)/.done: $(call stamp,eco3-src)
	$(call patched_copy,$(ECO3_SRC),$(ECO3_PATCHES))

$(ECO3_SRC12)/.done: $(call stamp,eco3-src12)
	$(call patched_copy,$(ECO3_SRC12),$(ECO2_PATCHES))

eco3-src: $(ECO3_SRC)/.done
eco3-src12: $(ECO3_SRC12)/.done
