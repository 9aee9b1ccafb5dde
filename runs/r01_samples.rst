==========================================
R01 Window length from the first synthesis
==========================================

The lane was synthesized at full size with the flow's synthesis script
(``make synth-lane``: ASAP7 SS libraries, RVT and LVT, 0.891 ns, every
register kept) on the RTL of commit c705669, once for each accepted value of
SAMPLES. Only ``SAMPLES`` in ``ctt_pkg`` differed between the three runs.

The counts below are synthesis's own figures, before scan, clock tree and
repair buffers.

=======  =======  =========  ==========  ===================
SAMPLES  Cells    Registers  Area (um2)  Spare at 0.891 ns
=======  =======  =========  ==========  ===================
3        24,271   7,072      3,943.3     4 ps
4        27,298   7,732      4,378.1     9 ps
5        30,562   8,392      4,819.8     8 ps
=======  =======  =========  ==========  ===================

The lane's planned size is about 30,000 cells, and 3 to 5 samples are
accepted. SAMPLES 5 comes nearest, at 562 cells over the plan, against 2,702
under it at 4, so SAMPLES was set to 5 (commit f8b6784). The calibration row
then has 188 bits and the calibration window six words, which the register
model, the case generator and the documents were changed to follow first
(commit 4db47a3).

Each added sample costs one slot of the history (400 registers), two 17 x 16
products and one more term in each weighted sum, about 3,300 cells. The
spare time at synthesis did not change with SAMPLES, because the adder trees
keep three fixed levels.

Not checked here: the layout at SAMPLES 3, which was not placed.
