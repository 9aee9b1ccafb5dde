=========================================
R16 to R18 Top grid for the bump feed
=========================================

The first top run fed at bumps, R15, read a static drop of 8.9% on VDD and
7.5% on VSS against the top's 2.0% share. The bump array then had one bump
on each M9 strap every 80 um of its length, and the grid carried the block's
249 mW on M8 and M9 straps of 1.6 um every 40 um.

::

    fail drop/VDD: 8.9076 % (at most 2), 62.4 mV at u_map0.u_macro (275.488, 153.84)
    fail drop/VSS: 7.4827 % (at most 2), 52.4 mV at u_map0.u_macro (275.488, 153.84)

The kit allows M8 and M9 straps of 2 um at most (PDN-0107 refused 6 um).
R16 drew them 2 um wide every 10 um, with the bumps on a 40 um lattice in a
chessboard of the two rails. The cells then dropped 1.2% at most, and the
four map SRAMs in the band's middle, which draw 2.0 mW each through M4 pin
strips 8 um long, were worst. R17 halved the top's M5 pitch to 2.7 um, and
R18 halved it again to 1.35 um and moved the bump lattice midway between a
VDD and a VSS strap, so that every pad overlaps two straps of its rail, where
before a VSS pad overlapped one. All three ran in a second checkout, with the
sign-off command's grid, power and IR checks alone.

======  ==========================  =========  =========  =============  ===========
Run     Grid                        VDD drop   VSS drop   Worst at       Setup, SS
======  ==========================  =========  =========  =============  ===========
R15     M8, M9 1.6 um / 40 um       8.91%      7.48%      u_map0         +18.7 ps
R16     M8, M9 2.0 um / 10 um       2.59%      2.76%      u_map3, map1   +9.5 ps
R17     and M5 every 2.7 um         2.08%      2.25%      u_map3, map1   +19.4 ps
R18     M5 every 1.35 um, pads      1.78%      1.82%      u_lane6        +5.9 ps
======  ==========================  =========  =========  =============  ===========

Setup is the flow's own final report, except for R15, which is the sign-off
run's. The denser M5 grid of R18 raised global-route congestion and took
13.5 ps of setup slack from R17, and the top still met timing. The drop at
the lane pins adds to the lane's own 0.82% (R14), so the block's worst
total is 2.60% against the 3% limit.
