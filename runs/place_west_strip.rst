P2: no rows in the west strip
=============================

The picture of P2 showed the descriptor buffer crowded into the west end of
the centre band, with the 12 um strip between the west edge and the bank
columns empty. Tapcell had dropped those rows: we had set a least row width
of 14 um to clear the bank channels of rows, and the west strip is only
10 um wide once the 2 um macro halo is taken off.

The least row width is now 9 um. That still drops the 8 um rows left in the
channels between two banks, but keeps the west strip and lets the east strip
go back to the planned 15 um (13 um of rows). P3 placed the input buffer's
port cells along the west edge, and the strip remains open for the skid
buffer if the logic wants it.

========================  =========  =========
Figure                    P2         P3
========================  =========  =========
Rows after cutting        1,110      1,605
Taps and endcaps          3,260      4,366
WNS / TNS (ps)            -65 / -99  -76 / -131
Utilization               57.1%      57.1%
========================  =========  =========

The slack moved only on the prior input path, which both runs fail.
