R1 to R5: the router's way into the SRAM pins
=============================================

The first routes of the design failed on the pins of the SRAMs, not on
congestion. Global routing passed every time with a few gcell edges over the
capacity less its 10% reserve and none over the real capacity, and antenna
checks find nothing because the kit's technology LEF has no antenna rules.

R1: bank pins off their tracks
------------------------------

The first detailed route (on C4 of `<cts_sram_clocks.rst>`_) stopped before
its first iteration:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_pipeline.u_row_store.g_bank\[3\].u_set_a.u_macro/rd_out[0]
   (fakeram7_64x256). 4168 pins have none (fakeram7_64x256/addr_in[0] FN: 4, ... S: 4, ...)

Every pin of the eight banks had no access point. The banks are mirrored
(set A) or turned (set B) so that their pins face the channel, and the
floorplan placed them exactly on the row grid, where their M4 pins fall
between M4 tracks. The two unturned macros were not affected. The
floorplan now lets the macro placer move each bank by less than one track
(24 to 30 nm in y) so that its pins lie on their tracks.

R2: routed
----------

With the banks on track, P8's netlist routed with no marker in five
iterations, in under two minutes on four threads. Its timing report still
read the wires of the global route, because the extraction reached the timer
only through a SPEF file, so the table of runs gives no slack for it. The
stage now hands the extraction to the timer directly.

R3 and R4: the seed store
-------------------------

The synthesis of b543309 (the three-stage subpixel fit) is larger, the core
grows by 1.5 um, and the seed store moves from x = 199.962 to 201.312. That
route left 279 markers, all on M4 at the west edge of the seed store:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_009041_ net:VSS
       bbox = (201.3470, 3.0240) - (201.3600, 3.0720) on Layer M4
   Violations left: 160 Metal Spacing on M4, 70 Short on M4, 48 Lef58EolKeepOut on M4, 1 Cut Spacing on V5.

The seed store's signal pins are 24 nm wide, and its M4 supply shapes begin
24 nm east of them. The router entered each pin with a via from an M5 track
that crossed it, and the via's M4 end ran 11 nm past the pin, 13 nm from
the supply shape. At x = 199.962 no M5 track crossed the pins, so the router
had entered them along M4 from the west. R4 moved the macro so that an M5
track runs through the middle of each pin, and left 278 markers, which
confirmed the cause.

R5: pins between M5 tracks
--------------------------

The floorplan now moves every macro by less than one M5 pitch so that its
pin column lies midway between two M5 tracks. No via can then land inside a
pin, and the router enters each one along M4 from outside the macro. R5
routed with no marker.

On extracted wires R5 has 34.4 ps of setup slack at the slow corner and 9.1
ps of hold slack at the fast corner, with both corners in one session. The
hand-off sessions, which load one corner each as sign-off does, read 34.4 and
31.0 ps at the slow corner and 230.1 and 5.9 ps at the fast one, so the
fast corner's hold is 3 ps worse alone than beside the slow corner.

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         R1          R2          R3          R4          R5
=============================  ==========  ==========  ==========  ==========  ==========
Netlist                        e909833     e909833     b543309     b543309     b543309
Global route overflow          0           0           0           0           0
Router markers, first round    stopped     6,807       7,973       7,679       7,618
Router markers left            stopped     0           279         278         0
=============================  ==========  ==========  ==========  ==========  ==========

A sign-off run of the slack, electrical and clocks checks alone on R5's DEF
and GDS passed all three (SIGNOFF PARTIAL, 3 passed, 22 minutes, most of it
in the clocks check):

==============================  =========  =========  =========
Figure                          SS         TT         FF
==============================  =========  =========  =========
Setup slack, func (ps)          40.8       166.0      211.6
Hold slack, func (ps)           29.3       18.9       9.7
Clock arrival, mean (ps)        268.6      202.5      165.8
==============================  =========  =========  =========

The clock skew was 37 ps, the port skew 26 ps, within its limit, and
the worst clock pin slew 35 ps at the typical corner against 60 ps.

What went unchecked
-------------------

The router's own checker and the wiring check pass on R5, but neither
KLayout's DRC deck nor LVS was run here; sign-off runs both on the GDS. The
kit has no antenna rules, so antenna checks pass by construction, and no
diode cell exists to repair with.
