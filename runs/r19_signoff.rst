==================================
R19 Whole sign-off of both levels
==================================

R19 is ``make signoff SIGNOFF_FLAGS=--record TIMING_THREADS=8`` at commit
54e582a, on the build folder of R14 (lane) and R18 (top), whose stages were
up to date by their content stamps. It collected the hand-off views,
regenerated the feed points (equal to the committed ones), ran the sign-off
command on the lane and then on the top, renewing ``runs/signoff.csv``, and
then the own scripts. The lane run took about 8 minutes and the top run 35,
of which DRC took 2,093 s.

::

    SIGNOFF PASS ctt_lane: 27 passed; not applicable: frozen, macros, antenna,
    levels, goals, faults, record

    PASS  slack        42 of 42 items passed, 265 s
    PASS  ir           2 of 2 items passed, 971 s
    PASS  drc          3 of 3 items passed, 2093 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ctt_top: 30 passed; not applicable: frozen, antenna, faults,
    record

The sign-off figures are below.

==========================  ==================  ==================
Figure                      ctt_lane            ctt_top
==========================  ==================  ==================
Setup slack, func SS        +40.9 ps            +9.1 ps
Hold slack, func FF         +13.8 ps            +18.5 ps
Hold slack, shift FF        +10.4 ps            +17.7 ps
Static IR drop              0.82%               1.82%
Power                       18.6 mW             248.9 mW
Utilization                 61.8%               64.9%
Cell area                   5,785.3 um2         8,038.2 um2
Coverage, lines, branches   100%, 97.4%         98.6%, 97.5%
Mutants caught              29 of 30, 20 of 20  30 of 30, 16 of 20
DRC, router violations      0, 0                0, 0
Hold cells (``hold*``)      2,281               15,670
==========================  ==================  ==================

The hold cells are counted by name in the final netlists. In the lane 277 of
them sit on the 32 link data inputs, about 8.7 a bit. The top's were not sorted
by the paths that they pad.

The own scripts gave the results below. The scan shift simulations passed on
the final netlists (4 of 4 lane chains, 36 of 36 top chains), the four-state
simulation of the top had no unknown control output in 1,099 samples, and the
cell mix found no SLVT cell in the lane's 35,657 or the block's 354,518.

The timing scripts gave the figures below, with the 5% derate at SS. Clock
figures at the top are over the flat block.

==============================  ==============================  ==============================  =========================
Script                          SS                              FF                              Result
==============================  ==============================  ==============================  =========================
flat timing, top, func          setup -2.0 ps, hold +43.3 ps    setup +211.8 ps, hold +13.8 ps  miss at SS
flat timing, top, shift         setup +347.8 ps, hold +29.6 ps  setup +472.9 ps, hold +10.4 ps  pass
flat timing, lane, func         setup +40.9 ps, hold +43.3 ps   setup +295.8 ps, hold +13.8 ps  pass
flat timing, lane, shift        setup +591.8 ps, hold +29.6 ps  setup +594.7 ps, hold +10.4 ps  pass
core_clk insertion, flat block  590.0 ps                        358.7 ps                        pass
core_clk skew, flat block       106.5 ps                        61.4 ps                         miss at SS
rx_clk insertion, worst lane    281.6 ps                        153.9 ps                        pass
rx_clk skew, worst lane         32.6 ps                         16.6 ps                         pass
Gray bit delay, worst bus       417.8 ps                        216.6 ps                        pass
Gray spread, worst bus          17.4 ps                         8.0 ps                          pass
Gray buses into core_clk, rx    8, 0                            8, 0                            miss, no read pointer bus
==============================  ==============================  ==============================  =========================

``make signoff`` ran the timing groups without ``-k``, so the clock-target
failures stopped ``timing-lane`` and ``timing-top`` before their flat timing
and cell mix. Those were run at once by hand with the same make targets on
the same build, and ``make signoff`` now passes ``-k`` to every step.

The top's flat setup miss and its core_clk skew are listed in
``signoff/pending`` with their causes. Both come from the top's clock tree:
its own registers lie early against the lanes' registers, and the SRAM clock
pins late. The top's sign-off run, which reads the lanes through their
timing views, meets setup by 9.1 ps.
