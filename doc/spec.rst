===============================
Yaounde-CTT block specification
===============================

1 Design
========

Yaounde-CTT is one block of the Level-1 calorimeter trigger ASIC, which carries
two of them. The block covers 200 crystals in eight towers of 5 x 5 crystals,
set out as two rows of four towers, so the crystals form a grid of 10 rows by
20 columns. Towers 0 to 3 form the north row and towers 4 to 7 the south row.
Link k carries tower k on its own recovered clock. The block brings the eight
links into one core clock of 1.1222 GHz, fits every crystal's pulse for
amplitude and time, forms 3 x 3 clusters around seeds and flags the clusters
that arrive late against the time expected from the event vertex.

The block is built at two levels. The lane partition ``ctt_lane`` holds one
link's receiver, elastic buffer, sample history and fit. It is hardened once and
placed eight times as ``u_lane0`` to ``u_lane7``, instance k on link k. The top
``ctt_top`` holds the aligner, the calibration feed, the cluster and comparison
logic, the output slots, the APB3 registers and all 13 SRAMs. A bunch crossing
lasts exactly 28 core cycles, and the block accepts one crossing every 28
cycles without a stall. Each lane fits one crystal a cycle, and the top
clusters up to eight seeds a crossing.

The lane contains the units below, one module to a file.

============  ========  ======================================================
Unit          Clock     Function
============  ========  ======================================================
lane_rx       rx_clk    frame lock, CRC-16, buffer writes of whole frames
lane_ebuf     both      32-entry elastic buffer with Gray pointers
lane_unpack   core_clk  paced reads, alignment, 400-bit frame staging register
lane_history  core_clk  SAMPLES slots of 25 samples with a valid bit each
lane_fit      core_clk  pedestal, weighted sums, energy, time and flags
nr_recip      core_clk  Newton-Raphson reciprocal, also used by top_cluster
============  ========  ======================================================

The top contains the units below.

=========  ===========  =====================================================
Instance   Module       Function
=========  ===========  =====================================================
u_aligner  top_aligner  crossing counter, releases, read strobes, lane status
u_calfeed  top_calfeed  calibration reads, half swap, shadow-row writes
u_map      top_map      fit results into the map SRAMs
u_seed     top_seed     seed search on the written energies
u_cluster  top_cluster  3 x 3 sums and energy-weighted time
u_compare  top_compare  expected time, difference, late flag, candidate word
u_output   top_output   candidate slots at fixed latency
u_apb      top_apb      APB3 slave and the handshake into core_clk
=========  ===========  =====================================================

The window length is the package parameter ``SAMPLES`` in ``ctt_pkg``, and
values from 3 to 5 are accepted. It sets the calibration row width
``CAL_W = 32 * SAMPLES + 28``. The block is built with SAMPLES = 5, which gives
CAL_W = 188 bits, so the eight lanes take 1,504 calibration bits a cycle.

1.1 Window length
-----------------

SAMPLES was set from the first synthesis of the lane, run with one script at
the ASAP7 SS corner with RVT and LVT cells at each accepted value. The lane was
planned at about 30,000 cells. The counts are listed below.

=======  =====  ==========
SAMPLES  CAL_W  Lane cells
=======  =====  ==========
3        124    24,271
4        156    27,298
5        188    30,562
=======  =====  ==========

SAMPLES = 5 comes nearest the planned size and is therefore used.

2 Clocks and modes
==================

2.1 Clocks
----------

The block has the clocks below. Setup uncertainty is 3% of each period and hold uncertainty is 8 ps.

==================  ===================================  ===========  ===============  ======================  =====================================
Clock               Source                               Period (ns)  Frequency (MHz)  Setup uncertainty (ps)  Loads
==================  ===================================  ===========  ===============  ======================  =====================================
core_clk            chip PLL, pin at the mid south edge  0.891        1122.2           27                      top, all SRAMs, lane core side
rx_clk0 to rx_clk7  link PHY k, lane k's outer edge      1.559        641.26           47                      lane k receiver and buffer write side
pclk                slow control, west edge              10.0         100              300                     APB registers
scan_clk            tester, west edge                    10.0         100              300                     every scan register, shift mode only
==================  ===================================  ===========  ===============  ======================  =====================================

core_clk is 28 times the 40.079 MHz bunch clock. The links are locked to the
same bunch clock, so each rx clock runs at exactly 16/28 of core_clk and 16 rx
cycles last exactly one crossing. The phase of each rx clock is arbitrary and
moves at every link reset. The elastic buffers absorb phase and lane skew
only. They absorb no frequency offset, and a link whose clock drifts against
core_clk will raise fill errors. Timing treats the four sources as
asynchronous to one another.

2.2 Modes
---------

Two modes are signed off, as listed below. Capture is not a signed-off mode.

=====  =========  =======  ===========================================================================================================
Mode   scan_mode  scan_en  Clocking
=====  =========  =======  ===========================================================================================================
func   0          0        every register on its functional clock
shift  1          1        u_core_clk_mux and u_pclk_mux select scan_clk, and each lane's u_rx_clk_mux selects the lane's core_clk pin
=====  =========  =======  ===========================================================================================================

In shift mode every scan register therefore shifts on scan_clk.

3 Link frames
=============

3.1 Frame format
----------------

A frame is 16 valid words of 32 bits, one word in each rx cycle with
``rx_valid`` high. In steady state ``rx_valid`` is high in every rx cycle, which
gives 16 words a crossing. The words are laid out as below. Samples are
unsigned 16-bit values.

=======  =======  ==============================
Word     Bits     Content
=======  =======  ==============================
0        [31:16]  sync pattern 0xA5C3
0        [15:4]   crossing number, 0 to 3563
0        [3:0]    tower number
1, 2     [31:0]   front-end status, ignored
3 to 14  [31:16]  sample of crystal 2(w - 3)
3 to 14  [15:0]   sample of crystal 2(w - 3) + 1
15       [31:16]  sample of crystal 24
15       [15:0]   CRC-16
=======  =======  ==============================

Crystals are numbered row by row inside a tower, ``c = 5r + col``, with row 0
the northmost and column 0 the westmost.

3.2 CRC-16
----------

The CRC is CRC-16/CCITT-FALSE, with polynomial 0x1021, initial value 0xFFFF,
no reflection and no final inversion. It runs most significant bit first over the
31 halfwords ``w0[31:16]``, ``w0[15:0]``, ``w1[31:16]`` and so on up to
``w15[31:16]``. The frame's CRC is good when the result equals ``w15[15:0]``.
The check value over the ASCII string "123456789" is 0x29B1.

3.3 Frame lock and loss
-----------------------

``lane_rx`` looks for the sync pattern at word boundaries of the valid word
stream. Lock is gained and lost by the rules below, which count valid words
only.

