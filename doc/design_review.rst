=========================
Yaounde-CTT design review
=========================

The plan was reviewed before design work by working concrete cases through it.
Each finding below was shown with a failing case, and the plan was fixed before
the specification was written. Lane testbench runs are marked "lane" and top
testbench runs "top". The State column gives the state after the runs R14
(lane) and R19 (both levels, ``make signoff``): "passes" where every test and
run named in the row has run and passed, "partly" where some of them have,
and "planned" where none has run yet. DR-3 and DR-7 are partly met because the
flat clock targets and flat timing of R19 miss the core_clk skew by 6.5 ps and
setup on two vertex inputs by 2.0 ps (README, open items).

1 Findings on the plan
======================

The findings of the first review and their fixes are listed below.

+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| ID    | Failing case                         | Severity | Fix                                | Covered by                           | State   |
+=======+======================================+==========+====================================+======================================+=========+
| DR-1  | The history took the new frame at    | medium   | Calibration reads moved to R+26+i  | lane ``test=fit``, with a step in    | passes  |
|       | R+28, the edge at which the first    |          | and the fit input register to      | the samples between crossings and an |         |
|       | crystal's fit started. The first     |          | R+29+i, one cycle after the shift  | assertion on the 4-cycle calibration |         |
|       | fitted crystal of every crossing, 8  |          | and still three cycles after the   | bound. top ``test=workload``.        |         |
|       | of 200, was then fitted from         |          | read.                              |                                      |         |
|       | crossings X-4 to X-1 and disagreed   |          |                                    |                                      |         |
|       | with the model.                      |          |                                    |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-2  | A calibration swap on a crossing     | medium   | Swaps, shadow-row commits and      | top ``test=apb_traffic``,            | passes  |
|       | boundary fell inside the reads of    |          | every setting that the trigger     | model-exact output around each swap. |         |
|       | one crossing, which run from R+26 to |          | path reads take effect only in the |                                      |         |
|       | R+50 while the next release is at    |          | idle gap R+51 to R+53.             |                                      |         |
|       | R+28. One crossing could be fitted   |          |                                    |                                      |         |
|       | with both halves.                    |          |                                    |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-3  | A core_clk split of 380 ps at the    | high     | Budgets of 330 ps to the lane pins | ``scripts/clock_targets.tcl`` over   | partly  |
|       | top and 200 ps in the lane left 20   |          | and 230 ps in the lane (560 ps,    | every core_clk register of top and   |         |
|       | ps. The 5% late derate at SS gives   |          | 588 ps derated). Trunk and spine   | lanes, flat, SS derated and FF.      |         |
|       | about 609 ps, a plain lane tree      |          | on M6 and M7 with a double-width,  | ``scripts/flat_timing.tcl``.         |         |
|       | alone takes about 217 ps, and the    |          | double-spacing rule and repeaters  |                                      |         |
|       | path from the root to lane 7's pin   |          | about 150 um apart. Insertion      |                                      |         |
|       | is about 417 um.                     |          | measured at SS with the derate,    |                                      |         |
|       |                                      |          | and at FF.                         |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-4  | At FF the registers driving the      | medium   | SRAM clock pins taken 10 ps ahead  | ``signoff timing``, hold at FF in    | passes  |
|       | SRAMs have 45 to 54 ps               |          | of the mean register arrival, as   | func mode. Hold-cell count recorded  |         |
|       | clock-to-output, early-derated,      |          | 35 ps cost setup at the outer      | in runs/.                            |         |
|       | against the macros' 55 ps derated    |          | SRAMs (R11), inside the 100 ps     |                                      |         |
|       | hold and 8 ps uncertainty. Up to     |          | skew budget. Hold cells make up    |                                      |         |
|       | about 1,760 SRAM inputs failed hold  |          | the rest, counted in the top.      |                                      |         |
|       | by 4 to 17 ps.                       |          |                                    |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-5  | After a missing or bad frame the     | high     | The history shifts at every        | lane ``test=link_reset``,            | passes  |
|       | history lost its order. A link reset |          | crossing with a valid bit a slot.  | ``test=crc`` and ``test=lock``,      |         |
|       | over crossings 100 to 140 had the    |          | A bad CRC, a wrong crossing number | model-exact for the SAMPLES          |         |
|       | lane fit crossing 140 from the       |          | or a lane out of alignment clears  | crossings after. top                 |         |
|       | samples of 97, 98, 99 and 140        |          | the slot, and fits report zero     | ``test=resets``.                     |         |
|       | without a flag, which can give false |          | energy with the lane flag until    |                                      |         |
|       | late candidates. A CRC error         |          | every slot is valid.               |                                      |         |
|       | repeated the window of X-1 under X.  |          |                                    |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-6  | With the trigger settings in pclk    | medium   | Trigger settings live in core_clk  | top ``test=resets`` and              | passes  |
|       | registers, presetn alone or a write  |          | registers written through the      | ``test=apb_traffic``, with presetn   |         |
|       | in traffic changed multi-bit fields  |          | handshake, reset by the core reset | alone in traffic, writes in traffic, |         |
|       | such as the release delay or the     |          | only and applied in the gap.       | core reset during a pending access   |         |
|       | active half in any core cycle. The   |          | presetn resets the APB side alone. | and the first access after each      |         |
|       | aligner could release at a wrong     |          | After either reset a pending       | reset.                               |         |
|       | count and a crossing could mix two   |          | access ends with PSLVERR and both  |                                      |         |
|       | settings.                            |          | sides return to idle.              |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-7  | The buffer storage read, 1,120       | medium   | Listed as a crossing with held     | ``signoff crossings`` and the        | partly  |
|       | rx_clk registers through a 32-way    |          | data, bounded by set_max_delay     | constrained checks at the lane.      |         |
|       | mux into core_clk, was missing from  |          | below the write pointer's          | ``scripts/flat_timing.tcl``.         |         |
|       | the crossings. Left synchronous it   |          | synchronizer latency, with no hold |                                      |         |
|       | is timed across unrelated edges and  |          | check.                             |                                      |         |
|       | padded by hold repair.               |          |                                    |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-8  | A 30-cycle cluster read window       | medium   | Cluster reads in a fixed 24-cycle  | top ``test=workload`` with eight     | passes  |
|       | overlapped the next crossing's reads |          | slot, now R+85 to R+108, which     | seeds in every crossing back to      |         |
|       | on the one read port of each map     |          | ends before the next crossing's    | back. top ``test=seeds``.            |         |
|       | SRAM.                                |          | slot at R+113 and before crossing  |                                      |         |
|       |                                      |          | X+2 writes the same bank at R+111. |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-9  | Lane scan ports on the outer edge,   | medium   | Lane scan ports on the inner edge, | ``scripts/check_floorplan.tcl`` for  | passes  |
|       | where the PHYs abut, could not be    |          | and every top scan port on the     | pin sides and chains. The scan shift |         |
|       | reached at chip level.               |          | west edge.                         | simulation through every chain.      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-10 | With the rx_data capture registers   | medium   | The capture registers take an      | ``signoff timing``, hold at FF on    | passes  |
|       | next to their pins, the data path    |          | early branch of the rx tree.       | the link ports. Hold cells per lane  |         |
|       | was short, and the 50 ps minimum     |          |                                    | recorded in runs/.                   |         |
|       | input delay against the rx insertion |          |                                    |                                      |         |
|       | needed about three delay cells a     |          |                                    |                                      |         |
|       | bit.                                 |          |                                    |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-11 | A later vtx_bc0 that disagreed with  | medium   | The first vtx_bc0 after a core     | top ``test=vertex``, with missing,   | passes  |
|       | the counter would have moved every   |          | reset aligns the counter, which    | late and wrong vtx_bc0 and the       |         |
|       | release and output slot at once, so  |          | then runs free. A disagreeing      | counter wrap at the orbit end.       |         |
|       | one bad vertex word cost every lane  |          | vtx_bc0 only sets a status flag.   |                                      |         |
|       | its alignment.                       |          |                                    |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-12 | A core reset alone that reset only   | medium   | A core reset flushes both sides of | top ``test=resets``, core reset      | passes  |
|       | the read pointer left a buffer state |          | every buffer. The write side holds | alone in traffic and at minimum      |         |
|       | that cannot occur in operation, such |          | its pointer at 0 while it sees the | length in each cycle of a transfer   |         |
|       | as write pointer 45 against read     |          | core reset, so the pointers        | between clocks.                      |         |
|       | pointer 0.                           |          | restart together.                  | ``model/murphi/link_protocol.m``.    |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-13 | At 24 words of skew the earliest     | medium   | The legal release-delay range is   | top ``test=deskew_min`` and          | passes  |
|       | lane holds about 28 of its 32        |          | derived and given in the           | ``test=deskew_max``, offsets of 0    |         |
|       | entries at release, and the write    |          | specification, and the fill error  | and 24 words at the worst phases and |         |
|       | side's synchronized view reaches 32  |          | is raised on a true overwrite      | at both ends of the range. lane      |         |
|       | a few cycles above the least delay,  |          | only, found from the lap bit of    | ``test=overwrite``.                  |         |
|       | which raised a false fill error.     |          | the popped entry.                  | ``model/murphi/buffer_pipeline.m``.  |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-14 | Feeding the lane's IR analysis at    | low      | The lane's analysis is fed at the  | ``signoff ir`` at both levels with   | passes  |
|       | all its pins left the M6 segments    |          | points where the top's M7 straps   | the stated sources.                  |         |
|       | between the top's M7 straps in       |          | cross its M6 pins.                 |                                      |         |
|       | neither share.                       |          |                                    |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+

