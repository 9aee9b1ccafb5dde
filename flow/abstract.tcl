# ----------------------------------------------------------------------------
# abstract.tcl : LEF and timing view of a placed partition
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl

# A view counts the clock port's driver into every arc, so the constraints
# are read without port drivers, and one corner is loaded a session.
set ::port_drivers 0
load_design $::env(ABSTRACT_STAGE).odb 1_2_yosys.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) \
    $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
