=============================
Yaounde-CTT integration notes
=============================

.. figures: run R24

Yaounde-CTT is one hard block, ``ctt_top``, and the trigger ASIC carries
two of them. Each block holds its eight lanes (``u_lane0`` to ``u_lane7``)
and its 13 SRAMs. The link PHYs abut the north and south edges over their lanes, the
PLL sits in a keep-out at the middle of the south edge, the vertex, APB and
test ports face west and the candidate ports face east. The layout figures
below are those of run R24, the whole sign-off of both levels
(``make signoff RUN=R24``) from an empty build folder at commit 401660e,
which release 1.0 carries. Release 1.1 (ECO 1) adds 65 cells to the lane
and 20 to the top and moves none, so its outline, pins, placement, grid and
clock tree are release 1.0's. The figures that it changes are given in
sections 5.2, 5.3 and 8, and its measured figures, from its release run R30,
in the README's section on releases.

1 Placement
===========

1.1 Outline
-----------

The block outline is derived from the routed lane. The south edge is the
wider one, because it carries two pairs of mirrored lanes with the PLL
keep-out between them. The die width of run R24 is derived as below.

===============================  ==============  ==========
South edge item                  Count           Width (um)
===============================  ==============  ==========
edge margin                      2 x 2.16        4.32
lanes 4 to 7                     4 x 126.684     506.736
channel inside each pair         2 x 8           16
clearance from pair to keep-out  2 x 3           6
keep-out with halo               45 + 2 x 5      55
die width                                        588.056
===============================  ==============  ==========

The height follows from an outline of 2.15 to 1, rounded up to an even
number of 0.27 um rows. The die height of run R24 is derived as below.

===========================  ======================  ===========
Item                         Count                   Height (um)
===========================  ======================  ===========
edge margins                 2 x 2.16                4.32
north and south lanes        2 x 77.76               155.52
centre band                                          113.94
die height                   998 rows of 0.27 um     273.78
                             and the margins
===========================  ======================  ===========

The block is therefore 588.056 x 273.78 um (160,998 um²) and the lane
126.684 x 77.76 um in run R24. The specification's first estimate was about
545 x 248 um, from a lane planned at 110 x 65.88 um (the specification,
section 11).

1.2 Lanes and link edges
------------------------

The lanes are placed as listed below (run R24). Origins are the lower left
corner of each lane in block coordinates. A lane in R0 has its link pins on
its north edge, and a mirrored lane (MX) on its south edge, so every lane's
link pins lie on the die edge that its PHY abuts. The link pins of a lane
(rx_clk, rx_rst_n, rx_valid and rx_data, 35 pins) take the span given in the
last column.

========  =================  ===========  =====  ====================
Instance  Origin (um)        Orientation  Edge   Link pins, x (um)
========  =================  ===========  =====  ====================
u_lane0   28.704, 193.860    R0           north  64.620 to 123.660
u_lane1   163.344, 193.860   R0           north  199.212 to 258.252
u_lane2   298.032, 193.860   R0           north  333.900 to 392.940
u_lane3   432.720, 193.860   R0           north  468.588 to 527.628
u_lane4   2.160, 2.160       MX           south  38.028 to 97.068
u_lane5   136.848, 2.160     MX           south  172.716 to 231.756
u_lane6   324.480, 2.160     MX           south  360.396 to 419.436
u_lane7   459.168, 2.160     MX           south  495.084 to 554.124
========  =================  ===========  =====  ====================

Link k carries tower k and enters on the pins of lane k (the specification,
section 1). A PHY must therefore be connected to the lane of its own tower.

1.3 PLL keep-out
----------------

The PLL is 45 x 45 um and stands at the middle of the south edge. Its 5 um
halo is counted into the keep-out on the three open sides, so the keep-out
box is 55 x 50 um, from x = 266.528 to 321.528 um and y = 0 to 50 um in run
R24. No cell of the block is placed in it, and signal routing is blocked on
M1 to M7. Only the block's supply straps on M5 to M9 and their vias run over
it, so the PLL's own metal must stay on M1 to M4 inside the box. The block's
abstract does not show the box as free (section 8.7).

The core_clk pin is the PLL pin. It stands on the south edge at
x = 263.532 um on M5, in the 3 um between lane 5 and the keep-out, where the
core_clk trunk turns north (run R24). core_rst_n stands beside it at
x = 263.628 um.

1.4 Pins by edge
----------------

The pins are placed by edge as listed below, with the counts and layers of
run R24.

=====  =============================================================  =====  =====
Edge   Pins                                                           Count  Layer
=====  =============================================================  =====  =====
north  link ports of lanes 0 to 3, over each lane                     140    M5
south  link ports of lanes 4 to 7, core_clk, core_rst_n               142    M5
west   APB3, vertex, pclk, presetn, scan clock, mode, enable, chains  174    M4
east   candidates                                                     34     M4
=====  =============================================================  =====  =====

1.5 Two blocks on one ASIC
--------------------------

Both blocks are instances of the same views. Each instance needs its own
eight PHYs on its north and south edges, a core_clk source at its own
keep-out, and its west and east port groups. Every edge assignment above
moves with the block if it is mirrored. Mirroring about the vertical axis
exchanges the west and east port groups, and mirroring about the horizontal
axis puts the keep-out and the core_clk pin on the north edge.

