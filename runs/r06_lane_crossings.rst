=======================================
R06 Lane crossings and final sign-off
=======================================

The lane's crossings were listed in its sign-off configuration, one entry for
each scheme that the design uses: the Gray write pointer and the two status
levels as synchronisers, the buffer entries as data qualified by the pointer
synchroniser, the core reset seen by the write side as a synchroniser, and
the link reset as a reset. The layout is that of R05, rebuilt by the same
flow after the repair hook was split from the constraint hook, and its
figures are unchanged.

The whole sign-off run, with ``--record``, passed 25 checks and failed one
item.

::

    FAIL  crossings    7 of 8 items passed
          fail synchroniser/u_rx.state_q: logic ahead of u_rx_status_sync.stage1_q[1]
          joins u_rx.state_q[0], u_rx.state_q[1] and can glitch
    SIGNOFF FAIL ctt_lane (not signed off): 25 passed; failed: crossings

The lock flag is decoded from two state bits in front of the synchroniser,
which only a change of the RTL can mend. It is left open for the RTL owner.

The lane's clocks were measured at each corner from the routed layout with
extracted parasitics and without derates, apart from the 33 link capture
registers, which sit on the early branch. The table below gives the result.

=====================================  ==============  ==============
Figure                                 SS              FF
=====================================  ==============  ==============
core_clk insertion, min to max         184 to 213 ps   107 to 126 ps
rx_clk insertion, min to max           213 to 281 ps   118 to 154 ps
rx_clk spread                          68 ps           36 ps
Link capture registers (early branch)  102 to 140 ps   52 to 71 ps
=====================================  ==============  ==============

Both trees are within their budgets (230 ps core_clk, 350 ps and 80 ps rx).
Sign-off read a largest clock-pin slew of 47 ps, a port skew of 15 ps and an
IR drop of 0.32%.
