# ----------------------------------------------------------------------------
# layout_picture.tcl : PNG picture of a placed or routed layout
# ----------------------------------------------------------------------------
# Inputs from the environment: PICTURE_LEFS (technology LEF first),
# PICTURE_DEF, PICTURE_PNG and PICTURE_WIDTH in pixels.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, with the power grid left out
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
