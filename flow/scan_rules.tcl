# ----------------------------------------------------------------------------
# scan_rules.tcl : which flops scan, and their scan twins
# ----------------------------------------------------------------------------

# Synchronizer and reset-synchronizer stages stay plain flops, out of every
# chain, so no chain can start or end on a synchronizer's first stage.
proc scan_excluded {inst_name} {
    return [string match {*.stage[0-9]_q*} $inst_name]
}

# DFFHQNxN of each threshold has the twin SDFHxN with the same output QN
proc scan_twin {master_name} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return ""
    }
    return SDFHx${drive}_ASAP7_75t_$vt
}
