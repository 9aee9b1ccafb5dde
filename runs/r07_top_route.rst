=====================================
R07 Block top from clock tree to GDS
=====================================

The top was floorplanned and placed again with the routed lane's views of
R06, then taken through clock tree, global and detailed routing, fill and
GDS with the lanes' GDS merged (``make final-top``). Both corners and both
modes were loaded from the clock tree on, as in the lane.

A first tree showed three faults, each mended before the figures below.

- The core clock mux stood where placement had put it, 216 ps of trunk from
  the core_clk pin, and the lane pins came at 427 ps (SS, derated). The
  muxes are now moved beside their clock's pin before the tree, and the
  tree is rooted at each mux output, as in the lane. The lane pins then came
  at 212 to 246 ps.
- The SRAM clock pins, hung two tree levels above the nearest leaf, came up
  to 100 ps after the registers, and hold repair put 4,358 buffers into the
  top. Each SRAM clock pin now has a buffer of its own, fed from the tree
  net near it whose arrival is closest to 50 ps ahead of the mean register
  arrival, which left 1,547 hold buffers at the tree. The buffer came after
  the first sign-off run below, in which the macro's pin load on a leaf net
  gave one register a clock slew of 68.4 ps at TT (limit 60).
- In shift mode scan_clk reached the core mux through 374 ps of unbuffered
  wire from the west edge, and the APB crossings missed hold by up to 326 ps.
  scan_clk now has a tree of its own to the four mux inputs, and a loop
  measures the shift-mode gap between the APB and core registers and would
  put delay cells on the APB mux's scan_clk arm. With the scan_clk tree the
  gap was -52 ps, so none were needed.

Global routing then missed setup by 164 ps on 97 endpoints, mostly scan
inputs from the west edge to the east lanes and calibration data to the
east SRAMs. With the scan input nets kept on M6 and M7 the miss fell to 18
ps on 3 endpoints, and to 1.6 ps on one endpoint with the SRAM clock
buffers. Detailed routing closed it. Global routing ended with 42 gcell
edges over the capacity left after the 25% reserve and none over the real
capacity, and detailed routing with no violation.

The table below gives the final figures, read from the routed layout with
extracted parasitics.

==================================  ===================  ===================
Figure                              SS                   FF
==================================  ===================  ===================
Setup WNS, func                     +14.1 ps             +216.2 ps
Hold WNS, func                      +56.8 ps             +19.4 ps
Hold WNS, shift                     +31.5 ps             +10.1 ps
core_clk at the lane pins           211 to 245 ps        131 to 153 ps
core_clk at the top's registers     370 to 416 ps        228 to 256 ps
core_clk at the SRAM clock pins     373 to 462 ps        226 to 278 ps
==================================  ===================  ===================

Clock figures are without derates, and the top's registers were sampled one
in five. With the lanes' own 184 to 213 ps at SS, every core_clk register of
the block lies between 370 and 458 ps, within the 600 ps limit. The SRAMs of
lanes 6 and 7 hang on leaves, for want of an earlier net near them, and come
about 50 ps later than aimed. The top's standard-cell area is 7,565 um2
beside 93,317 um2 of macros.

The first whole sign-off run, on the layout without SRAM clock buffers,
passed 22 checks, slack, electrical, DRC (1,672 s), LVS and routing among
them, and failed the lines below.

::

    FAIL  structure  fail unread_input: 8 unread inputs not listed under [[allow]]
    FAIL  crossings  fail unlisted/func: 95 crossings with no [[crossing]] entry
    FAIL  grid       fail fed/VDD, fed/VSS: has no block pin and no power.sources
    ERROR ir         error drop/VDD, drop/VSS: no block pin and no power.sources
    FAIL  clocks     fail slew/func/TT: 68.361 ps (at most 60),
                     u_calfeed.sram_we[7]$_SDFF_PP0_/CLK; 1 of 6762 pins over
    FAIL  rtl        fail registers: 144 of 6760 registers' next states differ from the RTL
    FAIL  levels     fail ctt_lane: build/signoff/ctt_lane/report.json says FAIL

Only the clock slew is a fault of the layout. On the layout with the SRAM
clock buffers, a run of the clocks, slack and electrical groups passed all
three, and a second whole run (``--record``) then passed 23 checks, clocks
among them, with the other six failures unchanged.

::

    SIGNOFF FAIL ctt_top (not signed off): 23 passed; failed: rtl, structure,
    crossings, grid, ir, levels

That run read a worst setup slack of +21.1 ps (func, SS), a worst hold slack
of +9.9 ps (shift, FF), a largest clock-pin slew of 30.1 ps, a port skew of
47.7 ps and 0 DRC violations. In the table of runs the first sign-off row is
the first whole run and the second this one.

The grid has no feed points until a bump map gives the M9 sources, so the
top's IR drop is unchecked. The unread inputs, the top's crossings and the
difference between the top's synthesis and its RTL are outside the layout,
and the levels check waits for the lane's open crossing. Flat timing across
the levels was not run.