+----------+------------------------------------------------+----------------------------------------------------+
| State    | Event                                          | Result                                             |
+==========+================================================+====================================================+
| HUNT     | a valid word with [31:16] = 0xA5C3             | candidate start, count 16 valid words              |
+----------+------------------------------------------------+----------------------------------------------------+
| confirm  | the word 16 valid words later has the sync     | second sync seen, count 16 more                    |
|          | pattern                                        |                                                    |
+----------+------------------------------------------------+----------------------------------------------------+
| confirm  | the third sync pattern at 16-word spacing      | LOCKED. The frame that starts with this word is    |
|          |                                                | the first one written to the buffer.               |
+----------+------------------------------------------------+----------------------------------------------------+
| confirm  | sync pattern missing                           | HUNT. The same word is checked again as a new      |
|          |                                                | candidate start.                                   |
+----------+------------------------------------------------+----------------------------------------------------+
| LOCKED   | sync pattern present at a word 0 position      | miss count cleared, frame written                  |
+----------+------------------------------------------------+----------------------------------------------------+
| LOCKED   | first missing sync pattern                     | miss count 1, frame still written                  |
+----------+------------------------------------------------+----------------------------------------------------+
| LOCKED   | second missing sync pattern in a row           | HUNT. That frame is not written, and the word is   |
|          |                                                | checked again as a new candidate start.            |
+----------+------------------------------------------------+----------------------------------------------------+

Only whole frames of a locked link are written to the buffer. Each buffer
entry holds 35 bits as listed below.

======  ======  ===========================================================
Bits    Field   Meaning
======  ======  ===========================================================
[31:0]  data    link word
[32]    first   1 on word 0 of a frame
[33]    crc_ok  1 on word 15 when the frame's CRC is good, 0 on other words
[34]    lap     bit 5 of the write pointer when the entry was written
======  ======  ===========================================================

4 Elastic buffer and alignment
==============================

4.1 Elastic buffer
------------------

``lane_ebuf`` holds 32 entries of 35 bits in rx_clk registers, with the write
clock gated per entry. The write and read pointers have 6 bits, 5 address bits
and a lap bit. The write pointer crosses to the read side as a Gray code
through a two-flop synchronizer, and the read side counts an entry as present
when its synchronized copy says so. The write side never stalls and true
overwrites are found on the read side from the lap bit, so the write side needs
no copy of the read pointer, and the read pointer does not cross. Each lane
therefore has one Gray bus, and the block eight.

A fill error is raised on a true overwrite, on an underflow and on a replaced
word 0. When the read side pops an entry whose lap bit differs from bit 5 of
the read pointer, the writer has passed the reader, and ``aln_fill_error``
pulses. A read strobe with the buffer empty is an underflow, which also pulses
``aln_fill_error`` and pops nothing.

The lap bit misses a word that is captured while the writer replaces it,
because the storage read has no hold check and new data can be taken with
the old lap bit. The read side therefore checks every crossing that it reads
in the cycle after edge R + 4, when words 0 to 2 have been popped. If the
synchronized write pointer is 30 or more entries ahead of the read pointer,
stream word 32, which replaces word 0, has already been written, and
``aln_fill_error`` pulses. Section 4.4 derives the rule. Inside the legal
range the check never fires, so a delayed view of the write pointer raises no
error there.

4.2 Crossing counter and vtx_bc0
--------------------------------

Let V be the core_clk edge at which the top's vertex input register first
samples ``vtx_valid`` = 1 and ``vtx_bc0`` = 1 after a core reset. Crossing X
(counted from 0 without wrap, with number X mod 3564) begins at edge V + 28X.
In the cycle after edge V + 28X + p the counter holds number X mod 3564 and
phase p, with p from 0 to 27. Until V the counter is not aligned, nothing is
released and STATUS bit 16 reads 0.

Lane fill errors are recorded in ERRORS.fill_error only from V on. Before V a
lane that is OUT keeps word 0 of frames 0 and 1 at its head, because
``aln_crossing`` holds its reset value 3563. A core reset that ends just after
a ``vtx_bc0`` misses that vtx_bc0, so V comes one orbit later, and the writer
laps the waiting frames long before. The lane then discards them with a fill
error that concerns no released crossing.

The counter then runs free. A later ``vtx_bc0`` sampled with ``vtx_valid`` at
an edge other than V + 28 * 3564 * k sets ERRORS.bc0_mismatch and changes
nothing else. Its ``vtx_z`` counts as a vertex word. ``vtx_bc0`` without
``vtx_valid`` is ignored.

The vertex word of crossing X is the last ``vtx_z`` sampled with ``vtx_valid``
= 1 at edges V + 28X to V + 28X + 27, so the word sampled at V belongs to
crossing 0. A crossing without one uses vertex bin 0 and sets
ERRORS.vertex_missing. The vertex bins of the last 32 crossings are kept,
which covers the largest release delay.

4.3 Release and alignment
-------------------------

The release delay D is the RELEASE_DELAY register, in core cycles. Crossing X
is released for X >= 0 at edge R = V + 28X + D, where every lane samples
``aln_start`` = 1 together with ``aln_crossing`` = X mod 3564 at its port
register. ``aln_crossing`` holds its value until the release counter reaches the next
crossing, released or not (section 8), and resets to 3563.

Each lane is OUT or ALIGNED. A core reset, ``aln_flush``, loss of lock or a fill
error puts it OUT. At a release the lane is ALIGNED for that crossing when it
is locked and the head of its buffer is word 0 of frame X, which means the
first flag, the sync pattern and crossing field X. It then pops one word for
each of the 16 read strobes. Otherwise it is OUT for that crossing. While OUT
the lane discards head words, up to one a core cycle, that are not word 0 of
frame ``aln_crossing`` + 1 or ``aln_crossing`` + 2 (mod 3564), so that the next
frame due waits at the head.

The frame of crossing X is good when the lane was ALIGNED at the release, all
16 words were popped without a fill error, word 0 has the sync pattern,
crossing field X and tower field equal to ``cfg_tower``, and word 15 has
``crc_ok`` set.

4.4 Legal release delay
-----------------------

Let T_k be the time in core cycles, a real number, from edge V + 28X to the
rx_clk edge at which lane k's rx input register samples word 0 of frame X. It
is the same for every X in steady state. The release delay must satisfy the
range below.

``ceil(max T_k) + 6  <=  D  <=  floor(min T_k) + 54``

The lower bound follows from the write path. Word 0 is sampled at T and written,
together with the Gray copy of the write pointer, at the next rx edge T + 1.75.
Without the pointer offset d of the next paragraphs, the first synchronizer
stage samples it at the latest at T + 2.75, the second stage one cycle later,
and the head register is loaded in the cycle after the entry becomes visible,
at T + 4.75 at the latest. Word 0 is therefore in the head register at
release when R >= T + 5. One more cycle covers a first synchronizer stage
that resolves late and an offset d of up to one cycle, which gives
``ceil(T) + 6`` for the latest lane. The pipeline model of section 17 finds
``ceil(T) + 5`` tight with d up to one cycle.

The upper bound follows from the buffer depth and the replaced-word check.
Stream word n after word 0 of frame X is popped by the strobe sampled at
R + floor(7n/4) and is captured from storage at the next edge. The writer
replaces that entry with word n + 32 at T + 1.75 + 1.75(n + 32). The capture
must come at least one core cycle before the replacement, because the storage
read has no hold check. This gives R + floor(7n/4) + 2 <= T + 57.75 + 1.75n,
which is tightest when n is a multiple of 4. A delay with R - T above 55.75 is
therefore unsafe, and every crossing read with it must end with a fill error.

