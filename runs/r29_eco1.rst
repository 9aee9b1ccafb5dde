=======================================
R29 ECO 1 on release 1.0's layouts
=======================================

ECO 1 closes DR-16 and DR-17 (the design review, section 5). The lane takes a
fill error when the replacement of word 0 is seen by R + 4, and the top
records lane fill errors only once the crossing counter is aligned. R29 is
the ECO stage of ``tools/eco_flow.mk`` (``make eco-lane eco-top``) run on the
routed databases of release 1.0 (those of R26, built from the committed
flow), followed by whole sign-off runs of both ECO configurations with
``--record`` and the own scripts on the ECO layouts. The ECO stage, its
configurations and the targets are those of commit 8cc042c. Every run was
made on 2026-12-24 with 8 threads for the layout and 14 for the sign-off
command.

1 ECO stage
===========

The patched RTL is synthesized with release 1.0's settings. The changed
registers are found by a random-signature simulation of the release and the
new netlist, and their new cones are carried into the routed database on
nets that already exist there, with every start cell locked. The old cone
gates that nothing reads any more are removed. Setup repair then works on
the new nets only. The first placement missed setup by 62.5 ps at global
route, at the three changed lane registers (the new six-bit subtraction after
the Gray decode of the write pointer) and at ten head_crossing registers
whose decode nets carried the new loads. Repair buffered those nets and
sized the new cells. A hold repair with the release's margin added 468
buffers on scan paths that the patch never reached and was left out.

The table below gives the ECO's figures, read by the sign-off command's
frozen check against release 1.0's layouts.

=================  ==================================  =================================
Figure             ctt_lane                            ctt_top
=================  ==================================  =================================
Changed registers  u_unpack.aligned, fill_error,       u_aligner.lane_fill_error[0..7]
                   good_q
Cells added        65 (48 carried, 17 repair buffers)  20 (8 AND2, 12 buffers)
Cells removed      31                                  8
Cells moved        0                                   0
Cells resized      0                                   0
Nets rerouted      261                                 51
Goals              added <= 158, rerouted <= 591       added <= 24, rerouted <= 88
=================  ==================================  =================================

A second build of both levels into an empty folder took 7 min 53 s and gave
the same GDS, DEF, Verilog, LEF, FF Liberty and patch files byte for byte.
The ECO GDS carries zero write dates, so it repeats exactly.

2 Sign-off
==========

``signoff run signoff/ctt_lane_eco1.toml -j 14 --record --out
build/eco/signoff/ctt_lane`` ended as below. A first whole run without
``--record`` had passed every check but record, which had no row for the
new configuration yet.

::

    SIGNOFF PASS ctt_lane_eco1: 29 passed; not applicable: macros, antenna,
    levels, faults, record

The top's whole run (``signoff run signoff/ctt_top_eco1.toml -j 14 --record
--out build/eco/signoff/ctt_top``), with the ECO lane's views and its whole
run for the levels check, ended as below.

::

    SIGNOFF PASS ctt_top_eco1: 31 passed; not applicable: antenna, faults,
    record

The main figures against release 1.0 (R26) are listed below.

=====================  ==================  ==================  ==================  ==================
Figure                 ctt_lane, R26       ctt_lane, R29       ctt_top, R26        ctt_top, R29
=====================  ==================  ==================  ==================  ==================
setup slack, SS        +39.9 ps            +39.9 ps            +39.4 ps            +41.3 ps
hold slack, FF         +8.5 ps             +8.1 ps             +3.1 ps             +3.1 ps
cell area              5,735.3 um2         5,739.2 um2         7,345.3 um2         7,347.3 um2
power                  18.5 mW             18.73 mW            249.7 mW            251.5 mW
IR drop                0.82%               0.82%               1.82%               1.84%
=====================  ==================  ==================  ==================  ==================

The lane's worst hold end is the same rx-domain scan path as in R26, which
the patch does not reach. The top's worst hold end is also R26's
(u_map.lane_word[1][19] in shift mode at FF), and the paths from the lane
pins moved by less than 0.1 ps with the ECO lane's views.

The mutants checks caught 29 of 30 and 20 of 20 in the lane and 30 of 30
and 17 of 20 at the top, the same draws' results as release 1.0's. The
survivors are release 1.0's: the lane's frame-end mutant and top mutant
101, which ``make eco-scan-load`` and ``make eco-scan-hunt`` show caught on
the patched RTL, and top mutants 90 and 109, which release 1.0's proofs
showed equivalent and which were not proved again on the patched RTL.

