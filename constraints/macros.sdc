# ----------------------------------------------------------------------------
# macros.sdc : derates of the SRAM macros
# ----------------------------------------------------------------------------

# The SRAM views are typical only, so their delays carry twice the derate of
# the cells
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
