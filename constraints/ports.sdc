# ----------------------------------------------------------------------------
# ports.sdc : port drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written with ::port_drivers set to 0, because a view
# would otherwise count the clock port's driver into every arc.
set_load 5 [all_outputs]

if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
