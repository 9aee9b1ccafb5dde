=============================================
R02 First placement of both levels, SAMPLES 4
=============================================

Both levels were taken through synthesis, floorplan, power grid, scan swap,
global placement with scan stitching, and timing repair (``make place-lane``
then ``make place-top``), on flow commit 1431c6e with the RTL of commit
c705669 at SAMPLES 4. The top used an abstract of the placed lane. Clocks were
ideal, with 5% derates and 3% setup uncertainty, at SS.

============================  ===========================  ================================
Figure                        ctt_lane                     ctt_top
============================  ===========================  ================================
Synthesis cells (registers)   27,298 (7,732)               28,788 (6,447), lanes apart
Placed logic cells            29,338                       44,552, 14,150 of them repeaters
Tap cells                     1,068                        12,907
Die (um)                      120.798 x 73.980, 266 rows   564.512 x 262.980
Utilization                   58.7%                        10.1% of the core outside macros
core_clk WNS / TNS            0 / 0 ps                     0 / 0 ps
Worst core_clk slack          +16.9 ps                     +51.0 ps
============================  ===========================  ================================

Synthesis alone estimated -52 ps on the lane (the fit's partial products) and
-74 ps on the top (the cluster's reciprocal); placement repair met both. The
first runs showed three faults of the flow, fixed before these figures:

- The clock muxes are built hazard-free, so core_clk reached the rx registers
  through the mux term that case analysis leaves open. The constraints now
  stop core_clk at the rx mux output in the functional mode.
- The scan swap rebuilds the flops, and the flow's own copy of the
  constraints lost the crossing exceptions that named them. Every stage now
  reads the project's constraints afresh.
- Synthesis joins flattened names with a dot (``u_cal0.u_macro``), which the
  constraints and scripts now use.

``signoff run --early`` then passed lock, placement, constrained, exceptions
and sdc at both levels, once the sign-off configurations had their port
entries (commit abdb369).

Not checked in this run: the clock tree, routing, hold at the fast corner,
and the top's figures against the routed lane's views.