2 Second review
===============

A second review of the specified plan worked four further cases through it.
They are listed below with what the design does about each.

+------+----------------------------------------------+----------------------------------------------+--------------------------+---------+
| Case | Failing case                                 | What the design does                         | Covered by               | State   |
+======+==============================================+==============================================+==========================+=========+
| 1    | The calibration gap is not idle for every    | Both thresholds are sampled once per         | top ``test=apb_traffic`` | passes  |
|      | setting. A threshold changed in mid-crossing | crossing at its first map write and carried  |                          |         |
|      | could split the crossing's seeds between two | with it. u_exp is written only in a cycle    |                          |         |
|      | values, a write to u_exp could meet a        | without a comparison read. A release-delay   |                          |         |
|      | comparison read, and a release-delay change  | change is applied in the gap with every lane |                          |         |
|      | could move releases while crossings are in   | flushed, and the lanes rejoin at the next    |                          |         |
|      | flight.                                      | releases.                                    |                          |         |
+------+----------------------------------------------+----------------------------------------------+--------------------------+---------+
| 2    | Two neighbours with equal energies could     | Equal energies are broken by crystal index,  | top ``test=seeds``       | passes  |
|      | both, or neither, be seeds, and the order of | the lower index winning. Seeds are ordered   |                          |         |
|      | seeds, and so which eight are kept, was not  | by confirmation step, then tower, then       |                          |         |
|      | defined.                                     | index.                                       |                          |         |
+------+----------------------------------------------+----------------------------------------------+--------------------------+---------+
| 3    | presetn during a configuration write could   | The held address, data and write flag are    | top ``test=apb_traffic`` | passes  |
|      | clear the held address or data while the     | outside presetn. The core copies them when   | and ``test=resets``      |         |
|      | core side was still copying them.            | it sees the request, and no new request      |                          |         |
|      |                                              | starts before the core side is idle again.   |                          |         |
+------+----------------------------------------------+----------------------------------------------+--------------------------+---------+
| 4    | A reset asserted asynchronously drove logic  | Each reset synchronizer is followed by two   | top ``test=resets``.     | passes  |
|      | that resets synchronously, so its assertion  | flops without reset, so the assertion also   | ``signoff timing``, now  |         |
|      | reached that logic between clock edges and   | arrives on a clock edge.                     | that the reset launches  |         |
|      | could not be timed.                          |                                              | from a clock edge.       |         |
+------+----------------------------------------------+----------------------------------------------+--------------------------+---------+

