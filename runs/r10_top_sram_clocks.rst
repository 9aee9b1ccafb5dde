=========================================================
R10 to R13 and R15 Top on the new lane views, SRAM clocks
=========================================================

R10 took the top from synthesis to GDS on the lane views of R09. The routed
top missed setup at SS by 23.4 ps on 9 endpoints, and the SRAM clock pins
were spread from 312 ps to 566 ps against a mean register arrival of 482 ps.
Each SRAM clock buffer took the nearest tree net within a reach that grew
from 40 um, whatever its arrival, so an SRAM with only leaves near it came
late and u_cal7, with only a trunk net within 40 um, came 170 ps early.

::

    SRAM u_cal0.u_macro/clk: clock from clknet_leaf_203__09673_ at 535.0 ps, aim 465.6 ps
    SRAM u_cal7.u_macro/clk: clock from clknet_4_4__f__09673_ at 281.7 ps, aim 465.6 ps

From R11 on, every tree net within 200 um is judged by its arrival plus the
buffer's 18 ps and 0.1 ps/um of wire to the pin, and the nearest to the aim
is taken (commit 46243d4). With the planned lead of 35 ps (R11) every SRAM
pin came within 12 ps of its aim, but the calibration rows then missed setup
at the outer SRAMs by 110.8 ps after routing. The staging row in
``u_calfeed`` drives all eight calibration SRAMs, and the repair had strung
up to 35 buffers on those nets.

::

    Startpoint: u_calfeed.staging[12]$_SDFFE_PP0P_
    Endpoint: u_cal4.u_macro (rising edge-triggered flip-flop clocked by core_clk)
                                -110.8   slack (VIOLATED)

R12 added the routed ECO (``tools/hooks/ctt_top_routed_eco.tcl``), which
brought the miss to 52.8 ps in its first round and undid the next three.
R13 set the lead to 10 ps, and the routed top met setup before the ECO, whose
rounds were all undone. R15 is R13 with the seed finder's arrays declared
with descending ranges (commit 39a1456), which changed no cell, and gave the
same figures.

The table gives the flow's own final report of each run, with extracted
parasitics, and the GDS of every run.

===  =============================  ================  ==========  =========  ========
Run  Change                         SRAM clock pins   Setup, SS   Failing    Hold, FF
===  =============================  ================  ==========  =========  ========
R10  lane views of R09              312 to 566 ps     -23.4 ps    9          +18.8 ps
R11  SRAM nets by arrival, lead 35  within 12 ps      -110.8 ps   40         +18.5 ps
R12  R11 and the routed ECO         within 12 ps      -52.8 ps    38         +18.5 ps
R13  lead 10 ps                     within 12 ps      +8.6 ps     0          +18.4 ps
R15  seed arrays, descending        within 12 ps      +8.6 ps     0          +18.4 ps
===  =============================  ================  ==========  =========  ========

The SRAM column is the tree step's own expectation at the pin. The flat
clock targets of R13 then read the latest SRAM clock pin at 555.5 ps, 32 ps
after its aim, and the block's core_clk skew at 99.4 ps at SS against the
limit of 100 ps, from u_calfeed.reply_word[3][29] at 456.2 ps to
u_cal5.u_macro/clk. The wire estimate of the SRAM branches is therefore
short, and the skew has no margin.
