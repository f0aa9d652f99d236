ECO X1: the prior flag in metal
===============================

Run X1 is the first build of release 1.2's ECO stage (``eco/prior_flag.tcl``)
at commit 39262c9, in the work build: ``make base`` and then ``make layout
handoff report-masks``. It is not a sign-off run. The figures below are the
stage's own, on its own extraction, and the sign-off runs of release 1.2
had not been made when this was written.

Release 1.1 forms bit 0 of the value pushed into the east buffer as
``NAND(~res_data[0], ~res_tag[0])``. Release 1.2 wants
``res_tag[0] ? using_q : res_data[0]``, which is the old value ANDed with
``~res_tag[0] | using_q``. An OAI21 and an inverter at the east strip give
that, and the map flag reaches them from ``u_prior.using_q`` (QN only)
through a spare inverter next to the register and two spare buffers. The
script finds the old gate and its inputs by tracing from the registers, so
it stops if the base's structure is not the one it expects. Each spare is
the free one nearest to the pins it joins; repeaters follow every 100 um at
most (``ECO_REPEAT_DISTANCE``), and the changed nets are kept to M2 to M5
(``ECO_ROUTE_LAYERS``).

Rebuilt base
------------

``make base`` rebuilt release 1.1 from rtl/ in build/base. Its synthesized
netlist, final netlist and final DEF were byte for byte those of the
release 1.1 run (``cmp``), so the cells, places and wiring are release
1.1's.

Spare cells used
----------------

============================  ===========  ==============  ==================================================
Cell                          Master       Place (um)      Joins (distance)
============================  ===========  ==============  ==================================================
spare_channel_0_north_inv_1   INVx1        54.8, 119.7     u_prior.using_q/QN 18.9 um
spare_channel_2_north_buf     BUFx2        145.8, 119.5    the inverter 91.3 um, the next buffer 45.3 um
spare_channel_3_north_buf     BUFx2        191.1, 119.5    the OAI21 99.4 um
spare_east_strip_oai21        OAI21x1      247.6, 162.4    old NAND 39.6 um, inverted tag buffer 41.5 um
spare_east_strip_inv_1        INVx1        246.3, 163.2    tail_q[0]/D 7.0 um, head mux 8.3 um
============================  ===========  ==============  ==================================================

Cells added, removed, resized and moved: 0, 0, 0, 0.

Nets rerouted
-------------

=========================  =================  ===========================================
Net                        Wire length (um)   Role
=========================  =================  ===========================================
eco_prior_used_0           98.8               flag, inverter to first buffer
eco_prior_used_1           51.2               flag, first to second buffer
eco_prior_used_2           117.4              flag, second buffer to OAI21
eco_frame_bit_n            1.9                OAI21 to inverter
eco_frame_bit              8.2                new bit 0 to the tail entry and head mux
_038885_                   44.2               old bit 0, now only into the OAI21
_009005_                   31.2               using_q/QN, one load more
net1067                    56.5               inverted frame-start tag, one load more
spare_*_low (four nets)    4.9 to 5.8         tie nets that lost the used spares' inputs
=========================  =================  ===========================================

The router left 0 markers and 0 wiring faults, and no other net's wiring
moved (the stage compares every other net's wire before and after and
stops otherwise).

Layers changed against release 1.1's GDS (``make report-masks``):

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

The change costs nine masks, M1 to M5 and V1 to V4; M6 to M9 and V5 to V8
are unchanged. A first draw without the layer range routed up to M7 and
changed 13 masks; the old wires of the rewired nets reach M5, so M5 and
below change in any case. The report was seen to fail on a copy of the base
GDS with one M9 box added.

Timing
------

Worst slack of the whole block, on the stage's extraction (ps):

======  ======  ============  ============  ============  ============
Mode    Corner  Setup before  Setup after   Hold before   Hold after
======  ======  ============  ============  ============  ============
func    slow    63.5          63.5          27.5          27.5
func    fast    232.6         232.6         10.9          10.9
shift   slow    6964.9        6964.9        27.5          27.5
shift   fast    7191.5        7191.5        10.9          10.9
======  ======  ============  ============  ============  ============

Through the new nets, the worst setup slack is 249.1 ps (slow) and 632.2 ps
(fast) in the functional mode, and the worst hold slack 126.5 ps (fast,
through eco_frame_bit). No timing miss needed mending.

The bench on release 1.1
------------------------

The new bench with the new expected streams, run on release 1.1's final
netlist (``make bench-netlist``, four-state with the kit's cell models),
fails on the flag alone, on the frames whose expected flag is 0:

::

    bench-netlist: smoke
    ERROR cycle 35: frame-start flag of frame 0: expected 0, seen 1
    bench-netlist: edges
    ERROR cycle 89: frame-start flag of frame 2: expected 0, seen 1
    ERROR cycle 1930: frame-start flag of frame 3: expected 0, seen 1
    ERROR cycle 14122: frame-start flag of frame 7: expected 0, seen 1
    ERROR cycle 15964: frame-start flag of frame 8: expected 0, seen 1
    ERROR cycle 20499: frame-start flag of frame 10: expected 0, seen 1
    bench-netlist: b2b
    frame-start flags checked: 4 set (prior map taken), 0 clear; 4 frame-start beats in the expected stream
    BENCH PASS
    bench-netlist: latency
    ERROR cycle 35: frame-start flag of frame 0: expected 0, seen 1
    ERROR cycle 1876: frame-start flag of frame 1: expected 0, seen 1
    bench-netlist: reset_restart
    ERROR cycle 4066: frame-start flag of frame 3: expected 0, seen 1

Not run
-------

The sign-off command's full runs on release 1.2 (record and release), and
with them equivalence against the resynthesized netlist, the rtl check,
gatesim on the patched netlist, power, drop, DRC and LVS, and the faults
check under the release. ``bench-netlist`` was not run on the patched
netlist.

The frozen check (``signoff run signoff/dre.toml --only frozen``) passed on
X1 against the rebuilt base:

::

    PASS  frozen       9 of 9 items passed, 225 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=12
