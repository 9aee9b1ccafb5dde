===================================
Yaounde-CTT interface specification
===================================

1 Conventions
=============

This document gives what is seen at the ports and registers of ``ctt_top`` and
``ctt_lane``. The block's function, arithmetic and schedule are given in the
Yaounde-CTT block specification, cited here by section.

Every port register samples on the rising edge. A value is said to be at edge
E when the receiving register samples it at E, so an output register that
updates at edge E - 1 puts its value at edge E. Budgets are input and output
delays in the clock's own domain. Link budgets are taken at the rx_clk pin,
because the PHY launches data on the clock that it forwards, and every other
budget counts from the mean clock arrival at the port registers. Timing holds
at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

2 Top ports
===========

The ports of ``ctt_top`` are listed below, with k from 0 to 7.

+------------------------+------+---------+--------------+--------------------------+------------------------------+
| Port                   | Dir  | Width   | Clock        | Edge                     | Budget (max, min)            |
+========================+======+=========+==============+==========================+==============================+
| core_clk               | in   | 1       |              | south, beside the PLL    | root of core_clk             |
|                        |      |         |              | keep-out                 |                              |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| core_rst_n             | in   | 1       | asynchronous | south, beside the PLL    | none, synchronized inside    |
|                        |      |         |              | keep-out                 |                              |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| rx_clk0 to rx_clk7     | in   | 1 each  |              | north over lanes 0 to 3, | root of each rx clock        |
|                        |      |         |              | south under lanes 4 to 7 |                              |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| rx_rst_n0 to rx_rst_n7 | in   | 1 each  | asynchronous | with its lane            | none, synchronized inside    |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| rx_data0 to rx_data7   | in   | 32 each | rx_clk of    | with its lane            | input 624 ps, 50 ps, at the  |
|                        |      |         | its lane     |                          | pin                          |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| rx_valid0 to rx_valid7 | in   | 1 each  | rx_clk of    | with its lane            | input 624 ps, 50 ps, at the  |
|                        |      |         | its lane     |                          | pin                          |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| vtx_valid, vtx_bc0     | in   | 1       | core_clk     | west                     | input 446 ps, 0 ps           |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| vtx_z                  | in   | 10      | core_clk     | west                     | input 446 ps, 0 ps           |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| cand_frame, cand_valid | out  | 1       | core_clk     | east                     | output 356 ps, 0 ps          |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| cand_data              | out  | 32      | core_clk     | east                     | output 356 ps, 0 ps          |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| pclk                   | in   | 1       |              | west                     | root of pclk                 |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| presetn                | in   | 1       | asynchronous | west                     | none, synchronized inside    |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| psel, penable, pwrite  | in   | 1       | pclk         | west                     | input 5 ns, 0 ns             |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| paddr                  | in   | 16      | pclk         | west                     | input 5 ns, 0 ns             |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| pwdata                 | in   | 32      | pclk         | west                     | input 5 ns, 0 ns             |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| prdata                 | out  | 32      | pclk         | west                     | output 5 ns, 0 ns            |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| pready, pslverr        | out  | 1       | pclk         | west                     | output 5 ns, 0 ns            |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| scan_clk               | in   | 1       |              | west                     | root of scan_clk             |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| scan_mode, scan_en     | in   | 1       | static       | west                     | static in each mode          |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| scan_in                | in   | 36      | scan_clk     | west                     | input 5 ns, 0 ns, shift mode |
+------------------------+------+---------+--------------+--------------------------+------------------------------+
| scan_out               | out  | 36      | scan_clk     | west                     | output 5 ns, 0 ns, shift     |
|                        |      |         |              |                          | mode                         |
+------------------------+------+---------+--------------+--------------------------+------------------------------+

Scan chains 4k to 4k + 3 belong to lane k and chains 32 to 35 to the top. The
RTL ties ``scan_out[35:32]`` to 0 and wires the lane chains to the lanes. Lane k is
instance ``u_lane0`` to ``u_lane7`` in order, with ``cfg_tower`` tied to k.

3 Lane ports
============