The supply figures of section 2.3 hold only where the chip's bumps fall on
the pad positions of section 2.2, taken in the block's own coordinates. Each
instance must therefore be placed, in whatever orientation, with those
positions on the chip's bump lattice.

2 Supplies
==========

2.1 Grid
--------

The lane's grid runs from the cell rails to M6 straps, which are its supply
pins. The block adds M7 straps over the whole die and a mesh of M8 and M9,
fed at the bumps on M9. The top's M7 straps connect to the lanes' M6 pins
where they cross them, and the SRAMs' M4 supply pins connect to the top's
M5 straps. The straps of run R24 are listed below. The pitch is that between
two straps of one rail.

=====  ==========  ==========  ==========  ==========  ==========================
Layer  Direction   Width (um)  Lane pitch  Top pitch   Use
                               (um)        (um)
=====  ==========  ==========  ==========  ==========  ==========================
M1     horizontal  0.018       0.54        0.54        cell rails
M2     horizontal  0.018       0.54        0.54        cell rails
M5     vertical    0.12        5.4         1.35        cell rows
M6     horizontal  0.288       5.4         5.4         lane supply pins, straps
M7     vertical    0.544                   10.8        straps over lanes and SRAMs
M8     horizontal  2.0                     10.0        mesh
M9     vertical    2.0                     10.0        mesh, bump landing
=====  ==========  ==========  ==========  ==========  ==========================

2.2 Bumps
---------

The block is fed from 45 VDD and 45 VSS bumps on a square 40 um lattice,
with the two rails set out like a chessboard. Each pad is 16 um square and
is centred midway between a VDD and a VSS strap on M9, so that it overlaps
two straps of its own rail. The analysis feeds each of those straps at five
points over the pad's height, 450 points a rail. The lattice of run R24 is
listed below, in block coordinates.

=======================  ==========================================
Item                     Value
=======================  ==========================================
pad centres, x           11.66 + 40i um, i = 0 to 14
pad centres, y           36.89 + 40j um, j = 0 to 5
rail                     VDD where i + j is even, else VSS
=======================  ==========================================

The analysis holds each rail ideal at the pads, so the drop ahead of the
bumps is not part of the figures in section 2.3.

2.3 IR drop and power
---------------------

The specification's static IR-drop limit is 3% per rail, divided between the
levels because their drops add (the specification, section 13). The lane's
own analysis is fed where the top's M7 straps cross its M6 pins, so no part
of the grid falls outside both shares. The shares and the drops of run R24
are listed below. The totals are the sums of the two levels.

=====  ==============================  ==========  ==========  ============
Level  Share (specification's limit)   VDD drop    VSS drop    Worst at
=====  ==============================  ==========  ==========  ============
lane   1.0%                            0.82%       0.51%
top    2.0%                            1.77%       1.82%       u_lane6
total  3.0%                            2.59%       2.33%
=====  ==============================  ==========  ==========  ============

The power estimate of run R24 is 249.7 mW for the block and 18.5 mW for one
lane. The SRAMs are counted at the specification's fixed powers of 3.0 mW
(fakeram7_64x256), 2.0 mW (fakeregfile_64x64) and 1.0 mW (fakeram_256x128).

3 Clocks
========

3.1 Clock ports
---------------

The block's clocks are listed below (the specification, section 2.1).
Timing treats the four sources as asynchronous to one another. Hold
uncertainty is 8 ps on every clock.

==================  =========  ===========  ===============  ======================
Clock               Edge       Period (ns)  Frequency (MHz)  Setup uncertainty (ps)
==================  =========  ===========  ===============  ======================
core_clk            south      0.891        1122.2           27
rx_clk0 to rx_clk7  with lane  1.559        641.26           47
pclk                west       10.0         100              300
scan_clk            west       10.0         100              300
==================  =========  ===========  ===============  ======================

core_clk must be 28 times the 40.079 MHz bunch clock, and the links must be
locked to the same bunch clock, so that each rx clock runs at exactly 16/28
of core_clk. The elastic buffers absorb phase and lane skew but no frequency
offset, and a link that drifts against core_clk raises fill errors.

3.2 core_clk from the PLL pin
-----------------------------

The core_clk pin is the root of the block's tree, and the PLL drives it
directly. The trunk runs north beside the keep-out to the centre band, and
the spine runs east and west along the band. The specification's budget for
the tree is listed below (the specification, section 12). Insertion is
measured at SS with the 5% late derate, and at FF.

=====================================  ===========
Part                                   Budget (ps)
=====================================  ===========
root to lane pins                      330
inside the lane, clock gates included  230
total                                  560
total with 5% late derate              588
limit                                  600
=====================================  ===========

The insertion and skew over every core_clk register of the flat block,
lanes and SRAM clock pins included, are listed below (run R24).

===============================  ======================  ===========  ==========
Figure                           Specification's limit   SS, derated  FF
===============================  ======================  ===========  ==========
insertion from the core_clk pin  600 ps                  522.3 ps     323.0 ps
skew                             100 ps                  88.9 ps      55.8 ps
===============================  ======================  ===========  ==========

The latest sink is a register in lane 6. The earliest is the clock pin of
the calibration SRAM u_cal7, at 433.3 ps at SS and 267.1 ps at FF (run R24),
because every SRAM clock pin takes a branch of its own that is aimed 30 ps
ahead of the mean register arrival, to cover the macros' hold (the
specification, section 12). The block's timing views carry the insertion in
their arcs from the core_clk pin.

