Release 1.2
===========

Release 1.2 of Helmond-DRE is commit bedb006. It is release 1.1 with one
late functional change, made in metal only: bit 0 of the frame-start beat
on the disparity output says whether the prior map seeded the frame
(Helmond-DRE interface, Disparity output). ``make signoff
SIGNOFF_FLAGS=--release`` ran from a clean checkout of it, with an empty
build folder and the locked limits beside the checkout. The build rebuilt
release 1.1 from rtl/ as the base (``make base``), applied the RTL and bench
patches of ``eco/`` to a copy, resynthesized the patched RTL as the netlist
that equivalence compares with, ran the ECO stage (``eco/prior_flag.tcl``)
on the base's final database, and wrote the final views and the hand-off.
The sign-off command ran with its release bars and every own check
followed, then the mask report. The command ended in SIGNOFF PASS, with 31
checks passing and three not applicable (antenna, rebuilt, levels); the
make target exited 0. The run took 39 minutes at four threads.

The record was written by run R12 (``signoff_r12.rst``) from a clean
checkout of 39262c9. The commits from 39262c9 to bedb006 changed documents
and records only. The release's final DEF and final netlist are byte for
byte R12's, and the record check passes on all 16 recorded figures.

.. image:: eco_masks.png
   :width: 700

The picture (``make eco-image``, drawn from the release's GDS files after
the run) shows the wires that the ECO added, coloured by layer (M2 green,
M3 red, M4 orange, M5 purple), and the few that it took away, in grey, each
grown by 0.6 um so that it shows at this scale; vias are not drawn. The
grey blocks are the ten SRAM macros, north up. The map flag leaves
``u_prior.using_q`` in the channel under the north row-store banks, runs
east along that channel, climbs on M5 to the north edge and reaches the east
strip at the top right along the edge.

Report lines
------------

::

    PASS  equiv        6 of 6 items passed, 311 s
    PASS  slack        36 of 36 items passed, 379 s
    PASS  frozen       9 of 9 items passed, 469 s
    PASS  gatesim      18 of 18 items passed, 571 s
    PASS  lvs          7 of 7 items passed, 632 s
    PASS  rtl          7 of 7 items passed, 892 s
    PASS  drc          3 of 3 items passed, 1120 s
    PASS  faults       4 of 4 items passed, 108 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dre: 31 passed; not applicable: antenna, rebuilt, levels

    frozen: ports, pins, pin_order, outline, placement, base_layers,
            clock_tree, layer/M8, layer/M9: 0 changes each
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
             nets_rerouted=12

    faults (the command planted each bad input and ran the own check on it):
      dropped_arc          exited 2: 'setup timed on one side only: cmap_ready'
      moved_pin            exited 2: 'desc_valid (east, want west)'
      swapped_chain_flops  exited 2: 'chain 0, QN at position'
      raised_clock_slew    exited 2: 'clock network pins over 60 ps'

    check-model: the model agrees with the flat block at every port and corner
    check-scan: all 8 chains shift
    check-reset: four-state start, random starts 1 to 3
    SLVT cells                       3335 (6.4%)
    check-clock-slew: every clock network pin within 60 ps at both corners in both modes
    all                              1243
    FIGURE frame_cycles 1530844
    BENCH PASS
    layers that differ: M1 M2 M3 M4 M5 V1 V2 V3 V4
    compare_masks: PASS, kept layers: M8 M9

``equiv`` proved the patched layout's netlist equal to the resynthesized
netlist at all 164 outputs and 9,034 registers, and ``rtl`` the
resynthesized netlist equal to the patched RTL. ``gatesim`` ran the patched
bench on the patched netlist, which checks the flag at every frame-start
beat. The raised clock slew fault is the one kept to release runs; this run
is the first in which the command planted it on release 1.2.

The ECO
-------

The base was release 1.1: its final DEF, its synthesized netlist and its
final netlist, rebuilt in this run, were byte for byte those of the release
1.1 run (``cmp``). The ECO stage found the old gate of bit 0 by tracing from
the registers and built the new cone from five spare cells, each the free
spare nearest to the pins that it joins. Places are the cells' origins in
um from the die's south-west corner.