Every lane input except the clocks, the resets, ``scan_mode`` and ``scan_en`` is
registered at the lane's port, and every lane output comes from a register. The
top therefore sees only register arcs at the boundary. The ports of
``ctt_lane`` are listed below. The core_clk budgets give the top 0.6 of the
period (535 ps) for its share of every path and leave the rest to the lane.

+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| Port               | Dir  | Width  | Clock     | Edge   | Budget (max,     | Meaning                        |
|                    |      |        |           |        | min)             |                                |
+====================+======+========+===========+========+==================+================================+
| rx_clk             | in   | 1      |           | outer  |                  | link clock                     |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| rx_rst_n           | in   | 1      | async     | outer  |                  | link reset, active low         |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| rx_data            | in   | 32     | rx_clk    | outer  | 624 ps, 50 ps at | link word                      |
|                    |      |        |           |        | the pin          |                                |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| rx_valid           | in   | 1      | rx_clk    | outer  | 624 ps, 50 ps at | word valid                     |
|                    |      |        |           |        | the pin          |                                |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| core_clk           | in   | 1      |           | inner  |                  | core clock, scan_clk in shift  |
|                    |      |        |           |        |                  | mode                           |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| core_rst_n         | in   | 1      | core_clk  | inner  | in 535, 0 ps     | synchronized core reset,       |
|                    |      |        |           |        |                  | active low                     |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| aln_start          | in   | 1      | core_clk  | inner  | in 535, 0 ps     | release pulse, edge R          |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| aln_crossing       | in   | 12     | core_clk  | inner  | in 535, 0 ps     | crossing number, sampled with  |
|                    |      |        |           |        |                  | aln_start, also at crossings   |
|                    |      |        |           |        |                  | not released, reset 3563       |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| aln_read           | in   | 1      | core_clk  | inner  | in 535, 0 ps     | read strobe, 16 a crossing at  |
|                    |      |        |           |        |                  | R + r(j)                       |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| aln_flush          | in   | 1      | core_clk  | inner  | in 535, 0 ps     | pulse, drop alignment and      |
|                    |      |        |           |        |                  | rejoin                         |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| aln_head_valid     | out  | 1      | core_clk  | inner  | out 535, 0 ps    | buffer head is word 0 of a     |
|                    |      |        |           |        |                  | frame with the sync pattern    |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| aln_head_crossing  | out  | 12     | core_clk  | inner  | out 535, 0 ps    | crossing number of that word   |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| aln_locked         | out  | 1      | core_clk  | inner  | out 535, 0 ps    | synchronized receiver lock     |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| aln_aligned        | out  | 1      | core_clk  | inner  | out 535, 0 ps    | lane ALIGNED for the crossing  |
|                    |      |        |           |        |                  | being read                     |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| aln_fill_error     | out  | 1      | core_clk  | inner  | out 535, 0 ps    | pulse, true overwrite,         |
|                    |      |        |           |        |                  | underflow or replaced word 0   |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| cal_valid          | in   | 1      | core_clk  | inner  | in 535, 0 ps     | calibration row valid          |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| cal_crystal        | in   | 5      | core_clk  | inner  | in 535, 0 ps     | crystal index, 0 to 24         |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| cal_row            | in   | CAL_W  | core_clk  | inner  | in 535, 0 ps     | calibration row                |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| cfg_tower          | in   | 4      | static    | inner  | static           | expected tower number          |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| fit_valid          | out  | 1      | core_clk  | inner  | out 535, 0 ps    | fit result valid               |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| fit_crystal        | out  | 5      | core_clk  | inner  | out 535, 0 ps    | crystal index of the result    |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| fit_energy         | out  | 16     | core_clk  | inner  | out 535, 0 ps    | energy, unsigned               |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| fit_time           | out  | 16     | core_clk  | inner  | out 535, 0 ps    | time, signed                   |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| fit_flags          | out  | 4      | core_clk  | inner  | out 535, 0 ps    | lane, energy saturated, small  |
|                    |      |        |           |        |                  | amplitude, time saturated      |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| sts_frame_error    | out  | 1      | core_clk  | inner  | out 535, 0 ps    | pulse, frame of an aligned     |
|                    |      |        |           |        |                  | crossing not good              |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| sts_crc_error      | out  | 1      | core_clk  | inner  | out 535, 0 ps    | pulse, read frame with a bad   |
|                    |      |        |           |        |                  | CRC                            |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| scan_mode, scan_en | in   | 1      | static    | inner  | static           | mode select                    |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| scan_in            | in   | 4      | scan_clk  | inner  | in 3 ns, 0 ns    | chains 0 to 3                  |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+
| scan_out           | out  | 4      | scan_clk  | inner  | out 3 ns, 0 ns   | chains 0 to 3                  |
+--------------------+------+--------+-----------+--------+------------------+--------------------------------+