3.3 Link clocks
---------------

Each rx clock has its own compact tree in its lane's outer part. Its
figures over the flat block, taken from the lane's rx_clk pin, are listed
below (run R24, worst lane).

=========  ======================  ===========  ==========
Figure     Specification's limit   SS, derated  FF
=========  ======================  ===========  ==========
insertion  350 ps                  279.0 ps     154.2 ps
skew       80 ps                   30.1 ps      16.5 ps
=========  ======================  ===========  ==========

The lane timed alone gives an insertion of 287.6 ps at SS and 158.5 ps at
FF in the same run, because it counts from the lane's own port, where the
flat block counts from the first cells on the lane's rx_clk net.

The PHY launches its data on the clock that it forwards, so the link budgets
count from the rx_clk pin and not from the clock's arrival at the registers.
rx_data k and rx_valid k must change no earlier than 50 ps and settle no
later than 624 ps after the edge of rx_clk k at the block's pin. Any
difference in wire delay between rx_clk k and its data on the way from the
PHY counts against these budgets.

3.4 Gray buses
--------------

Each lane's elastic buffer crosses its 6-bit write pointer into core_clk as
a Gray code through a two-flop synchronizer. The write side never stalls and
a true overwrite is found on the read side from the lap bit, so the read
pointer does not cross (the specification, section 4.1). The block
therefore has eight Gray buses, one a lane and all into core_clk, and none
into an rx clock. The clock targets script found exactly that count over the
flat block in run R24. A bit's delay counts from the rx_clk edge at the
block's pin to the bit's arrival at the first synchronizer flop, so it holds
the launching register's clock insertion. The worst figures of the eight
buses are listed below (run R24).

=====================================  ======================  ===========  ==========
Figure                                 Specification's limit   SS, derated  FF
=====================================  ======================  ===========  ==========
bit delay to the first synchronizer    600 ps                  416.5 ps     216.2 ps
spread between the bits of one bus     100 ps                  13.3 ps      5.9 ps
=====================================  ======================  ===========  ==========

3.5 Port budgets
----------------

The port budgets of the functional mode are listed below, as input and
output delays in the clock's own domain (the interface specification,
section 2). Every budget other than the link budgets counts from the mean
clock arrival at the block's port registers (section 8.6).

====================================  ========  =====================  ================  =================
Ports                                 Clock     Reference              Input (max, min)  Output (max, min)
====================================  ========  =====================  ================  =================
rx_data k, rx_valid k                 rx_clk k  rx_clk k pin           624 ps, 50 ps
vtx_valid, vtx_bc0, vtx_z             core_clk  mean register arrival  446 ps, 0 ps
cand_frame, cand_valid, cand_data     core_clk  mean register arrival                    356 ps, 0 ps
psel, penable, pwrite, paddr, pwdata  pclk      mean register arrival  5 ns, 0 ns
prdata, pready, pslverr               pclk      mean register arrival                    5 ns, 0 ns
====================================  ========  =====================  ================  =================

The resets have no budget, because each is synchronized inside the block.

3.6 Modes
---------

Two modes are signed off, and capture is not one of them. The case values of
the mode constraints are listed below. A clock held at 0 must be held low by
the chip in that mode, because the clock muxes are hazard-free and pass one
clock only while the other is low.

=====  =========  =======  ====================================  =============================================
Mode   scan_mode  scan_en  Held at 0                             Clocking
=====  =========  =======  ====================================  =============================================
func   0          0        scan_clk                              every register on its functional clock
shift  1          1        core_clk, pclk, rx_clk0 to rx_clk7    every scan register on scan_clk, through the
                                                                 core, APB and rx clock muxes
=====  =========  =======  ====================================  =============================================

4 Resets
========

4.1 Reset ports
---------------

Each clock domain has its own active-low reset. It is asserted
asynchronously at its port and released through a reset synchronizer in its
own clock. Counted as in the interface specification (section 1), the domain
reset is asserted at the third clock edge after the port reset falls, and
released at the fifth edge after it rises, or the sixth when the first
synchronizer stage resolves late. The logic resets
synchronously, so every reset needs its clock running. The specification's
minimum lengths are listed below (section 9.3).

==========================  ====================  ======================
Reset                       Clock that must run   Minimum
==========================  ====================  ======================
core_rst_n                  core_clk              40 core_clk cycles
rx_rst_n0 to rx_rst_n7      rx_clk of the lane    16 rx_clk cycles
presetn                     pclk                  8 pclk cycles
==========================  ====================  ======================

4.2 Each reset alone
--------------------

Each reset can be applied alone. What it does and what the ports do while
its logic is in reset are listed below (the specification, section 9.2, and
the interface specification, section 7).

