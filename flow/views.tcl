# ----------------------------------------------------------------------------
# views.tcl : LEF and timing view of a routed partition
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl

# One corner is loaded a session, and the constraints are read without port
# drivers, since a view would count the clock port's driver into every arc.
set ::port_drivers 0
set ::clock_tree_built 1
load_design 6_final.odb 1_2_yosys.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
    $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
report_clock_latency -digits 1 > $::env(VIEW_DIR)/clock_latency_$corner.txt
