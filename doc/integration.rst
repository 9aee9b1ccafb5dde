=============================
Yaounde-CTT integration notes
=============================

.. figures: run R19

Yaounde-CTT is one hard block, ``ctt_top``, and the trigger ASIC carries
two of them. Each block holds its eight lanes (``u_lane0`` to ``u_lane7``)
and its 13 SRAMs. The link PHYs abut the north and south edges over their lanes, the
PLL sits in a keep-out at the middle of the south edge, the vertex, APB and
test ports face west and the candidate ports face east. The layout figures
below are those of run R19, the whole sign-off of both levels at commit
54e582a.

1 Placement
===========

1.1 Outline
-----------

The block outline is derived from the routed lane. The south edge is the
wider one, because it carries two pairs of mirrored lanes with the PLL
keep-out between them. The die width of run R19 is derived as below.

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
number of 0.27 um rows. The die height of run R19 is derived as below.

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
126.684 x 77.76 um in run R19. The specification's first estimate was about
545 x 248 um, from a lane planned at 110 x 65.88 um (the specification,
section 11).

1.2 Lanes and link edges
------------------------

The lanes are placed as listed below (run R19). Origins are the lower left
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
R19. No cell of the block is placed in it, and signal routing is blocked on
M1 to M7. Only the supply straps run over it.

The core_clk pin is the PLL pin. It stands on the south edge at
x = 263.532 um on M5, in the 3 um between lane 5 and the keep-out, where the
core_clk trunk turns north (run R19). core_rst_n stands beside it at
x = 263.628 um.

1.4 Pins by edge
----------------

The pins are placed by edge as listed below, with the counts and layers of
run R19.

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
M5 straps. The straps are listed below. The pitch is that between two
straps of one rail.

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
points over the pad's height. The lattice of run R19 is listed below, in
block coordinates.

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

The specification's static IR-drop limit is 3% per rail, shared between the
levels because their drops add (the specification, section 13). The lane's
own analysis is fed where the top's M7 straps cross its M6 pins, so no part
of the grid falls outside both shares. The shares and the drops of run R19
are listed below.

=====  ==============================  ==========  ==========  ============
Level  Share (specification's limit)   VDD drop    VSS drop    Worst at
=====  ==============================  ==========  ==========  ============
lane   1.0%                            0.82%       0.51%
top    2.0%                            1.78%       1.82%       u_lane6
total  3.0%                            2.60%       2.33%
=====  ==============================  ==========  ==========  ============

The power estimate of run R19 is 248.9 mW for the block and 18.6 mW for one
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
the tree is listed below. Insertion is measured at SS with the 5% late
derate, and at FF.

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
lanes and SRAM clock pins included, are listed below (run R19).

===============================  ======================  ===========  ==========
Figure                           Specification's limit   SS, derated  FF
===============================  ======================  ===========  ==========
insertion from the core_clk pin  600 ps                  590.0 ps     358.7 ps
skew                             100 ps                  106.5 ps     61.4 ps
===============================  ======================  ===========  ==========

The skew at SS misses the specification's limit (section 8.3). The block's
timing views carry the insertion in their arcs from the core_clk pin.

3.3 Link clocks
---------------

Each rx clock has its own compact tree in its lane's outer part. Its
figures, taken from the lane's rx_clk pin, are listed below (run R19, worst
lane).

=========  ======================  ===========  ==========
Figure     Specification's limit   SS, derated  FF
=========  ======================  ===========  ==========
insertion  350 ps                  281.6 ps     153.9 ps
skew       80 ps                   32.6 ps      16.6 ps
=========  ======================  ===========  ==========

The PHY launches its data on the clock that it forwards, so the link budgets
count from the rx_clk pin and not from the clock's arrival at the registers.
rx_data k and rx_valid k must change no earlier than 50 ps and settle no
later than 624 ps after the edge of rx_clk k at the block's pin. Any
difference in wire delay between rx_clk k and its data on the way from the
PHY counts against these budgets.

