# ----------------------------------------------------------------------------
# synth.tcl : synthesis of one level at the slow corner
# ----------------------------------------------------------------------------
# Settings come from the environment that tools/flow.mk exports.
set top       $env(SYNTH_TOP)
set out_dir   $env(SYNTH_OUT)
set platform  $env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM

set_thread_count $env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================
# RVT first, so that it gives the units, then LVT and SLVT as far as listed
foreach vt $env(SYNTH_VTS) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*] 0]
    }
}
foreach macro $env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
set lef_tags {RVT R LVT L SLVT SL}
foreach vt $env(SYNTH_VTS) {
    read_lef -library $platform/lef/asap7sc7p5t_28_[dict get $lef_tags ${vt}VT]_1x_220121a.lef
}
source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and the platform bars the weakest cells
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# ============================================================================
# Design
# ============================================================================
# Registers keep their names and places, so that the RTL check and the scan
# swap find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_keep_hierarchy ctt_clock_mux

foreach box $env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(SYNTH_RTL)
link_design $top

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Case analysis does not reach through logic here, so each clock mux is
# kept as a module and the clock that its select shuts out in the mode is
# stopped at its output.
foreach {mux clock} $env(SYNTH_MUX_CLOCKS) {
    set period [get_property [get_clocks $clock] period]
    create_clock -name $clock -period $period [get_pins $mux/clk_out]
}

# ============================================================================
# Build and reports
# ============================================================================
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage      > $out_dir/synth_cells.txt
report_design_area     > $out_dir/synth_area.txt
report_estimate        > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_wns             > $out_dir/synth_wns.txt
report_tns             >> $out_dir/synth_wns.txt