3 Changes to the plan made in design
====================================

The design departs from the reviewed plan in the points below. Each keeps the
plan's function and was held against the findings above.

+-------------------------------+-----------------------------------------------------------------------+
| Change                        | Reason                                                                |
+===============================+=======================================================================+
| Buffer entries of 35 bits,    | The lap bit lets the read side find a true overwrite (DR-13) without  |
| with a lap bit                | any view of the read pointer on the write side.                       |
+-------------------------------+-----------------------------------------------------------------------+
| Only the write pointer        | The write side never stalls, so it needs no copy of the read pointer. |
| crosses, one Gray bus a lane  | The block has eight Gray buses, not sixteen, and the Gray targets     |
|                               | apply to those eight.                                                 |
+-------------------------------+-----------------------------------------------------------------------+
| Map word of energy and time   | A crystal with the lane or small-amplitude flag is written with       |
| only                          | energy 0 and time 0, so it adds nothing to a cluster without a        |
|                               | separate validity bit.                                                |
+-------------------------------+-----------------------------------------------------------------------+
| Schedule four cycles later    | The lane's fit takes 25 cycles from its calibration port, so map      |
| from the map writes on        | writes start at R+55 and the cluster slot is R+85 to R+108. The slot  |
|                               | still ends before the next slot and before X+2 writes the bank.       |
+-------------------------------+-----------------------------------------------------------------------+
| SAMPLES set to 5              | The first synthesis gave 30,562 lane cells at 5, nearest the planned  |
|                               | 30,000 (section 1.1 of the specification).                            |
+-------------------------------+-----------------------------------------------------------------------+
| SRAM clock lead of 30 ps, not | The lead is bounded by the 100 ps skew over the flat block, derived   |
| about 50 ps, and one staging  | in the specification, section 12. With a 35 ps lead the single        |
| row for each column of two    | staging row missed setup at the outer SRAMs by 110.8 ps (R11), so     |
| calibration SRAMs             | each column of two SRAMs has its own copy of the row (R20).           |
+-------------------------------+-----------------------------------------------------------------------+
| Capture branch 40 ps ahead of | At the root the branch put the rx skew at 148 ps against 80 ps (R06). |
| the rx registers, not at the  | 40 ps ahead it is 32 ps (R14), and the link inputs take about 8.7     |
| tree root                     | hold cells a bit, more than the few that DR-10 aimed at.              |
+-------------------------------+-----------------------------------------------------------------------+
| Top grid of M8 and M9 at 2 um | Fed at the bumps, the planned mesh dropped 8.9% (R15). The kit's      |
| every 10 um, M5 every 1.35 um | widest M8 and M9 straps and a denser M5 brought the top to 1.8%       |
|                               | (R18).                                                                |
+-------------------------------+-----------------------------------------------------------------------+