The check of section 4.1 sees word 32 through the synchronizer. Word 32 is
written with its Gray pointer at T + 57.75, and the change reaches the first
synchronizer stage an offset d later. The offset adds the rx clock arrival at
the pointer register less that at the link capture register (80 ps at most,
the rx skew), the Gray bit's delay with the flop's setup (600 ps at most,
section 10) and the core clock arrival at the vertex register less that at
the first stage (100 ps at most, the core skew), so d lies between -0.20 and
+0.875 core cycles. The first stage takes the change at the first edge after
it, or one edge later if the change falls inside its setup and hold window,
and the read side sees it one cycle after the second stage takes it. The check
fires when the first stage took the change by edge R + 3, which means
R - T > 54.75 + d. It never fires below R - T = 54.55 and always fires above
55.625, so every unsafe delay ends with a fill error.

No check of the synchronized pointer can keep the bound ``floor(min T_k) + 55``
of release 1.0, which lets R - T reach 55. The read side sees only T + d, and
d spans 1.075 cycles, more than the 0.75 cycles between R - T = 55 and the
unsafe 55.75. T = 20.0 and T = 19.24, both with D = 75, give the same pointer
arrivals at d = 0 and d = 0.76, but capture margins of 1.75 and 0.99 cycles.
The check is therefore set on the safe side, and the upper bound is
``floor(min T_k) + 54``, which keeps R - T at least 0.55 cycles below the
check's lowest threshold. The range assumes the lane pipeline described here,
which the RTL keeps. The reference model's tests step these timings at 64
phases of T and 44 offsets.

With lanes offset by 24 words (42 core cycles) and up to one rx period of
phase between them, the range is at least four values wide, so D is set from
the measured T_k. The register accepts 32 to 511, and the block must work over
the whole legal range.

A link reset moves T_k by up to one rx period, so D may lie outside the range
of the new T_k. Above it the lane may take a fill error in every crossing, and
below it the lane may stay OUT. A frame that passes is correct in both cases,
because D - T_k stays at or below 55.75, and D must be set again from the
measured T_k. A delay inside ``ceil(max T_k + 1.75) + 6 <= D <=
ceil(min T_k + 52.75) - 1`` survives a move of one rx period on every lane,
and keeps at least one value at 24 words of skew and any phases.

4.5 Read pacing
---------------

The aligner sends 16 read strobes a crossing, one for word j at lane port
edge R + r(j) with ``r(j) = floor(7j/4)``, so 16 words are read in 28 cycles. The
offsets are listed below. Only an aligned lane pops. Across crossings, stream
word n after word 0 of frame X is read at R + floor(7n/4).

====  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
j     0  1  2  3  4  5  6   7   8   9   10  11  12  13  14  15
====  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
r(j)  0  1  3  5  7  8  10  12  14  15  17  19  21  22  24  26
====  =  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

5 Crossing schedule
===================

The schedule of one crossing is listed below in core edges from its release R.
Each edge is the one at which the receiving register samples the value. Rows
marked "port" are seen at a lane or top port. The other rows are the top's
own pipeline and are verified through the output only. Step i runs from 0 to
24 and seed slot k from 0 to 7.

====================================  ==================  ==============  ====
Work                                  Edge                Range           Seen
====================================  ==================  ==============  ====
release sampled at every lane port    R                                   port
read strobe j sampled, word j popped  R + r(j)            R to R+26       port
history shift                         R+28
calibration SRAM read, step i         R+26+i              R+26 to R+50
top calibration output register       R+27+i              R+27 to R+51
lane calibration port register        R+28+i              R+28 to R+52    port
fit input register                    R+29+i              R+29 to R+53
fit output register                   R+53+i              R+53 to R+77
fit ports sampled by the top          R+54+i              R+54 to R+78    port
map SRAM write, step i                R+55+i              R+55 to R+79
calibration SRAM idle gap                                 R+51 to R+53
every seed confirmed                  R+80
cluster reads, slot k                 R+85+3k to R+87+3k  R+85 to R+108
expected-time read, seed k            R+108+3k            R+108 to R+129
candidate output register, slot k     R+131+k             R+131 to R+138
candidate slot k sampled              R+132+k             R+132 to R+139  port
====================================  ==================  ==============  ====

The calibration row of step i reaches the fit's input register three cycles
after its SRAM read, one cycle inside the 4-cycle bound. The history shifts at
R+28, one cycle before the first fit input register at R+29, so every crystal
of crossing X is fitted from crossings X - SAMPLES + 1 to X.

The calibration SRAMs are idle at edges R+51 to R+53, between the last read of
crossing X and the first read of crossing X + 1 at R+54. A calibration swap, a
shadow-row commit and a change of the release delay take effect only in that
gap, so no crossing is fitted with two settings. When the counter is not
aligned every cycle counts as idle.

The cluster slot of crossing X ends at R+108, before the slot of crossing
X + 1 begins at R+113 and before crossing X + 2 writes the same map bank from
R+111. The map SRAMs take 25 writes and 24 reads a crossing, the calibration
SRAMs 25 reads, and the expected-time SRAM at most 8 reads.

6 Lane processing
=================

6.1 History
-----------

``lane_history`` holds SAMPLES slots of 25 samples, each with a valid bit. Slot 0
is the newest crossing and slot SAMPLES - 1 the oldest. At edge R+28 of every
released crossing, good frame or not and aligned or not, slot s takes slot
s - 1 and slot 0 takes the 25 samples of frame X with its valid bit set to
"frame good". A frame that is not good is stored as zeros with the valid bit
clear. A bad CRC, a wrong crossing or tower number or a lane out of alignment
therefore clears that crossing's slot and never shifts an old window into a
new crossing. The lane's registered ``aln_flush`` clears every valid bit, also
at an edge that shifts, so no slot from before a flush counts after it.

A fit whose window holds an invalid slot reports zero energy and time with the
lane flag. After a link reset or a flush the first unflagged fit is at the
crossing SAMPLES - 1 after the one at which the lane rejoins.

6.2 Calibration rows and fit order
----------------------------------

A calibration row occupies the low CAL_W bits of a 256-bit calibration SRAM
word. It is written through the CAL window as SAMPLES + 1 words of 32 bits
(section 5.3 of the Yaounde-CTT interface specification). Bits from CAL_W up to
the top of the last word are written as given and ignored by the fit, and the
bits above the last word are written as 0. The fields are listed below, with s
from 0 to SAMPLES - 1.

=====================  ==================================  ===========
Field                  Bits                                Type
=====================  ==================================  ===========
a_s, amplitude weight  [16s+15 : 16s]                      signed 16
b_s, time weight       [16(SAMPLES+s)+15 : 16(SAMPLES+s)]  signed 16
pedestal               [32*SAMPLES+11 : 32*SAMPLES]        unsigned 12
time offset            [32*SAMPLES+27 : 32*SAMPLES+12]     signed 16
=====================  ==================================  ===========

Lane k's rows are in its own calibration SRAM (u_cal0 to u_cal7 in lane
order) at address ``half * 32 + crystal``, for crystals 0 to 24. The active
half is CONTROL.cal_active, and APB writes go to the other half, the shadow
half. At step i the top reads the row of the crystal given in the table below
and sends it with its index on ``cal_crystal``. The lane fits whichever crystal it is
given.

==============  ===========================  =============
Lanes           Crystal at step i            Rows in order
==============  ===========================  =============
0 to 3 (north)  5 * (4 - i div 5) + i mod 5  4 down to 0
4 to 7 (south)  i                            0 up to 4
==============  ===========================  =============

