# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------
# The layout and the level's settings are named by CHECK_LEFS, CHECK_DEF,
# CHECK_CONFIG and CHECK_LEVEL.
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set level   $::env(CHECK_LEVEL)
set block   [ord::get_db_block]
set failed  0
set checked 0

proc result {name ok detail} {
    global failed checked
    incr checked
    if {!$ok} {
        incr failed
    }
    puts [format "%-6s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc overlap {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                  [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc config_value {name} {
    set text [read [set file [open $::env(CHECK_CONFIG)]]]
    close $file
    if {![regexp -line "^export\\s+$name\\s*=\\s*(\\S+)" $text -> value]} {
        error "$name is not set in $::env(CHECK_CONFIG)"
    }
    return $value
}

# Side of the die on which a pin lies, from its box
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
}

proc pins_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
            lappend found $bterm
        }
    }
    return $found
}

# Every pin of the pattern on the side, and within x0 to x1 on a north or
# south edge when those are given
proc check_side {name pattern side {x0 ""} {x1 ""}} {
    set pins [pins_matching $pattern]
    set wrong {}
    foreach bterm $pins {
        set box [$bterm getBBox]
        set ok [expr {[pin_side $bterm] eq $side}]
        if {$ok && $x0 ne ""} {
            set ok [expr {[um [$box xMin]] >= $x0 - 0.001 && [um [$box xMax]] <= $x1 + 0.001}]
        }
        if {!$ok} {
            lappend wrong [$bterm getName]
        }
    }
    set ok [expr {[llength $pins] > 0 && [llength $wrong] == 0}]
    set where [expr {$x0 ne "" ? [format "%s from %.1f to %.1f um" $side $x0 $x1] : $side}]
    result "pins $name" $ok "[llength $pins] pins on $where, [llength $wrong] elsewhere [lrange $wrong 0 2]"
}

# ============================================================================
# Utilization
# ============================================================================
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP" && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$level eq "ctt_lane"} {
    set ok [expr {$utilization >= 55.0 && $utilization <= 65.0}]
    result utilization $ok [format "%.1f%% of the core, target 58%% at the outline, 55 to 65%% placed" $utilization]
} else {
    set ok [expr {$utilization <= 70.0}]
    result utilization $ok [format "%.1f%% of the core outside macros, at most 70%%" $utilization]
}

# ============================================================================
# Outline
# ============================================================================
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set rows [expr {round([um [$core dy]] / $row_height)}]
if {$level eq "ctt_lane"} {
    result "even rows" [expr {$rows % 2 == 0}] "$rows rows of $row_height um"
} else {
    set die [$block getDieArea]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    result "outline ratio" [expr {$ratio >= 2.0 && $ratio <= 2.4}] [format "%.3f to 1, about 2.2" $ratio]
}

# ============================================================================
# Pins
# ============================================================================
if {$level eq "ctt_lane"} {
    set die_w [um [[$block getDieArea] dx]]
    check_side link      rx_*        top
    check_side "core clock" core_clk bottom [expr {$die_w / 2 - 4}] [expr {$die_w / 2 + 4}]
    foreach group {aln_* cal_* cfg_* fit_* sts_* scan_*} {
        check_side $group $group bottom
    }
} else {
    for {set lane 0} {$lane < 8} {incr lane} {
        set box [[$block findInst u_lane$lane] getBBox]
        set side [expr {$lane < 4 ? "top" : "bottom"}]
        foreach pattern [list rx_clk$lane rx_rst_n$lane rx_valid$lane rx_data$lane*] {
            check_side "link $pattern" $pattern $side [um [$box xMin]] [um [$box xMax]]
        }
    }
    check_side "core clock" core_clk   bottom
    check_side "core reset" core_rst_n bottom
    foreach group {vtx_* p* scan_*} {
        check_side $group $group left
    }
    check_side cand_* cand_* right
}

