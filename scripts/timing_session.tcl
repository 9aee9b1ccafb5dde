# ----------------------------------------------------------------------------
# timing_session.tcl : one corner of a level, flat, with parasitics
# ----------------------------------------------------------------------------
# Sourced by clock_targets.tcl and flat_timing.tcl in sta. The session is
# named by TIMING_LIBS, TIMING_NETLISTS, TIMING_TOP, TIMING_SPEF (FILE, or
# INSTANCE=FILE for a hardened block read flat) and TIMING_SDC.
namespace eval ::timing {
    variable failures 0
    variable checked  0
}

proc ::timing::result {ok name detail} {
    variable failures
    variable checked
    incr checked
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc ::timing::setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        result 0 "setting $name" "not given"
        finish
    }
    return $::env($name)
}

proc ::timing::finish {} {
    variable failures
    variable checked
    puts [format "%d checks, %d failed" $checked $failures]
    exit [expr {$failures > 0 || $checked == 0}]
}

# A missing input ends the session, because no figure could be trusted
proc ::timing::need_files {what files} {
    set missing {}
    foreach file $files {
        if {![file readable $file]} {
            lappend missing $file
        }
    }
    if {[llength $files] == 0 || [llength $missing] > 0} {
        result 0 "input $what" "missing: [expr {[llength $files] ? $missing : {none given}}]"
        finish
    }
}

# Parasitics, each file at the top or under its instance
proc ::timing::read_parasitics {} {
    foreach entry [setting TIMING_SPEF] {
        if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
            read_spef -path $instance $file
        } else {
            read_spef $entry
        }
    }
}

set ::timing::started [clock milliseconds]
set ::timing::corner  [::timing::setting TIMING_CORNER]
set ::timing::root    [file normalize [file dirname [info script]]/..]

# ============================================================================
# Libraries and netlists
# ============================================================================
::timing::need_files liberty [::timing::setting TIMING_LIBS]
::timing::need_files netlist [::timing::setting TIMING_NETLISTS]
set ::timing::spef_files [lmap entry [::timing::setting TIMING_SPEF] { regsub {^[^=]+=} $entry {} }]
::timing::need_files parasitics $::timing::spef_files
::timing::need_files constraints [::timing::setting TIMING_SDC]

foreach file [concat $::env(TIMING_NETLISTS) $::timing::spef_files] {
    puts [format "Input %s, %s" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S"]]
}

# Output pins with timing groups in the kit's Liberty, harmless
catch {suppress_msg 1212}
foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
}
if {[catch {link_design [::timing::setting TIMING_TOP]} message]} {
    ::timing::result 0 "link $::env(TIMING_TOP)" $message
    ::timing::finish
}

# ============================================================================
# Parasitics and constraints
# ============================================================================
# The constraints measure the mean clock arrival through the helper, so the
# tree must be built and extracted when they are read. They also set port
# loads, which reach a net's reduced model only when its parasitics are read
# again, so the parasitics are read on both sides of the constraints.
::timing::read_parasitics

set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

set ::clock_tree_built 1
cd $::timing::root
foreach sdc $::env(TIMING_SDC) {
    source $sdc
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

::timing::read_parasitics

puts [format "Session %s %s: %d instances, %d clocks, loaded in %.0f s" \
          $::env(TIMING_TOP) $::timing::corner [llength [get_cells -hierarchical *]] \
          [llength [all_clocks]] [expr {([clock milliseconds] - $::timing::started) / 1000.0}]]
