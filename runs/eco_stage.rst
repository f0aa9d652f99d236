E1 to E5: the post-route ECO stage
==================================

Until now the last repair of the flow ran inside the route stage, on the
global routes. The ECO stage (``flow/eco.tcl``) works on the routed
database instead. It extracts the routed wires, times both sign-off
modes and the layout constraints at the slow and fast corners, repairs slew,
capacitance, setup and hold with the margins of the clock tree and route
stages, and then places and routes only what the repair changed. Every cell
that was there before and kept its master is locked while the placer
legalizes the new and resized cells, and the stage fails if a locked cell
moved. The wires of every net whose pins changed or moved are taken off and
routed again by an incremental global route and a detailed route with the
route stage's layers and options, with fill put back before the detailed
route. The stage fails on any router marker, wiring fault or antenna
violation, as the route stage does. When the repair changes nothing, the
routed database and DEF are copied unchanged. Each run writes a change
report with the cells added, resized, removed and moved, the rerouted nets,
and the slack before and after at each corner.

We ran the stage on five inputs, with four threads, from a tree of the
repository at 132fb4e, before the clock-path slew limit entered the
constraints. Sign-off ran its slack and electrical checks on the DEF before
and after E1, E4 and E5, with a copy of the level's configuration that names
each DEF.

Input databases
---------------

The routed database first taken for these runs, from the main build folder,
carries the first power grid (0.12 um M5 straps) and not the mesh of G1.
Sign-off reads 46.4 ps of setup slack and 8.6 ps of fast-corner hold slack
on it, the figures of S1, so it is the F2 layout. E1 to E4 start from it.
E5 starts from G1's routed database (``build/pg_try1``), on which sign-off
reads exactly the slack of S2 (60.7 ps of setup, 6.6 ps of fast-corner hold
and 31.5 ps of slow-corner hold), so E5 is the ECO of the S2 layout.

Runs
----

E1 is the stage as the flow will run it, with a setup margin of 5 ps and a
hold margin of 10 ps. The layout met hold everywhere, but four endpoints
were under the 10 ps margin, and the repair also pads endpoints that meet
the margin only narrowly. It added 1,483 hold buffers (1,482 BUFx2 and one
BUFx4) and sized 474 BUFx2 up to BUFx4 (472 earlier hold buffers and two
port buffers). No cell was removed and none moved. The placer found every
new cell already on free sites, and the router closed the 3,852 changed nets
in three iterations with no marker.

E2 ran the same input with a hold margin just under zero (-0.1 ps), at
which the repair pads nothing. Nothing changed, and the stage wrote the
routed database and DEF unchanged, byte for byte (``cmp``).

E3 ran the same input with a hold margin of 5 ps, which no endpoint missed.
The repair still padded 528 endpoints that met it only narrowly, with 371
buffers.

E4 is a layout that misses hold. A scratch script took the hold buffers off
the 20 endpoints with the least fast-corner hold slack that had any (39
buffers), joined their nets and routed them again with no marker. Sign-off
fails it on 18 hold endpoints and on two scan inputs left without a port
buffer. The stage added 1,526 buffers and sized 462 cells, and sign-off then
passes both checks.

E5 is the S2 layout with the margins of E1. Two endpoints were under the
10 ps margin, and the repair added 1,871 buffers and sized 304 cells. Its
setup slack did not move.

============================  ========  ========  =======  =======  ========  ====  ======
Run                           Hold      Added     Resized  Removed  Nets      DRC   Time
                              margin                                rerouted
============================  ========  ========  =======  =======  ========  ====  ======
E1, F2 layout                 10 ps     1,483     474      0        3,852     0     37 s
E2, F2 layout                 -0.1 ps   0         0        0        0         n/a   16 s
E3, F2 layout                 5 ps      371       83       0        907       0     32 s
E4, F2 less 39 hold buffers   10 ps     1,526     462      0        3,883     0     29 s
E5, S2 layout (G1)            10 ps     1,871     304      0        4,220     0     37 s
============================  ========  ========  =======  =======  ========  ====  ======

Time is the stage's own report, from the database read to the change
report, with other jobs sharing the machine. Loading the views and the
database adds 6 to 8 s. Each extraction took about 5 s, and the detailed
route of the changes 4 to 5 s, since the router keeps the wires that stay.
Cell area grew by 122 um2 in E1 (24,422 to 24,544 um2) and by 146 um2 in E5
(24,384 to 24,530 um2). No run moved a cell that was there before, and the
placer found every new and resized cell already on free sites.

Slack
-----

The stage's own timing, on its extraction, in the functional mode (the
layout constraints read the same here):

