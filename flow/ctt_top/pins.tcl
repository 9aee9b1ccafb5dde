# ----------------------------------------------------------------------------
# pins.tcl : block pin sides
# ----------------------------------------------------------------------------
source [file dirname [info script]]/keepout.tcl

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] { get_name $port }]
}

proc span {inst_name} {
    set box [[[ord::get_db_block] findInst $inst_name] getBBox]
    return [format %.3f-%.3f [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# ============================================================================
# Links, at the outer edge of their own lane
# ============================================================================
for {set lane 0} {$lane < 8} {incr lane} {
    set edge [expr {$lane < 4 ? "top" : "bottom"}]
    set_io_pin_constraint -region $edge:[span u_lane$lane] \
        -pin_names [port_names [list rx_clk$lane rx_rst_n$lane rx_valid$lane rx_data$lane\[*\]]]
}

# ============================================================================
# Core clock and reset, beside the keep-out
# ============================================================================
# Between lane 5 and the keep-out, where the core_clk trunk turns north
set lane_end [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_lane5] getBBox] xMax]]
set keepout_start [lindex [keepout_box] 0]
set_io_pin_constraint -region bottom:[format %.3f-%.3f $lane_end $keepout_start] \
    -pin_names [port_names {core_clk core_rst_n}]

# ============================================================================
# Vertex, APB and test on the west edge, candidates on the east edge
# ============================================================================
set_io_pin_constraint -region left:* \
    -pin_names [port_names {vtx_* pclk presetn psel penable pwrite paddr[*] pwdata[*]
                            prdata[*] pready pslverr scan_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {cand_*}]
