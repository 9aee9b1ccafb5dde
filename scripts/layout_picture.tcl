# ----------------------------------------------------------------------------
# layout_picture.tcl : PNG picture of a placed or routed layout
# ----------------------------------------------------------------------------
# Inputs from the environment: PICTURE_LEFS (technology LEF first),
# PICTURE_DEF, PICTURE_PNG and PICTURE_WIDTH in pixels.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only, with the power grid left out
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