4 Review of the buffer's pointer crossing
=========================================

The block crosses only the write pointer of each lane (eight Gray buses),
where the requirements' list of risks counts sixteen. This change was
reviewed like the plan: a review that had no part in the buffer's design
took the requirements and the specification's sections on the buffer, the
release, resets and crossings, and stepped the cases below cycle by cycle
with the specification's rules and figures. It did not read the RTL or the
testbenches.

===================================  ============================================  ========
Case                                 Outcome                                       Fault
===================================  ============================================  ========
Overwrite, D - T from 54 to 60       Correct up to 56.75. From 56.75 to 57.45 a    DR-16
                                     word can be replaced up to 0.69 cycles
                                     before its capture, and a bitwise mix with
                                     an old lap bit passes as good data.
Underflow, D - T from 3 to 7         The lane stays out of alignment, word 0 is    none
                                     always the first word to be late.
Link reset in traffic                The core side is out of alignment before      none
                                     the pointer's jump to 0 can be seen.
Core reset in traffic                Both pointers restart from an empty buffer.   none
Core reset ending just after         Frames 0 and 1 wait at the head until the     DR-17
vtx_bc0                              writer laps them, which sets every locked
                                     lane's fill error with a legal D.
Deskew at 0 and 24 words             At least 47 and 5 legal values, one release   none
                                     for all lanes.
Both ends of the legal range         Head slack at least 0 cycles at the low end,  none
                                     replacement at least 1.75 cycles after
                                     capture at the high end.
===================================  ============================================  ========

The findings are listed below.