+--------------+---------------------------------------------------+---------------------------------------------------+
| Reset        | Effect                                            | Ports during the reset and after it               |
+==============+===================================================+===================================================+
| core_rst_n   | Core configuration to reset values, crossing      | A core register access answers PSLVERR, and a     |
|              | counter not aligned, every lane OUT with its      | pending one ends with PSLVERR. Vertex and lane    |
|              | history cleared. The lanes keep their lock. SRAM  | ports accept nothing and the candidate ports are  |
|              | contents are kept.                                | 0. Vertex words sampled before the synchronizer   |
|              |                                                   | releases are ignored, and no release comes before |
|              |                                                   | the next vtx_bc0. A core access whose setup phase |
|              |                                                   | begins 5 pclk cycles or more after the rise is    |
|              |                                                   | carried out normally.                             |
+--------------+---------------------------------------------------+---------------------------------------------------+
| rx_rst_n k   | Lane k only. Its receiver returns to HUNT and its | Lane k ignores its link words and is OUT. Words   |
|              | core side goes OUT. The other lanes keep their    | sampled before the lane's synchronizer releases   |
|              | latency.                                          | are ignored. The lane locks on the third sync     |
|              |                                                   | pattern, rejoins at a crossing boundary and       |
|              |                                                   | reports flagged fits until its history is valid.  |
+--------------+---------------------------------------------------+---------------------------------------------------+
| presetn      | APB side idle, SCRATCH to 0, a pending access     | pready and pslverr are 0 and no access is         |
|              | dropped. Core configuration is unchanged.         | accepted. A dropped access sees no completion. An |
|              |                                                   | access presented before the release waits with    |
|              |                                                   | pready low and then completes with up to 4 more   |
|              |                                                   | wait states.                                      |
+--------------+---------------------------------------------------+---------------------------------------------------+

5 Bring-up
==========

5.1 Sequence
------------

The block is brought into operation in the order below.

1. Start every clock and hold each reset for its minimum length (section 4).
2. Read ID at 0x0000. It returns 0x43545401 without wait states.
3. Bring up the links. Each lane locks on the third sync pattern at 16-word
   spacing, and its bit in STATUS.locked is set.
4. Send one vertex word with vtx_valid and vtx_bc0 set. It aligns the
   crossing counter and sets STATUS.counter_aligned, and CROSSING then
   counts.
5. Write the calibration rows into the shadow half through the CAL window
   and make that half active with CONTROL.cal_active. Write the expected
   times through the EXP window and set SEED_THRESHOLD and LATE_THRESHOLD.
6. Choose the release delay D from the arrival times of the links
   (section 5.2) and write it to RELEASE_DELAY.
7. Clear ERRORS by writing 1 to every bit, then check STATUS and ERRORS as
   in section 5.3.

5.2 Release delay
-----------------

T_k is the time in core cycles from the start of crossing X to the rx_clk
edge at which lane k samples word 0 of frame X. It is the same for every
crossing in steady state. The release delay must lie in the range below
(the specification, section 4.4).

``ceil(max T_k) + 6  <=  D  <=  floor(min T_k) + 54``

Release 1.0 allowed ``floor(min T_k) + 55`` at the top. Release 1.1 gives
that value up for the replaced-word check, which at that value can take a
lane out in every crossing (section 8.4). With lanes offset by 24 words
(42 core cycles) and up to one rx period of phase between them, the range is
at least four values wide, so D must be set from the measured T_k. RELEASE_DELAY accepts 32 to 511, resets to 64, and
answers PSLVERR to a value below 32. Every value inside the range gives the
same candidates, at a latency of D + 132 core cycles from the start of a
crossing (the specification, section 7.5). The deskew campaign of run R24
placed D at the low end, the middle and the high end of the range for 24
random sets of lane offsets from 0 to 24 words, and all 72 runs matched the
reference model at that latency, on the RTL and on the final netlists. The
block does not report T_k.

Above the range a lane may take a fill error in every crossing, and in release
1.1 it always does once a word could be captured less than one cycle before
the writer replaces it, so no wrong frame passes as good. In release 1.0 a
band above the range is not caught (section 8.4). A new value is applied in
the calibration gap. It flushes every lane and restarts the releases, and
crossings between the last old release and the first new one give no candidate
slot. After an increase each lane rejoins at the first crossing released with
the new delay. After a decrease it rejoins at the third or fourth and may
raise a fill error in releases 1.0 and 1.1 (section 8.4). From ECO 2 on the
first three crossings after the flush are not released and every lane
rejoins at the fourth. A rejoining lane's fits carry the lane flag until its
history is valid again. The phase of each rx clock moves at every link reset
(the specification, section 2.1), so T_k can change after a link reset, and
the range must hold for the new values.

5.3 Status and errors
---------------------

The registers that show the state of the links and the counter are listed
below (the interface specification, section 5.2). ERRORS bits are sticky and
are cleared by writing 1.

=========  =======  ===============  ================================================
Register   Bits     Field            Set when
=========  =======  ===============  ================================================
STATUS     [7:0]    aligned          bit k, lane k ALIGNED
STATUS     [15:8]   locked           bit 8 + k, lane k locked
STATUS     [16]     counter_aligned  crossing counter aligned by vtx_bc0
ERRORS     [0]      bc0_mismatch     vtx_bc0 at an unexpected edge
ERRORS     [1]      seed_overflow    a crossing had more than eight seeds
ERRORS     [2]      vertex_missing   a crossing had no vertex word
ERRORS     [15:8]   fill_error       bit 8 + k, lane k fill error, from STATUS.counter_aligned on
ERRORS     [23:16]  frame_error      bit 16 + k, lane k frame not good while aligned
CROSSING   [11:0]   number           crossing number now, 0 until the counter aligns
=========  =======  ===============  ================================================

