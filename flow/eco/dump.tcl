# ----------------------------------------------------------------------------
# dump.tcl : connectivity and places of a database as text
# ----------------------------------------------------------------------------
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $out [join [list I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus] \
        [$master getType]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net isSpecial]} {
            continue
        }
        puts $out [join [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
            [$iterm getIoType]] \t]
    }
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    puts $out [join [list B [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        puts $out [join [list N [$net getName] [$net getSigType]] \t]
    }
}
close $out