The link pins of a lane lie at the die edge, with 5 um of top wiring between,
so the lane takes the top's link budget unchanged. CAL_W is 188 at
SAMPLES = 5.

4 Port timing
=============

4.1 Link ports
--------------

``rx_data`` and ``rx_valid`` are sampled at rx_clk edges. A frame is 16 valid
words, laid out as in section 3 of the Yaounde-CTT block specification, and in
steady state ``rx_valid`` is high in every rx cycle. A lane locks on the third
sync pattern at 16-word spacing, and that third frame is the first one it
writes.

T_k is the time in core cycles from edge V + 28X, the start of crossing X, to
the rx_clk edge at which lane k's input register samples word 0 of frame X.
RELEASE_DELAY must satisfy ``ceil(max T_k) + 6 <= D <= floor(min T_k) + 54``,
which section 4.4 of the Yaounde-CTT block specification derives. Inside that
range lanes offset by 0 to 24 words at any phases give the same output at one
latency. Above it a lane may raise a fill error in every crossing, and always
does where a word could be captured less than one cycle before the writer
replaces it. Below it a lane may find its frame at the head too late and
stay out. Release 1.0 allowed one more value at the top, which release 1.1
gives up for the replaced-word check.

4.2 Vertex ports
----------------

``vtx_valid``, ``vtx_bc0`` and ``vtx_z`` are sampled at core_clk edges. The first
edge V after a core reset at which ``vtx_valid`` and ``vtx_bc0`` are both 1 aligns
the crossing counter, and crossing X begins at V + 28X. The vertex word of
crossing X is the last ``vtx_z`` sampled with ``vtx_valid`` = 1 at edges V + 28X
to V + 28X + 27. Its bits [9:6] give the vertex bin. A crossing without one
uses bin 0 and sets ERRORS.vertex_missing. A ``vtx_bc0`` with ``vtx_valid`` at an
edge other than V + 28 * 3564 * k sets ERRORS.bc0_mismatch and moves nothing.
Its ``vtx_z`` counts as a vertex word.

4.3 Candidate ports
-------------------

The slot of crossing X begins at edge O = R + 132, where R = V + 28X + D is its
release, so the top's candidate registers update at R + 131. The slot signals
are listed below, for k from 0 to 7.

==============  ==========  ======================  ===================
Edge            cand_frame  cand_valid              cand_data
==============  ==========  ======================  ===================
O               1           1 if one seed or more   candidate 0, else 0
O + k, k >= 1   0           1 if more than k seeds  candidate k, else 0
any other edge  0           0                       0
==============  ==========  ======================  ===================

Every released crossing has a slot, including crossings with no seed and
crossings in which every lane is out. Candidates follow seed order, and the
candidate word is given in section 7.5 of the Yaounde-CTT block specification.

4.4 Lane core-side ports
------------------------

The lane's core-side timing is listed below. Edges are those at which the
lane's port register samples an input, and an output is given at the edge at
which a register outside samples it.

+------------------------+----------------------------------------------------------------------------------+
| Event                  | Timing                                                                           |
+========================+==================================================================================+
| release                | aln_start = 1 and aln_crossing = X sampled at edge R                             |
+------------------------+----------------------------------------------------------------------------------+
| read strobe            | aln_read sampled at E pops the head word if the lane is ALIGNED, and the read    |
|                        | pointer advances at E + 1. The aligner sends strobes at R + r(j).                |
+------------------------+----------------------------------------------------------------------------------+
| history shift          | edge R + 28 of every release                                                     |
+------------------------+----------------------------------------------------------------------------------+
| calibration to result  | cal_valid sampled at E gives fit_valid and the result at edge E + 26. The top    |
|                        | drives step i at edge R + 28 + i, so result i is at R + 54 + i.                  |
+------------------------+----------------------------------------------------------------------------------+
| fill error             | aln_fill_error is a one-cycle pulse for each offending pop, and at edge R + 6    |
|                        | for a replaced word 0                                                            |
+------------------------+----------------------------------------------------------------------------------+
| frame status           | sts_frame_error and sts_crc_error pulse once for the crossing, at an edge from R |
|                        | + 27 to R + 30                                                                   |
+------------------------+----------------------------------------------------------------------------------+
| flush                  | aln_flush sampled at E puts the lane OUT from E + 1. With aln_start at the same  |
|                        | edge the lane is OUT for that crossing.                                          |
+------------------------+----------------------------------------------------------------------------------+