What a lane does with a release delay inside and outside the range is listed
below (the interface specification, section 4.1).

================  ================================================  ======================
Release delay     Lane                                              Register
================  ================================================  ======================
inside the range  aligned at every release, same output at one      STATUS.aligned set
                  latency for offsets of 0 to 24 words
above the range   may take a fill error in every crossing, always   ERRORS.fill_error set
                  does where a capture could come less than one
                  cycle before the writer replaces the word
below the range   may find its frame at the head too late and       STATUS.aligned clear
                  stay OUT
================  ================================================  ======================

A link that drifts against core_clk raises fill errors too. A bad CRC or a
wrong tower raises frame_error. A wrong crossing number or a missing sync
pattern leaves the lane OUT for that crossing without an error bit.

6 Scan
======

The block has 36 scan chains. Chains 4k to 4k + 3 run through lane k alone,
and chains 32 to 35 hold the top's own scan flops. Every chain port stands
on the west edge. Chains are ordered by clock tree, and a lockup latch is
placed wherever a chain passes to another tree. The latch opens while its
clock is low, so it adds no shift cycle. Synchronizer and reset-synchronizer
flops stay out of every chain, and every clock gate opens on scan_en. The
chains of the final netlists of run R24 are listed below.

=============  ==========  ==============  ==============
Chains         Scan flops  Lockup latches  Inversion
=============  ==========  ==============  ==============
4k to 4k + 2   2093 each   none            inverting
4k + 3         2093        2               inverting
32 and 34      1830 each   none            non-inverting
33             1831        none            inverting
35             1831        2               inverting
=============  ==========  ==============  ==============

Chain n runs from scan_in[n] to scan_out[n]. The lockup latches of chain
4k + 3 sit where the chain passes from lane k's core_clk tree to its rx tree
and back, and those of chain 35 where it passes from the core tree to the
APB tree and back. Each lane keeps 22 flops and the top 14 out of the chains
(run R24). The longest chain takes 2093 scan_clk cycles to load.

In shift mode scan_mode and scan_en are 1, the functional clocks are held
low (section 3.6) and scan_clk reaches every scan register through the clock
muxes at 10 ns. The shift simulation of run R24 passed on all 36 chains of
the final block netlist and on the 4 chains of the final lane netlist.

The interface specification (section 4.6) gives scan_in and scan_out 5 ns in
and out at the die. The block's shift-mode constraints give every data port,
the chain ports included, only 3 ns in and out against scan_clk, with 0 ns
as the minimum, and the block was signed off with them. The budgets and the
worst setup slack that the sign-off of run R24 found on the chain ports are
listed below.

========  =======================  ===============  ===========================
Ports     Interface specification  Signed off with  Worst setup slack, SS
========  =======================  ===============  ===========================
scan_in   5 ns in, 0 ns            3 ns in, 0 ns    6.02 ns, scan_in[23]
scan_out  5 ns out, 0 ns           3 ns out, 0 ns   5.49 ns, scan_out[25]
========  =======================  ===============  ===========================

The last 2 ns of each interface budget are therefore not covered by the
sign-off. Both slacks exceed 2 ns, so the interface's budget is expected to
hold, but the chain ports have not been timed with it. Hold is the same
under both budgets, because both minimums are 0 ns. A chip team that uses
more than 3 ns of a shift cycle outside the block must time the chain ports
with its own budget.

7 Sign-off
==========

7.1 Levels
----------

Each level is signed off by the sign-off command, lane first, in both modes
at the SS, TT and FF corners. The lane is signed off alone, with its own
clock-domain crossings, port budgets and IR analysis. The top is signed off
with the eight lanes read through their timing views, LEF and GDS, so no
path inside a lane is timed again at the top. The results of run R24 are
listed below.

===========================  ==================  ===========================
Figure                       ctt_lane            ctt_top
===========================  ==================  ===========================
checks passed                28                  30                         
setup slack, func, SS        +39.9 ps            +39.4 ps
hold slack, func, FF         +11.6 ps            +5.4 ps
hold slack, shift, FF        +8.5 ps             +3.1 ps
static IR drop, worst rail   0.82%               1.82%
DRC, router violations       0, 0                0, 0
===========================  ==================  ===========================

Both levels ended in SIGNOFF PASS. The run renewed the sign-off record
(``runs/signoff.csv``) with its figures, so its record check compared
nothing, and a later run is compared with these figures.

7.2 Flat cross-check
--------------------

The project's own timing scripts read the top flat, with the eight lane
netlists and the lane parasitics under each lane instance, and repeat the
lane's crossing exceptions under every lane. Flat timing and the clock
targets of sections 3.2 to 3.4 are measured there. The flat timing of run
R24 is listed below.

