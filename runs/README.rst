====
Runs
====

The table below lists every run that decided something. Slack figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 3% setup uncertainty.
Before the clock tree the clocks are ideal, so hold is only indicative, and
overflow and DRC have no value before routing. From R04 on, hold is the worst
over both corners and both modes, and DRC is the router's count or, for a
sign-off row, the sign-off count. Area is the standard-cell area of the level,
taps and repair buffers included, and macros and fill excluded.

===  ========  ============  =================================  ========  ========  =========  ===============  ===  ==========  ==========================
Run  Level     Stage         Commit                             WNS (ps)  TNS (ps)  Hold (ps)  Overflow         DRC  Area (um2)  Record
===  ========  ============  =================================  ========  ========  =========  ===============  ===  ==========  ==========================
R01  ctt_lane  synthesis     c705669                            see note  see note  n/a        n/a              n/a  4,828.8     r01_samples.rst
R02  ctt_lane  placement     1431c6e                            0         0         +19.6      n/a              n/a  5,035.7     r02_first_placement.rst
R02  ctt_top   placement     1431c6e                            0         0         +41.7      n/a              n/a  not kept    r02_first_placement.rst
R03  ctt_lane  placement     f8b6784                            0         0         +17.5      n/a              n/a  5,534.9     r03_placement_samples5.rst
R03  ctt_top   placement     f8b6784                            0         0         +39.8      n/a              n/a  6,554.0     r03_placement_samples5.rst
R04  ctt_lane  sign-off      29dab56, uncommitted flow changes  0         0         -215.1     0                0    5,710.1     r04_lane_first_route.rst
R05  ctt_lane  global route  29dab56, uncommitted flow changes  0         0         +12.0      0                n/a  5,803.4     r05_lane_shift_mode.rst
R05  ctt_lane  sign-off      29dab56, uncommitted flow changes  0         0         +8.7       0                0    5,803.4     r05_lane_shift_mode.rst
R06  ctt_lane  sign-off      29dab56, uncommitted flow changes  0         0         +8.7       0                0    5,803.4     r06_lane_crossings.rst
R07  ctt_top   clock tree    29dab56, uncommitted flow changes  0         0         +8.2       n/a              n/a  6,539.2     r07_top_route.rst
R07  ctt_top   global route  29dab56, uncommitted flow changes  -1.6      -1.6      +10.2      42 over reserve  n/a  7,565.2     r07_top_route.rst
R07  ctt_top   route         29dab56, uncommitted flow changes  0         0         +10.1      n/a              0    7,565.2     r07_top_route.rst
R07  ctt_top   sign-off      29dab56, uncommitted flow changes  0         0         +8.9       n/a              0    7,528.1     r07_top_route.rst
R07  ctt_top   sign-off      29dab56, uncommitted flow changes  0         0         +9.9       n/a              0    7,565.2     r07_top_route.rst
R08  ctt_lane  sign-off      cbaa5ca                            0         0         +9.7       0                0    5,798.9     r08_lane_signoff_pass.rst
R09  ctt_lane  sign-off      5143b74, second checkout           0         0         +10.4      0                0    5,785.3     r09_lane_capture_branch.rst
R10  ctt_top   route         5143b74                            -23.4     -96.5     +18.8      n/a              0    not kept    r10_top_sram_clocks.rst
R11  ctt_top   route         5143b74, uncommitted flow changes  -110.8    -1,326.1  +15.6      n/a              0    not kept    r10_top_sram_clocks.rst
R12  ctt_top   route         9495c2f, uncommitted flow changes  -52.8     -885.1    +18.5      n/a              0    not kept    r10_top_sram_clocks.rst
R13  ctt_top   route         46243d4                            0         0         +18.4      n/a              0    not kept    r10_top_sram_clocks.rst
R14  ctt_lane  sign-off      0cf3b8f                            0         0         +10.4      0                0    5,785.3     r09_lane_capture_branch.rst
R15  ctt_top   sign-off      39a1456                            0         0         +16.1      n/a              0    8,179.6     r10_top_sram_clocks.rst
R16  ctt_top   route         39a1456, uncommitted grid          0         0         see note   n/a              0    not kept    r16_top_grid.rst
R17  ctt_top   route         39a1456, uncommitted grid          0         0         +20.3      n/a              0    not kept    r16_top_grid.rst
R18  ctt_top   route         06d126d, second checkout           0         0         +18.8      n/a              0    not kept    r16_top_grid.rst
R19  ctt_lane  sign-off      54e582a                            0         0         +10.4      0                0    5,785.3     r19_signoff.rst
R19  ctt_top   sign-off      54e582a                            0         0         +17.7      n/a              0    8,038.2     r19_signoff.rst
R20  ctt_top   route         298c9fd, uncommitted flow changes  0         0         +5.2       n/a              0    not kept    r20_top_clocks_hold.rst
R20  ctt_top   sign-off      ce4e382, lane of R21               0         0         +3.1       n/a              n/a  not kept    r20_top_clocks_hold.rst
R21  ctt_lane  sign-off      ce4e382                            0         0         +8.5       0                0    5,735.3     r20_top_clocks_hold.rst
R22  ctt_lane  sign-off      53fe8cf, empty build folder        0         0         +8.5       0                0    5,735.3     r22_closing.rst
R22  ctt_top   sign-off      53fe8cf, empty build folder        0         0         +3.1       n/a              0    7,345.3     r22_closing.rst
R23  ctt_lane  sign-off      c35d40c, empty build folder        0         0         +8.5       0                0    5,735.3     r24_closing.rst
R24  ctt_lane  sign-off      401660e, empty build folder        0         0         +8.5       0                0    5,735.3     r24_closing.rst
R24  ctt_top   sign-off      401660e, empty build folder        0         0         +3.1       n/a              0    7,345.3     r24_closing.rst
R25  ctt_lane  release       dbb68e4, empty build folder        0         0         +8.5       0                0    5,735.3     r25_release.rst
R25  ctt_top   release       dbb68e4, empty build folder        0         0         +3.1       n/a              0    7,345.3     r25_release.rst
R26  ctt_lane  sign-off      c72bb05, empty build folder        0         0         +8.5       0                0    5,735.3     r26_rebuild.rst
R26  ctt_top   sign-off      c72bb05, empty build folder        0         0         +3.1       n/a              0    7,345.3     r26_rebuild.rst
R28  ctt_lane  GDS           c72bb05, routed layout of R26      n/a       n/a       n/a        n/a              n/a  n/a         r28_gds_repeat.rst
R28  ctt_top   GDS           c72bb05, routed layout of R26      n/a       n/a       n/a        n/a              n/a  n/a         r28_gds_repeat.rst
R29  ctt_lane  ECO 1         8cc042c, R26's layouts             +39.9     0         +8.1       0                0    5,739.2     r29_eco1.rst
R29  ctt_top   ECO 1         8cc042c, R26's layouts             +41.3     0         +3.1       n/a              0    7,347.3     r29_eco1.rst
R30  ctt_lane  release       79e516e, empty build folder        +39.9     0         +8.1       0                0    5,739.2     r30_release.rst
R30  ctt_top   release       79e516e, empty build folder        +41.3     0         +3.1       n/a              0    7,347.3     r30_release.rst
R31  ctt_lane  spares        fc0be35, release 1.1's layouts     +33.9     0         +8.4       0                0    5,882.0     r31_spares.rst
R31  ctt_lane  sign-off      fc0be35, release 1.1's layouts     +40.1     0         +8.3       n/a              0    5,882       r31_spares.rst
R31  ctt_top   spares        fc0be35, release 1.1's layouts     +36.5     0         +6.4       0                0    8,359.7     r31_spares.rst
R32  ctt_top   metal-only    e4e42f8, R31's top                 -480.6    -35,255   +6.5       0                0    8,359.7     r32_metal.rst
R33  ctt_top   metal-only    ee7ec83, R31's top                 -448.0    -29,857   +6.5       0                0    8,359.7     r33_resubstitution.rst
R34  ctt_top   trial route   uncommitted (R34a), R31's top      -108.3    -2,302    +6.4       n/a              0    not kept    r34_rectification.rst
R34  ctt_top   trial route   uncommitted (R34b), R31's top      -57.1     -430      +6.5       n/a              0    not kept    r34_rectification.rst
R34  ctt_top   trial route   uncommitted (R34c), R31's top      -35.2     -82       +6.4       n/a              0    not kept    r34_rectification.rst
R34  ctt_top   trial route   uncommitted (R34d), R31's top      -3.4      -6.8      +6.4       n/a              0    not kept    r34_rectification.rst
R34  ctt_top   metal-only    d3c3984, R31's top                 +4.9      0         +6.4       0                0    8,359.7     r34_rectification.rst
R34  ctt_top   sign-off      d3c3984, R31's top                 +17.7     0         +3.1       n/a              0    8,359.7     r34_rectification.rst
R35  ctt_lane  release       66b7cee, empty build folder        +40.1     0         +8.3       n/a              0    5,882.0     r35_release.rst
R35  ctt_top   release       66b7cee, empty build folder        failed    n/a       n/a        n/a              n/a  8,359.7     r35_release.rst
R36  ctt_lane  release       686e1a9, empty build folder        +40.1     0         +8.3       n/a              0    5,882.0     r36_release.rst
R36  ctt_top   release       686e1a9, empty build folder        +17.7     0         +3.1       n/a              0    8,359.7     r36_release.rst
R37  ctt_lane  sign-off      a575c61                            +40.1     0         +8.4       n/a              0    5,882.0     r37_eco3.rst
R37  ctt_top   sign-off      a575c61                            failed    n/a       n/a        n/a              n/a  8,359.7     r37_eco3.rst
R38  ctt_top   sign-off      c9a2fb7                            +17.7     0         +3.1       n/a              0    8,359.7     r37_eco3.rst
R39  ctt_lane  sign-off      8efe060, clean clone               +39.9     0         +8.5       n/a              0    5,735.3     r39_signoff.rst
R39  ctt_top   sign-off      8efe060, clean clone               +39.4     0         +3.1       n/a              0    7,345.3     r39_signoff.rst
R39  ctt_lane  sign-off      8efe060, clean clone (ECO 1)       +39.9     0         +8.1       n/a              0    5,739.2     r39_signoff.rst
R39  ctt_top   sign-off      8efe060, clean clone (ECO 1)       +41.3     0         +3.1       n/a              0    7,347.3     r39_signoff.rst
R39  ctt_lane  sign-off      3668639, clean clone (ECO 2)       +40.1     0         +8.3       n/a              0    5,882.0     r39_signoff.rst
R39  ctt_top   sign-off      3668639, clean clone (ECO 2)       +17.7     0         +3.1       n/a              0    8,359.7     r39_signoff.rst
===  ========  ============  =================================  ========  ========  =========  ===============  ===  ==========  ==========================