+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| ID    | Failing case                         | Severity | Fix                                | Covered by                           | State   |
+=======+======================================+==========+====================================+======================================+=========+
| DR-16 | T = 19.9 and RELEASE_DELAY = 77,     | medium   | None yet. A read-pointer crossing  | Not covered: a zero-delay RTL run    | fixed   |
|       | three values above the legal top of  |          | would close the band, but its      | cannot mix old and new bits. The     | in 1.1  |
|       | 74, with storage read delays of 500  |          | full flag, late by the pointer's   | lane's ``test=overwrite`` covers the |         |
|       | ps on the lap bit and 200 ps on the  |          | synchronizer, fires from D - T of  | fill error above the band.           |         |
|       | data bits, inside the 600 ps bound.  |          | about 52, inside the legal range,  |                                      |         |
|       | Words 0, 4, 8 and 12 are captured    |          | and narrows the range at 24 words  |                                      |         |
|       | half new with the old lap bit, and   |          | of skew from 5 values to 3, so it  |                                      |         |
|       | six crystals a crossing are fitted   |          | was not added. The fix proposed is |                                      |         |
|       | from wrong samples with no fill      |          | a check at the release that takes  |                                      |         |
|       | error. Reached with D above the      |          | the lane out of alignment with a   |                                      |         |
|       | range, the reset value 64 with T     |          | fill error when the synchronized   |                                      |         |
|       | from 6.56 to 7.27, or a link         |          | write pointer shows the buffer     |                                      |         |
|       | drifting early.                      |          | full, using the existing bus.      |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-17 | A core reset ends just after a       | low      | None yet. Proposed: hold no frame  | Not covered.                         | fixed   |
|       | vtx_bc0, which is ignored. Frames 0  |          | at the head, or raise no fill      |                                      | in 1.1  |
|       | and 1 wait at the head, are lapped   |          | error for it, while the crossing   |                                      |         |
|       | and set ERRORS.fill_error of every   |          | counter is not aligned.            |                                      |         |
|       | locked lane although D is legal.     |          |                                    |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+

Both findings are fixed in release 1.1 by ECO 1 (section 5), and the Fix
and Covered by columns above give release 1.0's state. Neither finding is
fixed by a read-pointer crossing without a failing case of its own inside
the legal range, so the block keeps eight Gray buses, one
for each lane's write pointer, and the clock targets judge that count. The
review did not model the difference between the rx and core clock
insertions at the crossing, which moves the edges of the DR-16 band by up
to about 0.2 cycles, and it did not step aln_flush, a RELEASE_DELAY change,
CONTROL.resync, both resets together or a loss of lock in traffic.

5 Review of ECO 1
=================

Release 1.1 closes DR-16 and DR-17 by ECO 1 (the specification, sections
4.1, 4.2 and 4.4). A review that had no part in the change took the
requirements and the changed sections of the specification and the
interface document, and stepped the cases below cycle by cycle with the
specification's rules and figures, with the pointer offset d over its range
and early and late resolution of the first synchronizer stage. It did not
read the RTL, the patches or the testbenches.

=========================================  ==============================================  ========
Case                                       Outcome                                         Fault
=========================================  ==============================================  ========
D - T from 54 to 60 in steps of 0.05,      No check below 54.55. From 54.55 to 55.60 the   none
d from -0.20 to +0.875                     check depends on d, and every frame that
                                           passes has a capture margin of 1.15 cycles or
                                           more. From 55.65 up no frame is good.
T = 19.9 with RELEASE_DELAY = 77           The check fires in every crossing, the lane is  none
                                           out before the strobe of word 4.
Both ends of the legal range at offsets    No fill error, underflow or lane out in 10,240  none
of 0 and 24 words, 32 phases, ten values   runs. At least 4 values at 24 words, 46 at 0.
of d
D = 64 with T from 6.56 to 7.27            The check fires in every crossing.              none
Link reset moving T by up to 1.75 cycles   No mixed word can pass. The specification's     DR-19
                                           rule for a lane outside its new range was
                                           wrong in both directions.
Core reset ending just after vtx_bc0       Fill errors before V only, none recorded, no    none
                                           frame lost from crossing 0 on.
RELEASE_DELAY increase, CONTROL.resync     Aligned at the first new release.               none
RELEASE_DELAY decrease                     Rejoin at the third or fourth new release,      DR-18
                                           fill error when the kept frame is lapped.
Both resets together                       Reasoned, not stepped.                          none
Other documents                            The integration notes, section 17 of the        DR-20
                                           specification, the README and this review
                                           still gave release 1.0's rules.