========================  ==============================  ==============================  ======
Flat top                  SS                              FF                              Result
========================  ==============================  ==============================  ======
timing, func              setup +30.1 ps, hold +41.7 ps   setup +224.7 ps, hold +5.4 ps   pass
timing, shift             setup +350.0 ps, hold +25.8 ps  setup +473.0 ps, hold +3.1 ps   pass
========================  ==============================  ==============================  ======

Read flat, the vertex inputs into u_aligner count their budget from the mean
arrival over every core_clk register, lanes included, and are the worst
setup paths of the functional mode at both corners.

7.3 Commands
------------

The whole sign-off of both levels and the collection of the hand-off views
are run as below.

::

    make signoff RUN=R24
    make handoff RUN=R24

These were release 1.0's commands; the same sequence is now ``make
signoff-release10`` and ``make handoff-release10``. ``make signoff`` now
runs the sequences of releases 1.0, 1.1 and 1.2 and of ECO 3 in turn and
signs off every configuration whose figures ``runs/signoff.csv`` records
(the README, section Using it), and ``make handoff`` collects ECO 3's views
in ``build/eco3/handoff/`` (``make handoff-eco2`` those of release 1.2,
section 8.5, in ``build/eco2/handoff/``). Release 1.0's ``make signoff`` built both levels to
GDS and their views, regenerated the supply feed points, ran the sign-off
command at each level and then the own scripts, and ended by copying the
measured figures of the run into the hand-off folder. RUN names the run in the hand-off manifest, which
names it ``unnamed`` without RUN. One level alone
is signed off with ``make signoff-lane`` or ``make signoff-top``, which run
``signoff run signoff/ctt_lane.toml`` and ``signoff run signoff/ctt_top.toml``.

7.4 Hand-off views
------------------

``make handoff-release10`` collects release 1.0's views of each level in its
own folder under ``build/handoff/``, as listed below (``make handoff-eco2``
the same files of release 1.2 under ``build/eco2/handoff/`` and ``make
handoff`` those of ECO 3 under ``build/eco3/handoff/``), and a manifest with the size and
SHA-256 of every file, the commit and the run name. The manifest of run R24
lists 37 files, with the eight files of measured figures that ``make
signoff`` copies into its ``figures`` folder (clock targets, deskew tables,
hold cells and calibration latency).

======================================  =========================================
View                                    Files
======================================  =========================================
layout                                  ``ctt_top.gds``, ``ctt_lane.gds``
abstract                                ``ctt_top.lef``, ``ctt_lane.lef``
timing views, SS, TT and FF             ``ctt_top_SS.lib`` and the same for each
                                        corner and level
netlist                                 ``ctt_top.v``, ``ctt_lane.v``
parasitics                              ``ctt_top.spef``, ``ctt_lane.spef``
constraints                             the mode, crossing and reset constraints
                                        of each level, with the derates, port
                                        loads and scan exceptions they read, the
                                        SRAM derates and the lane exceptions for
                                        the flat top
======================================  =========================================

The constraints need one file that the hand-off does not contain
(section 8.6).

8 Known limits
==============

8.1 SRAM views
--------------

The SRAMs have one typical timing view each. The constraints derate their
delays by 10% early and late, twice the cells' 5%, in place of slow and fast
views. Every path through an SRAM, and the power and IR figures, are
therefore estimates.

8.2 Estimates
-------------

The power of section 2.3 is an estimate of run R24, with the activity of the
workload bench and the specification's fixed SRAM powers. The activity comes
from a simulation without cell delays, so glitch power is left out. The IR
drops rest on that power and on the bump positions of section 2.2.

8.3 Open items
--------------

.. pending: one row for each key of signoff/pending

The sign-off pending list is empty at run R24, so no check of release 1.0
stands open. Release 1.1 is the ECO of section 8.4, signed off in run R30.
Release 1.2 adds spare cells and DR-18's fix; the lane's spare layout and
the fixed top passed whole sign-off runs (R31, R34), the top's spare stage
its frozen check against release 1.1 (R31), and its release run is still to
be made.
The three registers of DR-18's fix are not scanned (section 8.5). The
review findings below give the state of each release and the workarounds
that the chip team must keep to.

8.4 Review findings
-------------------

The review of the buffer's pointer crossing left two findings open in
release 1.0 (the design review, section 4). Release 1.1 closes both in the
design by ECO 1, and the review of that change found a third (the design
review, section 5), which release 1.2 closes by ECO 2 (section 6). A fourth,
DR-21 (the design review, section 7), is open in every release and fixed by
ECO 3. The state of each finding and its workaround are listed below.

=====  =========================================  ===========  ===========  ===========
ID     Finding                                    Release 1.0  Release 1.1  Release 1.2
=====  =========================================  ===========  ===========  ===========
DR-16  a word captured while the writer replaces  open         closed       closed
       it passes as good, above the legal range
DR-17  fill errors after a core reset that ends   open         closed       closed
       just after a vtx_bc0
DR-18  fill errors and a late rejoin after a      open         open         closed
       RELEASE_DELAY decrease
DR-21  unflagged fits from mixed windows after a  open         open         open
       RELEASE_DELAY write taken at R + 52
=====  =========================================  ===========  ===========  ===========