=========  ===============  ===============  ===============
Run        Setup, slow      Hold, slow       Hold, fast
=========  ===============  ===============  ===============
E1         39.3 to 39.2     26.3 to 31.6     8.9 to 13.3
E2         39.3 to 39.3     26.3 to 26.3     8.9 to 8.9
E3         39.3 to 39.3     26.3 to 26.3     8.9 to 10.6
E4         39.3 to 39.2     -37.1 to 31.6    -24.2 to 13.3
E5         53.4 to 53.4     32.3 to 32.3     7.3 to 14.1
=========  ===============  ===============  ===============

The hold TNS of E4 went from -209.5 ps (slow) and -193.3 ps (fast) to 0.
The shift mode reads the same hold slack as the functional mode in every
run, and over 6.95 ns of setup slack.

Sign-off's slack and electrical checks, which extract afresh and time one
corner at a time (figures in ps):

=============  =======  =======  =======  =======  ===========  ==========
Run            Setup    Hold SS  Hold TT  Hold FF  Shift setup  Electrical
               SS                                  SS
=============  =======  =======  =======  =======  ===========  ==========
E1 before      46.4     26.0     15.8     8.6      6,977.5      13 of 13
E1 after       46.2     30.9     20.8     12.9     6,978.9      13 of 13
E4 before      46.4     -39.4    -28.6    -25.3    6,977.3      12 of 13
E4 after       46.2     30.9     20.8     12.9     6,977.6      13 of 13
E5 before      60.7     31.5     19.4     6.6      6,952.3      13 of 13
E5 after       60.7     31.5     21.3     13.6     6,952.0      13 of 13
=============  =======  =======  =======  =======  ===========  ==========

Both checks pass after every ECO, and setup moved by at most 0.2 ps. On
the F2 layout sign-off's fast-corner hold slack was 0.3 ps under the
stage's before the ECO and 0.4 ps under it after, and on S2 0.7 ps and
0.5 ps. The worst slew stayed where it was (253.4 ps on F2 and 266.8 ps on
S2, against 320 ps).

Report lines
------------

.. code-block:: text

   E1  [INFO FLW-0080] repair: 1483 cells added, 474 resized, 0 removed, 0 moved, 2965 nets with new pins
       [INFO FLW-0085] router DRC markers: 0, wiring faults: 0
       cells added 1483, resized 474, removed 0, moved by the repair 0, moved in legalization 0
   E2  [INFO FLW-0081] the repair changed nothing; the routed database is written unchanged
   E5  pass hold/func/FF: 0.006568 ns (at least 0), u_pipeline.u_row_store.hold_data[828]$_DFF_P_/QN
            to u_pipeline.u_window_align.window_data[53]$_DFF_P_/SI        (before)
       pass hold/func/FF: 0.013607 ns (at least 0), u_pipeline.u_window_align.window_data[217]$_DFF_P_/QN
            to u_pipeline.u_window_align.window_data[730]$_DFF_P_/SI       (after)
   E4  fail hold/func/FF: -0.0253 ns (at least 0), scan_in[0] to u_input.tail_q[389]$_DFF_P_/SI;
            18 of 20400 endpoints miss, by 0.1955 ns in all
       fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[3]
       pass hold/func/FF: 0.012856 ns (at least 0), u_pipeline.u_window_align.window_data[184]$_DFF_P_/QN
            to u_pipeline.u_window_align.window_data[88]$_DFF_P_/SI

Checks seen to fail
-------------------

Two copies of the script, run on E1's input, showed the stage's own checks
failing. In the first, the detailed route stopped after its second
iteration and left its last markers unsolved. The stage counted 22 markers,
wrote the database, the DEF and the change report, and stopped with
``FLW-0086 the ECO route leaves 22 DRC markers and 0 wiring faults``. In
the second, one cell was unlocked and put 10 um east before legalization,
so that the placer moved an existing cell. The stage stopped with
``FLW-0082 1 locked cells moved in legalization``.

Unchecked
---------

The antenna check cannot fail on this kit, which has no antenna rules. The
router never stopped on a pin without an access point, so the stage has no
retry for that case. Sign-off ran only its slack and electrical checks. DRC,
LVS, the grid and the drop were not run on any ECO layout. The final
stage's script, pointed at E1's database, wrote its views, and all eight
chains shift on that netlist, but equivalence with the RTL was not run.

E1 ran once more with the constraints that now limit clock-path slew to
60 ps, and made the same changes. The stage does not repair the clock tree,
so the five clock pins of F2 over 60 ps at the slow corner (70.2 ps at an
SRAM clock buffer) stay as they were.

With the hold margin of 10 ps the stage adds 1,500 to 1,900 buffers to a
layout that already meets hold, and raises the fast-corner hold slack of S2
from 6.6 to 13.6 ps at sign-off. A margin just under zero would repair only
the endpoints that miss. The SRAM views are typical only, so every figure
through a macro is an estimate.

The flow now gives the stage margins of its own, 5 ps for setup and 7.5 ps
for hold, and leaves all hold repair after the tree to it, since the global
routes read hold misses that the extracted wires do not have (runs H8 and
H9 in ``hold_causes.rst``).
