=====================
R30 Release run, 1.1
=====================

R30 is the release run of release 1.1: ``make signoff RUN=R30
SIGNOFF_FLAGS=--release`` in a clean clone at commit 79e516e ("Release 1.1")
with an empty build folder. It built release 1.0's levels from the committed
sources to GDS, carried ECO 1 into their routed layouts (``make eco-lane
eco-top``), regenerated the ECO layouts' feed points, ran ``signoff run
signoff/ctt_lane_eco1.toml --release`` and then the same for
``ctt_top_eco1`` with the ECO lane's views, then every own script on the ECO
layouts, the ECO netlists and the patched RTL, and copied the measured
figures into the hand-off folder ``build/eco/handoff``. It ran from 11:18 to
14:33 UTC (3 h 15 min, 8 layout threads) with a peak of 18.4 GB, and make
ended with status 0.

1 Sign-off at the release bars
==============================

::

    PASS  frozen       7 of 7 items passed, 208 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ctt_lane_eco1: 29 passed; not applicable: lock, macros,
    antenna, levels, faults

    PASS  frozen       7 of 7 items passed, 530 s
    PASS  drc          3 of 3 items passed, 3608 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ctt_top_eco1: 31 passed; not applicable: lock, antenna,
    faults

Both ECO configurations passed at the release bars with nothing open, and
both reports carry ``release: true``. The record check compared every figure
with those that R29 wrote to ``runs/signoff.csv`` and passed them all.

The lock check reads N/A in this run, because the clone has no sibling
folder with the specification's lock (the check's note: "there is no
../shared/lock, so nothing was compared"). It was run on its own in the
working checkout at commit ee35b59, whose locked files are those of 79e516e:
``signoff run signoff/ctt_lane_eco1.toml --only lock`` and the same for
``ctt_top_eco1``, each with its own output folder, passed 2 of 2 items at
both levels.

The frozen check found no change to ports, pins, pin order, outline,
placement or clock tree at either level beyond the removed cells listed
under ``except`` (31 in the lane, 8 at the top). The ECO's figures and goals
are below.

=================  ==============  ===============  ================
Figure             ctt_lane_eco1   ctt_top_eco1     Goal (lane/top)
=================  ==============  ===============  ================
cells added        65              20               158 / 24
cells removed      31              8                listed
cells moved        0               0                0 / 0
cells resized      0               0                none
nets rerouted      261             51               591 / 88
=================  ==============  ===============  ================

2 Figures
=========

The figures of R30 equal those of R29 (``runs/r29_eco1.rst``), which built
the same ECO from R26's layouts at commit 8cc042c. Release 1.0's figures are
those of R24.

========================================  ==================  ==================  ==================
Figure                                    R30 (release 1.1)   R29 (ECO 1)         R24 (release 1.0)
========================================  ==================  ==================  ==================
Setup slack, SS, lane / top               +39.9 / +41.3 ps    +39.9 / +41.3 ps    +39.9 / +39.4 ps
Hold slack, FF, lane / top                +8.1 / +3.1 ps      +8.1 / +3.1 ps      +8.5 / +3.1 ps
Power, lane / block                       18.73 / 251.48 mW   18.73 / 251.5 mW    18.5 / 249.7 mW
IR drop, top VDD / VSS                    1.79% / 1.84%       1.84% (worst)       1.77% / 1.82%
IR drop, lane VDD / VSS                   0.82% / 0.52%       0.82% (worst)       0.82% / 0.51%
core_clk insertion, SS / FF               523.1 / 323.0 ps    523.1 / 323.0 ps    522.3 / 323.0 ps
core_clk skew, SS / FF                    89.7 / 55.8 ps      89.7 / 55.8 ps      88.9 / 55.8 ps
rx_clk insertion, lane, SS                287.6 ps            not listed          287.6 ps
Gray bit, worst of 8 buses, SS / FF       416.4 / 216.2 ps    416.4 ps (SS)       416.5 / 216.2 ps
Gray spread, worst of 8 buses, SS / FF    13.2 / 5.9 ps       13.2 ps (SS)        13.3 / 5.9 ps
Flat setup, worst of modes, SS            +30.3 ps            +30.3 ps            +30.1 ps
Flat hold, worst of modes, FF             +3.1 ps             +3.1 ps             +3.1 ps
Hold cells, lane / top                    1,661 / 623         1,661 / 623         1,661 / 623
Lane utilization, routed                  61.0%               not listed          60.9%
SLVT share                                0%                  0%                  0%
========================================  ==================  ==================  ==================

