# ----------------------------------------------------------------------------
# eco2.mk : patched sources of ECO 2
# ----------------------------------------------------------------------------
# ECO 2's copy of the sources takes ECO 1's patches and then its own, so
# that release 1.1's copy under build/eco stays as it is.
ECO2_DIR     := $(BUILD_DIR)/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard $(PROJECT_DIR)/eco/eco2_*.patch))

.PHONY: eco2-src

$(eval $(call content_stamp,eco2-src,$(ECO_BASE) $(ECO2_PATCHES) $(PROJECT_DIR)/eco/eco2.mk))

$(ECO2_SRC)/.done: $(call stamp,eco2-src)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cd $(PROJECT_DIR) && cp -r --parents rtl tb design.json designs/ctt_lane.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -N -d $(ECO2_SRC) < $$patch || exit 1; done
	find $(ECO2_SRC) -name "*.orig" -o -name "*.rej" | grep . && exit 1 || true
	sed -i -E 's#"(rtl|tb)/#"build/eco2/src/\1/#g' $(ECO2_SRC)/design.json $(ECO2_SRC)/designs/ctt_lane.json
	touch $@

eco2-src: $(ECO2_SRC)/.done
