# ----------------------------------------------------------------------------
# eco.mk : patched sources of ECO 1
# ----------------------------------------------------------------------------
# Included after tools/flow.mk, whose BUILD_DIR and content stamps it uses.
# Release 1.0's sources stay as they are. The ECO's RTL and benches are a
# copy under build/, with the patches below applied in order.
ECO_DIR     := $(BUILD_DIR)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard $(PROJECT_DIR)/eco/eco1_*.patch))
ECO_BASE    := $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/rtl/macros/*) \
               $(wildcard $(PROJECT_DIR)/tb/*.sv) $(PROJECT_DIR)/design.json \
               $(PROJECT_DIR)/designs/ctt_lane.json

.PHONY: eco-src

$(eval $(call content_stamp,eco-src,$(ECO_BASE) $(ECO_PATCHES) $(PROJECT_DIR)/eco/eco.mk))

# The design files of the copy name its own RTL and benches, so that the
# ECO configurations and the simulations read the patched sources. Bench
# data stays in tests/cases.
$(ECO_SRC)/.done: $(call stamp,eco-src)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(PROJECT_DIR) && cp -r --parents rtl tb design.json designs/ctt_lane.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SRC) < $$patch || exit 1; done
	find $(ECO_SRC) -name "*.orig" -o -name "*.rej" | grep . && exit 1 || true
	sed -i -E 's#"(rtl|tb)/#"build/eco/src/\1/#g' $(ECO_SRC)/design.json $(ECO_SRC)/designs/ctt_lane.json
	touch $@

eco-src: $(ECO_SRC)/.done