DR-16 concerns a release delay above the legal range. When D - T_k lies
between 56.75 and 57.45 cycles, a word can be replaced shortly before its
capture, and in release 1.0 a mix of new data bits with the old lap bit
passes as good data with no fill error. The band is reached with D set above
the range, with the reset value 64 when T_k lies between 6.56 and 7.27
cycles, or with a link whose phase moves early at a link reset. Release 1.1
takes every crossing with a capture margin below one cycle as a fill error,
and its legal range ends one value lower. With release 1.0 the release
delay must be written from the range computed at bring-up (section 5.2)
before any candidate is used, also after every core reset, which returns it
to 64, and the range must be computed again after every link reset. A lane
without fill errors is no proof that D is inside the range. With release
1.1 a lane that reports fill errors in every crossing has a release delay
above its range.

DR-17 concerns a core reset that ends just after a vtx_bc0. The vtx_bc0 is
then ignored (section 4.2), frames 0 and 1 wait at the head of every locked
lane's buffer until the writer laps them, and release 1.0 sets
ERRORS.fill_error for every locked lane although D is legal. Release 1.1
records lane fill errors only once STATUS.counter_aligned is set. With
release 1.0, ERRORS must be cleared only once STATUS.counter_aligned is set,
and a fill error raised before that is no sign of a link fault. With both
releases the core reset returns CONTROL, RELEASE_DELAY and the thresholds
to their reset values and keeps the SRAM contents, so steps 4 to 7 of
section 5.1 are repeated after every core reset.

DR-18 concerns a lower RELEASE_DELAY written in traffic. The crossings
skipped between the two delays are never released, but each lane keeps the
first of them at its head, so it rejoins only at the third or fourth
crossing released with the new delay, and it raises a fill error if the
writer laps that frame. With releases 1.0 and 1.1, ERRORS must therefore be
cleared after a decrease, once STATUS.aligned shows every lane aligned, and
candidates are used from the fourth crossing released with the new delay
on. The top testbench shows it on release 1.1's RTL for every decrease that
it steps. ECO 2, for release 1.2, fixes it in the aligner: after a decrease
the first three crossings after the flush are not released and every lane
is aligned at the fourth without a fill error (the specification, section
8). Release 1.2 carries the fix in metal only on the top's spare cells (run
R34, signed off, and the commit titled "Release 1.2"), so from release 1.2
on no workaround is needed. Its three
new registers sit on spare flops, which are on no scan chain (section 8.5).

DR-21 concerns a RELEASE_DELAY write that the core takes at R + 52, the last
edge of the calibration gap. Its flush reaches the lanes after the last word
of frame L, so no frame is cut and each lane's sample history keeps its
slots. The fits of crossings Y to Y + SAMPLES - 2 then carry no lane flag,
although their windows join crossings from before and after the flush. With
releases 1.0 to 1.2 the candidates of those crossings must be discarded after
every RELEASE_DELAY write, so that candidates are used from crossing
Y + SAMPLES - 1 on. A CONTROL.resync write is not affected. ECO 3 clears the
history on every flush, in metal only on the lane's spare cells (run R37,
signed off), and is not yet a release.

8.5 Spare cells and later fixes
-------------------------------

From release 1.2 on, both levels hold spare cells in groups named
``spare_gNN_TYPE_K`` with one tie cell each (the specification, section
11.5): 79 groups in the lane and 560 at the top. A later fix at either level
is made in metal only by the stages that made DR-18's:

1. The new RTL goes in a patch in ``eco/`` applied after the earlier ones,
   with the reference model, the specification and a bench case that fails
   on the old RTL first. The level is synthesized from the patched copy with
   the release's settings (``make eco2-synth-top`` for the top).
2. The spare layout is dumped (``flow/eco/dump.tcl``) and
   ``scripts/eco_spares.py`` cuts the fix from the new netlist. A bus of
   registers whose next state changed together is fixed at one old net
   where that exists, at the pins where the old condition entered its logic;
   a gate behind those pins that also feeds other ends is copied onto a spare
   with the old value and those ends move onto the copy. The remaining
   changed registers are walked back against the old gates and rewired
   where they part. The new logic is mapped onto the spare types with the
   latest input last, inverters folded into the gates before them and
   NAND-NAND or NOR-NOR pairs folded into one OAI22 or AOI22, and each gate
   takes the nearest free spare; new registers take spare flops on the clock
   of the nearest register of the unit that ``--clock-unit`` names. The
   patched netlist is simulated against the new one at every register, macro
   input and port, and the script fails on any difference (``make
   eco2-patch-top-bad`` shows it failing).
3. ``flow/eco2/metal.tcl`` connects the pins and routes the touched nets in
   the router's incremental mode, with no antenna diode and the fill
   unchanged (``make eco2-route-top``). Setup is read at this stage; a path
   that misses is read through the spares that it passes, and a fix that the
   free spares cannot hold, or that no mapping on them closes, needs a
   corrected spare plan and a new all-layer spare stage.
4. The level's sign-off configuration takes ``[frozen]`` from the spare
   layout with ``base_layers``, ports, pins, pin order and outline kept, and
   goals of 0 cells added, 0 moved and a ceiling on rerouted nets of twice
   the patch's pin connections (``signoff/ctt_top_eco2.toml``). Its
   equivalence check proves the patch against the new netlist.
