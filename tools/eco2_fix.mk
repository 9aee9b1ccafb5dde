# ----------------------------------------------------------------------------
# eco2_fix.mk : ECO 2's metal-only fix on the top's spare layout
# ----------------------------------------------------------------------------
# Included after tools/eco_flow.mk and eco/eco2.mk. The top's patched RTL is
# synthesized with release 1.0's settings into build/eco2/ctt_top/synth.
ECO2_FIX_TOP     := $(ECO2_DIR)/ctt_top
ECO2_TOP_RTL      = $(wildcard $(ECO2_SRC)/rtl/*.sv)

.PHONY: eco2-synth-top

$(eval $(call content_stamp,eco2-synth-top,$(ECO_BASE) $(ECO2_PATCHES) $(TOP_SDC) $(PROJECT_DIR)/tools/synth.tcl))

$(ECO2_FIX_TOP)/synth/ctt_top.v: BUILD_DIR := $(ECO2_DIR)
$(ECO2_FIX_TOP)/synth/ctt_top.v: $(call stamp,eco2-synth-top) $(ECO2_SRC)/.done
	$(call synthesis,ctt_top,$(ECO2_TOP_RTL),ctt_lane,$(TOP_MACROS),)

eco2-synth-top: $(ECO2_FIX_TOP)/synth/ctt_top.v
