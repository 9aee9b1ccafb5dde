=====================
R22 Closing sign-off
=====================

R22 is ``make signoff RUN=R22 THREADS=8`` in a clean clone at commit 53fe8cf
with an empty build folder. It built both levels from the sources to GDS and
their views, regenerated the feed points (equal to the committed ones), ran
the sign-off command on the lane and then on the top, and then the own
scripts. It took about two hours, of which the top's DRC took 1,409 s.

::

    SIGNOFF PASS ctt_lane: 28 passed; not applicable: lock, frozen, macros,
    antenna, levels, faults

    PASS  slack        42 of 42 items passed, 152 s
    PASS  drc          3 of 3 items passed, 1409 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       11 of 16 items passed, 0 s
            fail cell_area_um2: 7345.3, recorded as 8038.2 (within 161)
            fail setup_slack_ns: 0.039429, recorded as 0.009059 (within 0.0178)
    SIGNOFF FAIL ctt_top (not signed off): 29 passed; failed: record

The top failed its record check alone. The run was made without
``SIGNOFF_FLAGS=--record``, so ``runs/signoff.csv`` still held the figures of
R19, which the clock and hold work of R20 moved. Lock reads N/A in a clone
with no lock folder beside it. The last step, ``handoff-figures``, stopped on
two deskew tables of one name after the views and the manifest were written
(fixed in a77fd61). Both misses stand in ``signoff/pending``, and the run is
to be repeated with the record renewed.

The figures are below. Flat figures are from ``sta`` over both netlists.

=================================  ==============  ==============
Figure                             ctt_lane        ctt_top
=================================  ==============  ==============
Setup slack, sign-off SS           +39.9 ps        +39.4 ps
Hold slack, sign-off FF            +8.5 ps         +3.1 ps
Cell area                          5,735.3 um2     7,345.3 um2
Power                              18.5 mW         249.7 mW
Hold cells                         1,661           623
core_clk insertion, flat SS/FF     244.9/141.7 ps  522.3/323.0 ps
core_clk skew, flat SS/FF          33.1/18.7 ps    88.9/55.8 ps
rx_clk insertion, SS/FF            287.6/158.5 ps  278.9/154.1 ps
rx_clk skew, SS/FF                 30.1/16.5 ps    30.1/16.5 ps
Gray bit delay, SS/FF              415.3/215.6 ps  416.2/216.0 ps
Flat setup, worst of both modes    +39.9 ps        +30.1 ps
Flat hold, worst of both modes     +8.5 ps         +3.1 ps
=================================  ==============  ==============

The scan shift passed on all 36 chains of the final netlists, the four-state
simulation passed, the cell mix read 0% SLVT and a lane utilization of
60.9%, all 72 deskew runs were model-exact at R + 132 on RTL and on the final
netlists, and the calibration latency was 3 core cycles on both. The mutant
tests of ae0c59d came after this run and are not in it.