4.5 APB handshake
-----------------

The APB3 slave decodes ``paddr`` as a byte address. Bits [1:0] are ignored. The
pclk-domain registers answer at once. A core-domain access goes through a
four-phase request and acknowledge handshake into core_clk. At the end of the
setup phase the APB side holds the address, write data and write flag in
registers that ``presetn`` does not reset, and raises the request. The core side
copies them into its own registers when its synchronized request rises, carries
out the access, holds the reply and raises the acknowledge. ``pready`` stays low
until the synchronized acknowledge rises, and the access then completes with
``prdata`` and ``pslverr`` from the held reply. The request then falls, and the
core drops the acknowledge. A new core access waits, with ``pready`` low, until
the synchronized acknowledge is low again. The wait states are listed below.

+----------------------------------------------------+------------------------------------------------------+
| Access                                             | Wait states                                          |
+====================================================+======================================================+
| ID, SCRATCH, an unmapped address                   | 0                                                    |
+----------------------------------------------------+------------------------------------------------------+
| core register or window, applied at once           | 2 to 4                                               |
+----------------------------------------------------+------------------------------------------------------+
| access applied in the calibration gap              | up to 3 more while the gap is awaited                |
+----------------------------------------------------+------------------------------------------------------+
| the same, from V until the gap of crossing 0       | up to (D + 48) / 11.2 more, rounded up               |
+----------------------------------------------------+------------------------------------------------------+
| the same, after RELEASE_DELAY rises by n cycles,   | up to (n + 26) / 11.2 more, rounded up               |
| until the gap of the first new release             |                                                      |
+----------------------------------------------------+------------------------------------------------------+
| the same, after RELEASE_DELAY falls, until the gap | up to 13 more                                        |
| of the first new release                           |                                                      |
+----------------------------------------------------+------------------------------------------------------+
| EXP window access                                  | up to 1 more while a comparison read is awaited      |
+----------------------------------------------------+------------------------------------------------------+
| core access right after another core access        | up to 3 more while the acknowledge falls             |
+----------------------------------------------------+------------------------------------------------------+
| core access while the core is in reset             | 0 or 1, then PSLVERR                                 |
+----------------------------------------------------+------------------------------------------------------+
| any access, except one that awaits the gap after V | never more than 12                                   |
| or after a RELEASE_DELAY change                    |                                                      |
+----------------------------------------------------+------------------------------------------------------+

A CAL read or commit and a CONTROL or RELEASE_DELAY write are taken in the
calibration gap, at edges R + 50 to R + 52 after each release R, so in traffic
the wait ends within 26 core cycles. No gap opens between edge V + 2 and
crossing 0's gap at V + D + 50. After a RELEASE_DELAY write taken in the gap of
release R the next gap is that of the last old release, R + 78 to R + 80, and
the one after it that of the first new release, at R + 106 + n after an
increase by n cycles and by R + 217 after a decrease (section 8 of the
Yaounde-CTT block specification). A pclk cycle lasts 11.2 core cycles, so a
wait of N core cycles adds at most N / 11.2 wait states, rounded up.

An access that ends with PSLVERR changes nothing, and a read that ends with
PSLVERR returns 0. A core access is acknowledged only after it has taken
effect, so a write that waits for the calibration gap completes after the gap.

4.6 Scan ports
--------------

In shift mode ``scan_mode`` and ``scan_en`` are 1 and every register shifts on
scan_clk at 10 ns. ``scan_in`` is sampled and ``scan_out`` driven with 5 ns in and
out at the die and 3 ns at a lane. The lanes' ``core_clk`` pins carry scan_clk
in this mode. In func mode both are 0. Capture is not a signed-off mode.