R01 compared three values of SAMPLES at synthesis, whose own estimate of the
layout met the clock with 2 to 9 ps to spare in each case. Its area is that
of SAMPLES 5.

The flow changes that R04 to R07 ran with were committed afterwards, as
commits b774b97 and 18aac82, without further change.

R10 to R13 and R16 to R18 are read from the flow's own final report with
extracted parasitics, and their DRC is the router's count. R16 to R18 changed
only the top's grid and ran in a second checkout with the sign-off command's
grid, power and IR checks alone. R16's hold figure was not kept. R14 is the
lane of R09, rebuilt in the project's own build at the same stage figures,
with its whole sign-off run fed at the top's M7 crossings.

R20's route row is R20f and its sign-off row is R20h, read by the timing and
electrical groups of the sign-off command alone. R21 ran in a second
checkout with the flow changes that were then committed as e69b809 and
ce4e382, and the project's build reproduced its netlist exactly.

R23 failed the lane's netlist simulation on one case and was stopped during
the top's sign-off, so it has no top row.

R31's to R34's stage rows are read from the flow's final report with
extracted parasitics; R34's sign-off row is the sign-off command's whole run
of the fixed top with ``--record``. R34's trial-route rows are the four
detailed routes that its record names R34a to R34d, each testing one change
of the mapping before the final run; none was kept. R31's lane sign-off row is the sign-off command's
whole run of the spare layout with ``--record``, which ended in SIGNOFF
PASS; a first run without it failed only its record item, since the
configuration had no row yet.

