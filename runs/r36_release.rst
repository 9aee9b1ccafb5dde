=====================
R36 Release run, 1.2
=====================

R36 is the release run of release 1.2: ``make signoff RUN=R36
SIGNOFF_FLAGS=--release`` in a clean clone at commit 686e1a9 ("Release
1.2") with an empty build folder. It built release 1.0's levels from the
committed sources to GDS, carried ECO 1 into their routed layouts, added the
spare cells to both levels, made DR-18's metal-only fix on the top's spare
layout, wrote the views and feed points, ran ``signoff run
signoff/ctt_lane_eco2.toml --release``, the top's spare-stage check
(``signoff/ctt_top_eco2_spares.toml`` with frozen, goals, placement and
bench, in a folder of its own) and ``signoff run signoff/ctt_top_eco2.toml
--release``, then every own script on the release 1.2 layouts, netlists and
RTL, and copied the measured figures into the hand-off folder
``build/eco2/handoff``. It ran from 03:24 to 06:40 UTC (3 h 16 min, 8 layout
threads) with a peak of 18.7 GB, and make ended with status 0. For its
first 100 minutes it shared the machine with the end of R35
(``runs/r35_release.rst``), whose own scripts ran beside it.

1 Sign-off at the release bars
==============================

::

    (ctt_lane_eco2, run R36)
    PASS  frozen       8 of 8 items passed, 201 s
    PASS  equiv        5 of 5 items passed, 236 s
    PASS  drc          3 of 3 items passed, 502 s
    PASS  ir           2 of 2 items passed, 638 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ctt_lane_eco2: 29 passed; not applicable: lock, macros, antenna, levels, faults

    (ctt_top_eco2_spares, run R36, frozen, goals, placement and bench)
    PASS  placement    4 of 4 items passed, 64 s
    PASS  bench        25 of 25 items passed, 87 s
    PASS  frozen       8 of 8 items passed, 183 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PARTIAL ctt_top_eco2_spares (not signed off): 4 passed; not run: the other 30 checks

    (ctt_top_eco2, run R36)
    PASS  equiv        6 of 6 items passed, 470 s
    PASS  frozen       5 of 5 items passed, 531 s
    PASS  ir           2 of 2 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 3395 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ctt_top_eco2: 31 passed; not applicable: lock, antenna, faults

Both configurations of release 1.2 passed at the release bars with nothing
open, and both reports carry ``release: true``. The record check compared
every figure with those that R31 (lane) and R34 (top) wrote to
``runs/signoff.csv`` and passed them all. The spare-stage check is a partial
run by design (frozen and goals against release 1.1, with the checks that
measure the locked goals' figures); its verdict line reads PARTIAL, and each
of its four checks passed.

The lock check reads N/A in the two whole runs, because the clone has no
sibling folder with the specification's lock. It was run on its own in the
working checkout at commit 66b7cee, whose locked files are those of 686e1a9:
``signoff run signoff/ctt_lane_eco2.toml --only lock``, and the same for
``ctt_top_eco2_spares`` and ``ctt_top_eco2``, each with its own output
folder, passed 2 of 2 items at each.

The layouts are those of R31 and R34 byte for byte: the lane's spare DEF and
netlist, the top's spare DEF, and the fixed top's DEF and netlist of R36
have the same SHA-256 as those in the working build that R31 and R34 made.

2 Figures
=========

========================================  ==========================  ==========================
Figure                                    R36 (release 1.2)           R30 (release 1.1)
========================================  ==========================  ==========================
Setup slack, SS, lane / top               +40.1 / +17.7 ps            +39.9 / +41.3 ps
Hold slack, FF, lane / top                +8.3 / +3.1 ps              +8.1 / +3.1 ps
Power, lane / block                       18.73 / 251.51 mW           18.73 / 251.48 mW
IR drop, top VDD / VSS                    1.79% / 1.84%               1.79% / 1.84%
IR drop, lane VDD / VSS                   0.82% / 0.52%               0.82% / 0.52%
core_clk insertion, SS / FF               523.2 / 323.0 ps            523.1 / 323.0 ps
core_clk skew, SS / FF                    89.8 / 55.9 ps              89.7 / 55.8 ps
rx_clk insertion, lane, SS / FF           287.7 / 158.7 ps            287.6 ps (SS)
rx_clk skew, lane, SS / FF                30.1 / 16.7 ps              not listed
Gray bit, worst of 8 buses, SS / FF       416.9 / 216.4 ps            416.4 / 216.2 ps
Gray spread, worst of 8 buses, SS / FF    13.7 / 6.1 ps               13.2 / 5.9 ps
Flat setup, worst of modes, SS            +17.7 ps                    +30.3 ps
Flat hold, worst of modes, FF             +3.1 ps                     +3.1 ps
Hold cells, lane / top                    1,661 / 623                 1,661 / 623
Lane utilization, routed                  62.5%                       61.0%
SLVT share                                0%                          0%
Cells added / moved / nets rerouted       lane 1,264 / 0 / 171,       lane 65 / 0 / 261,
                                          top spares 8,960 / 0 /      top 20 / 0 / 51
                                          1,172, top fix 0 / 0 / 102
========================================  ==========================  ==========================

The IR figures are those of the sign-off reports' ir items, and the clock
figures those of ``scripts/clock_targets.tcl`` on the flat block (lane rows
on the lane alone). The top's worst setup path of the sign-off is
``spare_g266_sdf_1`` (``skip_count[1]`` of DR-18's fix); release 1.1's top
had 23.6 ps more.

3 Own scripts
=============

Every own script passed on the release 1.2 layouts, netlists and RTL (each
make step of the sequence ended with status 0):

* the spare report, 32 checks passed, and its bad copy (the lane's DEF
  without group g34), which failed as required;
* scan shift of the lane's 4 chains and of all 36 chains of the fixed top;
  the trace counts 560 spare flops off the chains at the top, 3 of them
  DR-18's registers;
* the four-state run of ECO 2's top RTL, 1,099 samples without an unknown
  control output;
* clock targets at SS and FF and flat timing in both modes at SS and FF of
  both levels (worst top setup +17.7 ps at ``spare_g266_sdf_1``, func SS;
  worst hold +3.1 ps, shift FF), cell mix and hold classes;
* the DR-18 case (``delay_change``) on ECO 2's RTL and on the netlists, 12 of
  12 runs each, and on release 1.1's RTL, where every listed decrease failed
  as required;
* the deskew campaign on ECO 2's RTL and on the netlists, 72 of 72 runs
  model-exact at R + 132 in each;
* the calibration latency, 3 core cycles in every run on the RTL and the
  netlists;
* release 1.1's cases on ECO 2's RTL and on the netlists (the D - T points,
  the review's case, the reset values and bc0_missed), every one BENCH PASS;
* the hand-off figures, every listed file present.

4 Hand-off
==========

The hand-off manifest reads run R36, commit 686e1a9 (clean), 38 files,
with the GDS dates set to 1970-01-01. Its list of files and checksums is the
generated record ``runs/r36_handoff.rst`` (``make handoff-record
HANDOFF_FROM=/var/cache/ctt/r36/build/eco2/handoff``). ``make
handoff-compare`` against R34's record (``runs/r34_handoff.rst``) found
every view equal (GDS, netlists, LEF, Liberty, SPEF and constraints of both
levels) and 7 differences, all in figure files: the hold-class records carry
the run's name (r34 against r36), the clock-target logs name the build folder
and list the clocks in another order, and the spare report names the build
folder and, in 6 lines of its reach table, another cell type of the same
group at the same distance. The last two show that
``scripts/clock_targets.tcl`` and ``scripts/spare_report.py`` fix no order
among equal entries; their figures are unchanged.

5 Releases 1.0 and 1.1 from the same build
==========================================

After the run, ``make handoff-eco1 RUN=R36`` and ``make handoff-release10
RUN=R36`` in the same clone and build folder collected the views of the
release 1.1 and release 1.0 layouts that R36 had built on the way (copies,
nothing was built again). ``make handoff-compare`` against R30's record
(``runs/r30_handoff.rst``) found all 29 views of release 1.1 equal, the GDS
included, and R30's eight figure files missing, since R36 measures figures
on the release 1.2 layouts only. Against R26's record
(``runs/r26_handoff.rst``), the 27 netlist, LEF, Liberty, SPEF and
constraint files of release 1.0 were equal, the two GDS files had the same
sizes and other checksums (release 1.0's target does not fix the GDS write
dates; R28 showed such files to differ in their dated records alone, and
that record diff was not repeated here, as R26's GDS files are no longer on
the machine), and the eight figure files were missing. The sign-off
configurations of releases 1.0 and 1.1 were not run in R36.

6 CI
====

A clean-clone run of ``.ci/run`` at 686e1a9, started at 06:06 UTC while R36
ran its simulations, passed in 1,156 s (19.3 min).

7 Not checked
=============

The lock check was not run in the release clone (see section 1). Releases
1.0 and 1.1 were built on the way as stages of release 1.2 (their layouts
are its inputs), but their own sign-off configurations were not run in R36:
release 1.1's last ran whole in R30 and release 1.0's in R26. The timed
simulation of the DR-16 band was not run. The three registers of DR-18's fix
sit on spare flops and are on no scan chain, so the scan shift runs do not
reach them.
