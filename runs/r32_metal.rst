====================================
R32 First metal-only run of DR-18
====================================

R32 is the first run of the metal-only stage (``make eco2-fix-top``, commits
e4e42f8 and 55d5d0e) on R31's top spare layout, on 2026-12-24 with 4 to 6
threads. ``scripts/eco_spares.py`` cut the fix from ECO 2's synthesized top
(commit 93cde9a's RTL), mapped it onto the spares, and the layout script
connected the pins and routed the touched nets incrementally, with antenna
repair off and the fill as it was. It took 28 s for the patch, about a minute
for the connections and routing, and 6 minutes for the final views.

1 Figures
=========

The patch follows 89 old gates, rewires 60 old pins and fills the rest from
spares, with 294 pin connections and 80 new nets.

====================================  ===========================================
Figure                                Value
====================================  ===========================================
Registers with a new next state       101 (96 aln_crossing copies, 5 release_age)
New registers on spare flops          3 (skip_count[1:0], jump_q)
Spare gates used                      80: 44 AND2, 13 OR2, 13 NOR2, 6 INV, 1 NAND2
Farthest spare from its ideal place   45.3 um (an AND2)
Router violations, antenna faults     0, 0
Frozen check against the spare        passed: ports, pins, pin order, outline,
layout                                base layers
Cells added, removed, moved, resized  0, 0, 0, 0
Nets rerouted                         246 (ceiling 588)
SS setup, final report                -480.6 ps, TNS -35,255.3 ps, 121 ends
Worst hold, both modes                +6.5 ps (FF, shift)
====================================  ===========================================

The frozen figures are the sign-off command's (``--only frozen,goals`` of
``ctt_top_eco2``; its goals item also asked for whole-run figures and
stopped there). The timing is the flow's final report with extracted
parasitics.

2 Cause of the setup miss
=========================

The worst path runs from ``u_aligner.release_phase[2]`` through four AND2
spares in series, an inverter, an AND2, a NOR2 that drives twelve buffer
roots and one more AND2 into the buffer trees of ``aln_crossing``: 800 ps of
spare logic where release 1.1 had a few gates. The new netlist's condition
for a crossing start has no equal net in the old layout, so it is rebuilt
from spares, and the mapping turns each wide AND into a chain of AND2
gates. Each group holds one AND2, so 44 of them come from groups up to 45 um
away, and an X1 spare drives the long wires and the twelve roots. The extra
loads on shared nets also slow 19 ends of ``u_output.cand_data``, 9 of the
APB's read data and 8 of the calibration staging rows.

The next run needs balanced trees in the mapping, spare buffers on every net
with a large load, and groups near the aligner that hold more AND2 and OR2
cells (a correction of the spare plan and the spare stage), and it should
reuse the old layout's terms of the crossing-start condition.

3 Not checked
=============

No sign-off run was made on the patched top beyond frozen and goals, and the
equivalence of the patched netlist with the new one rests on the script's
own simulation (random and bus-wise biased patterns), not yet on the
sign-off command's equiv check.