The IR figures are those of the sign-off reports' ir items, and the clock
figures those of ``scripts/clock_targets.tcl`` on the flat block (lane rows
on the lane alone). The FF Gray figures are read from the top's FF clock
targets log in the hand-off folder (worst bit 216.2 ps).

3 Own scripts
=============

Every own script passed on the ECO layouts and netlists:

* scan shift of the ECO lane's 4 chains and of all 36 chains of the ECO top;
* the four-state simulation of the patched top (1,099 samples without an
  unknown control output);
* ``scan_load`` and ``scan_hunt`` on the patched RTL, each failing its mutant
  as required;
* clock targets at SS and FF, flat timing in both modes at SS and FF, cell mix
  and hold classes of both levels;
* the deskew campaign on the patched RTL and on the ECO netlists, 72 of 72
  runs model-exact at R + 132 in each;
* the calibration latency, 3 core cycles on the patched RTL and the ECO
  netlists;
* the release 1.1 cases of the top bench on the ECO netlists (D - T of
  53.90, 55.80 and 56.20, the review's case, the reset value at T = 7.27 on
  one and on all lanes, bc0_missed), seven of seven BENCH PASS;
* release 1.0's runs of the same cases, which failed every listed DR-16 and
  DR-17 case as required (five lane bench cases reported a good fit where a
  fill error was due, and five top bench cases, bc0_missed among them, read
  the wrong ERRORS value).

4 Hand-off
==========

The hand-off manifest reads run R30, commit 79e516e (clean), 37 files, with
the GDS dates set to 1970-01-01. Its list of files and checksums is the
generated record ``runs/r30_handoff.rst`` (``make handoff-record
HANDOFF_FROM=/var/cache/ctt/r30/build/eco/handoff``), with which a rebuild of
release 1.1 is compared by ``make handoff-compare
HANDOFF_RECORD=runs/r30_handoff.rst``.

5 Release 1.0 from the same checkout
====================================

``make handoff RUN=R30`` in the same clone and build folder then collected
release 1.0's views from the release 1.0 levels that R30 had built on the way
(a copy, nothing was built again). ``make handoff-compare`` against R26's
record (``runs/r26_handoff.rst``) found the 27 netlist, LEF, Liberty, SPEF
and constraint files equal, the two GDS files changed, and R26's eight figure
files missing, because the 1.1 sequence measures figures on the ECO layouts
only. The record diff of ``scripts/gds_records.py diff`` between R26's and
R30's release 1.0 GDS found only dated header records different: 1 BGNLIB and
229 BGNSTR of 4,757,622 records in the lane, 1 BGNLIB and 301 BGNSTR of
18,140,103 at the top. Release 1.0's own sign-off configurations were not run
in R30; they last ran whole in R26.

6 CI
====

A clean-clone run of ``.ci/run`` at ee35b59 (release 1.1 and the first
record commit), started at 14:43 on a machine with no other run, passed in
1,249 s (20.8 min), 49 s above the 20 minutes aimed at. Its three sequences
ended within three minutes of each other: the layout and simulation
sequence at about 15:02, and the two function sequences at 15:04:00 (release
1.0) and 15:04:17 (ECO 1), each ending with the top's mutants check, which
took 880 s and 936 s on 4 cores. The landing CI of the previous stop, at
34d80ae with the same checks, reported 1,108 s. No check was dropped and the
sequences were not rebalanced, since all three already end together.

7 Not checked
=============

The lock check was not run in the release clone (see section 1). R30's ECO
hand-off folder was not compared with one from R29's build, which made no
hand-off folder. The two ECO GDS files of R30 carry dates of 1970-01-01,
where R29's carried zero dates, so their checksums differ from R29's by
construction. The timed simulation of the DR-16 band was not run, and DR-18
stays open in both releases.