============================  ===========  ==============  =========================================================
Spare cell                    Master       Place (um)      Joins (distance)
============================  ===========  ==============  =========================================================
spare_channel_0_north_inv_1   INVx1        54.8, 119.7     ``u_prior.using_q`` QN 18.9 um; next buffer 91.3 um
spare_channel_2_north_buf     BUFx2        145.8, 119.5    the inverter 91.3 um; next buffer 45.3 um
spare_channel_3_north_buf     BUFx2        191.1, 119.5    the buffer before 45.3 um; the OAI21 99.4 um
spare_east_strip_oai21        OAI21x1      247.6, 162.4    inverted frame-start tag 41.5 um; old bit 0 gate 39.6 um
spare_east_strip_inv_1        INVx1        246.3, 163.2    ``u_east.tail_q[0]`` D 7.0 um; head mux 8.3 um
============================  ===========  ==============  =========================================================

=========================  =================  ======  ===========================================
Net rerouted               Wire length (um)   Pins    Role
=========================  =================  ======  ===========================================
eco_prior_used_0           98.8               2       flag, inverter to first buffer
eco_prior_used_1           51.2               2       flag, first to second buffer
eco_prior_used_2           117.4              2       flag, second buffer to the OAI21
eco_frame_bit_n            1.9                2       OAI21 to inverter
eco_frame_bit              8.2                4       new bit 0 to the tail entry and head mux
_038885_                   44.2               2       old bit 0, now only into the OAI21
_009005_                   31.2               5       ``using_q`` QN, one load more
net1067                    56.5               45      inverted frame-start tag, one load more
spare_channel_0_north_low  5.8                22      tie net that lost the used inverter's input
spare_channel_2_north_low  5.0                22      tie net that lost the used buffer's input
spare_channel_3_north_low  5.1                22      tie net that lost the used buffer's input
spare_east_strip_low       4.9                19      tie net that lost the used cells' inputs
=========================  =================  ======  ===========================================

The stage left 0 router markers and 0 wiring faults, and compared every
other net's wiring before and after: none moved.

Masks
~~~~~

The layers on which any shape of release 1.2's GDS differs from release
1.1's (``make report-masks``, run by ``make signoff``), with the count of
shapes and instances that only one side has:

::

    layer          gds  base only  patched only
    M1          19/0           23            28
    M2          20/0          125           215
    V1          21/0           23            28
    V2          25/0           37            88
    M3          30/0           79           235
    V3          35/0            5            56
    M4          40/0           14           122
    V4          45/0            4            24
    M5          50/0            6            37
    layers that differ: M1 M2 M3 M4 M5 V1 V2 V3 V4
    compare_masks: PASS, kept layers: M8 M9

The change costs nine masks: M1 to M5 and V1 to V4. M6 to M9 and V5 to V8
are unchanged, and ``frozen`` finds no change on M8 and M9.

Timing, power and drop
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's worst slack over the whole block, release 1.1's release run
against this one (ps):

======  ======  ============  ============  ============  ============
Mode    Corner  Setup, 1.1    Setup, 1.2    Hold, 1.1     Hold, 1.2
======  ======  ============  ============  ============  ============
func    SS      +64.1         +65.2         +26.6         +26.6
func    TT      +172.0        +172.0        +16.2         +16.2
func    FF      +229.9        +229.9        +10.5         +10.5
shift   SS      +6970.5       +6971.6       +26.6         +26.6
shift   TT      +7121.8       +7121.8       +16.2         +16.2
shift   FF      +7188.8       +7188.8       +10.5         +10.5
======  ======  ============  ============  ============  ============

The worst setup path is the same in both releases, from ``cmap_ready`` to
``u_sequencer.stall_q[2]``, with the same cells and the same delays. The
constraints count each port's budget from the mean clock arrival at the
registers, which they name by a reference register (``-reference_pin``). In
release 1.2 another register was named, whose clock arrives 1.1 ps earlier
at SS (333.8 against 334.9 ps), while the clock arrivals moved by 0.01 ps at
most (``dre_insertion.txt``). The 1.1 ps of setup gain at SS is that change
of reference, not a faster path.

The ECO stage's own timing (its extraction, both corners, both modes) puts
every path through the new nets at 249.1 ps setup slack or more at the slow
corner and 632.2 ps at the fast one in the functional mode, 9,249.1 ps and
more in the shift mode, and hold slack at 127.4 ps or more (fast, through
``eco_frame_bit``). No timing miss needed mending.

