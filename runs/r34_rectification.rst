==========================================
R34 Metal-only run with rectification
==========================================

R34 is the metal-only stage of DR-18's fix on R31's top spare layout with
the mapping of commit d3c3984 (``scripts/eco_spares.py``), and the whole
sign-off of its result. It ran on 2026-12-24 with 8 layout threads: ``make
eco2-fix-top``, then ``make signoff-top-eco2 SIGNOFF_FLAGS="--record -j 8"``.
R33's mapping had missed setup at SS by 448.0 ps (``runs/r33_resubstitution.rst``).

1 What changed in the mapping, and what each change gained
===========================================================

R33's path ran from ``release_phase`` through six spares in series into the
buffer trees of the 96 ``aln_crossing`` copies, because the mapping cut the
old logic at the leaves of those trees, twelve cuts fed from one NOR2, and
rebuilt the crossing-start condition as a chain. Release 1.1 had the same
path with 88.4 ps to spare (static timing of the spare layout, read with
the spare layout's extracted parasitics): the old release condition
``net12377`` (an AND2x4 beside the aligner) reached the buffer trees through
three old gates at 786 ps.

Each change below was judged at detailed route with the flow's report (SS,
extracted parasitics, the sign-off's derates); R34a to R34d were not
kept.

=====  ==================================================================  ============
Step   Change                                                              SS setup
=====  ==================================================================  ============
R33    one-gate resubstitution on old nets                                 -448.0 ps
R34a   rectification: the 96 registers are fixed where the old release     -108.3 ps
       condition enters their logic (3 pins); gates behind those pins
       that feed other ends are copied with the old value
R34b   ends moved onto a copy keep the old buffer trees (the copy drove    -57.1 ps
       13 leaves over 99.5 fF); an inverter becomes a complementary copy
       of its gate where the gate has other readers
R34c   the new condition is carried on gates of its own, so the paired     -35.2 ps
       cones of ``release_age`` no longer load it
R34d   wide AND and OR gates are built latest input last (estimated        -3.4 ps
       stages from the registers); NAND2(NAND2(p, q), r) becomes
       OAI22(not p, not q, r, r)
R34    of equal old nets, the one nearest to its registers is reused       +4.9 ps
       (``aligned`` from its INVx2, not from a BUFx2 behind it)
=====  ==================================================================  ============

The rectification point is found, not named: for each bus of two or more
changed registers, every old net of its cone is held at 0 and at 1 at the
pins that lead to the bus, and a net passes where every pattern (65,536 of
them) has one value that gives every register of the bus its new next
state. Of the 572 nets of ``aln_crossing``'s cone, only ``net12377`` and the
buffer behind it pass, and the new netlist's ``not _30967_`` (the new load
condition, the crossing start or ``jump_q``) matches the values it must
take. ``release_age`` (5 registers) has no such net alone, since its
condition enters through a gate that the first bus already changes; it is
paired gate by gate as in R33.

2 Figures
=========

=======================================  ==============================================
Figure                                   R34
=======================================  ==============================================
Registers with a new next state          101 (96 aln_crossing, fixed at one net;
                                         5 release_age, paired)
Pins cut at the rectification point      3 (remap21124/B, remap22474/B, remap36738/A)
Gates copied with the old value          3 (4 pins moved onto them, 2 at buffer inputs)
New registers on spare flops             3 (skip_count[1:0], jump_q)
Spare gates used                         30: 15 AND2, 7 OR2, 3 INV, 2 NAND2, 2 NOR2,
                                         1 OAI22