3.4 Port budgets
----------------

The port budgets of the functional mode are listed below, as input and
output delays in the clock's own domain (the interface specification,
section 2). Every budget other than the link budgets counts from the mean
clock arrival at the block's port registers.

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

3.5 Modes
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
own clock. The domain reset is asserted at the second clock edge after the
port reset falls, and released at the fourth edge after it rises, or the
fifth when the first synchronizer stage resolves late. The logic resets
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

``ceil(max T_k) + 6  <=  D  <=  floor(min T_k) + 55``

With lanes offset by 24 words (42 core cycles) and up to one rx period of
phase between them, the range is about five values wide, so D must be set
from the measured T_k. RELEASE_DELAY accepts 32 to 511, resets to 64, and
answers PSLVERR to a value below 32. Every value inside the range gives the
same candidates, at a latency of D + 132 core cycles from the start of a
crossing. The block does not report T_k.

A new value is applied in the calibration gap. It flushes every lane and
restarts the releases, and crossings between the last old release and the
first new one give no candidate slot. Each lane rejoins at the first or
second crossing released with the new delay, and its fits carry the lane
flag until its history is valid again. The phase of each rx clock moves at
every link reset (the specification, section 2.1), so T_k can change after a
link reset, and the range must hold for the new values.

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
ERRORS     [15:8]   fill_error       bit 8 + k, lane k fill error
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
above the range   fill error on a true overwrite                    ERRORS.fill_error set
below the range   frame at the head too late, lane stays OUT        STATUS.aligned clear
================  ================================================  ======================

A link that drifts against core_clk raises fill errors too, and a bad CRC,
a wrong crossing number or a wrong tower raises frame_error.

6 Scan
======

The block has 36 scan chains. Chains 4k to 4k + 3 run through lane k alone,
and chains 32 to 35 hold the top's own scan flops. Every chain port stands
on the west edge. Chains are ordered by clock tree, and a lockup latch is
placed wherever a chain passes to another tree. The latch opens while its
clock is low, so it adds no shift cycle. Synchronizer and reset-synchronizer
flops stay out of every chain, and every clock gate opens on scan_en. The
chains of the final netlists of run R19 are listed below.

=============  ==========  ==============  ==============
Chains         Scan flops  Lockup latches  Inversion
=============  ==========  ==============  ==============
4k to 4k + 2   2093 each   none            inverting
4k + 3         2093        2               inverting
32 and 34      1686 each   none            non-inverting
33             1687        none            inverting
35             1687        2               inverting
=============  ==========  ==============  ==============

Chain n runs from scan_in[n] to scan_out[n]. The lockup latches of chain
4k + 3 sit where the chain passes from lane k's core_clk tree to its rx tree
and back, and those of chain 35 where it passes from the core tree to the
APB tree and back. Each lane keeps 22 flops and
the top 14 out of the chains (run R19). The longest chain takes 2093
scan_clk cycles to load.

In shift mode scan_mode and scan_en are 1, the functional clocks are held
low (section 3.5) and scan_clk reaches every scan register through the clock
muxes at 10 ns. The shift-mode constraints give every data port, the chain
ports included, 3 ns in and out against scan_clk, and the block was signed
off with them. The shift simulation of run R19 passed on all 36 chains of
the final block netlist and on the 4 chains of the final lane netlist.

7 Sign-off
==========

7.1 Levels
----------

Each level is signed off by the sign-off command, lane first, in both modes
at the SS, TT and FF corners. The lane is signed off alone, with its own
clock-domain crossings, port budgets and IR analysis. The top is signed off
with the eight lanes read through their timing views, LEF and GDS, so no
path inside a lane is timed again at the top. The results of run R19 are
listed below.