Both rows next to the north-south boundary are therefore fitted first, so the
seed search needs only neighbouring rows and every seed is confirmed by the
last write of the crossing.

6.3 Fit arithmetic
------------------

The fit is bit exact and integer only. Shifts of signed values are arithmetic,
so every right shift rounds toward minus infinity. The window holds d_s, the
16-bit sample of history slot s. The steps are listed below.

1. If any slot of the window is invalid, energy and time are 0 and flags are
   0b0001 (lane). Nothing else is computed.
2. ``x_s = d_s - pedestal``, 17 bits signed.
3. ``A = sum(a_s * x_s)`` and ``B = sum(b_s * x_s)``, exact in 36 bits signed.
4. If ``A < 4096``, which includes every zero or negative amplitude, energy and
   time are 0 and flag bit 2 (small amplitude) is set. Nothing else is
   computed.
5. ``E = A >> 12``. If E exceeds 65535 the energy is 65535 and flag bit 1
   (energy saturated) is set.
6. The reciprocal of section 6.4 gives y2 and p for A.
7. ``q = (B * y2) >> (p + 8)``, which is ``floor(256 B / A)`` to within the
   reciprocal's error.
8. ``t = q + offset``, saturated to -32768 and 32767. Saturation sets flag bit 3
   (time saturated).

The result flags are listed below. The lane flag and the small-amplitude flag force energy and time to 0.

===  =========================  ====================
Bit  Flag                       Energy and time
===  =========================  ====================
0    lane, window invalid       forced to 0
1    energy saturated           energy 65535
2    small amplitude, A < 4096  forced to 0
3    time saturated             time -32768 or 32767
===  =========================  ====================

6.4 Newton-Raphson reciprocal
-----------------------------

``nr_recip`` takes an unsigned value A with 1 <= A < 2^35 and returns y2 and p
such that ``y2 / 2^(16 + p)`` approximates 1/A. The steps are listed below, all
with truncating shifts.

1. p is the position of the leading one of A, 0 to 34.
2. ``m = A >> (p - 15)`` when p >= 15, else ``m = A << (15 - p)``, so m is 16
   bits with 32768 <= m <= 65535.
3. The seed is ``y0 = SEED[m[14:11]]``.
4. Two iterations, n = 0 and 1, each compute ``e = (m * y) >> 15``,
   ``r = 2^17 - e`` (0 if e > 2^17) and ``y = min((y * r) >> 16, 2^17 - 1)``.
5. The result is y2, 17 bits, with p, 6 bits.

The seed table has 16 entries, one for each sixteenth of the mantissa range.
Entry s is the reciprocal of the centre of its interval, rounded to nearest,
``SEED[s] = floor(2^21 / (33 + 2s) + 1/2)``, computed as
``((2^22 div (33 + 2s)) + 1) >> 1``. The values are listed below.

=======  ======  ======  ======  ======  ======  ======  ======  ======
s        0       1       2       3       4       5       6       7
=======  ======  ======  ======  ======  ======  ======  ======  ======
SEED[s]  63550   59919   56680   53773   51150   48771   46603   44620
hex      0xF83E  0xEA0F  0xDD68  0xD20D  0xC7CE  0xBE83  0xB60B  0xAE4C
=======  ======  ======  ======  ======  ======  ======  ======  ======

=======  ======  ======  ======  ======  ======  ======  ======  ======
s        8       9       10      11      12      13      14      15
=======  ======  ======  ======  ======  ======  ======  ======  ======
SEED[s]  42799   41121   39569   38130   36792   35545   34380   33288
hex      0xA72F  0xA0A1  0x9A91  0x94F2  0x8FB8  0x8AD9  0x864C  0x8208
=======  ======  ======  ======  ======  ======  ======  ======  ======

The operand widths are listed below.

=====  ===========  ==============
Value  Width        Range seen
=====  ===========  ==============
m      16 unsigned  32768 to 65535
y0     17 unsigned  33288 to 63550
y1     17 unsigned  32760 to 65475
y2     17 unsigned  32768 to 65535
m * y  33 unsigned
e      18 unsigned  63550 to 67519
r      18 unsigned  63553 to 67522
y * r  35 unsigned
=====  ===========  ==============

The bound e <= 2^17 holds for every m. This was checked by running both
iterations in Python over all 32,768 values of m with this seed table. The
largest e in either iteration is 67519, against 2^17 = 131072, so r is never
forced to 0. No y reaches 2^17, so the final ``min`` never acts, and y2 is
within 1.002 units of ``2^31 / m`` for every m. The seed alone is within 3.1%
of the reciprocal.

7 Clusters and comparison
=========================

7.1 Grid and map
----------------

Crystal (r, col) of tower t sits at global row r and column 5t + col for t = 0
to 3, and at global row 5 + r and column 5(t - 4) + col for t = 4 to 7. Its
global index is ``g = 20 * row + column``, 0 to 199.

The eight results of step i are written at one edge into the four map SRAMs.
Tower t goes to ``u_map[(t mod 4 + i) mod 4]`` at address ``{X mod 2, i}``, with
north tower t in bits [31:0] and south tower t + 4 in bits [63:32] of the same
word. The crystal word is ``{time[15:0], energy[15:0]}``. A crystal with the
lane or small-amplitude flag is written as energy 0 and time 0, so it adds
nothing to a cluster. Saturated values are written as they are. North row 4
and south row 0 are written at the same step, so neighbours across the
boundary share a word. Enumerating all 200 seed positions in Python gives at
most three reads on any one map SRAM for a 3 x 3.

7.2 Seeds
---------

Crystal c is a seed when ``E_c >= max(SEED_THRESHOLD, 1)`` and, for every
in-grid neighbour n of its 3 x 3, either ``E_c > E_n`` or ``E_c = E_n`` and
``g_c < g_n``. Neighbours outside the 10 x 20 grid are ignored. Of two equal
neighbours exactly one can therefore be a seed, the one with the lower index.

A crystal's write step is ``5(4 - r) + col`` in a north tower and ``5r + col`` in a
south tower. A seed's confirmation step is the largest write step over its
in-grid 3 x 3, itself included. Seeds are ordered by (confirmation step,
tower, g), ascending. The first eight are kept. A ninth sets the sticky flag
ERRORS.seed_overflow, and the extra seeds are dropped.

The seed threshold and the late threshold are sampled once per crossing, at the
crossing's first map write (R+55), and carried with it to the comparison.

7.3 Clusters
------------

For each kept seed, S is the sum of the energies over its in-grid 3 x 3,
itself included, and W the sum of ``E_n * t_n`` with t signed. S is at least 1
because the seed's energy is. The reciprocal of S gives y2 and p, and the
cluster time is ``t_cl = (W * y2) >> (p + 16)``, saturated to signed 16 bits.

7.4 Vertex bins and comparison
------------------------------

The vertex bin is ``b = z[9:6]`` of crossing X's vertex word, or 0 when the
crossing has none. Row g of ``u_exp`` holds 16 unsigned 8-bit expected times,
bin b in bits [8b+7 : 8b]. The difference ``dt = t_cl - 16 * exp`` is saturated
to signed 12 bits, -2048 to 2047. The cluster is late when ``dt`` is greater than
LATE_THRESHOLD in a signed 12-bit compare.

7.5 Candidates and output slots
-------------------------------

Every kept seed gives one candidate, late or not, in seed order. The candidate word is laid out as below.

