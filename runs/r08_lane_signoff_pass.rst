=====================================
R08 Lane sign-off after the lock fix
=====================================

R06 failed one crossing item, ``synchroniser/u_rx.state_q``, because the lock
flag was a decode of two state bits ahead of its synchronizer. Commit 75f83b1
registers the flag in ``lane_rx``. The new register takes the decode of the
next state, so it equals the old flag in every cycle, and both benches pass
unchanged. The rebuilt netlist made the tree step stop on an odb error where
two pruned clock nets shared one input net. Commit cbaa5ca keeps those nets by
name.

The lane was then rebuilt from synthesis to its views with ``make final-lane
views-lane`` (2 min 38 s on 6 threads), and the whole sign-off run was made with
``signoff run signoff/ctt_lane.toml --record`` at commit cbaa5ca. The run
took about ten minutes.

::

    PASS  crossings    8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS ctt_lane: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The figures of the run are below.

==========================  ===================================
Figure                      Value
==========================  ===================================
Setup slack, func SS        +37.3 ps
Hold slack, func FF         +13.7 ps
Hold slack, shift FF        +9.7 ps
Clock latency, skew         272 ps, 134 ps (sign-off's figures)
Clock-pin slew              44.7 ps
Power                       18.6 mW
Static IR drop              0.73% (5.1 mV), limit 1.0%
Utilization                 61.9%
Router violations           0
==========================  ===================================

The sign-off command's clock skew counts the 33 link capture registers of the
early branch, so it reads 134 ps against the rx_clk target of 80 ps, which the
sign-off command does not judge. That target stays open (README).

Not run on this layout: the top's sign-off, which must be repeated with these
views before its levels check can pass, and the own clock-target and
flat-timing scripts.
