H1 to H10: hold padding at its causes
=====================================

S2 signed off with 5,534 hold buffers in its routed netlist: 4,524 were
inserted at the clock tree stage and 1,880 at routing, some of which later
repairs took out again. ``make report-hold`` counts them from a netlist by
the path that each one pads (``scripts/hold_classes.py``): each buffer is
traced back through buffers to a port, register, SRAM or gate, and forward to
its loads. A buffer behind a gate whose fan-in reaches a port is counted for
that port, since a port's minimum delay of 0 is far shorter than any
clock-to-output.

====================  =====  =====  =====  =====
Class                 S2     H3     S3     H10
====================  =====  =====  =====  =====
input ``desc``        2,368  1,641  2,166  323
scan-in path          1,867  255    262    255
register to SRAM      714    412    260    303
register to register  290    1,074  396    363
input ``prior``       257    99     239    7
other inputs          38     31     36     37
all                   5,534  3,512  3,359  1,288
====================  =====  =====  =====  =====

Causes and fixes
----------------

Scan-in paths. The chains were stitched by location before the tree was
built, and 3,926 of their steps joined flops on different clock leaves. A
scan input is driven straight from the previous flop's output, so each such
step needed the skew between the two leaves as padding. The clock tree stage
now walks each chain leaf net by leaf net, keeping its flops and its first
flop, which leaves 437 steps between leaves (H1 onwards).

SRAM pins. An SRAM input has 50 ps of hold, and the SRAM clock buffers were
fed from nets two levels above the leaves and placed beside their SRAMs, so
the SRAMs were clocked some 30 ps after the registers that write them, and
the west buffers took their feed 100 um away. Each SRAM clock pin now has a
buffer beside a net three levels above the leaves, a double-width wire of
its own to the SRAM and a second buffer halfway on runs over 60 um. This
also brought every clock pin under 60 ps at the slow corner.

Routing. The route stage repaired hold on the global routes, where about
1,500 endpoints missed the 10 ps margin. Without that repair the routed and
extracted layout still met hold by 4.0 ps (H8). Hold after the tree is now
repaired only in the ECO stage, on extracted wires, to 7.5 ps (H9).

Input ports. A port's minimum delay of 0 counts from the mean clock
arrival, and the registers that take ``desc_data`` sit at the mean, so each
bit needs about 15 ps of padding at the fast corner, which the repairs gave
as two buffers a bit behind a BUFx2 port buffer. Feeding the registers'
clock gates a level higher in the tree (H3, H5) cut this class by some 700,
but the same registers then launched early into the row store, whose
registers took as much padding again: H5 ended with 4,035 buffers against
4,025 for H4 without it. The port buffer itself is the place for that
delay. With the kit's HB4xp67 delay cell as the buffer of every input port
(H10), the descriptor class falls from 2,166 to 323 and the prior class
from 239 to 7, and setup improves. The platform keeps the xp cells from
use, so the flow frees this one cell for the port buffers alone.

Register to register. The rest are short shift paths in the row store and
window alignment (``left_q`` to ``span_left`` to ``window_left``) that cross
clock leaves. A 15 ps skew target (H2) took 225 of them away at the tree
stage for 283 more clock buffers, which switch every cycle, so we kept 30 ps.

Runs
----

All runs start from the placement of the current netlist, at four threads,
except H10, which places again with its new port buffers.
Counts are hold buffers inserted by each stage. Setup is at the slow corner
and hold at the fast corner, on the extracted wires of the last stage run.

====  =======================================  =====  =====  =====  =====  =====  =====
Run   Change                                   Tree   Route  ECO    Final  Setup  Hold
====  =======================================  =====  =====  =====  =====  =====  =====
S2    signed-off layout (71952a2)              4,524  1,880  n/a    5,534  +60.7  +6.6
H1    chains by leaf, SRAM clocks fed higher   2,211  n/a    n/a    n/a    n/a    n/a
H2    H1 with a 15 ps skew target              1,986  n/a    n/a    n/a    n/a    n/a
H3    H1, clock pin moved, port gates early    2,010  1,502  n/a    3,512  +53.2  +10.4
H4    H3 without early gates (98cb0c5)         2,219  1,563  243    4,025  +50.7  +12.4
H5    H4 with the port gates early             2,005  1,814  216    4,035  n/a    n/a
H6    H4 with HB delay cells for hold          1,276  2,000  202    3,478  +58.3  +10.7
H7    H4 keeping the chain heads               2,232  1,482  186    3,900  +56.9  +11.5
H8    H7 without hold repair at routing        2,232  14     1,224  3,470  +56.6  +11.5
H9    H8 with a 7.5 ps ECO margin              2,232  14     1,113  3,359  +56.6  +11.5
H10   H9 with delay cells as input buffers     579    10     699    1,288  +69.2  +8.6
====  =======================================  =====  =====  =====  =====  =====  =====

H6 used the kit's HB delay cells, which the platform's list of cells not to
use bars, and saved 400 buffers. We kept the platform's list. H1 and H2 were
judged at the tree stage only, and H5 ran to the ECO stage without a final
count by class.

The figures at the ECO stage and after are the stage's own, on its
extraction, which read within 0.7 ps of sign-off in the ECO stage's runs.
Sign-off figures for the flow of H9 are in run S3, for that of H10 in run
S5, and for H10 with the SRAM clock feeds of K2 in run S6 (1,243 hold
buffers). The SRAM views are
typical only, so every slack through a macro is an estimate.
