==============================================
R04 First routed lane and its sign-off run
==============================================

The lane was taken from the placement of R03 through clock tree, global and
detailed routing, fill and GDS (``make final-lane``), and the whole sign-off
command was run on the result. Both corners were loaded from the clock tree
on, with a hold margin of 12 ps, and the constraints were read again behind
the tree so that the port budgets follow the mean register arrival.

The tree builder stopped at the rx clock mux, which takes both clocks, and
left the whole rx side (1,197 registers) on one unbuffered net. A clock of
its own on the mux output, deleted again behind the tree, gave that side a
balanced tree. The 33 link capture registers were then moved to a buffer on
the root of the rx tree.

The sign-off run failed on the lines below.

::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_clk
    FAIL  slack        fail hold/shift/SS: -0.21508 ns (at least 0), core_rst_q$_DFF_P_/QN
                       to u_core_reset_to_rx.stage1_q$_DFF_P_/D; 34 of 16596 endpoints miss
    FAIL  structure    fail latch: 2 latches not listed under [[allow]] what = "latch"
    FAIL  equiv, rtl   fail outputs: scan_out[0..3]; fail registers: 8371 of 8393 registers'
                       next states differ
    FAIL  crossings    fail unlisted/func: 2156 crossings with no [[crossing]] entry

The shift-mode hold misses had one cause. The tree builder hung the core_clk
arm of the rx clock mux on a leaf of the core tree, so in shift mode the whole
rx tree came a full core tree late, 336 ps against 203 ps at SS. The flow also
repaired the functional mode alone, so nothing padded these paths. The
failures of equiv, rtl and structure come from the scan that the layout adds,
which the sign-off configuration did not yet declare. Crossings are taken up
in R06.

The table below gives the figures of this run, from the sign-off report.

=========================  ================
Figure                     R04
=========================  ================
Setup WNS, func SS / FF    +37.7 / +309.5 ps
Hold WNS, func SS / FF     +36.3 / +8.2 ps
Hold WNS, shift SS / FF    -215.1 / -123.5 ps
Router violations          0
Cell area, taps included   5,710.1 um2
Utilization                60.9%
=========================  ================

Nothing else failed. IR drop (0.32%), power, DRC, LVS, clocks and the
constraint checks passed.
