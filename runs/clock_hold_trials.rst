A1 to A12: SRAM clock arrival and hold buffers at their cause
==============================================================

Release 2.1 (run R24) signed off with 1,851 hold buffers, against release
2.0's 1,248, and its worst clock pin came 1.7 ps under the 60 ps limit.
These runs took release 2.1's netlist through the layout again, from the
clock tree on, to find what the buffers pad and why. Each ran to the ECO
stage or the final database with four threads. Slack and hold are the ECO
stage's own, on extracted wires, at the slow corner (setup) and the fast
corner (hold); they read within 0.7 ps of the sign-off command's. Hold
buffers are counted by ``scripts/hold_classes.py`` in the final netlist.
SRAM figures rest on the typical-only views and are estimates.

Where R24's buffers came from
-----------------------------

Hold was repaired twice in release 2.1: after the tree on wires estimated
from the placement, to 10 ps, and after routing on extracted wires, to
7.5 ps. R24 got 1,111 buffers at the tree stage and 729 in the ECO stage.
A probe of R24's tree stage with the hold repair left out found 484 ends
under the 10 ps margin at the fast corner, of which 188 were SRAM pins of
bank 0 alone, whose clock came 12 to 14 ps after the mean register
arrival. The repair gave those 188 ends 660 buffers. The bank-0 gates stood
at a tap net in the centre of the die, and their repeaters could not stand
near the SRAM pins, which lie at the far end of channels without rows, so
they were legalized 45 to 56 um away. The ECO stage then found only 4 ends
under its 7.5 ps margin and still inserted 729 buffers, 317 of them register
to register and 244 behind ``desc_data``.

Trials
------

=====  ==============================================  ======  =======  =======  ======  =========  ======
Run    Change                                          Setup   Hold FF  Hold     Into    Worst      Stage
                                                       (ps)    (ps)     buffers  SRAMs   clock pin
=====  ==============================================  ======  =======  =======  ======  =========  ======
R24    release 2.1                                     +19.9   +7.3     1,851    676     58.3       final
A1     SRAM gates at their pins, fed by a BUFx12 at a  +5.5    +10.0    1,463    269     n/a        final
       tap chosen by arrival, 25 ps before the
       writers
A2     as A1, aim from the slack of the SRAM pins      n/a     n/a      n/a      n/a     n/a        tree
A3     as A1, hold repaired only in the ECO stage      -0.1    +4.1     1,285    137     52.8       final
A4     as A1, HB delay cells freed for hold repair     +4.1    +8.8     1,304    199     n/a        final
A5     as A3, chains by clock arrival, ECO setup to    +10.5   +8.4     1,281    145     n/a        final
       10 ps
A6     as A5, aim from every writer, 30 ps, row-store  +14.6   +9.2     909      99      49.0       final
       gates at the channel mouth
A7     as A6, descriptor register gates fed the same   +13.2   +8.1     864      96      n/a        final
       way
A8     as A7, four feeds a net, six passes             n/a     n/a      n/a      n/a     n/a        route
A9     as A6, hold repair only at ends that miss the   +14.8   +7.7     240      49      n/a        final
       margin
A10    as A9, feeds may share a tap pin, four a net    +14.0   +7.6     228      14      n/a        final
A11    the committed flow, tree built to 60 ps         +12.7   +7.6     245      15      55.1       final
A12    as A11, tree built to 50 ps                     +8.2    +7.7     197      2       49.0       final
A13    as A12, hold repair keeps the setup margin,     +12.9   +7.6     211      2       48.9       final
       tap choice hardened
=====  ==============================================  ======  =======  =======  ======  =========  ======

A1 moved each SRAM gate and a BUFx24 beside its SRAM pin and fed the gate
from the tree by a BUFx12 of its own, at the tap whose arrival brought the
SRAM clock nearest an aim before the registers that write the SRAM. The
SRAM buffers fell from 676 to 269. Its aim counted the writers of the
SRAM's single-bit pins only, because a bus pin's name was not escaped in
the query, and two SRAMs ended 50 ps after their aims; both were fixed in
A6. A2 aimed each SRAM where the worst hold slack of its pins before repair
would be 12 ps. That moved several SRAMs after the mean arrival, and the
tree stage inserted 963 buffers against A1's 736, so it was not routed.

