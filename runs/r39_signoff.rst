=====================================================
R39 make signoff without a run name, in a clean clone
=====================================================

R39 is a plain ``make signoff``, with no variable, in a clean clone of
commit 8efe060 with an empty build folder, on a new machine of the same
kind, started at 07:08 UTC on 2026-12-26. It is the first run of
``make signoff`` as it now is: the check that its list of runs holds every
configuration in ``runs/signoff.csv``, then the sequences of release 1.0,
release 1.1, release 1.2 and ECO 3 in turn in one build, and a table of
verdicts at the end. The clone has no specification lock beside it, so the
sign-off command's lock check was not applicable in every run, as in CI.

1 What happened
===============

The list check passed before anything was built::

    PASS every configuration in runs/signoff.csv has a sign-off run: ctt_lane,
    ctt_top, ctt_lane_eco1, ctt_top_eco1, ctt_lane_eco2, ctt_top_eco2_spares,
    ctt_top_eco2, ctt_lane_eco3, ctt_top_eco3

Release 1.0's sequence built both levels to GDS in 13 minutes (the lane's
GDS was written at 07:12, the top's at 07:21), and both
whole sign-offs passed. Its own scripts passed but for three steps::

    HOLD_RUN must name the run that built the layouts
    make signoff: hold-cells-lane failed
    make signoff: hold-cells-top failed
    cp: cannot stat 'build/timing/hold/ctt_top_.rst': No such file or directory
    make signoff: handoff-figures failed
    make signoff: signoff-release10 failed

The hold-cell steps took their run name from RUN alone. Commit 3668639 names
the run ``unnamed`` there too when RUN is empty, as the manifests do. The
clone was brought to that commit by a fast-forward at 09:21, while release
1.1's top sign-off ran, so every later step read it; no layout stage reads
the files that it changed. The three failed steps were then run again in the
same build with release 1.0's netlists (``make hold-cells-lane
hold-cells-top handoff-figures`` with ``LANE_NETLIST`` and ``TOP_NETLIST``
as the sequence gives them) and passed: 1,661 hold cells in the lane and 623
at the top, sorted into ``ctt_lane_unnamed.rst`` and ``ctt_top_unnamed.rst``,
and a hand-off folder of 37 files whose manifest names the run ``unnamed``.

Release 1.1's sequence passed every step and ended at 10:40. Release 1.2's
passed every step, its spare report and the report's failing copy without
group g34 among them, and ended at 12:40. ECO 3's sequence then started.
R39 has no end time of its own, as section 4 gives.

2 Sign-off runs
===============

===================  ===============  ======  ==========  =========  =====
Configuration        Verdict          Checks  Setup (ps)  Hold (ps)  Ended
===================  ===============  ======  ==========  =========  =====
ctt_lane             SIGNOFF PASS     28      +39.9       +8.5       07:33
ctt_top              SIGNOFF PASS     30      +39.4       +3.1       08:04
ctt_lane_eco1        SIGNOFF PASS     29      +39.9       +8.1       09:12
ctt_top_eco1         SIGNOFF PASS     31      +41.3       +3.1       09:44
ctt_lane_eco2        SIGNOFF PASS     29      +40.1       +8.3       10:55
ctt_top_eco2_spares  SIGNOFF PARTIAL  4       n/a         n/a        10:58
ctt_top_eco2         SIGNOFF PASS     31      +17.7       +3.1       11:30
===================  ===============  ======  ==========  =========  =====

Each run's record check, which compares its figures with its row in
``runs/signoff.csv``, passed; the setup, hold, power, area, wire length and
cell-count figures read from the six whole runs' reports equal their rows. The top's
spare-stage check is a run of its frozen, goals, placement and bench checks
only, as the list expects::

    PASS  placement    4 of 4 items passed, 48 s
    PASS  bench        25 of 25 items passed, 66 s
    PASS  frozen       8 of 8 items passed, 146 s
    PASS  goals        5 of 5 items passed, 0 s

The whole top sign-offs took 31 to 35 minutes each here (the DRC check of
``ctt_top`` ended at 1,860 s), against 88 minutes for the DRC check alone in
R38, which ran beside R37's own scripts.

3 Own scripts
=============

Release 1.0's clock targets, flat timing and cell mix gave R24's figures:
core_clk insertion 522.3 ps and skew 88.9 ps at SS, 323.0 and 55.8 ps at FF,
rx_clk insertion 278.9 to 279.0 ps and skew 30.1 ps in every lane at SS; scan shift of 4 of 4 lane
chains and 36 of 36 top chains.

4 Not done
==========

ECO 3's sequence was ended by its process group at 12:41, during the
lane's patch step and before any sign-off, so that the work could land. This
run therefore has no verdict for
``ctt_lane_eco3`` and ``ctt_top_eco3``, no ECO 3 own scripts and no final
table. The same sequence, then ``make signoff``, passed both in R37 and R38
(``runs/r37_eco3.rst``). The verdict table read from this build at 12:41,
by the command that ends ``make signoff``::

    ok    ctt_lane             SIGNOFF PASS      (expected PASS)
    ok    ctt_top              SIGNOFF PASS      (expected PASS)
    ok    ctt_lane_eco1        SIGNOFF PASS      (expected PASS)
    ok    ctt_top_eco1         SIGNOFF PASS      (expected PASS)
    ok    ctt_lane_eco2        SIGNOFF PASS      (expected PASS)
    ok    ctt_top_eco2_spares  SIGNOFF PARTIAL  (expected PARTIAL)
    ok    ctt_top_eco2         SIGNOFF PASS      (expected PASS)
    MISS  ctt_lane_eco3        SIGNOFF none     (expected PASS)  no verdict read ...
    MISS  ctt_top_eco3         SIGNOFF none     (expected PASS)  no verdict read ...
    signoff_table.py: 2 of 9 sign-off runs did not end as expected

Release 1.0's sequence in this run failed its three hold-cell and hand-off
steps before the fix, as section 1 gives; they passed when run again in the
same build, not within the sequence.
