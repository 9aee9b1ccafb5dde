=========================================
R20 and R21 SRAM clocks and hold padding
=========================================

R20 is a series of top builds (``make final-top``) between commits 298c9fd
and ce4e382, each with the flow change named below, on the lane of R19 until
R20h, which ran on the lane of R21. R21 is the lane rebuilt with the same
changes and a whole sign-off run of it. Flat figures come from the router's
timer reading both netlists with the sign-off parasitics. That timer read the
insertion of R19 3.5 ps later than the project's flat timing in ``sta``
(593.5 ps against 590.0 ps) and the same skew, so the flat figures below are
comparable with each other and close to those of the closing run.

1 Cause
=======

Over the flat block of R19 at SS the SRAM clock pins were the latest core_clk
sinks, from 538.2 ps (u_cal7) to 593.5 ps (u_cal5), while the registers ran
from 487.0 to 548.2 ps with a mean of 515.2 ps. The tree step had expected
every SRAM pin at 527.8 ps. It estimated the branch by a fixed delay per
micron and the clock wires at the platform's 51 ohm/um, where the extracted
clock wires follow M5's 19 ohm/um, and it never read the arrival with the
branch in place. A branch of up to 200 um also slowed the tree net that fed
it. The late SRAM clocks put 82 ps of hold on every SRAM input, 5,463 cells.

The sorting of R19's hold cells by ``scripts/hold_cells.py`` showed a second
cause. Scan shift paths carried 8,507 cells, one or two an end, and the APB
inputs six to eight. On the routed layout those ends met hold by 40 to 120
ps at FF. The router's hold repair keeps slack in hand at ends that already
meet the margin, and behind the tree it padded paths into nets that repair
then buffered for slew after global routing. The vertex inputs of flat_setup
were such a case: eight hold cells (330 ps at SS) on ``vtx_z[6]``, with 74 ps
of hold to spare at FF.

2 Changes
=========

The runs below each added one change and were judged on the flow's own
extracted report and the hold-cell count.

=====  ===========================================================  ==========  ==========
Run    Change                                                       Hold cells  Hold (ps)
=====  ===========================================================  ==========  ==========
R19    (before)                                                     15,670      +17.7
R20a   staging-row copies, M5 clock wire estimate, SRAM branches    6,230       not kept
       read after placement, lead 40 ps
R20d   hold left to the repair after global routing                 9,059       not kept
R20e   that repair pads only ends that miss the margin              3,535       +11.0
R20f   the routed ECO pads only ends that miss the margin           1,341       +5.2
R20g   tap buffer beside the tree net, best reading kept            1,087       +5.4
R20h   lead 30 ps, lane of R21                                      623         +6.4
=====  ===========================================================  ==========  ==========

In R20a to R20d the rounds that moved SRAM branches between tree nets did
not settle, because each long branch loaded the net that it hung on. With a
small tap buffer beside the net's driver (R20g) a reading belongs to its net,
and the rounds keep the latest net that is not past the aim. In R20d the
count rose, because hold moved behind global routing while the repair still
kept slack in hand. R20g and R20h also renamed the tap nets, which had shared
their names with their buffers and lost their parasitics in the sign-off
extraction (R20f: 22 nets, parasitics check failed).

3 Results
=========

The flat figures at SS with the 5% derate are below.

======================  ============  ============  ============
Figure                  R19           R20g          R20h
======================  ============  ============  ============
core_clk insertion      593.5 ps      529.6 ps      525.7 ps
core_clk skew           106.5 ps      94.2 ps       88.8 ps
Register span           487.0-548.2   462.6-529.6   468.7-525.7
SRAM pins               538.2-593.5   435.4-479.7   436.9-487.4
Flat setup, func SS     -9.1 ps       +4.2 ps       +26.7 ps
Flat hold, func FF      +11.9 ps      +7.8 ps       +5.4 ps
Flat hold, shift FF     not read      +6.4 ps       +3.1 ps
======================  ============  ============  ============

At FF the skew of R20h was 55.8 ps. The top's own sign-off timing
(``signoff run --only timing,electrical``) passed on R20g (setup +16.9 ps,
hold +6.3 ps) and R20h (setup +39.4 ps, hold +3.1 ps), and R21's whole lane
sign-off passed with setup +39.9 ps and hold +8.5 ps.

The hold cells of R20h and R21, sorted by ``make hold-cells-top
hold-cells-lane HOLD_RUN=R20``, are compared with R19 below. Delays are at
FF for one padded end, as a median.

================  ==============  ==============  ==============  ==============
Class             R19 top         R20h top        R19 lane        R21 lane
================  ==============  ==============  ==============  ==============
SRAM inputs       5,463 (82 ps)   200 (28 ps)
Block boundary    51              0
Scan shift        8,507 (25 ps)   126 (19 ps)     1,360 (16 ps)   822 (15 ps)
Link inputs                                       285 (148 ps)    264 (136 ps)
Core-side inputs                                  622 (47 ps)     567 (41 ps)
Other             1,649           297 (104 ps)    14              8
Total             15,670          623             2,281           1,661
================  ==============  ==============  ==============  ==============

4 What stays
============

* SRAM inputs. About one cell an input covers what the 30 ps lead leaves of
  the macros' 50 ps hold at FF (specification, section 12).
* Link inputs. The capture registers' clock arrives about 226 ps after the
  rx_clk pin at SS, against the 50 ps minimum input delay, so each bit needs
  about 136 ps at FF. The rx insertion comes from depth, not wire: every
  register sits eight cells from the pin, behind the OA222 clock mux (61 ps,
  22%) and one of 32 entry clock gates, each with a three-level sub-tree
  that the tree builder balanced. Wires add 16 ps. Moving the gates to their
  registers (a lane trial, not kept) made the rx insertion 20 ps longer and the
  lane's hold cells 2,089, so the tree stands. The 80 ps rx skew limit keeps
  the capture branch within 40 ps of the other registers.
* Core-side inputs of the lane (``cal_row``, 41 ps at FF) and the top's APB
  and vertex inputs in shift mode (about 100 ps): their budgets count from
  the mean register arrival, and in shift mode scan_clk reaches the APB
  registers through the pclk mux about 100 ps after that mean. Sign-off
  times hold on the D pins in shift mode too.
* Scan shift, one cell on about one link in ten, for the 8 ps hold
  uncertainty and the 10 ps repair margin.

The gate move was built in a second checkout only and not kept, so it has
no row of its own.
