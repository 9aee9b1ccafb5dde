===========================================
R09 and R14 Lane capture branch and rx skew
===========================================

The own clock-target script measured the rx_clk skew of the R06 lane, whose
rx tree R08 builds the same way, at 148.0 ps at SS and 86.8 ps at FF against
the 80 ps limit. The 33 link capture
registers hung on a buffer fed from the rx tree's root net and came 148 ps
before the latest rx register, while the other 1,163 rx registers lay within
25.7 ps of each other.

::

    FAIL rx_clk from rx_clk skew  148.0 ps, limit 80, earliest rx_data_q[14]$_DFF_P_/CLK at 152.3 ps
         rx_clk from rx_clk skew without *rx_data_q* *rx_valid_q*: 25.7 ps over 1163 registers, not judged

The capture buffer is now fed from the tree net whose SS arrival comes
closest to 40 ps ahead of the mean rx register arrival, less 20 ps for the
buffer (commit 5143b74 changes ``flow/ctt_lane/post_cts.tcl``). The tree step
reported the branch below.

::

    rx capture branch: 33 registers on rx_capture_clock from clknet_2_0_0__08471_ at 226.4 ps,
    aim 230.3 ps, 6 tree cells removed

R09 was a trial of the change in a second checkout with 6 threads. Its whole
sign-off run passed, with lock and rebuilt not applicable there, and
``make clock-targets-lane`` gave the figures below. R14 rebuilt the lane
from the tree step in the project's own build with 8 threads, with the same
stage figures, and its whole sign-off run, with the lane fed at the top's M7
crossings, ended in SIGNOFF PASS.

::

    SIGNOFF PASS ctt_lane: 28 passed; not applicable: frozen, macros, antenna,
    levels, goals, faults

The table compares R06 and R08 with R09 and R14.

=================================  ================  =====================
Figure                             R06, R08          R09, R14
=================================  ================  =====================
rx_clk skew, SS / FF               148.0 / 86.8 ps   32.6 / 16.6 ps
rx_clk insertion, SS / FF          300.4 / 163.8 ps  290.2 / 158.2 ps
core_clk skew in the lane, SS      16.3 ps           35.7 ps
Gray bit delay, worst SS           415.9 ps          416.7 ps
Gray spread, SS / FF               12.3 / 5.3 ps     17.4 / 8.0 ps
Setup slack, func SS               +37.3 ps          +40.9 ps
Hold slack, worst (shift FF)       +9.7 ps           +10.4 ps
Static IR drop                     0.73%, all pins   0.82%, M7 crossings
Utilization                        61.9%             61.8%
=================================  ================  =====================

The clock figures are from ``scripts/clock_targets.tcl`` on the sign-off
run's parasitics, those of the first column on R06, and the slack, IR and
utilization of that column are R08's. The IR figure of R14 is fed at the 154 points a rail where
the top's M7 straps cross the lane's M6 pins (``signoff/ctt_lane.feeds.toml``),
and R08 was fed along every pin. The clock-target script still fails one of
its own lane checks, "Gray buses ctt_lane into rx: 0 found", because the lane
has no Gray read pointer (specification, section 4.1).

The lane mutants check of R14 caught 29 of 30 and passed. Its survivor is
listed in ``tb/README.rst``.