=======  =================
Bits     Field
=======  =================
[31]     late
[30:23]  seed index g
[22:12]  min(S >> 5, 2047)
[11:0]   dt, signed
=======  =================

The slot of crossing X is sampled at edges O = R + 132 to O + 7. ``cand_frame``
is 1 at O only. Candidate k in seed order is at O + k with ``cand_valid`` = 1 for
k below the number of kept seeds. ``cand_data`` is 0 whenever ``cand_valid`` is 0.
Every released crossing gives a slot with ``cand_frame``, even with no seed and
even when every lane is out. The latency from the start of crossing X is
therefore D + 132 core cycles.

8 Configuration in traffic
==========================

The configuration that the trigger path reads lives in core_clk registers,
written through the APB handshake and reset only by the core reset. Each
change takes effect at a point where no crossing can see two settings, as
listed below.

+--------------------------------+------------------------------------+------------------------------------------+
| Setting                        | Takes effect                       | Seen by                                  |
+================================+====================================+==========================================+
| CONTROL (cal_active, resync)   | in the calibration gap             | every crossing whose calibration reads   |
|                                |                                    | start after the gap                      |
+--------------------------------+------------------------------------+------------------------------------------+
| CAL window commit              | in the calibration gap             | as above                                 |
+--------------------------------+------------------------------------+------------------------------------------+
| RELEASE_DELAY                  | in the calibration gap, with every | releases from the restart described      |
|                                | lane flushed                       | below                                    |
+--------------------------------+------------------------------------+------------------------------------------+
| SEED_THRESHOLD, LATE_THRESHOLD | at once in the core register       | every crossing whose first map write     |
|                                |                                    | comes later, one value a crossing        |
+--------------------------------+------------------------------------+------------------------------------------+
| EXP window commit              | in a cycle without an              | each read sees the whole old row or the  |
|                                | expected-time read                 | whole new row                            |
+--------------------------------+------------------------------------+------------------------------------------+

The core carries out one access at a time, so a commit and a swap never wait
for the same gap. Were both pending in one gap, the commit would be applied
first and the swap second, so that a committed row always lands in the half
that the next swap makes active.

A write of a new RELEASE_DELAY value flushes every lane and restarts the
releases. The write is taken at one of the edges R + 50 to R + 52 of the
calibration gap that follows a release R (section 5), and the lanes sample
the flush three edges later, at edge F. Crossings already released complete
with the old delay. The last of them, L, is released at R + 28. With a write
taken at R + 50 or R + 51 the flush comes before word 15 of frame L is
popped, so that crossing is fitted with the lane flag and every lane that was
ALIGNED for it sets ERRORS.frame_error. With a write taken at R + 52 its
frame is complete and good, but the flush, sampled at R + 55, clears the
valid bits at R + 56, the edge that shifts L in, so L is fitted with the lane
flag too (section 6.1).

After an increase the first crossing released with the new delay is the first
Y after L whose edge V + 28Y + D lies at least 28 cycles after the release of
L. After a decrease the first three crossings whose edges V + 28X + D with
the new delay lie after F are not released, and Y is the fourth. Crossings
between L and Y are not released and give no slot. A write of the current
value changes nothing. The gap is also open at edges V to V + 2. A write
taken there only sets the delay of the first release, so crossing 0 is
released at V + D with the new D and nothing is skipped. A write taken later
waits for crossing 0's gap and is applied as a change in traffic by the rules
above.

The three crossings give the lanes time to drain. A lane that was reading at
the old delay holds up to 32 words that belong to crossings which are never
released. It discards one a core cycle while the writer adds one every 1.75
cycles, so its discards catch up with the writer at most 75 cycles after F.
From then on each word is discarded as it arrives, and word 0 of frame Y
waits at the head from the cycle after it is written. Its release comes at
least 85 cycles after F, and a legal D puts that word in the head register in
time, as for any release. An increase adds no such backlog, because the lane
was reading at the old pace and frame Y is due later than before.

``aln_crossing`` is loaded with every crossing that the release counter
reaches while running, whether it is released or not, and after a decrease
with the crossing that the counter jumps into, one cycle after the jump. A
lane that is OUT therefore discards the frames of crossings that are never
released and keeps word 0 of frame Y at its head. After a write of a new legal
D every locked lane is ALIGNED at Y without a fill error, for an increase or a
decrease of any size. Releases 1.0 and 1.1 loaded ``aln_crossing`` only at a
release and released the first crossing 28 cycles after the last old
release, so after a decrease a lane kept the first skipped frame at its head,
rejoined at the third or fourth new release and raised a fill error if the
writer lapped that frame (DR-18 in the design review).

9 Resets
========

9.1 Reset synchronizers
-----------------------

Each clock domain has its own reset, asserted asynchronously at its port and
synchronized by ``ctt_reset_sync``. The synchronizer is two flops with
asynchronous assertion and synchronous release, followed by two plain flops
without reset. Its output is the domain reset. Reset edges are counted as in
section 1 of the Yaounde-CTT interface specification, at the edge at which a
register of the domain samples the value. When the port reset is asserted the
first two flops are cleared at once and the plain flops follow, so the domain
reset is asserted at the third clock edge after the port reset falls. On
release a one passes through all four flops, so the domain reset is released
at the fifth edge after the port reset rises, or the sixth when the first flop
resolves late. The domain reset therefore lasts about two cycles longer than
the port reset. Every other register takes it as a synchronous reset,
because the PDK's scan flops have no asynchronous reset. The plain flops make
the assertion arrive on a clock edge too, so the synchronous reset logic is
timed as an ordinary path. Every reset therefore needs its clock running.

The lanes' ``core_rst_n`` is the top's synchronized core reset. Each lane
synchronizes its own ``rx_rst_n``, carries its rx reset into core_clk and its
core reset into rx_clk through two-flop synchronizers.

9.2 Each reset alone
--------------------

The effect of each reset, asserted alone, is listed below.

+--------------+----------------------------------------------------------------------------------------------+
| Reset        | Effect                                                                                       |
+==============+==============================================================================================+
| core_rst_n   | Core side idle, configuration to reset values, counter not aligned, no releases until the    |
|              | next vtx_bc0, every lane OUT with read pointer 0 and history valid bits clear. Each lane's   |
|              | write side holds its write pointer at 0 and writes nothing while it sees the core reset,     |
|              | keeps its lock, and writes again from the next frame start. The APB side ends a pending core |
|              | access with PSLVERR. SRAM contents are kept. The CAL staging register is cleared and the EXP |
|              | staging register kept.                                                                       |
+--------------+----------------------------------------------------------------------------------------------+
| rx_rst_n0 to | Lane k only. Its receiver returns to HUNT with write pointer 0, and its core side sets read  |
| rx_rst_n7    | pointer 0 and goes OUT. It rejoins at a crossing boundary after lock if D suits its new T_k  |
|              | (section 4.4), and its crystals read zero energy with the lane flag until its history is     |
|              | valid again. The other lanes keep their latency.                                             |
+--------------+----------------------------------------------------------------------------------------------+
| presetn      | APB side idle, SCRATCH to 0, a pending access dropped. The held address, data and write flag |
|              | keep their values. The core side completes what it captured and returns to idle when the     |
|              | request is low. Core configuration is unchanged.                                             |
+--------------+----------------------------------------------------------------------------------------------+