Pin connections, new nets                111, 33
Farthest spare from its place            35.3 um (an AND2 of release_age's logic)
Patch check (simulation, seed 7)         equal at every end; 88 ends differ with one
                                         cut left out (``make eco2-patch-top-bad``)
Flow's final report, SS setup            +4.9 ps, no failing end
Flow's final report, worst hold          +6.4 ps (FF, shift mode)
=======================================  ==============================================

3 Sign-off
==========

The whole sign-off of the fixed top (``ctt_top_eco2``, ``--record``, 87 min
with 8 cores) ended in SIGNOFF PASS with 31 checks. Its equivalence check
proved the fixed netlist against ECO 2's synthesized top, and its frozen
check against the spare layout kept the base layers, ports, pins, pin order
and outline:

::

    (ctt_top_eco2, run R34)
    PASS  slack        42 of 42 items passed, 370 s
    PASS  frozen       5 of 5 items passed, 473 s
    PASS  equiv        6 of 6 items passed, 541 s
    PASS  power        12 of 12 items passed, 836 s
    PASS  ir           2 of 2 items passed, 1738 s
    PASS  drc          3 of 3 items passed, 5214 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ctt_top_eco2: 31 passed; not applicable: antenna, faults, record

=====================================  ======================================================
Figure (sign-off, R34)                 Value
=====================================  ======================================================
Setup, SS, functional mode             +17.7 ps (``spare_g266_sdf_1``, skip_count[1])
Hold, worst of modes and corners       +3.1 ps (shift mode, FF), as in release 1.1
Cells added, removed, moved, resized   0, 0, 0, 0
Nets rerouted                          102 (ceiling 222)
DRC, router violations                 0, 0
Static IR drop, top share              1.84% (12.9 mV)
Power (estimate)                       251.51 mW (release 1.1: 251.48 mW)
=====================================  ======================================================

The sign-off's slack (+17.7 ps) is better than the flow's report (+4.9 ps)
on the same layout; the worst path moved from ``aln_crossing`` to the
``skip_count[1]`` spare flop.

The own scripts ran on the release 1.2 layouts by their make targets with
the ECO 2 build (``TIMING_BUILD=build/eco2`` and the fixed top's netlist and
DEF), the lane's with R31's layout:

========================================  ===================================================
Script                                    Result
========================================  ===================================================
Clock targets, flat top, SS and FF        50 of 50 each; core_clk skew 89.8 ps SS derated,
                                          55.9 ps FF, insertion 523.2 ps SS, 323.0 ps FF
Gray table, 8 buses, SS and FF            worst bit 416.9 ps SS, 216.4 ps FF; spread 13.7 ps
                                          SS, 6.1 ps FF
Flat timing, func and shift, SS and FF    all pass; worst setup +17.7 ps (func, SS), worst
                                          hold +3.1 ps (shift, FF)
Lane alone, clock targets and flat        all pass; setup +40.1 ps, hold +8.3 ps
Hold classes                              top 623 cells, lane 1,661 cells, all sorted
Cell mix                                  SLVT 0.00% at both levels; lane utilization 62.5%
Scan shift on the netlists                lane 4 of 4 chains, top 36 of 36
Four-state run of ECO 2's top RTL         1,099 samples without an unknown control output
DR-18 case on the netlists                12 of 12 (``make eco2-dr18-final``)
Deskew campaign on the netlists           72 of 72 model-exact at R + 132
Calibration latency, RTL and netlists     3 cycles in every run
Release 1.1's cases on the netlists       replaced, all7_27 and bc0_missed pass
Spare report and its bad copy             pass; fails on the copy with one group removed
========================================  ===================================================

The scan trace now leaves the spare flops out of the flops that must sit on
a chain (commit bc1e734); it counts 560 spare flops at the top, 3 of them
DR-18's registers, which are not scanned.

4 Rebuild and hand-off
======================

After the sign-off, commit 9640f04's ``make handoff-figures-eco2 RUN=R34``
rebuilt the fix from its stages, since the mapping script had gained its
``--fault`` option (its content stamp changed): the patch data, the fixed
top's DEF and its netlist came out byte for byte equal to those signed off.
It then wrote the fixed top's views (SS, TT, FF, one corner a session) and
collected release 1.2's hand-off folder, ``build/eco2/handoff`` with 38
files and fixed GDS dates, listed in the generated record
``runs/r34_handoff.rst``. The lane's hold classes were run again under the
tag R34 for that folder, on R31's lane layout. The picture
``doc/images/ctt_top_eco2_routed.png`` is of R34's fixed top.

5 Not checked
=============

The four trial routes R34a to R34d were judged at detailed route only. The
figures of section 1 for release 1.1's path are from a static timing session
on the spare layout, not from a sign-off run. The release run of release
1.2 (``make signoff`` with ``--release`` from an empty build folder) is not
made yet, and the hand-off views of the fixed top were built after this
sign-off from a rebuild of the fix (section 4). The three registers of the
fix are not on a scan chain.
