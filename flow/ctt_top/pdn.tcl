# ----------------------------------------------------------------------------
# pdn.tcl : block grid, M7 straps and M8/M9 mesh
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cells and straps
# ============================================================================
define_pdn_grid -name block -voltage_domains CORE

add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12  -spacing 0.072 -pitch 1.35 -offset 0.300
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid block -layer M8 -width 2.0   -spacing 3.0   -pitch 10.0 -offset 2.0
add_pdn_stripe -grid block -layer M9 -width 2.0   -spacing 3.0   -pitch 10.0 -offset 2.0

# Default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules, so their cuts get wider pitches.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Lanes
# ============================================================================
# The lane's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ctt_lane \
    -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# SRAMs
# ============================================================================
# Their supply pins are on M4, under the block's M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro \
    -cells {fakeram7_64x256 fakeregfile_64x64 fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
