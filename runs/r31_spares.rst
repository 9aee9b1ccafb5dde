=========================================
R31 Spare cells on release 1.1's layouts
=========================================

R31 is the spare-cell stage of release 1.2 (``make eco2-spares``, commits
fc0be35 and bf60e52) on release 1.1's routed layouts of both levels, as built
in this checkout from the committed flow and ECO 1. Each level's fillers are
removed, the groups of the plan (specification, section 11.5) are placed in
free sites with every start cell locked, the tie nets are routed in the
router's incremental mode, and fill goes back. The lane's views are written
one corner a session, and its LEF keeps release 1.1's outline and 322 pins
(the stage compares them). The top reads the new lane views and GDS. The
stage ran on 2026-12-24 with 8 threads in 5 min 15 s, and a second build
gave the same DEF, GDS, netlists, LEF and Liberty byte for byte.

1 Figures
=========

The table gives the flow's final report with extracted parasitics before and
after the stage, the sign-off command's frozen figures against release 1.1,
and ``make spare-report``.

=================================  ==================  ==================
Figure                             ctt_lane            ctt_top
=================================  ==================  ==================
Groups (grid and extra)            77 + 2              558 + 2
Spare cells added                  1,264               8,960
Start cells moved or removed       0                   0
Nets rerouted (frozen check)       171                 1,172
Router violations, first to last   175 to 0            1,316 to 0
SS setup                           +34.2 to +33.9 ps   +36.5 to +36.5 ps
Worst hold, both modes             +8.4 to +8.4 ps     +6.4 to +6.4 ps
Standard-cell area                 5,739.2 to 5,882.0  7,347.3 to 8,359.7
Row utilization                    60.96 to 62.48 %    12.93 to 14.71 %
Spare leakage, SS and TT           2.28 and 0.17 uW    16.19 and 1.18 uW
Worst reach, unit by unit          u_ebuf 6.87 um,     u_aligner 8.31 um,
                                   u_unpack 7.99 um    u_apb 8.33 um
=================================  ==================  ==================

The nets rerouted are the tie nets (79 and 560) and start nets that the
router moved aside to make room for them. The report passes all of its 32
checks, and ``make spare-report-bad`` fails, as it must, on a copy of the
lane's DEF without group g34 (the type count, and 31 unpacker registers
beyond the reach, worst 12.48 um).

The sign-off command's frozen check passed on both levels against release
1.1 (``ctt_lane_eco2`` in its whole run, ``make signoff-top-eco2-spares``
for the top), with the spare flops excepted from the clock-tree and logic
items because they are new registers. The lane's whole sign-off run of the
spare layout passed every check but the record, which had no row yet for
the new configuration: setup +40.1 ps, hold +8.3 ps, 18.73 mW, cell area
5,882 um2 (sign-off's figures). Run again with ``--record`` (``make
signoff-lane-eco2 SIGNOFF_FLAGS="-j 8 --record"``, 14 minutes), it ended in
SIGNOFF PASS ctt_lane_eco2 with 29 checks passed and the same figures, which
are now in ``runs/signoff.csv``. Lines of that run's summary::

    PASS  slack        36 of 36 items passed, 183 s
    PASS  frozen       8 of 8 items passed, 187 s
    PASS  equiv        5 of 5 items passed, 228 s
    PASS  lvs          7 of 7 items passed, 283 s
    PASS  ir           2 of 2 items passed, 728 s
    PASS  drc          3 of 3 items passed, 746 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ctt_lane_eco2: 29 passed; not applicable: macros, antenna, levels, faults, record

The top's spare-stage check (``signoff-top-eco2-spares``, frozen alone)::

    PASS  frozen       8 of 8 items passed, 247 s
    figures: cells_added 8960, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1172

2 What went wrong and was changed
=================================

The legalizer kept spares out of the placement regions that they did not
belong to, and pushed 21 groups 10 to 22 um away, so a group whose point lies
in a region now joins that region. A pitch of exactly L/sqrt(2) left one
unpacker register 8.64 um from its group, so the grid spans the core with the
fewest points within that pitch. A 2 um macro halo with 3 um clearance kept
groups out of the channels where the aligner's port registers sit, so the
top keeps the row halo of 1 um.

3 Not checked
=============

The top's whole sign-off, flat timing, scan shift and the other own scripts
were not run on the spare layouts. Reach is measured in a straight line to a
group's centre and does not count routing detours.