9.3 Minimum lengths
-------------------

Each reset must be held for the length below, with its clock running.

+--------------+--------------------+----------------------------------------------------------------------------+
| Reset        | Minimum            | Reason                                                                     |
+==============+====================+============================================================================+
| core_rst_n   | 40 core_clk cycles | The core reset is asserted from the third edge after the fall to the       |
|              |                    | fourth after the rise, 42 cycles or more. The APB side must see it through |
|              |                    | its own two-flop synchronizer, which takes up to three pclk periods (33.7  |
|              |                    | core cycles), to end a pending access. The lanes' rx-side synchronizers    |
|              |                    | need under 8 core cycles.                                                  |
+--------------+--------------------+----------------------------------------------------------------------------+
| rx_rst_n0 to | 16 rx_clk cycles   | The rx reset lasts 18 rx cycles or more. Within it the core side must see  |
| rx_rst_n7    |                    | that reset through its synchronizer, about 3 rx cycles, and set its read   |
|              |                    | pointer to 0, so that both pointers are at 0 before the write side writes  |
|              |                    | again, which it does only after frame lock, three frames later. 16 cycles  |
|              |                    | are one crossing.                                                          |
+--------------+--------------------+----------------------------------------------------------------------------+
| presetn      | 8 pclk cycles      | The APB side is in reset from the third pclk edge after the fall to the    |
|              |                    | fourth after the rise, and its request is low from the fourth edge. The    |
|              |                    | core side must see the request fall and drop its acknowledge, and the      |
|              |                    | acknowledge must pass the two-flop synchronizer back by about the sixth    |
|              |                    | edge, so that both sides of the handshake are idle at release.             |
+--------------+--------------------+----------------------------------------------------------------------------+

