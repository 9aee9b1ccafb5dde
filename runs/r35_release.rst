===============================
R35 Release run of 66b7cee, 1.2
===============================

R35 was the first release run of release 1.2: ``make signoff RUN=R35
SIGNOFF_FLAGS=--release`` in a clean clone at commit 66b7cee, the first
commit titled "Release 1.2", with an empty build folder. It ran from 01:41 to
05:05 UTC (3 h 24 min, 8 layout threads, peak 18.8 GB) and make ended with
status 2. It failed, so 66b7cee is not the release; the release is the later
commit of the same title, whose run is R36 (``runs/r36_release.rst``).

1 What failed
=============

The top's spare-stage check, ``make signoff-top-eco2-spares``, ran
``signoff run signoff/ctt_top_eco2_spares.toml --only frozen,goals``. The
frozen check passed (8 of 8 items), and the goals check failed::

    PASS  frozen       8 of 8 items passed, 219 s
    ERROR goals        3 of 5 items passed, 0 s
            error bench_crossing_cycles: this run measured no figure bench_crossing_cycles; it has cells_added, cells_moved, cells_removed, cells_resized, nets_rerouted
            error die_area_um2: this run measured no figure die_area_um2; it has cells_added, cells_moved, cells_removed, cells_resized, nets_rerouted
    SIGNOFF FAIL ctt_top_eco2_spares (not signed off): 1 passed; failed: goals; ...

The configuration includes the top's locked limits, whose goals on the die
area and the crossing cycles need the figures that the placement and bench
checks measure. R31 had run this configuration with frozen alone, so the
target's goals had never been run before R35. The run's loop went on with the
next steps, as ``make signoff`` runs every step and fails at the end.

Commit a2a0eb5 adds placement and bench to the target. Run so on R31's spare
layout in the working build (``--out`` of its own), the check passed:
placement 4 of 4, bench 25 of 25, frozen 8 of 8 and goals 5 of 5 items.

2 What was stopped
==================

Once the failure was seen, the top's whole sign-off of the fixed top
(``signoff run signoff/ctt_top_eco2.toml --release``), by then 50 minutes
in and in its DRC check, was stopped by its process id, so that R36 could
start without two whole sign-offs running at once. Its step is therefore
also listed as failed. Its checks up to then had passed (frozen, gatesim,
power, mutants, clocks, constrained, exceptions, sdc, rtl, ir, lvs, routing
and the earlier ones), and the parasitics that it had written were complete,
so the own scripts that read them ran.

3 What passed
=============

* ``ctt_lane_eco2`` at the release bars: SIGNOFF PASS with 29 checks, the
  record check comparing every figure with R31's (setup +40.1 ps, hold
  +8.3 ps, 18.73 mW); lock N/A, as the clone has no lock folder beside it.
* Every own script after the sign-off steps: spare report and its bad copy,
  scan shift (lane 4 of 4, top 36 of 36), the four-state run, clock targets
  and flat timing of both levels at SS and FF (top worst setup +17.7 ps at
  ``spare_g266_sdf_1``, core_clk insertion 523.2 ps and skew 89.8 ps at SS),
  hold classes, the DR-18 case on ECO 2's RTL, on release 1.1's (where it
  failed as required) and on the netlists, the deskew campaigns, the
  calibration latency (3 cycles), release 1.1's cases on the netlists and
  the hand-off figures (manifest of 38 files).

The layouts of R35 were not kept as a release; R36 rebuilt them from an empty
build folder.