R35's top row failed at the spare-stage check's goals, and its whole
sign-off of the fixed top was stopped in its DRC check, so it has no slack
figures of its own (``runs/r35_release.rst``). R36 is release 1.2's release
run; its layouts equal R31's and R34's byte for byte.

Each record gives the command as it was at its commit. Before commit
8efe060, ``make signoff`` ran a single release's sequence, which needed
RUN: release 1.0's up to R26 (now ``make signoff-release10``), release
1.1's in R30 (``signoff-release11``), release 1.2's in R35 and R36
(``signoff-release12``) and ECO 3's in R37 (``signoff-eco3``). From that
commit on, ``make signoff`` runs all four in turn and needs no variable.

R39 is the first plain ``make signoff``, with no variable, in a clean clone
with an empty build folder on a new machine (``runs/r39_signoff.rst``). Its
rows are the whole sign-offs of release 1.0, release 1.1 (ECO 1) and release
1.2 (ECO 2), in that order in one build. The clone was brought from commit
8efe060 to 3668639 (the hold-cell steps' run name) during release 1.1's top
sign-off. R39 was ended early in ECO 3's sequence, before its sign-offs.

R37 is ECO 3's whole run in the working checkout, with releases 1.0 to 1.2
built earlier in the same session. Its top row failed the frozen check, which
takes no start equal to the final layout, and the goals that it measures; the
top's other 29 checks passed. R38 is the top's whole sign-off after the
configuration dropped them (``runs/r37_eco3.rst``).
