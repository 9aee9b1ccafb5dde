========================
R23 and R24 closing runs
========================

R23 and R24 repeat the closing run R22 with the sign-off record renewed
(``make signoff RUN=... SIGNOFF_FLAGS=--record``), each in a clean clone with
an empty build folder. R23 ran at commit c35d40c and R24 at commit 401660e.
The layouts of both equal those of R22 (same DEF files and netlists), so
only the checks differ.

R23, lane netlist run
=====================

R23 was the first whole run with the lane bench's ``scan_load`` case,
added after R22 to catch a mutant survivor. The lane failed on it alone.

::

    FAIL  gatesim      11 of 12 items passed, 204 s
            fail final/test=scan_load: fails from seed1, seed2, seed3, ones:
            BENCH FAIL scan_load: crossing 20, cycle 24 of its read:
            aln_aligned 0, expected 1
    SIGNOFF FAIL ctt_lane (not signed off): 27 passed; failed: gatesim

The case pulses scan_en at one rx edge in traffic. In the RTL and in the
synthesized netlist, which has no chains yet, scan_en only opens the buffer
entries' clock gates, and every entry loads the word on the link. In the
final netlist scan_en also switches every rx-domain scan flop to its scan
input, so that edge shifts the chains and the receiver's state is lost. The
case therefore cannot hold on a scan-inserted netlist, and the RTL and the
final netlist are equal only with scan_en at 0, which is also how the
sign-off command's own equivalence check compares them. The run was stopped
during the top's sign-off once the cause was clear.

Fix (commits f91a457 and 401660e): ``scan_load`` left the lane's list of
sign-off runs and runs on the RTL in CI and in ``make signoff``
(``make scan-load-rtl``), with a control on the frame-end mutant that must
fail (``make scan-load-bad``). The sign-off command's lane mutants check,
which caught 30 of 30 with the case (R23), again counts that mutant as a
survivor, as in R22.

R24, closing run
================

R24 took about 1 h 50 min, of which the top's DRC took 1,514 s. Both levels ended
in SIGNOFF PASS, and every own script passed.

::

    SIGNOFF PASS ctt_lane: 28 passed; not applicable: frozen, macros,
    antenna, levels, faults, record
    PASS  drc          3 of 3 items passed, 1514 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ctt_top: 30 passed; not applicable: frozen, antenna, faults,
    record

The record check compares nothing in a run that writes the record, and
``runs/signoff.csv`` holds R24's figures since. The lock check passed at
both levels. The hand-off manifest reads "with uncommitted changes", which
is the record that the run itself wrote.

The figures equal those of R22, listed below. Flat figures are from ``sta``
over both netlists.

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
rx_clk insertion, SS/FF            287.6/158.5 ps  279.0/154.2 ps
rx_clk skew, SS/FF                 30.1/16.5 ps    30.1/16.5 ps
Gray bit delay, SS/FF              415.3/215.6 ps  416.5/216.2 ps
Flat setup, worst of both modes    +39.9 ps        +30.1 ps
Flat hold, worst of both modes     +8.5 ps         +3.1 ps
=================================  ==============  ==============

The scan shift passed on all 36 chains of the final netlists, the four-state
simulation and ``scan_load`` on the RTL passed, the cell mix read 0% SLVT
and a lane utilization of 60.9%, all 72 deskew runs were model-exact at
R + 132 on RTL and final netlists, the calibration latency was 3 core cycles
on both, and the figures folder of the hand-off was written (37 files in the
manifest). The top run ``scan_hunt`` and proof 5 of the mutant survivors
(commit 0e4e786) came after this run and are not in it.
