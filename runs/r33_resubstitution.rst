======================================
R33 Metal-only run with resubstitution
======================================

R33 repeats R32 on the same spare layout with one change to
``scripts/eco_spares.py``: before a gate of the new netlist is copied, the
script looks for a single spare gate (an inverter, or a two-input AND, OR,
NAND or NOR) over old nets near the changed registers, or nets already
mapped, whose signature equals the new net's. The condition then keeps the
old layout's own terms instead of being rebuilt from its registers. It ran
on 2026-12-24 with 8 threads (``make eco2-fix-top``, commit ee7ec83).

==============================  ====================  ====================
Figure                          R32                   R33
==============================  ====================  ====================
Spare gates used                80                    62 (20 resubstituted)
Spare flops used                3                     3
Pin connections, new nets       294, 80               251, 65
Farthest spare from its place   45.3 um               34.5 um
Frozen check, spare layout      passed                passed
Cells added, moved              0, 0                  0, 0
Nets rerouted                   246                   212 (ceiling 502)
SS setup, final report          -480.6 ps, 121 ends   -448.0 ps, 101 ends
Worst hold, both modes          +6.5 ps               +6.5 ps
==============================  ====================  ====================

The slowed ends of the output, APB and calibration registers are gone but
two of ``u_output.cand_data`` and two of the APB's read data, and 96 of the
101 failing ends are ``aln_crossing`` copies. The worst path still runs
through six spare gates from ``release_phase[2]`` to the buffer trees of
``aln_crossing``, each taking 80 to 180 ps because X1 spares 10 to 35 um
apart drive the wires, and one NOR2 drives the twelve per-bit gates. The
fix is not closed. Spare buffers on the heavy node and AND2/OR2 spares
beside the aligner are the next steps (``runs/r32_metal.rst``, section 2).

The equivalence of the patch rests on the script's simulation. A
resubstituted gate equals its new net on every pattern by construction, so
only the sign-off equiv check can prove it.