5 Registers
===========

5.1 Address map
---------------

The registers are listed below. Registers of the pclk domain are answered at
once. The others are in core_clk and reached through the handshake. Any
address not listed answers PSLVERR.

=========================  ==============  ======  ======  ================
Offset                     Name            Access  Domain  Reset value
=========================  ==============  ======  ======  ================
0x0000                     ID              RO      pclk    0x43545401
0x0004                     CONTROL         RW      core    0x00000000
0x0008                     RELEASE_DELAY   RW      core    0x00000040 (64)
0x000C                     SEED_THRESHOLD  RW      core    0x00000100 (256)
0x0010                     LATE_THRESHOLD  RW      core    0x00000040 (64)
0x0014                     STATUS          RO      core    0x00000000
0x0018                     ERRORS          RW1C    core    0x00000000
0x001C                     CROSSING        RO      core    0x00000000
0x0020                     SCRATCH         RW      pclk    0x00000000
0x4000 + 16g + 4w          EXP window      RW      core    not reset (SRAM)
0x8000 + 1024k + 32c + 4w  CAL window      RW      core    not reset (SRAM)
=========================  ==============  ======  ======  ================

Core-domain reset values come from the core reset and pclk-domain ones from
``presetn``. Unlisted bits read 0 and ignore writes. A write to a read-only
register is ignored without error.

5.2 Fields
----------

The register fields are listed below.

+-----------------+----------+------------------+-----------------------------------------------------------------+
| Register        | Bits     | Field            | Description                                                     |
+=================+==========+==================+=================================================================+
| ID              | [31:0]   | id               | 0x43545401                                                      |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| CONTROL         | [0]      | cal_active       | active calibration half, applied in the calibration gap         |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| CONTROL         | [1]      | resync           | write 1 to flush every lane in the calibration gap, reads 0     |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| RELEASE_DELAY   | [8:0]    | delay            | release delay D in core cycles. A write of a value below 32     |
|                 |          |                  | answers PSLVERR and keeps the old value. A new value is applied |
|                 |          |                  | in the calibration gap, flushes every lane and restarts the     |
|                 |          |                  | releases.                                                       |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| SEED_THRESHOLD  | [15:0]   | seed             | least seed energy, unsigned, sampled once per crossing          |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| LATE_THRESHOLD  | [11:0]   | late             | late limit on dt, signed, sampled once per crossing             |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| STATUS          | [7:0]    | aligned          | bit k, lane k ALIGNED                                           |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| STATUS          | [15:8]   | locked           | bit 8 + k, lane k locked                                        |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| STATUS          | [16]     | counter_aligned  | crossing counter aligned by vtx_bc0                             |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| ERRORS          | [0]      | bc0_mismatch     | vtx_bc0 at an unexpected edge                                   |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| ERRORS          | [1]      | seed_overflow    | a crossing had more than eight seeds                            |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| ERRORS          | [2]      | vertex_missing   | a crossing had no vertex word                                   |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| ERRORS          | [15:8]   | fill_error       | bit 8 + k, lane k fill error, recorded once the crossing        |
|                 |          |                  | counter is aligned                                              |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| ERRORS          | [23:16]  | frame_error      | bit 16 + k, lane k frame not good while aligned                 |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| CROSSING        | [11:0]   | number           | crossing number now, 0 while the counter is not aligned         |
+-----------------+----------+------------------+-----------------------------------------------------------------+
| SCRATCH         | [31:0]   | scratch          | free for software                                               |
+-----------------+----------+------------------+-----------------------------------------------------------------+

ERRORS bits are sticky and cleared by writing 1. When an error and a clear of
the same bit meet in one core cycle, the bit stays set.

5.3 SRAM windows
----------------

The two windows reach ``u_exp`` and the shadow half of the calibration SRAMs.
A calibration row of CAL_W bits is reached as W = ceil(CAL_W / 32) words, which
equals SAMPLES + 1 for every SAMPLES from 3 to 5. At SAMPLES = 5 the window has
W = 6 words, and the pedestal and time offset lie in word 5 (row bits [187:160]).
The addresses are listed below.

