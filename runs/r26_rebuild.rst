===================================
R26 Rebuild of 1.0 on a new machine
===================================

R26 rebuilt release 1.0 from committed files on a machine whose build cache
was empty: ``make signoff RUN=R26`` in a clean clone at commit c72bb05 (the
release commit dbb68e4 plus the record of R25, which changed only ``runs/``
and the README) with an empty build folder. It built both levels from the
sources to GDS and their views, regenerated the feed points, ran the sign-off
command on the lane and then on the top, then every own script, and copied
the measured figures into the hand-off folder. It took 2 h 40 min, against
1 h 34 min for R25: the same steps ran slower on this machine, the top's DRC
taking 3,024 s against R25's 1,744 s.

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ctt_lane: 29 passed; not applicable: frozen, macros,
    antenna, levels, faults

    PASS  drc          3 of 3 items passed, 3024 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ctt_top: 31 passed; not applicable: frozen, antenna, faults

Both levels passed, and the record check compared every figure with those
that the closing run R24 wrote in ``runs/signoff.csv`` and passed them all.
The figures read from R26's reports equal those that the README gives for
R24: core_clk skew 88.9 ps SS derated and 55.8 ps FF, insertion 522.3 ps and
323.0 ps, Gray spread 13.3 ps and 5.9 ps, flat setup +30.1 ps and flat hold
+3.1 ps (worst of all, a scan shift path into u_map), 623 hold cells at the
top and 1,661 in a lane, 60.9% lane utilization and no SLVT cell. R26's worst
flat hold in the func mode is +5.4 ps. The hand-off checksums were not
compared with R25's, whose hand-off folder stayed on the previous machine.

Every own script passed: the scan shift of all 36 chains, the four-state
simulation, ``scan_load`` on the RTL, clock targets, flat timing, cell mix,
hold classes, the deskew campaign (72 of 72 model-exact at R + 132 on the RTL
and on the final netlists) and the calibration latency (3 core cycles on the
RTL and the final netlists). The hand-off manifest reads "clean" and lists
37 files.

A clean-clone run of ``.ci/run`` at c72bb05 on the same machine, just before
R26 and with nothing else running, passed in 1,344 s (22.4 min), against
1,083 s for the same commit's landing. It is above the 20 minutes that the
requirements aim at. The landing's per-step times were not kept, so which
steps grew was not measured; in this run the top's mutants check took 409 s
and spent its last two minutes on a few long proofs while the layout checks
waited behind it. Commit 6b43d87 runs the function checks (7 cores) and the
layout and simulation checks (8 cores) as two sequences side by side, and a
clean-clone run of ``.ci/run`` at 6b43d87 on the same machine, with nothing
else running, passed in 964 s (16.1 min). Its mutants checks gave the same
results as R26's whole runs (top: all 30 of 30, control 17 of 20 with 3
proved equivalent), the top's taking 596 s on 7 cores.
