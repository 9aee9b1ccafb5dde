# ----------------------------------------------------------------------------
# pre_cts.tcl : rx tree rooted at the clock mux output
# ----------------------------------------------------------------------------
# The tree builder stops at the rx clock mux, which takes both clocks, and
# would leave the whole rx side unbuffered. A clock of its own on the mux
# output gives that side a balanced tree. The clock is only for the tree
# and is deleted behind it.
set block   [ord::get_db_block]

# Clock wires route on M4 and above, and their extracted resistance is close
# to M5's (19 ohm/um) rather than the platform's estimate of 51 ohm/um.
set_wire_rc -clock -layer M5

set rx_sink [$block findInst {u_rx_reset_sync.stage1_q$_DFF_PN0_}]
foreach iterm [[[$rx_sink findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set ::rx_mux_instance [[$iterm getInst] getName]
        set mux_output "$::rx_mux_instance/[[$iterm getMTerm] getName]"
    }
}
create_generated_clock -name rx_clk_tree -combinational -source [get_ports rx_clk] \
    [get_pins $mux_output]