10 Clock-domain crossings
=========================

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` and has no
hold check. The crossings and their bounds are listed below.

+------------------------------------+------------------------+------------+--------------------------------------+
| Crossing                           | From, to               | Bound (ns) | Reason                               |
+====================================+========================+============+======================================+
| Gray write pointer, each bit to    | rx_clk to core_clk     | 0.600      | specification's target, spread       |
| its first synchronizer flop        |                        |            | within a bus 0.100                   |
+------------------------------------+------------------------+------------+--------------------------------------+
| buffer storage through the 32-way  | rx_clk to core_clk     | 0.600      | below the least time from a write to |
| mux                                |                        |            | its pointer's first use on the read  |
|                                    |                        |            | side, one core period                |
+------------------------------------+------------------------+------------+--------------------------------------+
| lock status, rx reset, core reset  | between rx_clk and     | 0.600      | two-flop synchronizers               |
|                                    | core_clk               |            |                                      |
+------------------------------------+------------------------+------------+--------------------------------------+
| APB request                        | pclk to core_clk       | 0.600      | a level held until the acknowledge   |
|                                    |                        |            | returns, two-flop synchronizer       |
+------------------------------------+------------------------+------------+--------------------------------------+
| held address, write data and write | pclk to core_clk       | 0.891      | loaded with the request and held,    |
| flag                               |                        |            | copied two core cycles after it at   |
|                                    |                        |            | the earliest, so one core period     |
+------------------------------------+------------------------+------------+--------------------------------------+
| acknowledge                        | core_clk to pclk       | 0.600      | a level held until the request       |
|                                    |                        |            | falls, two-flop synchronizer         |
+------------------------------------+------------------------+------------+--------------------------------------+
| core reset status to the APB side  | core_clk to pclk       | 0.600      | a level held for the core reset's    |
|                                    |                        |            | minimum length, two-flop             |
|                                    |                        |            | synchronizer                         |
+------------------------------------+------------------------+------------+--------------------------------------+
| held reply data and error          | core_clk to pclk       | 0.891      | loaded before the acknowledge rises  |
|                                    |                        |            | and held until the request falls,    |
|                                    |                        |            | read two pclk cycles after it, so    |
|                                    |                        |            | one core period                      |
+------------------------------------+------------------------+------------+--------------------------------------+

11 Floorplan
============

The figures in this section are first estimates from the planned lane size of
30,000 cells. They are derived again from the synthesized lane area at the
SAMPLES of section 1.1.

11.1 Lane outline
-----------------

The lane is planned at 30,000 cells, about 4,230 um² of cell area. At 58%
utilization this needs about 7,300 um², laid out as about 110 x 65.88 um. The
height is 244 rows of 0.27 um, an even count, so the mirrored copies keep the
rail pattern. Link pins are on the outer edge and every other pin on the inner
edge, which faces the centre band. The lane routes on M1 to M6.

11.2 Die
--------

Four lanes sit along the north edge as one group, placed R0, with 12 um
channels. The south lanes are the same abstract mirrored (MX), in two pairs
around the PLL keep-out at mid south edge. The keep-out is 45 x 45 um with a
5 um halo, so it takes 55 um of the south edge. Only power runs over it. The
die width is set by the south edge as below.

===========================  ==========  ==========
South edge item              Count       Width (um)
===========================  ==========  ==========
edge margin                  2 x 5       10
lanes 4 to 7                 4 x 110     440
channel inside each pair     2 x 10      20
clearance from pair to halo  2 x 10      20
keep-out with halo           45 + 2 x 5  55
die width                                545
===========================  ==========  ==========

The die height is set as below.

=====================  ===========
Item                   Height (um)
=====================  ===========
edge margins           10
north and south lanes  131.76
centre band            106.24
die height             248
=====================  ===========

The die is therefore about 545 x 248 um, a ratio of 2.2 to 1. The north group
is 476 um wide and leaves 34.5 um at each end. The clearance between lane 5 and
the halo carries the clock trunk.

11.3 Macros
-----------

The SRAMs are placed in the centre band as listed below. The top routes on M1 to M7.

+--------------------+--------------------+---------------+----------------------------------------------------+
| Instances          | Macro              | Size (um)     | Place                                              |
+====================+====================+===============+====================================================+
| u_cal0 to u_cal3   | fakeram7_64x256    | 33.25 x 46.8  | north row of the band, each under its lane         |
+--------------------+--------------------+---------------+----------------------------------------------------+
| u_cal4 to u_cal7   | fakeram7_64x256    | 33.25 x 46.8  | south row of the band, each over its lane          |
+--------------------+--------------------+---------------+----------------------------------------------------+
| u_map0 to u_map3   | fakeregfile_64x64  | 8.36 x 28.0   | band centre above the PLL                          |
+--------------------+--------------------+---------------+----------------------------------------------------+
| u_exp              | fakeram_256x128    | 16.72 x 84.0  | band centre above the PLL                          |
+--------------------+--------------------+---------------+----------------------------------------------------+

The two rows of calibration SRAMs take 93.6 um of the band's height and leave
about 12.6 um between them for the clock spine and the calibration buses. The
calibration SRAMs of lanes 1, 2, 5 and 6 sit toward the outer end of their
lane's span, to keep the centre free for the map SRAMs and ``u_exp``. The
aligner, seed and cluster logic sit in the centre with them, the APB and
vertex logic at the west end and the output logic at the east end.

The calibration path is the SRAM read at edge 0, the top's output register at
edge 1, the lane's port register at edge 2 and the fit's input register at
edge 3. Every hop is under 120 um.

11.4 Pins by edge
-----------------

The pins are placed by edge as listed below.

=====  =============================================================  =====
Edge   Pins                                                           Count
=====  =============================================================  =====
north  link ports of lanes 0 to 3, over each lane                     140
south  link ports of lanes 4 to 7, core_clk, core_rst_n               142
west   APB3, vertex, scan_clk, scan_mode, scan_en, scan_in, scan_out  174
east   candidates                                                     34
=====  =============================================================  =====

The core_clk pin is the PLL pin beside the keep-out. Each lane has 35 pins on
its outer edge and, at SAMPLES = 5, 285 on its inner edge.

11.5 Spare cells
----------------

Both levels carry spare cells from release 1.2 on, so that a later fix can be
made in metal only. Every spare is named with the prefix ``spare_`` and stands
in a group with one TIELOx1 cell, whose net ties every input of the group,
the flop's clock, data, scan-enable and scan-in pins included. Outputs are
left open. Spares and tie nets are dont_touch and fixed, the flops are on no
clock tree and no scan chain, and timing repair never sees them. A group holds
the cells below, all RVT.

=======================  ==========  ===================================
Cell                     Count       Use
=======================  ==========  ===================================
INVx1, NAND2x1, NOR2x1   2 each      logic
AND2x2, OR2x2            1 each      logic
AOI22x1, OAI22x1         1 each      logic, a mux with an inverter
XOR2x1, XNOR2x1          1 each      logic, adders and compares
BUFx2                    2           hold and drive
SDFHx1                   1           register, reset made in gates
TIELOx1                  1           tie
=======================  ==========  ===================================

The mix was set against the fixes that the block has needed, each mapped onto
these types gate by gate (``scripts/eco_spares.py``). ECO 1's lane cone of 48
cells maps onto 141 spares (58 AND2, 51 OR2, 14 XOR2, 13 INV, 2 NOR2, 2
XNOR2, 1 OAI22), its top cone onto 8 AND2, and the first mapping of DR-18's
fix at the top onto 80 gates (44 AND2, 13 OR2, 13 NOR2, 6 INV, 1 NAND2) and
3 flops. Each level holds every type at least 1.36 times over the largest of
these needs. The final mapping of DR-18's fix (run R34), which fixes the
96 ``aln_crossing`` copies where the old release condition enters their
logic, took 30 gates (15 AND2, 7 OR2, 3 INV, 2 NAND2, 2 NOR2, 1 OAI22) and
3 flops of the top's spares.

A spare joins its logic by metal alone, out to the spare and back, so the
path through it gains the delay of that wire driven by an X1 spare. The
length L of that round trip is bounded by half of the level's SS setup
margin, using the platform's signal wire (32.32 ohm and 0.1733 fF a micron)
and the steepest SS drive of INVx1 and NAND2x1 between 1.44 and 5.76 fF
(6.54 kOhm), with the Elmore delay Rd c L + r c L^2 / 2. A register must then
lie within L/2 of a group holding each type, which a square grid of pitch
L/sqrt(2) gives.

=============================  ==========  ==========
Figure                         ctt_lane    ctt_top
=============================  ==========  ==========
SS setup margin (release 1.1)  39.9 ps     41.3 ps
L, out and back                16.90 um    17.47 um
reach L/2                      8.45 um     8.74 um
grid pitch                     11.32 um    12.25 um
groups on the grid             77          558
extra groups                   2           2
spare cells                    1,264       8,960
=============================  ==========  ==========

The grid pitch spans the core with the fewest points that keep within
L/sqrt(2). One extra group stands at the centre of each unit most likely to
change: the elastic buffer's read side and the unpacker in the lane, the
aligner and the APB registers at the top. Grid points on macros and
blockages are dropped. Section 15 and the README give the measured reach,
area and leakage of the spare layouts.

12 Clock distribution
=====================

The core_clk root is the core_clk pin beside the keep-out. The trunk runs north
between lane 5 and the keep-out to the middle of the band, and the spine runs
east and west along the band between the two SRAM rows. Trunk and spine use M6
and M7 with a double-width, double-spacing rule and strong repeaters about
150 um apart. North and south lane pins lie at equal distance from the spine.
The far path, from the root to lane 7's pin, is about 420 um.

The core_clk budgets are listed below. Insertion is measured at SS with the 5% late derate, and at FF.

=====================================  ===========
Part                                   Budget (ps)
=====================================  ===========
root to lane pins                      330
inside the lane, clock gates included  230
total                                  560
total with 5% late derate              588
limit                                  600
skew over every core_clk register      100
=====================================  ===========

The top's own registers are delayed to the lanes' internal latency, read from
the lane timing views, so the skew holds over the flat block. Each SRAM clock pin takes a branch of
its own, a tap buffer beside a tree net's driver and a buffer at the pin,
from the tree net whose arrival at the pin comes closest to 30 ps ahead of
the mean register arrival. The tree step reads that arrival with the branch
in place and the 5% derate, and clock wires are estimated at M5's resistance,
which the extracted layouts follow. The lead is set by two bounds.

* Hold. The macros' inputs need 50 ps of hold at every corner, derated to
  about 55 ps, against a register's clock-to-output of about 38 ps at FF and
  the 8 ps hold uncertainty. Without a lead every SRAM input needs about
  25 ps of hold cells at FF, and at FF the lead shrinks to about 0.6 of its
  SS value with the rest of the tree.
* Skew. The registers of the flat block span about 70 ps at SS, lanes
  included, and the SRAM pins scatter about 10 ps around their aim. A lead
  of L keeps the skew near 45 + L ps, so the 100 ps limit allows about 45 ps
  with margin.

At 30 ps the lead covers about 18 ps of the hold at FF and leaves the rest
to about one hold cell an input, and the skew stays near 75 ps. The earlier
SRAM clock takes the lead off the setup of the SRAM inputs. The calibration
write data therefore comes from one staging row for each column of two
SRAMs, beside them, instead of one row that reached the outer SRAMs over
300 um of wire and missed setup by 110 ps with a 35 ps lead.

Each rx clock has a compact tree in its lane's outer part, with insertion of
350 ps or less from the lane pin and skew of 80 ps or less. The rx_data capture
registers take an early branch of that tree. The branch buffer is fed from
the tree net whose arrival at SS comes closest to 40 ps ahead of the mean rx
register arrival, less the buffer's own delay, so that the branch stays
inside the 80 ps skew. The rx insertion is set by depth: every register sits
eight cells from the pin, behind the clock mux and one of the 32 entry clock
gates, which the tree builder balances against each other. The capture
registers' clock therefore comes about 226 ps after the pin at SS, and the
50 ps minimum input delay leaves each link bit about 136 ps of hold delay at
FF, eight cells. The write pointer
registers and the first synchronizer stages of the Gray bus sit as one group
where the rx and core trees meet.

In shift mode scan_clk reaches every register through the clock muxes
``u_core_clk_mux``, ``u_pclk_mux`` and each lane's ``u_rx_clk_mux``. Clock gates are
ICG cells behind ``ctt_clock_gate``.

13 Power
========

The lane's grid runs from the cell rails up to M6 straps, which are its supply
pins. The top adds M7 straps over the whole die and an M8 and M9 mesh fed at
bump positions on M9. The static IR-drop limit of 3% per rail is shared out as
below, because the drops of the two levels add.

=====  =============
Level  IR drop share
=====  =============
lane   1.0%
top    2.0%
total  3.0%
=====  =============

The block is fed from a bump array over its M9 mesh. The bumps stand on a
square 40 um lattice, and the two rails alternate like a chessboard. Each
bump's pad is 16 um square and is centred between a VDD and a VSS strap, so
that it overlaps two straps of its rail, and the analysis feeds each of them
at five points over the pad's height. The grid dimensions are listed below.

=====  ==========  ==========  ==========  ================================
Layer  Width (um)  Pitch (um)  Direction   Use
=====  ==========  ==========  ==========  ================================
M5     0.12        5.4, 1.35   vertical    lane cell rows, top cell rows
M6     0.288       5.4         horizontal  lane supply pins, top straps
M7     0.544       10.8        vertical    top straps over lanes and SRAMs
M8     2.0         10          horizontal  top mesh
M9     2.0         10          vertical    top mesh, bump landing
=====  ==========  ==========  ==========  ================================

The top's M5 straps stand four times as dense as the lane's, because the
map SRAMs in the band's middle draw 2.0 mW each through short M4 pin strips,
and M8 and M9 take the widest straps that the kit allows at a 10 um pitch.
The lane's own analysis is fed at the points where the top's M7 straps cross
its M6 pins, read from lane 0 of the routed top, so no part of the grid falls
outside both shares. The feed points of both levels are generated from the
routed layouts by ``scripts/feed_points.py``. The SRAM powers used in the
analysis are listed below.

=================  ==========  =====
Macro              Power (mW)  Count
=================  ==========  =====
fakeram7_64x256    3.0         8
fakeregfile_64x64  2.0         4
fakeram_256x128    1.0         1
=================  ==========  =====

14 Scan
=======

Each lane has four scan chains, ``scan_in[4k+3:4k]`` to ``scan_out[4k+3:4k]`` for
lane k, and the top has four, chains 32 to 35. Lane scan ports are on the
lane's inner edge and all top scan ports on the west edge. Chains are ordered
by clock tree, with a lockup latch where a chain changes tree. No chain ends on
the first stage of a synchronizer, and synchronizer and reset-synchronizer
registers stay out of the chains. Every ICG cell has its test enable on
``scan_en``. The RTL ties the scan outputs to 0, and chains are stitched in
synthesis.

15 Targets
==========

The block's targets are listed below. Timing holds at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

==============================================  ==========================
Target                                          Limit
==============================================  ==========================
core_clk insertion from the PLL pin             600 ps
core_clk skew                                   100 ps
rx_clk insertion from the lane pin              350 ps
rx_clk skew                                     80 ps
Gray bit to first synchronizer flop, SS and FF  600 ps
Gray spread within a bus, SS and FF             100 ps
calibration SRAM read to fit input              4 core cycles
crossing interval in the workload               28 core cycles
deskew, offsets 0 to 24 words at random phases  model-exact at one latency
SLVT cells                                      28%
static IR drop per rail                         3%
==============================================  ==========================

16 Size estimates
=================

The sizes are listed below. The lane figure comes from the first synthesis at
SAMPLES = 5 (section 1.1). The top figure is an estimate made before synthesis
and is derived again from the top's own synthesis.

+------------------+----------+--------------------------------------------------------------------------------+
| Part             | Cells    | Main contents                                                                  |
+==================+==========+================================================================================+
| lane             | 30,562   | ten signed 17 x 16 products, the reciprocal's four multiplies and the time     |
|                  |          | multiply, the history (2,000 registers and a 25-way window mux), the staging   |
|                  |          | register (400), the buffer (1,120)                                             |
+------------------+----------+--------------------------------------------------------------------------------+
| top, own logic   | 16,000   | the calibration row registers (8 x 192), plus about one hold cell for each     |
|                  |          | SRAM input that the clock plan does not cover                                  |
+------------------+----------+--------------------------------------------------------------------------------+

17 Protocol models
==================

The alignment protocol is model-checked in Murphi before its RTL is written.
The models stand in ``model/murphi`` and run with ``make model``, outside CI.
``link_protocol.m`` models frame lock, the buffer pointers, release, flush,
rejoin and each reset as messages, and treats a message that a state does not
expect as an error. ``buffer_pipeline.m`` follows the buffer and the release
pipeline cycle by cycle, with the read pacing, the synchronizer stages and the
head register, at both ends of the release-delay range, and with the
replaced-word check and the pointer offset d of section 4.4. Both check that
every popped word is the one written for it, in order, that a fill error is
raised only on a true overwrite or a replaced word 0, and that every lane
rejoins without deadlock. The pipeline model also checks that no frame with
a word captured less than one cycle before its replacement is reported good.

17.1 Protocol model results
---------------------------

The message model and release 1.0's pipeline model were run with ``make
model`` at commit e5f87f7, and the pipeline model with the replaced-word check
on 2026-12-24 (``model/murphi/README.rst``, section 4), each with four
threads. The table below gives each run.

===============  ==============================================  ===============  ========  ======================
Model            Variant                                         States           Time (s)  Result
===============  ==============================================  ===============  ========  ======================
link_protocol    one disturbance, lane offsets 0 to 2            649,053          25        no error
link_protocol    two disturbances, offset 0                      1,290,809        56        no error
buffer_pipeline  every phase and legal D, a flush at every edge  4,163,184        5         no error
link_protocol    four variants that must fail                    up to 515,000    under 20  each fails as expected
buffer_pipeline  D one step outside the window, four phases      4,000 to 56,000  under 1   each fails as expected
buffer_pipeline  check on, every phase, d from -0.25 to +1.0,    16,306,830       24        no error
                 every D in the window, a flush at every edge
buffer_pipeline  check on, D from floor(T) + 55 to + 58          1,149,452        1         no error
buffer_pipeline  check off, D from floor(T) + 55 to + 58         25,576           1         fails, good frame
                                                                                            with an unsafe capture
buffer_pipeline  check on, D = floor(T) + 55 at firing offsets   36,046 to        0         each fails as expected
                                                                 48,522
===============  ==============================================  ===============  ========  ======================

Release 1.0's pipeline model supports the window
ceil(T + 4.75) <= D <= floor(T + 55.75) for each lane. With the replaced-word
check and offsets from -0.25 to +1.0 cycles the window is
ceil(T) + 5 <= D <= floor(T) + 54, which holds the range of section 4.4. At
floor(T) + 55 the check fires exactly where R - T > 54.75 + d, and above the
window it stops every frame captured less than one cycle before its
replacement, which release 1.0's pipeline passes as good (DR-16). The model
also fixed three rules of the lane, which the RTL follows. The head
register loads from the entry at the read pointer after that edge's pop, so a
lane out of alignment can discard one word a cycle. A lane that misses a
release may discard in that same cycle. A head entry whose lap bit differs
from the read pointer's is an overwritten entry, discarded with a fill error.
The message model shows that a newly locked or flushed lane misses at most
one release before it rejoins, and that a core reset shorter than the write
side's synchronizers lets the read side see a stale entry, which the minimum
length of section 9 excludes.

The message model leaves out the CRC, the orbit wrap, the history and the
APB side, and checks two disturbances only at a fixed lane offset, because
with every offset it ran past five minutes. The pipeline model leaves out the
resets. Each counterexample became a bench case: the deskew runs at both ends
of the window, the lane's overwrite run outside it, and the resets run with a
link reset in traffic and a core reset at its minimum length.
