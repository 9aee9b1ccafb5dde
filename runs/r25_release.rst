=====================
R25 Release run, 1.0
=====================

R25 is the release run of release 1.0: ``make signoff RUN=R25
SIGNOFF_FLAGS=--release`` in a clean clone at commit dbb68e4 ("Release 1.0",
tag ``v1.0``) with an empty build folder. It built both levels from the
sources to GDS and their views, regenerated the feed points, ran the sign-off
command with its release bars on the lane and then on the top, then every own
script, and copied the measured figures into the hand-off folder. It took
1 h 34 min, of which the top's DRC took 1,744 s.

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ctt_lane: 29 passed; not applicable: frozen, macros,
    antenna, levels, faults

    PASS  drc          3 of 3 items passed, 1744 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ctt_top: 31 passed; not applicable: frozen, antenna, faults

Both levels passed at the release bars, with nothing open. The record check
compared every figure with those that the closing run R24 wrote and passed
them all. The layouts and figures equal those of R24: the lane's and top's
sign-off figures, the clock targets, the flat timing, the hold classes, the
deskew tables and the calibration latency are the same, and the hand-off
netlists, SPEF and Liberty views have the same checksums. The two GDS files
have other checksums than R24's and were not compared further. The hand-off
manifest reads "clean" and lists 37 files.

Every own script passed: the scan shift of all 36 chains, the four-state
simulation, ``scan_load`` on the RTL, clock targets, flat timing, cell mix,
hold classes, the deskew campaign (72 of 72 model-exact at R + 132 on RTL and
final netlists) and the calibration latency (3 core cycles). The release
views are those that ``make handoff`` builds from this run.
