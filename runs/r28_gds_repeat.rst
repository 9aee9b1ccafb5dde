====================================
R28 GDS of R26 written a second time
====================================

R24 and R25, two builds of release 1.0, gave equal checksums for every
hand-off view except the two GDS files. R28 wrote the GDS of both levels a
second time from R26's routed layouts, in ``build/gds_check/``, to find out
why. It ran the stock flow's KLayout merge (``util/def2stream.py``, KLayout
0.30.8) with the arguments of R26's ``do-gds`` step: R26's ``6_final.def``
and ``klayout.lyt``, the kit's R and L cell GDS and, for the top, R26's lane
GDS. The lane's DEF was also written again from ``6_final.odb`` and equals
R26's line for line, apart from the place and route tool's comment line at
its head.

The second GDS has the size of R26's, and only date fields differ. The
record diff (``scripts/gds_records.py diff``) finds the same records in the
same order, with 1,840 bytes differing in the lane:

::

    <         1          6  BGNLIB    2026 12 23 21 51 5 2026 12 23 21 51 5
    >         1          6  BGNLIB    2026 12 24 5 3 25 2026 12 24 5 3 25
    <         4         62  BGNSTR    2026 12 23 21 51 5 2026 12 23 21 51 5
    >         4         62  BGNSTR    2026 12 24 5 3 25 2026 12 24 5 3 25
    4757622 records compared, differing: 1 BGNLIB, 229 BGNSTR

    18140103 records compared, differing: 1 BGNLIB, 301 BGNSTR     (top)

The XOR of the layouts (``make gds-xor``) is empty on every layer, and the
labels of both layouts are the same:

::

    PASS XOR .../r26_build/ctt_lane/final/ctt_lane.gds against
    build/gds_check/ctt_lane_again.gds, top ctt_lane, 34 layers, 53 s: no difference
    PASS XOR .../r26_build/ctt_top/final/ctt_top.gds against
    build/gds_check/ctt_top_again.gds, top ctt_top, 43 layers, 571 s: no difference

The cause is the GDS writer, which dates the library (BGNLIB) and every cell
(BGNSTR) with the time of writing, and the flow's merge script writes with
the default options. Cells, shapes and their order repeat exactly.

``scripts/gds_records.py stamp`` sets both dates of every BGNLIB and BGNSTR
record to one fixed time, ``SOURCE_DATE_EPOCH`` when it is set and otherwise
1970-01-01 00:00:00 UTC. It changes those 12 date words of each record and
no other byte, so the file keeps its size. Release 1.0's flow is left as it
is. ``make handoff HANDOFF_GDS_EPOCH=0``, or ``make signoff`` with the same
variable, stamps the two hand-off copies before the manifest is written, and
``make gds-stamp GDS_STAMP=FILES`` stamps other copies. The stamped lane GDS
reads back in KLayout, and its XOR against R26's is empty. The checksums
before and after stamping (SHA-256, first 16 digits) are given below.

=========================  ================  ================
GDS                        As written        Stamped
=========================  ================  ================
ctt_lane, R26              de89386eda8c244a  3707ba903c60c54f
ctt_lane, R28              26dc5f1670ade501  3707ba903c60c54f
ctt_top, R26               5289ff6f6c3407fe  1239ebba3dfe2dd9
ctt_top, R28               502f643741db6996  1239ebba3dfe2dd9
=========================  ================  ================

The XOR check was seen to fail on a copy of the lane's GDS with one M2
shape of the top cell moved by 0.1 um (``make gds-xor-bad``):

::

    FAIL layer 20/0: 2 XOR polygons within (1.080, 76.401) (125.704, 76.419) um

R24's and R25's GDS files are not on this machine, so their difference is
taken to have the cause seen here and was not compared. The XOR covers
polygons and labels on every layer, and not cell names or properties. The
three SRAM macros are empty cells in both levels' GDS, as the flow allows
for them, so the XOR says nothing about their contents.