===========================  ==================  ==================
Figure                       ctt_lane            ctt_top
===========================  ==================  ==================
checks passed                27                  30
setup slack, func, SS        +40.9 ps            +9.1 ps
hold slack, func, FF         +13.8 ps            +18.5 ps
hold slack, shift, FF        +10.4 ps            +17.7 ps
static IR drop, worst rail   0.82%               1.82%
DRC, router violations       0, 0                0, 0
===========================  ==================  ==================

7.2 Flat cross-check
--------------------

The project's own timing scripts read the top flat, with the eight lane
netlists and the lane parasitics under each lane instance, and repeat the
lane's crossing exceptions under every lane. Flat timing and the clock
targets are measured there, and their results of run R19 are listed below.

========================  ==============================  ==============================  ===========
Flat top                  SS                              FF                              Result
========================  ==============================  ==============================  ===========
timing, func              setup -2.0 ps, hold +43.3 ps    setup +211.8 ps, hold +13.8 ps  miss at SS
timing, shift             setup +347.8 ps, hold +29.6 ps  setup +472.9 ps, hold +10.4 ps  pass
core_clk skew             106.5 ps                        61.4 ps                         miss at SS
========================  ==============================  ==============================  ===========

7.3 Commands
------------

The whole sign-off of both levels and the collection of the hand-off views
are run as below.

::

    make signoff
    make handoff

``make signoff`` builds both levels to GDS and their views, regenerates the
supply feed points, runs the sign-off command at each level and then the own
scripts. One level alone is signed off with ``make signoff-lane`` or
``make signoff-top``, which run ``signoff run signoff/ctt_lane.toml`` and
``signoff run signoff/ctt_top.toml``.

7.4 Hand-off views
------------------

``make handoff`` collects the views of each level in its own folder under
``build/handoff/``, as listed below, and a manifest with the size and
SHA-256 of every file, the commit and the run name.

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
                                        loads and scan exceptions they read
======================================  =========================================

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

The power of section 2.3 is an estimate of run R19, with the activity of the
workload bench and the specification's fixed SRAM powers. The IR drops rest
on that power and on the bump positions of section 2.2.

8.3 Open items
--------------

.. pending: one row for each key of signoff/pending

The items below stand open in the sign-off pending list, one row for each
of its keys. Each misses a target on the signed-off layouts, and the
sign-off command passes both levels with them.

=================  ===========================================================================
Key                Item
=================  ===========================================================================
gray_buses_rx      The block has eight Gray buses, all into core_clk, not the plan's sixteen.
                   The write side never stalls, so the read pointer does not cross (the
                   specification, section 4.1). All eight meet their targets (run R19).
core_clk_skew      The core_clk skew over the flat block is 106.5 ps at SS against the
                   specification's 100 ps (run R19). The latest pin is the clock of the outer
                   calibration SRAM u_cal5 at 590.0 ps. An earlier SRAM clock costs setup on
                   the calibration rows to the outer SRAMs (run R11).
flat_setup         Flat timing misses setup by 2.0 ps at SS in the functional mode on two
                   vertex inputs into u_aligner (run R19). Read flat, their budget counts from
                   the mean arrival over every core_clk register, lanes included, which lies
                   later than that of the top's own registers. The top's own sign-off meets the
                   same budget by 9.1 ps.
=================  ===========================================================================

8.4 Views and checks
--------------------

The points below limit what the hand-off views and the sign-off cover.

* The block's LEF abstract of run R19 obstructs M1 to M9 over the whole
  outline, the keep-out included, so the abstract does not show the
  keep-out as free.
* The timing views of both levels are extracted models. Their extraction
  leaves out the exceptions written with ``-through`` or ``-to`` (run R19),
  so the views can be tighter than the layout.
* The mode constraints take their port references from a helper of the
  sign-off command, which the hand-off views do not contain.
* The interface specification gives the scan ports 5 ns in and out in shift
  mode, and the block was signed off with 3 ns.
* The sign-off command judged the antenna and fault checks not applicable
  at both levels in run R19. Capture is not a signed-off mode, and no test
  patterns were made.
* The shift simulation runs the netlists without delays.