3 Own scripts
=============

On the ECO lane (``make timing-lane hold-cells-lane scan-lane`` with
``TIMING_BUILD=build/eco`` and the ECO netlists), the clock targets gave
core_clk skew 33.9 ps SS and 18.7 ps FF, rx skew 30.1 and 16.7 ps, the Gray
bus's worst bit 415.3 ps SS and 215.6 ps FF and its spread 13.2 and 5.9 ps,
all within their limits. Flat timing of the lane passed in both modes at SS
and FF (setup +39.9 ps, hold +8.1 ps in shift mode at FF), the cell mix
gave no SLVT cell and 61.0% utilization, the hold classes counted 1,661
cells as in R26, and the scan shift passed all four chains.
The four-state run of the patched top passed (1,099 samples), ``scan_load``
and ``scan_hunt`` passed the patched RTL and failed their mutants, the
release 1.1 cases passed on the ECO netlists, and the release 1.0 runs
failed as they must (``make eco-release10-fail``):

::

    replaced55_80: BENCH FAIL replaced: D - T 55.800, crossing 6 step 0:
    expected crystal 0 energy 0 time 0 flags 0001, got crystal 0 energy 0
    time 0 flags 0100 (a good fit)
    lag56_20: BENCH FAIL replaced: read 0018: expected 00001000 under mask
    00efff00, got 00000000

The deskew campaign gave 72 of 72 model-exact runs at R + 132 on the patched
RTL and on the ECO netlists, and the calibration latency 3 cycles on both,
in the testbench runs of the same day on the same netlists (the testbench
description, section 6).

On the ECO top, the scan shift passed all 36 chains on the ECO netlists.
The clock targets of the flat block at SS passed: core_clk insertion
523.1 ps and skew 89.7 ps (R24: 522.3 and 88.9 ps), each lane's rx skew
30.1 ps, and the eight Gray buses' worst bit 416.4 ps with a spread of
13.2 ps. The top's clock targets at FF, its flat timing and its hold
classes ran on the same build after these results were first recorded
(``make timing-top hold-cells-top`` with the ECO build's netlists and
TIMING_BUILD, at commit 34d80ae), and all passed:

=====================================  ===================  ==================
Figure                                 ECO 1 (R29 build)    Release 1.0 (R24)
=====================================  ===================  ==================
core_clk insertion, FF                 323.0 ps             323.0 ps
core_clk skew, FF                      55.8 ps              55.8 ps
flat setup, worst of modes, SS         +30.3 ps (func)      +30.1 ps
flat hold, worst of modes, FF          +3.1 ps (shift)      +3.1 ps
flat hold, func, FF                    +5.4 ps              not listed here
hold cells of the top                  623                  623
=====================================  ===================  ==================

The flat run's worst setup end is u_aligner.vtx_bin_q[0] at SS in function
mode, and its worst hold end is u_map.lane_word[1][19] (scan in) at FF in
shift mode, the same ends as release 1.0's. The hold-class report's tables
(``build/eco/timing/hold/ctt_top_r29.rst``) equal, line for line from its
first section on, those of release 1.0's rebuild R26.

The routed ECO top, drawn from its DEF by OpenROAD's viewer with
``scripts/layout_picture.tcl``, is ``doc/images/ctt_top_eco1_routed.png``.
It looks as R24's, because the ECO adds 20 cells to the top.

4 CI
====

A clean-clone run of ``.ci/run`` at e2c0f63, which adds ECO 1's function
checks as a third sequence (4, 4 and 8 cores), passed in 1,453 s (24.2 min),
above the 20 minutes aimed at. A top DRC run of the ECO shared the machine
for the whole run. The two top mutants checks took 1,016 s (release 1.0)
and 1,082 s (ECO 1) and set the length. The time was not measured again on
an idle machine.

5 Not checked
=============

The release's routed timing repair of the whole top was left out, so that
no start cell changes. A timed simulation of the DR-16 band, the only way to show a
mixed capture, was not run. The release run of release 1.1 (``make
signoff`` from an empty build folder, then ``--release`` on both
configurations) is R30.