=========================================  ==============================================  ========

The findings and the state of DR-16 and DR-17 are listed below. The tests
named are the release 1.1 runs of the testbench description, section 6.

+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| ID    | Failing case                         | Severity | Fix                                | Covered by                           | State   |
+=======+======================================+==========+====================================+======================================+=========+
| DR-16 | As in section 4.                     | medium   | ECO 1: a fill error when stream    | lane ``replaced``,                   | fixed   |
|       |                                      |          | word 32 is seen by R + 4, and the  | ``replaced_review``,                 | in 1.1  |
|       |                                      |          | legal range ends at                | ``replaced_reset``, ``phase_move``,  |         |
|       |                                      |          | floor(min T_k) + 54. No check of   | ``overwrite``, top ``replaced``. The |         |
|       |                                      |          | the synchronized pointer keeps     | points from 55.75 to 56.75 fail on   |         |
|       |                                      |          | release 1.0's top value            | release 1.0. The pipeline model and  |         |
|       |                                      |          | (specification, section 4.4).      | the reference model's tests.         |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-17 | As in section 4.                     | low      | ECO 1: ERRORS records lane fill    | top ``bc0_missed``, which fails on   | fixed   |
|       |                                      |          | errors only once the crossing      | release 1.0.                         | in 1.1  |
|       |                                      |          | counter is aligned (top).          |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-18 | T = 20.0 and D from 74 to 55: frame  | low      | ECO 2 (section 6): after a         | top ``delay_change`` (12 runs),      | fixed   |
|       | 6 is skipped but kept at the head,   |          | decrease the first three crossings | which fails every decrease on        | in 1.2  |
|       | lapped by frame 8 at 245.75, and     |          | after the flush are not released,  | release 1.1 and passes on ECO 2's    |         |
|       | pops at 248 and 249 set the fill     |          | and aln_crossing follows every     | RTL and netlists (R34).              |         |
|       | error although both delays are       |          | crossing that the release counter  |                                      |         |
|       | legal. The lane rejoins at the third |          | reaches (specification, section    |                                      |         |
|       | new release. Shared by release 1.0.  |          | 8).                                |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-19 | T moves from 20.0 to 19.5 with D =   | low      | The specification now says that    | lane ``phase_move`` (54.0 to 54.3:   | fixed   |
|       | 74: above the new range, yet no fill |          | such a lane may take a fill error  | no error, model-exact).              | in 1.1  |
|       | error and correct frames, against    |          | or stay out, that a frame that     |                                      |         |
|       | the rule that every crossing takes   |          | passes is correct, and gives a     |                                      |         |
|       | one.                                 |          | range that survives a move of one  |                                      |         |
|       |                                      |          | rx period.                         |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| DR-20 | Integration notes, section 5.2: with | medium   | The integration notes, the         | none (documents)                     | fixed   |
|       | min T_k = 20.0 the notes give D =    |          | specification's section 17, the    |                                      | in 1.1  |
|       | 75, where the check can fire in      |          | README and this review now give    |                                      |         |
|       | every crossing.                      |          | release 1.1's rules.               |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+

The review's own figures for d are -0.202 and +0.875 cycles, so its
thresholds are 54.548 and 55.625. It found that the top of the range gives
up a value that the check itself keeps when the fraction of min T_k is
above about 0.46 (floor(min T_k + 0.54) + 54 would keep it), which is an
option and not a fault. It did not step words 1 to 15 at the low end,
bitwise mixing in a capture, loss of lock in traffic, a drifting link, the
race between a link reset and the pointer's return to 0, or a delay change
other than at crossing 4, and it stepped DR-17 with an orbit of 8 crossings.
The testbenches show the DR-16 band itself only from 55.75 to 56.75, because
a simulation without delays cannot mix old and new bits; from 56.75 up the
lap bit catches the replacement in both releases.

6 Review of ECO 2
=================

