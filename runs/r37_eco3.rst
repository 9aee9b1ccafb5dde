=====================================
R37 and R38 ECO 3, the history flush
=====================================

R37 is the whole run of ECO 3 (``make signoff RUN=R37 SIGNOFF_FLAGS=--record``
in the working checkout at commit a575c61, 2026-12-25, 8 layout threads, 137
minutes). Releases 1.0 to 1.2 had been built from the same sources earlier in
the session into the same build folder, so R37 rebuilt no layout stage of
them. It made DR-21's metal-only fix of the lane, ran the sign-off command on
both ECO 3 configurations and then every own script on the ECO 3 layouts.
R38 is the whole sign-off of the top alone after its configuration was
corrected (``signoff run signoff/ctt_top_eco3.toml --record -j 6 --out
build/eco3/signoff/ctt_top_r38`` at commit c9a2fb7), run beside R37's own
scripts.

A first start of R37 without ``--record`` was stopped by its process id six
minutes in, during the lane's sign-off, because the record check fails for a
configuration that has no row in ``runs/signoff.csv`` yet (as in R31). Nothing
of it was kept.

1 Cause and fix
===============

A RELEASE_DELAY write taken at R + 52 flushes the lanes at R + 55, after the
last word of frame L, so ``lane_unpack`` cuts nothing, and ``lane_history``
cleared its valid bits only at the core reset. After the rejoin at Y the fits
of Y to Y + SAMPLES - 2 were unflagged and read windows that joined crossings
from before and after the flush. The patch ``eco/eco3_rtl.patch`` gives the
history the registered ``aln_flush_q`` and clears every valid bit on it, also
in a cycle that shifts.

``scripts/eco_spares.py`` found the five ``u_history.valid_q`` registers
fixed at one old net, ``_19058_`` (the inverted core reset that enters their
enable logic), where it feeds ``rebuffer4035/A``. Its first run failed with a
combinational loop: after the rectification, the old nets behind the cut
carried the new value in the simulation, and the copied cone took one of
them as its source. Commit 037c025 leaves those nets out of the signature
index and the resubstitution pool (ECO 2's top patch had no equal old net and
is not affected). The fix is then one spare AND2 of ``_19058_`` and the
flush flop's QN, driving the cut pin, and two spare inverters that copy the
cut inverter and the one behind it with the old value for the 11 other
loads.

===========================================  ============================================
Figure                                       R37
===========================================  ============================================
Registers with a new next state              5 (``u_history.valid_q``, fixed at one net)
Spares used                                  1 AND2, 2 INV (farthest 8.9 um from its place)
Pin connections, new nets                    19, 3
Nets touched, wires destroyed                10, 7
Patch check (simulation)                     equal at every end; 5 ends differ with one
                                             connection left out (``eco3-patch-lane-bad``)
Detailed route                               0 violations, no antenna violation
Flow's final report, lane                    SS setup +33.9 ps, FF hold +8.4 ps
Top DEF and netlist                          equal to release 1.2's byte for byte
===========================================  ============================================

The lane's synthesis of ECO 3's RTL gives 30,545 cells against ECO 1's
31,044; only the routed layout's logic counts for the patch, and the
sign-off command's equivalence check proved the patched lane equal to the
new synthesis netlist (8,395 of 8,395 next states).

2 Sign-off
==========

The lane passed in R37:

::

    PASS  frozen       5 of 5 items passed, 150 s
    PASS  equiv        5 of 5 items passed, 197 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ctt_lane_eco3: 29 passed; not applicable: macros, antenna,
    levels, faults, record

R37's top run passed 29 checks and failed two:

::

    error run frozen.start is the final layout itself
    error cells_added this run measured no figure cells_added
    SIGNOFF FAIL ctt_top_eco3 (not signed off): 29 passed; failed: frozen, goals

The top's DEF equals release 1.2's fixed top, and the sign-off command takes
no start that equals the final layout, so its frozen check and the goals that
it measures cannot judge an unchanged top. Commit c9a2fb7 drops the
``[frozen]`` table and those goals from ``signoff/ctt_top_eco3.toml`` and
adds ``make eco3-top-unchanged``, a byte comparison of the DEF and netlist
with release 1.2's, which passed, and ``eco3-top-unchanged-bad``, which
failed a copy with one more line as it must. Both were run by hand after R37,
whose step list did not yet hold them. R38 then passed:

