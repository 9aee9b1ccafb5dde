==========================================
R03 Placement of both levels at SAMPLES 5
==========================================

After the window length was set to 5 (R01) and three RTL faults found by the
benches were fixed (commits 4dca72f, e1d4239 and 8bb0543), both levels were
placed again from a clean build folder with ``make place-lane place-top`` at
commit f8b6784. Settings are those of R02. The floorplan scripts find the
outlines from the new cell area, so nothing in them changed.

============================  ==========================  ===========================
Figure                        ctt_lane                    ctt_top
============================  ==========================  ===========================
Synthesis cells (registers)   30,568 (8,393)              30,093 (6,760), lanes apart
Placed cells, taps included   33,981                      59,851
Tap cells                     1,256                       13,639
Repair buffers                1,431                       15,326
Die (um)                      127.116 x 77.220            589.784 x 274.320 (2.15:1)
Utilization                   58.6% (check_floorplan)     9.5% of the core outside macros
Cells in LVT                  9,027 of 33,981 (27%)       13,366 of 59,851 (22%)
core_clk WNS / TNS            0 / 0 ps                    0 / 0 ps
Worst core_clk slack          +25.3 ps                    +51.7 ps
Worst path                    reciprocal iteration 2      u_exp read to candidate word
============================  ==========================  ===========================

The whole block holds 8 x 32,725 lane cells (taps aside) and 46,212 of the
top's own, about 308,000 cells against the estimate of 256,000. The top's
repair buffers are repeaters on the calibration and result buses between the
centre band and the lanes, and on the APB and vertex wires from the west edge.

The benches pass at SAMPLES 5 (lane 5 runs, top 7 runs, ``make bench``),
``check_floorplan.tcl`` passes 18 checks on the lane and 73 on the top, and
fails the copy with lane 4 turned to R0.

Not checked in this run: SLVT is not yet offered to the flow, so its share is
0%; the clock tree, routing and the fast corner are still to come.