5. A fix in the lane rebuilds the lane's views from its fixed layout; the
   top's layout stays as it is, its last stage is run again so that its GDS
   merges the fixed lane, and the top is signed off again with the new views
   (``tools/eco3_fix.mk``, ``signoff/ctt_lane_eco3.toml`` and
   ``signoff/ctt_top_eco3.toml``).

DR-18's fix at the top (run R34, ``runs/r34_rectification.rst``) took 30
spare gates and 3 spare flops with 111 pin connections. DR-21's fix in the
lane (ECO 3, run R37) took one AND2 and two inverters with 19 pin
connections. A spare flop that a fix takes as a register stays off the scan
chains, as the plan leaves every spare flop: DR-18's ``jump_q`` and
``skip_count[1:0]`` are not scanned, so scan test does not reach them or the
logic that only they observe. Free spares after DR-18 and DR-21:

================  ===============  ===============
Type              ctt_lane         ctt_top
================  ===============  ===============
INVx1             156 of 158       1,117 of 1,120
NAND2x1           158 of 158       1,118 of 1,120
NOR2x1            158 of 158       1,118 of 1,120
AND2x2            78 of 79         545 of 560
OR2x2             79 of 79         553 of 560
AOI22x1           79 of 79         560 of 560
OAI22x1           79 of 79         559 of 560
XOR2x1, XNOR2x1   79 of 79 each    560 of 560 each
BUFx2             158 of 158       1,120 of 1,120
SDFHx1            79 of 79         557 of 560
================  ===============  ===============

8.6 Hand-off constraints
------------------------

The hand-off targets copy the constraint files of each level as they stand
in the project. Each mode file reads its sibling files from its own folder, so
the files of one level must stay together. The functional and shift files of
both levels also read ``/opt/signoff/sdc.tcl``, a file that belongs to the
sign-off command's installation and is not in the hand-off. As handed off,
these files therefore stop with an error on any other machine.

That file defines ``at_mean_arrival CLOCK``, which every budget of
section 3.5 other than the link budgets uses as its reference, and the shift
budgets of section 6 too. It returns ``-clock CLOCK -reference_pin PIN``,
where PIN is the clock pin of the register whose propagated arrival lies
nearest the mean arrival over the clock's registers. Where the clocks are
not propagated when the constraints are read, it returns ``-clock CLOCK``
alone and the budgets count from the ideal clock edge. The file propagates
them itself when ``::clock_tree_built`` is set to 1, as the block's own
timing sessions do. The chip team must do one of the following.

* Provide a file at that path, or change the ``source`` line to a file of
  its own, that defines ``at_mean_arrival`` with the same result.
* Remove the ``source`` line, replace each ``at_mean_arrival`` reference by
  ``-clock CLOCK``, and move every budget by the mean arrival of its clock.
  An input delay, maximum and minimum alike, grows by the mean arrival, and
  an output delay shrinks by it.

The mean clock arrivals at the registers that the sign-off of run R24 read
are listed below.

========  ========  =====  ===========  ===========  ===========
Level     Clock     Mode   SS           TT           FF
========  ========  =====  ===========  ===========  ===========
ctt_top   core_clk  func   455.8 ps     342.7 ps     278.4 ps
ctt_top   pclk      func   200.0 ps     151.3 ps     122.8 ps
ctt_top   scan_clk  shift  694.7 ps     532.4 ps     439.3 ps
ctt_lane  core_clk  func   211.3 ps     154.0 ps     122.0 ps
ctt_lane  scan_clk  shift  218.9 ps     159.3 ps     125.9 ps
========  ========  =====  ===========  ===========  ===========

The port drivers and loads of the constraints are the block's own
assumptions, and the chip team replaces them with its own. The timing views
of section 7.4 need none of these files.

8.7 Views and checks
--------------------

The points below limit what the hand-off views and the sign-off cover.

* The block's LEF abstract of run R24 obstructs M1 to M9, and the threshold
  implant layers, over the whole outline, the keep-out included. A placer or
  checker that reads it therefore sees the PLL overlap the block. Before the
  PLL is placed, the chip team must cut the keep-out box of section 1.3 out
  of the obstructions on M1 to M4 and the implant layers in its own copy of
  the abstract, or waive the overlap for that box alone, and then check the
  PLL against the block's GDS, where the box holds no cell and no signal
  wire.
* The timing views of both levels are extracted models. Their extraction
  leaves out the exceptions written with ``-through`` or ``-to`` (run R24),
  so the views can be tighter than the layout.
* The chain ports were signed off with 3 ns in and out, not with the
  interface specification's 5 ns (section 6).
* DRC ran the kit's deck on a sample of windows, 331 of the block's 1,652
  and 36 of the lane's 104 in run R24, and markers of the rules that stock
  blocks break too are not judged. The SRAMs are black boxes in DRC and LVS.
  The kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted.
* The check of the netlists against the RTL compares the functional mode
  only (scan_en at 0) and is not a full proof. In run R24, 320 of 26,959
  compare points at the top and 927 of 25,243 in the lane rest on 20,000
  random cycles.
* The sign-off command judged the antenna and fault checks not applicable
  at both levels in run R24, because the kit has no antenna rules and no
  fault is listed. Capture is not a signed-off mode, and no test patterns
  were made.
* The shift simulation runs the netlists without delays.