::

    N/A   frozen       the configuration freezes nothing
    PASS  equiv        6 of 6 items passed, 1098 s
    PASS  mutants      2 of 2 items passed, 3804 s
    PASS  drc          3 of 3 items passed, 5261 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS ctt_top_eco3: 30 passed; not applicable: frozen, antenna,
    faults, record

==================================  ==================  ==================
Figure                              Release 1.2 (R36)   ECO 3 (R37, R38)
==================================  ==================  ==================
Lane setup, SS                      +40.1 ps            +40.1 ps
Lane hold                           +8.3 ps             +8.4 ps
Lane IR drop, VDD and VSS           0.82%, 0.52%        0.82%, 0.52%
Lane power                          18.73 mW            18.73 mW
Lane nets rerouted                  171 (spares)        10 (at most 38)
Top setup, SS                       +17.7 ps            +17.7 ps
Top hold                            +3.1 ps             +3.1 ps
Top IR drop, VDD and VSS            1.79%, 1.84%        1.79%, 1.84%
Block power                         251.51 mW           251.51 mW
Coverage, lane (lines, branches)    100.0%, 97.4%       100.0%, 97.4%
Coverage, top (lines, branches)     99.0%, 97.7%        99.0%, 97.7%
==================================  ==================  ==================

The top's mutants check passed with survivors 90, 102 and 110, as before.
The lane's mutant draw caught 29 of 30, with the frame-end mutant surviving
as before.

3 Own scripts
=============

Every own script of R37 passed: the mapping's check on a bad patch, scan
shift of 4 lane chains and 36 top chains on the ECO 3 netlists, the
four-state run of ECO 3's top RTL (8 checks), clock targets and flat timing
of both levels in both modes at SS and FF, cell mix, hold classes (1,661
lane and 623 top cells), ``delay_flush`` on ECO 3's RTL and netlists (10 of
10 each, every take measured at its planned edge), on release 1.2's RTL
(all six runs with a take at R + 52 fail at crossing L and report Y
unflagged, the four at R + 50 and R + 51 pass), the take check's own failing
case, release 1.2's ``delay_change`` points (12 of 12 on ECO 3's RTL and
netlists), the deskew campaign (72 of 72 at R + 132 on the RTL and the
netlists), the calibration latency (3 cycles on the RTL and the netlists)
and release 1.1's cases. ``make signoff`` ended with status 2 for the top's
sign-off alone.

==================================  =============================================
Figure                              R37
==================================  =============================================
Flat timing, worst setup            +17.7 ps (core_clk, SS, functional)
Flat timing, worst hold             +3.1 ps (scan_clk, FF, shift)
core_clk insertion, skew            523.2 ps and 89.8 ps SS, 323.0 ps and 55.9 ps FF
rx_clk insertion, skew (lane)       287.7 ps and 30.1 ps SS, 158.7 ps and 16.7 ps FF
Gray bit delay, spread              417.1 ps and 13.7 ps SS, 216.5 ps and 6.1 ps FF
Lane utilization, SLVT share        62.5%, 0%
==================================  =============================================

4 Hand-off
==========

``make handoff-figures-eco3 RUN=R37`` collected 37 files, listed in the
generated record ``runs/r37_handoff.rst``. Against R36's record the lane's
GDS, netlist, SPEF and Liberty views, the top's GDS and Liberty views and the
clock-target logs differ; the lane's LEF and the top's netlist, LEF, SPEF and
constraints are equal. The views of release 1.2 built in this session
(``make handoff-eco2``) equal R36's record in all 29 views; its figure files
were not made.

5 Not checked
=============

ECO 3 was not built from an empty build folder in a clean clone, and no
release commit or release run was made, so it is not a release. The lock
check ran in the working checkout (2 of 2 at both levels). The sign-off
command's bench of ECO 3 runs ``delay_flush`` without the bound take check.
No timed simulation was run.