ECO 2 fixes DR-18 in the top's aligner (the specification, sections 4.3 and
8). A review that had no part in the change took the requirements, the
changed sections and the patched RTL, and ran its own zero-delay RTL bench
in Verilator: the patched aligner, all eight lanes, link models at exactly
16/28 of the core clock and the register file's gap timing. The bench
reproduced DR-18 on release 1.1, where all 2,709 decreases at T = 20.3
failed. It ran on the first form of the fix, which gated the release with the
skip count. The final form holds the release age at 0 instead, so that the
release itself keeps release 1.1's logic, and it was run on a subset: 13,088
of the sweep's cases, the 280 phase cases and the k-induction proof, all
passing. It found no functional fault. After every legal write that the
register interface can produce, every locked lane was ALIGNED at the first
new release without a fill error.

=========================================  ==============================================  ========
Case                                       Outcome                                         Fault
=========================================  ==============================================  ========
Every pair of legal D at eight values of   Aligned at Y, no fill error, good frames from   none
T and all three gap edges (48,762 runs),   Y on.
decreases by 1 and by 48, increases and
the current value
Lanes 0 to 24 words apart (1,018 runs)     As above.                                       none
Write at every phase of the crossing       As above.                                       none
(280 runs), orbit wrap (8 runs)
Write while a lane is OUT, link reset in   The reset lane rejoins later without a fill     none
the same crossing (605 runs)               error.
Core reset around a write and inside the   As above, one orbit of resets.                  none
skipped crossings (378 runs)
Two writes within 28 cycles, resync with   Not reachable through the register interface,   none
a write                                    whose writes lie at least 67 cycles apart.
                                           Forced (1,089 runs): aligned at the first
                                           release after the last flush.
Release 1.1's behaviour outside a write    Proved by k-induction: without a delay          none
                                           restart the release and skip logic equal
                                           release 1.1's. Lockstep runs of resync, core
                                           reset and link reset gave equal logs.
Increase of 28 or more                     The first text of section 8 named a crossing    fixed
                                           already released.
The 75-cycle figure of section 8           It bounds the catch-up with the writer, not     fixed
                                           the arrival of word 0 of frame Y (F + 94 in
                                           one case, release at F + 96).
Frame error of the crossing cut off        A write taken at R + 52 flushes after word 15,  fixed
                                           so that frame is good.
Write taken at V to V + 2                  The gap is open before crossing 0, and the      fixed
                                           write only sets the first release's delay.
Other documents                            The integration notes, this review and the      fixed
                                           README still gave release 1.1's behaviour.
=========================================  ==============================================  ========

The four text faults were fixed in the specification, the integration notes,
this review and the README. The review did not run gate-level or timed
simulation, the full top with its candidate slots, the project's own
simulator runs or link resets that move the clock phase, and it did not
review the reference model's release schedule or sections 4.1, 4.2, 4.4 and
4.5 beyond the replaced-word threshold. The project's own runs of the top
testbench's ``delay_change`` case (12 runs, ``make eco2-dr18``) pass on
ECO 2's RTL, and every decrease among them fails on release 1.1's
(``make eco2-dr18-release11``).

7 Flush of the sample history
=============================

A simulation of release 1.2's RTL with RELEASE_DELAY writes at every edge of
the calibration gap found the finding below. The history of a lane cleared
its slot valid bits only at the core reset, and a flush cut only a frame that
was still being read.

+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
| ID    | Failing case                         | Severity | Fix                                | Covered by                           | State   |
+=======+======================================+==========+====================================+======================================+=========+
| DR-21 | D from 74 to 72, write taken at      | medium   | ECO 3: the lane history clears     | top ``delay_flush`` (10 runs), which | fixed   |
|       | R + 52: the flush reaches the lanes  |          | every valid bit on the registered  | fails every take at R + 52 on        | in ECO  |
|       | after word 15 of frame L (195), so   |          | flush, also in a cycle that shifts | release 1.2's RTL and passes on ECO  | 3       |
|       | L is good and stays valid in the     |          | (specification, section 6.1).      | 3's RTL and netlists (R37).          |         |
|       | history. Crossings 200 to 203 after  |          |                                    |                                      |         |
|       | the rejoin at Y = 200 are fitted     |          |                                    |                                      |         |
|       | unflagged from windows that join     |          |                                    |                                      |         |
|       | crossings five apart. Shared by      |          |                                    |                                      |         |
|       | releases 1.0 to 1.2.                 |          |                                    |                                      |         |
+-------+--------------------------------------+----------+------------------------------------+--------------------------------------+---------+