# ============================================================================
# Macros and keep-out
# ============================================================================
if {$level eq "ctt_top"} {
    set die [$block getDieArea]
    set centre [expr {[um [$die dx]] / 2.0}]
    set north {}
    for {set lane 0} {$lane < 8} {incr lane} {
        set inst [$block findInst u_lane$lane]
        set want [expr {$lane < 4 ? "R0" : "MX"}]
        set box [$inst getBBox]
        set edge_ok [expr {$lane < 4 ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
        result "u_lane$lane" [expr {[$inst getOrient] eq $want && $edge_ok && [$inst isFixed]}] \
            "[$inst getOrient], want $want on the [expr {$lane < 4 ? "north" : "south"}] edge, [$inst getPlacementStatus]"
        if {$lane < 4} {
            lappend north [list [um [$box xMin]] [um [$box xMax]]]
        }
    }
    set widest 0.0
    foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
        set widest [expr {max($widest, [lindex $right 0] - [lindex $left 1])}]
    }
    result "north channels" [expr {$widest <= 12.0}] [format "widest %.2f um, at most 12" $widest]

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne "ctt_lane"} {
            result [$inst getName] [expr {[$inst getOrient] eq "R0" && [$inst isFixed]}] \
                "[$master getName] [$inst getOrient] [$inst getPlacementStatus]"
        }
    }

    # 45 by 45 um and a 5 um halo at the middle of the south edge
    set keepout {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] == [$die yMin]} {
            set keepout $box
        }
    }
    if {$keepout eq ""} {
        result "keep-out" 0 "no placement blockage on the south edge"
    } else {
        set width  [um [$keepout dx]]
        set height [um [$keepout dy]]
        set middle [expr {([um [$keepout xMin]] + [um [$keepout xMax]]) / 2.0}]
        result "keep-out size" [expr {$width >= 55.0 && $height >= 50.0 && abs($middle - $centre) < 0.5}] \
            [format "%.1f x %.1f um centred at %.1f, die centre %.1f" $width $height $middle $centre]
        set inside {}
        foreach inst [$block getInsts] {
            if {[overlap [$inst getBBox] $keepout]} {
                lappend inside [$inst getName]
            }
        }
        result "keep-out cells" [expr {[llength $inside] == 0}] "[llength $inside] instances over it [lrange $inside 0 2]"
        set layers {}
        foreach obstruction [$block getObstructions] {
            if {[overlap [$obstruction getBBox] $keepout]} {
                lappend layers [[[$obstruction getBBox] getTechLayer] getName]
            }
        }
        set missing {}
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {$layer ni $layers} {
                lappend missing $layer
            }
        }
        result "keep-out routing" [expr {[llength $missing] == 0}] "signal layers not blocked: $missing"
    }
}

# ============================================================================
# Scan chains
# ============================================================================
# From each scan_in port through SI and QN, lockup latches and the end
# buffer to its scan_out port
set chain_ports [expr {$level eq "ctt_lane" ? {0 1 2 3} : {32 33 34 35}}]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
# The next chain element behind a net, through the buffers, inverters and
# delay cells that repair may have strung on the way: a scan input, a
# lockup latch or the port
proc next_in_chain {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} {
                return [list end $net]
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                set cell [[$inst getMaster] getName]
                if {[string match SDFH* $cell] && $pin eq "SI"} {
                    return [list flop [[$inst findITerm QN] getNet]]
                } elseif {[string match DLL* $cell] && $pin eq "D"} {
                    return [list latch [[$inst findITerm Q] getNet]]
                } elseif {[regexp {^(BUF|INV|HB)} $cell] && $pin eq "A"} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend further $out
                    }
                }
            }
        }
        set nets $further
    }
    return [list lost NULL]
}

set chained 0
set complete 0
foreach index $chain_ports {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set latches 0
    set ended 0
    for {set step 0} {$net ne "NULL" && $step <= $scan_flops + 16} {incr step} {
        lassign [next_in_chain $net "scan_out\[$index\]"] kind net
        switch $kind {
            flop  { incr length }
            latch { incr latches }
            end   { set ended 1; break }
            lost  { break }
        }
    }
    incr chained $length
    incr complete $ended
    result "chain $index" $ended \
        "$length scan flops, $latches lockup latches, [expr {$ended ? "reaches" : "does not reach"}] scan_out\[$index\]"
}
result "chain count" [expr {$complete == [llength $chain_ports] && $chained == $scan_flops}] \
    "$complete of [llength $chain_ports] chains, $chained of $scan_flops scan flops chained"

# Every scan flop's SE and every clock gate's SE hangs on the scan_en port
# through buffers only. The functional constraints rely on it: with scan_en
# held at 0, no SI pin reaches its flop.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set enabled 0
set lanes_enabled 0
set inverted {}
for {set depth 0} {$depth < 64 && [llength $enable_nets]} {incr depth} {
    set further {}
    foreach net $enable_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(SDFH|ICG)} $cell] && $pin eq "SE"} {
                incr enabled
            } elseif {$cell eq "ctt_lane" && $pin eq "scan_en"} {
                incr lanes_enabled
            } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
                lappend further [[$inst findITerm Y] getNet]
            } elseif {[$iterm isInputSignal]} {
                lappend inverted "[$inst getName]/$pin"
            }
        }
    }
    set enable_nets $further
}
set enable_pins 0
set lanes 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^(SDFH|ICG)} $cell]} {
        incr enable_pins
    } elseif {$cell eq "ctt_lane"} {
        incr lanes
    }
}
result "scan enable tree" \
    [expr {$enabled == $enable_pins && $lanes_enabled == $lanes && [llength $inverted] == 0}] \
    "$enabled of $enable_pins SE pins and $lanes_enabled of $lanes lane pins on scan_en through buffers, [llength $inverted] other loads [lrange $inverted 0 3]"

# ============================================================================
# Routing layers
# ============================================================================
set top_layer [config_value MAX_ROUTING_LAYER]
set want [expr {$level eq "ctt_lane" ? "M6" : "M7"}]
result "routing layer" [expr {$top_layer eq $want}] "MAX_ROUTING_LAYER $top_layer, want $want"
set level_of [[[ord::get_db_tech] findLayer $want] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $level_of} {
                lappend high [$bterm getName]
            }
        }
    }
}
result "pin layers" [expr {[llength $high] == 0}] "[llength $high] signal or supply pins above $want [lrange $high 0 2]"

puts "$checked checks, $failed failed"
exit [expr {$failed ? 1 : 0}]