+----------------------------------+------------------------------------+--------------------------------------+
| Window                           | Index ranges                       | Word w holds                         |
+==================================+====================================+======================================+
| EXP, 0x4000 + 16g + 4w           | g = 0 to 199, w = 0 to 3           | bits [32w+31 : 32w] of row g of      |
|                                  |                                    | u_exp                                |
+----------------------------------+------------------------------------+--------------------------------------+
| CAL, 0x8000 + 1024k + 32c + 4w   | k = 0 to 7, c = 0 to 24, w = 0 to  | bits [32w+31 : 32w] of row c of the  |
|                                  | W - 1                              | shadow half of lane k's calibration  |
|                                  |                                    | SRAM                                 |
+----------------------------------+------------------------------------+--------------------------------------+
| CAL, w = W to 7                  | as above                           | reads 0, writes ignored              |
+----------------------------------+------------------------------------+--------------------------------------+

Addresses with g above 199 or c above 24 answer PSLVERR. They are unmapped.
Neither SRAM has a write mask, so writes go through a row staging register,
one for the CAL window shared by every lane and one for the EXP window. A
write of a word below the last one (CAL w < W - 1, EXP w < 3) goes to the
staging register. A write of the last word (CAL w = W - 1, EXP w = 3) commits
the staged words and this word as one row to the addressed row, with CAL bits
[255:32W] written as 0, which are bits [255:192] at SAMPLES = 5. The staging
register keeps the last value written to each word position, whatever row
that write addressed, and cannot be read. At a core reset the CAL staging
register is cleared and the EXP staging register kept. A read returns the
word from the SRAM row, the shadow half for CAL.

6 Requests on one resource
==========================

The outcome wherever two requests can meet on one address or resource is
listed below. The APB protocol carries one access at a time, so APB accesses
never meet each other.

+----------------------+----------------------------------+------------------------------------------------------+
| Resource             | Requests                         | Outcome                                              |
+======================+==================================+======================================================+
| u_cal0 to u_cal7     | calibration reads against an APB | The APB access waits for the gap, edges R+51 to      |
|                      | CAL read or commit               | R+53, or is taken at once when the counter is not    |
|                      |                                  | aligned. Calibration reads are never delayed.        |
+----------------------+----------------------------------+------------------------------------------------------+
| u_cal0 to u_cal7     | calibration reads against a swap | The swap is applied in the gap. The crossing whose   |
|                      | (CONTROL.cal_active)             | reads ended before it uses the old half for all 25   |
|                      |                                  | steps, and the next crossing the new half.           |
+----------------------+----------------------------------+------------------------------------------------------+
| u_cal0 to u_cal7     | a commit and a swap pending in   | Cannot occur, because one core access is in flight   |
|                      | one gap                          | at a time. Were both pending, the commit is applied  |
|                      |                                  | first and then the swap.                             |
+----------------------+----------------------------------+------------------------------------------------------+
| CAL staging register | writes for different lanes or    | Each write replaces its word position. The commit    |
|                      | crystals                         | writes the row at its own address.                   |
+----------------------+----------------------------------+------------------------------------------------------+
| u_exp                | comparison reads against an APB  | The APB access takes a cycle without a comparison    |
|                      | EXP read or commit               | read. Each comparison read sees the whole old row or |
|                      |                                  | the whole new row. A seed compared after the         |
|                      |                                  | acknowledge sees the new row.                        |
+----------------------+----------------------------------+------------------------------------------------------+
| u_map0 to u_map3     | APB                              | No APB access exists.                                |
+----------------------+----------------------------------+------------------------------------------------------+
| u_map0 to u_map3     | writes of crossing X + 1 against | Different banks. Reads of crossing X end at R+108,   |
|                      | cluster reads of crossing X      | before crossing X + 2 writes the same bank from      |
|                      |                                  | R+111.                                               |
+----------------------+----------------------------------+------------------------------------------------------+
| SEED_THRESHOLD,      | a write against the crossing in  | Each crossing uses the values in force at its first  |
| LATE_THRESHOLD       | flight                           | map write, for all its seeds. Every crossing         |
|                      |                                  | released after the acknowledge uses the new values.  |
+----------------------+----------------------------------+------------------------------------------------------+
| RELEASE_DELAY        | a new value against the          | Applied in the gap with every lane flushed.          |
|                      | crossings in flight              | Crossings already released complete with the old     |
|                      |                                  | delay, the crossing being read at the flush is       |
|                      |                                  | fitted with the lane flag, and releases restart as   |
|                      |                                  | in section 8 of the Yaounde-CTT block specification. |
+----------------------+----------------------------------+------------------------------------------------------+
| CONTROL.resync       | a write of 1 against the         | Every lane is flushed in the gap. The crossing being |
|                      | crossing in flight               | read at the flush is fitted with the lane flag, and  |
|                      |                                  | the lanes rejoin at the next releases.               |
+----------------------+----------------------------------+------------------------------------------------------+
| ERRORS               | an RW1C clear against a new      | The bit stays set.                                   |
|                      | error in one core cycle          |                                                      |
+----------------------+----------------------------------+------------------------------------------------------+
| STATUS, CROSSING     | a read against changing state    | The value of the core cycle in which the core        |
|                      |                                  | carries out the read.                                |
+----------------------+----------------------------------+------------------------------------------------------+
| lane buffer          | link words against a core reset  | The write side writes nothing while it sees the core |
|                      |                                  | reset and starts again at the next frame start.      |
+----------------------+----------------------------------+------------------------------------------------------+
| lane port            | aln_flush and aln_start at one   | The lane is OUT for that crossing.                   |
|                      | edge                             |                                                      |
+----------------------+----------------------------------+------------------------------------------------------+