A3 left hold to the ECO stage alone and saved 178 buffers, but setup ended
at -0.1 ps on ``cmap_ready`` into a coarse-map word, because the hold
buffers and their routes took 5 ps of the 5 ps that setup repair had kept.
A5 repairs setup to 10 ps in the ECO stage and ended at +10.5 ps. A5 also
walks each scan chain from the latest clock leaf to the earliest, which took
the scan-in buffers from 231 to 196. A4 let hold repair use the HB delay
cells, which the platform bars; it chose HB1xp67 for almost every one and
saved only 159 buffers, so the cells stay barred.

A6 counted every writer of the SRAM's pins and placed a row-store gate at
its channel's mouth, where A1 had let legalization put bank 0's gates in
the west strip, 37 um across the macro from the pin. It came to 909
buffers. A7 fed the descriptor registers' two clock gates the same way, at
the mean register arrival, but the ``desc`` class stayed at 147, since the
delay cell already covers those paths at the final timing, and it was
dropped. A8 failed in routing with one wiring fault, a loop on M2 (FLW-0072),
and was not repeated with that code.

A9 found the cause of most of what was left. The ECO stage of A6 found 124
ends that missed the 7.5 ps margin and inserted 900 buffers: the layout
tool's hold repair also pads ends that meet the margin narrowly. With only
the missing ends repaired (``tools/README.rst``), the same stage inserted
231, and the final netlist held 240. The fast-corner hold slack fell from
+9.2 to +7.7 ps, which is the 7.5 ps margin.

A10 lets two feeds share a tap pin, which gave the far SRAMs the upper nets
of the tree, and the SRAM class fell to 14. A11 is the committed code of
A10. Setup repair had upsized flops on one leaf of the window registers
(SDFHx4), whose clock pins then reached 55.1 ps at the slow corner, over
the 55 ps that leaves 5 ps of margin. A12 builds the tree to 50 ps and ends
at 49.0 ps, an SRAM clock pin in a bank channel, with 197 hold buffers.
Setup fell from +12.7 to +8.2 ps, on ``cmap_ready`` into a coarse-map word
register clocked 55 ps before the mean arrival at the slow corner.

A design review of A12 (Helmond-DRE design review, Review of the SRAM clock
feed) showed that the ECO stage's hold repair took setup from 15.3 to
8.2 ps, since it kept no setup margin of its own, and that the tap choice
could count the feed's own tap as a move, never lowered a net's count when a
feed left it, and did not stop when nothing moved. A13 gives the hold repair
the ECO stage's 10 ps setup margin and mends the tap choice. It ends at
+12.9 ps of setup with 211 hold buffers, and the passes stop after the
second. Its ``cmap_ready`` class grew from 5 to 12. That input reaches the
coarse-map word registers through logic whose setup slack at the slow corner
is the block's worst, so with the setup margin kept the repair pads those
register inputs one at a time instead of the shared net.

A12 and A13 by class (``make report-hold``):

====================  =====  =====  =====
Class                 R24    A12    A13
====================  =====  =====  =====
input ``prior``       187    129    136
input ``scan_in``     36     25     27
scan-in path          294    21     22
register to register  360    10     8
input ``cmap_ready``  5      5      12
input ``rst_n``       3      3      3
input ``disp_ready``  5      2      1
register to SRAM pin  676    2      2
input ``desc``        285    0      0
all                   1,851  197    211
====================  =====  =====  =====

The ``prior_data`` inputs go straight into port registers clocked near the
mean arrival, from which their minimum delay of 0 counts; the 5% derates on
the clock paths either side, the uncertainty and the hold time need about
40 ps of data delay at the fast corner, and a plain BUFx2 gives 15 ps. The
north budget of 550 ps leaves no room for a delay cell there (specification,
Port timing).

Not checked
-----------

These runs were judged by the ECO stage's timing, the hold classes and, for
A3, A6, A11, A12 and A13, the clock slew check. The sign-off command ran on
none of them; run R25 is the sign-off of A13's settings. A2 and A8 did not
reach a final database.