==================================  ==================  ==================
Figure                              Release 1.1         Release 1.2
==================================  ==================  ==================
Power, TT workload                  109.90 mW           109.90 mW
Clock tree power                    4.859 mW            4.859 mW
Drop, worst rail                    0.94% (6.6 mV)      0.94% (6.6 mV)
Clock skew                          26.1 ps             26.1 ps
Clock-pin slew, SS / FF             58.4 / 52.6 ps      58.4 / 52.6 ps
Placed cells                        52,185              52,185
Hold buffers                        1,243               1,243
Wire length                         704,876 um          705,220 um
Vias                                646,317             646,444
Cells after synthesis               44,221              44,805
DRC markers judged, router markers  0, 0                0, 0
Stock-class DRC markers             70,842              70,844
Full frame                          1,530,844 cycles    1,530,844 cycles
==================================  ==================  ==================

The power differs by 0.001 mW. The synthesized cell count of 1.2 is that of
the resynthesized netlist, which only equivalence uses; the layout keeps
release 1.1's cells. Power, drop and the slack through the SRAMs are
estimates, since the SRAM views are typical only.

Hand-off views
~~~~~~~~~~~~~~

``make report-views`` compared the release's hand-off folder with release
1.1's after the run (it was added after bedb006, so the release run did not
make it). The LEF, both SDC files and the scan chain file are unchanged.
The netlist, both SPEF files, the insertion-delay report and both Liberty
views differ. Every Liberty arc of 1.2 has its counterpart in 1.1:

============================  ============================  ============================
Liberty view                  Slow                          Fast
============================  ============================  ============================
Entries compared              6,936                         6,936
Changed by over 0.1 ps or fF  117                           88
Changed by over 1 ps or fF    9                             0
Largest clock-to-output       1.89 ps (``disp_data[12]``)   0.77 ps (``disp_data[48]``)
Largest setup or hold         0.75 ps (``prior_data[52]``)  0.33 ps (``prior_data[52]``)
Largest pin capacitance       0.28 fF (``cmap_data[47]``)   0.28 fF (``cmap_data[47]``)
Clock tree path               0.01 ps                       0.01 ps
============================  ============================  ============================

The wires of the ports with the largest changes are those of release 1.1,
and the extra delay comes from coupling to the new wires. For
``disp_data[12]`` the register output net that feeds its port buffer
(``_004969_``) has 1.114 fF in release 1.2's slow SPEF against 1.009 fF in
release 1.1's; the port's own nets are unchanged. This was traced for that
port only. The new wire along the north edge runs past the prior and
coarse-map pins, which fits the changes at ``prior_data[52]`` and
``cmap_data[47]``, but those were not traced.

The bench on the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~

The patched bench fails on release 1.1's final netlist on the flag alone
(run X1, ``eco_prior_flag.rst``). After the release run, ``make
bench-netlist`` with the runs smoke, edges, b2b, latency and
reset_restart passed on the work build's final netlist, which is byte for
byte the release's (same MD5):

::

    bench-netlist: smoke
    frame-start flags checked: 0 set (prior map taken), 1 clear; 1 frame-start beats in the expected stream
    BENCH PASS
    bench-netlist: edges
    frame-start flags checked: 4 set (prior map taken), 5 clear; 9 frame-start beats in the expected stream
    BENCH PASS
    bench-netlist: b2b
    frame-start flags checked: 4 set (prior map taken), 0 clear; 4 frame-start beats in the expected stream
    BENCH PASS
    bench-netlist: latency
    frame-start flags checked: 0 set (prior map taken), 2 clear; 2 frame-start beats in the expected stream
    BENCH PASS
    bench-netlist: reset_restart
    frame-start flags checked: 2 set (prior map taken), 1 clear; 4 frame-start beats in the expected stream
    BENCH PASS

In reset_restart one of the four frame-start beats of the expected stream
belongs to the frame that the reset abandons, so three are checked.

Not run or not proved
---------------------

* The DRC deck ran on 94 of the die's 468 windows, drawn by the command,
  and the 70,844 markers in rules that stock blocks break too are not
  judged; there are two more of them than in release 1.1.
* ASAP7 has no antenna rules and no current-density limits.
* The timing model was compared with the flat block in the functional mode
  only.
* The ``rtl`` check is not a full proof: 33 of its 29,657 compare points
  (registers of ``u_prior.u_warper``, ``high5_q`` among them) rest on
  20,000 random cycles, as in release 1.1. It compares with ``scan_en`` at
  0 and does not compare the scan outputs.
* The ECO's cone was derived by hand from the base netlist, not computed
  from the resynthesized one; ``equiv`` proves the result.
* Clearing the prior flag at reset cannot be seen at the ports: every frame
  after a reset sets the flag from its own search before its frame-start
  beat, so no run checks the cleared value.
* The report on the views, the picture and ``bench-netlist`` ran after the
  release run on its files (or, for the bench, the identical netlist), not
  in it.
