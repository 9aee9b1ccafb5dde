=========================================
R05 Lane with shift mode in the repairs
=========================================

R04 left four faults of the flow and of the sign-off configuration, mended
here before the lane was routed again from its placement.

- The core_clk arm of the rx clock mux is taken from the first buffer of the
  core tree instead of a leaf, so that both trees start together in shift
  mode.
- The rx_clk port drives the mux through a buffer of its own.
- Behind the tree every stage reads the shift-mode constraints as a second
  mode with a slow and a fast scene, so that repair pads hold in both modes.
  Reading them after the scenes are defined matters: read before, the port
  budgets of the shift mode lost their reference pin and showed misses of
  over 100 ps that do not exist.
- The sign-off configuration lists the scan ports and the held scan enable
  under ``[[inserted]]``, and the two lockup latches under ``[[allow]]``.

The sign-off run was made with ``--record``, which wrote the lane's row of
``runs/signoff.csv``. Only crossings failed, as in R04. The table below
compares the two runs.

=========================  ===================  ===================
Figure                     R04                  R05
=========================  ===================  ===================
Setup WNS, func SS / FF    +37.7 / +309.5 ps    +27.4 / +305.1 ps
Hold WNS, func SS / FF     +36.3 / +8.2 ps      +36.8 / +8.9 ps
Hold WNS, shift SS / FF    -215.1 / -123.5 ps   +31.9 / +8.7 ps
Failed checks              7                    1 (crossings)
Cell area, taps included   5,710.1 um2          5,803.4 um2
=========================  ===================  ===================

Fast-corner hold ends 3 ps under the margin of 12 ps that the flow aims at,
so about 9 ps remain for the difference between the lane alone and flat
timing at the top.