7 Accesses around resets
========================

No port accepts a transfer while the logic behind it is in reset. The outcome
of traffic during each reset and in the first cycle after it is listed below.
Each domain reset is asserted at the third clock edge after its port reset
falls and released at the fifth or sixth edge after it rises. The minimum
lengths and effects are given in section 9 of the Yaounde-CTT block
specification.

+--------------+------------------------------------------------+------------------------------------------------+
| Reset        | During the reset                               | First cycle after and later                    |
+==============+================================================+================================================+
| presetn      | The APB side is in reset from the third pclk   | An access presented before the pclk            |
|              | edge after presetn falls and accepts no        | synchronizer releases waits with pready low    |
|              | access. An access whose acknowledge has just   | and is then carried out normally, with up to 4 |
|              | arrived can still complete at that edge, and   | more wait states. A core access also waits     |
|              | from the fourth edge pready and pslverr are 0. | until the acknowledge of a dropped access has  |
|              | A pending access is dropped, and the master    | fallen.                                        |
|              | sees no completion. A core write whose request |                                                |
|              | had been raised before the reset is carried    |                                                |
|              | out once, whole, because the held address and  |                                                |
|              | data are not reset and the core captured them  |                                                |
|              | at the request.                                |                                                |
+--------------+------------------------------------------------+------------------------------------------------+
| core_rst_n   | A core access answers PSLVERR, and a pending   | A core access whose setup phase begins 5 pclk  |
|              | one ends with PSLVERR once the APB side sees   | cycles or more after core_rst_n rises is       |
|              | the reset. Register writes already carried out | carried out normally. An earlier one is either |
|              | are lost to the reset values, while a window   | answered PSLVERR or carried out, with no other |
|              | commit already carried out stays in the SRAM.  | effect. Vertex words sampled before the core   |
|              | Vertex and lane ports accept nothing, and the  | reset synchronizer releases, five or six core  |
|              | candidate ports are 0.                         | edges after the rise, are ignored, and no      |
|              |                                                | release happens before the next vtx_bc0.       |
+--------------+------------------------------------------------+------------------------------------------------+
| rx_rst_n0 to | Lane k ignores its link words and is OUT.      | Link words sampled before the lane's rx reset  |
| rx_rst_n7    | Other ports and lanes are unaffected.          | synchronizer releases, five or six rx edges    |
|              |                                                | after the rise, are ignored. The lane locks on |
|              |                                                | the third sync pattern, rejoins at a crossing  |
|              |                                                | boundary and reports flagged fits until its    |
|              |                                                | history is valid again.                        |
+--------------+------------------------------------------------+------------------------------------------------+
